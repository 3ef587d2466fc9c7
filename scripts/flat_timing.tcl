# ============================================================================
# flat_timing.tcl
# Flat timing of the tile with its partitions in place
# ============================================================================

suppress_msg 1212

# ============================================================================
# Inputs
# ============================================================================

# Every missing input is listed, and the run stops with a nonzero exit, so
# that no report can pass without every level and its parasitics.
set missing {}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        lappend ::missing "$name is not set"
        return ""
    }
    return $::env($name)
}

proc input_file {name} {
    set path [input $name]
    if {$path ne "" && ![file exists $path]} {
        lappend ::missing "no $name $path"
    }
    return $path
}

set mode [input SIGNOFF_MODE]
set corner [input FLAT_CORNER]
set tile_netlist [input_file FLAT_TILE_NETLIST]
set part_netlist [input_file FLAT_PART_NETLIST]
set tile_spef [input_file FLAT_TILE_SPEF]
set part_spef [input_file FLAT_PART_SPEF]
set sdc [input_file FLAT_SDC]
set report_file [input FLAT_REPORT]
if {[llength $missing]} {
    foreach line $missing {
        puts "flat timing $mode $corner: FAIL: $line"
    }
    exit 1
}

# Clocks stay ideal only for placed data, whose tree is not built yet
set ideal_clocks 0
if {[info exists ::env(FLAT_IDEAL_CLOCKS)]} {
    set ideal_clocks $::env(FLAT_IDEAL_CLOCKS)
}

# ============================================================================
# Libraries of the corner
# ============================================================================

source flow/part/settings.tcl
set lib_dir $PLATFORM_DIR/lib/NLDM
foreach flavour $VT_FLAVOURS {
    foreach family $LIBERTY_FAMILIES {
        set files [glob -nocomplain -directory $lib_dir asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_*]
        if {![llength $files]} {
            puts "flat timing $mode $corner: FAIL: no Liberty for $family $flavour"
            exit 1
        }
        foreach file $files {
            read_liberty $file
        }
    }
}

