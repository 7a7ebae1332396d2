# ABSTRACT
# As for the partition, every layer in use is blocked over the whole
# outline, so the abstract offers only the pins.
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_FILE)
