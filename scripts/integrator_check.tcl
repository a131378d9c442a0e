# Integrator's check of the hand-off views

set supply_layer TopMetal1
set keepout_layer TopMetal2
set listed 10
set failures {}

proc fail {reason} {
  puts "integrator_check: failed: $reason"
  puts "FAIL"
  exit 1
}

# Check the inputs
foreach name {VIEWS ODB CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set views $::env(VIEWS)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

# Read the layout into a database of its own
if {![file isfile $::env(ODB)]} {
  fail "missing layout $::env(ODB)"
}
set layout [odb::dbDatabase_create]
odb::read_db $layout $::env(ODB)
set layout_block [[$layout getChip] getBlock]
set design [$layout_block getName]
set layout_units [[$layout getTech] getDbUnitsPerMicron]
set die [$layout_block getDieArea]
set width [$die dx]
set height [$die dy]

# Give layout shapes relative to the die's lower left corner, as the LEF gives them
proc shift_box {box} {
  set die [$::layout_block getDieArea]
  return [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
}
puts "integrator_check: layout $::env(ODB), $design, [expr {$width / double($layout_units)}] x [expr {$height / double($layout_units)}] um"

# Find the views an integrator reads
set lef $views/$design.lef
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
  set lef $::env(LEF)
}
set liberty $views/${design}_$corner.lib
set sdc $views/${design}_func.sdc
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set cell_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach path [list $lef $liberty $sdc $tech_lef $cell_lef $cell_liberty] {
  if {![file isfile $path]} {
    fail "missing $path"
  }
}
puts "integrator_check: reading $lef, $liberty and $sdc"

# Read the technology, the cells and the abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$lef has no macro $design"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
if {$units != $layout_units} {
  fail "the LEF counts $units units a micron and the layout $layout_units"
}

# Compare the outline
set lef_size "[expr {[$master getWidth] / double($units)}] x [expr {[$master getHeight] / double($units)}] um"
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend failures "the LEF's size is $lef_size, the layout's die [expr {$width / double($units)}] x [expr {$height / double($units)}] um"
}
puts "integrator_check: LEF size $lef_size, [$master getType]"

# Collect the LEF's pins and obstructions
set lef_pins {}
set lef_directions {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [lsort $shapes]
  dict set lef_directions [$mterm getName] [list [$mterm getSigType] [$mterm getIoType]]
}
set lef_obstructions {}
foreach box [$master getObstructions] {
  lappend lef_obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Compare every pin of the layout with the LEF's
set mismatches {}
set layout_pins {}
foreach bterm [$layout_block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[shift_box $box]]
    }
  }
  set shapes [lsort $shapes]
  dict set layout_pins $name $shapes
  if {![dict exists $lef_pins $name]} {
    lappend mismatches "$name is missing from the LEF"
  } elseif {[dict get $lef_pins $name] ne $shapes} {
    lappend mismatches "$name has other shapes in the LEF than in the layout"
  } elseif {[dict get $lef_directions $name] ne [list [$bterm getSigType] [$bterm getIoType]]} {
    lappend mismatches "$name is [dict get $lef_directions $name] in the LEF, [$bterm getSigType] [$bterm getIoType] in the layout"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $layout_pins $name]} {
    lappend mismatches "$name is in the LEF but not in the layout"
  }
}
puts "integrator_check: [dict size $lef_pins] LEF pins against [dict size $layout_pins] layout pins, [llength $mismatches] differ"
foreach line [lrange $mismatches 0 [expr {$listed - 1}]] {
  puts "  $line"
}
if {[llength $mismatches]} {
  lappend failures "[llength $mismatches] pins differ between the LEF and the layout"
}

