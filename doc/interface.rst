Ankara-PCA interface
====================

You connect Ankara-PCA to the digital down-converter on its west edge, to the host interface on its east edge and to the register
ring on its south edge. Samples enter on an AXI4-Stream without backpressure, records leave on an AXI4-Stream with valid and ready,
and the ring carries register accesses as byte frames on a clock of its own. This page gives what is seen at the ports and in the
registers, in enough detail to verify the block from it.

Ports
-----

========================== ===== ===== ========= ===== ==========================================================================
Port                       Dir   Width Clock     Edge  Function
========================== ===== ===== ========= ===== ==========================================================================
``clk``                    in    1               west  Sample clock, 80 MHz
``rst_n``                  in    1     async     west  Sample-domain reset, active low
``s_axis_tvalid``          in    1     clk       west  Sample valid, no backpressure
``s_axis_tdata``           in    32    clk       west  I in [11:0], Q in [27:16], signed; bits [15:12] and [31:28] are ignored
``s_axis_tuser``           in    2     clk       west  [0] first sample of a pulse, [1] last sample of a pulse
``m_axis_tvalid``          out   1     clk       east  Record beat valid
``m_axis_tready``          in    1     clk       east  Host ready
``m_axis_tdata``           out   64    clk       east  Record beat
``m_axis_tlast``           out   1     clk       east  Last beat of a record
``ring_clk``               in    1               south Ring clock, 20 MHz, asynchronous to ``clk``
``ring_rst_n``             in    1     async     south Ring-domain reset, active low
``ring_in_valid``          in    1     ring_clk  south Ring byte valid
``ring_in_data``           in    8     ring_clk  south Ring byte
``ring_out_valid``         out   1     ring_clk  south Ring byte valid
``ring_out_data``          out   8     ring_clk  south Ring byte
``test_mode``              in    1     static    south Test mode: resets under tester control
``scan_en``                in    1               south Scan shift enable, also the clock gates' test enable
``scan_in``                in    8               south Scan chains 0 to 7
``scan_out``               out   8               south Scan chains 0 to 7
========================== ===== ===== ========= ===== ==========================================================================

In functional use, hold ``test_mode`` and ``scan_en`` low. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``ring_clk`` flops.

Samples
-------

A beat is accepted in every clock with ``s_axis_tvalid`` high. ``s_axis_tuser`` is read only on accepted beats.

* Markers open and close a marker frame whether or not the block is enabled. A pulse starts at a beat with ``tuser[0]`` set while
  CONTROL.enable is 1, and its first sample has index 0. A frame that opens while the enable is 0 is ignored until it closes or a
  start marker without ``tuser[1]`` inside it finds the enable at 1, which starts a pulse and sets STATUS.marker_error.
* The pulse ends at a beat with ``tuser[1]`` set, which is its last sample. A beat with both bits set outside a frame is a one-sample
  pulse.
* A start marker inside a frame sets STATUS.marker_error and ends the running pulse, if there is one, at its last accepted sample
  with end flag 1. Without ``tuser[1]`` it starts a new pulse while the enable is 1. A beat with both bits set inside a frame closes
  the frame and starts no pulse, also in a frame that opened while the enable was 0.
* A last marker outside a frame is ignored and sets STATUS.marker_error. Beats outside a pulse are ignored.
* Samples past index 2,047 are dropped, and the pulse ends with end flag 0 set when its last marker or the next start arrives.
* Markers on a beat with ``s_axis_tvalid`` low have no effect.
* The enable is read only at a pulse start, so a pulse that started runs to its end.

Releases 1.0, 2.0 and 2.1 differ in one case. A beat with both bits set inside a frame that opened while the enable was 0 starts a
one-sample pulse there when the enable is 1 at that beat, which takes a pulse number and gives a pulse record.

The window length L and the stride S that stand in WINDOW when a pulse starts are used for the whole pulse, together with the
stride's square. One write sets both, so a pulse always uses a pair that was written as a pair. A pair is legal when 32 <= L <= 256,
16 <= S <= 256 and L <= ACC_COUNT x S. If the pair is illegal when a pulse starts, that pulse uses the pair of the last pulse that
started with a legal pair (64 and 32 after reset) and STATUS.config_error is set. The pulse record names the pair that its pulse
used.

Records
-------

A window record is three 64-bit beats and a pulse record is two, with ``m_axis_tlast`` on the last beat of each. A window record
follows every window of a pulse, and a pulse record follows the last window record of each pulse. Records keep the order of the
events that made them.

