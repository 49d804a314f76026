First full sign-off
===================

Run ``route-3`` is the main build: ``make gds`` from the placed design of ``place-2``, with the
clock tree and repair of ``cts-1``, the routing capacity of ``grt-g`` and the repair on routed
wires of the record on slew. It was checked once with every check::

    signoff run signoff/pca.toml --out build/signoff/full --record -j 8

The run took 59 minutes. Its verdict was FAIL, with 25 checks passed and four failed: gatesim,
structure, crossings and slack. Placement, macros, grid, routing, antennas, power, IR drop, DRC,
LVS, clocks, electrical limits, constraints, equivalence and the RTL comparison passed.

Layout figures
--------------

================================================ ==========================
Figure                                            Value
================================================ ==========================
Setup slack, func, ss / tt / ff (ns)              +1.075 / +3.535 / +4.433
Setup slack, shift, ss / tt / ff (ns)             -12.059 / -10.030 / -9.071
Hold slack, func and shift, ss / tt / ff (ns)     +0.292 / +0.143 / +0.080
Mean clk arrival at ss (ns)                       3.97
Clock skew (ns)                                   0.62
Port skew at ss (ns)                              0.26
Router violations, DRC markers, LVS faults        0, 0, 0
Antenna violations                                0
Placed cells, logic cells after synthesis         57,596, 39,665
Cell area, macro area (um2)                       604,179, 1,907,126
Utilization (cells, taps and macros over core)    50.8%
Wire length (um)                                  2,924,410
Power at ss, workload (mW)                        103.7, of which SRAMs 80.8
Static IR drop, VDD / VSS                         0.41% (6.5 mV) / 0.30% (4.9 mV)
================================================ ==========================

SRAM timing and power rest on the SRAMs' typical-only views and on 5 mW a bank added to them, so
the SRAM paths, the power and the IR drop are estimates.

Failing items
-------------

Each failing item has a row in ``signoff/pending`` with its cause.

========================== ================================================== ==============================
Item                       Figure                                             Cause
========================== ================================================== ==============================
slack output_setup/shift/* -12.06 ns at ss, rst_n to m_axis_tvalid            shift constraints
crossings reset/rst_n      rst_n reaches 618 registers and 420 gate enables   reset wrapper as synthesized
structure unread_input     8 unread sample bits                               configuration, now fixed
gatesim, 22 items          all tests from all ones, final netlist from seed 2 start-up of the RTL
gatesim test=stats         stats from every start, both netlists              statistics in the RTL or model
========================== ================================================== ==============================

Report lines
------------

::

    FAIL  structure    5 of 6 items passed, 71 s
            fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": s_axis_tdata[12], s_axis_tdata[13], s_axis_tdata[14], s_axis_tdata[15], s_axis_tdata[28] and 3 more
    FAIL  crossings    7 of 8 items passed, 229 s
            fail reset/rst_n: rst_n reaches u_input.u_config_gate.u_cell.GATE, which is no flip-flop, rst_n reaches u_input.u_pulse_gate.u_cell.GATE, which is no flip-flop, rst_n reaches u_regs.u_drop_gate.u_cell.GATE, which is no flip-flop and 417 more
    PASS  electrical   19 of 19 items passed, 488 s
    FAIL  slack        42 of 45 items passed, 492 s
            fail output_setup/shift/ss_100C_1v60: -12.059 ns (at least 0), rst_n to m_axis_tvalid; 1 of 83 endpoints miss, by 12.06 ns in all
    PASS  clocks       16 of 16 items passed, 808 s
    PASS  power        4 of 4 items passed, 1337 s
    PASS  routing      6 of 6 items passed, 1418 s
    FAIL  gatesim      0 of 22 items passed, 1464 s
            fail synth/test=workload: fails from ones: BENCH FAIL: 943 errors, after: ERROR at 6 ns (control step 0): tlast 1 on beat 0 of record ffffffffffffffff, which has 2 beats
            fail synth/test=stats: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2956 errors, after: ERROR at 474006 ns (control step 351): record 045d3d3c018bc210 ffc1066adc40f8f7 14607a5d08a0e127, expected 045d3d3c017d78c5 ffb88efcd99b8179 1460799902b0db31 (line 713)
            fail final/test=workload: fails from seed2, ones: BENCH FAIL: 943 errors, after: ERROR at 19 ns (control step 0): tlast 1 on beat 0 of record ffcd1b42e0424dd5, which has 2 beats
    PASS  ir           2 of 2 items passed, 1511 s
    PASS  lvs          10 of 10 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 3534 s
    SIGNOFF FAIL pca (not signed off): 25 passed; failed: gatesim, structure, crossings, slack; not applicable: frozen, rebuilt, levels, faults, record

Diagnosis
---------

The shift-mode miss is a constraint fault. In test mode the reset bypass runs from rst_n through
clk_rst to the output valid gate, and the shift constraints bound rst_n with a 12.5 ns maximum delay
to every endpoint. At an output that bound includes the 20 ns output delay, which leaves -7.5 ns of
required time. The path itself takes 4.6 ns. The bound belongs on the registers alone.

The reset crossing fails because synthesis maps the bypass (``test_mode ? ~rst_n : ~release_stage``)
to one a222oi cell with the consensus term ``~rst_n & ~release_stage``. With test_mode held at 0
that term is redundant but still a structural path from rst_n. The wrapper needs a plain mux cell
that synthesis keeps. The layout flow only buffered the nets.

The gate-level failures are the same on the synthesized netlist and are not caused by the layout.
From an all-ones start the output FIFO presents a beat in the first clocks, before the synchronized
reset has asserted clk_rst, and the final netlist's second random start does the same. The
statistics test fails from every start on both netlists, with statistics sums that differ from the
model from its 713th record on.

What was fixed after the run
----------------------------

The eight unused sample bits (``s_axis_tdata[15:12]`` and ``[31:28]``) are now listed under
``[[allow]]`` with the interface's reason. ``signoff run signoff/pca.toml --only structure --out
build/signoff/structure`` then passed with 7 of 7 items.

What was not run
----------------

The density rules (``[decks] density``) were not checked. The frozen, rebuilt, levels and faults
checks had nothing to judge. No check was rerun on a later layout, since the remaining failures
lie outside the layout flow.
