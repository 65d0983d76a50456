# Mode is func or shift when read through sls_engine_func.sdc or
# sls_engine_shift.sdc. The flow reads this file alone, as mode flow:
# functional clocks with scan_en and scan_mode left free, so that shift paths
# get hold repair and the nets behind scan_mode get buffered in the same run.
if {![info exists ::sls_mode]} {
    set ::sls_mode flow
}
if {$::sls_mode ni {func shift flow}} {
    error "sls_mode must be func, shift or flow, not $::sls_mode"
}

# clocks
if {$::sls_mode eq "shift"} {
    set core_period 40.0
    set bus_period 40.0
} else {
    set core_period 10.0
    set bus_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $bus_period [get_ports hclk]

set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test mode
if {$::sls_mode eq "func"} {
    # functional mode: scan shift off and the reset synchronizers in use
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$::sls_mode eq "shift"} {
    # shift mode: every scan flop takes its scan input and the clock gates stay open
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]
set_max_fanout 8 [current_design]

# on-chip variation; every macro has slow and fast views, so none needs the typical-only derate
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets count from the mean register arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set bus_edge [at_mean_arrival hclk]

# load stream on clk_core
set load_inputs [get_ports {ld_valid ld_last ld_data[*]}]
set_input_delay {*}$core_edge -max 4.5 $load_inputs
set_input_delay {*}$core_edge -min 0.0 $load_inputs
set_output_delay {*}$core_edge -max 5.0 [get_ports ld_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports ld_ready]

# bus slave and interrupt on hclk
set bus_inputs [get_ports {ahb_sel ahb_write ahb_ready ahb_addr[*] ahb_trans[*] ahb_size[*] ahb_wdata[*]}]
set bus_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*] irq}]
set_input_delay {*}$bus_edge -max 8.0 $bus_inputs
set_input_delay {*}$bus_edge -min 0.0 $bus_inputs
set_output_delay {*}$bus_edge -max 10.0 $bus_outputs
set_output_delay {*}$bus_edge -min 0.0 $bus_outputs

# scan ports at 40% of the chain's clock period; chains 0 to 6 shift on clk_core, chain 7 on hclk
set core_scan_inputs [get_ports [concat scan_en scan_mode [lmap bit {0 1 2 3 4 5 6} {string cat scan_in\[ $bit \]}]]]
set core_scan_outputs [get_ports [lmap bit {0 1 2 3 4 5 6} {string cat scan_out\[ $bit \]}]]
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

set bus_scan_budget [expr {0.4 * $bus_period}]
set_input_delay {*}$bus_edge -max $bus_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$bus_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_edge -max $bus_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$bus_edge -min 0.0 [get_ports {scan_out[7]}]

# Ports that carry nothing in a mode keep their delays, so that their paths
# exist, and lose them to a false path. In shift the tester holds the load
# stream and the bus still, so no data crosses them while the chains move.
if {$::sls_mode eq "shift"} {
    set_false_path -from [get_ports {ld_valid ld_last ld_data[*] ahb_sel ahb_write ahb_ready ahb_addr[*] ahb_trans[*] ahb_size[*] ahb_wdata[*]}]
    set_false_path -to [get_ports {ld_ready ahb_readyout ahb_resp ahb_rdata[*] irq}]
}

# In func scan_en is 0, so scan_in reaches only deselected scan inputs, and
# scan_out repeats a register that the tester reads only in shift.
if {$::sls_mode eq "func"} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}

# The flow's own mode clocks scan_en and scan_mode on clk_core only to get
# their nets buffered and repaired. Both are static in every mode that is
# signed off, so their paths into the hclk registers cross no clock and are
# left out here.
if {$::sls_mode eq "flow"} {
    set_false_path -from [get_ports {scan_en scan_mode}] -to [get_clocks hclk]
}

# resets, each against the clock of the domain that it clears; the zero delay
# only gives the pins a clock, and the bound below replaces the budget
set_input_delay {*}$core_edge -max 0.0 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$bus_edge -max 0.0 [get_ports hresetn]
set_input_delay {*}$bus_edge -min 0.0 [get_ports hresetn]

# Both resets are asynchronous inputs, sampled in each domain by the two
# stages of its reset_sync (assertion and release alike) and by a sync_2ff in
# the other domain. Bound the wire from the pin to one clk_core period and
# drop the hold checks, which a synchronizer input does not have.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n hresetn}]

# In the flow's own mode scan_mode is free, so the reset pins reach the
# outputs through the reset synchronizers' scan bypass. That path exists only
# in scan_mode, which func turns off by case analysis and in which shift drops
# every output, so the flow does not repair it.
if {$::sls_mode eq "flow"} {
    set_false_path -from [get_ports {rst_core_n hresetn scan_mode}] -to [all_outputs]
}

# crossings between clk_core and hclk
# The clocks are asynchronous. Commands cross as toggles through sync_pulse and
# readout and configuration cross as data held stable by a handshake, so only
# the wire delay matters: bound it to one clk_core period, with no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
