# ============================================================================
# 6_detail.tcl
# Detailed placement and placed report of the tile
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

open_tile_stage 5_place
read_timing_setup

set block [ord::get_db_block]

# Electrical repair before legalization
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

# Spine cells and rows; the partitions are counted apart
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [cell_area $inst]}]
    incr cells
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
}

# Registers still inside the region that guided them
set regions [spine_regions]
foreach region $regions {
    set inside([lindex $region 0]) 0
    set members([lindex $region 0]) 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [region_of_register $regions $inst]
    if {$name eq ""} {
        continue
    }
    incr members($name)
    lassign [lindex [lsearch -index 0 -inline $regions $name] 1] lx ly ux uy
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
        incr inside($name)
    }
}

estimate_parasitics -placement
set die [$block getDieArea]
set report $::env(LAYOUT_BUILD)/6_detail.rpt
set handle [open $report w]
puts $handle [format "%-30s %.3f x %.3f um" "outline" [to_microns [$die dx]] [to_microns [$die dy]]]
puts $handle [format "%-30s %d" "standard cells with taps" $cells]
puts $handle [format "%-30s %.1f um2" "standard cell area" $cell_area]
puts $handle [format "%-30s %.1f um2" "row area" $row_area]
puts $handle [format "%-30s %.1f %%" "utilization of the rows" [expr {100.0 * $cell_area / $row_area}]]
puts $handle [format "%-30s %.1f ps" "worst setup slack" [worst_slack -max]]
puts $handle [format "%-30s %.1f ps" "total negative setup slack" [total_negative_slack -max]]
foreach region $regions {
    set name [lindex $region 0]
    puts $handle [format "%-30s %d of %d" "registers inside $name" $inside($name) $members($name)]
}
close $handle

# Static drop estimate from the bump feeds
set_layer_rc -layer M8 -resistance $TOP_LAYER_RESISTANCE
set_layer_rc -layer M9 -resistance $TOP_LAYER_RESISTANCE
foreach inst [partition_insts] {
    set_pdnsim_inst_power -inst [$inst getName] -power $PARTITION_POWER
}
set die_height [to_microns [$die dy]]
foreach net [list $POWER_NET $GROUND_NET] volts [list $SUPPLY_VOLTAGE 0.0] {
    set columns {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend columns [to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            }
        }
    }
    set feeds $::env(LAYOUT_BUILD)/6_detail_$net.vsrc
    set handle [open $feeds w]
    foreach x [lsort -unique -real $columns] {
        for {set y $BUMP_OFFSET_Y} {$y + $BUMP_PAD / 2.0 <= $die_height} {set y [expr {$y + $BUMP_PITCH_Y}]} {
            foreach offset $BUMP_FEEDS {
                puts $handle [format "%.3f, %.3f, %.3f, %.2f" $x [expr {$y + $offset}] $PDN_M9_WIDTH $volts]
            }
        }
    }
    close $handle
    set_pdnsim_net_voltage -net $net -voltage $volts
    set voltages $::env(LAYOUT_BUILD)/6_detail_$net.voltage.csv
    analyze_power_grid -net $net -vsrc $feeds -voltage_file $voltages

    set worst 0.0
    set handle [open $voltages]
    gets $handle
    while {[gets $handle line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
        set worst [expr {max($worst, $drop)}]
    }
    close $handle
    set drop_report [open $report a]
    puts $drop_report [format "%-30s %.1f mV (%.2f %%), an estimate" "static drop on $net" \
        [expr {1000 * $worst}] [expr {100 * $worst / $SUPPLY_VOLTAGE}]]
    close $drop_report
}

report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
puts [exec head -16 $report]

save_stage 6_detail
