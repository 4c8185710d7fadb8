================
rc_calibration_1
================

The flow's wire estimate was compared with sign-off's extraction on the
routed bank and the routed top of run signoff_1. The bank's worst setup path
(``u_queue/head[0]`` to ``u_pipe/e3_name[69]``) read +17.8 ps in the flow at
global route and -19.5 ps in sign-off. ``scripts/rc_calibration.tcl`` loads
``6_final.odb`` of one level with the flow's slow-corner libraries, its
``layer_rc.tcl`` and its functional SDC (``::clock_tree_built`` set, clocks
propagated, ``scan_en`` held at 0 as in sign-off), and then does the
following in one session:

1. It reads sign-off's ``SS.spef``, takes the 20 worst setup endpoints and
   reports their paths.
2. It fits the extracted resistance and capacitance of every signal net of
   5 um or more against the net's routed length on each layer and its via
   count.
3. It routes the same cells again globally with the flow's router settings
   and reports each of the 20 paths through the same pins and transitions
   with ``estimate_parasitics -global_routing``.
4. It repeats step 3 with the fitted per-layer values.

The global-route estimate could not be made on the routed nets directly.
``read_guides`` does not feed the estimate (GRT-0008), and the router skips
every net that has wires (GRT-0014 reported no routed net). The script
therefore removes the detailed wires in its own session before the global
route. The bank's estimated worst slack came out at +18.46 ps, against the
+18.05 ps of the flow's own global route, so for the bank the re-route
stands in for the flow's estimate. The top's came out at -109.2 ps, against
-86.5 ps in the flow, and that gap was not explained.

.. code-block:: text

   make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/dnlc_bank/config.mk \
     WORK_HOME=build/rc_calibration NUM_CORES=4 \
     PROBE_ODB=build/dnlc_bank/results/asap7/dnlc_bank/base/6_final.odb \
     PROBE_SDC=constraints/dnlc_bank_func.sdc \
     PROBE_SPEF=build/signoff/dnlc_bank/parasitics/SS.spef \
     PROBE_OUT=build/rc_calibration/dnlc_bank \
     run RUN_SCRIPT=$PWD/scripts/rc_calibration.tcl

The top was run the same way with its own configuration, on 3 threads.

1 The bank
==========

The 20 worst endpoints at SS are listed below in picoseconds. Arrival is
the data arrival time. The clock columns give the extracted latency minus
the estimated one, at the launching and at the capturing register.

===========================  =========  =========  ==========  ============  =============  ==========  ===========
endpoint                     estimated  extracted  difference  launch clock  capture clock  slack est.  slack extr.
===========================  =========  =========  ==========  ============  =============  ==========  ===========
``u_pipe/e3_name[69]/D``        1147.7     1166.5       +18.8         -21.8          -22.6       +22.3        -19.5
``u_pipe/e3_name[80]/D``        1142.8     1160.8       +18.0         -21.8          -21.7       +21.0        -18.7
``u_pipe/e3_name[77]/D``        1136.8     1158.5       +21.6         -21.8          -22.0       +28.3        -16.3
``u_pipe/e3_name[64]/D``        1142.4     1160.8       +18.3         -21.8          -22.6       +27.8        -13.5
``u_pipe/e3_name[73]/D``        1139.9     1160.5       +20.6         -21.8          -22.6       +31.5        -12.1
``u_pipe/e3_name[74]/D``        1135.1     1154.7       +19.6         -21.8          -22.0       +30.0        -11.9
``u_pipe/e3_name[29]/D``        1128.4     1153.5       +25.1         -21.8          -21.3       +43.3         -4.3
``u_pipe/e3_name[33]/D``        1129.8     1153.7       +23.9         -21.8          -21.0       +42.4         -3.6
``u_pipe/e3_name[56]/D``        1130.2     1149.9       +19.7         -21.8          -20.0       +40.8         +0.5
``u_pipe/e3_name[76]/D``        1130.4     1147.4       +16.9         -21.8          -23.3       +41.3         +1.9
``u_pipe/e3_name[67]/D``        1127.8     1149.6       +21.7         -21.8          -21.9       +51.0         +6.4
``u_pipe/e3_name[72]/D``        1138.6     1153.2       +14.6         -21.8          -21.4       +43.0         +6.7
``u_pipe/e3_name[52]/D``        1124.3     1144.5       +20.2         -21.8          -20.2       +47.6         +7.0
``u_pipe/e3_name[50]/D``        1130.0     1147.0       +17.0         -21.8          -20.1       +45.0         +7.4
``u_out/beat_header[43]/D``     1150.5     1148.5        -2.0         -27.4          -25.0       +31.2         +7.7
``u_pipe/e3_name[25]/D``        1123.3     1140.2       +17.0         -21.8          -20.9       +49.2        +10.3
``u_pipe/e3_name[53]/D``        1134.8     1148.8       +14.1         -21.8          -21.4       +46.9        +11.1
``u_pipe/e3_name[39]/D``        1119.4     1143.7       +24.3         -21.8          -20.1       +56.3        +11.5
``u_pipe/e3_name[58]/D``        1135.4     1149.6       +14.3         -21.8          -20.2       +46.0        +11.6
``u_pipe/e3_name[54]/D``        1135.3     1147.3       +12.1         -21.8          -20.2       +46.0        +13.7
===========================  =========  =========  ==========  ============  =============  ==========  ===========

