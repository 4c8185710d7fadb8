===========
top_route_1
===========

The first routing pass of ``dnlc_top`` on the 72 um spine, with the routed
bank of run bank_route_2 as its partition. Flow of the commit that adds this record
(the 72 um spine of 599d34e, and the routing settings below), 7 to 12
threads.

1 Placement and clock tree
==========================

The top placed at -2.3 ps of setup WNS (TNS -11.0 ps), bank pins included,
with 11,354 scan flops on 32 chains. The tree builder gave the four bank
clock pins a tree of their own and delayed the register tree behind them by
the insertion delay of the bank's view. The three SRAM clock pins went to
register leaves 21 to 24 um from their drivers.

The repair after the tree left setup and hold misses in the flow's own
estimate (placement parasitics, both corners loaded):

.. code-block:: text

   final | 35 | 598 | 73 | 9 | 28 | +0.0% | -56.685 | -13661.7 | -926.1 | 45 | u_miss_table/u_port_gate/u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2692 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 47 hold buffers.

The worst hold paths end at the fill queue's read address (-49.8 ps at FF,
against the SRAM's hold time of 50 ps), and the worst setup paths at the
lookup port's bank-select bits (-95.7 ps at SS) and at the enable of the
miss table's port clock gate.

2 Global route
==============

With 10 congestion iterations the global router spent over 40 minutes in
rounds of ten, each time giving up the double-spaced rule of a few clock
nets, and was stopped. With the clock nets' rules removed beforehand and 3
iterations, it finished in 90 s with congestion allowed:

.. code-block:: text

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         648850   222187     34.24%      5 /  1 /  1639
   M3         886405   458603     51.74%      0 / 10 / 11750
   M4         672895   260892     38.77%      7 /  1 /  1421
   M5         665595   288528     43.35%      0 /  7 / 12119
   M6         441638   177407     40.17%      4 /  0 /   744
   M7         395800   126272     31.90%      0 /  4 /  2430
   Total     3711183  1533889     41.33%     16 / 23 / 30103

The overflow lies in a band from 120 to 180 um in y, around the channel
between the bank rows, and from 84 to 192 um in x, the spine and the bank
edges beside it. Above and below that band the spine has room. In the band
the name store blocks M1 to M4 over 33 um of the spine's width, the bank
buses of the north and south pairs pass it vertically, and the channel's
ring and scan wires cross it. Over the banks beside the spine only M7 runs
vertically.

3 Where it stopped
==================

After the first global route, the flow's repair of slew and capacitance
(499 slew misses, 157 cells resized, 50 buffers inserted) is followed by an
incremental global route. In the overflowing band that step had run for
more than 40 minutes on one thread when this record was written. The top
therefore has no detailed routing and no GDS here, and ``signoff`` has not
judged its layout.

On the database after the clock tree, three of the project's own checks and
an early ``signoff`` run did go through:

=========================================  ===================================================
check                                      result
=========================================  ===================================================
``signoff run --early`` on ``4_cts.odb``   PARTIAL, 5 passed (lock, placement, exceptions,
                                           constrained, sdc), 53,694 timed endpoints
scan shift simulation (``scan-sim-top``)   PASS: 128 chains, 44,974 flops with the four final
                                           banks, longest 359, 6,855 cycles at 10 ns
floorplan check after the tree             channel 7.71 um, gaps 2.00 to 2.18 um, SLVT 1.0% of
                                           the top's cells and 11.8% of the chip's
=========================================  ===================================================

The scan simulation read a netlist written from ``4_cts.odb`` and the
bank's ``6_final.v``, so it covers the chains' order and connections, not
the routed top.

4 Next
======

- The name store moves from the middle of the spine to its north half,
  beside the lookup ports, so that the band around the channel keeps M1 to
  M4 for the buses.
- The spine's vertical cut is derived again with the scan and clock-tree
  growth, and the lookup port's bank-select path and the fill queue's read
  address get their own fixes (a register closer to the banks, hold buffers
  at the SRAM pins).
