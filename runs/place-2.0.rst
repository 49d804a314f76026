Release 2.0: floorplan and placement at 10 ns
=============================================

Every run here places release 2.0 in route-7's outline with route-7's pins, macro row, power grid and feed points, and is judged at
ss_100C_1v60 in mode ``func`` at 10 ns with 5% OCV, 0.35 ns setup uncertainty, scan flops and clock gates in, on wires estimated
from the placement and with ideal clocks (``make v2-placed-timing``). Failing endpoints are sorted into the classes of the timing
plan by ``scripts/period_classes.py``. Overflow counts global-routing tracks over the 20% reserve on met2 to met4 (10% on met1), after
the congestion iterations (``GRT-9038``); "short" counts gcell edges over their full capacity.

=========== =============================================== ======== ======== ================= =============
Run         Change                                          WNS (ns) TNS (ns) Failing endpoints Overflow
=========== =============================================== ======== ======== ================= =============
place-2.0-a 1.1's RTL synthesized at 10 ns, 1.x floorplan   -1.02    -8.64    13, all ports
place-2.0-b every unit fenced over the whole band           -4.67    -683.5   338
place-2.0-c regions sized from area, pins from route-7      -0.83    -2.34    7
place-2.0-d ring region under bank 3                        -0.55    -0.59    2
place-2.0-e port-0 registers fenced above each bank         -1.15    -1.65    2
place-2.0-f delay line's valid bits in the front region     -0.28    -1.69    12, all fit loop
place-2.0-g 2.0's RTL (all five changes)                    -0.12    -0.17    2, fit loop       5,250
place-2.0-h regions open to buffers, read-back fenced       +0.01    0        0                 39,983
place-2.0-i regions at 35%, result in two boxes             -0.94    -3.11    8                 6,880 (first)
place-2.0-j read data without its OR tree, port-0 repeaters -0.02    -0.02    1, a scan port    6,981
place-2.0-k regions only for input, front, output, banks                      0                 40
place-2.0-l as k, ring region under bank 5                                                      81
place-2.0-m write bus split over two gaps                                                       72
place-2.0-n output region 30 um over the statistics banks                                       30
place-2.0-o read-back above bank 2, 60 um channel           -0.19    -1.74    22, window bank   19
place-2.0-p full and half adders barred in synthesis        +0.14    0        0                 25
=========== =============================================== ======== ======== ================= =============

The layout of release 2.0 is place-2.0-p, whose clock tree, routing and sign-off are in the record "Release 2.0: first full
pass". Its placed timing, the edges of the reference read and its clock tree are given at the end.

Placement: pins and the banks' own logic
----------------------------------------

place-2.0-a kept 1.x's floorplan. With the RTL synthesized at 10 ns, every internal path met the clock with ideal clocks, and the
13 failing endpoints were ports, worst ``m_axis_tready -> u_result_out.count[5]`` at -1.02 ns over 2,074 um: the output unit sat in
the middle of the band.

place-2.0-b fenced every unit over the whole band. The pin placer had not run when global placement ran, so the placer saw no
pins, and the fences took every row under the bank row, so each bank's own logic was pushed away from its pins. Held address to the
banks' port-0 data registers failed on 256 endpoints, worst -4.67 ns through 10 ns of repeaters.

From place-2.0-c on, the pins stand from the start where route-7 has them, written from route-7's routed DEF into
``v2/flow/pins.tsv`` by ``scripts/pin_table.py``, and the regions are sized from each unit's cell area, with a strip under the row
left to the banks. The ring's request reached bank 1's port-0 data register 2,975 um away (-0.83 ns); with the ring region and its
crossing of the row under the centre of the row (bank 3) it fell to -0.55 ns, and the path still crossed the row three times
because the port-0 data registers were pulled under the row by the forward path. Fencing each bank's port-0 registers in the
channel above it removed that path, and moving the delay line's valid bits into the front region with the payload removed
``sample_valid[1] -> bank 6 p1_select`` (-1.15 ns, 3,151 um). With the five RTL changes of release 2.0 (place-2.0-g), two fit-loop
endpoints missed by 0.12 ns. The pin placer still moved 8 unused or constant pins, so the pins are now fixed before it runs.

Global routing
--------------

place-2.0-g overflowed global routing by 5,250 tracks. The map showed two causes. The fences tiled the band, and the repair and
clock buffers, which join no region, were legalized into the 10 um gaps between them, such as the west edge of the statistics
banks. And the read-back word, pulled under the row by the ring's registers, took the AND-OR tree over 256 bits of port-0 data down
through the gap west of bank 3.

