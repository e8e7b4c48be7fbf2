# navan_hash global placement, with S1 and the delay line placed by script

source flow/navan_hash/settings.tcl
source flow/common/checks.tcl
source flow/common/liberty.tcl

set build $::env(LEVEL_BUILD)
set reports $build/reports

read_db $build/3_pdn.odb
read_asap7_corners
read_tile_views
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

read_sdc constraints/navan_hash_func.sdc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# One tie cell for each load, beside it. The scan_out ports share one
# until scan insertion drives them.
repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]

# Port buffers. buffer_ports leaves out the inputs that the functional
# SDC holds by case analysis, so those get theirs one by one.
buffer_ports -inputs -outputs
foreach port [get_ports {test_mode scan_en}] {
    set name [get_full_name $port]
    insert_buffer -buffer_cell $port_buffer -net [get_nets $name] -buffer_name "input_[string map {[ _ ] {}} $name]"
}

# The clock muxes and phase drivers keep their kit cells, which the SDC and
# the clock plan name. Their input nets are held too, because the resizer
# stops on a net that it can't buffer up to a held pin (RSZ-3006).
set clock_cells [get_cells -regexp {u_clock_mux_.*|u_phase_gen\.u_phase_.*}]
set clock_cell_inputs [get_nets -of_objects [get_pins -of_objects $clock_cells -filter "direction == input"]]
set_dont_touch $clock_cells
set_dont_touch $clock_cell_inputs

# S1 and delay line by script
# The S1 flops fill the spine rows from the west edge in the order of their
# PHV input pins, four or so to a row at the slot pitch, with the control
# flops beside phv_in_valid. Each bit of the delay line is a row
# of five flops (D2 to S6) across the strip, in the row of its PHV output
# pin, so the 2,560 flops spread over the die height. The valid and
# configuration flags follow their own pins, and the read flags run beside
# containers 1 and 2, whose S6 inputs they select.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_dbu [ord::microns_to_dbu $row_height]

set row_orient {}
set spine_rows_y {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    dict set row_orient $y [$row getOrient]
    if {[[$row getBBox] xMin] == 0} {
        lappend spine_rows_y $y
    }
}
set all_rows_y [lsort -integer [dict keys $row_orient]]
set spine_rows_y [lsort -integer $spine_rows_y]

set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc nearest_row {rows y} {
    global row_dbu
    set best [lindex $rows 0]
    foreach row_y $rows {
        if {abs($row_y + $row_dbu / 2 - $y) < abs($best + $row_dbu / 2 - $y)} {
            set best $row_y
        }
    }
    return $best
}

# First free site at or after x in the row at y
proc place_in_row {inst x y} {
    global taken row_orient site_width
    set width [expr {[[$inst getMaster] getWidth] + $site_width}]
    set x [expr {($x + $site_width - 1) / $site_width * $site_width}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            lassign $span x0 x1
            if {$x < $x1 && $x0 < $x + $width} {
                set x [expr {($x1 + $site_width - 1) / $site_width * $site_width}]
                set moved 1
            }
        }
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
}

proc pin_y {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set scripted {}
set input_flops {}
set strip_x0 [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu $strip_width]}]
set stages {d2 0 d3 1 d4 2 d5 3 s6 4}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $input_flop_pattern $name -> quarter bit]} {
        lappend input_flops [list [pin_y "phv_in_data\[[expr {128 * $quarter + $bit}]\]"] $inst]
        continue
    } elseif {[regexp $input_control_pattern $name]} {
        lappend input_flops [list [pin_y phv_in_valid] $inst]
        continue
    } elseif {[regexp $delay_flop_pattern $name -> quarter stage bit]} {
        set pin "phv_out_data\[[expr {128 * $quarter + $bit}]\]"
    } elseif {[regexp $delay_flag_pattern $name -> flag stage]} {
        set pin [dict get {valid phv_out_valid cfg phv_out_cfg read phv_out_data[32]} $flag]
    } elseif {[regexp $output_flag_pattern $name -> flag]} {
        set pin phv_out_$flag
        set stage s6
    } else {
        continue
    }
    set y [nearest_row $all_rows_y [pin_y $pin]]
    set x [expr {$strip_x0 + [ord::microns_to_dbu [expr {1.08 + [dict get $stages $stage] * $delay_stage_pitch}]]}]
    place_in_row $inst $x $y
    lappend scripted $inst
}
set rank 0
set slot {}
set input_flops [lsort -integer -index 0 $input_flops]
foreach entry $input_flops {
    set y [lindex $spine_rows_y [expr {$rank * [llength $spine_rows_y] / [llength $input_flops]}]]
    dict incr slot $y
    set x [expr {1.08 + ([dict get $slot $y] - 1) * $input_slot_pitch}]
    place_in_row [lindex $entry 1] [ord::microns_to_dbu $x] $y
    lappend scripted [lindex $entry 1]
    incr rank
}
utl::info FLW 52 "[llength $scripted] S1 and delay line flops placed by script"

# Global placement
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

write_db $build/4_1_global_place.odb
