# ============================================================================
# eco_extract.tcl
# Extraction of the routed database, in a session of its own, for eco.tcl
# ============================================================================

# The ECO repairs on the routed wires' parasitics, but it must not extract
# them itself: after extract_parasitics, a detailed route in the same session
# counted 626,757 violations a tenth of the way through its first round on
# run an's routed top, against none without the extraction, every other
# step alike (runs/rpe_top_route_16.rst, section 2). So this session extracts
# ECO_INPUT and writes the SPEF that eco.tcl reads.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr { [env_var_exists_and_non_empty ECO_INPUT] ? $::env(ECO_INPUT) : "5_3_fillcell.odb" }]
load_design $eco_input 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
