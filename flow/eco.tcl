# Timing ECO on the routed block

source flow/common.tcl
source flow/$block.tcl

set flow_corners {slow fast}
set ::clock_tree_built 1
load_stage 6_route
set_propagated_clock [all_clocks]

# Repair on the extracted wires of the routed block, which the route stage
# wrote; the router then redoes only the nets of the cells that the repair
# added, sized or moved, and keeps every other wire. Repaired on the global
# routes instead, a top that met setup by 0.35 ps when routed came out of
# the ECO at -261 ps.
foreach corner $flow_corners {
  read_spef -corner $corner $build/6_route.spef
}
reread_constraints
global_route -start_incremental

# Slew and load first, then setup and hold on what that leaves. Run last, the
# design repair strung six BUFx2 along the top's 400 um read-data wire from
# slice 2 and took its setup slack from -26.9 to -104.3 ps. Global routes read
# lower slews than extraction does (a hold buffer's input at 357 ps against a
# limit of 320), so a margin is kept on them.
# The port nets are held from placement on, so that timing repair keeps the
# port buffers, but the design repair may buffer them. The placer drew the
# buffer of reg_rst_n 228 um from its pin, and its input reached 336 ps at SS.
set held_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_ports $net
  }
}
repair_design -slew_margin $eco_slew_margin
foreach net $held_ports {
  $net setDoNotTouch 1
}

# On a resistive net the sign-off's timer reads a far-end slew well above the
# flow's: 320.8 ps against 238 ps at a clock gate's enable 200 um from its
# driver, on the same parasitics. Nets longer than eco_long_net_um are
# repaired again with a wider margin while the others are held.
if {[info exists eco_long_net_um]} {
  set held {}
  set long 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] > 1} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set span [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
      if {$span > $eco_long_net_um} {
        incr long
        continue
      }
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "ECO: $long nets longer than $eco_long_net_um um get a slew margin of $eco_long_net_slew_margin%"
  repair_design -slew_margin $eco_long_net_slew_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# The hold cells of the tree stage were sized on estimated wires and on that
# stage's reference register for the port budgets. On the routed cluster of
# d63d613 three of them gave fill2_data[4] 30.7 ps of hold slack at FF and
# left its setup at SS with 0.4 ps, since they are three times slower there.
# Each hold cell on a path within the setup margin is stepped down a size
# while its own hold slack stays above the hold margin.
if {[info exists hold_cell_sizes]} {
  unset_dont_use [get_lib_cells $hold_cells]
  set steps 0
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      set suffix [string range $master [string first _ $master] end]
      set size [lsearch -exact $hold_cell_sizes [string range $master 0 [expr {[string first _ $master] - 1}]]]
      while {$size > 0} {
        replace_cell $inst [lindex [get_lib_cells */[lindex $hold_cell_sizes [expr {$size - 1}]]$suffix] 0]
        if {[get_property $pin slack_min] < $hold_margin} {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          break
        }
        incr size -1
        incr steps
        set master [lindex $hold_cell_sizes $size]$suffix
      }
    }
  }
  set_dont_use [get_lib_cells $hold_cells]
  puts "ECO: hold cells stepped down $steps sizes"
}

# The global-route stage pads hold on its estimated wires, and the routed
# block can need less: on the cluster of a2539d7 a fill input kept 41 ps of
# hold slack at FF behind ten hold buffers and missed setup at SS by 17.5 ps.
# On each path within the setup margin, a hold buffer is taken out while the
# hold slack through it exceeds the hold margin by its own fastest delay.
if {[info exists eco_hold_buffer_removal]} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $inst]] && [string match BUF* [get_property $inst ref_name]]} {
        lappend candidates [get_full_name $inst]
      }
    }
  }
  set removed 0
  foreach name [lsort -unique $candidates] {
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    if {[get_property $output slack_max] >= $eco_setup_margin} {
      continue
    }
    set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    if {[get_property $output slack_min] - $delay > $hold_margin} {
      remove_buffers [get_cells $name]
      incr removed
    }
  }
  puts "ECO: $removed of [llength [lsort -unique $candidates]] hold buffers on late paths taken out"
}

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt
detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 0
check_antennas -report_file $build/reports/6_eco_antenna.rpt

save_stage 6_eco
routed_report 6_eco

# Second round, cell sizes only, on the extracted wires of the first. The
# first round repairs on global routes for the nets that it changes, and on
# the cluster of d049845 it met its 15 ps aim there and read -24.4 ps once
# routed and extracted; seven resized cells on those wires took it to -8.7.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap
# Buffers on late paths are tried in faster sizes, one at a time, and each
# size is kept only if the endpoint gains and keeps its hold margin. On the
# cluster of a2539d7 the repair left three low-leakage BUFx2 on
# a 400 um spine path at 70 to 90 ps each, 17.6 ps short, and the same
# cells as SLVT BUFx4f took it to +77.6 ps.
if {[info exists eco_buffer_sizes]} {
  set resized 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $inst ref_name]]} {
          lappend buffers [get_full_name $inst]
        }
      }
    }
    foreach name $buffers {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set best $master
      set best_slack [get_property $endpoint slack_max]
      foreach size $eco_buffer_sizes {
        if {$size eq $master} {
          continue
        }
        replace_cell $inst [lindex [get_lib_cells */$size] 0]
        set slack [get_property $endpoint slack_max]
        if {$slack > $best_slack + 0.5 && [get_property $endpoint slack_min] >= $hold_margin} {
          set best $size
          set best_slack $slack
        }
      }
      replace_cell $inst [lindex [get_lib_cells */$best] 0]
      if {$best ne $master} {
        incr resized
      }
    }
  }
  puts "ECO: $resized buffers on late paths resized"
}
# Hold again on the same extracted wires, where the block asks for it: the
# first round's hold repair reads global routes for the nets that it
# changes, and on the top with 6 um M8 and M9 straps nine fill inputs of
# fill6 and fill7 came out of it 0.3 to 1.4 ps short at FF once routed and
# extracted. Their setup lies within the first round's margin, which then
# bars every hold cell, so this round keeps a margin of its own.
if {[info exists eco_second_hold_setup_margin]} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_second_hold_setup_margin
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 0
check_antennas -report_file $build/reports/6_eco_antenna.rpt

run_hook after_eco
save_stage 6_eco
routed_report 6_eco
