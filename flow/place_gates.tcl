# The placer leaves a clock gate near the logic of its enable, and the
# capture registers of the SRAM reads move away from it afterwards, so gates
# stood up to 720 um from their registers. Each gate is moved to the centroid
# of its registers' clock pins, so that the gated branch starts beside them
# and the free clock, which switches in every cycle, travels to the gate
# instead. Detailed placement legalizes it with the rest.

set block [ord::get_db_block]

set gates 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
        continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 970 "clock gate [$gate getName] drives no register"
    }
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    $gate setLocation [expr {$x / $count - $width / 2}] [expr {$y / $count - $height / 2}]
    incr gates
}
utl::info FLW 971 "moved $gates clock gates to their registers' centroids"
