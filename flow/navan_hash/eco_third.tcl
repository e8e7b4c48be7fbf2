# navan_hash third ECO round: late input paths and the hold of tile inputs

source flow/navan_hash/settings.tcl
source flow/common/checks.tcl
source flow/common/liberty.tcl
source flow/navan_hash/reports.tcl

set build $::env(LEVEL_BUILD)
set reports $build/reports

read_db $build/5_6_eco.odb
read_asap7_corners
read_tile_views
source flow/navan_hash/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

foreach corner {slow fast} {
    read_spef -corner $corner $build/5_6_eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/navan_hash_func.sdc
stage_reports 5_7_eco_before
est::set_parasitics_src placement

set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
utl::info FLW 110 [format "Second round: setup %.1f ps, hold %.1f ps" $setup $hold]

set block [ord::get_db_block]

# Pins and places of every net before the round
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set signatures {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Hold cells on late input paths
# Hold repair before routing left two or three hold cells on some paths from
# phv_in through the hop decrement, and the second round ended 9 ps short
# there. The ports' hold at FF has over 40 ps to spare in every mode, so the
# longest HB2 to HB4 cell on such a path becomes an HB1, where the hold
# slack through it keeps the margin after losing half its delay. The buffer
# behind it stays, since the weak cell would otherwise drive the longer net.
# The path points are read before any slack query, because the tool frees
# the paths on a new search.
set input_setup_margin 10
set input_hold_margin 16
set fast_delay_ratio 0.6
set shortened {}
set late_count 0

# A flop can also be late on a second path with hold cells of its own,
# which shows only once the first is shortened, so the search runs again
# until no late path has a cell left to shorten. The round's own route
# moved one such path from over +4.6 ps to -3.3 ps, so paths under 20 ps
# count as late here.
set late_input_margin 20
for {set pass 1} {$pass <= 4} {incr pass} {
    set late_paths {}
    foreach path_end [find_timing_paths -from [get_ports phv_in_*] -path_delay max -slack_max $late_input_margin \
                          -group_path_count 1000 -endpoint_path_count 4] {
        set points {}
        foreach point [get_property $path_end points] {
            lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        lappend late_paths $points
    }
    if {$pass == 1} {
        set late_count [llength $late_paths]
    }
    set found {}
    foreach points $late_paths {
        set best {}
        set best_delay 0
        foreach {name arrival} $points {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            if {[get_property $pin direction] eq "input"} {
                set input_arrival $arrival
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {![regexp {^HB[234]xp67_} [get_property $cell ref_name]]} continue
            if {[get_full_name $cell] in $shortened || [get_full_name $cell] in $found} continue
            set delay [expr {$arrival - $input_arrival}]
            if {[get_property $pin slack_min] - $fast_delay_ratio * $delay / 2 < $input_hold_margin} continue
            if {$delay > $best_delay} {
                set best [get_full_name $cell]
                set best_delay $delay
            }
        }
        if {$best ne ""} {
            utl::info FLW 111 [format "%s shortened, %.1f ps at SS" $best $best_delay]
            lappend found $best
        }
    }
    if {![llength $found]} break

    # The earlier rounds saved the input port nets' cells as dont_touch
    foreach name $found {
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        regsub {^HB[234]xp67_} [[$inst getMaster] getName] HB1xp67_ short
        replace_cell $name $short
    }
    lappend shortened {*}$found
}
utl::info FLW 112 "[llength $shortened] hold cells shortened on $late_count late input paths"

# Input port nets stay as they are
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}

if {[worst_slack -max -corner slow] < $input_setup_margin} {
    repair_timing -setup -setup_margin $input_setup_margin -repair_tns 100 -skip_buffer_removal
}

# Tile inputs
# Flat timing read hold from S1 into the S2 flops of tiles 0 and 4 at up
# to 14 ps below the tile views, so every tile input under 24 ps on the
# views gets a hold cell before its pin, where its setup allows.
set tile_hold_margin 24
unset_dont_use $hold_cells
set held_pins {}
foreach pin [get_pins -of_objects [get_cells u_tile_*]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin slack_min] >= $tile_hold_margin} continue
    if {[get_property $pin slack_max] < $eco_setup_room} continue
    lappend held_pins [get_full_name $pin]
}
set tile_inputs 0
foreach name $held_pins {
    incr tile_inputs
    insert_buffer -buffer_cell $eco_tile_hold_cell -load_pins [get_pins $name] \
        -buffer_name eco_third_hold_$tile_inputs -net_name eco_third_hold_net_$tile_inputs
}
utl::info FLW 113 "$tile_inputs tile inputs given a hold cell"

set hold_margin 8
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use

# Slew and load of the new cells
# repair_design here stopped with RSZ-0074 on a net that the round had not
# touched (its global route reached 1 of 2 pins), so the counts are only
# reported, and sign-off judges them on the extraction.
utl::info FLW 118 "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations after the round"

# Only new and resized cells may move
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# Route every signal net again
# As in the earlier rounds, since an incremental route of the touched nets
# alone broke untouched input port nets (DRT-0206).
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {!([dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net])} {
        incr touched
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 114 "$touched nets touched by the round"
global_route -end_incremental -resistance_aware -congestion_report_file $reports/5_7_eco_congestion.rpt
detailed_route -output_drc $reports/5_7_eco_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
    write_db $build/5_7_eco_unrouted.odb
    utl::error FLW 115 "The ECO left nets unrouted"
}
set violations [detailed_route_num_drvs]
if {$violations} {
    write_db $build/5_7_eco_violations.odb
    utl::error FLW 116 "$violations routing violations after the ECO, see $reports/5_7_eco_drc.rpt"
}
global_connect
check_placement -verbose

# Net names apart from ports and instances
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {([llength [$net getBTerms]] == 0 && [$block findBTerm $name] ne "NULL") || [$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
utl::info FLW 117 "$renamed nets renamed apart from ports and instances"

write_db $build/5_7_eco.odb
