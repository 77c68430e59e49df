# ---------------------------------------------------------------------
# macro_place.tcl
# Placement of the slice's eleven memory macros
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDefUnits]

set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Gaps between macros, in um
set bank_gap_x  6.0
set bank_gap_y  4.0
set north_gap_y 4.0

# The replica memories abutted, and the router left an M4 spacing fault
# at the west end of their shared edge in every run.
set replica_gap_y 1.0

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Origins snap to the site width in x and to the M4 pitch in y, which
# puts every macro pin on an M4 track. A macro whose pins face west is
# then moved west by whole sites until its pin edge lies within a
# quarter pitch of an M5 track: a node bank whose pin edge fell midway
# between two tracks left some 500 M4 spacing faults at its pins.
set m5_grid    [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin  [lindex [$m5_grid getGridX] 0]
set m5_pitch   [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set site_width [expr {round(0.054 * $dbu)}]

proc put {name x y orientation} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set x_dbu [expr {int(floor($x * $dbu / $::site_width + 1e-6)) * $::site_width}]
    if {$orientation eq "R0"} {
        while {abs(($x_dbu - $::m5_origin) % $::m5_pitch - $::m5_pitch / 2) < $::m5_pitch / 4} {
            incr x_dbu -$::site_width
        }
    }
    set x [expr {double($x_dbu) / $dbu}]
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

set heads    [macros_of fakeram_256x128]
set replicas [macros_of fakeram_256x64]
set banks    [macros_of fakeregfile_128x64]

if {[llength $heads] != 1 || [llength $replicas] != 2 || [llength $banks] != 8} {
    utl::error FLW 901 "expected 1 head, 2 replica and 8 node macros, found\
        [llength $heads], [llength $replicas] and [llength $banks]"
}

lassign [macro_size fakeram_256x128]    head_w head_h
lassign [macro_size fakeram_256x64]     replica_w replica_h
lassign [macro_size fakeregfile_128x64] bank_w bank_h

# =====================================================================
# Head and replica memories
# =====================================================================

# Every macro has its pins on its west edge. MY turns them east.
# The head memory stands in the north-west corner facing east, and the
# replica memories are stacked in the north-east corner facing west,
# with the walker between them.
set north_y [expr {$core_ury - $head_h}]
put [lindex $heads 0] $core_llx $north_y MY

set replica_x [expr {$core_urx - $replica_w}]
put [lindex $replicas 0] $replica_x [expr {$core_ury - $replica_h}]     R0
put [lindex $replicas 1] $replica_x [expr {$core_ury - 2 * $replica_h - $replica_gap_y}] R0

# =====================================================================
# Node banks
# =====================================================================

# Four mirrored pairs in a 2 x 2 block below the north memories. The
# banks of a pair face each other across a channel that holds the
# first stage of the read mux, and the rest of the mux sits in the
# cross between the pairs. The block spans the core width.
set channel [expr {($core_urx - $core_llx - 4 * $bank_w - $bank_gap_x) / 2.0}]
set pair_w  [expr {2 * $bank_w + $channel}]

set top_row_y    [expr {$north_y - $north_gap_y - $bank_h}]
set bottom_row_y [expr {$top_row_y - $bank_gap_y - $bank_h}]

set index 0
foreach row_y [list $bottom_row_y $top_row_y] {
    foreach pair_x [list $core_llx [expr {$core_llx + $pair_w + $bank_gap_x}]] {
        put [lindex $banks $index] $pair_x $row_y MY
        incr index
        put [lindex $banks $index] [expr {$pair_x + $bank_w + $channel}] $row_y R0
        incr index
    }
}

puts "Node bank channel [format %.2f $channel] um, bank block from\
    [format %.2f $bottom_row_y] to [format %.2f [expr {$top_row_y + $bank_h}]] um"
