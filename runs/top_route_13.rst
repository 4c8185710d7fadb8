=====================================================================
Run top_route_13: second to fifth ECO rounds on the routed top
=====================================================================

The layout of run top_route_12 (synthesis to finishing at commit c1c600f,
first ECO round of commit a9c3481) with the second ECO round of the stage
``make -f flow/flow.mk eco2-top`` (variant eco2; commits b52308e and
a525376) and the third to fifth rounds ``make -f flow/flow.mk eco3-top``
to ``eco5-top`` (variants eco3 to eco5; commits 1a0a01b, 851e107 and
5d2c856). Bank: bank_eco_2 with the views of commit c1c600f. Every stage
ran at 12 threads. The fifth round gives SIGNOFF PASS at ``dnlc_top``.

1 Second round: the route in sessions of its own
================================================

Commit b52308e ends the round ahead of its detailed route
(``flow/dnlc_top/eco2.tcl`` writes the database and the guides) and routes
them in sessions of their own (``flow/dnlc_top/eco2_route.tcl``): a
session that DRT-1231 stops adds the named pin's net to a drop list and
fails, and the next starts again from the round's database with the
listed nets' wires dropped (up to four sessions). Record top_route_12,
section 7, found why a restart in the same session stalls.

1.1 First start, with the early clock side delayed (stopped)
-------------------------------------------------------------

The first start also delayed the early side of ``clk``'s tree to a spread
of 94 ps (``eco2_clock_spread``): flat timing of run top_route_12 read
``clk``'s late arrivals at SS spread over 114.3 ps across the hierarchy,
all of it in the top's own registers (624.3 to 738.6 ps; the banks'
registers 659.2 to 722.5 ps, an own flat session of that run). Walking the
tree from the port, 11 buffers (``BUFx4f``, 17.1 ps each at SS) went ahead
of 9 nodes. The delayed registers include those of the lookup and fill
inputs, whose minimum input delay of 0 counts from the mean arrival, and
the scan links into them:

.. code-block:: text

   before repair (own timing)   setup -29.13 ps (16 endpoints), hold -0.09 ps
   hold repair                  1,486 buffers; after repair setup +7.57, hold +10.01
   legalized                    1,505 added, 170 resized or moved
   incremental global route     2,976 nets, total overflow 80 (GRT-0115)
   route session 1              DRT-1231 at u_miss_table/g_entry[29].u_match/_153_/A
   route session 2              9,393, 571, 417, 27, 15, 15, 0 markers (26.6 min)
   flow's final report          setup -4,124 ps at SS

Routed around the wires of every other net, the incremental global route
sent 148 nets above 40 fF (84 in the first round's result), most of them
at the north edge's input ports: ``lkp_data[36]`` had 0.5 fF and now 103.7
fF, its guide running from its hold buffer at y = 302 um south to y = 164
um, west to the die edge and back along y = 318 um to the port at x = 116
um. The start was dropped; the spread delay stays in ``eco2.tcl`` behind
``DNLC_ECO_CLOCK_SPREAD_PS``, unset since commit a525376.

1.2 Second round
----------------

Without the spread delay (commit a525376), as the trial by hand of record
top_route_12, section 7:

.. code-block:: text

   before repair (own timing)   setup -29.13 ps (16 endpoints), hold -0.09 ps (1)
   clock items (first round's   slew: driver of u_miss_table/g_entry[8]'s leaf
     sign-off report)             BUFx8 -> BUFx10; port skew: one BUFx4f ahead
                                  of u_inv_in/g_copy[1]'s early leaf
   slew drivers sized up        55
   after repair (own timing)    setup +9.14 ps, hold +10.01 ps
   legalized                    42 added, 178 resized or moved, none removed
   route session 1              DRT-1231 at 60% of pass 0 (1,531 markers), same pin
   route session 2              net g_entry[29].key[6] dropped; 2,794, 246, 175,
                                  6, 0 markers (23 min)
   whole stage                  39 min, to GDS

2 Sign-off of the second round
==============================

``signoff run signoff/dnlc_top.toml -D variant=eco2 -D bank_variant=eco -j 12
--record`` (24 minutes, configuration of commit b52308e):

.. code-block:: text

   SIGNOFF OPEN dnlc_top (not signed off): 27 passed; open: slack, clocks
   slack: setup/func/SS -15.3 ps, inv_data[259] to u_inv_in/g_copy[1].part[49],
     91 of 26,790 endpoints, -380.8 ps in all; output_setup/func/SS -7.1 ps,
     u_miss_table/read_pointer[1] to miss_data[92], 8 of 438; setup func TT
     +103.8, FF +156.4, shift SS +735.8; hold +13.7 (SS), +15.5 (TT), +9.6 ps (FF)
   clocks: clock slew 60.8 ps at TT (u_miss_table/g_entry[20].key[9], 4 of
     11,672 pins over); port skew 44.7 ps at SS (limit 46.9, met)
   ir 1.26% VDD; electrical, DRC, LVS, routing, equivalence, gate-level
     simulation, crossings, power and the other groups passed
   figures: 55,559 placed cells, 825,252 um of wire, power 273.5 mW

The clock items of the first round are mended (the ``g_entry[8]`` leaf, the
early ``g_copy[1]`` leaf); the slew item moved to another entry's leaf, and
the setup miss moved from the fill queue's read pointer to the inputs.

On the same result: ``make flat-timing`` setup -28.3 ps at SS (282
endpoints, the same input path), hold +13.7 ps (SS) and +9.3 ps (FF), both
modes; ``make clock-skew`` partition 70.2 ps, ``clk`` across the hierarchy
111.9 ps at SS and 86.5 ps at FF, ``ring_clk`` 72.7 and 70.6 ps;
``make ir-combined`` rails 2.38% (VDD) and 2.35% (VSS), clock cells 1.95%
and 1.84%; ``make own-checks-top`` SLVT 5.9% own, 12.3% chip, channel 9.46
um; ``make scan-sim-top`` 128 chains, 45,292 flops, no failure.

3 Why the rounds' own timing missed sign-off's
==============================================

The port budgets count from the register whose clock arrives nearest the
mean (``at_mean_arrival`` of sign-off's SDC helper), which the constraints
pick when they are read. Each ECO round read them before its parasitics:
the second round's constraints (``6_final.sdc`` of the variant) name
``u_fill_queue/head_address[5]``, sign-off's ``u_fill_queue/g_header[96].word[11]``.
An own session on the second round's result (its database, constraints and
parasitics, both corners):

==================================  ============  ============  ==========
reading                             reference at  inv_data[259]  miss_data[92]
==================================  ============  ============  ==========
constraints, then parasitics        651.8 ps      +8.5 ps       -30.9 ps
parasitics, constraints again       675.6 ps      -16.2 ps      -6.2 ps
sign-off                            675.6 ps      -15.3 ps      -7.1 ps
==================================  ============  ============  ==========

So every round's own timing read inputs 23.8 ps better and outputs 23.8 ps
worse than sign-off, which is also the first round's gap (own +6.75 ps,
sign-off -29.1 ps on the read-pointer class, record top_route_12) and the
miss port's output budgets read 34 ps tighter in the stage (record
top_route_11). The flow's final report (``6_finish.rpt``) reads the
constraints so too: -30.9 ps on ``miss_data[92]``.

