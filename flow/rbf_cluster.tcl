# rbf_cluster settings

set site asap7sc7p5t
set slice_master rbf_slice
set slice_count 8

# West strip for the fill port registers, spine for ingress, transport and
# crossbar, channels between slices, and margins at the south and north.
# The slice's pins sit on its own M4 and M5 tracks (0.048 um pitch), so each
# slice origin must lie on the top's tracks as well as on its rows: y on a
# multiple of 2.16 um (rows of 0.27, M4 tracks of 0.048) and x on a multiple
# of 0.432 um (sites of 0.054, M5 tracks of 0.048). With a channel of
# 11.88 um and a margin of 10.26 um six of the eight slices had their east
# and west pins between the top's tracks. The channel of 10.26 um makes the
# slice pitch 153.36 um, 71 steps of 2.16.
set strip_width 20.304
set spine_width 64.0
set slice_channel 10.26
set margin 10.80

# Rows stop this far from a slice
set macro_halo 1.0

proc slice_size {} {
  set master [[ord::get_db] findMaster $::slice_master]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc slice_origin {index} {
  lassign [slice_size] - height
  list $::strip_width [expr {$::margin + $index * ($height + $::slice_channel)}]
}

proc block_floorplan {} {
  lassign [slice_size] slice_width slice_height
  set width [snap [expr {$::strip_width + $slice_width + $::spine_width}] 0.054]
  set height [expr {2 * $::margin + $::slice_count * $slice_height + ($::slice_count - 1) * $::slice_channel}]
  set height [expr {ceil($height / 0.54) * 0.54}]
  puts [format "floorplan: slice %.2f x %.2f um, die %.2f x %.2f um" $slice_width $slice_height $width $height]
  initialize_floorplan -site $::site -die_area "0 0 $width $height" -core_area "0 0 $width $height"
  source $::platform/openRoad/make_tracks.tcl
  set_layers
}

# Slices in one column, all R0, u_slice_0 at the bottom
proc place_block_macros {} {
  set names {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != $::slice_count} {
    error "expected $::slice_count $::slice_master, found [llength $names]"
  }
  foreach name $names index [lsort -integer [lmap name $names {regsub {.*_} $name {}}]] {
    place_macro -macro_name $name -location [slice_origin $index] -orientation R0
  }
  foreach inst [macros] {
    $inst setPlacementStatus FIRM
  }
}

# Registers that drive a slice's inputs on its east edge stand in a band of
# the spine beside the slice, in a region of their own. Without it the
# placer pulls a register with one wire to the slice and several to the
# crossbar or the bus next to these, and the slice's input budget cannot
# cover the way back. The ingress registers of the beat join them: each has
# one wire from the slice and one to its transport register, so the placer
# was free to slide it along that line, and it drew those of slices 1, 6
# and 7 up to 400 um towards the crossbar, past what the slice's output
# budget leaves for the wire. Registers that take a slice's outputs and fan
# out into the spine (valid, requests, channel heads) stay outside the band.
set side_band 10.0

# Registers whose data output drives the net, also through inverters and
# buffers
proc driving_registers {net {depth 2}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        lappend found {*}[driving_registers $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Registers whose data input the net drives, also through inverters and
# buffers, and whose own output has a single load
proc single_load_registers {net {depth 2}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
      set output [[$inst findITerm QN] getNet]
      if {$output ne "NULL" && [llength [lsearch -all -inline -not [lmap load [$output getITerms] {$load isInputSignal}] 0]] == 1} {
        lappend found $inst
      }
    } elseif {$depth > 0 && [regexp {^(INV|BUF)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[single_load_registers $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc block_regions {} {
  set block [ord::get_db_block]
  lassign [slice_size] slice_width slice_height
  foreach inst [macros] {
    if {[[$inst getMaster] getName] ne $::slice_master} {
      continue
    }
    set name [$inst getName]
    lassign [slice_origin [regsub {.*_} $name {}]] x y
    set middle [expr {[lindex [$inst getLocation] 0] + [dbu $slice_width] / 2}]
    set registers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"
          || [[$iterm getMTerm] getName] in {clk rst_n test_mode test_scan_en}} {
        continue
      }
      lassign [$iterm getAvgXY] - pin_x
      if {$pin_x > $middle} {
        lappend registers {*}[driving_registers $net]
      }
    }
    set inputs [llength [lsort -unique $registers]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] - pin_x
      if {$pin_x > $middle} {
        lappend registers {*}[single_load_registers $net]
      }
    }
    set registers [lsort -unique $registers]

    set east [expr {$x + $slice_width + $::macro_halo}]
    set region [odb::dbRegion_create $block ${name}_side]
    odb::dbBox_create $region [dbu $east] [dbu $y] [dbu [expr {$east + $::side_band}]] [dbu [expr {$y + $slice_height}]]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region ${name}_side]
    foreach register $registers {
      $group addInst $register
    }
    puts "regions: [llength $registers] registers beside $name, $inputs of them driving it"
  }
}

# Registers that drive an output port directly or through one gate, and
# those that a fill or context input reaches through one gate, are placed at
# their port after the first timed placement, and stay there while the rest
# is placed around them. The placer drew the ready and valid registers of
# fill 0 170 um into the top, and fill0_ready and fill0_valid missed their
# budgets by 25 and 9 ps.
set port_register_inputs {fill* ctx_*}

proc port_register_drivers {net depth gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      lappend found $inst
    } elseif {$depth > 0} {
      set gate [expr {![regexp {^(INV|BUF)} $master]}]
      if {$gate && $gates == 0} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[port_register_drivers [$input getNet] [expr {$depth - 1}] [expr {$gates - $gate}]]
        }
      }
    }
  }
  return $found
}

