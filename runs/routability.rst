Routability with the platform's reserve
========================================

The runs below place and route the block on the fixed outline with the platform's 20% reserve on met2 to met4 and 10% on met1
(``flow/route_prepare.tcl``). Route-4 routed only with no reserve on met2 to met4 (see the record on global-route capacity). Each run
was judged at placement and at global routing before any detailed routing. Overflow counts tracks over the reduced capacity, once
after the first global route and once after the repairs that follow it in the flow (setup and hold repair, antenna repair and the
last slew repair, each with an incremental reroute). Slack is the flow's own, at ss_100C_1v60 in the flow's constraints.

Cause
-----

Only the seven bank gaps and the two end halos let wires cross the bank row, since the banks block met1 to met4. The congestion
report of ``grt-h``, with route-4's settings on the new outline, put every overflowing gcell in the north channel above bank 5 and
in the gap between banks 4 and 5, and listed the ring's write data (``u_regs.held_wdata``, ``u_ring_cdc.acc_wdata``) and the port-0
registers of bank 5 there. The placement picture showed the logic between 1,700 and 3,100 um and the ring node, the access crossing
and the register file in the north channel, where the write bus to the eight banks' port-0 registers had pulled them. Their other
wires, to the logic band, then crossed the row in the gaps near bank 5.

Counting the nets in each gap from the global routes showed three more things. The forwarding wires from each bank's port-0 data
register to its read-data selection cross the row once for every bit, 256 in all, and are fixed by the RTL. The ring's read-back
selection of the banks' port-0 data (an AND-OR tree into ``u_ref_store.ref_rdata``) was placed in the north channel beside the gap
between banks 4 and 5, so port-0 data of every bank ran along the channel to it and its result crossed the row again. The ring's
write bus split into buffered branches that crossed in several gaps.

Fix
---

The fixes follow the cause, one at a time, and the specification's floorplan section gives the plan and the count of crossings.

* ``place-4``: the ring logic is fenced at the south edge, west of the statistics banks, beside its pins (``flow/regions.tcl``),
  and the placement density is derived from the band that the logic may use (0.30 in place of 0.60). The overflow fell from 49 to
  13 tracks at the first route, all of it now in the gap between banks 4 and 5, where the ring's traffic crossed.
* ``place-5``: the region under bank 4 and a north channel of 60 um. The channel's horizontal overflow went, but the ring's
  traffic then crowded gap 4-5 from both sides, and overflow rose to 172 tracks.
* ``place-6``: port-0 registers and the read-back fenced in the north channel. Repair and tree buffers, which join no fence, were
  pushed into the gaps, and global routing stopped with 4,844 tracks of overflow. The fence was dropped.
* ``place-7``: the region under bank 5 with the 60 um channel. 47 tracks, all in gap 4-5, where the read-back tree stood.
* ``place-8`` to ``place-10``: the read-back registers join the ring fence, so that their selection takes each bank's port-0 data
  south of the row from the forwarding wires, and the write bus is planned: repeaters in the channel above the gap east of bank 5
  take over the bank-side loads of every net from the ring into port-0 logic, 36 nets at first and all 45 from ``place-10``
  (data, address, command). The region keeps 40 um clear of the statistics banks from ``place-9``, after ``place-8``'s overflow at
  the corner of the statistics bank beside it. The overflow fell to 3 to 8 tracks.
* ``place-11``: the write bus split over both gaps beside bank 5. 16 to 17 tracks, at the top of both gaps.
* ``place-12``: a soft blockage of 10 um under the row for the routes into the read ports' south pins. 2 tracks at the first
  route, the fewest of all runs.
* ``place-13``: the write bus in the gap west of bank 5. 31 tracks at the first route, so the gap east of it stays.
* ``place-14``: the write bus in the gap between banks 6 and 7, away from the ring region's read-back. 7 tracks at the first
  route, but the repairs at global routing added 1,174 hold buffers and left 206 tracks, so the gap east of bank 5 stays.

Results
-------

========== ======================================================= ========= ========= ================ =========
Run        Change                                                  WNS place WNS tree  Overflow, first  WNS grt
                                                                   (ns)      (ns)      route / after    (ns)
                                                                                       repair (tracks)
