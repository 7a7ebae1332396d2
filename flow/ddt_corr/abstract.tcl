# ABSTRACT
# Every layer that the partition uses is blocked over its whole outline, so
# the top reaches it only at the signal pins and the TopMetal1 supply pins.
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_FILE)
