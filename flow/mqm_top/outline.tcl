# ---------------------------------------------------------------------
# outline.tcl
# Die and core outline from the slice abstract
# ---------------------------------------------------------------------

set db      [ord::get_db]
set slice   [$db findMaster mqm_slice]
if {$slice eq "NULL"} {
  error "no mqm_slice abstract is loaded"
}

# Placement site
set site "NULL"
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc on_grid {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

set slice_width  [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set channel      $::env(CHANNEL_WIDTH)
set spine        [on_grid $::env(SPINE_HEIGHT) $row_height]
set margin_x     [on_grid $::env(EDGE_MARGIN) $site_width]
set margin_y     [on_grid $::env(EDGE_MARGIN) $row_height]

# Two rows of four slices around the spine, and a strip of rows along
# the north edge for the port buffers there
# One site more than the sum leaves room for the slices' snap to the
# pin tracks.
set core_width  [on_grid [expr {4 * $slice_width + 3 * $channel + $site_width}] $site_width]
set north       [on_grid $::env(NORTH_STRIP) $row_height]
set core_height [on_grid [expr {2 * $slice_height + $spine + $north}] $row_height]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: slice %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um, north strip %.3f um, channels %.3f um" \
  $slice_width $slice_height $die_width $die_height $spine $north $channel]
