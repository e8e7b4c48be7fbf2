# navan_hash final database: fill, the views, the chains as built and the sign-off figures

source flow/navan_hash/settings.tcl
source flow/common/checks.tcl
source flow/common/liberty.tcl
source flow/navan_hash/reports.tcl

set build $::env(LEVEL_BUILD)
set reports $build/reports

read_db $build/5_7_eco.odb
set block [ord::get_db_block]

# Fill
# Filler cells only, no decaps, whose inner metal could break the spacing
# to wires routed before them
filler_placement $fill_cells
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach master [concat {*}[lmap lib [[ord::get_db] getLibs] {$lib getMasters}]] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# Timing on extracted parasitics
read_asap7_corners
read_tile_views
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The tech LEF gives the cuts no resistance. Sign-off takes each via at
# the value in the platform's setRC, and so does this extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc constraints/navan_hash_func.sdc
stage_reports 6_final

# Chains as built
# Each step follows buffers from a net to the one scan input that it
# feeds: a tile's scan_in, a lockup latch, a flop's SI or the chain's port.
proc next_in_chain {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
                lappend found [list port $index]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> link]} {
                lappend found [list tile $inst $link]
            } elseif {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 95 "Net [$net getName] feeds [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

set file [open $reports/6_final_chains.tsv w]
puts $file "chain\ttile\ttile_chain\tlockup\ttop_flops"
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set tile ""
    set link ""
    set lockup ""
    set flops {}
    while 1 {
        set step [next_in_chain $net]
        switch [lindex $step 0] {
            port {
                if {[lindex $step 1] != $chain} {
                    utl::error FLW 96 "Chain $chain ends at scan_out\[[lindex $step 1]\]"
                }
                break
            }
            tile {
                lassign $step - inst link
                set tile [string range [$inst getName] 7 end]
                set net [[$inst findITerm "scan_out\[$link\]"] getNet]
            }
            lockup {
                set lockup [[lindex $step 1] getName]
                set net [[[lindex $step 1] findITerm Q] getNet]
            }
            flop {
                lappend flops [[lindex $step 1] getName]
                set net [[[lindex $step 1] findITerm QN] getNet]
            }
        }
    }
    puts $file [join [list $chain $tile $link $lockup [join $flops " "]] "\t"]
}
close $file
