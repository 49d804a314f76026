Release 3.1: clock tree and first full pass
===========================================

Every run here builds release 2.1's RTL with release 3.0's scripts up to placement and release 3.1's clock stage, with ``make
v31-cts`` or ``make v31-gds`` at 8 threads in ``build/pca-3.1``. The placement equals release 3.0's byte for byte (place-3.0-c),
so each run differs from route-3.0-f from the clock stage on. The tree is read at ss on placement wires with ``make
v31-clock-tree``, which estimates the wires with the platform's layer values as the flow does, unless a line says otherwise.
Release 3.0's tree, read the same way on its ``cts.odb``, gives 3.33 to 4.19 ns over all ``clk`` sinks, a mean of 3.56 ns at the
port registers and a spread of 0.86 ns (routed: 3.67 ns and 1.05 ns).

Clock stage trials
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 56 16 8 10

   * - Trial
     - Change
     - clk sinks (ns)
     - Spread
     - Port mean
   * - 3.1-a
     - Split, trunk, and the ``clk`` leaf trees built in the hook before the flow's own call of the builder
     - 3.51 to 9.47 (a)
     - 5.96
     -
   * - 3.1-b
     - ``clk`` trees in the flow's call, every gate ``sdlclkp_4``, balance to the 95th percentile ahead of the registers
     - 3.65 to 5.75 (a)
     - 2.10
     - 3.83 (a)
   * - 3.1-c
     - SRAM leaves delayed ahead of their gate, macro gates ``sdlclkp_4``, tolerance 0.07 ns
     - 3.49 to 4.69 (a)
     - 1.20
     - 3.75 (a)
   * - 3.1-d
     - Trunk cells fixed on the legal place nearest their point
     - 3.79 to 4.47
     - 0.68
     - 3.96
   * - 3.1-e
     - Target the latest leaf less 0.3 ns, the tree held through timing repair, ``clkbuf_16`` among the balance cells
     - 3.89 to 4.50
     - 0.61
     - 4.02
   * - 3.1-f
     - A copy's cluster cut again where it spans over 240 um
     - 3.98 to 4.50
     - 0.52
     - 4.19
   * - 3.1-g
     - Only ``clkbuf_8`` and ``clkbuf_16`` drive registers
     - 3.94 to 4.58
     - 0.64
     -
   * - 3.1-h
     - A long lead delayed ahead of the leaf's driver
     - 3.97 to 5.58
     - 1.61
     -
   * - 3.1-i
     - Only where that driver feeds no gate or buffer, an overshoot taken back to the fastest cell, six rounds
     - 4.00 to 4.55
     - 0.55
     - 4.14

(a) Read without the platform's layer values, which the report took from the library's defaults until trial 3.1-d and which read
0.1 to 0.2 ns lower than the flow's own estimate.

In 3.1-a the builder built the ``clk`` trees inside the hook, and the flow then copied the tree's inverters next to their loads
before its own call of the builder. The copies left ``inv_2`` cells driving nine loads at about 2 ns of slew, and registers behind a
gate arrived up to 9.5 ns after the edge. The ``clk`` trees are therefore built by the flow's own call, with the list of nets
handed to it, and ``ring_clk`` by the hook behind it.

In 3.1-b a delay cell ahead of an SRAM's clock pin, which loads it heavily, took the pin to 5.75 ns, and in 3.1-c the cell goes ahead
of the macro gate instead. The first trunk was legalized with the other cells, and the legalizer moved ``clk_trunk_tap_0`` from
x 360 to x 551 um, with the repeater and the west branch beside it, so the taps stood 0.36 ns apart. From 3.1-d each trunk cell is
fixed on the legal place nearest its point before legalization, and the taps arrive within 0.09 ns. In 3.1-d the timing repair
behind the tree resized and removed the balance's cells, which it had not placed itself, so from 3.1-e the tree's cells are held
through the repair. A few registers far from the rest stretched one copy's cluster across 420 um in 3.1-e, and in 3.1-f a cluster
that spans over 240 um is cut again.

