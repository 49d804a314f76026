Release 2.1: layout
===================

Release 2.1 is release 2.0's floorplan and flow with the RTL of the macro clock gates (commit c3e28f2) and the register groups
gated from the listing (commit ad6c8b4). Each trial below was built from synthesis to GDS with ``make v2-gds`` into a build folder
of its own (about four minutes at six or eight threads) and timed by the sign-off command's layout and timing groups alone,
``signoff run signoff/pca_21.toml -D build=FOLDER --only corners,parasitics,slack,clocks,electrical,power``. Overflow is the
flow's global route after its repairs, in tracks over the platform's 20% reserve on met2 to met4, none over the full capacity.

First layout: the macro gates alone
-----------------------------------

Trial ``2.1-a`` is 2.0's flow unchanged on the gated RTL. The macro clock pins fell from 38.36 mW to 0.44 mW and the whole block
from 136.7 mW to 100.8 mW at ss, as ``make power-breakdown`` splits it (record "Power of the 100 MHz grade by group"). Timing held
(setup +0.566 ns, hold +0.087 ns), but slew failed on 13 clock-tree pins at 0.62 ns, on an ``inv_1`` of the tree that drove a
``clkinvlp_2`` 248 um away. Only 4 tracks stood over the reserve, at the south-west corner of the front region.

The tree's weak drivers
-----------------------

Every trial that failed slew failed it on the clock tree, on a small cell that the tree builder's fanout split had left far from
its load: ``inv_1``, ``inv_2``, ``clkinvlp_2`` and ``buf_2`` on 120 to 400 um of routed wire. 2.0's step on the routed database
sized only ``clkbuf_1`` and ``clkbuf_2`` by their wire length. Reading the nets showed why the repair on the routed wires never
mends them: on ``clknet_4_6__f__000775_`` of trial ``2.1-b`` sign-off read 0.66 ns at the load, the global routes' estimate
0.62 ns, and the router's own extraction in the same session 0.08 ns. The step now sizes up the driver of every tree net whose
worst load reads over 0.38 ns on the global routes' estimate, one size of its own kind at a time, before the repair on the routed
wires (``v2/flow/route_finish.tcl``). On the kept layout it resized 14 cells and slew passed at every corner.

Bounding the tree builder's cells instead (clock buffers and inverters of size 2 to 16 with a ``clkbuf_16`` root, trials ``2.1-c``
and ``2.1-g``) gave a tree whose largest cells still missed (a ``clkbuf_16`` at 0.504 ns) and added clock wiring in the north
channel, so the tree keeps 2.0's settings.

Routing reserve
---------------

With the gates by their pins, the places over the reserve are single tracks at the north-west corner of the phase bank, where the
channel over the statistics banks' north pins opens to the west, at the input region and in the north channel by the gap west of
bank 3. The nets at the phase bank's corner were read from the congestion report: the statistics lanes' data and write-data
registers stood west of the phase bank, and their 64 data nets to the north-edge pins, with the repeaters on them, turn round that
corner. Three remedies were tried for it:

============ ================================================================ ========== ========================================
Trial        Change against the layout before it                              Overflow   Result
============ ================================================================ ========== ========================================
2.1-a        2.0's flow on the gated RTL                                      4          slew failed (13 tree pins)
2.1-b        channel over the statistics banks soft-blocked (as route-2.0-c), 10         slew failed (32 pins at 0.66 ns), port
             macro gates by their pins                                                   skew 0.53 ns in the output unit
2.1-c        2.1-b with the tree's cells bounded                              20         slew 3 pins, port skew 0.62 ns
2.1-d        2.1-c's floorplan, the statistics unit fenced above the channel  26         congestion inside the statistics region
2.1-e        2.1-d with the tree's cells bounded                              22         not timed
2.1-f        channel open, macro gates by their pins, slew step on the tree   12         every timed group passed, 99.1 mW
2.1-g        2.1-f with the tree's cells bounded                              17         slew failed at a ``clkbuf_16``
2.1-h        2.1-f with the statistics lanes fenced alone in the channel      455        not timed
2.1-i        2.1-f's flow on the final RTL (commit 4ea752f)                   6          placement failed at sign-off
2.1-j        2.1-i with the gates joined to the unit regions over them        39         a gate 585 um from its pin
route-2.1    2.1-i with the gates' rows outside every unit region             9          kept
============ ================================================================ ========== ========================================