proc port_register_loads {net depth gates} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      set gate [expr {![regexp {^(INV|BUF)} $master]}]
      if {$gate && $gates == 0} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[port_register_loads [$output getNet] [expr {$depth - 1}] [expr {$gates - $gate}]]
        }
      }
    }
  }
  return $found
}

proc place_port_registers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inset [dbu 2.0]
  set far [dbu 40.0]
  set placed {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [string match test_* [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      set registers [port_register_drivers $net 3 1]
    } else {
      set registers {}
      foreach pattern $::port_register_inputs {
        if {[string match $pattern [$bterm getName]]} {
          set registers [port_register_loads $net 3 1]
        }
      }
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    foreach register $registers {
      lassign [$register getLocation] register_x register_y
      if {abs($register_x - $x) + abs($register_y - $y) > $far} {
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend placed $register
      }
    }
  }
  puts "placement: [llength $placed] port registers moved to their ports"
  return $placed
}

proc block_pin_groups {} {
  set core [[ord::get_db_block] getCoreArea]
  set width [microns [$core dx]]
  set height [microns [$core dy]]
  lassign [slice_size] - slice_height
  set middle [expr {$height / 2}]

  # Each fill port enters on the west beside its slice's logic band
  for {set index 0} {$index < $::slice_count} {incr index} {
    lassign [slice_origin $index] - y
    set_io_pin_constraint -pin_names [get_ports fill${index}*] \
      -region "left:[expr {$y + 0.6 * $slice_height}]-[expr {$y + $slice_height - 1}]"
  }

  # Write channels and the context port leave east, beside the crossbar
  set_io_pin_constraint -pin_names [get_ports {wch* ctx_*}] \
    -region "right:[expr {$middle - 250}]-[expr {$middle + 250}]"

  # Register port, its clock and reset, and test on the north
  set_io_pin_constraint -pin_names [get_ports {csr_* reg_clk reg_rst_n test_*}] \
    -region "top:1-[expr {$width - 1}]"

  # Core clock and reset at the middle of the east edge
  place_pin -pin_name clk -layer M4 -location [list $width $middle] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M4 -location [list $width [expr {$middle + 1.2}]] -force_to_die_boundary
}

proc place_block_pins {} {
  block_pin_groups
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.144
}

# Power grid: rails, M5 and M6 straps where the top's own cells stand, M7
# straps over the whole die that land on the slices' M6 pins, and M8 and M9
# straps fed by the bumps
proc block_power_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
  # M8 and M9 carry only supply, and the drop from the bumps to the slices
  # runs mostly in them: straps of the deck's widest (2 um) at its spacing
  # for long edges (1 um) give them twice the metal of 1.6 um at a 10 um pitch
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.5
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # V6 cuts at the default pitch break the spacing rule of the deck
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  # V8 cuts at the default pitch break the deck
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  define_pdn_grid -name slices -voltage_domains CORE -macro -cells $::slice_master \
    -orient R0 -halo [lrepeat 4 $::macro_halo]
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

  # The bumps feed the grid, so the die edge gets no supply pins
  pdngen -dont_add_pins
}
set power_pins 0

