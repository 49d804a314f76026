RTL freeze
==========

The RTL is frozen at commit e09f61d, the last change to ``rtl/``. The changes after the trial netlist each had a reason from a report
or a failing check:

========= =============================================================================================================
Commit    Change and reason
========= =============================================================================================================
ac6201c   Output beat count formed ahead of ``m_axis_tready``: place-1 missed 12.5 ns by 1.14 ns on that path
952d640   ACC_COUNT set to 8: synth-1 counted 47,797 logic cells at 16 and 39,345 at 8, against the planned 38,000
a69684b   ``m_axis_tlast`` qualified with ``m_axis_tvalid``: the four-state check found it unknown after reset
e09f61d   Reset bypass built from the kit's inverting mux: the crossing check found ``rst_n`` reaching 618 registers
f6a9945   No register bit that is constant or equal from reset on: a synthesis free to drop registers found 60 of them
========= =============================================================================================================

Synthesis of the frozen RTL (``make synth``) gives 39,635 cells, 10,550 of them registers, with a standard-cell area of 414,650 um2 and
1,907,126 um2 of SRAMs. At 46% utilization, counted as cells plus macros over the core, and a 3.5:1 outline, the floorplan derives:

================ ==================================
Figure           Value
================ ==================================
Core             4,203.48 x 1,202.24 um, 5.054 mm2
Die              4,223.72 x 1,224.00 um, 5.170 mm2
Utilization      45.9% at the floorplan
Bank-row gap     47.89 um
================ ==================================

Any later change to ``rtl/`` needs a reason from a report, a review or a failing test, and gets the same review as the plan.