Blocking the channel moved the congestion to its west mouth, because the lanes' wiring then enters the channel only from the
west, and it disturbed the output unit's tree so that slew and port skew failed there, as on route-2.0-c. Fencing the statistics
unit or its lanes over the pins packed their wiring into one place. None of the three reached zero, so the figure stays in the list
of open items with route-2.1's 9 tracks (7 at the phase bank's corner, 1 in the output region and 1 at the top of the front region).
The single tracks move from layout to layout (2.1-f, 2.1-i and route-2.1 differ only in the gates' places and the last RTL change
and read 12, 6 and 9), but the phase bank's corner is over the reserve in every layout with the gates by their pins. The
channel is kept clear of other logic by the unit regions' clearance above it, as in 2.0.

A fourth remedy, after signoff-18, was read from route-2.1's congestion report. The seven tracks at the phase bank's corner lie
on horizontal gcell edges from 3,215 to 3,229 um east and 434 to 469 um north, at the channel's west mouth, whose horizontal
capacity is 14 to 21 tracks where cells of the statistics lanes stand (their data and write-data registers and the logic
between them, at 3,195 to 3,250 um). Two changes were tried, each with ``make v2-gds`` on the RTL and flow of commit 8b0c675 in a
folder of its own, and read at the flow's global route after the repairs:

============ ================================================================ ========== ========================================
Trial        Change against route-2.1                                         Overflow   Result
============ ================================================================ ========== ========================================
2.1-k        channel 67 um high in place of 60 (one gcell row more)           20         worse, along the banks' west edge
2.1-l        channel mouth soft-blocked, 20 um west to 30 um east of the      6          every timed group passed (setup +0.364,
             banks' west edge (``STATS_MOUTH_BLOCK="20 30"``)                            hold +0.062 ns, 99.1 mW); single tracks
                                                                                         in the output and front regions
2.1-m        mouth soft-blocked 40 um west to 60 um east                      15         worse
2.1-n        2.1-l with the block reaching 14 um below the channel            12         worse
============ ================================================================ ========== ========================================

Blocking the mouth cleared it in 2.1-l, but the count elsewhere moved by as much as the mouth gave: the same change 14 um further
south read 12. The tracks over the reserve are single tracks on edges that the router leaves once every edge has free tracks, and
their number moves by several tracks with any small change of placement, so none of the four remedies reached zero or a count that
holds from one layout to the next. route-2.1 is kept, and the signed-off layout was not rebuilt for a change of 9 to 6 tracks
that the next small change could undo. 2.1-l was timed by ``signoff run signoff/pca_21.toml -D build=FOLDER --only
corners,parasitics,slack,clocks,electrical,power``; 2.1-k, 2.1-m and 2.1-n were not timed. ``v2/flow/regions.tcl`` keeps the
mouth blockage as an option (``STATS_MOUTH_BLOCK``), unset in the flow's settings, so that the trials can be built again.

Clock tree
----------

``make v2-clock-tree`` reads route-2.1's tree in ``build/pca-2.1/cts.odb`` on placement wires, and ``make v2-clock-tree-routed``
reads it in ``build/pca-2.1/final.odb`` with the flow's extraction of the routed wires (``6_final.spef``). Both run
``scripts/clock_tree.tcl`` at ss on the build whose final DEF and GDS equal ``runs/route-2.1.digest``, and give the late arrival
at every clock pin:

============================================ ================= =================
Figure at ss                                 route-2.1,        route-2.1,
                                             placement wires   routed
============================================ ================= =================
``clk`` insertion, least to most             4.281 to 4.952 ns 4.238 to 4.941 ns
``clk`` mean at the 3,764 port registers     4.526 ns          4.501 ns
``clk`` spread over 11,066 sinks             0.671 ns          0.704 ns
Gated branches against the free ones, mean   +0.077 ns         +0.088 ns
SRAM clock pins, mean                        4.566 ns          4.571 ns
Cells from the port to a register            17 to 21          17 to 21
``ring_clk`` insertion, least to most        2.020 to 2.272 ns 2.037 to 2.296 ns
============================================ ================= =================

The gated macro clocks arrive with the registers, on the mean, because each gate stands at its pin and the tree builder balances
the gate's input against the registers. The tree is built by the tree builder from 2.0's settings with a skew bound of 0.25 ns,
not as a planned trunk: a trunk along the strip was not tried.

The first version of this record gave other figures for route-2.1 with ``make v2-clock-tree``: 3.90 to 4.38 ns, a mean of
4.10 ns at the port registers, a spread of 0.47 ns, +0.035 ns for the gated branches and 4.10 ns at the SRAM pins. They are not
route-2.1's. The script of that time (commit 413896e), run again on ``build/pca-2.1/cts.odb``, gives the insertion, the means
and the spread of the table's first column to the last digit, and the constraints, the Makefile's target and the tools' versions
have not changed since, so the difference lies in the database that was read. Which layout that was is not known. The figures
came in commit f00f4cb, seven minutes after route-2.1's commit 0919290, and no commit or record names the database that was
measured or gives a clock-tree reading of any 2.1 trial. Each trial was built in a folder of its own, and none of their databases
is left to compare. The same table gave route-2.0-b 4.24 to 5.51 ns, 4.42 ns at the port registers, a spread of 1.27 ns,
+0.077 ns for the gated branches and 4.49 ns at the SRAM pins. No route-2.0-b database is left either, so those figures could
not be checked and are not compared here.

Kept layout: route-2.1
----------------------

The first clean clone's sign-off of 2.1 (signoff-17, ``make signoff`` at commit 4ea752f, layout 2.1-i) failed the placement check
on ten gates::

    fail legal: check_placement: region placement (10): u_ref_store.g_bank[0].u_bank.u_sram.u_p0_gate.u_cell, ...

A gate's box that ended between two sites let the legalizer leave the gate 0.17 um outside it, and the boxes of the port-0 gates and
the statistics banks' gates lay inside the port-0 and output regions, which the check fails as overlapping regions. Joining the
gates to the regions over them (2.1-j) let the placer draw the east statistics gate 585 um from its pin, so the gates keep boxes of
their own, snapped to whole sites, and the port-0 and output regions start four rows higher (commit 0919290). route-2.1 is
``make v2-gds`` at that commit. Each gate stands 9 to 35 um from its pin, and the statistics banks' 73 and 77 um, across the
channel.

=================================================== ======================================= ===================================
Item                                                route-2.0-b (signoff-13)                route-2.1 (quick run at 0919290)
=================================================== ======================================= ===================================
Setup, ``func``, ss, 10 ns                          +0.116 ns                               +0.441 ns
Hold, worst mode and corner                         +0.100 ns                               +0.079 ns
Slew, capacitance, fanout, clocks, port skew        pass                                    pass
Power at ss on the workload                         136.7 mW                                99.6 mW
Macro clock pins                                    38.36 mW                                0.75 mW
Tree cells resized on routed wire                   2                                       16
Overflow over the reserve after the repairs         25 tracks                               9 tracks
=================================================== ======================================= ===================================

Sign-off: signoff-18
--------------------

Run signoff-18 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean clone of commit 0919290. It rebuilt route-7 against its
digests, rebuilt release 2.1 to route-2.1, the same DEF byte for byte as the working build, and ended in 37 minutes::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    PASS  placement    4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pca_21: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are those of the quick run in the table above: setup +0.441 / +1.814 / +2.348 ns at ss / tt / ff, hold +0.079 ns at
ff, port skew 0.14 ns, static IR drop 0.34% (5.37 mV), power 99.63 mW, 44,676 cells. The own checks of its netlist passed
(``make v2-own-checks``): scan shift through all eight chains, every control output known after reset, the reference read in 4
clocks and the fit in 16 at S = 16 and 256 on the netlist, the drop along the bank row at most 5.37 mV (0.34%), and the macro clock
pins (``macro_clocks: PASS, 18 pins on 18 gates of their own, 4 pins tied high``), each with its test on bad inputs. Its rows of
``runs/signoff.csv`` are release 2.1's.
