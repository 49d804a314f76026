Release 1.0
===========

Release 1.0 is the layout of route-7 and the repository at commit 2bf0439, released by the commit that adds this record. That
commit changes only the README, this record and the runs table.

Release run
-----------

Run ``signoff-6`` is ``make signoff`` with the release bars, on a clean clone of commit 2bf0439 with an empty build folder::

    make signoff SIGNOFF_FLAGS="--release -j 10" NUM_CORES=8

The build repeated route-7: its final DEF is byte for byte that of route-7, with 12 tracks over the reserve after the repairs of
global routing, no router violation and the flow's setup slack of +1.068 ns after routing. The sign-off then read it with the
release bars, under which no item may be open::

    PASS  slack        42 of 42 items passed, 655 s
    PASS  drc          3 of 3 items passed, 3511 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=1.3165 hold_slack_ns=0.09448 timed_endpoints=45875 exceptions=16 excepted_endpoints=358 ...
    SIGNOFF PASS pca: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 64 minutes. Its report marks it as a release run. Every figure equals signoff-5's, so the record check passed against
``runs/signoff.csv`` as signoff-5 wrote it.

The project's own checks of the routed netlist that ``make signoff`` runs after the sign-off passed as on signoff-5::

    scan: chain 7 ok, pattern arrived after 495 clocks, expected 495
    xcheck: ring_out_data with ring_out_valid ok, known in 585 checked clocks
    LATENCY PASS
    north row: VSS worst 6.42 mV, 0.40% of the supply, over 55556 pins

Each of the three checks with a test on a bad input then passed that test (``2 passed, 0 failed`` three times).

Hand-off views
--------------

``make handoff`` on the same clone wrote the views into ``build/pca/handoff``. They equal those written from route-7 by the build of
commit e5dccc6, file for file, apart from the date line of each parasitics file. The abstract passed the floorplan check, and every
timing view agreed with the flat block within the bound of 20 ps::

    floorplan check: ok   abstract outline 4255.46 x 1215.84 um, as the die
    floorplan check: ok   142 signal pins on their sides, on met2 or met3
    floorplan check: abstract passed
    results   output shortest delay             66      5.368      5.367              7.7
    handoff compare: passed

What is open at the release
---------------------------

signoff/pending is empty. The README lists the points that stay open: the 12 tracks over the routing reserve, the four mutant
survivors whose proofs did not decide, forwarding in banks 1 to 7 that no bench reaches, the bench's time under full load, the
changes made after the third review, and the parts of the timing views that were not compared.
