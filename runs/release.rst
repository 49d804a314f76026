Releases
========

Release 1.0
-----------

Release 1.0 is the layout of route-7 and the repository at commit 2bf0439, released by the commit that adds this record. That
commit changes only the README, this record and the runs table.

Release run of 1.0
~~~~~~~~~~~~~~~~~~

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

Hand-off views of 1.0
~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the same clone wrote the views into ``build/pca/handoff``. They equal those written from route-7 by the build of
commit e5dccc6, file for file, apart from the date line of each parasitics file. The abstract passed the floorplan check, and every
timing view agreed with the flat block within the bound of 20 ps::

    floorplan check: ok   abstract outline 4255.46 x 1215.84 um, as the die
    floorplan check: ok   142 signal pins on their sides, on met2 or met3
    floorplan check: abstract passed
    results   output shortest delay             66      5.368      5.367              7.7
    handoff compare: passed

What was open at release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff/pending is empty. The README lists the points that stay open: the 12 tracks over the routing reserve, the four mutant
survivors whose proofs did not decide, forwarding in banks 1 to 7 that no bench reaches, the bench's time under full load, the
changes made after the third review, and the parts of the timing views that were not compared.

Release 1.1
-----------

Release 1.1 is layout eco-1, route-7 with the functional ECO of the short-reset fix and 405 spare cells (``runs/eco-1.rst``), and
the repository as the release run read it at commit d457c89. The commits after it, up to the release commit, change only documents,
the runs table and records, and the tools' notes, none of which the build or the sign-off reads.

Release run of 1.1
~~~~~~~~~~~~~~~~~~

Run ``signoff-8`` is ``make signoff`` with the release bars, on a clean clone of commit d457c89 with an empty build folder::

    make signoff SIGNOFF_FLAGS="--release -j 10" NUM_CORES=8

The commits between d457c89 and fd6e408 change only documents and the tools' notes. The build rebuilt route-7 and checked it against
its digests, then ran the ECO and spare stages on it::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest

Its ECO layout's DEF is byte for byte that of signoff-7's build, and its GDS equal apart from time stamps. The sign-off then read it
with ``signoff/pca_eco.toml`` and the release bars, under which no item may be open::

    PASS  slack        42 of 42 items passed, 402 s
    PASS  frozen       5 of 5 items passed, 601 s
    PASS  drc          3 of 3 items passed, 3374 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=1.3165 hold_slack_ns=0.094828 timed_endpoints=45875 exceptions=16 excepted_endpoints=358 ...
    SIGNOFF PASS pca_eco: 31 passed; not applicable: rebuilt, levels, faults

The whole run took 63 minutes. Every figure equals signoff-7's, so the record check passed against the rows that signoff-7 wrote. The
project's own checks of the ECO's netlist then passed::

    SCAN PASS                          (8 chains, 1,503 or 1,504 flops on clk and 495 on ring_clk, 45 spare flops set aside)
    XCHECK PASS
    LATENCY PASS
    north row: VSS worst 6.42 mV, 0.40% of the supply, over 55556 pins

and each check with a test on a bad input passed that test (``4 passed``, ``2 passed`` and ``2 passed``, none failed).

Hand-off views of 1.1
~~~~~~~~~~~~~~~~~~~~~

``make eco-handoff`` on the same clone wrote the views into ``build/pca-eco/handoff``. They equal those written from eco-1 by the
build of signoff-7, file for file, apart from the date line of each parasitics file and the GDS's time stamps. The abstract is the
same as release 1.0's, since the ECO moved no pin and changed no outline. Every timing view agreed with the flat block on every port,
resets and scan ports included, within the bound of 20 ps::

    handoff compare: largest difference at ss_100C_1v60 7.7 ps
    handoff compare: largest difference at tt_025C_1v80 3.0 ps
    handoff compare: largest difference at ff_n40C_1v95 3.0 ps
    handoff compare: passed

