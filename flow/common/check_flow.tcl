# ---------------------------------------------------------------------
# check_flow.tcl
# Constraint, placement and supply checks of a stage
# ---------------------------------------------------------------------

set stage   $::env(CHECK_STAGE)
set reports $::env(REPORTS_DIR)
set sdc     $::env(SDC_FILE)
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}

set failures 0

proc result {check passed text} {
    if {$passed} {
        puts [format "PASS  %-12s %s" $check $text]
    } else {
        puts [format "FAIL  %-12s %s" $check $text]
        incr ::failures
    }
}

# Lines of a log that carry a warning or an error
proc complaints {file} {
    set handle [open $file]
    set found [lsearch -all -inline -regexp [split [read $handle] \n] {(?i)warning|error}]
    close $handle
    return $found
}

proc first_lines {lines} {
    join [lrange $lines 0 2] "; "
}

# =====================================================================
# Design
# =====================================================================

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

if {[info exists ::env(CHECK_EDIT)]} {
    puts "check_flow: layout changed by $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

# =====================================================================
# Constraints
# =====================================================================

# Every message while the constraints are read fails the check, such
# as a name that matches nothing or an exception with an empty list.
set sdc_log $reports/check_flow_sdc.log
set read_failed [catch {tee -file $sdc_log -quiet [list read_sdc $sdc]} message]
set messages [complaints $sdc_log]
if {$read_failed} {
    lappend messages $message
}
result sdc [expr {[llength $messages] == 0}] \
    [expr {[llength $messages] ? "[llength $messages] messages: [first_lines $messages]" \
        : "[file tail $sdc] read without a message"}]

# =====================================================================
# Constrained endpoints
# =====================================================================

# Unconstrained endpoints, ports without a delay, unclocked registers,
# loops and unattached generated clocks
set setup_log $reports/check_flow_setup.log
tee -file $setup_log -quiet {check_setup -verbose}
set messages [complaints $setup_log]
result constrained [expr {[llength $messages] == 0}] \
    [expr {[llength $messages] ? [first_lines $messages] : "check_setup is clean"}]

# =====================================================================
# Macros
# =====================================================================

# Every macro is fixed inside the core, overlaps no other macro and has
# each signal pin on a routing track of its layer.
set core     [$block getCoreArea]
set macros   {}
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }

    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        set grid  [$block findTrackGrid $layer]
        set pin   [$iterm getBBox]
        set tracks {}
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$grid ne "NULL"} {
                set tracks [$grid getGridY]
            }
        } else {
            set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {$grid ne "NULL"} {
                set tracks [$grid getGridX]
            }
        }
        if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
            incr off_track
        }
    }
    if {$off_track > 0} {
        lappend problems "$name has $off_track pins off the tracks"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
result macros [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [first_lines $problems] \
        : "[llength $macros] macros fixed in the core, apart, with their pins on tracks"}]

# =====================================================================
# Legal placement
# =====================================================================

# Overlaps, cells off their sites or rows, and cells in blockages. Only
# a stage after detailed placement can pass.
set placement_log $reports/check_flow_placement.log
if {[regexp {^3_[1-4]_} $stage]} {
    result placement 0 "$stage is not legalized yet"
} elseif {[catch {tee -file $placement_log -quiet {check_placement -verbose}}]} {
    set messages [complaints $placement_log]
    result placement 0 "[llength $messages] messages: [first_lines $messages]"
} else {
    result placement 1 "check_placement is clean"
}

# =====================================================================
# Supplies
# =====================================================================

# Cells that only global placement has put down do not sit on rows yet,
# so they are taken out for this check. The grid, the macros and the
# taps remain. Standard cells are judged after detailed placement.
set lifted 0
if {[regexp {^3_[1-4]_} $stage]} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus NONE
            incr lifted
        }
    }
}

set problems {}
foreach net {VDD VSS} {
    set grid_log $reports/check_flow_$net.log
    if {[catch {tee -file $grid_log -quiet [list check_power_grid -net $net]}]} {
        set messages [complaints $grid_log]
        lappend problems "$net: [llength $messages] messages, the last [lindex $messages end]"
    }
}
result supply [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] \
        : "VDD and VSS each connected, $lifted unlegalized cells left out"}]

puts "check_flow: [expr {$failures ? "FAIL, $failures failed" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
