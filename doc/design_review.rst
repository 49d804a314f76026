Design review
=============

The design was reviewed ten times against the requirements. The first nine reviews read alone, with nothing run, and the tenth
also ran its cases on the RTL and the reference model. The plan was reviewed
twice before the RTL was written. For the third review, the changes made after the first review were read against the requirements
once more: three-beat window records with energies, ACC_COUNT = 8, the synchronous sample-clock reset, the output FIFO's drop rule,
zero reads of unreached statistics positions, pulse markers through the pipeline, L and S taken at pulse start, and the ring node's
FIFO. Each row gives the failing case, its severity, the change made (or the reason for none) and the test or run in this repository
that covers it. Bench runs are named by their plusargs (``pca_tb +test=NAME``). A row whose test has not passed yet is listed under
"Open" in the README.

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
     - Held registers have no reset and load only while request and acknowledge are low. An access under way is executed once or not
       at all. Each side waits for the other's flag low after its own reset. Minimum reset lengths are derived in the interface
       description.
     - ``reset_both``, ``reset_clk``, ``reset_ring``
   * - 3
     - A ring write and a correlator read on the same word in the same clock gave an undefined read. A rule that defers writes during
       reads starves with 32-sample pulses.
     - high
     - Beside each bank the write address is compared with the read address, and a matching write waits one clock. Idle read ports are
       deselected.
     - ``collision`` (words 0, 255, 256, 514, 771, 1028, 1285, 1542 and 2047, one or more in each bank, and a full reload during
       32-sample pulses)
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
     - Every flop of the sample domain takes a synchronous reset (second review, case 1, and third review, case 4), so macro pins
       change only at clock edges.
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
     - Every control flop of the sample domain takes a synchronous reset, timed as an ordinary path. Its assertion was synchronized too
       until the third review (case 4) let the synchronizer clear at once. An edge that the assertion reaches at some flops and not at
       others then makes a whole SRAM access or none, because the address and data flops of every macro port have no reset and its
       select and write flops reset to no access. The minimum length of ``rst_n`` includes the synchronizer.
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
     - L, S and S squared are copied together at each pulse start and carried with the pulse. A pulse that starts with an illegal pair
       uses the pair of the last pulse that started with a legal pair and sets a sticky error.
     - ``config``
   * - 6
     - A read response is longer than its request, so passing traffic could pile up in the node's one-frame buffer and overflow.
     - medium
     - Responses are as long as their requests, passing frames wait in a 32-byte FIFO, responses go only between frames, and the longest
       pass-through delay is specified.
     - ``ring``

Third review
------------

Each case was first run as a directed test on the design as it stood. The figures before and after the fix are those of that test.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Window 0's residual is its absolute phase, because the fit predicts 0 at a pulse start. A train of 256 pulses coherent at
       180 degrees plus or minus 1 wrapped position 0 between about +2,036 and -2,036 and reported 179.42 degrees rms, where the same
       pulses at 0 degrees reported 0.68 degrees.
     - medium
     - Position 0 of the statistics takes the residual of its first update in a run as the run's reference, and sums every residual
       minus it, modulo a full turn. Window records keep the fit's residual. Position 0 now reports 1.10 and 1.03 degrees rms.
     - ``coherent`` (position 0 at 180 and at 0 degrees, held to 3 degrees rms)
   * - 2
     - L and S took two ring writes. Writing S first made a pair that was illegal for the pulses in between and set
       STATUS.config_error for a correct procedure, and writing L first gave them an unintended legal pair. No record named the pair of
       a pulse, so a statistics run across the change summed two geometries at one position unseen.
     - medium
     - L and S share the WINDOW register and change in one write, with the stride's square. Each pulse record carries the pair its
       pulse used. The specification tells you to arm a new run after a change.
     - ``config`` (one write from (256, 32) to (128, 16) inside a pulse during a run), latency record
   * - 3
     - A reset of the sample domain alone withdrew ``m_axis_tvalid`` two edges after ``rst_n`` fell, with beat 0 of a record taken and
       beat 1 waiting. A host not reset with it then saw four beats and one ``tlast``.
     - medium
     - None in the logic, since a reset cannot wait for a host that may never take a beat. ``rst_n`` is the reset of the stream at both
       ends, as AXI4-Stream has one reset for master and slave. The interface description tells you to reset the host's receiver with
       it and to discard the partial record. ``m_axis_tvalid`` now falls as soon as ``rst_n`` does (case 4).
     - ``backpressure`` (beat 0 taken, reset with beat 1 waiting, whole records after the release)
   * - 4
     - The synchronous sample-domain reset needed ``clk`` to run. A power-on reset that ended before the first ``clk`` edge reset no
       flop, so ``m_axis_tvalid`` could be high in reset, ring reads went unanswered, and the output sent beats from its power-up
       state.
     - medium
     - The synchronizer clears as soon as ``rst_n`` falls and releases at the second ``clk`` edge after it rises. Every flop behind it
       keeps its synchronous reset, so macro pins still change only on clock edges. The ring side synchronizes the reset itself beside
       its stretch, so it answers status 0x01 while ``clk`` is stopped.
     - ``power_on`` (``clk`` held still through a 10 us reset, from a random start)

