Clock tree
==========

Run ``cts-1`` builds the tree on the placed design of ``place-2``, reads the functional constraints
again behind it (``flow/cts_repair.tcl``), so that the port budgets count from the registers' mean
clock arrival, and repairs setup and hold at the slow and fast corners with a hold margin of
0.1 ns. The run decided that the SRAM clock pins need no tree of their own.

Tree
----

======== ====== ========================== ============== ========================== =======
Clock    Sinks  Insertion delay at ss (ns) Tree skew (ps) Largest register slew (ps) Buffers
======== ====== ========================== ============== ========================== =======
clk      10,077 3.97 to 4.19               218            165                        1,881
ring_clk 493    1.92 to 1.96               43             157                        128
======== ====== ========================== ============== ========================== =======

SRAM clock pins
---------------

A tree builder can put the SRAMs on a tree of their own and clock them well before the registers.
Here the late arrival at ss, on placement parasitics, was measured at every SRAM clock pin and
every register clock pin of ``clk``.

======================= ============ ============
Pins                    clk0 (ns)    clk1 (ns)
======================= ============ ============
Reference banks 0 to 7  4.17 to 4.36 4.14 to 4.31
Statistics banks        4.07 to 4.17 4.10
Registers (10,077 pins) 4.07 to 4.40 mean 4.29
======================= ============ ============

Every SRAM pin lies within the registers' own spread, at most 0.22 ns before their mean. That much
is early capture for the address and write paths into the SRAMs, which have slack, and it helps
hold there. The SRAM pins stay on the register tree as the tree builder put them.

Repair behind the tree
----------------------

Setup slack rose from +0.59 ns before repair to +1.16 ns, and 57 hold buffers brought the worst
hold slack to +0.10 ns, the margin. The scan enable already has a buffer tree from placement
(1,600 buffers on 30 levels, fanout 24 at most, 10,850 pins).

On the routed layout (run ``route-3``) sign-off read these figures, with extracted parasitics:

=================================================== ================
Figure                                              Value
=================================================== ================
Mean clk arrival at registers, ss, tt and ff (ns)   3.97, 2.19, 1.44
Mean ring_clk arrival at registers, ss (ns)         2.11
Clock skew (ns)                                     0.62
Port registers' largest distance from the mean (ns) 0.26, limit 0.5
Largest clock slew at a register, tt (ps)           106, limit 150
=================================================== ================
