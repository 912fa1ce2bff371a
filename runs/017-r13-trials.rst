017: trial builds of the 140 MHz grade
======================================

Release 1.3 lays the lane out again for 7.14 ns and the top on it with
release 1.2's scripts (the plan's "The 140 MHz grade"). This record gives the
trials in the order they were run and what each decided. Every build here is
the whole lane and top from synthesis to routed views on 8 threads, about 8
minutes for both levels together. The build that was signed off is run 018.

Lane clock tree
---------------

The memories were taken off the register tree and given a branch of their
own in every trial. Three sets of tree cells were compared at the clock
tree stage, with the kit's typical Liberty and a default input activity of
0.1 for power:

============================================ ============== =============== ===========
leaf cells                                   mean arrival,  clock network   setup at
                                             slow corner    power           the stage
============================================ ============== =============== ===========
``sg13g2_buf_2`` and ``sg13g2_buf_4``        1.871 ns       2.71 mW         +0.025 ns
``sg13g2_buf_8`` and ``sg13g2_buf_16`` (1.0) 1.500 ns       3.82 mW         +0.027 ns
``sg13g2_buf_4``                             1.589 ns       3.06 mW         -0.034 ns
============================================ ============== =============== ===========

The smallest cells put the lane's registers 0.37 ns later, which the top
would have to follow past its 2.0 ns aim, so the leaves are ``sg13g2_buf_4``
(the -0.034 ns is the core reset's recovery under release 1.0's budgets,
which were still in place). The hold padding before the memories added 78 to
83 delay cells at that stage and was left out: with the memories clocked
0.46 ns early at the fast corner, their inputs kept 0.12 ns of hold or more
without it. On the first build's global routes the run banks sat 1.08 ns and
the threshold banks 0.83 ns before the registers' mean at the slow corner,
with 0.57 and 0.63 ns of setup on the run banks' reads (run 016: -0.420 ns).

Lane pins and the strips (the fourth attempt)
---------------------------------------------

Trial 4a moved the write port and the sequencer's ports to the lane's east
edge. The top's placer then put the write hops beside the lanes' east edges
and the arbiter in the middle of the north strip, and global routing stopped
with congestion::

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 661% near (1814.4, 2289.6) um.
   [WARNING GRT-1285] 799 nets must cross the edge of the area from (64.8, 1742.4) to (1927.2, 2318.4) um, but at these settings the router counts 520 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The spine turned the north-east corner beside lane 0, where the east strip
also carries lane 0's station traffic. Trial 4b moved only the sequencer's
ports (``seq_*``) and routed: the west strip's worst layer came to 80.4%
(Metal4) and the east strip's to 87.7% (Metal2) of the router's adjusted
capacity at global route, against release 1.2's 96.5% in the west. Every
later build keeps 4b's pins.

Budgets and the top, pass by pass
---------------------------------

The lane's budgets were first release 1.0's, then derived from each routed
top (scripts/check_lane_budgets.tcl, both corners, four lanes), and the
lane built again on them. The top moved by up to 0.4 ns on some ports from
one build to the next, so each pass changed what the one before showed.

====== ============================================== ============ ========= =====================================
pass   change                                         flat setup,  flat      budgets and window (misses)
                                                      slow         hold,
                                                                   fast
====== ============================================== ============ ========= =====================================
1      trial 4b, release 1.0's budgets                +0.466       +0.107    11 budget misses (``pix_out_*`` and
                                                                             ``wr_*`` minima); window -0.511 ns
2      budgets from pass 1 plus 0.25 ns; the taps'    +0.421       +0.092    9 maxima over; window passes
       window on flat timing's mean
3      budgets over passes 1 and 2; post-route hold   +0.474       +0.070    3 misses, ``seq_idle`` 0.53 ns over
       margin 0.15 ns
4      minimum budgets by corner; reset trees kept;   +0.468       +0.096    4 misses by 0.006 to 0.12 ns; window
       clock fanout split; 0.10 ns more hold priced                          +0.606 ns
       behind lane outputs
5      east branches on the root; scan strobe at a    +0.529       +0.108    ``pix_out_*`` minimum at the fast
       quarter of 7.14 ns                                                    corner, 0.023 ns over
6      post-route hold repair in the lane; minimum    +0.518       +0.087    ``scan_en``, 0.14 ns over
       of ``pix_out_*`` -0.1 ns at the fast corner
7      post-route hold margin at the top back to      +0.518       +0.108    ``scan_en``, 0.14 ns over
       0.12 ns
8      maxima with room where the lane has it; the    +0.351       +0.099    none; window -0.277 to +0.259 ns
       window's early side 0.3 ns
9      the lane's post-route hold margin 0.12 ns      +0.351       +0.088    none
10     the top's post-route repair in four rounds at  +0.351       +0.104    none; 804 hold cells; the top's
       0.13 ns                                                               sign-off missed its insertion goal
11, 12 the top's mean priced above 1.82, then 1.70 ns +0.351       +0.104    none; the same build as pass 10
13     the top's mean priced three times as high      +0.351       +0.105    none; 483 hold cells
14     six times as high                              +0.351       +0.106    none; 528 hold cells
15     ten times as high                              +0.351       +0.119    none; 625 hold cells (run 018)
====== ============================================== ============ ========= =====================================

Passes 10 to 15 kept the lane of pass 9 and built the top alone. Pass 15 is
the build that was signed off.

What each pass decided:

* Minimum budgets of one value for both corners cost the lane 694 hold cells
  in pass 3 (``pix_out_*`` at -0.3 ns alone took most of them), against 47
  with minima of 0 ns, because the top's side at the slow corner lies up to
  0.2 ns later than at the fast one. The minima are now given by corner.
* The post-route repair at the top with a margin of 0.15 ns had both its
  rounds undone in pass 6, since the east strip's crowded wires let it
  change few cells and the worst hold did not move (RCX-0912). At 0.12 ns
  both rounds are kept.
* In pass 8 every budget holds at both corners with 0.04 ns or more, and the
  window holds, but flat hold is 0.0987 ns at the fast corner on the lane's
  own paths (``u_expander.stage_mask``, ``u_join.stage_next_record``), which
  the lane alone had at its repair's margin of 0.1 ns. The lane's post-route
  repair margin went to 0.12 ns for the next build, which put them at
  0.119 ns.
* In pass 9 the top's own repair ended short of its target in two rounds, and
  flat hold was 0.088 ns on the west stations' port paths. Four rounds at
  0.12 ns gave 0.095 ns and four at 0.13 ns 0.104 ns (pass 10).
* The top's mean arrival is run 018's story: a higher price point changed
  nothing (passes 11 and 12), and a steeper price brought the mean down
  (passes 13 to 15).

Not run here: the sign-off's whole run on the passes before 10 (its timing
group ran on passes 3, 5 and 7, and gave the top's own timing and the lane's,
in both modes, as met on pass 7), DRC and LVS. The first whole run of the
top, on pass 10, is in run 018.
