# ============================================================================
# 9_groute.tcl
# Global route of the tile, congestion and timing on global routes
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
read_db $::env(LAYOUT_BUILD)/8_cts.odb
set ::clock_tree_built 1
read_timing_setup

# ============================================================================
# Global route
# ============================================================================

# Signals route on M2 to M7 and M8 and M9 carry power only, as the
# timing set-up gives the layers. The partitions block M1 to M6 over their
# whole outline, so every wire across them runs on M7.
set_global_routing_layer_adjustment M2 $GROUTE_M2_ADJUSTMENT
set_global_routing_layer_adjustment M3 $GROUTE_M3_ADJUSTMENT
set_global_routing_layer_adjustment M4-$ROUTING_LAYER_MAX $GROUTE_UPPER_ADJUSTMENT

# The router writes the congestion report only where there is overflow
set congestion $::env(LAYOUT_BUILD)/9_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose

# Antennas
# Only a technology with antenna rules needs a check and a repair. The
# kit's technology LEF has none.
set tech [[ord::get_db] getTech]
set antenna_layers 0
foreach layer [$tech getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
if {$antenna_layers} {
    set diodes {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                lappend diodes [$master getName]
            }
        }
    }
    repair_antennas [lindex $diodes 0]
    check_antennas
} else {
    puts "groute: the technology has no antenna rules"
}

# ============================================================================
# Timing on global routes
# ============================================================================

estimate_parasitics -global_routing
apply_port_windows setup
set before_setup [worst_slack -max -corner ss]
set before_hold [worst_slack -min -corner ff]

# Wires of changed nets are routed again at the end of the incremental
# session
global_route -start_incremental
repair_timing -setup
swap_port_windows
restore_scan_links
repair_hold $HOLD_MARGIN
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

# Overflow from the congestion report: one entry for each gcell edge over
# its adjusted capacity, with the tracks it is short
set edges 0
set overflow 0
if {[file exists $congestion]} {
    set handle [open $congestion]
    foreach line [split [read $handle] \n] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr edges
            incr overflow $tracks
        }
    }
    close $handle
}

# Signal wire on each layer from the routing guides, which a net may hold
# more than once on a layer where it bends; a net above the top signal
# layer is a fault
set block [ord::get_db_block]
set above {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer in {M8 M9}} {
            lappend above [$net getName]
            break
        }
    }
}

estimate_parasitics -global_routing
set report $::env(LAYOUT_BUILD)/9_groute.rpt
set handle [open $report w]
puts $handle [format "%-34s %8d tracks on %d gcell edges" "overflow" $overflow $edges]
puts $handle [format "%-34s %8d" "signal nets above $ROUTING_LAYER_MAX" [llength $above]]
puts $handle [format "%-34s %8.1f ps" "setup WNS at SS before repair" $before_setup]
puts $handle [format "%-34s %8.1f ps" "hold WNS at FF before repair" $before_hold]
puts $handle [format "%-34s %8.1f ps" "setup WNS at SS" [worst_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "setup TNS at SS" [total_negative_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "hold WNS at FF" [worst_slack -min -corner ff]]
puts $handle [format "%-34s %8.1f ps" "hold TNS at FF" [total_negative_slack -min -corner ff]]
puts $handle ""
report_port_windows $handle
close $handle

report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $report
puts [exec head -8 $report]

if {[llength $above]} {
    error "signal nets routed above $ROUTING_LAYER_MAX: [lrange $above 0 9]"
}

save_stage 9_groute
