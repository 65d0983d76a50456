source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb [expr {[info exists ::env(SLS_CHECK_ODB)] ? $::env(SLS_CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb
read_sdc $::env(SLS_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    regsub {_\d+$} [$master getName] "" family
    dict incr counts $family
}
puts [format "cells %d, cell area %.0f um2" $cells $area]
foreach family [lsort [dict keys $counts]] {
    puts [format "  %-22s %6d" $family [dict get $counts $family]]
}

proc slack_summary {corner side} {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
        set slack [$path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    format "worst %.3f ns, total %.3f ns, %d failing endpoints" [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing
}
foreach corner {slow fast} {
    puts "corner $corner setup: [slack_summary $corner max]"
    puts "corner $corner hold: [slack_summary $corner min]"
}
report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes slow -path_delay max -fields {fanout capacitance slew} -digits 3
report_checks -scenes fast -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
