# Abstract and timing view of a block, one corner a session

source flow/common.tcl

set corner $::env(VIEW_CORNER)
if {$corner ne "slow"} {
  set ::env(STD_LIB_FILES) $::env([string toupper $corner]_STD_LIB_FILES)
}
set ::views_without_drivers 1
set ::clock_tree_built [expr {[string index $::env(VIEW_STAGE) 0] >= 5}]
load_stage $::env(VIEW_STAGE)
file mkdir $build/views

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# A routed stage's views take the wires that the stage itself was timed on,
# extracted from its DEF with the vias' resistance (flow/extract.tcl).
if {[string match 6_* $::env(VIEW_STAGE)]} {
  set stage_spef $build/$::env(VIEW_STAGE).spef
  if {![file exists $stage_spef]} {
    error "views: no extraction of $::env(VIEW_STAGE) at $stage_spef"
  }
  read_spef $stage_spef
} else {
  estimate_parasitics -placement
}

# The abstract keeps the block's shapes as drawn, grown by one unit only.
# With the default growth they merged over the ends of the wires that leave
# the east pins inside the block, and the top's router broke the spacing to
# them at 6 to 8 pins of every slice. Blocked up to the edge on every layer,
# the north test pins could only be reached by a via into the block's M6.
# A hook may add options, such as closing the block's inside. The raw
# abstract then gives each signal pin its own wire (flow/abstract_pins.py).
if {$corner eq "slow"} {
  set ::abstract_options {}
  run_hook before_abstract
  write_abstract_lef -bloat_factor 1 {*}$::abstract_options $build/views/$block.raw.lef

  # The abstract merges the metal of neighbouring nets into one obstruction,
  # so the metal of every net within 2 um of the edges is written out too.
  # A pin then grows over its own wire only (flow/abstract_pins.py).
  set edge_margin [dbu 2.0]
  set die [[ord::get_db_block] getDieArea]
  set inner [list [expr {[$die xMin] + $edge_margin}] [expr {[$die yMin] + $edge_margin}] \
    [expr {[$die xMax] - $edge_margin}] [expr {[$die yMax] - $edge_margin}]]
  set metal [open $build/views/$block.edge_metal.tsv w]
  puts $metal "# net\tlayer\tx0\ty0\tx1\ty1 (um), and pin\tname\tnet"
  foreach bterm [[ord::get_db_block] getBTerms] {
    puts $metal "pin\t[$bterm getName]\t[[$bterm getNet] getName]"
  }
  proc edge_rect {out net layer x0 y0 x1 y1 inner} {
    lassign $inner ix0 iy0 ix1 iy1
    if {$x0 >= $ix0 && $y0 >= $iy0 && $x1 <= $ix1 && $y1 <= $iy1} {
      return
    }
    puts $out [join [list $net [$layer getName] [microns $x0] [microns $y0] [microns $x1] [microns $y1]] "\t"]
  }
  proc edge_via {out net via x y inner} {
    foreach box [$via getBoxes] {
      edge_rect $out $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $inner
    }
  }
  set shape_iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shape_iterator begin $wire
      while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          edge_via $metal $name $via {*}[$shape getViaXY] $inner
        } else {
          set box [$shape getBox]
          edge_rect $metal $name [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inner
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          edge_via $metal $name $via {*}[$box getViaXY] $inner
        } else {
          edge_rect $metal $name [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inner
        }
      }
    }
  }
  close $metal
}

write_timing_model -library_name ${block}_$corner $build/views/$block.$corner.lib
