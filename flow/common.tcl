# Shared procedures of the layout flow

set block $::env(BLOCK)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

proc run_hook {name} {
  set hook [file join $::env(PNR_HOOK_DIR) $name.tcl]
  if {[file exists $hook]} {
    source $hook
  }
}

# Up to placement the flow times the slow corner alone. From the clock tree
# on it also loads the fast corner, where hold binds. The SRAMs have one
# (typical) view, which serves both; the slice has one a corner.
set flow_corners slow

proc read_libraries {} {
  if {$::flow_corners eq "slow"} {
    foreach lib [concat $::env(STD_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FILES)] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$::flow_corners
  foreach corner $::flow_corners cells {STD_LIB_FILES FAST_STD_LIB_FILES} blocks {BLOCK_LIB_FILES FAST_BLOCK_LIB_FILES} {
    foreach lib [concat $::env($cells) $::env(MACRO_LIB_FILES) $::env($blocks)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(STD_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
    read_lef $lef
  }
}

proc read_constraints {} {
  read_timing_constraints
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc read_timing_constraints {} {
  read_sdc $::env(FLOW_SDC)

  # The functional SDC holds test_scan_en low. The flow frees it so that
  # repair also sees the scan shift paths, which are timed at the functional
  # clock here and so get their hold buffers.
  unset_case_analysis [get_ports test_scan_en]
  # The scan enable settles long before a shift clock, so only its hold
  # counts here; the shift mode times its setup at 10 ns.
  set_false_path -setup -from [get_ports test_scan_en]
}

# The SDC picks the register nearest the mean clock arrival as the reference
# of the port budgets when it is read. Read before any wires are estimated,
# it took one 18 ps early of the mean at the fast corner, which cost hold on
# every fill bit, so it is read again on the wires of each stage.
proc reread_constraints {} {
  read_timing_constraints
  set_propagated_clock [all_clocks]
}

# Needs the tracks of the floorplan
proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# A stage starts from the database of the stage before it
proc load_stage {name} {
  read_db $::build/$name.odb
  read_libraries
  read_constraints
  set_layers
  run_hook after_load
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc stage_report {name} {
  set file $::build/reports/$name.rpt
  file mkdir [file dirname $file]
  set out [open $file w]
  puts $out "stage $name"
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lassign [cell_areas] std_area macro_area std_count
  puts $out [format "core %.2f x %.2f um, %.0f um2" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
  puts $out [format "standard cells %d, %.0f um2; macros %.0f um2; utilization %.1f%%" \
    $std_count $std_area $macro_area [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
  close $out
  if {[sta::network_is_linked] && [llength [all_clocks]]} {
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_tns >> $file
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  }
}

# Timing of a routed stage on extracted wires, one read of them a corner.
# The wires are extracted by OpenROAD from the saved DEF, as sign-off does.
# The layout tool's own extraction of the routed cluster read the spine's
# long nets up to 17 ps faster than sign-off, while its timer on OpenROAD's
# parasitics was within 0.3 ps of sign-off's slack.
proc routed_report {name} {
  set ::env(EXTRACT_DEF) $::build/$name.def
  set ::env(EXTRACT_SPEF) $::build/$name.spef
  exec {*}$::env(EXTRACT_RUN) -log $::build/logs/${name}_extract.log flow/extract.tcl > /dev/null
  foreach corner $::flow_corners {
    read_spef -corner $corner $::build/$name.spef
  }
  reread_constraints
  stage_report $name
  report_clock_skew >> $::build/reports/$name.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::build/reports/$name.rpt
}

# Standard cell area (taps included, fill left out), macro area and cell count
proc cell_areas {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set std 0.0
  set macros 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
      set std [expr {$std + $area}]
      incr count
    }
  }
  list $std $macros $count
}

proc microns {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Snaps a length down to a multiple of the pitch
proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Rows shorter than tapcell's minimum (beside macros and in pin channels)
# get no tap from it: give each such row one at its west end, which covers
# the whole row within the 30 um rule
proc tap_short_rows {tap_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_master]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lassign [$inst getLocation] x y
      dict lappend taps $y $x
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set covered 1
          break
        }
      }
    }
    if {$covered} {
      continue
    }
    set inst [odb::dbInst_create $block $master "TAP_short_[incr added]"]
    $inst setLocationOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
  }
  puts "taps: $added added in short rows"
}

# Standard cell area once every flop with a scan twin is swapped, and macro area
proc scan_cell_area {} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set std 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set std [expr {$std + $area}]
    }
  }
  list $std $macros
}

