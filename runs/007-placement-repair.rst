007 Setup repair at placement
=============================

After the RTL change that holds ``irq`` low in reset, the placed design
missed ``core_clk`` by 58 ps at depth 8 and by 68 ps at depth 12. At depth 12
all ten failing endpoints lay in one Farrow tap, and its worst path began at
an ``SDFHx1`` driving 11.5 fF with a 145 ps slew, followed by an ``INVx1``
on eight loads (16.6 fF, 193 ps slew)::

   0.0  144.3 v ...component[1].a3[3]/QN (SDFHx1_ASAP7_75t_R)
  12.8  157.2 v rebuffer3681/A (BUFx3_ASAP7_75t_SL)
  96.3  331.8 ^ rebuffer389/Y (INVx1_ASAP7_75t_SL)
                -67.8   slack (VIOLATED)

Such paths are lost to unsized drivers, not to the depth of the logic, so
they say nothing about pipelining. The placement stage now sizes for setup
(``repair_timing -setup``) between the electrical repair and detailed
placement.

=====  ==========================  ==========================  ===========
Depth  Before (WNS / TNS, ps)      After (WNS / TNS, ps)       Area (um2)
=====  ==========================  ==========================  ===========
8      -58.2 / -893.9 (36 ends)    +11.1 / 0                   34,969
12     -67.8 / -377.4 (10 ends)    +12.9 / 0                   35,514
=====  ==========================  ==========================  ===========

The repair resized 8,344 cells at depth 8, most of them to a slower
threshold where they had slack, and SLVT fell to 4.7% of the cells (6.0% at
depth 12). The placed netlist was proved equal to the RTL as well as the CI
netlist. The paths nearest the limit are still the Farrow products
(``low1`` to ``low3``, ``high2``, ``high3``, ``a2``, ``a3``) and the
mixer's products and sine table.

Not checked: hold with a built tree, and the fast corner.
