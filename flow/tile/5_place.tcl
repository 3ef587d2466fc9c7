# ============================================================================
# 5_place.tcl
# Timing-driven global placement of the spine
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

open_tile_stage 4_spine
read_timing_setup

# The guided places are the start; the timing drive refines them
global_placement -timing_driven -incremental -density $PLACE_DENSITY

# ============================================================================
# Report
# ============================================================================

estimate_parasitics -placement
set report $::env(LAYOUT_BUILD)/5_place.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $report
puts [exec head -20 $report]

save_stage 5_place
