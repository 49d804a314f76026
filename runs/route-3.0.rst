Release 3.0: first full pass and layout
=======================================

Every run here builds release 2.1's RTL from synthesis to GDS on placement place-3.0-c (record "Release 3.0: floorplan and
placement") with ``make v3-gds`` at 8 threads, each in a build folder of its own: scan swap and stitching of the eight chains,
spare cells, clock tree, global route with its repairs at the 20% reserve, detailed route, the scripted stage on the routed
database (``v2/flow/route_finish.tcl``), metal fill and GDS. A whole build takes about ten minutes. Timing and limits were read by
the sign-off command alone, ``signoff run signoff/pca_30.toml -D build=FOLDER --only corners,parasitics,slack,clocks,electrical,power``,
except where a whole sign-off run is named.

First full pass
---------------

Run route-3.0-a is the first full pass, built at commit 7f78e82 with changes not yet committed that left its stages as they were,
and signoff-23 its whole sign-off, ``signoff run signoff/pca_30.toml -j 8`` (41 minutes, 2,450 s of it to the end of the DRC
deck). It ended in SIGNOFF FAIL with 28 checks passed, slew failing at ss and the record failing because ``runs/signoff.csv``
had no rows for ``pca_30`` yet::

    FAIL  electrical   17 of 19 items passed, 300 s
            fail slew/func/ss_100C_1v60: 16 pins over; worst load_slew38987/A 0.8016 ns (at most 0.5), load_slew35792/X 0.7982 ns (at most 0.5)
    PASS  slack        42 of 42 items passed, 306 s
    PASS  routing      6 of 6 items passed, 878 s
    PASS  ir           2 of 2 items passed, 1202 s
    PASS  lvs          10 of 10 items passed, 1505 s
    PASS  drc          3 of 3 items passed, 2450 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL pca_30 (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

=================================================== ======================= =======================
Figure (sign-off)                                   route-3.0-a             route-2.1 (signoff-18)
=================================================== ======================= =======================
Die                                                 3,999,386 um2, 1.9992:1 5,173,960 um2, 3.50:1
Setup slack at ss, hold slack at ff                 +0.158 ns, +0.021 ns    +0.441 ns, +0.079 ns
Standard-cell area                                  700,389 um2             734,681 um2
Cell and SRAM area over the core                    66.7%                   52.2%    
Wire length                                         3.97 m                  4.81 m
Power at ss on the locked workload                  94.87 mW                99.63 mW
IR drop, worst rail                                 3.05 mV (0.19%)         5.37 mV (0.34%)
Port skew                                           0.42 ns                 0.14 ns
Router violations, DRC, LVS, antennas               0, pass, pass, pass     0, pass, pass, pass
=================================================== ======================= =======================

Power fell by 4.8 mW, most of it in the wires and the tree that the shorter outline saves. By ``make v3-power-breakdown`` the ten
SRAMs draw 63.36 mW (62.50 mW of it the 6.25 mW a macro that the limits add), flip-flops 13.28 mW, the clock tree's buffers and
inverters 11.90 mW, clock gates 0.75 mW and other logic and buffers 5.59 mW.

The own checks passed on the routed netlist of route-3.0-a, each with its test on a bad input (``make v3-own-checks``): scan shift
on all eight chains, the four-state check, the latency on the netlist (4 clocks for every reference read, 16 for the fit at both
strides), the macro clock pins (18 pins on 18 gates of their own, 4 pins tied high) and the drop along each bank row
(``make v3-bank-row-ir``):

============= ================ ================
Row           VDD worst        VSS worst
============= ================ ================
North         2.25 mV (0.14%)  3.05 mV (0.19%)
South         3.03 mV (0.19%)  2.66 mV (0.17%)
============= ================ ================

The global route of route-3.0-a ended its congestion iterations with 46 tracks over the reserve on 44 gcell edges, all with free
tracks, and its repairs at global route with 4. A fresh global route of the final layout at the same reserve (``make
v3-congestion DATABASE=build/pca-3.0/final.odb``) counts 66 tracks on 65 edges, all in the band between x 628 and 2,629 um.

Slew on the routed wires
------------------------

The 16 pins over 0.5 ns stood on chains of repeaters that the repair on the routed wires had added to the reference read data of
banks 4 and 7 on their way west along the south band edge to the front: the chain from bank 7's ``read_word[7]`` ran through
fifteen buffers that zigzag between x 558 and 1,935 um, a ``buf_2`` driving 240 um (0.80 ns). The repair had ended its three rounds
with 66 pins at or over its aim of 0.42 ns (``RCX-0970``). Three changes went into the next runs, each a setting of release 3.0 so
that route-2.1 stays as it was (rebuilt with ``make check-route-2.1`` equal to ``runs/route-2.1.digest`` after the changes to the
shared scripts):

* ``CLOCK_SLEW_SOURCE = extracted``: the step that sizes the tree's weak drivers reads the routed wires at the kit's maximum rules
  rather than the global routes' estimate.
* ``ROUTED_REPAIR_ROUNDS = 6``: more rounds of the repair on the routed wires.
* ``SIGNAL_SLEW_AIM = 0.42``: after the repair, the driver of every net with a pin over 0.42 ns on that extraction, the tree's nets
  included, goes up a size, for up to three passes, and a driver that is already the largest of its kind gets a buffer halfway to
  its loads.

The extraction that the slew step relies on
-------------------------------------------

Release 2.1's record said that the flow's own extraction read some tree nets at a tenth of the slew that sign-off reads (0.08
against 0.66 ns). The cause is not the extraction: ``extract_parasitics`` fills the database's parasitics, but the timer in the same
session does not read them, and times the nets on their pin loads alone, which gives the 0.08 ns. Written out with ``write_spef`` and
read back with ``read_spef``, the same extraction at the maximum rules reads 0.95 to 0.96 of sign-off on the nets compared:

=============================== ========== ============= ========= ======== ================
Tree net (route-2.1)            Estimate   Extraction    Sign-off  Platform Extraction not
                                           through SPEF            rules    read by the timer
=============================== ========== ============= ========= ======== ================
``clknet_2_0_0__000803_``       0.418      0.471         0.492     0.423    0.055
``clknet_0__000831_``           0.367      0.339         0.366     0.311    0.056
``clknet_3_0__f__000683_``      0.333      0.264         0.302     0.241    0.032
=============================== ========== ============= ========= ======== ================

Release 3.0's slew steps read the extraction through a SPEF file. Release 2.1 keeps the estimate, so that route-2.1 rebuilds to its
digest.

Runs on the routed wires
------------------------

=========== ======================================================== ======= ======= ======================
Run         Change against the run before                            Setup   Hold    Slew at ss over 0.5 ns
=========== ======================================================== ======= ======= ======================
route-3.0-a first full pass                                          +0.158  +0.021  16 pins, worst 0.802
route-3.0-c extracted tree slews, 6 repair rounds, one pass of the   passes  passes  10 pins, worst 0.533
            signal step
route-3.0-d three passes, the tree's nets in them                    passes  passes  2 pins, worst 0.512
route-3.0-e a net whose driver cannot grow split by a ``clkbuf_8``   passes  -0.176  6 pins, worst 0.836
            or ``buf_8`` halfway to its loads
route-3.0-f a signal net split by a ``buf_16``; on a clock net the   +0.208  +0.019  none
            single tree cell moved halfway to its driver
=========== ======================================================== ======= ======= ======================

Route-3.0-b, with the first two changes alone, was built but not timed. Route-3.0-c's step resized 28 drivers in one pass and left 10 pins over, all within 0.033 ns. With three passes and the tree's nets
in them (route-3.0-d) two pins stayed over by 0.012 ns, both on the net from the clock gate of result row 17 (a ``sdlclkp_4``, the
largest gate) to the first cell of its branch, which the tree builder had placed 370 um away. Route-3.0-e split such nets with a
buffer. On a clock net that was wrong twice over: a ``clkbuf_8`` after an ``inv_16`` left the leaves of a gated branch at 0.84 ns,
and the extra level behind one row's gate failed hold by 0.176 ns at ss on the scan path from row 27 to row 28. Route-3.0-f keeps the
tree's levels, moving the branch's first cell halfway to the gate, and splits only signal nets, with a ``buf_16``. Its step made
three passes (41, 27 and 17 nets over the aim on its own extraction, 21 left at the end) and sign-off reads no pin over 0.5 ns at
any corner. Route-3.0-f is the layout of release 3.0 as committed at d4e721c.

Whole sign-off of route-3.0-f
-----------------------------

Run signoff-24 is ``make signoff-3.0 SIGNOFF_FLAGS="--record -j 8" NUM_CORES=8`` on a clean clone of commit d4e721c (62 minutes,
with a CI run beside it for 11 of them). The clone rebuilt route-3.0-f with the same DEF byte for byte, and the run ended in SIGNOFF
PASS with 28 checks and wrote release 3.0's rows of ``runs/signoff.csv``. The clone has no lock folder beside it, so the lock check
did not apply there; CI runs it. ``runs/route-3.0.digest`` holds the layout's digests from this run::

    PASS  electrical   19 of 19 items passed, 265 s
    PASS  slack        42 of 42 items passed, 270 s
    PASS  routing      6 of 6 items passed, 800 s
    PASS  ir           2 of 2 items passed, 840 s
    PASS  lvs          10 of 10 items passed, 1384 s
    PASS  drc          3 of 3 items passed, 2828 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pca_30: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack is +0.208 ns at ss and hold slack +0.019 ns at ff, power 94.84 mW at ss, cell area 699,406 um2 and wire length 3.97 m.
The own checks that the target runs passed on its netlist: scan shift, the four-state check, the latency on the netlist, the macro
clock pins and the drop along each bank row (at most 3.04 mV, 0.19%), each test seeing its bad input fail.

Clock tree
----------

The tree is the tree builder's with release 2.1's settings (``-max_skew 0.25``) and the routed-slew step, not the planned trunk.
``make v3-clock-tree`` on the tree's placement wires and ``make v3-clock-tree-routed`` on the final layout with its extracted
parasitics read, against route-2.1 rebuilt today with the same script:

================================================ ============== ============== ============== ==============
Figure at ss                                     3.0, placement 3.0, routed    2.1, placement 2.1, routed
                                                 (route-3.0-f)  (route-3.0-f)  (route-2.1)    (route-2.1)
================================================ ============== ============== ============== ==============
``clk`` mean at the port registers               3.498 ns       3.672 ns       4.526 ns       4.501 ns
``clk`` insertion, least to most                 3.298 to 4.258 3.336 to 4.388 4.281 to 4.952 4.238 to 4.941
``clk`` spread                                   0.960 ns       1.052 ns       0.671 ns       0.704 ns
Gated branches against the free ones, mean       +0.167 ns      +0.162 ns      +0.077 ns      +0.088 ns
================================================ ============== ============== ============== ==============

The record of release 2.1 gives 4.10 ns and 0.47 ns for route-2.1 with ``make v2-clock-tree``; route-2.1 rebuilt equal to its
digest reads 4.53 ns and 0.67 ns with the same script, so those figures were not of route-2.1's tree, and the comparison here uses
today's readings of both.

The tree on placement wires is the same in every run from route-3.0-a to route-3.0-f, since the stages before routing did not
change. The mean at the port registers falls by about 0.8 to 1.0 ns against 2.1, to 3.5 to 3.7 ns, against the target of 3.0 ns, and the spread
rises to about 1.0 ns against the target of 0.5 ns. By place, the free registers arrive at 3.3 to 3.8 ns everywhere in the band and
the channels, and the late tails are the gated branches in the band's first, second and fourth quarters. The gates' own outputs
arrive at 2.2 to 3.2 ns, and the branches behind them are 3 to 5 levels deep: each of the 32 result rows' gates drives 64 registers
spread over about 400 x 250 um at the east pins, bit by bit along the output pins, and each window accumulator's gate 151 registers
over about 500 x 400 um. The tree builder balances the rest of the tree up to these branches.

Five attempts with the tree builder were measured on the same placement at the tree (``make v3-clock-tree``):

============================================================== ============ ============
Settings against the first pass                                Mean, port   Spread
============================================================== ============ ============
First pass (``-max_skew 0.25``)                                3.498 ns     0.960 ns
Root and tree cells bounded to ``clkbuf_16``                   3.776 ns     0.873 ns
Skew bound 0.5 ns, which the builder's own note said leaves    4.51 ns      
room
Skew bound 0.4 ns and clock gates copied by the builder        4.001 ns     1.250 ns
(171 copies)
Skew bound 0.4 ns, sink clusters of up to 64 within 250 um     3.267 ns     1.291 ns
Skew bound 0.4 ns, sink clusters of up to 64 within 400 um     3.647 ns     1.074 ns
============================================================== ============ ============

The first two rows after the first pass were measured in an earlier session whose build folders are lost, and its spread for the
0.5 ns bound was not kept. None meets both targets, and none was kept. A trunk built by the flow's own script along the band, with
the gated branches split by place, was not built for release 3.0. The item stays open in ``signoff/pending``.

Routing reserve
---------------

The global route of every run ends its congestion iterations with 46 tracks over the 20% reserve on 44 gcell edges and its repairs
with 4, all with free tracks, since the stages up to global routing are the same in each. A fresh global route of the final layout
at the same reserve (``make v3-congestion``) counts 66 tracks for route-3.0-a and 79 on 73 edges for route-3.0-f, none over the
full capacity: 42 in the window region, 16 in the band outside the regions, 10 in the output region, 10 along bank 5's read side and
1 at bank 5's port-1 clock gate. Detailed routing uses them with no violation.

Since most of the tracks stood in the window region, a trial gave that region its own utilization of 30% against the others' 40%
(``WINDOW_REGION_UTILIZATION``, unset in the committed settings), which widens it east by about a third. At placement it cut the
count from 67 to 41 (window region 11) with +0.48 ns of placed slack, but the whole build (route-3.0-w30) ended the global route's
repairs with 55 tracks over and its final layout counts 179 in a fresh route, 151 of them vertical tracks in the band outside the
regions, where the window result and fit, pushed east, meet the statistics unit. Its timing and limit groups also failed slew on 7 pins at
ss and the clock slew at tt on 11 register pins of the result rows (174.6 ps against 150 ps). It was not kept. The item stays open in
``signoff/pending``.

Release 3.0 against release 2.1
-------------------------------

The figures of release 3.0 are those of route-3.0-f as the release run signoff-25 rebuilt and read it (commit 5a0ecee), and those of
release 2.1 are route-2.1's as signoff-26, ``make signoff-2.1`` on a clean clone of the same commit, rebuilt and read it (record
"Releases"). Both runs' figures equal their recorded rows. The power split is ``make v3-power-breakdown`` and ``make
v2-power-breakdown`` on each run's folder, the tree ``make v3-clock-tree-routed`` and ``make v2-clock-tree-routed`` on each clone's
final layout with its extracted parasitics.

