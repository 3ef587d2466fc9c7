# ============================================================================
# clock_report.tcl
# Clock skew and insertion delay at SS
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl

set stage $::env(CLOCK_STAGE)
open_stage $stage
set ::clock_tree_built 1
read_timing_setup

set block [ord::get_db_block]

# Parasitics
# A routed stage is extracted. A placed one is estimated, with clock wire
# priced on M5 as the tree was built.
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
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ============================================================================
# Arrivals at the register clock pins
# ============================================================================

# Targets of the specification, section on the clock tree
set SKEW_TARGET      30.0
set INSERTION_TARGET 220.0

# Late rising arrival at each register clock pin, {registers macros}.
# Macros are kept apart, since their pins hang on the tree by hand.
proc arrivals {} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks *]] {
        set arrival [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    return [list $registers $macros]
}

proc mean {arrivals} {
    return [expr {[tcl::mathop::+ {*}[lmap arrival $arrivals {lindex $arrival 1}]] / [llength $arrivals]}]
}

# The targets are tree figures, so they are read without the SDC's 5% OCV
# derates. The latest derated arrival is listed beside them.
lassign [arrivals] derated_registers
set derated_latest [lindex [lsort -real -index 1 $derated_registers] end 1]
unset_timing_derate
lassign [arrivals] registers macros

set by_arrival [lsort -real -index 1 $registers]
lassign [lindex $by_arrival 0] earliest_pin earliest
lassign [lindex $by_arrival end] latest_pin latest
set mean [mean $registers]
set skew [expr {$latest - $earliest}]

# Port registers
# Sign-off holds the registers on port paths near the mean arrival. The scan
# enable reaches every register and is left out.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] $SCAN_ENABLE_PORT]
set port_cells [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_offset 0.0
set port_pin ""
foreach cell $port_cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        set offset [expr {abs([get_property $pin arrival_max_rise] - $mean)}]
        if {$offset > $port_offset} {
            set port_offset $offset
            set port_pin [get_full_name $pin]
        }
    }
}

# ============================================================================
# Report
# ============================================================================

proc verdict {value target} {
    return [expr {$value <= $target ? "met" : "missed"}]
}

set report $::env(LAYOUT_BUILD)/clock_$stage.rpt
set handle [open $report w]
puts $handle "Clock tree of $stage at SS, rising arrivals without derates (ps)"
puts $handle ""
puts $handle [format "%-28s %8d" "register clock pins" [llength $registers]]
puts $handle [format "%-28s %8.1f   target %5.1f  %s" "insertion (latest)" $latest $INSERTION_TARGET \
    [verdict $latest $INSERTION_TARGET]]
puts $handle [format "%-28s %8.1f" "latest with 5% late derate" $derated_latest]
puts $handle [format "%-28s %8.1f" "mean arrival" $mean]
puts $handle [format "%-28s %8.1f" "earliest arrival" $earliest]
puts $handle [format "%-28s %8.1f   target %5.1f  %s" "skew (latest - earliest)" $skew $SKEW_TARGET \
    [verdict $skew $SKEW_TARGET]]
puts $handle [format "%-28s %8.1f   %s" "port register off the mean" $port_offset $port_pin]
puts $handle [format "%-28s %s" "latest register" $latest_pin]
puts $handle [format "%-28s %s" "earliest register" $earliest_pin]
puts $handle ""
foreach macro [lsort -index 0 $macros] {
    lassign $macro name arrival
    puts $handle [format "%-28s %8.1f   %+6.1f from the mean  %s" "macro clock pin" $arrival \
        [expr {$arrival - $mean}] $name]
}
puts $handle ""

# Spread of the arrivals in 10 ps bins
set bins {}
foreach register $registers {
    dict incr bins [expr {int(floor([lindex $register 1] / 10.0)) * 10}]
}
puts $handle "arrival (ps)   registers"
foreach bin [lsort -integer [dict keys $bins]] {
    puts $handle [format "%4d - %4d   %6d" $bin [expr {$bin + 10}] [dict get $bins $bin]]
}
puts $handle ""
close $handle

# The timer's own views: skew between related registers with reconvergence
# credit, and the latency extremes
report_clock_skew >> $report
report_clock_latency >> $report
puts [exec cat $report]
