# Decap cells go in before detailed routing, because among the fill cells
# after routing they break Metal1 spacing (M1.b). They stand only in the gaps
# near the clock tree and along the SRAM pin edges, where the current steps
# are, and each gap keeps room for the antenna diodes of the repair after
# routing.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(10 * $dbu)}]
set band [expr {round(20 * $dbu)}]
set halo_pin [expr {round($::env(SLS_HALO_PIN) * $dbu)}]
set diode_reserve 6
set decaps {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
    set master [[ord::get_db] findMaster $name]
    lappend decaps $master [expr {[$master getWidth]}]
}

# Rows are cut by the macros into segments, so occupancy is kept by the
# height of a row, not by row.
set rows [$block getRows]
set row_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
proc row_span {y_low y_high} {
    upvar row_bottom bottom row_height height
    list [expr {max(0, ($y_low - $bottom) / $height)}] [expr {($y_high - 1 - $bottom) / $height}]
}

# occupied intervals of each row: cells, macros and placement blockages
set taken [dict create]
set boxes {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend boxes [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
}
foreach box $boxes {
    lassign [row_span [$box yMin] [$box yMax]] first last
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
}

# places that want decap: the square that holds each clock cell, and bands along pin edges
set near [dict create]
foreach inst [$block getInsts] {
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
    }
    if {!$clock_cell} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $reach}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $reach}]
    dict set near $x,$y 1
}
set pin_bands {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        lappend pin_bands [list [$box xMin] [expr {[$box yMin] - $halo_pin - $band}] [$box xMax] [expr {[$box yMin] - $halo_pin}]]
    } else {
        lappend pin_bands [list [$box xMin] [expr {[$box yMax] + $halo_pin}] [$box xMax] [expr {[$box yMax] + $halo_pin + $band}]]
    }
}
proc wants_decap {x y} {
    upvar near near reach reach pin_bands pin_bands
    if {[dict exists $near [expr {$x / $reach}],[expr {$y / $reach}]]} {
        return 1
    }
    foreach area $pin_bands {
        lassign $area x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# Each wanted gap is filled from its west end up to half of what is left
# after the reserve, so that later repairs also find room.
set placed 0
set area 0.0
foreach row $rows {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set index [expr {($y - $row_bottom) / $row_height}]
    set intervals [lsort -integer -index 0 [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
    lappend intervals [list [$row_box xMax] [$row_box xMax]]
    set cursor [$row_box xMin]
    foreach interval $intervals {
        lassign $interval start end
        set x [expr {$cursor + (($site_width - ($cursor - [$row_box xMin]) % $site_width) % $site_width)}]
        set start [expr {min($start, [$row_box xMax])}]
        set limit [expr {$x + ($start - $diode_reserve * $site_width - $x) / 2}]
        foreach {master width} $decaps {
            while {$x + $width <= $limit && [wants_decap [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]} {
                set decap [odb::dbInst_create $block $master "decap_$placed"]
                $decap setOrient [$row getOrient]
                $decap setLocation $x $y
                $decap setPlacementStatus PLACED
                set x [expr {$x + $width}]
                set area [expr {$area + $width * double($row_height) / ($dbu * $dbu)}]
                incr placed
            }
        }
        set cursor [expr {max($cursor, $end)}]
    }
}

global_connect
check_placement -verbose
utl::info FLW 960 [format "placed %d decap cells, %.0f um2" $placed $area]
