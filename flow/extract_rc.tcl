# EXTRACTION AS SIGN-OFF EXTRACTS
# Reads a routed DEF with the flow's LEFs and writes its parasitics with the open
# extractor, the rules and the cut resistances that sign-off uses, so that the
# route ECO times on sign-off's wires (specification, Hold repair).
# Run: LAYOUT_DEF=in.def SPEF_OUT=out.spef openroad -exit -no_init flow/extract_rc.tcl
# with the flow's TECH_LEF, SC_LEF, ADDITIONAL_LEFS, RCX_RULES and FLOW_ROOT.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
source $::env(FLOW_ROOT)/flow/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
