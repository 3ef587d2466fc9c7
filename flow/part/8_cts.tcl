# ============================================================================
# 8_cts.tcl
# Clock tree, SRAM clock pins and timing repair
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl

# Setup is repaired at SS and hold at FF, so each cell library is read for
# both corners.
open_stage 7_detail $TIMING_CORNERS
read_timing_setup

set block [ord::get_db_block]

# Clock wires
# The platform prices clock wire at 51 ohm/um, but the tree is routed on M4
# to M6, and M5 has 19.
set CLOCK_WIRE_LAYER M5
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder gives macros a tree of their own, which can clock an
# SRAM far ahead of its registers. The SRAMs' clock pins leave the clock
# net now and join the register tree once it is built. Each is kept as its
# timing pin too, for the buffer and the uncertainty that it gets later.
set sram_clocks {}
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clocks $iterm
        lappend sram_clock_pins $pin
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock net"

# ============================================================================
# Clock tree
# ============================================================================

# Tree cells
# SLVT buffers. With LVT ones the routed insertion of the 1.1 outline came
# to 219 to 224 ps from build to build against the 220 ps target, and SLVT
# takes it to about 190 ps for the leakage of some 370 cells. BUFx4 leaves
# took 60 ps at SS to drive their 32 registers and left 16 ps of skew,
# against 7 ps without them.
set CTS_BUFFERS     {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_SL

clock_tree_synthesis \
    -buf_list $CTS_BUFFERS \
    -root_buf $CTS_ROOT_BUFFER \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    {*}[tree_bound_options $CTS_MAX_SKEW $CTS_MAX_SLEW]

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================

# Each SRAM gets a buffer of its own on the tree, hung on the net that feeds
# the leaf buffer nearest its clock pin. Its 25 fF pin, hung straight on a
# tree net, slowed that whole branch by 60 ps. Leaves behind a clock gate are
# passed over, since the SRAM clock must never stop.

# SRAM clock at the leaf
# The lift counts tree levels above that net. At 0 the SRAMs are clocked
# within about 2 ps of the mean register and keep their hold buffers, because
# an earlier clock breaks the 30 ps skew target over all clock pins.
set SRAM_CLOCK_BUFFER BUFx12f_ASAP7_75t_SL
set SRAM_CLOCK_LIFT   0

proc leaf_buffers {} {
    set buffers {}
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [ungated $inst]} {
            dict set buffers [$inst getName] $inst
        }
    }
    return [dict values $buffers]
}

# Buffers all the way up to the clock port
proc ungated {buffer} {
    while {1} {
        set net [[$buffer findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set buffer [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            return 0
        }
    }
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [leaf_buffers]
foreach iterm $sram_clocks pin $sram_clock_pins {
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set nearest ""
    set best Inf
    foreach leaf $leaves {
        lassign [centre [$leaf getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set feed [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $SRAM_CLOCK_LIFT && ![llength [$feed getBTerms]]} {incr level} {
        set feed [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    }
    $iterm connect $feed
    set sram [[$iterm getInst] getName]
    insert_buffer -buffer_cell $SRAM_CLOCK_BUFFER -load_pins [list $pin] \
        -buffer_name sram_clock -net_name sram_clock
    puts [format "cts: %s under %s, beside leaf %s %.1f um away" $sram [$feed getName] \
        [$nearest getName] [to_microns $best]]
}

# ============================================================================
# Timing repair with the port budgets of the tree
# ============================================================================

# The SDC measures port budgets from the mean clock arrival, which exists
# only now, so it is read again.
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement

# SRAM hold margin
# The SRAM inputs get more than the general margin, because their pins hang
# on the tree by hand and their view is typical only. A pin's uncertainty
# replaces the clock's, so the SRAM clock pins get the SDC's hold
# uncertainty, measured at one of their inputs, plus the margin.
set SRAM_HOLD_MARGIN 20

set clock_pin [lindex $sram_clock_pins 0]
foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
    if {![get_property [get_property $pin liberty_port] is_register_clock]} {
        set probe $pin
        break
    }
}
set with_sdc [get_property $probe slack_min]
set_clock_uncertainty -hold 0 $clock_pin
set sdc_hold_uncertainty [expr {[get_property $probe slack_min] - $with_sdc}]
if {!($sdc_hold_uncertainty >= 0 && $sdc_hold_uncertainty < 1000)} {
    error "no hold uncertainty could be read at [get_full_name $probe]"
}
foreach pin $sram_clock_pins {
    set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $SRAM_HOLD_MARGIN}] $pin
}
puts [format "cts: SDC hold uncertainty %.1f ps, SRAM pins repaired to %.1f ps" \
    $sdc_hold_uncertainty [expr {$sdc_hold_uncertainty + $SRAM_HOLD_MARGIN}]]

repair_timing -setup
repair_hold $HOLD_MARGIN

detailed_placement
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

# Threshold mix and utilization
# Repair may use SLVT, within the specification's share of the cells.
# Utilization counts standard cells with taps over the rows.
set SLVT_SHARE_LIMIT 0.32
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master getName] eq $TAP_MASTER} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
}

estimate_parasitics -placement
set report $::env(LAYOUT_BUILD)/8_cts.rpt
set handle [open $report w]
puts $handle [format "%-34s %8.1f ps" "setup WNS at SS" [worst_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "setup TNS at SS" [total_negative_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "hold WNS at FF" [worst_slack -min -corner ff]]
puts $handle [format "%-34s %8.1f ps" "hold TNS at FF" [total_negative_slack -min -corner ff]]
puts $handle [format "%-34s %8.1f ps" "hold WNS at SS" [worst_slack -min -corner ss]]
puts $handle [format "%-34s %8d" "cells without taps" $cells]
puts $handle [format "%-34s %8.1f %%" "utilization" [expr {100.0 * $cell_area / $row_area}]]
puts $handle [format "%-34s %8.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $handle

report_clock_latency -scenes ss >> $report
report_clock_skew -scenes ss >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $report
puts [exec head -8 $report]

if {$slvt > $SLVT_SHARE_LIMIT * $cells} {
    error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]] % of the cells"
}

save_stage 8_cts
