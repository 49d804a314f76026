Mutant draws
============

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, and the benches must
catch 26 and 14 of them. CI runs the default draw. The draws of seeds 2 and 3 were run once each outside CI, for review,
each into a folder of its own::

    signoff run signoff/pca.toml --only mutants -j 4 --out build/mutants/final/default
    signoff run signoff/pca.toml --only mutants -j 4 --seed 2 --out build/mutants/final/2
    signoff run signoff/pca.toml --only mutants -j 4 --seed 3 --out build/mutants/final/3

A first pass ran on the RTL before the third design review's changes, and its survivors got the tests and proofs below. The
three draws then ran again on the frozen RTL, at commit e5dccc6, whose last RTL change is def5e52. Each of these runs
was made in an export of that commit, since the work tree held other uncommitted changes. A draw takes 7 to 9 minutes.

Draws
-----

A mutant that makes a run hang counts as caught. Mutants that a proof of the command shows equal, or that it sets aside by
its rule, are redrawn and do not count.

========= ================================ =========== ============ ============
Draw      RTL                              All         Control      Survivors
========= ================================ =========== ============ ============
Default   73d57e2, before                  29 of 30    18 of 20     17, 107, 108
Seed 2    work tree near f6a9945, before   28 of 30    20 of 20     24, 27
Seed 3    work tree near f6a9945, before   29 of 30    20 of 20     6
Default   e5dccc6, final                   29 of 30    18 of 20     17, 106, 107
Seed 2    e5dccc6, final                   28 of 30    20 of 20     24, 28
Seed 3    e5dccc6, final                   30 of 30    19 of 20     102
========= ================================ =========== ============ ============

The first pass of seeds 2 and 3 ran on the work tree while the register removals of commit f6a9945 were being made, with the
new collision run already in place. The draw takes each mutant from the text of its own expression, so the numbers of a
mutant can move between RTL versions: the default draw's 107 and 108 are 106 and 107 on the frozen RTL.

Survivors
---------

Every survivor of both passes is below, with its number in the first pass and on the frozen RTL. The default draw's three
survivors, and the two of seed 2, are the same mutants in both passes.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Draw
     - Number
     - Place
     - Change
     - Outcome
   * - Default
     - 17, 17
     - ``pca_stats_lane``, phase lane, clock gate ``u_data_gate``
     - Test enable stuck at 1, so the read-data register loads in every clock
     - Equal to the design, proof ``data_gate_test_enable``
   * - Default
     - 107, 106
     - ``pca_stats``, ``job_read`` under ``clk_rst``
     - Reset value 1, so each reset starts a read-modify-write of the last position
     - Open, proof ``job_read_reset`` undecided
   * - Default
     - 108, 107
     - ``pca_stats``, ``p0_select_phase``
     - The job steps' term stuck at 1, so the phase bank's port 0 reads in every clock
     - Equal to the design, proof ``phase_select``
   * - Seed 2
     - 6, none
     - ``pca_ref_bank``, bank 3, ``same_word``
     - Bit 5 of the read address inverted in the comparison with the waiting write
     - Caught by the ``collision`` run's sweep of all banks (e2e49bf)
   * - Seed 2
     - 24, 24
     - ``pca_window_bank``, ``active_next``
     - ``sample_next`` stuck at 1, so an accumulator stays active across a pulse start
     - Open, proof ``accumulator_active`` undecided
   * - Seed 2
     - 27, 28
     - ``pca_freq_fit``, ``held_position``
     - Bit 6 inverted in every clock, so it toggles between window results
     - Open, proof ``held_position_bit6`` undecided
   * - Seed 3
     - 6, none
     - ``pca_stats``, ``run_limit``
     - Bit 3 of ``stats_pulses`` stuck at 0 in the test for lengths over 256
     - Caught by the ``stats`` run's length of 264 (e89f299)
   * - Seed 3
     - none, 102
     - ``pca_ring_fifo``, gate of entry 31
     - ``write_enable`` stuck at 1, so entry 31 loads whenever the write pointer stands on it
     - Open, proof ``fifo_last_entry`` undecided

Seed 2's mutant 6 was caught in the first pass already, because the new collision run was in place. The earlier run of seed 2
that caught 24 of 30, with only banks 0, 1 and 7 swept, had left the same mutant alive. Seed 3's mutant 102 is new on the
frozen RTL.