# Place each signal pin on the edge it touches
set edges {}
set port_edge {}
set off_edge {}
dict for {name shapes} $lef_pins {
  if {[lindex [dict get $lef_directions $name] 0] in {POWER GROUND}} {
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == 0} {
      set edge west
    } elseif {$x1 == [$master getWidth]} {
      set edge east
    } elseif {$y0 == 0} {
      set edge south
    } elseif {$y1 == [$master getHeight]} {
      set edge north
    } else {
      lappend off_edge $name
      continue
    }
    dict incr edges "$edge $layer"
    dict set port_edge [regsub {\[\d+\]$} $name {}] $edge
  }
}
foreach key [lsort [dict keys $edges]] {
  puts "integrator_check: [format %-18s $key] [dict get $edges $key] pin shapes"
}
if {[llength $off_edge]} {
  lappend failures "[llength $off_edge] signal pins lie off the block's edges, among them [join [lrange $off_edge 0 2] {, }]"
}

# Hold the supply pins to the supply layer
set supply_shapes 0
dict for {name shapes} $lef_pins {
  if {[lindex [dict get $lef_directions $name] 0] ni {POWER GROUND}} {
    continue
  }
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  puts "integrator_check: supply pin $name, [llength $shapes] shapes on $layers"
  if {$layers ne $supply_layer} {
    lappend failures "supply pin $name lies on $layers, not $supply_layer alone"
  }
  incr supply_shapes [llength $shapes]
}
if {!$supply_shapes} {
  lappend failures "the LEF has no supply pin"
}

# Keep the supply pins clear of obstructions, so that the chip's grid can land on them
set buried 0
dict for {name shapes} $lef_pins {
  if {[lindex [dict get $lef_directions $name] 0] ni {POWER GROUND}} {
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    foreach obstruction $lef_obstructions {
      lassign $obstruction obstruction_layer a0 b0 a1 b1
      if {$obstruction_layer eq $layer && $a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
        incr buried
        break
      }
    }
  }
}
puts "integrator_check: $buried supply pin shapes under an obstruction"
if {$buried} {
  lappend failures "$buried supply pin shapes lie under an obstruction of their own layer"
}

# Cover every supply wire of the layout on the supply layer by a LEF pin or obstruction
set covers [concat {*}[dict values $lef_pins] $lef_obstructions]
set layout_keepout {}
set uncovered 0
set wires 0
foreach net [$layout_block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {$keepout_layer in $layers} {
        lappend layout_keepout [list $keepout_layer {*}[shift_box $box]]
      }
      if {$supply_layer ni $layers} {
        continue
      }
      incr wires
      lassign [shift_box $box] a0 b0 a1 b1
      set inside 0
      foreach cover $covers {
        lassign $cover layer x0 y0 x1 y1
        if {$layer eq $supply_layer && $x0 <= $a0 && $a1 <= $x1 && $y0 <= $b0 && $b1 <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr uncovered
      }
    }
  }
}
puts "integrator_check: $wires supply wires and vias of the layout on $supply_layer, $uncovered outside every LEF pin and obstruction"
if {$uncovered} {
  lappend failures "$uncovered supply shapes of the layout on $supply_layer are neither pin nor obstruction in the LEF"
}

# Allow on the keep-out layer only what the layout itself has there
if {[[[$layout getTech] findLayer $keepout_layer] getRoutingLevel] <= [$layout_block getMaxRoutingLayer]} {
  fail "signals may route on $keepout_layer, so its wires would have to be read too"
}
foreach bterm [$layout_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $keepout_layer} {
        lappend layout_keepout [list $keepout_layer {*}[shift_box $box]]
      }
    }
  }
}
set macro_keepout 0
foreach instance [$layout_block getInsts] {
  set instance_master [$instance getMaster]
  if {![$instance_master isBlock]} {
    continue
  }
  foreach box [$instance_master getObstructions] {
    if {[[$box getTechLayer] getName] eq $keepout_layer} {
      incr macro_keepout
    }
  }
}
set lef_keepout {}
foreach shape [concat {*}[dict values $lef_pins] $lef_obstructions] {
  if {[lindex $shape 0] eq $keepout_layer} {
    lappend lef_keepout $shape
  }
}
set foreign {}
foreach shape $lef_keepout {
  if {$shape ni $layout_keepout} {
    lappend foreign $shape
  }
}
set hidden {}
foreach shape $layout_keepout {
  if {$shape ni $lef_keepout} {
    lappend hidden $shape
  }
}
puts "integrator_check: $keepout_layer holds [llength $lef_keepout] LEF shapes, [llength $layout_keepout] layout wires and pins, $macro_keepout macro obstructions"
if {[llength $foreign]} {
  lappend failures "[llength $foreign] LEF shapes on $keepout_layer are not the block's own wires or pins"
}
if {[llength $hidden]} {
  lappend failures "[llength $hidden] of the block's wires and pins on $keepout_layer are missing from the LEF"
}
if {$macro_keepout} {
  lappend failures "the block's macros have $macro_keepout obstructions on $keepout_layer, which the chip keeps"
}

