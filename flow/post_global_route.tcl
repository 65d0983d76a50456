# The stock repair at global route removes buffers to gain setup and so
# merges loads behind one driver (fanouts of up to 22 against the kit's 8 were
# seen). Design rules are repaired once more here, and setup after them with
# buffer removal off, because the fanout buffers land on slow scan enable
# paths of the flow's own mode.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
source [file join [file dirname [info script]] sram_slew.tcl]
repair_timing_helper -setup -skip_buffer_removal
source [file join [file dirname [info script]] macro_inputs.tcl]
repair_timing_helper -hold -skip_buffer_removal
source [file join [file dirname [info script]] sram_slew.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_global_route.rpt

# The stock repair leaves nets close to the ratio that detailed routing then
# pushes over it, so it runs again here with a 30% margin.
repair_antennas -ratio_margin 30 -iterations 5
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