======================================================= =================== =================== ================================
Figure (sign-off unless named)                          route-3.0-f         route-2.1           Change and cause
======================================================= =================== =================== ================================
Die, core                                               3.999 / 3.910 mm2   5.174 / 5.057 mm2   -23% (the 4.0 mm2 slot)
Standard-cell area                                      699,406 um2         734,681 um2         -4.8%, fewer repair buffers
Cells placed (taps, fill and decap included)            67,257              71,380              -5.8%
Cell and SRAM area over the core                        66.7%               52.2%               +14.5 points
Sign-off utilisation figure                             67.5%               53.3%
Wire length (met1 / met2 / met3 / met4)                 3.97 m (1.38 /      4.81 m (2.02 /      -17.5%, with more on met4
                                                        1.04 / 1.02 /       1.15 / 1.24 /
                                                        0.52 m)             0.41 m)
Vias                                                    547,538             551,574             -0.7%
Setup at ss (worst path)                                +0.208 ns           +0.441 ns           worse, below
Hold at ff (worst path)                                 +0.019 ns           +0.079 ns           worse, below
Port skew at ss, ``clk`` (mean at the port registers)   0.45 ns (3.81 ns)   0.13 ns (4.57 ns)   worse, below
IR drop, worst rail                                     3.05 mV (0.19%)     5.37 mV (0.34%)     better: 56 feed points, shorter
                                                                                                straps
