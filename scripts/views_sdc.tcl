# Constraints of one mode for the block's users

# Check the inputs
foreach name {ODB MODE OUT SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views_sdc: $name is not set"
  }
}
set mode $::env(MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Load the layout with the slow Liberty, which only has to resolve the cells
read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] && [$master getName] ni $macros} {
    lappend macros [$master getName]
  }
}
foreach name $macros {
  read_liberty $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}

# Read the SDC as before the tree, so that every port budget counts from the clock edge and names no inner pin
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
if {![llength [all_clocks]]} {
  error "views_sdc: the SDC defines no clock in mode $mode"
}

# Write the constraints as read, under a header for the reader
set path $::env(OUT)/${design}_$mode.sdc
write_sdc -no_timestamp $path.body
set body [open $path.body]
set constraints [read $body]
close $body
file delete $path.body
if {[string match "*-reference_pin*" $constraints]} {
  error "views_sdc: a port budget still names an inner pin"
}
set file [open $path w]
puts $file "# $design constraints, mode $mode"
puts $file "#"
puts $file "# The clocks are ideal, and every port budget counts from the clock edge at the block's registers."
puts $file "# With the timing views and ideal clocks, the timer takes off the block's clock tree path itself."
puts $file "# With propagated clocks, the chip's tree must reach the block's clock pin one insertion delay"
puts $file "# (min and max_clock_tree_path in the timing views) ahead of the registers across each port."
puts -nonewline $file $constraints
close $file
puts "views_sdc: wrote $path, [llength [split $constraints \n]] lines"
