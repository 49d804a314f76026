Sign-off of the frozen RTL
==========================

Run ``route-4`` is ``make gds`` of the frozen RTL (see the RTL freeze record) with the flow of ``route-3`` unchanged. Its die is
4,223.72 x 1,224.00 um. Two whole sign-off runs were made on it, each with every check::

    signoff run signoff/pca.toml --out build/pca/signoff/full --record -j 8

signoff-2
---------

The first run took 48 minutes. 27 checks passed, among them gatesim (22 of 22 items), crossings, slack and structure, which had failed
on ``route-3``. Two failed, both on the scan-shift constraints::

    FAIL  constrained  18 of 19 items passed
            fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_n
    FAIL  sdc          22 of 23 items passed
            fail input_delay/shift: rst_n: [-3.933, -3.933] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 20)

The shift constraints had been changed to bound the resets to the registers alone, so that the bypass path from ``rst_n`` to
``m_axis_tvalid`` kept the output's budget. That left ``rst_n`` timed against ``clk`` with no port budget. The tester holds both resets
released through the shift, so the shift constraints now hold them at 1 by case analysis, as they already held ``test_mode`` and
``scan_en``, and the crossing entry of the resets in shift was removed. A run of sdc, constrained, exceptions, slack and crossings on
the same layout then passed every item.

============================================ ==================================== ========================
Figure                                       route-3, signoff-1                   route-4, signoff-2
============================================ ==================================== ========================
Setup slack, func, ss / tt / ff (ns)         +1.075 / +3.535 / +4.433             +1.231 / +3.478 / +4.341
Setup slack, shift, ss (ns)                  -12.059                              +4.027
Hold slack, ss / tt / ff (ns)                +0.292 / +0.143 / +0.080             +0.421 / +0.199 / +0.088
Clock skew, port skew (ns)                   0.62, 0.26                           0.45, 0.25
Mean clk arrival at ss (ns)                  3.97                                 3.93
Router violations, DRC, LVS faults, antennas 0, 0, 0, 0                           0, 0, 0, 0
Placed cells, logic cells                    57,596, 39,665                       57,774, 39,615
Utilization (cells, taps and macros)         50.8%                                50.7%
Power at ss, of it SRAMs (mW)                103.7, 80.8                          104.5, 80.8
Static IR drop, worst rail                   0.41% (6.5 mV)                       0.41% (6.5 mV)
Mutants caught, all / control                29 of 30, 18 of 20                   28 of 30, 18 of 20
Lines, branches covered                      98.6%, 98.1%                         98.5%, 97.5%
Checks failed                                gatesim, structure, crossings, slack sdc, constrained
============================================ ==================================== ========================

SRAM timing and power rest on the SRAMs' typical-only views with 5 mW a bank added, so the SRAM paths, the power and the IR drop are
estimates. DRC ran the kit's KLayout deck without the density rules, which no limit asks for.

signoff-3
---------

The second whole run, on the same layout at commit 98726d9 with the shift constraints holding the resets, took 55 minutes and passed
every check::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  crossings    7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS pca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of signoff-2 for the layout, and the scan-shift setup slack is now +9.822 / +11.174 / +11.683 ns at ss / tt /
ff. The run was made with ``--record``, and ``runs/signoff.csv`` holds its figures.

Drop along the bank row
-----------------------

The design review asked for the voltage along the straps over the north row, where the reference banks' current leaves.
``make north-row-ir`` reads the IR run's pin voltages in the north channel and bank gaps, above y = 770 um, in eight columns of the
die width (signoff-2)::

    north row: VDD worst drop by column (mV):  2.82   4.52   5.88   6.53   6.54   5.86   4.46   2.70
    north row: VDD worst 6.54 mV, 0.41% of the supply, over 44407 pins
    north row: VSS worst drop by column (mV):  2.07   3.58   4.44   4.90   4.90   4.49   3.65   2.14
    north row: VSS worst 4.90 mV, 0.31% of the supply, over 44515 pins

The drop rises toward the middle of the strip as feeds at both strap ends predict, and stays under the 7.5 mV that the specification
derives for the met5 straps alone, and well under the 32 mV limit.
