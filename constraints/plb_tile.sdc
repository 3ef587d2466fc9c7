# ============================================================================
# plb_tile.sdc
# Tile timing constraints for functional, shift and capture modes
# ============================================================================

# Mode
# Sign-off sets SIGNOFF_MODE to func, shift or capture. Without it (synthesis
# and layout) the functional clocks are used and scan_en is left free, so that
# shift paths also get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clocks
# ============================================================================

# Core clock
set core_period 937.0
if {$mode in {shift capture}} {
    set core_period 10000.0
}
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
set apb_period 10000.0
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Scan controls
# ============================================================================

if {$mode eq "func"} {
    # Functional mode holds the scan multiplexers and clock gate test enables off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps the reset synchronizers in the reset path
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift mode selects the scan inputs of every flop and opens every clock gate
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode bypasses the reset synchronizers, so the resets come from the pins
    set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode eq "capture"} {
    # Capture mode bypasses the reset synchronizers, so the resets come from
    # the pins; scan_en stays free and is timed as a test input below
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Synthesis and layout keep the reset synchronizers and both scan_en paths
    set_case_analysis 0 [get_ports scan_mode]
}

# ============================================================================
# Electrical limits
# ============================================================================

set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Port drivers and loads
# A timing view session sets SDC_TIMING_VIEW to 1. It leaves out the drivers,
# because the driver of a clock port would be counted into every arc of
# the view.
set timing_view 0
if {[info exists ::env(SDC_TIMING_VIEW)]} {
    set timing_view $::env(SDC_TIMING_VIEW)
}
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

# Cells and nets
# The level above derates a timing view's arcs by 5% again, so a view
# carries no derate of its own but the SRAMs' excess over 5%.
set sram_early 0.90
set sram_late 1.10
if {$timing_view} {
    set sram_early [expr {0.90 / 0.95}]
    set sram_late [expr {1.10 / 1.05}]
} else {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}

# SRAM timing views
# The SRAMs sit inside the partitions and are instances here only in flat
# timing. They have a typical view only, so they carry 10% at every corner.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
if {[llength $sram_cells]} {
    set_timing_derate -early $sram_early -cell_delay $sram_cells
    set_timing_derate -late $sram_late -cell_delay $sram_cells
}

source /opt/signoff/sdc.tcl

# ============================================================================
# Core clock ports
# ============================================================================

set core_outside [at_mean_arrival clk]

# Coordinate stream
set_input_delay {*}$core_outside -max 470 [get_ports {crd_valid crd_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {crd_valid crd_data*}]
set_output_delay {*}$core_outside -max 420 [get_ports crd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports crd_ready]

# Force work
set_input_delay {*}$core_outside -max 470 [get_ports fw_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fw_ready]
set_output_delay {*}$core_outside -max 420 [get_ports {fw_valid fw_data* fw_lanes*}]
set_output_delay {*}$core_outside -min 0 [get_ports {fw_valid fw_data* fw_lanes*}]

# ============================================================================
# APB clock ports
# ============================================================================

set apb_outside [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs

set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# ============================================================================
# Test ports
# ============================================================================

# Scan ports carry data in shift mode, and scan_en switches between shift and
# capture; both test modes give them 2 ns outside. In functional mode the
# chains stay timed with 40% of their clock's period outside, as the
# partition ports.
set core_scan_budget [expr {0.4 * $core_period}]
set apb_scan_budget [expr {0.4 * $apb_period}]
if {$mode in {shift capture}} {
    set core_scan_budget 2000
    set apb_scan_budget 2000
}

# Core clock chains and controls
set core_scan_inputs [get_ports {
    scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs

# Layout times scan_en at the functional period only so that its tree is
# built and shift paths get hold repair; it switches only while shifting at
# 10 ns, so layout gives it no outside delay and leaves the wire across the
# spine the whole period.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
}

# In capture mode the tester changes scan_en in a cycle of either clock, so
# it is also timed against pclk, at the pclk chain's scan enables and clock
# gates
if {$mode eq "capture"} {
    set_input_delay {*}$apb_outside -max $apb_scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]
}
set core_scan_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# APB clock chain
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# ============================================================================
# Resets
# ============================================================================

if {$mode eq "capture"} {
    # In capture mode both reset synchronizers are bypassed, and the tester
    # changes a reset pin in a cycle of either clock, which it samples
    # directly. Each reset pin is a test input timed against both clocks,
    # with the scan ports' 2 ns outside and a minimum of 0, so that its
    # paths into either domain keep setup and hold.
    foreach reset_port {rst_n presetn} {
        set_input_delay {*}$core_outside -max 2000 [get_ports $reset_port]
        set_input_delay {*}$core_outside -min 0 [get_ports $reset_port]
        set_input_delay {*}$apb_outside -max 2000 -add_delay [get_ports $reset_port]
        set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports $reset_port]
    }
} else {
    # rst_n is asynchronous to both clocks and reaches only reset synchronizers
    # (in shift mode it bypasses them). Bound its wires to one core period and
    # drop hold, which has no reference clock.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
    # rst_n has no clock, so hold against it is meaningless
    set_false_path -hold -from [get_ports rst_n]

    # presetn is asynchronous to both clocks and reaches only reset synchronizers
    # (in shift mode it bypasses them). Bound its wires to one core period.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports presetn]
    # presetn has no clock, so hold against it is meaningless
    set_false_path -hold -from [get_ports presetn]
}

# ============================================================================
# Clock domain crossings
# ============================================================================

# Configuration crosses to clk by a toggle handshake with held data, and
# status returns by a snapshot handshake. Bound every crossing to one core
# period, so held data settles before the synchronized toggle selects it.
# In capture mode the tester pulses one clock in each capture cycle, so a
# crossing never launches and captures in the same cycle and keeps the same
# bound and hold exceptions.
set_max_delay -ignore_clock_latency 937 -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them is meaningless
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status and snapshot data cross back to pclk under the same bound
set_max_delay -ignore_clock_latency 937 -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so hold between them is meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Test inputs in capture mode
# A reset pin or scan_en timed against one clock also reaches the other
# clock's registers, where the crossing bound would count its 2 ns outside
# delay and the reference clock's latency. The tester holds a test input
# for a whole test cycle, so its paths into either clock's registers are
# bounded by the test period instead, after its outside delay; hold stays
# checked against the capturing register's own clock.
if {$mode eq "capture"} {
    set test_inputs [get_ports {rst_n presetn scan_en}]
    set_max_delay -ignore_clock_latency $core_period -from $test_inputs -to [get_clocks clk]
    set_max_delay -ignore_clock_latency $core_period -from $test_inputs -to [get_clocks pclk]
}
