define_corners {*}$::env(SLS_CORNERS)
foreach corner $::env(SLS_CORNERS) {
    foreach lib $::env(SLS_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SLS_ODB)
foreach corner $::env(SLS_CORNERS) {
    read_spef -corner $corner $::env(SLS_SPEF_DIR)/$corner.spef
}

# The port budgets count from the mean register arrival, so the clock tree
# counts as built. With every corner loaded, the reference register is the one
# nearest the mean at all of them.
set ::clock_tree_built 1
set mode $::env(SLS_MODE)
if {$mode eq "flow"} {
    source constraints/sls_engine.sdc
} else {
    source constraints/sls_engine_$mode.sdc
}
set_propagated_clock [all_clocks]

set written $::env(SLS_SDC_OUT).written
write_sdc -no_timestamp -digits 4 $written

# The timing model must not count a driver at the clock pins, because the top
# drives them with its own tree.
set clock_ports {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
    }
}
set source [open $written]
set lines [split [string trimright [read $source] \n] \n]
close $source
set kept {}
set dropped 0
foreach line $lines {
    if {!$::env(SLS_CLOCK_DRIVERS) && [regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port]
        && $port in $clock_ports} {
        incr dropped
        continue
    }
    lappend kept $line
}
set sdc [open $::env(SLS_SDC_OUT) w]
puts $sdc "# $::env(SLS_HEADER)"
puts $sdc [join $kept \n]
close $sdc
file delete $written
puts "write_mode_sdc: mode $mode, [llength $kept] lines, $dropped clock drivers left out, in $::env(SLS_SDC_OUT)"
