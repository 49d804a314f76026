Release 2.0: first full pass
============================

Layout route-2.0 is ``make v2-gds`` at commit 897323d: placement place-2.0-p (record "Release 2.0: floorplan and placement at 10
ns"), 49 spare groups added before the clock tree, the tree built with a 0.25 ns skew bound and repaired behind it at both corners
with a hold margin of 0.1 ns, global routing with antenna repair and repair on its routes, detailed routing, and the repair on the
extracted routed wires (``tools/routed_repair.tcl``) as the last stage on the routed database, then fill and GDS. The whole build
from synthesis to GDS took 2 min 42 s at eight threads.

Run signoff-11 is ``signoff run signoff/pca_100.toml -j 8`` on route-2.0, in 35 minutes:

::

    PASS  lock, design, size, bench, structure, crossings, antenna, equiv, coverage, grid, parasitics, corners, slack,
          frozen, placement, macros, rtl, power, clocks, constrained, exceptions, sdc, lvs, ir, routing, gatesim,
          mutants, drc, goals
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_11_18_0_clk/A 0.6022 ns (at most 0.5),
                 clkbuf_10_16_0_clk/X 0.6022 ns (at most 0.5)
            fail slew/shift/ss_100C_1v60: 2 pins over; (the same pins)
    ERROR record       runs/signoff.csv has no row for pca_100: run once with --record, and commit it
    SIGNOFF FAIL pca_100 (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

Figures
-------

=================================================== ======================================= ===================================
Item                                                Target                                  route-2.0 (signoff-11 unless named)
=================================================== ======================================= ===================================
Setup, ``func``, ss / tt / ff, 10 ns                slack >= 0                              +0.273 / +1.817 / +2.344 ns
Setup, ``shift``, ss / tt / ff, 50 ns               slack >= 0                              +7.145 / +8.572 / +9.112 ns
Hold, both modes, ss / tt / ff                      slack >= 0                              +0.468 / +0.201 / +0.100 ns
Slew                                                0.5 ns                                  2 clock pins at 0.602 ns at ss
Static IR drop per rail, 6.25 mW added per SRAM     2%                                      0.51% (8.13 mV), estimate
Drop along the bank row (``make v2-north-row-ir``)  2%                                      VDD 6.22 mV (0.39%), VSS 8.13 mV
                                                                                            (0.51%)
Power at ss on the workload                                                                 136.7 mW, SRAMs 101.0 mW, clock
                                                                                            15.0 mW, estimate
Mean ``clk`` arrival at ss, clock skew, port skew   port skew 0.5 ns                        4.53 ns, 1.45 ns, 0.25 ns
Router violations, DRC, LVS, antennas               none                                    0, 0, pass, 0
Outline, pins, pin order (frozen from route-7)      kept                                    kept
Cells (synthesis), registers                        76,000                                  44,720, 11,541
Utilization after routing                                                                   53.1%
Wire length                                                                                 4.88 m (route-7: 3.57 m)
Global-route overflow over the 20% reserve          none                                    25 tracks on 25 gcell edges, none
                                                                                            over the full capacity
Throughput, bench at 10 ns                          100%                                    100%
Mutants caught, all / control                       26 of 30, 14 of 20                      27 of 30, 18 of 20
Coverage, lines / branches                          90%                                     99.2% / 98.7%
=================================================== ======================================= ===================================

SRAM timing and power rest on the SRAMs' typical-only views and are estimates. The clock skew that sign-off reports (1.45 ns)
spans the whole tree; it is no limit of the specification, and the launch-to-capture skew on the worst paths is within the slack
above.

Own checks of the routed netlist
--------------------------------

========================================= ===================================================================================
Check                                     Result on route-2.0
========================================= ===================================================================================
Scan shift (``make v2-scan-sim``)         PASS: 8 of 8 chains, 7 of 1,578 flops on ``clk`` and 495 on ``ring_clk``, 49 spare flops set aside
Four states (``make v2-xcheck``)          PASS: every control output known after reset, from X
Latency on the netlist                    PASS: reference read 4 clocks, fit 16 clocks at S = 16 and 256
(``make v2-latency-netlist``)
Drop along the bank row                   VDD 6.22 mV, VSS 8.13 mV worst, at 6.25 mW per SRAM
Tests of the checks on bad inputs         each fails where it must: a broken chain, a running flop off the chains, a flop without reset, 5 and 17 clocks
========================================= ===================================================================================

Misses by class
---------------

Each miss stands in ``signoff/pending`` with its figure.

- Slew: two pins of one clock-tree net, ``clknet_10_16_0_clk`` in the north channel, where a ``clkbuf_1`` drives a ``clkbuf_2``
  134 um away and the routed wire reads 0.602 ns of slew at ss against the limit of 0.5 ns, in both modes. An earlier layout of
  the same floorplan (before the full adders were barred) failed the same way on another ``clkbuf_1`` of the tree (0.956 ns).
  The tree builder sizes its cells from the placement's wire estimate, and the repair on the routed wires does not resize clock
  cells. The fix to try is a tree without ``clkbuf_1``.
- Record: ``runs/signoff.csv`` has no row of release 2.0, which a passing run with ``--record`` writes.
- Global-route overflow: 25 tracks on 25 gcell edges stay over the 20% reserve along the statistics banks' north pins; none is
  over the full capacity, and detailed routing left no violation. Not a check of the sign-off command; the specification asks for
  none over the reserve.
- Mutants: the default draw's five survivors (17, 27, 28, 106, 107) pass the check's bar and are answered by tests and proofs in
  the record "Mutant draws".

Clock-tree slew on the routed database: route-2.0-b
---------------------------------------------------

The net that failed, ``clknet_10_16_0_clk``, runs 137 um along the north channel from a ``clkbuf_1``. Sign-off's extraction gives it
29.7 fF, a third of it coupling to the wires around it in the channel, where the router's own extraction in the flow read 0.066 ns of
slew on it, so the repair on the routed wires saw nothing to mend and leaves clock cells alone in any case.

Three fixes were tried on trial builds and timed by sign-off's slack and electrical checks:

======================================================== ================ ==================== =========================================
Trial                                                    Slew             Setup at ss (ns)     Result
======================================================== ================ ==================== =========================================
Tree built without ``clkbuf_1`` (``-buf_list``)          passes           -0.268               ``m_axis_tready`` late into the output
                                                                                               unit's read-side clock gate
The repair's further rounds, which include clock rounds  2 pins at 0.602  +0.273               nothing changed
Routed-database step: clkbuf_1 over 80 um and clkbuf_2   passes           -0.008               the stronger driver clocks bank 7's
over 160 um of routed wire go up a size, after the                                             read registers earlier, edge 1 to 2
repair                                                                                         misses
The same step ahead of the repair                        passes           +0.116               kept
======================================================== ================ ==================== =========================================

The kept step (``v2/flow/route_finish.tcl``) resized two tree cells, ``clkbuf_10_16_0_clk`` (137 um) and ``clkbuf_leaf_42_clk``
(89 um), from ``clkbuf_1`` to ``clkbuf_2``, legalized them, and routed 6 nets again with no router violation, before the repair on
the routed wires. The layout built with it at commit 1dddd16 is route-2.0-b.

Run signoff-12 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 1dddd16. It rebuilt 2.0 to the same DEF as the
working build, byte for byte, and passed 29 checks, slew included. It failed the frozen check only, because the clean clone had no
route-7 to compare with (``frozen.start: there is no file build/pca/final.def``), and ``make signoff`` now builds route-7 and checks
its digests first (commit 9f7d89d).

=================================================== ======================================= ===================================
Item                                                Target                                  route-2.0-b (signoff-12)
=================================================== ======================================= ===================================
Setup, ``func``, ss / tt / ff, 10 ns                slack >= 0                              +0.116 / +1.818 / +2.345 ns
Setup, ``shift``, ss / tt / ff, 50 ns               slack >= 0                              +7.145 / +8.572 / +9.112 ns
Hold, both modes, ss / tt / ff                      slack >= 0                              +0.468 / +0.201 / +0.100 ns
Slew, capacitance, fanout                           limits                                  pass
Static IR drop per rail, 6.25 mW added per SRAM     2%                                      0.51% (8.13 mV), estimate
Power at ss on the workload                                                                 136.7 mW, SRAMs 101.0 mW, clock
                                                                                            15.0 mW, estimate
Mean ``clk`` arrival at ss, clock skew, port skew   port skew 0.5 ns                        4.53 ns, 1.15 ns, 0.26 ns
Router violations, DRC, LVS, antennas               none                                    0, 0, pass, 0
=================================================== ======================================= ===================================

Sign-off: signoff-13
--------------------

Run signoff-13 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 9f7d89d. It rebuilt route-7 against its digests
(DEF and GDS equal), rebuilt release 2.0 to route-2.0-b, the same DEF byte for byte as signoff-12's, and ended in 42 minutes::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       3 of 3 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pca_100: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are those of signoff-12 in the table above, and its rows stand in ``runs/signoff.csv``. The Makefile of that commit had
lost the rule line of ``own-checks``, so ``make signoff`` ran no own check; with the line back (commit 6f49c98), ``make
v2-own-checks`` on signoff-13's build passed: scan shift through all 8 chains with 49 spare flops set aside, every control output
known after reset, the reference read in 4 clocks and the fit in 16 at S = 16 and 256 on the netlist, the drop along the bank row
at most 8.13 mV (0.51%) at 6.25 mW per SRAM, and each check's test on a bad input.

What stays open on route-2.0-b: 25 tracks over the routing reserve at the statistics banks' north pins (``signoff/pending``, not a
check of the sign-off command), and the release run.

Third attempt on the routing reserve: route-2.0-c (trial, not kept)
-------------------------------------------------------------------

The 25 tracks over the reserve on route-2.0-b lie in the 60 um channel between the statistics banks' port-0 pins and the output
region, and at the phase bank's north-west corner. The placement showed why the channel did not help more: the regions stand clear
of it, but the placer had filled it with other logic: on route-2.0-b's placement, taps aside, 1,147 cells stand between the
banks' top edge and the output region (457 gates that synthesis left at the top level, 502 repair buffers, 132 cells of the output
unit and 56 of the statistics unit), whose pins and wires take the horizontal tracks that the banks' pin wiring needs. The trial, on a working tree of commit 668cb2a, changed two things:

