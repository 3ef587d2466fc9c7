# ============================================================================
# 2_pins.tcl
# Tile pins on the south, north and west edges
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

open_tile_stage 1_floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set build $::env(LAYOUT_BUILD)

# ============================================================================
# Spine, channel, tracks and ports for the pin script
# ============================================================================

# The spine runs between the partitions' pin edges, the west channel
# between the two west partitions.
set die [$block getDieArea]
set spine_low [to_microns [$die xMin]]
set spine_high [to_microns [$die xMax]]
set channel_low [to_microns [$die yMin]]
set channel_high [to_microns [$die yMax]]
foreach place $PARTITION_PLACES {
    lassign $place name row side
    set box [[$block findInst $name] getBBox]
    if {$side eq "west"} {
        set spine_low [expr {max($spine_low, [to_microns [$box xMax]])}]
        if {$row eq "south"} {
            set channel_low [to_microns [$box yMax]]
        } else {
            set channel_high [to_microns [$box yMin]]
        }
    } else {
        set spine_high [expr {min($spine_high, [to_microns [$box xMin]])}]
    }
}

set track_records {}
foreach name [concat $PIN_VERTICAL_LAYERS $PIN_HORIZONTAL_LAYERS] {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    set positions {}
    set coordinates [expr {$name in $PIN_VERTICAL_LAYERS ? [$grid getGridX] : [$grid getGridY]}]
    foreach value $coordinates {
        lappend positions [format %.4f [to_microns $value]]
    }
    lappend track_records [format {"%s": [%s]} $name [join $positions {, }]]
}

set port_records {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend port_records [format {{"name": %s, "direction": "%s"}} [json_text [$bterm getName]] [$bterm getIoType]]
}

set edge [open $build/2_edge.json w]
puts $edge "\{"
puts $edge [format {  "die": [%.4f, %.4f, %.4f, %.4f],} \
    [to_microns [$die xMin]] [to_microns [$die yMin]] [to_microns [$die xMax]] [to_microns [$die yMax]]]
puts $edge [format {  "spine": [%.4f, %.4f], "channel": [%.4f, %.4f],} $spine_low $spine_high $channel_low $channel_high]
puts $edge "  \"tracks\": \{[join $track_records {, }]\},"
puts $edge "  \"ports\": \[[join $port_records {, }]\]"
puts $edge "\}"
close $edge

# ============================================================================
# Pin plan and placement
# ============================================================================

exec python3 flow/tile/pins.py flow/tile/settings.tcl $build/2_edge.json \
    $build/pin_order.csv $build/2_pins_plan.tcl

# The pin order is frozen with the RTL, so the plan must repeat it
if {[catch {exec cmp flow/tile/pin_order.csv $build/pin_order.csv} message]} {
    error "the pin order differs from the frozen flow/tile/pin_order.csv: $message"
}
source $build/2_pins_plan.tcl

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

save_stage 2_pins
