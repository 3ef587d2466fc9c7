# ============================================================================
# clock_report.tcl
# Tile clock skew and insertion delay at SS
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

set stage $::env(CLOCK_STAGE)
open_tile_stage $stage
set ::clock_tree_built 1
read_timing_setup

set block [ord::get_db_block]

# Parasitics
# A routed stage is extracted. A placed one is estimated, with clock wire
# priced as the tree was built.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $::env(LAYOUT_BUILD)/clock_$stage.spef
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
    estimate_parasitics -placement
}

# ============================================================================
# Insertion delay inside the partitions
# ============================================================================

set insertion [view_tables $::env(LAYOUT_PART_LIB)]

# ============================================================================
# Arrivals at the register clock pins
# ============================================================================

# Targets of the specification, section on the clock tree
set SKEW_TARGET 30.0

# Late rising arrival at each register clock pin of a clock, {registers
# partitions}. Each partition counts with the arrival at its pin and its
# insertion delay, latest and earliest.
proc arrivals {clock} {
    global insertion
    set registers {}
    set partitions {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]] {
        set arrival [get_property $pin arrival_max_rise]
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            set slew [get_property $pin slew_max_rise]
            lappend partitions [list [get_full_name $pin] $arrival \
                [expr {$arrival + [interpolate [dict get $insertion max] $slew]}] \
                [expr {$arrival + [interpolate [dict get $insertion min] $slew]}]]
        } else {
            lappend registers [list [get_full_name $pin] $arrival]
        }
    }
    return [list $registers $partitions]
}

# Group of a register, by its clock pin's full name: the reset stages and
# the merger's streams by name, the rest by the nearest branch cell that
# the tile's flow named above the clock pin (clock_*), or the spine's tree
proc register_group {pin_name} {
    if {[string match {u_copy*.reset_stage_q*} $pin_name]} {
        return "reset stages"
    }
    if {[regexp {^u_merger\.g_stream\[(\d+)\]} $pin_name -> stream]} {
        return "merger stream $stream"
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return "spine tree"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "spine tree"
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[regexp {^clock_(branch|registers)_(u_part\d|north|south)} $name -> kind of]} {
            return "$kind $of"
        }
        if {[regexp {^clock_(ingress|late)} $name -> kind]} {
            return "$kind gates"
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm $::CLOCK_GATE_INPUT_PIN]
        }
        if {$iterm eq "NULL"} {
            return "spine tree"
        }
    }
}

proc mean {arrivals} {
    return [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 1}]] / [llength $arrivals]}]
}

proc verdict {value target} {
    return [expr {$value <= $target ? "met" : "missed"}]
}

# The targets are tree figures, so they are read without the SDC's 5% OCV
# derates. The latest derated arrival is listed beside them.
set derated_latest {}
foreach clock [list $SCAN_CORE_CLOCK $SCAN_APB_CLOCK] {
    lassign [arrivals $clock] registers
    dict set derated_latest $clock [lindex [lsort -real -index 1 $registers] end 1]
}
unset_timing_derate

# Port registers
# Sign-off holds the registers on port paths near the mean arrival. The scan
# enable reaches every register and is left out.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] $SCAN_ENABLE_PORT]
set port_cells [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]

set report $::env(LAYOUT_BUILD)/clock_$stage.rpt
set handle [open $report w]
puts $handle "Clock trees of $stage at SS, rising arrivals without derates (ps)"

