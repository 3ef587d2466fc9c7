# ============================================================================
# 12_final.tcl
# Fill, final database, DEF, netlist and figures of the tile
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
read_db $::env(LAYOUT_BUILD)/11_eco.odb
set ::clock_tree_built 1
read_timing_setup

set block [ord::get_db_block]
set build $::env(LAYOUT_BUILD)

# ============================================================================
# Fill and supplies
# ============================================================================

# The V1 keepouts of the routing stages go, since they served only the
# router and overlap the grid's own cuts
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Plain fillers in every gap of the rows, because decap cells would add
# metal next to routed wires. Each threshold flavour has its own, so that a
# gap takes the implant of its neighbours.
set FILL_MASTERS {}
foreach flavour $VT_FLAVOURS {
    lappend FILL_MASTERS FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

filler_placement $FILL_MASTERS
check_placement -verbose
global_connect

# Router's check of the filled database
# The check also reads supply pins and macro obstructions, which the
# router's own count leaves out.
set violations_file $build/12_final_drc.rpt
file delete $violations_file
drt::check_drc -output_file $violations_file
set violations 0
if {[file exists $violations_file]} {
    set handle [open $violations_file]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

# ============================================================================
# Final views
# ============================================================================

# The netlist leaves out fillers and taps, which have no logic
save_stage 12_final
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $FILL_MASTERS $TAP_MASTER] $build/final.v

# ============================================================================
# Report
# ============================================================================

# Extracted parasitics, one file for both corners
set spef $build/final.spef
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
apply_port_windows

# Cell mix and utilization of the spine's rows: standard cells with taps,
# fill and the partitions left out
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $FILL_MASTERS} {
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

set report $build/12_final.rpt
set handle [open $report w]
puts $handle [format "%-34s %8.1f ps" "setup WNS at SS" [worst_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "setup TNS at SS" [total_negative_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "hold WNS at FF" [worst_slack -min -corner ff]]
puts $handle [format "%-34s %8.1f ps" "hold TNS at FF" [total_negative_slack -min -corner ff]]
puts $handle [format "%-34s %8.1f ps" "setup WNS at FF" [worst_slack -max -corner ff]]
puts $handle [format "%-34s %8.1f ps" "hold WNS at SS" [worst_slack -min -corner ss]]
puts $handle [format "%-34s %8d" "slew violations" [sta::max_slew_violation_count]]
puts $handle [format "%-34s %8d" "capacitance violations" [sta::max_capacitance_violation_count]]
puts $handle [format "%-34s %8d" "fanout violations" [sta::max_fanout_violation_count]]
puts $handle [format "%-34s %8d" "router violations" $violations]
puts $handle [format "%-34s %8d" "cells without taps and fill" $cells]
puts $handle [format "%-34s %8.1f %%" "utilization of the rows" [expr {100.0 * $cell_area / $row_area}]]
puts $handle [format "%-34s %8.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $handle ""
report_port_windows $handle
close $handle

report_clock_min_period >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $report
puts [exec head -13 $report]

if {$slvt > $SLVT_SHARE_LIMIT * $cells} {
    error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]] % of the cells"
}
