place-1 and place-2: placement at 80 MHz
========================================

Both runs placed the block on its floorplan at ACC_COUNT = 8, with scan flops swapped in after the floorplan and eight chains stitched
after the first global placement. Timing is at ss_100C_1v60 in mode ``func`` with ideal clocks and placement parasitics, 5% derate and
0.35 ns setup uncertainty.

The floorplan gave a core of 4,202.56 x 1,202.24 um (die 4,222.8 x 1,224.0 um) at 45.9% utilization as cells plus macros over the
core, and a bank-row gap of 47.76 um.

place-1 missed the clock on three endpoints, all in the output FIFO's beat count::

    Startpoint: m_axis_tready (input port clocked by clk)
    Endpoint: u_result_out.count[4]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
       6.43 ^ m_axis_tready (in)
       8.44 v _31803_/X (sky130_fd_sc_hd__a21o_4)
       9.40 v _50686_/SUM (sky130_fd_sc_hd__fa_2)
      12.58 v _50697_/SUM (sky130_fd_sc_hd__fa_2)
      -1.14   slack (VIOLATED)

The host's ready arrives 6.25 ns into the clock, and it fed a ripple add and subtract of the count. The RTL now forms the count with
and without the beat taken and lets ready select between them. place-2 met the clock.

======== ========== ========== ============ ===========================
Run      WNS (ns)   TNS (ns)   Hold (ns)    Utilization after placement
======== ========== ========== ============ ===========================
place-1  -1.14      -2.68      +0.12        50.6%
place-2  +0.77      0.00       not judged   50.6%
======== ========== ========== ============ ===========================

The worst paths of place-2 are in the correlator's energy adders, the window result's divider and the fit's gain products, all with
0.77 to 0.9 ns to spare. Hold was not judged on place-2, since the clock tree is not built yet.
