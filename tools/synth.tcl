# =============================================================================
# synth.tcl
# Gate synthesis of one level for ASAP7
# =============================================================================

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------
array set setting {
  rtl       rtl
  package   {}
  blackbox  {}
  box_lib   {}
  threads   8
  effort    medium
  sdc_dir   /opt/signoff
}
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "argument '$word' is not key=value"
  }
  set setting($key) $value
}
foreach key {top out sdc} {
  if {![info exists setting($key)]} {
    error "argument $key= is missing"
  }
}
set top $setting(top)
set out $setting(out)
file mkdir $out

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Slow corner, RVT and LVT only; SLVT is left to timing repair in layout.
# The first file sets the units (ps), so the SRAM views (ns) come last.
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set lib_dir $flow_home/platforms/asap7/lib/NLDM

set cell_libs {}
foreach vt {RVT LVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs [list \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeram7_256x32.lib]
if {$setting(box_lib) ne ""} {
  lappend macro_libs $setting(box_lib)
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

set record [open $out/libraries.txt w]
puts $record [join [concat $cell_libs $macro_libs] \n]
close $record

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# The platform's own bars (small xp drives, scan flops, clock gates) hold,
# and so do the flops without a scan twin: DFFHQx4 and DFFLQx4 store Q, and
# the asynchronous DFFASRHQN has none. Flops map to DFFHQN, which layout
# swaps for SDFH. Clock gates stay where the RTL instantiates them.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DFFASRHQN*
  DHL*
  DLL*
}

# No SLVT view is read; the bar holds should one be added.
set_dont_use -quiet *_ASAP7_75t_SL

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
set package $setting(package)
if {$package eq ""} {
  set package $setting(rtl)/plb_pkg.sv
}
set sources [list $package]
foreach file [lsort [glob $setting(rtl)/*.sv]] {
  if {[file tail $file] ne "plb_pkg.sv"} {
    lappend sources $file
  }
}

set read_options [list -top $top]
foreach module $setting(blackbox) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# The reset synchronizer stays a module of its own. Its bypass multiplexer
# is instantiated from kit cells in the RTL, because a mapped multiplexer,
# even in a module of its own, gained a consensus term that carries the raw
# reset past the synchronizer in functional mode.
if {$top eq "plb_tile"} {
  set_keep_hierarchy -ports plb_reset_sync
}

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers keep their names, values and polarity, so that sign-off's RTL
# check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $setting(threads)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
read_sdc -read_dir $setting(sdc_dir) $setting(sdc)

# The layout estimate leaves the constraints' 5% derate out unless told,
# and the deepest arithmetic then ends about 45 ps short at 937 ps.
set_layout_estimate -figures {derate 0.05}


# A clock gate whose enable is tied on would be removed as a buffer.
set clock_gates {}
foreach cell [delete_from_list [get_cells -hierarchical *] [all_registers -cells]] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend clock_gates $cell
  }
}
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
file delete -force $out/stages
synthesize -effort $setting(effort) -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/registers.tsv

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
report_results                  > $out/results.txt
report_cell_usage               > $out/cells.txt
report_estimate -path_count 4   > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5     > $out/paths.txt
report_check_types              > $out/design_rules.txt
report_self_check               > $out/self_check.txt

# Worst slack of the layout estimate, which the ideal-clock reports lack
set channel [open $out/estimate.txt]
set estimate [read $channel]
close $channel
set estimate_slack 1e30
foreach {match slack} [regexp -all -inline {, slack (-?[0-9.]+)} $estimate] {
  set estimate_slack [expr {min($estimate_slack, $slack)}]
}

# Cell classes for the size figures
set classes {total flop gate buffer inverter macro box RVT LVT SLVT}
foreach key $classes {
  set count($key) 0
}
set area(total) 0.0
set area(macro) 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0.0
  }
  incr count(total)
  set area(total) [expr {$area(total) + $cell_area}]
  if {[regexp {^fakeram} $master]} {
    incr count(macro)
    set area(macro) [expr {$area(macro) + $cell_area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    incr count(box)
    continue
  }
  switch $flavour {
    R  { incr count(RVT) }
    L  { incr count(LVT) }
    SL { incr count(SLVT) }
  }
  if {[regexp {^DFF} $master]} {
    incr count(flop)
  } elseif {[regexp {^ICG} $master]} {
    incr count(gate)
  } elseif {[get_property $cell is_buffer]} {
    incr count(buffer)
  } elseif {[get_property $cell is_inverter]} {
    incr count(inverter)
  }
}

set summary [open $out/summary.txt w]
puts $summary [format "%-14s %s" top $top]
foreach key $classes {
  puts $summary [format "%-14s %d" cells_$key $count($key)]
}
puts $summary [format "%-14s %.2f" area_um2 $area(total)]
puts $summary [format "%-14s %.2f" area_macro $area(macro)]
puts $summary [format "%-14s %.1f" estimate_slack $estimate_slack]
puts $summary [format "%-14s %.1f" worst_slack [worst_slack -max]]
puts $summary [format "%-14s %.1f" total_slack [total_negative_slack -max]]
close $summary
