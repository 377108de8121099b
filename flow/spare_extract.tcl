# ==============================================================================
# spare_extract.tcl       Extraction of a database for the spare stage
# ==============================================================================

# Environment: SPARE_EXTRACT_DB, SPARE_EXTRACT_SPEF

suppress_message ODB 383

read_db $::env(SPARE_EXTRACT_DB)
set_thread_count $::env(NUM_CORES)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPARE_EXTRACT_SPEF)
