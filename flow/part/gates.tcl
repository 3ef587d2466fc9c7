# ============================================================================
# gates.tcl
# Placed-partition gates: constraints, macros and supplies
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl

open_stage 7_detail
read_timing_setup

set block [ord::get_db_block]
set failures {}

# ============================================================================
# Constraints
# ============================================================================

# check_setup returns 1 only when none of the named checks finds anything
if {![check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failures "constraints: check_setup reports unconstrained endpoints, unclocked registers or loops"
}

# ============================================================================
# Macros
# ============================================================================

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name: origin off the manufacturing grid"
    }
}

if {[llength $macros] != 4} {
    lappend failures "macros: [llength $macros] placed, 4 expected"
}

foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every instance must sit on the net of its kind
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    lappend failures "supplies: $unconnected supply pins are not on a supply net of their kind"
}

foreach net_name [list $POWER_NET $GROUND_NET] {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "supplies: $net_name grid: $message"
    }
}

# ============================================================================
# Netlist for the equivalence check
# ============================================================================

write_verilog $::env(LAYOUT_BUILD)/7_detail.v

# ============================================================================
# Verdict
# ============================================================================

set report $::env(LAYOUT_BUILD)/gates.rpt
set handle [open $report w]
foreach failure $failures {
    puts $handle "FAIL $failure"
}
puts $handle "gates: [llength $failures] failures"
close $handle
puts [exec cat $report]

if {[llength $failures] > 0} {
    error "placed-partition gates failed"
}
