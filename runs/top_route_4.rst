=====================================
Run top_route_4: first top of 43da0d4
=====================================

The first top with the RTL change of commit 43da0d4 (no port ready on a
clock-gate enable), the scan-port exceptions, the dense grid of run
top_grid_1 and the bank of run bank_route_4. It was started with ``make
finish-top NUM_CORES=8`` at commit ace355d, and its tree stage ran the
partition-delay step of commit 08025bf, which was committed before the stage
began. It was stopped in global routing, once the tree stage's figures had
shown the cause below. Its floorplan and placement are reused by run
top_route_5, since their inputs did not change.

1 Figures
=========

Synthesis gave 45,790 cells against 43,083 before the RTL change. The dense
M8 and M9 and the M5 pairs over the fill queue left the global route
without overflow at 38.4% of the tracks (35.8% in run signoff_1):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              684069        230575           33.71%             0 /  0 /  0
   M3              861269        399021           46.33%             0 /  0 /  0
   M4              682363        244663           35.86%             0 /  0 /  0
   M5              629172        239188           38.02%             0 /  0 /  0
   M6              462316        176228           38.12%             0 /  0 /  0
   M7              405030        139480           34.44%             0 /  0 /  0
   Total          3724219       1429155           38.37%             0 /  0 /  0

The repair after the tree ended at -65.4 ps of setup with 1,051 endpoints
failing (run signoff_1: -94.4 ps, 11 endpoints, all at clock-gate enables)
and met hold with 5,809 buffers (6,536 in run signoff_1).

2 Cause
=======

No clock-gate enable failed. The worst endpoints were the miss port's
queue (``miss_data``) behind ``miss_ready`` and the invalidation hash
copies behind ``inv_data``. The first was clocked 114 ps ahead of the mean
of the top's registers, which sets the input budgets:

.. code-block:: text

   ^ u_miss_table/g_queue[0].u_entry_gate/u_icg/GCLK    1360.1
   ^ u_miss_table/miss_data[118]$_DFF_P_/CLK            1471.8   (mean 1585.8)
     slack (VIOLATED)                                   -68.1

The step that served distant registers had copied the leaf buffer (BUFx24)
527 times, and the legalizer then moved datapath cells, which added up to
110 ps to the hash paths (a driver 20 um from its load, 273 ps of slew)
when the probe compared the tree with and without that step on the
placement of run signoff_1.

3 Fix
=====

Commit e0ffdf2 moves a leaf buffer to its registers where they lie within
25 um of it and uses a BUFx4f for the rest, and delays every clock gate
whose registers lead the mean by over 15 ps. Run top_route_5 carries it.
