# navan_hash ECO round on the routed top, against extracted parasitics

source flow/navan_hash/settings.tcl
source flow/common/checks.tcl
source flow/common/liberty.tcl
source flow/navan_hash/reports.tcl

set build $::env(LEVEL_BUILD)
set reports $build/reports

# The first round repairs the routed top and the second, if needed, the
# first one's result, each on its own extraction
if {![info exists eco_input]} {
    set eco_input 5_4_route
    set eco_output 5_5_eco
    set eco_setup_trigger 20
    set eco_route_every_net 1
}

read_db $build/$eco_input.odb
read_asap7_corners
read_tile_views
source flow/navan_hash/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Parasitics of the routed database, extracted in a session of their own.
# The SDC follows them, so that the port budgets count from the routed
# clock arrivals.
foreach corner {slow fast} {
    read_spef -corner $corner $build/$eco_input.spef
}
set ::clock_tree_built 1
read_sdc constraints/navan_hash_func.sdc
stage_reports ${eco_output}_before

# Nets that the round changes get placement estimates, and the others keep
# their extraction. With no source set, every changed net was timed with no
# wire (EST-0027), and the first round missed by 60 ps once extracted.
# estimate_parasitics would replace the extraction of every net.
est::set_parasitics_src placement

# Margins of the round
# The first round routes every net again, which once moved the broadcast's
# setup slack by 12 to 23 ps and hold by about 4 ps, so the round repairs
# with room to spare.
set eco_setup_margin 20
set eco_slew_margin 10
set eco_hold_margin 8
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
utl::info FLW 91 [format "Routed: setup %.1f ps, hold %.1f ps" $setup $hold]

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup < $eco_setup_trigger || $hold < 0 || $electrical} {
    set block [ord::get_db_block]

    # Pins and places of every net before the round
    # Repair also swaps the inputs of a cell and moves sinks between nets
    # without touching an instance, so a net is rerouted when its own list
    # of pins, masters and places changes.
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

    # The global router follows every change from here on. A net made
    # before this line gets no guide and is left unrouted.
    global_route -start_incremental

    # Result port drivers
    # A result's port buffer sits at the spine and drives about 90 um of M7
    # over a tile to its pin, where no buffer can go. Repair left BUFx2 there
    # at up to 370 ps against the 320 ps limit, so every small driver of an
    # output port more than 40 um from its pin becomes the port buffer.
    set far [ord::microns_to_dbu 40.0]
    set upsized 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
            if {$distance > $far && [regexp {^BUFx(2|3)_} [[$inst getMaster] getName]]} {
                replace_cell [$inst getName] $port_buffer
                incr upsized
            }
        }
    }
    utl::info FLW 94 "$upsized result port drivers upsized"

    # Input ports
    # An incremental route of a changed net at a west-edge input pin stopped
    # twice with DRT-0206 (phv_in_data[44] 1 pin not visited), so input port
    # nets and the cells on them are left as they are.
    set held_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
        incr held_ports
    }
    utl::info FLW 95 "$held_ports input port nets held"

    # Clocks of late tiles
    # The broadcast reaches the east column's tiles last, and their results
    # reach S6 with over 400 ps to spare. A tile whose inputs miss setup
    # gets delay buffers at its clk pin, as many as its input slack calls
    # for and its output setup and input hold allow. Its lockup latches
    # stay on the branch, and the phase 3 to 0 separation had 229 ps to spare.
    # A round puts at most four buffers at a pin, and a buffer's delay at FF
    # is taken as 0.6 of its delay at SS.
    set clock_delay_limit 4
    set fast_delay_ratio 0.6
    set delayed 0
    for {set tile 0} {$tile < 8} {incr tile} {
        set input_setup 1e9
        set input_hold 1e9
        set output_setup 1e9
        foreach pin [get_pins -of_objects [get_cells u_tile_$tile]] {
            set name [get_property $pin lib_pin_name]
            if {[regexp {^(clk|scan_in|scan_out|scan_en)} $name]} continue
            if {[get_property $pin direction] eq "input"} {
                set input_setup [expr {min($input_setup, [get_property $pin slack_max])}]
                set input_hold [expr {min($input_hold, [get_property $pin slack_min])}]
            } else {
                set output_setup [expr {min($output_setup, [get_property $pin slack_max])}]
            }
        }
        set wanted [expr {int(ceil(($eco_setup_margin - $input_setup) / $delay_step))}]
        set room [expr {int(floor(min(($output_setup - $eco_setup_room) / $delay_step,
                                      ($input_hold - $eco_tile_hold_margin) / ($delay_step * $fast_delay_ratio))))}]
        set count [expr {max(0, min($wanted, $room, $clock_delay_limit))}]
        utl::info FLW 100 [format "Tile %d: input setup %.1f ps, input hold %.1f ps, output setup %.1f ps, %d clock delay buffers" \
            $tile $input_setup $input_hold $output_setup $count]
        if {!$count} continue
        set tile_inst [$block findInst u_tile_$tile]
        lassign [lrange [[$tile_inst findITerm clk] getAvgXY] 1 2] pin_x pin_y
        set pin_y [expr {$pin_y + ($tile < 4 ? -1 : 1) * [ord::microns_to_dbu 2.0]}]
        for {set index 0} {$index < $count} {incr index} {
            incr delayed
            insert_buffer -load_pins [get_pins u_tile_$tile/clk] -buffer_cell $delay_buffer \
                -buffer_name eco_clock_delay_$delayed -net_name eco_clock_delay_net_$delayed \
                -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
        }
    }
    utl::info FLW 101 "$delayed clock delay buffers at tile pins"

    # Clocks of late delay line taps
    # D2 taps the broadcast at the east end, and D2 to D3 has over 400 ps
    # to spare, so a D2 flop whose input misses setup is delayed in the
    # same way. Hold at its SI pin is left to the hold repair below.
    set late_taps {}
    foreach cell [get_cells u_delay_line.quarter*phv_d2*] {
        set input_setup [get_property [get_pins -of_objects $cell -filter "lib_pin_name==D"] slack_max]
        if {$input_setup >= $eco_setup_margin} continue
        set output_setup [get_property [get_pins -of_objects $cell -filter "lib_pin_name==QN"] slack_max]
        set input_hold [get_property [get_pins -of_objects $cell -filter "lib_pin_name==D"] slack_min]
        set wanted [expr {int(ceil(($eco_setup_margin - $input_setup) / $delay_step))}]
        set room [expr {int(floor(min(($output_setup - $eco_setup_room) / $delay_step,
                                      ($input_hold - $eco_tile_hold_margin) / ($delay_step * $fast_delay_ratio))))}]
        set count [expr {max(0, min($wanted, $room, $clock_delay_limit))}]
        if {$count} {
            lappend late_taps $cell $count
        }
    }
    set tap_buffers 0
    foreach {cell count} $late_taps {
        set inst [sta::sta_to_db_inst $cell]
        lassign [$inst getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            incr delayed
            incr tap_buffers
            insert_buffer -load_pins [get_pins -of_objects $cell -filter "lib_pin_name==CLK"] -buffer_cell $delay_buffer \
                -buffer_name eco_clock_delay_$delayed -net_name eco_clock_delay_net_$delayed \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    utl::info FLW 102 "$tap_buffers clock delay buffers at [expr {[llength $late_taps] / 2}] D2 flops"

    # Repair
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
    }
    unset_dont_use $hold_cells

    # Tile inputs
    # Flat timing reads hold from S1 into the tiles' S2 a few ps worse than
    # the tile views do, so a tile input under the larger margin gets a hold
    # cell right before its pin, ahead of the general hold repair. A margin of
    # 12 ps for every path instead put hold cells at the S1 outputs, which then
    # drove both tiles of a column at up to 481 ps of slew, and at phv_in_cfg,
    # which lost 58 ps of setup. Slack is read from the pins: path ends found
    # by find_timing_paths after a repair stopped the tool twice (Signal 6 in
    # Properties::getProperty).
    set held_pins {}
    foreach pin [get_pins -of_objects [get_cells u_tile_*]] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        set hold_slack [get_property $pin slack_min]
        if {$hold_slack >= $eco_tile_hold_margin} continue
        if {[get_property $pin slack_max] < $eco_setup_room} continue
        lappend held_pins [get_full_name $pin]
    }
    set tile_inputs 0
    foreach name $held_pins {
        incr tile_inputs
        insert_buffer -buffer_cell $eco_tile_hold_cell -load_pins [get_pins $name] \
            -buffer_name eco_hold_$tile_inputs -net_name eco_hold_net_$tile_inputs
    }
    utl::info FLW 99 "$tile_inputs tile inputs given a hold cell"

    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $dont_use

    # Slew of the new cells
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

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

    # Nets whose pins changed get new guides. The first round then removes
    # the wires of every signal net and routes the top again from the
    # guides, since an incremental route of only the touched nets stopped
    # three times with DRT-0206 (phv_in_data[44] 1 pin not visited, and
    # again with the input port nets held). The second round, which touches
    # few nets, routes only those.
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set changed [expr {!([dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net])}]
        if {$changed} {
            incr touched
        }
        if {($changed || $eco_route_every_net) && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 92 "$touched nets touched by the round, every signal net routed again: $eco_route_every_net"
    global_route -end_incremental -resistance_aware -congestion_report_file $reports/${eco_output}_congestion.rpt
    detailed_route -output_drc $reports/${eco_output}_drc.rpt -verbose 1
    if {![design_is_routed -verbose]} {
        write_db $build/${eco_output}_unrouted.odb
        utl::error FLW 97 "The ECO left nets unrouted"
    }
    set violations [detailed_route_num_drvs]
    if {$violations} {
        write_db $build/${eco_output}_violations.odb
        utl::error FLW 93 "$violations routing violations after the ECO, see $reports/${eco_output}_drc.rpt"
    }
    global_connect
    check_placement -verbose
}

# Net names
# Repair can leave an inner net named after a port or an instance, which a
# Verilog reader joins to the port bit and a SPEF reader takes for the
# instance's pins, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {([llength [$net getBTerms]] == 0 && [$block findBTerm $name] ne "NULL") || [$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
        incr renamed
    }
}
utl::info FLW 98 "$renamed nets renamed apart from ports and instances"

# The final stage extracts and reports the repaired database
write_db $build/$eco_output.odb