Flat timing counts the same budgets from the mean over every register, the
banks' too, which arrive later: 13 ps worse than sign-off on the inputs
(-28.3 against -15.3 ps).

4 Third round
=============

``make -f flow/flow.mk eco3-top`` (variant eco3, ``flow/dnlc_top/eco3.tcl``,
commit 1a0a01b): the round of ``eco2.tcl`` on the second round's routed
result with the second round's sign-off report (``build/signoff/dnlc_top_eco2``),
and these changes:

- the constraints are read again after the parasitics (section 3), and
  sign-off's report items that carry a ``pending`` key are read (the
  second round's reader would have found no clock item in such a report;
  a group that is not passed but yields no failing item now stops the
  round, which a report with the item statuses altered showed);
- the maximum input delays on ``clk`` get 15 ps more in the round's own
  session, for flat timing (section 3); the constraints that the round
  writes are the project's own;
- clock gates of ``clk`` whose registers arrive more than 93 ps after the
  earliest top register move one tree level up;
- a clock gate whose registers end a failing setup path gets one ``BUFx4f``
  ahead of its clock pin where its enable keeps hold slack, its registers'
  outputs keep setup slack, and every register input that would lose its
  hold slack has setup slack for hold buffers;
- a setup repair stopped by RSZ-0074 runs again with sizing and threshold
  swaps only.

Four starts were stopped after their repairs, each for a change above:
with the inputs' margin, the repair stopping at RSZ-0074 after 30 passes
(-20.7 ps in the session); with the lift and the sizing-only rerun (-16.0
ps, that is -1.0 ps on the inputs in sign-off's terms); with a first gate
rule, whose hold test took in the scan inputs (held at the earlier rounds'
10 ps), so that no gate was delayed; and with a second, which delayed 7
gates but not u_inv_in's copy 1, held back by one register input (key[32],
hold 14.5 ps, setup 269.6 ps), so that the session ended at -23.2 ps. The
run:

.. code-block:: text

   after the constraints' second reading   setup -16.21 ps, hold +9.63 ps
   with the inputs' 15 ps                  setup -31.21 ps (326 endpoints)
   lifted                                  15 gates (miss table entries 7, 8, 18,
                                             20, 22, 23, 25, 27, 31, its history,
                                             the invalidation skid slots, the
                                             response channel 2 distance register,
                                             two fill-queue header words); 5 tree
                                             buffers left without load removed
   capture gates delayed                   9: u_inv_in copies 0 to 4, the lookup
                                             port, response channel heads 0, 1, 3
   clock slew item                         driver of g_entry[20]'s leaf BUFx8 -> BUFx10
   slew drivers sized up                   32
   setup repair                            367 resized (239 to a faster Vt), 8
                                             cloned, pins swapped on 185; no RSZ-0074
   hold repair                             155 buffers
   after repair (own timing)               setup -11.32 ps with the inputs' 15 ps
                                             (u_inv_in/g_copy[1].part[4]), hold +10.02
   legalized                               172 added, 341 resized or moved, 5 removed
   route                                   one session, no DRT-1231: 3,145, 173,
                                             108, 2, 0 markers (23 min)
   flow's final report                     setup +2.39 ps at SS
   whole stage                             33 min

