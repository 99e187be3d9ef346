read_db $::env(HANDOFF_ODB)

# Every layer in use is closed over the whole die, so the chip routes nothing across the block
# and reaches the pins at its edges.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
