ECOs for a start-and-last beat inside a frame
=============================================

The fault
---------

A frame opens while CONTROL.enable is 0 (a beat with ``tuser`` = 01, which is ignored), the enable is written to 1, and a beat with
``tuser`` = 11 arrives before any last marker. That beat closes the frame and must start nothing. The input stage started a pulse of
one sample instead, so a pulse record (type 2, pulse number 0, one sample) was offered 45 clocks later, PULSE_COUNT read 1 and the
next real pulse was numbered 1. The cause was one line of ``pca_input.sv``, the same in ``rtl/`` and ``v2/rtl``::

    assign begin_pulse = start_marker & in_enable & ~(pulse_active & in_last);

It kept a start-and-last beat from starting a pulse only while a pulse ran, and inside a frame that opened while disabled none runs.
The reference model had the same rule (``not (last and events)``), so the bench, whose cases the model writes, could not see the
fault. The fix takes the frame as it stood before the beat::

    assign begin_pulse = start_marker & in_enable & ~(frame_open & in_last);

Since a pulse runs only inside an open frame, the change alters nothing else. The model changed the same way writes every
committed test case unchanged (``model/gen_cases.py`` at commit 21f71cc).

The input stage's unit bench now works the case through the model by hand and runs the failing input as the scenario
``disabled_frame``, three times with different gaps, with the enable still 0, inside a frame with a running pulse, and outside a
frame, where the beat is a one-sample pulse. On the RTL of releases 1.0, 2.0 and 2.1 (release 3.0's route-3.0-f builds 2.1's) it
fails with 27 mismatches, a pulse started in each of the three frames that opened while disabled. The bench lists that failure as
the known miss of those releases by the digest of their ``pca_input.sv`` and fails if it does not show. On both patched copies it
passes (``make unit-front-eco``).

Releases 1.1 and 3.0 take the fix as functional ECOs on their frozen routed databases, route-7 and route-3.0-f, whose RTL and
scripts stay as they are. Release 1.1's patch ``eco/pca_eco.patch`` gains the line, and ``eco/v3/pca_eco.patch`` carries it for 3.0,
whose ECO runs the same stages with its own settings (``make eco-3.0``, ``v3/v3.mk``). Release 3.1 builds 3.0's patched RTL.
Releases 1.0, 2.0 and 2.1 keep the fault.

The ECO stages
--------------

Flat synthesis of each patched copy maps differently throughout, so the cone stage compares the next state of every register by
random simulation. The pulse start feeds the count, the pulse number, the pulse flags, the taken pair, the sample and end payloads
and the two clock gates of the input stage.

=============================== =========================== ==============================
Stage                           eco-2 (1.1, on route-7)     eco-3.0-a (3.0, on route-3.0-f)
=============================== =========================== ==============================
Ends whose next state changed   54 and the ring crossing's  55
Cone cells added, removed       91, 104                     80, 94
Spare cells and tie cells       495 (as in eco-1)           none, the layout has its own
Buffers of the design repair    52                          49
Nets routed again               362                         208
Start cells moved or resized    0                           0
Laypnr's own read after routing setup +1.068, hold +0.093   setup +0.075, hold +0.020
=============================== =========================== ==============================

The first layout of each patch was read by the sign-off command's timing and layout groups alone. Slack and clocks passed, and
electrical failed: slew up to 2.10 ns at ss on 124 pins of release 3.0 (``eco_63/B1`` and ``eco_26/Y``), and capacitance on 4 new
drivers, up to 40.45 fF against 26.56 fF. Synthesis gives the cones without the buffers that route-3.0-f's repairs had put on the
old ones, so one new gate drove the pulse start into dozens of registers. The route stage now runs a design repair on the changed
nets before it routes them, with every other net held. Holding the start cells instead stopped every buffer (the repair buffers no
net with a held load), so start cells stay free and the stage fails if one of them changes its master. The repair buffered 49 nets
on 3.0 and 52 on 1.1, and the same groups then passed on both.

The ECO's size goals were set from these stages before the first whole sign-off run of each. A first allowance of 100 neighbouring
wires that the router may move was exceeded on 1.1 (465 nets rerouted against 408), so both allow 200.

Sign-off
--------