Trial 3.1-f went on to the route and stopped at global routing. The repair after the first global route found 1,167 slew
violations and inserted 1,495 buffers, and the route then left 3,367 tracks over the reserve at the gap between banks 5 and 6,
against 312 buffers and 46 tracks for route-3.0-f. Nets over 0.4 ns on placement wires were 342 against 72, 196 of them driven by
the balance's ``clkbuf_2`` and delay buffers, so from 3.1-g only ``clkbuf_8`` and ``clkbuf_16`` drive registers. A longer lead in
3.1-h took a delay buffer ahead of the leaf's driver, which also delayed the gates behind that driver, and in 3.1-i that is done
only where the driver feeds registers alone.

Global route
------------

Trial 3.1-i stopped at global routing as 3.1-f had, and so did two further tries. Each time the first global route came out near
route-3.0-f's (83 and 59 tracks over the reserve against 46), and the repairs behind it did not:

=================================================== ============== ============== ============== ==============
Global route and its repairs                        route-3.0-f    3.1-i          3.1-j          3.1-k
=================================================== ============== ============== ============== ==============
First route, tracks over the reserve                46             83             59             59
Slew misses found by the first repair, buffers      243, 312       1,158, 1,515   336, 429       823, 973
Slew misses found after the antenna repair, buffers 22, 17         (stopped)      1,725, 2,397   not repaired
Last route, tracks over the reserve                 46             3,848, failed  23,854, failed 264
=================================================== ============== ============== ============== ==============

The first repair's misses came from the split. Each split gate's enable now reaches all its copies across the registers' spread,
and the enable's small driver (a ``nor3_4`` on the result rows) showed up to 4.3 ns of slew on the global routes. Trial 3.1-j
repaired the whole design in the clock stage, and the timing repair at global routing sized those buffers down again, so the
second repair after the antenna repair found 1,725 misses behind them. Trial 3.1-k drives each split gate's enable from a
``buf_8`` among its copies, 109 buffers, and leaves the second repair to the repair on the routed wires: a timer run on the same
routes after the timing repair read 62 nets over 0.4 ns where that repair counted 1,100 misses. The builder's nets take no
non-default rule from 3.1-j on, since double spacing on its upper levels in the 48 um bank gaps doubled the first route's overflow
(217 tracks against 42 for route-3.0-f in a trial route on the placed tree).

Routed database
---------------

Trial 3.1-k routed with no violation in detailed routing, and the repair on the routed wires then ran its rounds, rerouting 1,276
nets whose pins it had changed. Release 3.0's passes on the signal nets followed: each sizes up or splits every net over 0.42 ns on
the extraction. They found 178, 186 and 239 nets in their three passes, so each pass's splits and moves made more long nets than
they mended in the crowded band below the north row, and the legalizer moved 122 cells up to 577 um to make room. The incremental
route after the third pass stopped at 2,483 tracks of congestion near (1,007, 952) um, after 47 minutes of the route stage. Trial
3.1-l leaves those passes out and keeps the repair on the routed wires and the clock tree's own slew step.

First full pass
---------------

Detailed routing started on 3.1-k and 3.1-l although the tree on placement wires missed its spread by 0.05 ns and its mean by
0.14 ns, and the global route ended 264 tracks over the reserve against route-3.0-f's 46: the first full pass was due, to show what
the routed layout and sign-off make of the tree, and every earlier trial had stopped before detailed routing.

