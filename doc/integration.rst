Ankara-PCA integration notes
============================

Ankara-PCA is delivered as a hard block for the measurement ASIC. It sits between the digital down-converter, which abuts its west
edge, and the host interface to the east, with the register ring along its south edge and neighbouring blocks above and below. These
notes are written for you as the engineer who places the block, feeds its supplies and closes its timing at the chip level. The ports
and their behaviour are given in the interface description.

What differs in release 3.1
---------------------------

Release 3.1 is release 3.0 with a designed ``clk`` tree, and it takes release 3.0's place on the chip as a physical drop-in. The
ports, every pin with its layer, shape, place and order, the outline, the supply straps and their feed points, the register map,
the function, every latency in clocks and every timing target are release 3.0's, and its sign-off configuration (``pca_31``)
holds the outline, the pins and the pin order to route-3.0-f. The clock tree is new, and so are the netlist, the parasitics and
the timing views: release 3.1 has timing views of its own, and a chip timed on release 3.0's views must be timed again on
release 3.1's. The specification gives the tree under Release 3.1 clock tree.

The port budgets count from the mean clock arrival at the registers, and the timing views carry that arrival in every port arc.
Release 3.1 moves the mean ``clk`` arrival at ss at the port registers from 3.67 ns (route-3.0-f, routed) to the figure that the
table below gives, so every ``clk`` port arc moves by the difference at each corner. Re-time at the chip level:

* the sample inputs ``s_axis_*`` and the result ports ``m_axis_*`` against the new arc at every corner, setup at ss and hold at
  ff, since the chip's own tree was balanced against release 3.0's insertion;
* the chip's clock tree to the block's ``clk`` pin, which you balance against the new insertion;
* ``ring_clk``'s ports, whose tree is the builder's in both releases but was built again.

On the first full pass of release 3.1 (3.1-l, sign-off run signoff-30), which is not signed off, the figures at ss are:

======================================================= ========================= =======================
Figure at ss                                            Release 3.0 (route-3.0-f) Release 3.1 (3.1-l)
======================================================= ========================= =======================
Mean ``clk`` latency at the port registers, sign-off    3.81 ns                   4.09 ns
Mean ``clk`` insertion, port registers, routed          3.67 ns                   4.12 ns
``clk`` sinks, routed                                   3.34 to 4.39 ns           3.96 to 5.01 ns
``ring_clk`` sinks, routed                              1.36 to 1.68 ns           1.67 to 2.14 ns
======================================================= ========================= =======================

So every ``clk`` port arc moves by about 0.3 to 0.45 ns at ss. The figures at tt and ff come with release 3.1's timing views,
which are not written yet, and you must take them from those views, not from this table. ``make handoff`` writes release 3.0's
views and then release 3.1's, and checks that 3.1's abstract equals 3.0's in outline and pins, pin by pin and shape by shape, so
that the abstract of one stands for the other in the chip's floorplan. The closure of release 3.1, which is not finished, changes
cells along the ports' paths, so the arcs of its first full pass are not those of the release.

What differs in release 3.0
---------------------------

Release 3.0 is release 2.1 in a 2:1 outline of at most 4.0 mm2, for a chip that gives the block a slot of that shape in place of
the strip. The ports, the register map, the function, every latency in clocks, every timing target and the power goal are those of
release 2.1. The outline, the pin positions, the supply straps and their feed points and the clock tree are new, so release 3.0 is
not a drop-in for 2.x, and no outline or pin position of 2.x holds for it. Release 2.1 stays the strip part. The specification gives
the floorplan under Release 3.0 floorplan.

Release 3.0's layout is route-3.0-f with one functional fix made in place, eco-3.0-a. A beat with both markers inside a frame that
opened while CONTROL.enable was 0 started a pulse of one sample when the enable was 1 at that beat, and now starts none. The pins,
the outline, the supply grid, the clock tree and every cell of route-3.0-f stay where they were, so the abstract is route-3.0-f's,
and its timing views, written again from eco-3.0-a, agree with the flat block on every port within 6.9 ps at ss, 4.9 ps at tt and
2.5 ps at ff, as route-3.0-f's did. Release 2.1 keeps the fault.