Power at ss on the locked workload                      94.84 mW            99.63 mW            -4.79 mW
======================================================= =================== =================== ================================

Power by group
~~~~~~~~~~~~~~

=============================================== ============= ============= ========
Group (mW)                                      route-3.0-f   route-2.1     Change
=============================================== ============= ============= ========
Macro clock pins, 20 pins                       0.75          0.75          0
Other macro power (outputs, leakage)            0.11          0.11          0
Added by the limits, 6.25 mW for each SRAM      62.50         62.50         0
Flip-flops                                      13.28         13.30         -0.02
Clock gates                                     0.75          0.76          -0.01
Clock-tree cells (clkbuf, clkinv and plain)     11.88         14.64         -2.76
Buffers, inverters and delay cells off the tree 3.05          4.87          -1.82
Other logic                                     2.53          2.70          -0.17
Total                                           94.84         99.63         -4.79
=============================================== ============= ============= ========

By unit, the tree's shared trunk falls from 8.79 to 7.43 mW and the fit's branches from 2.05 to 1.14 mW, and the buffers of the
input stage from 1.10 to 0.09 mW and of the window bank from 1.06 to 0.60 mW: the outline's shorter spans need fewer and smaller
repeaters and tree cells. The tree of 3.0 is built of 314 ``clkbuf`` and ``clkinv`` cells and 1,293 plain buffers and inverters
against 2.1's 1,130 and 1,530, the builder's own choice on the shorter wires. No unit draws more than in 2.1 by over 0.1 mW except
the window bank's tree (1.08 against 0.75 mW) and the result output's (0.41 against 0.33 mW), whose gated branches are deeper.

