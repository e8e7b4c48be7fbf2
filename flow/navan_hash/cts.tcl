# navan_hash clock tree: a trunk to the clock muxes, a tree for each top group and a branch to each tile

source flow/navan_hash/settings.tcl
source flow/common/checks.tcl
source flow/common/liberty.tcl
source flow/navan_hash/reports.tcl

set build $::env(LEVEL_BUILD)
set reports $build/reports

read_db $build/4_place.odb
suppress_message STA 1111
suppress_message STA 1212
read_asap7_corners
read_tile_views
source flow/navan_hash/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The tree roots are the mux outputs, which only core_clk reaches in func,
# so the phase clocks on the drivers ahead of the muxes can stay
read_sdc constraints/navan_hash_func.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# The muxes and phase drivers are held from placement on, and let go
# while the trunk and branches are joined to their pins
set clock_cells [get_cells -regexp {u_clock_mux_.*|u_phase_gen\.u_phase_.*}]
unset_dont_touch $clock_cells

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc place_cell {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# A chain of buffers from a driver's net to the loads given, the first at
# (x0, y0), the last at (x1, y1) and the rest evenly between. Returns the
# first and the last buffer.
proc buffer_chain {name source loads count master x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set net $source
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [odb::dbInst_create $block $master ${name}_$index]
        if {$index == 1} {
            set first $buffer
        }
        set share [expr {$count > 1 ? double($index - 1) / ($count - 1) : 0.0}]
        place_cell $buffer [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net$index]
        [$buffer findITerm Y] connect $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return [list $first $buffer]
}

# Buffers needed to cover a path, one at each end and one every spacing
proc chain_count {x0 y0 x1 y1 spacing} {
    set length [ord::dbu_to_microns [expr {round(abs($x1 - $x0) + abs($y1 - $y0))}]]
    return [expr {int(ceil($length / $spacing)) + 1}]
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Clock muxes
set group_net {}
set tile_net {}
set mux_x 0.0
set mux_y 0.0
for {set group 0} {$group < 4} {incr group} {
    set mux [$block findInst u_clock_mux_group_$group.u_ao]
    dict set group_net $group [[$mux findITerm Y] getNet]
}
for {set tile 0} {$tile < 8} {incr tile} {
    set mux [$block findInst u_clock_mux_tile_$tile.u_ao]
    dict set tile_net $tile [[$mux findITerm Y] getNet]
    lassign [centre $mux] x y
    set mux_x [expr {$mux_x + $x / 8}]
    set mux_y [expr {$mux_y + $y / 8}]
}

# Groups of the top's registers, by the mux that clocks them
set member_group {}
dict for {group net} $group_net {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            dict set member_group [string map {\\ {}} [[$iterm getInst] getName]] $group
        }
    }
}

# Trunk
# core_clk enters on the west edge at the spine and runs east along it to
# the twelve muxes at the centre.
set port_net [[$block findBTerm core_clk] getNet]
lassign [centre [lindex [[$block findBTerm core_clk] getBPins] 0]] port_x port_y
set mux_inputs [$port_net getITerms]
set trunk_end [expr {$mux_x - [ord::microns_to_dbu 4.0]}]
set trunk_count [chain_count $port_x $port_y $trunk_end $mux_y $trunk_spacing]
buffer_chain clock_trunk $port_net $mux_inputs $trunk_count [$db findMaster $trunk_buffer] $port_x $port_y $trunk_end $mux_y
utl::info FLW 80 "Trunk of $trunk_count buffers"

# Tile branches
# Each tile mux drives a buffer chain to the tile's clk pin, which also
# clocks the tile's lockup latches. Delay buffers ahead of the chain set
# its arrival below.
set branch_first {}
dict for {tile net} $tile_net {
    set tile_inst [$block findInst u_tile_$tile]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [lrange [[$tile_inst findITerm clk] getAvgXY] 1 2] pin_x pin_y
    set pin_y [expr {$pin_y + ($tile < 4 ? -1 : 1) * [ord::microns_to_dbu 2.0]}]
    set count [chain_count $mux_x $mux_y $pin_x $pin_y $branch_spacing]
    set chain [buffer_chain clock_tile${tile} $net $loads $count [$db findMaster $branch_buffer] $mux_x $mux_y $pin_x $pin_y]
    dict set branch_first tile$tile [lindex $chain 0]
}

# Scan enable flops
# They are clocked by the phases ahead of the muxes. A buffer chain on
# each phase brings their clock to the time at which the phase reaches
# the trees' flops, so that neighbouring phases stay 2.0 ns apart at every
# flop, and the enables change after the edge at their SE pins.
set phase_drivers {u_phase_gen.u_phase_buf0 u_phase_gen.u_phase_buf1 u_phase_gen.u_phase_inv2 u_phase_gen.u_phase_inv3}
set enable_flops {}
for {set phase 0} {$phase < 4} {incr phase} {
    set net [[[$block findInst [lindex $phase_drivers $phase]] findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend loads $iterm
            dict lappend enable_flops $phase [$iterm getInst]
        }
    }
    lassign [centre [[lindex $loads 0] getInst]] x y
    set chain [buffer_chain clock_enable$phase $net $loads 1 [$db findMaster $branch_buffer] $x $y $x $y]
    dict set branch_first enable$phase [lindex $chain 0]
}

