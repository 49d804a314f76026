Design review
=============

The plan was reviewed twice against the requirements, by reading alone, before the RTL was written. Each row gives the failing case,
its severity, the change made to the plan (or the reason for none) and the test or run in this repository that covers it. Bench runs
are named by their plusargs (``pca_tb +test=NAME``). A row whose test has not passed yet is listed under "Open" in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The index reaches the reader one clock after the input register, so reference k arrived one clock after sample k and a phase-coded
       reference correlated at about 1/16 of its amplitude.
     - high
     - Edges count from the input register. The address edge is 1, reference and sample meet at edge 5, and the sample passes five
       registers. The frozen 4 clocks run from the address register.
     - ``coherent`` (every window phase 0 and amplitude a), latency record (``make latency``)
   * - 2
     - A reset of one domain in mid-handshake cleared the held address, data or read data, so the other side wrote address 0 or returned
       0 with a good status.
     - high
     - Held registers have no reset and load only while request and acknowledge are low. An access under way completes exactly once.
       Each side waits for the other's flag low after its own reset. Minimum reset lengths are derived in the interface description.
     - ``reset_both``, ``reset_clk``, ``reset_ring``
   * - 3
     - A ring write and a correlator read on the same word in the same clock gave an undefined read. A rule that defers writes during
       reads starves with 32-sample pulses.
     - high
     - Beside each bank the write address is compared with the read address, and a matching write waits one clock. Idle read ports are
       deselected.
     - ``collision`` (words 0, 255, 256, 2047, and a full reload during 32-sample pulses)
   * - 4
     - Statistics clears in mid-pulse split positions, two reads could straddle an update, and sums overflowed after 256 pulses.
     - high
     - Runs of 1 to 256 pulses start and clear at a pulse start, first updates write in place, updates stop after the last pulse and set
       done. Reads are specified for after done.
     - ``stats`` (runs with reads at random points, a 300-pulse run stopping at 256)
   * - 5
     - The bank row did not fit the core when 38,000 cells come to 0.36 mm2.
     - high
     - The floorplan script sets the gap from the core width, with 15 um end halos, and stops below 30 um.
     - Floorplan of the first synthesis, and the floorplan check in CI
   * - 6
     - The IR budget was set at the typical corner and averaged over the strip, while the north-row straps carry the reference banks'
       current alone.
     - medium
     - IR is held at the slow corner with 5 mW added to each SRAM. The straps over the north row are 10 um at a 50 um pitch for each net.
     - Sign-off power and IR checks on the routed layout, sources at the strap ends
   * - 7
     - A ring reset released in mid-frame took the rest of the frame as a new frame, and a data byte equal to the node's address started
       an access.
     - medium
     - Frames carry their length. After reset the node ignores input until ``ring_in_valid`` has been low for one clock, and drops frames
       that end early or have the wrong length.
     - ``reset_ring`` (reset at each byte of a frame to this node and of a passing frame)
   * - 8
     - An asynchronous reset at a macro's port-0 flops could write a wrong word, because timing checks only the release.
     - medium
     - The sample domain's reset is synchronous in both directions (second review, case 1), so macro pins change only at clock edges.
       SRAM contents survive a reset of either domain.
     - ``macro_reset``, and the timing report through every macro input pin
   * - 9
     - A read response collided with a passing frame on ``ring_out``, which has no backpressure.
     - medium
     - One request outstanding to this node, and a FIFO for passing traffic while a response is sent (second review, case 6).
     - ``ring``
   * - 10
     - MX does not turn the whole read port south, so four address bits of every bank run round the macro through a gap that also carries
       the next bank's port-0 controls.
     - low
     - The floorplan table gives the real pin sides, the read-address registers sit by the east gap, and gap and channel tracks are
       counted.
     - Pin-side report of the floorplan check, global-route congestion of the gaps, slow-corner path to ``addr1[7]``
   * - 11
     - The fit schedule closed in 15 clocks, not 16, and the shift of origin needs multiplies by the stride.
     - low
     - The schedule ends with an output register, and S squared is computed when the stride is written.
     - Latency record at S = 16 and S = 256 (``make latency``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A reset that asserts asynchronously reaches the macro-pin flops at an untimed moment along the strip, so address and select flops
       can disagree for one edge and write a wrong word.
     - high
     - Every control flop of the sample domain takes a synchronous reset whose assertion is synchronized too, timed as an ordinary path.
       The minimum length of ``rst_n`` includes the synchronizer.
     - ``macro_reset``, and timing of the reset as a ``clk`` path
   * - 2
     - The plan left open what happens when the output FIFO fills while the host holds ``m_axis_tready`` low.
     - high
     - A record is admitted only if all its beats fit, else it is dropped whole, a sticky status is set and a count incremented. The fit
       and statistics never stall. The FIFO holds 32 beats.
     - ``backpressure``
   * - 3
     - A position that a run never reached returned the previous run's sums, or random data after power-up.
     - medium
     - A read of a position still marked in the current run returns 0. Reset sets the marks.
     - ``stats``
   * - 4
     - Runs started and stopped on pulse markers at the input while earlier windows were still in the pipeline.
     - high
     - Start and end markers travel through the pipeline in order with the window results, and the statistics unit starts, counts and
       finishes runs from them.
     - ``stats`` (pulses 32 clocks apart at run boundaries)
   * - 5
     - Window length and stride had no defined time of taking effect, so a write during traffic could open a window on a busy
       accumulator and shift the fit by the wrong stride.
     - high
     - L, S and S squared are copied together at each pulse start and carried with the pulse. An illegal pair keeps the last legal pair
       and sets a sticky error.
     - ``config``
   * - 6
     - A read response is longer than its request, so passing traffic could pile up in the node's one-frame buffer and overflow.
     - medium
     - Responses are as long as their requests, passing frames wait in a 32-byte FIFO, responses go only between frames, and the longest
       pass-through delay is specified.
     - ``ring``
