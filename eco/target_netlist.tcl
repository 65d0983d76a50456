source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLS_START_ODB) $::env(SLS_START_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(SLS_ECO_DIR)
set max_fanout 8
set fanout_buffers 0
set clock_buffers {}

# cells and connections as signed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# plain fill out, decap kept
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
    }
}

# Routing is tracked from here on, so that the global route at the end
# changes only what the edits touch.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the patch, as written by eco/difference.py
set new_cells {}
set pending {}
set endpoints {}

proc ::eco_create {name master} {
    set block [ord::get_db_block]
    set twin [[ord::get_db] findMaster "sg13g2_s[string range $master 7 end]"]
    if {[string match sg13g2_df* $master] && $twin ne "NULL"} {
        set master [$twin getName]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 970 "cannot create $name of $master"
    }
    lappend ::new_cells $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect [odb::dbNet_create $block "${name}_[[$iterm getMTerm] getName]"]
        }
    }
    return $inst
}

proc ::eco_register {name master connections} {
    set inst [::eco_create $name $master]
    foreach {pin reference} $connections {
        lappend ::pending [list $inst $pin $reference]
    }
}

proc ::eco_cell {name master connections output} {
    ::eco_register $name $master $connections
}

proc ::eco_connect {name pin reference} {
    lappend ::endpoints [list [[ord::get_db_block] findInst $name] $pin $reference]
}

proc ::eco_port {name reference} {
    lappend ::endpoints [list port $name $reference]
}

source $::env(SLS_PATCH)
utl::info FLW 971 "patch: [llength $new_cells] new cells, [llength $pending] inputs, [llength $endpoints] endpoints"

# The net that a reference names. A port's input buffer is looked through.
proc ::reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch -- $kind {
        pin - cell {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 972 "reference to a missing cell $name"
            }
            return [[$inst findITerm $pin] getNet]
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 973 "reference to a missing net $name"
            }
            return $net
        }
        port {
            return [::scan_net_of $block $name]
        }
    }
    utl::error FLW 974 "unknown reference $reference"
}
source [file join $::env(SLS_FLOW_DIR) scan_common.tcl]

proc ::iterm_location {iterm} {
    return [lrange [$iterm getAvgXY] 1 2]
}

proc ::loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc ::driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    foreach bterm [$net getBTerms] {
        return [lrange [$bterm getFirstPinLocation] 1 2]
    }
    return {}
}

