# ============================================================================
# 8_cts.tcl
# Clock trees with partition branches and timing repair
# ============================================================================

source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/tile/helpers.tcl

# Setup is timed at SS and hold at FF, with the partition's view of each
# corner
read_libraries $TIMING_CORNERS
read_lef $::env(LAYOUT_PART_LEF)
foreach {corner view} $::env(LAYOUT_PART_CORNER_LIBS) {
    read_liberty -corner $corner $view
}
read_db $::env(LAYOUT_BUILD)/7_scan.odb
read_timing_setup

set block [ord::get_db_block]
set clock_net [[$block findBTerm $SCAN_CORE_CLOCK] getNet]

# Clock wires
# The platform prices clock wire at 51 ohm/um. Routed, the tile's clock
# wire lies 45% on M2 and M3 and the rest on M4 to M7, about 27 ohm/um on
# average. Leaf wires are priced on M5 (19 ohm/um) as in the partition, and
# the builder prices trunks by their own layers.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# ============================================================================
# Partition branches
# ============================================================================

# Top registers that exchange data with partition pins, scan pins aside,
# and the partitions that each one serves
set serves {}
foreach inst [partition_insts] {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}
                || $pin eq $PARTITION_CLOCK_PIN || [string match scan_* $pin]} {
            continue
        }
        lappend pins [timing_pin $iterm]
    }
    set inputs [get_pins -quiet $pins -filter "direction == input"]
    set outputs [get_pins -quiet $pins -filter "direction == output"]
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                         [get_fanout -from $outputs -endpoints_only -only_cells]] {
        set register [sta::sta_to_db_inst $cell]
        if {$register ne "NULL" && ![[$register getMaster] isBlock]} {
            dict set serves $register $name 1
        }
    }
}

# Each register hangs on the clock net by its own clock pin or by the clock
# gate in front of it. That element joins the branch of the partitions that
# its registers serve: one partition's, or the branch over both partitions
# of a row. Registers that serve partitions of both rows, such as the
# configuration, stay on the spine's tree.
set elements {}
set deeper 0
dict for {register partitions} $serves {
    set pin [$register findITerm $SCAN_CLOCK_PIN]
    set net [$pin getNet]
    if {$net ne $clock_net} {
        set gate [$net getFirstOutput]
        if {$gate eq "NULL" || [[[$gate getInst] findITerm $CLOCK_GATE_INPUT_PIN] getNet] ne $clock_net} {
            incr deeper
            continue
        }
        set pin [[$gate getInst] findITerm $CLOCK_GATE_INPUT_PIN]
    }
    foreach partition [dict keys $partitions] {
        dict set elements $pin $partition 1
    }
}