======================================== ========================================= ===============================================
Item                                     Release 2.1                               Release 3.0
======================================== ========================================= ===============================================
Die                                      4,255.46 x 1,215.84 um, 3.50:1,           2,827.62 x 1,414.40 um, 1.999:1,
                                         5.174 mm2                                 3.999 mm2
Core                                     (10.12, 10.88) to (4,245.34, 1,204.96)    (10.12, 10.88) to (2,817.50, 1,403.52)
West pins, met3                          37                                        37, y 510.94 to 903.84 um, 10.62 um apart
East pins, met3                          67                                        67, y 510.94 to 903.84 um, 5.86 um apart
South pins, met2                         38                                        38, x 2,108.24 to 2,302.72 um, 5.12 um apart
Supply straps on met5                    24 a net, 10 um wide, 50 um pitch         28 a net, 10 um wide, 50 um pitch
Mean ``clk`` insertion at ss             4.50 ns (route-2.1, routed)               3.67 ns (route-3.0-f, routed), against the
                                                                                   target of 3.0 ns at most
Sign-off configuration                   ``pca_21``                                ``pca_30``
======================================== ========================================= ===============================================

Each edge keeps the ports and the order of release 2.1, and each pin keeps its layer and shape. Only the positions differ. The west
and east pins stand between the two SRAM rows, and the south pins in a span of about 194 um under the gap in the south row, at the
east end of the block. The specification gives the spans, and the abstract the place of each pin. Place the block unrotated (R0).
The north edge has no pins.

Feed every met5 strap at both its west and its east end, on the west and east die edges. The straps run the full width of the block,
VDD centred from y 40.88 to 1,390.88 um and VSS from y 15.88 to 1,365.88 um, 50 um apart in each net. The block's IR analysis takes
both ends of all 56 straps, 5 um inside the die, as its sources, and the block's share of the drop is the same 2% of each rail.

The clock plan of release 3.0 aims at a mean ``clk`` insertion of at most 3.0 ns at ss at the registers clocked straight from the
port, with a spread of at most 0.5 ns. The released layout does not meet it: its tree is the tree builder's, with a mean of 3.67 ns
at those registers, 3.34 to 4.39 ns over all ``clk`` registers, and 1.36 to 1.68 ns for ``ring_clk``, at ss on the routed layout
(route-3.0-f, ``make v3-clock-tree-routed``). The sign-off's port-skew check reads the 109 registers at the ports at a mean of 3.81
ns at ss, 2.10 ns at tt and 1.39 ns at ff, the latest 0.45 ns after the mean. The timing views give the clock tree paths below, at
the smallest transition on the clock pin, rising edge; balance the chip's tree against these figures, not those of the Clocks
section below, which are route-7's:

============ ============================= =============================
Corner       ``clk`` min / max (ns)        ``ring_clk`` min / max (ns)
============ ============================= =============================
ss           3.18 / 4.26                   1.19 / 1.52
tt           1.76 / 2.33                   0.64 / 0.86
ff           1.16 / 1.54                   0.43 / 0.57
============ ============================= =============================

``make handoff-3.0`` writes release 3.0's views from eco-3.0-a into ``build/pca-3.0-eco/handoff``, as for 2.1. Each corner's timing
view agrees with the flat block within 6.9 ps at ss, 4.9 ps at tt and 2.5 ps at ff on every port, against the bound of 20 ps, the
same figures as route-3.0-f's views on the build of the release run signoff-25.

What differs in release 2.1
---------------------------