Opening the regions to other cells and fencing the read-back word above the row (place-2.0-h) left the channel above banks 2 and 3
with the whole AND-OR tree, and 39,983 tracks over after the repairs. At 35% region utilization, with the read-back gates left free
(place-2.0-i), the reference read data's own AND-OR tree, pulled into the front region by the same closure, brought 256 bits to the
centre under the row, and the window result's marker pipeline crossed the region edges, 6,880 tracks over. place-2.0-j fenced the
read data registers without their tree and gave the write-bus repeaters only the loads in the port-0 regions, and still overflowed
by about 7,000 tracks along the top of the front and result regions, where the clock tree's buffers and the wide marker buses met
in the free strip under the row.

place-2.0-k gave regions only to the units whose place the timing depends on: the input stage at the west pins, the delay line,
reference read data and correlator under the centre of the row, the output unit at the east pins, each bank's port-0 registers and
the read-back word above the row. The window bank, result, fit and statistics are placed by the placer on their connections. The
overflow fell to 40 tracks on 25 gcell edges, 35 of them above the gap east of bank 3 where all 45 write-bus repeaters stood. The
same floorplan with the ring region under bank 5, as in 1.x (place-2.0-l), gave 81, so the ring stays at the centre. Splitting
the write bus over the gaps on both sides of bank 3 (place-2.0-m) cleared that gap and showed 72 tracks at the statistics banks'
north pins, under the output region. A 30 um channel over those pins (place-2.0-n) gave 30, and with 60 um and the read-back word
above bank 2, so that it crosses the row in the gap that takes the other half of the write bus (place-2.0-o), 19 tracks on 18
gcell edges stay over the reserve, none over the full capacity, all along the statistics banks' north pins.

Synthesis without full adders
-----------------------------

place-2.0-o missed by 0.19 ns on 22 endpoints, all accumulator sums of the window bank, whose worst path held 7.1 ns of logic: a
carry through the kit's full adders. Barring the full and half adders in synthesis (place-2.0-p, record "synth-2.0") left no
endpoint failing at placement, with the worst at +0.14 ns, for 2,871 more cells. Global routing then had 25 tracks over the
reserve on 25 gcell edges, 6 more than place-2.0-o, along the statistics banks' north pins as before.

Placed result
-------------

Reference read of place-2.0-p, worst path of each pair of edges with the distance between its registers (``make v2-edge-paths``):

======== ============ ============== ==============================================================================
Edges    Slack (ns)   Distance (um)  Path
======== ============ ============== ==============================================================================
0 to 1   +2.922       2,094          ``u_input.in_valid`` to ``u_input.end_payload[1][2]``
1 to 2   +0.469       2,456          ``u_input.sample_payload[1][7]`` to ``u_ref_store.g_bank[7].u_bank.p1_select``
4 to 5   +4.036       1,918          ``u_ref_store.g_bank[0].u_bank.read_word[18]`` to ``u_ref_store.ref_q[2]``
5 to 6   +0.371       540            ``u_input.sample_payload[5][31]`` to ``u_correlator.es_high_i[16]``
======== ============ ============== ==============================================================================

Clock tree after its repair, on placement wires at ss (``make v2-clock-tree``):

========= ============== ======= ============================= ========================================
Clock     Branch         Sinks   Insertion, min to max (ns)    Mean (ns)
========= ============== ======= ============================= ========================================
clk       free           2,314   4.267 to 4.523                4.417
clk       behind a gate  8,732   4.316 to 5.509                4.494
clk       SRAM pins      20      4.236 to 5.232                4.494
ring_clk  free           47      2.462 to 2.529                2.493
ring_clk  behind a gate  448     2.478 to 2.572                2.523
========= ============== ======= ============================= ========================================

The gated branches of ``clk`` arrive 0.08 ns after the free ones on the mean, against 0.40 ns on release 1.1's failing paths. The
insertion delay is not shorter than 1.1's 4 ns, and a few gated sinks and SRAM pins arrive up to 1 ns after the rest.

What is open
------------

- 25 tracks on 25 gcell edges stay over the reserve, none over the full capacity, at the statistics banks' north pins, where the
  port-0 wiring of both banks runs along the top of the phase bank.
- The plan places the window bank, result and fit east of the front and the statistics unit by its banks. Fenced, they overflowed
  global routing, so the placer places them: the window bank lies west of the front region, the window result further west, the
  fit spread along the band and the statistics unit above and west of its banks.