``signoff run signoff/dnlc_top.toml -D variant=eco3 -D bank_variant=eco -j 12
--record`` (25 minutes; the pending rows of slack and clocks removed, so
that a pass would show):

.. code-block:: text

   SIGNOFF FAIL dnlc_top (not signed off): 27 passed; failed: slack, clocks
   slack: setup/func/SS -4.6 ps, inv_data[259] to u_inv_in/g_copy[1].part[8],
     3 of 26,790 endpoints, -5.0 ps in all; every other item met: setup func TT
     +118.3, FF +157.5; hold +3.3 ps (SS), +0.2 ps (FF)
   clocks: port skew 46.917 ps at SS (limit 46.9 ps; u_fill_queue/input_word[68]
     at 588.5 ps against the mean 635.5 ps, 1 of 2,411 registers); clock slew
     60.065 ps at TT (u_miss_table/g_entry[20].key[9], 2 pins)
   figures: 55,726 placed cells, 825,714 um of wire, power 273.6 mW, IR 1.26%

On the same result: ``make flat-timing`` setup -14.8 ps at SS (31
endpoints, the same input), hold +5.2 ps (SS) and +3.6 ps (FF); ``make
clock-skew`` ``clk`` across the hierarchy 114.1 ps at SS (the top's
registers from 550.3 ps, ``u_fill_queue/input_word[68]``, to 740.9 ps,
``u_miss_table/g_entry[30].key[41]``), 86.5 ps at FF; partitions 70.2 ps;
``ring_clk`` 72.7 and 70.6 ps; ``make ir-combined`` rails 2.38% and 2.35%,
clock cells 1.95% and 1.84%; ``make own-checks-top`` SLVT 6.3% own, 12.4%
chip; ``make scan-sim-top`` 128 chains, no failure.

The lift did not hold once routed: the 15 gates moved onto a few upper
nets (eight onto ``delaynet_11_clk``), whose own session had those nets'
extracted parasitics without the new pins, and the routed nets were
slower; the latest top register (of ``g_entry[30]``, not lifted) moved
from 739.9 to 740.9 ps and the spread stayed at 114.1 ps. Hold dropped
from +9.6 to +0.2 ps at FF for the same reason: the round's hold repair
aimed at its own reading of the moved clocks.

5 Fourth round
==============

``make -f flow/flow.mk eco4-top`` (variant eco4, ``flow/dnlc_top/eco4.tcl``:
the third round's script without its lift, on the third round's result and
its sign-off report in ``build/signoff/dnlc_top_eco3``). Its first start
stopped before its repair: ``clock_insert_chain`` numbers the buffers it
adds from 1 in each session, and the third round's ``clkbuf_capture_1``
already existed, so that ``dbNet_create`` gave NULL for the new net;
``eco4.tcl`` numbers this round's from 40001. The run:

