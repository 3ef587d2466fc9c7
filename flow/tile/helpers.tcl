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

# ============================================================================
# Near-pin registers
# ============================================================================

# Glob pattern for a literal name
proc literal_pattern {text} {
    return [string map {[ \\[ ] \\]} $text]
}

# Partition pins of a port group, as {name x y} in microns
proc partition_group_pins {inst group} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq $group || [string match [literal_pattern $group]\\\[* $name]} {
            set box [$iterm getBBox]
            lappend pins [list $name [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return $pins
}

# Width that a cell takes once its flop has become the scan twin
proc placed_width {master} {
    array set twin_of $::SCAN_TWINS
    if {[regexp {^([^_]+)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix] && [info exists twin_of($base)]} {
        return [[[ord::get_db] findMaster $twin_of($base)$suffix] getWidth]
    }
    return [$master getWidth]
}

# Places each near-pin register on the free site nearest its target and
# keeps it there, and returns one report line per cell
proc place_near_pin_registers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set search [expr {round($::NEAR_PIN_SEARCH * $dbu)}]

    # Rows and what already stands in them
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
            [[$row getSite] getWidth]]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    set names {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lappend names [string map {\\ {}} [$inst getName]] $inst
        }
    }

    set lines {}
    foreach place $::PARTITION_PLACES {
        lassign $place partition row_side side
        set part [$block findInst $partition]
        regexp {(\d+)$} $partition -> index
        set inward [expr {$side eq "west" ? 1 : -1}]
        set upward [expr {$row_side eq "south" ? 1 : -1}]
        foreach spec $::NEAR_PIN_REGISTERS {
            lassign $spec patterns group dx dy
            set pins [partition_group_pins $part $group]
            if {![llength $pins]} {
                error "near-pin registers: $partition has no pin group $group"
            }
            set found 0
            foreach pattern $patterns {
                set pattern [literal_pattern [string map [list %d $index] $pattern]]
                foreach {name inst} $names {
                    if {![string match $pattern $name]} {
                        continue
                    }
                    incr found
                    # A bus register sits at the pin of its own bit
                    set pin [lindex $pins 0]
                    if {[llength $pins] > 1} {
                        set bit ""
                        regexp {\[(\d+)\][^\[]*$} $name -> bit
                        set match [lsearch -exact -index 0 -inline $pins "$group\[$bit\]"]
                        if {$match ne ""} {
                            set pin $match
                        } else {
                            set xs [lmap item $pins {lindex $item 1}]
                            set ys [lmap item $pins {lindex $item 2}]
                            set pin [list $group [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
                        }
                    }
                    lassign $pin pin_name pin_x pin_y
                    set target_x [expr {round(($pin_x + $inward * $dx) * $dbu)}]
                    set target_y [expr {round(($pin_y + $upward * $dy) * $dbu)}]
                    set width [placed_width [$inst getMaster]]
                    set height [[$inst getMaster] getHeight]

                    # Nearest free site
                    set best ""
                    foreach row $rows {
                        lassign $row lx ly ux uy orient site
                        set row_gap [expr {abs(($ly + $uy) / 2 - $target_y)}]
                        if {$row_gap > $search || $uy - $ly < $height} {
                            continue
                        }
                        set start [expr {$lx + (($target_x - $width / 2 - $lx) / $site) * $site}]
                        set used [expr {[dict exists $taken $ly] ? [dict get $taken $ly] : {}}]
                        for {set step 0} {$step * $site <= $search} {incr step} {
                            foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                                if {$x < $lx || $x + $width > $ux} {
                                    continue
                                }
                                set free 1
                                foreach span $used {
                                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                                        set free 0
                                        break
                                    }
                                }
                                if {!$free} {
                                    continue
                                }
                                set cost [expr {abs($x + $width / 2 - $target_x) + $row_gap}]
                                if {$best eq "" || $cost < [lindex $best 0]} {
                                    set best [list $cost $x $ly $orient]
                                }
                                break
                            }
                            if {$best ne "" && $step * $site > [lindex $best 0]} {
                                break
                            }
                        }
                    }
                    if {$best eq ""} {
                        error "near-pin registers: no free site within $::NEAR_PIN_SEARCH um of the place of $name"
                    }
                    lassign $best cost x y orient
                    $inst setOrient $orient
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    foreach slvt $::NEAR_PIN_SLVT {
                        if {[string match [literal_pattern [string map [list %d $index] $slvt]] $name]
                                && [regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
                            $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
                        }
                    }
                    dict lappend taken $y [list $x [expr {$x + $width}]]
                    lappend lines [format "%-10s %-16s %-46s %8.2f %8.2f %6.2f" $partition $pin_name $name \
                        [to_microns [expr {$x + $width / 2}]] [to_microns [expr {$y + $height / 2}]] \
                        [expr {abs([to_microns [expr {$x + $width / 2}]] - $pin_x) + abs([to_microns [expr {$y + $height / 2}]] - $pin_y)}]]
                }
            }
            if {!$found} {
                error "near-pin registers: no cell matches $patterns in $partition"
            }
        }
    }
    return $lines
}

# ============================================================================
# Partition port windows
# ============================================================================

# Path delays set on partition pins, by pin and check
set ::port_window_delays {}

# Budget of each port group from the partition's constraints: the share of
# the period that every port spends outside, and each group's minimum
proc partition_budgets {} {
    set handle [open $::PARTITION_BUDGET_SDC]
    set text [read $handle]
    close $handle
    if {![regexp {set port_budget \[expr \{([0-9.]+) \* \$clock_period\}\]} $text -> share]} {
        error "no port budget share in $::PARTITION_BUDGET_SDC"
    }
    set minimum {}
    foreach {line kind value group} [regexp -all -inline -line \
            {^set_(input|output)_delay \{\*\}\$outside -min (-?[0-9.]+) \[get_ports \{(\w+)\*\}\]} $text] {
        dict set minimum $group $value
    }
    if {![dict size $minimum]} {
        error "no minimum delays in $::PARTITION_BUDGET_SDC"
    }
    return [list $share $minimum]
}

# Mean register latency of the partition at each corner, from its views
proc partition_latency {} {
    set latency {}
    foreach {corner view} $::env(LAYOUT_PART_CORNER_LIBS) {
        set path [file rootname $view].latency
        set handle [open $path]
        dict set latency $corner [string trim [read $handle]]
        close $handle
    }
    return $latency
}

proc in_ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Earliest arrival at a pin over all corners, which is the hold corner's,
# or the latest, which is the setup corner's
proc pin_arrival {pin min_max} {
    set rise [get_property $pin arrival_${min_max}_rise]
    set fall [get_property $pin arrival_${min_max}_fall]
    if {$rise eq "" || $fall eq ""} {
        return ""
    }
    return [expr {$min_max eq "min" ? min($rise, $fall) : max($rise, $fall)}]
}

# Setup or hold uncertainty of a clock, read off its worst register check
# before any window's path delay hides the checks, and kept
set ::clock_uncertainties {}
proc clock_uncertainty {clock min_max} {
    set key [list [get_full_name $clock] $min_max]
    if {[dict exists $::clock_uncertainties $key]} {
        return [dict get $::clock_uncertainties $key]
    }
    foreach end [find_timing_paths -from $clock -to $clock -path_delay $min_max -group_path_count 50] {
        if {![$end is_check] || [$end is_output_delay]} {
            continue
        }
        set required [$end data_required_time]
        set margin [$end margin]
        set crpr [$end check_crpr]
        if {$min_max eq "max"} {
            set value [in_ps [expr {[$end target_clk_arrival] + $crpr - $margin - $required}]]
        } else {
            set value [in_ps [expr {$required - [$end target_clk_arrival] - $crpr - $margin}]]
        }
        dict set ::clock_uncertainties $key $value
        return $value
    }
    error "no register check of [get_full_name $clock] to read its uncertainty from"
}

# Clock arrival at a partition's clock pin, midway between early and late,
# at the hold corner and at the setup corner. The timer gives the earliest
# and latest arrival over all corners, which are the hold corner's early
# and the setup corner's late one; the checks at the partition's inputs
# give the other two, since hold captures late and setup early.
proc clock_pin_arrivals {partition hold_corner setup_corner} {
    set pin [get_pins $partition/$::PARTITION_CLOCK_PIN]
    set hold_early [get_property $pin arrival_min_rise]
    set setup_late [get_property $pin arrival_max_rise]
    set hold_late ""
    set setup_early ""
    foreach input [get_pins -filter "direction == input" $partition/*] {
        set hold_end [lindex [find_timing_paths -to $input -path_delay min -corner $hold_corner] 0]
        set setup_end [lindex [find_timing_paths -to $input -path_delay max -corner $setup_corner] 0]
        if {$hold_end eq "" || $setup_end eq "" || ![$hold_end is_check] || ![$setup_end is_check]} {
            continue
        }
        set hold_late [in_ps [$hold_end target_clk_arrival]]
        set setup_early [expr {[in_ps [$setup_end target_clk_arrival]] - [in_ps [[get_clocks $::PORT_WINDOW_CLOCK] period]]}]
        break
    }
    if {$hold_late eq ""} {
        error "no timed input of $partition to read its clock arrival from"
    }
    return [list [expr {($hold_early + $hold_late) / 2.0}] [expr {($setup_early + $setup_late) / 2.0}]]
}

# Sets a path delay on every partition pin that holds its paths to the
# pin's budget window, and returns how many pins have one. An input's window
# is its arrival against the partition's mean register clock. An output's
# counts from the required time at the pin: the minimum delay there equals
# the outside delay at its minimum. Hold is read at the fast corner and
# setup at the slow one, as the worst paths across corners. Every figure is
# read before the first delay is set, since each one sends the timer back
# to the start.
proc apply_port_windows {{checks {setup hold}}} {
    lassign [partition_budgets] share minimum
    set latency [partition_latency]
    lassign $::TIMING_CORNERS setup_corner - hold_corner -
    set clock [get_clocks $::PORT_WINDOW_CLOCK]
    set period [in_ps [$clock period]]
    set maximum [expr {$share * $period}]
    set setup_margin $::PORT_WINDOW_SETUP_MARGIN
    set setup_uncertainty [clock_uncertainty $clock max]
    set hold_uncertainty [clock_uncertainty $clock min]

    set windows {}
    foreach inst [partition_insts] {
        set name [$inst getName]
        lassign [clock_pin_arrivals $name $hold_corner $setup_corner] hold_arrival setup_arrival
        set reference_hold [expr {$hold_arrival + [dict get $latency $hold_corner]}]
        set reference_setup [expr {$setup_arrival + [dict get $latency $setup_corner]}]

        foreach pin [get_pins $name/*] {
            set port [lindex [split [get_full_name $pin] /] end]
            set group [regsub {\[[0-9]+\]$} $port ""]
            if {$group in $::PORT_WINDOW_SKIP || ![dict exists $minimum $group]} {
                continue
            }
            set low [expr {[dict get $minimum $group] + $::PORT_WINDOW_HOLD_MARGIN - $::HOLD_MARGIN}]
            if {[get_property $pin direction] eq "input"} {
                set hold_end [lindex [find_timing_paths -to $pin -path_delay min -corner $hold_corner] 0]
                set setup_end [lindex [find_timing_paths -to $pin -path_delay max -corner $setup_corner] 0]
                if {$hold_end eq "" || $setup_end eq ""} {
                    continue
                }
                # A delay set before has moved the required times by its value
                set key [get_full_name $pin]
                set hold_before 0.0
                set setup_before $period
                if {[dict exists $::port_window_delays [list $key hold]]} {
                    set hold_before [dict get $::port_window_delays [list $key hold]]
                }
                if {[dict exists $::port_window_delays [list $key setup]]} {
                    set setup_before [dict get $::port_window_delays [list $key setup]]
                }
                set hold_delay [expr {$reference_hold + $low - [in_ps [$hold_end data_required_time]] + $hold_before}]
                set setup_delay [expr {$reference_setup + $maximum - $setup_margin
                                       - [in_ps [$setup_end data_required_time]] + $setup_before}]
                lappend windows [list -to $pin $hold_delay $setup_delay]
            } else {
                set early [pin_arrival $pin min]
                set late [pin_arrival $pin max]
                if {$early eq "" || $late eq ""} {
                    continue
                }
                set hold_delay [expr {$early - $reference_hold - $hold_uncertainty + $low}]
                set setup_delay [expr {$late - $reference_setup + $setup_uncertainty + $maximum - $setup_margin}]
                lappend windows [list -through $pin $hold_delay $setup_delay]
            }
        }
    }
    foreach window $windows {
        lassign $window option pin hold_delay setup_delay
        if {"hold" in $checks} {
            set_min_delay $hold_delay $option $pin
            dict set ::port_window_delays [list [get_full_name $pin] hold] $hold_delay
        }
        if {"setup" in $checks} {
            set_max_delay $setup_delay $option $pin
            dict set ::port_window_delays [list [get_full_name $pin] setup] $setup_delay
        }
    }
    puts "port windows: [llength $windows] partition pins held to their budgets ([join $checks { and }])"
    return [llength $windows]
}

# Worst room in each partition's port windows, by group: the setup room
# at SS and the hold room at FF, from the path delays that
# apply_port_windows set. The rooms leave out the windows' margins.
proc report_port_windows {handle} {
    apply_port_windows
    lassign $::TIMING_CORNERS setup_corner - hold_corner -
    set rooms {}
    foreach inst [partition_insts] {
        set name [$inst getName]
        foreach pin [get_pins $name/*] {
            set port [lindex [split [get_full_name $pin] /] end]
            set group [regsub {\[[0-9]+\]$} $port ""]
            if {$group in $::PORT_WINDOW_SKIP} {
                continue
            }
            set option [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
            foreach min_max {max min} corner [list $setup_corner $hold_corner] {
                set end [lindex [find_timing_paths $option $pin -path_delay $min_max -corner $corner] 0]
                if {$end eq ""} {
                    continue
                }
                set room [in_ps [$end slack]]
                if {$min_max eq "max"} {
                    set room [expr {$room + $::PORT_WINDOW_SETUP_MARGIN}]
                } else {
                    set room [expr {$room + $::PORT_WINDOW_HOLD_MARGIN - $::HOLD_MARGIN}]
                }
                set key [list $group $name $min_max]
                if {![dict exists $rooms $key] || $room < [dict get $rooms $key]} {
                    dict set rooms $key $room
                }
            }
        }
    }
    set partitions [lmap inst [partition_insts] {$inst getName}]
    puts $handle "Room in the partition port windows (ps), setup at SS against the maximum, hold at FF against the minimum:"
    puts $handle [format "%-18s %-6s %s" group check [join [lmap name $partitions {format %10s $name}] " "]]
    set worst ""
    foreach group [lsort -unique [lmap key [dict keys $rooms] {lindex $key 0}]] {
        foreach min_max {max min} label {setup hold} {
            set cells {}
            foreach name $partitions {
                set key [list $group $name $min_max]
                if {[dict exists $rooms $key]} {
                    set room [dict get $rooms $key]
                    lappend cells [format %10.1f $room]
                    if {$worst eq "" || $room < $worst} {
                        set worst $room
                    }
                } else {
                    lappend cells [format %10s -]
                }
            }
            puts $handle [format "%-18s %-6s %s" $group $label [join $cells " "]]
        }
    }
    return $worst
}

# Pads each partition pin whose window hold room at FF is short of the
# repairs' hold margin with SLVT hold cells at the pin, largest first, and
# returns the number of cells added. An output is padded ahead of every
# load of its net. Setup repair gave such cells back their RVT twins, so
# they, and the cells that swap_port_windows changes, are kept as they are.
proc pad_port_windows {estimate} {
    lassign $::TIMING_CORNERS - - hold_corner -
    set block [ord::get_db_block]
    set added 0
    foreach inst [partition_insts] {
        set name [$inst getName]
        foreach pin [get_pins $name/*] {
            set port [lindex [split [get_full_name $pin] /] end]
            set group [regsub {\[[0-9]+\]$} $port ""]
            if {$group in $::PORT_WINDOW_SKIP} {
                continue
            }
            set input [expr {[get_property $pin direction] eq "input"}]
            set option [expr {$input ? "-to" : "-through"}]
            for {set count 0} {$count < $::PORT_WINDOW_PAD_LIMIT} {incr count} {
                set end [lindex [find_timing_paths $option $pin -path_delay min -corner $hold_corner] 0]
                if {$end eq ""} {
                    break
                }
                set short [expr {$::HOLD_MARGIN - $::PORT_WINDOW_PAD_ALLOWANCE * $count - [in_ps [$end slack]]}]
                if {$short <= 0} {
                    break
                }
                set cell [lindex $::PORT_WINDOW_PADS end-1]
                foreach {master delay} $::PORT_WINDOW_PADS {
                    if {$delay <= $short + 3.0} {
                        set cell $master
                        break
                    }
                }
                set iterm [$inst findITerm $port]
                if {$input} {
                    set loads [list $pin]
                } else {
                    # Behind the hold cells that the output has already
                    set net [$iterm getNet]
                    while {1} {
                        set next ""
                        foreach load [$net getITerms] {
                            if {[$load isInputSignal] && [string match $::PORT_WINDOW_PAD_PREFIX* [[$load getInst] getName]]} {
                                set next [[[$load getInst] findITerm Y] getNet]
                            }
                        }
                        if {$next eq ""} {
                            break
                        }
                        set net $next
                    }
                    set loads {}
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal]} {
                            lappend loads [timing_pin $load]
                        }
                    }
                }
                set box [$iterm getBBox]
                set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                set x [expr {$x + ([[$inst getBBox] xMin] < [$box xMin] ? 1.0 : -1.0)}]
                set label [string map {[ _ ] _} "$::PORT_WINDOW_PAD_PREFIX${name}_${port}_$count"]
                set pad [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
                    -buffer_name $label -net_name $label]
                $pad setDoNotTouch 1
                if {[llength $estimate]} {
                    estimate_parasitics {*}$estimate
                }
                incr added
            }
        }
    }
    puts "port windows: $added SLVT hold cells at partition pins"
    return $added
}

# Swaps every cell on the worst path of each partition pin that comes near
# its setup window's maximum, with the hold cells that it still needs, to
# its SLVT twin, from the launching register to the pin for
# an input and from the pin to the capturing register for an output, and
# returns the number of cells swapped. SLVT delays grow about 1.9 times from
# FF to SS, against 2.2 to 3 for RVT, so the path keeps its minimum at FF
# with less delay at SS.
proc swap_port_windows {} {
    lassign $::TIMING_CORNERS setup_corner - hold_corner -
    set db [ord::get_db]
    set swapped 0
    foreach inst [partition_insts] {
        set name [$inst getName]
        foreach pin [get_pins $name/*] {
            set port [lindex [split [get_full_name $pin] /] end]
            set group [regsub {\[[0-9]+\]$} $port ""]
            if {$group in $::PORT_WINDOW_SKIP} {
                continue
            }
            set input [expr {[get_property $pin direction] eq "input"}]
            set option [expr {$input ? "-to" : "-through"}]
            set end [lindex [find_timing_paths $option $pin -path_delay max -corner $setup_corner] 0]
            if {$end eq ""} {
                continue
            }
            # A pin short of its minimum counts with the hold cells that it
            # will get, at their growth from FF to SS
            set room [in_ps [$end slack]]
            set hold_end [lindex [find_timing_paths $option $pin -path_delay min -corner $hold_corner] 0]
            if {$hold_end ne ""} {
                set short [expr {$::HOLD_MARGIN - [in_ps [$hold_end slack]]}]
                if {$short > 0} {
                    set room [expr {$room - $::PORT_WINDOW_PAD_GROWTH * $short}]
                }
            }
            if {$room >= $::PORT_WINDOW_SWAP_ROOM} {
                continue
            }
            # Path pins from the end back to the start
            set cells {}
            set outside [expr {!$input}]
            foreach point [[$end path] pins] {
                set cell [sta::sta_to_db_inst [$point instance]]
                if {$cell eq "NULL"} {
                    continue
                }
                if {[[$cell getMaster] isBlock]} {
                    if {!$input || $cell ne $inst} {
                        break
                    }
                    continue
                }
                if {[$cell isDoNotTouch]} {
                    continue
                }
                lappend cells $cell
                if {$input && [[$cell getMaster] isSequential]} {
                    break
                }
            }
            foreach cell [lsort -unique $cells] {
                set master [[$cell getMaster] getName]
                if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
                    continue
                }
                set twin [$db findMaster ${stem}SL]
                if {$twin ne "NULL" && [$cell swapMaster $twin]} {
                    $cell setDoNotTouch 1
                    incr swapped
                }
            }
        }
    }
    puts "port windows: $swapped cells swapped to SLVT on paths near their maximum"
    return $swapped
}

# Puts the chain follower of every register that drives a partition input
# back on the register's own output net where a repair has hung it behind a
# buffer that also drives the port path, and returns the number of links
# restored. Hold cells that drive the scan input alone stay, since they
# load the port net as the scan input would. Only buffers are followed, so
# a link's polarity stays, and buffers left without loads go.
proc restore_scan_links {} {
    set block [ord::get_db_block]
    set restored 0
    set emptied {}
    foreach inst [$block getInsts] {
        set output [$inst findITerm $::SCAN_OUTPUT_PIN]
        if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || ![[$inst getMaster] isSequential]} {
            continue
        }
        # Loads reached through buffers, each with the nets passed
        set partition 0
        set followers {}
        set frontier [list [list $net {}]]
        while {[llength $frontier]} {
            set next {}
            foreach item $frontier {
                lassign $item current passed
                foreach load [$current getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set cell [$load getInst]
                    set master [[$cell getMaster] getName]
                    if {[[$cell getMaster] isBlock]} {
                        if {![string match ${::SCAN_IN_PORT}* [[$load getMTerm] getName]]} {
                            set partition 1
                        }
                    } elseif {[[$load getMTerm] getName] eq $::SCAN_INPUT_PIN} {
                        lappend followers [list $load $current [concat $passed [list $current]]]
                    } elseif {[regexp {^(BUF|HB)} $master]} {
                        lappend next [list [[$cell findITerm Y] getNet] [concat $passed [list $current]]]
                    }
                }
            }
            set frontier $next
        }
        if {!$partition} {
            continue
        }
        foreach follower $followers {
            lassign $follower load current passed
            if {$current eq $net} {
                continue
            }
            # A chain of single-load cells serves the link alone
            set shared 0
            foreach hop [lrange $passed 1 end] {
                set loads 0
                foreach iterm [$hop getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads != 1} {
                    set shared 1
                }
            }
            if {!$shared} {
                continue
            }
            # A follower swapped to SLVT for its port window is held against
            # resizing, which does not bar moving its scan input
            set cell [$load getInst]
            set held [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            $load disconnect
            $load connect $net
            $cell setDoNotTouch $held
            lappend emptied $current
            incr restored
        }
    }
    # Buffers that now drive nothing
    set removed 0
    while {[llength $emptied]} {
        set next {}
        foreach net [lsort -unique $emptied] {
            if {[llength [$net getBTerms]]} {
                continue
            }
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } elseif {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                continue
            }
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            lappend next $input
            incr removed
        }
        set emptied $next
    }
    puts "scan links: $restored followers put back on their port register's net, $removed buffers removed"
    return $restored
}

# Hold cells of a partition pin, from the pin outward
# The general hold repair can add its own hold cells at a window pin,
# beside the SLVT pads, so those count as pads too
proc window_pads {inst port} {
    set pads {}
    set iterm [$inst findITerm $port]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || !([string match $::PORT_WINDOW_PAD_PREFIX* [[$driver getInst] getName]]
                    || [regexp {^hold\d+$} [[$driver getInst] getName]])} {
                break
            }
            lappend pads [$driver getInst]
            set net [[[$driver getInst] findITerm A] getNet]
        }
    } else {
        while {1} {
            set next ""
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ([string match $::PORT_WINDOW_PAD_PREFIX* [[$load getInst] getName]]
                        || [regexp {^hold\d+$} [[$load getInst] getName]])} {
                    set next [$load getInst]
                }
            }
            if {$next eq ""} {
                break
            }
            lappend pads $next
            set net [[$next findITerm Y] getNet]
        }
    }
    return $pads
}

# Gives back the hold delay of each partition pin over its setup window's
# maximum that its hold room above the repairs' margin at FF allows: a hold
# cell goes, or takes a smaller hold cell's master, the largest cut that
# fits first. A cell's delay is read at FF from the arrivals at its pins,
# and a smaller master's in proportion to the delays of PORT_WINDOW_PADS.
# Returns the number of cells changed.
proc trim_port_windows {} {
    lassign $::TIMING_CORNERS setup_corner - hold_corner -
    set block [ord::get_db_block]
    set db [ord::get_db]
    set removed 0
    foreach inst [partition_insts] {
        set name [$inst getName]
        foreach pin [get_pins $name/*] {
            set port [lindex [split [get_full_name $pin] /] end]
            set group [regsub {\[[0-9]+\]$} $port ""]
            if {$group in $::PORT_WINDOW_SKIP} {
                continue
            }
            set option [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
            while {1} {
                set setup_end [lindex [find_timing_paths $option $pin -path_delay max -corner $setup_corner] 0]
                set hold_end [lindex [find_timing_paths $option $pin -path_delay min -corner $hold_corner] 0]
                if {$setup_end eq "" || $hold_end eq "" || [$setup_end slack] >= 0} {
                    break
                }
                set surplus [expr {[in_ps [$hold_end slack]] - $::HOLD_MARGIN}]
                set best ""
                foreach pad [window_pads $inst $port] {
                    set delay [expr {[pin_arrival [timing_pin [$pad findITerm Y]] min]
                                     - [pin_arrival [timing_pin [$pad findITerm A]] min]}]
                    set master [[$pad getMaster] getName]
                    set choices [list "" $delay]
                    if {[dict exists $::PORT_WINDOW_PADS $master]} {
                        set own [dict get $::PORT_WINDOW_PADS $master]
                        dict for {smaller estimate} $::PORT_WINDOW_PADS {
                            if {$estimate < $own} {
                                lappend choices $smaller [expr {$delay * (1.0 - $estimate / $own)}]
                            }
                        }
                    } else {
                        # A general hold cell may become its SLVT twin,
                        # which grows less from FF to SS
                        set twin [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]
                        if {[dict exists $::PORT_WINDOW_PADS $twin]} {
                            set cut [expr {$delay - [dict get $::PORT_WINDOW_PADS $twin]}]
                            if {$cut > 0} {
                                lappend choices $twin $cut
                            }
                        }
                    }
                    foreach {choice cut} $choices {
                        if {$cut < $surplus && ($best eq "" || $cut > [lindex $best 2])} {
                            set best [list $pad $choice $cut]
                        }
                    }
                }
                if {$best eq ""} {
                    break
                }
                lassign $best pad choice cut
                set input [[$pad findITerm A] getNet]
                set output [[$pad findITerm Y] getNet]
                foreach net [list $input $output] {
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                }
                if {$choice ne ""} {
                    $pad setDoNotTouch 0
                    $pad swapMaster [$db findMaster $choice]
                    $pad setDoNotTouch 1
                } else {
                    # The cell's loads go back on its input net
                    set loads {}
                    foreach load [$output getITerms] {
                        if {[$load isInputSignal]} {
                            lappend loads $load
                        }
                    }
                    $pad setDoNotTouch 0
                    odb::dbInst_destroy $pad
                    foreach load $loads {
                        set held [[$load getInst] isDoNotTouch]
                        [$load getInst] setDoNotTouch 0
                        $load disconnect
                        $load connect $input
                        [$load getInst] setDoNotTouch $held
                    }
                    odb::dbNet_destroy $output
                }
                incr removed
            }
        }
    }
    puts "port windows: $removed hold cells taken out or made smaller on paths over their maximum"
    return $removed
}

# Capture-mode hold at the reset bypasses
# In capture mode the reset pins are test inputs with a minimum of 0 against
# both clocks, and the session's constraints are switched to that for hold.
# Hold cells go only on the bypass input of each reset multiplexer and on
# the D input of each synchronizer's first flop, so the functional reset
# paths keep their timing. The session's constraints are left in capture
# mode, so this is a stage's last timing step. Returns the cells added.
proc pad_capture_pins {estimate} {
    lassign $::TIMING_CORNERS - - hold_corner -
    set block [ord::get_db_block]
    set_case_analysis 1 [get_ports $::SCAN_MODE_PORT]
    foreach port $::CAPTURE_RESET_PORTS {
        unset_path_exceptions -hold -from [get_ports $port]
        set_input_delay {*}[at_mean_arrival $::SCAN_CORE_CLOCK] -min 0 [get_ports $port]
        set_input_delay {*}[at_mean_arrival $::SCAN_APB_CLOCK] -min 0 -add_delay [get_ports $port]
    }
    if {[llength $estimate]} {
        estimate_parasitics {*}$estimate
    }

    set added {}
    foreach target $::CAPTURE_PAD_PINS {
        lassign $target pattern port
        set found 0
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            incr found
            for {set count 0} {$count < $::CAPTURE_PAD_LIMIT} {incr count} {
                set iterm [$inst findITerm $port]
                set pin [timing_pin $iterm]
                set path [lindex [find_timing_paths -through $pin -path_delay min -corner $hold_corner] 0]
                if {$path eq ""} {
                    error "capture pads: no hold path through [get_full_name $pin]"
                }
                set slack [in_ps [$path slack]]
                set short [expr {$::HOLD_MARGIN - $slack}]
                puts [format "capture pads: %s %+.1f ps" [get_full_name $pin] $slack]
                if {$short <= 0} {
                    break
                }
                set cell [lindex $::PORT_WINDOW_PADS end-1]
                foreach {master delay} $::PORT_WINDOW_PADS {
                    if {$delay <= $short + 3.0} {
                        set cell $master
                        break
                    }
                }
                set box [$iterm getBBox]
                set x [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                set label [string map {[ _ ] _ . _ / _ $ _} "capture_pad_[$inst getName]_${port}_$count"]
                set pad [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
                    -buffer_name $label -net_name $label]
                $pad setDoNotTouch 1
                lappend added $pad
                if {[llength $estimate]} {
                    estimate_parasitics {*}$estimate
                }
            }
        }
        if {!$found} {
            error "capture pads: no instance matches $pattern"
        }
    }
    puts "capture pads: [llength $added] hold cells"
    return $added
}

# Pins of each signal net, with the master, place and orientation of
# their cells
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set connections {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend connections [list [$iterm getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $connections]
    }
    return $pins
}