# The nets below a net through buffers and delay cells, which all carry its
# value. A load joins the nearest of them that has room under the fanout
# limit, a clock load only a net that already drives sinks of its kind: a
# clock gate joins the other gates high in the tree, and a register the
# leaves. A port's own net
# is passed over where the tree has others, so that a new register behind an
# input port gets the hold delay that the port's other registers have.
proc ::tree_nets {net} {
    set nets [list $net]
    for {set at 0} {$at < [llength $nets]} {incr at} {
        foreach iterm [[lindex $nets $at] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "A"
                    && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

proc ::is_gate {inst} {
    return [string match sg13g2_slgcp* [[$inst getMaster] getName]]
}

proc ::nearest_net {net x y clock {sink ""}} {
    set best ""
    set best_distance 1e30
    set candidates [::tree_nets $net]
    if {[llength [$net getBTerms]] && [llength $candidates] > 1} {
        set candidates [lrange $candidates 1 end]
    }
    foreach candidate $candidates {
        if {[::loads_of $candidate] >= $::max_fanout} {
            continue
        }
        if {$clock} {
            set sinks 0
            foreach iterm [$candidate getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && ![string match sg13g2_buf_* [[$inst getMaster] getName]]
                        && ($sink eq "" || [::is_gate $inst] == [::is_gate $sink])} {
                    incr sinks
                }
            }
            if {$sinks == 0} {
                continue
            }
        }
        set location [::driver_location $candidate]
        if {$location eq ""} {
            continue
        }
        lassign $location cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# A buffer of the given cell takes over the given loads of a net.
proc ::split_net {net loads cell} {
    set block [ord::get_db_block]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        lassign [::iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu}]]
    set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    incr ::fanout_buffers
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name eco_fanout_$::fanout_buffers -net_name eco_fanout_net_$::fanout_buffers]
    set inst [$block findInst [get_full_name $buffer]]
    lappend ::new_cells $inst
    if {[$net getSigType] eq "CLOCK"} {
        [[$inst findITerm X] getNet] setSigType CLOCK
        lappend ::clock_buffers [$inst getName]
    }
}

# first places: the mean of the data pins that each new cell meets, its
# inputs' drivers and its loads, repeated so that new cells follow each other
set neighbours [dict create]
foreach entry $pending {
    lassign $entry inst pin reference
    if {$pin in {CLK RESET_B SCE SCD}} {
        continue
    }
    lassign $reference kind name
    if {$kind in {pin cell} && [$block findInst $name] in $new_cells} {
        dict lappend neighbours [$inst getName] [list new $name]
        dict lappend neighbours $name [list new [$inst getName]]
    } else {
        dict lappend neighbours [$inst getName] [list fixed [::driver_location [::reference_net $reference]]]
    }
}
foreach entry $endpoints {
    lassign $entry inst pin reference
    if {$inst eq "port"} {
        set location [lrange [[$block findBTerm $pin] getFirstPinLocation] 1 2]
    } else {
        set location [lrange [[$inst findITerm $pin] getAvgXY] 1 2]
    }
    dict lappend neighbours [lindex $reference 1] [list fixed $location]
}
set place [dict create]
for {set round 0} {$round < 6} {incr round} {
    dict for {name points} $neighbours {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach point $points {
            lassign $point kind value
            if {$kind eq "new"} {
                if {![dict exists $place $value]} {
                    continue
                }
                set value [dict get $place $value]
            }
            if {$value eq ""} {
                continue
            }
            set sum_x [expr {$sum_x + [lindex $value 0]}]
            set sum_y [expr {$sum_y + [lindex $value 1]}]
            incr count
        }
        if {$count} {
            dict set place $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
# A new register on an existing clock joins a leaf of its gate's branch with
# room, the one whose clock pins see the fastest edge among those within
# 400 um, and stands beside that leaf's registers, so that its clock pin adds
# no long wire. The ECO round later buffers any leaf whose edge at a clock pin
# is slower than 0.15 ns, which would add a clock-tree cell.
proc ::leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
        }
    }
    return $worst
}

# Three or more new registers on one existing branch get leaf buffers of
# their own, at most seven registers each, each fed from the leaf with the
# fewest loads. A leaf buffer of the tree drives six registers, and two more
# on one leaf were seen to slow its edge past the ECO round's limit, which
# then buffers the leaf and moves its registers.
set branches [dict create]
foreach entry $pending {
    lassign $entry inst pin reference
    if {$pin eq "CLK" && [$block findInst [lindex $reference 1]] ni $new_cells && ![::is_gate $inst]} {
        dict lappend branches $reference $inst
    }
}
set grouped {}
dict for {reference registers} $branches {
    if {[llength $registers] < 3} {
        continue
    }
    set registers [lsort -command {apply {{a b} {
        expr {[lindex [dict get $::place [$a getName]] 0] - [lindex [dict get $::place [$b getName]] 0]}}}} $registers]
    set groups [expr {([llength $registers] + 6) / 7}]
    set size [expr {([llength $registers] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $registers]} {incr first $size} {
        set group [lrange $registers $first [expr {$first + $size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $group {
            lassign [dict get $place [$inst getName]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set cx [expr {$sum_x / [llength $group]}]
        set cy [expr {$sum_y / [llength $group]}]
        set feed ""
        foreach candidate [::tree_nets [::reference_net $reference]] {
            if {[::nearest_net $candidate $cx $cy 1 [lindex $group 0]] ne $candidate
                    || [string match eco_fanout_net* [$candidate getName]]} {
                continue
            }
            lassign [::driver_location $candidate] lx ly
            set score [list [::loads_of $candidate] [expr {abs($cx - $lx) + abs($cy - $ly)}]]
            if {$feed eq "" || [lindex $score 0] < [lindex $best 0]
                    || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
                set feed $candidate
                set best $score
            }
        }
        if {$feed eq ""} {
            utl::error FLW 985 "no leaf of [lindex $reference 1] has room for a leaf buffer"
        }
        foreach inst $group {
            lassign [dict get $place [$inst getName]] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm CLK] connect $feed
            lappend grouped [$inst getName]
        }
        estimate_parasitics -placement
        ::split_net $feed [lmap inst $group {$inst findITerm CLK}] sg13g2_buf_4
        utl::info FLW 986 [format "%d registers of %s share a leaf buffer on %s" [llength $group] [lindex $reference 1] [$feed getName]]
    }
}

set clocked {}
foreach entry $pending {
    lassign $entry inst pin reference
    if {$pin ne "CLK" || [$block findInst [lindex $reference 1]] in $new_cells || ![dict exists $place [$inst getName]]
            || [$inst getName] in $grouped} {
        continue
    }
    lassign [dict get $place [$inst getName]] x y
    set leaf [::nearest_net [::reference_net $reference] $x $y 1 $inst]
    if {$leaf eq ""} {
        utl::error FLW 982 "[$inst getName]: no clock leaf has room"
    }
    estimate_parasitics -placement
    set best_slew [::leaf_slew $leaf]
    foreach candidate [::tree_nets [::reference_net $reference]] {
        if {$candidate eq $leaf || [::loads_of $candidate] >= $max_fanout
                || [::nearest_net $candidate $x $y 1 $inst] ne $candidate} {
            continue
        }
        lassign [::driver_location $candidate] cx cy
        if {abs($cx - $x) + abs($cy - $y) > 400 * $dbu} {
            continue
        }
        set slew [::leaf_slew $candidate]
        if {$slew < $best_slew} {
            set leaf $candidate
            set best_slew $slew
        }
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [::iterm_location $iterm] sink_x sink_y
            set sum_x [expr {$sum_x + $sink_x}]
            set sum_y [expr {$sum_y + $sink_y}]
            incr sinks
        }
    }
    dict set place [$inst getName] [list [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]]
    [$inst findITerm CLK] connect $leaf
    lappend clocked [$inst getName]
}

foreach inst $new_cells {
    if {[string match eco_fanout* [$inst getName]]} {
        continue
    }
    if {![dict exists $place [$inst getName]]} {
        utl::error FLW 975 "no place for [$inst getName]"
    }
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# inputs of the new cells, clock, reset and scan enable from the nearest
# net of their tree
foreach entry $pending {
    lassign $entry inst pin reference
    if {$pin eq "CLK" && ([$inst getName] in $clocked || [$inst getName] in $grouped)} {
        continue
    }
    lassign [lrange [[$inst findITerm $pin] getAvgXY] 1 2] x y
    set net [::reference_net $reference]
    if {[$block findInst [lindex $reference 1]] ni $new_cells} {
        set found [::nearest_net $net $x $y [expr {$pin eq "CLK"}]]
        if {$found eq ""} {
            utl::warn FLW 976 "[$inst getName]/$pin: no net of [$net getName] has room, joined at the root"
        } else {
            set net $found
        }
    }
    [$inst findITerm $pin] connect $net
    if {$pin eq "CLK"} {
        $net setSigType CLOCK
    }
}

# Changed endpoints take the new logic. The connection moves up through hold
# buffers and delay cells that feed this endpoint alone, so that they stay.
set old_nets {}
foreach entry $endpoints {
    lassign $entry inst pin reference
    if {$inst eq "port"} {
        set bterm [$block findBTerm $pin]
        set net [$bterm getNet]
        set term $bterm
    } else {
        set term [$inst findITerm $pin]
        set net [$term getNet]
    }
    while {[::loads_of $net] == 1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set term [[$driver getInst] findITerm A]
        set net [$term getNet]
    }
    lappend old_nets $net
    $term disconnect
    $term connect [::reference_net $reference]
}

# cells of the old logic that now drive nothing
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [::loads_of $net] > 0 || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [regexp {^sg13g2_(s?df|s?dl|slgcp)} [[$driver getMaster] getName]]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend queue [[$iterm getNet] getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
utl::info FLW 977 "removed [llength $removed] cells of the old logic"

# New scan flops join a chain of their clock. Each goes to the shortest chain,
# and among chains of equal length to the one with the nearest register,
# ahead of that register.
set chains {}
for {set index 0} {$index < $::env(SLS_SCAN_CHAINS)} {incr index} {
    set order {}
    set net [::scan_net_of $block "scan_in\[$index\]"]
    while {1} {
        lassign [::scan_loads $net] scan_inputs ports
        if {[llength $scan_inputs] != 1} {
            break
        }
        set inst [lindex $scan_inputs 0]
        lappend order $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {[llength $ports] != 1} {
        utl::error FLW 978 "chain $index does not end at its port after [llength $order] registers"
    }
    lappend chains $order
}
set lengths_before [lmap order $chains {llength $order}]
set chain_clocks [lmap order $chains {::scan_clock_of [lindex $order 0]}]

set scan_enable [::scan_net_of $block scan_en]
set inserted {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [lrange [[$inst findITerm SCD] getAvgXY] 1 2] x y
    set clock [::scan_clock_of $inst]
    set best_chain -1
    set best_length 0
    set best_distance 1e30
    set best_register ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
        if {[lindex $chain_clocks $index] ne $clock} {
            continue
        }
        set order [lindex $chains $index]
        foreach register $order {
            if {[::scan_first_stage $register]} {
                continue
            }
            lassign [lrange [[$register findITerm SCD] getAvgXY] 1 2] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$best_chain < 0 || [llength $order] < $best_length
                    || ([llength $order] == $best_length && $distance < $best_distance)} {
                set best_chain $index
                set best_length [llength $order]
                set best_distance $distance
                set best_register $register
            }
        }
    }
    if {$best_chain < 0} {
        utl::error FLW 979 "[$inst getName]: no chain on $clock"
    }
    set next_input [$best_register findITerm SCD]
    set previous [$next_input getNet]
    $next_input disconnect
    $next_input connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $previous
    set found [::nearest_net $scan_enable $x $y 0]
    [$inst findITerm SCE] connect [expr {$found eq "" ? $scan_enable : $found}]
    set order [lindex $chains $best_chain]
    set at [lsearch -exact $order $best_register]
    lset chains $best_chain [linsert $order $at $inst]
    lappend inserted [format "%s chain %d ahead of %s" [$inst getName] $best_chain [$best_register getName]]
}
set lengths_after [lmap order $chains {llength $order}]
utl::info FLW 980 "chains before: $lengths_before, after: $lengths_after"

# the chains as the scan check reads them, in the stitch report's form
set index 0
foreach order $chains clock $chain_clocks {
    utl::info FLW 943 [format "chain %d on %s: %d registers, %s to %s" $index $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}

# A net past the fanout limit hands the new loads, and as many old ones
# nearest to them as it takes, to a buffer of its own. A clock net gets the
# leaf buffer of the clock tree, and a new net with only new loads a buffer
# for each group of seven.

# The edits since the last wire estimate went behind the estimator's back,
# which insert_buffer refuses (EST-0104).
estimate_parasitics -placement
set crowded {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [::loads_of $net] > $max_fanout
                && [lsearch -exact $crowded $net] < 0} {
            lappend crowded $net
        }
    }
}
foreach net $crowded {
    set added {}
    set kept {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            lappend added $iterm
        } else {
            lappend kept $iterm
        }
    }
    set cell [expr {[$net getSigType] eq "CLOCK" ? "sg13g2_buf_4" : "sg13g2_buf_2"}]

    # old loads nearest to the new ones join them until the net has room for the buffers
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $added {
        lassign [::iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $added]}]
    set cy [expr {$sum_y / [llength $added]}]
    set by_distance {}
    foreach iterm $kept {
        lassign [::iterm_location $iterm] x y
        lappend by_distance [list $iterm [expr {abs($x - $cx) + abs($y - $cy)}]]
    }
    set by_distance [lsort -real -index 1 $by_distance]
    set moved 0
    while {[llength $kept] - $moved + ([llength $added] + 6) / 7 > $max_fanout} {
        lappend added [lindex $by_distance $moved 0]
        incr moved
    }

    # groups of at most seven loads in order across the die, one buffer each
    set added [lsort -command {apply {{a b} {expr {[lindex [::iterm_location $a] 0] - [lindex [::iterm_location $b] 0]}}}} $added]
    set groups [expr {([llength $added] + 6) / 7}]
    set size [expr {([llength $added] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $added]} {incr first $size} {
        ::split_net $net [lrange $added $first [expr {$first + $size - 1}]] $cell
    }
}
utl::info FLW 981 "[llength $crowded] nets past the fanout limit, $fanout_buffers buffers"

# Legal sites beside those places, every other cell locked. The registers
# on existing clock leaves take their sites first, because free sites are few
# beside the leaves, which the decap cells share, and a register pushed away
# from its leaf slows the leaf's clock edge.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set later {}
foreach inst $new_cells {
    if {[$inst getName] ni $clocked} {
        lappend later [list $inst [$inst getLocation]]
        $inst setPlacementStatus NONE
    }
}
detailed_placement

# Registers that found no site within 100 um of their leaf would slow its
# edge with their long wire. They share a leaf buffer of their own beside
# them, fed from the leaf nearest to them, like the new gate's registers.
set far {}
foreach name $clocked {
    set inst [$block findInst $name]
    if {[::is_gate $inst]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [::driver_location $leaf] lx ly
    lassign [::iterm_location [$inst findITerm CLK]] x y
    if {abs($x - $lx) + abs($y - $ly) > 100 * $dbu} {
        dict lappend far [[$inst findITerm CLK] getNet] [$inst findITerm CLK]
    }
}
set far_pins {}
dict for {leaf pins} $far {
    foreach iterm $pins {
        $iterm disconnect
        lappend far_pins $iterm
    }
}
if {[llength $far_pins]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $far_pins {
        lassign [::iterm_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $far_pins]}]
    set cy [expr {$sum_y / [llength $far_pins]}]
    set feed [::nearest_net [lindex [dict keys $far] 0] $cx $cy 1 [[lindex $far_pins 0] getInst]]
    set best_distance 1e30
    foreach leaf [dict keys $far] {
        foreach candidate [concat [list $leaf] [::tree_nets $leaf]] {
            if {[::loads_of $candidate] < $max_fanout - 1} {
                lassign [::driver_location $candidate] lx ly
                if {abs($cx - $lx) + abs($cy - $ly) < $best_distance} {
                    set feed $candidate
                    set best_distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
                }
            }
        }
    }
    foreach iterm $far_pins {
        $iterm connect $feed
    }
    estimate_parasitics -placement
    ::split_net $feed $far_pins sg13g2_buf_4
    set buffer [lindex $new_cells end]
    lappend later [list $buffer [$buffer getLocation]]
    $buffer setPlacementStatus NONE
    utl::info FLW 984 "[llength $far_pins] registers far from their leaf share [$buffer getName] on [$feed getName]"
}

foreach name $clocked {
    [$block findInst $name] setPlacementStatus LOCKED
}
foreach entry $later {
    lassign $entry inst location
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach name $clocked {
    [$block findInst $name] setPlacementStatus PLACED
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# how far each register on an existing leaf stands from that leaf's driver
foreach name $clocked {
    set inst [$block findInst $name]
    lassign [::driver_location [[$inst findITerm CLK] getNet]] lx ly
    lassign [::iterm_location [$inst findITerm CLK]] x y
    utl::info FLW 983 [format "%s: %.0f um from its clock leaf" $name [expr {(abs($x - $lx) + abs($y - $ly)) / double($dbu)}]]
}

# every net on a new cell, and every net that lost a pin, is routed again
set touched [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net $old_nets {
    if {[$block findNet [$net getName]] ne "NULL"} {
        dict set touched [$net getName] 1
    }
}
foreach entry $endpoints {
    lassign $entry inst pin
    if {$inst ne "port"} {
        dict set touched [[[$inst findITerm $pin] getNet] getName] 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# what the ECO changed, for the record and the frozen table
set out [open $report_dir/changes.txt w]
puts $out "added [llength $new_cells]"
foreach inst $new_cells {
    puts $out "  added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $out "removed [llength $removed]"
foreach name $removed {
    puts $out "  removed $name [lindex [dict get $before $name] 0]"
}
foreach name $clock_buffers {
    puts $out "  clock buffer $name"
}
puts $out "rerouted [dict size $touched]"
puts $out "chains before $lengths_before after $lengths_after"
foreach line $inserted {
    puts $out "  scan $line"
}
close $out

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set new_pins {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend new_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
report_checks -path_delay max -through $new_pins -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -through $new_pins -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
