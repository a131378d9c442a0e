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