Fourth review
-------------

The changes made after the third review were read once more: the shared forward register and its flags, the moved read-back
register, position 0 against the run's first window-0 residual, the WINDOW register and the sample reset that asserts at once. The
forwarding held in every bank. The review found one case, and two places where the interface description did not say what the RTL
does. Release 1.1 mends the case as a change to release 1.0's layout. The case was first run as a directed test on release 1.0's
RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A ring write whose request the ring side took at the second ``ring_clk`` edge after ``rst_n`` fell, with ``rst_n`` low for its
       minimum of 50 ns, reached the sample domain only after its first clock out of reset. The sample domain executed it, and the
       ring side, which by then saw the reset, answered 0x01. A retry repeated the write (a DROP_COUNT clear twice). Any ``rst_n``
       shorter than about 100 ns could hit it. In the directed test on release 1.0, 10 of the 10 writes taken at that edge were
       executed and answered 0x01.
     - medium
     - After its reset the sample domain serves no request until its stretch of the reset has ended and it has seen the request low.
       One condition more in the next state of one register of the access crossing. The interface description derives why 50 ns
       suffices. No write is both executed and answered 0x01 now.
     - ``reset_clk +short_reset=120`` (120 writes with ``rst_n`` at 50 ns, loaded at each ring edge from 3 before its fall to 8 after
       it, at random phases of the two clocks, each read back)
   * - 2
     - The interface description said that the ring side sees the sample reset at once, and derived the minimum length of ``rst_n``
       from that. It sees the reset through a two-flop synchronizer on ``ring_clk``, up to two ring clocks late, and takes requests
       meanwhile.
     - medium
     - The description now says so, gives the rule for those requests and derives the minimum length from the ring side's delay, the
       stretch and the sample domain's own synchronizer (case 1).
     - ``reset_clk +short_reset=120``, whose loads at the first and second edges after the fall are answered 0x01 and not executed
   * - 3
     - The interface description said that after a ring reset the ring side raises no new request until it has seen the acknowledge
       low. It leaves its wait state on the reset values of its synchronizers, without seeing the acknowledge.
     - low
     - None in the logic. The request falls as the ring reset asserts, the sample domain drops its acknowledge within 3 ``clk``
       periods, and the next request needs a whole frame after the release, at least 10 ``ring_clk`` periods. The description now
       says so.
     - ``reset_ring`` and ``reset_both`` (a ring reset at each byte of a frame and in each clock of a handshake, each word read back)

Fifth review
------------

