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
foreach {corner process} {slow SS fast FF} {
    read_liberty -corner $corner $::env(HASH_TILE_VIEWS)/hash_tile_$process.lib
}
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

    # Repair
    global_route -start_incremental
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
    if {![design_is_routed]} {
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