Window record:

====== ========= =================================================================================
Beat   Bits      Field
====== ========= =================================================================================
0      [63:60]   Type, 1
0      [59:52]   Pulse number, modulo 256, counted from reset
0      [51]      0
0      [50:44]   Window position w
0      [43:32]   Amplitude, unsigned
0      [31:20]   Residual phase, signed, full turn 4,096 (for window 0, its measured phase)
0      [19:16]   0
0      [15:0]    Measured window phase, full turn 65,536
1      [63:32]   Frequency estimate omega, signed, full turn 2^32 per sample
1      [31:0]    Phase estimate phi0 at the window, full turn 2^32
2      [63:32]   Sample energy of the window, unsigned
2      [31:0]    Reference energy of the window divided by 256, unsigned
====== ========= =================================================================================

The energies are the sums of I^2 + Q^2 over the window's samples and over its reference samples. Both fit their fields, because
the sample energy is at most 2^31 and the reference energy at most 2^39. The division by 256 drops the remainder.

Pulse record:

====== ========= =================================================================================
Beat   Bits      Field
====== ========= =================================================================================
0      [63:60]   Type, 2
0      [59:52]   Pulse number
0      [51:44]   Windows produced
0      [43:32]   Samples taken, 1 to 2,048
0      [31:25]   0
0      [24:16]   Window length L of the pulse
0      [15:13]   0
0      [12:4]    Stride S of the pulse
0      [3:2]     0
0      [1]       The pulse was ended by a start marker
0      [0]       Samples past 2,048 were dropped
1      [63:32]   Last frequency estimate of the pulse, 0 if it had no window
1      [31:0]    Last phase estimate of the pulse, 0 if it had no window
====== ========= =================================================================================

``m_axis_tdata`` and ``m_axis_tlast`` hold while ``m_axis_tvalid`` is high and ``m_axis_tready`` low, and ``m_axis_tlast`` is low
while ``m_axis_tvalid`` is low. The output FIFO holds 32 beats.
A record enters it only if all its beats fit, three for a window record and two for a pulse record. The beats are counted at the
start of the clock in which the record is offered, so a beat that leaves in that clock makes no room. Otherwise the whole record is
dropped, STATUS.record_dropped is set and DROP_COUNT increments. The pipeline never waits for the host, so a host that stops reading
loses whole records and never a part of one. A reset of the sample domain is the one exception, described under Resets.

Register ring
-------------

A frame is a run of bytes with ``ring_in_valid`` high, and at least one idle clock separates frames. Byte 0 is the destination node,
byte 1 the frame's total length in bytes (3 to 16). This node's address is 0x5A.

Request to this node, always 9 bytes:

====== =================================================================
Byte   Content
====== =================================================================
0      0x5A
1      9
2      Command: 0x01 read, 0x02 write
3, 4   Word address, high byte first
5-8    Write data, most significant byte first (0 in a read)
====== =================================================================

Response, 9 bytes, sent to the ring master:

====== =================================================================
Byte   Content
====== =================================================================
0      0x00
1      9
2      Status: 0x00 done, 0x01 sample domain in reset, 0x02 bad address, 0x03 bad command
3, 4   Word address
5-8    Read data, most significant byte first (0 for a write and on an error)
====== =================================================================

Keep at most one request outstanding to this node. Frames to other nodes pass through unchanged. A frame to this node whose length
byte is not 9, or that ends before or after its ninth byte, is consumed and dropped without a response. A bad command is answered
0x03 whatever its address, also while the sample domain is in reset. Any other request that arrives while the sample domain is in
reset is answered 0x01, also one to a bad address (see Resets).

Registers
---------

Addresses are word addresses. Data is 32 bits.

=============== ================= ======== =========== ================================================================================
Address         Name              Access   Reset       Content
=============== ================= ======== =========== ================================================================================
0x0000          ID                RO       0x50434131  Block identifier
0x0001          CONTROL           RW       0           [0] enable, [1] arm a statistics run, writing 0 has no effect (reads 1 while
                                                       armed)
0x0002          WINDOW            RW       0x00200040  L in [8:0], S in [24:16]; one write sets both and computes S squared
0x0004          STATS_PULSES      RW       256         N in [8:0], 1 to 256; 0 or more than 256 counts as 256
0x0005          STATUS            RO, W1C  0           [0] stats done, cleared when the next run starts, [1] stats running,
                                                       [2] stats armed, [8] record dropped, [9] config error, [10] marker error.
                                                       Bits 8 to 10 clear when written with 1
