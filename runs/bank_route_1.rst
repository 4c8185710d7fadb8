============
bank_route_1
============

The first routed ``dnlc_bank`` with scan, taken through clock tree, routing,
GDS and the views, and judged by a full ``signoff run``. Flow of commit
5e0e0c0 with the hold margin at 4 ps, 8 threads.

1 Flow
======

The first clock-tree step stopped in hold repair (RSZ-0060, out of buffers
after 6,286) with the chains stitched by location alone. A chain then linked
neighbouring flops on branches of different clock gates, and most of the
8,405 scan links missed hold by a few picoseconds against the flow's margin
of 10 ps.

.. code-block:: text

   [INFO RSZ-0046] Found 8955 endpoints with hold violations.
       final |  0 |  6286 |  0 |  +4.8% | -33.215 | -4371.956 | u_ring_node/counter[142]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

With the margin at 4 ps, 6,583 endpoints were still short, so the chains
were regrouped by the net on the clock pin (specification, section 12). The
tree step then took 1,934 hold buffers, global routing had no overflow, and
the router ended with 2 markers after its last iteration.

=======================  ============  ==========
step                     figure        value
=======================  ============  ==========
placement                WNS, ideal    -14.1 ps
clock tree and repair    hold buffers  1,934
global route             overflow      0
global route             WNS           -0.13 ps
detailed route           markers       2 (M4)
=======================  ============  ==========

2 Sign-off
==========

``signoff run signoff/dnlc_bank.toml`` ended in SIGNOFF FAIL with 18 checks
passed. Setup passed in both modes at every corner (0.5 ps at SS), and so
did DRC, LVS, crossings, placement, the grid, the bench, coverage and
mutants. The failures are listed below with their cause.

=============  ==================================================================  ============================================
check          report                                                              cause
=============  ==================================================================  ============================================
equiv, rtl     6 of 574 macro inputs differ: the SRAMs' ``clk``                    SRAM clock pins hung on a leaf behind a clock gate
power, ir      the workload test=virus fails on the final netlist                  the same: the SRAMs were clocked only when the gate was open
slack          hold/func/FF -12.5 ps, fill register to child SRAM ``wd_in``, 39    SRAM clocked late on its gated leaf
clocks         slew/TT 73.4 ps (at most 60) at 3 clock pins                        one SRAM pin 37.5 um from its leaf's driver
electrical     slew 0.3385 ns (at most 0.32) at 33 ``SE`` pins                     the flow's estimate, 6% under extraction
electrical     port_buffers: 17 ``scan_out`` ports meet logic unbuffered           the port joined the last flop's output net
routing        2 Metal_Spacing markers on M4 at the tag arrays' lower edges       ``child_rdata`` wires against the macro
gatesim        every run stops at an assertion of ``dnlc_miss_table``              two assertions without ``disable iff``
record         no row in ``runs/signoff.csv``                                      not recorded yet
=============  ==================================================================  ============================================

The gate-level runs start from random and all-ones states, where the miss
table's two assertions without a reset condition fail at the first edge. The
RTL runs start from zeros.

3 Changes
=========

- SRAM clock pins go to the nearest leaf with no clock gate between it and
  the root, and long clock wires are buffered after the move.
- The flow's repairs keep 20% inside the slew and capacitance limits.
- Each ``scan_out`` port gets a buffer beside the chain's last flop.
- The two assertions of ``dnlc_miss_table`` are disabled in reset.

The two routing markers are not addressed by these changes.
