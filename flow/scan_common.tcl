proc ::scan_net_of {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 940 "port $port is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }

    # an input behind its port buffer is taken from the buffer's output
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT" && [llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# The clock port behind a register: up through buffers, inverters and clock gates.
proc ::scan_clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# A synchronizer's first stage: sync_2ff's first_stage, or reset_sync's
# stage[0], whose D comes from a reset port through buffers alone.
proc ::scan_first_stage {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match *first_stage* $name]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {rst_core_n hresetn}} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Loads reached from a net through buffers and delay cells: scan inputs and ports.
proc ::scan_loads {net} {
    set scan_inputs {}
    set ports {}
    set nets [list $net]
    for {set at 0} {$at < [llength $nets] && $at < 64} {incr at} {
        set current [lindex $nets $at]
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend scan_inputs $inst
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    list $scan_inputs $ports
}