Release 2.1 is the 100 MHz grade with its power brought down, and it takes the place of release 2.0 on the chip without change
around it. The ports, every pin with its layer, shape and order, the outline, the supply feed points, the register map, the
function, every latency in clocks and every timing target are those of release 2.0, as the next section gives them. Its layout is
new, and so are its netlist, parasitics and timing views.

======================================== ==================================== =====================================================
Item                                     Release 2.0                          Release 2.1
======================================== ==================================== =====================================================
Power at ss on the bench's workload      136.7 mW, SRAMs 101.0 mW             110 mW at most, 6.25 mW per SRAM included
SRAM clock pins                          ``clk`` on all 20 pins               a clock gate for each port in use, port 1 of both
                                                                              statistics banks tied high
SRAM clock gates in scan shift           none                                 forced open by ``scan_en``
======================================== ==================================== =====================================================

The saving is inside the block. Each SRAM port in use takes its clock through a gate of its own, which passes the clocks in which
the port is selected, the clock after each, and every clock while the sample domain is in reset. Port 1 of the two statistics
banks, which the block never uses, has its clock and chip select tied high. No port or interface rule changes with this. The power
figure still holds 6.25 mW for each SRAM, because the block's IR analysis takes every SRAM as active, and it rests on the SRAMs'
typical-only views, so it is an estimate.

For test, ``scan_en`` is the test enable of the SRAM clock gates as it is of every other gate, so scan shift forces them open and
the SRAMs see every shift edge, as in release 2.0. An SRAM port whose select flop is set when shift ends is left open. After test,
reset the block with ``rst_n`` for at least its minimum length before functional use. Every SRAM clock gate is open while the reset
lasts, so the reset closes every port.

``make handoff-2.1`` writes release 2.1's views into ``build/pca-2.1/handoff``, with the files listed under Views. On route-2.1 each
corner's timing view agrees with the flat block on every port within 7.0 ps at ss, 4.7 ps at tt and 3.8 ps at ff. ``make handoff-2.0``
writes those of release 2.0 from its release commit, which it extracts into ``build/release-2.0``, and checks that the layout it
rebuilds there is route-2.0-b.

Release 2.0, the 100 MHz grade
------------------------------

Release 2.0 runs ``clk`` at 100 MHz (10 ns) and takes the place of release 1.1 on the chip without change around it: the outline,
every pin with its layer, shape and order, the supply feed points, the ports, the register map, the function and every latency in
clocks are those of release 1.1. Its layout is new, route-2.0-b, and so are its netlist, parasitics and timing views. Release 1.1
stays the part for 80 MHz.

================================================ ======================================== ========================================
Item                                             Release 1.1                              Release 2.0
================================================ ======================================== ========================================
``clk`` in the functional mode                   12.5 ns                                  10 ns
``ring_clk``, scan shift                         50 ns                                    50 ns
Input delay of the samples                       5.0 ns                                   5.0 ns
Delay of the results and ``m_axis_tready``       6.25 ns                                  6.25 ns
Ring ports, every port in shift                  20 ns                                    20 ns
Crossings and asynchronous inputs bounded at     12.5 ns                                  10 ns
Power at ss on the bench's workload              108.4 mW, SRAMs 80.8 mW                  136.7 mW, SRAMs 101.0 mW
Static IR drop, SRAMs at 5 / 6.25 mW each        0.40% (6.4 mV)                           0.51% (8.13 mV)
Minimum ``rst_n`` and the ring side's stretch    4 ``clk`` periods, stretch 6 periods     4 ``clk`` periods, stretch 8 periods
================================================ ======================================== ========================================

The port budgets are the neighbours' own and do not shrink with the clock, so a budget at a port of release 2.0 leaves the block
4.65 ns of the period for the samples and 3.4 ns for the results and ``m_axis_tready`` after uncertainty. Power and IR drop rest on
the SRAMs' typical-only views and are estimates.