.. code-block:: text

   after the constraints' second reading   setup -3.98 ps, hold +0.41 ps
                                             (sign-off: -4.6, +0.2)
   capture gates delayed                   3: u_inv_in copy 1 (a second buffer),
                                             the lookup port, response channel 2 head
   clock items (third round's report)      slew: g_entry[20]'s leaf driver BUFx10 ->
                                             BUFx16f; port skew: one BUFx4f ahead of
                                             u_fill_queue input_word[68]'s leaf
   slew drivers sized up                   14
   setup repair                            17 resized (15 to a faster Vt), pins
                                             swapped on 49
   hold repair                             6 buffers
   after repair (own timing)               setup +1.81 ps with the inputs' 15 ps,
                                             hold +10.02 ps
   route                                   one session: 1,364, 101, 86, 2, 2, 0
                                             markers (25 min)
   flow's final report                     setup -2.01 ps at SS, one endpoint
   whole stage                             35 min

``signoff run signoff/dnlc_top.toml -D variant=eco4 -D bank_variant=eco -j 12
--record`` (24 minutes; configuration of commit 1a0a01b, pending rows of
slack and clocks removed):

.. code-block:: text

   SIGNOFF FAIL dnlc_top (not signed off): 27 passed; failed: slack, clocks
   slack: setup/func/SS -2.9 ps, inv_data[288] to u_inv_in/g_copy[1].part[48],
     1 of 26,790 endpoints; setup func TT +119.0, FF +157.3, shift SS +735.8;
     hold +10.4 ps (SS), +6.7 ps (FF)
   clocks: port skew 49.3 ps at SS (limit 46.9 ps; u_fill_queue/input_word[72]
     at 587.2 ps against the mean 636.5 ps, 7 of 2,411 port registers over);
     clock slew 59.8 ps at TT, met
   ir 1.26% VDD; electrical, DRC, LVS, routing, equivalence, gate-level
     simulation, crossings, power and the other groups passed
   figures: 56,020 placed cells, 8,849.7 um2 of cells, 827,116 um of wire,
     670,206 vias, power 273.9 mW

The setup miss: the input net ``inv_data[288]`` carries two hold buffers
(``hold17719``, 62 ps at SS behind the port's 87.6 ps slew, and
``hold17720``) ahead of its split to ``key[32]``, whose hold they mend,
and ``part[48]``, whose setup they cost; the round's own session, with
the new nets unannotated, read that delay lower. The port-skew miss: the
round's three delayed capture gates moved the port registers' mean from
635.5 to 636.5 ps, and the fill queue's input gate (80 registers, 42.5 ps
ahead of the top's mean on the second round) stays early; one buffer ahead
of one of its leaves did not move the others.

With the pending list of commit a23d703 (rows for both misses),
``signoff run ... -D variant=eco4 --only slack,clocks,electrical`` into a
folder of its own gives electrical PASS and slack and clocks OPEN (SIGNOFF
PARTIAL, since the other groups were left out); the full run's other 27
groups passed.

6 Checks across the hierarchy on the fourth round
==================================================

==============================  ================================================  ==================
check                           figure                                            limit
==============================  ================================================  ==================
``make flat-timing``            setup -9.4 ps at SS (16 endpoints, the same       no violation
                                input); hold +14.8 ps at SS, +9.3 ps at FF, both
                                modes; func FF and shift met
``make clock-skew``             partition 70.2 ps at SS, 66.5 ps at FF;           80 ps; 100 ps
                                hierarchy clk 115.8 ps at SS (the top's registers
                                from 549.2 ps, u_fill_queue/input_word[72], to
                                741.0 ps), 86.5 ps at FF; ring_clk 72.7 ps at SS,
                                70.6 ps at FF
``make ir-combined``            rails: VDD 2.38%, VSS 2.35%; clock cells: VDD     3%; 2%
                                1.95%, VSS 1.84% (the bank's
                                clkbuf_leaf_12_clk_regs in u_bank2, u_bank3)
``make own-checks-top``         SLVT 6.3% of the top's 56,020 cells, 12.3% of     25%; 10 um
                                the chip's 208,548; channel 9.46 um
``make scan-sim-top``           128 chains, 45,292 flops, no failure              every chain
==============================  ================================================  ==================

``make ir-maps`` drew ``doc/images/dnlc_top_ir_vdd.png`` and ``_vss.png``
from these tables. The worst instances (``build/signoff/ir_worst.txt``):

.. code-block:: text

   Rail  Cells            Level     Worst instance                          Load          Drop (mV)  Drop (%)  Bound (%)  Met
   VDD   all cells        bank      g_way[0].u_child/u_macro                virus         4.67       0.67      1.1        yes
   VDD   all cells        top       u_fill_queue/u_child/u_macro            virus         8.82       1.26      1.3        yes
   VDD   all cells        combined  u_bank2/g_way[0].u_child/u_macro        1.25 x virus  16.66      2.38      3.0        yes
   VDD   partition pins   top       u_bank2                                 virus         8.66       1.24      1.3        yes
   VDD   clock buffers    bank      clkbuf_leaf_12_clk_regs                 virus         2.25       0.32      0.3        no
   VDD   clock buffers    top       clkbuf_0_u_miss_table/upper_clk         virus         7.20       1.03      1.3        yes
   VDD   clock buffers    combined  u_bank2/clkbuf_leaf_12_clk_regs         1.25 x virus  13.64      1.95      2.0        yes
   VDD   clock inverters  bank      clkload19                               virus         1.75       0.25      0.3        yes
   VDD   clock inverters  top       clkload356                              virus         6.50       0.93      1.3        yes
   VDD   clock inverters  combined  u_bank2/clkload19                       1.25 x virus  13.01      1.86      2.0        yes
   VDD   clock gates      bank      u_pipe/u_e3_control_gate/u_icg          virus         1.20       0.17      0.3        yes
   VDD   clock gates      top       u_miss_table/u_upper_gate/u_icg         virus         6.59       0.94      1.3        yes
   VDD   clock gates      combined  u_bank2/u_pipe/u_e3_control_gate/u_icg  1.25 x virus  12.33      1.76      2.0        yes
   VSS   all cells        bank      g_way[1].u_child/u_macro                virus         4.80       0.69      1.1        yes
   VSS   all cells        top       u_lkp_in/u_mask/hold13428               virus         7.08       1.01      1.3        yes
   VSS   all cells        combined  u_bank3/g_way[1].u_child/u_macro        1.25 x virus  16.44      2.35      3.0        yes
   VSS   partition pins   top       u_bank3                                 virus         8.36       1.19      1.3        yes
   VSS   clock buffers    bank      clkbuf_leaf_12_clk_regs                 virus         1.95       0.28      0.3        yes
   VSS   clock buffers    top       clkbuf_leaf_15_u_lkp_in/port_clk        virus         6.04       0.86      1.3        yes
   VSS   clock buffers    combined  u_bank3/clkbuf_leaf_12_clk_regs         1.25 x virus  12.88      1.84      2.0        yes
   VSS   clock inverters  bank      clkload18                               virus         1.87       0.27      0.3        yes
   VSS   clock inverters  top       clkload534                              virus         5.52       0.79      1.3        yes
   VSS   clock inverters  combined  u_bank3/clkload18                       1.25 x virus  12.78      1.83      2.0        yes
   VSS   clock gates      bank      u_ring_node/u_copy_gate/u_icg           virus         1.01       0.14      0.3        yes
   VSS   clock gates      top       u_lkp_in/u_port_gate/u_icg              virus         5.36       0.77      1.3        yes
   VSS   clock gates      combined  u_bank3/u_ring_node/u_copy_gate/u_icg   1.25 x virus  11.71      1.67      2.0        yes

The bank's worst clock buffer on VDD (0.32% against its clock share of
0.3%) is the one row not met; the combined limits are met on both rails.

