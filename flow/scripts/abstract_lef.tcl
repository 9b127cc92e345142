read_db $::env(ABSTRACT_DATABASE)

# Every layer that the partition uses is blocked over its whole outline, so
# the top routes across it on M7 only.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