The extracted slack of the first path equals sign-off's (-19.50 ps). Over
the 20 paths, the extraction reads 23.5 to 47.6 ps less slack than the
estimate (median 40.5 ps). The clock is not the cause: both latencies are
about 22 ps shorter when extracted, and the two shifts cancel. The data
path from the launching clock pin is about 40 ps longer, and all of it lies
in the wires of one structure. Nineteen of the paths run from
``u_queue/head[0]`` through the buffer tree that spreads it over the name
bits. The worst path, net by net, is shown below (loads in fF, delays in
ps, lengths in um).

.. code-block:: text

   net driver               load est  load ext  wire est  wire ext  cell est  cell ext  grt/drt length
   u_queue/head[0]/QN           2.40      2.25      0.19      0.20     73.88     72.29     4.0/3.1
   u_queue/place4161/Y         68.09     67.71     20.94     35.31     50.49     42.78   145.9/109.3
   u_queue/_4407_/Y            40.77     40.41     12.28     16.57     44.84     47.07   105.4/83.7
   u_queue/place4107/Y         28.83     29.27     12.70     19.05     72.78     71.69    62.7/50.3
   u_queue/place4106/Y         38.46     38.10     24.28     27.29     67.22     66.50    83.8/61.4
   u_queue/place4105/Y         49.89     49.66     14.37     10.54     79.05     80.67   104.9/74.4
   u_queue/place4104/Y         46.50     46.85     46.22     62.99     68.26     64.21    99.2/72.8
   u_queue/place4103/Y         48.78     48.90     38.32     45.71     72.74     76.85    98.0/72.3

The wire delays along the path add up to 171.3 ps estimated and 219.9 ps
extracted (+48.6 ps), while the cell delays are 7.9 ps shorter. Every load
matches within 0.6 fF, although the global routes are 20 to 40% longer than
the detailed ones. On ``u_queue/place4161``'s net (72 loads), the extracted
resistance (8.0 kohm in all) also equals what the flow's values give for
the global route (62.7 um of M2, 83.2 um of M3 and 123 vias). The detailed route, however, uses
274 vias against 123 in the global route, and its tree reaches the sink on
the path through more of that resistance. The bank's error therefore lies
in how the detailed router builds these wide-fanout nets, not in the
resistance or capacitance per micron.

2 The top
=========

The 20 worst endpoints of the top at SS are listed below, with the same
columns. For a path from an input port, the launch clock is that of the
port budget's reference pin.

