# hash_tile timing view of one corner, in a session of its own
#
# With several corners loaded, write_timing_model gives every view the
# slow corner's clock to output, so each corner is written alone.

source flow/hash_tile/settings.tcl

read_db $::env(LEVEL_BUILD)/6_final.odb
set process $::env(VIEW_CORNER)
set reports $::env(LEVEL_BUILD)/reports

# Liberty of the corner, for the flavours that the database holds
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
read_spef $::env(LEVEL_BUILD)/6_final.spef

# Constraints
# scan_en stays free, so that the view has the shift arcs too. The inputs
# are left undriven, because write_timing_model would count the driver
# into every arc. The SDC's port loads are left out as well: the model adds
# a port's load to its pin capacitance, and the 5 fF that stands for the
# top's wire then came on top of the real wire in the top's parasitics.
set ::flow_scan_en_free 1
set ::view_ports_undriven 1
set ::clock_tree_built 1
rename set_load sdc_set_load
proc set_load {args} {}
read_sdc constraints/hash_tile_func.sdc
rename set_load {}
rename sdc_set_load set_load

# One model for each slew at the data pins
# A model takes one slew at every input, and the input buffers of the tile
# are 50 ps slower at 250 ps than at a sharp edge. merge_views.py joins the
# models into checks that follow the slew at the pin.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
file mkdir $::env(LEVEL_BUILD)/view_slews
foreach slew $::env(VIEW_SLEWS) {
    set_input_transition $slew $data_inputs
    write_timing_model -library_name hash_tile_$process -cell_name hash_tile \
        $::env(LEVEL_BUILD)/view_slews/hash_tile_${process}_$slew.lib
}
set_input_transition 0 $data_inputs

# Clock figures of the corner, with the 5% derates taken out
set arrivals {}
set slews {}
foreach pin [all_registers -clock_pins] {
    lappend arrivals [expr {([get_property $pin arrival_max_rise] / 1.05 + [get_property $pin arrival_min_rise] / 0.95) / 2}]
    lappend slews [get_property $pin slew_max]
}
set figures [open $reports/6_final_clock_$process.txt w]
puts $figures [format "clock_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $figures [format "clock_min_ps %.1f" [tcl::mathfunc::min {*}$arrivals]]
puts $figures [format "clock_max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
puts $figures [format "clock_skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts $figures [format "clock_pin_slew_ps %.1f" [tcl::mathfunc::max {*}$slews]]
close $figures

# Models for the top's sign-off, tabled by the slew on clk too
# The models above take clk as a sharp edge, and the top's tree gives it 12
# to 38 ps, which delays every check and arc by a few ps.
set clock_port [get_ports clk]
foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
    set_input_transition $clock_slew $clock_port
    foreach slew $::env(VIEW_SLEWS) {
        set_input_transition $slew $data_inputs
        write_timing_model -library_name hash_tile_$process -cell_name hash_tile \
            $::env(LEVEL_BUILD)/view_slews/hash_tile_${process}_${slew}_clk$clock_slew.lib
    }
}

# Derate of the input checks
# write_timing_model leaves set_timing_derate out of every arc. The top's
# timing derates the model's delay arcs like any cell's, but not its setup
# and hold checks, so each check gets what the tile's own 5% costs it,
# timed with no input delay, with and without the SDC's derates.
set_input_delay 0 -clock core_clk $data_inputs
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
        set_input_transition $slew $data_inputs
        dict set derated $clock_slew $slew [input_slacks $data_inputs]
    }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
    set_input_transition $clock_slew $clock_port
    set corrections [open $::env(LEVEL_BUILD)/view_slews/hash_tile_${process}_clk${clock_slew}_derate.txt w]
    foreach slew $::env(VIEW_SLEWS) {
        set_input_transition $slew $data_inputs
        dict for {name slacks} [input_slacks $data_inputs] {
            lassign [dict get $derated $clock_slew $slew $name] setup hold
            lassign $slacks nominal_setup nominal_hold
            puts $corrections [format "%s %s %.4f %.4f" $name $slew [expr {$nominal_setup - $setup}] [expr {$nominal_hold - $hold}]]
        }
    }
    close $corrections
}

# Output arcs at each load
# The model times an output as its driver at the pin's capacitance plus the
# load, which leaves out the wire between them. Each output is timed here at
# each load and each slew on clk, without derates, and output_arcs.py
# writes those figures into the views. The timer keeps a net's reduced
# parasitics from the first load that it sees, so the SPEF is read again
# after each set_load.
foreach load $::env(VIEW_LOADS) {
    set_load $load [all_outputs]
    read_spef $::env(LEVEL_BUILD)/6_final.spef
    foreach clock_slew $::env(VIEW_CLOCK_SLEWS) {
        set_input_transition $clock_slew $clock_port
        set arcs [open $::env(LEVEL_BUILD)/view_slews/hash_tile_${process}_clk${clock_slew}_load$load.txt w]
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