The comparison's test on bad views gave ``10 passed, 0 failed``.

Release 1.0 stays signable
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pca.toml`` and route-7's scripts are as release 1.0 left them, and ``make gds`` rebuilds route-7 as the digests above show.
``make signoff-1.0`` signs it off. It was not run again for release 1.1.

What is open at release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

signoff/pending is empty. The README lists the points that stay open: the tracks over the routing reserve in the gap east of bank 5,
route-7's worst setup path through the write bus repeater, the mutant survivors without a decided proof, forwarding in banks 1 to 7
that no bench reaches, the bench's time under full load, and the fix and spares not reviewed again by reading.

Release 2.0
-----------

Release run of 2.0
~~~~~~~~~~~~~~~~~~

Run ``signoff-14`` is ``make signoff SIGNOFF_FLAGS="--release -j 10"`` on a clean clone of commit 6f49c98 with an empty build folder.
It built route-7 against its digests, built release 2.0 to route-2.0-b, the same DEF byte for byte as signoff-13's,
and signed it off under the release bars in 52 minutes::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    PASS  record       19 of 19 items passed
    SIGNOFF PASS pca_100: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal signoff-13's, so the record check passed against release 2.0's rows of ``runs/signoff.csv``. The project's own
checks of the routed netlist then passed: ``SCAN PASS`` (8 chains, 49 spare flops set aside), ``XCHECK PASS``, ``LATENCY PASS``
(4 and 16 clocks at both strides), and the drop along the bank row at most 8.13 mV (0.51%), with each check's test on a bad input
passing.

Releases 1.0 and 1.1 signed off again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 changed the Makefile that builds and signs off 1.0 and 1.1 (``FLOW_DIR``, ``SIGNOFF_CONFIG``, the ``signoff-1.1`` and
``signoff-1.0`` targets). Both were run again, one after the other, on a clean clone of commit 668cb2a, with an empty
build folder: ``make signoff-1.1`` (run ``signoff-15``, 41 minutes) and then ``make signoff-1.0`` (run ``signoff-16``, 29 minutes)::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pca_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pca: 30 passed; not applicable: frozen, rebuilt, levels, faults

eco-1 was rebuilt to the same DEF byte for byte as the working build's. The figures of both equal those of signoff-7 and
signoff-10 (setup +1.317 ns at ss, hold +0.095 and +0.094 ns, power 108.4 mW), so the record check passed against their rows of
``runs/signoff.csv``. The own checks passed on both netlists: ``SCAN PASS`` (8 chains, 45 spare flops set aside on eco-1),
``XCHECK PASS``, ``LATENCY PASS`` and the drop along the bank row (VDD 4.91 mV, VSS 6.42 mV), each with its test on a bad input.

The release commit of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

With release 2.0's sign-off (signoff-13) and release run (signoff-14) passed, and 1.0 and 1.1 rebuilt to their digests and signed
off again (signoff-15 and signoff-16), the README opens with release 2.0 and keeps release 1.1 as the 80 MHz part. The release
commit is the one that adds this section; it changes only documents and the layout picture, made from route-2.0-b, after the
commits that signoff-14 ran.

