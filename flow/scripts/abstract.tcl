set build_dir $::env(BUILD)
read_db $build_dir/$::env(VIEW_SOURCE).odb

# Every layer with a shape becomes an obstruction over the whole block, so the
# top routes over the partition on M7 only.
file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN).lef
