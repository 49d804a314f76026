Ring crossing at a short sample reset, with late synchronizer captures
======================================================================

The ring crossing decides in a few nanoseconds whether a request that the ring side takes just after ``rst_n`` falls is served or
answered 0x01. In a zero-delay simulation every synchronizer takes a change at the first edge after it, so the full-chip short-reset
writes pass on release 1.1 also at a ``clk`` period of 10 ns, although the margin there is smaller than a synchronizer's uncertainty
(case 3 of the fifth design review, of the 100 MHz speed grade plan). The unit bench in ``tests/unit/ring_sync`` shows that case. It runs
``pca_ring_cdc``, ``pca_reset_sync_async`` and ``pca_clock_gate`` from an RTL folder of your choice, with a model of the two-flop
synchronizer in place of ``pca_sync``, and drives the crossing's ring-side request directly, without the ring node.

Bench
-----

Each trial stretches one low phase of ``ring_clk`` (50 ns) by a random part of its period, so the two clocks meet at a new phase,
and lets ``rst_n`` fall at a random point between ring edge 0 and ring edge 1. ``rst_n`` stays low for exactly 4 ``clk`` periods.
The ring side is offered one write, which it takes at ring edge -2 to 8 counted from the fall (edge 1 is the first edge after it),
the trials cycling through the eleven edges. A model of the register block answers the sample side after 2 to 6 clocks. Its
registers return to their reset value at every ``clk`` edge in reset, as the real ones do, so a write counts as executed when it
lands after the reset and can be read afterwards. Every trial is judged as follows.

=============================================== ========================================================================
Answer                                          Required
=============================================== ========================================================================
0x01                                            The write is not executed, and the read data are 0
0x00                                            The write landed exactly once, and is still there if it landed after the fall
0x00 for a request taken while ``rst_n`` is low Never allowed
None, two answers or another status             Never allowed
An access that was not sent                     Never allowed
=============================================== ========================================================================

A plain write after the last trial must be answered 0x00 and land, so a crossing that hangs fails too.

The synchronizer model keeps the time and the old value of each change of its input. When the input changed less than the window
before a capturing edge, the first stage takes the old value at that edge with a probability of 50%, drawn from a generator seeded
by the run's seed and the instance name. Otherwise it behaves as two flops. A change is taken late at one edge at most. Every late
capture is logged with its instance and time, and a failing trial lists those of its own.

The window is 2.5 ns at both periods (``WINDOW_NS``), a quarter of the 10 ns period. The crossing paths of route-7, timed at the
slow corner on its extracted parasitics, take 0.70 to 1.07 ns from the launching flop to a first stage. The ``clk`` tree reaches the
crossing's flops after 4.21 to 4.25 ns and the ``ring_clk`` tree after 1.80 ns, so in the layout a change arrives up to about 3 ns
away from where the zero-delay simulation puts it. The crossings are bounded only by a ``set_max_delay`` of one ``clk`` period, so a
new layout can move them further. The same window at both periods keeps the two results comparable. The sweep below shows how the
result depends on it.

After the random trials come 400 directed trials, in which the request and the ring side's reset flag (``clk_in_reset``) load at
the same ring edge (case 24 of the design review, section "Review of the 2.0 changes"). Each puts a ``clk`` edge at a chosen phase
after every ring edge, 20 phases from 0.025 to 0.975 of a ``clk`` period, and lets ``rst_n`` fall at one of 10 chosen points. In
type 0 the fall comes within one ``clk`` period after ring edge 0, so the flag and the request load at edge 2. In type 1 it comes
within 2.5 ns before edge 1, the reset's synchronizer takes it a ring clock late, and both load at edge 3. The request's
synchronizer takes every change one ``clk`` period late, as a request arriving at the crossing's max delay of one period would be
taken, and every other synchronizer behaves as two plain flops. The bench watches the request and the flag rise and counts the
trials in which they rose at the same edge. A run in which no trial of a type did fails, since its directed trials then test
nothing. The random trials run first and draw exactly as before, and the per-edge table counts them alone.

Commands
--------

Run both periods on release 1.1's RTL (``make eco-source`` builds ``build/pca-eco/source/rtl`` first if it is missing)::

    tests/unit/ring_sync/run.sh

Name another RTL folder and other periods as arguments, for example the next release's RTL at 10 ns alone::

    tests/unit/ring_sync/run.sh path/to/rtl 10

