foreach lib $::env(SLS_LIBS) {
    read_liberty $lib
}
read_db $::env(SLS_ODB)
read_spef $::env(SLS_SPEF)
read_sdc $::env(SLS_MODEL_SDC)

set corner $::env(SLS_CORNER)
set written $::env(SLS_LIB_OUT).written
write_timing_model -library_name sls_engine_$corner -cell_name sls_engine $written

set source [open $written]
set text [read $source]
close $source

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
