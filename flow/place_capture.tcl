# Every SRAM read is captured in registers at the macro's pin edge, one for
# each lane behind the occurrence banks. The placer pulls those registers
# towards the logic that reads them, up to 280 um away, which breaks the
# macro's 0.064 pF output limit. Each capture register is therefore moved next
# to its output pin after global placement, in a band of rows outside the
# pin-edge halo, before the chains are stitched by location and the cells are
# legalized.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_pin [expr {round($::env(SLS_HALO_PIN) * $dbu)}]

set moved 0
set skipped {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }

    # capture registers by output pin
    set captures {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set sinks {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend sinks $load
            }
        }
        if {$sinks eq {}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        foreach sink $sinks {
            if {[[$sink getMTerm] getName] ne "D" || [[[$sink getInst] getMaster] findMTerm SCD] eq "NULL"} {
                lappend skipped "[$macro getName]/[[$iterm getMTerm] getName]"
                continue
            }
            lappend captures [list [$sink getInst] $x]
        }
    }
    if {$captures eq {}} {
        continue
    }

    # Registers are dealt in pin order over enough rows to fill them by half,
    # so that legalization moves each one only a few sites.
    set box [$macro getBBox]
    set span [expr {[$box xMax] - [$box xMin]}]
    set width [[[lindex [lindex $captures 0] 0] getMaster] getWidth]
    set rows [expr {max(1, int(ceil(2.0 * [llength $captures] * $width / $span)))}]
    if {[$macro getOrient] eq "R0"} {
        set first_row [expr {[$box yMin] - $halo_pin - $row_height}]
        set step [expr {-$row_height}]
    } else {
        set first_row [expr {[$box yMax] + $halo_pin}]
        set step $row_height
    }
    set index 0
    foreach entry [lsort -integer -index 1 $captures] {
        lassign $entry register x
        set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        $register setLocation $left [expr {$first_row + ($index % $rows) * $step}]
        incr index
        incr moved
    }
}

utl::info FLW 950 "moved $moved SRAM capture registers to their pins"
if {[llength $skipped]} {
    utl::error FLW 951 "[llength $skipped] SRAM outputs drive logic other than a register: [lrange $skipped 0 7]"
}
