# ==============================================================================
# write_def.tcl           DEF copy of a database
# ==============================================================================

# Environment: DEF_DB, DEF_OUT

read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
