# ============================================================================
# 7_detail.tcl
# Detailed placement and placed report
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl

open_stage 6_stitch
read_timing_setup

set block [ord::get_db_block]

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches meets a buffer of its own, so the tile sees one
# known pin behind each port. The scan outputs are driven only since the
# chains were stitched, so this comes after the stitching, and the buffers
# start at their pins until legalization.
set PORT_BUFFER BUFx2_ASAP7_75t_R

# Ports whose logic is not reached through buffers alone: the loads of an
# input, the driver of an output
proc unbuffered_ports {} {
    set ports {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set bterm [sta::sta_to_db_port $port]
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set input [$iterm isInputSignal]
            if {($input == ([$bterm getIoType] eq "INPUT"))
                    && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend ports $port
                break
            }
        }
    }
    return $ports
}

buffer_ports -buffer_cell $PORT_BUFFER

# The buffer command leaves some ports out, such as those under case
# analysis. Each of these gets a buffer after the driver of its net.
foreach port [unbuffered_ports] {
    insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets [[[sta::sta_to_db_port $port] getNet] getName]] \
        -buffer_name port_buffer -net_name port_net
    puts "detail: [get_full_name $port] buffered by hand"
}
if {[llength [unbuffered_ports]]} {
    error "ports without a buffer: [lmap port [unbuffered_ports] {get_full_name $port}]"
}

# ============================================================================
# Electrical repair and legalization
# ============================================================================

# The scan enable and the candidate bus reach thousands of pins, so they get
# their buffer trees before legalization.
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

# Utilization as the specification counts it: standard cells with taps
# over the rows, which leave out the macros and their halos
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    incr cells
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
}

estimate_parasitics -placement
set die [$block getDieArea]
set report $::env(LAYOUT_BUILD)/7_detail.rpt
set handle [open $report w]
puts $handle [format "%-30s %.3f x %.3f um" "outline" [to_microns [$die dx]] [to_microns [$die dy]]]
puts $handle [format "%-30s %d" "standard cells with taps" $cells]
puts $handle [format "%-30s %.1f um2" "standard cell area" $cell_area]
puts $handle [format "%-30s %.1f um2" "row area" $row_area]
puts $handle [format "%-30s %.1f %%" "utilization" [expr {100.0 * $cell_area / $row_area}]]
puts $handle [format "%-30s %.1f ps" "worst setup slack" [worst_slack -max]]
puts $handle [format "%-30s %.1f ps" "total negative setup slack" [total_negative_slack -max]]
close $handle

report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
puts [exec head -8 $report]

save_stage 7_detail