# Counts the supply pin bars of every macro and those that a via of the
# grid lands on; a macro with a bar left unfed is an error. Pieces of a bar
# that lie inside another bar of the same pin count with it, and only the
# pin's top layer is fed from above.
proc report_macro_supply_landing {file} {
  set block [ord::get_db_block]
  set bin [dbu 5.0]
  set vias {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set box [$sbox getBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
          for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            dict lappend vias $net_name,$x,$y $box
          }
        }
      }
    }
  }
  set out [open $file w]
  puts $out "# macro net bars landed"
  set unfed 0
  foreach inst [macros] {
    set transform [odb::dbTransform [$inst getOrient] [$inst getLocation]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net_name [[$iterm getNet] getName]
      set top 0
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set top [expr {max($top, [[$geometry getTechLayer] getRoutingLevel])}]
        }
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getRoutingLevel] != $top} {
            continue
          }
          set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
          $transform apply $box
          lappend boxes $box
        }
      }
      set bars 0
      set landed 0
      foreach box $boxes {
        set inside 0
        foreach other $boxes {
          if {$other ne $box && [$other contains $box] && !([$box contains $other] && $other < $box)} {
            set inside 1
            break
          }
        }
        if {$inside} {
          continue
        }
        incr bars
        set found 0
        for {set x [expr {[$box xMin] / $bin}]} {!$found && $x <= [$box xMax] / $bin} {incr x} {
          for {set y [expr {[$box yMin] / $bin}]} {!$found && $y <= [$box yMax] / $bin} {incr y} {
            if {![dict exists $vias $net_name,$x,$y]} {
              continue
            }
            foreach via [dict get $vias $net_name,$x,$y] {
              if {[$via intersects $box]} {
                set found 1
                break
              }
            }
          }
        }
        incr landed $found
      }
      puts $out "[$inst getName] $net_name $bars $landed"
      if {$landed < $bars} {
        incr unfed
      }
    }
  }
  close $out
  if {$unfed} {
    error "power grid: $unfed macro supply pins have bars without a via, see $file"
  }
}

# SRAM clock pins with the net that clocks them and the registers beside
# them on that same (ungated) net. Clock gates on that net are no peers: the
# tree reaches them long before their registers.
proc detach_macro_clocks {} {
  set gates {}
  foreach cell [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
    dict set gates [sta::sta_to_db_inst $cell] 1
  }
  set found {}
  foreach inst [macros] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rbf_slice"} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set peers {}
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] ne [$inst getMaster] && [[$other getMTerm] getName] eq "CLK"
          && ![dict exists $gates [$other getInst]]} {
        lappend peers [$other getInst]
      }
    }
    $iterm disconnect
    lappend found [list $iterm $peers]
  }
  return $found
}

# Each SRAM clock pin gets a buffer of its own beside the leaf buffer of the
# nearest register that shared its clock net before the tree, and of the
# same cell. An SRAM clock pin loads 25 fF, as much as a whole leaf, and on a
# leaf net it took the slew of its registers to 145 ps.
proc attach_macro_clocks {detached} {
  foreach entry $detached {
    lassign $entry iterm peers
    lassign [$iterm getAvgXY] - x y
    set best ""
    set distance 0
    foreach inst $peers {
      lassign [$inst getLocation] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $inst
        set distance $d
      }
    }
    if {$best eq ""} {
      error "no register shares the clock of [[$iterm getInst] getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    set leaf_buffer ""
    foreach other [$leaf getITerms] {
      if {[$other isOutputSignal]} {
        set leaf_buffer [$other getInst]
      }
    }
    if {$leaf_buffer eq ""} {
      error "no clock buffer drives the leaf of [$best getName]"
    }
    foreach input [$leaf_buffer getITerms] {
      if {[$input isInputSignal]} {
        $iterm connect [$input getNet]
      }
    }
    set macro [$iterm getInst]
    insert_buffer -load_pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]] \
      -buffer_cell [[$leaf_buffer getMaster] getName] -buffer_name clock_sram -net_name clock_sram
    puts [format "clock: %s beside leaf buffer %s of %s, %.1f um away" [$macro getName] [$leaf_buffer getName] \
      [$best getName] [microns $distance]]
  }
}
