# navan_hash hold in capture, where the scan enables switch

source flow/navan_hash/settings.tcl
source flow/common/checks.tcl
source flow/common/liberty.tcl
source flow/navan_hash/reports.tcl

set build $::env(LEVEL_BUILD)
set reports $build/reports

read_db $build/5_1_cts.odb
read_asap7_corners
read_tile_views
source flow/navan_hash/wire_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Capture
# Func holds every scan enable at 0, so the paths from the phase enable
# flops to the SE pins and the tiles' scan_en are timed only here. Their
# flops sit on the phases ahead of the muxes and the trees, so these
# paths need hold buffers. Shift needs no pass of its own, because its
# SI paths are those that func already repaired.
set ::clock_tree_built 1
read_sdc constraints/navan_hash_capture.sdc
estimate_parasitics -placement
stage_reports 5_2_test_hold_before_repair

# Only the nets that func holds constant may take buffers here: the scan
# enables, the chain inputs and the scan_en port. Everywhere else the
# capture clocks ride the same trees as core_clk, whose repair has already
# fixed hold, and a buffer that capture put on a port path would cost func
# its setup.
set block [ord::get_db_block]
set enable_nets {}
set queue {}
foreach inst [$block getInsts] {
    if {[regexp {^u_scan_enable\.per_phase} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend queue [[$inst findITerm QN] getNet]
    }
}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]] || [$bterm getName] eq "scan_en"} {
        lappend queue [$bterm getNet]
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $enable_nets [$net getName]]} continue
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $enable_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
utl::info FLW 85 "[dict size $enable_nets] scan enable and chain input nets open to hold repair"

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $dont_use
foreach net $held {
    $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
stage_reports 5_2_test_hold
phase_separation $reports/5_2_test_hold_phases.txt
write_db $build/5_2_test_hold.odb
