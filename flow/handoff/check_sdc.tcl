# ============================================================================
# check_sdc.tcl
# Reads a hand-off SDC back with its netlist
# ============================================================================

source $::env(CHECK_SETTINGS)
source flow/common/libraries.tcl

# Only the hand-off set and the kit are read, as the chip team will
read_libraries {ss SS ff FF}
if {[info exists ::env(CHECK_BLOCK_LEF)]} {
    read_lef $::env(CHECK_BLOCK_LEF)
    read_liberty -corner ss $::env(CHECK_BLOCK_LIB_SS)
    read_liberty -corner ff $::env(CHECK_BLOCK_LIB_FF)
}
read_verilog $::env(CHECK_NETLIST)
link_design $DESIGN
read_spef -corner ss $::env(CHECK_SPEF)
read_spef -corner ff $::env(CHECK_SPEF)

# The make rule fails on any warning or error between the two markers
puts "sdc read-back: begin $::env(CHECK_SDC)"
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    puts "sdc read-back: FAIL: $message"
    exit 1
}
puts "sdc read-back: end"

report_worst_slack -max
report_worst_slack -min
