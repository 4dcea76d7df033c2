# Parasitics of a finished layout at one corner, in a session of its own
# Environment: RELEASE_DB, RELEASE_RULES, RELEASE_CORNER, RELEASE_SPEF.
#
# The kit has one model in its extraction rules, so every corner takes model 0, and the
# corners differ only if the extraction does.

read_db $::env(RELEASE_DB)

define_process_corner -ext_model_index 0 $::env(RELEASE_CORNER)
extract_parasitics -ext_model_file $::env(RELEASE_RULES)
write_spef $::env(RELEASE_SPEF)
