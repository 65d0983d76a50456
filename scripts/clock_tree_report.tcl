source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb [expr {[info exists ::env(SLS_CHECK_ODB)] ? $::env(SLS_CHECK_ODB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
read_db $odb
set ::clock_tree_built 1
read_sdc $::env(SLS_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# With SLS_ACTIVITY, the activity file of a sign-off power run annotates every
# pin whose name it knows, and the new tree's buffers take theirs from the
# gates and the clock. Without it, a gated branch counts at full clock
# activity, so the clock figures are an upper bound on the workload's.
set activity "default activity"
if {[info exists ::env(SLS_ACTIVITY)] && $::env(SLS_ACTIVITY) ne ""} {
    namespace eval ::so {}
    source $::env(SLS_ACTIVITY)
    set activity "activity of $::env(SLS_ACTIVITY)"
}

# SLS_OPEN_GATES names clock gates to count as held open, at the full rate
# of their clock, to price a gate that a fault or mutant leaves enabled
if {[info exists ::env(SLS_OPEN_GATES)]} {
    foreach gate $::env(SLS_OPEN_GATES) {
        set density [lindex [get_property [get_pins $gate/CLK] activity] 0]
        set_power_activity -pins [get_pins $gate/GCLK] -density $density -duty 0.5
        append activity ", $gate held open"
    }
}
set typ [sta::find_scene typ]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [sta::find_scene slow]
set slew_target 0.15

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}
}

proc is_gate {inst} {
    string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# walk each tree from its port, one level for every buffer or gate passed
foreach clock {clk_core hclk} {
    set net [[$block findBTerm $clock] getNet]
    set level 0
    set frontier [list $net]
    set sinks 0
    set macro_pins 0
    set other_loads 0
    set total_pin 0.0
    set total_wire 0.0
    puts "\n$clock"
    puts [format "  %-5s %-34s %5s %7s %9s %9s %9s %9s" level drivers nets fanout "pin fF" "wire fF" "slew ns" "switch uW"]
    while {[llength $frontier]} {
        set next {}
        set masters [dict create]
        set pin 0.0
        set wire 0.0
        set loads 0
        set worst_slew 0.0
        set switching 0.0
        foreach db_net $frontier {
            set sta_net [sta::find_net [$db_net getName]]
            if {$typ ne "NULL"} {
                set source [lindex [get_pins -quiet -of_objects [get_nets [$db_net getName]] -filter "direction==output"] 0]
                if {$source eq ""} {
                    set source [get_ports [$db_net getName]]
                }
                set density [lindex [get_property $source activity] 0]
                set switching [expr {$switching + 0.5 * [$sta_net capacitance $typ max] * 1.2 * 1.2 * $density * 1e6}]
            }
            set pin [expr {$pin + [$sta_net pin_capacitance $slow max] * 1e15}]
            set wire [expr {$wire + [$sta_net wire_capacitance $slow max] * 1e15}]
            set driver [lindex [$db_net getITerms] 0]
            foreach iterm [$db_net getITerms] {
                if {![$iterm isInputSignal]} {
                    set driver $iterm
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max_rise]
                set worst_slew [expr {max($worst_slew, $slew)}]
                set output_net NULL
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                        set output_net [$output getNet]
                    }
                }
                if {([is_repeater $inst] || [is_gate $inst]) && $output_net ne "NULL"} {
                    lappend next $output_net
                } elseif {[[$inst getMaster] isBlock]} {
                    incr macro_pins
                } elseif {[[$inst getMaster] isSequential]} {
                    incr sinks
                } else {
                    incr other_loads
                }
            }
            if {$level > 0} {
                dict incr masters [[[$driver getInst] getMaster] getName]
            }
        }
        set names [lmap {master count} $masters {format "%s x%d" [string map {sg13g2_ {}} $master] $count}]
        puts [format "  %-5d %-34s %5d %7.1f %9.0f %9.0f %9.3f %9.0f" $level [join $names ", "] [llength $frontier] \
            [expr {double($loads) / [llength $frontier]}] $pin $wire $worst_slew $switching]
        set total_pin [expr {$total_pin + $pin}]
        set total_wire [expr {$total_wire + $wire}]
        set frontier [lsort -unique [lsearch -all -inline -not $next NULL]]
        incr level
    }
    puts [format "  %d register clock pins, %d macro clock pins, %d other loads, %.1f pF on pins, %.1f pF of wire" \
        $sinks $macro_pins $other_loads [expr {$total_pin / 1000}] [expr {$total_wire / 1000}]]
}

# buffers of the trees and clock gates
set buffers [dict create]
set tree_area 0.0
set gates 0
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        incr gates
        continue
    }
    if {![is_repeater $inst]} {
        continue
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    dict incr buffers [[$inst getMaster] getName]
    set tree_area [expr {$tree_area + [area_of $inst]}]
}
puts "\nclock buffers"
foreach master [lsort [dict keys $buffers]] {
    puts [format "  %-14s %5d" $master [dict get $buffers $master]]
}
puts [format "  %d buffers, %.0f um2; %d clock gates" [tcl::mathop::+ {*}[dict values $buffers]] $tree_area $gates]

# arrival and slew at each sink, slow corner
proc spread {values} {
    set mean [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
    format "%.3f to %.3f ns, mean %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}
puts "\narrivals at the slow corner"
foreach clock {clk_core hclk} {
    set registers {}
    set macros {}
    set slews {}
    foreach pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins]] {
        set time [get_property $pin arrival_max_rise]
        if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
            lappend macros $time
        } else {
            lappend registers $time
            lappend slews [get_property $pin slew_max_rise]
        }
    }
    set over [llength [lmap slew $slews {if {$slew <= $slew_target} continue; set slew}]]
    puts "  $clock registers [spread $registers]"
    if {[llength $macros]} {
        puts "  $clock macro pins [spread $macros]"
    }
    puts [format "  %s register clock-pin slew up to %.3f ns, %d over %.2f ns" $clock \
        [tcl::mathfunc::max {*}$slews] $over $slew_target]
}

# arrival spread behind each clock gate and on the free branches
proc gate_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return free
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}
puts "\narrivals by clock gate, slow corner"
foreach clock {clk_core hclk} {
    set groups [dict create]
    foreach pin [get_pins [all_registers -clock [get_clocks $clock] -clock_pins]] {
        if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
            dict lappend groups "$clock macros" [get_property $pin arrival_max_rise]
            continue
        }
        dict lappend groups "$clock [gate_of $pin]" [get_property $pin arrival_max_rise]
    }
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        puts [format "  %-62s %4d  %s" $group [llength $values] [spread $values]]
    }
}

# power at the typical corner
if {$typ ne "NULL"} {
    puts "\npower at the typical corner, $activity"
    report_power -scene typ
}
