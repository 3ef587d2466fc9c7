# ============================================================================
# 11_eco.tcl
# Last timing and limit repairs on the routed tile
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

# Setup is timed at SS and hold at FF, with the partition's view of each
# corner
read_libraries $TIMING_CORNERS
read_lef $::env(LAYOUT_PART_LEF)
foreach {corner view} $::env(LAYOUT_PART_CORNER_LIBS) {
    read_liberty -corner $corner $view
}
read_db $::env(LAYOUT_BUILD)/11_clock.odb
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

read_extraction $build/11_eco.spef
apply_port_windows
set before [summary]

# What fails
# Hold is held to the same margin as in the earlier stages.
set misses [dict create \
    setup [expr {[worst_slack -max -corner ss] < 0}] \
    hold [expr {[worst_slack -min -corner ff] < $HOLD_MARGIN}] \
    limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                  + [sta::max_fanout_violation_count] > 0}]]
puts "eco: misses before the round: $misses"

# ============================================================================
# Repair round
# ============================================================================

set changed_nets 0
set touched_nets 0
if {[tcl::mathop::+ {*}[dict values $misses]]} {

    # Cells and their pins before the round
    set pins_before [net_pins $block]
    set cells_before {}
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # Repairs
    global_route -start_incremental
    if {[dict get $misses limits]} {
        repair_design
    }
    if {[dict get $misses setup]} {
        repair_timing -setup
        swap_port_windows
    }
    restore_scan_links
    if {[dict get $misses hold]} {
        swap_port_windows
        pad_port_windows {}
        repair_hold $HOLD_MARGIN
    }

    # Only new, resized and moved cells move in legalization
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

    # Wires of every net whose pins changed, moved or were resized go, and
    # the incremental session routes those nets again. The repairs already
    # take the wires off most nets that they split.
    dict for {name connections} [net_pins $block] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $connections} {
            continue
        }
        incr changed_nets
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched_nets
        }
    }
    puts "eco: $changed_nets nets changed, wires of $touched_nets more destroyed"
    global_route -end_incremental

    set violations_file $build/11_eco_drc.rpt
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

    # Window trim
    # Routed, a pin's hold cells can give more than its minimum needs, and
    # the surplus costs about twice as much at SS. A pin over its maximum
    # gives back the hold cells that its surplus at FF allows, and the
    # changed nets are routed again.
    read_extraction $build/11_eco.spef
    apply_port_windows
    set pins_before [net_pins $block]
    global_route -start_incremental
    set trimmed [trim_port_windows]
    if {$trimmed} {
        dict for {name connections} [net_pins $block] {
            if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $connections} {
                continue
            }
            incr changed_nets
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    if {$trimmed} {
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
        puts "eco: $violations router violations left after the window trim"
    }
} else {
    puts "eco: nothing fails, the routed database stays as it is"
}

# The database is written before extraction, which drops the router's
# patches.
save_stage 11_eco

# ============================================================================
# Report
# ============================================================================

set after $before
if {$changed_nets} {
    read_extraction $build/11_eco.spef
    set after [summary]
}

set report $build/11_eco.rpt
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
puts $handle [format "%-30s %12d" "nets changed" $changed_nets]
if {$changed_nets} {
    puts $handle [format "%-30s %12d" "router violations" $violations]
}
puts $handle ""
report_port_windows $handle
close $handle

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $report
puts [exec head -10 $report]

# ============================================================================
# Capture-mode hold
# ============================================================================

# The clock trim moves leaf arrivals after the tree stage has padded the
# reset inputs for capture mode, so these pins are measured again on the
# routed tile's extraction. Last, since it leaves the session's constraints
# in capture mode.
read_extraction $build/11_eco.spef
set violations_file $build/11_eco_drc.rpt
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
set pins_before [net_pins $block]
global_route -start_incremental
set capture_pads [pad_capture_pins {}]
if {[llength $capture_pads]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    dict for {name connections} [net_pins $block] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $connections} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
set capture_violations 0
if {[llength $capture_pads]} {
    file delete $violations_file
    detailed_route \
        -output_drc $violations_file \
        -bottom_routing_layer $ROUTING_LAYER_MIN \
        -top_routing_layer $ROUTING_LAYER_MAX \
        {*}[route_limit_options $DROUTE_TIME_LIMIT] \
        -verbose 1
    if {[file exists $violations_file]} {
        set handle [open $violations_file]
        set capture_violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    save_stage 11_eco
}

set handle [open $report a]
puts $handle ""
puts $handle [format "%-34s %8d" "capture-mode hold cells" [llength $capture_pads]]
foreach pad $capture_pads {
    puts $handle [format "%-34s %s" "" "[$pad getName] [[$pad getMaster] getName]"]
}
if {[llength $capture_pads]} {
    puts $handle [format "%-34s %8d" "router violations after them" $capture_violations]
}
close $handle