None of the open four was caught by a change to the bench: by reading, none of them shows at a port. Mutant 106 writes only
words of positions that the reset has marked, and a marked position reads 0 until an update writes both its words again.
Mutant 24 keeps an accumulator running that is reloaded before any window it serves ends. Mutant 28 inverts bit 6 of the held
position in every clock, and the fit puts the position out 15 clocks after it is loaded, when the bit is right again. Mutant 102
loads entry 31 only while it is free, since the FIFO never holds more than 10 bytes. Reading is not a proof, so they stay
open.

Tests that were added
---------------------

- The collision run swept the reference read and write collision only in banks 0, 1 and 7. It now writes word k on the clock
  of its read in every bank (words 0, 255, 256, 514, 771, 1028, 1285, 1542 and 2047, 20 clocks each), with windows of 32 at a
  stride of 256 for banks 1 to 6, so that the pulses stay short (commit e2e49bf). It catches mutant 6 of seed 2's first
  pass, an inverted address bit in bank 3's comparison of the write with the read.
- The stats run arms a run of length 264, which counts as 256, sends 260 short pulses and expects done with a count of 256
  (commit e89f299). It catches mutant 6 of seed 3's first pass, which held bit 3 of STATS_PULSES at 0 in the test for lengths
  over 256, so that the run went on to 264.

The bench's twelve runs pass on the frozen RTL and take 22.8 s together in the simulator, the collision run 7.1 s of it.

Proofs
------

The survivors that no test catches are checked against the design by ``tests/mutant_proofs/run.sh``, with Yosys and ABC:

- Both copies start from zero and run on the same free inputs, with the scan enable low. The SRAMs give free read words, and
  the mutant's SRAM gives the original's word where both read the same address and their contents are equal. Where both
  copies must write the same words, the proof shows that too. For mutant 106, which writes other words after a reset, the
  harness marks each position that the two copies wrote differently until both write its four words alike.
- Flops behind the kit's clock gates become flops on the gate's clock with the gate's enable, and the ring clock's edges are
  any subset of the sample clock's edges.
- The statistics proofs compare the statistics unit and the register file, the unit's only neighbour, at every port in every
  clock. The window bank and ring node proofs compare the one unit in the same way, and the proof of mutant 28 the whole
  block. They assume that window results come at least 16 clocks apart and never in the 16 clocks after a reset. The window
  rate proof shows this on the whole block with the register file's outputs free, and also that a pulse's shape reaches the
  window bank with its first sample, which the window bank proof assumes.
- ABC merges the equal signals of the two copies (``scorr``) and proves the rest (``dprove``, or ``int`` for the window
  rate). An undecided proof counts as a failure. A mutant that the bench catches, a statistics read answered one clock early,
  is checked the same way and gives a counterexample at clock 8.

The runs on the frozen RTL (scripts of commits 0521440 and 273d53c, whose RTL is that of e5dccc6) gave::

    proof window_rate: PASS, proved in 197 s (Property proved.  Time =   193.64 sec)
    proof data_gate_test_enable: PASS, proved in 72 s (Networks are equivalent.  Time =    56.06 sec)
    proof phase_select: PASS, proved in 115 s (Networks are equivalent.  Time =    91.14 sec)
    proof observable: PASS, counterexample in 28 s (Output 14 of miter ... was asserted in frame 8. ...)
    proof job_read_reset: FAIL, undecided in 1324 s where proved was expected (Networks are UNDECIDED. ...)
    proof accumulator_active: FAIL, undecided in 1262 s where proved was expected (Networks are UNDECIDED. ...)
    proof held_position_bit6: FAIL, undecided in 1914 s where proved was expected (), see ...
    proof fifo_last_entry: FAIL, undecided in 922 s where proved was expected (Networks are UNDECIDED. ...)

=========================== ======================= ================= ===================
Proof                       Survivor                Before            After
=========================== ======================= ================= ===================
``data_gate_test_enable``   Default 17              Traced only       Equal
``phase_select``            Default 107 (108)       Traced only       Equal
``job_read_reset``          Default 106 (107)       Traced only       Undecided
``accumulator_active``      Seed 2, 24              Not checked       Undecided
``held_position_bit6``      Seed 2, 28 (27)         Not checked       Undecided
``fifo_last_entry``         Seed 3, 102             Not checked       Undecided
``observable``              None, the bench's       Not checked       Counterexample
``window_rate``             Rules of the others     Not checked       Proved
=========================== ======================= ================= ===================

What failed or was not checked
------------------------------

