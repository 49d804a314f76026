Ankara-PCA specification
========================

Ankara-PCA is the pulse-to-pulse coherence analyzer of the measurement ASIC. It takes one complex sample per clock from the
digital down-converter, correlates each pulse against a stored reference, finds the phase and amplitude of overlapping windows
inside the pulse, fits a phase line to every pulse, gathers statistics per window position over a train of pulses, and sends
records to the host interface. The block is built flat on sky130hd at 80 MHz, with ten sky130_sram_1kbyte_1rw1r_32x256_8
macros, eight for the reference and two for the statistics.

The ports, the register map, the ring frames and the record formats are given in the interface description. This document gives
the function, the pipeline, the clocking, the floorplan and the power grid, with the sizes and margins derived from the targets.

Targets
-------

===================================== ==========================================================
Item                                  Target
===================================== ==========================================================
Sample clock ``clk``                  80 MHz (12.5 ns), 100 MHz (10 ns) in releases 2.0 and 2.1
Register ring clock ``ring_clk``      20 MHz (50 ns), asynchronous to ``clk``
Scan shift                            20 MHz on both clocks
Timing corners                        ss_100C_1v60 for setup and hold, ff_n40C_1v95 for hold, 5% OCV
Uncertainty                           0.35 ns setup, 0.05 ns hold
Sample input delay                    5.0 ns
Result output delay                   6.25 ns (also ``m_axis_tready`` in)
Ring input and output delay           20 ns
Throughput                            one sample per clock, pulses as close as 32 clocks apart
Reference read                        4 clocks from the address register to the correlator input
Frequency fit                         a new estimate exactly 16 clocks after each window result
Outline                               3.5:1, long side east-west, 46% starting utilization
                                      2:1 within 4.0 mm2 in release 3.0
Routing                               signals on met1 to met4, grid on met4 and met5
Static IR drop                        2% of each rail at the slow corner (32 mV at 1.60 V)
Power at ss, SRAMs at 6.25 mW each    110 mW at most on the bench's workload, in releases 2.1 and 3.0
===================================== ==========================================================

Function
--------

Samples and pulses
~~~~~~~~~~~~~~~~~~

A sample holds a signed 12-bit I and Q. A pulse begins at a sample marked first and ends at a sample marked last. Sample k of a
pulse is the k-th accepted sample after its first, counting from 0. A pulse holds at most 2,048 samples, and later samples of the
same pulse are dropped and flagged. The window length L, the stride S and the stride's square are copied together when a pulse
starts and stay with that pulse through the whole pipeline, so configuration writes during traffic take effect at the next pulse.
L and S share one register, so one write changes both, and the pulse record names the pair that its pulse used.
The interface description gives the outcome of missing, doubled and misplaced markers.

Correlation
~~~~~~~~~~~

Reference sample k is a signed 16-bit I and Q word. For every sample the correlator forms the product with the conjugate
reference and both energies:

.. math::

   p_k = s_k \overline{r_k}, \qquad e^s_k = |s_k|^2, \qquad e^r_k = |r_k|^2

The real and imaginary parts of the product take 29 bits, the sample energy 24 bits and the reference energy 32 bits.

Windows
~~~~~~~

Window w of a pulse covers samples wS to wS + L - 1, with 32 <= L <= 256 and 16 <= S <= 256. A window is produced only if its
last sample belongs to the pulse, and at most 128 windows (positions 0 to 127) are produced for a pulse. A window that is not
finished when its pulse ends is dropped. Each window sums the product and the two energies over its samples:

.. math::

   P_w = \sum p_k, \qquad E^s_w = \sum e^s_k, \qquad E^r_w = \sum e^r_k

At most 256 terms are summed, so the real and imaginary sums take 37 bits, the sample energy 33 bits and the reference energy
41 bits. The window bank holds ACC_COUNT accumulators, and accumulator w mod ACC_COUNT serves window w. A window opens every S
samples and stays open for L samples, so ceil(L/S) accumulators are busy at once, and a pair is legal only while
L <= ACC_COUNT x S. ACC_COUNT limits the longest window at the shortest stride, not the throughput.

Window result
~~~~~~~~~~~~~

The least-squares complex gain of the sample against the reference over a window is P / E^r. Its phase and amplitude are:

.. math::

   \varphi_w = \operatorname{atan2}(\operatorname{Im} P_w, \operatorname{Re} P_w), \qquad
   a_w = \min\left(4095, \left\lfloor \frac{|P_w| \cdot 2^{15}}{E^r_w} \right\rfloor\right)

The phase is a 16-bit unsigned number with a full turn equal to 65,536. It comes from a CORDIC in vectoring mode after the
operands are normalized. The amplitude is a 12-bit unsigned number, and a reference of full 16-bit scale against a sample of full
12-bit scale gives about 2,048. It is 0 when E^r is 0. The rounding of both is the reference model's.

Frequency fit
~~~~~~~~~~~~~

Each pulse gets a phase line, phase(n) = phi0 + omega n, fitted by amplitude-weighted recursive least squares over its window
phases, with one division per window. The fit keeps its time origin at the newest window, and counts the age of older windows in
samples back from it, so the regressor of the newest window is (1, 0). It keeps the information matrix of the weighted fit, whose
inverse is the covariance, as exact integers:

.. math::

   W = \sum a_i, \qquad M_1 = \sum a_i t_i, \qquad M_2 = \epsilon + \sum a_i t_i^2, \qquad D = W M_2 - M_1^2

where a_i is the amplitude of window i, t_i its age and epsilon = 1/256 a small prior on the frequency. Only the gains are rounded,
so rounding errors never build up in the state.

For each window result:

#. The phase is unwrapped against the prediction. The innovation e is the measured phase minus the predicted phase, modulo a full
   turn, so it lies within half a turn.
#. The determinant grows by a M_2, and one division gives q = a / D, normalized to 16 bits.
#. The gains are q M_2 for the phase and q M_1 for the frequency, and both estimates move by their gain times e.
#. The origin moves by S samples to where the next window will be. The phase advances by S omega, and the moments by
   M_2 += 2 S M_1 + S^2 W and M_1 += S W, which is where S squared is used.

The state is cleared at each pulse start. With the prior, the first window sets phi0 exactly and omega to 0, and the second sets
omega to the step between the two windows within 2^-15 of a turn per sample. The residual is e shifted right by 4, a signed 12-bit
number with a full turn equal to 4,096. The prediction for window 0 is 0, so its residual is its measured phase, and the statistics
refer it to the run. The estimates leave as phi0 with a full turn equal to 2^32 and
omega in the same unit per sample.

Fit arithmetic
~~~~~~~~~~~~~~

The words are wide enough for 128 windows of one pulse whose ages differ by at most 2,016 samples, which is every legal case, so
no state word can overflow and nothing saturates.

============ ===== ======================================================================
Word         Bits  Content
============ ===== ======================================================================
W            19    Sum of amplitudes, at most 128 x 4,095
M_1          31    Sum of amplitude times age
M_2          50    256 times (1/256 + sum of amplitude times age squared)
D            66    256 times the determinant of the information matrix
phi0         32    Phase at the newest window, modular, full turn 2^32
omega        32    Signed phase step per sample, full turn 2^32
e            16    Wrapped innovation, full turn 2^16
Divisor      16    New determinant from the mantissas, in [2^15, 2^16)
Quotient     16    Amplitude over determinant, in [2^15, 2^16)
Mantissas    16    Top 16 bits of M_1, M_2 and D
Gain product 48    Quotient times mantissa times innovation, before the final shift
============ ===== ======================================================================

