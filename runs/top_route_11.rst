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

4 Finishing
===========

The finishing stage (fill, final report, SPEF, GDS) read at SS, on its own
extraction:

.. code-block:: text

   worst slack max -33.60   (u_miss_table/bank_miss_ready[1] to u_miss_table/assembly_sig[1])
   tns max -1558.42
   -7.72 slack (VIOLATED)   hold at FF, u_miss_table/assembly_tag[9] to u_miss_table/g_entry[23].tag[9]
   max slew violation count 34

with 53,118 cells besides fill and taps (2,331 clock buffers, 616 clock
inverters, 203 clock gates, 8,596 repair buffers, 11,672 registers). The
setup misses grew from top_route_10's (-30.7 ps, TNS -262 ps) by the hash
parts of the invalidation copies, whose capture clock the lift made
earlier, and by the miss port's outputs (below).

5 ECO stage: stopped twice
==========================

``make -f flow/flow.mk eco-top NUM_CORES=14`` at commit 6b462e2 stopped
after two minutes with signal 11 inside repair_timing's buffer removal
(UnbufferMove, in its slew estimate after removing a buffer), after 37
passes at -36.6 ps. Commit d92c893 makes the top's setup repairs skip that
move, and the stage ran again:

- before repair, on the finishing SPEF with both corners loaded: setup
  -70.83 ps at ``miss_data[9]``, TNS -7,511 ps, 274 endpoints failing, and
  hold -26.79 ps. Sign-off reads the same output path at -36.8 ps (section
  6), so the stage's session times the output budgets about 34 ps tighter
  than sign-off's one corner a session; it over-repairs them;
- 131 slew drivers sized, setup repaired on 344 endpoints to +9.94 ps (208
  cells resized, 168 of them to a faster threshold voltage, 5 cloned), hold
  to +10.00 ps;
- 898 cells added and 1,537 resized or moved (1,191 legalized, at most 8.1
  um), 4,272 nets touched;
- detailed route: its first start stopped on one pin without an access
  point (DRT-1231); the second went 15,431, 7,191, 7,003, 6,555 and 6,544
  markers and stayed at 6,544 to its 64th pass (24 minutes), so the stage
  stopped without writing a database. The markers: 3,345 shorts, 1,881
  end-of-line keep-outs, 606 metal spacings, 320 end-of-line spacings,
  302 cut spacings and 90 cut shorts, on M2 to M7; 3,221 of the shorts
  lie in the spine between x = 110 and 190 um, between signal nets and
  against the rails.
  Run top_route_10's ECO, with 486 cells added and 187 resized or moved,
  routed to no marker in 7 passes. Why the router stopped improving has
  not been found; the stage's route of a large change set is the open
  item.

6 Sign-off of the routed top without its ECO stage
==================================================

With no ECO result, ``signoff run signoff/dnlc_top.toml -D variant=base
-D bank_variant=eco -j 12 --record`` judged the finished top of this run
(the bank of run bank_eco_2) in 28 minutes, at commit 67f526e with the
pending list of the previous runs less its row for the top's static drop.
Its verdict, SIGNOFF FAIL with 24 checks passed, failed on four checks only
because their pending rows no longer matched a failure (clocks, gate-level
simulation, levels and record); the checks that stay open are slack and
electrical. The pending list was then brought up to date (commit d584a35:
the rows for static IR, clocks, gate-level simulation, levels and record
removed, those for slack and electrical rewritten) and the same run
repeated in 23 minutes: SIGNOFF OPEN, 27 checks passed, open slack and
electrical, with the figures below unchanged.