# Group regions
# A group's flops lie in up to three places: S1 at the west end of the
# spine, the result and read registers beside the group's column, and the
# delay line in the east strip, which is split at the spine. Each place
# gets a buffer chain from the mux to its middle and a tree of its own
# below that, so that no tree spans the die. S1 has its own tree even
# where a column's registers lie beside it, since it is clocked early.
set strip_x0 [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu $strip_width]}]
set column_edges {}
for {set column 0} {$column < 3} {incr column} {
    lappend column_edges [expr {([[[$block findInst u_tile_$column] getBBox] xMax] + [[[$block findInst u_tile_[expr {$column + 1}]] getBBox] xMin]) / 2}]
}
proc region_of {x y} {
    global strip_x0 column_edges mux_y
    if {$x >= $strip_x0} {
        return [expr {$y < $mux_y ? "strip_south" : "strip_north"}]
    }
    set column 0
    foreach edge $column_edges {
        if {$x < $edge} break
        incr column
    }
    return column$column
}

set region_net {}
set member_region {}
dict for {group net} $group_net {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[regexp $input_flop_pattern $name] || [regexp $input_control_pattern $name]} {
            dict lappend loads input $iterm
            continue
        }
        lassign [centre [$iterm getInst]] x y
        dict lappend loads [region_of $x $y] $iterm
    }
    dict for {region iterms} $loads {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $iterms {
            lassign [centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set middle_x [expr {$sum_x / [llength $iterms]}]
        set middle_y [expr {$sum_y / [llength $iterms]}]
        set count [chain_count $mux_x $mux_y $middle_x $middle_y $branch_spacing]
        set chain [buffer_chain clock_${region}_group$group $net $iterms $count [$db findMaster $branch_buffer] \
            $mux_x $mux_y $middle_x $middle_y]
        dict set branch_first $group:$region [lindex $chain 0]
        dict set region_net $group:$region [[[lindex $chain 1] findITerm Y] getNet]
        foreach iterm $iterms {
            dict set member_region [string map {\\ {}} [[$iterm getInst] getName]] $group:$region
        }
    }
}
utl::info FLW 84 "[dict size $region_net] group regions: [dict keys $region_net]"

# Clock net marks
# The placement estimate gives set_wire_rc -clock only to nets marked as
# clock in the database. The tree builder marks its own, but the trunk,
# the chains and the delay buffers made here stayed signal nets, taken at
# 32 ohm/um, until global routing marked them. The balance then gave the
# short branches at the centre 30 to 50 ps too much delay. Every net from
# the clock ports and phase drivers up to the registers is marked.
proc mark_clock_nets {starts} {
    set seen {}
    set queue $starts
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        $net setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict size $seen]
}
proc clock_starts {} {
    set block [ord::get_db_block]
    set starts [list [[$block findBTerm core_clk] getNet] [[$block findBTerm test_clk] getNet]]
    foreach driver $::phase_drivers {
        lappend starts [[[$block findInst $driver] findITerm Y] getNet]
    }
    return $starts
}

