# ============================================================================
# 10_droute.tcl
# Detailed route of the tile and timing on extracted wires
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
read_db $::env(LAYOUT_BUILD)/9_groute.odb
set ::clock_tree_built 1
read_timing_setup

set block [ord::get_db_block]

# ============================================================================
# Keepouts at the grid's V1 cuts
# ============================================================================

# The kit's deck asks 30 nm corner to corner between V1 cuts without an M2
# end cap (V1.S.3), a rule that the LEF leaves out, and the router set
# signal cuts 27 nm from the cut arrays that join the M1 rails to the
# straps. Each array gets a V1 blockage 12 nm wider all round, so that the
# LEF's 18 nm of cut spacing keeps signal cuts 30 nm away. The blockages
# stay through the ECO and go in the final stage.
set KEEPOUT 0.012

set tech [[ord::get_db] getTech]
set cut_layer [$tech findLayer V1]
set grow [expr {round($KEEPOUT * [$tech getDbUnitsPerMicron])}]
set keepouts 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            set cuts {}
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq [$cut_layer getName]} {
                    lappend cuts [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            if {![llength $cuts]} {
                continue
            }
            lassign [$sbox getViaXY] x y
            set left [tcl::mathfunc::min {*}[lmap {x1 y1 x2 y2} $cuts {set x1}]]
            set bottom [tcl::mathfunc::min {*}[lmap {x1 y1 x2 y2} $cuts {set y1}]]
            set right [tcl::mathfunc::max {*}[lmap {x1 y1 x2 y2} $cuts {set x2}]]
            set top [tcl::mathfunc::max {*}[lmap {x1 y1 x2 y2} $cuts {set y2}]]
            odb::dbObstruction_create $block $cut_layer \
                [expr {$x + $left - $grow}] [expr {$y + $bottom - $grow}] \
                [expr {$x + $right + $grow}] [expr {$y + $top + $grow}]
            incr keepouts
        }
    }
}
puts "droute: $keepouts V1 keepouts at the grid's cut arrays"

# ============================================================================
# Detailed route
# ============================================================================

# A route that does not converge is stopped at the time limit of the
# settings with its violations left. Violations are reported here and
# judged by the sign-off check of the routing, which allows none.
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
apply_port_windows

set report $::env(LAYOUT_BUILD)/10_droute.rpt
set handle [open $report w]
puts $handle [format "%-34s %8d" "router violations" $violations]
puts $handle [format "%-34s %8.1f ps" "setup WNS at SS" [worst_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "setup TNS at SS" [total_negative_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "hold WNS at FF" [worst_slack -min -corner ff]]
puts $handle [format "%-34s %8.1f ps" "hold TNS at FF" [total_negative_slack -min -corner ff]]
puts $handle ""
report_port_windows $handle
puts $handle ""
puts $handle $markers
close $handle

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $report
puts [exec head -5 $report]