.. code-block:: text

   PASS  placement, size, design, structure, bench, grid, crossings, coverage, equiv, macros,
         parasitics, corners, power, rtl, lvs, ir, exceptions, constrained, sdc, routing,
         mutants, drc, goals, lock
   gatesim     24 of 25 (pending row only)      clocks   16 of 17 (pending row only)
   levels      1 of 2 (pending row only)        record   0 of 1 (pending row only; 50 figures written)
   fail setup/func/SS: -0.033599 ns, u_miss_table/bank_miss_ready[1]$_SDFF_PN0_/QN to
        u_miss_table/assembly_sig[1]$_DFF_P_/D; 35 of 26790 endpoints miss, by 0.3051 ns in all
   fail output_setup/func/SS: -0.03681 ns, u_miss_table/read_pointer[2]$_SDFFE_PN0P_/QN to miss_data[9];
        68 of 438 endpoints miss
   fail hold/func/SS: -0.000379 ns, scan_in[27] to u_fill_queue/g_pair[0].header_field[65]$_DFF_P_/SI; 1 miss
   fail hold/func/FF: -0.004962 ns, u_fill_queue/read_header[7]$_DFF_P_/QN to
        u_fill_queue/head_header[7]$_DFF_P_/D; 18 of 26723 endpoints miss
   fail slew/func/SS: 34 pins over; worst scan_out_buffer_18/Y 0.3647 ns (at most 0.32)
   fail slew/func/TT: 21 pins over; fail slew/func/FF: 26 pins over (u_fill_queue/_10940_/A 0.3424 ns)
   pass port_skew/func/SS/clk: 0.041698 ns (at most 0.0469), u_rsp_arb/g_channel[0]...head_data[46]
        at 0.5664, mean 0.6081; 0 of 2411 port registers over
   pass port_skew/func/TT/clk: 0.028706 ns; FF 0.02674 ns
   pass slew/func/TT (clock pins): 58.633 ps (at most 60), u_miss_table/g_entry[25].generation[5]
   ir: VDD 1.26% at u_fill_queue/u_child/u_macro, VSS 1.19% (top share 1.3%)
   drc: no violation on the 198 windows of 990 that the deck ran on
   figures: 53,411 placed cells, 8,655.6 um2 of cells, 821,540 um of wire, 649,738 vias,
            clock latency 608.1 ps (SS), power 273.1 mW (macros 236.3 mW)

The port-skew class of run top_route_10 is gone: 41.7 ps at SS against
46.9 ps, no port register over, where that run read 78.1 ps with 500 over.
The clock slew at TT is 58.6 ps against 60 ps. The gate-level runs pass on
this top for the first time. What stays open is the timing that the ECO
stage repairs: setup in the miss table (bank_miss_ready into the assembly
registers, as in top_route_10) and on the miss port's outputs, one scan
input and the fill queue's read header in hold, and the slew pins.

7 Checks across the hierarchy
=============================

Run on the same top and the sign-off folder of section 6:

==============================  ================================================  ==================
check                           figure                                            limit
==============================  ================================================  ==================
``make flat-timing``            setup -31.9 ps at SS (116 endpoints); hold        no violation
                                -28.2 ps at SS (80) and -16.0 ps at FF (98)
``make clock-skew``             partition 70.2 ps at SS, 66.5 ps at FF;           80 ps; 100 ps
                                hierarchy clk 142.6 ps at SS, 91.1 ps at FF;
                                ring_clk 192.9 ps at SS, 107.0 ps at FF
``make ir-combined``            rails: VDD 2.38% (u_bank2's child array),         3%; 2%
                                VSS 2.35%; clock cells: VDD 1.95% at
                                u_bank2/clkbuf_leaf_12_clk_regs, VSS 1.84%
``make own-checks-top``         SLVT 3.8% of the top's 53,411 cells, 11.8%        25%; 10 um
                                of the chip's 205,939; channel 9.46 um
``make scan-sim-top``           128 chains, 45,292 flops, 7,045 shift             every chain
                                cycles at 10 ns, no failure
==============================  ================================================  ==================

The flat hold misses all run from ``u_bank3``'s ``rsp_data`` outputs into
the response arbiter's channel 3 distance registers, which sign-off through
the bank's Liberty view reads as met: the view's clock-to-output for those
pins is longer than the flat path's, by at least 16 ps at FF and 28 ps at
SS here. The clock skew across the hierarchy: the top's own registers of clk span 522.1 ps
(``u_miss_table/assembly_upper[102]``) to 741.0 ps
(``u_miss_table/g_entry[20].key[48]``), against the banks' 550.0 to 713.8
ps, and the ring's counter-copy gate had been balanced against clk (13
buffers, its registers at 628 ps against about 450 ps for the ring's
others), which commit 67f526e mends. The combined drop meets both limits
at 1.25 times the virus power on the assembled top; the worst clock cell,
at 1.95% against 2%, is the bank's leaf buffer ``clkbuf_leaf_12_clk_regs``
in ``u_bank2``, of which 1.24% is the top's drop at the bank's pins.

8 Tree change tried after the run
=================================

Commit 67f526e (gate balance against the mean of each gate's own clock,
and the banks' ``ring_clk`` pins delayed like their ``clk`` pins) was tried
at the tree stage alone on top_route_10's placement (4 threads, a separate
build folder): the balance took 46 buffers on 22 gates (59 on 23 before),
the top's ring registers sat at 413 to 498 ps and the banks' at about 425
to 430 ps in the flow's estimate, so no ``ring_clk`` pin took a buffer. It
has not been routed.
