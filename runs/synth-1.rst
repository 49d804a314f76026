synth-1: first synthesis and the accumulator count
==================================================

The first synthesis of the whole block read every unit at full size, with the ten SRAMs as macros, registers kept as written and
clock gates as instantiated, at the slow corner against 12.5 ns.

=========== ============= ============ =========== ================================
ACC_COUNT   Cells         Logic cells  Registers   Cell and macro area (um2)
=========== ============= ============ =========== ================================
16          48,491        47,797       11,768      2,397,059
8           39,365        39,345       10,550      2,319,881
=========== ============= ============ =========== ================================

Logic cells leave out buffers and tie cells. Each accumulator of the window bank costs about 1,060 cells, so 8 accumulators come
nearest the planned 38,000 and ACC_COUNT was set to 8. With 8 accumulators a window at the shortest stride of 16 samples can be at
most 128 samples long. The plan's estimates were short for the fit (about 9,500 cells against 5,000) and the output unit (about
3,700 against 1,500, most of it the 32-beat FIFO in flops).

Synthesis estimated the 12.5 ns clock met with 0.08 ns to spare at 8 accumulators. Its latest path ran through an accumulator adder of
the window bank.