What is open at release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` holds one own row: 25 global-route tracks over the 20% routing reserve along the statistics banks' north pins,
none over the full capacity, after three attempts (``runs/place-2.0.rst``, ``runs/route-2.0.rst``). The README lists the rest that
stays open: the setup margin of 0.116 ns at ss on edge 1 to 2 of the reference read, the units that the placer places outside the
plan's regions, the clock tree's insertion delay, and the mutant survivors that only the unit benches catch.

Release 2.1 and release 2.0 again
---------------------------------

Release 2.1 is signed off by signoff-18 (record "Release 2.1: layout"). The runs below repeat it with the release bars and sign
off 2.0, 1.1 and 1.0 again with the Makefile of 2.1.

Release run of 2.1
~~~~~~~~~~~~~~~~~~

Run ``signoff-20`` is ``make signoff`` with the release bars, on a clean clone of commit 8b0c675 in a folder beside the locked
files, with an empty build folder::

    make signoff SIGNOFF_FLAGS="--release -j 8" NUM_CORES=8

The commits after 0919290 (signoff-18's) up to 8b0c675 change documents, records and tests only. The build rebuilt route-7 against
its digests and release 2.1 to route-2.1, the same DEF byte for byte as signoff-18's build and its GDS equal apart from time stamps
(``runs/route-2.1.digest``, written from this run). The sign-off read it with the release bars, under which no item may be open,
in 38 minutes::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 220 s
    PASS  power        4 of 4 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 1469 s
    PASS  drc          3 of 3 items passed, 1947 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=44676 ... power_mw=99.634 period_ns=10 setup_slack_ns=0.44123 hold_slack_ns=0.078895 ...
    SIGNOFF PASS pca_21: 31 passed; not applicable: rebuilt, levels, faults

Its report marks it as a release run. Every figure equals signoff-18's, so the record check passed against the rows that signoff-18
wrote. The own checks of the routed netlist then passed as on signoff-18: ``SCAN PASS``, ``XCHECK PASS``, ``LATENCY PASS``, the
drop along the bank row (VDD 4.13 mV, VSS 5.37 mV, 0.34%) and ``macro_clocks: PASS, 18 pins on 18 gates of their own, 4 pins tied
high``, each with its test on bad inputs. The routing reserve is the project's own row of ``signoff/pending``, not a check of the
sign-off command, so the release bars do not read it; it stays open (below).

Release 1.1 and 1.0 with the Makefile of 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ran on a clean clone of commit 8b0c675 of its own, with an empty build folder: ``make signoff-1.1 NUM_CORES=8
SIGNOFF_FLAGS="-j 4"`` (run ``signoff-21``, 45 minutes, beside the release run) and ``make signoff-1.0 NUM_CORES=8
SIGNOFF_FLAGS="-j 4"`` (run ``signoff-22``, 47 minutes, after it)::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pca_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals the rows of ``runs/signoff.csv`` that signoff-7 and signoff-10 wrote, so the record check passed. eco-1's DEF
from signoff-21 has SHA-256 275a2297...2cdf, and route-7's DEF and GDS from signoff-22 equal ``runs/route7.digest``. The own
checks passed on both netlists: ``SCAN PASS``, ``XCHECK PASS``, ``LATENCY PASS`` and the drop along the bank row (VDD 4.91 mV,
VSS 6.42 mV, 0.40%, on both), each with its test on a bad input.

Release 2.0 from its release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run signoff-19 is ``make signoff-2.0 NUM_CORES=8 SIGNOFF_FLAGS="-j 4"`` on a clean clone of commit c5e37f5. It extracted release
2.0's commit da05bfc into ``build/release-2.0/source`` and ran that tree's own ``make signoff`` there, in 56 minutes::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    SIGNOFF PASS pca_100: 30 passed; not applicable: lock, rebuilt, levels, faults
    route-2.0-b def: equal to the recorded digest
    route-2.0-b gds: equal to the recorded digest

Its own checks passed (scan shift, four states, latency on the netlist, the drop along the bank row at most 8.13 mV). The lock check
is not applicable there, because the extracted tree has no locked files beside it; main's copy of 2.0's locked limits still equals
the locked one (``signoff lock``). ``make mutant-proofs-2.1`` passed on 2.1's RTL in the same session (``MUTANT PROOFS PASS``,
every proof decided and each unit bench case failing on its mutated copy).

The release commit of 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

With release 2.1's sign-off (signoff-18) and release run (signoff-20) passed, release 2.0 signed off again from its release commit
(signoff-19), and 1.1 and 1.0 signed off again with the Makefile of 2.1 (signoff-21 and signoff-22), the README states release 2.1
as released. The release commit is the one that adds this section, tagged v2.1. Between 8b0c675, which the release run built, and
it, commit 35dbff8 adds an option to the layout script that the flow's settings leave unset: ``make v2-gds`` with it placed the
block again and kept every later stage, whose inputs came out byte for byte as before. The other commits change documents and
records only, and add ``runs/route-2.1.digest``, so that a later release can rebuild 2.1 from its tag and check the layout.

What is open at release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` holds one own row: 9 global-route tracks over the 20% routing reserve, 7 at the phase bank's north-west corner,
none over the full capacity, after four attempts (``runs/route-2.1.rst``). The README lists the rest that stays open: the clock
tree is the tree builder's and not a planned trunk, the register groups gave about 0.1 mW, the power figure rests on a workload that
selects only bank 0, the test-mode reset shorter than two clocks, the flow's own extraction of clock nets, and the mutant survivors
that only the unit benches catch.

