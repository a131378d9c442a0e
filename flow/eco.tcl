# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(BESTLA_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract with the kit's rules and via resistances, then scale capacitance by 12 % up for the slow
# corner and down for the fast one, which is how sign-off derives its two corners
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set via_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::kit_rules
  set raw $::env(RESULTS_DIR)/$name.spef
  write_spef $raw
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/${name}_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $raw > $spef
    read_spef -corner $corner $spef
  }
  file delete $raw
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s corner, setup %.3f ns, hold %.3f ns" $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Time the routed layout. Every net is estimated from placement first, so that nets the repair creates or
# changes keep an estimate of their wire, and the SPEF then overrides the nets that it covers. Without the
# estimate, new nets were timed with wire-load models, and run 008 came out 0.63 ns worse than the ECO saw.
estimate_parasitics -placement
extract_corners 5_route_extracted
report_slack "routed"

# Note every instance's cell, to tell new and resized cells from the rest
set masters [dict create]
foreach instance [$block getInsts] {
  dict set masters [$instance getName] [[$instance getMaster] getName]
}
remove_fillers

# Balance the clock tree again on the extracted wires. The balance at the tree stage pads branches by
# the placement estimate, which puts branches below wide clock nets of three or more loads up to
# 0.44 ns early (runs/016-clock-estimate.rst), so that padded branches came out the latest on the
# routed layout (run 017: 2.773 ns against the specification's 2.7 ns at the slow corner). Here every
# sink's arrival comes from the extracted wires. Padding cells are taken out above the sinks later
# than 2.55 ns, as far as the earliest sink below each allows with 0.5 ns of skew, and then the clock
# buffer nearest each sink still late is stepped up. The 0.15 ns left below the limit covers routing
# the design again (up to 0.14 ns at one pin between run 015's two routes) and sign-off's extraction.
set ::rebalance_latest 2.55
set ::rebalance_skew 0.5

# Register and SRAM clock pins of both clocks
proc clock_sink_pins {} {
  set macros [get_cells -quiet -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
  set pins {}
  foreach pin [concat [all_registers -edge_triggered -clock_pins] \
                 [get_pins -quiet -filter "name == A_CLK || name == A_BIST_CLK" -of_objects $macros]] {
    if {[get_property $pin direction] eq "input"} {
      lappend pins $pin
    }
  }
  return $pins
}

# The cells of a pin's clock path, from the pin up to the root
proc clock_path_cells {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return $cells
    }
    set cell [get_cells -of_objects $driver]
    lappend cells $cell
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input && (name == A || name == CLK)"]
    if {$pin eq ""} {
      return $cells
    }
  }
}

proc cell_input {cell} {
  get_pins -of_objects $cell -filter "direction == input"
}

proc cell_output {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

# A padding cell can go if it feeds only padding cells (inside a chain), or if its driver is no
# padding cell (a chain of one, whose driver then takes the loads back): the last cell of a longer
# chain drives the branch's wire and stays
proc removable {cell} {
  if {![string match clk_skew* [get_name $cell]]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [cell_output $cell]] -filter "direction == input"]
  set inner [expr {[llength $loads] > 0}]
  foreach load $loads {
    if {![string match clk_skew* [get_name [get_cells -of_objects $load]]]} {
      set inner 0
    }
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [cell_input $cell]] -filter "direction == output"]
  set single [expr {$driver ne "" && ![string match clk_skew* [get_name [get_cells -of_objects $driver]]]}]
  return [expr {$inner || $single}]
}

