Kept registers
==============

The synthesis script keeps every register of the RTL, so that the sign-off's RTL check can pair the netlist's registers with
the source by name. That policy also keeps registers that are constant, or equal to another register or its complement, from
reset on, which a synthesis without it would drop or join. Such a register is dead RTL. The frozen RTL (commit 73d57e2) was
searched for them, they were removed at their source, and the search was repeated until it found none.

How the list is made
--------------------

The same synthesis script runs twice on one RTL, once under the policy that keeps every register and once under the free
policy, and each run writes its register record. A register bit that the kept netlist holds and the free one drops or joins is
kept only by the policy, and its cause (constant 0 or 1, equal to or the complement of another bit) is taken from the free
run's record. Both runs use the tool folder's make file with 4 threads::

    make -f Makefile -f tools/kept_registers.mk kept-registers BUILD=build/keptregs/head NUM_CORES=4
    make equivalence BUILD=build/keptregs/head NUM_CORES=4
    signoff run signoff/pca.toml --only design,bench --out build/keptregs/bench

Each run was made in an export of the commit under test in ``build/keptregs/``, since the work tree held other uncommitted
changes. The first two commands were repeated for the frozen RTL and for the state after the first removal.

What the search found
---------------------

The first search, on the frozen RTL, found 26 register bits, all of them arithmetic facts that the RTL stored anyway. None was
the complement of another bit, and none was a synchronizer stage or a copy made on purpose.

=================================== ================ =======================================================================
Module (instance)                   Cause            Register bits
=================================== ================ =======================================================================
pca_correlator (u_correlator)       constant 0       er_low_i[1], er_low_q[1], es_low_i[1], es_low_q[1], es_high_i[17],
                                                     es_high_q[17]
pca_freq_fit (u_freq_fit)           constant 0       moment1_shift[5:4], moment2[7:1], moment2_shifted[1], [3], [5] and [7]
pca_freq_fit (u_freq_fit)           constant 1       moment2[0]
pca_regs (u_regs)                   constant 0       wdata_square[1]
pca_stats_lane (u_lane_amplitude)   constant 0       value[12], square[1]
pca_stats_lane (u_lane_phase)       constant 0       square[1], square[23]
pca_stats_lane (u_lane_phase)       equal to         value[12], equal to value[11]
=================================== ================ =======================================================================

Once these were gone, the second search found 34 more bits. With ``wdata_square[1]`` removed, bit 1 of the stride square could
be followed along its whole path, from the register write to the fit, where the first search had not followed it.

=================================== ================ =======================================================================
Module (instance)                   Cause            Register bits
=================================== ================ =======================================================================
pca_regs (u_regs)                   constant 0       cfg_stride_sq[1]
pca_input (u_input)                 constant 0       in_stride_sq[1], pulse_stride_sq[1], start_payload[1] to [5], bit 1
pca_correlator (u_correlator)       constant 0       start_stride_sq_1[1], prod_start_stride_sq[1]
pca_window_bank (u_window_bank)     constant 0       start_stride_sq_1[1], start_stride_sq_2[1], win_start_stride_sq[1]
pca_window_result (u_window_result) constant 0       start_payload[0] to [17], bit 1
pca_freq_fit (u_freq_fit)           constant 0       next_stride_sq[1], stride_sq[1], square_digits[1]
=================================== ================ =======================================================================

The third search, on commit d5b48a2, found none::

    kept_registers: build/keptregs/head/kept_registers/keep/registers.tsv: 10546 register bits
    kept_registers: build/keptregs/head/kept_registers/free/registers.tsv: 10546 register bits
    kept_registers: 0 register bits are kept only by the register policy

How they were removed
---------------------

Each bit was removed where the RTL stores it, and the value is rebuilt from a constant or from another register where it is
read (commit f6a9945, and d5b48a2, which takes back a change of the top that does not belong to it).

- Correlator. A word times its own low bits ends in the square of those bits, whose bit 1 is always 0, and a sample times its
  own high part is never negative and below 2^17. The low energy products are stored without bit 1, and the high ones as 17
  bits without a sign.
- Fit. The second moment starts at 1 and grows in steps of 256, so its low byte is always 1 and only the bits above it are
  stored. In the determinant update, the 1 of that byte moves two places a step, so the copy that is shifted stores only the
  upper part, and the 1 is put back where the stage marker of the step says. The first moment has 31 bits, so its shift is
  stored in 4 bits.
- Statistics lanes. The value is stored as its 12 bits and extended to 13 where it is read. The square is stored without bit 1,
  and in the phase lane without bit 23, since a signed 12-bit value squares to at most 2^22.
- Stride square. Bit 1 of a square is always 0 and bit 0 equals bit 0 of the stride, which travels beside it, so the register
  unit stores bits 16 to 2 and these alone travel to the fit. The fit takes the square's last digit from the stride's digits.
  Bit 0 was not on the list, but it goes with bit 1, so that the square travels as one range of bits.

Results
-------

======================================================== ================== ==================
Figure                                                   Before (73d57e2)   After (d5b48a2)
======================================================== ================== ==================
Register bits kept only by the policy                    26, then 34        0
Registers, netlist with every register kept              10,550             10,451
Cells, netlist with every register kept                  39,635             39,667
Cell and macro area, netlist with every register kept    2,321,775.6 um2    2,319,682.4 um2
Registers, free netlist                                  10,524             10,451
Cells, free netlist                                      39,014             40,052
Cell and macro area, free netlist                        2,318,209.7 um2    2,321,814.4 um2
Bench (15 runs)                                          pass               pass
Placed netlist proved equal to the RTL                   yes                yes
======================================================== ================== ==================

The block now stores 99 fewer register bits and 2,093 um2 less cell area. Besides the 60 bits of the two lists, 39 went with
them: bit 0 of the stride square at its 35 places, and the four even bits of the shifted second moment's low byte, which the
stage markers now give. The cell count rose by 32, since synthesis draws the
logic anew after any change of the text. After the first removal alone, the kept netlist held 39,489 cells and 10,520
registers.

The policy that keeps every register stays. Both netlists now hold the same 10,451 registers, so the policy no longer keeps any
register that the free synthesis would drop. The difference in cells between them comes from how the logic between the
registers is built: the free netlist had 621 fewer cells before and has 385 more now. The sign-off's RTL check was not run on
a free netlist, since it needs a routed layout, so nothing shows that the check would pass without the policy.

What failed or was not checked
------------------------------

- ``make equivalence`` failed once in each new build folder: the make call reads the list of SRAM views before its own setup
  step writes it, so the reference was written without the SRAM views. The second call in the same folder passed.
- The bench and the equivalence check show that the new RTL does what it did. A direct proof of the new placed netlist against
  the frozen RTL was tried twice and ended with no answer both times. From free start states it found no pairing of the
  registers, since the removed bits leave registers of the frozen RTL without a partner. From both resets held for 8 clocks it
  ran out of its 25-minute budget with no difference found.
- By reading, bit 23 of ``er_high_i`` and ``er_high_q`` in the correlator is always 0 too, since a 16-bit word times its own
  high byte is never negative and below 2^23. The search did not find it, so it was left as it stands.
- The 95 register bits that nothing reads have no cell under either policy and were not part of this search.
- Coverage, mutants and the layout were not run on the new RTL here.