The plan of the 100 MHz grade (a drop-in at 10 ns, the ring and scan shift unchanged, the latencies frozen in clocks) was read
against the requirements, the interface description, the ring crossing's RTL, the constraints and the bench, for what breaks at the
new clock ratio, at resets and against the port budgets. The review found five cases. The bench and the constraints were changed
for them before the bench is locked for release 2.0, and the grade's own sign-off covers the rest. Release 1.1 is the 80 MHz part
and stays as it is.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The bench's collision sweep counted the ring write in sample clocks at four a ring clock. At 10 ns the 12 ring clocks of the
       write take 60 sample clocks, not 48, so the write landed after the whole sweep, every attempt read the old word and the
       ``collision`` run would fail on any design at 10 ns.
     - high
     - The case generator aims each write at a sample clock and gives its ring clocks, which the bench turns into sample clocks
       at the run's own periods. The cases were generated again, and every word now switches within its sweep at both periods.
     - ``collision`` at 12.5 ns and 10 ns, with the step at which each word switches recorded at both (record "Testbench at
       12.5 ns and 10 ns")
   * - 2
     - The ``reset_clk`` trials started a fixed count of sample clocks after the frame. At 10 ns they fell before the request or in
       its first clocks, and none fell while the acknowledge was up and the answer under way.
     - medium
     - Each trial falls at a ring clock and a sample clock counted from the frame, across the request, the acknowledge and the
       answer at either period, and a sweep that misses a phase fails.
     - ``reset_clk``, ``reset_both`` and ``reset_ring`` at both periods, with the handshake phase of each trial recorded (record
       "Testbench at 12.5 ns and 10 ns")
   * - 3
     - The short-reset writes cannot show the reset case at 10 ns. In a zero-delay simulation the deciding sample edge lies after
       the last request that the ring side can take, so release 1.1 passes, while a synchronizer that resolves one clock late lets
       a request taken at the second or third ring edge after the fall be executed and answered 0x01 with ``rst_n`` low for 4
       periods.
     - medium
     - Left to release 2.0's RTL, which must make the 4-period minimum hold at both periods. A unit bench of the crossing models
       each synchronizer's late capture near an edge.
     - The unit bench ``tests/unit/ring_sync`` (record "Ring crossing at a short sample reset, with late synchronizer
       captures"): it fails on release 1.1 at 10 ns, a listed miss, and passes at 12.5 ns. The same bench on release 2.0 at both
       periods.
   * - 4
     - Port delays scaled with the clock (4.0 and 5.0 ns) would sign off a result path that fails in the chip, since the
       down-converter's output delay and the wire to the host do not shrink.
     - high
     - The constraints of both grades keep 5.0 ns for the samples and 6.25 ns for the results and ``m_axis_tready``, as the
       limits do.
     - ``timing-100`` (release 1.1 at 10 ns, whose port paths miss by up to 0.74 ns against these budgets); release 2.0's
       sign-off
   * - 5
     - Nothing held the grade to the 80 MHz part's outline and pins, and the shift constraints bounded the crossings at 12.5 ns,
       over the 10 ns limit.
     - medium
     - ``signoff/pca_100.toml`` has a frozen table that starts from route-7's routed DEF and keeps pins, pin order and outline,
       and takes route-7's supply feed points. One period in the constraints bounds every crossing and asynchronous input in
       both modes.
     - ``timing-100`` (frozen check passed on eco-1, longest max delay 10 ns); release 2.0's sign-off

Sixth review
------------

The changes of release 2.0, taken from release 1.1 timed at 10 ns (run ``timing-100``), were read against the requirements, the
specification, the interface description and the RTL that they change, for faults at limits, errors and mode changes and against
the budgets. The review found three cases, and the changes were made with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Moving only the correlator and the reference read data to the centre of the bank row leaves the reader's address register
       (edge 1) and the sample delay line at the west pins. Edge 1 to 2 then runs up to 4.1 mm to bank 7, and edge 5 to 6
       carries the sample about 1.9 mm into the correlator's products.
     - high
     - The input register and the pulse tracker stand in a region at the west pins. The delay line (stages 1 to 5 of the sample,
       its markers and their valid bits), the reference read data and the correlator stand in the front region under the centre
       of the bank row.
     - The worst path of each edge pair on placement ``place-2.0-o`` (``make v2-edge-paths``): edge 0 to 1 over 2,066 um at
       +2.63 ns, 1 to 2 over 2,234 um at -0.06 ns, 4 to 5 over 402 um at +3.65 ns, 5 to 6 over 701 um at +0.12 ns, on
       placement wires with ideal clocks (record "Release 2.0: floorplan and placement at 10 ns"); sign-off timing of the
       routed layout
   * - 2
     - A registered FIFO read side outside the FIFO's count changes which records a stalled host loses: with ``m_axis_tready``
       low from empty, pulse record P1, ten window records and pulse record P2, 1.1 drops P2 and a read register outside the
       count admits it. A clock added before admission fails the same way and, at the minimum stride, gives a window record the
       energies of the next window.
     - medium
     - The read side holds a copy of the oldest row, which stays written and counted until its beat reaches the output register.
       Admission is decided in the same clock and from the same count as in 1.1, and the port latency is unchanged.
     - Unit bench ``tests/unit/back`` (output unit): the stalled host drops exactly P2 in each round at the clock the model
       gives, and window records at stride 16 under backpressure match the model beat by beat. It fails on a copy whose read
       register is outside the count (no drop seen, DROP_COUNT 0).
   * - 3
     - Re-arming the sample side on a synchronized copy of the ring side's reset flag lets a request that loads at the same ring
       edge as the flag be executed and answered 0x01 with ``rst_n`` low for 4 periods at 10 ns, and a stretch with one clock of
       margin leaves none once the crossing's 10 ns bound is counted.
     - medium
     - The reset stretch seen by the ring side lasts 8 sample clocks (``RESET_HOLD`` 7), so that the sample side first samples a
       request at L + 8T, 120 ns at 10 ns and 150 ns at 12.5 ns, after the latest arrival of 110 ns and 112.5 ns. The interface
       description derives the rule for both periods with the crossing's bound in it.
     - Unit bench ``tests/unit/ring_sync`` on release 2.0 at 10 ns and 12.5 ns, with 400 directed trials a run in which the
       request and the ring side's reset flag load at the same ring edge (record "Ring crossing at a short sample reset, with
       late synchronizer captures"). It fails with 1.1's stretch and with re-arming on an unregistered synchronized flag.

Seventh review
--------------

The plan of release 2.1, which brings the 100 MHz grade's power at ss down to 110 mW with gates in the macro clocks, gates on more
register groups, a clock tree laid out for the strip and the routing reserve met, was read against the requirements, the rest of
the plan, release 2.0's RTL of the banks and the statistics unit, and the macro's timing view and transistor netlist in the PDK.
It looked for faults at limits, errors and mode changes and against the budgets, and found three cases. The plan was changed for
each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The macro latches its chip select at the rising edge of a port's clock and drives the selected wordline while that clock
       is low, and a clock gate holds its output low when it closes. A gate enabled by the select alone stops the clock just
       after the last selected edge, with the select still latched, so the row stays open until the port's next edge. After a
       pulse of 2,048 samples port 1 of every reference bank keeps its last row open, and a ring write of word 254 or 255
       between pulses then writes on port 0 into that row, on bitlines that were never precharged. A reset, which clears every
       select, gives no edge either and leaves an open port open, and so does the end of scan shift. The bench's SRAM model
       and the typical timing view cannot show this, so the bench passed.
     - high
     - The gate of each port in use is enabled in the clock in which the port is selected, in the clock after it and while
       the sample domain's synchronized reset is asserted. The term for the clock after, the closing term, is the select
       registered once more, held in ``p0_captured`` and ``p1_captured`` in a reference bank and in ``p0_closing_phase``
       and ``p0_closing_amplitude`` in the statistics unit. Every access therefore ends with an edge at which the chip select is high, and every reset of at
       least its minimum length closes every port. Scan shift forces the gates open, and the reset after test closes every
       port.
     - Unit benches ``tests/unit/front`` (reference bank) and ``tests/unit/back`` (statistics unit), which require that
       every macro clock edge with the chip select low be followed by an edge one clock later and that every clock in reset
       give an edge. The front bench also cuts ring and sample accesses by a reset at each clock offset from 0 to 7.
       ``tests/unit/macro_gate_test.sh`` shows both benches failing on copies gated by the select alone, by the select or
       the reset, and by the select or the closing term.
   * - 2
     - Port 1 of the statistics banks is never selected. With its clock tied low it never sees an edge, so its chip select
       latch keeps the state in which it powered up. A part that powers up with it set keeps the latched row's wordline on
       for its whole life, and every update of that position writes into a row held open.
     - high
     - That port's clock and chip select are tied high (``PORT1_USED`` = 0 in the SRAM bank wrapper), so its wordline
       enable stays low whatever the latch holds.
     - ``scripts/macro_clocks.py`` in the own checks of ``make signoff``, which requires of the routed netlist that ``clk1``
       and ``csb1`` of both statistics macros be tied high and every other macro clock pin be driven by a clock gate of its
       own. Its test
       ``tests/macro_clocks/run.sh`` passes a good netlist and fails seven bad copies (two pins tied low, a shared gate, a free
       clock, an inverted pin, an open pin and a truncated file).
   * - 3
     - The plan took the routing reserve as met from the trial layout route-2.0-c, which still had 7 global-route tracks
       over the reserve after its repairs, 2 at the north-west corner of the phase statistics bank and 5 at the south-west
       corner of the front region and in the north channel. Keeping the statistics banks' pin channel clear reaches none of
       the last 5. The statistics banks' port-0 gates would also have stood at pins that face that channel.
     - medium
     - Each place over the reserve gets a remedy of its own, read from the congestion map. Each macro gate stands by its
       macro's clock pin and outside the channel kept for the pins. If three different, well-founded attempts still leave
       tracks over the reserve, the figure stays among the open items.
     - The global route of each placement tried, with its tracks over the reserve by place, before detailed routing (run
       record ``runs/route-2.1.rst``)

Several points were worked through and held. With a gate in the macro clock the reference read still takes 4 clocks, because the
gate's latch takes the select in the low phase before edge 3, the gated edge 3 captures the address, and the word is registered
at edge 4 and reaches the correlator at edge 5. The path from a select register to its gate's enable has about 9 ns, the read
data, which follow the falling edge, keep most of the half period before edge 4, and the gated clock's 5 ns phases are far
longer than the macro's minimum pulse of 0.9 ns. A sample reset in mid-access gives a whole access or none. Writes, reads,
forwarded reads and read-back on one bank keep their order with ``read_held``, ``p0_captured`` and ``p1_captured``. The read
data hold while a port's clock is stopped and are registered one clock later, as in release 2.0. Neither scan shift nor the
change from shift to capture can glitch a gate. Equivalence and the four-state check from unknown hold with the gates in the
RTL. The gates save about 35 mW before the closing edges are counted, and with those edges and the other changes the block should
come to about 101 to 103 mW against the limit of 110 mW.

Eighth review
-------------

The plan of release 3.0, which builds release 2.1's RTL into a 2:1 die of at most 4.0 mm2 with two SRAM rows and a logic band
between them, was read against the requirements, the rest of the plan, the macro's LEF and release 2.1's layout records. It looked
for faults at limits, errors and mode changes and against the budgets, and found three cases. The plan was changed for each. Where
the floorplan as built departs from the changed plan, the fix says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The band is about 477 um high, 1.34 mm2. With the correlator under the middle of the reference banks, at x about 1,020 um,
       and the statistics banks from x about 2,300 um, the window bank, the window result and the fit, about 60% of the cells or
       0.44 mm2, had to fit in 1,280 x 477 um, 0.61 mm2. That space was 72% full before the correlator took any width, while the
       1,000 um west of the correlator held only the input stage and half the front, at under 15%.
     - high
     - The band is filled by area in the order of the data flow, each unit region sized from its unit's synthesized area at a
       region utilization of 0.40, with a placement density of 0.45. The specification states the utilization, 60.6% of the core
       for the synthesized cells and the SRAMs. The built floorplan departs from the plan in two places. The front region stands
       right after the input region rather than at a quarter of the core's width, and the window result and the fit are not
       fenced, so the placer spreads them between the window bank and the statistics banks.
     - The global route of each placement trial at the 20% reserve, with its tracks over the reserve by place
       (``make v3-place-congestion``), in the record "Release 3.0: floorplan and placement". The kept placement, place-3.0-c, has 67 tracks over the
       reserve and a placed WNS of +0.30 ns at 10 ns at ss, and the final layout route-3.0-f 79 in a fresh global route, so the
       reserve is not met yet (``signoff/pending``).
   * - 2
     - Turning port 0 of every bank towards the die edge also turned the statistics banks' only used port away from the statistics
       unit. In MX the phase bank has its 70 data, mask, clock and ``addr0[0]`` pins on its north edge, and ``csb0``, ``web0`` and
       ``addr0[7:1]`` 226 to 370 um above the band. Each of the 2 x 64 data nets then climbs the 397.5 um gap, runs along the 60 um
       channel at the die edge and back, about 1 mm, with a repeater each, since ``dout0`` drives at most 28 fF in its view. The
       turns fall where the write bus enters the north channel and in the ring gap, which holds the ring logic and all 38 south
       pins. Route-2.1 left 7 of its 9 tracks over the reserve at such a turn.
     - high
     - The phase bank stands in R0 and the amplitude bank in MX, so that port 0 faces the band and port 1, with its clock and chip
       select tied high, faces the die edge. The statistics unit stands in two boxes along the banks' band edges, beyond a 20 um
       channel kept clear for the port-0 pins and the rows of the port-0 clock gate, so that its lanes' data registers stand by
       the pins.
     - The floorplan check with the compact rules (``scripts/check_floorplan_compact.tcl``), which requires the orientation and
       the pin sides of every bank, and its fault test ``tests/floorplan_check/break_compact.tcl`` (the phase bank turned to MX
       and two east pins swapped), both run by ``make v3-test-floorplan-check``. The tracks over the reserve at the statistics
       banks in the global route at placement (record "Release 3.0: floorplan and placement"). The macro clock check of the routed netlist
       (``make v3-macro-clocks``) for the tied port 1.
   * - 3
     - The plan gave the row as about 2,600 um. Five macros with three 30 um gaps and a 260 um gap take
       4 x 479.78 + 90 + 260 + 479.78 = 2,749 um, and with the 15 um end halos 2,779 of the 2,806 um core. The bank gaps could then
       not grow beyond 30 um, against 52 um on the strip, which gives about 57 vertical routes each against about 100.
     - low
     - The 2,399 um of macros leave about 408 um of the 2,807.38 um core for end halos of 15 um, three bank gaps of 48 um (at
       least 45 um) and a gap of 234.48 um before each statistics bank (at least 200 um). The floorplan script derives every
       position by query, prints the width of each gap and channel and the 104 met2 tracks of a bank gap, and stops when one
       falls under its minimum.
     - The floorplan script's report of the gap and channel widths, and the floorplan check with the compact rules, which finds
       the rows, gaps, end halos, channels and band by query and holds them to the same minimums (``make v3-test-floorplan-check``)

Several points were worked through and held. The outline of about 2,828 x 1,414 um (3.999 mm2, aspect 2.00) is held by the sign-off
goals on die area and aspect. The macro area and the band fit the core height with both channels. The 37, 67 and 38 pins of the
west, east and south edges fit the band and the ring gap, and the floorplan check holds each edge to release 2.1's order. The
ring's write bus reaches bank 0 in about 3.1 mm with about 4 ns to spare at 10 ns. Fed at both ends, the straps drop a few
millivolts along a row and across the band, far within 32 mV. The reference read takes about 0.75 to 1.5 mm per edge on the plan's
floorplan. With the front right after the input region the read to banks 3 and 7 is longer, so it is judged on the placed timing of
each trial and on sign-off timing. The drop along each bank row is measured by ``make v3-bank-row-ir`` and sign-off's IR check with
release 3.0's feed points, and the clock plan by ``make v3-clock-tree``. The route record of release 3.0 gives their figures.

Ninth review
------------

The plan of release 3.1, which gives release 3.0's layout a designed ``clk`` tree of clock gates split by place, a matched trunk
from the pin to taps in the band and leaf trees under each tap, was read against the requirements, the rest of the plan, release
3.0's records and constraints, and the sign-off command's description of its clock checks. It looked for faults at limits, errors
and mode changes and against the budgets, and found five cases. The plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a trunk of its own, the tree builder has to be given the tap nets. It then builds a tree behind a clock gate only
       where the gate's output net is in its list, and it does not balance gated branches against free ones. A split copy left
       out of the list drives its 16 to 32 registers on its bare output, and their 57 fF of clock pins and about 100 fF of wire
       give even ``sdlclkp_4``, the largest gate cell, about 0.19 to 0.30 ns of slew at tt, over the limit of 150 ps at a clock
       pin. With every gate listed, the builder balances the gates' clock inputs rather than their registers, so the gated
       registers arrive about 0.5 to 0.75 ns after the free ones at ss, over the spread of 0.5 ns. Most port registers are
       gated, since route-3.0-f's port registers, at a mean of 3.81 ns in sign-off, arrive with its gated registers, at 3.84 ns
       in the clock-tree report, so the free port registers would stand about 0.5 ns from the mean, at the bound of sign-off's
       port-skew check.
     - high
     - The flow's call of the builder gets every tap net and every net behind a gate under the taps (the copies, the unsplit
       gates and the macro clock gates), and ``ring_clk`` gets a call of its own (case 3). Every ``clk`` gate takes the largest
       cell of its family, so that each is one stage of the same delay. ``scripts/clock_budget.py`` sizes a copy's cluster from
       the kit's Liberty as the most registers that ``sdlclkp_4`` drives within 90% of 150 ps at tt over a 60 um cluster's
       wire, 11 registers. The split cuts each gate's registers by place into clusters of at most that size, with a copy at each
       cluster's centroid sharing the original's enable and test nets, and moves an unsplit gate to its registers' centroid.
       After the builder, ``v31/flow/cts_balance.tcl`` balances every leaf net under the taps to one target at ss, the 95th
       percentile of the sink arrivals, with a delay cell ahead of an early leaf's registers (``insert_buffer -load_pins``) or
       ahead of its macro gate, in up to four rounds before timing repair.
     - The gated-against-free figure of each tap from ``scripts/clock_tree.tcl`` on placement wires (``make v31-clock-tree``)
       and on the routed layout (``make v31-clock-tree-routed``). Sign-off's clocks check in ``make signoff-3.1`` (port skew at
       every corner, clock-pin slew at tt).
   * - 2
     - The plan gave the trunk 1.2 to 1.5 ns for about 2.5 mm in stages of at most 350 um. That is 0.17 to 0.21 ns a stage, no
       more than a ``clkbuf_16`` takes at ss with no load (about 0.18 ns), while with its 60 to 77 fF of wire a stage takes about
       0.30 to 0.33 ns, 2.2 to 2.7 ns in all. The channels' port-0 registers lie at least 665 um from a tap in the band, and the
       tree reaches them only through the 48 um bank gaps and the end halos, since the SRAMs block met1 to met3 and most of met4.
       A gated sink in a channel then needs about 1.35 to 1.5 ns against a leaf budget of 1.3 ns, and the mean insertion would
       come to about 3.5 to 4 ns.
     - high
     - ``scripts/clock_budget.py`` derives the trunk stage at ss from the kit's Liberty and the platform's layer resistance and
       capacitance, as the longest stage of a ``clkbuf_16`` on double-width met3 whose far end stays within 0.35 ns of slew,
       750 um at 0.54 ns. ``v31/flow/clock_trunk.tcl`` places a root at the pin, repeaters at that spacing along the middle of
       the band to the sinks' centre, and an H-tree to four taps, one for each column of the sinks' spread, so that every path
       from the root to a tap has the same wire and cells. The trunk's cells are fixed, its nets are routed at double width and
       spacing, and the builder is given a skew bound of 0.2 ns for each leaf tree, its share of the 0.5 ns spread. The
       specification is to derive the budget at ss from these figures. If the derivation shows that 3.0 ns cannot be reached
       with the pin on the west edge, the derived figure becomes the target, and the spread target of 0.5 ns stands.
     - The stage table that ``scripts/clock_budget.py`` prints in the clock stage. Insertion by tap and leaf net against the
       targets from ``make v31-clock-tree`` and ``make v31-clock-tree-routed``. The budget's derivation in the specification.
   * - 3
     - Release 3.0 built both clocks in one call of the tree builder. Given the tap list for ``clk``, that call leaves the 495
       sinks of ``ring_clk`` without a tree, which sign-off's clocks check refuses, and the slew check then fails on 495 pins of
       the buffer at the port. A second call without a list buffers the ``clk`` trunk again.
     - medium
     - The flow's call of the builder gets the sample clock's nets alone. ``v31/flow/cts_balance.tcl`` then builds ``ring_clk``
       in a call of its own, with its root net and every net behind its gates, and balances it as well. The trunk's cells are
       fixed and set as don't-touch, and its nets other than the taps' are set as don't-touch too. The trunk check
       (``check_trunk``) compares the trunk's cells, places and nets with those recorded when it was built, after each builder
       call, the balance and timing repair, and fails the stage on any change.
     - The ``ring_clk`` figures of ``make v31-clock-tree`` and ``make v31-clock-tree-routed`` against 3.0's 1.36 to 1.68 ns. The
       trunk check's lines in the clock stage's log of ``make v31-gds``.
   * - 4
     - Port budgets count from the mean clock arrival at the registers, and the hand-off timing views carry that latency.
       Bringing the mean from 3.81 ns at sign-off on route-3.0-f towards 3.0 ns shifts every port arc by about 0.8 ns at ss and
       0.3 ns at ff. A chip timed with 3.0's views that takes 3.1 in 3.0's place then loses about 0.8 ns on the sample inputs at
       ss and 0.3 ns of hold at ff on ``m_axis_*``. The frozen table holds only the outline, the pins and the pin order, so
       sign-off sees nothing of it.
     - medium
     - Release 3.1 is a physical drop-in for 3.0 with timing views of its own. ``signoff/pca_31.toml`` holds the outline, every
       pin and the pin order to route-3.0-f in its frozen table and leaves the cells, the clock tree and the wiring free.
       ``make handoff`` is to write and compare 3.1's views, and the integration notes are to give 3.1's insertion at each corner
       with its change against 3.0. Neither is done yet.
     - ``make handoff`` on release 3.1, with each corner's view against the flat block. The integration notes' table of
       insertion at each corner against 3.0's.
   * - 5
     - Equivalence holds scan enable low, and in scan shift the timing passes the clock through a gate whatever its test input
       holds. A copy whose test input is tied low or on the wrong net therefore passes every check, while in shift its registers
       load only when their functional enable is high, so the chains through them are corrupted. CI proves the netlist of global
       placement, before the split, and never sees the copies.
     - low to medium
     - The split connects each copy's clock, enable and test inputs to its original's nets. ``v31/flow/clock_gate_check.tcl``
       compares every copy's enable and test nets with its original's by query, and fails on a difference, on a missing
       original or pin, and on a layout without copies. It runs in the clock stage after the split, and as ``gate-copies``
       among 3.1's own checks of the final layout. ``make signoff-3.1`` proves the routed netlist equal to the RTL
       (``make v31-equivalence-final``) and then runs 3.1's own checks on it, among them the scan flush through all eight
       chains, the macro clock check and the gate check.
     - ``make v3-test-clock-gates`` in CI, in which the split of 3.0's placed design passes the gate check and a copy with its
       test input tied low fails it. ``make v31-test-gate-copies`` among the own checks of ``make signoff-3.1``, in which the
       gate check and the scan flush of the routed netlist both fail with a copy's test input tied low.