0x0006          DROP_COUNT        RO       0           Records dropped, saturating at 65,535; any write clears it
0x0007          PULSE_COUNT       RO       0           Pulses ended since reset, wrapping
0x0008          STATS_COUNT       RO       0           Pulses accumulated in the current or last statistics run
0x1000-0x17FF   REFERENCE         RW       kept        Reference sample k at 0x1000 + k: I in [15:0], Q in [31:16], signed
0x2000-0x20FF   STATS_PHASE       RO       0           Position w: 0x2000 + 2w sum of residual phase (signed), 0x2001 + 2w sum of
                                                       squares; position 0 sums the phase relative to the run's first window 0
0x2100-0x21FF   STATS_AMPLITUDE   RO       0           Position w: 0x2100 + 2w sum of amplitude, 0x2101 + 2w sum of squares
=============== ================= ======== =========== ================================================================================

An access to any other address, 0x0003 included, or a write to a read-only address other than STATUS and DROP_COUNT, answers status
0x02 and changes nothing. Bits of a register that are not listed read 0 and ignore writes.

Window 0 has no prediction, because the fit starts each pulse afresh, so its residual is its measured phase. The statistics refer it to
the run instead: the first update of position 0 in a run keeps its residual as the run's reference and adds 0, and every later update of
position 0 adds its residual minus the reference, modulo 4,096, as a signed 12-bit number from -2,048 to 2,047. Position 0 therefore
sums the pulse-to-pulse phase of window 0 whatever its absolute phase. The reference is taken again in every run.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Ring write of reference word k in the clock that the correlator reads word k
     - The read returns the old word. The write waits exactly one clock and then lands. Writes never wait longer.
   * - Ring read of reference word k while it is being read for a sample
     - Both return the stored word. The ring uses the other port.
   * - Ring write of reference word k while word k is read for two pulses in a row (back-to-back one-sample pulses)
     - The first read returns the old word and the write waits one clock. The second read returns the new word, taken from the write.
   * - Window result, pulse end, arm and pulse start reaching the statistics unit in one clock
     - They act in that order, so an arm in the clock of a start begins the run at that start. A one-sample pulse that starts a run
       is not counted in it. The run length is taken when the run is armed, and arming again during a run also changes that run's
       length.
   * - Status event and a write of 1 to its STATUS bit in one clock
     - The bit stays set. A drop in the clock that DROP_COUNT is cleared leaves the count at 1.
   * - Statistics update and ring read of the same statistics word
     - The update has priority on port 0, and the ring read waits for a free clock (at most 16). The read returns the word before or
       after the update; which one is not specified.
   * - Ring write of CONTROL bit 1 during a run
     - Arms a new run, which starts at the next pulse start that reaches the statistics unit and clears the old run's sums.
   * - Ring read of statistics during a run
     - Returns sums that may cover different pulse counts. Positions not yet updated in the run read 0.
   * - Ring write of WINDOW or CONTROL.enable during a pulse
     - Takes effect at the next pulse start.
   * - Ring write of WINDOW during a statistics run
     - The run goes on, and its positions sum windows of both pairs from the next pulse start on. The pulse records show where the
       pair changed. Arm a new run after changing the pair.
   * - Output FIFO full while records are due
     - The record is dropped whole, with STATUS.record_dropped and DROP_COUNT.
   * - Window record and pulse record due in the same clock
     - The window record is sent first.
   * - Response due while a passing frame arrives
     - The response waits for the end of the frame being sent. Passing frames that arrive during a response wait in a 32-byte FIFO.

Resets
------

Each domain has its own reset, and a reset of one domain alone clears only that domain. SRAM contents survive a reset of either
domain. No port accepts a transfer while the logic behind it is in reset.

================ ===================================================================================================================
Reset            Effect
================ ===================================================================================================================
``rst_n``        Clears the sample domain: pulses in progress, the pipeline, the output FIFO, the statistics run state and the
                 registers, which return to their reset values. Every statistics position is marked, so statistics read 0 until a new
                 run updates them. The reference words are kept. The reset asserts as soon as ``rst_n`` falls, and
                 ``m_axis_tvalid`` falls with it. Every flop that it clears does so at the first or second ``clk`` edge after the
                 fall. The reset ends at the second ``clk`` edge after ``rst_n`` rises. In between, samples are ignored and
                 ``m_axis_tvalid`` is low. A beat at the second ``clk`` edge after the rise is ignored, and one at the third is
                 taken.
