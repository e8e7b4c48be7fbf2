# navan_hash placement with the scan chains, and repair with ideal clocks

source flow/navan_hash/settings.tcl
source flow/common/checks.tcl
source flow/common/liberty.tcl

set build $::env(LEVEL_BUILD)
set reports $build/reports

read_db $build/4_2_scan_chains.odb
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

# The clock muxes and phase drivers keep their kit cells, which the SDC and
# the clock plan name. Their input nets are held too, because the resizer
# stops on a net that it can't buffer up to a held pin (RSZ-3006).
set clock_cells [get_cells -regexp {u_clock_mux_.*|u_phase_gen\.u_phase_.*}]
set clock_cell_inputs [get_nets -of_objects [get_pins -of_objects $clock_cells -filter "direction == input"]]
set_dont_touch $clock_cells
set_dont_touch $clock_cell_inputs

# Placement again with the chains, their latches and port buffers
set block [ord::get_db_block]
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1 -incremental

# Constraints
# The synchronizers' first stages are bounded by set_max_delay alone, so
# they are the only endpoints allowed without a clock check. OpenSTA's
# multiple-clock check is left out, because it ignores the case analysis
# that lets one clock through each mux.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/4_place_constrained.txt
set allowed {}
foreach pin [get_fanout -from [get_ports {core_rst_n test_rst_n}] -endpoints_only -flat] {
    lappend allowed [get_full_name $pin]
}
set report [open $reports/4_place_constrained.txt]
set stray {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^  (\S+)$} $line -> name] && $name ni $allowed} {
        lappend stray $name
    }
}
close $report
if {[llength $stray]} {
    utl::error FLW 51 "[llength $stray] endpoints without constraint, the first [lindex $stray 0], see $reports/4_place_constrained.txt"
}

# The scripted flops may now move a little, for resizing and legalisation
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
        && ![regexp $clock_cell_pattern [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Repair
# The scan enable nets are constant in function, where the resizer leaves
# them alone, so slew, load and fanout are repaired with test_mode free.
# Setup is then repaired at both corners at once. Hold waits for the clock
# tree, since with ideal clocks it would pad paths for skew nobody knows.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100

# Detailed placement, and one more round of repair for what legalisation
# cost. Buffers that the first round put over the tiles were moved to the
# spine, which leaves long wires behind them.
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
check_macros
global_connect
check_supplies

# The tree builder may buffer these nets later
unset_dont_touch $clock_cell_inputs
write_db $build/4_place.odb

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pins fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pins fanout} -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_design_area > $reports/4_place_area.rpt

set summary [open $reports/4_place_timing.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min -corner fast]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min -corner fast]]
set counts [dict create cells 0 flops 0 buffers 0 taps 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isSequential]} { dict incr counts flops }
    if {[regexp {^(BUF|HB)} [$master getName]]} { dict incr counts buffers }
}
dict for {key value} $counts {
    puts $summary [format "%s %d" $key $value]
}
puts $summary [format "cell_area_um2 %.1f" $area]
close $summary

# The plan's budgets, worst path of each at the slow corner: the S1
# broadcast to the tiles, the input decode, the read return and S6 to the ports
set s1 [get_pins {u_input_stage.*/CLK}]
set tile_pins [get_pins -of_objects [get_cells u_tile_*] -filter "direction == input"]
set paths $reports/4_place_paths.rpt
report_checks -path_delay max -corner slow -from $s1 -to $tile_pins -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay max -corner slow -from [get_ports {phv_in_*}] -fields {slew capacitance fanout} -digits 1 >> $paths
report_checks -path_delay max -corner slow -through [get_pins {u_read_return.*/D}] -fields {slew capacitance fanout} -digits 1 >> $paths
report_checks -path_delay max -corner slow -from [get_pins {u_read_return.*/CLK}] -fields {slew capacitance fanout} -digits 1 >> $paths
report_checks -path_delay max -corner slow -to [get_ports {phv_out_*}] -fields {slew capacitance fanout} -digits 1 >> $paths
report_checks -path_delay max -corner slow -to [get_ports {result_*}] -fields {slew capacitance fanout} -digits 1 >> $paths

# Picture data: every cell, and the worst setup path at the slow corner
set cells [open $reports/4_place_cells.tsv w]
puts $cells "[$block getDbUnitsPerMicron] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $cells "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName] [$inst getName]"
}
close $cells
set path_file [open $reports/4_place_worst_path.txt w]
set worst [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
foreach point [get_property $worst points] {
    puts $path_file [get_full_name [get_property $point pin]]
}
close $path_file

# Global route, for the congestion estimate only
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/4_place_congestion.rpt -allow_congestion -verbose
