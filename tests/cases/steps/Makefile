# targets for the step runner's cases
.PHONY: clean-pass outline-listed outline-other-figure crash

clean-pass:
	@echo "pass  outline/aspect: core 4.000 to 1 (4 to 1)"

outline-listed:
	@echo "FAIL  outline/sizing: synthesized area 63.7% of the core (63%)"
	@false

outline-other-figure:
	@echo "FAIL  outline/sizing: synthesized area 63.8% of the core (63%)"
	@false

crash:
	@echo "FAIL  outline/sizing: synthesized area 63.7% of the core (63%)"
	@echo "Error: no core in the layout"
	@false