foreach clock [list $SCAN_CORE_CLOCK $SCAN_APB_CLOCK] {
    lassign [arrivals $clock] registers partitions
    # Registers clocked apart on purpose stay out of the skew
    set counted {}
    foreach register $registers {
        set apart 0
        foreach pattern $CLOCK_APART_REGISTERS {
            if {[string match $pattern [lindex [split [lindex $register 0] /] 0]]} {
                set apart 1
            }
        }
        if {!$apart} {
            lappend counted $register
        }
    }
    set by_arrival [lsort -real -index 1 $counted]
    lassign [lindex $by_arrival 0] earliest_pin earliest
    lassign [lindex $by_arrival end] latest_pin latest
    set mean [mean $registers]

    # Skew of the top's tree
    # A partition pin counts as a sink with the insertion delay that the
    # tree was balanced against, the latest of the view. The spread of the
    # partition's own registers below it belongs to the partition's budget.
    set tree_latest $latest
    set tree_earliest $earliest
    foreach partition $partitions {
        lassign $partition name pin_arrival late early
        set tree_latest [expr {max($tree_latest, $late)}]
        set tree_earliest [expr {min($tree_earliest, $late)}]
    }
    set skew [expr {$latest - $earliest}]
    set tree_skew [expr {$tree_latest - $tree_earliest}]

    set of_clock {}
    foreach register $registers {
        dict set of_clock [lindex $register 0] 1
    }
    set port_offset 0.0
    set port_pin ""
    foreach cell $port_cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
            if {![dict exists $of_clock [get_full_name $pin]]} {
                continue
            }
            set offset [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
            if {$offset > $port_offset} {
                set port_offset $offset
                set port_pin [get_full_name $pin]
            }
        }
    }

    puts $handle ""
    puts $handle "Clock $clock"
    puts $handle [format "%-34s %8d" "register clock pins" [llength $registers]]
    puts $handle [format "%-34s %8d" "of them clocked apart" [expr {[llength $registers] - [llength $counted]}]]
    puts $handle [format "%-34s %8.1f" "latest register" $latest]
    puts $handle [format "%-34s %8.1f" "latest with 5% late derate" [dict get $derated_latest $clock]]
    puts $handle [format "%-34s %8.1f" "mean arrival" $mean]
    puts $handle [format "%-34s %8.1f" "earliest register" $earliest]
    puts $handle [format "%-34s %8.1f" "skew of the top's registers" $skew]
    if {[llength $partitions]} {
        puts $handle [format "%-34s %8.1f   target %5.1f  %s" "skew with the partition pins" \
            $tree_skew $SKEW_TARGET [verdict $tree_skew $SKEW_TARGET]]
    } else {
        puts $handle [format "%-34s %8.1f   target %5.1f  %s" "skew" $skew $SKEW_TARGET \
            [verdict $skew $SKEW_TARGET]]
    }
    puts $handle [format "%-34s %8.1f   %s" "port register off the mean" $port_offset $port_pin]
    puts $handle [format "%-34s %s" "latest register pin" $latest_pin]
    puts $handle [format "%-34s %s" "earliest register pin" $earliest_pin]
    foreach partition [lsort -index 0 $partitions] {
        lassign $partition name pin_arrival late early
        puts $handle [format "%-34s %8.1f   with insertion %.1f, %+.1f from the mean, earliest of the view %.1f" \
            "partition clock pin" $pin_arrival $late [expr {$late - $mean}] $early]
        puts $handle [format "%-34s %s" "" $name]
    }

    # Register groups
    # Each register counts in the group of the nearest named branch cell
    # above its clock pin, or in the spine's tree. The reset stages and the
    # merger's streams are listed apart, by name.
    set groups {}
    foreach register $registers {
        lassign $register name arrival
        dict lappend groups [register_group $name] $arrival
    }
    puts $handle ""
    puts $handle [format "%-34s %8s %9s %9s %9s" "register group" registers earliest mean latest]
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $handle [format "%-34s %8d %+9.1f %+9.1f %+9.1f" $group [llength $values] \
            [expr {$low - $mean}] [expr {$average - $mean}] [expr {$high - $mean}]]
    }

    # Spread of the arrivals in 10 ps bins
    set bins {}
    foreach register $registers {
        dict incr bins [expr {int(floor([lindex $register 1] / 10.0)) * 10}]
    }
    puts $handle ""
    puts $handle "arrival (ps)   registers"
    foreach bin [lsort -integer [dict keys $bins]] {
        puts $handle [format "%4d - %4d   %6d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
    }
}
puts $handle ""
close $handle

# The timer's own views, with the partitions' insertion delay
report_clock_skew -include_internal_latency >> $report
report_clock_latency -include_internal_latency >> $report
puts [exec cat $report]
