Release 1.1 timed at 10 ns
==========================

Run ``timing-100`` times eco-1, the layout of release 1.1, with the sample clock at 10 ns and nothing in the layout changed. It is
``make timing-100``: the sign-off's design, frozen and timing checks of ``signoff/pca_100.toml`` (both modes, ss, tt and ff, with
parasitics extracted afresh), then ``make classes-100``, which takes the worst path of every failing endpoint at ss in the
functional mode and sorts it into the plan's classes (``scripts/period_paths.tcl``, ``scripts/period_classes.py``). The
constraints are the 80 MHz part's with ``SAMPLE_PERIOD_NS`` = 10.0, so the port budgets stay at 5.0 ns and 6.25 ns and every
crossing and asynchronous input is bounded at 10 ns in both modes.

Only the slow corner of the functional mode fails. The frozen check passes on eco-1 against route-7 (pins, pin order, outline).

=============== ============ ============ ============ ============ ===================
Mode and corner Setup (ns)   Output (ns)  Hold (ns)    Missing      At 12.5 ns (setup)
=============== ============ ============ ============ ============ ===================
func, ss        -1.184       -0.733       +0.271       597 + 5      +1.317
func, tt        +1.211       +1.262       +0.165       0            +3.711
func, ff        +1.990       +2.054       +0.095       0            +4.490
shift, ss       +7.151       +25.517      +0.271       0            +9.651
=============== ============ ============ ============ ============ ===================

The 597 register endpoints miss by 316.5 ns in all, out of 22,830 timed at ss. The same timing check of ``signoff/pca_eco.toml``
with the changed constraints gave +1.3165 ns at ss, as signoff-7 did, so the constraints' single source left the 80 MHz figures
where they were.

Failing endpoints by class
--------------------------

Each class gives its endpoints, its worst slack and its worst path. Of that path's data delay, "wire" is the delay on the nets,
"buffers" the delay of the buffers and inverters that the repair added, and "logic" the rest. "Nets" is the Manhattan length of
all its nets, and "span" the distance from its start to its end. The classes are tried in the order of the table: a port at
either end, the held write data or the stride square, reference data into the correlator or the read address out, an end in the
fit, an end in the window bank or result, an end in the output unit.

====================== ========= ========= =========================================================== ====== ======= ====== ======= ======
Class                  Endpoints Worst     Worst path                                                  Wire   Buffers Logic  Nets    Span
                                 (ns)                                                                  (ns)   (ns)    (ns)   (um)    (um)
====================== ========= ========= =========================================================== ====== ======= ====== ======= ======
Ports                  12        -0.741    ``m_axis_tready`` to ``u_result_out.read_row[4]``           0.19   1.47    1.77   2,757   2,375
Ring write bus         5         -1.183    ``u_regs.held_wdata[16]`` to ``u_regs.wdata_square[14]``    0.16   2.97    6.30   2,803   477
Wire across the strip  112       -1.005    ``u_ref_store.ref_q[9]`` to ``u_correlator.im_high_iq[18]`` 0.06   2.34    6.57   1,158   931
Fit loop               225       -1.168    ``u_freq_fit.stage[1]`` to ``u_freq_fit.moment1_error[26]`` 0.03   2.02    7.49   416     278
Window bank and result 197       -0.966    ``u_window_result.er_mantissa[0]`` to its divisor [15]      0.02   0.48    8.93   261     244
Output unit            1         -0.434    ``u_result_out.read_row[3]`` to ``m_axis_tdata[12]``        0.11   6.00    2.53   3,093   665
Anything else          50        -1.120    ``u_stats.u_lane_amplitude.value_bits[0]`` to its square    0.02   1.24    7.92   857     720
====================== ========= ========= =========================================================== ====== ======= ====== ======= ======

- Ports: 7 endpoints from ``m_axis_tready`` into the FIFO's read side, 3 result outputs (``m_axis_tdata[23]`` at -0.733 ns), and
  ``m_axis_tvalid`` and ``m_axis_tlast`` gated by the sample reset's release stage (-0.325 ns). Nine tenths of the output unit's 2,373 cells lie between x =
  1,850 and 2,654 um, 1,600 to 2,400 um west of its pins at x = 4,245 um. The register of ``m_axis_tdata[23]`` is at x = 2,369 um,
  and its clock arrives 0.84 ns after the mean arrival from which the port budget counts.
