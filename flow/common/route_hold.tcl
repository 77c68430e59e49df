# ---------------------------------------------------------------------
# route_hold.tcl
# Hold repair on the extracted routed layout
# ---------------------------------------------------------------------

# A level's clock adjustment comes first (CLOCK_DETAIL_ROUTE_TCL).
# Hold is repaired on estimated wires before detailed routing, and some
# endpoints lose up to 14 ps of it on the extracted layout, mostly scan
# links between two gated groups whose subtrees the router lengthened.
# Those under the margin are repaired here on extracted parasitics. The
# new buffers are legalized with every other cell held in place, and
# only the nets that changed are routed again.
set block  [ord::get_db_block]
set margin $::env(DETAILED_ROUTE_HOLD_MARGIN)

# Each corner reads the extracted parasitics itself, as in the final
# report, since one read left the fast corner's hold off.
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# Cells and their places before any change. Every placed cell is held
# while new cells are legalized, and only the cells locked here are
# placed again afterwards, so blocks keep their status.
set before {}
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Nets changed from here on get new guides from the incremental global
# route. A level may adjust its clock first, on the same parasitics.
global_route -start_incremental
set ::clock_delay_buffers {}
if {[info exists ::env(CLOCK_DETAIL_ROUTE_TCL)]} {
    source $::env(CLOCK_DETAIL_ROUTE_TCL)
}

# A level may size up, on the extracted layout, the drivers of nets
# whose slew at a load is over the limit less a margin
# (DETAILED_ROUTE_SLEW_MARGIN, percent). At 900 MHz one 182 um wire of
# the top, from a BUFx5 in the spine over a slice to a BUFx12 of the
# north strip, read 0.220 ns of slew at the slow corner here and 0.338
# ns at sign-off against 0.32, 1.54 times as much; the resizer warns
# that switching neighbours among the slices may slow edges on such
# wires, and names this one. The resizer's own repair at a margin
# of 35% buffered 252 nets and could not legalize them in the top's
# rows; sizing the few drivers over that margin changes a few cells.
# Each such driver, a buffer or an inverter, takes the smallest cell of
# its kind and threshold that brings its loads under the limit less a
# wider margin (DETAILED_ROUTE_SLEW_AIM, percent), since the factor at
# sign-off differs from net to net; the nets that change are routed
# again below with the hold repair's.
set repaired_design 0
if {[info exists ::env(DETAILED_ROUTE_SLEW_MARGIN)] && $::env(DETAILED_ROUTE_SLEW_MARGIN) ne ""} {
    set limit  [sta::max_slew_check_limit]
    set target [expr {$limit * (1.0 - $::env(DETAILED_ROUTE_SLEW_MARGIN) / 100.0)}]
    set aim    [expr {$limit * (1.0 - $::env(DETAILED_ROUTE_SLEW_AIM) / 100.0)}]
    proc worst_load_slew {net} {
        set worst 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        return $worst
    }
    set slow_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set slew [worst_load_slew $net]
        if {$slew > $target} {
            lappend slow_nets [list $net $slew]
        }
    }
    puts [format "route_hold: %d nets over %.1f of %.1f slew at a load, their drivers sized for %.1f" \
        [llength $slow_nets] $target $limit $aim]
    foreach entry $slow_nets {
        lassign $entry net slew
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
        if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind drive fast vt]} {
            puts "route_hold: [$net getName] at $slew has no buffer or inverter driver ($master); left as it is"
            continue
        }
        set sizes {}
        foreach cell [get_lib_cells "*/${kind}x*_ASAP7_75t_$vt"] {
            set name [get_property $cell name]
            if {[regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_$vt\$" $name -> size]} {
                if {$size > $drive} {
                    lappend sizes [list $size $name]
                }
            }
        }
        # Every placed cell is held above; this one is legalized anew
        $driver setPlacementStatus PLACED
        set done 0
        set now  $slew
        foreach size [lsort -integer -index 0 $sizes] {
            replace_cell $driver [lindex $size 1]
            set now [worst_load_slew $net]
            if {$now <= $aim} {
                set done 1
                break
            }
        }
        puts [format "route_hold: %s (%s) %s, its loads at %.1f, were %.1f" [$driver getName] $master \
            [expr {$done ? "now [[$driver getMaster] getName]" : "at its largest size"}] $now $slew]
        set repaired_design 1
    }
}

# A level may put a buffer back between an input port and the gates
# that its net reaches, past buffers, registers and clock gates
# (DETAILED_ROUTE_PORT_BUFFERS). Sign-off wants a
# buffer at every port that switches, and at 850 MHz the setup repair's
# logic rebuild had joined two of the slice's ports (cfg_wdata[7] and
# cfg_wdata[14]) straight to AO22 cells.
if {[info exists ::env(DETAILED_ROUTE_PORT_BUFFERS)] && $::env(DETAILED_ROUTE_PORT_BUFFERS)} {
    set port_buffers {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set logic 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB|SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set logic 1
            }
        }
        if {!$logic} {
            continue
        }
        set box [$bterm getBBox]
        set x [expr {double([$box xCenter]) / [$block getDefUnits]}]
        set y [expr {double([$box yCenter]) / [$block getDefUnits]}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net
        lappend port_buffers [$bterm getName]
    }
    puts "route_hold: [llength $port_buffers] input ports given a buffer back: $port_buffers"
    if {[llength $port_buffers] > 0} {
        set repaired_design 1
    }
}

set worst [sta::worst_slack -min]
puts [format "route_hold: worst hold slack %.1f ps on the extracted layout" $worst]

if {$worst < $margin} {
    # Port nets keep their port buffers. Sign-off wants a buffer at every
    # port that switches, and with the port nets free the repair put its
    # hold buffers between two AXI inputs and their port buffers.
    set port_nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend port_nets [get_nets [$net getName]]
        }
    }
    # A level may keep the nets on its macros' pins as they are too
    # (DETAILED_ROUTE_HOLD_KEEP_MACRO_NETS): rerouted, a node bank's pins found
    # no access again beside the bank's supply pins.
    if {[info exists ::env(DETAILED_ROUTE_HOLD_KEEP_MACRO_NETS)] && $::env(DETAILED_ROUTE_HOLD_KEEP_MACRO_NETS)} {
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                    lappend port_nets [get_nets [$net getName]]
                    break
                }
            }
        }
    }
    set_dont_touch $port_nets

    if {[info exists ::env(CTS_HOLD_REPAIR_TCL)]} {
        source $::env(CTS_HOLD_REPAIR_TCL)
    }
    repair_timing_helper -hold -hold_margin $margin
    unset_dont_touch $port_nets
}

if {$worst < $margin || [llength $::clock_delay_buffers] || $repaired_design} {
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets of new cells and of cells that moved or were resized, clock
    # nets of the delay buffers included
    set nets {}
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        if {![dict exists $before $name]} {
            incr added
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    puts "route_hold: $added cells added, [dict size $nets] nets routed again"
} else {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
}
