Testbench at 12.5 ns and 10 ns
==============================

The testbench and its case generator counted ring-timed events in sample clocks at four per ring clock, which holds only with
``clk`` at 12.5 ns. The 100 MHz grade runs ``clk`` at 10 ns with the ring at 50 ns, five sample clocks per ring clock, and the
fifth design review, of the speed grade plan, found two runs that then stop judging the design (its cases 1 and 2). Both now take their
timing from the two periods, which the bench reads from ``+period_ns`` and its own ring clock, so the same case files cross the
same events at either period. The short-reset writes of ``reset_clk`` moved from ``eco/pca_eco.patch`` into the bench, where
``+short_reset=N`` still switches them on, and the patch keeps its RTL and ``design.json`` hunks alone.

Before the change
-----------------

The bench of release 1.1 (the patched copy of commit 7c47365), built as the sign-off builds it and run at 10 ns with
``bench +verilator+seed+1 +test=collision +period_ns=10``, failed the collision run with 9 errors, one for every word::

    collision sweep (o old word, n new word): oooooooooooooooooooo
    ERROR at 3171155 ns (control step 2423): the sweep did not reach the clock where the write meets the read

Each attempt started the ring write ``k + 24`` sample clocks after its mark, counting on 48 sample clocks for the 12 ring clocks
that the write takes, so at 10 ns the write landed after every read of the sweep. The ``reset_clk`` and ``reset_both`` trials
pulsed ``rst_n`` 28 to 67 sample clocks after the frame started, so the reset fell 6.85 to 16.60 ring clocks after the frame at
12.5 ns but 5.51 to 13.31 at 10 ns, and at 10 ns hardly a trial fell while the acknowledge was up and none while the answer was under
way. The other eleven runs passed.

Changes
-------

- Collision. The generator aims each write at sample clock ``k + 72`` after the attempt's mark and gives the write's 12 ring
  clocks with it. The bench starts the frame that many ring clocks earlier, converted at its own periods, which is ``k + 24``
  sample clocks at 12.5 ns as before and ``k + 12`` at 10 ns. Each sweep still covers steps 4 to 23, and the bench prints the step at
  which each word switches from the old to the new word.
- Reset trials. A trial names a ring clock and a sample clock after the frame. The bench waits that many ring edges and then that
  many ``clk`` edges before the reset falls, and skips a trial whose sample clock lies past the last of a ring period, so at
  12.5 ns the trials at the fifth sample clock are skipped. The trials take every sample clock of ring clocks 4 to 6 and 10 to 17,
  one trial at each of ring clocks 7 to 9 and at every second ring clock from 18 to 32, each once as a read and once as a write.
  ``reset_ring`` keeps its trials at ring clocks 5 to 28.
- Handshake phases. The bench places each reset against an undisturbed access of the same kind (a read or a write, of a register
  or of a reference word), which it times once per run at the ports. It prints the phase of every trial and the number of trials
  in each phase, and fails a run whose trials miss a phase. The node raises the request at ring edge 11 after the frame starts,
  and the ring side takes the answer three edges before the response's first byte is sampled. The acknowledge crosses two flops,
  so it rises in the ring period that ends two edges before the answer, and that period is printed as "acknowledge rising".
- Other ring-timed counts. The ``stats`` run bounds a statistics read at 200 sample clocks per ring access, which the generator now
  derives as 40 ring clocks at five sample clocks per ring clock, so its cases are unchanged. A reset trial waits 60 ring clocks,
  twice the longest access, for an answer that a ring reset may have lost, in place of 120. The short-reset writes already count
  ring periods and ``clk`` periods. The resets in mid-traffic count sample clocks from a point of the sample stream, and only
  ``macro_reset`` makes reference writes meanwhile, whose six writes its resets meet at either period. The watchdog stands in
  nanoseconds (4 ms, and 12 ms for ``collision`` and ``stats``), and the runs end by 1.9 ms and 5.8 ms at either period.

The generator writes the cases of ``collision``, ``reset_clk``, ``reset_both`` and ``reset_ring`` anew, and the other eight are
unchanged. A check of the phases against the handshake's own signals was made in a separate build with a monitor bound into the
block, which the bench itself may not do. It agreed with the bench's phase in every trial of ``reset_clk``, ``reset_both`` and
``reset_ring`` at both periods, on the RTL of both releases.

Collision steps
---------------

The step at which each word switches from the old to the new word, over steps 4 to 23, as the ``collision`` run prints it
(``collision word K switches from the old to the new word at step S``). The 12.5 ns column comes from the runs ``test=collision``
of ``so-10`` and ``so-11`` below, which agree, and the 10 ns column from the same run of ``so-100``.

