set way $::env(SLS_WAY)
set mode $::env(SLS_MODE)
set corner $::env(SLS_CORNER)
set work $::env(SLS_WORK)
set numeric $work/top_${mode}_$corner.sdc

foreach lib $::env(SLS_LIBS) {
    read_liberty $lib
}

# The flat way reads the final netlist as the top. The one-instance top adds
# no cell or wire, and with read_spef -path OpenSTA leaves the nets on the
# instance's ports unannotated, which took 0.2 ns off the clk_core tree. The
# plain way times the same netlist with the top's plain delays, to show that
# they are the block's budgets.
if {$way in {flat plain}} {
    read_verilog $::env(SLS_NETLIST)
    link_design sls_engine
    read_spef $::env(SLS_SPEF)
    if {$way eq "flat"} {
        set ::clock_tree_built 1
        source constraints/sls_engine_$mode.sdc
    } else {
        read_sdc $numeric
    }
    set_propagated_clock [all_clocks]
    read_spef $::env(SLS_SPEF)
} else {
    read_verilog tests/cases/block_model_top.v
    link_design block_model_top
    read_sdc $numeric
    set_propagated_clock [all_clocks]
}

# port groups of each mode
set groups(func) {
    load_in  from {ld_valid ld_last ld_data[*]}
    ld_ready to   {ld_ready}
    ahb_in   from {ahb_sel ahb_write ahb_ready ahb_addr[*] ahb_trans[*] ahb_size[*] ahb_wdata[*]}
    ahb_out  to   {ahb_readyout ahb_resp ahb_rdata[*] irq}
}
set groups(shift) {
    scan_in  from {scan_in[*]}
    scan_out to   {scan_out[*]}
}

set figures [open $work/${way}_${mode}_$corner.tsv w]
foreach {group side ports} $groups($mode) {
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            set worst missing
        }
        puts $figures [join [list $way $mode $corner $group $check $worst] \t]
        puts "$way $mode $corner $group $check $worst"
    }
}
close $figures

# The budgets of the block count from its reference registers, which the
# model hides. The top is given the same budgets as plain delays, offset by
# the reference register's clock arrival as the flat timing took it: late for
# the max delays, early for the min delays.
if {$way eq "flat"} {
    set written $numeric.written
    write_sdc -no_timestamp -digits 6 $written
    set source [open $written]
    set lines [split [string trimright [read $source] \n] \n]
    close $source
    set top [open $numeric w]
    foreach line $lines {
        if {[regexp {^current_design } $line]} {
            continue
        }
        if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$} \
                $line -> command value options reference ports]} {
            puts $top $line
            continue
        }
        set sides [expr {[regexp -- {-max} $options] ? "max" : [regexp -- {-min} $options] ? "min" : "max min"}]
        regsub -all -- { -(max|min)} $options {} options
        foreach side $sides {
            set arrival [get_property [get_pins $reference] arrival_${side}_rise]
            set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            puts $top "$command [format %.6f $delay] $options -$side $ports"
        }
    }
    close $top
    file delete $written
    foreach {key pin} [array get ::clock_arrival::chosen] {
        puts [format "reference %s: early %.3f ns, late %.3f ns" $key \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
