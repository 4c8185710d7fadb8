=====================================================================
Run top_route_12: corrected bank views, whole-top route in the ECO stage
=====================================================================

The top of commit c1c600f: the RTL and bank layout of run bank_eco_2 with
the bank's timing views written again (section 1.2), and the top built
from synthesis on (``make -f flow/flow.mk finish-top NUM_CORES=10``, since
the views are an input of its floorplan), with the tree stage of commit
67f526e and the ECO stage of commit c1c600f (``make -f flow/flow.mk
eco-top NUM_CORES=14``).

1 Causes found before the run
=============================

1.1 The ECO stage's route stall of run top_route_11
----------------------------------------------------

The ECO stage of run top_route_11 (898 cells added, 1,537 resized or
moved) routed only the nets that it had changed, and its detailed route
stayed at 6,544 markers from its fourth pass to its 64th. A second start
of the same stage with every net at a marker stripped of its wires came
back to exactly 6,544. The stage was run again up to its detailed route
(4 minutes, the same change set) and its database written there; of its
56,018 nets, 4,274 had no wire, that is, were to be routed. The markers of
the stalled route, read against that list:

.. code-block:: text

   markers between                              all   shorts
   a net routed again and an untouched wire    4,812    2,964
   two nets routed again                        1,293      288
   a net routed again and a supply rail           388       93
   untouched wires or rails only                   51        0
   total                                        6,544    3,345

The router laid the changed nets over the wires of nets that it was not
routing, and did not move those. The top's ECO stage therefore drops the
wires of every signal net after its repair and routes the whole top again
from the incremental global route's guides (commit 93e3d4f); the bank's
stage is unchanged. Section 7 finds the cause behind this: the restart
after DRT-1231.

1.2 The banks' timing views
---------------------------

Flat timing of run top_route_11 read hold on ``u_bank3``'s ``rsp_data``
outputs 28.2 ps worse at SS and 16.0 ps worse at FF than sign-off through
the bank's view. The bank alone at FF, with sign-off's parasitics of run
bank_eco_2 (OpenSTA, own session), for ``rsp_data[4]``:

.. code-block:: text

   figure (ps)                                       FF      SS
   late path to the port, 10 fF, derated          235.9
   late path to the port, 10 fF, no derate        224.7
   early path to the port, 10 fF, no derate       214.2
   view's arc at 1.44 fF, views of top_route_11   226.3   387.8
   view's arc at 1.44 fF, commit c1c600f           213.3   360.4

``write_timing_model`` moves the derates aside (the arc does not change with
them) and builds each output's table from the delay to the port plus the
driver's delay at each load, less its delay at the port's own load. The
constraints' 10 fF on each output, read after the parasitics, stayed in
the delay to the port while the table's base load was the port's wire
alone, so that the load was counted twice: 13 ps at FF and 27 ps at SS on
this output. The views are now written with the outputs unloaded before
the parasitics are read (commit c1c600f); the derate-free late figure is
what remains against flat hold (about 10 ps at FF on this output), and the
top's ECO stage repairs the registers that capture from a bank output with
15 ps more hold uncertainty than the constraints give, in its own session
only. The same holds for the views' input setup and hold arcs, which are
written without the derate and which the top does not derate either:
sign-off through the views leaves out the bank's own 5% on paths into the
banks, and only flat timing counts it.

1.3 Clock skew across the hierarchy: a tree trial dropped
---------------------------------------------------------

In run top_route_11 the top's registers of ``clk`` spanned 598 to 741 ps at
SS, against 100 ps allowed across the hierarchy. The deviation of each
clock gate's group from the mean at the tree stage (flow estimate) and
after routing (sign-off's parasitics) agreed closely: correlation 0.96,
routed deviation 1.18 times the estimated one; the latest groups were the
miss table's entries (90 registers each, spread over about 100 um, three
tree levels below their gates). A tree-stage trial lifted every gate of
``clk`` more than 25 ps after the mean one level (two passes): 112 gates
moved, the upper tree nets they joined slowed, and the estimated spread of
the top's registers grew from 119.8 ps to 171.8 ps (the fill queue's
header words up to 112 ps after the mean). It was dropped; the run keeps
the tree stage of commit 67f526e.

2 The run
=========

``make -f flow/flow.mk abstract-bank`` wrote the bank's views again (1.5
minutes; the bank's layout and its sign-off of run bank_eco_2 are
unchanged). ``make -f flow/flow.mk finish-top NUM_CORES=10`` then ran the
top from synthesis, since the views are an input of its floorplan:

