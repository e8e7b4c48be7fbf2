# hash_tile timing of the final database on its extracted parasitics, one corner a session

source flow/hash_tile/settings.tcl

set corner $::env(REPORT_CORNER)
set process [dict get {slow SS fast FF} $corner]
read_db $::env(LEVEL_BUILD)/6_final.odb

# Liberty of the corner
# One corner a session, as sign-off times it. With both loaded, the SDC's
# port budgets count from the register nearest the mean clock arrival at
# both corners, which is not the one nearest it at SS alone.
suppress_message STA 1111
suppress_message STA 1212
define_corners $corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [[ord::get_db] getLibs] {
    if {![regexp {^asap7sc7p5t_28_(L|R|SL)_} [$lib getName] -> flavour]} continue
    set vt ${flavour}VT
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_spef -corner $corner $::env(LEVEL_BUILD)/6_final.spef
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc constraints/hash_tile_func.sdc

# Paths and electrical misses
set reports $::env(LEVEL_BUILD)/reports
set summary [open $reports/6_final_timing_$corner.txt w]
if {$corner eq "slow"} {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance input_pins fanout} -digits 1 > $reports/6_final_setup.rpt
    puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
} else {
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance input_pins fanout} -digits 1 > $reports/6_final_hold.rpt
    puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
    puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical_$corner.rpt
foreach kind {max_slew max_capacitance max_fanout} {
    puts $summary "${kind}_violations_$corner [sta::${kind}_violation_count]"
}

# Cells
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set hold_buffers 0
    set clock_buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isFiller]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match hold* [$inst getName]]} { incr hold_buffers }
        if {[string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]]} { incr clock_buffers }
    }
    puts $summary "cells $cells"
    puts $summary [format "cell_area_um2 %.1f" $area]
    puts $summary "hold_buffers $hold_buffers"
    puts $summary "clock_buffers $clock_buffers"
}

# Clock tree
set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
set arrivals {}
set slews {}
foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin $property]
    lappend slews [get_property $pin slew_max]
}
set mean [mean_clock_arrival core_clk]
puts $summary [format "clock_mean_%s_ps %.1f" $corner $mean]
puts $summary [format "clock_%s_ps %.1f to %.1f" $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
puts $summary [format "clock_pin_slew_%s_ps %.1f" $corner [tcl::mathfunc::max {*}$slews]]

# Registers on port paths against the mean, with the 5% clock derate taken
# out again
set port_registers {}
set inputs [get_ports {phv_data[*] phv_valid cfg_write cfg_read rst_n}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    dict set port_registers [get_full_name $inst] [get_pins -of_objects $inst -filter "is_clock"]
}
set outputs [get_ports {result_* cfg_rdata[*]}]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_cells -of_objects [get_property $path startpoint]]
    dict set port_registers [get_full_name $inst] [get_pins -of_objects $inst -filter "is_clock"]
}
set derate [dict get {slow 1.05 fast 0.95} $corner]
set worst 0.0
set worst_name ""
dict for {name pin} $port_registers {
    set off [expr {abs([get_property $pin $property] / $derate - $mean)}]
    if {$off > $worst} {
        set worst $off
        set worst_name $name
    }
}
puts $summary [format "port_registers_%s_ps %.1f off the mean at %s (%d registers)" $corner $worst $worst_name [dict size $port_registers]]
close $summary
