foreach lib $::env(SLS_LIBS) {
    read_liberty $lib
}
read_db $::env(SLS_ODB)
read_spef $::env(SLS_SPEF)
read_sdc $::env(SLS_MODEL_SDC)

# The reset pins reach the outputs only through the reset bypass of scan
# mode, where shift times no output. The model is written with scan_mode at
# 0, because an arc through the bypass would carry no such condition and a
# top would time it in its functional mode.
set_case_analysis 0 [get_ports scan_mode]

set corner $::env(SLS_CORNER)
set written $::env(SLS_LIB_OUT).written
write_timing_model -library_name sls_engine_$corner -cell_name sls_engine $written

set source [open $written]
set text [read $source]
close $source

# Both passes over the model follow the pin, related clock, input check and
# edge that each line belongs to.
proc follow {line} {
    global pin related check transition
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)";} $line -> related
    if {[regexp {timing_type : (\S+);} $line -> type]} {
        set check ""
        regexp {^(setup|hold)_rising$} $type -> check
    }
    return [regexp {(rise|fall)_constraint\(} $line -> transition]
}

# input checks of the model
set checks {}
set check ""
foreach line [split $text \n] {
    if {[follow $line] && $check ne ""} {
        lappend checks [list $pin $related $check $transition]
    }
}

# write_timing_model leaves out set_timing_derate, so the setup and hold
# values of the model hold none of the block's own OCV. Each input check
# takes the slack that the derates cost inside the block, measured from the
# port with a plain input delay on the related clock.
proc port_slack {port clock check transition} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    foreach path [find_timing_paths -${transition}_from [get_ports $port] -to [get_clocks $clock] \
            -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        utl::error FLW 983 "no $check path from $port ($transition) to $clock"
    }
    return $worst
}

set ports {}
set clocked {}
foreach item $checks {
    lassign $item port clock
    if {$port ni $ports} {
        lappend ports $port
    }
    if {[list $port $clock] ni $clocked} {
        lappend clocked [list $port $clock]
    }
}
foreach port $ports {
    unset_input_delay [get_ports $port]
}
foreach item $clocked {
    lassign $item port clock
    set_input_delay 0 -add_delay -clock [get_clocks $clock] [get_ports $port]
}

foreach item $checks {
    set derated($item) [port_slack {*}$item]
}
unset_timing_derate
foreach item $checks {
    set share($item) [expr {[port_slack {*}$item] - $derated($item)}]
}

set lines {}
set largest 0.0
set check ""
foreach line [split $text \n] {
    follow $line
    if {$check ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> before value after]} {
        if {![string is double -strict $value]} {
            utl::error FLW 984 "$pin $check against $related is not a scalar: $value"
        }
        set added $share([list $pin $related $check $transition])
        set largest [expr {max($largest, $added)}]
        set line "$before[format %.5f [expr {$value + $added}]]$after"
    }
    lappend lines $line
}
set text [join $lines \n]
puts [format "write_timing_view: %d input constraints carry the block's OCV, at most %.3f ns" [llength $checks] $largest]

# The model writes the supply ports as inputs. They become supply pins, so
# that a top never takes them for signals.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
    utl::error FLW 981 "no nominal voltage in the timing model"
}
foreach {name type} {VDD primary_power VSS primary_ground} {
    set pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
    set supply [format "pg_pin(\"%s\") {\n      voltage_name : \"%s\";\n      pg_type : %s;\n    }" $name $name $type]
    if {![regsub $pattern $text $supply text]} {
        utl::error FLW 982 "no supply port $name in the timing model"
    }
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" text
set view [open $::env(SLS_LIB_OUT) w]
puts $view "/* $::env(SLS_HEADER) */"
puts -nonewline $view $text
close $view
file delete $written
puts "write_timing_view: $corner in $::env(SLS_LIB_OUT)"