# The SRAMs have a typical view only, which the constraints derate
foreach macro $MACRO_MASTERS {
    read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $tile_netlist
read_verilog $part_netlist
link_design plb_tile

source flow/tile/settings.tcl
set partitions [get_cells -filter "ref_name == $PARTITION_MASTER" *]
set contexts [lsort [lmap cell $partitions {get_full_name $cell}]]
if {[llength $contexts] != [llength $PARTITION_PLACES]} {
    puts "flat timing $mode $corner: FAIL: [llength $contexts] partitions in the tile, not [llength $PARTITION_PLACES]"
    exit 1
}

read_spef $tile_spef
foreach context $contexts {
    read_spef -path $context $part_spef
}

# ============================================================================
# Constraints
# ============================================================================

if {!$ideal_clocks} {
    set ::clock_tree_built 1
}
read_sdc $sdc

# ============================================================================
# Parasitics check
# ============================================================================

# A driver without parasitics counts only where its net has a load: unread
# inputs and open outputs have no wire to extract.
proc loaded {name} {
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {![llength $net]} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -filter "direction == output" [get_full_name $net]]
    return [expr {[llength $loads] + [llength $outputs] > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
    set words [string trim $line]
    if {$words eq "" || [string match "Found*" $words]} {
        continue
    }
    set name [lindex $words 0]
    if {[loaded $name]} {
        lappend unannotated $name
    }
}

# ============================================================================
# Figures
# ============================================================================

proc in_ps {time} {
    return [format %.1f [sta::time_sta_ui $time]]
}

# Worst slack of the paths that cross a partition's edge, inward through
# its input pins or outward through its output pins
proc edge_slack {context min_max direction} {
    set pins [get_pins -quiet -filter "direction == $direction" $context/*]
    if {![llength $pins]} {
        return "none"
    }
    set worst ""
    foreach end [find_timing_paths -path_delay $min_max -through $pins -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return "none"
    }
    return [format %.1f $worst]
}

set setup_wns [in_ps [sta::worst_slack_cmd max]]
set setup_tns [in_ps [sta::total_negative_slack_cmd max]]
set hold_wns [in_ps [sta::worst_slack_cmd min]]
set hold_tns [in_ps [sta::total_negative_slack_cmd min]]

set failures {}
if {$setup_wns < 0} {
    lappend failures "setup"
}
if {$hold_wns < 0} {
    lappend failures "hold"
}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] loaded nets without parasitics"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]

# ============================================================================
# Outside delays of the partition ports
# ============================================================================

# The partition's budgets count from the mean clock arrival at its own
# registers, so each context gets that mean from its flat clock tree. Macros
# and clock gates are no sinks of the tree and are left out, as the budget
# helper of the constraints does.
proc mean_clock_arrival {context} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        set name [get_full_name $pin]
        if {![string match $context/* $name]} {
            continue
        }
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$early eq "NULL" || $late eq "NULL"} {
            continue
        }
        set total [expr {$total + [sta::time_sta_ui [expr {([$early arrival] + [$late arrival]) / 2.0}]]}]
        incr count
    }
    if {!$count} {
        return ""
    }
    return [expr {$total / $count}]
}

# Clock of a path, from its tag
proc path_clock {path} {
    return [lindex [$path tag] 3]
}

# Setup and hold uncertainty of clk, from its worst register check
proc clock_uncertainty {min_max} {
    set end ""
    foreach candidate [find_timing_paths -from [get_clocks clk] -to [get_clocks clk] -path_delay $min_max \
        -group_path_count 50] {
        if {[$candidate is_check] && ![$candidate is_output_delay]} {
            set end $candidate
            break
        }
    }
    if {$end eq ""} {
        return ""
    }
    set required [$end data_required_time]
    set margin [$end margin]
    set crpr [$end check_crpr]
    # The required time holds the pessimism credit as a signed term, added
    # for setup and for hold alike (negative for hold), and the library's
    # setup or hold time, taken off for setup and added for hold.
    if {$min_max eq "max"} {
        set seconds [expr {[$end target_clk_arrival] + $crpr - $margin - $required}]
    } else {
        set seconds [expr {$required - [$end target_clk_arrival] - $crpr - $margin}]
    }
    return [sta::time_sta_ui $seconds]
}

# The wire that crosses the edge counts as outside: an input is measured at
# its loads inside the partition and an output at its driver inside. Both
# are found from the tile's side of the pin through the timing graph.
proc boundary_vertices {pin direction context} {
    set vertices {}
    foreach net [get_nets -quiet -of_objects $pin] {
        set outer [expr {$direction eq "input" ? "output" : "input"}]
        foreach leaf [get_pins -quiet -of_objects $net -filter "direction == $outer"] {
            if {[get_property $leaf is_hierarchical]} {
                continue
            }
            set vertex [lindex [$leaf vertices] 0]
            set edges [expr {$direction eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
            while {[$edges has_next]} {
                set edge [$edges next]
                set other [expr {$direction eq "input" ? [$edge to_pin] : [$edge from_pin]}]
                if {[string match $context/* [get_full_name $other]]} {
                    lappend vertices [lindex [$other vertices] 0]
                }
            }
            $edges finish
        }
    }
    return [lsort -unique $vertices]
}

# Worst outside delay of one port group for setup (max) or hold (min),
# in the terms of the partition's set_input_delay and set_output_delay
proc outside_delay {pins direction context reference period uncertainty min_max} {
    set worst ""
    foreach pin $pins {
        foreach vertex [boundary_vertices $pin $direction $context] {
            if {$direction eq "input"} {
                set path [sta::vertex_worst_arrival_path $vertex $min_max]
                if {$path eq "NULL" || [path_clock $path] ne "clk"} {
                    continue
                }
                set delay [expr {[sta::time_sta_ui [$path arrival]] - $reference}]
            } else {
                set path [sta::vertex_worst_slack_path $vertex $min_max]
                if {$path eq "NULL" || [path_clock $path] ne "clk" || abs([$path required]) > 1e-3} {
                    continue
                }
                set required [sta::time_sta_ui [$path required]]
                if {$min_max eq "max"} {
                    set delay [expr {$period + $reference - $uncertainty - $required}]
                } else {
                    set delay [expr {$reference + $uncertainty - $required}]
                }
            }
            if {$worst eq "" || ($min_max eq "max" && $delay > $worst) || ($min_max eq "min" && $delay < $worst)} {
                set worst $delay
            }
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# Edge slacks and worst paths, with every constraint
set edge_lines {}
foreach context $contexts {
    lappend edge_lines [format "%-10s %12s %12s %12s %12s" $context \
        [edge_slack $context max input] [edge_slack $context max output] \
        [edge_slack $context min input] [edge_slack $context min output]]
}
set paths_file $report_file.paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $paths_file

# In capture mode the test inputs are timed against pclk as well, and at a
# vertex the earliest arrival can be the pclk one, which the partition's
# clk budgets do not count. The outside delays are read with only the clk
# references, after the verdict.
if {[llength [get_clocks -quiet pclk]]} {
    unset_input_delay -clock [get_clocks pclk] [all_inputs -no_clocks]
}

set clock_period [sta::time_sta_ui [[get_clocks clk] period]]
set setup_uncertainty [clock_uncertainty max]
set hold_uncertainty [clock_uncertainty min]
foreach name {setup_uncertainty hold_uncertainty} {
    if {[set $name] ne ""} {
        set $name [format %.1f [set $name]]
    }
}
set outside_lines {}
foreach context $contexts {
    set reference [mean_clock_arrival $context]
    if {$reference eq "" || $setup_uncertainty eq "" || $hold_uncertainty eq ""} {
        lappend outside_lines [format "%-10s %s" $context "no mean clock arrival or uncertainty"]
        continue
    }
    set groups {}
    foreach pin [get_pins $context/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        set group [regsub {\[[0-9]+\]$} $port ""]
        set direction [get_property $pin direction]
        if {$group eq $PARTITION_CLOCK_PIN || $direction ni {input output}} {
            continue
        }
        dict lappend groups [list $group $direction] $pin
    }
    foreach key [lsort -index 0 [dict keys $groups]] {
        lassign $key group direction
        set pins [dict get $groups $key]
        lappend outside_lines [format "%-10s %-18s %-7s %5d %10.1f %10s %10s" $context $group $direction \
            [llength $pins] $reference \
            [outside_delay $pins $direction $context $reference $clock_period $setup_uncertainty max] \
            [outside_delay $pins $direction $context $reference $clock_period $hold_uncertainty min]]
    }
}

# ============================================================================
# Report
# ============================================================================

set clocks [expr {$ideal_clocks ? "ideal" : "propagated"}]
set report [open $report_file w]
puts $report [format "%-26s %s" "mode" $mode]
puts $report [format "%-26s %s" "corner" $corner]
puts $report [format "%-26s %s" "clocks" $clocks]
puts $report [format "%-26s %s" "tile netlist" $tile_netlist]
puts $report [format "%-26s %s" "partition netlist" $part_netlist]
puts $report [format "%-26s %s" "tile parasitics" $tile_spef]
puts $report [format "%-26s %s" "partition parasitics" $part_spef]
puts $report [format "%-26s %s" "constraints" $sdc]
puts $report ""
puts $report [format "%-26s %10s %10s" "" "WNS ps" "TNS ps"]
puts $report [format "%-26s %10s %10s" "setup" $setup_wns $setup_tns]
puts $report [format "%-26s %10s %10s" "hold" $hold_wns $hold_tns]
puts $report ""
puts $report "Worst slack of the paths across each partition's edge (ps):"
puts $report [format "%-10s %12s %12s %12s %12s" "context" "setup in" "setup out" "hold in" "hold out"]
foreach line $edge_lines {
    puts $report $line
}
puts $report ""
puts $report "Outside delay of each partition port group against the partition's mean clock arrival (ps):"
puts $report [format "%-26s %10s" "clk period" $clock_period]
puts $report [format "%-26s %10s %10s" "clk uncertainty" $setup_uncertainty $hold_uncertainty]
puts $report [format "%-10s %-18s %-7s %5s %10s %10s %10s" "context" "group" "dir" "pins" "reference" "setup" "hold"]
foreach line $outside_lines {
    puts $report $line
}
puts $report ""
puts $report [format "%-26s %d" "loaded nets unannotated" [llength $unannotated]]
foreach name [lrange $unannotated 0 19] {
    puts $report "  $name"
}
puts $report ""
puts $report "flat timing $mode $corner: $verdict [join $failures {, }]"
puts $report ""
set paths [open $paths_file]
puts -nonewline $report [read $paths]
close $paths
file delete $paths_file
close $report

puts "flat timing $mode $corner: setup $setup_wns ps ($setup_tns), hold $hold_wns ps ($hold_tns), $clocks clocks: $verdict"
if {[llength $failures]} {
    exit 1
}
