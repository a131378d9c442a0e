# Release 2.1 ECO on release 2.0's final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

set ::clock_tree_built 1
read_sdc $::env(BESTLA_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::block $block

# Extract as the release's final stage does, with the kit's rules and via resistances, and scale
# capacitance 12 % up for the slow corner and down for the fast one
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc read_extracted {} {
  extract_parasitics -ext_model_file $::kit_rules
  set raw $::env(RESULTS_DIR)/6_0_eco.spef
  write_spef $raw
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $raw > $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
  file delete $raw
}

proc report_state {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "bist: %s, %s corner, setup %.3f ns, hold %.3f ns" $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "bist: $label, [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Note the release's instances and their cells
set released [dict create]
foreach instance [$block getInsts] {
  dict set released [$instance getName] [[$instance getMaster] getName]
}

# Find a register of the release by its RTL name
proc register {name} {
  set pattern "[string map {[ \\[ ] \\]} $name]\$_*"
  set found {}
  foreach instance [$::block getInsts] {
    set instance_name [string map {\\ ""} [$instance getName]]
    if {[string match $pattern $instance_name] && [[$instance getMaster] getType] eq "CORE"
        && [$instance findITerm Q] ne "NULL"} {
      lappend found $instance
    }
  }
  if {[llength $found] != 1} {
    error "bist: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}
proc q_net {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "bist: register $name has no output net"
  }
  return $net
}

# Return the driver and the loads of a net
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}
proc load_count {net} {
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Registers of the mode change
set registers {}
foreach name {bist_mode access_block bist_active {guard[0]} {guard[1]}} {
  set flop($name) [register u_bist.$name]
  lappend registers $flop($name)
}
set request [q_net u_bist.bist_request]
set busy [q_net u_seq.busy]
puts "bist: picture busy on [$busy getName] ([load_count $busy] loads), request on [$request getName]"

# Place new cells at the centre of the five registers, in sites freed of fill around it. Incremental
# global routing starts before the first change, so that it follows every change.
set sum_x 0
set sum_y 0
foreach instance $registers {
  lassign [$instance getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set ::centre_x [expr {$sum_x / [llength $registers]}]
set ::centre_y [expr {$sum_y / [llength $registers]}]
puts "bist: registers of the mode change centred at ([expr {$::centre_x / $dbu}], [expr {$::centre_y / $dbu}]) um"

proc free_fill {} {
  set window [expr {30 * [$::block getDbUnitsPerMicron]}]
  set freed 0
  foreach instance [$::block getInsts] {
    if {[[$instance getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$instance getLocation] x y
    if {abs($x - $::centre_x) < $window && abs($y - $::centre_y) < $window} {
      odb::dbInst_destroy $instance
      incr freed
    }
  }
  puts "bist: $freed fill cells freed in a 60 um window"
}
free_fill

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Collect the old next-state logic: the cells in the fan-in of the five registers' D pins, back to
# registers and ports, that feed nothing but each other and those D pins
set cone {}
set nets {}
foreach register $registers {
  lappend nets [[$register findITerm D] getNet]
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [driver_of $net]
  if {$driver eq "" || $driver in $cone || [$driver findITerm Q] ne "NULL"} {
    continue
  }
  lappend cone $driver
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
      lappend nets [$pin getNet]
    }
  }
}
set dead $cone
set pruned 1
while {$pruned} {
  set pruned 0
  foreach cell $dead {
    foreach pin [$cell getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      foreach load [[$pin getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set owner [$load getInst]
        if {$owner ni $dead && !($owner in $registers && [[$load getMTerm] getName] eq "D")} {
          set dead [lsearch -all -inline -not -exact $dead $cell]
          set pruned 1
          break
        }
      }
    }
  }
}
puts "bist: [llength $cone] cells in the old next-state logic, [llength $dead] of them feed nothing else"

# Remove them, and free the D pins. Each net that loses a pin is routed again, and a net left
# without pins is removed.
set ::touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial] && $net ni $::touched} {
    lappend ::touched $net
  }
}
foreach cell $dead {
  foreach pin [$cell getITerms] {
    touch [$pin getNet]
  }
  puts "bist: removing [$cell getName] ([[$cell getMaster] getName])"
  odb::dbInst_destroy $cell
}
foreach register $registers {
  set data [$register findITerm D]
  touch [$data getNet]
  $data disconnect
}
foreach net $::touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set ::touched [lsearch -all -inline -not -exact $::touched $net]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}

# Take the two guard registers over as mode_pipe and mode_changed, under the names that synthesis gives
# them, since equivalence pairs registers by name. They keep their place, clock, reset and scan links.
foreach {old new} {{guard[0]} mode_pipe {guard[1]} mode_changed} {
  set instance $flop($old)
  dict unset released [$instance getName]
  $instance rename "u_bist.$new\$_DFF_PN0_"
  dict set released [$instance getName] [[$instance getMaster] getName]
  [[$instance findITerm Q] getNet] rename "u_bist.$new"
  set flop($new) $instance
}
set pipe [[$flop(mode_pipe) findITerm Q] getNet]
set changed [[$flop(mode_changed) findITerm Q] getNet]
set mode [[$flop(bist_mode) findITerm Q] getNet]

# Create a cell and connect its pins, making nets that do not exist yet
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc add_cell {master name connections} {
  set instance [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_$master] $name]
  if {$instance eq "NULL"} {
    error "bist: cannot create $name"
  }
  dict for {pin net} $connections {
    if {![string match {*_p_odb__dbNet} $net]} {
      set net [net_named $net]
    }
    [$instance findITerm $pin] connect $net
  }
  $instance setLocation $::centre_x $::centre_y
  $instance setPlacementStatus PLACED
  return $instance
}

# Build the new next-state logic: the wanted mode, two cycles of delay to bist_mode, the change of the
# mode a cycle late, and the block over any change in the last four cycles
add_cell nor2b_1 eco_bist_want [list A $busy B_N $request Y bist_eco_want]
[$flop(mode_pipe) findITerm D] connect [net_named bist_eco_want]
[$flop(bist_mode) findITerm D] connect $pipe
add_cell xor2_1 eco_bist_want_change [list A bist_eco_want B $pipe X bist_eco_want_change]
add_cell xor2_1 eco_bist_mode_change [list A $pipe B $mode X bist_eco_mode_change]
[$flop(mode_changed) findITerm D] connect [net_named bist_eco_mode_change]
add_cell or3_1 eco_bist_block [list A bist_eco_want_change B bist_eco_mode_change C $changed X bist_eco_block_next]
[$flop(access_block) findITerm D] connect [net_named bist_eco_block_next]
add_cell or2_1 eco_bist_active [list A $pipe B bist_eco_block_next X bist_eco_active_next]
[$flop(bist_active) findITerm D] connect [net_named bist_eco_active_next]
foreach net [list $pipe $changed $mode $request $busy] {
  touch $net
  if {[load_count $net] > 8} {
    error "bist: [$net getName] has [load_count $net] loads"
  }
}

# New and resized cells against the release
proc changed_cells {} {
  set cells {}
  foreach instance [$::block getInsts] {
    set name [$instance getName]
    if {![dict exists $::released $name] || [dict get $::released $name] ne [[$instance getMaster] getName]} {
      lappend cells $instance
    }
  }
  return $cells
}

# Nets that the change touches: every net of a new or resized cell, and every net that lost a pin
proc touched_nets {} {
  set nets $::touched
  foreach instance [changed_cells] {
    foreach pin [$instance getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Hold every cell of the release and every net that the change does not touch, so that repair acts on
# the new cells and touched nets alone
proc hold_release {} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach instance [changed_cells] {
    unset_dont_touch [sta::find_instance [$instance getName]]
  }
  foreach net [touched_nets] {
    set object [sta::find_net [$net getName]]
    if {$object eq "NULL" || $object eq ""} {
      error "bist: timing has no net [$net getName]"
    }
    unset_dont_touch $object
  }
}
proc free_release {} {
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}

# Legalize the new and resized cells alone
proc place_changed {} {
  set locked {}
  foreach instance [$::block getInsts] {
    set name [$instance getName]
    if {[dict exists $::released $name] && [dict get $::released $name] eq [[$instance getMaster] getName]
        && [$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_changed

# Repair slew, capacitance and fanout of the new nets on placement estimates, with the release's
# 20 % margin after the tree
estimate_parasitics -placement
hold_release
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  puts "bist: repair_design stopped: $message"
}
free_release
place_changed
puts "bist: [llength [changed_cells]] cells new or resized before routing"

# Free the wires of every touched net and route them
proc free_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set ::rerouted {}
proc route_changed {} {
  set nets [touched_nets]
  free_wires $nets
  foreach net $nets {
    if {$net ni $::rerouted} {
      lappend ::rerouted $net
    }
  }
  puts "bist: [llength $nets] nets to route"
  global_route -end_incremental

  # The detailed router cannot read back some wires that it wrote itself (DRT-1010), as in the release's
  # touch-up: free such nets too, route them globally again and repeat, at most three times
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set unreadable {}
    foreach {line name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $log] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && $net ni $unreadable} {
        lappend unreadable $net
      }
    }
    if {$attempt > 3 || ![llength $unreadable]} {
      error "bist: detailed routing failed: $message"
    }
    puts "bist: detailed routing attempt $attempt stopped on [llength $unreadable] nets whose wires it cannot read; freeing them"
    global_route -start_incremental
    foreach net $unreadable {
      set pin [lindex [$net getITerms] 0]
      $pin disconnect
      $pin connect $net
      if {$net ni $::rerouted} {
        lappend ::rerouted $net
      }
    }
    free_wires $unreadable
    global_route -end_incremental
  }
}

# Repair antennas on the touched nets, fill the freed sites again and write the database. Extraction
# drops the detailed router's patch wires from the database in memory, so the database is written
# before it.
proc finish_route {} {
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    global_route -start_incremental
    repair_antennas
    place_changed
    route_changed
    incr rounds
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    error "bist: the design has unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
route_changed
finish_route

# Time the routed change on extracted wires, and repair it on the new cells and touched nets. The hold
# margin stays under release 2.0's own worst hold path (+0.057 ns), so that the repair does not go after
# endpoints that it must not touch. A repair is routed again, which puts the patches back.
read_extracted
report_state "routed"
set before [llength [changed_cells]]
global_route -start_incremental
hold_release
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  puts "bist: repair_design stopped: $message"
}
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
free_release
if {[llength [changed_cells]] != $before} {
  puts "bist: timing repair added or resized [expr {[llength [changed_cells]] - $before}] cells"
  free_fill
  place_changed
  route_changed
  finish_route
  read_extracted
  report_state "repaired and routed"
} else {
  global_route -end_incremental
}

# Count the change against the release
set added 0
set resized 0
foreach instance [changed_cells] {
  if {[[$instance getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[dict exists $released [$instance getName]]} {
    incr resized
  } else {
    incr added
  }
}
set removed 0
dict for {name master} $released {
  if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill* $master]} {
    incr removed
  }
}
puts "bist: $added cells added, $resized resized, $removed removed, 2 renamed, [llength $::rerouted] nets rerouted"