7 Open after the fourth round
=============================

- Setup at SS, -2.9 ps on one endpoint (sign-off) and -9.4 ps on 16 in
  flat timing, all on inputs into u_inv_in's copy 1. A hold buffer that
  serves one branch of a shared input net belongs on that branch; or the
  copy's gate takes a further buffer once that register input is mended.
- Port skew at SS, 49.3 ps on 7 registers: the fill queue's input gate as a
  whole, rather than one leaf, wants delaying to the mean; the capture-gate
  rule should count the port registers' mean it moves.
- ``clk`` across the hierarchy, 115.8 ps at SS: neither delaying the early
  side (1,486 hold buffers and detours, section 1.1) nor lifting the late
  gates onto shared upper nets (section 4) holds after a route; the spread
  is for the tree stage to bound, leaf by leaf, in a run from the tree on.
- Hold at FF is +6.7 ps (sign-off) after the rounds, from +9.6 ps.

8 Fifth round
=============

``make -f flow/flow.mk eco5-top`` (variant eco5, ``flow/dnlc_top/eco5.tcl``:
the third round's script on the fourth round's result and its sign-off
report, ``build/signoff/dnlc_top_eco4``). Three changes answer the fourth
round's misses. The early port register that sign-off names gets its
buffer ahead of its clock gate, when all of the gate's registers can wait
by the step (20 ps) within the port-skew limit less 8 ps, with hold and
setup as for a capture gate; a session on the fourth round's result found
all 71 port registers more than 38 ps early under
``u_fill_queue/u_input_gate``, on its 8 leaves. Hold buffers on the worst
paths of endpoints short of the setup aim are taken out of the database
where the hold slack through them, less their delay, stays at the hold aim
at both corners. The hold repair keeps a setup margin of its own.

8.1 First start (stopped)
-------------------------

