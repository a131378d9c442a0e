# Clock trunk and gate placement

# Estimate clock wires on Metal4 and Metal5, where the trunk and the upper branches run
set_wire_rc -clock -layers {Metal4 Metal5}

set block [ord::get_db_block]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $::dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $::dbu}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $::dbu}]
set port_y [expr {[$core yMin] / $::dbu}]

proc output_net {instance} {
  get_name [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
}

proc odb_instance {instance} {
  [ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name $instance]]
}

# Sort the port's loads into first-level gates and ungated registers
set gate_pins {}
set register_pins {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} {
    lappend gate_pins $pin
  } else {
    lappend register_pins $pin
  }
}
puts "clock trunk: [llength $gate_pins] gates and [llength $register_pins] registers on clk"

# Buffer the port, then run the trunk to the core centre in two hops of about 390 um. New nets are
# named apart from new buffers (clknet_ and clk_), since a net that shares an instance's name
# comes back only partly annotated from a SPEF.
set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net clk -location [list $port_x [expr {$port_y + 4}]] \
  -buffer_name clk_port_buffer -net_name clknet_port]
set net [output_net $buffer]
set taps {}
foreach step {1 2} {
  set x [expr {$port_x + ($centre_x - $port_x) * $step / 2.0}]
  set y [expr {$port_y + ($centre_y - $port_y) * $step / 2.0}]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net $net -location [list $x $y] -buffer_name clk_trunk -net_name clknet_trunk]
  set net [output_net $buffer]
  lappend taps [list $net $x $y]
}

