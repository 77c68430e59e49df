# ---------------------------------------------------------------------
# pins.tcl
# Port sides and ranges around the spine
# ---------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]

# Spine from the placed slices
set spine_bottom [ord::dbu_to_microns [$die yMin]]
set spine_top    [ord::dbu_to_microns [$die yMax]]
set slice_width  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mqm_slice"} {
    continue
  }
  set box [$inst getBBox]
  set slice_width [ord::dbu_to_microns [$box dx]]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}

set die_center [ord::dbu_to_microns [$die xCenter]]
set spine_mid  [expr {($spine_bottom + $spine_top) / 2}]
set spine_span [format "%.3f-%.3f" $spine_bottom $spine_top]

# Signal ports whose names match one of the patterns
proc ports_like {patterns {except {}}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set take 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set take 1
      }
    }
    foreach pattern $except {
      if {[string match $pattern $name]} {
        set take 0
      }
    }
    if {$take} {
      lappend names $name
    }
  }
  return $names
}

set west_ports  [ports_like {adm_* rst_n axi_rst_n pipe_id*}]
set clock_ports [ports_like clk]
set east_ports  [ports_like eg_*]
set north_ports [ports_like {axi_* test_mode scan_*} axi_rst_n]
set south_ports [ports_like rel_*]

# West: admission, clock, resets and pipe number
set_io_pin_constraint -pin_names $west_ports -region left:$spine_span
set_io_pin_constraint -pin_names $clock_ports \
  -region left:[format "%.3f-%.3f" [expr {$spine_mid - 1}] [expr {$spine_mid + 1}]]

# East: egress
set_io_pin_constraint -pin_names $east_ports -region right:$spine_span

# North: AXI4-Lite and test, over the middle two columns
set north_span [format "%.3f-%.3f" [expr {$die_center - $slice_width}] [expr {$die_center + $slice_width}]]
set_io_pin_constraint -pin_names $north_ports -region top:$north_span

# South: release, under the middle channel
set half_channel [expr {$::env(CHANNEL_WIDTH) / 2.0}]
set south_span   [format "%.3f-%.3f" [expr {$die_center - $half_channel}] [expr {$die_center + $half_channel}]]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_span

# Every signal port must have a side
set sided [concat $west_ports $clock_ports $east_ports $north_ports $south_ports]
set loose {}
foreach name [ports_like *] {
  if {[lsearch -exact $sided $name] < 0} {
    lappend loose $name
  }
}
if {[llength $loose] > 0} {
  error "ports with no side: $loose"
}
