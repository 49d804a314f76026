Sign-off on the fixed outline
=============================

Two whole sign-off runs were made on the 4,255.46 x 1,215.84 um die. Each ran on a clean clone of the repository, built with
``make gds NUM_CORES=8`` in a build folder of its own.

signoff-4
---------

Run ``signoff-4`` read layout ``route-r``, the build of commit 2af618e. That commit had the fixed outline, the functional
constraints that hold ``scan_en`` by case analysis and the third review's RTL changes, but not yet the ring fence, the derived
placement density or the platform's routing reserve. It ran without ``--record``::

    signoff run signoff/pca.toml -j 6 --out build/signoff/rehearsal

Every check passed except the record, which compares the main figures with those of signoff-3 on route-4::

    fail excepted_endpoints: 358, recorded as 23122 (within 0.02)
    fail exceptions: 16, recorded as 15 (within 0.02)
    fail setup_slack_ns: 0.74495, recorded as 1.2314 (within 0.25)
    fail timed_endpoints: 45713, recorded as 54813 (within 1.1e+03)
    fail wire_length_um: 2.9697e+06, recorded as 2.9044e+06 (within 5.81e+04)
    SIGNOFF FAIL pca (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The excepted endpoints fell from 23,122 to 358 because the functional mode now holds the scan enable by case analysis
(``runs/constraints_exceptions.rst``). The goals on the die passed: area 5,173,958 um2 and aspect 3.500. The run showed that
the new reset synchronizer, the crossing entries and the written-out exceptions pass on a routed layout before the placement work
ended.

signoff-5
---------

Run ``signoff-5`` read layout ``route-7``, the build of commit e5dccc6, with the RTL of ``route-6`` (the forwarded write data held
south of the bank row) and the placement of ``route-5``. Route-7 repeats route-6's figures exactly: 16 and 12 tracks of overflow
at the reserve, no router violation and a flow slack of +1.068 ns after routing. The run was ``make signoff`` with the record
renewed::

    make signoff SIGNOFF_FLAGS="--record -j 10" NUM_CORES=8

It took 68 minutes, of which the DRC deck took 55::

    PASS  slack        42 of 42 items passed, 542 s
    PASS  drc          3 of 3 items passed, 3987 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks of the routed netlist that ``make signoff`` runs after it all passed: the scan shift through the eight
chains (1,503 or 1,504 flops on ``clk`` and 495 on ``ring_clk``), the four-state check of the control outputs, the latency record
(4 and 16 clocks) and the drop along the bank row (VDD 4.91 mV, VSS 6.42 mV), each with its test on a bad input.

================================= ========================= ========================= =========================
Figure                            signoff-3, route-4        signoff-4, route-r        signoff-5, route-7
================================= ========================= ========================= =========================
Die (um), aspect                  4,223.72 x 1,224.00, 3.45 4,255.46 x 1,215.84, 3.50 4,255.46 x 1,215.84, 3.50
Routing reserve, met1 / met2-met4 10% / none                10% / none                10% / 20%
Setup, func, ss / tt / ff (ns)    +1.231 / +3.478 / +4.341  +0.745 / +3.294 / +4.235  +1.317 / +3.712 / +4.490
Setup, shift, ss (ns)             +9.822                    +9.562                    +9.651
Hold, ss / tt / ff (ns)           +0.421 / +0.199 / +0.088  +0.450 / +0.197 / +0.096  +0.271 / +0.165 / +0.094
Timed / excepted endpoints        54,813 / 23,122           45,713 / 358              45,875 / 358
Clock skew, port skew (ns)        0.45, 0.25                0.62, 0.20                0.53, 0.26
IR drop, worst rail               0.41%                     0.40%                     0.40% (6.4 mV)
Power at ss on the workload (mW)  104.5                     104.5                     108.4
Logic cells after synthesis       39,615                    40,251                    40,339
Utilization after routing         50.7%                     50.9%                     51.5%
Wire length (mm)                  2,904                     2,970                     3,570
Verdict                           PASS                      FAIL (record only)        PASS
================================= ========================= ========================= =========================

Blank cells were not read. Power and IR drop rest on the SRAMs' typical-only views and are estimates. The wire length rose by a
fifth on route-7, since the logic now spreads over the band and the ring logic stands at the south edge. Clock power rose with it,
from 8.7 to 12.4 mW.

What was not met
----------------

The overflow at the platform's reserve after the repairs of global routing is 12 tracks on 11 gcell edges, not zero
(``runs/routability.rst``). Detailed routing used those tracks with no violation, and the sign-off's routing and DRC checks
passed. Four survivors of the three mutant draws have no test that catches them and no decided proof (``runs/mutants_draws.rst``).
