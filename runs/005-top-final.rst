005: the top from placement to GDS, first whole sign-off
========================================================

The top (RTL 8a71998) was built on four instances of the routed lane of run
004 (LEF and one Liberty view per corner, each written in a session of its
own), taken to GDS with the lanes' GDS merged, and signed off once with a
trial configuration (``signoff-cae_top-full2``).

.. image:: top-final.png

========================= ========= ===== =========== ========= ========== ======= ===========
stage                     WNS (ns)  TNS   hold (ns)   overflow  router DRC cells   util. (b)
========================= ========= ===== =========== ========= ========== ======= ===========
placement, after repair   +0.300    0     +0.067 (a)  n/a       n/a        7,926   87.3%
clock tree and repair     +0.481    0     +0.061      n/a       n/a        8,934   87.6%
global route              +0.495    0     +0.100      0         n/a        14,290  89.0%
sign-off, extracted       +0.604    0     +0.077      n/a       0          14,287  89.0%
========================= ========= ===== =========== ========= ========== ======= ===========

(a) Ideal clocks. (b) With the lanes counted as macros.

The die is 1,927.2 x 2,458.48 um: four lanes in one column, all R0, with
30.24 um channels, and strips of 60 (west), 80.16 (east), 130.01 (north) and
60.48 um (south). Two changes from the first attempt decided the run:

- At a placement density of 0.40 the east stations spilled into the corners
  (248 flops of ``u_east0`` in the north strip) and global routing failed at
  1,126% in one cell. At 0.65 they stay beside their lanes and it routes.
- With 160 um between tree buffers the top's tree was 4 ns long and the path
  from ``scan_en`` to the ``ring_clk`` flops missed its bound by 0.63 ns. At
  200 um it is 3.40 ns long and the path meets.

A diode (``sg13g2_antennanp``) is placed at each lane input and at each gate
that a lane drives (2,096 in all), since the lane's abstract carries no
antenna values. Hold repair added 3,152 buffers, mostly between the lanes'
outputs and the east stations and between the pins and the west stations: the
top's tree is balanced at the slow corner, and at the fast corner the
stations are clocked late against the lanes' own trees. Sign-off lines:

::

   pass setup/func/slow_1p08V_125C | 0.6042 ns, scan_en to u_ring.commit_data[270]/SCE
   pass hold/func/slow_1p08V_125C | 0.23097 ns, fetch_rsp_last to u_fetch.error/D
   pass port_skew/func/slow_1p08V_125C/clk | 0.073598 ns (at most 0.5); 0 of 2547 port registers over
   PASS  crossings    8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  levels       0 of 1 items passed
         fail cae_lane: .../signoff-cae_lane-full2/report.json says FAIL

Flat timing over both levels (``make flat-timing``, each lane instance with
its own extracted parasitics) gave +0.750 ns setup at the slow corner and
+0.029 ns hold at the fast corner, the thinnest margin of the design. The
lane's port budgets were then derived from it (``make lane-budgets``). The
run failed, like the lane's, on the checks that need the testbench, on
``levels`` and on ``record``. The stricter antenna deck for partitions was not
run on the top's GDS.
