# ============================================================================
# 4_spine.tcl
# Spine placement guided by regions from the data flow
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

open_tile_stage 3_power

set block [ord::get_db_block]

# ============================================================================
# Near-pin registers
# ============================================================================

set near_pin [place_near_pin_registers]

set regions [spine_regions]

# ============================================================================
# Regions and their registers by name
# ============================================================================

foreach region $regions {
    lassign $region name box
    set region_handle [odb::dbRegion_create $block $name]
    odb::dbBox_create $region_handle {*}$box
    $region_handle setRegionType INCLUSIVE
    set group($name) [odb::dbGroup_create $region_handle $name]
    set registers($name) 0
    set logic($name) 0
    set area($name) 0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        continue
    }
    if {[$master isSequential]} {
        set name [region_of_register $regions $inst]
        if {$name ne ""} {
            set home($inst) $name
            incr registers($name)
        }
    } else {
        lappend logic_cells $inst
    }
}

# ============================================================================
# Logic by connectivity
# ============================================================================

# Cells without a register's name join the region of the registers that
# they feed, when all of those lie in one region. Logic that feeds several
# regions stays free.
proc regions_fed {inst} {
    global home fed
    if {[info exists fed($inst)]} {
        return $fed($inst)
    }
    set fed($inst) {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            if {[info exists home($cell)]} {
                lappend found $home($cell)
            } elseif {![[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock]} {
                lappend found {*}[regions_fed $cell]
            }
        }
    }
    set fed($inst) [lsort -unique $found]
    return $fed($inst)
}

foreach inst $logic_cells {
    set reached [regions_fed $inst]
    if {[llength $reached] == 1} {
        set logic_home($inst) [lindex $reached 0]
    }
}
foreach inst [concat [array names home] [array names logic_home]] {
    set name [expr {[info exists home($inst)] ? $home($inst) : $logic_home($inst)}]
    $group($name) addInst $inst
    set area($name) [expr {$area($name) + [cell_area $inst]}]
    if {![info exists home($inst)]} {
        incr logic($name)
    }
}

# ============================================================================
# Guided placement
# ============================================================================

global_placement -density $SPINE_GUIDE_DENSITY

# The regions go, the guided places stay as the start of the timed placement
foreach region $regions {
    set name [lindex $region 0]
    set region_handle [$group($name) getRegion]
    odb::dbGroup_destroy $group($name)
    odb::dbRegion_destroy $region_handle
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(LAYOUT_BUILD)/4_spine.rpt w]
puts $report [format "%-12s %-32s %9s %7s %9s %8s" region "box um" registers logic "area um2" density]
foreach region $regions {
    lassign $region name box
    lassign $box lx ly ux uy
    set box_area [expr {[to_microns [expr {$ux - $lx}]] * [to_microns [expr {$uy - $ly}]]}]
    puts $report [format "%-12s %7.2f %7.2f %7.2f %7.2f %9d %7d %9.1f %7.1f%%" $name \
        [to_microns $lx] [to_microns $ly] [to_microns $ux] [to_microns $uy] \
        $registers($name) $logic($name) $area($name) [expr {100.0 * $area($name) / $box_area}]]
    if {!$registers($name)} {
        error "region $name holds no register"
    }
}
set free 0
foreach inst $logic_cells {
    if {![info exists logic_home($inst)]} {
        incr free
    }
}
puts $report [format "%-12s %d logic cells feed several regions or none" free $free]
puts $report ""
puts $report "Near-pin registers, placed and kept (um from the pin, Manhattan):"
puts $report [format "%-10s %-16s %-46s %8s %8s %6s" partition pin cell x y distance]
foreach line $near_pin {
    puts $report $line
}
close $report
puts [exec cat $::env(LAYOUT_BUILD)/4_spine.rpt]

save_stage 4_spine