``ring_rst_n``   Clears the ring node and the ring side of the access handshake. It asserts at once and ends at the second
                 ``ring_clk`` edge after ``ring_rst_n`` rises. ``ring_out_valid`` is low during the reset, and a frame in flight is
                 lost. The node takes a frame whose first byte it samples at the fourth ``ring_clk`` edge after the rise or later,
                 once it has sampled ``ring_in_valid`` low at the third or later.
================ ===================================================================================================================

``clk`` need not run while ``rst_n`` is low. A reset that ends before ``clk`` starts, as at power-on while the down-converter is itself
in reset, holds the sample domain in reset until the second ``clk`` edge. ``m_axis_tvalid`` is low from the moment ``rst_n`` falls, ring
accesses are answered at once with status 0x01, and every flop that the reset clears does so at the first ``clk`` edge. The reference
words are unknown after power-on, so load them once ``clk`` runs.

``rst_n`` is also the reset of the record stream at both of its ends, since AXI4-Stream has one reset for master and slave. Reset the
host's receiving interface with ``rst_n`` as well. A reset withdraws ``m_axis_tvalid`` also between two beats of a record, and the beats
of that record that the host has already taken must be discarded. The first beat after the reset is the first beat of a record.

The ring side takes a request, or refuses it at once with status 0x01, at the third ``ring_clk`` edge after the edge that samples
its ninth byte. Below, the time of a request is the time of that edge.

Accesses in flight:

* A request that the ring side takes while the sample domain is in reset is answered with status 0x01 and is not executed. The ring
  side sees ``rst_n`` fall through a two-flop synchronizer on ``ring_clk``, so it can still take a request at the first two
  ``ring_clk`` edges after the fall. It answers that request with 0x01 at the third edge, and the sample domain never executes it
  (see the derivation below). The ring side also holds the sample domain's reset for a stretch after it ends, plus up to 3
  ``ring_clk`` periods of synchronization, so a request that it takes in that time is answered with 0x01 at once. Retry it. The
  stretch lasts 6 ``clk`` periods in releases 1.0 and 1.1 and 8 in release 2.0.
* A ring access under way when the sample domain is reset is answered with status 0x01. It has been executed once or not at all.
* After its reset the sample domain serves no request until its stretch of the reset has ended and it has seen the request low. A
  request that it sees before then is not executed, because it may have been executed before the reset, or the ring side took it
  before it saw the reset and answers it 0x01.
* When the ring domain is reset during an access, the sample domain executes that access once if it has taken the request, and not
  at all otherwise, and raises no acknowledge. No response is sent. The request falls as the ring reset asserts, and the sample
  domain sees it low and drops any acknowledge within 3 ``clk`` periods. After its reset the ring side leaves its wait state on the
  reset values of its synchronizers, without seeing the acknowledge low. This is harmless, because its next request needs a whole
  request frame after the release, at least 10 ``ring_clk`` periods, by which time the acknowledge has long fallen.

Release 1.0 differs in the third rule. Its sample domain served requests again from the first clock after its reset in which it saw
the request low. A request that the ring side took at the second ``ring_clk`` edge after the fall of an ``rst_n`` shorter than about
100 ns reached the sample domain only after that clock, so it was executed and still answered 0x01, and a retry repeated it.

Minimum lengths:

* ``rst_n`` must stay low for at least 4 ``clk`` periods, with ``clk`` running or not. That is 50 ns for the 80 MHz part (releases 1.0
  and 1.1) and 40 ns for the 100 MHz grade (release 2.0). The synchronizer clears as soon as ``rst_n`` falls and keeps the reset high
  until the second ``clk`` edge after ``rst_n`` rises, so every control flop of the domain sees the reset at two edges at least, where
  one clears it. The clear needs far less than 40 ns. The length is set by the ring side, which sees the reset up to two ``ring_clk``
  periods late, and by the stretch, which lasts 6 ``clk`` periods after the reset ends in release 1.1 and 8 in release 2.0. Both are
  longer than one ``ring_clk`` period, so that the ring side sees even the shortest reset.
* ``ring_rst_n`` must stay low for at least 3 ``ring_clk`` periods (150 ns), which is at least two ring clocks plus three sample clocks.
  The reset asserts asynchronously, so one ring period would clear the domain. The request falls as the reset asserts, and the
  sample domain sees it low and drops its acknowledge within three of its clocks, so the acknowledge is low before the reset ends.

