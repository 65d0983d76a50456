read_db $::env(SLS_CHECK_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_sdc $::env(SLS_FLOW_SDC)
read_spef $::env(SLS_SPEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] != 0 || [$layer getType] eq "CUT"} {
        lappend layers $layer
    }
}

# one row a routed net: extracted wire capacitance (pF) and resistance (kohm),
# then routed length (um) or via count for each layer
set stream [open $::env(SLS_RC_CSV) w]
puts $stream "net,capacitance,resistance,[join [lmap layer $layers {$layer getName}] ,]"
set scene [sta::cmd_scene]
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} {
        continue
    }
    set lengths [drt::route_layer_lengths [$db_net getWire]]
    set row [list [get_full_name $net] [$net wire_capacitance $scene max] [rsz::sum_parasitic_network_resist $net]]
    foreach layer $layers {
        set value [lindex $lengths [$layer getNumber]]
        if {[$layer getRoutingLevel] != 0} {
            set value [ord::dbu_to_microns $value]
        }
        lappend row $value
    }
    puts $stream [join $row ,]
}
close $stream
