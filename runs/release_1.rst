=====================================================================
release_1: the clean-checkout ``make signoff`` for release 1.0
=====================================================================

The release's figures are to come from one ``make signoff`` in a clean
clone of the repository, with an empty build folder and an empty home
directory: the bank, the top from synthesis through its routed ECO rounds
with a full sign-off after each round whose report the next one reads,
then the views, the four-state check, both scan simulations, flat timing,
clock skew, the combined IR drop, its maps and the own checks of both
levels. The command, run from the clone's root with nothing but PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment:

.. code-block:: text

   make signoff NUM_CORES=12 SIGNOFF_JOBS=12

The run takes longer than one working session, and a session's end stops
every run, so it runs in parts; ``make`` keeps each finished stage by the
content hash of its inputs (``build/<level>/stamps``) and starts the
stopped one again. This record lists every start, failed ones too. Start 7
finished the run: every step passed (section 4).

1 Starts
========

======  ======================  ==========  ==================================================
start   began (2026-12-27)      commit      end
======  ======================  ==========  ==================================================
1       17:43                   5d2c856     every step failed: the disk was full (old build
                                            caches of the machine); bank placement was the
                                            first stage to stop
2       17:50                   5d2c856     the bank built and signed; stopped with the working
                                            session, in the top's route stage
3       20:50                   5d2c856     the top's route and finishing stages done; the first
                                            ECO round's detailed route killed at 22:31 by the
                                            kernel's out-of-memory killer; stopped
4       23:21                   fb4b19f     the first ECO round done (no marker; its final
                                            netlist and database equal the working build's);
                                            ended with the machine, which was shut down
                                            during the first round's sign-off
5       00:59 (2026-12-28)      929c4c7     on a new machine with an empty build cache: every
                                            stage again from synthesis; ended with its
                                            session after 02:09, in the bank's ECO route
6       02:45 (2026-12-28)      2d6f116,    again with an empty build cache: every
                                74fc4a1     stage again from synthesis; advanced to 74fc4a1 at
                                            03:00, in the bank's route; the bank signed and the
                                            top through its third ECO round; stopped with its
                                            session after 08:28, in round 3's sign-off
7       08:43 (2026-12-28)      048fb35     in the same clone and build folder as start 6:
                                            the bank's step again, then the top from round
                                            3's sign-off on; every step passed, ended
                                            11:27:43 with exit status 0
======  ======================  ==========  ==================================================

Start 2 rebuilt the bank bit for bit as the working build had it: the
synthesis netlist, the floorplan, placement, tree and route databases, the
final netlist, DEF, LEF and all three Liberty views have the same
checksums. Its step ``signoff-bank`` gave SIGNOFF PASS at ``dnlc_bank`` (29
passed; the check ``record`` 52 of 52), and built the top's floorplan,
placement and tree databases, which equal the working build's too.

In start 3 a sign-off of the working build's top ran beside the run; its
routing check (13.6 GB) and the run's detailed route (31.6 GB) passed the
machine's 47 GB together, and the route was killed. The step
``signoff-top`` then failed and the loop went on to ``views``, which began
the same round again; that start was stopped there and counts for nothing.

Before start 4 the clone's checkout was advanced from 5d2c856 to fb4b19f,
which adds the sixth top ECO round (``flow/dnlc_top/eco6.tcl``, its stage
in ``flow/flow.mk``, ``TOP_VARIANT`` eco6, the sign-off variable
``variant`` eco6) and removes the pending row that the round closes. No
input of a stage already built changed: every stamp of the bank and of
the top up to its finishing stage kept its hash, so ``make`` kept those
stages and began at the first ECO round. Its step ``signoff-bank`` again
gave SIGNOFF PASS (29 passed).

Start 4 ended when the machine was shut down, after 00:35, during the
first ECO round's sign-off; its build folder went with the machine. Start
5 runs in a new clone at 929c4c7 on its replacement, whose build cache is
empty, so that every stage from the bank's synthesis on runs again in it.
Between fb4b19f and 929c4c7 only records changed (runs/, README, the
specification, the integration notes and the generated IR and layout
pictures): no input of a stage.

Start 5 ended after 02:09, with the bank's ECO stage in its detailed
route, when its session's environment was restarted; at 02:44 the
machine's build cache was empty again and the clone was gone. Start 6
runs in a new clone, again with an empty build cache, at 2d6f116 (only records changed since 929c4c7). At 02:59
and 03:00, with the bank in its route, the clone's checkout was advanced
to 90fe405 and then to 74fc4a1, which change two rules of ``make`` and no
stage: the sign-off between two of the top's ECO rounds judges only the
check ``clocks``, the one part of its report that the next round reads
(``--only clocks``), and the top's step no longer repeats the bank's full
sign-off that the step ``signoff-bank`` has just made. The top's verdict
still comes from the full run after the last round. The bank's stages and
the step ``signoff-bank``, whose make had read its rules already, run as
in 2d6f116; no top step had begun, so the top's step reads the rules of
74fc4a1.

2 Start 6: the bank
===================

Stage ends in the clone's stamps (``build/dnlc_bank/stamps``), from the
start at 02:45:29:

=================  ========  ======================================
stage              ended     took
=================  ========  ======================================
elaborate, synth   02:46:25  1 min
floorplan          02:47:42  1.3 min
place              02:53:58  6.3 min
cts                02:57:07  3.2 min
route              03:44:03  47 min
finish             03:47:09  3.1 min
eco                04:15:12  28 min
abstract           04:16:42  1.5 min
signoff-bank       04:24:22  7.7 min (``signoff run``, 12 jobs)
=================  ========  ======================================

The step ``signoff-bank`` gave SIGNOFF PASS at ``dnlc_bank``: 28 passed,
not applicable lock, frozen, antenna, rebuilt, levels and faults; setup
+31.4 ps at SS and hold +1.8 ps at FF in ``func``; the check ``record``
52 of 52. Each of the bank's 50 figures in runs/signoff.csv (written by
the ``--record`` run of bank_eco_2) equals this run's figure to the
CSV's rounding, read by a comparison of report.json's figures with the
file.

