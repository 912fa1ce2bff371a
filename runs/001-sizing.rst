001 and 002: first synthesis and the FIFO depth
===============================================

The first synthesis of each level (``make counts``, slow-corner Liberty of
the cells and SRAMs, technology LEF for wires, registers kept under their
RTL names) gave far fewer cells than the plan's estimate of about 15,000 a
lane and 15,000 for the top's own logic.

============================== ========= ========== ========== ============
netlist                        cells     no buffers flops      clock gates
============================== ========= ========== ========== ============
lane, FIFO depth 32 (001)      4,834     4,534      2,194      43
lane, FIFO depth 48 (002)      5,727     5,346      2,596      59
top, lanes as black boxes      4,426     4,338      3,172      52
all levels at depth 48         27,334    25,722     13,556     288
============================== ========= ========== ========== ============

The lane's registers are the pixel pipeline (four stages of a 96-bit beat,
widening to 352 bits of region and threshold after the join), the FIFO and
the decoder. The top's are mostly the 1,428 east station flops, the 404 west
station flops, and the ring's staging and hold registers. Nothing in the RTL
is padded or cut to reach a size.

The depth check of the reference model (``python3 -m model.depth --range 16
48``) finds no underrun at any depth from 16 to 48, with a lowest FIFO fill of
10 entries at depth 16 and 14 from depth 21 upwards. Within that range the
depth that comes nearest the planned size is the largest, so
``LOOKAHEAD_DEPTH`` is set to 48 (commit 33af60c). All levels then count
27,334 cells against the planned 75,000, so the planned size is corrected to
the synthesized one rather than met by padding. The lane's locked limit of
30,000 cells and the top's of 30,000 stay far above what synthesis gives.