set rows {}
foreach place $PARTITION_PLACES {
    lassign $place name row
    dict lappend rows $row $name
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Branch cells
# The row branch stands in the spine between its two partition clock pins,
# and each partition branch in the spine right at its partition's clock pin.
# Registers stay where placement and the spine step put them. Release 1.1
# moved the few that a partition branch clocks by their own clock pin to
# the branch, since their long leaf wires came out of routing 20 ps early;
# now each of them has its chain follower within a few micrometres, and a
# move would break that link.
set dbu [$block getDbUnitsPerMicron]
set branch_table {}
set branch_cells {}
set partition_branches {}
set register_branches {}
set row_cells {}
dict for {row partitions} $rows {
    set row_loads {}
    set partition_loads {}
    dict for {pin served} $elements {
        set served [lsort [dict keys $served]]
        if {$served eq [lsort $partitions]} {
            lappend row_loads $pin
        } elseif {[llength $served] == 1 && $served in $partitions} {
            dict lappend partition_loads $served $pin
        }
    }
    set row_elements [llength $row_loads]
    set places {}
    foreach partition $partitions {
        set clock_pin [[$block findInst $partition] findITerm $PARTITION_CLOCK_PIN]
        lappend places [pin_centre $clock_pin]
        if {![dict exists $partition_loads $partition]} {
            dict set partition_loads $partition {}
        }
        dict lappend partition_loads $partition $clock_pin
        lappend row_loads {*}[dict get $partition_loads $partition]
    }
    lassign $places west east
    set row_place [list [expr {([lindex $west 0] + [lindex $east 0]) / 2}] \
                        [expr {([lindex $west 1] + [lindex $east 1]) / 2}]]
    set row_cell [insert_buffer -buffer_cell $CLOCK_BRANCH_BUFFER -location $row_place \
        -load_pins [lmap pin $row_loads {timing_pin $pin}] \
        -buffer_name clock_branch_$row -net_name clock_branch_$row]
    lappend branch_cells $row_cell
    lappend row_cells $row_cell
    lappend branch_table [list row $row $row_elements]

    foreach partition $partitions place $places {
        lassign $place x y
        if {[lindex [lsearch -index 0 -inline $PARTITION_PLACES $partition] 2] eq "west"} {
            set x [expr {$x + $CLOCK_BRANCH_OFFSET}]
        } else {
            set x [expr {$x - $CLOCK_BRANCH_OFFSET}]
        }
        set loads [dict get $partition_loads $partition]
        set cell [insert_buffer -buffer_cell $CLOCK_BRANCH_BUFFER -location [list $x $y] \
            -load_pins [lmap pin $loads {timing_pin $pin}] \
            -buffer_name clock_branch_$partition -net_name clock_branch_$partition]
        lappend branch_cells $cell
        dict set partition_branches $partition $cell
        lappend branch_table [list partition $partition [expr {[llength $loads] - 1}]]

        # Register subtree
        # The partition pin needs the clock about 159 ps early for the
        # partition's own insertion, and registers beside it on the branch
        # came out of routing 18 to 28 ps before the mean. They move to a
        # subtree of their own, balanced apart from the pin. The reset
        # stages stay on the branch, since their launch sets the rst_n
        # windows.
        set registers {}
        foreach pin $loads {
            if {[$pin getInst] eq [$block findInst $partition]} {
                continue
            }
            set apart 0
            foreach pattern $CLOCK_APART_REGISTERS {
                if {[string match $pattern [[$pin getInst] getName]]} {
                    set apart 1
                }
            }
            if {!$apart} {
                lappend registers $pin
            }
        }
        set side [expr {$x > [lindex $place 0] ? 1.0 : -1.0}]
        set cell [insert_buffer -buffer_cell $CLOCK_BRANCH_BUFFER \
            -location [list [expr {$x + $side * $CLOCK_BRANCH_OFFSET}] $y] \
            -load_pins [lmap pin $registers {timing_pin $pin}] \
            -buffer_name clock_registers_$partition -net_name clock_registers_$partition]
        lappend branch_cells $cell
        dict set register_branches $partition $cell
        lappend branch_table [list registers $partition [llength $registers]]
    }
}

# Root split
# The row branches and the rest of the spine leave the clock port by a cell
# each, so the builder joins two subtrees at the root and delays the faster.
# With the rows hung at a leaf of the spine's tree instead, the routed tree
# came out 4 ps more skewed (26.6 against 22.6 ps) and repair added 1,000
# cells more.
lassign [pin_centre [$block findBTerm $SCAN_CORE_CLOCK]] port_x port_y
set row_inputs [lmap cell $row_cells {$cell findITerm A}]
set split_partitions [insert_buffer -buffer_cell $CLOCK_SPLIT_BUFFER \
    -location [list [expr {$port_x - $CLOCK_SPLIT_OFFSET}] [expr {$port_y + $CLOCK_SPLIT_OFFSET}]] \
    -load_pins [lmap pin $row_inputs {timing_pin $pin}] \
    -buffer_name clock_split_partitions -net_name clock_split_partitions]
set spine_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $split_partitions} {
        lappend spine_loads [timing_pin $iterm]
    }
}
set split_spine [insert_buffer -buffer_cell $CLOCK_SPLIT_BUFFER \
    -location [list [expr {$port_x + $CLOCK_SPLIT_OFFSET}] [expr {$port_y + $CLOCK_SPLIT_OFFSET}]] \
    -load_pins $spine_loads -buffer_name clock_split_spine -net_name clock_split_spine]
