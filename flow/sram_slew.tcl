# A long net or a weak gate still misses the SRAMs' 0.6 ns input slew after
# repair_design, which buffers only nets that break their own driver's limit.
# Each such pin gets a buffer of its own beside it. The target keeps the
# flow's 20% slew margin, because sign-off read 0.68 ns at the end of a
# 1.3 mm net that the flow had estimated under 0.55 ns.
set sram_slew_target 0.48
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
        if {$slew <= $sram_slew_target} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_slew_buffer_$buffered -net_name sram_slew_net_$buffered
        incr buffered
    }
}
utl::info FLW 956 "buffered [expr {$buffered - $first}] SRAM inputs for slew"
