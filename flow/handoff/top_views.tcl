# ============================================================================
# top_views.tcl : top abstract and timing views for the chip
# ============================================================================
# With VGB_CORNER (SS, TT or FF): that corner's timing view alone. Without
# it: the abstract.

source flow/common/libs.tcl
source flow/common/corners.tcl
source flow/top/settings.tcl

set out   $::env(VGB_HANDOFF_OUT)
set final $::env(VGB_TOP_FINAL)
file mkdir $out

vgb_read_lefs
read_lef $::env(VGB_PART_LEF)

# ===========================================================================
# Timing view of one corner
# ===========================================================================
# One corner a session, with the partitions at the same corner, and the
# constraints without drivers, since write_timing_model would count the
# clock port's driving cell into every arc.
if {[info exists ::env(VGB_CORNER)]} {
    set corner $::env(VGB_CORNER)

    vgb_read_liberty $corner
    read_liberty $::env(VGB_PART_LIB)
    read_db $final/vgb_top.odb

    set ::clock_tree_built 1
    read_sdc [vgb_sdc_copy $top_func_sdc $::env(VGB_OUT)/views/vgb_top.func.nodrive.$corner.sdc {set_driving_cell*}]
    top_set_wire_rc
    read_spef $final/vgb_top.spef

    write_timing_model -library_name vgb_top_[string tolower $corner] $out/vgb_top_$corner.lib
    exit 0
}

# ===========================================================================
# Abstract
# ===========================================================================
read_db $final/vgb_top.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Supply pins
# The supply terminals are stubs at the die edge. The M8 and M9 straps are
# added to them in this session only, so that the chip's grid can join the
# straps anywhere over the block.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set added 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} continue
            set layer [$sbox getTechLayer]
            if {[$layer getName] ni {M8 M9}} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            $bpin setPlacementStatus FIRM
            incr added
        }
    }
    if {!$added} {
        error "no M8 or M9 strap on $name"
    }
    puts "supply pin $name: $added straps"
}

set lef $out/vgb_top.lef
write_abstract_lef -bloat_occupied_layers $lef

# Kept tracks
# The abstract closes every layer in use over the whole die. On M6 and M7 the
# closure is replaced by strips that leave each kept track open, with the
# layer's spacing to the wire of the next track, where the block may draw.
proc kept_strips {layer_name} {
    global block tech die dbu top_kept_step top_kept_phase
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set reach  [expr {$pitch - [$layer getWidth] / 2}]
    set low    [expr {$horizontal ? [$die yMin] : [$die xMin]}]
    set high   [expr {$horizontal ? [$die yMax] : [$die xMax]}]

    set edges [list $low]
    for {set i $top_kept_phase} {$i < [llength $tracks]} {incr i $top_kept_step} {
        set track [lindex $tracks $i]
        lappend edges [expr {$track - $reach}] [expr {$track + $reach}]
    }
    lappend edges $high

    set rects {}
    foreach {start end} $edges {
        if {$end <= $start} continue
        if {$horizontal} {
            set box [list [$die xMin] $start [$die xMax] $end]
        } else {
            set box [list $start [$die yMin] $end [$die yMax]]
        }
        lappend rects "     RECT [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]] ;"
    }
    puts "kept tracks: $layer_name [expr {[llength $edges] / 2 - 1}] open, [llength $rects] strips"
    return $rects
}

set input [open $lef]
set lines [split [read -nonewline $input] \n]
close $input

set output [open $lef w]
set in_obs 0
set replaced {}
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[string trim $line] eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
        set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER (M6|M7) ;} $line -> layer_name]} {
        puts $output $line
        while {[regexp {^\s*RECT } [lindex $lines [expr {$i + 1}]]]} {
            incr i
        }
        puts $output [join [kept_strips $layer_name] \n]
        lappend replaced $layer_name
        continue
    }
    puts $output $line
}
close $output

if {[lsort $replaced] ne {M6 M7}} {
    error "abstract: obstructions of M6 and M7 not found, only $replaced"
}
