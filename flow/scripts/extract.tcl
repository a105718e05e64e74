# Extracted parasitics of a routed database, in a session of their own

# extract_parasitics drops the router's patches from the database in memory, so the session that
# repairs and writes the database only reads the SPEF.
source [file join [file dirname [info script]] load.tcl]
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
