source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(SLS_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# cells as routed, to find what the edits touch
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# plain fill out, decap kept
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
    }
}

# The detailed placer's grid is built by check_placement. Without it the
# first insert_buffer of the session stops with a floating-point exception.
check_placement

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Parasitics of the routed wires come from sign-off's own extraction of this
# database, one file a corner, read over the global-route estimate. A net that
# the repairs change is estimated again from its global route, while every
# other net keeps its extracted values. The flow's extract_parasitics is not
# run here, because it drops the router's patches from the database.
estimate_parasitics -global_routing
set spef_dir $::env(SLS_SPEF_DIR)
read_spef -corner slow [file join $spef_dir slow_1p08V_125C.spef]
read_spef -corner fast [file join $spef_dir fast_1p32V_m40C.spef]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

source [file join [file dirname [info script]] clock_sinks.tcl]

# The repairs here read sign-off's own extraction, so design rules are held to
# the limits themselves. The flow's 20% margin made repair_design buffer 27
# nets that the extraction reads within their limits.
set ::env(CAP_MARGIN) 0
set ::env(SLEW_MARGIN) 0

# A driver over its limit may also take a stronger cell of another
# footprint here. Held to its footprint, repair_design left an sg13g2_inv_1
# on 300.5 fF of extracted load, 0.5 fF over its limit, neither resized nor
# buffered.
set ::env(MATCH_CELL_FOOTPRINT) 0

# repair_design counts a driver that the extraction reads over its load
# limit as repaired and leaves it as it is (a register's Q on 317 fF against
# 300 fF was seen). Each such driver gives the half of its loads farthest
# from it to a new buffer at their centre.
proc split_overloaded_drivers {} {
    set block [ord::get_db_block]
    set report [file join $::env(REPORTS_DIR) 5_eco_capacitance.rpt]
    sta::redirect_file_begin $report
    report_check_types -max_capacitance -violators
    sta::redirect_file_end

    set source [open $report]
    set lines [split [read $source] \n]
    close $source
    set split 0
    foreach line $lines {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name pin]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 988 "capacitance violator $name/$pin is not an instance pin"
        }
        set driver [$inst findITerm $pin]
        set net [$driver getNet]
        lassign [$driver getAvgXY] found driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
            }
        }
        set far [lrange [lsort -decreasing -integer -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
        if {$far eq {}} {
            continue
        }
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $far {
            lassign $load distance x y iterm
            set load_name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
            lappend pins [get_pins $load_name/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
        set dbu [$block getDbUnitsPerMicron]
        set count [llength $far]
        set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
            -buffer_name load_split_buffer -net_name load_split_net
        incr split
    }
    utl::info FLW 989 "split the loads of $split drivers over their load limit"
}

# last design-rule and timing misses, on the extracted wires
repair_design_helper
split_overloaded_drivers
source [file join [file dirname [info script]] sram_slew.tcl]
repair_timing_helper -setup -skip_buffer_removal
source [file join [file dirname [info script]] macro_inputs.tcl]
repair_timing_helper -hold -skip_buffer_removal
source [file join [file dirname [info script]] sram_slew.tcl]

# A delay cell that hold repair puts at a driver takes over its whole net,
# which can break the load limit (a dlygate4sd3_1 on 315 fF was seen).
repair_design_helper
split_overloaded_drivers

# Cells that kept their size are locked while the new and resized ones are
# legalized, so that no routed cell moves under its wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell loses its wires and is routed
# again, because the router keeps a wire whose pins moved under it.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "rerouting [dict size $touched] nets"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# The router's long wires can break the antenna rule again, and each round of
# diodes needs another pass of the router.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    check_placement -verbose
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set eco_results [file join [file dirname $::env(RESULTS_DIR)] $::env(SLS_ECO_VARIANT)]
file mkdir $eco_results
write_db $eco_results/5_route.odb
write_sdc -no_timestamp $eco_results/5_route.sdc

