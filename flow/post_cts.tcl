# Port budgets count from the built tree, so the SDC is read again now that
# the registers' arrivals exist. The flow's own repair after the tree is off
# (SKIP_CTS_REPAIR_TIMING) and runs here instead, against those budgets.
set ::clock_tree_built 1
read_sdc $::env(SLS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers left on a trunk
source [file join [file dirname [info script]] clock_sinks.tcl]
estimate_parasitics -placement

# design rules at the SRAM pins
repair_design_helper
detailed_placement
estimate_parasitics -placement

# A weak gate behind a slow edge still misses the SRAMs' 0.6 ns input slew
# after repair_design, which buffers only nets that break their own limit.
# Each such pin gets a buffer of its own beside it, aimed 50 ps under the
# limit to leave room for the routed wire.
set sram_slew_target 0.55
set block [ord::get_db_block]
set buffered 0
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
puts "buffered $buffered SRAM inputs for slew"
detailed_placement
estimate_parasitics -placement

# setup, then hold at both corners, the SRAM inputs first
repair_timing_helper -setup
source [file join [file dirname [info script]] macro_inputs.tcl]
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
