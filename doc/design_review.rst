Design review
=============

The plan was reviewed before any design work by engineers who had no part in it and worked only from the requirements and the plan. A second review of the plan added four cases (S1 to S4). Each row gives the failing case, its severity, the fix or the reason for none, and the testbench run (``+test=NAME``) or flow run that covers it. Run names are those of ``design.json``, and flow runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Odd-row requests n to n+3 in four consecutive cycles each need four LBM reads, so answer n+3 would come 14 cycles after its request.
     - serious
     - Prefetch buffer of two macroblocks, ``mv_req_ready`` only when the requested entries are in it, prefetch reads win on LBM, answer time fixed at 4 cycles from acceptance.
     - ``motion``
   * - R2
     - Staging one base macroblock ties motion to north beats, so a requester two macroblocks ahead of the north stream deadlocks.
     - serious
     - Stage of two base macroblocks, motion path separate from the residual path, independent base ports.
     - ``motion``
   * - R3
     - In a picture one base macroblock wide an odd-row read overtakes the write of its own slot and returns the previous row.
     - serious
     - Full flag on every residual and motion slot, set by the writer when the last write has landed and awaited by every reader.
     - ``width``
   * - R4
     - Slots released by a read never free under partial load, and output stops after row 1.
     - serious
     - Residual slots are released by the north-stream position, read or not.
     - ``partial``
   * - R5
     - One domain's asynchronous reset changes what the other domain samples between its edges.
     - serious
     - The core copies size at picture start, both resets are synchronized on assertion and release, and the interface document lists what each domain sees while the other is in reset.
     - ``resets``
   * - R6
     - A change of the BIST enable meets functional accesses, and scan shift drives the macros' enables at random.
     - serious
     - BIST only while no picture runs, macro enables held low around every change of A_BIST_EN, ``test_mode`` holds A_BIST_EN, A_MEN and A_BIST_MEN at 0.
     - ``bist``; scan shift simulation
   * - R7
     - A registered ``rec_ready`` overwrites a refused beat.
     - serious
     - Input FIFOs drop ready with room for the beat in flight, and ``rec_ready`` controls the output registers directly (see S3).
     - ``stalls``
   * - R8
     - The rotated motion macro's Metal4 supply stripes run parallel to the Metal5 straps and connect to nothing.
     - serious
     - LBM has a macro grid of its own, made of via stacks from the core's vertical TopMetal1 straps down to its horizontal Metal4 stripes. A separate strap grid over LBM left the standard cells unconnected (PSM-0069 in run 002), so none is drawn.
     - run 002; the flow through placement fails CI on an unconnected supply
   * - R9
     - Far sinks behind two gates exceed the 2.7 ns insertion limit.
     - serious
     - Placed trunk of strong buffers with the first-level gates at its taps, and a derated estimate from placed positions before the tree (2.80 ns as placed, 2.46 ns with the gates moved).
     - run 003; on extracted parasitics run 009 measured 2.254 to 2.701 ns at the slow corner, 1 ps over, so the finding stays open (``signoff/pending``)
   * - R10
     - Choosing lanes nearest 32,000 cells could add logic only to reach a size.
     - serious
     - ``LANES`` must also meet 245 cycles and placed timing, and nothing but lanes is added.
     - run 001 (two lanes chosen)
   * - R11
     - One open assembly word is too few for the line-buffer writer, which deadlocks after Cb3.
     - minor
     - Blocks are written straight into the line buffer with bit masks, one or two words each.
     - ``workload``
   * - R12
     - A base source paced at its real-time rate gives 309 cycles a macroblock.
     - minor
     - The interface document states the required base rate, and a run paces the source at it.
     - ``paced``
   * - S1
     - Motion slots released by the north-stream position let a lagging requester read the next base row, and a requester running ahead read the previous one.
     - serious
     - Motion slots are released when the prefetch has read their second macroblock.
     - ``late``
   * - S2
     - The reset synchronizer delays only release, so a reset asserted just before an edge violates the setup of synchronously reset crossing registers.
     - serious
     - Reset assertion is synchronized too, and every register of a domain changes only at its clock edge.
     - ``resets``; timing sign-off
   * - S3
     - A registered ``rec_ready``, ``s_axi_bready`` or ``s_axi_rready`` loses or repeats a beat or response.
     - serious
     - These three readies control their output registers directly, within their port budgets.
     - ``stalls``, ``registers``
   * - S4
     - Clearing the input FIFOs at a picture boundary discards a base block that the source sent early.
     - serious
     - The FIFOs keep early beats, nothing is taken for a picture before its start, and only a core reset empties them.
     - ``late``
