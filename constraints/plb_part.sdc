# ============================================================================
# plb_part.sdc
# Partition timing constraints for functional, shift and capture modes
# ============================================================================

# Mode
# Sign-off sets SIGNOFF_MODE to func, shift or capture. Without it (synthesis
# and layout) the functional clock is used and scan_en is left free, so that
# shift paths also get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clock
# ============================================================================

set clock_period 937.0
if {$mode in {shift capture}} {
    set clock_period 10000.0
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Scan controls
# ============================================================================

# scan_mode reads nothing in the partition, which has no reset synchronizer
if {$mode eq "func"} {
    # Functional mode holds the scan multiplexers and clock gate test enables off
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode selects the scan inputs of every flop and opens every clock gate
    set_case_analysis 1 [get_ports scan_en]
}
# Capture mode leaves scan_en free: it is timed as an input with the port
# budgets below, at every scan enable and clock gate test enable

# ============================================================================
# Electrical limits
# ============================================================================

set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# Port drivers and loads
# A timing view session sets SDC_TIMING_VIEW to 1. It leaves out the drivers,
# because the driver of the clock port would be counted into every arc of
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
# The SRAMs have a typical view only, so they carry 10% at every corner.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
if {[llength $sram_cells]} {
    set_timing_derate -early $sram_early -cell_delay $sram_cells
    set_timing_derate -late $sram_late -cell_delay $sram_cells
}

# ============================================================================
# Port budgets
# ============================================================================

# Every port spends 40% of the period outside the partition, in every mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.4 * $clock_period}]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Minimum outside delays by port group
# Each group's minimum is the shortest outside path that flat timing of the
# tile measured at FF in the four placed partitions, less a margin. A
# negative minimum asks the partition to hold an output past its clock edge.
# Groups without a timed outside path keep 0.
# --- minimum delays begin ---
# Written by scripts/port_min_budgets.py from two development builds of the 1.1 tile, with a
# margin of 10 ps. Shortest outside delay at FF by group (ps):
#   cand_data        input      13.2
#   cand_done        output     15.3
#   cand_kind        input      35.2
#   cand_last        input      40.0
#   cand_valid       input      64.4
#   cfg_enable       input     111.7
#   cfg_pair_cutoff  input      53.4
#   rpl_data         output     -9.7
#   rpl_lanes        output     -7.7
#   rpl_ready        input      40.2
#   rpl_valid        output     14.0
#   rst_n            input     139.0
#   scan_in          input      27.2
#   scan_out         output     43.9
#   slot_free        output     11.3
#   stat_idle        output     76.3
#   stat_mask        output     63.9
#   stat_pair        output     68.6
set_input_delay {*}$outside -min 3 [get_ports {cand_data*}]
set_output_delay {*}$outside -min 5 [get_ports {cand_done*}]
set_input_delay {*}$outside -min 25 [get_ports {cand_kind*}]
set_input_delay {*}$outside -min 30 [get_ports {cand_last*}]
set_input_delay {*}$outside -min 54 [get_ports {cand_valid*}]
set_input_delay {*}$outside -min 101 [get_ports {cfg_enable*}]
set_input_delay {*}$outside -min 43 [get_ports {cfg_pair_cutoff*}]
set_output_delay {*}$outside -min -20 [get_ports {rpl_data*}]
set_output_delay {*}$outside -min -18 [get_ports {rpl_lanes*}]
set_input_delay {*}$outside -min 30 [get_ports {rpl_ready*}]
set_output_delay {*}$outside -min 4 [get_ports {rpl_valid*}]
set_input_delay {*}$outside -min 129 [get_ports {rst_n*}]
set_input_delay {*}$outside -min 17 [get_ports {scan_in*}]
set_output_delay {*}$outside -min 33 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 1 [get_ports {slot_free*}]
set_output_delay {*}$outside -min 66 [get_ports {stat_idle*}]
set_output_delay {*}$outside -min 53 [get_ports {stat_mask*}]
set_output_delay {*}$outside -min 58 [get_ports {stat_pair*}]
# --- minimum delays end ---
