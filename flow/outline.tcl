source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set start_area [expr {$cell_area + $macro_area}]

set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# outline derived as at RTL freeze, height in whole rows and width in whole sites
set utilization $::env(SLS_UTILIZATION)
set aspect $::env(SLS_ASPECT)
set derived_area [expr {$start_area / $utilization}]
set derived_height [expr {ceil(sqrt($derived_area * $aspect) / $aspect / $row_height) * $row_height}]
set derived_width [expr {ceil($derived_area / $derived_height / $site_width) * $site_width}]

lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
lassign $::env(DIE_AREA) die_left die_bottom die_right die_top

# The die is locked, so a later netlist keeps the outline as long as it
# starts within half a point of the utilization. The core that it would derive
# on its own is reported beside it.
set failures {}
set start [expr {$start_area / ($width * $height)}]
if {abs($start - $utilization) > 0.005} {
    lappend failures [format "starting utilization %.2f%% against %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
}
if {abs($width / $height - $aspect) > 0.01} {
    lappend failures [format "core aspect %.3f against %.1f" [expr {$width / $height}] $aspect]
}
if {$die_left > $core_left || $die_bottom > $core_bottom || $die_right < $core_right || $die_top < $core_top} {
    lappend failures "the die does not hold the core"
}

# the placed-design check reads the starting area from here
set out [open $::env(WORK_HOME)/start_area.mk w]
puts $out [format "export SLS_START_AREA = %.0f" $start_area]
close $out

utl::info FLW 910 [format "outline: %d cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, starting utilization %.2f%%" \
    $cells $cell_area $macro_area $width $height [expr {100 * $start}]]
utl::info FLW 912 [format "outline: the netlist alone would give a core of %.2f x %.2f um" $derived_width $derived_height]
if {[llength $failures]} {
    utl::error FLW 911 "outline moved: [join $failures {; }]"
}
