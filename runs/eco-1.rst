ECO of release 1.1 on route-7
=============================

Run ``eco-1`` is the layout of release 1.1. It starts from route-7's routed database, the layout of release 1.0, and changes it in
place for the short-reset fix of the access crossing (``runs/eco_short_reset.rst``) and for the spare cells. Run ``signoff-7`` is
the whole sign-off of it, ``make signoff SIGNOFF_FLAGS="--record -j 10" NUM_CORES=8`` at commit e42fc03, and it ended in SIGNOFF PASS with 30 checks and
renewed the ECO configuration's rows of ``runs/signoff.csv``. It took 62 minutes, 61 of them in the DRC deck.

How the ECO is made
-------------------

The RTL and the bench stay as release 1.0 left them. ``eco/pca_eco.patch`` holds the change, and ``make eco-source`` applies it to a
copy in ``build/pca-eco/source``, which synthesis reads with the build's own settings. ``make eco`` then runs four stages on route-7,
each of which saves a database:

============ =============================================================================================== =======
Stage        Work                                                                                            Time
============ =============================================================================================== =======
eco-cones    Compares the next state of every register, clock-gate enable, macro input and output port       25 s
             between the two synthesized netlists by random simulation of their cones, copies the cones
             that differ into route-7's database, removes the gates that then drive nothing, and places the
             new cells in free sites with every start cell locked
eco-spares   Places 405 spare cells and 90 tie cells on a grid, with every start cell locked                 1 s
eco-route    Destroys the wires of the nets whose pins changed and routes them again, incrementally          10 s
eco-gds      Fills, runs the flow's final report and writes the GDS as a flow variant of its own             48 s
============ =============================================================================================== =======

Flat synthesis of the patched RTL maps differently throughout (40,746 cells against 40,349, with every gate and net named
anew), so the cones are compared by function and not by structure. One end differed, the next state of
``u_ring_cdc.access_state[0]``. Its new cone took 6 cells (a31oi, nand3, nand2, two or4 and an inverter, named ``eco_0`` to
``eco_5``), 7 of its nets were found already in the layout and reused, and the 3 gates of the old cone were removed. No register was
added, so the chains are route-7's. The sign-off's equivalence checks then proved the result against the patched netlist and RTL.

Before and after
----------------

Sign-off figures of route-7 (signoff-5) and eco-1 (signoff-7), in ns. Hold is the same in both modes.

============================ =========== ===========
Figure                       route-7     eco-1
============================ =========== ===========
Setup, ``func``, ss          +1.317      +1.317
Setup, ``func``, tt          +3.712      +3.711
Setup, ``func``, ff          +4.490      +4.490
Setup, ``shift``, ss         +9.651      +9.651
Setup, ``shift``, tt         +11.082     +11.082
Setup, ``shift``, ff         +11.621     +11.621
Hold, ss                     +0.271      +0.271
Hold, tt                     +0.165      +0.165
Hold, ff                     +0.094      +0.095
Logic cells                  40,339      40,736
Placed cells                 63,908      64,406
Cell area (um2)              644,034     647,878
Utilization after routing    51.5%       51.6%
Overflow, fresh route        12 on 11    15 on 14
Router violations, DRC       0, 0        0, 0
Power at ss (mW)             108.4       108.4
IR drop, worst rail          0.40%       0.40%
============================ =========== ===========

The overflow counts tracks over the 20% reserve on met2 to met4 (10% on met1) and gcell edges, from ``make congestion``, which routes
each routed database afresh in a session that writes nothing back. Both lie in the gap east of bank 5 at the top of the bank row.
None of the ECO's 150 rerouted nets passes an overflowing gcell, so the 3 more tracks come from the router taking other paths on a
slightly larger netlist.

The frozen figures, with the targets that ``signoff/pca_eco.toml`` set from the patch before the first run::

    goals | cells_added   | 501 (at most 501)
    goals | cells_removed | 3 (at most 3)
    goals | cells_moved   | 0 (at most 0)
    goals | nets_rerouted | 200 (at most 250)
    frozen | placement    | 0 changes      (pins, pin_order and outline also 0)

The 200 rerouted nets are the 15 whose pins changed, the 135 tie nets of the spares and 50 neighbours whose wires the router moved by
a few um to make room. The mean clock arrival moved by less than 1 ps.

Route-7's worst setup path
--------------------------

The worst setup path at ss is unchanged at +1.317 ns, from ``u_regs.held_wdata[16]`` to ``u_regs.wdata_square[14]``. Both registers
are in the ring fence at the south edge (x 2,618 to 3,178 um, y 11 to 169 um), but the path climbs the west side of bank 5 to the north
channel at y 1,151 um, runs east to the write bus repeater ``write_bus_18`` in the gap between banks 5 and 6 (x 3,191 um), and comes
back down that gap to the squarer at the fence's east edge, about 2,200 um of wire with ten inverters and buffers, 3.4 ns before the
first gate of the square. The held write data drives both the banks' write ports and the stride square. The ring-region script puts
the repeaters on the whole net, so the squarer's inputs hang on the far side of the repeater, and placement then pulled the square's
gates to the fence's east edge, nearest to where the bus comes back. The ECO touched none of these cells or nets, so the path is the
same to the picosecond. Taking the square's inputs ahead of the repeater would shorten it by about 2,000 um, but that changes
route-7's scripts and is left for a later layout.

What failed on the way
----------------------

* The first ECO sign-off attempt on a scratch configuration failed only ``frozen``, on the three removed gates, which
  ``signoff/pca_eco.toml`` now lists under ``except``.
* The directed test could not be a bench run of its own, since the sign-off accepts at most twelve runs. It runs inside
  ``reset_clk`` with ``+short_reset=120``.
* ``make signoff`` at first failed the own scan check, which refused the 45 spare flops as flops on no chain. The check now sets
  aside a scan flop whose clock, data and scan pins all come from tie cells and whose output is open, and still fails any other flop
  off the chains (``tests/scan/run.sh`` shows both). The shift simulation passed through all eight chains, 1,503 or 1,504 flops on
  ``clk`` and 495 on ``ring_clk``, as on route-7.
* The ECO's timing repair stays off when the ECO meets setup and hold, as here. Forced on in a scratch run, the router's hold repair
  also padded 167 start-net endpoints that met hold narrowly, adding 115 buffers. A later ECO that needs repair must limit it to the
  nets that the ECO touched.

What was not run
----------------

The ECO's incremental global route prints no overflow, so the figures above come from the fresh route of ``make congestion``.
