# Static IR drop at 1.25 times the virus power, one level a session

set level $::env(IR_LEVEL)
set stage [dict get [list slice $::env(SLICE_CHECKS_STAGE) cluster $::env(CLUSTER_CHECKS_STAGE)] $level]
set scale $::env(IR_POWER_SCALE)
set out $::env(IR_OUT)
file mkdir $out
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Typical libraries, as for the power figures of the sign-off
set design [dict get {slice rbf_slice cluster rbf_cluster} $level]
set libs [concat $::env(TYPICAL_STD_LIB_FILES) $::env(MACRO_LIB_FILES)]
if {$level eq "cluster"} {
  lappend libs build/rbf_slice/views/rbf_slice.typical.lib
}
read_db build/$design/$stage.odb
foreach lib $libs {
  read_liberty $lib
}
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
read_spef build/$design/$stage.spef

# Supply of the typical corner, which the powers hold for
set file [open [lindex $::env(TYPICAL_STD_LIB_FILES) 0] rb]
if {[string match *.gz [lindex $::env(TYPICAL_STD_LIB_FILES) 0]]} {
  zlib push gunzip $file
}
set nominal ""
while {$nominal eq "" && [gets $file line] >= 0} {
  regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> nominal
}
close $file
if {$nominal eq ""} {
  error "no nom_voltage in [lindex $::env(TYPICAL_STD_LIB_FILES) 0]"
}
set_pdnsim_net_voltage -net VDD -voltage $nominal
set_pdnsim_net_voltage -net VSS -voltage 0.0

# M8 and M9 carry no resistance in the platform, so they get the
# extraction rules' values
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Activity of the virus run, by signal name under the cluster
set activity {}
set tsv [open $::env(IR_ACTIVITY)]
while {[gets $tsv line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name rate duty
  dict set activity $name [list $rate $duty]
}
close $tsv
if {[dict size $activity] == 0} {
  error "no activity in $::env(IR_ACTIVITY)"
}

# Each SRAM gets the slice's sign-off figure on top of its Liberty power,
# as the sign-off adds it, so that a slice's power compares with its own run's
set macro_power {}
set file [open signoff/rbf_slice.limits.toml]
foreach {- master milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} [read $file]] {
  dict set macro_power $master [expr {1e-3 * $milliwatts}]
}
close $file
if {[dict size $macro_power] == 0} {
  error "no macro_mw in signoff/rbf_slice.limits.toml"
}

set macros [lmap lib $::env(MACRO_LIB_FILES) {file rootname [file tail $lib]}]
lappend macros rbf_slice
set registers {}
set blocks {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ni $macros} {
    lappend registers $cell
  }
}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macros} {
    lappend blocks $cell
  }
}

# A register keeps its RTL name with a suffix of synthesis ($_DFF_P_ and
# the like), and a scan flop drives QN, which is high while the RTL bit is
# low. SRAMs and slices take their outputs' activity from the model's ports.
# Returns the number of registers found in the dump.
proc apply_activity {prefix} {
  set found 0
  foreach cell $::registers {
    regsub {\$_[A-Z0-9_]+$} [get_full_name $cell] {} name
    if {![dict exists $::activity $prefix$name]} {
      continue
    }
    incr found
    lassign [dict get $::activity $prefix$name] rate duty
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
      set_power_activity -pins $pin -activity $rate -duty $pin_duty
    }
  }
  foreach cell $::blocks {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set name $prefix[get_full_name $cell].[get_property $pin lib_pin_name]
      if {[dict exists $::activity $name]} {
        lassign [dict get $::activity $name] rate duty
        set_power_activity -pins $pin -activity $rate -duty $duty
      }
    }
  }
  foreach port [all_inputs] {
    set name $prefix[get_full_name $port]
    if {[dict exists $::activity $name] && [get_full_name $port] ni {clk reg_clk}} {
      lassign [dict get $::activity $name] rate duty
      set_power_activity -input_ports $port -activity $rate -duty $duty
    }
  }
  return $found
}

# Power of each cell with a supply, from the report by instance. Fill, taps
# and decaps draw nothing that counts here and are the most of the top's
# cells, so they are left out of the report.
proc instance_powers {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        dict set physical [$master getName] 1
      }
    }
  }
  set cells {}
  foreach cell [get_cells *] {
    if {![dict exists $physical [get_property $cell ref_name]]} {
      lappend cells $cell
    }
  }
  with_output_to_variable text {report_power -instances $cells -digits 6}
  set powers {}
  foreach line [split $text \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
      dict set powers [string map {\\ {}} [lindex $line 4]] [lindex $line 3]
    }
  }
  foreach cell $::blocks {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $::macro_power $master]} {
      dict set powers $name [expr {[dict get $powers $name] + [dict get $::macro_power $master]}]
    }
  }
  return $powers
}