The minimum ``rst_n`` of 4 ``clk`` periods holds at both 10 ns and 12.5 ns in release 2.0, because the ring side sees the sample
reset stretched by 8 periods. Release 1.1's rule needs at least 50 ns of ``rst_n`` at 10 ns, so run release 1.1 at 80 MHz only. The
derivation for both periods is in the interface description, section on resets.

From window result to record nothing changes that you can see: the window result, the fit and the output FIFO keep their clocks,
the output FIFO admits and drops records in the same clock and from the same count, and the first beat of a record reaches
``m_axis_tdata`` two clocks after it is offered, as in release 1.1. ``make handoff-2.0`` writes release 2.0's views, with the
files listed under Views. On route-2.0-b every view agrees with the flat block on every port
within 7.5 ps at ss, 5.1 ps at tt and 3.0 ps at ff.

Release 1.1
-----------

Release 1.1 is release 1.0's layout, route-7, with two functional fixes made in place and 405 spare cells added. Its layout is
that of run eco-2. The pins, the outline, the supply grid, the clock trees and every cell of route-7 stay where they were, so the
abstract and the pin placement are those of release 1.0.

* A ring access whose request the ring side took at the second ``ring_clk`` edge after the fall of a short ``rst_n`` could be
  executed and still answered with status 0x01, so a retry repeated it. The sample domain now serves no request after its reset
  until the stretch of the reset has ended and it has seen the request low. Such an access is answered 0x01 and is not executed, as
  the interface description states. The minimum length of ``rst_n`` stays at 4 ``clk`` periods, and no other rule or latency changes.
* The fix changes the next-state logic of one register, which 6 new cells in the ring region now drive in place of 3 removed ones.
* A beat with both markers inside a frame that opened while CONTROL.enable was 0 started a pulse of one sample when the enable was 1
  at that beat, and now starts none. The fix changes the pulse start of the input stage, whose new cones take 85 cells, with 52
  buffers, in place of 101.
* Spare cells lie on a grid over the logic band and the ring region, as listed under Spare cells below.

Views
-----

``make handoff-3.0`` writes every view of release 3.0 into ``build/pca-3.0-eco/handoff``, ``make handoff-2.1`` those of release 2.1 into
``build/pca-2.1/handoff``, ``make handoff-2.0`` those of release 2.0 in
``build/release-2.0``, ``make handoff-1.1`` (or ``make eco-handoff``) those of release 1.1 from the ECO's routed database into
``build/pca-eco/handoff``, and ``make handoff-1.0`` those of release 1.0 from route-7 into ``build/pca/handoff``. Each name gives the
block and, where it applies, the corner.

=========================== ==============================================================================================
File                        Content
=========================== ==============================================================================================
``pca.gds``                 Layout with metal fill and the SRAMs merged, the file that sign-off reads
``pca.lef``                 Abstract for placement and routing
``pca.v``                   Routed netlist without supply pins, for simulation and timing
``pca_pg.v``                Routed netlist with the supply pins ``VDD`` and ``VSS``, for LVS
``pca_rcmax.spef``          Parasitics at the maximum RC corner
``pca_rcnom.spef``          Parasitics at the nominal RC corner
``pca_rcmin.spef``          Parasitics at the minimum RC corner
``pca_ss_100C_1v60.lib``    Timing view at ss, 1.60 V, 100 C, built with ``pca_rcmax.spef``
``pca_tt_025C_1v80.lib``    Timing view at tt, 1.80 V, 25 C, built with ``pca_rcnom.spef``
``pca_ff_n40C_1v95.lib``    Timing view at ff, 1.95 V, -40 C, built with ``pca_rcmin.spef``
``pca_func.sdc``            Constraints of the functional mode
``pca_shift.sdc``           Constraints of the scan shift mode
``pca_views.txt``           Comparison of each timing view with the flat timing of the block
=========================== ==============================================================================================

The figures below were measured on the layout of eco-1, which the sign-off run signoff-7 passed, and where they name route-7, on
release 1.0's layout. ``make handoff-1.1`` and ``make handoff-1.0`` measure them again on the layout that they read and write them to
``pca_views.txt``.