Against an exact floating-point weighted fit, the phase line of the reference model is within 1.72 LSB of a 16-bit phase at either
end of the pulse, over 3,000 random pulses.

Statistics
~~~~~~~~~~

For each of 128 window positions the statistics keep the sums of the residual phase and of its square (bank 0) and of the
amplitude and of its square (bank 1), as 32-bit words. Values enter as 12-bit numbers, so 256 squares fit in 32 bits. A
statistics run covers a programmed count N of 1 to 256 pulses:

#. You arm a run by writing CONTROL bit 1.
#. The run starts with the next pulse-start marker that reaches the statistics unit. The count is cleared and every position is
   marked.
#. A position's first update in the run writes its value and square in place of the old sums and clears the mark. Later updates
   add.
#. Position 0 takes the residual of its first update in the run as the run's reference. Each of its updates enters the residual minus
   the reference, modulo 4,096, as a signed 12-bit number from -2,048 to 2,047, so the first enters 0 and position 0 sums the
   pulse-to-pulse phase of window 0.
#. The end marker of each pulse that started inside the run increments the count. When the count equals N the run stops and done is
   set. After a re-arm to an N at or below the count, the run goes on until the next start begins the armed run.

The markers travel through the pipeline in order with the window results, so a window of a pulse always belongs to the run in which
its pulse started, whatever the gap between pulses. A read of a word whose position is still marked returns 0, so a position that
a run never reached reads 0 and not an older run's sum. Marks are set by reset. Reads are meant for after done. A read during a run
returns sums that may cover different pulse counts. A run that spans a change of L and S sums windows of both pairs at one position,
so arm a new run after a change.

The reference of position 0 matters because window 0 has no prediction. Without it, a train coherent at 180 degrees wraps window 0
between +2,048 and -2,048 and reports about 180 degrees rms at position 0, however small its jitter.

Each window costs each statistics bank two reads and two writes on port 0 within the 16 clocks that the window occupies. Ring reads
use the clocks left over. Port 1 of the statistics banks is deselected.

Output
~~~~~~

Records leave through a FIFO of 32 beats and an output register that drives the ``m_axis_*`` ports. A window record is offered in
the clock of its fit result, 44 clocks after the input register takes the window's last sample. A pulse record is offered in the
clock after its end event, 45 clocks after the input register takes the beat that ends the pulse (its last marker, or the start
marker that ends it). The FIFO admits a record when it holds at most 32 minus the record's beats at the start of that clock, and
otherwise drops it whole. The beat in the output register is not counted. With an empty FIFO and a free output register, the first
beat of an admitted record is presented two clocks after the clock in which it was offered.

In release 2.0 the FIFO's read side is registered. The head register holds a copy of the oldest row, and that row stays written and
counted until its beat moves to the output register, so every admission and every drop is exactly that of release 1.1 and the port
latency is unchanged. Beside the valid and last flags, ``m_axis_tready`` sets only a move register and the enables of two clock
gates. The count, the next row to read and the beat's place in its record take the move at the start of the next clock, ahead of
admission.
``m_axis_tdata`` comes straight from the output register. ``m_axis_tvalid`` and ``m_axis_tlast`` each pass one AND gate with the
release stage of a two-flop reset synchronizer of the output unit's own, which is cleared as soon as ``rst_n`` falls, so
``m_axis_tvalid`` still falls at once. Where ``rst_n`` rises near a clock edge, this synchronizer and the domain's can release a
clock apart. The port does not show it, because the valid flag is held low until the domain's release and stays low for two clocks
after it. The unit's synchronizer is not bypassed in test mode.

Pipeline
--------

Frozen latencies
~~~~~~~~~~~~~~~~

Edges are counted from the input register at the west edge.

