Runs
====

All runs are of the whole block at ACC_COUNT = 8. Every run from ``cts-1`` to ``route-4`` starts from
the placed design of ``place-2``, and the runs from ``grt-h`` on place the block again on the fixed
outline, with the platform's 20% reserve on met2 to met4; their overflow is given after the first
route and after the repairs at global routing. Setup and hold slack are the flow's own figures on its estimated or
extracted wires, except where the stage reached is sign-off, whose figures come from extraction at
each corner (setup at ss_100C_1v60 and hold at ff_n40C_1v95, functional mode). Overflow counts
global-routing tracks over the reduced capacity. DRC counts the router's violations at the end of
detailed routing. Area is that of the standard cells and the ten SRAMs together. Blank cells were
not read.

=========== ================ ========= ========= ========= =========== ===== =========== =======================
Run         Stage reached    WNS (ns)  TNS (ns)  Hold (ns) Overflow    DRC   Area (um2)  Record
=========== ================ ========= ========= ========= =========== ===== =========== =======================
synth-1     synthesis        +0.08                                           2,319,881   synth-1
place-1     placement        -1.14     -2.68     +0.12                                   place-1
place-2     placement        +0.77     0                                     2,544,712   place-1
cts-1       clock tree       +1.16     0         +0.10                       2,566,782   clock_tree
grt-a       global route     +0.75     0                   6,113                         global_route_capacity
grt-b       global route                                   2,037                         global_route_capacity
grt-c       global route                                   118                           global_route_capacity
grt-d       global route                                   2,048                         global_route_capacity
grt-e       global route                                   42                            global_route_capacity
grt-f       global route                                   623                           global_route_capacity
grt-g       global route     +0.86     0         met       0                 2,563,733   global_route_capacity
route-1     sign-off, part   +1.090    0         +0.077    42          0     2,563,969   routed_slew
route-2     sign-off, part   +0.95     0         met       0           0     2,563,959   routed_slew
route-3     sign-off         +1.075    0         +0.080    0           0     2,564,281   signoff_full
route-4     sign-off         +1.231    0         +0.088    0           0     2,563,800   signoff_frozen
signoff-3   sign-off pass    +1.231    0         +0.088    0           0     2,563,800   signoff_frozen
grt-h       global route                                   49                            routability
grt-i       global route     +0.80     0                   13 / 83                       routability
grt-j       global route     +1.01     0                   172 / 1,500                   routability
grt-k       global route                                   4,844                         routability
grt-l       global route     +1.22     0                   47 / 449                      routability
grt-m       global route     +1.10     0                   8 / 4                         routability
grt-n       global route                                   6 / 6                         routability
grt-o       global route     +1.12     0                   63 / 3                        routability
grt-p       global route     +1.36     0                   17 / 16                       routability
grt-q       global route     +0.63     0                   2 / 24                        routability
grt-r       global route     +1.17     0                   31 / 1,343                    routability
grt-s       global route     +0.65     0                   7 / 206                       routability
route-5     detailed route   +0.494    0         +0.093    2 / 24      0     2,624,586   routability
route-r     sign-off         +0.745    0         +0.096    1           0                 signoff_closure
signoff-4   sign-off, fail   +0.745    0         +0.096    1           0                 signoff_closure
grt-t       global route                                   16 / 12                       routability
route-6     detailed route   +1.068    0         +0.093    16 / 12     0                 routability
route-7     sign-off         +1.317    0         +0.094    16 / 12     0     2,551,159   signoff_closure
signoff-5   sign-off pass    +1.317    0         +0.094    16 / 12     0     2,551,159   signoff_closure
signoff-6   release pass     +1.317    0         +0.094    16 / 12     0     2,551,159   release
eco-1       sign-off         +1.317    0         +0.095    15          0     2,555,003   eco-1
signoff-7   sign-off pass    +1.317    0         +0.095    15          0     2,555,003   eco-1
signoff-8   release pass     +1.317    0         +0.095    15          0     2,555,003   release
signoff-9   sign-off pass    +1.317    0         +0.095    15          0     2,555,003   bench_periods
signoff-10  sign-off pass    +1.317    0         +0.094    16 / 12     0     2,551,159   bench_periods
timing-100  timing, 10 ns    -1.184    -318.0    +0.095                      2,555,003   eco1_10ns
synth-2.0   synthesis, 10 ns +0.02                                           2,367,402   synth-2.0
place-2.0-a placement, 10 ns -1.02     -8.64                                             place-2.0
place-2.0-g placement, 10 ns -0.12     -0.17               5,250                         place-2.0
place-2.0-k placement, 10 ns 0         0                   40                            place-2.0
place-2.0-o placement, 10 ns -0.19     -1.74               19                            place-2.0
place-2.0-p placement, 10 ns +0.14     0                   25                            place-2.0
route-2.0   sign-off, 10 ns  +0.273    0         +0.100    25          0     2,634,942   route-2.0
signoff-11  sign-off, fail   +0.273    0         +0.100    25          0     2,634,942   route-2.0
route-2.0-b sign-off, 10 ns  +0.116    0         +0.100    25          0     2,634,956   route-2.0
signoff-12  sign-off, fail   +0.116    0         +0.100    25          0     2,634,956   route-2.0
signoff-13  sign-off pass    +0.116    0         +0.100    25          0     2,634,956   route-2.0
signoff-14  release pass     +0.116    0         +0.100    25          0     2,634,956   release
route-2.0-c partial, fail    +0.508    0         +0.097    12 / 7      0                 route-2.0
signoff-15  sign-off pass    +1.317    0         +0.095    15          0     2,555,003   release
signoff-16  sign-off pass    +1.317    0         +0.094    16 / 12     0     2,551,159   release
2.1-a       partial, fail    +0.566    0         +0.087    4           0                 route-2.1
2.1-b       partial, fail    +0.207    0         +0.094    10          0                 route-2.1
2.1-c       partial, fail    +0.194    0         +0.094    20          0                 route-2.1
2.1-d       global route     +0.35                         26                            route-2.1
2.1-e       global route     +0.19                         22                            route-2.1
2.1-f       partial, pass    +0.424    0         +0.085    12          0                 route-2.1
2.1-g       partial, fail    +0.434    0         +0.088    17          0                 route-2.1
2.1-h       global route     +0.23                         455                           route-2.1
2.1-i       partial, pass    +0.460    0         +0.086    6           0                 route-2.1
signoff-17  sign-off, fail                                 6           0                 route-2.1
2.1-j       global route     +0.26                         39                            route-2.1
route-2.1   sign-off, 10 ns  +0.441    0         +0.079    9           0     2,641,806   route-2.1
signoff-18  sign-off pass    +0.441    0         +0.079    9           0     2,641,806   route-2.1
signoff-19  sign-off pass    +0.116    0         +0.100    25          0     2,634,956   release
2.1-k       global route     +0.19                         20                            route-2.1
2.1-l       partial, pass    +0.364    0         +0.062    6           0                 route-2.1
2.1-m       global route     +0.18                         15                            route-2.1
2.1-n       global route     +0.26                         12                            route-2.1
signoff-20  release pass     +0.441    0         +0.079    9           0     2,641,806   release
signoff-21  sign-off pass    +1.317    0         +0.095    15          0     2,555,003   release
signoff-22  sign-off pass    +1.317    0         +0.094    16 / 12     0     2,551,159   release
place-3.0-a placement, 10 ns -1.48     -3.46               22,206                        place-3.0
place-3.0-b placement, 10 ns -0.76     -0.84               2,485                         place-3.0
place-3.0-c placement, 10 ns +0.30     0                   67                            place-3.0
route-3.0-a sign-off, 10 ns  +0.158    0         +0.021    46 / 4      0     2,607,514   route-3.0
signoff-23  sign-off, fail   +0.158    0         +0.021    46 / 4      0     2,607,514   route-3.0
route-3.0-c partial, fail                                  46 / 4      0                 route-3.0
route-3.0-d partial, fail                                  46 / 4      0                 route-3.0
route-3.0-e partial, fail                                  46 / 4      0                 route-3.0
route-3.0-f sign-off, 10 ns  +0.208    0         +0.019    46 / 4      0     2,606,531   route-3.0
signoff-24  sign-off pass    +0.208    0         +0.019    46 / 4      0     2,606,531   route-3.0
signoff-25  release pass     +0.208    0         +0.019    46 / 4      0     2,606,531   release
signoff-26  sign-off pass    +0.441    0         +0.079    9           0     2,641,806   release
signoff-27  sign-off pass    +0.116    0         +0.100    25          0     2,634,956   release
signoff-28  sign-off pass    +1.317    0         +0.095    15          0     2,555,003   release
signoff-29  sign-off pass    +1.317    0         +0.094    16 / 12     0     2,551,159   release
3.1-a       clock tree                                                                   route-3.1
3.1-b       clock tree                                                                   route-3.1
3.1-c       clock tree                                                                   route-3.1
3.1-d       clock tree                                                                   route-3.1
3.1-e       clock tree                                                                   route-3.1
3.1-f       global route                                   3,367                         route-3.1
3.1-g       clock tree                                                                   route-3.1
3.1-h       clock tree                                                                   route-3.1
3.1-i       global route                                   3,848                         route-3.1
3.1-j       global route                                   23,854                        route-3.1
3.1-k       detailed route                                 264 / 2,483                   route-3.1
3.1-l       sign-off, 10 ns  -0.217    -0.506    +0.087    264 / 162   0     2,655,321   route-3.1
signoff-30  sign-off, fail   -0.217    -0.506    +0.087    264 / 162   0     2,655,321   route-3.1
signoff-31  sign-off pass    +0.208    0         +0.019    46 / 4      0     2,606,531   release
signoff-32  sign-off pass    +0.441    0         +0.079    9           0     2,641,806   release
signoff-33  sign-off, fail                                                               release
signoff-34  sign-off pass    +1.317    0         +0.095    15          0     2,555,003   release
3.1-m       closure rounds   +0.142    0         +0.087                0                 route-3.1
3.1-n       closure stage    -0.285    -0.285    +0.086                0                 route-3.1
3.1-o       closure, stopped +0.129              -0.108                0                 route-3.1
signoff-35  sign-off pass    +1.317    0         +0.094    16 / 12     0     2,551,159   release
3.1-p       closure, stopped +0.135    0         +0.086                                  route-3.1
signoff-36  sign-off pass    +0.116    0         +0.100    25          0     2,634,956   release
eco-2       sign-off         +1.317    0         +0.095    9           0     2,555,162   eco_frame_last
signoff-37  sign-off pass    +1.317    0         +0.095    9           0     2,555,162   eco_frame_last
eco-3.0-a   sign-off, 10 ns  +0.224    0         +0.019    60          0     2,606,605   eco_frame_last
signoff-38  sign-off pass    +0.224    0         +0.019    60          0     2,606,605   eco_frame_last
3.1-q       closure, part    +0.108    0         +0.065                0     2,652,715   route-3.1
signoff-39  sign-off pass    +0.224    0         +0.019    60          0     2,606,605   eco_frame_last
=========== ================ ========= ========= ========= =========== ===== =========== =======================

