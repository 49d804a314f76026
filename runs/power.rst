Power of the 100 MHz grade by group
===================================

Release 2.1 must bring the power at ss on the bench's workload from release 2.0's 136.7 mW to 110 mW at most. This record splits
release 2.0's figure by group, as the baseline against which each 2.1 layout is read.

Run power-2.0 is the sign-off command's power check alone, with release 2.0's configuration (``signoff/pca_100.toml`` of the release commit da05bfc), on layout route-2.0-b (``build/pca-2.0``, the DEF that signoff-13 and
signoff-14 signed off), in 4 minutes:

::

    signoff run signoff/pca_100.toml --only power -j 4 --out build/power-2.0

    PASS  power        4 of 4 items passed, 239 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything,
                  so power and IR drop are estimates
    figures: power_mw=136.68

It extracted the routed layout at ss_100C_1v60, ran the locked bench's ``workload`` test on the final netlist (401.2 us, ``clk`` at
10 ns and ``ring_clk`` at 50 ns, 100% throughput, every one of 233,458 pins annotated) and timed its power in the ``func`` mode. The
total, 136.68 mW, is signoff-13's 136.7 mW. The split below is ``python3 scripts/power_breakdown.py build/power-2.0``. It reads
the run's per-instance power table, the timer's clock-tree and register groups, the macro view and pin activity that the check
used, and the final netlist, and holds its groups to the report's figures. Each macro clock pin's share is the view's energy per
edge times the pin's edge rate, and the two pins of every macro add up to the macro's internal power in the table.

Breakdown
---------

=============================================== ============= ======================================================== =========
Group                                           route-2.0-b   Planned change in 2.1                                    Expected
                                                (power-2.0)                                                            gain
=============================================== ============= ======================================================== =========
Macro clock pins, 20 pins                       38.36         a clock gate for each used port, the statistics banks'   about 33
                                                              port 1 tied high
Other macro power (outputs, leakage)            0.11
Added by the limits, 6.25 mW for each SRAM      62.50         none, since the IR check assumes every SRAM active       0
Flip-flops, 11,590 cells                        13.39         clock gates on register groups of 8 or more              1 to 3
Clock gates, 330 cells                          0.72          (with the row above and the tree below)
Clock buffers and inverters (clkbuf, clkinv),   7.23          a tree planned for the strip                             1 to 3
659 cells
Other buffers and inverters in the clock tree,  7.01          (with the row above)
1,299 cells
Buffers, inverters and delay cells off the      4.83
tree, 26,087 cells
Other logic, 31,346 cells                       2.53
Total                                           136.68                                                                 35 to 39
=============================================== ============= ======================================================== =========

The expected gains are those of the plan (Ankara-PCA architecture, section "Release 2.1: power recovery of the 100 MHz grade").
They add up to 35 to 39 mW, and with the gates' own cells the plan expects 2.1 to draw about 101 to 103 mW against the 110 mW
goal. Each 2.1 layout that reaches the power check adds its own column after route-2.0-b's, from the same script on its run.

The sign-off's own groups are macros 100.97 mW, clock tree 14.96 mW, registers 13.39 mW and other cells 7.37 mW, and the rows above
add up to them. The plan's split of 2.0 (clock-tree cells 7.5 mW, buffers and inverters 11.6 mW) is a sort by cell name. By the
timer's clock network the tree draws 14.96 mW, because 1,299 plain buffers and inverters in it draw 7.01 mW, and the buffers off
the tree draw only 4.83 mW. The tree that the plan's third change rebuilds therefore draws about twice the figure that the plan
gives for it.

Macro clock pins
----------------

Every macro pin draws 1.918 mW, whether its port is selected or not. The last columns give the share of clocks in which the chip
select is low, from the same activity:

===========================================  =======  ==========  =======  ==========
Macro                                        clk0 mW  csb0 low %  clk1 mW  csb1 low %
===========================================  =======  ==========  =======  ==========
u_ref_store.g_bank[0].u_bank.u_sram.u_macro    1.918         0.4    1.918        37.6
u_ref_store.g_bank[1].u_bank.u_sram.u_macro    1.918         0.0    1.918         0.0
u_ref_store.g_bank[2].u_bank.u_sram.u_macro    1.918         0.0    1.918         0.0
u_ref_store.g_bank[3].u_bank.u_sram.u_macro    1.918         0.0    1.918         0.0
u_ref_store.g_bank[4].u_bank.u_sram.u_macro    1.918         0.0    1.918         0.0
u_ref_store.g_bank[5].u_bank.u_sram.u_macro    1.918         0.0    1.918         0.0
u_ref_store.g_bank[6].u_bank.u_sram.u_macro    1.918         0.0    1.918         0.0
u_ref_store.g_bank[7].u_bank.u_sram.u_macro    1.918         0.0    1.918         0.0
u_stats.u_sram_amplitude.u_macro               1.918         0.0    1.918         0.0
u_stats.u_sram_phase.u_macro                   1.918         0.0    1.918         0.0
===========================================  =======  ==========  =======  ==========

