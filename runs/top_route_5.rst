=================================================
Run top_route_5: the top with the new clock steps
=================================================

The top of commit e0ffdf2 with the bank of run bank_route_4, started with
``make finish-top NUM_CORES=8``. Its floorplan and placement are those of
run top_route_4, whose inputs did not change. The tree stage ran the steps
of specification section 9.1: SRAM buffers a level up, leaf buffers moved
to their registers (373 moved, 176 distant registers on 90 new BUFx4f),
54 buffers ahead of 48 clock gates whose registers led the mean of the
top's registers (644.3 ps at SS) by over 15 ps, and five or six BUFx4f
ahead of each bank's clock pin:

.. code-block:: text

   clock: top registers at 651.7 ps on average, partition insertion 263.8 ps
   clock: u_bank0/clk after 6 buffers at 385.6 ps, registers at about 649.4 ps
   clock: u_bank1/clk after 5 buffers at 387.8 ps, registers at about 651.6 ps

1 Figures at the tree and the global route
==========================================

The flow's estimates are listed below beside those of the earlier runs.

==============================  ==================  ==================  ==================
figure                          signoff_1           top_route_4         top_route_5
==============================  ==================  ==================  ==================
setup after the tree's repair   -94.4 ps (11)       -65.4 ps (1,051)    -34.8 ps (882)
hold buffers at the tree        6,536               5,809               4,636
setup after the global route    -86.5 ps            ..                  -29.2 ps (337)
global route overflow; usage    0; 35.8%            0; 38.4%            0; 38.2%
==============================  ==================  ==================  ==================

The global route's setup repair reached -18.0 ps (161 endpoints), and the
hold repair that followed (326 buffers) left -29.2 ps (337 endpoints) after
a second setup pass. The remaining setup misses are the miss port's queue
behind ``miss_ready``, which fans out to 629 D inputs within its 470 ps
budget.

2 Hold buffers by class
=======================

``scripts/hold_buffer_census.tcl`` counted the tree stage's hold buffers
by the class of their worst hold path, at FF with the placement estimate,
in run signoff_1 and in this run. Median launch and capture clocks are at FF.

=================================  ================  ================  ==========================
class                              signoff_1         top_route_5       launch / capture (ps)
=================================  ================  ================  ==========================
port to register                   1,429             1,407             ..
partition pin to register          789               0                 196 / 483 before
register to register               1,136             462               402 / 488
scan links                         94                372               405 / 480
SRAM inputs                        3,088             2,395             392 / 511
total                              6,536             4,636             ..
=================================  ================  ================  ==========================

Delaying the banks' clock pins removed the partition class. The largest
class is still the SRAM inputs: lifting the SRAM buffers a level left the
SRAMs clocked about 120 ps after their writers at FF, because the level
above an ungated register leaf is itself late against the gated groups
that write the SRAMs. That cause is open.

3 Clock gates
=============

``scripts/clock_gate_report.tcl`` on the tree stage's database (slow
corner, placement estimate) lists every clock gate of the top with its
registers, its clock arrival, the mean latency from its clock pin to its
registers and the setup slack at its enable. None fails.

.. code-block:: text

   clock_gate_report: 203 gates, 0 with negative enable slack

