===================================================
Run bank_grid_1: M5 pairs over the hot clock cells
===================================================

The signed bank of run bank_route_5 solved to 0.70% of VDD and 0.69% of VSS
at the virus power, inside its rail share of 1.1%, but its worst clock cell
read 0.70% (``sram_clock_buffer_1``, 4.92 mV) against the partition's share
of 0.3% at clock cells (specification, section 11.2). With the top's
re-solved 1.16% at the bank pins (run top_grid_2), that clock cell would
read (0.70 + 1.16) x 1.25 = 2.3% against the limit of 2%. Two M5 strap pairs
added to the bank grid bring the worst clock cell to 0.31% on VDD and 0.32%
on VSS, and the bank's global route keeps no overflow:

.. code-block:: text

   Net              : VDD
   Total power      : 5.37e-02 W
   Worstcase IR drop: 4.67e-03 V
   Percentage drop  : 0.67 %

1 Method
========

Sign-off's own solver script of the bank's IR check was run on the sign-off
database of run bank_route_5, with one change: the grid was ripped up with
``pdngen -ripup`` and built again from each variant before the solve. The
instance powers, layer resistances and feed points (the middle of every M6
pin strap) are sign-off's, so the figures compare with its own. The
unchanged grid solved to sign-off's recorded 4.92 mV on VDD and 4.80 mV on
VSS this way. A clock cell is every buffer, inverter and clock gate reached
from ``clk`` and ``ring_clk`` (1,417 cells), found as the project's combined
IR script finds them, and a cell's drop is that of its worst supply
terminal. Every solve used one thread.

To take a drop apart, the solve was repeated with the layers from M6 down to
a given level set to 1e-5 ohm a square (or a cut). A level's share is the
fall in the drop when it joins the ideal layers, so the shares add up to the
drop.

2 Where the drop went
=====================

The shares of the worst clock cells and of the worst SRAM on the unchanged
grid are listed below, in mV. The M2-M5 column holds the via stack from the
M2 rails to the M5 straps (V2, V3, V4 and the M3 and M4 landings).

================================  ====  =====  ====  =====  =====  ==========  =====
cell                              net   M6     V5    M5     M2-M5  M1/M2 rail  total
================================  ====  =====  ====  =====  =====  ==========  =====
``sram_clock_buffer_1``           VDD   0.00   0.06  0.20   0.92   3.74        4.92
``sram_clock_buffer_4``           VDD   0.00   0.06  0.20   0.92   3.41        4.59
``clkbuf_1_1__f_clk_regs``        VDD   0.00   0.08  0.34   0.96   2.10        3.48
``clkload1``                      VDD   0.00   0.08  0.34   0.98   1.65        3.04
``clkbuf_1_1__f_clk_regs``        VSS   0.00   0.08  0.26   0.94   2.03        3.31
``sram_clock_buffer_0``           VSS   0.00   0.02  0.42   0.47   1.82        2.73
``g_way[1].u_child/u_macro``      VSS   0.00   0.59  1.30   2.91   0.00        4.80
================================  ====  =====  ====  =====  =====  ==========  =====

M6 takes nothing, because sign-off feeds every M6 pin strap along its whole
length. The clock cells lose 54 to 76% of their drop in the 18 nm M1 and M2
rails, between the cell and the nearest M5 strap, and a fifth to a third in
the via stack where that rail meets the strap. The six SRAM clock buffers
(BUFx6f) stand at the east end of the rows west of way 1's column
(x = 68.6 to 69.4 um), 2.3 to 3.0 um from the last M5 pair of the logic
(x = 66.1 to 66.4 um). The rows stop 2 um short of the column, so no strap
feeds them from the east. The register tree's level-one buffer
``clkbuf_1_1__f_clk_regs`` (BUFx24, x = 29.4 to 31.0 um, y = 92.1 um) and
its load inverter ``clkload1`` stand 1.6 um from the pair at x = 28.3 to
28.6 um, next to ``clkbuf_0_u_pipe/e3_control_clk`` and a clock gate. The SRAMs' own drop is in the M4 pins and the vias to M5, and
stays under the rail share. A denser via pattern could take back at most
the via share, which is smaller than the rail share at every clock cell, so
no via variant was solved.

3 Variants
==========

Each variant adds M5 pairs of the standard width and spacing (0.12 um
straps 0.072 um apart) to the unchanged grid. The table gives the worst node
and the worst clock cell of each rail at the virus power. Global route was
run for the unchanged grid and for variant B, which holds every strap of A.

=========================  =====  =============  =============  =====================  =====================  ========
variant                    pairs  VDD worst      VSS worst      VDD worst clock cell   VSS worst clock cell   overflow
=========================  =====  =============  =============  =====================  =====================  ========
unchanged (bank_route_5)   0      4.92 mV 0.70%  4.80 mV 0.69%  4.92 mV 0.70% (a)      3.31 mV 0.47% (b)      0
A: over the SRAM buffers   1      4.67 mV 0.67%  4.80 mV 0.69%  3.48 mV 0.50% (b)      3.31 mV 0.47% (b)      not run
B: A and over (b)          2      4.67 mV 0.67%  4.80 mV 0.69%  2.18 mV 0.31% (c)      2.24 mV 0.32% (d)      0
C: A, (b) moved 1.62 um    1      4.67 mV 0.67%  4.80 mV 0.69%  2.22 mV 0.32% (c)      2.25 mV 0.32% (d)      not run
=========================  =====  =============  =============  =====================  =====================  ========

