Run 021: the touch-up keeps the router's patch wires
====================================================

Run 020's database lost the detailed router's patch wires, because ``flow/touchup.tcl`` wrote it after its closing extraction, and sign-off's ``routing`` check failed on 9,876 wires under the minimum area (``runs/020-final-touchup.rst``). Commit ff612be writes the database before that extraction, and exits without writing when it finds nothing to repair, since the extraction at its start has dropped the patches from the database in memory. When it does repair, the detailed router puts patches back wherever a wire needs one, since it checks every region in its first iteration.

Run 021 ran the final stage again on run 019's ECO (same cache) at ``NUM_CORES=8``. The touch-up went exactly as in run 020: 2 pins over their slew limit, 17 buffers in 14 nets, a first detailed route stopped by DRT-1010 on the same 33 nets, a second one to 0 violations, 57 and 3 diodes, then 0 antenna violations. It read +0.350 ns of setup and +0.045 ns of hold with 0 pins over a slew or capacitance limit, and the route has 5.06 m of wire and 426,118 vias. The final stage took 69 minutes.
