# ============================================================================
# clock_gates.tcl
# Register arrivals under the ECO's clock gates
# ============================================================================

source flow/eco/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

set stage $::env(CLOCK_STAGE)
open_tile_stage $stage
set ::clock_tree_built 1
read_timing_setup

set block [ord::get_db_block]

# Parasitics of a routed stage are extracted. The patch stage, whose new
# nets have only global routes, is estimated from them.
if {$stage ne "1_patch"} {
    set spef $::env(LAYOUT_BUILD)/clock_gates_$stage.spef
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -global_routing
}

# Tree figures are read without the SDC's derates, as the tile's clock
# report reads them
unset_timing_derate

# Registers below a gate, through the buffers of its subtree
proc gate_registers {gate} {
    set found {}
    set front [list [[[ord::get_db_block] findInst $gate] findITerm GCLK]]
    while {[llength $front]} {
        set next {}
        foreach output $front {
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq $::SCAN_CLOCK_PIN} {
                    lappend found $inst
                } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [$inst findITerm Y]
                }
            }
        }
        set front $next
    }
    return $found
}

set report $::env(LAYOUT_BUILD)/clock_gates_$stage.rpt
set handle [open $report w]
puts $handle "Registers under the ECO's clock gates at SS, rising arrivals without derates (ps)"
puts $handle ""
puts $handle [format "%-34s %5s %8s %8s %8s %8s %10s" gate registers mean earliest latest "off mean" "new, mean"]
set worst 0.0
foreach gate $ECO_CLOCK_GATES {
    set arrivals {}
    set fresh {}
    foreach inst [gate_registers $gate] {
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $SCAN_CLOCK_PIN"]
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        if {[string match eco_* [[[$inst findITerm $SCAN_CLOCK_PIN] getNet] getName]]} {
            lappend fresh $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set offset [expr {max($latest - $mean, $mean - $earliest)}]
    set worst [expr {max($worst, $offset)}]
    set fresh_mean "-"
    if {[llength $fresh]} {
        set fresh_mean [format "%.1f" [expr {[tcl::mathop::+ {*}$fresh] / [llength $fresh]}]]
    }
    puts $handle [format "%-34s %5d %8.1f %8.1f %8.1f %8.1f %10s" $gate [llength $arrivals] $mean $earliest \
        $latest $offset "[llength $fresh], $fresh_mean"]
}
puts $handle ""
puts $handle [format "%-34s %8.1f   target %5.1f  %s" "largest offset from a gate's mean" $worst \
    $ECO_GATE_OFFSET [expr {$worst <= $ECO_GATE_OFFSET ? "met" : "missed"}]]
close $handle
puts [exec cat $report]
if {$worst > $ECO_GATE_OFFSET} {
    error "eco: a register lies [format %.1f $worst] ps from its gate's mean"
}