``eco-1`` is the layout of release 1.1, made by the ECO and spare stages (``make eco``) on route-7 at commit e42fc03, and carries
signoff-7, the whole sign-off with ``signoff/pca_eco.toml`` that renewed the configuration's rows of ``runs/signoff.csv``.
``signoff-8`` is the release run of release 1.1 on a clean clone of commit d457c89, which rebuilt eco-1 byte for byte. The overflow of the three
rows is that of a fresh global route at the reserve (``make congestion``), which gives 12 for route-7.

``signoff-9`` (``make signoff``) and ``signoff-10`` (``make signoff-1.0``) ran at commit 4481815, after the constraints took their
period from one source and the bench took its ring-timed steps from both periods. signoff-9 checked route-7 against its digests,
signed off eco-1 and ended in SIGNOFF PASS pca_eco with 31 checks, its record included. signoff-10 ended in SIGNOFF PASS pca with 30 checks.
The own checks passed on both netlists. Neither renewed ``runs/signoff.csv``.

``timing-100`` times eco-1 unchanged with the sample clock at 10 ns (``make timing-100`` at commit 57b3b86), the first run of the
100 MHz grade. Its TNS adds the 5 output endpoints (-1.538 ns) to the 597 register endpoints (-316.5 ns). Only the slow corner of
the functional mode fails.