========== ========= =========
Word       12.5 ns   10 ns
========== ========= =========
0          13        15
255        14        15
256        13        14
514        15        16
771        14        14
1028       13        12
1285       16        15
1542       15        13
2047       14        13
========== ========= =========

At 12.5 ns the switch steps are those of the bench before the change. At either period every sweep has at least 8 steps with the
old word and 8 with the new one.

Reset phases
------------

The undisturbed accesses, as ``reset_clk`` prints them (``handshake of a ...``), in ring edges after the frame's first edge:

==================================== ========= ===================== =====================
Access                               Request   Answer, 12.5 / 10 ns  Response out by
==================================== ========= ===================== =====================
Read or write of a register          11        15 / 15               26 / 26
Read or write of a reference word    11        17 / 16               28 / 27
==================================== ========= ===================== =====================

A reset in ring clock r (at least r and less than r + 1 ring periods after the frame) hits these phases:

==================== ===================== ============================ ============================
Phase                Register, both        Reference word, 12.5 ns      Reference word, 10 ns
==================== ===================== ============================ ============================
Before the request   4 to 10               4 to 10                      4 to 10
Request up           11                    11 to 13                     11 to 12
Acknowledge rising   12                    14                           13
Acknowledge up       13 and 14             15 and 16                    14 and 15
Answer under way     15 to 25              17 to 27                     16 to 26
After the answer     26 and later          28 and later                 27 and later
==================== ===================== ============================ ============================

The trials of ``reset_clk`` at each period, from its summary (``reset phase ...``), with the range of the reset's fall in ring
clocks after the frame and the answers. The 12.5 ns column is the run ``test=reset_clk,short_reset=120`` of ``so-11`` and the 10 ns
column that of ``so-100``. At 12.5 ns 110 trials run and 22 are skipped, at 10 ns all 132 run.

==================== ======================================= =======================================
Phase                12.5 ns                                 10 ns
==================== ======================================= =======================================
Before the request   38, 4.10 to 10.85, 16 done, 22 in reset 46, 4.11 to 10.91, 26 done, 20 in reset
Request up           12, 11.10 to 13.85, all in reset        11, 11.11 to 12.11, all in reset
Acknowledge rising   7, 12.10 to 12.85, 2 done, 5 in reset   13, 12.11 to 13.91, 3 done, 10 in reset
Acknowledge up       17, 13.10 to 16.35, all done            20, 13.11 to 15.91, all done
Answer under way     29, 15.35 to 26.10, all done            35, 15.31 to 26.11, all done
After the answer     7, 26.10 to 32.10, all done             7, 26.11 to 32.11, all done
==================== ======================================= =======================================

Before the request, an access is served while the reset falls at most 5.85 ring clocks (12.5 ns) or 6.51 ring clocks (10 ns) after
the frame, and answered 0x01 at once from 6.10 or 6.71 on, because the ring side still sees the reset or its stretch at edge 11.
The monitor build splits the trials that the bench calls "acknowledge rising" into 3 with the request up and 4 with the
acknowledge up at 12.5 ns, and 3 and 10 at 10 ns. ``reset_both`` hits every phase with the same trials, and every access whose
response has not left by then is lost with the ring reset.
``reset_ring`` resets at ring resolution and hits every phase at both periods too, with two trials in "request up".

Sign-off at 12.5 ns
-------------------

Both releases were run at commit 0cef613, release 1.1 after ``make eco-source``::

    signoff run signoff/pca.toml --only lock,design,bench,coverage,mutants --out build/bench-periods/so-10 -j 4
    signoff run signoff/pca_eco.toml --only lock,design,bench,coverage,mutants --out build/bench-periods/so-11 -j 4

Both end in SIGNOFF PARTIAL, as ``--only`` gives, with every check that ran passed::

    signoff 1.6d: pca (block, sky130hd); logs in /var/cache/pca-build/bench-periods/so-10
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 585 s
    SIGNOFF PARTIAL pca (not signed off): 5 passed; not run: gatesim, size, ...

    signoff 1.6d: pca_eco (block, sky130hd); logs in /var/cache/pca-build/bench-periods/so-11
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  mutants      2 of 2 items passed, 581 s
    SIGNOFF PARTIAL pca_eco (not signed off): 5 passed; not run: gatesim, size, ...

============================== ================ ================ ============================
Figure                         Release 1.0      Release 1.1      Before (Mutant draws)
============================== ================ ================ ============================
Mutants, all                   29 of 30         29 of 30         29 of 30 in both
Mutants, control               18 of 20         18 of 20         18 of 20 in both
Survivors                      17, 106, 107     17, 106, 107     17, 106, 107 in both
Set aside by rule              98, 109          98, 109
Lines, branches covered        99.1%, 98.6%     99.1%, 98.6%     99.1%, 98.6% (1.1)
Bench cycles, throughput       35,783, 100%     35,783, 100%     35,783, 100%
Longest ring access            124 clocks       124 clocks       124 clocks
============================== ================ ================ ============================