=================================================================  =========  ==========  =======  =========
gate                                                               registers  clock (ps)  subtree  ENA slack
=================================================================  =========  ==========  =======  =========
u_fill_queue/u_input_gate/u_icg                                           80       555.8    127.7       11.9
u_inv_in/g_copy[2].u_gate/u_icg                                          125       566.1    161.7       42.1
u_inv_in/g_copy[1].u_gate/u_icg                                          125       566.1    159.5       42.2
u_inv_in/g_copy[4].u_gate/u_icg                                          125       566.2    160.3       42.2
u_inv_in/g_copy[3].u_gate/u_icg                                          125       566.4    160.7       42.5
u_miss_table/u_header_gate/u_icg                                         216       530.0    161.9       58.5
u_inv_in/g_copy[0].u_gate/u_icg                                          125       580.8    142.7       58.6
u_miss_table/u_upper_gate/u_icg                                          128       522.4    159.0       76.3
u_miss_table/g_queue[1].u_entry_gate/u_icg                               312       486.9    211.5       82.9
u_lkp_in/u_port_gate/u_icg                                               328       533.7    147.1       86.6
u_fill_queue/u_check_gate/u_icg                                          127       534.1    159.0       89.3
u_fill_queue/u_head_gate/u_icg                                            60       575.5    136.8       89.8
u_inv_in/g_skid[0].u_slot_gate/u_icg                                      71       604.5    131.4       99.9
u_steer/g_pair[0].u_lkp_gate/u_icg                                       337       528.2    158.9      116.6
u_inv_in/g_skid[1].u_slot_gate/u_icg                                      71       581.0    126.3      133.0
u_fill_queue/g_header[48].u_word_gate/u_icg                               16       558.9    102.9      136.8
u_fill_queue/g_header[50].u_word_gate/u_icg                               16       559.9    101.4      143.0
u_fill_queue/g_header[32].u_word_gate/u_icg                               16       557.5    101.2      144.2
u_miss_table/g_entry[29].u_entry_gate/u_icg                               90       544.9    152.5      151.4
u_miss_table/g_entry[25].u_entry_gate/u_icg                               90       550.8    153.9      152.0
u_fill_queue/g_header[52].u_word_gate/u_icg                               16       557.8    102.4      153.5
u_fill_queue/g_header[36].u_word_gate/u_icg                               16       564.9     98.6      154.3
u_miss_table/g_entry[21].u_entry_gate/u_icg                               90       544.7    151.7      162.4
u_miss_table/g_entry[31].u_entry_gate/u_icg                               90       550.7    150.7      165.8
u_fill_queue/g_header[118].u_word_gate/u_icg                              16       585.0    101.5      171.1
u_fill_queue/g_header[39].u_word_gate/u_icg                               16       564.8     96.5      172.0
u_fill_queue/g_header[116].u_word_gate/u_icg                              16       585.0     99.4      173.4
u_fill_queue/g_header[46].u_word_gate/u_icg                               16       560.7    100.7      177.9
u_fill_queue/g_header[47].u_word_gate/u_icg                               16       560.9    100.3      180.2
u_fill_queue/g_header[119].u_word_gate/u_icg                              16       582.8    100.1      182.3
u_miss_table/g_entry[27].u_entry_gate/u_icg                               90       575.5    151.4      183.4
u_fill_queue/g_header[117].u_word_gate/u_icg                              16       584.2    102.3      183.7
u_fill_queue/g_header[4].u_word_gate/u_icg                                16       601.8    102.0      183.9
u_fill_queue/g_header[20].u_word_gate/u_icg                               16       601.9    100.4      185.0
u_fill_queue/g_header[34].u_word_gate/u_icg                               16       601.8     99.3      186.4
u_fill_queue/g_header[80].u_word_gate/u_icg                               16       615.8    102.4      188.5
u_miss_table/g_entry[20].u_entry_gate/u_icg                               90       550.7    152.8      189.4
u_miss_table/g_entry[5].u_entry_gate/u_icg                                90       551.0    153.2      190.1
u_miss_table/g_entry[22].u_entry_gate/u_icg                               90       564.3    148.6      190.6
u_fill_queue/g_header[64].u_word_gate/u_icg                               16       617.7    100.5      191.9
u_fill_queue/g_header[82].u_word_gate/u_icg                               16       616.3    102.3      192.3
u_miss_table/g_entry[19].u_entry_gate/u_icg                               90       550.8    153.0      192.6
u_fill_queue/g_header[112].u_word_gate/u_icg                              16       622.0     99.0      192.8
u_miss_table/g_entry[28].u_entry_gate/u_icg                               90       550.7    153.3      193.2
u_miss_table/g_entry[9].u_entry_gate/u_icg                                90       551.1    151.8      193.5
u_miss_table/g_entry[30].u_entry_gate/u_icg                               90       551.2    151.9      193.7
u_fill_queue/g_header[66].u_word_gate/u_icg                               16       617.8    100.6      194.0
u_miss_table/g_entry[11].u_entry_gate/u_icg                               90       544.1    152.9      194.3
u_fill_queue/g_header[12].u_word_gate/u_icg                               16       589.5     99.9      197.8
u_fill_queue/g_header[68].u_word_gate/u_icg                               16       618.8    103.5      198.6
u_fill_queue/g_header[114].u_word_gate/u_icg                              16       620.8    102.2      199.7
u_miss_table/g_entry[13].u_entry_gate/u_icg                               90       551.1    151.8      200.3
u_fill_queue/g_header[84].u_word_gate/u_icg                               16       619.2    103.1      201.0
u_miss_table/g_queue[0].u_entry_gate/u_icg                               312       512.3    200.7      201.3
u_fill_queue/g_header[23].u_word_gate/u_icg                               16       600.9    103.4      202.1
u_fill_queue/g_header[54].u_word_gate/u_icg                               16       557.9    103.3      202.9
u_miss_table/g_entry[7].u_entry_gate/u_icg                                90       533.5    152.0      203.9
u_miss_table/g_entry[10].u_entry_gate/u_icg                               90       544.1    153.4      206.1
u_miss_table/g_entry[0].u_entry_gate/u_icg                                90       604.5    140.4      206.7
u_fill_queue/g_header[55].u_word_gate/u_icg                               16       606.1    101.4      206.9
u_miss_table/g_queue[2].u_entry_gate/u_icg                               312       504.8    196.3      207.4
u_fill_queue/g_header[108].u_word_gate/u_icg                              16       585.5    100.5      207.5
u_fill_queue/g_header[125].u_word_gate/u_icg                              16       610.2    100.3      207.8
u_fill_queue/g_header[103].u_word_gate/u_icg                              16       607.4     97.5      209.3
u_fill_queue/g_header[127].u_word_gate/u_icg                              16       610.2     98.0      209.4
u_miss_table/g_entry[4].u_entry_gate/u_icg                                90       527.6    150.1      211.4
u_fill_queue/g_header[100].u_word_gate/u_icg                              16       620.9    102.6      211.7
u_miss_table/g_entry[14].u_entry_gate/u_icg                               90       551.0    152.5      212.0
u_miss_table/g_entry[15].u_entry_gate/u_icg                               90       550.7    152.3      212.7
u_fill_queue/u_read_gate/u_icg                                            23       621.2    108.2      212.7
u_miss_table/g_entry[8].u_entry_gate/u_icg                                90       523.8    151.3      214.1
u_fill_queue/g_header[71].u_word_gate/u_icg                               16       619.7    101.7      214.1
u_fill_queue/g_header[16].u_word_gate/u_icg                               16       598.1    101.4      215.1
u_miss_table/g_entry[18].u_entry_gate/u_icg                               90       575.7    150.0      215.3
u_fill_queue/g_header[121].u_word_gate/u_icg                              16       620.4    100.0      215.8
u_fill_queue/g_header[0].u_word_gate/u_icg                                16       587.9     99.2      215.9
u_fill_queue/g_header[123].u_word_gate/u_icg                              16       620.4    101.9      216.4
u_fill_queue/g_header[87].u_word_gate/u_icg                               16       619.5    100.6      216.6
u_fill_queue/g_header[18].u_word_gate/u_icg                               16       589.7     97.1      216.7
u_fill_queue/g_header[15].u_word_gate/u_icg                               16       601.1    100.8      216.7
u_miss_table/g_entry[1].u_entry_gate/u_icg                                90       544.3    153.4      216.8
u_miss_table/g_entry[23].u_entry_gate/u_icg                               90       593.2    137.0      217.0
u_miss_table/g_entry[26].u_entry_gate/u_icg                               90       605.2    137.6      217.1
u_fill_queue/g_header[113].u_word_gate/u_icg                              16       620.9     99.9      218.0
u_fill_queue/g_header[49].u_word_gate/u_icg                               16       559.9    100.6      219.5
u_fill_queue/g_header[7].u_word_gate/u_icg                                16       621.5    103.5      219.6
u_miss_table/g_entry[3].u_entry_gate/u_icg                                90       544.6    152.5      220.5
u_miss_table/g_entry[17].u_entry_gate/u_icg                               90       575.6    150.1      220.9
u_fill_queue/g_header[115].u_word_gate/u_icg                              16       621.9    100.6      221.1
u_fill_queue/g_header[51].u_word_gate/u_icg                               16       559.3    102.7      221.6
u_fill_queue/g_header[53].u_word_gate/u_icg                               16       557.7    101.2      222.8
u_fill_queue/g_header[57].u_word_gate/u_icg                               16       557.6    102.1      224.2
u_fill_queue/g_header[111].u_word_gate/u_icg                              16       607.2     97.8      225.7
u_miss_table/g_entry[2].u_entry_gate/u_icg                                90       545.1    152.9      226.4
u_fill_queue/g_header[59].u_word_gate/u_icg                               16       580.5     96.4      228.3
u_fill_queue/g_header[110].u_word_gate/u_icg                              16       607.2     99.5      228.8
u_miss_table/g_entry[12].u_entry_gate/u_icg                               90       550.7    153.4      231.2
u_fill_queue/g_header[126].u_word_gate/u_icg                              16       610.2     95.8      233.3
u_fill_queue/g_header[78].u_word_gate/u_icg                               16       604.2    103.1      236.3
u_fill_queue/g_header[2].u_word_gate/u_icg                                16       620.4     96.2      237.2
u_fill_queue/g_header[28].u_word_gate/u_icg                               16       618.7    100.9      237.2
u_fill_queue/g_header[124].u_word_gate/u_icg                              16       621.1     99.4      237.3
u_fill_queue/g_header[63].u_word_gate/u_icg                               16       606.9    101.7      237.6
u_rsp_arb/u_port_gate/u_icg                                               80       580.5    113.8      237.8
u_fill_queue/g_header[37].u_word_gate/u_icg                               16       560.3     99.4      238.0
u_fill_queue/g_header[30].u_word_gate/u_icg                               16       618.5    101.4      239.6
u_fill_queue/g_header[31].u_word_gate/u_icg                               16       621.2     99.7      239.7
u_fill_queue/g_header[58].u_word_gate/u_icg                               16       557.6    102.3      241.1
u_fill_queue/g_header[44].u_word_gate/u_icg                               16       605.7    100.1      241.6
u_fill_queue/g_header[62].u_word_gate/u_icg                               16       607.1    100.4      241.8
u_fill_queue/g_header[96].u_word_gate/u_icg                               16       619.0     99.1      243.6
u_fill_queue/g_header[94].u_word_gate/u_icg                               16       600.1     99.1      244.6
u_fill_queue/g_header[45].u_word_gate/u_icg                               16       560.8    102.1      244.6
u_fill_queue/g_header[22].u_word_gate/u_icg                               16       601.9     99.3      244.9
u_miss_table/g_entry[16].u_entry_gate/u_icg                               90       605.0    133.7      245.5
u_miss_table/g_entry[24].u_entry_gate/u_icg                               90       605.2    140.4      245.7
u_fill_queue/g_header[61].u_word_gate/u_icg                               16       585.5    101.5      247.0
u_fill_queue/g_header[98].u_word_gate/u_icg                               16       618.9     99.3      248.3
u_fill_queue/g_header[43].u_word_gate/u_icg                               16       605.0    100.9      251.2
u_fill_queue/g_header[91].u_word_gate/u_icg                               16       606.7     98.9      251.2
u_fill_queue/g_header[75].u_word_gate/u_icg                               16       615.4    100.1      252.6
u_fill_queue/g_header[27].u_word_gate/u_icg                               16       622.2    101.8      252.8
u_fill_queue/g_pair[0].u_half_gate/u_icg                                 129       515.6    190.2      253.0
u_fill_queue/g_header[3].u_word_gate/u_icg                                16       587.7     98.3      253.5
u_fill_queue/g_pair[1].u_half_gate/u_icg                                 129       549.6    134.1      254.8
u_fill_queue/g_header[19].u_word_gate/u_icg                               16       598.6    100.4      255.5
u_fill_queue/g_header[17].u_word_gate/u_icg                               16       598.6    100.4      257.2
u_fill_queue/g_header[11].u_word_gate/u_icg                               16       619.9    102.2      258.3
u_fill_queue/g_header[1].u_word_gate/u_icg                                16       587.8     98.5      258.4
u_fill_queue/g_header[56].u_word_gate/u_icg                               16       556.8    102.7      261.3
u_fill_queue/g_header[40].u_word_gate/u_icg                               16       604.8    102.7      263.0
u_fill_queue/g_header[107].u_word_gate/u_icg                              16       618.7    104.0      263.4
u_fill_queue/g_header[42].u_word_gate/u_icg                               16       604.9    101.4      264.0
u_steer/g_pair[1].u_lkp_gate/u_icg                                       337       564.1    155.0      264.4
u_fill_queue/g_header[86].u_word_gate/u_icg                               16       619.2    103.3      265.9
u_fill_queue/g_header[35].u_word_gate/u_icg                               16       601.2     98.7      269.1
u_miss_table/g_entry[6].u_entry_gate/u_icg                                90       604.9    133.5      269.5
u_fill_queue/g_header[21].u_word_gate/u_icg                               16       600.8    102.2      269.5
u_fill_queue/g_header[109].u_word_gate/u_icg                              16       585.8     98.5      269.8
u_fill_queue/g_header[95].u_word_gate/u_icg                               16       600.3    100.0      270.4
u_fill_queue/g_header[93].u_word_gate/u_icg                               16       600.4    100.8      270.9
u_fill_queue/g_header[81].u_word_gate/u_icg                               16       615.2    103.0      272.7
u_fill_queue/g_header[83].u_word_gate/u_icg                               16       615.2    102.7      273.4
u_fill_queue/g_header[33].u_word_gate/u_icg                               16       601.3     99.8      273.8
u_fill_queue/g_header[60].u_word_gate/u_icg                               16       606.9    102.7      274.2
u_fill_queue/g_header[5].u_word_gate/u_icg                                16       601.8    101.2      274.3
u_fill_queue/g_header[89].u_word_gate/u_icg                               16       615.7    102.0      277.1
u_fill_queue/g_header[14].u_word_gate/u_icg                               16       589.6     97.0      277.5
u_fill_queue/g_header[76].u_word_gate/u_icg                               16       607.1    102.4      278.1
u_fill_queue/g_header[92].u_word_gate/u_icg                               16       600.2     98.0      278.3
u_fill_queue/g_header[67].u_word_gate/u_icg                               16       617.9     99.0      279.6
u_fill_queue/g_header[85].u_word_gate/u_icg                               16       619.4    102.4      279.8
u_fill_queue/g_header[65].u_word_gate/u_icg                               16       617.8     99.2      280.5
u_fill_queue/g_header[13].u_word_gate/u_icg                               16       601.2    100.9      281.0
u_fill_queue/g_header[90].u_word_gate/u_icg                               16       604.6    101.2      282.3
u_fill_queue/g_header[79].u_word_gate/u_icg                               16       606.9    101.2      283.7
u_fill_queue/g_header[25].u_word_gate/u_icg                               16       622.3    103.6      284.7
u_fill_queue/g_header[10].u_word_gate/u_icg                               16       620.4    100.7      285.2
u_fill_queue/g_header[99].u_word_gate/u_icg                               16       619.6    101.2      287.5
u_fill_queue/g_header[29].u_word_gate/u_icg                               16       620.9    101.2      287.9
u_fill_queue/g_header[6].u_word_gate/u_icg                                16       585.3     96.1      288.0
u_fill_queue/g_header[106].u_word_gate/u_icg                              16       602.4     98.1      288.5
u_fill_queue/g_header[41].u_word_gate/u_icg                               16       600.8    103.2      289.1
u_fill_queue/g_header[97].u_word_gate/u_icg                               16       619.8    101.7      289.8
u_fill_queue/g_header[77].u_word_gate/u_icg                               16       606.7    101.0      289.9
u_fill_queue/g_header[74].u_word_gate/u_icg                               16       616.3    102.3      290.2
u_fill_queue/g_header[69].u_word_gate/u_icg                               16       619.5    101.4      291.7
u_fill_queue/g_header[8].u_word_gate/u_icg                                16       620.4     99.7      293.2
u_fill_queue/g_header[70].u_word_gate/u_icg                               16       619.2    104.2      293.4
u_fill_queue/g_header[101].u_word_gate/u_icg                              16       621.0    100.7      296.4
u_fill_queue/g_header[73].u_word_gate/u_icg                               16       615.9    102.5      296.5
u_fill_queue/g_header[38].u_word_gate/u_icg                               16       604.7    101.1      296.8
u_fill_queue/g_header[9].u_word_gate/u_icg                                16       620.3     99.9      298.2
u_fill_queue/g_header[26].u_word_gate/u_icg                               16       619.9    101.4      300.1
u_fill_queue/g_header[104].u_word_gate/u_icg                              16       602.0    101.2      300.7
u_fill_queue/g_header[88].u_word_gate/u_icg                               16       604.4    102.8      301.4
u_fill_queue/g_pair[1].u_header_gate/u_icg                               148       498.0    199.4      302.9
u_fill_queue/g_header[122].u_word_gate/u_icg                              16       619.8    102.1      303.1
u_fill_queue/g_header[72].u_word_gate/u_icg                               16       623.9     99.7      306.9
u_miss_table/u_history0_gate/u_icg                                        71       581.0    126.8      309.5
u_fill_queue/g_header[24].u_word_gate/u_icg                               16       620.3    102.7      310.0
u_fill_queue/g_header[105].u_word_gate/u_icg                              16       619.0    104.1      310.1
u_fill_queue/g_pair[0].u_header_gate/u_icg                               148       505.1    200.4      317.3
u_fill_queue/g_header[120].u_word_gate/u_icg                              16       622.8    103.1      317.6
u_fill_queue/g_header[102].u_word_gate/u_icg                              16       620.5    102.7      324.0
u_steer/g_pair[1].u_inv_gate/u_icg                                        69       604.9    126.8      325.5
u_steer/g_pair[0].u_inv_gate/u_icg                                        69       580.9    126.3      327.9
u_fill_queue/u_upper_gate/u_icg                                          128       549.8    141.5      335.3
u_lkp_in/g_skid[1].u_slot_gate/u_icg                                     339       528.6    159.7      366.4
u_lkp_in/g_skid[0].u_slot_gate/u_icg                                     339       531.3    155.3      369.3
u_rsp_arb/g_channel[2].u_channel/u_next_gate/u_icg                        80       594.7    111.0      399.4
u_rsp_arb/g_channel[1].u_channel/u_head_gate/u_icg                        80       600.9    125.5      401.0
u_rsp_arb/g_channel[0].u_channel/u_head_gate/u_icg                        80       593.6    111.1      402.4
u_rsp_arb/g_channel[2].u_channel/u_head_gate/u_icg                        80       567.6    123.5      403.2
u_rsp_arb/g_channel[2].u_channel/g_distance.u_distance_gate/u_icg         80       594.9    109.6      405.3
u_rsp_arb/g_channel[3].u_channel/g_distance.u_distance_gate/u_icg         80       592.7    114.4      406.9
u_rsp_arb/g_channel[0].u_channel/u_next_gate/u_icg                        80       594.3    110.7      410.7
u_rsp_arb/g_channel[1].u_channel/u_next_gate/u_icg                        80       580.4    117.9      413.2
u_rsp_arb/g_channel[3].u_channel/u_next_gate/u_icg                        80       592.6    113.5      451.5
u_rsp_arb/g_channel[3].u_channel/u_head_gate/u_icg                        80       593.0    114.0      456.3
u_ring_node/u_hold_gate/u_icg                                            192       558.6    125.5      506.4
u_miss_table/u_history1_gate/u_icg                                        71       604.9    128.1      628.5
u_ring_node/u_copy_gate/u_icg                                            192       512.5    125.3     9619.8
=================================================================  =========  ==========  =======  =========

4 Detailed route
================

The detailed route was run from the global route's database at 14
threads (the ORFS steps of the route stage, started by hand with a higher
thread count). Its first pass ended with 34,666 markers (26,668 in run
signoff_1) and its second pass stood at 12,725 markers at 80% when it was
stopped, after an hour, to lay out the third RTL change instead (run
top_route_6). No routed database of this run exists, and the first pass
alone shows no more than that the denser grid leaves the router about 30%
more work at the start.