``bench-periods`` ran the bench, changed to take its ring-timed steps from both clock periods, at commit 0cef613: the lock,
design, bench, coverage and mutant checks of ``signoff/pca.toml`` and ``signoff/pca_eco.toml`` at 12.5 ns, and the design and
bench checks of ``signoff/pca_100.toml`` at 10 ns on release 1.1's RTL. Every check passed, the mutant draws caught 29 of 30 and
18 of 20 on both releases, as before the change, and the twelve runs took 23 to 37 s (record ``bench_periods``). The unit bench of
the ring crossing at a short sample reset fails on release 1.1 at 10 ns and passes at 12.5 ns (record ``ring_sync_unit``).

``route-7`` is the main build (``make gds``) at commit e5dccc6 and carries signoff-5, the whole sign-off that passed on the fixed
outline and renewed ``runs/signoff.csv``. ``signoff-6`` is the release run of release 1.0, ``make signoff`` with the release bars on
a clean clone of commit 2bf0439, whose build repeated route-7 byte for byte. ``route-r`` is the build of commit 2af618e, on the fixed outline before the placement
work, and carries signoff-4, which failed only on the record. Their rows give the sign-off's slack at ss for setup and at ff for
hold; the overflow of ``route-r`` is that of its last global route at the reserve of route-4.