proc total_power {powers} {
  set total 0.0
  dict for {name power} $powers {
    set total [expr {$total + $power}]
  }
  return $total
}

# Worst drop on a rail from the voltage at every pin: below the supply on
# VDD, above ground on VSS. Returns the worst of all pins and of those
# whose instance matches the pattern.
proc worst_drops {file net supply pattern} {
  set worst 0.0
  set worst_matched 0.0
  set pins 0
  set csv [open $file]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields 5]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
    }
    if {$drop > $worst_matched && [string match $pattern [lindex $fields 0]]} {
      set worst_matched $drop
    }
    incr pins
  }
  close $csv
  if {$pins == 0} {
    error "no pin voltages in $file"
  }
  list $worst $worst_matched $pins
}

# Drop of one rail, with every cell at the scaled power. Returns the supply
# that the analysis took, read from its report.
proc analyze_rail {net powers sources} {
  dict for {name power} $powers {
    set_pdnsim_inst_power -inst $name -power [expr {$::scale * $power}]
  }
  set feed [expr {$sources eq "" ? {-fed_at_ports} : [list -vsrc $sources]}]
  with_output_to_variable report {
    analyze_power_grid -net $net {*}$feed -voltage_file $::out/ir.$::level.$net.csv
  }
  puts $report
  if {![regexp {Supply voltage\s*:\s*(\S+) V} $report -> supply]} {
    error "no supply voltage in the report of $net"
  }
  return $supply
}

set summary [open $out/ir.$level.txt w]
puts $summary "level $level"
puts $summary "stage $stage"
puts $summary "scale $scale"
puts $summary "registers [llength $registers]"

if {$level eq "slice"} {
  set slices {}
  for {set index 0} {[dict exists $activity u_slice_$index.clk]} {incr index} {
    lappend slices u_slice_$index
  }
  if {[llength $slices] != 8} {
    error "expected 8 slices in the activity, found [llength $slices]"
  }

  # Each slice of the cluster at its own activity
  set table [open $out/ir.slice_power.tsv w]
  set worst ""
  foreach slice $slices {
    set found [apply_activity $slice.]
    set power [total_power [instance_powers]]
    puts $table "$slice\t$power\t$found"
    puts [format "power: %s %.2f mW, %d of %d registers from the dump" $slice [expr {1e3 * $power}] $found [llength $registers]]
    if {$worst eq "" || $power > $worst_power} {
      set worst $slice
      set worst_power $power
      set worst_found $found
    }
  }
  close $table

  # The slice alone, at the activity of the slice that draws most
  apply_activity $worst.
  report_power
  set powers [instance_powers]
  puts $summary "instance $worst"
  puts $summary "registers_annotated $worst_found"
  puts $summary "power_w [total_power $powers]"
  foreach net {VDD VSS} {
    set supply [analyze_rail $net $powers ""]
    lassign [worst_drops $out/ir.$level.$net.csv $net $supply *] drop - pins
    if {$net eq "VDD"} {
      puts $summary "supply_v $supply"
    }
    puts $summary "${net}_drop_v $drop"
    puts $summary "${net}_pins $pins"
  }
} else {
  set found [apply_activity ""]
  report_power
  set powers [instance_powers]
  puts $summary "registers_annotated $found"
  puts $summary "power_w [total_power $powers]"

  # The slices draw their own run's power at their supply pins
  set slice_power 0.0
  set table [open $::env(CHECKS_OUT)/ir.slice_power.tsv]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] slice power
    if {[get_cells -quiet $slice] eq ""} {
      error "no instance $slice in the cluster"
    }
    dict set powers $slice $power
    set slice_power [expr {$slice_power + $power}]
  }
  close $table
  puts $summary "slice_power_w $slice_power"

  # Bumps: the flow's feed points on the M9 straps under each pad, each
  # taken as a source 2 um wide, their spacing along the strap
  set file [open $::env(IR_SOURCES)]
  set text [read $file]
  close $file
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = (\[^\n\]*)" $text -> points]} {
      error "no sources of $net in $::env(IR_SOURCES)"
    }
    set vsrc [open $out/ir.$net.vsrc w]
    foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
      puts $vsrc "$x, $y, 2.0, [expr {$net eq "VDD" ? $nominal : 0.0}]"
    }
    close $vsrc
  }
  foreach net {VDD VSS} {
    set supply [analyze_rail $net $powers $out/ir.$net.vsrc]
    lassign [worst_drops $out/ir.$level.$net.csv $net $supply u_slice_*] drop slice_pin_drop pins
    if {$net eq "VDD"} {
      puts $summary "supply_v $supply"
    }
    puts $summary "${net}_drop_v $drop"
    puts $summary "${net}_slice_pin_drop_v $slice_pin_drop"
    puts $summary "${net}_pins $pins"
  }
}
close $summary
