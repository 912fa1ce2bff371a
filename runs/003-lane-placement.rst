003: trial placement of the lane
================================

The lane (RTL 33af60c, ``LOOKAHEAD_DEPTH`` 48) was taken through detailed
placement by ``make lane-place lane-report`` on an outline derived from its
synthesized area at 53% utilization: 1,787.04 x 544.32 um (3.28:1). The SRAM
row fixes the width (four macros of 416.64 um and three 20 um gaps make
1,726.56 um), so the aspect lands above 3:1 where the utilization is held.

.. image:: lane-placed.png

Timing at the slow corner, with 5% OCV, 0.25 ns of uncertainty, scan flops in
and ideal clocks:

===================================== ========= ========
point                                 WNS (ns)  TNS (ns)
===================================== ========= ========
after resizing, before setup repair   -0.828    -11.2
after setup repair at placement       +0.914    0.000
===================================== ========= ========

The miss before repair was ``in_swath_start`` to ``u_fifo.fill[4]``, 20
cells, where two minimum-size gates (``a21oi_1`` at 1.39 ns and ``nand3_1``
at 2.18 ns) drove about 0.13 pF of wire. Sizing alone cleared it, so the RTL
needed no change. The worst path after repair is an SRAM read:

::

   0.000    0.000 ^ u_run_bank0.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
   6.770    6.770 ^ u_run_bank0.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x32_c2_bm_bist)
   0.151    6.920 ^ rebuffer4856/X (sg13g2_buf_8)
   0.002    6.923 ^ u_decoder.bank0_code[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)

Every SRAM read path goes from DOUT straight into its own register (finding
R8 of the plan review):

=============================================== ============ ==================
read path                                       bits timed   worst slack (ns)
=============================================== ============ ==================
run bank 0 to ``u_decoder.bank0_code``          27           +0.969
run bank 1 to ``u_decoder.bank1_code``          27           +0.914
threshold bank 0 to ``u_join.bank0_record``     24           +1.904
threshold bank 1 to ``u_join.bank1_record``     24           +2.447
=============================================== ============ ==================

The untimed bits are DOUT bits that nothing reads (code bits 28:24 and record
bits 31:24). Global routing of the placed lane shows no overflow, with Metal3
the busiest layer at 35% and the tightest cell at 73%. Hold at the fast corner
was -0.483 ns into the SRAMs' ``A_DIN`` pins before the clock tree; hold
repair after the tree is not run yet. The layout was not routed in this run.
