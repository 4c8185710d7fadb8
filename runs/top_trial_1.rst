===========
top_trial_1
===========

A trial of the top's flow with scan, clock tree and global routing, run
while the bank was still being routed. It used the views of the placed bank
from before scan (no clock tree in the bank), so its timing across the bank
pins means nothing, and it was stopped in global routing. Flow of commit
5e0e0c0 with the 56 um spine, 4 threads.

1 What it showed
================

Scan and the SRAM clocks worked at the top as in the bank: 11,354 flops on
31 ``clk`` chains of 358 or 359 and one ``ring_clk`` chain of 248, and the
three SRAM clock pins (the name store's, the fill queue's read and write
clocks) on register leaves about 5 um from their drivers. Two faults of the
flow came up here or in the bank's first runs, and were fixed before the
bank's final run:

- The tree builder delays the top's register tree behind the bank pins'
  insertion delay with chains of buffers (788 of them against the bank's
  pre-tree view of up to 2.7 ns), and the walk from a clock pin back to its
  port stopped after 64 cells. It now has no small bound.
- The first SDC written after the scan swap still named the destroyed plain
  flops (STA-0560 in the bank's macro placement); the swap stage now hands
  the project's own SDC to the next stage.

2 Global route
==============

The first global route of the top did not converge. After 60 extra
iterations the congestion report still listed 13,766 overflowing places,
every one of them horizontal, and all but a few hundred within 40 um of the
die's middle.

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:bank_rsp_data\[175\] net:net12394
       comment: capacity:0 usage:2 overflow:2
       bbox = (106.0200, 141.9300) - (106.5900, 142.5000) on Layer -

====================  ==========
20 um tile (x, y)     overflows
====================  ==========
100, 120              1,112
120, 140              1,111
160, 160              997
140, 160              983
120, 160              931
====================  ==========

The place is the one that the specification, section 8.5, names as the
spine's tightest: the name store blocks M1 to M4 across the channel, and
the bank buses, the channel's ring and scan wires and the miss table's
wiring meet there. With scan flops, the tree and the repairs, the spine's
cells had grown to about 8,980 um2, 66% of its free rows.

3 Change
========

The spine is widened from 56 to 72 um, so the die becomes 288.1 x 307.2 um.
The bump feed points were generated again for the wider die.
