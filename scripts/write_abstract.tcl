read_db $::env(DB)

# every layer that the block uses is blocked over the whole die; the M7 spine bands are opened afterwards
write_abstract_lef -bloat_occupied_layers $::env(LEF)