Both netlists leave out the tap, decap and fill cells, which have supply pins only, as the netlists that sign-off writes from the layout do. The
parasitics are extracted with the PDK's maximum, nominal and minimum rules and via resistances, in the same way and with the same
extractor as sign-off. On layout route-4 they equalled sign-off's own parasitics net by net.

The constraints were read on the routed block with its parasitics at all three corners and written out again by the timing tool.
Every port budget therefore names its reference register by pin, and the files need none of the procedures that the project's own
constraint files source. On route-4, read into OpenROAD with the matching parasitics, they gave sign-off's worst setup
and hold slack in both modes within 2 ps at ss and ff. That comparison was not repeated on route-7.

Outline and placement
---------------------

The die is the block's outline, 4,255.46 x 1,215.84 um, a 3.5:1 strip with its long side east-west. Its lower left corner is the
origin of the layout and of the abstract. The core runs from (10.12, 10.88) to (4,245.34, 1,204.96) um, so every cell of the block
stands at least 10.12 um inside the west and east edges and 10.88 um inside the south and north edges.

Place the block unrotated and unmirrored (R0). The abstract gives no symmetry, and the pin budgets assume the sides below. The north
edge has no pins, so the neighbour above can abut it.

Keep-outs and halos
~~~~~~~~~~~~~~~~~~~

The abstract obstructs li1 and met1 to met4 over the whole outline, because the block's cells, signals and met4 stripes use them.
Met5 holds only the supply straps, which are pins. You can route chip signals across the block on met5 between the straps, at the
PDK's spacing from them. No further placement halo is needed, since the block's own rows end 10 um inside the outline. Chip cells
can stand right up to the edge, and their rows need their own taps.

The abstract carries the antenna areas of every signal pin, the gate area behind each input and the diffusion area behind each
output, so that the chip's router can check and repair the nets that it joins to the block.

Pins
----

Signal pins are 0.8 um deep on met3 at the west and east edges and 0.485 um deep on met2 at the south edge. The abstract gives the
place of each pin. The budgets are those of the functional mode. An input budget says how late (max) and how early (min) the chip's data
may reach the pin, after the mean arrival of the clock at the block's registers. An output budget says how much of the period (max) the
chip's receiving register needs before the next edge, and how much hold (min) it needs after the edge.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 12 30

   * - Ports
     - Dir
     - Edge
     - Layer
     - Clock
     - Budget max / min (ns)
   * - ``clk``
     - in
     - west
     - met3
     -
     - Clock, 12.5 ns period
   * - ``rst_n``
     - in
     - west
     - met3
     - async
     - Bounded at 12.5 ns, no hold check
   * - ``s_axis_tvalid``, ``s_axis_tdata[31:0]``, ``s_axis_tuser[1:0]``
     - in
     - west
     - met3
     - ``clk``
     - Input 5.0 / 0.0
   * - ``m_axis_tready``
     - in
     - east
     - met3
     - ``clk``
     - Input 6.25 / 0.0
   * - ``m_axis_tvalid``, ``m_axis_tdata[63:0]``, ``m_axis_tlast``
     - out
     - east
     - met3
     - ``clk``
     - Output 6.25 / 0.0
   * - ``ring_clk``
     - in
     - south
     - met2
     -
     - Clock, 50 ns period
   * - ``ring_rst_n``
     - in
     - south
     - met2
     - async
     - Bounded at 12.5 ns, no hold check
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - south
     - met2
     - ``ring_clk``
     - Input 20.0 / 0.0
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - south
     - met2
     - ``ring_clk``
     - Output 20.0 / 0.0
   * - ``test_mode``, ``scan_en``
     - in
     - south
     - met2
     - static
     - Held at 0 in the functional mode
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - south
     - met2
     - ``clk``
     - 20.0 / 0.0 in scan shift
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - south
     - met2
     - ``ring_clk``
     - 20.0 / 0.0 in scan shift

