# Clock tree fanout and skew balance

set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement
set ::dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

proc pin_location {pin} {
  set instance [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
  lassign [$instance getLocation] x y
  return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

proc load_pins {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

proc output_net {pin} {
  get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
}

proc is_clock_cell {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || $master eq "sg13g2_slgcp_1"}
}

# Split pins into groups of at most eight by halving along the longer side of their spread
proc bisect {pins} {
  if {[llength $pins] <= 8} {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lappend points [concat [pin_location $pin] [list $pin]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]]
}

# Keep every clock driver within the Liberty fanout limit of 8. The tree builder leaves
# unbuffered H-tree levels at a buffer distance of 450 um, with up to 32 loads on one buffer.
set split 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [get_nets -hierarchical *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || ![sta::is_clock $driver]} {
      continue
    }
    set loads [load_pins $net]
    if {[llength $loads] <= 8} {
      continue
    }
    foreach group [bisect $loads] {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $group \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] -buffer_name clk_split -net_name clknet_split
      incr split
    }
    set changed 1
  }
}
puts "clock balance: $split buffers keep clock fanout within 8"
estimate_parasitics -placement

# Delay some loads of a net by a chain of delay cells and a buffer, counting each cell at its
# largest expected delay, so that a chain falls short rather than overshoots. The buffer drives
# the loads, since a delay cell is too weak for a long branch.
proc pad {net pins delay} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set cells {}
  set remaining $delay
  while {$remaining >= 0.8 * 0.68 + 0.12} {
    lappend cells sg13g2_dlygate4sd3_1
    set remaining [expr {$remaining - 0.68}]
  }
  while {$remaining > 0.08} {
    lappend cells sg13g2_buf_8
    set remaining [expr {$remaining - 0.12}]
  }
  foreach cell [lsort -decreasing $cells] {
    set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location $location -buffer_name clk_skew -net_name clknet_skew]
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  return [llength $cells]
}

# Find the earliest and latest sink below a pin
proc subtree_range {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::subtree $name]} {
    return [dict get $::subtree $name]
  }
  if {[dict exists $::arrival $name]} {
    set time [dict get $::arrival $name]
    return [list $time $time]
  }
  if {![is_clock_cell $pin]} {
    return {}
  }
  set earliest 1e9
  set latest -1e9
  foreach load [load_pins [output_net $pin]] {
    set range [subtree_range $load]
    if {$range eq ""} {
      continue
    }
    lassign $range early late
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  dict set ::subtree $name [list $earliest $latest]
  return [list $earliest $latest]
}

# Walk down from a net and delay each branch whose sinks all end early; loads that need
# about the same delay share one chain
proc balance {net target} {
  set early {}
  foreach load [load_pins $net] {
    set range [subtree_range $load]
    if {$range eq ""} {
      continue
    }
    lassign $range first last
    if {$last - $first > $::spread && [is_clock_cell $load]} {
      balance [output_net $load] $target
    } elseif {$target - $last > $::tolerance} {
      lappend early [list $load [expr {$target - $last}]]
    }
  }
  set early [lsort -real -index 1 $early]
  while {[llength $early]} {
    set shortfall [lindex $early 0 1]
    set group {}
    set rest {}
    foreach entry $early {
      if {[lindex $entry 1] - $shortfall <= $::tolerance} {
        lappend group [lindex $entry 0]
      } else {
        lappend rest $entry
      }
    }
    incr ::padded [pad $net $group $shortfall]
    set early $rest
  }
}

# Pad towards the latest sink of both clocks in two rounds, since each chain's real delay
# is known only once its parasitics are estimated. axi_clk is brought to the same latency,
# so that paths between the clocks see no skew.
set ::tolerance 0.08
set ::macro_lead 0.2
set ::spread 0.25
set ::padded 0
set target ""
foreach round {1 2} {
  set ::arrival [dict create]
  set ::subtree [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set ::arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set macro_pins [get_pins -quiet -filter "name == A_CLK || name == A_BIST_CLK" */u_macro/*]
  foreach pin $macro_pins {
    dict set ::arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  if {$target eq ""} {
    set target [expr {[tcl::mathfunc::max {*}[dict values $::arrival]] - 0.02}]
  }
  # Let each SRAM clock pin lead the registers by 0.2 ns (the specification allows 0.3 ns ahead of the
  # capture register): that helps the read path and the macro's 0.91 ns hold time at its inputs
  foreach pin $macro_pins {
    dict set ::arrival [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] + $::macro_lead}]
  }
  set before $::padded
  foreach port {clk axi_clk} {
    balance [get_nets $port] $target
  }
  estimate_parasitics -placement
  puts [format "clock balance: round %s, %d delay cells towards %.3f ns" $round [expr {$::padded - $before}] $target]
}

# Release the gates and their drivers that were held for the tree builder
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] eq "sg13g2_slgcp_1" || [string match clk_gate_driver* [$instance getName]]} {
    $instance setPlacementStatus PLACED
  }
}