===== ===================================================================================================
Edge  Stage
===== ===================================================================================================
0     Sample k and its markers registered at the input
1     Index k registered as the address of reference k (the reader's address register)
2     Address and read enable registered beside the target bank
3     The macro captures the address, and read data follow the falling edge
4     Read data registered beside the bank, zero when that bank did not read or forwarded the read
5     The eight bank outputs, OR-ed along the strip, registered at the correlator input with a forwarded word
6     Partial products of the correlation and of both energies registered in the correlator
7     Product and both energies registered at the correlator output
8     Product and its controls registered at the window bank input, the window bank's edge 1
===== ===================================================================================================

The reference read takes exactly 4 clocks, from edge 1 to edge 5. Sample k passes five registers after the input register and meets
reference k at edge 5. A bank's read port is deselected in every clock in which it has no sample to read.

A ring write to the reference uses port 0 of its bank while the correlator reads port 1. Beside each bank the write address is
compared with the read address of the same clock. A write that meets a read of the same word waits one clock, so the read returns
the old word. A read is never followed by a read of the same word in the next clock except for back-to-back one-sample pulses,
whose second read takes the new word from the waiting write. A write therefore never waits longer than one clock, and a reference
load cannot starve.

The forwarded word does not cross the bank row. Ring accesses come one at a time, since the register file issues the next only after
the store has answered the last, so one register of the store south of the row holds the write data of every bank. It is loaded in
the clock in which the bank takes the write. A bank that forwards a read leaves its read data zero at edge 4 and sets a flag beside
them. The flags are OR-ed along the strip with the read data, and at edge 5 the held word is OR-ed in where the flag is set, as the
last gate before the register.

Window rate
~~~~~~~~~~~

Windows of a pulse finish S >= 16 clocks apart, so the window result unit and the fit may each take 16 clocks per window. Windows of
two pulses can finish closer only across a pulse boundary, where the last window of one pulse finishes on its last sample and the
first window of the next pulse finishes at least 31 clocks later.

Window bank and result
~~~~~~~~~~~~~~~~~~~~~~

The window bank registers the product and its controls at edge 1, adds it into every open accumulator at edge 2 and registers the
finished window at edge 3. The window result takes 18 clocks from that register to its output. Both latencies are the same in every
release. In release 2.0 every sum of an accumulator is split into a low and a high half, so that no clock carries a carry across the
whole sum:

===== ========== ========== ==========
Sum   Bits       Low half   High half
===== ========== ========== ==========
re    37         18         19
im    37         18         19
E^s   33         17         16
E^r   41         21         20
===== ========== ========== ==========

The low half adds the product's low bits and registers its carry out. The high half adds the product's upper bits and the carry
registered in the clock before. A sum read at any clock is therefore its two halves plus a pending carry at the bottom of the high
half. When a window finishes, the bank selects its accumulator and adds that pending carry into the high half before the window
register. A restart loads the product alone and clears the pending carry, so an accumulator that restarts in the clock after its
window ends (L = ACC_COUNT x S) takes nothing from the old window. Each half has its own register of the restart, and each sum its
own copy of the finish select.

The window result runs this schedule in release 2.0, with edges counted from the window register:

======= ======================================================================================================
Edge    Step
======= ======================================================================================================
1       Magnitudes of re and im. Leading zeros of the ones' complements of re and im, which the magnitudes have or
        exceed by one. Octant fold decided from the complements and the signs. Leading zeros of E^r, energies stored
2       Vector shifted by the estimated zeros, or by one place less where its top bit overflows, and loaded into the
        CORDIC. Mantissa of E^r shifted
3       Amplitude shift. The mantissa times 21 x 2^7 and times 6, the two parts of the gain 2,694 / 2^14
4, 5, 6 Fraction of the gain, divisor, three times the divisor
3-17    CORDIC iterations 1 to 15, x after iteration 7 at edge 9
10-17   Dividend loaded from x, then radix-4 division at 2 quotient bits a clock
18      Phase and amplitude registered
======= ======================================================================================================

Releases 1.0 and 1.1 add each sum whole, normalize the vector and E^r in a single clock each and scale the divisor over edges 2 to 4.

Fit schedule
~~~~~~~~~~~~

The fit closes its whole update within the 16 clocks between window results. Clocks count from the window result. Release 2.0
keeps the latency and the arithmetic of release 1.x, and moves steps into clocks that have room, for the 10 ns clock.

======= ================================================== ==================================================================
Clock   Release 1.x                                        Release 2.0
======= ================================================== ==================================================================
0       Unwrap against the prediction, amplitude times the Unwrap against the rounded prediction, amplitude times the M_2
        M_2 mantissa                                       mantissa
1       Gain denominator (the new determinant's mantissa), Gain denominator, both bytes of e times the M_1 and M_2
        W updated                                          mantissas, W updated
2-9     Radix-4 division, 2 quotient bits a clock, 16      Radix-4 division with the three trials of a step side by side.
        bits. The gain products follow one quotient digit  The gain products follow one quotient digit behind it (clocks 3
        behind it (clocks 3 to 10), and the stride         to 10), the stride products run one digit a clock, and the
        products one digit a clock                         determinant is normalized in clocks 7 and 8
10-12   Gain and parameter updates, phase and frequency    Gain shifts and the moments at clock 11, phase and frequency
        updated at clock 11, S omega at clock 12           updated and the moments' bit lengths at clock 12
13-14   Shift of origin, moment mantissas kept for the     S omega and moment mantissas at clock 13, prediction at clock 14
        next window
15      Output register                                    Rounded prediction, output register
======= ================================================== ==================================================================

The estimate therefore appears exactly 16 clocks after the window result, and the prediction for the next window is ready when that
window arrives. S squared is computed when the stride is written and is carried with the pulse. In release 2.0 the register file
squares a 9-bit copy of the stride that it loads with the held write data and that nothing else reads, so the held write data, which
run along the bank row to the reference banks, feed no arithmetic. The square is still registered in the decode clock and written
with the stride. Products that would not close in
one clock at the slow corner are formed one digit a clock while the division runs.

In release 2.0 every load and step enable of the fit is a register of its own, set one clock ahead from the stage markers, so that
no marker fans out into wide selects. The moment mantissas are ready at clock 13 (clock 14 in release 1.x), the prediction at clock
14 (clock 13 in release 1.x) and its rounded top half at clock 15, one clock before a window at the minimum stride reads it. The
fit's unit testbench checks that the prediction and the mantissas change only in clocks 1 to 15 after a window, or at a pulse start.

Clocks, resets and test
-----------------------

``clk`` clocks everything but the ring node and the ring side of the access handshake, which run on ``ring_clk``. The two clocks are
asynchronous. A ring access crosses to ``clk`` by a four-phase request and acknowledge handshake through two-flop synchronizers.
Its held address, data, command and read-data registers have no reset and load only while request and acknowledge are both low.

The sample domain's control flops take a synchronous reset. Its synchronizer clears both of its flops as soon as ``rst_n`` falls and
releases through them at the second ``clk`` edge after ``rst_n`` rises, and its output resets every control flop at a clock edge. No
flop that drives a macro pin, and no flop that feeds one, can therefore change between clock edges. Where the assertion reaches some
flops one edge before others, each of them takes either its reset value or its normal next value. The select and write flops of every
macro port reset to no access and the address and data flops have no reset, so that edge makes either a whole access or none, and a
reset can never write a wrong SRAM word. The reset needs no running ``clk`` while ``rst_n`` is low. A reset that ends before ``clk``
starts still holds the domain in reset until the second edge. ``m_axis_tvalid`` falls as soon as ``rst_n`` falls, and the ring side
sees the reset through a two-flop synchronizer on ``ring_clk``, up to two ring clocks later, and after it ends through a stretch of
the reset, 6 ``clk`` periods long in releases 1.0 and 1.1 and 8 in release 2.0. The ring domain's reset asserts asynchronously and releases through a two-flop synchronizer. With ``test_mode``
high both synchronizers are bypassed and the ports drive the resets directly.

A reset of one domain alone clears only that domain. The interface description gives what each reset does to accesses in flight,
and each reset's minimum length.

In release 1.1 the sample side of the access handshake serves no request after its reset until the stretch has ended and it has seen
the request low. The ring side can take a request in the two ring clocks before it sees a reset, and answers it 0x01 once it does.
The sample side then sees that request high when it could first serve again, for every ``rst_n`` of at least 37.5 ns, so it never
executes it. Release 1.0 served again at the first clock in which it saw the request low, which after a short ``rst_n`` could come
before the request reached it. The fix changes the next-state logic of the handshake's state register alone. It was made as a
functional ECO on route-7's routed database: the cone of that register, synthesized from the patched RTL, was copied in as 6 cells
placed in free sites beside it, the 3 gates of its old cone were removed, and only the nets whose pins changed were routed again.

Release 2.0 keeps that handshake and lengthens the stretch to 8 ``clk`` periods, the top of its 3-bit count. At 10 ns the 6 periods
of release 1.1 let the sample side read the request 100 ns after the fall of a 40 ns ``rst_n``, while a request that the ring side
took just before it saw the reset can reach the sample side's synchronizer as late as 110 ns (two ring periods and the crossing's
max delay of 10 ns). With 8 periods the sample side first reads it at 120 ns at 10 ns and at 150 ns at 12.5 ns, against 110 ns and
112.5 ns. Re-arming the sample side on a synchronized copy of the ring side's reset flag would not do, because the flag and a request
can load at the same ring edge and the request's synchronizer can resolve one clock after the flag's. The design review names a copy
of the flag registered one ring clock later as the other remedy. The stretch was taken, since it changes one constant and adds no
crossing. The ring crossing's unit bench
(``tests/unit/ring_sync``) checks the rule with late synchronizer captures and with directed trials in which the request and the
flag load at one ring edge.

Clock gating is instantiated through ``pca_clock_gate`` (sky130_fd_sc_hd__sdlclkp) for every register group with an enable, with its
test enable on ``scan_en``. Every accumulator has its own gate. All flops become scan flops after the floorplan, and eight chains
are stitched by location after the first global placement. Chains 0 to 6 hold the ``clk`` flops, balanced, and chain 7 holds the
``ring_clk`` flops, so no chain crosses a clock and no lockup latch is needed. No chain ends on the first stage of a synchronizer.

Release 2.1 clock gates
~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 every macro clock pin took ``clk`` itself. In release 2.1 the SRAM bank wrapper ``pca_sram_bank`` runs the clock of
each port in use through a gate of its own behind ``pca_clock_gate`` (``u_p0_gate`` for port 0, ``g_port1.u_p1_gate`` for port 1),
with its test enable on ``scan_en``. The select, address and data registers and their clocks are those of release 2.0, so no
latency changes.

================================== ====================== ===========================================================
Port                               Use                    Gate enable
================================== ====================== ===========================================================
Reference bank, port 0             ring writes, read-back ``p0_select | p0_captured | clk_rst``
Reference bank, port 1             correlator reads       ``p1_select | p1_captured | clk_rst``
Phase statistics bank, port 0      read-modify-write      ``p0_select_phase | p0_closing_phase | clk_rst``
Amplitude statistics bank, port 0  read-modify-write      ``p0_select_amplitude | p0_closing_amplitude | clk_rst``
Statistics banks, port 1           none                   no gate, ``clk1`` and ``csb1`` tied high
================================== ====================== ===========================================================

``clk_rst`` is the sample domain's synchronized reset. The middle term is the select registered once more. The reference banks
already held it as ``p0_captured`` and ``p1_captured``, and the statistics unit has two new registers for it.

The macro latches its chip select at the rising edge of a port's clock and drives the selected row's wordline while that clock is
low. A closed gate holds its output low, so a gate that stopped the clock just after a selected edge would leave the row open until
the port's next edge, and a write on the other port could then meet the open row. The gate therefore also passes the edge one clock
after every selected edge. The chip select is high at that edge, so every access is closed by it, and no gate ever stops a clock
while a select is latched.

Port 1 of the statistics banks is never selected. Its clock and chip select are tied high (``PORT1_USED`` = 0 in the wrapper), so its
wordline enable stays low whatever its select latch holds from power-up. A clock tied low would give that latch no edge, and a part
that powered up with it set would hold one row open for its whole life.

A reset of the sample domain closes every port. While ``clk_rst`` is asserted every gate is open and every select register is
cleared, so the second edge in reset has every chip select high. The synchronizer keeps ``clk_rst`` high until the second edge after
``rst_n`` rises, so this holds for every ``rst_n``, also for an access that the reset cuts. With ``test_mode`` high the synchronizer
is bypassed and ``clk_rst`` follows ``rst_n``, so a reset that spans fewer than two clock edges could leave a cut access open. The
minimum length of ``rst_n``, 4 ``clk`` periods, rules that out.

Scan shift forces the macro gates open, as it does every other gate of the design. There are three reasons for this. The macros
see every shift edge as in release 2.0, so a macro makes an access in shift only in a clock in which its select register is set.
The gated clocks are plain clocks in the shift mode's timing, like every other gated branch. A port that shift leaves open, with
its select register set when shift ends, is closed by the reset that follows test, because the gate enable includes the reset.

Each gate stands by its macro's clock pin, so that it drives one short wire. A reference bank's port-0 gate stands in the channel
above the bank and its port-1 gate just below the strip under the row. A statistics bank's gate stands just above the 60 um channel
over the bank's north pins, so that its one wire crosses the channel upright. The unit regions keep clear of that channel.

Release 2.1 also gates register groups that release 2.0 left on the free clock. A group of 8 or more flops that already loads under
one common enable in the RTL gets a gate through ``pca_clock_gate`` on that enable, with its test enable on ``scan_en``. The groups
come from the listing that ``scripts/free_clock_groups.py`` writes from the synthesized netlist. No enable is added and no function
changes. Synthesis already gates every enable that it finds, so the listing found three such groups in 2.1's first netlist. Two got
gates: the window bank's start and finish counts and pointers (22 flops) and the statistics run state and count (11 flops). The
window bank's countdowns and active flags load at nearly every clock of a pulse, and the 11 ring flops fall under two enables of
6 and 5, so both keep the free clock.

Floorplan
---------

Outline
~~~~~~~

The outline is the die, a 3.5:1 strip with its long side east-west, fixed at RTL freeze. The starting utilization counts the
synthesized cell area A_c and the macro area A_m over the core area. One macro measures 479.78 x 397.5 um, so A_m = 10 x 190,713 um2
= 1.907 mm2. The pin margin lies inside the die, so it is the die, not the core, that has the 3.5:1 aspect:

.. math::

   W H = \frac{A_c + A_m}{0.46}, \qquad \frac{W + 2 m_x}{H + 2 m_y} = 3.5

W and H are the core's width and height. The margins are whole sites and rows of about 10 um, m_x = 22 x 0.46 = 10.12 um and
m_y = 4 x 2.72 = 10.88 um. The frozen netlist has A_c = 414,650 um2, so the core needs 5.047 mm2, and the equations give
H = 1,192.9 um (438.6 rows) and W = 4,231.1 um. The two nearest whole row counts, each with the whole number of sites that brings
the die nearest 3.5:1, give two outlines:

============= ====================== ================== ========================= ============
Rows          Core (um)              Utilization        Die (um)                  Die aspect
============= ====================== ================== ========================= ============
438           4,225.56 x 1,191.36    46.1%              4,245.80 x 1,213.12       3.4999
439           4,235.22 x 1,194.08    45.9%              4,255.46 x 1,215.84       3.5000
============= ====================== ================== ========================= ============

The outline of 439 rows is taken, since its utilization lies nearer 46%. Its core is 9,207 sites by 439 rows, 5.057 mm2, with its
lower left corner at (10.12, 10.88) um, and the die measures 5,173,958 um2. The flow takes both as fixed numbers, so a later netlist
changes the utilization and never the outline.

Bank row
~~~~~~~~

The eight reference banks stand in one row along the north edge, banks 0 to 7 from west to east, in orientation MX, with 15 um
halos at both ends and a channel of 60 um above them. The gap between banks is what the core width leaves:

.. math::

   g = \frac{W - 2 \cdot 15 - 8 \cdot 479.78}{7}

At W = 4,235.22 um the gap is 52.43 um. The script stops when g falls under 30 um, which a core narrower than 4,078 um would give.
Soft blockages keep logic out of the gaps and out of a strip of 10 um under the row.

===================================== =================================================================================
Region                                Contents
===================================== =================================================================================
North channel, 60 um                  Port-0 registers of the reference banks, the reference store's read-back register
                                      with its selection of the banks' port-0 data, and the repeaters of the ring's write
                                      bus above the gap east of bank 5
North row                             Reference banks 0 to 7, west to east, MX
Strip under the row, 10 um            No cells, for the routes into the read ports' south pins
Under each bank                       Bank-local read-address and read-data registers with the forwarded-read flag, the
                                      OR chain of read data and flags
Logic band                            Input stage, reference reader, correlator, window bank, window result, frequency
                                      fit, statistics unit and output, from west to east as the placer spreads them, and
                                      the reference store's forward register between the ring region and the correlator
                                      input
South-east                            Statistics banks, MX, lifted 20 um off the south core edge
South edge, under bank 5, 40 um       Fenced: ring node, registers and handshake, and the reference store's answer flag,
west of the statistics                beside the ring pins
===================================== =================================================================================

No orientation gives a whole port to one edge. In MX the read port has ``dout1``, ``clk1`` and ``addr1[0]`` on the south edge,
``csb1`` and ``addr1[3:1]`` on the east edge and ``addr1[7:4]`` on the north edge. Port 0 has its data, mask, clock and ``addr0[0]``
on the north edge and ``csb0``, ``web0`` and ``addr0[7:1]`` on the west edge. Each gap therefore carries the read address bits of the
bank to its west and the port-0 controls of the bank to its east.

Crossing the bank row
~~~~~~~~~~~~~~~~~~~~~

Signals cross the row only in the seven gaps and the two end halos, since the banks block met1 to met4. A gap of 52.43 um holds
about 100 vertical routes on met2 and met4 with the 20% reserve that the router keeps on those layers. The RTL fixes most of the
wires that must cross:

================================================ ============ ===============================================================
Wires                                            Count        Crossing
================================================ ============ ===============================================================
Read-back word to the register file              32           Once, from the north channel above bank 5 to the ring region
Port-0 address against the correlator's address  8 a bank     In a gap beside the bank
Read address to ``addr1[7:4]`` on the north edge 4 a bank     In the gap beside the bank
Ring write bus: data, address, command           45           Once, in the gap east of bank 5, then along the north channel
Forwarded write data                             none         Held by the reference store south of the row
================================================ ============ ===============================================================

This is about 170 crossings, about a fifth of what the gaps hold. The ring's write bus is planned: each of its 45 nets is split by
a repeater in the north channel above the gap east of bank 5, so that it crosses once there and fans out to the eight banks along
the channel. The port-0 data registers stay north of the row. The read-back register and its selection of the banks' port-0 data
are left out of the ring fence and stand in the north channel, so that only the read-back word crosses the row. A forwarded read
takes the write data from the store's forward register south of the row (see Frozen latencies), so no forwarding wire crosses
either. Before this, each bank's port-0 data crossed the row for forwarding and read-back, 256 wires in all. A channel of 60 um
carries the write bus, the read-back selection and the port-0 registers' own wiring along the row.

Placement density
~~~~~~~~~~~~~~~~~

The logic may use the band south of the row, less the statistics banks with their gap, lift and halo: 4,235.22 x 734.40 um less
1,026.99 x 419.26 um, about 2.68 mm2. After routing the block holds about 604,000 um2 of cells and 45,000 um2 of taps in that band
(route-4), 24% of it. The placer packs cells to its target density, so the logic covers the band in the ratio of that figure to the
target. A target density of 0.30 lets the routed logic cover 80% of the band and leaves the rest at its ends and beside the macros
for the tree and for repair. At 0.60 the logic covered 40% of the band, packed between 1,700 and 3,100 um, and left the west third
empty.

Pins
~~~~

Samples, ``clk`` and ``rst_n`` enter on the west edge, results leave on the east edge, both in the logic band. The ring pins sit on
the south edge under the ring region, and ``test_mode``, ``scan_en`` and the scan ports on the south edge west of the statistics
banks. Signal pins use met2 and met3.

Spare cells
~~~~~~~~~~~

Release 1.1 adds spare cells, so that a later change can be made in the metal and via masks alone. The ECO script counts the logic
cells of the routed database as the standard cells with two or more inputs, which leaves out every buffer, inverter and tie, most
of which the tree and the repairs add. Route-7 has 38,435 of them. The spares come to 1% of that count, in groups of nine cells,
so 43 groups are needed. A metal-only change most often adds a gate or two to a cone or gives a register a new enable, so each
group holds two NAND2 and two NOR2 gates, from which any function can be built, two inverters, a buffer for drive or hold, a
2-input multiplexer for an enable and a scan flip-flop. The gates have drive 2 and the buffer drive 4, because a spare is rarely
beside its loads and drives a longer wire than the gate that it replaces.

Each region gets groups in proportion to its logic cells, at least one. The ring region holds 1,949 logic cells, so it gets 2
groups in one line along the fence, 280 um apart. The band south of the bank row needs the other 41. It gets a grid of 18 by 3
points, 235 um by 245 um apart, and every point within 20 um of the statistics banks or the ring region is dropped, which leaves
43. The block therefore holds 45 groups, 405 spares, 1.05% of its logic cells. Detailed placement moves each group to free sites
near its point, with every start cell locked, and on route-7 no start cell moved and no spare stood more than 25 um from its point.

Every input is tied to the value at which it does not control its gate, so a gate that gets one input rewired works at once. NAND2
inputs are tied high and all others low, the flop's clock pin included, so no spare is on the clock tree or on a scan chain.
Outputs are left open. Each group has two sky130_fd_sc_hd__conb_1 tie cells with one free site on either side, since a conb_1 that
abuts some cells breaks the npc.2 rule. One drives the flop, the multiplexer and the buffer (8 pins), and the other drives the
NAND2 inputs high and the NOR2 and inverter inputs low (4 and 6 pins). The spares and their tie nets are dont-touch, so that no
repair sizes, buffers or removes them. Their names begin with ``spare_``, then the region, the group and the kind
(``spare_band_07_nand2_1``).

====================================== ============ ============ ========
Kind and cell                          Logic band   Ring region  Total
====================================== ============ ============ ========
Scan flip-flop, sdfxtp_1               43           2            45
2-input multiplexer, mux2_2            43           2            45
Buffer, buf_4                          43           2            45
2-input NAND, nand2_2                  86           4            90
2-input NOR, nor2_2                    86           4            90
Inverter, inv_2                        86           4            90
Spares                                 387          18           405
Tie cells, conb_1                      86           4            90
====================================== ============ ============ ========

The figures are those of route-7's routed database. The script derives them again from the database that it is given, so the cells
that the functional ECO adds can change the count. On the ECO's database of release 1.1 it counted 38,437 logic cells and placed the
same 45 groups.

Release 2.0 floorplan
~~~~~~~~~~~~~~~~~~~~~

Release 2.0 runs the sample clock at 10 ns in the same outline, with route-7's pins, bank row, statistics banks, power grid and
feed points. The pins are placed from a table written from route-7's routed DEF before placement starts, and the pin placer leaves
them where they are. The units whose place the timing depends on stand in regions sized from their cells' area at 35%, which
repair and clock buffers may enter:

======================================== ================================================================================
Region                                   Place
======================================== ================================================================================
Input register and pulse tracker         100 um wide at the west edge, beside ``s_axis_tvalid``
Delay line, reference read data,         900 um wide under the centre of the bank row, below a 40 um strip kept for the
correlator                               banks' own logic. The read data registers stand there without their AND-OR tree
Output unit                              above the statistics banks to the east edge, 60 um clear of their north pins
Ring node, crossing, register file       560 x 160 um at the south edge under bank 3
Port-0 registers of each bank            the west 300 um of the channel above the bank
Read-back word                           the channel above bank 2, east of its port-0 region
======================================== ================================================================================

The delay line carries the sample about 2 mm once, from the input register to edge 1, and edge 1 reaches either end bank in about
2.3 mm. The ring region under the centre of the row reaches either end bank's port-0 registers in about 2 mm. The write bus
crosses the row in the gaps on both sides of bank 3, 23 nets west and 22 east, each through a repeater in the channel that drives
only the port-0 regions. The read-back word stands above bank 2, so that its 32 bits cross in the gap that takes the western half
of the bus. The window bank, result, fit and statistics are placed by the placer on their connections; with regions of their own,
the region edges and the buffers around them overflowed global routing by thousands of tracks.

Release 2.0 has spare cells from the same recipe, placed before the clock tree. The script counts 42,002 logic cells, 1,962 of them
in the ring region, and places 49 groups: 2 along the ring region and 47 on a grid of 20 by 3 points, 212 um by 245 um apart, in the
band. A group whose point falls in a region joins that region. The block holds 441 spares and 98 tie cells, and no spare stands more
than 30 um from its point.

Release 3.0 floorplan
~~~~~~~~~~~~~~~~~~~~~

Release 3.0 builds release 2.1's RTL into a 2:1 slot of at most 4.0 mm2, with the aspect between 1.98 and 2.02. The RTL, the
function, the ports, the register map, the latencies in clocks, the timing targets and the power goal are those of release 2.1.
The outline, the floorplan, the pin positions, the power grid with its feed points and the clock tree are new, so release 3.0 is
not a drop-in for 2.x. Its sign-off configuration (``signoff/pca_30.toml``) therefore has no frozen table for the outline or the
pins. The floorplan check holds each edge to release 2.1's pin order instead.

The die keeps the margins of 22 sites and 4 rows (m_x = 10.12 um, m_y = 10.88 um). For a whole number of rows the core takes the
most whole sites that keep the die within the slot, and the row count whose die comes nearest 2:1 is taken:

.. math::

   (W + 2 m_x)(H + 2 m_y) \le 4.0\ \mathrm{mm}^2, \qquad \frac{W + 2 m_x}{H + 2 m_y} \approx 2

============= ====================== ================== ========================= ============
Rows          Core (um)              Utilization        Die (um)                  Die aspect
============= ====================== ================== ========================= ============
511           2,812.90 x 1,389.92    60.6%              2,833.14 x 1,411.68       2.0069
512           2,807.38 x 1,392.64    60.6%              2,827.62 x 1,414.40       1.9992
513           2,802.32 x 1,395.36    60.6%              2,822.56 x 1,417.12       1.9918
============= ====================== ================== ========================= ============

The outline of 512 rows is taken. Its core is 6,103 sites by 512 rows, 3.910 mm2, from (10.12, 10.88) to (2,817.50, 1,403.52) um,
and the die measures 3,999,386 um2. Utilization is counted as for the strip, the synthesized cell area and the macro area over the
core area. The synthesized cells of release 2.1's RTL and the ten SRAMs take 2,370,303 um2, of which the SRAMs are 1.907 mm2,
so the utilization is 60.6%, against 46% on the strip. The flow takes the die and the core as fixed numbers.

The SRAMs stand in two rows of five, each row inside a channel at the die edge, with the logic band between the rows. The reference
banks take the four west columns of both rows, bank b above bank b + 4, with port 0 (ring writes and read-back) towards the die
edge and port 1 (the correlator's reads) towards the band. The statistics banks stand at the east end of each row and are turned
the other way. Port 0, their only used port, faces the band and the statistics unit, and port 1, whose clock and chip select are
tied high, faces the die edge. The floorplan script finds the banks by query, derives every position from the core, the macro size
and the minimums below, prints each gap's and channel's width, and stops when one falls under its minimum.

======================== ================================== ============================================================
Place                    Position (um)                      Contents
======================== ================================== ============================================================
North channel, 62.18 um  y 1,341.34 to 1,403.52             Port-0 registers of banks 0 to 3, each in the west 300 um above
                                                            its bank, their port-0 clock gates, and the write-bus
                                                            repeaters above the north gap
North row                y 943.84 to 1,341.34               Banks 0 to 3 in MX, then the north gap of 234.48 um, kept open
                                                            for the write bus, then the phase statistics bank in R0
Logic band, 472.90 um    y 470.94 to 943.84                 A strip of 4 rows (10.88 um) free of cells along each row for
                                                            the routes into the band-side pins, then 4 rows for each
                                                            reference bank's read side and port-1 clock gate, then the
                                                            unit regions from y 497.76 to 919.36
South row                y 73.44 to 470.94                  Banks 4 to 7 in R0, then the ring gap of 234.48 um, then the
                                                            amplitude statistics bank in MX
Ring gap                 x 2,098 to 2,313, up to y 470.56   Ring region: ring node, access crossing, register file, ring
                                                            reset and the read-back word, beside the ring pins
South channel, 62.56 um  y 10.88 to 73.44                   Port-0 registers of banks 4 to 7, each in the west 300 um below
                                                            its bank, their port-0 clock gates, and the write-bus
                                                            repeaters in the 150 um west of the ring gap
======================== ================================== ============================================================

=================================== ========================= ========== ===============================================
Columns                             x (um)                    Minimum    Note
=================================== ========================= ========== ===============================================
End halos                           15 at each core edge      15         Soft blockage
Banks 0 to 3 and 4 to 7             25.12, 552.90, 1,080.68,             Same columns in both rows
                                    1,608.46
Gaps between reference banks        48                        45         104 met2 tracks each, for the read select and
                                                                         address of the bank to the west and the port-0
                                                                         controls of the bank to the east
Gap before each statistics bank     234.48                    200        Takes the rest of the core's width
Statistics banks                    2,322.72                             East end of each row
=================================== ========================= ========== ===============================================

The band must be at least 450 um high and each channel at least 60 um, with the rows on whole standard-cell rows. Soft blockages
keep the placer out of the bank gaps, the row ends, the north gap, the strips along the band edges and the channels outside the
port-0 regions and the ring gap. Taps and repair buffers can still stand there. The placement density is 0.45.

The band is filled by area in the order of the data flow. Each unit region is sized from its unit's synthesized area at a region
utilization of 0.40 and lets repair and clock buffers in:

========================== ======================================================================================================
Region                     Place
========================== ======================================================================================================
Input stage                100 um wide at the west edge, centred on ``s_axis_tvalid``
Front                      The reader's address register, the sample delay line, the reference read data and the correlator,
                           10 um east of the input region, across the unit rows
Window bank                East of the front, across the unit rows
Window result and fit      No region. The placer places them by their connections between the window bank and the statistics
                           banks
Statistics unit            Two boxes across the east end, one along each statistics bank, beyond a 20 um channel kept clear for
                           the bank's port-0 pins and the rows of its port-0 clock gate
Output unit                Between the two statistics boxes, at the east pins
Read side of each bank     The 4 rows along the bank's band edge, west of its port-1 clock gate
Port 0 of each bank        The west 300 um of the channel at the bank's die edge
Macro clock gates          A box 16 um wide on the 4 rows just outside the edge that holds the macro's clock pin
========================== ======================================================================================================

Two regions differ from the plan's. The front starts right after the input region, not at a quarter of the core's width, because at
the quarter point the band west of the front stayed empty and the front's wires overflowed the global route. The window result and
the fit have no region, because a fence around them left repair buffers no room near them and raised the overflow further. The
record "Release 3.0: floorplan and placement" gives the trials.

The ring's write bus leaves the ring gap once for each row. Each of the 45 ring nets that lead to the port-0 registers is split by a
buf_8 repeater for each row that it reaches, one in the north channel above the north gap and one in the south channel west of the
ring gap, 78 repeaters in all. They are fixed and dont-touch, so that placement and repair keep the split.

Signal pins keep release 2.1's layer and shape, and each edge keeps release 2.1's order, read from ``v2/flow/pins.tsv``. The pins of
an edge are spread evenly over its span, each at the middle of its share of the span, on the nearest track of its layer:

===== ====== ===== ======================== ======== ============================================================
Edge  Pins   Layer Span (um)                Pitch    Ports
===== ====== ===== ======================== ======== ============================================================
West  37     met3  y 510.94 to 903.84       10.62    ``clk`` (at y 611.66), ``rst_n``, ``s_axis_*``
East  67     met3  y 510.94 to 903.84       5.86     ``m_axis_*``
South 38     met2  x 2,108.24 to 2,302.72   5.12     Ring, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
===== ====== ===== ======================== ======== ============================================================

The west and east spans are the band less 40 um at each row, and the south span is the ring gap less 20 um at each bank. The north
edge has no pins.

The power grid is release 2.1's on the new outline: met1 rails, met4 stripes and met5 straps 10 um wide at a pitch of 50 um for
each net, with the two nets 25 um apart, running the whole width of the die. That gives 28 straps a net, with centres from y 40.88
to 1,390.88 um for VDD and from y 15.88 to 1,365.88 um for VSS. The straps are the supply pins, fed at both ends on the west and
east die edges, and the sign-off configuration lists both ends of every strap, 5 um inside the die, as the IR analysis's sources.
Each SRAM's met4 ring is joined by the met5 straps that cross it, and the current of each row leaves on the eight or so straps of
each net over it. Taken at 10 mW a bank (the 6.25 mW that the limits add and about 4 mW of the view's own), a row of five banks
draws about 31 mA, about 4 mA a strap. A strap of 2.83 mm has about 8.2 Ohm, so fed at both ends and evenly loaded it drops an
eighth of its current times its resistance, about 4 mV (0.25%), within the 1% that the budget gives met5. The figure rests on the
SRAMs' typical-only views and is an estimate. After a sign-off run you can read the drop along each bank row with
``make v3-bank-row-ir``.

The clock plan below is the target for release 3.0's tree:

================================ =============================================================================================
Item                             Plan
================================ =============================================================================================
Trunk                            From the ``clk`` pin on the west edge east along the middle of the band
Branches                         North and south from the trunk to the band's regions, the bank rows and both channels
Gated branches                   Balanced against the free ones
Root and trunk cells             Bounded in size and placed by their loads
Routed slews                     Release 2.1's step after detailed routing kept, on the routed wires' extraction: the driver of
                                 each tree net whose slew at a load pin exceeds 0.38 ns is sized up. After the repair on the
                                 routed wires, every net over 0.42 ns has its driver sized up or its wire split
Insertion at ss                  Mean ``clk`` insertion at the port registers at most 3.0 ns, against 4.50 ns on route-2.1
Spread                           At most 0.5 ns, against 0.70 ns on route-2.1
================================ =============================================================================================

You can measure insertion and spread by branch with the project's clock-tree script (``make v3-clock-tree``). Release 3.0
as released does not build this plan. Its layout uses the tree builder with release 2.1's settings (sink clustering and a skew bound of 0.25 ns),
which gives a mean of 3.67 ns at the port registers and a spread of 1.05 ns on the routed layout (route-3.0-f), both over their
targets. The record "Release 3.0: first full pass and layout" gives the figures by branch and place and the attempts.

Release 3.1 clock tree
~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is release 3.0 with a designed ``clk`` tree. The RTL (release 2.1's), the function, the ports, the register map, the
latencies, the limits, the outline, the pins, the feed points, the floorplan, the unit regions and the power grid are release 3.0's,
and the placement is release 3.0's to the byte. Only the clock stage and what follows it differ. Release 3.1 is a physical drop-in
for release 3.0: its sign-off configuration (``signoff/pca_31.toml``) holds the outline, the pins and the pin order to route-3.0-f
in a frozen table. The clock insertion and every port arc of the timing views change, so it has timing views of its own. It builds
in ``build/pca-3.1`` with ``make v31-TARGET``.

The tree has three parts: the clock gates split by place, a trunk of fixed buffers from the pin to four taps, and leaf trees that
the tree builder builds under each tap and behind each gate, balanced by the clock stage's own script before timing repair.

Budget
^^^^^^

The budget is derived at ss from the kit's Liberty by ``scripts/clock_budget.py``, which the clock stage runs before it builds the
tree. A stage's delay is the driver's table delay at its load, the wire's capacitance taken from the platform's layer values (met3
at double width and spacing for the trunk, 1.25 times the single-width capacitance and half the resistance), plus the wire's own
Elmore delay. The trunk stage is the longest run of double-width met3 that a ``clkbuf_16`` drives with at most 0.35 ns of slew at
the far end, 750 um at 0.54 ns:

=========================== =========== ================= ===============================================================
Stage                       Delay (ns)  From the pin (ns) Run
=========================== =========== ================= ===============================================================
Root at the pin             0.45        0.45              750 um to the repeater
Repeater                    0.56        1.01              750 um to the centre
Centre                      0.54        1.55              700 um to the centre of its half
Branch                      0.54        2.09              350 um each way to two taps
Tap                         0.41        2.50              The top of its leaf tree
Leaf, two levels            0.78        3.28              About 1,000 um to the farthest sink, the channels' port-0
                                                          registers through the bank gaps
Clock gate, ``sdlclkp_4``   0.35        3.62              Into the builder's buffer behind it
Buffer behind the gate      0.31        3.94              A cluster of 11 registers
=========================== =========== ================= ===============================================================

The taps alone arrive at about 2.1 to 2.5 ns, because 2,450 um of trunk lie between the pin on the west edge and the farthest tap
and each stage of it costs at least 0.45 ns at ss. Behind them, a gated register needs the gate and the buffer that drives its
cluster, and the farthest sinks, in the channels, need about 1,000 um of leaf tree. The latest gated register therefore arrives at
about 3.9 ns, and since the balance brings every register to the latest leaf's time within the spread, the mean insertion cannot
reach 3.0 ns with the pin on the west edge. The target of release 3.1 is a mean insertion at ss at the port registers of at most
4.0 ns, and the spread over all ``clk`` sinks stays at most 0.5 ns. Cells from the pin to a register are 10 to 15 (release 3.0: 13
to 16).

Gates by place
^^^^^^^^^^^^^^

After placement, the clock stage finds every integrated clock gate of ``clk`` by its Liberty and its registers by query
(``v31/flow/clock_gates.tcl``). Every gate takes the largest cell of its family, ``sdlclkp_4``, so that each gate is one stage of
the same delay. A copy's cluster is the most registers that ``sdlclkp_4`` drives within 90% of the 150 ps clock-pin limit at tt,
with a Steiner wire of 0.7 times the square root of the count over a 60 um span: 11 registers. A gate with more registers is split
into as many copies as its registers fill clusters of 11, each cluster cut from its registers by halving the longer side of their
box, and a cluster whose box still spans more than 240 um, four times the derivation's span, is cut again, so that a few far
registers do not stretch one copy across the block. Each copy stands at its cluster's centroid. Every copy shares its original's clock, enable (``GATE``) and test (``SCE``) nets. A
gate with 11 registers or fewer moves to its registers' centroid. The macro clock gates stay at their macros' clock pins.

============================================ =========================================================================
Gates                                        Release 3.1
============================================ =========================================================================
Split                                        109 gates into 584 cells, 475 of them copies, for 5,493 registers
Result rows, window accumulators             32 rows of 64 registers into 6 cells each; 8 accumulators of 151 into 14
Unsplit, moved to their registers            181 gates
Macro clock gates                            18, at their macros' clock pins
============================================ =========================================================================

The split checks by query that every copy's ``GATE`` and ``SCE`` pins lie on its original's nets, and stops otherwise
(``v31/flow/clock_gate_check.tcl``). ``make v31-gate-copies`` runs the same check on the final layout.

Trunk
^^^^^

A root buffer stands at the ``clk`` pin and drives repeaters along the band's middle to the core's centre, where one cell for each
half starts an H-tree: each later cell stands at the centre of its span and drives the centres of the span's two halves. Every path
from the root to a tap therefore has the same wire length and the same cells in the same order. The taps stand at the centres of
four columns of the sinks' spread. All trunk cells are ``clkbuf_16``, fixed at the legal place nearest their point and marked
dont-touch, and their nets are routed at double width and spacing on the clock layers (met3 and met4):

==================================== ===================== ===========================================
Cell                                 Place (um)            Drives
==================================== ===================== ===========================================
``clk_trunk_root``                   11.0, 609.3           The repeater, 696 um east
``clk_trunk_repeater_1``             707.5, 704.5          The centre pair, 702 um east
``clk_trunk_centre_west``, ``_east`` 1,409.4, 707.2        Each a branch cell, 700 um west or east
``clk_trunk_branch_1_0``, ``_1_1``   709.8 and 2,108.6     Two taps each, 350 um west and east
``clk_trunk_tap_0`` to ``_3``        360.2, 1,059.4,       The tap nets, each the root of one leaf tree
                                     1,759.0 and 2,458.2
==================================== ===================== ===========================================

A sink belongs to the tap of its column. The clock stage records every trunk cell, its master, place and nets, and checks them
unchanged after each builder call, after the balance and after timing repair.

Leaf and gated trees
^^^^^^^^^^^^^^^^^^^^

The tree builder is called with the list of every net that it is to build: the four tap nets and every net behind a gate under
them (copies, unsplit gates and macro clock gates), with a skew bound of 0.2 ns and no copies of gates of its own. The flow
copies the tree's inverters next to their loads before its own call of the builder, so that call builds the ``clk`` trees. The hook
behind it builds ``ring_clk`` in a call of its own, with the list of ``ring_clk`` and the 41 nets behind its gates, which leaves the
trunk and the ``clk`` trees alone.

The builder balances each net's sinks but not gated branches against free ones, so the clock stage balances them itself
(``v31/flow/cts_balance.tcl``). It finds every leaf net, the nets that drive register or SRAM clock pins, times the sinks at ss on
placement wires, and sets the target at the latest leaf's mean arrival less 0.3 ns, which leaves about 0.1 ns of the spread to the
routed wires. An early leaf gets the delay cell (``clkbuf_2`` to ``clkbuf_8``, ``clkdlybuf4s15_2`` to ``clkdlybuf4s50_2``) whose
delay at ss comes nearest to its lead without passing it by more than 0.07 ns, ahead of the clock input of the buffer or gate that
drives the leaf (``insert_buffer -load_pins``), so that the cell drives one input pin and its delay is that of the derivation.
Later rounds size each delay cell again by its measured delay, or put a second cell ahead of it. The balance runs in up to four
rounds for ``clk`` and then for ``ring_clk``. The tree's cells are held dont-touch through the timing repair behind the tree,
since the repair resizes and removes buffers that it did not place itself.

Release 3.0's step on the routed database stays: the extraction is read back as SPEF, and every net over 0.42 ns of slew has its
driver sized up or its wire split.

What differs from release 3.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================================== ============================================= ===============================================
Item                               Release 3.0 (route-3.0-f)                     Release 3.1
================================== ============================================= ===============================================
Tree                               The builder from the pin, sink clustering,    Trunk of 10 fixed cells to 4 taps, the
                                   skew bound 0.25 ns                            builder's leaf and gated trees, balanced
Clock gates                        351, each driving all its registers           Every ``clk`` gate an ``sdlclkp_4``; 91 split
                                                                                 into 505 cells by place
Mean ``clk`` insertion at ss,      3.67 ns, target 3.0 ns                        Target 4.0 ns, as derived above
port registers, routed
Spread over all ``clk`` sinks      1.05 ns                                       Target 0.5 ns
Cells from the pin to a register   13 to 16                                      10 to 15
================================== ============================================= ===============================================

You can measure the tree by tap, leaf net and gate with ``make v31-clock-tree`` on placement wires and ``make
v31-clock-tree-routed`` on the routed layout with its extraction. The record "Release 3.1: clock tree and first full pass" gives
the figures.

Power grid
----------

The grid uses met1 rails, met4 stripes and met5 straps. Each macro's met4 ring is joined by the met5 straps that cross it. The supply
pins are the met5 straps, fed at their west and east ends where the chip's trunks join, and the IR analysis takes those ends as its
sources.

The drop is held within 2% of each rail at the slow corner, which is 32 mV at 1.60 V. Each SRAM is taken at 5 mW on top of its
Liberty estimate of about 3 mW, so 8 mW or 5 mA a bank. The eight reference banks draw 40 mA, and their current leaves only on the
straps that cross the north row. A met5 strap 10 um wide has about 2.9 mOhm per um, so 12 Ohm along the 4.2 mm strip. Fed at both
ends and loaded evenly, a strap drops I R / 8 at its middle. Straps of 10 um at a 50 um pitch for each net give eight straps a net
over the 397.5 um row, about 5 mA each, and a drop of 7.5 mV (0.5%). The budget gives met5 1%, and met4, the vias and the rails the
other 1%.

Release 2.1 power
~~~~~~~~~~~~~~~~~

Release 2.0 drew 136.7 mW at ss on the bench's sustained workload. Of that, 62.5 mW is the 6.25 mW that the limits add to each SRAM,
because the IR analysis takes every SRAM as active. That share stays in release 2.1, so the grid and its drop are those of release
2.0, and the power target of 110 mW leaves 47.5 mW for what the timer finds in the netlist, against 74.2 mW in release 2.0.

The largest share that can go is in the macro clock pins. The macro views charge about 9.6 pJ at every rising edge of ``clk0`` and
``clk1``, whether the port is selected or not, so each of the 20 pins drew 1.92 mW at 100 MHz, 38.4 mW in all. With the gates
described under Release 2.1 clock gates, a pin draws only in the clocks in which its port is selected, in the clock after each and
in reset, and the tied ports draw nothing. At most one reference bank reads in a clock, port 0 of the reference banks serves only
ring writes and read-back, and the statistics banks' port 0 takes a few clocks per window, so about 5 mW of the 38.4 mW is expected
to remain. That brings the netlist's share to about 41 mW, with about 6 mW of margin, before the register-group gates save 1 to
3 mW more. These figures rest on the SRAMs' typical-only views and are estimates.

Constraints
-----------

Constraints are written by mode. The functional mode times ``clk`` at 12.5 ns and ``ring_clk`` at 50 ns. Scan shift times both clocks
at 50 ns. Both modes use 0.35 ns setup and 0.05 ns hold uncertainty, a 5% derate early and late on cells and nets, and 10% on the
SRAMs, whose views are typical only. Every input is driven by sky130_fd_sc_hd__buf_4 and every output carries 10 fF. Port budgets count
from the mean clock arrival at the registers.

Paths between the clocks, and from the asynchronous resets, are bounded by a maximum delay of 12.5 ns and have no hold check. In the
functional mode ``test_mode`` and ``scan_en`` are held low by case analysis, as the chip holds them, and in scan shift both are held
high with both resets released. These are the only exceptions, and the run record on timing exceptions gives the endpoints that each
one covers. The layout flow reads constraints of its own, which free ``scan_en`` again under the same 12.5 ns bound, so that the
shift paths get hold repair.

The SRAM Liberty's 0.04 ns transition limit on address and mask pins is met by no cell, so those pins are listed with their reason
and held to the constraint file's own transition limit. SRAM timing and power rest on typical-only models and are estimates.
