# ============================================================================
# 2_pins.tcl
# Partition pins in the frozen order on the spine edge
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl

open_stage 1_floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set build $::env(LAYOUT_BUILD)

# ============================================================================
# Ports, outline and tracks for the pin script
# ============================================================================

set port_records {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend port_records [format {{"name": %s, "direction": "%s"}} [json_text [$bterm getName]] [$bterm getIoType]]
}

set track_records {}
foreach name $PIN_LAYERS {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    set positions {}
    foreach y [$grid getGridY] {
        lappend positions [format %.4f [to_microns $y]]
    }
    lappend track_records [format {"%s": [%s]} $name [join $positions {, }]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set edge [open $build/2_edge.json w]
puts $edge "\{"
puts $edge [format {  "die": [%.4f, %.4f, %.4f, %.4f],} \
    [to_microns [$die xMin]] [to_microns [$die yMin]] [to_microns [$die xMax]] [to_microns [$die yMax]]]
puts $edge [format {  "core": [%.4f, %.4f, %.4f, %.4f],} \
    [to_microns [$core xMin]] [to_microns [$core yMin]] [to_microns [$core xMax]] [to_microns [$core yMax]]]
puts $edge "  \"tracks\": \{[join $track_records {, }]\},"
puts $edge "  \"ports\": \[[join $port_records {, }]\]"
puts $edge "\}"
close $edge

# ============================================================================
# Pin order and placement
# ============================================================================

exec python3 flow/part/pins.py flow/part/settings.tcl $build/2_edge.json \
    $build/pin_order.csv $build/2_pins_plan.tcl

# The pin order is frozen with the RTL, so the plan must repeat it
if {[catch {exec cmp flow/part/pin_order.csv $build/pin_order.csv} message]} {
    error "the pin order differs from the frozen flow/part/pin_order.csv: $message"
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