======================================  =========  =========  ==========  ============  =============  ==========  ===========
endpoint                                estimated  extracted  difference  launch clock  capture clock  slack est.  slack extr.
======================================  =========  =========  ==========  ============  =============  ==========  ===========
``u_miss_table/u_skid_gate/u_icg/ENA``     1358.9     1325.2       -33.7         -41.6          -26.0      -109.2       -102.1
``u_miss_table/u_port_gate/u_icg/ENA``     1351.5     1323.9       -27.6         -41.6          -69.2       -20.3        -67.1
``u_bank3/scan_in[5]``                     1267.1     1266.9        -0.2         -41.6          -21.2       -26.6        -47.7
``u_bank3/scan_in[7]``                     1256.8     1254.9        -1.9         -41.6          -21.2       -22.7        -42.1
``u_bank3/scan_in[16]``                    1258.3     1272.1       +13.8         -41.6          -21.2        -4.5        -39.5
``u_bank0/scan_in[5]``                     1225.0     1255.1       +30.1         -41.6          -17.9        +9.2        -38.7
``u_bank0/scan_in[7]``                     1200.9     1238.6       +37.7         -41.6          -17.9       +26.9        -28.6
``u_inv_in/g_copy[3].part[51]/D``          1511.5     1486.8       -24.7         -41.6          -34.3       -16.9        -26.5
``u_bank2/scan_in[7]``                     1262.6     1253.3        -9.3         -41.6          -62.0       +26.8        -25.9
``u_inv_in/g_copy[4].part[51]/D``          1511.5     1486.8       -24.7         -41.6          -36.2       -13.4        -25.2
``u_lkp_in/port_bank_part[6]/D``           1507.8     1456.0       -51.8         -41.6          -30.1       -46.2        -24.5
``u_inv_in/g_copy[1].part[51]/D``          1511.6     1486.9       -24.7         -41.6          -32.6       -16.7        -24.5
``u_inv_in/g_copy[3].part[15]/D``          1506.9     1479.3       -27.6         -41.6          -33.7       -16.6        -22.6
``u_fill_queue/read_header[13]/D``         1467.5     1497.0       +29.4         -17.5          -32.1       +41.0        -22.5
``u_inv_in/g_copy[4].part[15]/D``          1506.9     1479.3       -27.6         -41.6          -35.5       -14.5        -22.4
``u_bank0/scan_in[11]``                    1291.4     1222.8       -68.6         -41.6          -17.9       -72.9        -22.1
``u_inv_in/g_copy[2].part[51]/D``          1511.5     1486.8       -24.7         -41.6          -31.3       -14.7        -21.0
``u_bank3/scan_in[19]``                    1273.1     1262.1       -11.0         -41.6          -21.2       -10.7        -20.9
``u_lkp_in/port_bank_part[14]/D``          1512.1     1459.2       -52.9         -41.6          -30.1       -43.4        -20.6
``u_inv_in/g_copy[4].part[75]/D``          1499.7     1477.9       -21.8         -41.6          -36.5        -6.2        -20.0
======================================  =========  =========  ==========  ============  =============  ==========  ===========

At the top the error has both signs, from -50.8 to +63.6 ps of slack. Two
causes dominate, and neither is the per-unit RC. First, the estimate puts
the clock 17 to 69 ps later than the extraction at the capturing pins of
these paths, and 41.6 ps later at the reference pin of the port budgets.
What makes the clock estimate late was not isolated. Second, the detailed
router moved long wires to the bank pins off the layers that the global
route chose. ``wire4498`` (``scan_in[39]`` to ``u_bank0/scan_in[7]``,
about 250 um) had 159 um on M6 and 87 um on M7 in the global route and
102 um on M2 and 19 um on M3 in the detailed one. Its wire delay rose from
66.0 to 152.4 ps. ``wire4504`` (to ``u_bank0/scan_in[5]``) moved from M4
to M6 onto M2 and M3 in the same way, and its wire delay rose from 85.7 to
155.8 ps. ``wire4393`` (to ``u_bank2/scan_in[7]``) kept its layers and
still rose from 104.5 to 135.0 ps, so the layer change does not explain
all of the error there.

