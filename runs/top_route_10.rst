=====================================================================
Run top_route_10: cell padding and a tree of smaller buffers
=====================================================================

The top of commit 8fba698 (the RTL of run top_route_9, the bank of run
bank_eco_2 and its views) was laid out from synthesis with ``make -f
flow/flow.mk route-top`` at 12 threads. It carries two changes, both aimed
at the detailed-route stall of run top_route_9: one site of padding on each
side of every cell in the global placement and in every legalization after
it, and the tree builder's buffers limited to ``BUFx4f``, ``BUFx6f``,
``BUFx8`` and ``BUFx12f``. Its detailed route was stopped in its seventh
pass at 42 markers (section 3), and the route stage was started again from
the same tree with the change of commit 9f84515 (section 5).

1 Cause and trials
==================

Of the 45 markers in the report written after the sixth pass of
top_route_9's detailed route, 20 lay within 5 um of (145, 152) um, among
the miss table's entry registers, their match logic and clock gates. A
count of standard-cell area in 8 um bins of top_route_9's global-route
database put that spot at 0.69 and 0.75 of the bin, with 17 and 20 buffers
of ``BUFx12f`` and over in each, against 0.44 on average over the spine's
bins. The tree builder had placed 1,592 ``BUFx24_ASAP7_75t_L`` on the top's
tree (roots of the gated groups and the tree's own delay buffers), which
the README already listed for their clock power and for the worst clock
cell of run top_route_7. Other markers sat on M3 beside the spine's M5
strap pairs, at their stacked vias (x = 131.03, 147.23 um), and at
``u_bank1``'s corner, against the bank's obstruction, on the bank's pins
``scan_out[108]`` and two others about 1 um above the bank's south edge.

Two trials, each judged at its tree, preceded the run; neither was routed.

- Trial A, on top_route_9's placement and bank (the tree stage alone, 4
  threads): with the buffer list the tree had no ``BUFx24``, 1,470
  ``BUFx8`` and 378 ``BUFx12f``; the fullest spine bins after the tree
  fell from 0.75 and 0.69 to 0.64 and 0.63, and the bins over 0.7 from 18
  to 6. The tree's repair ended at -27.7 ps of setup (237 endpoints)
  against -24.3 ps (113) and with a hold miss of 14.9 ps at one scan link
  (``u_fill_queue/g_header[14].word[12]``, SI), against 4.3 ps there.
- Trial B, padding and buffer list together, from top_route_9's
  synthesized netlist with the bank views of run bank_route_6 (floorplan,
  placement and tree, 6 threads): the fullest 8 um bin after placement
  fell from 0.66 to 0.61 and the bins over 0.6 from 8 to 1, with the
  placement's setup estimate at -35.4 ps (TNS -2,136 ps) against -41.9 ps
  (TNS -2,437 ps). After the tree, 14 spine bins stood over 0.6 and 4 over
  0.7 (82 and 18 with the stock tree), and the tree's repair met setup
  (+0.3 ps) and hold (+8.0 ps, the margin) with 717 hold buffers.

2 Figures up to the global route
================================

The flow's estimates at SS, beside run top_route_9. The rows of the tree
for top_route_9 are those of its tree trial with the tree steps of the
flow (its record, section 4, on its own placement); its global route rows
are those of the run itself, whose tree was the one before.

================================  ====================  ==================
figure                            top_route_9           top_route_10
================================  ====================  ==================
cells at synthesis                43,614                43,614
setup after placement             -41.9 ps              -68.4 ps
top registers, mean arrival       659.8 ps              662.7 ps
bank registers (four banks)       657.2 to 660.4 ps     665.3 to 674.4 ps
setup after the tree's repair     -24.3 ps (113)        +0.1 ps (0)
hold after the tree's repair      -4.3 ps               +8.0 ps (margin)
hold buffers of the tree          460                   704
global route usage, overflow      38.2%, 0              38.6%, 0
setup after the global route      -24.6 ps (TNS -535)   -1.2 ps (TNS -1.2)
hold after the global route       +6.5 ps               -1.9 ps
global route stage                41 min                9 min
================================  ====================  ==================

The tree put 64 delay buffers ahead of 25 clock gates in three passes, and
six to eight ``BUFx4f`` ahead of each bank's clock pin, which left the
banks' registers 3 to 12 ps after the mean of the top's. The hold miss
after the global route is one scan link into the fill queue
(``u_fill_queue/upper_half[118]``, SI), which the global route's repair
took from -39.9 ps to -1.9 ps and then left (RSZ-0064).

3 Detailed route, first start
=============================

The detailed route (12 threads; the bank's sign-off ran beside it for its
first half hour) went down as listed below.

========  =======  =======  =======  =======  =======  =======
pass      1        2        3        4        5        6
========  =======  =======  =======  =======  =======  =======
markers   30,195   6,142    4,864    325      49       42
minutes   26.4     38.4     29.9     20.7     10.8     15.2
========  =======  =======  =======  =======  =======  =======

