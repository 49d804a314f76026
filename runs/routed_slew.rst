Slew on the long nets across the bank row
=========================================

Runs ``route-1`` and ``route-2`` were routed clean and checked with
``signoff run signoff/pca.toml --only slack,electrical,clocks``. Each failed the slew limit on one
pin, at the slow corner in both modes::

    route-1  fail slew/func/ss_100C_1v60: 1 pins over; worst _46760_/A2 0.5159 ns (at most 0.5)
    route-2  fail slew/func/ss_100C_1v60: 1 pins over; worst _46646_/A2 0.5066 ns (at most 0.5)

Cause
-----

Both pins sit just south of the bank row, at the read-data selection of banks 5 and 2. Their
drivers stand in the north channel, so the net crosses the row through a gap. The net of
``_46646_/A2`` runs 1,333 um for a span of 414 um, because the nearest gap is crowded (see the
record on global-route capacity). The flow's last repair was at global routing, on estimated
wires, and the flow's own final extraction read this slew at 0.436 ns, 16% under sign-off's.

Fix
---

``route-1`` had no slew margin. ``route-2`` repaired slew and capacitance at global routing with a
margin of 20%, which moved the worst pin but did not clear it. Run ``route-3`` adds a repair on the
extracted routed wires after detailed routing (``tools/routed_repair.tcl``). It extracts with the
kit's maximum rules, aims at 0.42 ns in place of the constraints' 0.5 ns for that session only,
buffers and sizes, routes the changes and extracts again. Two rounds added 8 buffers and resized 5
cells. Hold is repaired there only where it misses: a margin of 0.1 ns on the maximum rules added
1,626 hold buffers in a trial, for 25 ps that sign-off does not ask for.

============================== ============ ============ ============
Figure                          route-1      route-2      route-3
============================== ============ ============ ============
Worst slew, sign-off (ns)       0.516        0.507        under 0.5
Slew items failing              2            2            0
Setup slack func ss (ns)        +1.090       not run      +1.075
Router violations               0            0            0
============================== ============ ============ ============

Sign-off's electrical check passed on ``route-3`` with all 19 items.
