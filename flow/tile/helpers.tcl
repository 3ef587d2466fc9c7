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

# The partition view gives the delay from its clock pin to its registers as
# a table over the pin's slew. The latest and earliest are read at the
# slew that the tile's tree gives the pin.
proc view_tables {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set indexes {}
    foreach {-> name index} [regexp -all -inline \
            {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
        dict set indexes $name [split $index ,]
    }
    set start [string first "pin(\"$::PARTITION_CLOCK_PIN\")" $text]
    set tables {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "no ${kind}_clock_tree_path at the clock pin in $path"
        }
        if {$template eq "scalar"} {
            dict set tables $kind [list {0} $values]
        } else {
            dict set tables $kind [list [dict get $indexes $template] [split $values ,]]
        }
    }
    return $tables
}

proc interpolate {table x} {
    lassign $table index values
    if {[llength $index] == 1 || $x <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$x <= [lindex $index $i] || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
}
