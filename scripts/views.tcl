# Hand-off views of one corner

# Check the inputs
foreach name {ODB CORNER SPEF OUT SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
foreach path [list $::env(ODB) $::env(SPEF) $::env(SDC)] {
  if {![file isfile $path]} {
    error "views: missing $path"
  }
}
set corner $::env(CORNER)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Pick the corner's Liberty; the SRAM's fast view is characterized at -55 C
switch $corner {
  slow_1p08V_125C { set macro_corner slow_1p08V_125C }
  typ_1p20V_25C { set macro_corner typ_1p20V_25C }
  fast_1p32V_m40C { set macro_corner fast_1p32V_m55C }
  default { error "views: unknown corner $corner" }
}

# Read the layout and the Liberty of its cells and macros
read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]
set macro_masters {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach name $macro_masters {
  lappend libraries $kit/sg13g2_sram/lib/${name}_$macro_corner.lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    error "views: missing Liberty $library"
  }
  read_liberty $library
}
puts "views: $corner, $design with [llength [$block getInsts]] instances, macros $macro_masters"

# Time the built tree in the functional mode with the corner's parasitics. The SPEF is read after the SDC,
# because a load that the SDC sets after the parasitics are read is timed wrongly.
# The constraints' set_driving_cell is skipped here: write_timing_model counts a port's driving cell into
# every arc from that port, which the chip's own drivers would then count a second time, and hold at the
# chip's top would read better than it is. On run 017's layout at the fast corner, the driving cell put the
# mean core_clk register arrival 19 ps later (0.970 against 0.951 ns) and moved 7,106 table values of the
# view, by 21 ps at the median and 49 ps at most.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "views: $corner, parasitics from $::env(SPEF)"

# Write the timing view in a session of its own corner
set liberty $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $liberty
puts "views: wrote $liberty"

# Report the mean register clock arrival, which the port budgets count from
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "views: %s, %s mean register clock arrival %.3f ns" $corner $name [mean_clock_arrival $name]]
}

# Write the views that do not depend on the corner from the typical session only
if {$corner ne "typ_1p20V_25C"} {
  exit 0
}

# Leave the physical-only cells out of the plain netlist, as the flow does, and keep every cell in the one with supplies
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_supplies.v
puts "views: wrote $design.v without [llength $physical] physical-only cell types, and ${design}_supplies.v"

# Cover every layer that carries a shape with an obstruction; TopMetal2 carries none, so the chip keeps it
set lef_path $out/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_path

# Collect the supply pins by layer
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend supply_pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Cut the supply pins out of their layer's obstruction, since an obstruction over a pin keeps the chip's vias off it.
# The layer is split into columns at every pin edge, and each column is obstructed where no pin spans it.
set openings {}
dict for {layer pins} $supply_pins {
  set edges [list [$die xMin] [$die xMax]]
  foreach pin $pins {
    lappend edges [lindex $pin 0] [lindex $pin 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {$x0 <= $left && $right <= $x1} {
        lappend spans [list $y0 $y1]
      }
    }
    set free {}
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $bottom} {
        lappend free [list $bottom $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} {
      lappend free [list $bottom [$die yMax]]
    }
    foreach interval $free {
      lassign $interval y0 y1
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        {*}[lmap value [list $left $y0 $right $y1] {expr {$value / double($units)}}]]
    }
  }
  dict set openings $layer $rects
}

# Rewrite the obstruction of each supply layer in the LEF
set file [open $lef_path]
set lines [split [read $file] \n]
close $file
set rewritten {}
set obstructions 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstructions 1
  } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
    set obstructions 0
  }
  if {$obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend rewritten $line
    if {[dict exists $openings $layer]} {
      lappend rewritten {*}[dict get $openings $layer]
    }
    continue
  }
  if {$obstructions && [dict exists $openings $layer] && [regexp {^\s*RECT\s} $line]} {
    continue
  }
  lappend rewritten $line
}
set file [open $lef_path w]
puts -nonewline $file [join $rewritten \n]
close $file
dict for {layer rects} $openings {
  puts "views: $layer obstructed in [llength $rects] rectangles around [llength [dict get $supply_pins $layer]] supply pin shapes"
}
puts "views: wrote $design.lef"
