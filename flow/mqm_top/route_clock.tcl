# ---------------------------------------------------------------------
# route_clock.tcl
# Slice registers aligned with the top's, on the extracted layout
# ---------------------------------------------------------------------

# Sourced by the hold step on the routed layout (route_hold.tcl), with
# the extracted parasitics read and every placed cell locked. The delay
# buffers that it adds stay unlocked, so that the hold step legalizes
# them and routes their nets with its own. It returns them in
# ::clock_delay_buffers.

# Flat timing reads a slice's flops at the slice's clock pin plus the
# slice's own tree, and in checks-3 they came 35 to 50 ps before the
# top's registers (467 against 509 ps on average at SS). Port budgets
# in flat timing count from the mean over both levels, so every input
# into a top register lost that much hold, and slice outputs into top
# registers lost it in the shift mode. Each slice's clock pin is
# therefore delayed until its flops' mean arrival meets that of the
# top's own core_clk registers.
#
# A slice's flops arrive at the pin's arrival plus the slice's mean
# tree, which the slice's view stage measures (mqm_slice_clock.txt,
# slow corner, late derate). The tree's change with the pin's slew
# comes from the view's max_clock_tree_path table. At placement the
# estimated wires put the slice pins about 100 ps late and the top's
# registers about 55 ps late, so this is done here and not after the
# tree.

namespace eval route_clock {

    # Key and value pairs of the slice's clock summary
    proc summary {} {
        set path $::env(SLICE_CLOCK_FILE)
        if {![file exists $path]} {
            error "route_clock: no slice clock summary $path"
        }
        set values {}
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[regexp {^(\w+)\s+([-0-9.]+)$} $line -> key value]} {
                dict set values $key $value
            }
        }
        close $file
        foreach key {mean_arrival_ps clock_port_slew_ps} {
            if {![dict exists $values $key]} {
                error "route_clock: $path has no $key"
            }
        }
        return $values
    }

    # max_clock_tree_path, cell_rise, of the slice's slow view, against
    # the input slew
    proc tree_table {} {
        set path ""
        foreach lib $::env(SLOW_LIB_FILES) {
            if {[string match *mqm_slice_slow.lib $lib]} {
                set path $lib
            }
        }
        if {$path eq ""} {
            error "route_clock: no slow view of mqm_slice among SLOW_LIB_FILES"
        }
        set file [open $path]
        set text [read $file]
        close $file
        set at [string first "timing_type : max_clock_tree_path" $text]
        if {$at < 0} {
            error "route_clock: $path has no max_clock_tree_path"
        }
        if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "route_clock: no cell_rise table under max_clock_tree_path in $path"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "route_clock: no index_1 for template $template in $path"
        }
        return [list [split $index ,] [split $values ,]]
    }

    proc table_at {table x} {
        lassign $table index values
        set n [llength $index]
        for {set i 0} {$i < $n - 2} {incr i} {
            if {$x <= [lindex $index [expr {$i + 1}]]} {
                break
            }
        }
        set x0 [lindex $index $i]
        set x1 [lindex $index [expr {$i + 1}]]
        set y0 [lindex $values $i]
        set y1 [lindex $values [expr {$i + 1}]]
        expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
    }

    # Mean arrival of a slice's flops behind the clock pin
    proc slice_flops {pin} {
        variable tree
        variable mean
        variable reference_slew
        set slew [get_property $pin slew_max_rise]
        expr {[get_property $pin arrival_max_rise] + $mean \
                  + [table_at $tree $slew] - [table_at $tree $reference_slew]}
    }

    proc align {} {
        variable tree
        variable mean
        variable reference_slew
        set block [ord::get_db_block]
        set dbu   [$block getDefUnits]
        set die   [$block getDieArea]
        set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

        set values [summary]
        set mean           [dict get $values mean_arrival_ps]
        set reference_slew [dict get $values clock_port_slew_ps]
        set tree           [tree_table]

        # Mean arrival of the top's own core_clk registers, rising edge
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
        if {$count == 0} {
            error "route_clock: no core_clk registers at the top"
        }
        set target [expr {$sum / $count}]
        puts [format "route_clock: mean arrival of %d top registers %.1f ps, slice tree %.1f ps" \
                  $count $target $mean]

        # A delay cell is one buffer; its kind is the one whose delay
        # leaves the slice's flops nearest the target. Each kind is tried
        # in place. The old clock net keeps its extracted wire, which now
        # ends at the buffer beside the pin, and the short new net has
        # none.
        set kinds {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R
                   BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R}
        set buffers {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "mqm_slice"} {
                continue
            }
            set slice [$inst getName]
            set pin  [get_pins $slice/clk]
            set box  [[$inst findITerm clk] getBBox]
            set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set step [expr {[$box yMin] < $middle_y ? 2.0 : -2.0}]
            set early [expr {$target - [slice_flops $pin]}]
            set count 0
            while {$count < 4 && $target - [slice_flops $pin] > 5.0} {
                incr count
                insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
                    -location [list $x [expr {$y + $count * $step}]] \
                    -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
                # The buffer's name gains a number; it drives the pin.
                set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
                set cell [get_cells [$driver getName]]
                set best ""
                set best_gap 0
                foreach kind $kinds {
                    replace_cell $cell $kind
                    set gap [expr {$target - [slice_flops $pin]}]
                    if {$best eq "" || abs($gap) < abs($best_gap)} {
                        set best $kind
                        set best_gap $gap
                    }
                }
                replace_cell $cell $best
                lappend buffers $driver
                puts [format "route_clock: %s delay buffer %s, %s" $slice [$driver getName] $best]
            }
            puts [format "route_clock: %s flops %.1f ps before the top's mean, %d buffers, now %.1f ps" \
                      $slice $early $count [expr {$target - [slice_flops $pin]}]]
        }
        return $buffers
    }
}

set ::clock_delay_buffers [route_clock::align]
