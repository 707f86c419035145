# rbf_slice settings

set site asap7sc7p5t
set target_utilization 0.63
set aspect 1.5
# The target holds for the routed slice. Its cells grew by 10.7% from the
# floorplan's estimate to the filled block (7,469 to 8,269 um2 at ed9fe43),
# with the clock tree, repair and hold cells. The core is sized for 9% of
# that growth, which puts the routed block near 63.5% and keeps the placed
# one above 61%.
set routed_growth 1.09

# Pin channels between mirrored macro pairs, and the channel east of the tag
# arrays, whose pins face east
set pin_channel 12.0
set east_channel 12.0

# Rows stop this far from a macro
set macro_halo 1.0

# The capture registers take a strip down the middle of each channel. The
# placer keeps every other cell out of a region, and the macros' input logic,
# hold buffers and clock buffers need the rows beside the pins.
set capture_strip 4.0

# A gap between the stacked tag arrays, so that the upper one's lowest pins
# can be reached clear of the lower one's obstruction
set tag_gap 1.08

# Masters and their sizes (um)
set data_master fakeram_256x128
set tag_master fakeram7_256x32

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Core size: cells and macros at the target utilization, 1.5:1 wide, and no
# narrower than the macro row
proc block_core_size {} {
  lassign [scan_cell_area] std_area macro_area
  lassign [master_size $::data_master] data_width
  lassign [master_size $::tag_master] tag_width
  lassign [master_size $::env(TAP_CELL)] tap_width tap_height
  set row_width [expr {8 * $data_width + $tag_width + 4 * $::pin_channel + $::east_channel}]
  # Taps: two end caps and one every 25 um in each row, from a first guess
  set width [expr {sqrt(($std_area + $macro_area) / $::target_utilization * $::aspect)}]
  set taps [expr {($width / $::aspect / $tap_height) * (2 + $width / 25.0)}]
  set std_area [expr {$std_area + $taps * $tap_width * $tap_height}]
  set area [expr {($std_area * $::routed_growth + $macro_area) / $::target_utilization}]
  set width [expr {max(sqrt($area * $::aspect), $row_width)}]
  set height [expr {$width / $::aspect}]
  puts [format "floorplan: cells %.0f um2 with scan and taps, macros %.0f um2, macro row %.2f um" \
    $std_area $macro_area $row_width]
  # Two rows a step, so that the rails at top and bottom are alike
  list [snap $width 0.054] [snap $height 0.54]
}

proc block_floorplan {} {
  lassign [block_core_size] width height
  initialize_floorplan -site $::site -die_area "0 0 $width $height" -core_area "0 0 $width $height"
  source $::platform/openRoad/make_tracks.tcl
  set_layers
}

# Natural order of instance names, so that u_data_10 follows u_data_9
proc natural_sort {names} {
  lsort -dictionary $names
}

proc insts_of {master_name} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  natural_sort $found
}

