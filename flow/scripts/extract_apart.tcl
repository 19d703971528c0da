# Extraction of a written database, in a session of its own (called by jfp_extract_apart in repair_steps.tcl)
read_db $::env(JFP_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(JFP_EXTRACT_SPEF)
