foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $::env(PNR_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SPARE CELLS
set spare_pattern spare_*
if {[info exists ::env(PNR_PICTURE_SPARES)]} {
  set spare_pattern $::env(PNR_PICTURE_SPARES)
}
set spare_cells 0
set spare_clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $spare_pattern $name]} {
    incr spare_cells
    if {[regexp {^spare_(\d+)_} $name -> cluster]} {
      dict incr spare_clusters $cluster
    }
  }
}
set design [$block getName]
if {$spare_cells == 0} {
  puts "picture: $design has no spare cells ($spare_pattern)"
} elseif {[dict size $spare_clusters] > 0} {
  puts "picture: $design has $spare_cells spare cells in [dict size $spare_clusters] clusters ($spare_pattern), drawn in magenta"
} else {
  puts "picture: $design has $spare_cells spare cells ($spare_pattern), drawn in magenta"
}

# CELLS AND NETS DRAWN OVER THE SPARES
# A list of cells and nets ("inst NAME" or "net NAME" a line), such as those that an ECO used and
# routed or the top's clock trunk, is drawn over the spares, the nets in group 0 and the cells in
# group 1.
set change_insts {}
set change_nets {}
if {[info exists ::env(PNR_PICTURE_CHANGES)]} {
  set stream [open $::env(PNR_PICTURE_CHANGES)]
  while {[gets $stream line] >= 0} {
    lassign $line kind name
    if {$kind eq "inst" && [$block findInst $name] ne "NULL"} {
      lappend change_insts $name
    } elseif {$kind eq "net" && [$block findNet $name] ne "NULL"} {
      lappend change_nets $name
    } else {
      error "picture: $::env(PNR_PICTURE_CHANGES) names $kind $name, which $design lacks"
    }
  }
  close $stream
  puts "picture: [llength $change_insts] cells and [llength $change_nets] nets of the list drawn over the spares"
}

# AREAS
# The whole die with a margin for the pin marks, and at a level with hardened blocks the strip
# above them, with the blocks cut a quarter of the strip's height below its lower edge.
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
set margin [expr {0.02 * [microns [$die dx]]}]
set die_area [list [expr {[microns [$die xMin]] - $margin}] [expr {[microns [$die yMin]] - $margin}] \
  [expr {[microns [$die xMax]] + $margin}] [expr {[microns [$die yMax]] + $margin}]]

# The hardened blocks are told from the SRAMs, which are blocks too, by their height.
set blocks_top {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getHeight] > [$die dy] / 2} {
    set top [[$inst getBBox] yMax]
    if {$blocks_top eq {} || $top > $blocks_top} {
      set blocks_top $top
    }
  }
}
set strip_area {}
if {[info exists ::env(PNR_PICTURE_STRIP)]} {
  if {$blocks_top eq {}} {
    error "picture: $design holds no hardened block, so it has no strip to draw"
  }
  set strip_bottom [microns $blocks_top]
  set die_top [microns [$die yMax]]
  set edge [expr {$margin / 4}]
  set strip_area [list [expr {[microns [$die xMin]] - $edge}] [expr {$strip_bottom - ($die_top - $strip_bottom) / 4}] \
    [expr {[microns [$die xMax]] + $edge}] [expr {$die_top + $edge}]]
}

# VIEW
# Highlighting needs the GUI, so the pictures are drawn in a GUI session that runs offscreen and
# ends with the script. Every display control is set here, because the GUI otherwise starts from
# the display settings that an interactive session saved.
proc save_picture {path area width} {
  file delete $path
  save_image -area $area -width $width $path
  # save_image only warns when it cannot write the file.
  if {![file exists $path]} {
    error "picture: $path was not written"
  }
}

proc draw {} {
  gui::set_display_controls * visible false
  foreach control {Layers/* Nets/* Instances/* Shape\ Types/* Misc/Instances/Names Misc/Instances/Pins
    Misc/Instances/Blockages Misc/Detailed\ view} {
    gui::set_display_controls $control visible true
  }

  # Supply nets, the strap layers, fill cells and signal wires are hidden so the cells and macros
  # show. With the detailed view a cell is drawn at any scale, as an outline or a point.
  foreach control {Nets/Power Nets/Ground Instances/Physical/Fill\ cell Shape\ Types/Routing/*
    Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2} {
    gui::set_display_controls $control visible false
  }

  # Highlights are drawn over everything else, and group 3 is magenta.
  if {$::spare_cells > 0} {
    select -type Inst -name $::spare_pattern -highlight 3
    gui::clear_selections
  }
  foreach name $::change_nets {
    select -type Net -name $name -highlight 0
  }
  foreach name $::change_insts {
    select -type Inst -name $name -highlight 1
  }
  gui::clear_selections

  set width 1200
  if {[info exists ::env(PNR_PICTURE_WIDTH)]} {
    set width $::env(PNR_PICTURE_WIDTH)
  }
  save_picture $::env(PNR_PICTURE) $::die_area $width

  if {$::strip_area ne {}} {
    set width 2000
    if {[info exists ::env(PNR_PICTURE_STRIP_WIDTH)]} {
      set width $::env(PNR_PICTURE_STRIP_WIDTH)
    }
    save_picture $::env(PNR_PICTURE_STRIP) $::strip_area $width
  }
}
gui::show draw false
