==========================================
Run ir-cuts: rail via stacks and the drop
==========================================

1 Cause
=======

Run full-3 took the rail via stacks under the M5 straps from 14 cuts to three, which
cleared the M3 spacing markers of run clean-2. The own static drop check rose from 2.42% to
4.03% on VDD and from 2.37% to 4.10% on VSS, worst at SRAM supply pins. A rail crossing
carries a few microamperes, so the number of cuts in its stack should not move the drop at
an SRAM by 11 mV.

2 Method
========

The routed database of run full-3 (``5_eco.odb``) was taken in a scratch session, its
signal wires, supply wires and supply pins were removed, and the grid was built again from
a variant of ``power_grid.tcl``. ``scripts/ir_drop.tcl`` then solved each rail with the
power table of run full-3 (45.59 mW, SRAMs at 1.2 mW), at the committed feed points. Only
the ``-max_columns`` of the two M4-M5 connections differs between the variants. The
rebuilt committed grid gave the full-3 figures exactly.

3 Result
========

The drop of each variant is listed below with the via definitions between M4 and M5 that
pdngen made.

=======  ===========  ===========  ==============================  ==========  ==========
variant  rail stack   macro vias   M4-M5 via definitions           VDD         VSS
=======  ===========  ===========  ==============================  ==========  ==========
full-3   3 cuts       8 cuts       VIA45_1_3, VIA45_1_8            4.03 %      4.10 %
c4       4 cuts       8 cuts       VIA45_1_4, VIA45_1_8            4.42 %      4.58 %
c5       5 cuts       8 cuts       VIA45_1_5, VIA45_1_8            3.97 %      4.05 %
c6       6 cuts       8 cuts       VIA45_1_6, VIA45_1_8            4.66 %      2.75 %
c8       8 cuts       8 cuts       VIA45_1_8                       2.44 %      2.38 %
c10      10 cuts      8 cuts       VIA45_1_8                       2.43 %      2.38 %
clean-2  14 cuts      8 cuts       VIA45_1_8                       2.42 %      2.37 %
c3m      3 cuts       3 cuts       VIA45_1_3                       2.57 %      2.49 %
=======  ===========  ===========  ==============================  ==========  ==========

Each variant with two via definitions between M4 and M5 reads 4 to 4.7% with no order in
the number of cuts, and the c4 variant puts its worst pin at a clock buffer in the die's
corner. Each variant with one definition reads 2.4 to 2.6%. Variant c3m has fewer cuts at
every SRAM than full-3, so it cannot have less drop in the layout, and yet the solver reads
1.5 points less. The solver's figure for a grid with two M4-M5 via definitions is therefore
not trusted. The cause inside the solver was not looked for.

The via counts were the same in every variant (5,712 rail stacks and 486 macro vias on VDD),
and so were pdngen's 94 PDN-0195 removals, which run full-3 had suspected.

4 Fix
=====

The macro connections take three cuts too (``-max_columns 3``), which keeps the rail stacks,
and with them the M3 routing of run full-3, as they were. This is variant c3m. The run that
follows judges it on a routed database.