# Scan: four chains on clk (32 to 35) and one on reg_clk (36); the slices'
# chains 0 to 31 run through their own ports
set scan_chains {{clk 4 32} {reg_clk 1 36}}
# Gates in chain order by nearness, since the ingress gates share one band
set scan_nearest_gate 1

# Placement
set place_density 0.50

# Bumps at a 50 um pitch both ways, VDD and VSS in a checkerboard. Each bump
# is modelled as the M9 straps of its net under a 20 x 20 um pad, given as
# points 2 um apart along them, for the IR check's power sources.
set bump_pitch 50.0
set bump_pad 20.0

proc write_power_sources {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set half [expr {$::bump_pad / 2}]
  set points {VDD {} VSS {}}
  set bumps 0
  for {set column 0} {$::bump_pitch * ($column + 0.5) < [microns [$die xMax]]} {incr column} {
    for {set row 0} {$::bump_pitch * ($row + 0.5) < [microns [$die yMax]]} {incr row} {
      set x [expr {$::bump_pitch * ($column + 0.5)}]
      set y [expr {$::bump_pitch * ($row + 0.5)}]
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      incr bumps
      foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
            continue
          }
          set strap_x [microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
          if {abs($strap_x - $x) > $half} {
            continue
          }
          for {set point [expr {$y - $half}]} {$point <= $y + $half} {set point [expr {$point + 2.0}]} {
            if {$point >= [microns [$sbox yMin]] && $point <= [microns [$sbox yMax]]} {
              dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point]
            }
          }
        }
      }
    }
  }
  set out [open $file w]
  puts $out "# $bumps bumps at $::bump_pitch um, pads of $::bump_pad um, VDD at the south-west corner"
  puts $out "\[power\]"
  foreach net {VDD VSS} {
    puts $out "sources.$net = \[[join [dict get $points $net] {, }]\]"
  }
  close $out
  puts "power: $bumps bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS source points"
}

# Ports
set port_buffer BUFx4_ASAP7_75t_R
# The register port's inputs reach their clk registers under a crossing bound
# that counts reg_clk's latency, so their wires first show their real budget
# after the clock tree. Held from placement on, csr_addr[9] kept a 430 um
# unbuffered net (71 fF, 510 ps) that the tree stage's repair could not touch.
# The slices' scan inputs cross the top from its north edge with no timing
# to speak of, and held, two of them kept 360 um nets over the slew limit.
set free_ports {csr_* test_scan_in*}

# Clock tree: one tree for the top's registers and the eight slice clock
# pins, which it balances against each slice's insertion delay from its view.
# The top's registers wait for the slices' own trees, so every picosecond
# of the way to the farthest slice pin comes back on all of them, and the
# 5% derates on that latency cost hold at every port. Large buffers up to
# 120 um apart took the slice pins from 510 to 415 ps and the mean arrival
# from 860 to 736 ps at the slow corner.
set cts_root_buffer BUFx24_ASAP7_75t_R
set cts_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set cts_buffer_distance 120
# Skew target across the cluster, the slices' own trees included
set cts_max_skew 120
# Hold margin as in the slice
set hold_margin 3
# The ports' hold comes from the derates on the clock latency, up to 140 ps
# on 2,300 fill bits at the slow corner, and with buffers alone the repair
# stopped at its cell limit 130 ps short. The kit's hold cells, barred with
# the other narrow cells everywhere else, close it with about as many cells.
set hold_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}
# Hold cells from the fastest to the slowest, for the ECO's step down
set hold_cell_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# Routing: a quarter of each layer's tracks is kept back for the router
set route_adjustment 0.25

# ECO: share of each slew limit kept in hand
set eco_slew_margin 15
# Setup slack that the ECO aims for, so that its repair works on every
# endpoint near the limit and not only on those that fail
set eco_setup_margin 15
# Hold buffers that the routed block does not need come out on late paths
set eco_hold_buffer_removal 1
# Buffer sizes that the ECO tries on late paths, on the extracted wires
set eco_buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL}
# Hold repair in the ECO's second round too (flow/eco.tcl), down to 5 ps of
# setup: a hold cell takes about 4 ps at SS
set eco_second_hold_setup_margin 5

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
