Ring write at the end of a short sample reset
=============================================

A ring write whose request the ring side takes at the second ``ring_clk`` edge after ``rst_n`` falls, with ``rst_n`` low for its
minimum of 4 ``clk`` periods (50 ns), is executed on release 1.0 and still answered 0x01. The ring side sees the fall through a
two-flop synchronizer, so it can take requests at the first two edges after it. A request taken at the second edge reaches the
sample side only after the first clock at which that side is out of reset, and the sample side left its disarmed state at that
clock, because it still saw the request low. It then served the request, and the ring side, which saw the reset at the third edge,
answered 0x01 and dropped the request. The change of release 1.1 stands in the patch ``eco/pca_eco.patch``, which
``make eco-source`` applies to a copy of the RTL and ``design.json``. Its test stood in the patch too at the release, and has been
part of the bench itself since commit 953376a, still switched on only by ``+short_reset=N``. The interface description's Resets section gives
the new rule and its timing.

Test
----

The bench takes ``+short_reset=N`` after any case. It then makes N ring writes to CONTROL, WINDOW or STATS_PULSES, each with a
value other than the reset value, and pulses ``rst_n`` for exactly 4 ``clk`` periods around it. The trials cycle through twelve
load edges, from the third ring edge before the fall (edge -3) to the eighth after it (edge 8), ten trials at each. Each trial
stretches one low phase of ``ring_clk`` by a random part of its period and lets ``rst_n`` fall at a random point within the ring
period, so the two clocks and the reset meet at random phases. After the response it reads the register back. A write answered 0x01
must read the reset value, and one answered 0x00 must read the written value, unless it was loaded before the fall, where the reset
may have cleared it after it landed. The bytes change a fifth of a period after each edge, so that Verilator and the four-state
simulator take them at the same edge. The run ``+test=reset_clk +short_reset=120`` replaces ``+test=reset_clk`` in the patched
``design.json``, since the sign-off takes twelve runs at most.

Release 1.0
-----------

The patched bench ran on release 1.0's ``rtl/pca_ring_cdc.sv``, in a copy made by ``scripts/eco_source.py`` with that file put
back, under the sign-off's bench check (a copy of ``signoff/pca.toml`` whose ``design`` names the copy's ``design.json``)::

    signoff run signoff/tmp_rtl.toml -j 4 --only design,bench --out build/eco-rtl/so10
    FAIL  bench        15 of 16 items passed, 34 s
            fail run/test=reset_clk,short_reset=120: BENCH FAIL: 10 errors

The run is ``bench +verilator+seed+1 +test=reset_clk +short_reset=120 +period_ns=12.5``. Every error falls at edge 2::

    ERROR at 1201240 ns (control step 267): write of 000000f9 to 0004 loaded at edge 2 of a short reset answered 0x01 but executed (reads 000000f9)
    ERROR at 1243009 ns (control step 267): write of 00b70033 to 0002 loaded at edge 2 of a short reset answered 0x01 but executed (reads 00b70033)
    ERROR at 1284611 ns (control step 267): write of 00c70030 to 0002 loaded at edge 2 of a short reset answered 0x01 but executed (reads 00c70030)
    ...
    ERROR at 1576189 ns (control step 267): write of 00f800c6 to 0002 loaded at edge 2 of a short reset answered 0x01 but executed (reads 00f800c6)
    short reset: load at edge 2 answered 0 done, 10 sample domain in reset
    BENCH FAIL: 10 errors

The four-state simulator (seed 1) gave 9 such errors, all at edge 2, and seeds 2 to 5 gave 9, 9, 8 and 7. Verilator with seeds 2 to
21 failed every run, with 170 of the 200 writes at edge 2 executed and answered 0x01 and no error at any other edge.

Fix
---

After its reset the sample side now stays disarmed until the stretch of the reset (6 ``clk`` periods after it ends) is over and it
sees the request low. The condition ``!clk_reset_hold`` joins the exit from ``ACCESS_DISARMED``. It changes the next state of
``u_ring_cdc.access_state[0]`` alone, with no new register and no clock enable. A structural comparison of the access crossing in
Yosys, run by hand (``equiv_make``, ``equiv_simple`` and ``equiv_induct``, with the clock gates cut open), proved every other
register and every clock-gate enable equal and left only ``access_state[0]`` unproven. The same comparison of release 1.0 with
itself left none.
The sample side reads the request two clocks late, so its first chance to serve again reads the request as it stood more than
125 ns after the fall, at least 25 ns after the last request that the ring side can take before it sees the reset. That request is
then high, or already answered 0x01 and low, and it is not executed.

Results
-------

================================================ ==================================== ===================================
Run                                              Release 1.0 RTL, patched bench       Release 1.1 (patch applied)
================================================ ==================================== ===================================
Short reset, Verilator, seed 1                   10 errors, all at edge 2             pass
Short reset, Verilator, seeds 2 to 21            20 of 20 fail, 170 errors at edge 2  20 of 20 pass
Short reset, four-state simulator, seeds 1 to 5  5 of 5 fail, 42 errors at edge 2     5 of 5 pass
Writes at edge 2 answered 0x01 (seed 1)          10, each executed                    10, none executed
Writes at edge 6 to 8 answered 0x00 (seed 1)     30                                   30
Sign-off design, bench                           bench fails (1 run of 12)            pass, 12 of 12 runs
Sign-off coverage (lines, branches)              not run                              99.1%, 98.6%
Twelve runs in the four-state simulator          11 pass, ``reset_clk`` fails         12 pass, 32.7 s (4 at a time)
Twelve runs in Verilator (``rtl_simulation_s``)  28.0 s                               28.0 s
================================================ ==================================== ===================================

On the fixed RTL the trials are answered as on release 1.0 at every edge. Loads at edges -3 and -2 are answered 0x00, and the reset
then clears the register. At edge -1 most accesses are still under way when the reset comes and are answered 0x01. Loads at edges 0
to 4 are answered 0x01 and not executed, edge 5 is answered either way, and from edge 6 every write lands.
The release 1.1 runs used ``signoff run signoff/tmp_rtl.toml -j 4 --only design,bench,coverage --out build/eco-rtl/so``, with the
temporary configuration naming the patched copy, which was deleted afterwards.

What failed or was not checked
------------------------------

- The first version of the test drove its bytes as the bench's other ring runs do, with a nonblocking assignment at the edge.
  Verilator then took each byte one edge earlier than the four-state simulator, so the two numbered the edges one apart (release
  1.0 failed at "edge 2" in one and "edge 1" in the other). The trials now drive their bytes between edges. The other runs are
  unchanged and pass in both.
- The twelve Verilator runs took 28.0 s with the machine's load at 7, against 22.8 s for release 1.0 on a lightly loaded machine
  (Mutant draws). The 120 trials add about 0.5 s to the ``reset_clk`` run.
- Mutants, the gate-level runs and the equivalence of the ECO's netlist were not run here. The test covers ``rst_n`` at its minimum
  with ``clk`` running, and not a stopped ``clk`` or a simultaneous ``ring_rst_n``, which ``power_on`` and ``reset_both`` cover.
