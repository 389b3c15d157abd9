source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# routed parasitics for the repair
# The extractor re-encodes the wires it reads, and a database written after it reads to the detailed
# router as 68,542 markers in a 40 um square of trial 18b where the routed database has 61. The
# extraction therefore runs in a process of its own that writes only the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
