# Flat timing of the cluster with all eight slices in place, one corner a session

set slice_stage $::env(SLICE_CHECKS_STAGE)
set cluster_stage $::env(CLUSTER_CHECKS_STAGE)
set corner $::env(FLAT_CORNER)
set out $::env(CHECKS_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries of the corner, without the slice's abstract and timing view: the
# slices come from their own netlist here
foreach lef [concat $::env(TECH_LEF) $::env(STD_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
set cells [dict get {slow STD_LIB_FILES fast FAST_STD_LIB_FILES} $corner]
foreach lib [concat $::env($cells) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}

# Both levels' netlists and parasitics, the slice's once for each instance
read_verilog build/rbf_slice/checks/$slice_stage.v
read_verilog build/rbf_cluster/checks/$cluster_stage.v
link_design -hier rbf_cluster

read_spef build/rbf_cluster/checks/$cluster_stage.spef
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ rbf_slice*" *] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  error "expected 8 instances of rbf_slice, found [llength $slices]"
}
foreach slice $slices {
  read_spef -path $slice build/rbf_slice/checks/$slice_stage.spef
}

# Clocks are propagated once the top has its tree, and ideal before it
set ::clock_tree_built [expr {[string index $cluster_stage 0] >= 5}]
read_sdc constraints/rbf_cluster.func.sdc

# The SRAMs have a typical view only, so they take twice the derate, as in
# the slice's own constraints, which the top's leave out
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Slack
proc reported_number {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "no number in the output of $command: $text"
  }
  return $value
}

set summary [open $out/flat.$corner.txt w]
puts $summary "corner $corner"
puts $summary "slice_stage $slice_stage"
puts $summary "cluster_stage $cluster_stage"
puts $summary "clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $summary "clk_period_ps [get_property [get_clocks clk] period]"
puts $summary "setup_wns_ps [reported_number {report_worst_slack -max -digits 2}]"
puts $summary "setup_tns_ps [reported_number {report_tns -max -digits 2}]"
puts $summary "hold_wns_ps [reported_number {report_worst_slack -min -digits 2}]"
puts $summary "hold_tns_ps [reported_number {report_tns -min -digits 2}]"

# A driven net without parasitics would be timed as a bare pin. Nets that
# nothing reads (unused slice inputs) and tie cells' outputs have no wire.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  } elseif {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
    lappend bare $name
  }
}
puts $summary "bare_nets [llength $bare]"
foreach name [lrange $bare 0 9] {
  puts $summary "bare_net $name"
}
close $summary

report_checks -path_delay max -group_path_count 10 -format end > $out/flat.$corner.paths.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $out/flat.$corner.paths.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $out/flat.$corner.paths.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} >> $out/flat.$corner.paths.rpt

# Registers at the slice ports: inside each slice those that its inputs
# reach and those that drive its outputs, and in the spine the registers on
# the other side of the same pins. Clock, reset and test pins are left out.
set inputs {}
set outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[regexp {/(clk|rst_n|test_[a-z_]+)(\[[0-9]+\])?$} [get_full_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only] \
               [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_registers [get_full_name [get_property $pin instance]] 1
}

# Clock arrival at every register, midway between early and late, for each
# clock edge that triggers it. The SRAMs and clock gates are no sinks of the
# tree. The SRAMs are known by their Liberty files' names, since an instance
# of a linked netlist does not count as a macro.
set macros [lmap lib $::env(MACRO_LIB_FILES) {file rootname [file tail $lib]}]
set arrivals [open $out/flat.$corner.arrivals.tsv w]
puts $arrivals "# register\tclock\tlevel\tport\tarrival_ps"
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [get_property $pin instance]
  if {[get_property $inst ref_name] in $macros} {
    continue
  }
  set gate 0
  foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set name [get_full_name $inst]
  set level [expr {[regexp {^(u_slice_[0-9]+)/} $name -> owner] ? $owner : "top"}]
  set port [dict exists $port_registers $name]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    puts $arrivals [format "%s\t%s\t%s\t%d\t%.3f" $name $clock $level $port [expr {($early + $late) / 2}]]
    incr count
  }
}
close $arrivals
puts "flat timing at $corner: $count register arrivals, [dict size $port_registers] port registers"