The survivors are those that the proofs of the mutant draws record show equal to the design.

Trial at 10 ns
--------------

The grade's configuration takes release 1.1's RTL with ``clk`` at 10 ns from ``make source-100``::

    signoff run signoff/pca_100.toml --only design,bench --out build/bench-periods/so-100 -j 4

Every run passes at 10 ns, so no run fails there, neither for the bench nor for the RTL::

    signoff 1.6d: pca_100 (block, sky130hd); logs in /var/cache/pca-build/bench-periods/so-100
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 29 s
    figures: bench_throughput_pct=100 bench_cycles=40119 bench_longest_ring_access_clk=150
    SIGNOFF PARTIAL pca_100 (not signed off): 2 passed; not run: lock, coverage, mutants, ...

The bench check also finds that the runs applied 10.0 ns to ``clk`` and 50.0 ns to ``ring_clk``. The longest ring access takes 150
sample clocks at 10 ns against 124 at 12.5 ns, 1.50 us against 1.55 us. The short-reset writes of ``reset_clk`` pass at 10 ns as
the plan expects (case 3 of the fifth design review): loads at edges -1 to 4 are answered 0x01 and not executed, edge 5 either way, and from edge 6 every
write lands. That case shows only where a synchronizer takes a change one clock late, which the unit bench of the crossing does
(``runs/ring_sync_unit.rst``), so the bench of the block does not show it.

The RTL of release 1.0 was also run at 10 ns, outside the sign-off, with the bench built as the sign-off builds it
(``bench +verilator+seed+1 +test=NAME +period_ns=10`` for each run of ``design.json``), and all twelve runs passed, with the
same collision steps as release 1.1.

Run time
--------

The sign-off's figure ``rtl_simulation_s`` adds up the twelve runs. It varies by a third from one run to the next with the
machine's load, so each was measured more than once with ``--only design,bench`` (and ``-j 4``):

================================= ================================== ==================================
Configuration                     This bench                         Bench before the change
================================= ================================== ==================================
Release 1.0, 12.5 ns              23.4, 27.4 s                       22.8 s
Release 1.1, 12.5 ns              23.6, 25.9 s                       28.0 s, 30.7 s
Release 1.1, 10 ns                26.3, 27.9, 32.8, 36.7 s           collision fails
================================= ================================== ==================================

The figures before the change are those of the records of the mutant draws and of the ring write at the end of a short sample
reset. Inside the runs ``so-10`` and ``so-11``, where the coverage runs beside the bench, the figure was 35.6 s and 38.5 s. At 10 ns the
runs simulate 1.73 million sample clocks against 1.45 million at 12.5 ns, because ring-timed work takes 25% more sample clocks.
With the trials first planned, every sample clock of ring clocks 4 to 17 and a wait of 120 ring clocks for a lost answer, the
figure at 10 ns was 37.7 s and 40.8 s, so ring clocks 7 to 9 now take one trial each and the wait is 60 ring clocks.

What failed or was not checked
------------------------------

- The twelve runs at 10 ns took up to 36.7 s, close to the 40 s that the sign-off allows, on a machine whose load moved the figure
  by a third. A slower grade RTL or more runs would need room made elsewhere first, the ``collision`` run's reload of 2,048 words
  being the largest part (about 3 ms of ring accesses).
- The phase of a trial comes from the ports: the bench cannot tell whether the acknowledge has risen within its ring period, and
  the request edge (11) and the answer's lead (3 edges) are constants of the ring node. A changed node or crossing in the grade's
  RTL moves them, and the monitor check must then be made again. The monitor build was made by hand and is not kept.
- At 12.5 ns the old trials already stopped 16.60 ring clocks after the frame, short of the response's end, and began at 6.85,
  after the last reset at which a request is still served (5.85 ring clocks). Fed the old trial points, the new bench fails ``reset_clk``
  at 12.5 ns (no trial after the answer) and at 10 ns (no trial while the answer is under way or after it), which is how its
  phase check was seen to fail.
- The gate-level runs and the mutants were not run at 10 ns. Only ``design`` and ``bench`` of ``signoff/pca_100.toml`` ran, on
  release 1.1's RTL, since the grade has no RTL of its own yet.
- Each reset trial now starts with one undisturbed access of its kind the first time that kind comes up, four per run, which
  writes a word's own value back.