Trial 3.1-l is the first full pass: gate split, trunk, leaf trees and balance, route, the repair on the routed wires and the clock
tree's slew step, spares, fill and GDS (``make v31-gds``, 16 minutes from the clock stage). Detailed routing ended with no
violation. The tree on placement wires and on the routed layout, read with ``make v31-clock-tree`` and ``make
v31-clock-tree-routed`` (the flow's own extraction), against route-3.0-f read the same way:

=============================================== ======================= ======================= =======================
Figure at ss                                    3.1-l, placement wires  3.1-l, routed           route-3.0-f, routed
=============================================== ======================= ======================= =======================
Taps                                            2.222 to 2.271 ns       2.400 to 2.455 ns       no trunk
``clk`` sinks, least to most                    4.002 to 4.551 ns       3.961 to 5.011 ns       3.34 to 4.39 ns
Spread over all ``clk`` sinks                   0.550 ns                1.050 ns                1.05 ns
Mean at the port registers                      4.139 ns                4.123 ns                3.67 ns
Tap 0, 1, 2, 3: leaf means                      4.00-4.41, 4.00-4.45,   3.99-4.55, 3.96-5.01,
                                                4.00-4.33, 4.01-4.55    3.96-4.31, 4.02-4.59
Gated against free, taps 0 to 3                                         +0.06, +0.30, +0.02,    +0.17 (whole tree)
                                                                        +0.05 ns
``ring_clk``                                    1.72 to 2.18 ns         1.67 to 2.14 ns         1.36 to 1.68 ns
Cells from the port to a register               12 to 15                11 to 15                13 to 16
Tracks over the 20% reserve, fresh global route                         162 on 112 edges        79 on 73 edges
=============================================== ======================= ======================= =======================

The taps arrive within 0.055 ns of each other on the routed layout, against the plan's 0.05 ns, and three of the four leaf trees
stay within 0.6 ns. The spread doubles on the routed wires in tap 1's column, whose latest leaves, behind the copies of the window
accumulators and the reference banks' read gates under banks 1 and 2, reach 4.9 to 5.0 ns: there the band under the north row is
the crowded place of the global route, and their routed wires are longer than the placement's estimate. The mean insertion is
0.45 ns later than route-3.0-f's, since the balance brings every leaf to the latest leaf less 0.3 ns, and it misses the derived
target of 4.0 ns by 0.12 ns. The clock stage adds 475 gate copies, 109 enable buffers and 1,042 balance cells (419 ``clkbuf_8``
and ``clkbuf_16`` ahead of registers, 623 weaker cells and delay buffers ahead of a driver's input), and the global route leaves
162 tracks over the reserve against 79, all of them in the band west of bank 6's column.

Sign-off of the first full pass
-------------------------------

Run signoff-30 is the whole sign-off of 3.1-l, ``signoff run signoff/pca_31.toml -j 8`` in the working checkout, built from the flow
of commit 5b1ee7a (later commits change only how the gate check reads its nets, and the reports). It took 48 minutes and ended in
SIGNOFF FAIL with 27 checks passed, the frozen check among them, which holds the outline, the pins and the pin order to route-3.0-f::

    FAIL  electrical   12 of 19 items passed, 269 s
            fail slew/func/ss_100C_1v60: 102 pins over; worst u_ref_store.g_bank[1].u_bank.u_sram.u_macro/addr1[2] 1.458 ns (at most 0.5), rebuffer33994/A 1.305 ns (at most 0.5)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
    FAIL  slack        41 of 42 items passed, 279 s
            fail setup/func/ss_100C_1v60: -0.21687 ns (at least 0), u_ref_store.g_bank[3].u_bank.p0_write$_DFF_P_/Q to u_ref_store.readback_word[19]$_DFF_P_/D; 5 of 24400 endpoints miss, by 0.5062 ns in all
    FAIL  clocks       14 of 16 items passed, 463 s
            fail slew/func/tt_025C_1v80: 150.25 ps (at most 150), u_correlator.es_high_i[15]$_DFF_P_/CLK; 8 of 11543 pins over
    PASS  frozen       3 of 3 items passed, 547 s
    PASS  drc          3 of 3 items passed, 2872 s
    SIGNOFF FAIL pca_31 (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: rebuilt, levels, faults

The record failed because ``runs/signoff.csv`` has no rows for ``pca_31`` yet. Slew and the clock pins at tt are left by the
signal-net passes that 3.1-l leaves out, and the setup miss is on the read-back word, whose port-0 registers in the north channel
now reach it through a later clock. Each failing check is a row of ``signoff/pending``.

============================================== ======================== ========================
Figure (sign-off)                              3.1-l (signoff-30)        route-3.0-f (signoff-25)
============================================== ======================== ========================
Setup at ss, hold at ff                        -0.217 ns, +0.087 ns      +0.208 ns, +0.019 ns
Port skew, worst corner                        0.25 ns                   0.45 ns
Clock-pin slew at tt                           150.25 ps                 145 ps
Mean ``clk`` latency at ss (sign-off)          4.09 ns                   3.81 ns
Power at ss on the workload                    102.68 mW                 94.84 mW
Clock tree's cells and gates                   20.30 mW                  about 12 mW
Standard-cell area, utilization                748,195 um2, 68.8%        699,406 um2, 66.7%
Wire length                                    4.34 m                    3.97 m
IR drop, worst rail                            3.11 mV (0.19%)           3.05 mV (0.19%)
Logic cells                                    44,146                    44,676 (synthesized)
Router violations, DRC, LVS, antennas          0, 0, pass, pass          0, 0, pass, pass
============================================== ======================== ========================

Power is an estimate, since the SRAMs' views are typical only, and ``make v31-power-breakdown`` splits it: 11.05 mW in the clock
buffers and inverters, 7.27 mW in the builder's other buffers and inverters of the tree, 1.97 mW in the 826 clock gates and 13.31
mW in the flip-flops. Hold at ff and port skew gain on 3.0, and setup, slew, power, wire and the tree's spread lose.

The own checks of the routed netlist passed: the scan flush through all eight chains (9 of 9), the four-state check (7 of 7), the
latency on the netlist at both strides (3 of 3), the macro clock pins (18 on gates of their own, 4 tied high), the drop along each
bank row (3.11 mV at most, rows found by query) and ``make v31-gate-copies`` (475 copies on their originals' enable and test
sources). Each fault test failed its bad inputs, and ``make v31-test-gate-copies`` showed both the gate check and the scan flush
failing with one copy's test input tied low (one chain failed). ``make v31-equivalence-final`` ended without an answer (exit 2) after
the budget of 1,500 s, with 767 registers of the netlist, the gate copies among them, paired to none; a second try with the resets
named ended the same way. It is not a proof, and it stays open.

What was not run: hand-off views of 3.1, a sign-off with ``--record``, and the closure; ``make v31-congestion`` and both clock-tree
reports were run on 3.1-l, the routed one on the flow's own extraction.

Closure on the routed database
------------------------------

The closure works on 3.1-l's routed database, the route stage's ``route.odb``, which the flow rebuilt equal in this session after a
change of the clock budget script's reader (its settings unchanged). It reads the layout as sign-off does: each round fills the metal
and extracts the DEF with OpenROAD at the kit's rcmax and rcmin rules with the kit's via resistances, as for the hand-off views
(``v31/flow/closure_round.sh``). On 3.1-l that extraction reads the worst setup endpoint at -0.2176 ns against signoff-30's
-0.2169 ns, where the router's own extraction at the same rules read 0.00 ns without the fill and -0.09 ns with it, so the rounds
take the first. The round script ``v31/flow/closure.tcl`` then mends the misses at their causes and routes the changed nets again:

* ``ring_rst_n`` drove its synchronizer's first stage and a ``clkbuf_2`` with no buffer between, after the repairs split its load:
  the port gets a ``buf_4`` of its own. Ports held constant by the constraints, and ports whose loads are buffers, inverters or
  antenna diodes, stay as they are.
* A net with a pin over 0.45 ns at ss (0.42 ns from round 4 on) gets its driver one size up, two where the pin is 0.1 ns over.
  Where the driver is the largest of its kind, a ``buf_8`` goes about halfway to its loads, off the SRAMs; where it cannot change,
  a tenth of the way. A clock net whose register or SRAM clock pins read over 0.22 ns at ss, which is 0.14 ns at tt on the same
  pins of signoff-30, gets its driver one size up.
* The cells along each path under 0.05 ns at ss are tried one size up, one at a time, and kept only where the endpoint gains and
  neither the worst setup nor the worst hold loses. A size changes no wire, so the read parasitics stay exact. The router's own
  setup repair, tried first on the read parasitics, ended worse than it began (-0.656 ns) and took its changes back, since it
  estimated the wires of every net anew.
* Only the changed cells are legalized. The legalizer on the routed rows keeps any cell that is not a region's member out of
  every region, inclusive ones too, and the units' regions cover most of the band, so a grown inverter was carried 571 um away.
  The regions are lifted while the changed cells are legalized and put back with their members, and a change that would still
  move over 20 um (30 um from round 6, 60 um for a new buffer) is taken back.
* The changed nets are routed again incrementally. Left free, the router moves other nets' wires out of the way: a ``buf_2``'s
  net came back 473 um long where it had been 204 um, and over the slew limit. From round 5b on, every other net is held.

Rounds 1 to 6 (run 3.1-m) ran on the same database in turn, each with the script as it then stood (round 1 before the regions were lifted, so
its legalizer took 36 changes back in the first try of round 2), and each read the figures of the last:

================ ============ ======== ============== ========================= ===========================
Read before      Setup at ss  Hold ff  Nets over 0.5  Clock nets over 0.22 ns   Changes of the round
================ ============ ======== ============== ========================= ===========================
round 1 (3.1-l)  -0.218 ns    +0.087   51             3 (worst 0.241 ns)        134 cells: 1 port, 63 splits
round 2          -0.146 ns    +0.087   38             1 (0.223 ns)              61 cells
round 3          +0.127 ns    +0.087   27             0 (0.202 ns)              43 cells
round 4          +0.127 ns    +0.087   11             0 (0.202 ns)              80 cells
round 5          +0.141 ns    +0.087   9              0 (0.202 ns)              19 cells, other nets held
round 6          +0.142 ns    +0.087   4              0 (0.202 ns)              stopped in its route
================ ============ ======== ============== ========================= ===========================

The reads are the round script's own, on the extracted parasitics, with new nets estimated until the next round extracts them.
Setup and the clock pins were met from round 3 on and hold never moved. Slew came down from 51 nets to 4, but each round with the
other nets free left new misses on nets that it had not touched, since the router had moved their wires, and the last misses sit
behind drivers of the largest size, where a buffer halfway found no room within 60 um in the band. Round 6 was stopped after 25
minutes in a held route that did not close. The rounds' databases were lost when the closure stage's first run emptied its folder;
the change list and the figures above are what remains of them.

The list ``v31/flow/closure_changes.tsv`` is the difference from ``route.odb`` to round 5's result: 126 new cells (buffers and
antenna diodes), 173 cells of another size or place, 88 new nets and 301 pins on other nets. ``make v31-closure-rounds`` writes
such a list from the route stage's database with the rounds of the committed script; it was not run, and it would not write this
list byte for byte, since these rounds ran with the script as it changed from round to round.

Closure stage
~~~~~~~~~~~~~

The closure stage applies the list to ``route.odb`` and routes the changed nets in one pass with every other net held
(``v31/flow/closure_apply.tcl``). Run 3.1-n routed 497 nets with 71,202 held, with no violation, in 5 minutes, and its read
was worse than the rounds': setup -0.285 ns on one endpoint, hold +0.086 ns, and 19 nets over 0.5 ns, the worst bank 1's
``addr1[2]`` at 1.30 ns, and a ``buf_8`` that a round had put in as a split now driving 2,075 um of wire to the enables of nine
window-accumulator registers. Routed at once and beside wires that stay where the first route left them, the changed nets take
other ways than in the rounds, each of which routed a few beside the wires of the rounds before it.

The stage therefore runs up to three rounds after the list. Run 3.1-o did so and was stopped in its second round: its
first round sized 31 drivers and 84 cells on paths and split 3 nets, but found no share to split 14 nets into the channels between
the SRAMs, all within the 15 um margin that the split then kept off the SRAMs; its held route ended on one violation, and the route
with the other nets free took a net of tap 1's tree to 0.86 ns of slew, so that its second round read hold at ff at -0.108 ns. Since
then a split keeps off the SRAMs' outlines only, and the clock trees' nets stay held in the free route too.

In 3.1-o, ten nets into the SRAMs found no place to split at all, bank 1's ``addr1[2]`` at 1.30 ns among them: the split took each
pin's place as its cell's middle, which for an SRAM pin is the middle of the SRAM, so every share between a driver in the channel
and that point lay on the SRAM. A split now goes by the pins' places, and a place over an SRAM moves to 2 um beyond its nearest
edge; for ``addr1[2]`` that is the channel between banks 1 and 2, at (1,034, 1,098) um. Run 3.1-p is the closure stage with these
changes, at commit 22f1301, from the list onwards.

Run 3.1-p applied the list (497 nets routed with the others held, no violation) and ran its first round, whose route left 7
violations with the other nets held and closed once the signal nets were freed, in 35 minutes. Its second round read setup at ss
+0.135 ns on no failing endpoint, hold at ff +0.086 ns, 5 nets over 0.5 ns and the clock pins at 0.202 ns at most, and its route
was still working on its last violations when the session ended, so 3.1-p has no final database, no GDS and no sign-off. The
incremental route in the crowded band is what limits the closure: each round's route took 10 to 35 minutes for 30 to 150 nets,
and a route with the other nets held may not close.

Run on release 3.0's patched RTL
--------------------------------

Run 3.1-q is the first of release 3.1 on release 3.0's RTL with its ECO patch, which mends the input stage's pulse start (record
"ECOs for a start-and-last beat inside a frame"): ``make v31-gds NUM_CORES=8`` in the working tree at commit 8803b0a, from
synthesis on. The netlist differs from 3.1-l's in the input stage, so its placement is no longer route-3.0-f's, and the closure's
change list, whose cells the new netlist names otherwise, is left out; the stage's rounds start from the route stage's database.
Their first run stopped in round 1 on a buffer that the round's own slew repair had split in and whose size the path sizing then
tried to change: it had no span in the rows yet. The sizing now leaves such a cell to the legalizer (commit 8803b0a), and the stage
ran to its end in 577 s, with no routing violation after each round's route with the other nets held.

========== ============ ======== ============== ========================== ===================
Read       Setup at ss  Hold ff  Nets over 0.5  Clock nets over 0.22 ns     Nets routed again
========== ============ ======== ============== ========================== ===================
round 1    -0.139 ns    +0.073   28             3 (0.250 ns)               177
round 2    +0.058 ns    +0.071   6              1 (0.226 ns)               28
round 3    +0.059 ns    +0.071   3              1 (0.226 ns)               7
final      +0.059 ns    +0.071   2              1 (0.226 ns)
========== ============ ======== ============== ========================== ===================

``signoff run signoff/pca_31.toml --only slack,electrical,clocks,placement,routing`` on the result read setup at ss +0.108 ns and
hold at ff +0.065 ns, so slack passes and its pending row was removed, with placement and routing passing. Electrical failed on 4
pins over 0.5 ns at ss, the worst the output net of the split clock gate ``u_window_bank.g_acc[2].u_acc.u_gate.u_cell_split7`` at
0.698 ns, which the rounds left because its driver is the largest gate and the net is a clock net, and on 28.87 fF at bank 5's
``dout1[26]`` against 27.56 fF. Clocks failed on the port skew at ss, 0.525 ns against 0.5 ns, 11 of 109 port registers late with
the worst in the output unit's ``m_axis_tdata[27]``, and on clock-pin slew at tt, up to 200.02 ps on 166 pins in the result rows,
which the rounds, aiming at 0.22 ns at ss, do not read. The other checks, the fresh global route and the clock tree script were not
run on 3.1-q.
