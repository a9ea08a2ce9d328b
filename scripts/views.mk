BUILD ?= build/pnr
VIEWS ?= build/views
VIEWS_WORK = $(VIEWS)-work
VIEWS_LAYOUT = $(BUILD)/results/ihp-sg13g2/fseq/$(LAYOUT_VARIANT)
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift mbist
VIEWS_MODEL_SDC = $(VIEWS_WORK)/model_constraints/func.sdc

VIEWS_FILES = $(VIEWS)/fseq.gds $(VIEWS)/fseq.lef $(VIEWS)/fseq.v $(VIEWS)/fseq_power.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/fseq_$(corner).lib $(VIEWS)/fseq_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/fseq_$(mode)_$(corner).sdc))
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/fseq_$(corner).spef)

.PHONY: views check-views check-views-case

views: $(VIEWS_FILES)

# A session that fails leaves no view behind, so that make runs it again.
# $(call views_session,SCRIPT,LOG,OUTPUTS)
define views_session
$(LAYOUT_SCRIPT) $(1) > $(2) 2>&1 || { rm -f $(3); tail -20 $(2); false; }
endef

define views_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# layout and parasitics as the flow left them
# The typical corner takes the final report's extraction with the platform's
# rules file, its only one, which the project reads as nominal. The slow and
# fast files scale its capacitance by 1.12 and 0.88, as sign-off does.
$(VIEWS)/fseq.gds: $(VIEWS_LAYOUT)/6_final.gds
	$(views_copy)

$(VIEWS)/fseq_slow.spef: $(VIEWS_LAYOUT)/6_final_slow.spef
	$(views_copy)

$(VIEWS)/fseq_typ.spef: $(VIEWS_LAYOUT)/6_final.spef
	$(views_copy)

$(VIEWS)/fseq_fast.spef: $(VIEWS_LAYOUT)/6_final_fast.spef
	$(views_copy)

# abstract and netlists
$(VIEWS)/fseq.lef $(VIEWS)/fseq.v $(VIEWS)/fseq_power.v $(VIEWS_WORK)/abstract.rpt &: $(VIEWS_LAYOUT)/6_final.odb \
  flow/views/abstract.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	LAYOUT_DATABASE=$(VIEWS_LAYOUT)/6_final.odb VIEWS_LEF=$(VIEWS)/fseq.lef VIEWS_NETLIST=$(VIEWS)/fseq.v \
	  VIEWS_POWER_NETLIST=$(VIEWS)/fseq_power.v VIEWS_REPORT=$(VIEWS_WORK)/abstract.rpt \
	  $(call views_session,flow/views/abstract.tcl,$(VIEWS_WORK)/abstract.log,$(VIEWS)/fseq.lef $(VIEWS)/fseq.v $(VIEWS)/fseq_power.v)

