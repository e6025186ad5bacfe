# ============================================================================
# netlist.tcl : physical and scan netlists of one level
# ============================================================================
# VGB_NETLIST_KIND is physical (the final database with fill, taps and
# supplies) or scan (the placed database, chains stitched, logic cells only).

source flow/common/libs.tcl

vgb_read_lefs
if {[info exists ::env(VGB_PART_LEF)]} {
    read_lef $::env(VGB_PART_LEF)
}
read_db $::env(VGB_NETLIST_DB)

set kind $::env(VGB_NETLIST_KIND)
set out  $::env(VGB_NETLIST_OUT)
file mkdir [file dirname $out]

switch $kind {
    physical {
        write_verilog -include_pwr_gnd $out
    }
    scan {
        write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out
    }
    default {
        error "netlist: unknown kind $kind"
    }
}