``SEEDS`` (default ``1 2``), ``TRIALS`` (11000), ``WINDOW_NS`` (2.5), ``PLUSARGS`` and ``BUILD_DIR`` (``build/ring-sync``) change
the run. The plusarg ``+directed=N`` sets the number of directed trials (400). The plusargs ``+sync_late_percent=N``,
``+reset_periods=N`` and ``+drop_writes`` (the register model loses every other write) serve the checks of the bench itself. The four simulations run four at a time, and Verilator builds with four threads.

The 10 ns failure of release 1.1 is a known miss, recorded in ``run.sh`` by the digest of the three RTL files and the period. In a
run with no period argument the script prints it as ``known miss: FAIL ... (expected on release 1.1)``, ends with ``RING SYNC UNIT
KNOWN MISS`` and exits 0. When you name the period, it exits 1. Any other failure exits 1, and so does the known miss when it fails
to show, so a bench that has lost its power does not pass. Known misses are judged only at the default settings. The unit suite
``tests/unit/run_all.sh`` copies the known-miss line into its own summary.

Release 1.1 at 10 ns
--------------------

Both seeds fail, with 7 and 8 writes that were answered 0x01 and executed. Every one was taken at ring edge 2 or 3::

    ERROR at 4891753.382 ns: trial 1577: write of 0629affd to 1629 taken at ring edge 2 after the fall answered 0x01 but executed (fall at 4889003.397 ns, request 99.985 ns and landing 171.603 ns after it, late captures: ring_sync_tb.u_cdc.u_sync_req at 4889105.000 ns)
    ERROR at 6732733.542 ns: trial 2171: write of 087b752c to 187b taken at ring edge 2 after the fall answered 0x01 but executed (fall at 6729983.707 ns, request 99.835 ns and landing 171.293 ns after it, late captures: ring_sync_tb.u_cdc.u_sync_req at 6730085.000 ns, ring_sync_tb.u_cdc.u_sync_req at 6730135.000 ns)
    ERROR at 18021573.417 ns: trial 5813: write of 16b599b1 to 16b5 taken at ring edge 3 after the fall answered 0x01 but executed (fall at 18018820.927 ns, request 102.490 ns and landing 164.073 ns after it, late captures: ring_sync_tb.u_cdc.u_sync_clk_rst at 18018823.417 ns, ring_sync_tb.u_cdc.u_sync_req at 18018925.000 ns)
    RING SYNC FAIL clk 10.00 ns with 7 errors
    known miss: FAIL clk 10 ns, a write answered 0x01 and executed (expected on release 1.1)

At edge 2 the request rises just under 100 ns after the fall (2P), and the sample side reads it at a ``clk`` edge 1 to 2 ns later,
the first edge after L + 6T = 100 ns. Taken late there, it is still low when the sample side leaves its disarmed state, which then
accepts it one clock later. The ring side has meanwhile seen the reset and answers 0x01. At edge 3 the fall came within the window
before ring edge 1, the ring side saw the reset one ring edge later, and took a request at about 2P plus the window. The sample side
was re-armed at about the same time. One capture a clock late is enough, which is the margin that the plan's section "Resets at 10 ns"
finds missing.

========= ========= ============ ===== ======
Ring edge 0x00 kept 0x00 cleared 0x01  Failed
========= ========= ============ ===== ======
-2        0         771          229   0
-1        0         74           926   0
0 to 1    0         0            2000  0
2         0         0            995   5
3         0         0            998   2
4         0         0            1000  0
5         674       0            326   0
6 to 8    3000      0            0     0
========= ========= ============ ===== ======

The table is seed 1 at 10 ns. "0x00 cleared" is a write taken before the fall that landed and was then cleared by the reset. Seeds 3
to 6 at the default settings failed too, with 4, 8, 4 and 4 errors, all at edges 2 and 3.

Release 1.1 at 12.5 ns
----------------------

Both seeds pass, with no error in 22,000 trials and 2,807 late captures in seed 1 alone. The request taken at edge 2 is read by the
sample side at least 25 ns after it rose, far outside the window. Edges 0 to 4 are answered 0x01 and not executed, edge 5 either
way (86 kept, 914 answered 0x01) and every write from edge 6 on lands. The result holds up to a window of 12.5 ns, the crossings'
``set_max_delay``, and fails at 20 ns (4 errors in each seed, at edge 3).

The runs above and the first rows of the checks below were made before the directed trials were added. The random trials still
draw the same, and give the same errors. With the directed trials release 1.1 at 10 ns fails 275 more of them in each seed (282
and 283 errors in all), and passes them all at 12.5 ns. The known miss shows as before.

Release 2.0
-----------