lappend branch_cells $split_partitions $split_spine
lappend branch_table [list root partitions [llength $row_cells]] [list root spine [llength $spine_loads]]

detailed_placement
puts "cts: [dict size $elements] clock elements near partition pins, $deeper registers behind deeper clock logic"

# ============================================================================
# Clock trees
# ============================================================================

# Tree cells
# LVT buffers, as in the partition: SLVT is kept for timing repair.
set CTS_BUFFERS     {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_L

# The builder balances every register against the partitions' registers,
# whose insertion delay the partition view gives at its clock pin. A copy
# of a branch cell would split the branch that its loads share, so the
# branch cells are kept as they are.
set_dont_touch [lmap cell $branch_cells {$cell getName}]

clock_tree_synthesis \
    -buf_list $CTS_BUFFERS \
    -root_buf $CTS_ROOT_BUFFER \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    {*}[tree_bound_options $CTS_MAX_SKEW $CTS_MAX_SLEW]

# ============================================================================
# Timing repair with the port budgets of the tree
# ============================================================================

# The SDC measures port budgets from the mean clock arrival, which exists
# only now, so it is read again
set ::clock_tree_built 1
read_timing_setup
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement

# ============================================================================
# Clock arrivals moved after the tree
# ============================================================================

proc clock_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $::SCAN_CORE_CLOCK]] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Mean arrival of some registers (database instances) against the mean
proc register_offset {registers} {
    set sum 0.0
    foreach register $registers {
        set pin [timing_pin [$register findITerm $::SCAN_CLOCK_PIN]]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $registers] - [clock_mean]}]
}

# Latest register of a partition's view against the mean
set insertion [view_tables $::env(LAYOUT_PART_LIB)]
proc partition_offset {inst} {
    set pin [timing_pin [$inst findITerm $::PARTITION_CLOCK_PIN]]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    return [expr {$arrival + [interpolate [dict get $::insertion max] $slew] - [clock_mean]}]
}

# Registers below a clock net, through buffers and clock gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential] && [$inst findITerm $::SCAN_OUTPUT_PIN] ne "NULL"} {
            lappend sinks $inst
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend sinks {*}[clock_sinks [$output getNet]]
            }
        }
    }
    return $sinks
}

