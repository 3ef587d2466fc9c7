# ============================================================================
# 3_power.tcl
# Tile power grid from M1 rails to the M9 mesh
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

open_tile_stage 2_pins

set block [ord::get_db_block]

# ============================================================================
# Supply nets
# ============================================================================

# The partitions' supply pins carry the same names as the cells'
add_global_connection -net $POWER_NET -inst_pattern {.*} -pin_pattern "^${POWER_NET}\$" -power
add_global_connection -net $GROUND_NET -inst_pattern {.*} -pin_pattern "^${GROUND_NET}\$" -ground
global_connect

set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# ============================================================================
# Core grid
# ============================================================================

# The M9 straps are the tile's supply pins, which the chip's bumps feed
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Spine and channels
foreach layer $PDN_RAIL_LAYERS {
    add_pdn_stripe -grid core -layer $layer -width $PDN_RAIL_WIDTH -followpins
}
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
    -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
    -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET

# Whole tile
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
    -pitch $PDN_M7_PITCH -offset $PDN_M7_OFFSET
add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -spacing $PDN_M8_SPACING \
    -pitch $PDN_M8_PITCH -offset $PDN_M8_OFFSET -starts_with POWER

# M9 columns under the bumps, centred on the tile
# Each net's columns repeat at twice the bump pitch, so one strap per finger
# and net covers all of that net's columns. The offset places a strap's
# centre line.
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set first_column [expr {($die_width - ($BUMP_COLUMNS - 1) * $BUMP_PITCH_X) / 2.0}]
set column_report [open $::env(LAYOUT_BUILD)/3_power_columns.rpt w]
for {set column 0} {$column < $BUMP_COLUMNS} {incr column} {
    set centre [expr {$first_column + $column * $BUMP_PITCH_X}]
    set net [expr {$column % 2 ? $GROUND_NET : $POWER_NET}]
    puts $column_report [format "%-4s %8.3f" $net $centre]
    if {$column > 1} {
        continue
    }
    for {set finger 0} {$finger < $PDN_M9_FINGERS} {incr finger} {
        set middle [expr {$centre + ($finger - ($PDN_M9_FINGERS - 1) / 2.0) * $PDN_M9_FINGER_PITCH}]
        add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -nets $net \
            -pitch [expr {2 * $BUMP_PITCH_X}] -offset $middle
    }
}
close $column_report

add_pdn_connect -grid core -layers $PDN_RAIL_LAYERS
add_pdn_connect -grid core -layers [list [lindex $PDN_RAIL_LAYERS end] M5]
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_M8_M9_CUT_PITCH

# ============================================================================
# Partition grid
# ============================================================================

# The M7 straps land on the partitions' M6 supply pins
define_pdn_grid -name partition -macro -cells $PARTITION_MASTER -voltage_domains CORE \
    -halo [list $PARTITION_HALO_X $PARTITION_HALO_Y]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH

pdngen

# ============================================================================
# Check and report
# ============================================================================

check_power_grid -net $POWER_NET
check_power_grid -net $GROUND_NET

# Vias from M7 onto each partition's supply pins
set report [open $::env(LAYOUT_BUILD)/3_power.rpt w]
foreach inst [partition_insts] {
    set box [$inst getBBox]
    foreach name [list $POWER_NET $GROUND_NET] {
        set vias 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
                    continue
                }
                set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
                set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    incr vias
                }
            }
        }
        puts $report [format "%-10s %-4s %5d M6 to M7 vias" [$inst getName] $name $vias]
        if {!$vias} {
            error "[$inst getName] $name is not joined to the M7 straps"
        }
    }
}
close $report
puts [exec cat $::env(LAYOUT_BUILD)/3_power.rpt]

save_stage 3_power