- ``v2/flow/macro_place.tcl`` soft-blocks the channel over both statistics banks, from their top edge to the height of
  ``STATS_PIN_CHANNEL``, so that only repair and clock buffers may stand in it, as the gaps of the bank row already are.
- ``CLOCK_WIRE_BOUNDS`` also names ``buf_1`` (80 um) and ``buf_2`` (160 um). The new placement gave a different tree, in which the
  tree builder's fanout split drove 167 to 249 um of routed wire from ``buf_1`` cells, 0.86 ns of slew in the flow's final report.
  With the bound, four of them went up a size and the flow's report showed no slew miss.

It was built to GDS with ``make v2-gds NUM_CORES=8`` (about 3 minutes) and timed with the sign-off command's layout and timing checks
alone (``signoff run signoff/pca_100.toml --only corners,parasitics,slack,clocks,electrical,routing,antenna``, no sign-off):

=================================================== ================================== ==================================
Item                                                route-2.0-b                         route-2.0-c (trial)
=================================================== ================================== ==================================
Global route, over the reserve after its iterations 25 tracks on 25 gcell edges         12 tracks on 11 gcell edges
Global route, over the reserve after the repairs    24 tracks on 23 gcell edges         7 tracks on 6 gcell edges
Setup, ``func``, ss                                 +0.116 ns                           +0.508 ns
Hold, worst mode and corner                         +0.100 ns                           +0.097 ns
Slew at ss, both modes                              pass                                15 pins over, worst 0.554 ns
Port skew, ``clk`` at ss                            0.26 ns                             0.769 ns (1 of 109 port registers)
Wire length                                         4.88 m                              4.98 m
Routing, antennas                                   pass                                pass
=================================================== ================================== ==================================