- Ring write bus: the held data leave ``u_regs`` at the south edge, climb to the north channel through the write bus repeaters,
  run east and come back south to the squarer, so the square's input arrives 3.1 ns late. The square itself is four full adders
  deep (0.9 to 1.05 ns each at ss).
- Wire across the strip: the read data registers of the reference store (x = 1,136 um) lie 500 to 600 um east of the correlator
  (x = 550 to 650 um), and the products start with 2.3 ns of repeaters. Of the failing endpoints, 92 are correlator product
  registers fed by the reference read data, 14 are product registers fed by the input stage, and 6 are bank inputs from the input
  stage.
- Fit loop: 203 endpoints inside the fit and 22 from the window result into it. The worst path decodes the schedule stage and fans
  it out through 14 gates (1.9 ns) before two full adders (0.8 and 1.1 ns) and a 21-gate carry and compare chain. The path is local, so only the logic counts.
- Window bank and result: 154 accumulator sums of the window bank (37 to 41 bits), 27 divider and 12 CORDIC registers of the
  window result, and 4 magnitudes. The worst path is a 12-stage full-adder ripple (0.3 to 0.95 ns a stage), all within 250 um.
- Anything else: 23 squares of the statistics lanes (their values cross 600 um first), 22 correlator products whose start and end
  are both in the correlator, and 5 paths from the fit into the statistics unit.

Over every failing register endpoint the launch clock arrives 0.40 ns after the capture clock on average (0.34 to 0.53 ns by
class), at an insertion delay of about 4 ns at ss. The gated branches of the clock tree arrive later than the free branches that
capture these paths.

Proposal for release 2.0
------------------------

The latencies stay as they are: 4 clocks for the reference read, 16 for the fit, one sample a clock. The gains below are
estimates from the delays above and have not been run.

====================== ================================================================================ ==============
Class                  Change                                                                           Expected gain
====================== ================================================================================ ==============
All arithmetic         Synthesis maps wide additions to parallel-prefix adders and keeps the kit's full  1.5 to 4 ns on
                       adder cells out of carry chains. A full adder's carry takes 0.8 to 1.2 ns at ss,  ripple paths
                       so a 12-stage ripple costs 8 ns where a prefix adder of that width needs about
                       six gate levels.
Ports, output unit     Place the output unit as a region at the east pins, with the ``m_axis_*``        1.0 to 1.5 ns
                       registers beside their pins, and register the FIFO's read side so that
                       ``m_axis_tready`` meets one gate before a register. Gate ``m_axis_tvalid`` and
                       ``m_axis_tlast`` from a copy of the reset's release stage placed in the output
                       unit, loaded from the same synchronizer stage so the release is unchanged.
Ring write bus         Take the stride square's inputs from the held data ahead of the write bus         2.5 ns
                       repeaters (a branch of its own at the held data register), and place the square
                       beside it. The write bus then feeds only the banks' data pins, which are timed
                       against the later SRAM write.
Wire across the strip  Place the correlator under the centre of the bank row beside the reference read  1.5 to 2 ns
                       data registers, and split the OR chain where the read data cross the middle, so
                       that no stage carries more than about 1.5 mm. The reference read keeps its 4
                       clocks.
Fit loop               Decode the schedule stage one clock ahead into registered selects, so that no     1.5 ns, and the
                       wide mux select fans out through 14 gates. Move the widest products and compares  adder gain
                       into the next step of the 16-clock schedule where it has a free clock.
Window bank and result Split the 37- to 41-bit accumulators into two halves with a registered carry      3 ns and more
                       (the sum is read only at the window's end, within the unit's 16 clocks), and
                       pipeline the divider's normalisation inside its own schedule.
Statistics and others  Place the statistics unit by its banks so that the lane values do not cross      1 to 1.5 ns
                       600 um, and map the lane squares and the correlator products with the prefix
                       adders above.
Clock                  Keep each unit near its data in the new floorplan, which shortens the tree from   0.3 to 0.5 ns
                       its 4 ns insertion, and balance the gated branches against the free ones.
====================== ================================================================================ ==============

With the adders and the placement regions, every class is expected to gain more than its 1.2 ns deficit at ss. The fit loop has
the least margin in this estimate, and is the first to judge at placement.

What was not run
----------------

The record times the routed layout of release 1.1 only, at the three corners and two modes. No change proposed above has been
tried. The classes come from the worst path of each endpoint at ss in the functional mode, and a path that meets at 10 ns through
another start is not listed.
