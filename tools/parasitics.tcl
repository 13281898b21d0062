# WIRE ESTIMATES
# The stock stages read the platform's layer values, and laypnr then forecasts
# wires from the extraction rules that sign-off extracts with, so that the tree
# and the repairs see what extraction will give.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