Release 3.0, and 2.1, 2.0, 1.1 and 1.0 again
--------------------------------------------

Release 3.0 is signed off by signoff-24 (record "Release 3.0: first full pass and layout"). Commit 5a0ecee makes ``make signoff``
release 3.0's, with the layout checked against ``runs/route-3.0.digest`` first, ``make signoff-2.1`` release 2.1's whole sign-off
as ``make signoff`` ran it before, and ``make handoff`` and ``make handoff-2.1`` the views of each. The runs below ran on clean
clones of that commit, each in a folder of its own beside the locked files with an empty build folder, up to four side by side.

Release run of 3.0
~~~~~~~~~~~~~~~~~~

Run ``signoff-25`` is ``make signoff`` with the release bars::

    make signoff SIGNOFF_FLAGS="--release -j 8" NUM_CORES=8

The commits after d4e721c (signoff-24's) up to 5a0ecee change documents, records, the picture, the recorded rows and digests,
``signoff/pending``, the tools' notes and the Makefile's targets, and add an option to the region script that the flow's settings
leave unset (``WINDOW_REGION_UTILIZATION``). The build rebuilt route-3.0-f equal to its digests, and the
sign-off read it with the release bars, under which no item may be open, in 50 minutes for the whole target::

    route-3.0 def: equal to the recorded digest
    route-3.0 gds: equal to the recorded digest
    PASS  lock         3 of 3 items passed, 3 s
    PASS  slack        42 of 42 items passed, 315 s
    PASS  power        4 of 4 items passed, 687 s
    PASS  routing      6 of 6 items passed, 901 s
    PASS  lvs          10 of 10 items passed, 1328 s
    PASS  mutants      2 of 2 items passed, 1510 s
    PASS  drc          3 of 3 items passed, 2331 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=44676 die_area_um2=3.9994e+06 ... power_mw=94.845 period_ns=10 setup_slack_ns=0.20754 hold_slack_ns=0.019073 ...
    SIGNOFF PASS pca_30: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report marks it as a release run. Every figure equals signoff-24's, so the record check passed against the rows that signoff-24
wrote, and the lock check, which did not apply in signoff-24's clone, passed here. The own checks of the routed netlist then passed
as on signoff-24: ``SCAN PASS``, ``XCHECK PASS``, ``LATENCY PASS``, the drop along each bank row (north VDD 2.25 mV and VSS 3.04 mV,
south VDD 3.03 mV and VSS 2.66 mV, at most 0.19%) and ``macro_clocks: PASS, 18 pins on 18 gates of their own, 4 pins tied high``,
each with its test on bad inputs. The routing reserve and the clock insertion are the project's own rows of ``signoff/pending``,
not checks of the sign-off command, so the release bars do not read them; they stay open (below).

``make handoff`` on the same clone then wrote 3.0's views into ``build/pca-3.0/handoff`` in 4 minutes. The abstract passed the
floorplan check (outline 2,827.62 x 1,414.40 um as the die, 142 signal pins on their sides on met2 or met3, 28 met5 straps a net),
and every timing view agreed with the flat block on every port within 6.9 ps at ss, 4.9 ps at tt and 2.5 ps at ff (bound 20 ps),
as on signoff-24's build::

    handoff compare: largest difference at ss_100C_1v60 6.9 ps
    handoff compare: largest difference at tt_025C_1v80 4.9 ps
    handoff compare: largest difference at ff_n40C_1v95 2.5 ps
    handoff compare: passed

Release 2.1 with the Makefile of 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-26`` is ``make signoff-2.1 NUM_CORES=8 SIGNOFF_FLAGS="-j 4"``, beside the release run and then beside the runs below,
in 71 minutes. It rebuilt route-7 and route-2.1 equal to their digests and signed 2.1 off::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    route-2.1 def: equal to the recorded digest
    route-2.1 gds: equal to the recorded digest
    PASS  lock         3 of 3 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 434 s
    PASS  drc          3 of 3 items passed, 3266 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=99.634 period_ns=10 setup_slack_ns=0.44123 hold_slack_ns=0.078895 ...
    SIGNOFF PASS pca_21: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals signoff-18's rows. The own checks passed as on signoff-20 (the drop along the bank row VDD 4.13 mV, VSS 5.37
mV, 0.34%; 18 macro clock pins on 18 gates, 4 tied high), each with its test on bad inputs.