``route-4`` was the main build (``make gds``) of the frozen RTL and carries the last whole sign-off runs: signoff-2, whose
figures stand in its row, and signoff-3 on the same layout with the shift constraints fixed, which passed. ``route-3``, of the RTL
before the last two fixes, carried the first one. ``runs/signoff.csv`` holds the figures of the last whole run for the sign-off's record
check.

The runs from synth-2.0 on are release 2.0's, at 10 ns with the same targets (``signoff/pca_100.toml``). The placement runs are
judged on placement wires with ideal clocks (``make v2-placed-timing``), and their overflow is that of the global route that
followed, after its congestion iterations. place-2.0-p is the placement of route-2.0, which signoff-11 judged at commit 897323d:
29 checks passed, slew failed on two clock-tree pins and the record has no row of release 2.0 yet (record "Release 2.0: first
full pass").
route-2.0-b adds the step that resizes weak clock-tree drivers on the routed database. signoff-12 judged it on a clean clone that
lacked route-7 and failed only the frozen check; signoff-13, with route-7 built first, passed with 30 checks and wrote release
2.0's rows of ``runs/signoff.csv``. route-2.0-c is a trial of the routing reserve on a working tree of commit 668cb2a (the
statistics channel soft-blocked, ``buf_1`` and ``buf_2`` bounded on routed clock wire), timed by the sign-off command's layout and
timing checks alone: its overflow is that after the congestion iterations and after the repairs, and it failed slew and port skew,
so it was not kept. signoff-15 and signoff-16 are ``make signoff-1.1`` and ``make signoff-1.0`` on a clean clone of commit 668cb2a,
which signed off eco-1 and route-7 again with the Makefile of release 2.0 (record "release").

The runs from 2.1-a on are release 2.1's (``signoff/pca_21.toml``, the targets of 2.0 and at most 110 mW at ss), each built with
``make v2-gds`` into a folder of its own. A partial run is the sign-off command's layout and timing groups alone; where only global
route was read, WNS is the flow's own at its last report. 2.1-i is the flow at commit 4ea752f, which signoff-17 judged on a clean
clone: 28 checks passed, placement failed on ten clock gates outside or across their regions, and DRC stopped early when the disk
filled. signoff-18 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean clone of commit 0919290: SIGNOFF PASS pca_21 with
30 checks, route-2.1 rebuilt byte for byte, release 2.1's rows of ``runs/signoff.csv`` written, and the own checks passed (record
"Release 2.1: layout"). signoff-19 is ``make signoff-2.0`` on a clean clone of commit
c5e37f5, which rebuilt route-2.0-b from 2.0's release commit equal to its digests and signed it off again (record "release"). 2.1-k to 2.1-n are the fourth attempt on the routing reserve, after signoff-18
(record "Release 2.1: layout"). signoff-20 is 2.1's release run, ``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean clone
of commit 8b0c675, which rebuilt route-2.1 byte for byte; signoff-21 and signoff-22 are ``make signoff-1.1`` and ``make
signoff-1.0`` on clean clones of the same commit, which signed off eco-1 and route-7 again with the Makefile of 2.1 (record
"release").

The runs from place-3.0-a on are release 3.0's (``signoff/pca_30.toml``, 2.1's targets on a 2:1 die of at most 4.0 mm2), each
built with ``make v3-gds`` into a folder of its own at 8 threads. The placement runs give the tracks over the reserve of a global
route of the placed design; the routed runs give them after the congestion iterations and after the repairs at global route.
route-3.0-a is the first full pass, built at commit 7f78e82, and signoff-23 its whole sign-off: 28 checks passed, slew failed on 16
pins at ss and the record had no rows for ``pca_30``. route-3.0-c to route-3.0-f add the slew steps on the routed database, each
timed by the sign-off command's layout and timing groups alone; route-3.0-f, at commit d4e721c, passes them, and signoff-24, ``make
signoff-3.0 SIGNOFF_FLAGS="--record -j 8"`` on a clean clone of that commit, rebuilt it byte for byte and ended in SIGNOFF PASS
pca_30 with 28 checks and the own checks passing, and wrote 3.0's rows of ``runs/signoff.csv`` (record "Release 3.0: first full
pass and layout").

