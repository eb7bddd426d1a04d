# EXTRACTION
# Run in a session of its own: in the session that extracts, the detailed router then read zero-length segments and
# stopped (a probe on the partition's routed database), so an ECO that routes again after its extraction takes the
# parasitics from here.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