``make handoff-2.1`` on signoff-26's clone then wrote 2.1's views into ``build/pca-2.1/handoff`` in 5 minutes, with the abstract
check passed and every timing view within 7.0 ps at ss, 4.7 ps at tt and 3.8 ps at ff of the flat block, as under the name ``make
handoff`` before.

Release 2.0 from its release commit, and 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-27`` is ``make signoff-2.0 NUM_CORES=8 SIGNOFF_FLAGS="-j 4"``. It extracted release 2.0's commit da05bfc into
``build/release-2.0/source`` and ran that tree's own ``make signoff`` there, in 76 minutes beside the other runs::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    PASS  frozen       3 of 3 items passed, 484 s
    PASS  drc          3 of 3 items passed, 3637 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=44720 ... power_mw=136.68 period_ns=10 setup_slack_ns=0.11551 hold_slack_ns=0.099653 ...
    SIGNOFF PASS pca_100: 30 passed; not applicable: lock, rebuilt, levels, faults
    route-2.0-b def: equal to the recorded digest
    route-2.0-b gds: equal to the recorded digest

Its own checks passed (``SCAN PASS``, ``XCHECK PASS``, ``LATENCY PASS``, the drop along the bank row at most 8.13 mV, 0.51%), each
with its test on bad inputs. The lock check is not applicable there, because the extracted tree has no locked files beside it.

Run ``signoff-28`` is ``make signoff-1.1 NUM_CORES=8 SIGNOFF_FLAGS="-j 4"``, in 66 minutes beside the others. It rebuilt route-7
equal to its digests and eco-1 on it, whose DEF has SHA-256 275a2297...2cdf as in signoff-21, and signed it off::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    PASS  lock         2 of 2 items passed, 3 s
    PASS  frozen       5 of 5 items passed, 543 s
    PASS  drc          3 of 3 items passed, 3297 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=40746 ... power_mw=108.45 period_ns=12.5 setup_slack_ns=1.316 ...
    SIGNOFF PASS pca_eco: 31 passed; not applicable: rebuilt, levels, faults

Its own checks passed (``SCAN PASS``, ``XCHECK PASS``, ``LATENCY PASS``, the drop along the bank row VDD 4.91 mV and VSS 6.42 mV,
0.40%), each with its test on bad inputs.

