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

# Put every lower gate at the centroid of its sinks before the tree builder runs. The builder moves
# the gates there itself, but only after it has built the tree above them to their placed positions.
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
foreach gate $gates {
  set instance [odb_instance $gate]
  if {$instance ni $held} {
    lassign [leaf_centroid $instance] x y
    $instance setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  }
}

# Drive each gate's lower gates from a buffer beside it, and its registers and SRAM pins from another
# where the gate is first-level or has both kinds of load, since the gate cell is too weak for such
# branches. The tree builder gets only nets of registers and SRAM pins, because it takes gates for
# macro sinks and clusters them through buffers hundreds of microns away. A buffer of the builder's
# own list on a net would make it skip the net.
set clock_nets [list $register_net]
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
  if {[llength $sinks] && ($first_level || [llength $lower])} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $sinks \
      -location [list [expr {$x + 3}] $y] -buffer_name clk_gate_driver -net_name clknet_gate_driver]
    lappend held [odb_instance $buffer]
    set net [get_nets [output_net $buffer]]
  }

  # Leave a net of one leaf cluster or less to its driver, unless it reaches an SRAM, whose clock
  # pins need a buffer beside them
  if {[llength $sinks] > 8 || $macros} {
    lappend clock_nets [string map {[ \\[ ] \\]} [get_name $net]]
  }
}
lappend clock_nets axi_clk
puts "clock trunk: [llength $gates] gates, $feeders lower-gate feeders"

# Legalize the new structure, then hold the gates and their drivers where they are while the tree is built
detailed_placement
foreach instance $held {
  $instance setPlacementStatus FIRM
}

# Build without dummy loads, which added 1,120 inverters that only balanced the builder's own levels
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -dont_use_dummy_load -clk_nets [join $clock_nets " "]]]
puts "clock trunk: [llength $clock_nets] nets left to the tree builder"
