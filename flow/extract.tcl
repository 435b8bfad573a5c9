# Parasitics of a database in a session of its own, so that the caller's database keeps its wires as
# routed. Environment: EXTRACT_DB, EXTRACT_SPEF, EXTRACT_RULES.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