Run ``signoff-29`` is ``make signoff-1.0 NUM_CORES=8 SIGNOFF_FLAGS="-j 4"``, in 60 minutes after the others. A first start of it
beside the three runs above was stopped 14 minutes into its sign-off, when the four runs left 4 GB of the machine's 47 GB free, and
started again on a fresh clone once two had ended. It rebuilt route-7, whose DEF and GDS equal ``runs/route7.digest``
(``scripts/layout_digest.py``), and signed it off::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  drc          3 of 3 items passed, 2884 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=40349 ... power_mw=108.44 period_ns=12.5 setup_slack_ns=1.3165 hold_slack_ns=0.09448 ...
    SIGNOFF PASS pca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks passed (``SCAN PASS``, ``XCHECK PASS``, ``LATENCY PASS``, the drop along the bank row VDD 4.91 mV and VSS 6.42 mV,
0.40%), each with its test on bad inputs. Every figure of signoff-26 to signoff-29 equals its release's recorded rows, so each
record check passed.

The release commit of 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

With release 3.0's sign-off (signoff-24) and release run (signoff-25) passed, its views written, and 2.1, 2.0, 1.1 and 1.0 signed
off again with the Makefile of 3.0 (signoff-26 to signoff-29), the README states release 3.0 as released. The release commit is the
one that adds this section, tagged v3.0. The commits between 5a0ecee, which every run here built, and it change documents, records,
the tools' notes and the text of ``signoff/pending`` only. ``.ci/run`` on a clean clone of commit 56bf7c0, one of them, passed in
631 s beside signoff-29.

This checkout held no tags, so the tags of the earlier releases were set again on the commits that their records name: v1.0 on
0726849, v1.1 on d32e20c, v2.0 on da05bfc and v2.1 on a594d6e. ``make signoff-2.0`` names 2.0's commit by its hash and needs no tag.

