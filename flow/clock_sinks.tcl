# The tree builder hangs a few registers straight on a trunk net, whose long
# wire gives their clock pins a slow edge (over the 150 ps limit at the
# typical corner). Those sinks get a clock buffer of their own beside them.
# At 0.15 ns at the slow corner the typical edge is about 0.125 ns.
set clock_slew_target 0.15
set clock_buffers 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "CLOCK"} {
        continue
    }
    set slow_sinks {}
    set x 0
    set y 0
    foreach iterm [$db_net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/CLK]
        if {[get_property $pin slew_max_rise] <= $clock_slew_target} {
            continue
        }
        lappend slow_sinks $pin
        lassign [$iterm getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    if {$slow_sinks eq {}} {
        continue
    }
    set count [llength $slow_sinks]
    set location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $slow_sinks -location $location \
        -buffer_name clock_sink_buffer -net_name clock_sink_net]
    set output [[$block findInst [get_full_name $buffer]] findITerm X]
    [$output getNet] setSigType CLOCK
    incr clock_buffers
}
utl::info FLW 945 "buffered $clock_buffers clock nets for sink slew"