Bits 15:12 and 31:28 of ``s_axis_tdata`` are not read, so no timing arc reaches them. The constraints drive every input with
sky130_fd_sc_hd__buf_4 and load every output with 10 fF.

Power
-----

The supply pins are ``VDD`` and ``VSS``. Each is a set of 24 met5 straps, 10 um wide, that run the full width of the block, with a
strap of each net every 50 um and the two nets 25 um apart. Feed every strap at both its west and its east end, where the chip's
trunks run. The block's IR analysis takes both ends of every strap as its sources. Fed at one end only, a strap drops four times as
much along its length, which the block's share below does not cover.

The block takes the specification's static drop of 2% of each rail at the slow corner, 32 mV at 1.60 V, counted from the strap ends
to its cells. Drops add through the hierarchy, so the chip's own grid, from its supply pads to the strap ends, must stay within the
chip's total budget less these 2%. With a total budget of 5%, for example, the chip may drop at most 3% (48 mV) on the way to the
block. On route-7 the block dropped 0.40% (6.4 mV) on its worse rail and drew 108.4 mW at ss on the bench's sustained
workload, about 68 mA a rail. The eight reference SRAMs along the north edge draw 40 mA of it, so the straps that cross the north row
carry the most current.

Clocks
------

``clk`` runs at 80 MHz and ``ring_clk`` at 20 MHz, and the two are asynchronous. Every crossing between them is inside the block,
through two-flop synchronizers or held data, so the chip needs no constraint between the two clocks for the block's sake. The block's
own constraints use 0.35 ns setup and 0.05 ns hold uncertainty.

The port budgets count from the mean clock arrival at the block's registers. To give the budgets their full value, balance the chip's
tree so that the block's registers and the neighbours' registers see the edge together, which means driving the block's clock pin
earlier by the block's insertion delay. The timing views give that delay as the clock tree path of each clock pin. The ECO of release
1.1 left both trees as they were, and the figures are route-7's:

============ ============================= =============================
Corner       ``clk`` min / max (ns)        ``ring_clk`` min / max (ns)
============ ============================= =============================
ss           3.66 / 4.36                   1.51 / 1.62
tt           2.02 / 2.42                   0.82 / 0.89
ff           1.34 / 1.61                   0.55 / 0.59
============ ============================= =============================

The delay differs from corner to corner, so a tree balanced at one corner leaves some skew at the others. Close the ports with the
timing views at every corner.

Timing views
~~~~~~~~~~~~

Each view is written in a session with its own corner alone, since with several corners loaded the fast view would take the slow
corner's clock-to-output delays and hide hold misses at the chip level. The views are written from the functional constraints without
the driving cells, which would otherwise count the driver of the clock port into every arc, and without the clock uncertainty, which
the chip's own constraints give.

The views hold the functional mode. Scan shift runs at 20 MHz on both clocks, and its ports keep the budgets of the table above,
which the block's own sign-off holds in its shift mode.

The views' setup and hold checks already hold the block's 5% derate, and the 10% on the SRAMs. Their delay arcs (clock to output and
the clock tree paths) hold none, so derate the block's instance by 5% early and late like every other cell. The comparison below was
made in that way.