# Gives a buffer the cell of a list that brings a measure nearest a target
proc pick_cell {cell masters measure target} {
    set best ""
    foreach master $masters {
        replace_cell $cell $master
        estimate_parasitics -placement
        set miss [expr {abs([uplevel #0 $measure] - $target)}]
        if {$best eq "" || $miss < $best} {
            set best $miss
            set chosen $master
        }
    }
    replace_cell $cell $chosen
    estimate_parasitics -placement
    return $chosen
}

# Adds buffers ahead of a clock pin, one stage at a time, while a measure
# stays below its target
proc delay_clock_pin {iterm masters measure target tolerance stages name} {
    set cells {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        if {[uplevel #0 $measure] >= $target - $tolerance} {
            break
        }
        set cell [insert_buffer -buffer_cell [lindex $masters 0] -location [pin_centre $iterm] \
            -load_pins [list [timing_pin $iterm]] -buffer_name ${name}_$stage -net_name ${name}_$stage]
        pick_cell $cell $masters $measure $target
        lappend cells $cell
    }
    return $cells
}

# Clock gates above some registers, through their own subtrees
proc clock_gates {registers} {
    set gates {}
    foreach register $registers {
        set iterm [$register findITerm $::SCAN_CLOCK_PIN]
        while {1} {
            set inst [[[$iterm getNet] getFirstOutput] getInst]
            if {[$inst findITerm A] eq "NULL"} {
                break
            }
            set iterm [$inst findITerm A]
        }
        if {[$inst findITerm $::CLOCK_GATE_ENABLE_PIN] eq "NULL"} {
            error "register [$register getName] has no clock gate"
        }
        dict lappend gates $inst $register
    }
    return $gates
}

# Each gate leaves its leaf for a buffer of its own on the net that many
# levels above, with the cell that brings its registers nearest the target.
# A leaf buffer left without loads goes with its net. The second round sees
# the mean arrival that the first has moved.
proc raise_gates {gates levels masters target name} {
    set buffers {}
    dict for {gate registers} $gates {
        set pin [$gate findITerm $::CLOCK_GATE_INPUT_PIN]
        set net [$pin getNet]
        for {set level 0} {$level < $levels} {incr level} {
            set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        }
        set leaf [$pin getNet]
        $pin disconnect
        $pin connect $net
        while {[llength [$leaf getITerms]] == 1 && ![llength [$leaf getBTerms]]} {
            set buffer [[$leaf getFirstOutput] getInst]
            set upper [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf
            set leaf $upper
        }
        dict set buffers $gate [insert_buffer -buffer_cell [lindex $masters 0] \
            -location [pin_centre $pin] -load_pins [list [timing_pin $pin]] \
            -buffer_name $name -net_name $name]
    }
    detailed_placement
    for {set round 0} {$round < 2} {incr round} {
        dict for {gate registers} $gates {
            pick_cell [dict get $buffers $gate] $masters [list register_offset $registers] $target
        }
    }
    return [dict values $buffers]
}

set moved_cells {}

# Ingress registers
# The coordinate inputs have a minimum input delay of 0 ps from the mean
# clock arrival, so each bit into a register clocked at the mean needs hold
# padding. The clock gates of the registers that take these bits directly
# (the skid and input registers) hang higher in the spine's tree, so that
# the registers are clocked early. The advance is bounded by the skew target
# of the tree, the sign-off's window for port registers and the hold slack of
# the input register into the prefilter.
set ingress_registers [lmap register [get_fanout -from [get_ports $INGRESS_PORTS] -endpoints_only -only_cells] \
    {sta::sta_to_db_inst $register}]
set ingress_before [register_offset $ingress_registers]
set ingress_gates [clock_gates $ingress_registers]
lappend moved_cells {*}[raise_gates $ingress_gates $INGRESS_CLOCK_LEVELS $INGRESS_CLOCK_BUFFERS \
    $INGRESS_CLOCK_TARGET clock_ingress]
set ingress_after [register_offset $ingress_registers]
puts [format "cts: %d ingress registers under %d gates, %+.1f ps from the mean before, %+.1f ps after" \
    [llength $ingress_registers] [dict size $ingress_gates] $ingress_before $ingress_after]

# Late clock gates
# The builder left a few gates' registers up to about 19 ps after the mean,
# the latest of the tree (the status snapshot's and the configuration
# landing's among them). Each gate whose registers lie more than
# LATE_GATE_LIMIT after the mean hangs higher, with its registers brought to
# the mean.
set late_gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm $CLOCK_GATE_ENABLE_PIN] eq "NULL" || [dict exists $ingress_gates $inst]} {
        continue
    }
    set output [$inst findITerm $CLOCK_GATE_OUTPUT_PIN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set registers [clock_sinks [$output getNet]]
    if {[llength $registers] && [register_offset $registers] > $LATE_GATE_LIMIT} {
        dict set late_gates $inst $registers
    }
}
dict for {gate registers} $late_gates {
    set before [register_offset $registers]
    lappend moved_cells {*}[raise_gates [dict create $gate $registers] $LATE_GATE_LEVELS \
        $INGRESS_CLOCK_BUFFERS 0.0 clock_late]
    puts [format "cts: gate %s, %d registers %+.1f -> %+.1f ps" [$gate getName] [llength $registers] \
        $before [register_offset $registers]]
}

# Partition branches
# The builder balanced each partition pin so that the view's latest register
# met the top's mean. Buffers at the partition pin bring the view's latest
# register to PARTITION_CLOCK_TARGET after it, and buffers ahead of each
# register subtree bring its registers to REGISTER_BRANCH_TARGET, which
# allows for what routing took from them in release 1.3.
unset_dont_touch [lmap cell $branch_cells {$cell getName}]
foreach inst [partition_insts] {
    set name [$inst getName]
    set branch [dict get $register_branches $name]
    set branch_registers [clock_sinks [[$branch findITerm Y] getNet]]
    set branch_before [register_offset $branch_registers]
    set partition_before [partition_offset $inst]
    lappend moved_cells {*}[delay_clock_pin [$inst findITerm $PARTITION_CLOCK_PIN] $PARTITION_CLOCK_BUFFERS \
        [list partition_offset $inst] $PARTITION_CLOCK_TARGET $PARTITION_CLOCK_TOLERANCE $PARTITION_CLOCK_STAGES \
        clock_partition_pin_$name]
    lappend moved_cells {*}[delay_clock_pin [$branch findITerm A] $PARTITION_CLOCK_BUFFERS \
        [list register_offset $branch_registers] $REGISTER_BRANCH_TARGET $REGISTER_BRANCH_TOLERANCE \
        $PARTITION_CLOCK_STAGES clock_registers_delay_$name]
    puts [format "cts: %s, %d branch registers %+.1f -> %+.1f ps, latest partition register %+.1f -> %+.1f ps" \
        $name [llength $branch_registers] $branch_before [register_offset $branch_registers] \
        $partition_before [partition_offset $inst]]
}
# Reset stages
# Each reset stage keeps the launch that its partition's rst_n window needs,
# set apart from the mean by RESET_STAGE_OFFSETS
set apart_registers {}
foreach inst [$block getInsts] {
    foreach pattern $CLOCK_APART_REGISTERS {
        if {[string match $pattern [$inst getName]]} {
            lappend apart_registers $inst
        }
    }
}
foreach register $apart_registers {
    if {![regexp {^u_copy(\d+)\.} [$register getName] -> index]} {
        error "no partition index in [$register getName]"
    }
    set before [register_offset [list $register]]
    lappend moved_cells {*}[delay_clock_pin [$register findITerm $SCAN_CLOCK_PIN] $PARTITION_CLOCK_BUFFERS \
        [list register_offset [list $register]] [dict get $RESET_STAGE_OFFSETS $index] $RESET_STAGE_TOLERANCE \
        $PARTITION_CLOCK_STAGES clock_reset_stage_$index]
    puts [format "cts: %s %+.1f -> %+.1f ps" [$register getName] $before [register_offset [list $register]]]
}

set_dont_touch [lmap cell [concat $branch_cells $moved_cells] {$cell getName}]
detailed_placement
estimate_parasitics -placement

apply_port_windows setup
set before_setup [worst_slack -max -corner ss]
set before_hold [worst_slack -min -corner ff]
set before_cells [llength [$block getInsts]]

repair_timing -setup
swap_port_windows
restore_scan_links
repair_hold $HOLD_MARGIN

detailed_placement
check_placement -verbose

# ============================================================================
# Report
# ============================================================================

# Threshold mix and utilization of the rows
set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [cell_area $inst]}]
    if {[$master getName] eq $TAP_MASTER} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
}

estimate_parasitics -placement
set report $::env(LAYOUT_BUILD)/8_cts.rpt
set handle [open $report w]
puts $handle [format "%-34s %8.1f ps" "setup WNS at SS before repair" $before_setup]
puts $handle [format "%-34s %8.1f ps" "hold WNS at FF before repair" $before_hold]
puts $handle [format "%-34s %8d" "cells added by repair" [expr {[llength [$block getInsts]] - $before_cells}]]
puts $handle [format "%-34s %8.1f ps" "setup WNS at SS" [worst_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "setup TNS at SS" [total_negative_slack -max -corner ss]]
puts $handle [format "%-34s %8.1f ps" "hold WNS at FF" [worst_slack -min -corner ff]]
puts $handle [format "%-34s %8.1f ps" "hold TNS at FF" [total_negative_slack -min -corner ff]]
puts $handle [format "%-34s %8.1f ps" "hold WNS at SS" [worst_slack -min -corner ss]]
puts $handle [format "%-34s %8.1f ps" "ingress registers, tree as built" $ingress_before]
puts $handle [format "%-34s %8.1f ps" "ingress registers, early clock" $ingress_after]
puts $handle [format "%-34s %8d" "cells without taps" $cells]
puts $handle [format "%-34s %8.1f %%" "utilization of the rows" [expr {100.0 * $cell_area / $row_area}]]
puts $handle [format "%-34s %8.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $handle ""
report_port_windows $handle
puts $handle ""

# Buffers that drive a clock pin, up to the clock port or the first cell
# of another kind
proc clock_drivers {iterm} {
    set drivers {}
    while {1} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return $drivers
        }
        set inst [[$net getFirstOutput] getInst]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return $drivers
        }
        lappend drivers [$inst getName]
    }
}