The cells named in the table are (a) ``sram_clock_buffer_1``, (b)
``clkbuf_1_1__f_clk_regs``, (c) ``delaybuf_2_clk`` and (d)
``clkbuf_1_0__f_clk_regs``. The worst nodes of A, B and C are the SRAMs
(``g_way[0].u_child/u_macro`` on VDD and ``g_way[1].u_child/u_macro`` on
VSS).

In A the pair is centred on the place where ``clock_buffer_macros`` puts an
SRAM clock buffer, 2.5 um west of way 1's column (VSS at x = 68.68 to
68.80 um, VDD at 68.87 to 68.99 um), and the six buffers fall from 3.8 to
4.9 mV to 1.0 to 1.2 mV on VDD and from 1.9 to 2.7 mV to 0.6 to 1.1 mV on
VSS. The earlier trial pair 0.09 um further east solved to the same worst
figures. In B a second pair stands over the level-one buffer (VSS at
x = 29.94 to 30.06 um, VDD at 30.13 to 30.25 um), which then reads 1.70 mV.
C keeps the grid of A and moves that buffer 30 sites west in the solver,
so that its supply pins lie under the existing pair at x = 28.3 to 28.6 um.
It reads 1.97 mV there, and C meets the aim as well as B does. C is a
placement change of the tree step, which this run does not make in the
flow.

4 Routability
=============

The global router was run on a copy of the tree-stage database of run
bank_route_5 with its grid rebuilt, with the flow's layer adjustment of
0.25 on M2 to M6, clock nets on M4 to M6 and 30 congestion iterations, once
with the unchanged grid and once with variant B. The flow's pin access step
was left out of both runs. The table below compares the final congestion
reports.

=====  ===================  ================  ===========  ========
layer  resource, unchanged  usage, unchanged  resource, B  usage, B
=====  ===================  ================  ===========  ========
M2     301,237              33.84%            301,237      33.94%
M3     436,706              36.50%            433,781      36.73%
M4     334,422              28.62%            333,256      28.67%
M5     368,845              17.49%            365,918      17.63%
M6     274,168              9.22%             274,168      9.25%
=====  ===================  ================  ===========  ========

Both runs end with no overflow on any layer, 36,784 nets routed, and
320,821 and 321,002 um of wire. The new pairs take 0.8% of the M5 resource
and, through their via stacks, 0.7% of M3 and 0.3% of M4. Neither pair
crosses the SRAM columns. Over the columns (x from 71.6 um east) the route
guides cover 530 and 548 um2 of M5 and 4,545 and 4,552 um2 of M6, so the
way-0 wires that cross way 1 keep their routes. No M6 strap was added.

5 Choice
========

Variant B is the smallest change found, but it is not in the flow yet. The
pair over the SRAM clock buffers can be placed from the way-1 column that
the floorplan script finds, so it follows the buffers in every run. The
pair over the level-one buffer would be fixed at x = 29.94 to 30.25 um,
where the tree step placed that buffer in run bank_route_5. In an earlier
bank layout the same buffer stood at x = 30.94 to 32.56 um, so a bank built
afresh can place it off this pair, and it may then read about 3.5 mV again,
as it did here 1.6 um from a strap. The next bank run therefore takes the
first pair with variant C (the tree's root and level-one buffers moved
under an existing strap after the tree step) instead of the fixed second
pair, and the combined check is read again on its layout.

With B, the bank's worst clock cell reads 0.32% at the virus power. Added to
the top's 1.16% at the bank pins, that is (0.32 + 1.16) x 1.25 = 1.85%
against 2%, and the worst rail is (0.69 + 1.16) x 1.25 = 2.31% against 3%.

6 Not run
=========

No layout was built with this grid, so sign-off's own IR check, timing and
detailed routing of the bank have not run on it. The figures above come
from the signed layout of run bank_route_5 with the grid rebuilt under its
routed wires, and global route was judged without pin access. The combined
check of an assembled top with this bank has not run, and the sums in
section 5 take the top's worst drop at the bank pins from run top_grid_2.

7 In the flow
=============

The pair of variant A and the move of variant C are now part of the bank's
flow. The grid script of the floorplan adds one M5 pair centred on the place
where ``clock_buffer_macros`` puts an SRAM clock buffer, found from the
placed SRAMs of way 1. In this floorplan it gives VSS at x = 68.678 to
68.798 um and VDD at 68.870 to 68.990 um, the pair of variant A, and pdngen
built the grid without a warning. After the tree is built, the bank's
post-tree script calls ``clock_buffers_to_straps`` from the shared clock
script, once the SDC has been read again and ahead of the repair. It takes
every buffer or inverter whose output drives a cell that has a clock net on
its own output. These are the root, level-one and delay buffers of every
tree, the gated trees included, and no leaf buffer. Each is centred on the
nearest M5 pair of the grid's special wires that is free in its row within
6 um, fixed there, and the other cells are legalized around it.

