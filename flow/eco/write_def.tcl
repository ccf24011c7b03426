# ============================================================================
# write_def.tcl  DEF of a database, for wire comparisons
# ============================================================================

read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