# Branches: each with its loads besides the tree below it, and the arrival
# at SS of its input and of the partition clock pin below it. Every
# partition pin must still hang below its own branch, its row's branch and
# the partitions' root cell.
puts $handle [format "%-10s %-12s %8s %12s %12s" branch of loads "input (ps)" "pin (ps)"]
set broken {}
foreach entry $branch_table cell $branch_cells {
    lassign $entry kind name count
    set input [get_property [timing_pin [$cell findITerm A]] arrival_max_rise]
    set pin_arrival ""
    if {$kind eq "row"} {
        set row_cell [$cell getName]
    } elseif {$kind eq "partition"} {
        set clock_pin [[$block findInst $name] findITerm $PARTITION_CLOCK_PIN]
        set pin_arrival [format %.1f [get_property [timing_pin $clock_pin] arrival_max_rise]]
        set drivers [clock_drivers $clock_pin]
        set own [lsearch -exact $drivers [$cell getName]]
        set above [lsearch -exact $drivers $row_cell]
        set root [lsearch -exact $drivers [$split_partitions getName]]
        if {$own < 0 || $above < $own || $root < $above} {
            lappend broken $name
        }
    }
    puts $handle [format "%-10s %-12s %8d %12.1f %12s" $kind $name $count $input $pin_arrival]
}
puts $handle ""
close $handle

report_clock_latency -corner ss -include_internal_latency >> $report
report_clock_skew -corner ss -include_internal_latency >> $report
report_clock_skew -corner ff -hold -include_internal_latency >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded \
    -digits 1 >> $report

# ============================================================================
# Capture-mode hold
# ============================================================================

# Last, since it leaves the session's constraints in capture mode
set capture_pads [pad_capture_pins {-placement}]
detailed_placement
check_placement -verbose
set handle [open $report a]
puts $handle ""
puts $handle [format "%-34s %8d" "capture-mode hold cells" [llength $capture_pads]]
foreach pad $capture_pads {
    puts $handle [format "%-34s %s" "" "[$pad getName] [[$pad getMaster] getName]"]
}
close $handle

puts [exec head -24 $report]

if {[llength $broken]} {
    error "partition clock pins off their branches: $broken"
}
if {$slvt > $SLVT_SHARE_LIMIT * $cells} {
    error "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]] % of the cells"
}

save_stage 8_cts
