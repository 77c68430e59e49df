# ---------------------------------------------------------------------
# route_clean.tcl
# Reroutes the neighbourhood of each router marker
# ---------------------------------------------------------------------

# A marker left at a memory pin stays where it is when its own net is
# routed again alone, because the wires around the pin leave no other
# legal access. The nets named in the markers and every signal net
# with a wire within 1.5 um of one are routed again together, for at
# most two rounds.
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set margin [expr {int(1.5 * $dbu)}]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

for {set round 1} {$round <= 2} {incr round} {
    set file [open $report]
    set text [read $file]
    close $file

    # Marker windows and named nets
    set windows {}
    set nets    {}
    foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend windows [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                              [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    }
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets $name $net
        }
    }
    if {[llength $windows] == 0} {
        puts "route_clean: no marker left"
        break
    }

    # Nets with a wire inside a window
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {$box eq "NULL"} {
            continue
        }
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                dict set nets [$net getName] $net
                break
            }
        }
    }
    puts "route_clean: round $round, [llength $windows] markers, [dict size $nets] nets routed again"

    global_route -start_incremental
    dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
}
