read_db $::env(SLS_ODB)

# every shape on the two top metals must be a supply pin
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set shapes 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                incr shapes
            }
        }
    }
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                    incr pins
                }
            }
        }
    }
    if {$shapes != $pins} {
        utl::error FLW 980 "[$net getName] has $shapes shapes on TopMetal1 and TopMetal2 but $pins pin shapes there"
    }
    puts "write_abstract: [$net getName] has $pins pin shapes on TopMetal1 and TopMetal2"
}

set written $::env(SLS_LEF_OUT).written
write_abstract_lef -bloat_occupied_layers $written

# Every shape of the block on TopMetal1 and TopMetal2 belongs to a supply
# strap, and the straps are the supply pins, so those two layers keep their
# pins and lose the blanket obstruction.
set source [open $written]
set lines [split [string trimright [read $source] \n] \n]
close $source
set kept {}
set in_obstruction 0
set dropped 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
        set layer ""
    }
    if {$in_obstruction} {
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$layer in {TopMetal1 TopMetal2}} {
            incr dropped
            continue
        }
    }
    lappend kept $line
}
set lef [open $::env(SLS_LEF_OUT) w]
puts $lef "# $::env(SLS_HEADER)"
puts $lef [join $kept \n]
close $lef
file delete $written
puts "write_abstract: $dropped obstruction lines on TopMetal1 and TopMetal2 left out, in $::env(SLS_LEF_OUT)"
