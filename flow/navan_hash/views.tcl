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
read_liberty $::env(HASH_TILE_VIEWS)/hash_tile_$process.lib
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

# One model for each slew at the data inputs, joined by merge_views.py into
# checks that follow the slew at the pin. test_mode stays out, because its
# slew reaches the clock muxes' outputs and so the clock arcs.
set data_inputs [delete_from_list [all_inputs] [get_ports {core_clk test_clk test_mode}]]
file mkdir $build/view_slews
foreach slew $::env(VIEW_SLEWS) {
    set_input_transition $slew $data_inputs
    write_timing_model -library_name navan_hash_$process -cell_name navan_hash \
        $build/view_slews/navan_hash_${process}_$slew.lib
}