With the fourth round's settings (capture gates delayed by up to 20 ps,
hold aim 10 ps, the hold repair held to the setup aim of 10 ps) the round
delayed three capture gates (``u_inv_in`` copies 2 and 4, the lookup
port's 328 registers), put one buffer ahead of the fill queue's input gate,
and ``remove_buffers`` refused ``hold17720``:

.. code-block:: text

   [WARNING RSZ-0097] Instance hold17720 cannot be removed because it is not a
   buffer, functions as a feedthrough port buffer, or is constrained
   [INFO RSZ-0026] Removed 0 buffers.

The hold repair lifted 277 endpoints from +6.7 ps to the aim with 303
buffers on the input nets (its last line reads "Inserted 5 hold buffers",
while the netlists before and after differ by 303 ``hold*`` cells).
The round read setup +10.4 ps before its route and the flow's final report
-37.2 ps after it (``inv_data[260]`` into ``u_inv_in/g_copy[1].part[3]``
behind ``hold18065`` and ``hold18066``, 51.9 and 58.3 ps at SS on 5.2
and 6.8 fF): a new hold buffer's net has no parasitics in the session
(EST-0027), so its wire is seen only once routed. Its sign-off was
stopped; a session on the result put every port register within 37.6 ps
of the mean at SS, so the gate's buffer mended the port skew.

8.2 Second start
----------------

``flow.mk`` now leaves the capture gates out, aims hold at 5 ps (sign-off's
own limit is 0; the fourth round had +6.7 ps at FF), and holds the hold
repair to a setup margin of 50 ps; ``eco5.tcl`` moves a removed buffer's
loads to its input net by ``odb``. The run (stage 35 minutes):

.. code-block:: text

   after the constraints' second reading   setup -2.16 ps, hold +6.72 ps
   hold buffers on failing setup paths     7 found, 5 removed (hold13834,
                                             hold17719, hold17720, hold17835,
                                             hold17929); setup -12.46 ps,
                                             hold -15.97 ps after
   port skew (fourth round's report)       one BUFx4f ahead of
                                             u_fill_queue/u_input_gate (80 registers,
                                             latest 14.0 ps ahead of the mean)
   slew drivers sized up                   5
   setup repair                            5 resized (3 to a faster Vt), pins
                                             swapped on 40
   hold repair                             11 endpoints, 9 buffers (from -15.97
                                             ps at u_inv_in/g_copy[1].key[32])
   after repair (own timing)               setup +10.35 ps with the inputs'
                                             15 ps, hold +5.20 ps
   change                                  10 cells added, 5 removed, 10 resized
                                             or moved; 108 nets routed again
   route                                   one session: 466, 85, 69, 2, 2, 0
                                             markers (25 min)
   flow's final report                     setup +10.3 ps, hold +4.0 ps

Each removal was judged on the same timing with the others in place, so
``hold17719`` and ``hold17720``, which stand in series, both went, and
hold read -16.0 ps until the hold repair put its buffers on the branches
of the registers that need them (``key[32]``'s among them). The script
stays as it ran; judging the removals one after the other is the better
rule for a later round.

``signoff run signoff/dnlc_top.toml -D variant=eco5 -D bank_variant=eco -j 12
--record`` (23 minutes; configuration of commit 5d2c856, whose pending list
has no slack or clocks row):

.. code-block:: text

   SIGNOFF PASS dnlc_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record
   slack: setup func SS +9.4 ps (inv_data[258] to u_inv_in/g_copy[1].part[49]),
     TT +149.0, FF +214.3; output setup SS +30.7 ps (miss_data[92]);
     shift SS +735.8 ps; hold FF +5.4 ps (fill_data[74] to
     u_fill_queue/input_word[74]), SS +9.3 ps, TT +13.1 ps
   clocks: port skew clk 42.8 ps at SS (limit 46.9 ps;
     u_miss_table/g_queue[1].word[193] at 593.7 ps, mean 636.5 ps), 34.3 ps
     at TT, 29.9 ps at FF; clock slew 59.802 ps at TT (limit 60 ps)
   ir 1.26% VDD, 1.19% VSS (limit 1.3%)
   figures: 8,850.4 um2 of cells, 827,096 um of wire, power 273.86 mW,
     54,712 timed endpoints

With ``--release`` and folders of their own (``build/signoff/release_dnlc_bank``,
``release_dnlc_top``), on the same build at commit 5cd9465, ``signoff run``
gives SIGNOFF PASS at ``dnlc_bank`` (29 passed, the variant eco of run
bank_eco_2) and at ``dnlc_top`` (30 passed; 37 minutes beside another
run), the check ``record`` passing 52 of 52 figures against
``runs/signoff.csv`` at each level.

9 Checks across the hierarchy on the fifth round
================================================

The project's own checks on the fifth round's result, run after the
sign-off above (``make flat-timing clock-skew ir-combined ir-maps
own-checks-top scan-sim-top TOP_VARIANT=eco5``):

==============================  ================================================  ==================
check                           figure                                            limit
==============================  ================================================  ==================
``make flat-timing``            setup +0.3 ps at SS (inv_data[258] into           no violation
                                u_inv_in/g_copy[1].part[49]), +173.5 ps at FF;
                                hold +10.9 ps at SS, +9.3 ps at FF; shift met
``make clock-skew``             partition 70.2 ps at SS, 66.5 ps at FF;           80 ps; 100 ps
                                hierarchy clk 107.6 ps at SS (the top's
                                registers from 633.3 ps, u_miss_table/g_queue[1],
                                to 740.9 ps, u_miss_table/g_entry[30]), 86.5 ps
                                at FF; ring_clk 72.7 ps at SS, 70.6 ps at FF
``make ir-combined``            rails: VDD 2.38%, VSS 2.35%; clock cells: VDD     3%; 2%
                                1.95%, VSS 1.84% (the bank's
                                clkbuf_leaf_12_clk_regs in u_bank2, u_bank3)
``make own-checks-top``         SLVT 6.3% of the top's 56,025 cells, 12.3% of     25%; 10 um
                                the chip's 208,553; channel 9.46 um
``make scan-sim-top``           128 chains, 45,292 flops, no failure              every chain
==============================  ================================================  ==================

The worst-instance table of section 6 reads the same to the hundredth of a
millivolt on this round (``build/signoff/ir_worst.txt``), and ``make
ir-maps`` drew the maps again from it. Flat timing now meets setup, with
0.3 ps to spare on the input that sign-off reads at +9.4 ps.

The hierarchy spread fell from 115.8 to 107.6 ps: the fill queue's input
registers no longer set its early end. A session on the result counts 561
of the top's registers more than 100 ps ahead of the latest, under 20
clock gates (the miss table's queue entries and header, the lookup skid
slots, the response arbiter's port and next-beat registers); the latest are
the miss table's entry 30 (72 registers within 8 ps of 740.9 ps). A trial
session on the result, not routed and not kept, put one ``BUFx4f`` ahead of
each of those gates whose registers could wait 20 ps (enable and register
hold as for a capture gate, outputs with 30 ps of setup): 19 of the 20
took one, but the miss table's header gate (216 registers, 635.9 ps) could
not, since its registers' outputs have +16.3 ps of setup, and the spread
read 105.0 ps with 11 hold endpoints below 0. Both ends would have to
move, which the rounds on the routed top have not managed (sections 1.1
and 4).

``make views`` on the same build wrote the 20 hand-off views of both
levels and ``build/views/MANIFEST.tsv`` (commit 5cd9465; the top's from
variant eco5, the bank's from variant eco):

.. code-block:: text

   block      view     corner_or_mode  file                             bytes
   dnlc_bank  gds      -               dnlc_bank/dnlc_bank.gds           53,598,184
   dnlc_bank  lef      -               dnlc_bank/dnlc_bank.lef              174,201
   dnlc_bank  liberty  SS, TT, FF      dnlc_bank/dnlc_bank_*.lib        about 825,000 each
   dnlc_bank  netlist  -               dnlc_bank/dnlc_bank.v              6,303,202
   dnlc_bank  spef     SS,TT,FF        dnlc_bank/dnlc_bank.spef          62,623,894
   dnlc_bank  sdc      func, shift     dnlc_bank/dnlc_bank_{func,shift,common}.sdc
   dnlc_top   gds      -               dnlc_top/dnlc_top.gds            157,791,016
   dnlc_top   lef      -               dnlc_top/dnlc_top.lef                236,044
   dnlc_top   liberty  SS, TT, FF      dnlc_top/dnlc_top_*.lib          about 1,084,000 each
   dnlc_top   netlist  -               dnlc_top/dnlc_top.v               10,518,053
   dnlc_top   spef     SS,TT,FF        dnlc_top/dnlc_top.spef           115,723,666
   dnlc_top   sdc      func, shift     dnlc_top/dnlc_top_{func,shift,common}.sdc

10 Open after the fifth round
=============================

- ``clk`` across the hierarchy, 107.6 ps at SS against 100 ps, after four
  attempts (the tree stage's lift of late gates, record top_route_12
  section 1.3; the early side delayed on the routed top, section 1.1; late
  gates lifted, section 4; the fill queue's input gate, section 8). The
  sixth round (section 11) takes it on.
- Clock slew at TT is 59.802 ps against 60 ps, and flat setup +0.3 ps:
  both met, with little to spare.
- A clean-checkout ``make signoff`` at commit 5d2c856 (the bank, then the
  top with five ECO rounds and a full sign-off after each) takes longer
  than one working session, so it runs in two parts.

11 Sixth round
==============

``make -f flow/flow.mk eco6-top`` (variant eco6, ``flow/dnlc_top/eco6.tcl``,
commit fb4b19f) on the fifth round's routed result.

11.1 Why the late side, and why by threshold voltage
----------------------------------------------------

A session on the fifth round's result (its flow SPEF at both corners, the
constraints read again after it) walked ``clk``'s tree from the port and
listed each node's registers with their late arrivals at SS; a flat session
(``scripts/flat_timing.tcl`` with a dump of every register's arrival) gave
the banks' registers. Both ends of the 107.6 ps lie in the top: the
earliest register at 633.3 ps (the miss table's queue 1), the latest at
740.9 ps (its entry 30), and every bank register from 659.2 to 722.2 ps.
The 132 top registers after 732 ps belong to eight miss-table entries
(16, 17, 21, 24, 26, 28, 29, 30), each of 90 registers behind its clock
gate and three levels of LVT buffers, under four leaves of one delay
buffer, ``delaybuf_11_clk`` (``BUFx8``, 20 loads, 45.6 fF, 83.5 ps of slew
at SS).

Trial sessions on the same result, none routed or kept, changed cells and
read the top's registers again with the routed parasitics:

.. code-block:: text

   change                                          top registers (ps)       setup SS   hold SS/FF
   none                                            633.3 to 740.9 (107.6)   +10.30     +10.02/+4.66
   delaybuf_11_clk BUFx8 -> BUFx10                 633.3 to 730.2 (96.9)    +10.30     +19.65/+4.66
   delaybuf_11_clk BUFx8 -> BUFx12f                633.3 to 719.4 (86.1)     +1.88     +19.65/+4.66
   delaybuf_11_clk BUFx8 -> BUFx16f                633.3 to 716.8 (83.5)     +0.77     +19.65/+4.66
   four leaves -> BUFx16f, entry roots -> BUFx12f  633.3 to 733.9 (100.6)   +10.30     +6.04/+4.66
   the eight entries' buffers -> SLVT (124 cells)  633.3 to 729.7 (96.4)    +10.30     +10.02/+4.66

``delaybuf_11_clk`` also drives the capture buffers of the invalidation
input's copies 0, 2, 3 and 4: sized up, it brings them forward, and the
inputs lose setup (``u_inv_in/g_copy[2].part[4]`` became the worst at +0.77
ps with ``BUFx16f``); flat timing reads those inputs about 10 ps below this
session (+0.3 against +10.3 ps on the fifth round), so even ``BUFx10``
would leave them short there. Sizing changes a cell's width, so it moves
neighbours and needs wires routed again, which earlier rounds found to
change what they had measured (sections 4 and 8). The SLVT twin of an
ASAP7 buffer has the same outline and pins (the cells' LEF differ only in
their threshold-voltage layers, LVTN/LVTP against SLVTN/SLVTP), so a swap
moves nothing and keeps every wire: the session's parasitics stay those of
the routed result, and the change is a mask change of the implant layers
alone.

11.2 The round
--------------

The round reads the fifth round's database and flow SPEF at both corners
(constraints read again after the parasitics, as from the third round
on). From the latest top register it swaps every LVT or RVT buffer and
inverter below that register's clock gate (for an ungated register, below
its leaf buffer) to the SLVT twin; where that changes nothing or fails a
guard, the next node up the tree is tried. A swap is undone if it widens
the spread, takes the worst setup below the lesser of its value before and
10 ps, takes the worst setup of the registers below the swap below the
lesser of its value before and 25 ps (the 10 ps margin and the 15 ps by
which flat timing reads inputs worse), or takes the worst hold at either
corner below the lesser of its value before and 5 ps. It stops at a spread
of 95 ps on the top's registers. Clock gates and registers keep their
cells. The run (9 minutes with the flow's final report and GDS):

.. code-block:: text

   before    top registers 633.3 to 740.9 ps (107.6 ps); setup +10.30 ps,
             hold +10.02 ps (SS), +4.66 ps (FF)
   pass 1    g_entry[30]'s gate, 14 cells: 735.9 ps (102.6)
   pass 2    g_entry[28], 17 cells: 735.8 ps (102.5)
   pass 3    g_entry[26], 14 cells: 733.8 ps (100.5)
   pass 4    g_entry[17], 16 cells: 733.7 ps (100.4)
   pass 5    g_entry[21], 15 cells: 733.4 ps (100.1)
   pass 6    g_entry[16], 16 cells: 732.7 ps (99.4)
   pass 7    g_entry[24], 16 cells: 731.8 ps (98.5)
   pass 8    g_entry[29], 16 cells: 729.7 ps (96.4)
   pass 9    g_entry[9], 16 cells: 728.0 ps (94.7)
   after     140 clock cells below 9 gates swapped; setup +10.30 ps, hold
             +10.02 ps (SS), +4.66 ps (FF), as before; no swap undone;
             the worst setup of the swapped registers 105.2 ps or more
             (from 121.6 ps)

No cell moved and no net changed, so the round has no route: it writes the
database with the fifth round's wires and fill, and the flow's final report
and GDS follow.

A first start of the same round (its log outside the repository) read the
constraints before the parasitics only, as the first two rounds did: it
read setup -2.45 ps and hold +18.51/+8.62 ps in its own session, made the
same nine swaps, and was run again with the constraints' second reading
and the guard on the swapped registers' setup.

11.3 Sign-off and checks across the hierarchy
---------------------------------------------

``signoff run signoff/dnlc_top.toml -D variant=eco6 -D bank_variant=eco -j 3
--record`` (configuration of commit fb4b19f; 91 minutes at 3 cores beside
other runs, see below):

.. code-block:: text

   SIGNOFF PASS dnlc_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record
   slack: setup func SS +10.9 ps (inv_data[258] to u_inv_in/g_copy[1].part[49]),
     TT +150.4, FF +213.5; output setup SS +29.2 ps (miss_data[92]);
     shift SS +735.8 ps; hold FF +3.9 ps (fill_data[74] to
     u_fill_queue/input_word[74]), SS +8.4 ps, TT +13.0 ps
   clocks: port skew clk 41.5 ps at SS (limit 46.9 ps;
     u_miss_table/g_queue[1].word[193] at 593.7 ps, mean 635.2 ps), 33.6 ps
     at TT, 29.5 ps at FF; clock slew 59.802 ps at TT (limit 60 ps;
     u_miss_table/g_entry[22].key[62], not below a swapped gate)
   ir 1.26% VDD, 1.19% VSS (limit 1.3%)
   figures: 8,850.4 um2 of cells, 827,096 um of wire, power 273.87 mW,
     54,712 timed endpoints

Against the fifth round: the miss-table registers count in the mean clock
arrival from which the port budgets are taken, so the mean came 1.3 ps
earlier, every input gained that much setup and lost that much hold
(setup +9.4 to +10.9 ps, hold at FF +5.4 to +3.9 ps), and the port skew
fell from 42.8 to 41.5 ps. Power rose by 0.01 mW.

The project's own checks on the same result (``make flat-timing clock-skew
ir-combined ir-maps own-checks-top scan-sim-top``, ``TOP_VARIANT`` eco6):

==============================  ================================================  ==================
check                           figure                                            limit
==============================  ================================================  ==================
``make flat-timing``            setup +0.4 ps at SS (inv_data[258] into           no violation
                                u_inv_in/g_copy[1].part[49]), +173.2 ps at FF;
                                hold +10.4 ps at SS, +9.3 ps at FF; shift met
                                (setup +735.8 ps at SS)
``make clock-skew``             partition 70.2 ps at SS, 66.5 ps at FF;           80 ps; 100 ps
                                hierarchy clk 94.7 ps at SS (the top's
                                registers from 633.3 ps, u_miss_table/g_queue[1],
                                to 728.0 ps, u_miss_table/g_entry[15]), 86.5 ps
                                at FF, the same in shift; ring_clk 72.7 ps at
                                SS, 70.6 ps at FF
``make ir-combined``            rails: VDD 2.38%, VSS 2.35%; clock cells: VDD     3%; 2%
                                1.95%, VSS 1.84% (the bank's
                                clkbuf_leaf_12_clk_regs in u_bank2, u_bank3)
``make own-checks-top``         SLVT 6.6% of the top's 56,025 cells (3,692),      25%; 10 um
                                12.4% of the chip's 208,553; channel 9.46 um
``make scan-sim-top``           128 chains, no failure                            every chain
==============================  ================================================  ==================

Every check across the hierarchy now meets its limit. The banks'
registers lie inside the top's window at SS (659.2 to 722.2 ps); at FF the
hierarchy's late end is a bank register (447.2 ps) and its early end a top
register (317.4 ps).

The sign-off ran beside the clean-checkout ``make signoff`` (record
release_1): its routing check (an OpenROAD session of 13.6 GB) and that
run's detailed route of the first ECO round (31.6 GB) together passed the
machine's 47 GB, and the kernel's out-of-memory killer stopped the route.
That run was then stopped; the sign-off's own process was held for about
a minute meanwhile and went on, and its result above is that of its own
inputs, which nothing else wrote. A top sign-off and a top detailed route
are not run side by side again.

12 Open after this run
======================

- Clock slew at TT is 59.802 ps against 60 ps (a leaf of the miss table's
  entry 22), flat setup +0.4 ps on the invalidation input, and sign-off's
  hold at FF +3.9 ps on the fill input: all met, with little to spare.
- The clean-checkout ``make signoff`` for the release (record release_1)
  runs the bank, the top and its six ECO rounds with a full sign-off after
  each of the first four: longer than one working session.
