# Revision 3 ECO on release 1.0's final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

set ::clock_tree_built 1
read_sdc $::env(BESTLA_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::block $block
set ::dry_run [expr {[info exists ::env(REV3_DRY_RUN)] && $::env(REV3_DRY_RUN)}]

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
    puts [format "rev3: %s, %s corner, setup %.3f ns, hold %.3f ns" $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "rev3: $label, [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Note the release's instances and their cells, and every net's name
set released [dict create]
foreach instance [$block getInsts] {
  dict set released [$instance getName] [[$instance getMaster] getName]
}
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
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
    error "rev3: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}
proc q_net {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "rev3: register $name has no output net"
  }
  return $net
}

# Place new cells beside the register unit, at the centre of its registers
set sum_x 0
set sum_y 0
set count 0
foreach instance [$block getInsts] {
  if {[string match {u_regs.*} [$instance getName]] && [$instance findITerm Q] ne "NULL"} {
    lassign [$instance getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set ::centre_x [expr {$sum_x / $count}]
set ::centre_y [expr {$sum_y / $count}]
puts "rev3: register unit centre at ([expr {$::centre_x / $dbu}], [expr {$::centre_y / $dbu}]) um, $count registers"

# Free the fill in a window around it, so that the new cells take free sites there only
proc free_fill {} {
  set window [expr {75 * [$::block getDbUnitsPerMicron]}]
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
  puts "rev3: $freed fill cells freed in a 150 um window"
}
free_fill

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Create a cell and connect its pins, making nets that do not exist yet
set ::added {}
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
    error "rev3: cannot create $name"
  }
  dict for {pin net} $connections {
    if {![string match {*_p_odb__dbNet} $net]} {
      set net [net_named $net]
    }
    [$instance findITerm $pin] connect $net
  }
  $instance setLocation $::centre_x $::centre_y
  $instance setPlacementStatus PLACED
  lappend ::added $instance
  return $instance
}

# Nets that the change touches: every net of a new cell
proc touched_nets {cells} {
  set nets {}
  foreach instance $cells {
    foreach pin [$instance getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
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

# Hold every cell of the release and every net that the change does not touch, so that repair acts on
# the new cells and touched nets alone
proc hold_release {} {
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  set changed [changed_cells]
  foreach instance $changed {
    unset_dont_touch [sta::find_instance [$instance getName]]
  }
  foreach net [touched_nets $changed] {
    unset_dont_touch [sta::find_net [$net getName]]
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

# Registers of the release that the change reads
set event [[[register u_seq.res_pred_error_event] findITerm Q] getNet]
foreach name {ar_valid ar_ready aw_valid aw_ready aw_held w_valid w_ready w_held w_byte0} {
  set q($name) [q_net u_regs.$name]
}
set q(w_low3) [q_net {u_regs.w_low[3]}]
for {set bit 0} {$bit < 10} {incr bit} {
  set q(ar$bit) [q_net "u_regs.ar_word\[$bit\]"]
  set q(aw$bit) [q_net "u_regs.aw_word\[$bit\]"]
}

# Decode the read of RES_PRED_COUNT (word 7) and of ID (word 0)
add_cell and2_1 eco_read_go [list A $q(ar_valid) B $q(ar_ready) X rev3_read_go]
add_cell nor4_1 eco_read_high [list A $q(ar9) B $q(ar8) C $q(ar7) D $q(ar6) Y rev3_read_high_zero]
add_cell nor3_1 eco_read_middle [list A $q(ar5) B $q(ar4) C $q(ar3) Y rev3_read_middle_zero]
add_cell and2_1 eco_read_upper [list A rev3_read_high_zero B rev3_read_middle_zero X rev3_read_upper_zero]
add_cell and3_1 eco_read_low_ones [list A $q(ar2) B $q(ar1) C $q(ar0) X rev3_read_low_ones]
add_cell nor3_1 eco_read_low_zero [list A $q(ar2) B $q(ar1) C $q(ar0) Y rev3_read_low_zero]
add_cell and2_1 eco_select_count [list A rev3_read_upper_zero B rev3_read_low_ones X rev3_select_count]
add_cell and2_1 eco_select_id [list A rev3_read_upper_zero B rev3_read_low_zero X rev3_select_id]
add_cell and2_1 eco_read_count [list A rev3_select_count B rev3_read_go X rev3_read_count]

# Decode the write that clears IRQ_STATUS.RES_PRED_ERROR (word 4, byte 0, bit 3)
add_cell a21o_1 eco_aw_present [list A1 $q(aw_valid) A2 $q(aw_ready) B1 $q(aw_held) X rev3_aw_present]
add_cell a21o_1 eco_w_present [list A1 $q(w_valid) A2 $q(w_ready) B1 $q(w_held) X rev3_w_present]
add_cell nor4_1 eco_write_high [list A $q(aw9) B $q(aw8) C $q(aw7) D $q(aw6) Y rev3_write_high_zero]
add_cell nor3_1 eco_write_middle [list A $q(aw5) B $q(aw4) C $q(aw3) Y rev3_write_middle_zero]
add_cell nor2_1 eco_write_low [list A $q(aw1) B $q(aw0) Y rev3_write_low_zero]
add_cell and4_1 eco_write_word [list A rev3_write_high_zero B rev3_write_middle_zero C $q(aw2) D rev3_write_low_zero X rev3_write_word]
add_cell and4_1 eco_write_bit [list A rev3_aw_present B rev3_w_present C $q(w_byte0) D $q(w_low3) X rev3_write_bit]
add_cell and2_1 eco_clear [list A rev3_write_word B rev3_write_bit X rev3_clear]

# Count the events, saturating at all ones. Each bit toggles when the event comes and every lower bit is
# 1, with the carry chain built from the register outputs alone, so that the event, which crosses from
# the core domain, passes three gates only.
set count_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [add_cell sdfrbpq_1 "u_regs.res_pred_count\\\[$bit\\\]\$_DFFE_PN0P_" \
    [list Q rev3_count_$bit D rev3_count_next_$bit]]
  lappend count_flops $flop
}
add_cell and4_1 eco_ones_0 [list A rev3_count_0 B rev3_count_1 C rev3_count_2 D rev3_count_3 X rev3_ones_0]
add_cell and4_1 eco_ones_1 [list A rev3_count_4 B rev3_count_5 C rev3_count_6 D rev3_count_7 X rev3_ones_1]
add_cell and4_1 eco_ones_2 [list A rev3_count_8 B rev3_count_9 C rev3_count_10 D rev3_count_11 X rev3_ones_2]
add_cell and4_1 eco_ones_3 [list A rev3_count_12 B rev3_count_13 C rev3_count_14 D rev3_count_15 X rev3_ones_3]
add_cell and4_1 eco_ones [list A rev3_ones_0 B rev3_ones_1 C rev3_ones_2 D rev3_ones_3 X rev3_all_ones]

# Take the event through a buffer of its own and three leaves, since the count reads it at 17 pins
add_cell buf_2 eco_event [list A $event X rev3_event]
for {set leaf 0} {$leaf < 3} {incr leaf} {
  add_cell buf_1 eco_event_$leaf [list A rev3_event X rev3_event_$leaf]
}
add_cell nor2b_1 eco_increment [list A rev3_all_ones B_N rev3_event_0 Y rev3_increment]
add_cell xor2_1 eco_toggle_0 [list A rev3_count_0 B rev3_increment X rev3_toggled_0]
add_cell mux2_1 eco_next_0 [list A0 rev3_toggled_0 A1 rev3_event_0 S rev3_clear X rev3_count_next_0]
add_cell nor2b_1 eco_carry_1 [list A rev3_all_ones B_N rev3_count_0 Y rev3_carry_1]
for {set bit 1} {$bit < 16} {incr bit} {
  if {$bit > 1} {
    add_cell and2_1 eco_carry_$bit [list A rev3_carry_[expr {$bit - 1}] B rev3_count_[expr {$bit - 1}] X rev3_carry_$bit]
  }
  add_cell and2_1 eco_step_$bit [list A rev3_carry_$bit B rev3_event_[expr {$bit / 6}] X rev3_step_$bit]
  add_cell xor2_1 eco_toggle_$bit [list A rev3_count_$bit B rev3_step_$bit X rev3_toggled_$bit]
  add_cell nor2b_1 eco_next_$bit [list A rev3_clear B_N rev3_toggled_$bit Y rev3_count_next_$bit]
}

# Return the count on read data bits 0 to 15. Bits 0 to 6 have registers in the release: OR the count
# into the data that they load, which is 0 for word 7. Bits 7, 8 and 10 to 15 were held low by tie
# cells, and bit 9 shared the register of the ID bits 24, 27 and 30: give each a register of its own,
# with bits 8 and 9 also set for ID, whose revision is now 0x03. The tie cells stay where they are, each
# on a net of its own without loads, since a cell with no connection at all drops out of the netlist
# and counts as removed (run 023).
for {set bit 0} {$bit < 7} {incr bit} {
  set data [[register "u_regs.s_axi_rdata\[$bit\]"] findITerm D]
  set old [$data getNet]
  $data disconnect
  add_cell a21o_1 eco_read_data_$bit [list A1 rev3_read_count A2 rev3_count_$bit B1 $old X rev3_read_data_$bit]
  $data connect [net_named rev3_read_data_$bit]
}
set data_flops {}
foreach bit {7 8 9 10 11 12 13 14 15} {
  if {$bit == 8 || $bit == 9} {
    add_cell a21o_1 eco_read_value_$bit [list A1 rev3_select_count A2 rev3_count_$bit B1 rev3_select_id X rev3_read_value_$bit]
  } else {
    add_cell and2_1 eco_read_value_$bit [list A rev3_select_count B rev3_count_$bit X rev3_read_value_$bit]
  }
  add_cell mux2_1 eco_read_hold_$bit [list A0 rev3_read_q_$bit A1 rev3_read_value_$bit S rev3_read_go X rev3_read_next_$bit]
  lappend data_flops [add_cell sdfrbpq_1 "u_regs.s_axi_rdata\\\[$bit\\\]\$_DFFE_PN0P_" \
    [list Q rev3_read_q_$bit D rev3_read_next_$bit]]
  set port [[$block findBTerm "s_axi_rdata\[$bit\]"] getNet]
  if {$bit == 9} {
    foreach pin [$port getITerms] {
      if {[$pin isOutputSignal]} {
        set buffer [[$pin getInst] findITerm A]
      }
    }
    $buffer disconnect
    $buffer connect [net_named rev3_read_q_$bit]
    continue
  }
  foreach pin [$port getITerms] {
    if {[string match sg13g2_tielo [[[$pin getInst] getMaster] getName]]} {
      $pin disconnect
      $pin connect [net_named rev3_spare_low_$bit]
    }
  }
  add_cell buf_1 eco_output_$bit [list A rev3_read_q_$bit X $port]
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
proc distance {instance x y} {
  lassign [$instance getLocation] cell_x cell_y
  return [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
}

# Legalize the new logic and registers in the freed sites beside the register unit
place_changed

# Hang registers from a source net through leaf buffers of at most eight loads each, grouped along x
# and placed at their registers' centroid
proc hang {flops pin source master prefix {per_leaf 8}} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list $x $y $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 2}]
  set leaves [expr {([llength $ordered] + $per_leaf - 1) / $per_leaf}]
  for {set leaf 0} {$leaf < $leaves} {incr leaf} {
    set group [lrange $ordered [expr {$leaf * [llength $ordered] / $leaves}] \
      [expr {($leaf + 1) * [llength $ordered] / $leaves - 1}]]
    set net rev3_[string range $prefix 4 end]_$leaf
    set buffer [add_cell $master ${prefix}_$leaf [list A $source X $net]]
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      [$flop findITerm $pin] connect [net_named $net]
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
}

# Clock the count from a branch of its own beside the register unit's ungated tree: a copy of that
# tree's root buffer on the same net, then two leaves, so that the count sees the same depth of
# clock as IRQ_STATUS. Filling the tree's own leaves to eight loads took their clock pins to 200 ps
# of slew at the typical corner (run 023).
set leaf_net [[[register {u_regs.irq_status[3]}] findITerm CLK] getNet]
set tree_root [driver_of [[[driver_of $leaf_net] findITerm A] getNet]]
set tree_net [[$tree_root findITerm A] getNet]
if {[load_count $tree_net] >= 8} {
  error "rev3: the register unit's clock root has no room"
}
set count_root [add_cell [string range [[$tree_root getMaster] getName] 7 end] eco_count_clock \
  [list A $tree_net X rev3_count_clock]]
$count_root setLocation {*}[$tree_root getLocation]
hang $count_flops CLK [net_named rev3_count_clock] buf_4 eco_count_clock_leaf
puts "rev3: count clocked below [$tree_net getName], beside [$tree_root getName]"

# Clock the new read data registers from two more branches below the read data gate's driver, copies
# of the branch that clocks bit 0
set branch [driver_of [[[register {u_regs.s_axi_rdata[0]}] findITerm CLK] getNet]]
set gate_net [[$branch findITerm A] getNet]
if {[load_count $gate_net] > 6} {
  error "rev3: the read data gate's driver has no room"
}
hang $data_flops CLK $gate_net [string range [[$branch getMaster] getName] 7 end] eco_read_clock

# Give the new registers their reset and scan enable through buffers of their own, leaves of eight
# below one buffer, taken from the register unit's reset and from the scan enable net that feeds
# IRQ_STATUS's registers one level up
set reset_net [[[register {u_regs.s_axi_rdata[0]}] findITerm RESET_B] getNet]
set enable_net [[driver_of [[[register {u_regs.irq_status[3]}] findITerm SCE] getNet]] findITerm A]
set enable_net [$enable_net getNet]
foreach {kind pin source} [list reset RESET_B $reset_net scan_enable SCE $enable_net] {
  if {[load_count $source] >= 8} {
    error "rev3: [$source getName] has no room for the $kind buffer"
  }
  add_cell buf_1 eco_${kind}_root [list A $source X rev3_${kind}_root]
  hang [concat $count_flops $data_flops] $pin [net_named rev3_${kind}_root] buf_1 eco_$kind
}
puts "rev3: [llength $::added] cells added"

# Report the loads of the release's nets that the change touches, against the limit of 8
foreach net [touched_nets $::added] {
  if {[dict exists $released_nets [$net getName]] && [driver_of $net] ne "" && [load_count $net] > 8} {
    error "rev3: [$net getName] has [load_count $net] loads"
  }
}

# Legalize the buffers
place_changed

# Link the new registers into chain 7 where it passes nearest to them, in order along a snake of 10 um
# bands. The chain is walked from scan_in[7] through each register's SCD.
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set instance [$pin getInst]
      set cell [[$instance getMaster] getName]
      if {[[$pin getMTerm] getName] eq "SCD"} {
        return $instance
      }
      if {[string match {sg13g2_buf_*} $cell] || [string match {sg13g2_dlygate*} $cell]} {
        lappend nets [[$instance findITerm X] getNet]
      }
    }
  }
  return ""
}
proc chain_members {port} {
  set members {}
  set next [next_in_chain [[$::block findBTerm $port] getNet]]
  while {$next ne ""} {
    lappend members $next
    set next [next_in_chain [[$next findITerm Q] getNet]]
  }
  return $members
}
set chain [chain_members {scan_in[7]}]
puts "rev3: chain 7 holds [llength $chain] registers"
set new_flops [concat $count_flops $data_flops]
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set flops_x [expr {$sum_x / [llength $new_flops]}]
set flops_y [expr {$sum_y / [llength $new_flops]}]
set nearest ""
foreach member [lrange $chain 1 end] {
  set far [distance $member $flops_x $flops_y]
  if {$nearest eq "" || $far < $nearest_far} {
    set nearest $member
    set nearest_far $far
  }
}
set band [expr {10 * $dbu}]
set keyed {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set row [expr {$y / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
set scan_data [$nearest findITerm SCD]
set previous [$scan_data getNet]
$scan_data disconnect
foreach flop $ordered {
  [$flop findITerm SCD] connect $previous
  set previous [[$flop findITerm Q] getNet]
}
$scan_data connect $previous
puts "rev3: chain 7 takes [llength $ordered] registers ahead of [$nearest getName], [llength [chain_members {scan_in[7]}]] registers now"

# Repair slew, capacitance and fanout of the new nets on placement estimates, with the release's
# 20 % margin after the tree
estimate_parasitics -placement
hold_release
if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  puts "rev3: repair_design stopped: $message"
}
free_release
place_changed
set changed [changed_cells]
puts "rev3: [llength $changed] cells new or resized before routing"
if {$::dry_run} {
  report_state "placed, estimated"
  write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
  exit
}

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
  set nets [touched_nets [changed_cells]]
  free_wires $nets
  foreach net $nets {
    if {$net ni $::rerouted} {
      lappend ::rerouted $net
    }
  }
  puts "rev3: [llength $nets] nets to route"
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
      error "rev3: detailed routing failed: $message"
    }
    puts "rev3: detailed routing attempt $attempt stopped on [llength $unreadable] nets whose wires it cannot read; freeing them"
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
# before it: run 022 was written after it and lost 8,126 patches.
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
    error "rev3: the design has unrouted nets"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
route_changed
finish_route

# Time the routed change on extracted wires, and repair it on the new cells and touched nets. The hold
# margin is half the release ECO's, because the release's own worst hold path (+0.045 ns) would
# otherwise send the repair after endpoints that it must not touch. A repair is routed again, which
# puts the patches back, since the detailed router checks every region in its first iteration.
read_extracted
report_state "routed"
set before [llength [changed_cells]]
global_route -start_incremental
hold_release
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
  puts "rev3: repair_design stopped: $message"
}
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
free_release
if {[llength [changed_cells]] != $before} {
  puts "rev3: timing repair added or resized [expr {[llength [changed_cells]] - $before}] cells"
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
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    if {![string match sg13g2_fill* $master]} {
      incr removed
    }
  }
}
puts "rev3: $added cells added, $resized resized, $removed removed, [llength $::rerouted] nets rerouted"
