# ============================================================================
# helpers.tcl
# Partition views, stage databases and spine regions
# ============================================================================

# The partition enters the tile as its abstract and its slow timing view,
# which the make rules name.
proc read_partition_views {} {
    read_lef $::env(LAYOUT_PART_LEF)
    read_liberty $::env(LAYOUT_PART_LIB)
}

proc open_tile_stage {stage} {
    read_libraries
    read_partition_views
    read_db $::env(LAYOUT_BUILD)/$stage.odb
}

# Partition instances by master
proc partition_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::PARTITION_MASTER} {
            lappend found $inst
        }
    }
    return $found
}

# Spine regions in database units: name, box, register patterns
# The boxes lie between the partitions' halos, on the row and site grid.
proc spine_regions {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set low [$die xMin]
    set high [$die xMax]
    foreach place $::PARTITION_PLACES {
        lassign $place name row side
        set box [[$block findInst $name] getBBox]
        if {$side eq "west"} {
            set low [expr {max($low, [$box xMax])}]
        } else {
            set high [expr {min($high, [$box xMin])}]
        }
    }
    set halo [expr {round($::PARTITION_HALO_X * [$block getDbUnitsPerMicron])}]
    set low [expr {$low + $halo}]
    set high [expr {$high - $halo}]

    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    set regions {}
    foreach spec $::SPINE_REGIONS {
        lassign $spec name west east bottom top patterns
        set lx [expr {$low + int(round($west * ($high - $low) / $site_width)) * $site_width}]
        set ux [expr {$low + int(round($east * ($high - $low) / $site_width)) * $site_width}]
        set ly [expr {int(round($bottom * [$die dy] / $row_height)) * $row_height}]
        set uy [expr {int(round($top * [$die dy] / $row_height)) * $row_height}]
        lappend regions [list $name [list $lx $ly $ux $uy] $patterns]
    }
    return $regions
}

# The first region whose patterns name a register, or an empty string
proc region_of_register {regions inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach region $regions {
        foreach pattern [lindex $region 2] {
            if {[string match $pattern $name]} {
                return [lindex $region 0]
            }
        }
    }
    return ""
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