# Region trees, and the test clock to the phase generator
set tree_nets [list [[$block findBTerm test_clk] getNet] {*}[dict values $region_net]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -dont_use_dummy_load

# Balance
# Every region tree is brought to the latest of them by delay buffers at
# its root, and each tile branch by delay buffers at its mux until the
# tile's pin arrival plus its own insertion delay meets the same time. The
# tile's flops at S2 and S5 then see the clock with S1 and S6.
set_propagated_clock [all_clocks]
read_tile_insertion
set added 0
set target ""
set enable_time {}
utl::info FLW 87 "[mark_clock_nets [clock_starts]] clock nets marked"
for {set round 0} {$round < $balance_rounds} {incr round} {
    mark_clock_nets [clock_starts]
    estimate_parasitics -placement
    set latency {}
    lassign [::clock_arrival::measure core_clk] name pins means
    dict for {pin corners} $pins {
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $member_region $inst_name]} {
            dict lappend latency [dict get $member_region $inst_name] [expr {[dict get $corners slow] * 1e12}]
        }
    }
    set branch_time {}
    dict for {region values} $latency {
        dict set branch_time $region [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    dict for {tile net} $tile_net {
        set vertex [lindex [[lindex [get_pins u_tile_$tile/clk] 0] vertices] 0]
        set arrival [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow] * 1e12}]
        dict set branch_time tile$tile [expr {$arrival + [dict get $tile_insertion slow]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $branch_time]]

    # A phase reaches the trees through its group's mux as core_clk does,
    # so its enable flops aim at its arrival at the mux plus the trees'
    set core_at_mux [dict get [::clock_arrival::at_vertex [lindex [[lindex [get_pins u_clock_mux_group_0.u_ao/A1] 0] vertices] 0] rise] core_clk slow]
    dict for {phase flops} $enable_flops {
        set clock test_phase$phase
        set at_mux [dict get [::clock_arrival::at_vertex [lindex [[lindex [get_pins u_clock_mux_group_$phase.u_ao/B1] 0] vertices] 0] rise] $clock slow]
        set times {}
        foreach inst $flops {
            set vertex [lindex [[lindex [get_pins [$inst getName]/CLK] 0] vertices] 0]
            lappend times [dict get [::clock_arrival::at_vertex $vertex rise] $clock slow]
        }
        set own [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set enable_time enable$phase [expr {($own - $at_mux + $core_at_mux) * 1e12}]
    }
    if {$target eq "" || $latest > $target + $balance_tolerance} {
        set target $latest
    }
    set branch_time [dict merge $branch_time $enable_time]
    utl::info FLW 82 [format "Balance round %d, target %.0f ps: %s" $round $target [dict map {branch time} $branch_time {format %.0f $time}]]

    # A branch takes only as many buffers as keep it below the target plus
    # the tolerance. S1 may aim early by input_clock_advance, which saves
    # input hold buffers and costs the input budget at SS.
    set changed 0
    dict for {branch time} $branch_time {
        set aim [expr {[string match *:input $branch] ? $target - $input_clock_advance : $target}]
        set count [expr {min($balance_step_limit, int(floor(($aim - $time + $balance_tolerance) / $delay_step)))}]
        if {$count < 1} continue
        set first [dict get $branch_first $branch]
        for {set index 0} {$index < $count} {incr index} {
            set pin [lindex [get_pins [$first getName]/A] 0]
            insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell $delay_buffer \
                -buffer_name clock_delay_[string map {: _} $branch]_${round}_$index \
                -location [list [ord::dbu_to_microns [expr {round($mux_x)}]] [ord::dbu_to_microns [expr {round($mux_y)}]]]
        }
        incr added $count
        incr changed
    }
    if {!$changed} break

    # The delay buffers go in at the muxes and legalisation spreads them
    # over several um, which added up to 20 ps to the busiest branches
    # after the balance. Each round measures them legalised.
    detailed_placement
}
utl::info FLW 83 "$added delay buffers added to balance the branches"
set_dont_touch $clock_cells
detailed_placement

# Port budgets
# The SDC is read again with the tree built, so that the port delays count
# from the registers' mean clock arrival, and the phase clocks exist.
set ::clock_tree_built 1
read_sdc constraints/navan_hash_func.sdc
estimate_parasitics -placement
stage_reports 5_1_cts_before_repair

# Repair
# Setup first, then hold with a margin for the few ps that flat timing
# reads worse in a tile than the tile alone. The chains' SI pins are timed
# in func too, so their hold is repaired here as well. Buffers are not
# removed in the setup pass, since that left long broadcast wires over
# their slew limit. The kit's hold buffers (HB) are freed for the hold
# pass alone: each input port needs about 60 ps at FF, because its
# reference register and S1 see 5% of derate each way on the whole tree.
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_design
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# The hold buffers are weak and slow more than their estimate where they
# drive a wire, which left a few input paths short at SS. A last setup
# pass resizes them.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
set_dont_use $dont_use
detailed_placement

# Hold buffer trim
# At the crowded west end legalisation moves hold buffers several um from
# their pins, and the repair stacks two or three HB2 on a port path where
# one and a half would do at FF. Each costs 70 to 90 ps at SS, which broke
# setup on a dozen input ports. On every path that fails setup the first
# of several hold buffers goes, and hold is then repaired again.
proc hold_buffers_on {path} {
    set found {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst ne "" && [string match hold* [get_full_name $inst]]} {
            lappend found [get_full_name $inst]
        }
    }
    return $found
}
estimate_parasitics -placement
set extra {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set buffers [hold_buffers_on $path]
    if {[llength $buffers] > 1} {
        dict set extra [lindex $buffers 0] 1
    }
}
# Paths that share their first hold buffer name it once, since
# remove_buffers crashes on a name given twice
set extra [dict keys $extra]
utl::info FLW 86 "[llength $extra] hold buffers trimmed from paths that fail setup"
if {[llength $extra]} {
    remove_buffers {*}$extra
    detailed_placement
    estimate_parasitics -placement
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $dont_use
    detailed_placement
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
    detailed_placement
}
check_placement -verbose
check_macros
global_connect
check_supplies

estimate_parasitics -placement
stage_reports 5_1_cts
write_db $build/5_1_cts.odb