========== ======================================================= ========= ========= ================ =========
grt-h      route-4's settings on the new outline (place-3)         +0.99     +1.83     49 / not run
grt-i      ring fence, density 0.30 (place-4)                      +0.53     +0.88     13 / 83          +0.80
grt-j      fence under bank 4, channel 60 um (place-5)             +0.48     +1.17     172 / 1,500      +1.01
grt-k      port-0 fence in the channel (place-6)                   +0.79     +0.61     4,844, stopped
grt-l      fence under bank 5, channel 60 um (place-7)                                 47 / 449         +1.22
grt-m      read-back in the fence, 36 nets planned (place-8)       +0.48     +0.94     8 / 4            +1.10
grt-n      40 um clear of the statistics banks (place-9)                               6 / 6
grt-o      all 45 nets of the write bus planned (place-10)         +0.64     +1.04     63 / 3           +1.12
grt-p      write bus split over two gaps (place-11)                                    17 / 16          +1.36
grt-q      strip under the row (place-12)                                              2 / 24           +0.63
grt-r      write bus west of bank 5 (place-13)                     +0.49     +0.69     31 / 1,343       +1.17
grt-s      write bus between banks 6 and 7 (place-14)              +0.58     +0.86     7 / 206          +0.65
========== ======================================================= ========= ========= ================ =========

``grt-h`` was routed in a session of its own on the placed design, before any repair. Blank cells were not read. The figures after
repair move by tens of tracks from run to run with the same settings: the hold repair at global routing pads about 700 paths to the
flow's 0.1 ns margin (``grt-q``: 703 hold buffers for 181 endpoints under the margin, none under 0), and the incremental reroutes
after each repair do not remove what they add. In ``grt-r`` the last incremental reroute after the slew repair ended with 1,343
tracks, where the same step in the other runs added at most a few tens.

route-5
-------

Run ``route-5`` is ``make gds`` with the settings of ``grt-q``: the ring fence under bank 5, 40 um clear of the statistics banks,
with the read-back registers in it, the 45 nets of the write bus through repeaters above the gap east of bank 5, a north channel
of 60 um, a strip of 10 um under the row and a placement density of 0.30. Its global routing is that of ``grt-q``. Detailed
routing started from 824 violations and ended with none after its sixth pass, and the antenna and routed-wire repairs left none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO RCX-0933] Kept, with 0 such net(s) left: setup slack 0.494, total 0.000, hold slack 0.093, pins at or over limits 0.

``signoff run signoff/pca.toml -D build=build/phys --only slack,electrical -j 4`` on its final layout passed both checks::

    PASS  electrical   19 of 19 items passed, 367 s
    PASS  slack        42 of 42 items passed, 367 s
    figures: period_ns=12.5 setup_slack_ns=0.69053 hold_slack_ns=0.075341

========================================== ======================== ============================
Figure                                     route-4                  route-5
========================================== ======================== ============================
Reserve on met1 / met2 to met4             10% / none               10% / 20%
Overflow at that reserve, first / repaired 0 / 0                    2 / 24
Router violations                          0                        0
Setup slack, func, ss / tt / ff (ns)       +1.231 / +3.478 / +4.341 +0.691 / +3.403 / +4.327
Setup slack, shift, ss (ns)                +9.822                   +9.712
Hold slack, ss / tt / ff (ns)              +0.421 / +0.199 / +0.088 +0.333 / +0.151 / +0.075
Cells and SRAMs with taps (um2)            2,563,800                2,624,586
========================================== ======================== ============================

What failed or was not checked
------------------------------

The target of no overflow at the 20% reserve after repair is missed by 24 tracks on 23 gcell edges, all beside the gap east of
bank 5, after three different attempts at the cause (the fence and density, the planned write bus, the strip under the row) and
their variants above. The tracks are part of the reserve, and detailed routing used them without a violation. The forwarding
wires, 256 crossings that the RTL fixes, are the largest load on the gaps; removing them needs an RTL change and was not made.
route-5's setup slack at ss fell by 0.54 ns against route-4, since the logic now spreads over most of the band. Route-5 was built
from the RTL of the working tree at the time, after the freeze, and only slack and electrical were checked on it; the whole sign-off
of the final layout was not run here.

Forwarding south of the row (grt-t, route-6)
--------------------------------------------