The floorplan, placement and tree stages were run with ``make -f
flow/flow.mk cts-bank NUM_CORES=2`` on the synthesized netlist of run
bank_route_5, whose stage hashes matched. Before the move the tree step
reported the same clock latencies as the tree-stage database of run
bank_route_5 (267.59 to 372.63 ps at SS), so the move is the only change to
the tree. The tree step's own lines include:

.. code-block:: text

   clock: clkbuf_1_1__f_clk_regs moved -1.728 um to x = 28.458, pair centre 28.476
   clock: 178 of 178 upper tree cells on M5 pairs, 243.6 um moved in all
   [INFO RSZ-0032] Inserted 5985 hold buffers.

Of the 178 cells, 69 moved by up to 1 um and 101 by 1 to 2.7 um. Eight
moved by 3.3 to 5.3 um, because another cell had taken the nearest pair in
their row or because a BUFx24 centred on the first pair would reach past
the core's west edge. On the tree-stage database every moved cell is
centred within 18 nm of a pair, which is the rounding to the site grid. The
SRAM clock buffers of way 1 (x = 68.580 to 69.120 um) lie under both straps
of the new pair. The legalizer places those of way 0 one row lower at
x = 68.904 to 69.444 um, as in run bank_route_5, so the VDD strap lies over
them and the VSS strap ends 0.106 um west of them.

The table compares the tree stage of run bank_route_5 with this run. The
repair figures are the tree step's own. The others come from one session on
each tree-stage database, with the flow's SDC and the placement estimate of
parasitics, and the arrivals are the latest rising arrivals at SS.

==================================  ======================  ======================
figure                              bank_route_5            this run
==================================  ======================  ======================
setup after repair (margin 40 ps)   +41.5 ps                +40.6 ps
hold after repair (margin 15 ps)    +7.5 ps                 +9.1 ps
hold buffers                        6,261                   5,985
setup, SS                           +40.4 ps                +38.2 ps
hold, SS                            +29.7 ps                +26.7 ps
hold, FF                            +8.4 ps                 +10.1 ps
``clk`` at the registers            316.0 to 363.6 ps       322.7 to 369.2 ps
``clk`` at the SRAM clock pins      359.4 to 372.6 ps       353.0 to 369.9 ps
spread over all ``clk`` sinks       56.6 ps                 47.2 ps
``ring_clk`` at the registers       264.7 to 278.6 ps       266.0 to 280.8 ps
==================================  ======================  ======================

The moves delay the registers by 3.7 ps on average (342.9 to 346.6 ps) and
clock the SRAMs 2.7 to 6.5 ps earlier, so the spread over the partition's
clock sinks narrows by 9.4 ps. OpenSTA's clock latency report
at SS, with early and late derates, reads 267.6 to 372.6 ps before the move
and 273.7 to 369.9 ps after it (105.0 and 96.3 ps of skew).

The drop was estimated with sign-off's solver script of the bank's IR check
on the tree-stage database, at one thread, with two changes. The cells that
the tree step adds get their supply connections only at the flow's final
report, so ``global_connect`` is run first. The instance powers come from
run bank_route_5. 33,652 cells took the power of the cell of the same name
and master there, and 2,108 cells (mostly new tree and hold buffers) took
the mean power of their master. One BUFx4f_ASAP7_75t_SL had no power in
that list and was left at zero. The total is 53.5 mW against 53.65 mW.
Run the same way on the signed database of run bank_route_5 with its own
powers, the script gave sign-off's 4.92 mV on VDD and 4.80 mV on VSS. The
table lists the worst drop at the virus power.

=========================  ======================  ======================
drop                       VDD                     VSS
=========================  ======================  ======================
worst node (SRAM)          4.67 mV 0.67%           4.80 mV 0.69%
worst clock cell           2.29 mV 0.33% (b)       1.93 mV 0.28% (e)
worst moved cell           2.29 mV 0.33% (b)       1.80 mV 0.26% (b)
worst SRAM clock buffer    1.41 mV 0.20%           1.18 mV 0.17%
worst clock gate           1.29 mV 0.18%           1.05 mV 0.15%
=========================  ======================  ======================

Cell (b) is ``clkbuf_1_1__f_clk_regs``, as in section 3, and (e) is
``clkbuf_leaf_12_clk_regs``, a leaf buffer that is not moved. The worst
clock cell is within the aim of 0.40% and near the 0.32% of variant C, but
0.03% over the partition's share of 0.3%. With the top's 1.16% at the bank
pins the sum is (0.33 + 1.16) x 1.25 = 1.86% against 2%.

The bank was not routed or signed with this flow, so sign-off's IR check,
timing on extracted parasitics and the combined check of an assembled top
have not run on it. The drop above is an estimate on a placed database with
powers taken from another layout. The floorplan check of the placed bank
passed, and ``signoff run --early`` was not run. The shared clock script is
also read by the top's tree stage, whose hash therefore changes, although
the top calls none of the new procedures.
