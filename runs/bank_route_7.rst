==================================================================
Run bank_route_7: the bank at 937.5 ps with its responses in order
==================================================================

The bank from synthesis at the content of commit f67cc68: the response
merge of ``dnlc_bank_out`` serves the lookup- and fill-response FIFOs in
the order in which they were written (a one-bit order FIFO, commit
169737a), ``clk`` is 937.5 ps in the constraints, the flow and the locked
limits, and the ``shift`` constraints time ``scan_en`` (no case analysis
on it). ``make signoff-bank NUM_CORES=12 SIGNOFF_JOBS=8`` began on
2026-12-28 at 22:03; the ECO stage was started again on 2026-12-29 at
commit 5b25075 with ``SIGNOFF_JOBS=4``. The layout stages ran at 12
threads.

1 Stages
========

===================  ==============  ===============================================
stage                ended           figures
===================  ==============  ===============================================
elaborate, synth     12-28 22:04     28,176 cells, 8,367 um2 (synthesis report)
floorplan            22:05
place                22:10
cts                  22:13           the tree stage's repair: first failing
                                     endpoint ``u_out/miss_count[1]`` at -85.6 ps
                                     before it, +41.4 ps after it
route                22:48           global route without overflow, +39.6 ps;
                                     detailed route 8,051, 1,148, 752, 12, 5, 4, 4
                                     and 0 markers (1,655 s, 16.9 GB)
finish               22:51           +42.0 ps, no violation
eco, first start     12-28 23:28     failed (section 2)
eco, second start    12-29 02:53    stopped by hand in its third route start
                                     (section 2)
eco, third start     12-29 03:26     29 hold buffers; whole bank routed again:
                                     8,038, 1,054, 712, 6, 1, 1 and 0 markers
abstract             03:27           three views, one corner a session
signoff-bank         03:48           28 passed, record failed (section 3)
===================  ==============  ===============================================

2 ECO stage
===========

Before repair the stage's own timing read setup +40.2 ps and hold +2.1
ps with no endpoint failing; the hold repair at its 10 ps aim added 29
buffers (38 endpoints under the aim) and left setup at +34.4 ps and hold
at +10.2 ps in that timing. No cell was resized; 37,459 cells were locked
for the legalizer.

The route of the changed nets alone (58 nets) stopped with DRT-1231 (a pin
without access point) in each of its four starts in one session, each at
10 to 20% of the first pass, each time on the scan-enable pin of an
unchanged flop: ``u_pipe/e5_child[47]``, ``u_out/g_miss_entry[1].name[80]``,
``u_out/g_miss_entry[1].name[33]``, ``u_pipe/u_set_state/g_group[11].
g_set[95].way1``. After each stop the named pin's net lost its wires and
the route started again, and the next start stopped on the next pin. The
router's pin access analysis had reported no pin without access point
(``#stdCellPinNoAp = 0``) in the stage and in the route stage alike.

A second start dropped, ahead of the route, the wires of the 341 nets on
the 165 cells within half a micron along the row and one row above and
below of a new cell. It stopped on the same pins in the same order, so
that trial was stopped and not kept. The third start (commit 5b25075)
drops the wires of every signal net once the routed parasitics are read,
as the top's first round does, and routes the whole bank again from the
incremental global route's guides: no DRT-1231, no marker after seven
passes.

3 Sign-off
==========

``signoff run signoff/dnlc_bank.toml -D variant=eco -j 4`` (the step
``signoff-bank``): 28 checks passed, ``record`` failed on two figures of
the constraints, which the timing of ``scan_en`` in ``shift`` moves:

.. code-block:: text

   fail exceptions: 5, recorded as 6 (within 0.02)
   fail timed_endpoints: 44148, recorded as 35596 (within 712)

Every other figure lay within its 2% of runs/signoff.csv.

==============================  =====================  =====================
figure                          release_1 (938 ps)     bank_route_7
==============================  =====================  =====================
setup, func SS                  +31.4 ps               +19.5 ps
setup, func TT; FF              ..                     +110.5 ps; +158.5 ps
setup, shift SS                 ..                     +765.9 ps
hold, FF (both modes)           +1.8 ps                +9.8 ps
hold, SS; TT                    ..                     +32.2 ps; +20.3 ps
clock skew; slew at TT          48.7 ps; 41.7 ps       58.5 ps; 39.0 ps
port skew                       ..                     29.3 ps
IR drop at the virus power      0.69%                  0.69% (4.80 mV)
power on the virus window, TT   53.78 mW               54.03 mW
cell area; utilization          ..; 62.3%              5,905 um2; 62.5%
die area                        16,894 um2             16,894 um2
routing markers; DRC; LVS       0; passed; passed      0; passed; passed
mutants, bank                   survivors 5, 6, 109    survivors 5, 6, 109
verdict                         SIGNOFF PASS (28)      SIGNOFF PASS (28, the
                                                       --record run)
==============================  =====================  =====================

Setup at SS is 11.9 ps below release 1's, with the period 0.5 ps shorter:
the routed bank of the finishing stage read +42.0 ps in the flow's final
report, the ECO stage's own timing +34.4 ps ahead of its route, and the
whole bank routed again came out at +19.5 ps in sign-off. Hold at FF,
which the ECO aims at 10 ps, is at +9.8 ps.

4 Record
========

``signoff run signoff/dnlc_bank.toml -D variant=eco -j 3 --record`` on the
same bank (04:01 to 04:27, beside the top's route): SIGNOFF PASS at
``dnlc_bank``, 28 checks passed, not applicable frozen, antenna, rebuilt,
levels, faults and record (50 figures written to runs/signoff.csv). Its
figures equal those of the step ``signoff-bank`` in section 3. The
file's changed rows: ``period_ns`` and ``max_delays_ns`` 0.9375,
``setup_slack_ns`` 0.019509, ``hold_slack_ns`` 0.009803, ``exceptions`` 5,
``timed_endpoints`` 44,148, ``synth_cells`` 28,170, ``cell_area_um2``
5,904.84, ``power_mw`` 54.0317, ``wire_length_um`` 264,163 and
``bench_virus_end_ns`` 4,203 (the bench's clock at 937.5 ps, commit
c018ba4). The top's rows are still those of release_1.

5 Next
======

- The top from its floorplan on these views (run top_route_14).
- The setup lost in the ECO stage's whole route: a route of the changed
  nets that DRT-1231 does not stop would keep the finishing stage's
  wires.
