# navan_hash constraints of one mode for integration, with the reference
# registers and latencies of the final layout written out

source flow/navan_hash/settings.tcl
source flow/common/liberty.tcl

set build $::env(LEVEL_BUILD)
set mode $::env(VIEW_MODE)
read_db $build/6_final.odb
read_asap7_corners
read_tile_views
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}

set ::clock_tree_built 1
read_sdc constraints/navan_hash_$mode.sdc
write_sdc -no_timestamp $build/views/navan_hash_$mode.sdc