Several points were worked through and held. A trunk on met3 from west to east and on met4 from south to north runs in each
layer's preferred direction, and the grid's met4 stripes leave about 12 um between them. The trunk's slews at ss stay well within
the limit, about 0.1 to 0.35 ns by the stage table of the derivation, and its power, under 1 mW, fits in the margin of about
15 mW that release 3.0 leaves under 110 mW. The crossings between ``clk`` and ``ring_clk`` are bounded without clock latency, and
the reset stretch's margin, 120 against 110 ns at 10 ns, absorbs a change of 1 ns in the ``clk`` insertion. Each copy shares its
original's enable with its synchronous reset term, so a reset still clocks every register. The macro clock gates stay at their
macros' clock pins, so hold at the SRAM pins is as in release 3.0.

Tenth review
------------

The interface description, the specification and the reference model were read against the RTL of every release, and each case was
run on the RTL and the model. The review found one fault in the RTL and the model, below, and thirteen statements of the documents
that were wrong or left an outcome open, on the phase bound, where the ring side takes a request, the record latency, the pair that
an illegal pair falls back to, status precedence, the end of each reset and the statistics run. The RTL was right in those thirteen,
and the documents now state each outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A frame opens while CONTROL.enable is 0 (a beat with ``tuser`` = 01), the enable is written to 1, and a beat with
       ``tuser`` = 11 comes before any last marker. The input stage excluded a start-and-last beat from starting a pulse only
       while a pulse ran, so it started a pulse of one sample: a pulse record 45 clocks later, PULSE_COUNT 1 and the next pulse
       numbered 1. The reference model did the same, so the bench could not see it.
     - medium
     - A beat with both markers starts no pulse while a frame is open, whatever ran in it (``begin_pulse`` takes ``frame_open`` in
       place of ``pulse_active``), in the model and as ECO patches: release 1.1's patch on route-7 and release 3.0's on route-3.0-f,
       which release 3.1 also builds. Releases 1.0, 2.0 and 2.1 keep the fault, as the README lists.
     - The input stage's unit bench: a hand-worked model rule and the scenario ``disabled_frame``, which fails on the RTL of 1.0,
       2.0 and 2.1 (listed as their known miss) and passes on both patched copies (``make unit-front-eco`` in CI). The sign-off
       runs of both ECO layouts.