What is open at release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` holds three own rows, none a check of the sign-off command: release 3.0's 79 global-route tracks over the 20%
reserve in a fresh global route of the final layout, after the plan's floorplan and three placements (record "Release 3.0:
floorplan and placement" and "Release 3.0: first full pass and layout"); release 3.0's clock insertion, a mean of 3.67 ns and a
spread of 1.05 ns against 3.0 and 0.5 ns, after five settings of the tree builder, with the planned trunk not built; and release
2.1's 9 tracks over the reserve. The README lists the rest that stays open.

Release 3.1 (in progress): 3.0, 2.1, 2.0, 1.1 and 1.0 again
-------------------------------------------------------------

Commit 57843c6 makes ``make signoff`` release 3.1's whole sign-off and ``make signoff-3.0`` release 3.0's, with route-3.0-f checked
against ``runs/route-3.0.digest`` first, and adds the closure stage of 3.1. The runs below ran on clean clones of that commit, each in
a folder of its own beside the locked files with an empty build folder, with ``NUM_CORES=8 SIGNOFF_FLAGS="-j 3"``, beside the
closure rounds of 3.1. The commits after 57843c6 change release 3.1's own files, records and documents, which none of these targets
reads.

Release 3.0 with the Makefile of 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-31`` is ``make signoff-3.0``, in 92 minutes. It rebuilt route-3.0-f equal to its digests and signed 3.0 off::

    route-3.0 def: equal to the recorded digest
    route-3.0 gds: equal to the recorded digest
    PASS  lock         3 of 3 items passed, 2 s
    PASS  drc          3 of 3 items passed, 2721 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=44676 die_area_um2=3.9994e+06 ... power_mw=94.845 period_ns=10 setup_slack_ns=0.20754 hold_slack_ns=0.019073 ...
    SIGNOFF PASS pca_30: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals signoff-24's rows. The own checks passed as on signoff-25 (``SCAN PASS``, ``XCHECK PASS``, ``LATENCY PASS``, the
drop along each bank row at most 3.04 mV, 0.19%, and 18 macro clock pins on 18 gates of their own, 4 tied high), each with its test
on bad inputs.

Release 2.1 with the Makefile of 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-32`` is ``make signoff-2.1``, in 96 minutes. It rebuilt route-7 and route-2.1 equal to their digests and signed 2.1
off::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    route-2.1 def: equal to the recorded digest
    route-2.1 gds: equal to the recorded digest
    PASS  frozen       3 of 3 items passed, 540 s
    PASS  drc          3 of 3 items passed, 3342 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=99.634 period_ns=10 setup_slack_ns=0.44123 hold_slack_ns=0.078895 ...
    SIGNOFF PASS pca_21: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals signoff-18's rows, and the own checks passed as on signoff-26 (the drop along the bank row VDD 4.13 mV, VSS 5.37
mV, 0.34%), each with its test on bad inputs.

Release 2.0 from its release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-33`` is ``make signoff-2.0``. It ended in SIGNOFF FAIL pca_100 with 29 checks passed and the routing check failed:
its rules item could not run, since the machine's memory ran out while five runs stood side by side and the kernel ended the timing
tool of one routing tile (``openroad exited with -9``, 10.6 GB). It is not a finding on the layout, but a check that did not run,
so release 2.0 is not signed off again by this run.

Release 1.1 and 1.0 with the Makefile of 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-34`` is ``make signoff-1.1``. It rebuilt route-7 equal to its digests and eco-1 on it, whose DEF has SHA-256
275a2297...2cdf as in signoff-21 and signoff-28, and signed it off::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 449 s
    PASS  drc          3 of 3 items passed, 3099 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=40746 ... power_mw=108.45 period_ns=12.5 setup_slack_ns=1.3165 hold_slack_ns=0.094828 ...
    SIGNOFF PASS pca_eco: 31 passed; not applicable: rebuilt, levels, faults

The whole target took 78 minutes, and the own checks passed (``SCAN PASS``, ``XCHECK PASS``, ``LATENCY PASS``, the drop along the
bank row VDD 4.91 mV and VSS 6.42 mV, 0.40%), each with its test on bad inputs.

Run ``signoff-35`` is ``make signoff-1.0``. It rebuilt route-7, whose DEF and GDS equal ``runs/route7.digest``
(``scripts/layout_digest.py``), and signed it off::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  drc          3 of 3 items passed, 3435 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=40349 ... power_mw=108.44 period_ns=12.5 setup_slack_ns=1.3165 hold_slack_ns=0.09448 ...
    SIGNOFF PASS pca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of signoff-34 and signoff-35 equals the rows that signoff-7 and signoff-10 wrote, so each record check passed.

Release 2.0 from its release commit, again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``signoff-36`` is ``make signoff-2.0`` again, on a fresh clean clone of commit 57843c6, started once two of the other runs had
ended. It extracted release 2.0's commit da05bfc and ran that tree's own ``make signoff``::

    route-7 def: equal to the recorded digest
    route-7 gds: equal to the recorded digest
    PASS  frozen       3 of 3 items passed, 512 s
    PASS  routing      6 of 6 items passed, 3420 s
    PASS  drc          3 of 3 items passed, 3380 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=44720 ... power_mw=136.68 period_ns=10 setup_slack_ns=0.11551 hold_slack_ns=0.099653 ...
    SIGNOFF PASS pca_100: 30 passed; not applicable: lock, rebuilt, levels, faults

Every figure equals signoff-13's rows. The lock check is not applicable in the extracted tree, which has no locked files beside it.
The whole target took 95 minutes and ended with make's exit 0: the own checks passed (``SCAN PASS``, ``XCHECK PASS``, ``LATENCY
PASS``, the drop along the bank row at most 8.13 mV, 0.51%, VDD 6.22 mV), each with its test on bad inputs, and the rebuilt layout
equals route-2.0-b's digests::

    route-2.0-b def: equal to the recorded digest
    route-2.0-b gds: equal to the recorded digest
