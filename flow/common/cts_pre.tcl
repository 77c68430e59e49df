# ---------------------------------------------------------------------
# cts_pre.tcl
# Memory clock pins off the tree builder's nets
# ---------------------------------------------------------------------

# The tree builder puts memories on a macro tree of their own, which
# clocks them well before the registers and costs hold buffers on
# every memory input. Their clock pins are taken off here and hung on
# the nearest register's leaf net once the tree stands. A pin keeps its
# net when no register shares it.

set ::memory_clock_pins {}
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || ![string match fake* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set registers {}
        foreach sink [$net getITerms] {
            set sink_master [[$sink getInst] getMaster]
            if {[$sink_master getType] ne "BLOCK" && [string match *DF* [$sink_master getName]]} {
                lappend registers [[$sink getInst] getName]
            }
        }
        if {![llength $registers]} {
            puts "cts_pre: [$inst getName]/[[$iterm getMTerm] getName] stays on [$net getName]"
            continue
        }
        lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $registers]
        $iterm disconnect
    }
}
puts "cts_pre: [llength $::memory_clock_pins] memory clock pins taken off the tree"
