# ---------------------------------------------------------------------
# fixed_pins.tcl
# Every signal pin where release 1.0 put it
# ---------------------------------------------------------------------

# Both grades drop into the chip floorplan of release 1.0, so each
# level keeps release 1.0's pins, layers and pin order. FIXED_PINS
# names the level's pin file, written from release 1.0's placed layout
# at 4bd021b. Each pin is placed there before the pin
# placer runs; place_pin leaves it FIRM, and the pin placer places no
# pin that is FIRM or FIXED. A signal port that the file misses, or a
# pin that is neither after it, stops the stage.

set block [ord::get_db_block]

source $::env(FIXED_PINS)

set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ni {FIRM FIXED}} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose] > 0} {
  error "pins not fixed at release 1.0's place: [lrange $loose 0 9] ([llength $loose] in all)"
}
puts "fixed_pins: every signal pin of [$block getName] fixed from [file tail $::env(FIXED_PINS)]"