Release 2.0 stretches the reset seen by the ring side to 8 ``clk`` periods (``RESET_HOLD`` of 7), so that after a 4-period
``rst_n`` the sample side first reads the request at L + 8T, 120 ns at 10 ns and 150 ns at 12.5 ns. The latest request that the
ring side took before it saw the reset reaches the sample side's synchronizer by 2P plus the crossing's max delay, 110 ns and
112.5 ns. The interface description derives the rule for both periods. On its RTL the bench passes at both periods with its default
seeds, trials and window::

    $ tests/unit/ring_sync/run.sh v2/rtl
    ring crossing from v2/rtl (digest 717071d3c4e8175fef47196cbc2373733adf9669871becdb404ea4a527fa2d48), seeds 1 2, 11000 trials, window 2.5 ns
    pass clk 12.5 ns
    pass clk 10 ns
    RING SYNC UNIT PASS

Each seed runs 11,000 random trials and 400 directed ones at each period with no error. Seed 1 at 10 ns took 3,271 changes late,
and seed 2 took 3,351. Edges 0 to 4 are answered 0x01 and not executed at 10 ns, and every write from edge 6 on lands. All 400
directed trials are answered 0x01 and not executed. The request and the flag rose at one ring edge in all 200 trials of type 0 and
in 175 (10 ns) and 180 (12.5 ns) of type 1. In the others, the stretch reached the ring side a ring clock before the reset's
synchronizer did, so the request was answered at once.

========= =========== ======= ==== ====== ============= ======= ==== ======
Ring edge Kept, 10 ns Cleared 0x01 Failed Kept, 12.5 ns Cleared 0x01 Failed
========= =========== ======= ==== ====== ============= ======= ==== ======
-2        0           765     235  0      0             451     549  0
-1        0           71      929  0      0             40      960  0
0 to 4    0           0       5000 0      0             0       5000 0
5         266         0       734  0      0             0       1000 0
6         1000        0       0    0      616           0       384  0
7 to 8    2000        0       0    0      2000          0       0    0
========= =========== ======= ==== ====== ============= ======= ==== ======

The table is seed 1, with "Kept" and "Cleared" the writes answered 0x00 that were still there or cleared by the reset. Against
release 1.1, edge 5 is answered 0x01 in 734 trials at 10 ns instead of 326, and at 12.5 ns every write at edge 5 is answered 0x01
and edge 6 splits, since the stretch is two clocks longer.

=========== ============ ============ ======================================================
Window (ns) 12.5 ns      10 ns        Lines
=========== ============ ============ ======================================================
0           pass         pass         directed trials alone
2.5         pass         pass         default
5           pass         pass
10          pass         pass         one ``clk`` period, the crossing's max delay at 10 ns
12.5        pass         2 errors     seed 2, edge 3
20          pass         10 and 14    edge 3
=========== ============ ============ ======================================================

The failures at windows of 12.5 and 20 ns are at edge 3, where ``rst_n`` fell 11 to 20 ns before ring edge 1 and the ring side
still took it a ring clock late. That models a path from the sample reset to the ring side's synchronizer longer than its bound of
10 ns, which the constraints do not allow.

Checks of the bench
-------------------

=================================================== ============== ==============================================================
Run                                                 Result         Lines
=================================================== ============== ==============================================================
Release 1.0's RTL (``run.sh rtl``), 12.5 ns         fail, exit 1   924 and 927 errors: edge 2 fails 891 of 1000, edge 3 31, edge 1 2
Release 1.0's RTL, 10 ns                            fail           1153 and 1134 errors: edge 2 fails 1000 of 1000, edge 1 122, edge 3 31
Release 1.0's RTL, late capture off, 12.5 ns        fail           875 errors, all 875 at edge 2, as the full-chip short-reset test
Register model that drops writes, 1.1, 12.5 ns      fail, exit 1   ``answered 0x00 but lost (reads 00000000)`` at edges 5 to 8
Known miss moved to 12.5 ns in a copy of ``run.sh`` fail, exit 1   ``FAIL clk 12.5 ns: the known miss of release 1.1 did not show``
Release 1.1, 10 ns alone (``run.sh "" 10``)         exit 1         ``RING SYNC UNIT FAIL, known miss at clk 10 ns``
Release 1.1, late capture off, both periods         pass           edges 0 to 4 answered 0x01, as in the full-chip test
Release 1.1, ``rst_n`` low 8 periods, both periods  pass           edge 6 is the first that lands, 870 of 1000 at 10 ns
2.0 with release 1.1's stretch (6 periods)          fail, exit 1   10 ns only: 282 and 283 errors, 275 of them directed (type 0
                                                                   100 of 200, type 1 all 175 at one edge), random 7 and 8
