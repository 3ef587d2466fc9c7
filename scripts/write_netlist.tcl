# ============================================================================
# write_netlist.tcl
# Verilog netlist and estimated parasitics of a layout DEF
# ============================================================================

foreach name {NETLIST_SETTINGS NETLIST_DEF NETLIST_OUT} {
    if {![info exists ::env($name)]} {
        error "write_netlist: $name is not set"
    }
}
if {![file exists $::env(NETLIST_DEF)]} {
    error "write_netlist: no layout $::env(NETLIST_DEF)"
}

source $::env(NETLIST_SETTINGS)
source flow/common/libraries.tcl
read_libraries

# Abstracts of hardened blocks placed in this level
if {[info exists ::env(NETLIST_LEFS)]} {
    foreach lef $::env(NETLIST_LEFS) {
        if {![file exists $lef]} {
            error "write_netlist: no abstract $lef"
        }
        read_lef $lef
    }
}

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)

# Parasitics estimated from placement, for timing before routing
if {[info exists ::env(NETLIST_SPEF)]} {
    source $::PLATFORM_DIR/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
}