The sign-off between two top ECO rounds now judges only ``clocks``. To
see that such a run gives the rounds the same items as a full one, the
bank's eco variant was judged once more in the same clone with
``signoff run signoff/dnlc_bank.toml -D variant=eco --only clocks -j 3``
(its own output folder, 706 s at 3 jobs, beside the abstract and the
full run): its check ``clocks`` (16 of 16 items passed) equals that of
the full run's report.json in status, items, figures and notes; only
its ``seconds`` differ (706 s against 401 s). The bank's clocks items all
pass, so the failing items that the top's rounds read are not compared
by this probe; they come from the same check on the top.

3 Start 6: the top
==================

The step ``signoff-top`` began at 04:24:22, after ``signoff-bank``; with
the rules of 74fc4a1 it did not repeat the bank's sign-off. Stage ends in
``build/dnlc_top/stamps``:

===================  ========  ==================================================
stage                ended     took, figures
===================  ========  ==================================================
elaborate, synth     04:25:23  1 min
floorplan            04:27:06  1.7 min
place                04:34:10  7.1 min
cts                  04:46:39  12.5 min
route                05:42:44  56 min; detailed route 26,832, 5,107, 4,032, 270
                               and 1 markers, 1 at its end (run top_route_12:
                               1 marker after its six passes)
finish               05:48:34  5.8 min
eco (round 1)        06:42:23  54 min; 1,411 bank-output capture registers;
                               before repair 231 setup and 496 hold endpoints
                               failing; 2,083 cells added, 422 resized or moved,
                               none removed; route of every signal net
                               28,070 markers after its first pass, 0 at its
                               end (run top_route_12: the same)
sign-off, round 1    06:53:56  11.5 min (``--only clocks``, 12 jobs)
eco2 (round 2)       07:32:20  38.4 min; 16 setup and 1 hold endpoint failing
                               before repair; the 3 failing clocks items read;
                               42 added, 178 resized or moved; route session 1
                               stopped by DRT-1231 at
                               u_miss_table/g_entry[29].u_match/_153_/A, session
                               2: 2,794, 246, 175, 6, 0 markers
