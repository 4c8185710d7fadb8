==========================
Run top_grid_1: top grid
==========================

Sign-off of the routed top of run signoff_1 read a static drop of 6.85% of
VDD at the fill queue's macro and 6.02% of VSS at ``u_bank1``, at the virus
power, against the top's share of 1.3%:

.. code-block:: text

   Net              : VDD
   Total power      : 2.74e-01 W
   Average IR drop  : 1.23e-02 V
   Worstcase IR drop: 4.80e-02 V
   Percentage drop  : 6.85 %

Even the average drop (1.76%) was over the share, so the grid as a whole,
not one spot, was short. Each net's bump columns stand 100 um apart, so the
current of every cell between them crosses up to 50 um on M8, and the first
grid had one 1.6 um M8 strap of each net every 25 um. At 4.1 A/mm2 a
rail, that strap alone drops about 32 mV over the 50 um.

1 Method
========

The drop was solved again in OpenROAD on the same database, with the same
instance powers, layer resistances and feed points as sign-off's analysis
of that run, after the grid had been ripped up and built again with each
variant. The first grid solved to 6.66% this way, against sign-off's 6.85%.
These runs only rank the variants. Every figure that counts comes from
sign-off on a layout built with the final grid, which has not run yet.

2 Variants
==========

The variants below were solved in turn, each keeping the changes above it.

=================================================  ===========  ===========  =========================================
grid                                               VDD          VSS          worst node
=================================================  ===========  ===========  =========================================
first grid (sign-off, run signoff_1)               6.85%        6.02%        fill queue; ``u_bank1``
M8 1.8 um straps 1 um apart, nine M9 straps a      3.34%        2.09%        fill queue (23.4 mV)
column
M5 pairs every 1.08 um over the fill queue         1.91%        ..           fill queue (13.3 mV)
M9 straps 1.96 um wide, 15 feed points a bump      1.83%        1.89%        ``u_bank1`` VSS pins (13.1 mV)
=================================================  ===========  ===========  =========================================

The fill queue is 8.36 um wide and draws 11.9 mW at the virus, and at the
spine's 5.4 um M5 pitch only one or two straps of each net crossed its M4
supply bars. M5 pairs every 1.08 um over it and 10.8 um on either side
removed most of its drop. A macro grid with its own M5 and M6 straps over
both spine SRAMs was also tried: pdngen then cut the spine's straps around
the macros, the row along the name store's top edge lost its feed, and
the drop rose to 6.15%. M9 straps 2.5 um apart were asked for, but pdngen
kept every other one, so the straps stand 5 um apart and are made as wide
as the kit allows instead.

3 Outcome
=========

The final grid is that of the last row (specification, section 11.1). The
worst nodes are now the banks' supply pins (9.3 to 13.1 mV) and the fill
queue (12.3 mV), with M8 and M9 at the widest straps and spacing the kit
allows. The top's share of 1.3% (9.1 mV) is still missed by about 40% with
bumps of each net 100 um apart along a row. The remaining levers are the
bump plan itself (bumps alternating in both directions, so that each net's
bumps stand 50 um apart along a row) and the power of the SRAM macros,
which are taken at an access in every cycle. Neither was tried.
