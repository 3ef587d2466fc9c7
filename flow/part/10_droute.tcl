# ============================================================================
# 10_droute.tcl
# Detailed route, violations and timing on extracted wires
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl

# Setup is timed at SS and hold at FF
open_stage 9_groute $TIMING_CORNERS
set ::clock_tree_built 1
read_timing_setup

# ============================================================================
# Detailed route
# ============================================================================

# A route that does not converge is stopped at the time limit of the
# settings with its violations left. A converging one takes under a minute
# here. Violations are reported here and judged by the sign-off check of
# the routing, which allows none.
set violations_file $::env(LAYOUT_BUILD)/10_droute_drc.rpt
file delete $violations_file
detailed_route \
    -output_drc $violations_file \
    -bottom_routing_layer $ROUTING_LAYER_MIN \
    -top_routing_layer $ROUTING_LAYER_MAX \
    {*}[route_limit_options $DROUTE_TIME_LIMIT] \
    -verbose 1

set markers ""
if {[file exists $violations_file]} {
    set handle [open $violations_file]
    set markers [read $handle]
    close $handle
}
set violations [regexp -all -line {^\s*violation type:} $markers]
puts "droute: $violations violations left"

# The database is written before extraction, which drops the router's
# patches.
save_stage 10_droute

# ============================================================================
# Timing on extracted wires
# ============================================================================

# The kit has one set of extraction rules, so one file serves both corners
set spef $::env(LAYOUT_BUILD)/10_droute.spef
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

set report $::env(LAYOUT_BUILD)/10_droute.rpt
set handle [open $report w]
puts $handle [format "%-34s %8d" "router violations" $violations]
puts $handle [format "%-34s %8.1f ps" "setup WNS at SS" [worst_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "setup TNS at SS" [total_negative_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "hold WNS at FF" [worst_slack -min -corner ff]]
puts $handle [format "%-34s %8.1f ps" "hold TNS at FF" [total_negative_slack -min -corner ff]]
puts $handle ""
puts $handle $markers
close $handle

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $report
puts [exec head -5 $report]
