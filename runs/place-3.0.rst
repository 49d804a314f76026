Release 3.0: floorplan and placement
====================================

Every run here places release 2.1's synthesized netlist on the compact outline of release 3.0 (2,827.62 x 1,414.40 um, two SRAM
rows, pins in release 2.1's order per edge) with ``make v3-place`` at 8 threads, each in a build folder of its own. Timing is read
at ss_100C_1v60 in mode ``func`` at 10 ns with 5% OCV, on wires estimated from the placement and with ideal clocks
(``make v3-placed-timing``). The tracks over the reserve come from a global route of the placed database at the flow's settings,
20% reserve on met2 to met4, after the congestion iterations (``make v3-place-congestion``), summed by the unit region that holds
each gcell's centre.

============= ================================================= ======== ======== ========= ===================================
Run           Change                                            WNS (ns) TNS (ns) Failing   Tracks over the reserve
============= ================================================= ======== ======== ========= ===================================
place-3.0-a   the plan's first floorplan: every unit fenced,    -1.48    -3.46    5         22,206 by the router's table; the
              the front centred at a quarter of the core                                    route did not finish (GRT-0116)
place-3.0-b   window result and fit without a region            -0.76    -0.84    2         2,485: front 1,407, outside the
                                                                                            regions 978, read side of bank 5 48,
                                                                                            of bank 1 26, others 26
place-3.0-c   front right after the input region                +0.30    0        0         67: window 33, outside the regions
                                                                                            15, read side of bank 5 8, output 4,
                                                                                            ring 3, others 4
============= ================================================= ======== ======== ========= ===================================

Run place-3.0-c is the layout of release 3.0. Its settings are those committed in ``v3/flow/config.mk``, and the other two runs
differ from it only by the settings named (``UNIT_REGIONS`` with ``result``, and ``FRONT_CENTRE = 0.25``). Before these three runs,
about a dozen trials varied the region utilization, the placement density, the channel blockages, the write bus's split and the
place of the ring logic. Their build folders and settings were lost with the machine that ran them, so they are not recorded here;
the settings that they left are the committed ones, with the reasons in the settings' comments.

The plan's floorplan
--------------------

place-3.0-a fences every unit over the band in the order of the data flow, with the front centred under the middle of the west
reference banks. The window result and the fit, fenced, took the band from the window bank to the statistics banks, and their region
came out narrower than its area at the region utilization (``FLW-0032``). Repair buffers, which join no region, had no room near
them, and the band west of the front held only the input stage. The global route could not finish: 15% of the die asked for more
than detailed routing can fill, up to 232% at (552, 359) um, at the west end of the south row, and 1,858 nets had to cross the area
from x 0 to 497 um over the south-west banks, where the router counted 1,421 tracks. Timing failed on five endpoints, worst a scan
output from the window result across 1,323 um (-1.48 ns) and the read-back word from bank 3's port-0 data (-1.05 ns).

Window result and fit by their connections
------------------------------------------

place-3.0-b leaves the window result and the fit without a region, so that the placer puts them by their connections between the
window bank and the statistics banks, and repair buffers can stand among them. The overflow fell to 2,485 tracks, of which 1,407 lay
in the front region and 978 outside the regions, west of the front: the front at a quarter of the core left the band between the
input region and the front empty of cells but full of the sample and reference wires that cross it. Two window-result endpoints
failed (-0.76 ns, ``zeros_estimate`` to the CORDIC across 1,382 um).

Front after the input stage
---------------------------

place-3.0-c starts the front right after the input region, at x 119.6 to 551.1 um against 495.9 to 927.4 um in place-3.0-b. The
far end of bank 7 then lies 1,537 um east of the front rather than 1,161 um, and its read data must still reach the front in the
4-clock read: at placement every path meets the clock (+0.30 ns). The 67 tracks over the reserve are all single or double tracks, none over the full capacity: 33 in the window
region (x 561.1 to 1,128.7 um), 15 in the band outside the regions, 8 along bank 5's read
side and the rest scattered. The first full pass was started from it with these tracks over the reserve, since the reserve is a
target of the global route on the routed layout too, and each place holds at most two tracks.

The floorplan check with release 3.0's rules (``make v3-check-floorplan``) passes on place-3.0-c: rows at y 943.84 and 73.44 um,
bank gaps of 48 um, gaps of 234.48 um before the statistics banks, channels of 62.18 and 62.56 um, a band of 472.90 um, the ring
region's 2,776 cells inside the ring gap, 34 and 44 write-bus repeaters in the north and south channels, 37 west, 67 east and 38
south pins in release 2.1's order, and the eight scan chains.