Each pass had fewer markers than the same pass of run top_route_9 (33,359,
6,781, 5,783, 511, 59 and 45), and the spots of that run at ``u_bank1``'s
corner and in the channel were gone. Of the 42 markers in the report
written after the sixth pass, 31 lay in the miss table, in the spine
between y = 151 and 193 um, and 23 were on clock nets behind clock gates,
22 of them the miss table entries' own clock nets
(``u_miss_table/g_entry[N].entry_clk`` and the roots
``clknet_0_u_miss_table/g_entry[N].entry_clk``), with metal spacing,
shorts and end-of-line rules on M2 to M5. The tree builder gives the root
net of each tree it builds a double-spaced rule. 444 nets of this top had
one, and the root nets of the 32 entries' trees each span about 70 um of
the spine (half-perimeter of their five pins, 59.7 to 70.8 um) over the
same region. The seventh pass was stopped at 60% after 2 h 31 min of
detailed routing, without a database, since the passes after the fifth
took 10 to 15 minutes for a few markers each, as in top_route_9, and the
stage would only have written its database after its 64th.

4 Clock gates and hold buffers
==============================

The tree of this run (which section 5 keeps) was read on the first start's global
route database with the placement estimate at SS: the project's
``scripts/clock_gate_report.tcl`` lists 203 clock gates of the top with
11,171 registers behind them, every one with a positive enable slack, the
least +55.9 ps (``u_lkp_in/u_port_gate``, 328 registers). The subtree
latency from gate to registers is 178.4 ps at most. The full list is the
appendix.

The hold-buffer census (``scripts/hold_buffer_census.tcl``, FF, placement
estimate) counts 3,194 hold buffers in the database after the global
route's repair, against 5,328 at the tree of run top_route_9 and 6,536 in
run signoff_1:

==========================  =========  =============================
class                       buffers    paths
==========================  =========  =============================
port to register            1,243      451
SRAM write inputs           1,067      325
register to register        626        384
scan links                  258        215
==========================  =========  =============================

5 Route with the rule on the trunk only
=======================================

Commit 9f84515 keeps the double-spaced rule on the 36 nets of the clock
trunk and the delay chains (``clk``, ``clk_regs``, ``ring_clk`` and their
first levels, the partition delay chains) and takes it off the 408 nets
behind clock gates, and stopped the detailed route after ten passes, so
that the route stage writes its database and any markers left go to the
ECO stage's re-route of their nets (commit daf1b80). The route stage was
started again from this run's tree. Its global route (12 threads) ended
without overflow at 38.3% of the resources, with the flow's estimate at
-1.5 ps of setup (TNS -1.8 ps) and hold met (the repair ended at its 8 ps
margin with 3 more hold buffers):

.. code-block:: text

   route_pre: 36 nets keep a non-default rule, 408 behind clock gates lose it
   Total          3716830       1422848           38.28%             0 /  0 /  0

