# A long net or a weak gate still misses the SRAMs' input slew limit (0.595 ns
# at the slow corner, 0.38 ns at the fast one) after repair_design, which
# buffers only nets that break their own driver's limit. Each such pin gets a
# buffer of its own beside it. The flow's estimate read the end of a 1.3 mm
# loader net up to a third faster than sign-off's extraction, so a pin is
# buffered when its estimated slew passes 0.40 ns or its driver lies more than
# 400 um away, whatever the estimate says.
set sram_slew_target 0.40
set sram_reach 400
set block [ord::get_db_block]
set buffered 0
foreach inst [$block getInsts] {
    if {[string match sram_slew_buffer_* [$inst getName]]} {
        incr buffered
    }
}
set first $buffered
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        set driver [$net getFirstOutput]
        set distance 0
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        }
        if {$slew <= $sram_slew_target && $distance <= $sram_reach} {
            continue
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_slew_buffer_$buffered -net_name sram_slew_net_$buffered
        incr buffered
    }
}
utl::info FLW 956 "buffered [expr {$buffered - $first}] SRAM inputs for slew"
