# Scan chains stitched by placement

set block [ord::get_db_block]
set ::block $block
set dbu [$block getDbUnitsPerMicron]

# Return the port that clocks a net, walking back through clock gates and buffers
proc clock_source {net} {
  set start $net
  while {$net ne "NULL"} {
    if {[dict exists $::clock_source_of [$net getName]]} {
      set source [dict get $::clock_source_of [$net getName]]
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      set source ""
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      set source ""
      break
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    set source ""
  }
  dict set ::clock_source_of [$start getName] $source
  return $source
}

# Sort the scan flops by clock domain
set ::clock_source_of {}
set domains {clk {} axi_clk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {clk axi_clk}} {
    utl::error FLW 930 "[$inst getName] is clocked from '$source', not from clk or axi_clk"
  }
  dict lappend domains $source $inst
}

# Give the AXI registers chain 7 and share the core registers over chains 0 to 6
set chains_of {clk {0 1 2 3 4 5 6} axi_clk {7}}

# Order a domain's flops in a snake of 40 um bands, so that each link of a chain is short
proc snake {insts dbu} {
  set band [expr {40 * $dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Return the net behind a port, past the buffer that buffer_ports put on it
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm X] ne "NULL"} {
      set output [[[lindex $loads 0] getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  # An input that nothing read has no port buffer: put one beside the pin, since every port that switches needs one
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_[string map {[ _ ] {}} $name]"]
    set inner [odb::dbNet_create $::block "scan_in_net_[string map {[ _ ] {}} $name]"]
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    place_beside_pin $buffer $bterm
    return $inner
  }
  return $net
}

# Put a port buffer at the core edge next to its pin
proc place_beside_pin {buffer bterm} {
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 10000)}] [$core yMin]
  $buffer setPlacementStatus PLACED
}

# Return a register's Q net, creating one where Q is open
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getId]_q"]
    $q connect $net
  }
  return [$q getNet]
}

# Remove a tie cell that drives nothing any more
proc drop_idle_tie {inst} {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# Drive a scan_out port from a register, in place of the tie cell that held it low
proc drive_output {name source_net} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }

  # Reuse the port buffer where there is one
  if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source_net
    if {$old ne "NULL"} {
      foreach pin [$old getITerms] {
        drop_idle_tie [$pin getInst]
      }
    }
    return
  }

  # Otherwise put a buffer beside the pin
  if {$driver ne ""} {
    $driver disconnect
    drop_idle_tie [$driver getInst]
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_[string map {[ _ ] {}} $name]"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $net
  place_beside_pin $buffer $bterm
}

# Tell whether a register's reset pin is driven by a reset rather than a tie cell
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Stitch each chain: scan_in, then each register's Q into the next SCD, then scan_out
dict for {domain insts} $domains {
  set chains [dict get $chains_of $domain]
  set ordered [snake $insts $dbu]
  set total [llength $ordered]
  set count [llength $chains]
  set groups {}
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend groups [lrange $ordered $first $last]
  }

  # Lend a chain without a reset register the nearest one of its neighbour, since a band of the
  # block buffer, whose registers have no reset, can fill a whole chain
  for {set index 0} {$index < $count} {incr index} {
    set members [lindex $groups $index]
    if {[llength [lmap inst $members {expr {[has_reset $inst] ? $inst : [continue]}}]]} {
      continue
    }
    foreach {neighbour end} [list [expr {$index + 1}] 0 [expr {$index - 1}] end] {
      if {$neighbour < 0 || $neighbour >= $count} {
        continue
      }
      set others [lindex $groups $neighbour]
      set found [lmap inst $others {expr {[has_reset $inst] ? $inst : [continue]}}]
      if {[llength $found] > 1} {
        set lent [lindex $found $end]
        set position [lsearch -exact $others $lent]
        lset groups $neighbour [lreplace $others $position $position]
        lset groups $index [linsert $members end $lent]
        puts "scan_stitch: chain [lindex $chains $index] takes [$lent getName] from chain [lindex $chains $neighbour] to end on a reset register"
        break
      }
    }
  }

  foreach chain $chains members $groups {
    # End the chain on the last register that its reset clears, so scan_out is known after reset
    # and no synchronizer's first stage (which has no reset) sits at the end
    set tail [lsearch -exact $members [lindex [lmap inst $members {expr {[has_reset $inst] ? $inst : [continue]}}] end]]
    if {$tail < 0} {
      utl::error FLW 960 "chain $chain holds no register with a reset"
    }
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set data [$inst findITerm SCD]
      if {[$data getNet] ne "NULL"} {
        $data disconnect
      }
      $data connect $previous
      set previous [output_net $inst]
    }
    drive_output "scan_out\[$chain\]" $previous
    puts "scan_stitch: chain $chain on $domain, [llength $members] registers, ends on [[lindex $members end] getName]"
  }
}