Clock tree by branch
~~~~~~~~~~~~~~~~~~~~

=============================================== ======================== ========================
At ss, routed (ns)                              route-3.0-f              route-2.1
=============================================== ======================== ========================
``clk``, registers clocked from the port        3.336 / 3.672 / 4.023    4.238 / 4.501 / 4.761
``clk``, registers behind clock gates           3.365 / 3.835 / 4.388    4.357 / 4.589 / 4.941
``clk``, SRAM clock pins                        3.559 / 3.729 / 3.849    4.350 / 4.571 / 4.738
``clk``, spread over 11,066 sinks               1.052                    0.704
``clk``, gated against free on the mean         +0.162                   +0.088
``ring_clk``, all 495 sinks                     1.360 to 1.683           2.037 to 2.296
=============================================== ======================== ========================

Each row gives the least, the mean and the most. The mean falls by 0.8 ns with the die's width, 2.8 against 4.3 mm, but the spread
grows by 0.35 ns: by place, the band's fourth quarter (the output unit at the east pins) reaches 4.388 ns against 3.336 ns for its
earliest register, since the result rows' gated branches, each a gate for 64 registers spread bit by bit along the output pins,
are 3 to 5 levels deep (section "Clock tree" above).

Where 3.0 is worse than 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup at ss, +0.208 against +0.441 ns. The worst path runs from the stride register ``u_regs.cfg_stride[7]``, in the ring logic in
  the south row's gap at (2,105, 452) um, to the input stage's ``in_legal`` at the west pins, (52, 571) um, about 2.2 mm of wire.
  In route-2.1 the same two registers stand about 1.9 mm apart, at x 1,915 and 28 um. In 3.0 the ring logic and the south pins
  sit in the south row's gap after four banks, so the register unit is further from the west pins, and its stride bits go to the
  input stage across most of the die. 2.1's worst path at ss is the ``m_axis_tready`` port's budget to the output head's gate,
  which in 3.0 is the worst path at tt and ff.
* Hold at ff, +0.019 against +0.079 ns, on the scan path from result row 15's ``data[9]`` to row 16's ``data[0]``, 30 um apart
  but behind two different row gates whose branches the tree builder left at different depths. The flow repairs hold with a margin
  of 0.1 ns on its own estimate; sign-off's extraction reads less.
* Port skew at ss, 0.45 against 0.13 ns, within the 0.5 ns bound: the latest port register is result row 16's ``data[43]`` at
  4.259 ns against a mean of 3.806 ns, at the end of the same deep gated branches.
* Tracks over the 20% reserve, 79 against 9 in a fresh global route: 42 in the window region, 16 in the band outside the regions,
  10 in the output region, 10 along bank 5's read side and 1 at bank 5's port-1 clock gate, against 2.1's 7 at the phase bank's
  north-west corner, 1 in the output region and 1 at the top of the front region. The band between the two SRAM rows is about
  450 um high and carries every west-east data net of the block, at 67% of the core against 52% in the strip (section "Routing
  reserve" above and ``signoff/pending``).
* The clock's spread, 1.05 against 0.70 ns (above, and ``signoff/pending``).
