Global-route capacity
=====================

The runs below start from the placed design of the main build (``make place``, worst setup slack
+0.77 ns on placement parasitics) and the clock tree of run ``cts-1``. Each one changes only the
capacity that the global router takes away from each layer (``flow/route_prepare.tcl``), and is
judged at global routing, before any detailed routing.

Cause
-----

Placement gathers the logic into the centre of the logic band, from about 1,700 to 3,100 um, and
pulls the ring node, the access crossing and the register file up to the north channel, where the
port-0 registers of the reference banks stand. Every wire between the north channel and the logic
band must cross the bank row in a gap between two SRAMs. The gaps between banks 4 and 5 and between
banks 1 and 2 carry most of them, and the north channel above the centre carries the rest. The
overflow of every run lay in those places, and 0.4 to 1.6% of the die was above the capacity that
detailed routing can fill. Elsewhere the routing layers are used to under 25%.

With the platform's 20% reserve on every layer, the overflow is 623 tracks. The reserves that other
blocks used (60, 45, 20 and 15% on met1 to met4) make it ten times worse. Lifting the reserve inside
the bank gaps alone made it worse too, since the router then drew more wires into the gaps.

Results
-------

All overflow figures count tracks over the reduced capacity, after timing repair at global routing
and its incremental reroutes, except where a full reroute is named.

========== ============================== =============== ============================
Run        Reserve on met1, met2, met3,    Overflow        Remark
           met4 (%)                        (tracks)
========== ============================== =============== ============================
grt-a      60, 45, 20, 15                  6,113           worst setup slack +0.75 ns
grt-b      45, 35, 10, 10                  2,037
grt-c      30, 20, 10, 5                   118
grt-d      as grt-c, none in the gaps      2,048
grt-e      20, 10, 5, 0                    42              routed clean (run route-1)
grt-f      20 on every layer               623             full reroute only
grt-g      10, 0, 0, 0                     0               worst setup slack +0.86 ns
========== ============================== =============== ============================

Fix
---

The flow keeps a 10% reserve on met1, where the cell pins lie, and none on met2 to met4. Run
``grt-g`` routes with no overflow, and detailed routing of it ended with no violation. The same
setting routed ``grt-e`` clean as well, so the reserve is not what limits detailed routing here.

The crowding at the gaps is the placement's. Its long nets across the bank row are the ones that
later broke the slew limit at sign-off (see the record on slew). A placement that keeps the ring
and register logic in the south, as the floorplan plans it, would relieve the gaps. That is left to
the floorplan and placement settings.
