==================
top_hold_buffers_1
==================

The routed top of run signoff_1 holds 7,554 hold buffers, 13.5% of its
56,116 cells. They were found by name. ``repair_timing`` calls each hold
buffer ``hold<N>`` and places it in the module of the pin it serves (for
example ``u_miss_table/u_name_store/hold12077``). Every one of them is a
``BUFx2_ASAP7_75t_R`` but one ``BUFx2_ASAP7_75t_SL``. The flow's logs agree
on the count: 6,536 were inserted after the clock tree and 1,019 at global
route, and one fewer is left in ``6_final.odb``.

``scripts/hold_buffer_census.tcl`` classes each buffer by the worst hold
path that passes through it. It loads the routed top with the flow's
fast-corner libraries and sign-off's ``FF.spef``, and reads the functional
SDC with ``scan_en`` left free, as the flow's repair saw it. The paths are
the two worst to every endpoint. A buffer on none of them is traced on its
own, and none was left off every timed path. One thread was used.

.. code-block:: text

   make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/dnlc_top/config.mk \
     WORK_HOME=build/hold_census NUM_CORES=1 \
     CENSUS_ODB=build/dnlc_top/results/asap7/dnlc_top/base/6_final.odb \
     CENSUS_SDC=constraints/dnlc_top_func.sdc \
     CENSUS_SPEF=build/signoff/dnlc_top/parasitics/FF.spef \
     CENSUS_OUT=build/hold_census/dnlc_top \
     run RUN_SCRIPT=$PWD/scripts/hold_buffer_census.tcl

1 Buffers by path class
=======================

The classes are listed below, scan links first. The clock arrivals are
medians at FF over the distinct start and end pairs of each class. Launch
is taken at the clock pin of the start (a top register, or a partition's
``clk``), and capture at the clock pin of the end.

=====================================  =======  ==========  ===========  ============
class                                  buffers  path ends   launch (ps)  capture (ps)
=====================================  =======  ==========  ===========  ============
top register to partition pin                0           0  ..           ..
partition pin to top register            1,159         524  149.8        396.7
top register to top register             1,518         852  356.8        424.4
SRAM pins (into the spine SRAMs)         3,114         339  343.4        464.9
scan links                                 207         133  361.5        420.5
other (input port to top register)       1,556         446  ..           ..
=====================================  =======  ==========  ===========  ============

No buffer sits on a path out of an SRAM, or on a path into a partition.
The port class is mostly ``lkp_data`` (1,163 buffers) and ``fill_data``
(348), whose minimum input delay of 0 counts from the mean clock arrival.
In the partition class the launch figure is the partition's own clock pin,
and the partition's insertion delay lies inside its timing view. Of the
top's own register pairs, 606 buffers serve ``u_ring_node``.

2 The SRAM inputs
=================

The largest class feeds the write data of the two spine SRAMs. The
buffers sit on these pins.

==============================================  =======  =====  ========
pins                                            buffers  pins   per pin
==============================================  =======  =====  ========
``u_miss_table/u_name_store/u_macro/wd_in``       2,326    256  9.1
``u_fill_queue/u_child/u_macro/wdata_in``           679     64  10.6
``u_fill_queue/u_child/u_macro/raddr_in``            68      7  9.7
``u_miss_table/u_name_store/u_macro/addr_in``        36      5  7.2
``u_fill_queue/u_child/u_macro/waddr_in``             3      3  1.0
``u_fill_queue/u_child/u_macro/wen_in``               2      1  2.0
==============================================  =======  =====  ========

The hold requirement has two parts. The SRAM clocks about 120 ps after the
registers that write it (medians of 464.9 and 343.4 ps at FF). Its clock
pin hangs on a buffer of its own at the end of a register leaf, while
registers such as the one below sit behind a clock gate on a shorter
branch. The macro's
view also asks for 50 ps of hold at every corner. The path below, from the
name store's write assembly, shows both.

.. code-block:: text

   347.25 ^ u_miss_table/assembly_upper[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   388.38 ^ u_miss_table/assembly_upper[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
            ... 7 hold buffers, an inverter, 4 hold buffers
   579.47 v u_miss_table/u_name_store/u_macro/wd_in[128] (fakeram7_64x256)

   430.06 ^ clkbuf_leaf_28_clk_regs/Y (BUFx24_ASAP7_75t_L)
   461.54 ^ sram_clock_buffer_2/Y (BUFx6f_ASAP7_75t_L)
   464.86 ^ u_miss_table/u_name_store/u_macro/clk (fakeram7_64x256)
    50.00   library hold time
   517.25   data required time
    62.22   slack (MET)

The register's clock arrives 117.6 ps before the SRAM's, and with the
50 ps hold and 8 ps of uncertainty the write data must take about 170 ps
after the clock edge. The clock-to-output gives 41 ps, so the repair made
up the rest with 11 buffers of 13 to 21 ps each. This path still has
62.2 ps of hold slack at FF. The repair worked on the flow's estimate at
both corners, so the count was set by another reading than this one (most
likely SS), which was not measured.

3 What was not measured
=======================

Hold at SS, and the clock arrivals there, were not read. Each buffer is
classed by one worst path, so a buffer that also serves paths of another
class is counted once. Whether every buffer is still needed (a buffer
whose removal keeps hold met) was not checked. The flow was not changed.
