# ---------------------------------------------------------------------
# slice_abstract.tcl
# Slice LEF and Liberty views for the top
# ---------------------------------------------------------------------

# Run with tclsh. Every top figure that rests on the provisional
# abstract is an estimate.

package require json

# Views are written beside SLICE_LEF. The slice flow's own views carry
# no PROVISIONAL marker and are never rewritten.
set views_dir [file dirname $env(SLICE_LEF)]
set marker    $views_dir/PROVISIONAL
set corners   {slow typical fast}

if {[file exists $env(SLICE_LEF)] && ![file exists $marker]} {
  puts "slice views of the slice flow in $views_dir"
  exit 0
}

file mkdir $views_dir

# =====================================================================
# Provisional LEF
# =====================================================================

# Port list from the RTL
set port_json $views_dir/mqm_slice.ports.json
exec yosys -q -p "read_verilog -sv -lib $env(SLICE_RTL); write_json $port_json"
set port_file [open $port_json]
set modules [dict get [json::json2dict [read $port_file]] modules]
close $port_file
if {![dict exists $modules mqm_slice]} {
  error "mqm_slice not found in $env(SLICE_RTL)"
}

# Each entry is name, direction, width and lowest bit index.
set ports {}
dict for {name port} [dict get $modules mqm_slice ports] {
  set offset 0
  if {[dict exists $port offset]} {
    set offset [dict get $port offset]
  }
  lappend ports $name [dict get $port direction] [llength [dict get $port bits]] $offset
}

# Outline on the placement grid
set site_width  0.054
set row_height  0.270
lassign $env(SLICE_OUTLINE) width height
set width  [expr {round(ceil($width  / $site_width - 1e-6)) * $site_width}]
set height [expr {round(ceil($height / $row_height - 1e-6)) * $row_height}]

# Signal pins on M5 along the south edge, on the M5 track grid
set m5_pitch   0.048
set m5_offset  0.012
set pin_width  0.024
set pin_depth  0.192

set bit_count 0
foreach {name direction bits offset} $ports {
  incr bit_count $bits
}

# Pins are spread over the middle 80% of the edge in port order.
set span_tracks [expr {int(0.8 * $width / $m5_pitch)}]
set step        [expr {max(2, $span_tracks / $bit_count)}]
set first_track [expr {int(($width / $m5_pitch - $step * $bit_count) / 2)}]

# Supply pins on M6, one VDD and VSS pair every pair_pitch
set strap_width  0.288
set strap_gap    0.096
set pair_pitch   5.400
set pair_offset  0.513
set obs_clear    0.100

proc lef_rect {x0 y0 x1 y1} {
  format "        RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1
}

