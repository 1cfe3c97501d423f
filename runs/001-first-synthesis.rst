001 First synthesis and buffer depth
====================================

The RTL was synthesized at the slow corner with the settings of ``make synth``
at ``BUFFER_DEPTH`` 6, 8, 10 and 12, to choose the depth by the cell count.
The count holds every cell of the netlist, registers and the eight SRAMs
included, before scan flops, repair buffers and taps are added.

=====  ======  =========  ===========  =====
Depth  Cells   Registers  Area (um2)   SLVT
=====  ======  =========  ===========  =====
6      39,991  10,343     33,066       6.5%
8      42,039  10,863     33,376       8.4%
10     42,540  11,425     33,534       6.0%
12     44,099  11,945     33,788       8.3%
=====  ======  =========  ===========  =====

Each step of two words adds 520 registers, while the rest of the count moves
by several hundred cells between builds of the unchanged datapath, so the
steps are uneven. The depth nearest the planned 50,000 cells is 12, which is
still about 6,000 short.

These counts are of the RTL at commit d9c211c with the synthesis settings of
run 002. The first synthesis, of the RTL as it stood half an hour earlier and
with the first settings, gave 41,275 cells at depth 8, and 40,037, 41,421,
42,534 and 44,983 cells at depths 6 to 12 with the settings of run 002.
