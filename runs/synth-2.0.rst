synth-2.0: cells of release 2.0 by unit
=======================================

Synthesis of release 2.0 reads ``v2/rtl`` at ACC_COUNT = 8 at the slow corner against the sample clock of 10 ns, with registers
kept as written. The block is flattened, so ``scripts/unit_cells.py`` counts the cells of each netlist by unit: a register or an
instantiated cell by its instance name, and a gate by the unit that takes all of its outputs, found backwards from the registers.
Gates whose outputs reach two units count as shared.

============================== ============= ============= ============= ==========================================
Unit                           1.1 at 12.5   2.0, adders   2.0, no full  Change in 2.0
                                             free          adders
============================== ============= ============= ============= ==========================================
Input stage                    835           839           837
Reference store                2,106         2,077         2,092
Correlator                     4,385         4,727         5,733         sums built without full adders
Window bank                    9,981         8,762         9,374         split sums, restart select per half
Window result                  4,174         4,816         5,110         normalization a clock early, divisor gain
Frequency fit                  10,278        11,435        12,416        decoded selects, work moved in the schedule
Statistics                     1,997         2,091         2,130
Output unit                    4,867         4,987         5,110         read-side copy of the oldest row
Ring, crossing and registers   2,046         2,053         2,068         stride copy for the square
Resets and shared              87            72            86
Total                          40,756        41,859        44,730
============================== ============= ============= ============= ==========================================

The first column is release 1.1's RTL as its own synthesis gives it (route-7, the layout of the same netlist before the ECO,
holds 40,339 cells after the flow's buffering and repairs). The second is 2.0's RTL with the five changes, synthesized with every
cell of the flow's list. The third bars the kit's full and half adders as well, which is how 2.0 is built: at the slow corner a
full adder's carry takes 0.8 to 1.2 ns, and with them barred synthesis builds every sum from the carry networks that it picks for
the clock. That costs 2,871 cells (6.9%) and 0.5% of the cell and macro area, and it took the placed slack at 10 ns from -0.19 ns
(22 accumulator endpoints) to +0.14 ns (runs place-2.0-o and place-2.0-p in the record "Release 2.0: floorplan and placement at
10 ns"). Every count is under the ceiling of 76,000 cells.

Synthesis of the same 1.1 RTL against 10 ns gave 42,285 cells, and its own estimate of the layout missed the clock by 0.73 ns,
on the path from the reset's release stage to ``m_axis_tlast``. With 2.0's RTL the estimate meets 10 ns with 0.02 ns to spare.
