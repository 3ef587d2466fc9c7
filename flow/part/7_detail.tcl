# ============================================================================
# 7_detail.tcl
# Detailed placement and placed report
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl

open_stage 6_stitch
read_timing_setup

set block [ord::get_db_block]

# Electrical repair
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
