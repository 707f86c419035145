# Scan flop swap and stitching

# DFFHQNxN becomes SDFHxN of the same Vt. Both store D on QN inverted, so
# the function with SE low is unchanged. Flops without a scan twin (the
# reset synchronizers' DFFASRHQN) stay as they are.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
  return $count
}

# A flop that samples another clock domain or an asynchronous input: the
# first stage of every synchronizer
proc synchronizer_first_stage {name} {
  regexp {stage1_q} $name
}

# The clock that reaches a flop, by name
proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  get_name [lindex $clocks 0]
}

# Serpentine order over bands of the given height: west to east in even
# bands, east to west in odd ones
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# The cell that drives a flop's clock pin before the tree: its clock gate,
# or nothing for a flop on the clock port's own net
proc clock_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Flops behind one clock gate stay together, and in serpentine order within
# each gate. A link between two gated branches sees their whole difference
# in insertion delay as hold skew. The gates follow each other west to east
# by their mean x or, where a block sets scan_nearest_gate, each next gate
# is the one that starts or ends nearest to the end of the chain so far, and
# is taken in that direction. In the top, the eight slices' ingress gates
# share one band of the spine, and by mean x a link crossed the whole die;
# the placement after stitching then drew the registers at its ends together.
proc gate_order {insts band} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [clock_driver $inst] $inst
  }
  puts "scan: [dict size $groups] clock branches"
  if {[info exists ::scan_nearest_gate]} {
    return [nearest_gate_order [dict values $groups] $band]
  }

  set keyed {}
  dict for {driver members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 0]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set ordered {}
  foreach group [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[serpentine [lindex $group 1] $band]
  }
  return $ordered
}

proc manhattan {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

proc nearest_gate_order {groups band} {
  set remaining [lmap members $groups {serpentine $members $band}]
  set ordered {}
  set x 0
  set y 0
  while {[llength $remaining]} {
    set best_index -1
    foreach members $remaining index [lsearch -all $remaining *] {
      foreach reverse {0 1} {
        set first [expr {$reverse ? [lindex $members end] : [lindex $members 0]}]
        set distance [manhattan $first $x $y]
        if {$best_index < 0 || $distance < $best_distance} {
          set best_index $index
          set best_reverse $reverse
          set best_distance $distance
        }
      }
    }
    set members [lindex $remaining $best_index]
    if {$best_reverse} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set remaining [lreplace $remaining $best_index $best_index]
    lassign [[lindex $members end] getLocation] x y
  }
  return $ordered
}

# chains: list of {clock count first_index}; scan_in and scan_out ports are
# test_scan_in[first_index + k] and test_scan_out[first_index + k]
proc stitch_scan_chains {chains list_file {band 10.0}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [flop_clock $inst] $inst
    }
  }
  if {[dict exists $flops ""]} {
    error "scan: [llength [dict get $flops {}]] scan flops have no single clock"
  }

  set out [open $list_file w]
  puts $out "# chain clock length scan_in scan_out first last"
  foreach chain $chains {
    lassign $chain clock count first_index
    if {![dict exists $flops $clock]} {
      error "scan: no scan flops on clock $clock"
    }
    set ordered [gate_order [dict get $flops $clock] $band]
    set total [llength $ordered]
    for {set k 0} {$k < $count} {incr k} {
      set from [expr {$k * $total / $count}]
      set to [expr {($k + 1) * $total / $count - 1}]
      set members [lrange $ordered $from $to]
      # A chain must not end on a synchronizer's first stage
      set last [expr {[llength $members] - 1}]
      while {$last > 0 && [synchronizer_first_stage [[lindex $members $last] getName]]} {
        set members [linsert [lreplace $members $last $last] 0 [lindex $members $last]]
      }
      set index [expr {$first_index + $k}]
      connect_chain $members "test_scan_in\[$index\]" "test_scan_out\[$index\]" scan_out_gate_$index
      puts $out [format "%d %s %d %s %s %s %s" $index $clock [llength $members] \
        "test_scan_in\[$index\]" "test_scan_out\[$index\]" \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
      foreach inst $members {
        puts $out "  [$inst getName]"
      }
    }
  }
  close $out
}

# The RTL ties every scan output low, and the testbench holds it to that
# outside shift, so a chain leaves through an AND with the scan enable
set scan_output_gate AND2x2_ASAP7_75t_R

proc connect_chain {members scan_in scan_out gate_name} {
  set block [ord::get_db_block]
  set net [port_net $scan_in]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_output_gate] $gate_name]
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [port_net test_scan_en]
  set gated [odb::dbNet_create $block ${gate_name}_out]
  [$gate findITerm Y] connect $gated
  drive_output_port $scan_out $gated
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low: the tie cell (and a port buffer behind
# it) goes once nothing else reads it, and the port moves onto the last
# flop's output net
proc drive_output_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  while {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    set driver [lindex [$old getITerms] 0]
    if {$driver eq ""} {
      odb::dbNet_destroy $old
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      break
    } elseif {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      set old $input
    } else {
      error "scan: $name is driven by [$inst getName] ($master), not by a tie cell"
    }
  }
  $bterm connect $net
}
