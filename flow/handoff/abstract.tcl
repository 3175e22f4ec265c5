read_db $::env(LPC_HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LPC_HANDOFF_OUT)
