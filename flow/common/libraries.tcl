# ============================================================================
# libraries.tcl
# Kit views and stage database procedures
# ============================================================================

# Router options beyond OpenROAD's
# The make rules name the file that turns each into its option list.
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)]} {
    source $::env(LAYOUT_TOOL_OPTIONS)
}

# Views
# The settings of the level name the kit, the threshold flavours and the
# macros; everything is read from the installed platform at run time.
# Without corners the settings' one Liberty corner is read. Corners come as
# pairs of a timing corner and the kit's corner, such as {ss SS ff FF}, and
# each gets its own Liberty. The SRAMs have a typical view only, which
# serves every corner.
proc read_libraries {{corners {}}} {
    set lef_dir $::PLATFORM_DIR/lef
    set lib_dir $::PLATFORM_DIR/lib/NLDM

    if {[llength $corners]} {
        define_corners {*}[dict keys $corners]
    } else {
        set corners [list {} $::LIBERTY_CORNER]
    }

    read_lef $lef_dir/$::TECH_LEF
    foreach flavour $::VT_FLAVOURS {
        read_lef $lef_dir/[format $::CELL_LEF_PATTERN $flavour]
    }
    foreach macro $::MACRO_MASTERS {
        read_lef $lef_dir/$macro.lef
    }

    foreach {corner kit_corner} $corners {
        set target [expr {$corner eq "" ? {} : [list -corner $corner]}]
        foreach flavour $::VT_FLAVOURS {
            foreach family $::LIBERTY_FAMILIES {
                set pattern asap7sc7p5t_${family}_${flavour}VT_${kit_corner}_nldm_*
                # The fast RVT family also ships a later reissue: take the
                # oldest, which is the one the platform and the other corners use.
                set file [lindex [lsort [glob -directory $lib_dir $pattern]] 0]
                read_liberty {*}$target $file
            }
        }
        foreach macro $::MACRO_MASTERS {
            read_liberty {*}$target $lib_dir/$macro.lib
        }
    }
}

# Stage databases
proc open_stage {stage {corners {}}} {
    read_libraries $corners
    read_db $::env(LAYOUT_BUILD)/$stage.odb
}

proc save_stage {stage} {
    write_db $::env(LAYOUT_BUILD)/$stage.odb
    write_def $::env(LAYOUT_BUILD)/$stage.def
}

# Timing set-up for placed stages
proc read_timing_setup {} {
    read_sdc $::env(LAYOUT_SDC)
    source $::PLATFORM_DIR/setRC.tcl
    set_dont_use $::DONT_USE
    set_routing_layers -signal $::ROUTING_LAYER_MIN-$::ROUTING_LAYER_MAX \
        -clock $::CLOCK_LAYER_MIN-$::ROUTING_LAYER_MAX
}

# Hold repair
# The hold cells leave the bar for hold repair only and go back under it
# at once, so that setup repair and repair_design never choose them.
proc repair_hold {margin} {
    set cells {}
    foreach cell $::HOLD_CELLS {
        lappend cells ${cell}_ASAP7*
    }
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin {*}[hold_repair_options]
    set_dont_use $cells

    set used 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach cell $::HOLD_CELLS {
            if {[string match ${cell}_* $master]} {
                incr used
            }
        }
    }
    puts "hold repair: $used hold cells in the design"
}

# Micron figures from database units
proc to_microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# JSON string of a design name, whose escapes must survive
proc json_text {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