- Four survivors stay open: default 106, seed 2's 24 and 28 and seed 3's 102. No proof decided them, and by reading none of
  them shows at a port, so no test was added for them. Mutant 106 was also tried as a 20-clock induction with invariants in
  the harness, which was undecided too.
- Without the rule that a pulse's shape comes with its first sample, the window bank proof found a difference at clock 9, for a
  shape event in the middle of a pulse, which changes the stride there. The block never gives such an event, as the window
  rate proof shows, so this is not a difference of the block.
- The proof of mutant 28 pairs two whole blocks (22,745 flops in the model). ABC's merging of their equal signals did not end
  within 27 minutes on the RTL of the first pass, nor within 30 minutes on the frozen RTL. A proof of the fit alone would need the fit's own window rate and a proof that the
  statistics and output units read the window position only with a window result, and was not written.
- The proofs start both copies from zero, as the sign-off command's own proofs do, and cover no other start state. They hold
  the scan enable low, free the SRAM read data, put the ring clock's edges on the sample clock's grid, and treat a clock gate
  as an enable, which holds while the gate's enable is stable at the rising edge. The output unit's own assertion is left to
  the bench.
- The first pass of seeds 2 and 3 ran on a work tree that was being changed, not on a commit.
- The bench time was measured with the machine lightly loaded. With other runs on it (load 18 on 15 cores) the twelve runs took
  41.7 s.

Draws on release 1.1
--------------------

The ECO configuration (``signoff/pca_eco.toml``) draws from the patched RTL and bench. Its default draw ran in signoff-7 and
signoff-8, and seeds 2 and 3 ran once each on the final patch, outside CI::

    signoff run signoff/pca_eco.toml --only mutants -j 3 --seed 2 --out build/eco-lead/mut-seed2
    signoff run signoff/pca_eco.toml --only mutants -j 3 --seed 3 --out build/eco-lead/mut-seed3

The three draws also ran once each on the patch that held only the RTL fix, before the short-reset writes of ``reset_clk``
were added, and seed 3 once more on the final patch. These runs used a copy of ``signoff/pca.toml`` that named the patched
copy's ``design.json``, with the same bench and mutant settings, and 4 threads, which take 5 to 8 minutes a draw.

========= ============================== =========== ============ ============
Draw      Patch                          All         Control      Survivors
========= ============================== =========== ============ ============
Default   RTL fix only                   29 of 30    18 of 20     17, 106, 107
Seed 2    RTL fix only                   28 of 30    20 of 20     24, 28
Seed 3    RTL fix only                   30 of 30    18 of 20     102, 104
Default   Final, signoff-8               29 of 30    18 of 20     17, 106, 107
Seed 2    Final                          28 of 30    20 of 20     24, 28
Seed 3    Final, two runs                30 of 30    19 of 20     102
========= ============================== =========== ============ ============

The survivors of release 1.0 survive again with the same numbers. The patch adds one control mutant that survives without the
new bench run, mutant 104 of seed 3.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Draw
     - Number
     - Place
     - Change
     - Outcome on release 1.1
   * - Default
     - 17
     - ``pca_stats_lane``, phase lane, clock gate ``u_data_gate``
     - Test enable stuck at 1
     - Equal to the design, proof ``data_gate_test_enable``
   * - Default
     - 106
     - ``pca_stats``, ``job_read`` under ``clk_rst``
     - Reset value 1
     - Equal to the design, proof ``job_read_reset``, now decided
   * - Default
     - 107
     - ``pca_stats``, ``p0_select_phase``
     - The job steps' term stuck at 1
     - Equal to the design, proof ``phase_select``
   * - Seed 2
     - 24
     - ``pca_window_bank``, ``active_next``
     - ``sample_next`` stuck at 1
     - Equal to the design, proof ``accumulator_active``, now decided
   * - Seed 2
     - 28
     - ``pca_freq_fit``, ``held_position``
     - Bit 6 inverted in every clock
     - Equal to the design, proofs ``held_position_fit``, ``held_position_stats`` and ``held_position_output``
   * - Seed 3
     - 102
     - ``pca_ring_fifo``, gate of entry 31
     - ``write_enable`` stuck at 1
     - Equal to the design, proofs ``ring_bound``, ``fifo_last_entry`` and ``fifo_head_use``
   * - Seed 3
     - 104
     - ``pca_ring_cdc``, ``access_state`` in ACCESS_DISARMED
     - ``request_seen`` stuck at 0 in the new condition, so the sample side leaves the disarmed state when the stretch ends
     - Caught by ``reset_clk``, whose short-reset writes find writes answered 0x01 that were executed (3 of its 120 trials)

