# ============================================================================
# 4_scan.tcl
# Swap every plain flop for its scan twin
# ============================================================================

source flow/part/settings.tcl
source flow/common/libraries.tcl

open_stage 3_power

set db [ord::get_db]
set block [ord::get_db_block]

# Scan replacement does not work on this kit, so each flop is rebuilt by
# hand: a twin of the same drive and flavour takes over D, CLK and QN and
# the name, and its SE is tied to the scan enable port. SI stays open
# until the chains are stitched after global placement.
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $SCAN_ENABLE_PORT]
    [$block findBTerm $SCAN_ENABLE_PORT] connect $scan_enable
}

array set twin_of $SCAN_TWINS
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([^_]+)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
        continue
    }
    if {![info exists twin_of($base)]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster $twin_of($base)$suffix] ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm $SCAN_ENABLE_PIN] connect $scan_enable
    incr swapped
}

global_connect

# ============================================================================
# Check
# ============================================================================

# No plain flop of a twin master is left
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^([^_]+)_ASAP7_75t_} [[$inst getMaster] getName] -> base] && [info exists twin_of($base)]} {
        incr left
    }
}
if {$left} {
    error "$left plain flops left after the scan swap"
}
puts "scan: $swapped flops swapped to their scan twins"

save_stage 4_scan
