=====================================================================
Run top_route_11: late clock gates of port registers lifted
=====================================================================

The top of commit e1edb75: the RTL, bank (run bank_eco_2 and its views),
floorplan and placement of run top_route_10, with one change in the tree
stage. ``make -f flow/flow.mk finish-top NUM_CORES=14`` ran from the tree
stage on, since only that stage's scripts had changed, and ``make -f
flow/flow.mk eco-top NUM_CORES=14`` followed at commit 6b462e2, whose
change is the top's ECO stage alone.

1 Cause and trials
==================

The partial sign-off read of run top_route_10 (its section 7) failed port
skew at ``clk``: 78.1 ps at SS against 46.9 ps, 500 of 2,411 port registers
over. A walk of the netlist from every data port to its first registers,
with sign-off's clock arrival at SS for each (timing/func/SS of that read),
grouped by the clock gate in front of each register:

.. code-block:: text

   gate (port registers)                     count  mean   min    max     (ps, sign-off mean 611.4)
   u_inv_in/g_copy[4].u_gate                   125  681.1  671.9  689.6
   u_inv_in/g_copy[2].u_gate                   125  680.1  672.6  686.1
   u_inv_in/g_copy[0].u_gate                   125  680.0  673.4  687.4
   u_inv_in/g_copy[3].u_gate                   125  678.0  670.9  685.9
   u_rsp_arb/g_channel[3]...u_head_gate         80  640.5  639.4  641.3
   u_inv_in/g_copy[1].u_gate                   125  624.0  608.2  643.9
   u_miss_table/g_queue[0..2].u_entry_gate     936  592.9 to 599.7 (means)
   u_lkp_in/u_port_gate                        328  583.2  578.1  587.4
   u_fill_queue/u_input_gate                    80  573.3  568.8  575.8

The 500 registers over the limit are exactly those of four of the
invalidation port's five key copies. Their clock gates hang behind a chain
of six delay buffers that the tree builder added (``delaybuf_24_clk`` to
``delaybuf_29_clk``), a level below the other gates, and each copy's 125
registers span the spine, so that the gate's subtree adds about 150 ps.
Their enables (from ``inv_ready``, a register) have over 390 ps of slack.

The tree stage now moves the clock pin of each clock gate of port
registers whose registers are clocked more than 15 ps after the mean of
the top's registers one tree level up per pass, up to three passes, before
the gate balance that delays early groups (``clock_lift_late_gates``,
commit e1edb75). Two tree-stage trials at 4 threads on top_route_10's
placement, in a separate build folder:

========================  ===========================  ==========================
trial                     lifted                       setup repair after the tree
========================  ===========================  ==========================
every late clock gate     148 gates, 321 levels        started at -184.0 ps (was
                                                       -151.5), stopped by hand at
                                                       -20.4 ps after 1,420 passes
gates of port registers   8 gates, 12 levels           started at -176.9 ps, ended
                                                       at -0.3 ps (one endpoint)
========================  ===========================  ==========================

Lifting every late gate also moved the inner registers' groups and made
the setup repair's start worse, so only gates of port registers move. In
the second trial's tree estimate the port registers of ``clk`` span 628.9
to 698.2 ps about the top's register mean of 658.6 ps, with the key copies'
groups at 660.3 to 668.6 ps on average (they were 73 to 83 ps after the
mean before the lift).

2 Tree and global route
=======================

The run's tree stage repeated the second trial: 8 gates lifted by 12
levels, one tree buffer left without a load removed, then 59 buffers ahead
of 23 early gates and the banks' clock pins delayed to a register mean of
658.6 ps. Its repair ended at -0.3 ps of setup with 966 hold buffers
(top_route_10: +0.1 ps, 704). The tree stage took 14 minutes.

The global route had no overflow (38.2% of the routing resources on M2 to
M7, 928,605 um of wire), and its repair ended at -14.03 ps of setup and
-81.5 ps of TNS at SS in the stage's report (top_route_10: -1.5 ps), the
misses on the invalidation port's hash parts (``inv_data`` through the
byte sums into ``u_inv_in/g_copy[1].part``), whose capture clock is now
earlier. The stage took 10 minutes.

3 Detailed route
================

The detailed route (14 threads, end iteration 5) ended with no marker in
47 minutes (30.1 GB at its peak), 649,738 vias:

========  =======  =======  =======  =======  =======  =======
pass      0        1        2        3        4        5
========  =======  =======  =======  =======  =======  =======
markers   27,167   5,171    4,064    226      4        0
========  =======  =======  =======  =======  =======  =======
