# ============================================================================
# 1_floorplan.tcl
# Partition outline, macro block, rows, tracks and taps
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl

read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $DESIGN

set db [ord::get_db]
set block [ord::get_db_block]
set build $::env(LAYOUT_BUILD)

# ============================================================================
# Inventory of the synthesized netlist
# ============================================================================

# Scan twins
# Each plain flop grows to its scan twin in stage 4, so the outline is
# sized for the twin's area.
array set twin_of $SCAN_TWINS
set cell_area 0.0
set scan_growth 0.0
set plain_flops 0
set other_sequential {}
set macro_records {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]

    if {[$master isBlock]} {
        set pin_x {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            set box [$mterm getBBox]
            lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set pin_x [lsort -integer $pin_x]
        set middle [lindex $pin_x [expr {[llength $pin_x] / 2}]]
        set pin_side [expr {$middle < [$master getWidth] / 2 ? "west" : "east"}]
        lappend macro_records [format {{"name": %s, "master": "%s", "width": %.4f, "height": %.4f, "pin_side": "%s"}} \
            [json_text [$inst getName]] [$master getName] \
            [to_microns [$master getWidth]] [to_microns [$master getHeight]] $pin_side]
        continue
    }

    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^([^_]+)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
        continue
    }
    if {[info exists twin_of($base)]} {
        set twin [$db findMaster $twin_of($base)$suffix]
        set twin_area [expr {[to_microns [$twin getWidth]] * [to_microns [$twin getHeight]]}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
        incr plain_flops
    } elseif {[$master isSequential]} {
        lappend other_sequential [$master getName]
    }
}

# Sequential cells without a twin
# Clock gates are expected; any other register would stay off the chains.
set unmatched [lsearch -all -inline -not -glob $other_sequential ICG*]
if {[llength $unmatched]} {
    error "registers without a scan twin: [lsort -unique $unmatched]"
}

foreach library [$db getLibs] {
    if {[set site [$library findSite $SITE]] ne "NULL"} {
        break
    }
}
set tap [$db findMaster $TAP_MASTER]
set inventory [open $build/1_inventory.json w]
puts $inventory "\{"
puts $inventory [format {  "cell_area": %.4f, "scan_growth": %.4f, "plain_flops": %d,} $cell_area $scan_growth $plain_flops]
puts $inventory [format {  "site_width": %.4f, "row_height": %.4f,} \
    [to_microns [$site getWidth]] [to_microns [$site getHeight]]]
puts $inventory [format {  "tap_width": %.4f,} [to_microns [$tap getWidth]]]
puts $inventory "  \"macros\": \[[join $macro_records {, }]\]"
puts $inventory "\}"
close $inventory

# ============================================================================
# Outline and macro block
# ============================================================================

exec python3 flow/part/floorplan.py flow/part/settings.tcl \
    $build/1_inventory.json $build/1_floorplan_plan.tcl $build/1_floorplan_plan.json
source $build/1_floorplan_plan.tcl

source $PLATFORM_DIR/openRoad/make_tracks.tcl

# ============================================================================
# Rows around the macros and taps
# ============================================================================

# Rows stop a halo short of every macro; tapcell cuts them and puts a tap
# at each end of every row piece, the short pieces in the channel included.
tapcell \
    -distance $TAP_DISTANCE \
    -tapcell_master $TAP_MASTER \
    -endcap_master $TAP_MASTER \
    -halo_width_x $MACRO_HALO_X \
    -halo_width_y $MACRO_HALO_Y

# ============================================================================
# Report
# ============================================================================

# Utilization as sized
# Standard cells with taps and the scan growth, over the rows that are
# left once the macros and halos are cut out.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
}
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $TAP_MASTER} {
        set tap_area [expr {$tap_area + [to_microns [[$inst getMaster] getWidth]] * [to_microns [[$inst getMaster] getHeight]]}]
        incr taps
    }
}
set scan_area [expr {$cell_area + $scan_growth + $tap_area}]
set die [$block getDieArea]

set report [open $build/1_floorplan.rpt w]
puts $report [format "%-34s %10.3f x %.3f um" "die" [to_microns [$die dx]] [to_microns [$die dy]]]
puts $report [format "%-34s %10.1f um2" "rows (core less macros and halos)" $row_area]
puts $report [format "%-34s %10.1f um2" "synthesized standard cells" $cell_area]
puts $report [format "%-34s %10.1f um2 (%d flops)" "scan growth" $scan_growth $plain_flops]
puts $report [format "%-34s %10.1f um2 (%d taps)" "taps" $tap_area $taps]
puts $report [format "%-34s %10.1f %%" "utilization of the scan netlist" [expr {100.0 * $scan_area / $row_area}]]
puts $report [format "%-34s %10.1f %%" "utilization with growth reserve" [expr {100.0 * $scan_area * (1.0 + $GROWTH_RESERVE) / $row_area}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%-34s %s %s at %.3f %.3f" "macro" [$inst getName] [$inst getOrient] \
            [to_microns [$box xMin]] [to_microns [$box yMin]]]
    }
}
close $report
puts [exec cat $build/1_floorplan.rpt]

save_stage 1_floorplan