Each bank's port-0 data register stands by the north-edge data pins. In route-5 it fed two loads south of the row, its bank's
read-data register for the forwarding of a deferred write and the read-back selection in the ring fence, so its 32 wires a bank
crossed the row. The RTL change after the freeze (commit ``def5e52``) removes both. The reference store holds the ring's write data in one
register south of the row, since ring accesses come one at a time, and a bank that forwards a read only flags it. The flags are
OR-ed along the strip and add the held word at the correlator input register, where synthesis made the AND-OR the last gate
(``a211o``) before it. The read-back register was renamed so that the ring fence no longer takes it, and the placer put it with its
selection in the north channel above banks 5 and 6 (y 1,158 to 1,197 um), so that only its 32 bits cross. The forward register
stands in the logic band, 26 of its 32 bits among the correlator input registers (x 878 to 2,028 um) and the rest towards the ring
region.

The function is unchanged. Design, bench and coverage pass (``--out build/forward/fn``), as do ``make latency`` (4 and 16 clocks),
the seven unit runs at ACC_COUNT 8 and 16, and the equivalence of the placed netlist with the new RTL. A side-by-side run of the old
and new reference store, not kept in the repository, drove 200,000 ring accesses against reads aimed at the accessed word for
1,569,556 clocks and found no output bit apart, with 2,592 to 2,698 forwarded reads in each bank. It reported mismatches at once with
the forwarded word left out. The bench's collision case defers a write in every bank but forwards none, and the front unit run
forwards once, in bank 0. Only back-to-back one-sample pulses read one word in consecutive clocks, and that word is word 0.

Run ``grt-t`` is ``make route`` on the new RTL with the settings of ``grt-q``, and ``route-6`` its detailed routing. The first global
route stopped at extra iteration 8 with the warning that the tracks cannot carry the wires, and routed again from the start::

    [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO RCX-0933] Kept, with 0 such net(s) left: setup slack 1.068, total 0.000, hold slack 0.093, pins at or over limits 0.

=============================================================== ========================== ==========================
Figure                                                          route-5                    route-6
=============================================================== ========================== ==========================
Nets with pins both north and south of the row, placed          433                        248
Worst setup slack after placement (ns)                          +0.66                      +0.33
Overflow at the 20% reserve, first route / after repair         2 / 24 tracks              16 / 12 tracks
Hold buffers at global routing                                  703                        963
Router violations, first pass / last                            824 / 0                    2,590 / 0
Setup / hold slack after routing, the flow's (ns)               +0.494 / +0.093            +1.068 / +0.093
Setup slack, func, ss / tt / ff (ns)                            +0.691 / +3.403 / +4.327   +1.317 / +3.712 / +4.490
Setup slack, shift, ss (ns)                                     +9.712                     +9.651
Hold slack, ss / tt / ff (ns)                                   +0.333 / +0.151 / +0.075   +0.271 / +0.165 / +0.094
=============================================================== ========================== ==========================

The nets of the first row are counted on the placed database, power and clock nets aside, as those with pins on both sides of the
middle of the bank row. Route-5's figures come from its own build. The sign-off slacks of route-6 come from ``make gds`` and
``signoff run signoff/pca.toml -D build=build/forward --only slack,electrical -j 4``, which passed both checks::

    PASS  electrical   19 of 19 items passed, 423 s
    PASS  slack        42 of 42 items passed, 424 s
    figures: period_ns=12.5 setup_slack_ns=1.3165 hold_slack_ns=0.09448

On its final netlist ``make scan-sim``, ``make xcheck`` and ``make latency-netlist`` passed (eight chains of 1,503 to 1,504 flops
and 495, all control outputs known, 4 and 16 clocks).

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target of no overflow at the 20% reserve after repair is still missed, by 12 tracks on 11 gcell edges. The last congestion
report of global routing, written after the power recovery, lists 12 tracks on 10 edges. 8 of them lie in the gap east of bank 5
and at its top, where the write bus crosses, 1 at the top of the gap west of bank 5, 2 in the north channel above bank 6 and 1 in
the ring region. After its restart the first route ends with 16 tracks where route-5's ended with 2, and the hold repair added 260
more buffers than in route-5. The read-back word is left to the router,
which may take it through the gap that the write bus uses. The ring fence's pattern in the flow still names the read-back register
and its clock gate by their old names, which no cell now has. The whole sign-off of route-6 was not run, and forwarding in banks 1
to 7 was checked only by the side-by-side run above, since no bench reaches it.
