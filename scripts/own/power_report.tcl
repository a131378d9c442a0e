# Power of one simulated run

proc fail {reason} {
  puts "power_report: failed: $reason"
  exit 1
}

foreach name {NETLIST VCD POWER_CORNER SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Read the corner's Liberty, the netlist and the functional SDC
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(POWER_CORNER)
foreach lib [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$corner.lib] {
  if {![file isfile $lib]} {
    fail "missing Liberty $lib"
  }
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design bestla_ilp
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)

# Annotate wires from the SPEF when there is one
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# Annotate every pin from the simulation and report what was left out
read_vcd -scope tb_bestla_ilp/dut $::env(VCD)
report_activity_annotation
report_power

# Print the totals: design_power gives internal, switching, leakage and total for the design, then for the
# sequential, combinational, clock, macro and pad groups
set power [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 24} {
  fail "unexpected power summary: $power"
}
puts [format "power_report: total %.6e W, macro %.6e W, pad %.6e W" \
  [lindex $power 3] [lindex $power 19] [lindex $power 23]]
foreach group {total sequential combinational clock macro pad} {first} {0 4 8 12 16 20} {
  puts [format "power_report: group %s internal %.6e switching %.6e leakage %.6e total %.6e" $group \
    {*}[lrange $power $first [expr {$first + 3}]]]
}