The first endpoint reads -102.1 ps here and -88.7 ps in sign-off. Sign-off
times with its own copies of the sequential Liberty files, whose clock gate
arcs carry no ``when`` condition, and this endpoint is a clock gate enable.
That is the only difference in the inputs that was found, and it was not
proven to be the cause.

3 Resistance and capacitance per layer
======================================

The per-layer values below were fitted to every signal net of 5 um or more
on the default rule (9,128 nets in the bank, 19,506 in the top). The fit
leaves 0.5% (bank) and 0.9% (top) of the net resistance unexplained, and
10.0% and 11.1% of the capacitance, since the coupling part (57% and 60%)
depends on the neighbours. The flow's values are those of the platform that
``layer_rc.tcl`` loads.

=====  =============  ===========  ==========  ============  ===========  ==========
layer  R flow         R bank       R top       C flow        C bank       C top
       (ohm/um)       (ohm/um)     (ohm/um)    (fF/um)       (fF/um)      (fF/um)
=====  =============  ===========  ==========  ============  ===========  ==========
M2     46.2           29.9         29.9        0.185         0.157        0.166
M3     36.3           31.3         31.3        0.154         0.160        0.153
M4     20.3           17.8         17.9        0.189         0.168        0.182
M5     19.3           18.5         18.6        0.172         0.157        0.182
M6     11.9           11.1         11.5        0.176         0.132        0.181
M7     12.5           ..           12.1        0.147         ..           0.193
via    17.2 to 8.2    17.6         17.4        ..            0.007        0.013
=====  =============  ===========  ==========  ============  ===========  ==========

The flow's resistance is higher than the extraction's on every layer, by a
third on M2. Its capacitance is higher on M2 and M4 and lower on M7 (by a
quarter at the top). With the fitted values in the estimate, the worst
estimated slack moved away from the extraction at both levels.

=========  ===============  ================  =========
level      flow's values    fitted values     extracted
=========  ===============  ================  =========
dnlc_bank  +18.5 ps         +31.4 ps          -19.5 ps
dnlc_top   -109.2 ps        -115.6 ps         -102.1 ps
=========  ===============  ================  =========

4 Outcome
=========

Per-unit RC is not the cause, so neither ``layer_rc.tcl`` was changed.
Fitted values would make the bank's repairs aim 13 ps further from the
real figure.

For the bank, a setup margin that covers the measured error aims the
repairs at sign-off's figure. The 20 paths lost at most 47.6 ps between the
estimate and the extraction, so ``SETUP_SLACK_MARGIN`` of 50 ps in place of
15 ps would have left each of them at +2 ps or more extracted, had the
repair reached the margin. A
placement-based estimate (``estimate_parasitics -placement``) of the same
database, which the repair after the clock tree uses, read ``e3_name[69]``
at +83.9 ps, 103 ps above the extraction. The margin therefore binds mostly
at the global route's repair. Splitting the fanout of ``u_queue/head`` in
the design would remove the structure that carries the error. The bank is
not being rebuilt now, so neither change was tried, and the cost of the
margin in area and hold buffers is not known.

For the top, no single margin fits, because the error changes sign from
path to path. A margin of 64 ps would cover the worst optimistic path of
the 20 (``u_fill_queue/read_header[13]``), and it would also repair many
endpoints whose extracted slack is better than the estimate. The wire part
of the error would be aimed at by a setting that keeps the long bank-pin
wires on M5 and above in the detailed route (a minimum layer for the scan
and bus nets of more than about 150 um). That setting was not tried.

5 What was not measured
=======================

The comparison covers setup at SS only, and the 20 worst endpoints of each
level. Hold and the fast corner were not compared. The global-route
estimate comes from a fresh global route of the final cells, not from the
flow's own routes. It matches the flow's worst slack for the bank, but the
top's reads 22.7 ps worse than the flow's log, so the top's estimated
columns may differ from the flow's by that much. The cause of the late clock estimate at the top was not
isolated. The 13.4 ps gap between this session and sign-off at the top's
worst endpoint is explained only in part. The per-layer fit has no M1 term,
since ``report_wire_length`` gave no M1 length, and its via term is one
average over all cut layers.