No bench change was needed for release 1.1, so the bench is the patch's own. Every survivor that the bench does not catch is
equal to the design by a proof that decides. On the final patch the bench check passes, its twelve runs taking 30.7 s together
in the simulator (with three proofs running beside them), the short-reset run 2.8 s of it, and the coverage check passes its
3 items.

Proofs on release 1.1
---------------------

The four proofs that stayed undecided in release 1.0 were formulated again so that they decide. Each proof that a harness
carries by induction states the invariants that close it, and runs a bounded check of its first frames as the base.

- ``job_read_reset`` keeps its harness. ABC merges the equal signals by a four-clock induction and then proves all outputs
  together by a 32-frame induction, after a 32-frame bounded check. The extra steps of the mutant last four clocks after a
  reset, and the induction spans them.
- ``accumulator_active`` pairs the window bank alone, with invariants in the harness: the pair's controls agree, the mutant's
  extra active accumulators are ones that the pulse has not loaded yet, sums differ only in an accumulator that is followed
  from its differing enable until a load starts it again, and a window finishes only on an accumulator that the pulse has
  loaded. The last rests on the distance between the next start and the next finish, which stays fixed through a pulse. An
  8-frame induction closes in four frames. The merging of equal signals leaves it open, so this proof runs without it.
- ``held_position_fit``, ``held_position_stats`` and ``held_position_output`` replace the whole-block proof of mutant 28, which
  did not end. The fit alone gives every output alike, and the window position alike in every clock with a window result,
  when window results reach the fit at least 16 clocks apart or with a reset between them. The statistics unit with the
  register file, and the output unit, give every output alike when the window position is free in every clock without a
  result. The window rate proof now shows the rule at the fit's input as well.
- ``ring_bound``, ``fifo_last_entry`` and ``fifo_head_use`` replace the ring node proof of mutant 102, whose free answers could
  fill the FIFO. The first shows on the node with the ring side of its crossing, the crossing's sample-side signals free, that
  the output clocks that the node owes stay at 13 or less, so that the FIFO never holds 32 bytes. The second shows that the
  mutant's FIFO, below full, gives the same head whenever it holds a byte. The third shows that the node reads the head only
  then, with a free head while the FIFO is empty.

``tests/mutant_proofs/run.sh`` takes the RTL of the ECO's patched copy when ``PROOF_SOURCE`` names it. The runs on the final
patch (scripts of commit 35eb81c, each proof in its own process, four at a time) gave::

    proof window_rate: PASS, proved in 179 s (Property proved.  Time =   177.11 sec)
    proof ring_bound: PASS, proved in 62 s (Networks are equivalent.  Time =    18.06 sec)
    proof data_gate_test_enable: PASS, proved in 63 s (Networks are equivalent.  Time =    47.59 sec)
    proof phase_select: PASS, proved in 78 s (Networks are equivalent.  Time =    60.58 sec)
    proof job_read_reset: PASS, proved in 580 s (Networks are equivalent.  Time =   230.03 sec)
    proof accumulator_active: PASS, proved in 1135 s (Networks are equivalent.  Time =  1084.70 sec)
    proof held_position_fit: PASS, proved in 38 s (Networks are equivalent.  Time =     0.22 sec)
    proof held_position_stats: PASS, proved in 16 s (UNSATISFIABLE  Time =     0.01 sec)
    proof held_position_output: PASS, proved in 22 s (UNSATISFIABLE  Time =     0.01 sec)
    proof fifo_last_entry: PASS, proved in 3 s (UNSATISFIABLE  Time =     0.01 sec)
    proof fifo_head_use: PASS, proved in 3 s (UNSATISFIABLE  Time =     0.01 sec)
    proof observable: PASS, counterexample in 25 s (Output 14 of miter ... was asserted in frame 8. ...)

UNSATISFIABLE means that the merging of equal signals left no flop and that no output can rise, so the property holds in every
state that the design reaches. Each new harness was seen to fail once on a bad input: with the window position free in every
clock the statistics and output harnesses give counterexamples (frames 36 and 3), the node with its FIFO's head free in every
clock gives one, and the FIFO pair without the bound stays undecided. A helper invariant that was wrong, the last entry alike
except where the write pointer stands, was refuted at frame 33 by a ring reset.

What stays open on release 1.1
------------------------------

- The proofs keep release 1.0's limits: a start from zero, the scan enable low, free SRAM read data, the ring clock's edges on
  the sample clock's grid, clock gates as enables. ``ring_bound`` runs the ring side alone with the sample clock still and
  the crossing's sample-side signals free at every ring clock, which allows more than the block does.
