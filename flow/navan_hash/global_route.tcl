# navan_hash global route and its congestion map

source flow/navan_hash/settings.tcl
source flow/common/checks.tcl
source flow/common/liberty.tcl
source flow/navan_hash/reports.tcl

set build $::env(LEVEL_BUILD)
set reports $build/reports

read_db $build/5_2_test_hold.odb
read_asap7_corners
read_tile_views
source flow/navan_hash/wire_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/navan_hash_func.sdc

# Layers
# Signals use M2 to M7. Over the tiles only M7 is free, which carries the
# south row's results north across the spine and the north row.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# Any overflow stops the stage: the congestion report then holds each
# overflowing edge. Resistance-aware layer assignment keeps the broadcast
# off M2 and M3, which took its worst path from -117 to -36 ps at SS.
global_route -resistance_aware -congestion_report_file $reports/5_3_grt_congestion.rpt -verbose

# Repair on the global route's parasitics
estimate_parasitics -global_routing
stage_reports 5_3_grt_before_repair
global_route -start_incremental
repair_design
# Extraction of a routed top read its setup 97 ps worse than this estimate
# with the platform's capacitance, and still 52 ps worse with the fitted
# values of wire_rc.tcl, since routed nets run longer and change layers.
# Setup is repaired here with half of that as margin, and the ECO on the
# extracted top takes the rest.
set setup_margin 25
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_3_grt_repair_congestion.rpt

# The rerouted nets can take a detour, which left a few long port and
# strobe nets over their slew limit: one more round of repair_design
estimate_parasitics -global_routing
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    global_route -start_incremental
    repair_design
    detailed_placement
    global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_3_grt_repair_congestion.rpt
}
check_placement -verbose
global_connect
check_supplies

# Spine cuts
# Nets whose guides cross each vertical cut of the spine on the horizontal
# layers, every 10 um, against the tracks that the spine holds there
set block [ord::get_db_block]
set spine_y0 [[[$block findInst u_tile_4] getBBox] yMax]
set spine_y1 [[[$block findInst u_tile_0] getBBox] yMin]
set step [ord::microns_to_dbu 10.0]
set layers {M2 M4 M6}
set crossings {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set cuts {}
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni $layers} continue
        set box [$guide getBox]
        if {[$box yMax] <= $spine_y0 || [$box yMin] >= $spine_y1} continue
        for {set cut [expr {[$box xMin] / $step + 1}]} {$cut * $step < [$box xMax]} {incr cut} {
            dict set cuts $layer,$cut 1
        }
    }
    foreach key [dict keys $cuts] {
        dict incr crossings $key
    }
}
set summary [open $reports/5_3_grt_spine.txt w]
puts $summary "cut_x_um layer nets tracks use_pct"
set rows {}
foreach layer $layers {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set tracks [expr {($spine_y1 - $spine_y0) / [$tech_layer getPitch]}]
    dict for {key nets} $crossings {
        lassign [split $key ","] name cut
        if {$name ne $layer} continue
        lappend rows [list [expr {100.0 * $nets / $tracks}] [ord::dbu_to_microns [expr {$cut * $step}]] $layer $nets $tracks]
    }
}
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row use x layer nets tracks
    puts $summary [format "%.0f %s %d %d %.1f" $x $layer $nets $tracks $use]
}
close $summary

estimate_parasitics -global_routing
stage_reports 5_3_grt
write_db $build/5_3_grt.odb
