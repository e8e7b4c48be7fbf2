# navan_hash stage reports: paths, electrical misses, cells and the clock figures

# Registers that face the functional ports
proc port_registers {} {
    set names {}
    foreach pin [get_fanout -from [get_ports {phv_in_*}] -endpoints_only -flat] {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [get_ports {phv_out_* result_*}] -startpoints_only -flat] {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
    return [dict keys $names]
}

# Mean, spread and port-register offset of the clock arrival at the top's
# registers, and the tiles' pin arrivals plus their own insertion delay
proc clock_figures {clock file} {
    global tile_insertion
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        puts $file "${clock}_tree none"
        return
    }
    set ports [port_registers]
    dict for {corner mean} $means {
        set lowest 1e9
        set highest -1e9
        set worst_port 0.0
        dict for {pin corners} $pins {
            set time [dict get $corners $corner]
            set lowest [expr {min($lowest, $time)}]
            set highest [expr {max($highest, $time)}]
            if {[get_full_name [get_cells -of_objects $pin]] in $ports} {
                set worst_port [expr {max($worst_port, abs($time - $mean))}]
            }
        }
        puts $file [format "%s_%s_latency_mean_ps %.1f" $clock $corner [expr {$mean * 1e12}]]
        puts $file [format "%s_%s_latency_range_ps %.1f %.1f" $clock $corner [expr {$lowest * 1e12}] [expr {$highest * 1e12}]]
        puts $file [format "%s_%s_port_register_offset_ps %.1f" $clock $corner [expr {$worst_port * 1e12}]]
    }
    for {set tile 0} {$tile < 8} {incr tile} {
        set vertex [lindex [[lindex [get_pins u_tile_$tile/clk] 0] vertices] 0]
        set arrival [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $arrival $clock]} continue
        dict for {corner time} [dict get $arrival $clock] {
            puts $file [format "%s_%s_tile%d_pin_ps %.1f internal_ps %.1f" $clock $corner $tile [expr {$time * 1e12}] \
                [dict get $tile_insertion $corner]]
        }
    }
}

# The tile's own insertion delay at each corner from its Liberty views, as
# its shortest and longest clock tree paths at a sharp clock edge and their
# middle, 0 where the view gives none
proc read_tile_insertion {} {
    global tile_insertion tile_tree tile_views
    set tile_insertion {}
    set tile_tree {}
    foreach {corner view} $tile_views {
        set file [open $::env(HASH_TILE_VIEWS)/hash_tile_$view.lib]
        set text [read $file]
        close $file
        foreach kind {min max} {
            set value 0.0
            set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)[",]} $kind]
            regexp $pattern $text -> value
            dict set tile_tree $corner $kind $value
        }
        dict set tile_insertion $corner [expr {([dict get $tile_tree $corner min] + [dict get $tile_tree $corner max]) / 2}]
    }
    return $tile_insertion
}

# Least time between the rising edges of neighbouring shift phases at the
# flops, from the latest arrival of one phase to the earliest of the next,
# with the tiles' flops taken from their pins and their own tree paths
proc phase_separation {path} {
    global tile_tree
    read_tile_insertion
    set file [open $path w]
    foreach corner {slow fast} {
        for {set phase 0} {$phase < 4} {incr phase} {
            set early($phase) 1e9
            set late($phase) -1e9
        }
        foreach pin [all_registers -clock_pins -edge_triggered] {
            set vertex [lindex [$pin vertices] 0]
            foreach side {min max} {
                dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                    lassign $key clock at edge
                    if {$at ne $corner || $edge ne "rise" || ![regexp {^test_phase([0-3])$} $clock -> phase]} continue
                    set early($phase) [expr {min($early($phase), $time * 1e12)}]
                    set late($phase) [expr {max($late($phase), $time * 1e12)}]
                }
            }
        }
        for {set tile 0} {$tile < 8} {incr tile} {
            set vertex [lindex [[lindex [get_pins u_tile_$tile/clk] 0] vertices] 0]
            foreach side {min max} {
                dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                    lassign $key clock at edge
                    if {$at ne $corner || $edge ne "rise" || ![regexp {^test_phase([0-3])$} $clock -> phase]} continue
                    set inside [dict get $tile_tree $corner $side]
                    set early($phase) [expr {min($early($phase), $time * 1e12 + $inside)}]
                    set late($phase) [expr {max($late($phase), $time * 1e12 + $inside)}]
                }
            }
        }
        for {set phase 0} {$phase < 4} {incr phase} {
            set next [expr {($phase + 1) % 4}]
            puts $file [format "%s test_phase%d %.1f..%.1f ps, to test_phase%d %.1f ps" $corner $phase \
                $early($phase) $late($phase) $next [expr {2500.0 + $early($next) - $late($phase)}]]
        }
    }
    close $file
}

# Highest slew at any clock pin of a register or tile
proc clock_pin_slew {} {
    set worst 0.0
    set where ""
    foreach pin [concat [all_registers -clock_pins] [get_pins u_tile_*/clk]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    return [list $worst $where]
}

proc stage_reports {stage} {
    set reports $::env(LEVEL_BUILD)/reports
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance input_pins fanout} -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance input_pins fanout} -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

    set summary [open $reports/${stage}_timing.txt w]
    puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
    puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
    puts $summary [format "hold_wns_ps %.1f" [worst_slack -min -corner fast]]
    puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min -corner fast]]
    foreach kind {max_slew max_capacitance max_fanout} {
        puts $summary "${kind}_violations [sta::${kind}_violation_count]"
    }

    # Cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set hold_area 0.0
    set clock_buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isFiller]} continue
        incr cells
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
        }
        if {[regexp {^(clk|clock_|delaybuf)} [$inst getName]]} {
            incr clock_buffers
        }
    }
    puts $summary "cells $cells"
    puts $summary [format "cell_area_um2 %.1f" $area]
    puts $summary [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $area}]]
    puts $summary "clock_cells $clock_buffers"

    # Clocks
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        read_tile_insertion
        foreach clock [get_clocks *] {
            clock_figures [get_name $clock] $summary
        }
        lassign [clock_pin_slew] slew where
        puts $summary [format "clock_pin_slew_slow_ps %.1f %s" $slew $where]
    }
    close $summary
}
