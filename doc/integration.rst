Integration notes
=================

Ankara-PCA is delivered as a hard block for the measurement ASIC, placed between the digital down-converter and the host interface.
You integrate it from the views that ``make handoff`` writes into ``build/pca/handoff``:

==================== ====================================================================================
View                 Use
==================== ====================================================================================
``pca.gds``          Layout, with the SRAM macros merged in
``pca.lef``          Abstract for placement and routing at the chip level
``pca_ss.lib``       Timing view at ss_100C_1v60, from the routed block
``pca_ff.lib``       Timing view at ff_n40C_1v95, from the routed block
``pca.v``            Routed netlist, with the scan chains stitched
``pca_ss.spef``      Parasitics of the routed block, with ``pca_ff.spef`` beside it
``pca_func.sdc``     Functional-mode constraints of the block
``pca_shift.sdc``    Scan-shift constraints of the block
==================== ====================================================================================

Each timing view is written in a session of its own with one corner loaded, from constraints without driving cells, so that the fast
view carries the fast corner's clock-to-output delays.
Both parasitics files come from the flow's own extraction rules, which have one RC corner. The sign-off timing of the block uses the
kit's maximum and minimum RC rules at the slow and fast corners, so time the block at the chip level from its own sign-off figures
where the two differ.

Placement
---------

The block is a 3.5:1 strip, long side east-west, meant to sit between neighbours above and below. The sample port and ``clk`` face
west toward the down-converter, which abuts. The record port faces east toward the host interface. The ring, ``test_mode`` and the scan
ports face south. Do not rotate or mirror the block, because the port budgets assume these sides.

Power
-----

The supply pins are the met5 straps of ``VPWR`` and ``VGND``. Join each strap at both its west and its east end, where the chip's
trunks run. The block's IR budget of 2% at the slow corner assumes feeds at both ends of every strap. A chip-level drop comes on top
of it, so the chip's own budget must leave room for the block's.

Signals route on met1 to met4 inside the block. You may route over the block on met5 only between the straps, where the abstract
shows no obstruction.

Clocks and resets
-----------------

``clk`` runs at 80 MHz and ``ring_clk`` at 20 MHz, and the two are asynchronous. Both resets are asynchronous inputs with minimum
lengths given in the interface description. The block's input budgets assume that the down-converter launches samples 5.0 ns before
the block's mean ``clk`` arrival, and that the host samples results 6.25 ns after it, so balance the chip's ``clk`` tree to the block's
clock pin with the block's insertion delay from its timing view.

Test
----

Hold ``test_mode`` high in every test mode. It bypasses both reset synchronizers, so the tester drives the resets directly. Raise
``scan_en`` to shift, and clock both ``clk`` and ``ring_clk`` at 20 MHz. Chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``.
``scan_en`` is also the test enable of every clock gate, so every flop is clocked during shift.