On this workload only bank 0 is ever selected, and neither statistics bank is. A gate open in each selected clock and the clock
after it would leave bank 0's port 1 running in about 38% of clocks and port 0 in about 1%, about 0.7 mW in all. That estimate
leaves out the gates' own cells and the clocks while the reset is asserted, and it holds only while the workload selects no other
bank, so the table keeps the plan's figure of about 5 mW left.

Units
-----

Standard cells only. A cell whose name carries no unit is given the unit that takes all its outputs. The last row holds the tree's
trunk, the port buffers and the cells that feed several units.

===================================  ==========  ==========  =======  ===========  =====
Unit                                 Flip-flops  Clock tree  Buffers  Other logic  Total
===================================  ==========  ==========  =======  ===========  =====
u_window_result                            4.22        0.94     0.16         0.12   5.44
u_freq_fit                                 3.21        1.65     0.18         0.18   5.22
u_correlator                               2.01        0.36     1.22         1.32   4.92
u_window_bank                              1.24        0.87     1.09         0.77   3.96
u_input                                    1.77        0.18     0.96         0.01   2.92
u_ref_store                                0.50        1.01     0.61         0.08   2.19
u_result_out                               0.19        0.28     0.13         0.04   0.65
u_stats                                    0.09        0.12     0.01         0.01   0.23
u_ring_node                                0.05        0.15     0.01         0.00   0.22
u_regs                                     0.04        0.06     0.01         0.00   0.11
u_ring_cdc                                 0.05        0.03     0.00         0.00   0.08
u_clk_reset                                0.01        0.00     0.00         0.00   0.01
u_ring_reset                               0.00        0.00     0.00         0.00   0.00
shared (tree, ports, several units)        0.00        9.31     0.45         0.00   9.77
===================================  ==========  ==========  =======  ===========  =====

The window result, the fit and the correlator hold 9.4 of the 13.4 mW of flip-flops, so the register groups to gate are found there
first. The shared trunk draws 9.31 of the tree's 14.96 mW.

Release 2.1
-----------

Run power-2.1 is the same split of the power check of ``signoff run signoff/pca_21.toml --only
placement,corners,parasitics,slack,clocks,electrical,power`` on layout route-2.1 (commit 0919290, record "Release 2.1: layout"),
``python3 scripts/power_breakdown.py build/pca-2.1/quick``:

=============================================== ============= ============= =========== ==========
Group                                           route-2.0-b   route-2.1     Change      Expected
                                                (power-2.0)   (power-2.1)
=============================================== ============= ============= =========== ==========
Macro clock pins, 20 pins                       38.36         0.75          -37.61      about -33
Other macro power (outputs, leakage)            0.11          0.11          0
Added by the limits, 6.25 mW for each SRAM      62.50         62.50         0           0
Flip-flops                                      13.39         13.30         -0.09       -1 to -3
Clock gates                                     0.72          0.76          +0.04
Clock-tree cells (clkbuf, clkinv and plain)     14.24         14.64         +0.40       -1 to -3
Buffers, inverters and delay cells off the tree 4.83          4.87          +0.04
Other logic                                     2.53          2.70          +0.17
Total                                           136.68        99.63         -37.05      -35 to -39
=============================================== ============= ============= =========== ==========

The macro gates gave more than the plan's 33 mW, because on the bench's workload only reference bank 0 is ever selected (port 1 in
37.6% of clocks, port 0 in 0.4%), so the other seventeen gated pins see no edge at all and bank 0's two pins draw 0.74 mW. The plan's
5 mW assumed every reference bank in turn. The register groups gave 0.09 mW against 1 to 3 mW: synthesis already gates every
enable that it finds (7,678 of 11,543 flops), and the listing found only 69 flops in groups of 8 or more on the free clocks, 33 of
which load rarely enough to gain (``runs/free_clock_groups.txt``, the listing that the script writes). The tree draws 0.40 mW more than
2.0's, from the 16 tree cells that the step on the routed wires sizes up and the gates' own branches, so the tree's row gave no gain;
it was not rebuilt as a trunk (record "Release 2.1: layout"). The total, 99.6 mW, is 10.4 mW under the 110 mW goal.

Not checked
-----------

Only the power check ran, so the IR drop at this power was not run again (signoff-13 gives 0.51%). SRAM power rests on the
typical-only view and on the 6.25 mW per SRAM that the limits add, so every figure here is an estimate, and glitch power is left
out. Sorting the cells into buffers, clock cells and gates goes by the kit's cell names.