- The compositions are argued in the harnesses' comments: a pair proof that assumes a rule rests on the proof that shows it,
  ``window_rate`` for the window rate and the shape with the first sample, ``ring_bound`` for the FIFO's fill.
- ``make mutant-proofs`` runs the proofs on the project's own RTL, that of release 1.0. The same twelve proofs, run there by
  the script of commit 35eb81c (each in its own process, three at a time), all pass: ``accumulator_active`` in 1485 s,
  ``job_read_reset`` in 585 s, the others within 211 s. The make target itself was not run. It has no variable for the ECO's
  copy, so the runs on the final patch were started with ``PROOF_SOURCE``.

Draws on release 2.0
--------------------

The 100 MHz configuration (``signoff/pca_100.toml``) draws from 2.0's RTL in ``v2/rtl`` with the same bench. Its default draw
ran in CI at commit c4642e5, whose 2.0 RTL and bench are those of the work below, as part of::

    signoff run signoff/pca_100.toml --only lock,design,bench,coverage,mutants --out build/pca-2.0/signoff/function

========= ============================== =========== ============ ======================
Draw      RTL                            All         Control      Survivors
========= ============================== =========== ============ ======================
Default   c4642e5                        27 of 30    18 of 20     17, 27, 28, 106, 107
========= ============================== =========== ============ ======================

One mutant of each draw was proved equal by the command, and two control mutants were set aside by its rule and redrawn. Mutants
17, 106 and 107 are release 1.x's survivors of the same numbers, in the statistics unit, which 2.0 did not change. Mutants 27 and
28 are new. They sit in the fit's two-clock normalizer, on the bit length of the word being normalized (the determinant at clocks
7 and 8, the second moment at 12 and 13), where it is compared with 16 to pick the mantissa's shift. The draw mutates only the copy
of the length that feeds this compare, past the test of bit 65, so the length stays right in ``normalize_length`` and in the shift
itself.

- Mutant 27 inverts bit 1 of the length. The compare then differs for lengths 16 and 18, and only 18 changes the shift, to 0 from 2,
  so that the mantissa takes the word's low 16 bits.
- Mutant 28 holds bit 5 of the length at 1. Every length then passes the compare, and a word shorter than 16 bits gets a shift of
  its length plus 48 and a mantissa of 0. A second moment still at 1, after windows of amplitude 0 at the start of a pulse, then
  gives the next window a gain of 0.

