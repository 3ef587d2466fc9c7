# ============================================================================
# 2_repair.tcl
# Timing repair and port padding of the routed ECO
# ============================================================================

source flow/eco/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

read_libraries $TIMING_CORNERS
read_lef $::env(LAYOUT_PART_LEF)
foreach {corner view} $::env(LAYOUT_PART_CORNER_LIBS) {
    read_liberty -corner $corner $view
}
read_db $::env(LAYOUT_BUILD)/10_droute.odb
set ::clock_tree_built 1
read_timing_setup

set block [ord::get_db_block]
set build $::env(LAYOUT_BUILD)

# Extracted parasitics
# The kit has one set of extraction rules, so one file serves both corners.
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

proc summary {} {
    return [list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
        [worst_slack -min -corner ff] [total_negative_slack -min -corner ff] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

# Pins of each signal net, with the master, place and orientation of
# their cells
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set connections {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend connections [list [$iterm getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $connections]
    }
    return $pins
}

read_extraction $build/2_repair.spef
set before [summary]

# ============================================================================
# Repair round
# ============================================================================

set pins_before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# Partition ports short of their minimum output delay at FF in flat timing
# of the routed ECO get a delay cell on the tile side, ahead of every load.
# They go in before the start cells are held, since the driver is one.
set padded 0
foreach {pin master} $ECO_PORT_PADDING {
    lassign [split $pin /] name port
    set iterm [[$block findInst $name] findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on $pin"
    }
    insert_buffer -buffer_cell $master -net [get_nets [[$iterm getNet] getName]] \
        -buffer_name eco_pad_$padded -net_name eco_pad_net_$padded
    incr padded
}

# Start cells are held as in the patch, so that the repairs change the new
# logic and add buffers, and no start cell is sized or moved
set handle [open $build/1_patch_start.txt]
set held {}
foreach name [split [string trim [read $handle]] \n] {
    if {[$block findInst $name] ne "NULL"} {
        lappend held $name
    }
}
close $handle
set_dont_touch [get_cells $held]

# The repairs' own legalization shifted a held buffer by one site, so the
# held cells are also locked in place while they run
set held_status {}
foreach name $held {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held_status $inst
        $inst setPlacementStatus LOCKED
    }
}
repair_timing -setup -few_cells -copy_registers off -skip_cell_moves
repair_hold $HOLD_MARGIN
foreach inst $held_status {
    $inst setPlacementStatus PLACED
}
unset_dont_touch [get_cells $held]

# Only new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed go, and the incremental session
# routes those nets again
set changed_nets 0
dict for {name connections} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $connections} {
        continue
    }
    incr changed_nets
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed_nets nets changed by the repair"
global_route -end_incremental

set violations_file $build/2_repair_drc.rpt
file delete $violations_file
detailed_route \
    -output_drc $violations_file \
    -bottom_routing_layer $ROUTING_LAYER_MIN \
    -top_routing_layer $ROUTING_LAYER_MAX \
    {*}[route_limit_options $DROUTE_TIME_LIMIT] \
    -verbose 1
set violations 0
if {[file exists $violations_file]} {
    set handle [open $violations_file]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco: $violations router violations left"

# The database is written before extraction, which drops the router's
# patches. The tile's final stage reads it under the name of its repair
# stage.
save_stage 2_repair
save_stage 11_eco

# ============================================================================
# Report
# ============================================================================

read_extraction $build/2_repair.spef
set after [summary]

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr added
    }
}

set report $build/2_repair.rpt
set handle [open $report w]
puts $handle [format "%-30s %12s %12s" "" "before" "after"]
set rows {
    "setup WNS at SS (ps)"   1
    "setup TNS at SS (ps)"   1
    "hold WNS at FF (ps)"    1
    "hold TNS at FF (ps)"    1
    "slew violations"        0
    "capacitance violations" 0
    "fanout violations"      0
}
foreach {label digits} $rows first $before last $after {
    puts $handle [format "%-30s %12.*f %12.*f" $label $digits $first $digits $last]
}
puts $handle [format "%-30s %12d" "ports padded" $padded]
puts $handle [format "%-30s %12d" "cells added" $added]
puts $handle [format "%-30s %12d" "nets changed" $changed_nets]
puts $handle [format "%-30s %12d" "router violations" $violations]
close $handle

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $report
puts [exec head -12 $report]
