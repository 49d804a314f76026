Outline fixed at RTL freeze
===========================

Cause
-----

The floorplan script sized the core from the cell area of each netlist at 46% utilization and a 3.5:1 core, and then added the pin
margin around it. Route-4's die was therefore 4,223.72 x 1,224.00 um, an aspect of 3.45, which misses the die aspect of 3.48 to 3.52
that the locked limits now hold, and the outline moved with every synthesis.

Fix
---

The specification's Floorplan section now derives the outline once from the frozen netlist (414,650 um2 of cells and 1,907,126 um2
of SRAMs, 46% over the core, 3.5:1 for the die with the margin inside it). Of the two nearest whole row counts, 439 rows give 45.9%
and 438 rows give 46.1%, and 439 rows were taken. The flow sets ``DIE_AREA`` and ``CORE_AREA`` to these numbers, the script that
sized the core is gone, and the floorplan check compares the placed die and core with the flow's numbers and holds the die aspect
within 3.48 to 3.52. The bank-row gap follows from the wider core. The supply feed points in the sign-off configuration were copied
from the floorplan step's list for the new die, in which only the east strap ends moved, and the bank row's south edge used by the
drop check along the row moved to 761.6 um. A wider north channel later moved it to 745.28 um (see the record on routability).

The floorplan check on the placed design of run ``place-4`` printed::

    floorplan check: ok   die 4255.46 x 1215.84 um, 5173958 um2, aspect 3.5000, long side east-west
    floorplan check: ok   utilization 45.8% of 2317470 um2 synthesized
    floorplan check: ok   banks 0 to 7 west to east, smallest gap 52.42 um
    floorplan check: ok   north channel 45.86 um
    floorplan check: ok   sign-off feed points sources.VDD at the strap ends
    floorplan check: passed

The utilization reads 45.8% there because that netlist, of later RTL, has 410,344 um2 of cells against the frozen 414,650 um2.

Results
-------

==================================== ============================ ============================
Figure                               route-4                      place-4 and later
==================================== ============================ ============================
Core (um)                            4,203.48 x 1,202.24          4,235.22 x 1,194.08
Core sites x rows                    9,138 x 442                  9,207 x 439
Die (um)                             4,223.72 x 1,224.00          4,255.46 x 1,215.84
Die area (um2), limit 5,180,000      5,169,833                    5,173,958
Die aspect, limits 3.48 to 3.52      3.4507                       3.5000
Utilization of the frozen netlist    45.9%                        45.9%
Bank-row gap (um)                    47.89                        52.43
Bank row's south edge (um)           769.76                       761.60, 745.28 from place-5
East feed points at x (um)           4,218.72                     4,250.46
==================================== ============================ ============================

The goals check itself was not run on the new layout here. Its figures come from the whole sign-off of the final layout.
