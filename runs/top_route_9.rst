==========================================
Run top_route_9: the fifth RTL change
==========================================

The top of commit 237069a (the fifth change after the freeze, the bank of
run bank_route_5 and the grid of run top_route_8) was laid out with ``make
cts-top`` at 14 threads from synthesis and stopped after its tree. The next
session took it on from the stamped tree: the flow's global route at 12
threads, then detailed routing at 13 threads. The flow files of the stages
run are those of commit 4ec623b, which changes only the ECO stage.

1 Figures
=========

The flow's estimates at SS after the tree are listed below beside run
top_route_8.

================================  ==================  ==================
figure                            top_route_8         top_route_9
================================  ==================  ==================
cells at synthesis                43,623              43,614
top registers, mean arrival       661.4 ps            658.7 ps
delay buffers of the tree (clk)   132                 133
setup after the tree's repair     -41.7 ps (311)      -26.5 ps (140)
hold after the tree's repair      +8.0 ps             -37.4 ps (TNS -866 ps)
================================  ==================  ==================

The tree's setup repair met 745 failing endpoints down to 140, with the
invalidation hash copies behind ``inv_data`` still the worst
(``u_inv_in/g_copy[0].part[47]``, -26.5 ps). The skid gates' enables no
longer appear.

2 Hold
======

The hold repair found 1,860 endpoints, almost all of them the write inputs
of the two spine SRAMs (``u_fill_queue/u_child/u_macro/wdata_in`` and
``u_miss_table/u_name_store/u_macro/wd_in``) at up to -103 ps, and ended
after 2,540 passes with -37.4 ps at ``wdata_in[1]`` (RSZ-0064, unable to
repair all hold checks within margin). In run top_route_8 the same repair
met every hold check. The SRAMs are clocked from a level above their
registers' leaves (specification, section 9.1), about with their writers,
so the remaining 37 ps are the SRAM's own hold time against a short path;
why the repair stopped short here, and not in run top_route_8, has not
been read.

3 Global route
==============

The global route ended without overflow after 10 extra passes (38.2% of
the routing resources, 920,151 um of wire on 57,044 nets). The flow's
repairs after it, timed on the global route's parasitics, are listed below
(26.8 min at 12 threads).

=================================  =======================================
step                               result
=================================  =======================================
repair of slew and capacitance     441 slew violations, 126 cells resized,
                                   109 buffers on 325 nets
setup repair                       263 failing endpoints to 43, worst
                                   -24.0 ps (TNS -324 ps)
hold repair                        796 failing endpoints, worst -41.0 ps,
                                   to +6.5 ps worst (aim 8 ps, RSZ-0064)
final estimate (report)            setup -24.6 ps, TNS -535 ps
=================================  =======================================

The hold misses that the tree's repair left at the spine SRAMs' write
inputs were met here. They come from the clock, read at FF on the tree's
database: the fill queue's input word registers sit behind the input clock
gate (``u_fill_queue/u_input_gate``, an ``ICGx1`` of regular threshold),
clocked at 349 ps, while the SRAM's write clock comes through the 16 delay
buffers ahead of the register tree at 450 ps, and the macro asks for 50 ps
of hold. At SS the two clocks agree (636 and 631 ps): the gated branch is
2.1 times slower at SS than at FF, the lightly loaded ``BUFx24`` chain 1.43
times. The worst setup is still the invalidation hash copies behind
``inv_data`` (``u_inv_in/g_copy[0].part[22]``).

4 Trials of the tree step
=========================

Three trials took the tree step again from the placement of this run, at
2 threads beside its detailed route, to cut the hold buffers at the SRAMs
and the setup misses at the inputs. The first lifts the SRAM clock buffers
four levels, to the root of the register tree (``clk_regs``), instead of
one. The other two also let ``clock_balance_gates`` make further passes
over the gates that are still early after the first, first against the
mean as it rises, then against the mean measured before the first pass.
The flow's figures at SS after the tree's repairs are listed below, with
the hold buffers counted in the database and by class with
``scripts/hold_buffer_census.tcl`` (placement parasitics, FF).

=================================  ============  ============  ============  ============
figure                             this run      lift 4        lift 4,       lift 4,
                                                               rising aim    fixed aim
=================================  ============  ============  ============  ============
top registers, mean arrival        658.6 ps      658.9 ps      667.3 ps      659.8 ps
buffers ahead of clock gates       46 (29)       47 (29)       94 (44)       52 (30)
setup, worst (endpoints)           -26.5 (140)   -26.6 (242)   -30.6 (559)   -24.3 (113)
setup, TNS of the endpoints        -1,121 ps     -1,844 ps     -7,763 ps     -679 ps
hold, worst against the 8 ps aim   -37.4 ps      -4.3 ps       -4.3 ps       -4.3 ps
hold buffers                       5,328         3,769         3,754         3,580
  at the SRAMs' write inputs       2,686         852           ..            ..
  from input ports                 1,794         1,792         ..            ..
=================================  ============  ============  ============  ============

With the SRAMs at the register tree's root the repair meets hold, and the
SRAM class drops by two thirds. A rising aim delays the port budgets with
the mean, since they count from it, and loses. The fixed aim leaves one
gate over the tolerance after three passes and gives the best setup. Both
changes are in the flow from commit 557ec0f on; the gated groups still
late after the tree (up to +48 ps, ``u_fill_queue/u_head_gate``) are not
touched by either. The input-port class (``lkp_data`` and ``fill_data``,
whose minimum input delay of 0 counts from the mean arrival) is now the
largest.

5 Detailed route, stopped
=========================

The detailed route (13 threads) went down as listed below and then stalled.
Its tenth pass, over the stubborn tiles, had run 30 minutes to 60% with 23
markers and 34 GB in use when the route was stopped, 4 h 15 min after it
started, to free the memory for the bank run of the new grid (run
bank_route_6). It had not written a database.

========  =======  =======  =======  =======  =======  =======  =======  =======
pass      1        2        3        4        5        6        7        8, 9
========  =======  =======  =======  =======  =======  =======  =======  =======
markers   33,359   6,781    5,783    511      59       45       30       23
========  =======  =======  =======  =======  =======  =======  =======  =======

In the report written after the sixth pass, 20 of its 45 markers lie within 5 um of
(145, 152) um, in the spine where the channel between the bank rows meets
it, among the miss table entries' clock nets and key wires, and 6 at
``u_bank1``'s corner by the channel (184, 165) um, with the scan and clock
wires that cross there: metal spacing, shorts and end-of-line rules on M2
to M5 and one on M7. The top laid out next has the tree changes of section
4 and the bank of run bank_route_6, so this layout is not taken further.
