# Trial hook, not part of the flow (run record Clock power, skew and cells of release 1.0, attempts A16 to A18): the
# platform's wire values, then the extraction rules, so that estimates before
# routing, the clock tree's among them, foretell the extraction that timing and
# sign-off read after routing. Given as LAYER_PARASITICS_FILE.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