# timing model of each corner, from the constraints without set_driving_cell
$(VIEWS_MODEL_SDC): $(wildcard constraints/*.sdc)
	@rm -rf $(@D) && mkdir -p $(@D)
	cp constraints/*.sdc $(@D)
	sed -i '/^\s*set_driving_cell/d' $(@D)/*.sdc
	@! grep -n "^\s*set_driving_cell" $(@D)/*.sdc

$(VIEWS)/fseq_%.lib: $(VIEWS_LAYOUT)/6_final.odb $(VIEWS)/fseq_%.spef $(VIEWS_MODEL_SDC) \
  flow/views/model.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_CORNER=$* LAYOUT_DATABASE=$(VIEWS_LAYOUT)/6_final.odb VIEWS_SPEF=$(VIEWS)/fseq_$*.spef \
	  VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_LIBERTY=$@ \
	  $(call views_session,flow/views/model.tcl,$(VIEWS_WORK)/model_$*.log,$@)

# constraints of each mode and corner, written in the layout tool from the final
# layout with that corner alone loaded, so that the port budgets count from that
# corner's mean clock arrival
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS)/fseq_%.sdc: $(VIEWS_LAYOUT)/6_final.odb $(VIEWS_SPEFS) $(wildcard constraints/*.sdc) flow/views/constraints.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_MODE=$(call view_mode,$*) VIEWS_CORNER=$(call view_corner,$*) LAYOUT_DATABASE=$(VIEWS_LAYOUT)/6_final.odb \
	  VIEWS_SPEF=$(VIEWS)/fseq_$(call view_corner,$*).spef VIEWS_CONSTRAINTS=constraints/$(call view_mode,$*).sdc \
	  VIEWS_SDC=$@ VIEWS_REPORT=$(VIEWS_WORK)/constraints_$*.rpt \
	  $(call views_session,flow/views/constraints.tcl,$(VIEWS_WORK)/constraints_$*.log,$@)

# each view read back by a tool that takes it
VIEWS_REPORTS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/flat_$(corner).rpt $(VIEWS_WORK)/model_$(corner).rpt) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/sdc_$(mode)_$(corner).rpt)) \
  $(VIEWS_WORK)/power_netlist.rpt $(VIEWS_WORK)/gds.rpt

$(VIEWS_WORK)/flat_%.rpt: $(VIEWS)/fseq.v $(VIEWS)/fseq_%.spef $(VIEWS_MODEL_SDC) scripts/views_flat.tcl scripts/views_paths.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_CORNER=$* VIEWS_NETLIST=$(VIEWS)/fseq.v VIEWS_SPEF=$(VIEWS)/fseq_$*.spef VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	  VIEWS_WORK=$(VIEWS_WORK) VIEWS_REPORT=$@ \
	  $(call views_session,scripts/views_flat.tcl,$(VIEWS_WORK)/flat_$*.log,$@)

$(VIEWS_WORK)/model_%.rpt: $(VIEWS)/fseq_%.lib $(VIEWS)/fseq.lef $(VIEWS)/fseq.v $(VIEWS_MODEL_SDC) scripts/views_model.tcl \
  scripts/views_paths.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_CORNER=$* VIEWS_LIBERTY=$(VIEWS)/fseq_$*.lib VIEWS_LEF=$(VIEWS)/fseq.lef VIEWS_NETLIST=$(VIEWS)/fseq.v \
	  VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_WORK=$(VIEWS_WORK) VIEWS_REPORT=$@ \
	  $(call views_session,scripts/views_model.tcl,$(VIEWS_WORK)/model_read_$*.log,$@)

$(VIEWS_WORK)/sdc_%.rpt: $(VIEWS)/fseq_%.sdc $(VIEWS)/fseq.v $(VIEWS_SPEFS) scripts/views_sdc.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_CORNER=$(call view_corner,$*) VIEWS_NETLIST=$(VIEWS)/fseq.v VIEWS_SPEF=$(VIEWS)/fseq_$(call view_corner,$*).spef \
	  VIEWS_SDC=$(VIEWS)/fseq_$*.sdc VIEWS_REPORT=$@ VIEWS_CHECK_SETUP=$(VIEWS_WORK)/check_setup_$*.rpt \
	  $(call views_session,scripts/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log,$@)

$(VIEWS_WORK)/power_netlist.rpt: $(VIEWS)/fseq_power.v scripts/views_netlist.tcl
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_POWER_NETLIST=$(VIEWS)/fseq_power.v VIEWS_REPORT=$@ \
	  $(call views_session,scripts/views_netlist.tcl,$(VIEWS_WORK)/power_netlist.log,$@)

$(VIEWS_WORK)/gds.rpt: $(VIEWS)/fseq.gds scripts/check_views.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_views.py $< $@

# Each path of the model must lie within 10 ps of the flat layout's at the
# same corner.
VIEWS_TOLERANCE_PS = 10
CHECK_VIEWS = tclsh scripts/check_views.tcl

check-views: $(VIEWS_REPORTS)
	$(CHECK_VIEWS) $(VIEWS_WORK) $(VIEWS) $(VIEWS_TOLERANCE_PS) signoff/fseq.sources.toml

# Four bad views must fail: the slow model with the setup arc of
# s_axis_tdata[0] 0.3 ns longer, the abstract with one VDD feed pin off its
# strap, the slow mbist constraints naming a pin that the netlist lacks, and
# the fast func constraints with 2 ns of hold uncertainty on clk, which read a
# negative hold slack. The other reports are the good run's.
VIEWS_CASE = $(VIEWS_WORK)/case

check-views-case: $(VIEWS_REPORTS)
	@rm -rf $(VIEWS_CASE) && mkdir -p $(VIEWS_CASE)
	cp $(VIEWS_WORK)/*.rpt $(VIEWS_WORK)/*.log $(VIEWS_CASE)
	rm $(VIEWS_CASE)/model_slow.rpt $(VIEWS_CASE)/abstract_lef.rpt $(VIEWS_CASE)/sdc_mbist_slow.rpt \
	  $(VIEWS_CASE)/check_setup_mbist_slow.rpt $(VIEWS_CASE)/sdc_func_fast.rpt $(VIEWS_CASE)/check_setup_func_fast.rpt
	awk -f tests/cases/views_setup_arc.awk $(VIEWS)/fseq_slow.lib > $(VIEWS_CASE)/fseq_slow.lib
	awk -f tests/cases/views_feed_pin.awk $(VIEWS)/fseq.lef > $(VIEWS_CASE)/fseq.lef
	awk -f tests/cases/views_sdc_pin.awk $(VIEWS)/fseq_mbist_slow.sdc > $(VIEWS_CASE)/fseq_mbist_slow.sdc
	awk -f tests/cases/views_sdc_hold.awk $(VIEWS)/fseq_func_fast.sdc > $(VIEWS_CASE)/fseq_func_fast.sdc
	VIEWS_CORNER=slow VIEWS_LIBERTY=$(VIEWS_CASE)/fseq_slow.lib VIEWS_LEF=$(VIEWS_CASE)/fseq.lef VIEWS_NETLIST=$(VIEWS)/fseq.v \
	  VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_WORK=$(VIEWS_CASE) VIEWS_REPORT=$(VIEWS_CASE)/model_slow.rpt \
	  $(call views_session,scripts/views_model.tcl,$(VIEWS_CASE)/model_read_slow.log,$(VIEWS_CASE)/model_slow.rpt)
	VIEWS_CORNER=slow VIEWS_NETLIST=$(VIEWS)/fseq.v VIEWS_SPEF=$(VIEWS)/fseq_slow.spef VIEWS_SDC=$(VIEWS_CASE)/fseq_mbist_slow.sdc \
	  VIEWS_REPORT=$(VIEWS_CASE)/sdc_mbist_slow.rpt VIEWS_CHECK_SETUP=$(VIEWS_CASE)/check_setup_mbist_slow.rpt \
	  $(call views_session,scripts/views_sdc.tcl,$(VIEWS_CASE)/sdc_mbist_slow.log,$(VIEWS_CASE)/sdc_mbist_slow.rpt)
	VIEWS_CORNER=fast VIEWS_NETLIST=$(VIEWS)/fseq.v VIEWS_SPEF=$(VIEWS)/fseq_fast.spef VIEWS_SDC=$(VIEWS_CASE)/fseq_func_fast.sdc \
	  VIEWS_REPORT=$(VIEWS_CASE)/sdc_func_fast.rpt VIEWS_CHECK_SETUP=$(VIEWS_CASE)/check_setup_func_fast.rpt \
	  $(call views_session,scripts/views_sdc.tcl,$(VIEWS_CASE)/sdc_func_fast.log,$(VIEWS_CASE)/sdc_func_fast.rpt)
	@if $(CHECK_VIEWS) $(VIEWS_CASE) $(VIEWS) $(VIEWS_TOLERANCE_PS) signoff/fseq.sources.toml > $(VIEWS_CASE)/check.log; then \
	  echo "the views check passed a longer setup arc, a misplaced feed pin, a missing pin and a hold miss"; false; fi
	@grep "^FAIL\|^views:" $(VIEWS_CASE)/check.log
	@for item in "model/slow/s_axis_tdata\[0\]/setup" abstract/feed/VDD gds/pins sdc/mbist/slow/read sdc/func/fast/met; do \
	  grep -q "^FAIL  $$item:" $(VIEWS_CASE)/check.log || { echo "the bad views did not fail $$item"; false; }; \
	done
	@echo "tests/cases/views_setup_arc.awk, views_feed_pin.awk, views_sdc_pin.awk and views_sdc_hold.awk fail as they should"