The channel block did what it was meant to: the tracks over the reserve at the statistics banks fell from 25 to 2, on one gcell
edge at the phase bank's north-west corner. The other 5 are spread thin, each one track over: four at the south-west corner of the front
region and one in the north channel. The setup margin also rose, to +0.508 ns; the path by path cause of that was not read.

It is not kept, because the new tree fails two sign-off checks that route-2.0-b passes, both in the output unit's gated branches.
The root inverter of each FIFO row's gated tree (``clkbuf_0__000760_``, an ``inv_12``, and three more) stands in the channel, below
its row gate, and drives level-2 buffers some 330 um away in the output region: 0.55 ns of slew on 15 pins, which the routed-wire
step does not catch, since it resizes only cells below a size and these roots are near the largest. The read side's clock gate,
``u_result_out.u_head_gate``, is fed by an ``inv_1`` leaf and its branch runs through a slow ``bufbuf_8`` that the tree builder's
net repair inserted, so ``u_result_out.head[45]`` is clocked 0.77 ns after the mean of the port registers. Both follow from the
tree that the new placement gave, and neither has a fix that would not change the tree's construction (its net repair and its
buffer list) and so call for a new round of placement, tree and sign-off. The release keeps route-2.0-b, whose sign-off and
release run have passed, and the 25 tracks stay open in ``signoff/pending``.

What the trial shows for a later layout of 2.0: block the statistics channel, bound the tree builder's fanout-split buffers on
routed wire as the clock buffers are, and keep the output unit's clock gates and their root cells inside its region.
