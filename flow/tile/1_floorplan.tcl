# ============================================================================
# 1_floorplan.tcl
# Tile outline, partitions, rows, tracks and taps
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

read_libraries
read_partition_views
read_verilog $::env(LAYOUT_NETLIST)
link_design $DESIGN

set db [ord::get_db]
set block [ord::get_db_block]
set build $::env(LAYOUT_BUILD)

# ============================================================================
# Inventory
# ============================================================================

set master [$db findMaster $PARTITION_MASTER]
set names {}
foreach inst [partition_insts] {
    lappend names [json_text [$inst getName]]
}

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [cell_area $inst]}]
    incr cells
}

foreach library [$db getLibs] {
    if {[set site [$library findSite $SITE]] ne "NULL"} {
        break
    }
}

set inventory [open $build/1_inventory.json w]
puts $inventory "\{"
puts $inventory [format {  "partition": {"master": "%s", "width": %.4f, "height": %.4f},} \
    $PARTITION_MASTER [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
puts $inventory "  \"instances\": \[[join $names {, }]\],"
puts $inventory [format {  "cell_area": %.4f, "cells": %d,} $cell_area $cells]
puts $inventory [format {  "site_width": %.4f, "row_height": %.4f} \
    [to_microns [$site getWidth]] [to_microns [$site getHeight]]]
puts $inventory "\}"
close $inventory

# ============================================================================
# Outline and partitions
# ============================================================================

exec python3 flow/tile/floorplan.py flow/tile/settings.tcl \
    $build/1_inventory.json $build/1_floorplan_plan.tcl $build/1_floorplan_plan.json
# The plan makes the tracks before the partitions go in, since place_macro
# puts each one on the grid of its pin layers.
source $build/1_floorplan_plan.tcl

# Every partition fixed where the plan put it, facing the spine
foreach place $PARTITION_PLACES {
    lassign $place name row side
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $PARTITION_MASTER} {
        error "no partition instance $name"
    }
    set wanted [expr {$side eq "west" ? $WEST_ORIENTATION : $EAST_ORIENTATION}]
    if {[$inst getOrient] ne $wanted || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "$name is [$inst getOrient] [$inst getPlacementStatus], not $wanted and fixed"
    }
}

# ============================================================================
# Rows, channels and taps
# ============================================================================

# The channels between the stacked partitions carry the APB and test wires
# to the spine and hold no logic, so their rows are cut beside the
# partitions. The spine keeps its rows at the channels' height.
cut_rows -halo_width_x $PARTITION_HALO_X -halo_width_y $CHANNEL_LIMIT

tapcell \
    -distance $TAP_DISTANCE \
    -tapcell_master $TAP_MASTER \
    -endcap_master $TAP_MASTER \
    -halo_width_x $PARTITION_HALO_X \
    -halo_width_y $PARTITION_HALO_Y

# ============================================================================
# Report
# ============================================================================

proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# Channels between the stacked partitions of each side
set channels {}
foreach side {west east} {
    foreach place $PARTITION_PLACES {
        lassign $place name row place_side
        if {$place_side eq $side} {
            set $row [box_of $name]
        }
    }
    set gap [expr {[lindex $north 1] - [lindex $south 3]}]
    if {$gap > $CHANNEL_LIMIT} {
        error "the $side channel of $gap um is over the limit"
    }
    lappend channels [list $side [lindex $south 3] [lindex $north 1]]
}

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
}
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $TAP_MASTER} {
        set tap_area [expr {$tap_area + [cell_area $inst]}]
        incr taps
    }
}
set die [$block getDieArea]
set width [to_microns [$die dx]]
set height [to_microns [$die dy]]

set report [open $build/1_floorplan.rpt w]
puts $report [format "%-28s %.3f x %.3f um (%.0f um2)" "die" $width $height [expr {$width * $height}]]
puts $report [format "%-28s %.3f" "height over width" [expr {$height / $width}]]
foreach place $PARTITION_PLACES {
    set name [lindex $place 0]
    set inst [$block findInst $name]
    lassign [box_of $name] lx ly ux uy
    puts $report [format "%-28s %s %s at %.3f %.3f" "partition $name" [lindex $place 1]-[lindex $place 2] [$inst getOrient] $lx $ly]
}
set west_edge 0.0
set east_edge $width
foreach place $PARTITION_PLACES {
    lassign [box_of [lindex $place 0]] lx ly ux uy
    if {[lindex $place 2] eq "west"} {
        set west_edge [expr {max($west_edge, $ux)}]
    } else {
        set east_edge [expr {min($east_edge, $lx)}]
    }
}
puts $report [format "%-28s %.3f um (x %.3f to %.3f)" "spine" [expr {$east_edge - $west_edge}] $west_edge $east_edge]
foreach channel $channels {
    lassign $channel side ly uy
    puts $report [format "%-28s %.3f um (y %.3f to %.3f)" "$side channel" [expr {$uy - $ly}] $ly $uy]
}
puts $report [format "%-28s %.1f um2" "rows" $row_area]
puts $report [format "%-28s %.1f um2 (%d cells)" "synthesized cells" $cell_area $cells]
puts $report [format "%-28s %.1f um2 (%d taps)" "taps" $tap_area $taps]
puts $report [format "%-28s %.1f %%" "utilization of the rows" [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
close $report
puts [exec cat $build/1_floorplan.rpt]

save_stage 1_floorplan