The runs from signoff-25 on ran on clean clones of commit 5a0ecee, which makes ``make signoff`` release 3.0's (record "Releases"):
signoff-25 is 3.0's release run, ``make signoff SIGNOFF_FLAGS="--release -j 8"``, which rebuilt route-3.0-f equal to
``runs/route-3.0.digest`` and ended in SIGNOFF PASS pca_30 with 30 checks; signoff-26 is ``make signoff-2.1``, which rebuilt route-7
and route-2.1 equal to their digests; signoff-27 is ``make signoff-2.0`` from 2.0's release commit; signoff-28 and signoff-29 are
``make signoff-1.1`` and ``make signoff-1.0``. Each signed its release off again with its recorded figures.

The runs from 3.1-a on are release 3.1's (``signoff/pca_31.toml``, 3.0's targets and placement with a designed clock tree), each
built with ``make v31-cts`` or ``make v31-gds`` at 8 threads in ``build/pca-3.1`` (record "Release 3.1: clock tree and first full
pass"). The trials 3.1-a to 3.1-j change the clock stage and were read on placement wires after the tree; 3.1-f, 3.1-i and 3.1-j
stopped at global routing, whose overflow after the repairs is given, and 3.1-k in the passes on the routed database, with the
overflow of its last global route and of its incremental route there. 3.1-l is the first full pass, and signoff-30 its whole
sign-off, ``signoff run signoff/pca_31.toml -j 8`` in the working checkout at commit 5b1ee7a with the flow changes since
committed. Its overflow gives the flow's last global route and a fresh global route of the final layout (``make v31-congestion``).

The runs from signoff-31 on ran on clean clones of commit 57843c6, which makes ``make signoff`` release 3.1's and ``make
signoff-3.0`` release 3.0's (record "Releases", section "Release 3.1 (in progress)"): signoff-31 is ``make signoff-3.0``,
signoff-32 ``make signoff-2.1``, signoff-33 ``make signoff-2.0``, which failed because a routing check could not run when the
machine's memory ran out, signoff-34 ``make signoff-1.1``, signoff-35 ``make signoff-1.0`` and signoff-36 ``make signoff-2.0``
again on a fresh clone. Each that passed signed its release off again with its recorded
figures.

3.1-m, 3.1-n and 3.1-o are release 3.1's closure on 3.1-l's routed database (record "Release 3.1: clock tree and first full pass",
section "Closure on the routed database"), read on OpenROAD's extraction of the filled DEF at rcmax and rcmin, as sign-off extracts:
3.1-m the five rounds that wrote the change list, each read before the next (the figures are round 6's read, with 4 nets over
0.5 ns), 3.1-n the closure stage applying that list in one pass (19 nets over 0.5 ns), and 3.1-o the stage with rounds after the
list, stopped in its second round, whose read the row gives (7 nets over 0.5 ns), and 3.1-p the stage at commit 22f1301, whose
second round's read the row gives (5 nets over 0.5 ns) and which had not ended when the session did. No sign-off has read them.


eco-2 and eco-3.0-a are the layouts of releases 1.1 and 3.0 after the ECO that mends the input stage's pulse start, on route-7 and
route-3.0-f (record "ECOs for a start-and-last beat inside a frame"). signoff-37 is ``make signoff-1.1 SIGNOFF_FLAGS="--record -j 3"``
on a clean clone of commit e7a733a, and signoff-38 ``make signoff-3.0 SIGNOFF_FLAGS="--record -j 3"`` in the clean working tree of
the same commit. Their overflow is that of a fresh global route of the final layout (``make congestion``, ``make v3-congestion``),
and their area that of the cells and the SRAMs. 3.1-q is release 3.1's run on 3.0's patched
RTL with the closure stage at commit 8803b0a (record "Release 3.1: clock tree and first full pass", section "Run on release 3.0's
patched RTL"), read by the sign-off command's slack, electrical, clocks, placement and routing groups alone. signoff-39 is ``make signoff-3.0`` on a clean
clone of commit 8803b0a, which rebuilt eco-3.0-a equal to its digests and signed it off again with signoff-38's figures.
