=========
signoff_1
=========

A ``make signoff`` run from a clean checkout, 12 threads for the flow and 12
for ``signoff`` (``make signoff NUM_CORES=12 SIGNOFF_JOBS=12``). It holds
the bank of this record's first section and the top of its second. The run
started at commit c05e1b3 and went through every step: the bank was built
and signed off, and the top stopped at its floorplan, where the pin placer
found no free M2 track for ``scan_in[30]`` within 1.5 um past the channel,
so every later step that needs the top failed. Commit 0bfcdff moved the
east pins to M4 and M6 within 3 um past the channel, and the run was
resumed in the same build folder: the top was built by ``make -f
flow/flow.mk finish-top``, and the steps that need it were run again. The
bank's stages and its ``signoff`` verdict are those of the first pass,
since the change touches none of the bank's inputs.

1 The bank
==========

=======================  ==========================  ====================
step                     figure                      value
=======================  ==========================  ====================
placement                utilization                 55.9% (56 planned)
placement                WNS, ideal clocks           -46.7 ps
final                    instances (no fill)         34,366
final                    utilization                 60.6%
final                    SLVT share                  16.5%
final                    outline                     110.16 x 153.36 um
=======================  ==========================  ====================

``signoff run signoff/dnlc_bank.toml`` ended in SIGNOFF FAIL with 26 checks
passed. Against run bank_route_3 the scan inputs now have their buffers
(``electrical`` passed) and the port skew is 30.4 ps (limit 46.9 ps), so
the pending row of the port skew had nothing under it and failed
``clocks``; it was removed. What stays open:

=============  =====================================================================
check          report
=============  =====================================================================
slack          setup/func/SS -19.5 ps, ``u_queue/head[0]`` to ``u_pipe/e3_name[69]``,
               9 endpoints, 102 ps in all
slack          hold/func/FF and hold/shift/FF -6.8 ps, ``fill_valid`` to
               ``u_pipe/u_fill/expect_high``, 6 endpoints
=============  =====================================================================

Power on the virus window is 53.4 mW at TT and the IR drop 0.69% (share
1.1%). Clock skew 58.5 ps, slew 38.4 ps at most, no routing marker, DRC,
LVS, equivalence and gate-level runs passed.

2 The top
=========

The top was built with the bank of section 1 and the east pins of commit
0bfcdff. The repair after the tree left setup at -94.4 ps in the flow's
estimate, at the enables of the miss table's clock gates (the cause is in
the record of run top_route_2), and met hold with 6,536 buffers. The global
route ended without overflow after 10 congestion iterations, with every
clock net on its rule:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              687260        216306           31.47%             0 /  0 /  0
   M3              922032        409072           44.37%             0 /  0 /  0
   M4              707717        245348           34.67%             0 /  0 /  0
   M5              695467        244969           35.22%             0 /  0 /  0
   M6              464619        167892           36.14%             0 /  0 /  0
   M7              407409        107662           26.43%             0 /  0 /  0
   Total          3884504       1391249           35.82%             0 /  0 /  0

After the global route's repair the flow's estimate was -86.5 ps of setup
and +4.0 ps of hold. ``doc/images/dnlc_top_route_3_congestion.png`` is the
congestion map of the same global route, drawn by
``scripts/congestion_probe.tcl`` from ``4_cts.odb``.

The detailed route converged slowly: at 12 threads each of its first
passes took 10 to 22 minutes and over 25 GB.

=====  ========
pass   markers
=====  ========
0      26,668
1      4,370
2      3,744
3      178
4      40
5      4
6      0
=====  ========

The route ended with no marker after 7 passes, in 2 h 07 min (28 GB at its peak). Fill
placement then stopped with DPL-0050: the repairs put SLVT cells in the
spine, and the fillers were LVT and RVT only. With SLVT fillers added to
the top's fill list (commit e522202), the fill step and the
finishing stage were run on the same routed database in the same build
folder, and the route stage's stamp was written for the new configuration,
since the fill list does not change the global or detailed route.

