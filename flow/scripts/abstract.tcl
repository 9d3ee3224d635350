read_db $::env(STAGE_IN)
write_abstract_lef -bloat_occupied_layers $::env(VIEW)
