# ============================================================================
# 3_power.tcl
# Partition power grid: M1 and M2 rails, M5 and M6 straps
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl

open_stage 2_pins

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net $POWER_NET -inst_pattern {.*} -pin_pattern "^${POWER_NET}\$" -power
add_global_connection -net $GROUND_NET -inst_pattern {.*} -pin_pattern "^${GROUND_NET}\$" -ground
global_connect

set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# ============================================================================
# Core grid
# ============================================================================

# The M6 straps are the partition's supply pins, which the top's M7 straps
# land on. The top makes the M6 to M7 vias, with their cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M6

# Rails
# Each row's rails are doubled on M1 and M2, and the straps reach down to
# M2 only. A via stack from an M1 rail sets its V1 cut under a small M2 pad,
# and the kit's deck wants 30 nm corner to corner from there to the V1 cuts
# inside the scan flops (V1.S.3), a rule that the LEF leaves out. Cuts
# between two rails that run on together have M2 beyond them both ways and
# need only the LEF's spacing.
foreach layer $PDN_RAIL_LAYERS {
    add_pdn_stripe -grid core -layer $layer -width $PDN_RAIL_WIDTH -followpins
}
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
    -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
    -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET

add_pdn_connect -grid core -layers $PDN_RAIL_LAYERS
add_pdn_connect -grid core -layers [list [lindex $PDN_RAIL_LAYERS end] M5]
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supply pins run across each macro on M4, so the M5 straps that
# pass over a macro join them.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $PDN_MACRO_HALO
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Check
# ============================================================================

check_power_grid -net $POWER_NET
check_power_grid -net $GROUND_NET

save_stage 3_power
