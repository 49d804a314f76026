Timing exceptions of the modes
==============================

Cause
-----

The whole sign-off of route-4 (``runs/signoff.csv``) counted 23,122 excepted endpoints of 54,813 timed. The functional constraints
bounded ``scan_en`` by a maximum delay with no hold check, so the scan enable pin of every scan flop and the test enable of every
clock gate was timed by an exception, about 10,750 endpoints in the functional mode alone.

Fix
---

The chip holds the scan enable low in the functional mode, so the functional constraints now hold it at 0 by case analysis, as they
already held ``test_mode``. Its pins are then constant and no longer timed. The layout flow still needs the shift paths timed for
hold repair, so it reads constraints of its own, which read the functional constraints and then free the scan enable again with
the bound that it had before (``unset_case_analysis``, an input delay of 0, a maximum delay of 12.5 ns and no hold check). The
floorplan, placement checks, clock tree and later steps read these. Synthesis and the hand-off views keep the functional constraints.

Remaining exceptions
--------------------

Endpoint counts come from a timing report on the placed design of run ``place-4`` at ss_100C_1v60, with each exception's paths
listed by start and end and the endpoints counted once. A maximum delay and the hold cut beside it cover the same endpoints.

=================================== ======= =========== ===========================================================================
Exception                           Mode    Endpoints   Reason
=================================== ======= =========== ===========================================================================
Case analysis, ``test_mode`` = 0    func                The static test mode selects the reset bypass, which the functional mode never uses
Case analysis, ``scan_en`` = 0      func                The chip holds the scan enable low in the functional mode
Maximum delay 12.5 ns and no hold,  both    36          Asynchronous clocks: every crossing is a two-flop synchronizer or held data
``clk`` to ``ring_clk``
Maximum delay 12.5 ns and no hold,  both    50          As above, for the other direction
``ring_clk`` to ``clk``
Maximum delay 12.5 ns and no hold,  func    3           The reset enters through its two-flop synchronizer
from ``rst_n``
Maximum delay 12.5 ns and no hold,  func    3           The ring reset asserts at once and releases through its two-flop synchronizer
from ``ring_rst_n``
Case analysis, ``test_mode`` = 1    shift               The tester holds test mode high for the whole shift
Case analysis, ``scan_en`` = 1      shift               The tester holds the scan enable high for the whole shift
Case analysis, ``rst_n`` and        shift               The tester holds both resets released, since with the synchronizers bypassed
``ring_rst_n`` = 1                                      a reset that moved would clear the chains
=================================== ======= =========== ===========================================================================

Case analysis removes paths rather than excepting endpoints, so it has no endpoint count. The same report with the former
functional constraints counted 10,749 endpoints behind ``scan_en`` and 570 from ``clk`` to ``ring_clk``. The second count included
the scan enable's paths into the ring clock's flops and clock gates, since its input delay was given against ``clk``.

======================================== ================================ ================================
Figure                                   Former constraints               Present constraints
======================================== ================================ ================================
Exceptions (both modes)                  15                               16
Excepted endpoints, sign-off's count     23,122 (signoff-3, route-4)      356 (early run on place-4)
Timed endpoints, sign-off's count        54,813 (signoff-3, route-4)      43,604 (early run on place-4)
Endpoints behind ``scan_en``, func       10,749                           none
======================================== ================================ ================================

The sign-off configuration no longer lists ``scan_en`` as a static crossing, since both modes now hold it constant. The crossing
check (``signoff run signoff/pca.toml --only crossings``), run on route-4's layout with the present constraints, found no crossing
from ``scan_en`` without the entry and took the entry on its reason alone with it. Its one failure in both runs was the
synchronizer entry of the access crossing, whose reset synchronizer the later RTL renamed, so that layout no longer matches it.

The sign-off figures before and after come from different runs. The early run
(``signoff run signoff/pca.toml --early build/phys/place.def``) reads the constraints with ideal clocks and no parasitics, and its
exceptions, constrained and sdc checks passed. The whole run on the routed layout was not made here.
