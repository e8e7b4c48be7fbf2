# navan_hash abstract and netlist for integration

read_db $::env(LEVEL_BUILD)/6_final.odb
set block [ord::get_db_block]

# Supply pins
# The bumps land on the M9 straps, so those become the supply pins of the
# abstract in place of the slivers that pdngen leaves where the lower
# straps meet the die's edge.
set m9 [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# Every layer that the block uses is blocked whole, so the chip routes
# nothing across it
write_abstract_lef -bloat_occupied_layers $::env(LEVEL_BUILD)/views/navan_hash.lef

# Taps and fill have no function and no Liberty
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(LEVEL_BUILD)/views/navan_hash.v
