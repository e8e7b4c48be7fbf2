# navan_hash timing view of one corner, in a session of its own
#
# With several corners loaded, write_timing_model gives every view the
# slow corner's clock to output, so each corner is written alone.

source flow/navan_hash/settings.tcl

set build $::env(LEVEL_BUILD)
set process $::env(VIEW_CORNER)
read_db $build/6_final.odb

# Liberty of the corner, cells and tile
suppress_message STA 1111
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [[ord::get_db] getLibs] {
    if {![regexp {^asap7sc7p5t_28_(L|R|SL)_} [$lib getName] -> flavour]} continue
    set vt ${flavour}VT
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# The tile's derated view for the models, and its early view for the early
# arrivals of the output arc session
set output_arcs [expr {[info exists ::env(VIEW_OUTPUT_ARCS)] && $::env(VIEW_OUTPUT_ARCS)}]
if {$output_arcs} {
    read_liberty -max $::env(HASH_TILE_VIEWS)/hash_tile_${process}_derated.lib
    read_liberty -min $::env(HASH_TILE_VIEWS)/hash_tile_${process}_early.lib
} else {
    read_liberty $::env(HASH_TILE_VIEWS)/hash_tile_${process}_derated.lib
}
read_spef $build/6_final.spef

# Constraints
# write_timing_model counts a port's driving cell into every arc, so the
# driving cells of the SDC are left out of the view.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/navan_hash_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
file mkdir $build/view_slews

# Output arcs at each load
# The model times an output as its driver at the port net's capacitance
# plus the load, which leaves out the net's resistance between the two. At
# result_index[83] (SS), 20 fF delays the port by 74 ps in the block and by
# 26 ps in the model. So this session times every output in the block at
# each load and each slew on core_clk, without derates, and output_arcs.py
# writes those figures into the late and early views. The timer keeps a
# net's reduced parasitics from the first load that it sees, so the SPEF is
# read again after each set_load.
set clock_port [get_ports core_clk]
if {$output_arcs} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach load $::env(VIEW_LOADS) {
        set_load $load [all_outputs]
        read_spef $build/6_final.spef
        foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
            set_input_transition $clock_slew $clock_port
            set arcs [open $build/view_slews/navan_hash_${process}_clk${clock_slew}_load$load.txt w]
            foreach port [all_outputs] {
                set figures {}
                foreach delay {max min} {
                    foreach edge {rise fall} {
                        set path [find_timing_paths -${edge}_to $port -path_delay $delay]
                        lappend figures [get_property [lindex [get_property $path points] end] arrival]
                    }
                    foreach edge {rise fall} {
                        lappend figures [get_property $port slew_${delay}_$edge]
                    }
                }
                puts $arcs [format "%s %.4f %.4f %.4f %.4f %.4f %.4f %.4f %.4f" [get_full_name $port] {*}$figures]
            }
            close $arcs
        }
    }
    exit
}

# One model for each slew at the data inputs, joined by merge_views.py into
# checks that follow the slew at the pin. test_mode stays out, because its
# slew reaches the clock muxes' outputs and so the clock arcs.
set data_inputs [delete_from_list [all_inputs] [get_ports {core_clk test_clk test_mode}]]
foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
    set_input_transition $clock_slew $clock_port
    foreach slew $::env(VIEW_SLEWS) {
        set_input_transition $slew $data_inputs
        write_timing_model -library_name navan_hash_$process -cell_name navan_hash \
            $build/view_slews/navan_hash_${process}_${slew}_clk$clock_slew.lib
    }
}

# Derate of the input checks
# write_timing_model leaves set_timing_derate out of every arc. A reader
# derates the model's delay arcs as it does any cell's, but not its setup
# and hold checks, so each check gets what the block's own 5% costs it.
# That is timed at the port with no input delay, once with the SDC's
# derates and once without.
set checked_inputs [get_ports {phv_in_* scan_in[*]}]
set_input_delay 0 -clock core_clk $checked_inputs
proc input_slacks {inputs} {
    set slacks {}
    foreach port $inputs {
        dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}
set derated {}
foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
    set_input_transition $clock_slew $clock_port
    foreach slew $::env(VIEW_SLEWS) {
        set_input_transition $slew $checked_inputs
        dict set derated $clock_slew $slew [input_slacks $checked_inputs]
    }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
    set_input_transition $clock_slew $clock_port
    set corrections [open $build/view_slews/navan_hash_${process}_clk${clock_slew}_derate.txt w]
    foreach slew $::env(VIEW_SLEWS) {
        set_input_transition $slew $checked_inputs
        dict for {name slacks} [input_slacks $checked_inputs] {
            lassign [dict get $derated $clock_slew $slew $name] setup hold
            lassign $slacks nominal_setup nominal_hold
            puts $corrections [format "%s %s %.4f %.4f" $name $slew [expr {$nominal_setup - $setup}] [expr {$nominal_hold - $hold}]]
        }
    }
    close $corrections
}