# West to east: color 0-3, depth 0-3, tags stacked at the east end. Pins
# are on the left edge in R0, so MY turns them east: the even macro of a pair
# is MY and faces the odd one (R0) across its pin channel, and the pairs
# stand back to back.
proc place_block_macros {} {
  set data [insts_of $::data_master]
  set tags [insts_of $::tag_master]
  if {[llength $data] != 8 || [llength $tags] != 2} {
    error "expected 8 $::data_master and 2 $::tag_master, found [llength $data] and [llength $tags]"
  }
  lassign [master_size $::data_master] data_width
  lassign [master_size $::tag_master] tag_width tag_height

  set x 0.0
  foreach name $data index {0 1 2 3 4 5 6 7} {
    set orient [expr {$index % 2 ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list [snap $x 0.001] 0] -orientation $orient
    set x [expr {$x + $data_width}]
    if {$index % 2 == 0} {
      set x [expr {$x + $::pin_channel}]
    }
  }
  foreach name $tags row {0 1} {
    place_macro -macro_name $name -location [list [snap $x 0.001] [expr {$row * ($tag_height + $::tag_gap)}]] -orientation MY
  }
  foreach inst [macros] {
    $inst setPlacementStatus FIRM
  }
}

# Each cache's capture register and BIST mismatch flops stay in the pin
# channel of the macro whose output they take: capture_data bits 128m to
# 128m+127 come from data macro m, capture_tag from the cache's tag macro.
# Left free, the placer draws them toward the line buffer and out of the
# channels, and the read data then crosses the macro row on M5 and M6.
proc place_block_regions {} {
  set block [ord::get_db_block]
  lassign [master_size $::data_master] - data_height
  set channels {}
  foreach inst [macros] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_array\[(\d)\]\.u_array\.(?:g_data\[(\d)\]\.u_data|u_tag)\.u_macro$} $name -> cache macro]} {
      continue
    }
    if {$macro eq ""} {
      set macro 4
    }
    set box [$inst getBBox]
    set channel [expr {$macro == 4 ? $::east_channel : $::pin_channel}]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {[$box xMax] + [dbu [expr {($channel - $::capture_strip) / 2}]]}]
    } else {
      set x0 [expr {[$box xMin] - [dbu [expr {($channel + $::capture_strip) / 2}]]}]
    }
    set x1 [expr {$x0 + [dbu $::capture_strip]}]
    dict lappend channels "$x0 $x1" "$cache $macro"
  }
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_array\[(\d)\]\.u_array\.capture_data\[(\d+)\]} $name -> cache bit]} {
      dict lappend members "$cache [expr {$bit / 128}]" $inst
    } elseif {[regexp {^g_array\[(\d)\]\.u_array\.capture_tag\[} $name -> cache]} {
      dict lappend members "$cache 4" $inst
    } elseif {[regexp {^g_array\[(\d)\]\.u_array\.bist_mismatch\[(\d)\]} $name -> cache macro]} {
      dict lappend members "$cache $macro" $inst
    }
  }
  set index 0
  dict for {span macros} $channels {
    lassign $span x0 x1
    set region [odb::dbRegion_create $block "capture_$index"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 0 $x1 [dbu [expr {$data_height + 2 * $::macro_halo}]]
    set group [odb::dbGroup_create $region "capture_$index"]
    set count 0
    foreach key $macros {
      foreach inst [dict get $members $key] {
        $group addInst $inst
        incr count
      }
    }
    puts [format "regions: capture_%d at x %.2f-%.2f um holds %d registers" $index [microns $x0] [microns $x1] $count]
    incr index
  }
}

proc block_pin_groups {} {
  set core [[ord::get_db_block] getCoreArea]
  set width [microns [$core dx]]
  set height [microns [$core dy]]
  lassign [master_size $::data_master] - macro_height
  set band_low [expr {$macro_height + 2.0}]

  # Fill pins enter the logic band on the west, above the macro row
  set_io_pin_constraint -pin_names [get_ports {fill_*}] -region "left:$band_low-[expr {$height - 1}]"
  set_io_pin_constraint -pin_names [get_ports {flush_* slot_* ctx_* rbus_* bist_busy}] -region "right:1-[expr {$height - 1}]"
  set_io_pin_constraint -pin_names [get_ports {test_*}] \
    -region "top:[expr {0.75 * $width}]-[expr {$width - 1}]"

  # Clock and reset at mid-height on the east edge, beside the spine's tree
  set middle [expr {$height / 2}]
  place_pin -pin_name clk -layer M4 -location [list $width $middle] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M4 -location [list $width [expr {$middle + 1.2}]] -force_to_die_boundary
}

proc place_block_pins {} {
  block_pin_groups
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144
}

# Power grid: M1 and M2 rails, M5 and M6 straps over the whole core. The
# M5 straps also cross every SRAM and land on its M4 supply bars, and the
# M6 straps are the slice's supply pins, on which the top's M7 lands.
proc block_power_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  # M5 every 2.7 um: at 5.4 um two pin channels kept a single strap clear of
  # the macro halos, and the drop in them reached 0.59% against 0.5%
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $::data_master $::tag_master] \
    -orient {R0 MY} -halo [lrepeat 4 $::macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}

  pdngen
}
set power_pins 1

# Scan: four chains on clk, test_scan_in[0..3] to test_scan_out[0..3]
set scan_chains {{clk 4 0}}

# Placement
set place_density 0.60

# Ports
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# Skew target of the slice tree, spread among the SRAMs
set cts_max_skew 60
# Hold is repaired to 3 ps above zero at both corners, a small allowance for
# the gap between estimated and extracted wires; every ps more costs
# thousands of buffers on the scan links
set hold_margin 3

# Routing: a quarter of each layer's tracks is kept back for the router
set route_adjustment 0.25

# ECO: share of each slew limit kept in hand
set eco_slew_margin 15
set eco_setup_margin 0
# and on nets longer than this, the margin kept in hand
set eco_long_net_um 100
set eco_long_net_slew_margin 30

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
