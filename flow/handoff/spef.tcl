read_db $::env(LPC_HANDOFF_ODB)

# The kit has one set of extraction rules, so every corner is extracted
# with the same model and only the corner's name differs.
define_process_corner -ext_model_index 0 $::env(LPC_HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LPC_HANDOFF_OUT)