# Find the centroid of the registers and macro pins below a gate
proc leaf_centroid {gate} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set stack [list $gate]
  while {[llength $stack]} {
    set stack [lassign $stack instance]
    foreach iterm [[[$instance findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[[$sink getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend stack $sink
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

# Put each first-level gate at the trunk tap level with its sinks, so that southern branches
# leave the trunk halfway instead of running back from the centre
set tap_gates [dict create]
foreach pin $gate_pins {
  lassign [leaf_centroid [odb_instance [get_cells -of_objects $pin]]] sink_x sink_y
  set nearest 0
  for {set tap 1} {$tap < [llength $taps]} {incr tap} {
    if {abs($sink_y - [lindex $taps $tap 2]) < abs($sink_y - [lindex $taps $nearest 2])} {
      set nearest $tap
    }
  }
  dict lappend tap_gates $nearest $pin
}

# Place the gates of each tap in a block of six columns above the tap
set held {}
dict for {tap pins} $tap_gates {
  lassign [lindex $taps $tap] tap_net tap_x tap_y
  set index 0
  foreach pin $pins {
    set gate [odb_instance [get_cells -of_objects $pin]]
    set x [expr {$tap_x + (($index % 6) - 3) * 10.0}]
    set y [expr {$tap_y + 8 + ($index / 6) * 10.0}]
    $gate setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
    lappend held $gate
    incr index
  }
  puts "clock trunk: [llength $pins] gates at the tap at ($tap_x, $tap_y)"
}

# Feed the gates of each tap from branch buffers of eight loads each
set branch 0
dict for {tap pins} $tap_gates {
  lassign [lindex $taps $tap] tap_net tap_x tap_y
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net $tap_net -load_pins [lrange $pins $first [expr {$first + 7}]] \
      -location [list [expr {$tap_x - 20 + 10 * $branch}] $tap_y] -buffer_name clk_gates -net_name clknet_gates
    incr branch
  }
}

# Give the ungated registers a branch of their own at the centre
set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [lindex $taps end 0] -load_pins $register_pins \
  -location [list [expr {$centre_x + 30}] $centre_y] -buffer_name clk_registers -net_name clknet_registers]
set register_net [output_net $buffer]

# Put every lower gate at the centroid of its sinks before its branch is built
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
foreach gate $gates {
  set instance [odb_instance $gate]
  if {$instance ni $held} {
    lassign [leaf_centroid $instance] x y
    $instance setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  }
}

# Group pins into clusters of at most eight (the Liberty fanout limit) in as few clusters as can be,
# by cutting the set in two where the halves' spans, each weighted by the square root of its cluster
# count, are least. Halving at the median let the tree builder's leaves span up to 800 um, since the
# ungated registers and the stage words' registers lie in a few groups far apart; such a leaf broke
# the clock pin slew limit. Without the count bound, cuts peeled single pins and the tree grew deep.
# The fewest clusters still left leaves of scattered registers up to 1,200 um wide (run 013's first
# tree), so a leaf is also cut in two while the half-perimeter of its sinks' box exceeds a bound.
proc pin_xy {pin} {
  lassign [[odb_instance [get_cells -of_objects $pin]] getLocation] x y
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# Half-perimeters of the bounding boxes of the first k points, for k from 1 to the count
proc prefix_spans {points} {
  set spans {}
  lassign [lindex $points 0] x_min y_min
  set x_max $x_min
  set y_max $y_min
  foreach point $points {
    lassign $point x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
    lappend spans [expr {$x_max - $x_min + $y_max - $y_min}]
  }
  return $spans
}

proc cluster {points {bound 0}} {
  set clusters {}
  set stack [list $points]
  while {[llength $stack]} {
    set stack [lassign $stack points]
    set count [llength $points]
    set wide [expr {$bound > 0 && $count > 1 && [lindex [prefix_spans $points] end] > $bound}]
    if {$count <= 8 && !$wide} {
      lappend clusters $points
      continue
    }
    set least [expr {max(($count + 7) / 8, $wide ? 2 : 1)}]
    set best_cost 1e18
    foreach axis {0 1} {
      set sorted [lsort -real -index $axis $points]
      set low [prefix_spans $sorted]
      set high [lreverse [prefix_spans [lreverse $sorted]]]
      for {set cut 1} {$cut < $count} {incr cut} {
        set low_groups [expr {($cut + 7) / 8}]
        set high_groups [expr {($count - $cut + 7) / 8}]
        if {$low_groups + $high_groups > $least} {
          continue
        }
        set cost [expr {[lindex $low [expr {$cut - 1}]] * sqrt($low_groups) + [lindex $high $cut] * sqrt($high_groups)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
        }
      }
    }
    lappend stack {*}$best
  }
  return $clusters
}

# Build a branch below a net: a buffer at the centroid of each cluster of loads, then clusters of those
# buffers, until the driver has eight loads or fewer. Buffers start at drive 4; the balance step
# sizes them by their load.
set ::leaf_span 200.0
proc build_branch {net} {
  set pins [get_pins -of_objects $net -filter "direction == input"]
  set levels 0
  while {[llength $pins] > 8 || $levels == 0} {
    set inputs {}
    set bound [expr {$levels == 0 ? $::leaf_span : 0}]
    foreach group [cluster [lmap pin $pins {concat [pin_xy $pin] [list $pin]}] $bound] {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set loads [lmap point $group {lindex $point 2}]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] \
        -buffer_name clk_branch -net_name clknet_branch]
      lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
    }
    set pins $inputs
    incr levels
  }
  return $levels
}

# Drive each gate's lower gates from a buffer beside it, and its registers and SRAM pins from another,
# since the gate cell is too weak for a branch. A net of one leaf cluster or less, within the leaf
# span, stays with its driver, unless it reaches an SRAM, whose clock pins need a buffer beside them.
set branches [list [build_branch $register_net]]
set feeders 0
foreach gate $gates {
  set instance [odb_instance $gate]
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set lower {}
  set sinks {}
  set macros 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
      lappend lower $pin
    } else {
      lappend sinks $pin
      incr macros [[[odb_instance $cell] getMaster] isBlock]
    }
  }
  set first_level [expr {$instance in $held}]
  lassign [$instance getLocation] x y
  set x [expr {$x / $::dbu}]
  set y [expr {$y / $::dbu}]
  if {[llength $lower]} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $lower \
      -location [list [expr {$x + 3}] [expr {$y + 4}]] -buffer_name clk_subgates -net_name clknet_subgates]
    lappend held [odb_instance $buffer]
    incr feeders
  }
  set branch [expr {[llength $sinks] > 8 || $macros}]
  if {[llength $sinks] > 1 && [lindex [prefix_spans [lmap pin $sinks {pin_xy $pin}]] end] > $::leaf_span} {
    set branch 1
  }
  if {[llength $sinks] && ($first_level || [llength $lower] || $branch)} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $sinks \
      -location [list [expr {$x + 3}] $y] -buffer_name clk_gate_driver -net_name clknet_gate_driver]
    lappend held [odb_instance $buffer]
    set net [get_nets [output_net $buffer]]
  }
  if {$branch} {
    lappend branches [build_branch $net]
  }
}
puts "clock trunk: [llength $gates] gates, $feeders lower-gate feeders, [llength $branches] branches of up to [tcl::mathfunc::max {*}$branches] levels"
set clock_nets [list axi_clk]

# Legalize the new structure, then hold the gates and their drivers where they are while the tree is built
detailed_placement
foreach instance $held {
  $instance setPlacementStatus FIRM
}

# The tree builder builds only axi_clk; without dummy loads, which added 1,120 inverters that only balanced its own levels
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -dont_use_dummy_load -clk_nets [join $clock_nets " "]]]
puts "clock trunk: [llength $clock_nets] nets left to the tree builder"
