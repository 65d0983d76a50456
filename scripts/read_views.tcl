set view $::env(SLS_VIEW)
set failures 0

proc verdict {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

# the ports of the netlist, for comparison with each view
set ports {}
set source [open $::env(SLS_NETLIST)]
set text [read $source]
close $source
foreach {-> direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
    if {$range eq ""} {
        lappend ports $name
    } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend ports "$name\[$bit\]"
        }
    }
}
set ports [lsort $ports]

if {$view eq "lef"} {
    read_lef $::env(SLS_TECH_LEF)
    read_lef $::env(SLS_LEF)
    set master [[ord::get_db] findMaster sls_engine]
    verdict [expr {$master ne "NULL"}] "lef: macro sls_engine read from $::env(SLS_LEF)"
    if {$master ne "NULL"} {
        set signals {}
        set supplies {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supplies [$mterm getName]
            } else {
                lappend signals [$mterm getName]
            }
        }
        verdict [expr {[lsort $signals] eq $ports}] "lef: [llength $signals] signal pins against [llength $ports] ports of the netlist"
        verdict [expr {[lsort $supplies] eq {VDD VSS}}] "lef: supply pins $supplies"
        verdict [expr {[$master getType] eq "BLOCK"}] "lef: class [$master getType]"
    }
} elseif {$view eq "liberty"} {
    foreach lib $::env(SLS_VIEW_LIBS) {
        read_liberty $lib
        set name [file rootname [file tail $lib]]
        set cell [get_lib_cells -quiet $name/sls_engine]
        verdict [expr {[llength $cell] == 1}] "liberty: cell sls_engine in library $name of $lib"
        if {[llength $cell] == 1} {
            set names {}
            foreach pin [get_lib_pins -of_objects $cell] {
                if {[get_property $pin direction] in {input output}} {
                    lappend names [get_name $pin]
                }
            }
            # a bus comes with its bits, which are the ones compared
            set pins [lmap name $names { if {[lsearch -glob $names "$name\\\[*"] >= 0} continue; set name }]
            set pins [lsort $pins]
            verdict [expr {$pins eq $ports}] "liberty: [llength $pins] signal pins against [llength $ports] ports of the netlist"
        }
    }
} else {
    foreach lib $::env(SLS_KIT_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(SLS_NETLIST)
    link_design sls_engine
    read_sdc $::env(SLS_SDC)
    verdict [expr {[llength [all_clocks]] == 2}] "sdc: [llength [all_clocks]] clocks from $::env(SLS_SDC)"
}

if {$failures} {
    puts "read_views: $failures checks failed"
    exit 1
}
puts "read_views: $view read"