Both change the fit's estimates, so each got a test. The fit unit bench's ``normalizer`` case starts each pulse with an amplitude
swept over 0 and the powers of two and their neighbours below, at strides of 16 and 256, then its double or itself, then 1, 4095 and
7, with phases that miss the prediction. The determinant takes every length from 0 to 12 and from 17 to 52, and the second moment 1
and 17 to 42; the generator stops if the case no longer reaches them. Lengths 13 to 16 of the determinant and 2 to 16 of the second
moment cannot occur. The case passes on the RTL of 1.x and 2.0, and was run on copies of ``v2/rtl`` under ``build/mutants-2.0``
whose line ``if (bit_length(normalize_value) > 7'd16)`` took the draw's change (the length of bits 64 to 0 with bit 1 inverted, or
bit 5 set, where bit 65 is 0). The case alone failed on both::

    RTL_DIR=$PWD/build/mutants-2.0/m27/rtl WORK=$PWD/build/unit-fit-2.0/directed-m27 sh tests/unit/freq_fit/run.sh "" 30 normalizer
    freq_fit_tb: cycle 265 fit_phase is ddb866a4, expected 445d0000
    freq_fit_tb: FAIL, 59 errors

    RTL_DIR=$PWD/build/mutants-2.0/m28/rtl WORK=$PWD/build/unit-fit-2.0/directed-m28 sh tests/unit/freq_fit/run.sh "" 30 normalizer
    freq_fit_tb: cycle 83 fit_phase is 00000000, expected 78320000
    freq_fit_tb: FAIL, 16 errors

Mutant 28's first miss is the third window of the first pulse, the first with a nonzero amplitude after two of 0. The four random
seeds of the same bench caught mutant 27 in two seeds and mutant 28 in three, which is why the case was made directed.

=================================== ================================== ==================================
Survivor                            Before                             After
=================================== ================================== ==================================
17, 106, 107                        1.x's proofs, not run on 2.0       Proved equal on 2.0's RTL
27                                  2 of 4 fit unit seeds fail         The ``normalizer`` case fails too
28                                  3 of 4 fit unit seeds fail         The ``normalizer`` case fails too
=================================== ================================== ==================================

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Number
     - Place
     - Change
     - Answer on release 2.0
   * - 17
     - ``pca_stats_lane``, phase lane, clock gate ``u_data_gate``
     - Test enable stuck at 1 at the gate's SCE pin (the draw names the shared ``scan_en`` net by another of its gates)
     - Equal to the design, proof ``data_gate_test_enable``
   * - 27
     - ``pca_freq_fit``, normalizer's length compare
     - Bit 1 of the length inverted
     - Caught by the fit unit bench's ``normalizer`` case
   * - 28
     - ``pca_freq_fit``, normalizer's length compare
     - Bit 5 of the length stuck at 1
     - Caught by the fit unit bench's ``normalizer`` case
   * - 106
     - ``pca_stats``, ``job_read`` under ``clk_rst``
     - Reset value 1
     - Equal to the design, proof ``job_read_reset``
   * - 107
     - ``pca_stats``, ``p0_select_phase``
     - The job steps' term stuck at 1
     - Equal to the design, proof ``phase_select``

The statistics proofs run on 2.0's RTL unchanged, since the statistics unit and its lanes are 1.x's and the register file differs
only by the stride's copy for its square. ``make mutant-proofs-2.0`` runs the three proofs and the observable change with
``PROOF_SOURCE=v2``, then the ``normalizer`` case on ``v2/rtl``, and fails if a proof is undecided or the case fails. Its run at
commit 6195806 took about six minutes and gave::

    proof data_gate_test_enable: PASS, proved in 48 s (Networks are equivalent.  Time =    38.85 sec)
    proof phase_select: PASS, proved in 31 s (Networks are equivalent.  Time =    23.94 sec)
    proof job_read_reset: PASS, proved in 276 s (Networks are equivalent.  Time =   124.88 sec)
    proof observable: PASS, counterexample in 12 s (Output 14 of miter ... was asserted in frame 8. ...)
    MUTANT PROOFS PASS
    freq_fit_tb: 64982 clocks, 470 windows, 94 starts, 94 ends, 198609 field checks
    freq_fit_tb: PASS

With ``PROOF_SECONDS=2`` every proof ended undecided and the target failed. The same three proofs on release 1.0's RTL, run
beside the first runs on 2.0's, passed in 31 s, 38 s and 253 s, so ``make mutant-proofs`` keeps its harness.

Seeds 2 and 3 on release 2.0
----------------------------

The draws of seeds 2 and 3 ran once each on 2.0's RTL, outside CI, one after the other from the work tree at commit 1dddd16,
whose ``v2/rtl`` is that of 73e9c5d and held no uncommitted change::

    signoff run signoff/pca_100.toml --only mutants -j 4 --seed 2 --out build/mutants-2.0/seed2
    signoff run signoff/pca_100.toml --only mutants -j 4 --seed 3 --out build/mutants-2.0/seed3

========= ============================== =========== ============ ======================
Draw      RTL                            All         Control      Survivors
========= ============================== =========== ============ ======================
Seed 2    1dddd16                        27 of 30    19 of 20     4, 24, 30, 96
Seed 3    1dddd16                        30 of 30    19 of 20     103
========= ============================== =========== ============ ======================

Both draws pass the command's limits (85% and 70%), in 373 s and 347 s. In seed 2 one mutant was set aside by the command's rule
and two control mutants (98 and 100) were proved equal by it. In seed 3 two mutants (23 and 24) and one control mutant (106) were
proved equal by it, and one was set aside. Mutant 24 of seed 2 and mutant 103 of seed 3 are release 1.x's survivors 24 and 102 of
the same seeds, in units that 2.0 did not change or changed only in the accumulators' sums. Mutants 4, 30 and 96 are new.

.. list-table::
   :header-rows: 1
   :widths: 10 8 26 28 28

   * - Draw
     - Number
     - Place
     - Change
     - Answer on release 2.0
   * - Seed 2
     - 4
     - ``pca_result_out``, ``output_last`` under ``clk_rst``
     - Reset value 1, so that ``m_axis_tlast`` is high without a beat in the first clock after each reset
     - Caught by the back unit bench, every output unit run
   * - Seed 2
     - 24
     - ``pca_window_bank``, ``active_next``
     - ``sample_next`` stuck at 1, so that an accumulator stays active across a pulse start
     - Equal to the design, proof ``accumulator_active_split``
   * - Seed 2
     - 30
     - ``pca_result_out``, ``room``
     - ``moved`` stuck at 1 in the bound, so that a record is admitted with one beat more than the FIFO holds
     - Caught by the back unit bench, every output unit run
   * - Seed 2
     - 96, control
     - ``pca_freq_fit``, ``line_load`` under ``clk_rst``
     - Reset condition stuck at 0, so that the first clock of a reset in the middle of a window's fit can update the line
     - Equal to the design, proofs ``window_start`` and ``fit_line_clear``
   * - Seed 3
     - 103, control
     - ``pca_ring_fifo``, gate of entry 31
     - ``write_enable`` stuck at 1, so that entry 31 loads whenever the write pointer stands on it
     - Equal to the design, proofs ``ring_bound``, ``fifo_last_entry`` and ``fifo_head_use``

Mutants 4 and 30 show at the output port, so both are observable. The top-level bench does not see them because it never reads
``m_axis_tlast`` without a beat and never fills the output FIFO to exactly 30 or 31 beats while no beat moves. The back unit
bench, which ``make unit-2.0`` runs on ``v2/rtl``, already catches both, so no test was added. It was run on copies of ``v2/rtl``
under ``build/mutants-2.0`` with the draw's change, ``output_last <= 1'b1`` in the reset branch, or ``{5'd0, 1'b1}`` in place of
``{5'd0, moved}`` in ``room``. All six output unit runs failed on each copy, and the unchanged ``v2/rtl`` passes all ten runs::

    RTL_DIR=$PWD/build/mutants-2.0/s2m4/rtl WORK=$PWD/build/mutants-2.0/s2m4/back sh tests/unit/back/run.sh
    %Error: result_out_tb.sv:175: Assertion failed in result_out_tb: result_out_tb: last flag without a beat at clock 4

    RTL_DIR=$PWD/build/mutants-2.0/s2m30/rtl WORK=$PWD/build/mutants-2.0/s2m30/back sh tests/unit/back/run.sh
    result_out_check: clock 1632: drop False expected True
    result_out_check: FAIL (2367 errors)

The proofs of mutants 24 and 103 follow release 1.1's. ``fifo_last_entry``, ``fifo_head_use`` and ``ring_bound`` run on 2.0's RTL
unchanged, since the ring node and its FIFO are 1.x's and the crossing's changes lie on its sample side, which ``ring_bound``
frees. ``accumulator_active`` needed new helpers, ``window_split_helpers.svh``. They keep 1.x's invariants and name 2.0's
accumulator. The registered load is each accumulator's own copy (eight per accumulator, all shown equal to one another and across
the pair), the finished window has a select for each sum, and the pending carries must agree wherever the sums do.
``observable_window``, an accumulator that adds its held sample again in a clock without one, runs in the same harness and must
give a counterexample.

Mutant 96 differs from the design only in the clock after a reset clock, when ``line_load`` holds ``stage[11]`` of the reset
clock instead of 0. A window in its eleventh clock at the reset then updates the line, so that the mutant's phase and frequency
differ from the design's, which are stale too, until the next pulse start clears both at clock 16 of the start. The line update
writes nothing else. A window that reaches the fit 4 clocks or more after its start updates the line at clock 12, together with
the start's clear (which wins) or after it, and loads the stride product at clock 13 from the cleared frequency, so no stale value
is read. The proof has two parts, and the mutant follows from them:

- ``window_start`` shows on the block, with the register file's outputs free, that every window result outside a reset clock
  comes after a pulse start since the last reset, and 4 clocks or more after the last start.
- ``fit_line_clear`` shows on one copy of the fit, with free inputs under that rule, that the phase and frequency are never read
  (by the line update, the stride load, the prediction or the output load) from a reset clock until a start clears them, except
  in the start's own clock, where the clear wins, and that the stride product is not read until a stride load has taken it from
  the cleared frequency.

A first form of the rule, with no window result in a reset clock either, was refuted at frame 61, since a result can still come in
the first clock of a reset, which the fit drops. With windows allowed 3 clocks after their start, each of the three read checks of
``fit_line_clear`` alone fails, at frames 17 to 19. Bounded checks of the block over 100 frames found no window result 4 clocks or
less after its start, so the rule holds with room. A pair of the fit with its mutant, with the same invariants and the equality of
every other register, stayed undecided by induction (the two copies' multipliers take the SAT solver no further), so the proof was
made on one copy.

The first runs of the new and reused proofs, one at a time beside other work, gave on 2.0's RTL::

    proof window_rate: PASS, proved in 103 s (Property proved.  Time =   101.35 sec)
    proof window_start: PASS, proved in 2 s (Property proved.  Time =     0.62 sec)
    proof fit_line_clear: PASS, proved in 1 s (UNSATISFIABLE  Time =     0.01 sec)
    proof ring_bound: PASS, proved in 23 s (Networks are equivalent.  Time =     7.56 sec)
    proof fifo_last_entry: PASS, proved in 1 s (UNSATISFIABLE  Time =     0.01 sec)
    proof fifo_head_use: PASS, proved in 2 s (UNSATISFIABLE  Time =     0.01 sec)
    proof accumulator_active_split: PASS, proved in 629 s (Networks are equivalent.  Time =   588.23 sec)
    proof observable_window: PASS, counterexample in 92 s (Output 73 of miter ... was asserted in frame 4. ...)

``make mutant-proofs-2.0`` now also runs ``window_rate``, ``window_start``, ``ring_bound``, ``accumulator_active_split``,
``fit_line_clear``, ``fifo_last_entry``, ``fifo_head_use`` and ``observable_window``, then the back unit bench on ``v2/rtl``
after the fit unit bench's ``normalizer`` case. Its run, with the scripts of commit f285a38 and the target as committed in
7c380f9, took about 27 minutes and gave::

    proof window_rate: PASS, proved in 111 s (Property proved.  Time =   109.34 sec)
    proof window_start: PASS, proved in 2 s (Property proved.  Time =     0.88 sec)
    proof ring_bound: PASS, proved in 30 s (Networks are equivalent.  Time =     9.07 sec)
    proof data_gate_test_enable: PASS, proved in 41 s (Networks are equivalent.  Time =    31.53 sec)
    proof phase_select: PASS, proved in 31 s (Networks are equivalent.  Time =    23.95 sec)
    proof job_read_reset: PASS, proved in 290 s (Networks are equivalent.  Time =   139.38 sec)
    proof accumulator_active_split: PASS, proved in 651 s (Networks are equivalent.  Time =   620.95 sec)
    proof fit_line_clear: PASS, proved in 0 s (UNSATISFIABLE  Time =     0.01 sec)
    proof fifo_last_entry: PASS, proved in 1 s (UNSATISFIABLE  Time =     0.01 sec)
    proof fifo_head_use: PASS, proved in 2 s (UNSATISFIABLE  Time =     0.01 sec)
    proof observable: PASS, counterexample in 14 s (Output 14 of miter ... was asserted in frame 8. ...)
    proof observable_window: PASS, counterexample in 97 s (Output 73 of miter ... was asserted in frame 4. ...)
    MUTANT PROOFS PASS
    freq_fit_tb: PASS
    run.sh: PASS

UNSATISFIABLE for ``fit_line_clear`` means that the merging of equal signals showed every check constant, so no state that the
fit reaches fails one. The changed ``run.sh`` and ``window_rate.sv`` still pass on release 1.0's RTL, ``observable`` with its
counterexample at frame 8 and ``window_rate`` proved in 106 s.

=================================== ================================== ==================================
Survivor                            Before                             After
=================================== ================================== ==================================
Seed 2, 4 and 30                    Not checked against the unit bench Caught by the output unit runs
Seed 2, 24                          1.x's proof, 1.x names only        Proved equal on 2.0's RTL
Seed 2, 96                          None                               Proved equal by two proofs
Seed 3, 103                         1.x's proofs, not run on 2.0       Proved equal on 2.0's RTL
=================================== ================================== ==================================

What stays open on release 2.0
------------------------------

- The sign-off command's own mutant check still counts 27 and 28 of the default draw, and 4 and 30 of seed 2, as survivors,
  since it runs only the top-level bench, which is locked. The unit benches that catch them run in ``make unit-2.0`` and
  ``make mutant-proofs-2.0``.
- The answer to mutant 96 composes two proofs with an argument that no tool checks: the mutant differs from the design only by
  a line update in the clock after a reset clock, which writes only the values that ``fit_line_clear`` shows are never read. The
  rule that ``fit_line_clear`` assumes of the fit's input is the one that ``window_start`` shows on the block.
- Seeds 2 and 3 ran once each. The command's own proofs of equal mutants and its rule for setting mutants aside were taken as
  they are.
- The proofs keep the limits of release 1.x's proofs listed above.
