# navan_hash timing of the final database, one corner a session, on the tile views that sign-off reads

source flow/navan_hash/settings.tcl
source flow/navan_hash/reports.tcl

set corner $::env(REPORT_CORNER)
set process [dict get {slow SS fast FF} $corner]
set build $::env(LEVEL_BUILD)
set reports $build/reports
read_db $build/6_final.odb

# Liberty of the corner
# One corner a session, as sign-off times it. The tiles' derated views
# give setup at SS, and their early views hold at FF.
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
set tile_view [dict get $tile_views $corner]
read_liberty -corner $corner $::env(HASH_TILE_VIEWS)/hash_tile_$tile_view.lib
read_spef -corner $corner $build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/navan_hash_func.sdc

# Paths and electrical misses
set summary [open $reports/6_report_$corner.txt w]
if {$corner eq "slow"} {
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance input_pins fanout} -digits 1 > $reports/6_report_setup.rpt
    puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
    puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
} else {
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew capacitance input_pins fanout} -digits 1 > $reports/6_report_hold.rpt
    puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
    puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_report_electrical_$corner.rpt
foreach kind {max_slew max_capacitance max_fanout} {
    puts $summary "${kind}_violations_$corner [sta::${kind}_violation_count]"
}

# Worst setup without the latches
# The lockup latches borrow time in func, so the worst setup slack above
# is theirs at zero and says nothing of the margin elsewhere.
if {$corner eq "slow"} {
    set worst 1e9
    set where ""
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {![get_property $endpoint is_port]
            && [string match DLL* [get_property [get_cells -of_objects $endpoint] ref_name]]} continue
        set slack [get_property $path slack]
        if {$slack < $worst} {
            set worst $slack
            set where [get_full_name $endpoint]
        }
    }
    puts $summary [format "setup_wns_without_latches_ps %.1f %s" $worst $where]
}

# Clocks
read_tile_insertion
foreach clock [get_clocks *] {
    clock_figures [get_name $clock] $summary
}
if {$corner eq "slow"} {
    lassign [clock_pin_slew] slew where
    puts $summary [format "clock_pin_slew_slow_ps %.1f %s" $slew $where]
}
close $summary
