020: hold cells of release 1.3's lane
=====================================

Before any change for release 1.4, the 551 hold cells of release 1.3's routed
lane (run 018) were broken down by endpoint group, by cause and by the repair
that placed them. ``make hold-causes HOLD_LANE=r13`` follows the worst hold
path through each cell at the fast corner, on the routed lane with its
extracted parasitics, and takes the delay of the hold cells on that path off
its slack. That gives the bare slack that the endpoint would have without
them. The cells of the tree stage and of the global route stage are told
apart from the post-route repair's by the saved databases of those stages.

::

   HOLDGROUP    22  internal register to register
   HOLDGROUP     5  lane inputs pix_*
   HOLDGROUP     2  lane inputs seq_*
   HOLDGROUP    90  lane inputs wr_*
   HOLDGROUP   396  lane outputs pix_*
   HOLDGROUP     2  lane outputs seq_*
   HOLDGROUP     4  memory inputs
   HOLDGROUP    30  scan
   HOLDCAUSE     4  estimate, meets the margin without it
   HOLDCAUSE   271  port budget minimum
   HOLDCAUSE   276  repair margin
   HOLDTOTAL 551 margin 0.12

By group, cause and stage:

=================================== ================= =========== =============== ============
group                               cause             tree stage  global route    post-route
=================================== ================= =========== =============== ============
outputs ``pix_out_*``               port budget       164         8               5
outputs ``pix_out_*``               repair margin     136         68              15
inputs ``wr_*``                     port budget       85          4               1
scan                                port budget       2
scan                                repair margin     1           6               21
internal, register to register      repair margin                 6               16
inputs ``pix_in_*``                 repair margin                 4               1
``seq_*``                           both              4
memory inputs                       estimate          4
total                                                 396         96              59
=================================== ================= =========== =============== ============

"Port budget" means that the endpoint misses hold without the cell against
the port's minimum budget, "repair margin" that it meets hold without the
cell but not the repair's margin (0.10 ns at the tree stage, 0.12 ns after
routing), and "estimate" that it meets even the margin without the cell on
the routed wires. No cell is due to the memories' offset or to the tree's
skew between leaf clusters: every register-to-register end would meet hold
bare.

Diagnosis
---------

The outputs hold 396 cells, seven in ten. The output registers launch at the
fast corner up to 0.07 ns before the lane's mean arrival, and their data
reaches the pins 0.1 ns after the mean or less, bare slack -0.034 to
+0.061 ns against the budget. The budget of -0.1 ns already asks for the top's
need at the worst lane (0.056 ns after the mean, run 018) plus the flat
margin, and the repair put its own margin of 0.10 to 0.12 ns on top of it, so
nearly every output bit took one or two cells. The write port's 90 cells (two
on each of 44 bits, bare -0.19 ns) come the same way from its minimum of
-0.2 ns, which holds the top's need and a guard of 0.1 ns. The plan's earlier
figure of 47 cells from the budgets' minima counted a different build.

The fix, in release 1.4, is to repair the ports to their budgets with a small
guard instead of the full margin, and to clock the output registers slightly
later (the plan, "Release 1.4: spare cells and the lane's hold cells"; run
021 has the trials).
