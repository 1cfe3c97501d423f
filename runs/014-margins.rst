014 Timing margins of the closure build
=======================================

The closure and release build is run 014, ``make signoff`` on a clean
checkout of ``a68a781``. Its worst setup slack is +45.1 ps (function, SS)
and its worst hold slack +7.5 ps (shift, FF). Sign-off's reports give the
five worst paths of each path group, so the worst path of each clock and
of each port group was taken with ``make margins`` on the same build. That
session reads sign-off's extraction (``build/signoff/full/parasitics``) and
the constraints as sign-off resolved them at each mode and corner
(``build/signoff/full/timing/MODE/CORNER/effective.sdc``). Where both give
a figure they agree within 0.4 ps.

Setup, function, SS
-------------------

==========================  ==========  ==================================================
Clock or port group         Slack (ps)  Worst path
==========================  ==========  ==================================================
``core_clk``                +44.7       SRAM ``rd_out[0]`` to the same SRAM's ``wd_in[21]``
sample outputs (``smp_``)   +152.4      core reset synchronizer to ``smp_valid``
spectrum outputs            +88.8       ``spec_data[126]`` register to its north pin
bin inputs                  +265.0      ``bin_valid`` to the detector's input register
AXI inputs                  +277.1      ``axi_awvalid`` to ``aw_addr[4]`` (``cfg_clk``)
AXI outputs and ``irq``     +337.0      ``cfg_clk`` reset synchronizer to ``axi_wready``
``cfg_clk``                 +908.1      ``cfg_clk`` reset synchronizer to ``rs_ramp[8]``
``lane_up`` inputs          +636.6      ``lane1_up`` to its first synchronizer flop
lane inputs                 +1816.5     ``lane0_data[6]`` to its input register
``lane_clk0`` to ``3``      +2301.0     read pointer synchronizer to a word's clock gate
==========================  ==========  ==================================================

The ``core_clk`` figure is sign-off's +45.1 ps less 0.4 ps of rounding in
the clock reconvergence credit. The path is the bank's read, add and write::

   239.8  533.7 v accumulate.banks[0].bank.ram.macro/rd_out[0] (fakeram7_2048x39)
   ...    924.9 v _047914_/Y (AO32x1_ASAP7_75t_SL)        39-bit add, bypass mux
   30.9   955.9 v hold8577/Y (BUFx2_ASAP7_75t_R)
   38.9   994.8 v hold8578/Y (BUFx4_ASAP7_75t_R)
   58.1  1052.9 v rebuffer1746/Y (BUFx4_ASAP7_75t_R)
   -50.0 1106.1   library setup time
          44.7    slack (MET)

Three things set it. The SRAM's clock to output is 239.8 ps with the 10%
derate, a typical value at every corner, so the slack is an estimate. The
39-bit add and the bypass multiplexer take about 390 ps. The last 128 ps are
two hold buffers and a repair buffer in front of ``wd_in``, which the hold
margin of the SRAM's inputs calls for at the fast corner, and the SRAM's
setup is 50 ps. The SRAM launches and captures on its own clock pin, so
useful skew cannot help. If the margin had to grow, the first thing to try
would be to take the hold buffers off the critical bits and meet the SRAM's
hold with delay cells on the short branch of the bypass multiplexer only.
The next would be to move the bypass multiplexer ahead of the add's last
carry stage, which needs an RTL change.

The sample outputs are limited by the core reset, which gates ``smp_valid``
and ``smp_first`` and reaches them through a chain of thirteen inverters that
repair built for its fan-out. The spectrum outputs are limited by their
440 ps outside budget: the ``spec_data`` registers sit at 262 ps of clock
latency, 36 ps after the mean that the budget counts from, and their wires
to the north edge take 186 ps. The bin inputs carry 320 ps outside and
225 ps from the east pins to the detector. The AXI ports count from
``cfg_clk_out`` at its pin with 980 ps outside.

Hold, FF
--------

==========================  =================  =================  ===========================================
Clock or port group         Function (ps)      Shift (ps)         Worst path
==========================  =================  =================  ===========================================
``core_clk``                +9.7               +9.2               a scan hop, flop ``QN`` to the next ``SI``
``cfg_clk``                 +10.4              in ``core_clk``    a scan hop in ``axi_regs``
``lane_clk0`` to ``3``      +9.2 to +10.9      in ``core_clk``    scan hops between buffer words
``lane_up`` inputs          not timed          +7.4 (sign-off     ``lane2_up`` to its first synchronizer flop
                                               +7.5)
AXI inputs                  +50.2              +8.1               ``axi_wstrb[3]`` to ``w_strb[3]``
bin inputs                  +11.1              +11.1              ``bin_data[32]`` to the detector
lane inputs                 +136.2             +11.5              a lane data bit to its input register
AXI outputs                 +28.6              +45.3              ``bresp[0]`` to ``axi_bresp[0]``
``cfg_clk_out``             (a clock)          +2.1               ``core_clk`` to ``cfg_clk_out`` as data
==========================  =================  =================  ===========================================

In function the worst hold paths are scan hops, a flop's ``QN`` straight
into the next flop's ``SI`` with ``scan_en`` free in the flow, which the
repair brings to its target of about 10 ps. The +7.5 ps of the whole run is
``lane2_up`` in shift, which sign-off's report gives as::

   0.1520 ^ ...high2[6]$_DFF_P_/CLK       reference of the port budget (mean arrival)
   0.1520 v input external delay           0 ps, the minimum budget
   0.1719 v input4580/Y (BUFx4_ASAP7_75t_R)
   0.1908 v resets.lane_up_sync.meta[2]$_SDFF_PP0_/D
   0.1682 ^ resets.lane_up_sync.meta[2]$_SDFF_PP0_/CLK
   0.0080   clock uncertainty
   0.0071   library hold time
   0.0075   slack (MET)

The input budget's minimum of 0 counts from the mean ``core_clk`` arrival
(152.0 ps), the capture flop is clocked 16.2 ps after it, and the port has
only an input buffer and one gate behind it (38.8 ps). The hold uncertainty
is 8 ps. If the margin had to grow, the first thing to try would be a
larger hold margin for the input ports in the flow's repair, which would
put a delay cell behind the input buffer of each ``laneN_up`` and of the
AXI inputs in shift. No constraint would change.

``cfg_clk_out`` in shift is a plain output timed against ``core_clk`` at
the mean arrival, and the project's session reads +2.1 ps of hold for it at
the fast corner. Sign-off's shift reports do not list that path, so it is
not part of the +7.5 ps. It is positive, and it is listed here as the
closest margin that the project's session found.

Not checked
-----------

The margins are for the routed block alone. The sign-off notes say that
hold inside a block can read 4 to 6 ps worse in flat timing at a top, and
the shift hold margin of +7.5 ps leaves little beyond that. The paths that
touch the SRAM rest on its typical-only model. TT was not taken, because it
is neither the worst setup nor the worst hold corner.