The same, late capture off (``WINDOW_NS=0``)        fail, exit 1   10 ns only: 275 errors in each seed, all directed
2.0 re-arming on the ring side's unregistered flag  fail, exit 1   both periods: 440 and 435 errors at 10 ns, 429 and 431 at 12.5 ns
The same, late capture off                          fail, exit 1   375 errors at 10 ns and 380 at 12.5 ns, all directed, every trial
                                                                   in which the request and the flag rose at one edge
2.0 with the flag registered a ring clock later     fail, exit 1   ``no directed trial of type 0 loaded the request and the flag at
                                                                   one ring edge`` in all four runs
=================================================== ============== ==============================================================

The two faulty crossings were copies of release 2.0's three files in the build folder, not committed. One sets ``RESET_HOLD`` back to
5. The other synchronizes ``clk_in_reset`` into the sample domain through a third ``pca_sync`` and leaves the disarmed state when
that copy is high and the request is low, in place of waiting for the stretch. Both fail in the way that case 24 describes::

    ERROR at 4184.750 ns: trial 11000: write of 2af894fc to 1af8 taken at ring edge 2 after the fall answered 0x01 but executed (fall at 1435.250 ns, request 99.500 ns and landing 169.750 ns after it, late captures: ring_sync_tb.u_cdc.u_sync_req at 1535.000 ns, ring_sync_tb.u_cdc.u_sync_req at 1585.000 ns)
    ERROR directed trial 11000 type 0: clk edge 0.250 ns after each ring edge, fall 0.500 ns after edge 0

With release 1.1's stretch, type 0 fails exactly when ``rst_n`` falls before the ``clk`` edge that follows ring edge 0, 100 of the
200 points, because the sample side then reads the request one clock before the late request reaches the first stage.

The last row registers ``clk_in_reset`` one ring clock later and keeps the stretch of 8. Its type 0 trials then no longer meet the
flag at the request's edge, which the bench reports. Its random trials fail as well (10 and 6 errors at 12.5 ns, at edges 3 and 4),
because the ring side now takes requests up to three ring clocks after the fall, which the stretch was not sized for. This copy only
tests the bench. It is not the remedy that the design review names, which registers only the copy of the flag that the sample side
re-arms on.

Run time
--------

A run of ``run.sh`` takes 20 to 23 s on this machine at a load average of 3 to 5: 13 to 17 s for the Verilator build and 7 to 8 s
for the four simulations of 11,000 trials (about 3.5 s each). The whole unit suite with this bench, ``tests/unit/run_all.sh`` with
ACC_COUNT 8 and 16, took 216 s, of which the bench took 21 s.

With 400 directed trials a run on release 2.0 took 12 s, 7 s for the build and 5 s for the four simulations.

========================= ========
Unit bench                Time (s)
========================= ========
back                      46
freq_fit                  16
front                     33
ring                      52
ring_sync                 21
window, ACC_COUNT 8       17
window, ACC_COUNT 16      16
window_result             15
Total                     216
========================= ========

What is weak or was not checked
-------------------------------

- The directed trials delay the request by whole ``clk`` periods through the synchronizer model, not by a real path delay, and they
  cover only a request that meets the reset's fall at ring edges 2 and 3 of a 4-period ``rst_n``.
- They watch ``request`` and ``clk_in_reset`` inside the crossing by name, so a crossing that renames them fails the bench.
- The failure needs a phase that falls within the window, so it is rare: about 0.4% of the trials at edges 2 and 3 at 10 ns. The
  default of 11,000 trials in each of two seeds shows 7 or 8 errors, and every seed from 1 to 6 failed. A window under about 1 ns
  needs far more trials to show it.
- The model only delays a capture. A layout can also bring a change forward against the other clock, which no run here covers.
- The release of ``rst_n`` through ``pca_reset_sync_async`` is not modelled with a late capture. A late release re-arms the sample
  side one clock later and can only add margin in this case.
- Only writes are sent, because the execution of a read has no effect to observe. The register block is a model with a latency of
  2 to 6 clocks, not ``pca_regs``.
- The known miss is tied to the digest of release 1.1's three files, so a comment changed in its patched copy turns the miss into a
  plain failure until the digest is updated.
- The timing of the crossing paths was read from route-7 by hand with the open timer, on ``6_final.spef`` of the flow, and is not
  part of any script.