Agreement with the flat block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` times every port of the flat block at each corner, and then the same ports on the timing view alone, with a
delay of 0 at each port from its clock's edge at the clock pin and no uncertainty. Both sides use the functional constraints with two
changes, which the views carry as well. The resets keep no bound and no false hold path, so that the views give the recovery and
removal checks of ``rst_n`` and ``ring_rst_n`` against their own clocks. ``scan_en`` is free, so that the views give its setup and
hold checks against both clocks. It changes only while both clocks are stopped, so hold it by case analysis in the chip's functional
and shift modes, as the block's constraints do, and its arcs drop out. The scan ports are also timed on the flat block in scan shift,
with the shift constraints that ``make handoff`` writes, and compared with the same views. ``test_mode`` is static in every mode and
must start no timed path on either side.

The views pass when every arc of every port agrees within 20 ps, less than half the hold uncertainty. A port whose arc exists on one
side only fails. ``pca_views.txt`` gives a row for each group and arc at every corner. On eco-1, as on route-7, the largest difference
was 7.7 ps, on a result output at ss, and no reset or scan arc differed by more than 4.7 ps. The table gives the worst port of each group on the
flat block, and the largest difference over the three corners and both modes. A negative setup or recovery time means that the data
can reach the pin after the clock edge reaches the clock pin.

======================================== ========= ========= ========= ===================
Arc, worst port                          ss (ns)   tt (ns)   ff (ns)   Largest difference
======================================== ========= ========= ========= ===================
Sample input setup time                  -1.481    -0.865    -0.616    0.1 ps
Sample input hold time                   3.348     1.892     1.283     0.1 ps
``m_axis_tready`` setup time             -0.312    -0.270    -0.218    0.0 ps
``m_axis_tready`` hold time              3.164     1.722     1.147     0.0 ps
Result output, longest delay             8.441     4.516     2.932     5.9 ps
Result output, shortest delay            5.368     2.929     1.935     7.7 ps
Ring input setup time                    -0.195    -0.202    -0.175    0.1 ps
Ring input hold time                     1.040     0.597     0.415     0.1 ps
Ring output, longest delay               3.304     1.766     1.158     1.8 ps
Ring output, shortest delay              2.452     1.313     0.862     1.8 ps
``rst_n`` recovery time                  -0.820    -0.434    -0.288    0.0 ps
``rst_n`` removal time                   1.812     0.963     0.634     0.0 ps
``ring_rst_n`` recovery time             -1.562    -0.846    -0.555    0.0 ps
``ring_rst_n`` removal time              2.049     1.095     0.716     0.0 ps
``scan_en`` setup time to ``clk``        5.828     3.173     2.029     0.0 ps
``scan_en`` hold time to ``clk``         3.222     1.819     1.224     0.1 ps
``scan_en`` setup time to ``ring_clk``   2.154     1.129     0.733     0.0 ps
``scan_en`` hold time to ``ring_clk``    0.675     0.400     0.290     0.0 ps
``scan_in[6:0]`` setup time              -1.950    -1.207    -0.831    0.1 ps
``scan_in[6:0]`` hold time               3.338     1.879     1.264     0.1 ps
``scan_out[6:0]``, longest delay         5.854     3.159     2.079     2.4 ps
``scan_out[6:0]``, shortest delay        4.735     2.582     1.710     4.7 ps
``scan_in[7]`` setup time                -0.309    -0.241    -0.204    0.0 ps
``scan_in[7]`` hold time                 0.882     0.540     0.377     0.0 ps
``scan_out[7]``, longest delay           2.906     1.521     0.987     1.9 ps
``scan_out[7]``, shortest delay          2.511     1.331     0.870     1.4 ps
======================================== ========= ========= ========= ===================

The scan ports gave the same figures in scan shift as in the functional mode. The other ports carry no data in scan shift, where the
mode's constants cut some paths to ``m_axis_tvalid`` and ``m_axis_tlast``, so their longest delay there is up to 0.53 ns shorter than
the views give, which errs on the safe side. No interface path passes an SRAM. The bounds between the two clocks are internal to the
block and appear in no view.

Resets
------

Each clock domain has its own active-low reset, and a reset of one domain alone clears only that domain. The interface description
gives what each reset does to accesses in flight.

================ ============================= =====================================================================================
Reset            Minimum length                Clocks
================ ============================= =====================================================================================
``rst_n``        4 ``clk`` periods (50 ns)     ``clk`` need not run while ``rst_n`` is low. The reset asserts as soon as ``rst_n``
                                               falls, with ``m_axis_tvalid`` low from that moment, and ends at the second ``clk``
                                               edge after ``rst_n`` rises.
``ring_rst_n``   3 ``ring_clk`` periods        The reset asserts at once, without a clock, and ends at the second ``ring_clk``
                 (150 ns)                      edge after ``ring_rst_n`` rises, so ``ring_clk`` must run for the release.
================ ============================= =====================================================================================

A reset that ends before ``clk`` starts, as at power-on while the down-converter is itself in reset, holds the sample domain in reset
until the second ``clk`` edge. The SRAM contents are unknown after power-on, so load the reference over the ring once ``clk`` runs.
The two resets need no order between them, and each passes a synchronizer of its own domain, so you can drive them from any clock or
none.

``rst_n`` is also the reset of the record stream at both of its ends, so reset the host's receiving interface with it. A reset can
withdraw ``m_axis_tvalid`` between two beats of a record, and the host must then discard the beats of that record that it has taken.

Test
----

``test_mode`` is static. Hold it low in functional use and high in every test mode, where it bypasses both reset synchronizers so
that the tester drives the resets directly. ``scan_en`` selects the chains and is also the test enable of every clock gate, so every
flop is clocked during shift. Change it only while both clocks are stopped. In scan shift, hold ``test_mode`` and ``scan_en`` high and
both resets high (released), and run ``clk`` and ``ring_clk`` at 20 MHz.

The eight chains are stitched by location after the first placement. No chain crosses a clock, so none needs a lockup latch.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 54

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 6
     - ``clk``
     - 1,503 or 1,504
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``ring_clk``
     - 495
     - ``scan_in[7]``, ``scan_out[7]``

The lengths are those of route-7 (chains 3 and 6 hold 1,504 flops), which the ECO of release 1.1 left unchanged. The floorplan check prints the lengths of every new layout, and
the scan shift simulation of the routed netlist shifts through every chain.

Spare cells
-----------

From release 1.1 the block holds 405 spare cells in 45 groups, 43 on a grid over the logic band and 2 in the ring region at the
south edge, so that a later fix can be made in the metal and via masks alone. The specification gives their count and placement
under Spare cells.

=========================== ============ ============ ========
Kind and cell               Logic band   Ring region  Total
=========================== ============ ============ ========
Scan flip-flop, sdfxtp_1    43           2            45
2-input multiplexer, mux2_2 43           2            45
Buffer, buf_4               43           2            45
2-input NAND, nand2_2       86           4            90
2-input NOR, nor2_2         86           4            90
Inverter, inv_2             86           4            90
Tie cells, conb_1           86           4            90
=========================== ============ ============ ========

Each name gives the region, the group and the kind (``spare_band_07_nand2_1``, ``spare_ring_01_flop_0``). Every input is tied,
NAND2 inputs high and all others low, the flop's clock pin included, and every output is open. Both netlists list the spares, and
no timing arc passes them. The timing tools report the 45 spare flops as unclocked registers.

To use a spare in a metal-only change, take the nearest group of the kind that you need, clear dont-touch on the spare and its tie
net, move the inputs that the fix needs from the tie net to the logic nets, and connect the output. A spare flop takes its clock
from the nearest leaf net of the tree, and its scan pins stay tied unless it joins a chain. Then route only the nets whose pins
changed, with an incremental global route and a detailed route. The router uses met1 to met4, so only the contact, via and metal
masks change. Inputs left on the tie net keep the gate working, since each sits at its non-controlling value.

Estimates
---------

The SRAMs have typical views only, which every corner uses with a derate of 10% in place of 5%. SRAM timing inside the block, the
block's power and its IR drop are therefore estimates, and so are the power and the drop given above, which also take each SRAM at
5 mW beyond its view. The interface arcs of the timing views do not pass an SRAM, so they rest on the standard cells' views at each
corner alone.
