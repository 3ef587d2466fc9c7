# ============================================================================
# clock_report.tcl
# Clock latency and skew of a finished level
# ============================================================================

proc input_file {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "clock report: FAIL: missing input $name"
        exit 1
    }
    return $::env($name)
}

set settings [input_file CLOCK_SETTINGS]
set layout [input_file CLOCK_DEF]
set parasitics [input_file CLOCK_SPEF]
set sdc [input_file CLOCK_SDC]
set report_file $::env(CLOCK_REPORT)

source $settings
source flow/common/libraries.tcl
read_libraries

# Abstracts and timing views of hardened blocks placed in this level
foreach {name reader} {CLOCK_LEFS read_lef CLOCK_LIBS read_liberty} {
    if {![info exists ::env($name)]} {
        continue
    }
    foreach view $::env($name) {
        if {![file exists $view]} {
            puts "clock report: FAIL: missing view $view"
            exit 1
        }
        $reader $view
    }
}

read_def $layout
read_spef $parasitics

# Functional mode with the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc

# The targets bound the tree itself, so the OCV derates are taken off
unset_timing_derate

# ============================================================================
# Arrivals at the clock pins
# ============================================================================

# Skew is taken over the late arrivals of the rising edge alone. An early
# arrival against a late one would add the spread of the min and max
# analyses, about 18 ps on one pin of the partition, to a figure of the tree.
# The clock pins of hardened blocks are listed apart, so that their own
# insertion delay can be added to them.
set blocks {}
if {[info exists ::env(CLOCK_BLOCKS)]} {
    set blocks $::env(CLOCK_BLOCKS)
}

# Registers that the level's settings clock apart on purpose are listed on
# their own, with the mean arrival of the clock's registers
set apart_patterns {}
if {[info exists CLOCK_APART_REGISTERS]} {
    set apart_patterns $CLOCK_APART_REGISTERS
}

set rows {}
set block_pins {}
set apart_pins {}
set means {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set earliest ""
    set latest ""
    set count 0
    set sum 0.0
    foreach pin [all_registers -clock $name -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "clock report: FAIL: no arrival of $name at [get_full_name $pin]"
            exit 1
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] in $blocks} {
            lappend block_pins [list $name [get_full_name $pin] $arrival]
            continue
        }
        set sum [expr {$sum + $arrival}]
        set apart 0
        foreach pattern $apart_patterns {
            if {[string match $pattern [get_full_name [get_cells -of_objects $pin]]]} {
                set apart 1
            }
        }
        if {$apart} {
            lappend apart_pins [list $name [get_full_name $pin] $arrival]
            continue
        }
        incr count
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    if {!$count} {
        puts "clock report: FAIL: clock $name reaches no register"
        exit 1
    }
    lappend rows [list $name $count $earliest $latest]
    lappend means [list $name [expr {$sum / ($count + [llength [lsearch -all -index 0 $apart_pins $name]])}]]
}
if {[llength $apart_patterns] && ![llength $apart_pins]} {
    puts "clock report: FAIL: no register matches $apart_patterns"
    exit 1
}

# Clock ports
# The arrival at each clock port's first load is the delay of the port's
# modelled driver and wire. A level above counts its own driver into the
# arrival at this level's pin, so it adds the insertion from that load on.
set port_loads {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
            lappend port_loads [list [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set report [open $report_file w]
puts $report [format "%-14s %s" "layout" $layout]
puts $report [format "%-14s %s" "parasitics" $parasitics]
puts $report [format "%-14s %s" "corner" $LIBERTY_CORNER]
puts $report [format "%-14s %s" "mode" func]
puts $report ""
puts $report "Rising edge at the clock pins of registers and macros, late arrivals, no derates (ps):"
puts $report [format "%-8s %8s %10s %10s %10s" clock sinks earliest latest skew]
foreach row $rows {
    lassign $row name count earliest latest
    puts $report [format "%-8s %8d %10.1f %10.1f %10.1f" $name $count \
        [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
}
puts $report ""
foreach row $rows {
    lassign $row name count earliest latest
    puts $report [format "%-8s %-8s %s" earliest $name [lindex $earliest 1]]
    puts $report [format "%-8s %-8s %s" latest $name [lindex $latest 1]]
}
puts $report ""
puts $report "Mean arrival at the registers, those clocked apart included (ps):"
foreach mean $means {
    puts $report [format "%-8s %-8s %10.1f" mean {*}$mean]
}
if {[llength $apart_pins]} {
    puts $report ""
    puts $report "Registers clocked apart, late arrivals (ps):"
    foreach pin $apart_pins {
        puts $report [format "%-8s %-8s %-40s %10.1f" apart {*}$pin]
    }
}
if {[llength $port_loads]} {
    puts $report ""
    puts $report "First loads of the clock ports, late arrivals (ps):"
    foreach load $port_loads {
        puts $report [format "%-8s %-8s %-20s %10.1f" load {*}$load]
    }
}
if {[llength $block_pins]} {
    puts $report ""
    puts $report "Clock pins of hardened blocks, late arrivals (ps):"
    foreach pin $block_pins {
        puts $report [format "%-8s %-8s %-20s %10.1f" block {*}$pin]
    }
}
close $report
puts [exec cat $report_file]