Ten passes would have ended after this session's six hours, and a route
cut off writes nothing, so the route was stopped as its detailed route
began and commit a9f0065 sets the route's end iteration to 5. The detailed
route and the rest of the route stage (``do-5_2_route do-5_3_fillcell
do-5_route``, ORFS's own targets, with the committed settings) then ran at
14 threads from the same global route, and the stage's stamp was written
for the committed settings afterwards. The detailed route ended without a
marker:

========  =======  =======  =======  =======  =======  =======
pass      1        2        3        4        5        6
========  =======  =======  =======  =======  =======  =======
markers   27,855   5,197    4,131    275      15       0
minutes   12.3     14.3     11.3     6.9      1.7      0.1
========  =======  =======  =======  =======  =======  =======

It took 46 min 40 s (30.5 GB at its peak), against 2 h 31 min for six
passes and 42 markers in the first start, with 822,677 um of wire and
652,444 vias. The late passes of 10 to 30 minutes, which ran on few
threads in run top_route_9 and in the first start, did not recur; the
markers that they had worked on lay mostly on the double-spaced gated
clock roots (section 3). Every pass was also shorter from the first on,
which the rule's removal alone does not show to be its cause.

6 Finishing, and the ECO stage not yet run
==========================================

``make -f flow/flow.mk finish-top`` (14 threads) then wrote the top's
fill, final report, SPEF and merged GDS in 10 minutes. The final report,
on the finishing stage's own extraction at SS, reads:

.. code-block:: text

   worst slack max -30.73   (u_miss_table/bank_miss_ready[1] to u_miss_table/assembly_sig[15])
   tns max -262.08
   -18.39 slack (VIOLATED)  (inv_data[267] to u_inv_in/g_copy[4].key[11])
   max slew violation count 13
   max cap violation count 0

so setup read 29 ps worse than the global route's estimate, and the ECO
stage has its work. ``make eco-top`` was started next, but the Routing
section of the top's configuration had changed in its comment after the
route ran (commit 293d05d), so make started the route stage again, and a
second route stage started by the picture's target ran beside it; the
first stopped in its global route on the other's log file and the second
was stopped by hand before its detailed route wrote anything. The route's
database and the finishing stage's results are those of the runs above, and
the stamps of the route and finishing stages were written again for the
committed settings. The ECO stage did not run in this session.

7 First sign-off read of the routed top
=======================================

``signoff run signoff/dnlc_top.toml -D variant=base --only
placement,macros,grid,routing,parasitics,corners,slack,clocks,electrical
-j 12 --out build/signoff/dnlc_top_read`` judged the finished top without
its ECO stage, with the bank's timing views as given (not flat). Its
verdict can only be SIGNOFF PARTIAL, and the groups left out (function,
logic, power, IR, DRC, LVS and the project's) were not run. The groups
that had ended when this record was written:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   OPEN  electrical   9 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  slack        28 of 36 items passed
   PASS  routing      6 of 6 items passed
   OPEN  clocks       14 of 16 items passed
   SIGNOFF PARTIAL dnlc_top (not signed off): 6 passed; open: slack, clocks, electrical

   fail port_skew/func/SS/clk: 0.078137 ns (at most 0.0469), u_inv_in/g_copy[4].key[21]$_DFF_P_/CLK
        at 0.6896, mean 0.6114; 500 of 2411 port registers over
   fail port_skew/func/TT/clk: 0.053829 ns (at most 0.0469); 183 of 2411 port registers over
   pass slew/func/TT: 59.494 ps (at most 60), u_miss_table/g_entry[5].generation[2]$_DFF_P_/CLK
   fail setup/func/SS: -0.030732 ns, u_miss_table/bank_miss_ready[1]$_SDFF_PN0_/QN to
        u_miss_table/assembly_sig[15]$_DFF_P_/D; 13 of 26790 endpoints miss, by 0.1284 ns in all
   fail output_setup/func/SS: -0.003099 ns, u_miss_table/read_pointer[1]$_SDFFE_PN0P_/QN to
        miss_data[308]; 8 of 438 endpoints miss
   fail hold/func/SS: -0.012279 ns, inv_data[267] to u_inv_in/g_copy[4].key[11]$_DFF_P_/D; 3 miss
   fail hold/func/FF: -0.005395 ns, the same path; 18 of 26723 endpoints miss, by 0.03855 ns in all
   fail slew/func/SS: 13 pins over; worst scan_out_buffer_16/Y 0.3494 ns (at most 0.32)
   fail slew/func/FF: 32 pins over; worst u_miss_table/_16739_/A 0.3303 ns (at most 0.32)

The modes ``shift`` read the same hold and slew misses. Sign-off's setup
equals the finishing report's (-30.73 ps), so the flow's extraction of the
top agrees with sign-off's on that path. The classes for the ECO stage are
therefore: setup on the miss table's assembly registers behind
``bank_miss_ready`` and on ``miss_data`` from the read pointer, hold on the
invalidation hash copies' input paths from ``inv_data``, and slew on 13 to
32 pins. The ECO stage's margins (setup and hold 10 ps, slew 5%) cover
them; it has not run.

The clocks group adds a class that the ECO stage does not repair: port
skew at ``clk``'s port registers, 78.1 ps at SS and 53.8 ps at TT against
46.9 ps, with 500 of 2,411 port registers over at SS, the worst the
invalidation port register's copy 4 (``u_inv_in/g_copy[4]``), clocked
78 ps after the mean of 611.4 ps. The same copies hold the setup and hold
misses from ``inv_data``, so their gated group's place in the tree is the
next cause to read. The clock slew at TT is 59.5 ps against 60 ps, at a
miss table entry register, with no margin left. Sign-off's figures: 53,368
placed cells, 8,637 um2 of cells, 822,677 um of wire, clock latency 611.4 ps
at SS.

8 The ECO stage, and sign-off reads of its result
=================================================

``make -f flow/flow.mk eco-top NUM_CORES=10`` then ran the top's ECO stage
at commit f64df19 on the finished top, in 50 minutes. On the finishing
stage's SPEF (both corners) it read -30.73 ps of setup and -16.81 ps of
hold, with 29 and 18 endpoints failing, sized up 117 slew drivers, repaired
setup on 145 endpoints and hold on 493 (both to a 10 ps margin), and ended
its repair at +0.58 ps of setup and +10.02 ps of hold in its own estimate:
486 cells added, 187 resized or moved, every other cell locked. Its first
detailed route stopped on three pins without an access point
(``u_miss_table/g_entry[10].key[17]`` and two more, scan enables); their
nets' wires were dropped and the second route went 4,572, 406, 271, 20, 3,
3 and 0 markers. The flow's final report on the result: setup +1.99 ps,
TNS 0, and 9 slew pins over 320 ps, 7 of them scan-output port buffers
(``scan_out_buffer_16/Y`` at 349.4 ps) whose only load is the port, and two
buffers behind ``OA21x2`` cells of the R flavour, which has no larger
size. The stage's slew sizing judged input pins only and stayed in one
threshold voltage, so it missed both kinds (changed for the top by commit
6b462e2).

The result was copied to a folder of its own (variant ``eco10``) and read
by sign-off while run top_route_11 was routed. A full run at ``-j 4`` was
stopped by hand after 12 minutes, when it and the other run's detailed
route left 6 GB of memory; by then it had passed placement, size, design,
structure, grid, parasitics, corners, equivalence, power and LVS, and
failed crossings on one item: 96 scan inputs, which the SDC of ``func``
cuts for setup (scan_en held at 0) and sign-off therefore takes as
asynchronous, reach the banks' ``scan_in`` pins without a listed scheme. A
crossing entry of scheme ``other`` for those ports in ``func`` now gives
that reason. Then ``--only slack,clocks,electrical,ir,parasitics,corners
-j 2``:

.. code-block:: text

   fail setup/func/SS: -0.001729 ns, inv_data[261] to u_inv_in/g_copy[1].part[41]$_DFF_P_/D; 1 of 26790 endpoints miss
   hold: +6.9 ps (all modes and corners passed)
   fail slew/func/SS: 9 pins over; worst scan_out_buffer_16/Y 0.3494 ns, place7921/A 0.3387 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.079273 ns (at most 0.0469), u_inv_in/g_copy[4].key[21]$_DFF_P_/CLK
        at 0.6917, mean 0.6124; 500 of 2411 port registers over
   fail port_skew/func/TT/clk: 0.054603 ns; 205 of 2411 port registers over
   ir: VDD 1.26%, VSS 1.19% (top share 1.3%), passed

The one setup miss runs from ``inv_data[261]`` through a hold buffer
(``hold15345``, 87 ps) that the hold repair put ahead of the port's fan-out
to both the key registers (hold) and the byte-sum logic into the hash parts
(setup). Sign-off's setup is 3.7 ps below the flow's final report. The
static drop of the top, 6.85% in run signoff_1, is now within the top's
share on the grid of runs top_grid_2 and top_route_7.

Appendix: clock gates of the top
================================

Gate, registers behind it, clock arrival at the gate's clock pin (ps),
latency from the gate to its registers (ps) and enable slack (ps), at SS
with the placement estimate on the global route's database, sorted by
slack. The ring node's gate is on ``ring_clk`` (10 ns).

.. code-block:: text

   gate                                                        regs    clock  subtree ENA slack
   u_lkp_in/u_port_gate/u_icg                                   328    525.9    132.6      55.9
   u_miss_table/u_header_gate/u_icg                             216    507.3    150.9      64.7
   u_fill_queue/u_head_gate/u_icg                                60    571.6    131.4      71.9
   u_steer/g_pair[1].u_inv_gate/u_icg                            69    534.8    138.1      85.4
   u_fill_queue/g_header[36].u_word_gate/u_icg                   16    588.3     90.0     106.4
   u_fill_queue/g_header[68].u_word_gate/u_icg                   16    600.6     89.2     116.2
   u_steer/g_pair[0].u_inv_gate/u_icg                            69    534.9    137.4     116.4
   u_fill_queue/g_header[4].u_word_gate/u_icg                    16    596.2     87.2     117.2
   u_fill_queue/g_header[20].u_word_gate/u_icg                   16    596.1     88.5     117.5
   u_fill_queue/g_header[84].u_word_gate/u_icg                   16    601.3     90.2     118.5
   u_fill_queue/g_header[100].u_word_gate/u_icg                  16    594.2     88.6     118.6
   u_fill_queue/g_header[50].u_word_gate/u_icg                   16    563.0     83.3     119.8
   u_fill_queue/u_read_gate/u_icg                                23    582.2     98.3     119.8
   u_fill_queue/g_header[82].u_word_gate/u_icg                   16    568.7     84.7     122.6
   u_miss_table/u_upper_gate/u_icg                              128    536.9    132.4     126.3
   u_fill_queue/u_check_gate/u_icg                              127    545.3    141.0     131.7
   u_fill_queue/g_header[32].u_word_gate/u_icg                   16    587.6     87.6     134.7
   u_fill_queue/g_header[96].u_word_gate/u_icg                   16    591.1     89.9     134.8
   u_fill_queue/g_header[48].u_word_gate/u_icg                   16    586.1     91.0     135.5
   u_fill_queue/g_header[34].u_word_gate/u_icg                   16    587.6     85.0     136.3
   u_fill_queue/g_header[98].u_word_gate/u_icg                   16    594.7     90.5     140.4
   u_fill_queue/g_header[112].u_word_gate/u_icg                  16    594.0     93.1     142.5
   u_fill_queue/g_header[114].u_word_gate/u_icg                  16    593.9     90.5     145.6
   u_fill_queue/g_header[16].u_word_gate/u_icg                   16    608.8     86.9     149.5
   u_fill_queue/g_header[18].u_word_gate/u_icg                   16    608.9     91.5     151.2
   u_fill_queue/g_header[52].u_word_gate/u_icg                   16    584.0     88.5     163.0
   u_fill_queue/g_header[80].u_word_gate/u_icg                   16    623.9     90.5     165.7
   u_fill_queue/g_header[2].u_word_gate/u_icg                    16    626.0     83.8     168.1
   u_fill_queue/g_header[64].u_word_gate/u_icg                   16    631.4     86.3     170.7
   u_fill_queue/g_header[66].u_word_gate/u_icg                   16    631.4     85.4     173.3
   u_fill_queue/g_header[0].u_word_gate/u_icg                    16    625.9     82.4     174.7
   u_fill_queue/g_header[116].u_word_gate/u_icg                  16    593.4     89.9     175.4
   u_miss_table/g_entry[8].u_entry_gate/u_icg                    90    523.4    140.4     175.6
   u_miss_table/g_entry[16].u_entry_gate/u_icg                   90    523.3    145.6     177.3
   u_miss_table/g_entry[24].u_entry_gate/u_icg                   90    523.5    149.1     202.7
   u_fill_queue/g_header[38].u_word_gate/u_icg                   16    588.3     87.4     203.5
   u_miss_table/g_entry[9].u_entry_gate/u_icg                    90    523.7    147.5     208.3
   u_miss_table/g_entry[0].u_entry_gate/u_icg                    90    554.5    147.2     208.7
   u_miss_table/g_entry[19].u_entry_gate/u_icg                   90    522.8    147.4     209.9
   u_fill_queue/g_header[102].u_word_gate/u_icg                  16    594.2     88.1     213.4
   u_fill_queue/g_header[86].u_word_gate/u_icg                   16    601.3     90.6     219.4
   u_steer/g_pair[0].u_lkp_gate/u_icg                           337    503.9    147.8     220.5
   u_fill_queue/g_header[70].u_word_gate/u_icg                   16    601.0     90.7     221.0
   u_miss_table/g_entry[11].u_entry_gate/u_icg                   90    532.5    145.2     222.8
   u_fill_queue/g_header[54].u_word_gate/u_icg                   16    617.7     86.1     226.3
   u_miss_table/g_entry[27].u_entry_gate/u_icg                   90    521.9    148.6     226.4
   u_fill_queue/g_header[118].u_word_gate/u_icg                  16    593.2     88.3     227.3
   u_miss_table/g_entry[25].u_entry_gate/u_icg                   90    521.9    146.6     229.4
   u_miss_table/g_entry[17].u_entry_gate/u_icg                   90    523.5    146.1     230.8
   u_fill_queue/g_header[22].u_word_gate/u_icg                   16    596.2     90.2     232.8
   u_fill_queue/g_header[6].u_word_gate/u_icg                    16    595.3     87.7     233.0
   u_miss_table/g_entry[31].u_entry_gate/u_icg                   90    523.5    147.8     233.3
   u_miss_table/g_entry[18].u_entry_gate/u_icg                   90    548.7    145.3     237.3
   u_miss_table/g_entry[1].u_entry_gate/u_icg                    90    554.9    148.0     238.6
   u_miss_table/g_entry[10].u_entry_gate/u_icg                   90    554.5    147.5     240.1
   u_miss_table/g_entry[3].u_entry_gate/u_icg                    90    553.9    146.9     242.9
   u_miss_table/g_entry[6].u_entry_gate/u_icg                    90    524.1    142.3     245.2
   u_miss_table/g_entry[2].u_entry_gate/u_icg                    90    554.0    145.7     245.4
   u_miss_table/g_entry[30].u_entry_gate/u_icg                   90    522.7    145.9     246.4
   u_miss_table/g_entry[28].u_entry_gate/u_icg                   90    522.8    144.8     248.5
   u_fill_queue/g_header[44].u_word_gate/u_icg                   16    588.7     87.8     251.2
   u_fill_queue/g_header[46].u_word_gate/u_icg                   16    588.8     87.5     252.2
   u_miss_table/g_entry[7].u_entry_gate/u_icg                    90    553.8    147.2     258.5
   u_miss_table/g_entry[15].u_entry_gate/u_icg                   90    553.8    144.7     260.1
   u_miss_table/g_entry[29].u_entry_gate/u_icg                   90    523.6    149.9     261.6
   u_fill_queue/g_header[76].u_word_gate/u_icg                   16    599.7     91.5     262.3
   u_fill_queue/g_header[127].u_word_gate/u_icg                  16    585.5     89.7     262.5
   u_miss_table/g_entry[26].u_entry_gate/u_icg                   90    556.9    141.0     263.0
   u_miss_table/g_entry[21].u_entry_gate/u_icg                   90    522.6    147.7     263.5
   u_fill_queue/g_header[92].u_word_gate/u_icg                   16    601.1     90.6     264.5
   u_miss_table/g_entry[5].u_entry_gate/u_icg                    90    526.7    144.8     265.6
   u_miss_table/g_queue[0].u_entry_gate/u_icg                   312    517.6    155.0     266.4
   u_fill_queue/g_header[117].u_word_gate/u_icg                  16    585.8     88.3     268.0
   u_fill_queue/g_header[79].u_word_gate/u_icg                   16    599.6     88.3     268.1
   u_fill_queue/g_header[119].u_word_gate/u_icg                  16    585.9     87.7     268.5
   u_fill_queue/g_header[78].u_word_gate/u_icg                   16    599.6     94.4     270.5
   u_fill_queue/g_header[123].u_word_gate/u_icg                  16    590.6     90.5     270.6
   u_fill_queue/g_header[31].u_word_gate/u_icg                   16    595.1     88.8     270.6
   u_fill_queue/g_header[125].u_word_gate/u_icg                  16    585.7     87.4     270.7
   u_fill_queue/g_header[113].u_word_gate/u_icg                  16    590.8     90.2     270.8
   u_miss_table/u_history0_gate/u_icg                            71    557.5    132.6     270.8
   u_miss_table/g_entry[4].u_entry_gate/u_icg                    90    554.8    145.7     271.3
   u_fill_queue/g_header[94].u_word_gate/u_icg                   16    601.2     92.6     271.7
   u_miss_table/g_queue[2].u_entry_gate/u_icg                   312    518.1    154.9     271.9
   u_miss_table/g_entry[13].u_entry_gate/u_icg                   90    554.0    145.5     272.6
   u_fill_queue/g_header[95].u_word_gate/u_icg                   16    601.2     91.2     272.7
   u_fill_queue/g_header[115].u_word_gate/u_icg                  16    594.1     90.9     273.0
   u_miss_table/g_entry[14].u_entry_gate/u_icg                   90    553.9    145.1     275.8
   u_miss_table/g_queue[1].u_entry_gate/u_icg                   312    520.2    159.4     275.9
   u_fill_queue/g_header[28].u_word_gate/u_icg                   16    596.0     89.2     276.6
   u_miss_table/g_entry[12].u_entry_gate/u_icg                   90    554.3    147.1     277.0
   u_fill_queue/g_header[14].u_word_gate/u_icg                   16    594.8     88.2     279.4
   u_fill_queue/g_header[39].u_word_gate/u_icg                   16    588.3     88.5     280.3
   u_fill_queue/g_header[55].u_word_gate/u_icg                   16    591.5     93.0     280.8
   u_miss_table/g_entry[20].u_entry_gate/u_icg                   90    582.6    145.5     281.6
   u_miss_table/g_entry[23].u_entry_gate/u_icg                   90    582.2    143.0     281.7
   u_fill_queue/g_header[30].u_word_gate/u_icg                   16    596.0     87.9     285.5
   u_fill_queue/g_header[103].u_word_gate/u_icg                  16    593.5     88.6     286.0
   u_fill_queue/g_header[63].u_word_gate/u_icg                   16    615.6     86.4     286.2
   u_fill_queue/g_header[60].u_word_gate/u_icg                   16    616.1     88.0     287.2
   u_fill_queue/g_header[81].u_word_gate/u_icg                   16    568.6     84.6     287.8
   u_fill_queue/g_header[87].u_word_gate/u_icg                   16    601.1     91.7     288.3
   u_fill_queue/g_header[71].u_word_gate/u_icg                   16    600.9     88.9     288.5
   u_fill_queue/g_header[23].u_word_gate/u_icg                   16    595.8     88.2     290.6
   u_fill_queue/g_header[83].u_word_gate/u_icg                   16    568.6     85.1     291.2
   u_fill_queue/g_header[7].u_word_gate/u_icg                    16    595.0     86.3     291.3
   u_fill_queue/g_header[109].u_word_gate/u_icg                  16    570.6     82.3     291.9
   u_fill_queue/g_header[121].u_word_gate/u_icg                  16    615.5     86.7     294.1
   u_fill_queue/g_header[51].u_word_gate/u_icg                   16    571.9     85.3     294.6
   u_fill_queue/g_header[62].u_word_gate/u_icg                   16    616.3     87.2     294.9
   u_fill_queue/g_header[37].u_word_gate/u_icg                   16    588.0     86.1     295.9
   u_fill_queue/g_header[124].u_word_gate/u_icg                  16    615.7     86.0     296.5
   u_miss_table/g_entry[22].u_entry_gate/u_icg                   90    582.5    142.8     297.1
   u_fill_queue/g_header[35].u_word_gate/u_icg                   16    586.5     88.5     299.2
   u_fill_queue/g_header[110].u_word_gate/u_icg                  16    571.2     83.8     302.2
   u_fill_queue/g_header[45].u_word_gate/u_icg                   16    588.4     89.4     302.9
   u_fill_queue/g_header[53].u_word_gate/u_icg                   16    585.9     91.6     302.9
   u_fill_queue/g_header[59].u_word_gate/u_icg                   16    571.1     84.8     303.4
   u_steer/g_pair[1].u_lkp_gate/u_icg                           337    525.1    137.4     303.7
   u_fill_queue/g_header[47].u_word_gate/u_icg                   16    588.7     88.8     304.4
   u_fill_queue/g_header[33].u_word_gate/u_icg                   16    587.7     85.9     305.2
   u_fill_queue/g_header[21].u_word_gate/u_icg                   16    596.0     88.6     306.8
   u_fill_queue/g_header[3].u_word_gate/u_icg                    16    596.4     87.7     306.9
   u_fill_queue/g_header[5].u_word_gate/u_icg                    16    595.1     88.5     307.3
   u_fill_queue/g_header[97].u_word_gate/u_icg                   16    591.3     91.2     307.4
   u_fill_queue/g_header[126].u_word_gate/u_icg                  16    615.8     87.0     307.7
   u_fill_queue/g_header[101].u_word_gate/u_icg                  16    593.5     88.3     308.5
   u_fill_queue/g_header[108].u_word_gate/u_icg                  16    593.4     87.5     309.1
   u_fill_queue/g_header[29].u_word_gate/u_icg                   16    595.4     87.7     309.1
   u_fill_queue/g_header[111].u_word_gate/u_icg                  16    593.7     89.7     309.7
   u_fill_queue/g_header[99].u_word_gate/u_icg                   16    591.4     90.2     309.8
   u_fill_queue/g_header[8].u_word_gate/u_icg                    16    596.9     87.7     310.0
   u_fill_queue/g_header[12].u_word_gate/u_icg                   16    594.9     88.3     310.1
   u_fill_queue/g_header[85].u_word_gate/u_icg                   16    601.1     90.9     310.9
   u_fill_queue/g_header[67].u_word_gate/u_icg                   16    596.3     90.7     311.1
   u_fill_queue/g_header[27].u_word_gate/u_icg                   16    591.1     89.0     311.3
   u_fill_queue/g_header[69].u_word_gate/u_icg                   16    601.0     89.8     311.3
   u_fill_queue/g_header[77].u_word_gate/u_icg                   16    599.9     88.9     311.4
   u_fill_queue/g_header[49].u_word_gate/u_icg                   16    591.6     92.3     312.4
   u_fill_queue/g_header[13].u_word_gate/u_icg                   16    594.9     88.9     313.4
   u_fill_queue/g_pair[1].u_half_gate/u_icg                     129    517.9    149.8     313.7
   u_fill_queue/g_header[1].u_word_gate/u_icg                    16    596.3     87.9     314.5
   u_fill_queue/g_header[15].u_word_gate/u_icg                   16    595.0     87.7     314.8
   u_fill_queue/g_header[26].u_word_gate/u_icg                   16    590.9     88.9     315.3
   u_fill_queue/g_header[41].u_word_gate/u_icg                   16    586.1     89.2     316.1
   u_fill_queue/g_header[104].u_word_gate/u_icg                  16    591.7     90.8     316.8
   u_fill_queue/g_header[17].u_word_gate/u_icg                   16    608.5     88.5     317.0
   u_fill_queue/g_header[43].u_word_gate/u_icg                   16    583.7     88.4     317.7
   u_fill_queue/g_header[93].u_word_gate/u_icg                   16    601.3     91.2     317.7
   u_fill_queue/g_header[19].u_word_gate/u_icg                   16    608.5     89.0     317.8
   u_fill_queue/g_header[10].u_word_gate/u_icg                   16    608.8     89.3     319.1
   u_fill_queue/g_header[105].u_word_gate/u_icg                  16    593.1     90.7     319.5
   u_fill_queue/g_header[107].u_word_gate/u_icg                  16    593.0     91.0     320.0
   u_fill_queue/g_header[106].u_word_gate/u_icg                  16    594.3     90.5     320.9
   u_fill_queue/g_header[40].u_word_gate/u_icg                   16    586.6     89.9     323.0
   u_fill_queue/u_input_gate/u_icg                               80    544.1    115.1     323.0
   u_fill_queue/g_header[9].u_word_gate/u_icg                    16    597.0     87.3     323.8
   u_fill_queue/g_header[42].u_word_gate/u_icg                   16    586.5     89.0     325.0
   u_fill_queue/g_header[75].u_word_gate/u_icg                   16    598.6     88.4     326.3
   u_fill_queue/g_header[61].u_word_gate/u_icg                   16    617.6     85.7     328.2
   u_fill_queue/g_header[25].u_word_gate/u_icg                   16    608.2     88.3     331.9
   u_fill_queue/g_header[24].u_word_gate/u_icg                   16    608.1     88.8     333.1
   u_fill_queue/g_header[122].u_word_gate/u_icg                  16    590.9     90.3     334.2
   u_fill_queue/g_header[120].u_word_gate/u_icg                  16    590.8     90.5     336.1
   u_fill_queue/g_header[11].u_word_gate/u_icg                   16    608.7     88.2     337.2
   u_fill_queue/g_header[58].u_word_gate/u_icg                   16    615.6     84.8     341.7
   u_rsp_arb/u_port_gate/u_icg                                   80    605.2    101.0     342.4
   u_fill_queue/g_header[65].u_word_gate/u_icg                   16    631.5     84.7     343.0
   u_fill_queue/g_header[57].u_word_gate/u_icg                   16    615.7     85.5     343.6
   u_fill_queue/g_header[74].u_word_gate/u_icg                   16    624.5     92.5     348.2
   u_inv_in/g_copy[1].u_gate/u_icg                              125    544.9    169.1     349.2
   u_fill_queue/g_header[56].u_word_gate/u_icg                   16    616.0     84.1     349.3
   u_fill_queue/g_header[72].u_word_gate/u_icg                   16    624.5     94.5     350.6
   u_fill_queue/g_header[91].u_word_gate/u_icg                   16    623.7     91.4     350.8
   u_fill_queue/g_header[90].u_word_gate/u_icg                   16    623.6     91.5     351.8
   u_fill_queue/g_header[73].u_word_gate/u_icg                   16    624.5     91.3     352.1
   u_fill_queue/g_header[88].u_word_gate/u_icg                   16    623.8     90.7     352.7
   u_fill_queue/g_header[89].u_word_gate/u_icg                   16    623.8     92.0     354.3
   u_fill_queue/g_pair[0].u_half_gate/u_icg                     129    531.9    146.7     357.5
   u_rsp_arb/g_channel[1].u_channel/u_next_gate/u_icg            80    563.3     95.6     361.9
   u_fill_queue/u_upper_gate/u_icg                              128    529.4    149.0     369.6
   u_rsp_arb/g_channel[2].u_channel/g_distance.u_distance_gate/u_icg    80    592.7     95.4     374.4
   u_rsp_arb/g_channel[3].u_channel/g_distance.u_distance_gate/u_icg    80    606.9     96.6     374.4
   u_rsp_arb/g_channel[0].u_channel/u_next_gate/u_icg            80    586.8     92.8     374.9
   u_rsp_arb/g_channel[0].u_channel/u_head_gate/u_icg            80    586.6     91.5     376.1
   u_fill_queue/g_pair[0].u_header_gate/u_icg                   148    554.9    142.6     381.9
   u_rsp_arb/g_channel[1].u_channel/u_head_gate/u_icg            80    605.1    100.5     392.4
   u_inv_in/g_copy[2].u_gate/u_icg                              125    589.7    149.5     396.5
   u_inv_in/g_copy[3].u_gate/u_icg                              125    589.7    154.0     396.5
   u_inv_in/g_copy[4].u_gate/u_icg                              125    590.0    154.6     396.9
   u_inv_in/g_copy[0].u_gate/u_icg                              125    590.1    152.4     397.0
   u_inv_in/g_skid[1].u_slot_gate/u_icg                          71    522.7    135.9     398.0
   u_inv_in/g_skid[0].u_slot_gate/u_icg                          71    522.8    136.6     398.4
   u_lkp_in/g_skid[1].u_slot_gate/u_icg                         339    504.4    148.9     412.9
   u_rsp_arb/g_channel[2].u_channel/u_head_gate/u_icg            80    564.2    108.7     415.1
   u_fill_queue/g_pair[1].u_header_gate/u_icg                   148    485.4    178.4     417.3
   u_lkp_in/g_skid[0].u_slot_gate/u_icg                         339    525.4    148.0     435.0
   u_rsp_arb/g_channel[2].u_channel/u_next_gate/u_icg            80    592.4     98.0     473.6
   u_rsp_arb/g_channel[3].u_channel/u_next_gate/u_icg            80    577.5     97.5     476.3
   u_rsp_arb/g_channel[3].u_channel/u_head_gate/u_icg            80    606.0     97.4     505.7
   u_ring_node/u_hold_gate/u_icg                                192    566.7    133.1     517.0
   u_miss_table/u_history1_gate/u_icg                            71    531.1    137.1     522.5
   u_ring_node/u_copy_gate/u_icg                                192    526.7    125.1    9596.0
