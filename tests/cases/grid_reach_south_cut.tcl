# ============================================================================
# grid_reach_south_cut.tcl : grid reach with the south margin stacks removed
# ============================================================================
# The stacks of the south margin strip are taken out of the loaded grid, as
# in a grid without the margin straps. The reach check must then fail.

read_db $::env(VGB_CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set removed 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [[$sbox getBox] yMax] > 2.0 * $dbu} continue
            set via [$sbox getTechVia]
            if {$via ne "NULL" && [$via getName] eq "VIA56"} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "removed $removed stacks from the south margin"
source scripts/grid_reach.tcl
