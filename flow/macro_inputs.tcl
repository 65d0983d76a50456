# Hold at the SRAM inputs is mended beside each pin. A delay cell placed by
# the stock hold repair sits at the driver and delays every load of a net that
# also feeds registers, and in one round it broke setup on a loader path. Each
# macro input that misses hold gets a delay cell of its own next to the pin
# instead, sized by its miss. A pin whose setup slack cannot pay for the cell
# is left to the stock repair, which then also works on the private branch.

# delay cell, its delay at the fast and at the slow corner at light load (ns)
set delay_cells {
    sg13g2_dlygate4sd1_1 0.08 0.18
    sg13g2_dlygate4sd2_1 0.12 0.26
    sg13g2_dlygate4sd3_1 0.24 0.54
}
set hold_target $::env(HOLD_SLACK_MARGIN)
set setup_target [expr {$::env(SETUP_SLACK_MARGIN) + 0.10}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set halo_pin $::env(SLS_HALO_PIN)

# numbered on from the delay cells of an earlier stage
set serial 0
foreach inst [$block getInsts] {
    if {[string match macro_hold_delay_* [$inst getName]]} {
        incr serial
    }
}
set delayed 0
set left_over 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set away [expr {[$macro getOrient] eq "R0" ? -1 : 1}]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {![string is double -strict $hold] || abs($hold) > 1e6 || $hold >= $hold_target} {
            continue
        }

        # smallest cell that covers the miss, or the largest that setup allows
        set miss [expr {$hold_target - $hold}]
        set chosen ""
        foreach {cell fast slow} $delay_cells {
            if {$setup - $slow < $setup_target} {
                break
            }
            set chosen $cell
            if {$fast >= $miss} {
                break
            }
        }
        if {$chosen eq ""} {
            incr left_over
            continue
        }

        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu) + $away * ($halo_pin + 1.5 * $row_height)}]
        insert_buffer -buffer_cell $chosen -net [get_nets [$net getName]] -load_pins $pin -location [list $x $y] \
            -buffer_name macro_hold_delay_$serial -net_name macro_hold_net_$serial
        incr delayed
        incr serial
    }
}
utl::info FLW 955 "delay cells at $delayed SRAM inputs, $left_over left to the stock hold repair"