=====================  ==========  =================================================
stage                  time        figures
=====================  ==========  =================================================
synthesis to placement 13 min      as run top_route_10 (same RTL and floorplan)
tree                   10.5 min    5 gates of port registers lifted (9 levels), 55
                                   buffers ahead of 30 early gates; top registers of
                                   clk at 686.1 ps on average in the flow's estimate,
                                   the banks' clk pins after 6 to 8 buffers; ring_clk
                                   pins without a buffer (registers at 414 to 427 ps
                                   against the top's 416 ps)
global route           10 min      no overflow; setup -13.5 ps (14 endpoints) after
                                   the stage's repair, hold met
detailed route         51 min      1 marker after its six passes
finishing              5.5 min
=====================  ==========  =================================================

The ECO stage (``make -f flow/flow.mk eco-top NUM_CORES=14``) first ran at
commit c1c600f and stopped after 90 s: its setup repair ended at its 171st
pass with RSZ-0074 (the incremental global route of one net reached one
of its three pins), with the routed wires still in the design. At commit
a9c3481 the stage drops every signal wire once the routed parasitics are
read and before the incremental global route starts, and a repair stopped
by RSZ-0074 keeps its moves. That run:

.. code-block:: text

   bank-output capture registers   1,411, hold uncertainty 23 ps (8 + 15)
   before repair (own timing)      setup -39.9 ps, 231 endpoints; hold -12.7 ps, 496 endpoints
   slew drivers sized up           124 (aim 95% of 320 ps)
   setup repair                    337 resized (290 to a faster Vt), pins swapped on 7
   hold repair                     2,081 buffers (1,925 endpoints under the aim)
   after repair (own timing)       setup +6.75 ps, hold +10.01 ps
   legalized                       2,083 added, 422 resized or moved, none removed
   route                           every signal net, 40 min at 14 threads:
                                   28,070 markers after the first pass, 0 after the sixth
   whole stage                     49 min

3 Sign-off
==========

``signoff run signoff/dnlc_top.toml -D variant=eco -D bank_variant=eco -j 12
--record`` (23 minutes, configuration and pending list of commit
a9c3481):

.. code-block:: text

   SIGNOFF FAIL dnlc_top (not signed off): 26 passed; failed: clocks,
     electrical; open: slack
   electrical: no pin over a limit; failed only on the pending row of
     top_route_11's slew pins, which nothing matched any more
   slack: setup/func/SS -29.1 ps, u_fill_queue/read_pointer[0] to
     read_header[3], 117 of 26,790 endpoints, -837 ps in all; every other
     mode and corner met: setup func TT +100.8, FF +147.8; shift SS +735.8;
     hold func and shift SS +13.9, TT +15.4, FF +8.6 ps
   clocks: port skew 47.9 ps at SS (limit 46.9 ps; u_inv_in/g_copy[1].part[37]
     at 585.3 ps against the mean 633.1 ps, 3 of 2,411 port registers over);
     clock slew 61.3 ps at TT (limit 60 ps; u_miss_table/g_entry[8].key[5]/CLK,
     7 of 11,672 pins over)
   ir: VDD 1.26% (8.81 mV) at u_fill_queue/u_child/u_macro (share 1.3%)
   drc: no violation on the 198 windows of 990 that the deck ran on
   lvs, routing (no marker), equivalence, gate-level simulation, crossings,
     power, mutants, macros, grid: passed
   figures: 55,517 placed cells, 8,804.9 um2 of cells, 825,213 um of wire,
     666,398 vias, clock latency 633.1 ps (SS), power 273.5 mW (macros 236.3 mW)

With the pending list of commit 56bf683 (the stale electrical row removed,
a row for the two clock items), ``signoff run ... --only
clocks,electrical,slack`` into a folder of its own gives electrical PASS
and slack and clocks OPEN (SIGNOFF PARTIAL, since the other groups were
left out); the full run's other 26 groups passed.

The setup miss runs from the fill queue's ``read_pointer`` through a
buffer tree of four levels (a BUFx2 drives 27 loads, the last BUFx6f 72)
into the read header's multiplexers; the capture register sits behind the
queue's read gate, clocked 49 ps before the launching register. The
stage's own timing read that class as met (+6.75 ps at its end) on the
parasitics of the route it then dropped; the route from new guides is
what changed it, which a second round on this routed result, routing only
its own nets, can repair. The slew and port-skew misses also come from the
new route of the clock nets: both were met on top_route_11 (58.6 ps and
41.7 ps).

4 Checks across the hierarchy
=============================

On the same top and sign-off folder:

==============================  ================================================  ==================
check                           figure                                            limit
==============================  ================================================  ==================
``make flat-timing``            setup -33.5 ps at SS (281 endpoints; worst from   no violation
                                the port rsp_ready into the response arbiter's
                                channel 1 head registers); hold +13.9 ps at SS,
                                +8.6 ps at FF, both modes; func FF and shift met
``make clock-skew``             partition 70.2 ps at SS, 66.5 ps at FF;           80 ps; 100 ps
                                hierarchy clk 114.3 ps at SS, 88.7 ps at FF;
                                ring_clk 72.7 ps at SS, 70.6 ps at FF
``make ir-combined``            rails: VDD 2.38% (u_bank2's child array),         3%; 2%
                                VSS 2.35%; clock cells: VDD 1.95% at
                                u_bank2/clkbuf_leaf_12_clk_regs, VSS 1.84%
``make own-checks-top``         SLVT 5.7% of the top's 55,517 cells, 12.2% of     25%; 10 um
                                the chip's 208,045; channel 9.46 um
``make scan-sim-top``           128 chains, 45,292 flops, 7,045 shift cycles      every chain
                                at 10 ns, no failure
==============================  ================================================  ==================

Flat hold, missed by 28.2 ps at SS and 16.0 ps at FF on top_route_11, is
met at both corners: the corrected views and the ECO stage's margin on the
bank-output capture registers. ``ring_clk`` across the hierarchy, 192.9 ps
on top_route_11, is 72.7 ps with the tree stage of commit 67f526e. ``clk``
across the hierarchy is 114.3 ps at SS (142.6 ps before): the top's
registers span 546.3 ps (``u_inv_in/g_copy[1].part[37]``) to 738.6 ps
(``u_miss_table/g_entry[23].key[6]``), the banks' 570.7 to 743.9 ps.

5 IR drop: maps and worst instances
===================================

``make ir-maps`` drew ``doc/images/dnlc_top_ir_vdd.png`` and
``dnlc_top_ir_vss.png`` from the tables of ``make ir-combined`` above (bank
of run bank_eco_2, top of this run, each level's drop from its own
sign-off run, combined at 1.25 times the virus power). The worst
instances, as ``scripts/ir_map.py`` writes them (``build/signoff/ir_worst.txt``):

.. code-block:: text

   Rail  Cells            Level     Worst instance                          Load          Drop (mV)  Drop (%)  Bound (%)  Met
   VDD   all cells        bank      g_way[0].u_child/u_macro                virus         4.67       0.67      1.1        yes
   VDD   all cells        top       u_fill_queue/u_child/u_macro            virus         8.81       1.26      1.3        yes
   VDD   all cells        combined  u_bank2/g_way[0].u_child/u_macro        1.25 x virus  16.66      2.38      3.0        yes
   VDD   partition pins   top       u_bank2                                 virus         8.66       1.24      1.3        yes
   VDD   clock buffers    bank      clkbuf_leaf_12_clk_regs                 virus         2.25       0.32      0.3        no
   VDD   clock buffers    top       clkbuf_0_u_miss_table/upper_clk         virus         7.20       1.03      1.3        yes
   VDD   clock buffers    combined  u_bank2/clkbuf_leaf_12_clk_regs         1.25 x virus  13.64      1.95      2.0        yes
   VDD   clock inverters  bank      clkload19                               virus         1.75       0.25      0.3        yes
   VDD   clock inverters  top       clkload356                              virus         6.49       0.93      1.3        yes
   VDD   clock inverters  combined  u_bank2/clkload19                       1.25 x virus  13.01      1.86      2.0        yes
   VDD   clock gates      bank      u_pipe/u_e3_control_gate/u_icg          virus         1.20       0.17      0.3        yes
   VDD   clock gates      top       u_miss_table/u_upper_gate/u_icg         virus         6.58       0.94      1.3        yes
   VDD   clock gates      combined  u_bank2/u_pipe/u_e3_control_gate/u_icg  1.25 x virus  12.33      1.76      2.0        yes
   VSS   all cells        bank      g_way[1].u_child/u_macro                virus         4.80       0.69      1.1        yes
   VSS   all cells        top       hold15303                               virus         6.65       0.95      1.3        yes
   VSS   all cells        combined  u_bank3/g_way[1].u_child/u_macro        1.25 x virus  16.44      2.35      3.0        yes
   VSS   partition pins   top       u_bank3                                 virus         8.36       1.19      1.3        yes
   VSS   clock buffers    bank      clkbuf_leaf_12_clk_regs                 virus         1.95       0.28      0.3        yes
   VSS   clock buffers    top       clkbuf_leaf_15_u_lkp_in/port_clk        virus         5.93       0.85      1.3        yes
   VSS   clock buffers    combined  u_bank3/clkbuf_leaf_12_clk_regs         1.25 x virus  12.88      1.84      2.0        yes
   VSS   clock inverters  bank      clkload18                               virus         1.87       0.27      0.3        yes
   VSS   clock inverters  top       clkload534                              virus         5.46       0.78      1.3        yes
   VSS   clock inverters  combined  u_bank3/clkload18                       1.25 x virus  12.78      1.83      2.0        yes
   VSS   clock gates      bank      u_ring_node/u_copy_gate/u_icg           virus         1.01       0.14      0.3        yes
   VSS   clock gates      top       u_lkp_in/u_port_gate/u_icg              virus         5.15       0.74      1.3        yes
   VSS   clock gates      combined  u_bank3/u_ring_node/u_copy_gate/u_icg   1.25 x virus  11.71      1.67      2.0        yes

The bank's worst clock buffer on VDD (0.32% against the bank's clock share
of 0.3%, its record bank_route_6) is the one row not met; the combined
limits are met on both rails. These maps come from a top that is not
signed off (section 3); the maps of the signing run replace them.

6 Open after this run
=====================

- Setup at SS: the fill queue's read-pointer class (sign-off -29.1 ps) and,
  in flat timing, the rsp_ready input class (-33.5 ps). Next: a second ECO
  round on this routed top that routes only its own changed nets (the
  stall of section 1.1 came with 2,400 changed cells; top_route_10's 673
  routed clean), with the read pointer's buffer tree and the read gate's
  early clock as its targets.
- Clock slew at TT (61.3 ps on one leaf of g_entry[8]) and port skew at SS
  (47.9 ps, three registers of u_inv_in/g_copy[1]): a larger leaf driver and
  one tree level for that copy's gate, in the same round.
- ``clk`` across the hierarchy, 114.3 ps at SS: the miss table's entry
  groups late (three tree levels below gates whose 90 registers spread over
  100 um), the invalidation port's copy 1 early.

7 Second ECO round: the route's restart after DRT-1231
======================================================

Commit 158b1dc adds a second round (``make -f flow/flow.mk eco2-top``,
variant eco2, ``flow/dnlc_top/eco2.tcl``) on the routed result of the
first: repair on its extracted parasitics, the clock items read from
sign-off's report of the first round (commit 2082b63 reads its indented
form), and a route of only the changed nets. Its run (12 threads, 29
minutes) sized the worst clock-slew leaf's driver up (``BUFx8`` to
``BUFx10``), put one ``BUFx4f`` ahead of the early port registers' leaf,
sized 53 slew drivers, and reached setup +9.14 ps and hold +10.01 ps in
its own timing with 42 cells added and 178 resized or moved (505 nets to
route). Its detailed route stopped with DRT-1231 on one pin in its first
pass, started again, and ended at 1,520 markers; the stage stopped there,
without a result.