sign-off, round 2    07:49:02  16.7 min (``--only clocks``, 12 jobs, beside a
                               CI check of the repository)
eco3 (round 3)       08:28:02  39 min; 326 setup endpoints failing before
                               repair; the same 9 capture gates delayed and the
                               g_entry[20] leaf driver BUFx8 -> BUFx10; 172
                               added, 341 resized or moved, 5 removed; one
                               route session: 3,145, 173, 108, 2, 0 markers
                               (run top_route_13: the same)
===================  ========  ==================================================

The sign-off of round 1, of the check ``clocks`` alone, failed the same
three items that the full sign-off of run top_route_12 had failed: clock
slew 61.266 ps at TT (at most 60) at
``u_miss_table/g_entry[8].key[5]$_DFF_P_/CLK``, 7 of 11,672 pins over, in
``func`` and in ``shift``, and port skew 47.863 ps at SS (at most 46.9)
at ``u_inv_in/g_copy[1].part[37]$_DFF_P_``, 3 of 2,411 port registers
over. It took 11.5 minutes where the full runs between the rounds of the
working build took 23 to 25. Round 2 read them and made the same two
changes as in run top_route_13, section 1.2 (the leaf driver of
``g_entry[8]`` from BUFx8 to BUFx10; one BUFx4f ahead of
``u_inv_in/g_copy[1]``'s early leaf), and rounds 1 and 2 repeat that
run's and run top_route_12's counts of failing endpoints, added and
changed cells and markers pass by pass.

The sign-off of round 2 failed the two clock-slew items of run
top_route_13, section 2: 60.784 ps at TT at
``u_miss_table/g_entry[20].key[9]$_DFF_P_/CLK``, 4 of 11,672 pins over, in
``func`` and ``shift``; port skew met.

4 Start 7: the end of the run
=============================

Start 7 (08:43:44, commit 048fb35, which differs from 74fc4a1 only in
README and this record) ran in the same clone and build folder. Its step
``signoff-bank`` ran the bank's full sign-off again: SIGNOFF PASS, 28
passed (not applicable: lock, since the clone has no locked limits beside
it, frozen, antenna, rebuilt, levels, faults). The top then went on from
the sign-off of round 3; stage ends in ``build/dnlc_top/stamps`` and the
sign-off reports:

===================  ========  ==================================================
stage                ended     took, figures
===================  ========  ==================================================
sign-off, round 3    09:06:37  12.6 min (``--only clocks``): port skew 46.917 ps
                               at SS (``u_fill_queue/input_word[68]``, 1 of
                               2,411), clock slew 60.065 ps at TT (2 pins), in
                               func and shift; run top_route_13, section 4: the
                               same
eco4 (round 4)       09:40:06  33.5 min; 3 capture gates delayed, 14 slew
                               drivers sized up, 17 resized, 6 hold buffers;
                               route 101, 86, 2, 2, 0 markers after its first
                               pass (run top_route_13, section 5: the same)
sign-off, round 4    09:51:54  11.8 min: port skew 49.294 ps at SS
                               (``u_fill_queue/input_word[72]``, 7 of 2,411);
                               slew met (run top_route_13: the same)
eco5 (round 5)       10:33:51  42 min, beside the bank's release run; the same
                               5 hold buffers removed (hold13834, hold17719,
                               hold17720, hold17835, hold17929), 5 slew drivers,
                               5 resized, 9 hold buffers; 10 added, 10 resized or
                               moved, 5 removed; route 466, 85, 69, 2, 2, 0
                               markers (section 8.2 of run top_route_13: the same)
eco6 (round 6)       10:43:33  9.7 min; 9 passes, 140 clock cells below 9
                               gates swapped to SLVT, top registers 633.3 to
                               728.0 ps (94.7 ps) (section 11.2: the same)
signoff-top          11:13:15  29.7 min, full run, variant eco6
views to own checks  11:27:43  14.5 min
===================  ========  ==================================================

The full top sign-off gave SIGNOFF PASS at ``dnlc_top``: 30 passed
(not applicable: frozen, antenna, rebuilt, faults; the clone now had the
locked limits beside it, so lock and record ran and passed); setup in
func +10.9 ps at SS (``inv_data[258]`` to ``u_inv_in/g_copy[1].part[49]``),
+150.4 ps at TT, +213.5 ps at FF, output setup +29.2 ps at SS
(``miss_data[92]``), +735.8 ps in shift; hold +3.9 ps at FF
(``fill_data[74]``), +8.4 ps at SS, +13.0 ps at TT; port skew of ``clk``
41.5 ps at SS (limit 46.9 ps; ``ring_clk`` 42.7 ps against 500 ps), clock
slew 59.802 ps at TT (limit 60 ps); IR 1.26%; power 273.87 mW; die 94,917
um2; the check ``record`` passed against runs/signoff.csv. Each of these
equals the working build's figure of run top_route_13, section 11.3.

The own checks of the same start (from its log):

==============================  ================================================  ==================
check                           figure                                            limit
==============================  ================================================  ==================
``make views``                  20 views checked, ``build/views/MANIFEST.tsv``    every view
                                written at commit 048fb35
``make xcheck``                 7 control outputs (134 bits) known at each of     none unknown
                                746 clk edges
``make scan-sim-bank``          24 chains, 8,405 flops, longest 353, 0 failures   every chain
``make scan-sim-top``           128 chains, 45,292 flops, longest 369, 0          every chain
                                failures
``make flat-timing``            setup +0.4 ps at SS, +173.2 ps at FF in func;     no violation
                                +735.8 and +839.1 ps in shift; hold +10.4 ps at
                                SS, +9.3 ps at FF, both modes
``make clock-skew``             partitions 70.2 ps at SS, 66.5 ps at FF;          80 ps; 100 ps
                                hierarchy clk 94.7 ps at SS, 86.5 ps at FF;
                                ring_clk 72.7 and 70.6 ps
``make ir-combined``            rails: VDD 2.38%, VSS 2.35%; clock cells: VDD     3%; 2%
                                1.95%, VSS 1.84% (the bank's
                                clkbuf_leaf_12_clk_regs in u_bank2, u_bank3)
``make own-checks-bank``        outline 1.400, utilization 62.3% final, SLVT      1.4:1; 25%
                                14.6% of 38,132 cells
``make own-checks-top``         SLVT 6.6% of the top's 56,025 cells, 12.4% of     25%; 10 um
                                the chip's 208,553; channel 9.46 um
==============================  ================================================  ==================

The worst-instance table (``build/signoff/ir_worst.txt``) equals that of
run top_route_13, section 6, line for line. Every figure above equals the
working build's (run top_route_13, section 11.3).

``make signoff``'s summary (``build/signoff/summary.txt``), every step
PASS: signoff-bank, signoff-top, views, xcheck, scan-sim-bank,
scan-sim-top, flat-timing, clock-skew, ir-combined, ir-maps,
own-checks-bank, own-checks-top. The whole start took 9,839 s (``time
-p``). ``make ir-maps`` redrew the committed maps in the clone and left
its checkout unchanged (``git status`` clean).

5 The release runs
==================

``signoff run signoff/dnlc_bank.toml --release --out
build/signoff/release_dnlc_bank -j 3`` in the clone (10:12 to 10:43,
beside round 5): SIGNOFF PASS dnlc_bank, 29 passed (not applicable:
frozen, antenna, rebuilt, levels, faults); lock passed (2 of 2 files);
record passed; setup +31.4 ps at SS, hold +1.8 ps at FF, IR 0.69%.

``signoff run signoff/dnlc_top.toml --release --out
build/signoff/release_dnlc_top -j 12`` in the clone (14:35 to 15:04,
1,729 s): SIGNOFF PASS dnlc_top, 30 passed (not applicable: frozen,
antenna, rebuilt, faults); lock passed (2 of 2 files), levels passed (the
bank's own run on this GDS and RTL), record 52 of 52, clocks 16 of 16.

Release 1.0 is commit 048fb35: its clean-checkout ``make signoff`` passed
every step, and ``signoff run --release`` gave SIGNOFF PASS at both
levels. The README's table comes from this record.