proc clock_rebalance {} {
  set removed 0
  foreach round {1 2 3 4} {
    set sinks [clock_sink_pins]
    set arrivals [dict create]
    foreach pin $sinks {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    set times [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    puts [format "eco: clock round %d, sinks %.3f to %.3f ns" $round $earliest $latest]
    if {$latest <= $::rebalance_latest} {
      break
    }
    set floor [expr {$::rebalance_latest - $::rebalance_skew}]

    # Earliest sink and sink list below each padding cell on a path to a late sink
    set below [dict create]
    set late {}
    foreach pin $sinks {
      set time [dict get $arrivals [get_full_name $pin]]
      set path [clock_path_cells $pin]
      if {$time > $::rebalance_latest} {
        lappend late [list $time $pin $path]
      }
      foreach cell $path {
        set name [get_name $cell]
        if {[string match clk_skew* $name]} {
          dict lappend below $name [get_full_name $pin]
          if {![dict exists $below "$name min"] || $time < [dict get $below "$name min"]} {
            dict set below "$name min" $time
          }
        }
      }
    }

    # From the latest sink down, take out the padding cell nearest each late sink whose removal keeps
    # its earliest sink above the floor. The saving counts the cell's own delay and its output wire.
    set handled [dict create]
    set chosen {}
    foreach entry [lsort -real -decreasing -index 0 $late] {
      lassign $entry time pin path
      if {[dict exists $handled [get_full_name $pin]]} {
        continue
      }
      foreach cell $path {
        set name [get_name $cell]
        if {![string match clk_skew* $name] || ![removable $cell]} {
          continue
        }
        set saving [expr {[get_property [cell_output $cell] arrival_max_rise] - [get_property [cell_input $cell] arrival_max_rise]}]
        if {[dict get $below "$name min"] - $saving < $floor} {
          continue
        }
        set free 1
        foreach sink [dict get $below $name] {
          if {[dict exists $handled $sink]} {
            set free 0
            break
          }
        }
        if {!$free} {
          continue
        }
        foreach sink [dict get $below $name] {
          dict set handled $sink 1
        }
        lappend chosen $cell
        puts [format "eco: clock padding %s (%s, %.3f ns) out above %d sinks from %.3f to %.3f ns" $name \
          [get_property $cell ref_name] $saving [llength [dict get $below $name]] [dict get $below "$name min"] $time]
        break
      }
    }
    if {![llength $chosen]} {
      break
    }
    remove_buffers {*}$chosen
    incr removed [llength $chosen]
  }
  puts "eco: $removed clock padding cells taken out"
}

# Step up the clock buffer nearest each sink still late, one a path and round, the trunk excepted
set ::clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc clock_step_up {} {
  set stepped 0
  foreach round {1 2 3} {
    set late {}
    set latest 0
    foreach pin [clock_sink_pins] {
      set time [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $time)}]
      if {$time > $::rebalance_latest} {
        lappend late [list $time $pin]
      }
    }
    puts [format "eco: clock step-up round %d, latest %.3f ns, %d sinks late" $round $latest [llength $late]]
    set done [dict create]
    set count 0
    foreach entry [lsort -real -decreasing -index 0 $late] {
      lassign $entry time pin
      foreach cell [clock_path_cells $pin] {
        set name [get_name $cell]
        set index [lsearch -exact $::clock_sizes [get_property $cell ref_name]]
        if {$index < 0 || ![string match clk_* $name] || [regexp {^clk_(port_buffer|trunk)} $name]} {
          continue
        }
        if {[dict exists $done $name]} {
          break
        }
        dict set done $name 1
        if {$index < [llength $::clock_sizes] - 1} {
          replace_cell $cell [lindex $::clock_sizes [expr {$index + 1}]]
          incr count
          break
        }
      }
    }
    if {!$count} {
      break
    }
    incr stepped $count
  }
  puts "eco: $stepped clock buffers stepped up"
}
clock_rebalance
clock_step_up
report_slack "clock balanced on the routed wires"

# Return the nets with a pin over its slew limit
proc slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      set net [get_name [get_nets -of_objects [get_pins $pin]]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Put a strong buffer beside the driver of each net that repair_design leaves over its slew limit
proc buffer_slow_nets {} {
  set count 0
  foreach net [slew_nets] {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set instance [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $driver]]]]
    lassign [[$instance findITerm [get_property $driver lib_pin_name]] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew -net_name eco_slew_net
    incr count
  }
  puts "eco: $count nets buffered for slew"
}

# Repair slew and capacitance, then setup and hold at both corners on the extracted wires. The slew margin
# keeps the SRAM inputs within the typical corner's limit (0.476 ns against 0.595 ns at the slow corner), and
# the setup margin covers the change of wiring when the design is routed again, which cost one select net
# 0.58 ns in run 007.
repair_design -slew_margin 25 -cap_margin 25 -match_cell_footprint
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose

# Repair hold with the clock paths derated 5 % further each way (0.90 early, 1.10 late, against the
# constraints' 0.95 and 1.05). With common path pessimism removed, that adds margin in proportion to
# the clock path that launch and capture do not share, which is where routing the design again moves
# arrivals: between run 015's first and second routes, clock arrivals moved by up to 0.14 ns at the
# slow corner (standard deviation 0.03 ns), and a scan connection between two segment gates' branches,
# repaired to +0.100 ns, came out at -0.008 ns.
proc clock_derate {early late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early -clock $kind $early
    set_timing_derate -late -clock $kind $late
  }
}
clock_derate 0.90 1.10
repair_timing -hold -hold_margin 0.1 -setup_margin 0.1 -verbose
clock_derate 0.95 1.05
repair_design -slew_margin 25 -cap_margin 25 -match_cell_footprint
buffer_slow_nets
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
report_slack "repaired, before routing again"

# Legalize only the new and resized cells, so that every other cell keeps its place
set locked {}
set changed 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$instance getMaster] getName]} {
    if {[$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $changed cells new or resized"

# Remove every signal wire and hand the design to global and detailed routing again. An incremental
# detailed route stopped with DRT-1010 on new nets to the SRAM and port pins.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
