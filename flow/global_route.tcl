# Global route settings

# Leave antennas to the repair after detailed routing. The repair after global routing stopped
# run 012 with GRT-0183 (heap underflow during 3D maze routing) on a clock net after inserting
# 419 diodes, and the detailed router's own repair runs up to five rounds on the final wires.
set ::env(SKIP_ANTENNA_REPAIR) 1