In release 1.1 the rule for a request that the ring side takes just after ``rst_n`` falls follows from these times, with ``rst_n``
low for L, the ``clk`` period T (12.5 ns) and the ``ring_clk`` period P (50 ns). Times count from the fall of ``rst_n``.

============================================================== ===================== ==================
Event                                                          Time                  At L = 50 ns
============================================================== ===================== ==================
Last request that the ring side takes before it sees the reset at most 2P            at most 100 ns
Ring side answers that request 0x01, and the request falls     at most 3P            at most 150 ns
Sample domain's reset ends, second ``clk`` edge after the rise more than L + T       more than 62.5 ns
Stretch ends, 6 ``clk`` periods later                          more than L + 7T      more than 137.5 ns
Earliest clock at which the sample domain serves again         more than L + 8T      more than 150 ns
Sample of the request that this clock reads                    more than L + 6T      more than 125 ns
First request that the ring side takes after the stretch       more than L + 7T + 2P more than 237.5 ns
============================================================== ===================== ==================

The sample domain reads the request through its own two-flop synchronizer, so its first chance to serve again reads the request as it
stood more than L + 6T after the fall. The last request taken before the ring side saw the reset rose at most 2P after the fall, so
the sample domain sees it, as long as L + 6T is at least 2P + T, that is L of 37.5 ns or more. The four periods meet this with one
``clk`` period to spare. The request is then either still high, and the sample domain waits until it falls after the ring side's
answer of 0x01, or it has fallen already after that answer. In both cases it is not executed. The sample domain sees the request low
again at most 3P + 3T (187.5 ns) after the fall, well before the ring side can take a new request, so no new request meets a sample
domain that still waits.

The same rule at T = 10 ns needs L of at least 50 ns, against the 40 ns that 4 periods give. A request that the ring side takes at
the second ring edge after the fall can then reach the sample domain after it has armed again, and is executed and answered 0x01.
Release 1.1 is therefore specified for 80 MHz only.

Release 2.0 stretches the reset by 8 ``clk`` periods instead, and the derivation counts the crossing's delay D as well. The request
crosses from ``ring_clk`` to the sample domain's synchronizer on a path bounded by a max delay of one ``clk`` period. D is that
bound, 10 ns at T = 10 ns, and is taken as 12.5 ns at T = 12.5 ns. Both columns take L at its minimum of 4T.

============================================================== ===================== ============ ==============
Event                                                          Time                  T = 10 ns    T = 12.5 ns
============================================================== ===================== ============ ==============
Last request that the ring side takes before it sees the reset at most 2P            100 ns       100 ns
That request reaches the sample domain's synchronizer          at most 2P + D        110 ns       112.5 ns
Ring side answers that request 0x01, and the request falls     at most 3P            150 ns       150 ns
Sample domain's reset ends, second ``clk`` edge after the rise more than L + T       50 ns        62.5 ns
Stretch ends, 8 ``clk`` periods later                          more than L + 9T      130 ns       162.5 ns
Earliest clock at which the sample domain serves again         more than L + 10T     140 ns       175 ns
Sample of the request that this clock reads                    more than L + 8T      120 ns       150 ns
First request that the ring side takes after the stretch       more than L + 9T + 2P 230 ns       262.5 ns
============================================================== ===================== ============ ==============

The sample domain's first chance to serve again reads the request as it stood more than L + 8T after the fall. The last request
taken before the ring side saw the reset has reached the synchronizer by 2P + D, so the sample domain sees it as long as L + 8T is
at least 2P + D. That is L of 30 ns or more at T = 10 ns and of 12.5 ns or more at T = 12.5 ns. The four periods meet this with one
``clk`` period to spare at T = 10 ns and three at T = 12.5 ns. As in release 1.1, the request is then still high or has fallen after the
answer of 0x01, and it is not executed. The sample domain sees it low again at most 3P + D + 2T after the fall (180 ns at T = 10 ns,
187.5 ns at T = 12.5 ns), well before the ring side can take a new request.

Ring pass-through
-----------------

A passing byte takes 2 ``ring_clk`` periods through the node when no response is being sent. A response starts only between frames,
after an idle output clock, and takes 9 bytes and one idle clock after it. Passing bytes that arrive meanwhile wait in the FIFO. The
node accepts a request only after its previous response has left, and a request frame is consumed, which frees as many output clocks
as its response takes. The longest pass-through delay is therefore 2 + 9 + 1 = 12 ``ring_clk`` periods, and the FIFO holds at most 10
of its 32 bytes.