# Stop before timing while the abstract differs from the layout
proc report_failures {} {
  foreach reason $::failures {
    puts "integrator_check: failed: $reason"
  }
  if {[llength $::failures]} {
    puts "FAIL"
    exit 1
  }
}
report_failures

# Write a small top that instantiates the block, one top port a block port
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] direction low high
      set low [expr {min($low, $bit)}]
      set high [expr {max($high, $bit)}]
    } else {
      set low $bit
      set high $bit
    }
    dict set buses $base [list $direction $low $high]
  } else {
    dict set buses $name [list $direction "" ""]
  }
}
set top_path $out/chip_top.v
set top [open $top_path w]
puts $top "module chip_top ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
  lassign $entry direction low high
  if {$low eq ""} {
    puts $top "  $direction $name;"
  } else {
    puts $top "  $direction \[$high:$low\] $name;"
  }
}
puts $top "  $design u_block ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
puts $top "endmodule"
close $top
puts "integrator_check: wrote $top_path with [dict size $buses] ports"

# Link the top with the timing view and read the block's constraints as its users do
read_liberty $cell_liberty
read_liberty $liberty
read_verilog $top_path
if {[catch {link_design chip_top} message]} {
  fail "cannot link the top with $liberty: $message"
}
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc under the top: $message"
}

# Note the ports that need no timing: clocks, ports held by case analysis, and ports the layout leaves without logic
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set idle_ports {}
foreach bterm [$layout_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }

  # An input without loads is unread, and an output whose drivers have no input is tied
  set logic 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set logic 1
    }
    foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        set logic 1
      }
    }
  }
  if {!$logic} {
    lappend idle_ports [$bterm getName]
  }
}

# Time every port against its budget at this corner
set held {}
set untimed {}
set worst {}
set failing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    lappend held $name
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {![string is double -strict $setup] && ![string is double -strict $hold]} {
    if {$name ni $idle_ports} {
      lappend untimed $name
    }
    continue
  }
  set key "[dict get $port_edge [regsub {\[\d+\]$} $name {}]] [get_property $port direction]"
  foreach {side slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack]} {
      lappend untimed "$name ($side)"
      continue
    }
    if {![dict exists $worst $key $side] || $slack < [lindex [dict get $worst $key $side] 0]} {
      dict set worst $key $side [list $slack $name]
    }
    if {$slack < 0} {
      lappend failing "$name $side [format %.3f $slack] ns"
    }
  }
}
puts "integrator_check: $corner, worst port slack by edge against the budgets of [file tail $sdc]"
foreach key [lsort [dict keys $worst]] {
  set line [format "  %-12s" $key]
  foreach side {setup hold} {
    if {[dict exists $worst $key $side]} {
      lassign [dict get $worst $key $side] slack name
      append line [format "  %s %+.3f ns at %s" $side $slack $name]
    }
  }
  puts $line
}
puts "integrator_check: clocks [lsort $clock_ports], held by case analysis [lsort $held], [llength $idle_ports] ports without logic in the layout"
if {[llength $untimed]} {
  lappend failures "[llength $untimed] ports have no timing in the view, among them [join [lrange $untimed 0 2] {, }]"
}
if {[llength $failing]} {
  lappend failures "[llength $failing] port paths miss their budget, among them [join [lrange $failing 0 2] {, }]"
}
if {![dict size $worst]} {
  lappend failures "no port path was timed"
}
report_failures
puts "PASS"