The finishing stage wrote the GDS with the four copies of the routed bank.
The flow's final report gives -77.3 ps of setup WNS and -309.4 ps of TNS at
SS. The project's final floorplan check (``make own-checks-top``) passed:
channel 9.46 um, gaps 2.00 to 2.11 um, SLVT 2.3% of the top's 56,116 cells
and 12.4% of the chip's 193,580.

3 The routed top's verdict
==========================

``signoff run signoff/dnlc_top.toml -j 8`` ran on the routed top of this run
at commit d7b6e4c, in the same build folder, in 48 min. Its verdict is
SIGNOFF FAIL with 20 checks passed (placement, size, design, grid, bench,
parasitics, equiv, corners, coverage, macros, power, rtl, lvs, routing,
exceptions, constrained, sdc, mutants, drc and goals). The failing items
are listed below by class, with their cause.

==============================  ===========================================  =========================================
class                           sign-off's figure                            cause and what followed
==============================  ===========================================  =========================================
static IR                       6.85% VDD at the fill queue, 6.02% VSS at    M8 carried the current 50 um across from
                                ``u_bank1``, against 1.3%                    each net's bump columns on a 1.6 um pair
                                                                             every 25 um; dense M8 and M9 since
                                                                             (run top_grid_1)
clock slew at TT                118.5 ps at the fill queue's registers,      leaf buffers 60 to 75 um from their
                                47 of 11,354 pins over 60 ps                 registers; registers of distant leaves
                                                                             moved to new leaf buffers since
port skew at SS and TT          64.7 ps and 48.2 ps at the fill queue's      the same distant leaves
                                header registers, against 46.9 ps
data slew at SS                 362 ps at ``u_fill_queue/_08864_/Y``,        not yet read
                                20 pins over 320 ps
setup at SS                     -88.7 ps from ``miss_ready`` at clock-gate   gate enables from port readies; RTL change
                                enables (68 endpoints)                       43da0d4; -34.3 ps on scan inputs, cut in
                                                                             ``func`` by commit 5bbac20
hold at FF                      -9.2 ps from ``skid_word`` to ``miss_data``  the miss port, rebuilt by commit 43da0d4;
                                (38 endpoints)                               hold margin 8 ps
gate-level runs                 every run stopped at the bank queue's        bank checks not armed by reset; commit
                                bound check at time 0                        ea7ee7d
structure                       12 unread inputs (``inv_data[311:300]``)     the invalidation's tag, unused by the
                                                                             interface specification; listed since
crossings                       the shift-mode reset entry matched nothing   sign-off does not search shift; removed
levels                          the bank's run says FAIL                     follows the bank
record                          no row for ``dnlc_top`` in the run table     a run with ``--record`` is still to come
==============================  ===========================================  =========================================

The project's own checks then ran on this top and the bank of section 1.
The hand-off views were written (20 views, manifest at d7b6e4c). The
others failed:

=========================  ==========================================================
check                      figure
=========================  ==========================================================
flat timing, setup SS      -77.2 ps, 41 endpoints (func)
flat timing, hold          -69.2 ps at SS (595 endpoints), -46.9 ps at FF (928), from
                           ``inv_data`` and ``fill_data`` into the top's input
                           registers, and -8.4 ps from the banks' outputs into the
                           miss table and the response channels
clock skew, partition      117.5 ps at SS and 83.7 ps at FF over 8,107 sinks, from
                           the set-state registers (434 ps) to the child arrays'
                           clock pins (620 ps)
clock skew, hierarchy      211.1 ps at SS and 134.4 ps at FF; the top's registers
                           average 652 ps at SS and the banks' 536 ps
combined IR, 1.25 times    8.4% on a rail and 8.1% at a clock buffer, against 3% and
                           2%, almost all of it the top's drop
=========================  ==========================================================

The partition skew counts the SRAM clock pins, which hang one buffer after
a register leaf, and the hierarchy skew shows that the top's register tree
ends about 115 ps after the banks' registers. Neither is closed by the
changes so far apart from the top's SRAM clocks.
