# ---------------------------------------------------------------------
# slices.tcl
# Slice placement and channel blockages
# ---------------------------------------------------------------------

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set channel $::env(CHANNEL_WIDTH)

set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
# The north strip of rows lies between the upper slices and the core's
# north edge.
set north       [expr {ceil($::env(NORTH_STRIP) / $row_height - 1e-6) * $row_height}]
set dbu         [$block getDbUnitsPerMicron]

# Slice instances, by master
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mqm_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "expected 8 instances of mqm_slice, found [llength $slices]"
}

# Column grid
# Columns step by a whole number of pin-layer pitches, so that every
# slice's pins stay on the top's tracks. Rounding the step down keeps
# each channel at or under its width.
set master   [[lindex $slices 0] getMaster]
set width    [ord::dbu_to_microns [$master getWidth]]
set height   [ord::dbu_to_microns [$master getHeight]]
set pin      [lindex [[$master findMTerm clk] getMPins] 0]
set layer    [[lindex [$pin getGeometry] 0] getTechLayer]
set grid     [ord::dbu_to_microns [$layer getPitch]]
set first_x  [expr {ceil($core_left / $grid - 1e-6) * $grid}]
set step     [expr {floor(($width + $channel) / $grid + 1e-6) * $grid}]

# Rows of four
# Slices 0 to 3 form the upper row in R0 and 4 to 7 the lower row in
# MX, west to east, so that every slice's south-edge pins face the
# spine.
foreach inst $slices {
  set name [$inst getName]
  if {![regexp {u_slice([0-7])$} $name -> index]} {
    error "slice instance $name is not named u_slice0 to u_slice7"
  }
  set column [expr {$index % 4}]
  set x      [expr {$first_x + $column * $step}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x [expr {$core_top - $north - $height}]] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX
  }
}

# Placement report
set spine_bottom $core_bottom
set spine_top    [expr {$core_top - $north}]
foreach name [lsort [lmap inst $slices {$inst getName}]] {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  puts [format "%-10s %-3s x %8.3f to %8.3f  y %8.3f to %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}
puts [format "spine: y %.3f to %.3f um, %.3f um high" $spine_bottom $spine_top [expr {$spine_top - $spine_bottom}]]

# Channel blockages
# A hard blockage fills the gap between neighbours in a row, so that
# neither the placer nor repair puts cells there.
foreach first $slices {
  set box [$first getBBox]
  set nearest ""
  foreach other $slices {
    set other_box [$other getBBox]
    if {[$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]} {
      if {$nearest eq "" || [$other_box xMin] < [$nearest xMin]} {
        set nearest $other_box
      }
    }
  }
  if {$nearest ne ""} {
    if {[$nearest xMin] - [$box xMax] > round($channel * $dbu)} {
      error "channel east of [$first getName] is wider than $channel um"
    }
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [$nearest xMin] [$box yMax]
    puts [format "channel blockage x %.3f to %.3f  y %.3f to %.3f" \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$nearest xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# North strip
# A hard blockage keeps the placer's logic out of the strip above the
# upper slices (in a first run it took 4,474 cells there, 779 of them
# flops, and stretched the tree). The port buffer step ahead of repair
# (resize_pre.tcl) takes it off once the north ports' buffers stand in
# the strip.
if {$north > 0} {
  set strip_bottom [expr {round(($core_top - $north) * $dbu)}]
  odb::dbBlockage_create $block [$core xMin] $strip_bottom [$core xMax] [$core yMax]
  puts [format "north strip blockage y %.3f to %.3f" [expr {$core_top - $north}] $core_top]
}