The count at which each ECO route of the top stalled is the count that its
first start had reached when DRT-1231 stopped it:

================================  ===========================  ===============
ECO route                         first start stopped at       end
================================  ===========================  ===============
top_route_10, changed nets        10% of pass 0, 0 markers     0 markers
top_route_11, changed nets        90% of pass 0, 6,544         6,544 (64 passes)
top_route_12, whole top           no DRT-1231                  0 markers
top_route_12 round 2, changed     60% of pass 0, 1,520         1,520
================================  ===========================  ===============

The markers that the first start leaves when DRT-1231 stops it stay in
that session's router, whatever is routed again after it (section 1.1:
dropping the wires of every net at a marker came back to the same 6,544),
so the restart of ``eco_detailed_route`` in the same session cannot clear
them. The whole-top route of the first round avoided the stall only
because its route met no DRT-1231.

Two trials by hand (not in the repository), in a separate variant folder:
the second round's stage, unchanged up to its route (the same 42 cells
added and 178 resized or moved), wrote its database and guides ahead of the
route. A route of them in a session of its own (12 threads) stopped again
with DRT-1231, at the same pin (``u_miss_table/g_entry[29].u_match/_153_/A``,
an unchanged cell on the unchanged net ``g_entry[29].key[6]``) at 60% of
its first pass. A second session of its own, with that net's wires
dropped first, met no DRT-1231 and routed to no marker in five passes
(2,794, 246, 175, 6, 0 markers; 26 minutes). The incremental route of a
small change set therefore works once the net at the pin without access
is routed with the rest from the start, in a session whose router has not
stopped. Next: in the stage, route in a session of its own and, after
DRT-1231, drop the named nets' wires in the database from before the
route and route again in a new session; then sign the second round.