Run signoff-37 is ``make signoff-1.1 NUM_CORES=8 SIGNOFF_FLAGS="--record -j 3"`` on a clean clone of commit e7a733a. It rebuilt
route-7 equal to its digests, ran the ECO and spare stages and ended in SIGNOFF PASS pca_eco with 30 checks, renewing the
configuration's rows of ``runs/signoff.csv``, and the own checks passed (scan shift through all eight chains, four-state check,
latency record, drop along each bank row). Run signoff-38 is ``make signoff-3.0 NUM_CORES=8 SIGNOFF_FLAGS="--record -j 3"`` in the
clean working tree of the same commit. It rebuilt route-3.0-f equal to its digests, ran the ECO and ended in SIGNOFF PASS
pca_30_eco with 30 checks, writing the configuration's rows, and the own checks passed, the macro clock pins among them. Each took
about an hour. The layout of signoff-37 equals the one that the working tree built at the same commit, byte for byte in its DEF,
and ``runs/eco-2.digest`` and ``runs/eco-3.0-a.digest`` now hold both layouts for ``make signoff-1.1`` and ``make signoff-3.0``::

    goals  | cells_added   | 638 (at most 638)        129 (at most 129)
    goals  | cells_removed | 104 (at most 104)        94 (at most 94)
    goals  | cells_moved   | 0 (at most 0)            0 (at most 0)
    goals  | nets_rerouted | 522 (at most 562)        332 (at most 408)
    frozen | placement     | 104 changes, all listed  94 changes, all listed

Sign-off figures before and after, in ns where not stated. Setup at ss and hold at ff bind. Hold is the same in both modes.

============================ =========== =========== ============== ==============
Figure                       eco-1       eco-2       route-3.0-f    eco-3.0-a
============================ =========== =========== ============== ==============
Run                          signoff-7   signoff-37  signoff-24     signoff-38
Setup, ``func``, ss          +1.317      +1.317      +0.208         +0.224
Setup, ``func``, tt          +3.711      +3.710      +1.889         +1.889
Setup, ``func``, ff          +4.490      +4.490      +2.406         +2.405
Setup, ``shift``, ss         +9.651      +9.651      +7.321         +7.321
Hold, ss / tt / ff           +0.271 /    +0.272 /    +0.284 /       +0.284 /
                             +0.165 /    +0.165 /    +0.085 /       +0.085 /
                             +0.095      +0.095      +0.019         +0.019
Placed cells                 64,406      64,442      67,257         67,292
Cell area (um2)              647,878     648,037     699,406        699,480
Utilization after routing    51.6%       51.6%       67.5%          67.5%
Wire length (m)              3.574       3.583       3.967          3.971
Power at ss (mW)             108.4       108.5       94.84          94.85
IR drop, worst rail          0.40%       0.40%       0.19%          0.19%
Port skew at ss              0.26        0.26        0.45           0.45
Tracks over the reserve      15 on 14    9 on 8      79 on 73       60 on 54
Mutants caught, all/control  29, 18      29, 18      27, 18         27, 18
============================ =========== =========== ============== ==============

The worst setup path at ss is route-3.0-f's, from ``u_regs.cfg_stride[7]`` to the input stage's ``in_legal``, at +0.224 against
+0.208 ns. None of its cells is the ECO's, and the 16 ps were not traced. The worst hold path at ff is route-3.0-f's too, result
row 15 to row 16 at +0.019 ns. The tracks over the reserve come from ``make congestion`` and ``make v3-congestion`` on each final
database, a fresh global route that writes nothing back. The router takes other paths there on any change of netlist, so the counts
move by several either way. The mutant draws keep the survivors of their releases (1.1: 17, 106 and 107; 3.0: 17, 27, 28, 104 and
105), which ``runs/mutants_draws.rst`` answers.

What was not run
----------------

Run signoff-39, ``make signoff-3.0 NUM_CORES=8 SIGNOFF_FLAGS="-j 3"`` on a clean clone of commit 8803b0a, rebuilt route-3.0-f and
eco-3.0-a equal to their digests and ended in SIGNOFF PASS pca_30_eco with 31 checks, the record check against signoff-38's rows
among them, and the own checks passed. The mutant proofs of both releases were not run again, since the survivors are the same
mutants on lines that the patch does not touch. The release bars (``--release``) were not run on either ECO layout.