set lef [open $views_dir/mqm_slice.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO mqm_slice"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN mqm_slice 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

set track $first_track
foreach {name direction bits offset} $ports {
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  for {set bit $offset} {$bit < $offset + $bits} {incr bit} {
    set pin [expr {$bits == 1 ? $name : "$name\[$bit\]"}]
    set x   [expr {$m5_offset + $track * $m5_pitch}]
    puts $lef "  PIN $pin"
    puts $lef "    DIRECTION [string toupper $direction] ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M5 ;"
    puts $lef [lef_rect [expr {$x - $pin_width / 2}] 0 [expr {$x + $pin_width / 2}] $pin_depth]
    puts $lef "    END"
    puts $lef "  END $pin"
    incr track $step
  }
}

set straps {}
for {set y $pair_offset} {$y + 2 * $strap_width + $strap_gap < $height} {set y [expr {$y + $pair_pitch}]} {
  lappend straps VDD $y VSS [expr {$y + $strap_width + $strap_gap}]
}

foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M6 ;"
  foreach {strap_net y} $straps {
    if {$strap_net eq $net} {
      puts $lef [lef_rect 0 $y $width [expr {$y + $strap_width}]]
    }
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# Obstructions: M1 to M4 whole, M5 above the pins, M6 between straps
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "      LAYER $layer ;"
  puts $lef [lef_rect 0 0 $width $height]
}
puts $lef "      LAYER M5 ;"
puts $lef [lef_rect 0 [expr {$pin_depth + $obs_clear}] $width $height]
puts $lef "      LAYER M6 ;"
set bottom 0
foreach {strap_net y} $straps {
  set top [expr {$y - $obs_clear}]
  if {$top > $bottom} {
    puts $lef [lef_rect 0 $bottom $width $top]
  }
  set bottom [expr {$y + $strap_width + $obs_clear}]
}
puts $lef [lef_rect 0 $bottom $width $height]
puts $lef "  END"
puts $lef "END mqm_slice"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# =====================================================================
# Provisional Liberty, one file a corner
# =====================================================================

# Arcs count the slice clock tree budget of 290 ps at the slow corner,
# as the slice flow's own timing model will. The typical and fast
# corners scale every slow figure but the load slopes.
set insertion_ps        290
set register_to_pin_ps  110
set pin_to_register_ps   90
set shortest_input_ps    50
set register_hold_ps     10
set slew_base_ps         20
set delay_per_ff        2.0
set slew_per_ff         3.0
set load_index          {1 4 16 64}

# The views are those of the functional mode, where the scan inputs and
# test_mode are held by case analysis and check nothing.
set test_inputs {scan_in scan_en test_mode}

set corner_data {
  slow    { scale 1.0 process 1 temperature 100 voltage 0.63 condition PVT_0P63V_100C }
  typical { scale 0.7 process 1 temperature 25  voltage 0.70 condition PVT_0P70V_25C }
  fast    { scale 0.5 process 1 temperature 0   voltage 0.77 condition PVT_0P77V_0C }
}

foreach corner $corners {
  set data  [dict get $corner_data $corner]
  set scale [dict get $data scale]

  set setup        [expr {$scale * ($pin_to_register_ps - $insertion_ps)}]
  set hold         [expr {$scale * ($insertion_ps + $register_hold_ps - $shortest_input_ps)}]
  set clock_to_pin [expr {$scale * ($insertion_ps + $register_to_pin_ps)}]
  set delays {}
  set slews  {}
  foreach load $load_index {
    lappend delays [format %.1f [expr {$clock_to_pin + $delay_per_ff * $load}]]
    lappend slews  [format %.1f [expr {$scale * $slew_base_ps + $slew_per_ff * $load}]]
  }

  set lib [open $views_dir/mqm_slice_$corner.lib w]
  puts $lib "library (mqm_slice_$corner) \{"
  puts $lib "  delay_model : table_lookup ;"
  puts $lib "  time_unit : \"1ps\" ;"
  puts $lib "  voltage_unit : \"1V\" ;"
  puts $lib "  current_unit : \"1mA\" ;"
  puts $lib "  pulling_resistance_unit : \"1kohm\" ;"
  puts $lib "  leakage_power_unit : \"1pW\" ;"
  puts $lib "  capacitive_load_unit (1, ff) ;"
  foreach edge {rise fall} {
    puts $lib "  input_threshold_pct_$edge : 50 ;"
    puts $lib "  output_threshold_pct_$edge : 50 ;"
    puts $lib "  slew_lower_threshold_pct_$edge : 10 ;"
    puts $lib "  slew_upper_threshold_pct_$edge : 90 ;"
  }
  puts $lib "  nom_process : [dict get $data process] ;"
  puts $lib "  nom_temperature : [dict get $data temperature] ;"
  puts $lib "  nom_voltage : [dict get $data voltage] ;"
  puts $lib "  operating_conditions ([dict get $data condition]) \{"
  puts $lib "    process : [dict get $data process] ;"
  puts $lib "    temperature : [dict get $data temperature] ;"
  puts $lib "    voltage : [dict get $data voltage] ;"
  puts $lib "  \}"
  puts $lib "  default_operating_conditions : [dict get $data condition] ;"
  puts $lib "  lu_table_template (load_template) \{"
  puts $lib "    variable_1 : total_output_net_capacitance ;"
  puts $lib "    index_1 (\"[join $load_index {, }]\") ;"
  puts $lib "  \}"

  set bus_types {}
  foreach {name direction bits offset} $ports {
    set bus_type bus_${bits}_$offset
    if {$bits > 1 && [lsearch $bus_types $bus_type] < 0} {
      lappend bus_types $bus_type
      puts $lib "  type ($bus_type) \{"
      puts $lib "    base_type : array ;"
      puts $lib "    data_type : bit ;"
      puts $lib "    bit_width : $bits ;"
      puts $lib "    bit_from : [expr {$offset + $bits - 1}] ;"
      puts $lib "    bit_to : $offset ;"
      puts $lib "    downto : true ;"
      puts $lib "  \}"
    }
  }

  puts $lib "  cell (mqm_slice) \{"
  puts $lib [format "    area : %.3f ;" [expr {$width * $height}]]
  puts $lib "    is_macro_cell : true ;"

  foreach {name direction bits offset} $ports {
    if {$bits > 1} {
      puts $lib "    bus ($name) \{"
      puts $lib "      bus_type : bus_${bits}_$offset ;"
    } else {
      puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction ;"

    if {$name eq "clk"} {
      puts $lib "      clock : true ;"
      puts $lib "      capacitance : 1.0 ;"
      foreach type {min_clock_tree_path max_clock_tree_path} {
        puts $lib "      timing () \{"
        puts $lib "        timing_sense : positive_unate ;"
        puts $lib "        timing_type : $type ;"
        puts $lib "        cell_rise (scalar) \{ values (\"[format %.1f [expr {$scale * $insertion_ps}]]\") ; \}"
        puts $lib "        cell_fall (scalar) \{ values (\"[format %.1f [expr {$scale * $insertion_ps}]]\") ; \}"
        puts $lib "      \}"
      }
    } elseif {$direction eq "input" && $name in $test_inputs} {
      puts $lib "      capacitance : 0.6 ;"
    } elseif {$direction eq "input"} {
      puts $lib "      capacitance : 0.6 ;"
      foreach {type value} [list setup_rising $setup hold_rising $hold] {
        puts $lib "      timing () \{"
        puts $lib "        related_pin : \"clk\" ;"
        puts $lib "        timing_type : $type ;"
        puts $lib "        rise_constraint (scalar) { values (\"[format %.1f $value]\") ; }"
        puts $lib "        fall_constraint (scalar) { values (\"[format %.1f $value]\") ; }"
        puts $lib "      \}"
      }
    } else {
      puts $lib "      max_capacitance : 64 ;"
      puts $lib "      timing () \{"
      puts $lib "        related_pin : \"clk\" ;"
      puts $lib "        timing_type : rising_edge ;"
      foreach {table values} [list cell_rise $delays cell_fall $delays rise_transition $slews fall_transition $slews] {
        puts $lib "        $table (load_template) { values (\"[join $values {, }]\") ; }"
      }
      puts $lib "      \}"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}"
  puts $lib "\}"
  close $lib
}

set note [open $marker w]
puts $note "provisional slice abstract, [format %.3f $width] x [format %.3f $height] um, $bit_count signal pins"
close $note
puts "provisional slice views written to $views_dir"
