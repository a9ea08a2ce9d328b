# clock network record of a built layout
# Tables of the tree after its build and after routing, and the record of power,
# cells, wires and latency by level (run record Clock power, skew and cells of release 1.0). The power comes
# from the sign-off's power check on the same layout (build/signoff-full).
CLOCK_RECORD = build/clock
CLOCK_LAYOUT = $(BUILD)/results/ihp-sg13g2/fseq/$(LAYOUT_VARIANT)
CLOCK_SIGNOFF ?= build/signoff-full

.PHONY: clock-record clock-estimate

clock-record:
	@mkdir -p $(CLOCK_RECORD)
	PROJECT_DIR=$(CURDIR) CLOCK_STAGE=cts LAYOUT_DATABASE=$(CLOCK_LAYOUT)/4_cts.odb CLOCK_TABLES=$(CLOCK_RECORD)/cts \
	  $(LAYOUT_SCRIPT) scripts/clock_structure.tcl > $(CLOCK_RECORD)/cts.log 2>&1 || { tail -5 $(CLOCK_RECORD)/cts.log; false; }
	PROJECT_DIR=$(CURDIR) CLOCK_STAGE=final CLOCK_SPEF=$(CLOCK_LAYOUT)/6_final_slow.spef \
	  LAYOUT_DATABASE=$(CLOCK_LAYOUT)/6_final.odb CLOCK_TABLES=$(CLOCK_RECORD)/final \
	  $(LAYOUT_SCRIPT) scripts/clock_structure.tcl > $(CLOCK_RECORD)/final.log 2>&1 || { tail -5 $(CLOCK_RECORD)/final.log; false; }
	python3 scripts/clock_power.py $(CLOCK_RECORD)/final $(CLOCK_RECORD)/cts $(CLOCK_SIGNOFF)/power/instances.tsv \
	  $(CLOCK_LAYOUT)/6_final.def $(BUILD)/synth/synth.v > $(CLOCK_RECORD)/record.rst
	@echo "clock record: $(CLOCK_RECORD)/record.rst"

# Clock power of a layout after the tree, or routed (CLOCK_ESTIMATE_STAGE=final),
# with the activity of an earlier sign-off's workload run, for judging a change
# before the whole sign-off.
CLOCK_ESTIMATE_STAGE ?= cts
CLOCK_ACTIVITY ?= $(CLOCK_SIGNOFF)/activity/activity.tcl

clock-estimate:
	@mkdir -p $(CLOCK_RECORD)
	PROJECT_DIR=$(CURDIR) ACTIVITY=$(CLOCK_ACTIVITY) CLOCK_POWER_JSON=$(CLOCK_RECORD)/estimate_$(CLOCK_ESTIMATE_STAGE).json \
	  LAYOUT_DATABASE=$(CLOCK_LAYOUT)/$(if $(filter final,$(CLOCK_ESTIMATE_STAGE)),6_final,4_cts).odb \
	  $(if $(filter final,$(CLOCK_ESTIMATE_STAGE)),LAYOUT_SPEF=$(CLOCK_LAYOUT)/6_final.spef) \
	  $(LAYOUT_SCRIPT) scripts/clock_power_estimate.tcl > $(CLOCK_RECORD)/estimate_$(CLOCK_ESTIMATE_STAGE).log 2>&1 \
	  || { tail -5 $(CLOCK_RECORD)/estimate_$(CLOCK_ESTIMATE_STAGE).log; false; }
	@grep -E "^(Sequential|Combinational|Clock|Macro|Total) " $(CLOCK_RECORD)/estimate_$(CLOCK_ESTIMATE_STAGE).log
