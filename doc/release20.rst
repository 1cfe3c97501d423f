==============================================
Quetzal-DTS release 2.0: the compact outline
==============================================

Release 2.0 is the function of 1.4 in a die of 137.376 by 412.02 um (56,602
um2), 17.4% smaller than the die of 1.0 to 1.4, for the chip's narrower slice
pitch. The RTL and testbench are those of 1.4, synthesized natively, so the
lane overflow registers are ordinary ``cfg_clk`` registers on the scan chains,
and ``ID`` reads 0x51445402. The floorplan and layout are new, with spare
groups of the 1.3 kinds, and the block is judged at 1.125 GHz with the
constraints of 1.1 by the configuration ``quetzal_dts_c``. Releases 1.0 to 1.4
keep their scripts and rebuild as they were.

Sources
=======

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``flow/quetzal_dts_c/``
     - the block's own flow folder: setup, floorplan, regions, grid, spares,
       placement, clock tree, route, ECO, views and the floorplan check
   * - ``flow/quetzal_dts_c/regions.txt``
     - the placement regions, each with its units and boxes
   * - ``design_c.json``
     - the 2.0 design file; it names the 1.4 RTL and bench exactly as
       ``eco/r14/design.json`` does, with the 2.0 flow setup
   * - ``signoff/quetzal_dts_c.toml``
     - sign-off at 1.125 GHz on ``build/c``, with the locked
       ``signoff/quetzal_dts_c.limits.toml``
   * - ``scripts/unit_area.py``
     - placed area by unit, region membership and placed density by region
   * - ``scripts/bump_offsets.py``
     - bumps per rail at every offset of the bump grid, and the sign-off
       sources of the worst one

``make c`` copies and patches the 1.4 sources (``make r14-src``),
synthesizes them with the 1.1 function constraints into ``build/c/synth.v``
(``files.synth``), and runs the stages in ``build/c``. No RTL change was
needed: the first layout met every target without one.

Outline and array
=================

The die goal is the 3:1 die with the 1.0 margin of 2.16 um whose core the 1.0
freeze's cells and macros (35,472 um2) fill to 65%, 56,934 um2. Snapped to 308
sites of 0.432 um multiples and 1,510 rows, the core is 133.056 by 407.7 um and
the die 137.376 by 412.02 um, whose height is 0.108 um short of three widths.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.4
     - 2.0
   * - die
     - 152.496 x 449.28 um, 68,513 um2
     - 137.376 x 412.02 um, 56,602 um2
   * - core
     - 148.176 x 444.96 um
     - 133.056 x 407.7 um
   * - starting utilization (cells after scan and macros over the core)
     - 53.0% (1.3 floorplan)
     - 64.3%
   * - vertical channels, horizontal channel, north strip
     - 14.0, 15.4, 14.8 um
     - 11.0, 12.7, 7.8 um
   * - west strip, south band
     - 35.6 um, 82.1 um
     - 26.5 um, 54 um

The eight macros keep the array of 1.0, two rows of four columns against the
east edge with the columns facing in pairs. The 67 ``bin_`` and ``core_clk``
pins take three M4 tracks each (0.144 um), since four would overrun the 12.7 um
channel. Every port keeps its edge and its order along it of the routed 1.4
DEF, and sign-off's ``frozen`` check holds ``ports`` and ``pin_order`` against
it. The lane groups stand 72 um apart from y = 165 um, above the resampler's
part of the west strip.

Regions
=======

``make unit-area-14`` measures each unit's placed area in the routed 1.4 DEF
(``doc/unit_area_14.txt``). A cell whose name carries a unit's path counts to
it, and any other cell (repair buffers, generic logic) counts to the unit of
most of its neighbours on nets of up to 16 pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Placed area
     - Region
   * - resampler output stage
     - 1,826 um2
     - ``resampler_out``, the south band at the ``smp_`` pins
   * - resampler input side
     - 1,491 um2
     - ``resampler_in``, the south end of the west strip and the band's
       west end
   * - lane write and read halves, deskew
     - 2,032 um2
     - ``lanes``, the west strip above y = 149.85 um
   * - NCO and mixer
     - 1,105 um2
     - ``lanes``, around the deskew point
   * - AXI slave and registers
     - 397 um2
     - ``control``, along the south edge
   * - accumulator, resets and clocks
     - 1,607 um2
     - none (channels and strips)

The regions hold their units through both global placements and are dropped
before repair, so buffers and detailed placement are free. The planned density
is each region's units in 1.4 over its area, and no region is planned over 55%
(``make c-density``, run 038).

.. list-table::
   :header-rows: 1
   :widths: 24 20 18 19 19

   * - Region
     - Area
     - Planned
     - Placed
     - Routed
   * - ``resampler_in``
     - 4,058.9 um2
     - 36.7%
     - 38.1%
     - 38.4%
   * - ``resampler_out``
     - 3,909.3 um2
     - 46.7%
     - 47.1%
     - 47.6%
   * - ``control``
     - 1,580.7 um2
     - 25.1%
     - 21.6%
     - 23.7%
   * - ``lanes``
     - 6,879.9 um2
     - 45.6%
     - 45.5%
     - 47.4%

Bumps and grid
==============

The grid keeps the straps and pitches of 1.0. On the narrower die it has six
M9 ``VDD`` straps and seven ``VSS``, the last ``VDD`` strap at x = 116.76 um.
``make bump-offsets`` lists the bumps that land on each rail at every offset of
the bump pattern over the die, on a 0.12 um step, and writes the sources of the
offset with the fewest bumps on a rail, then the one whose nearest bump is
farthest from the north-east corner of the array (``doc/bump_offsets_c.txt``,
``doc/bump_offsets_14.txt``). A bump lands on a strap of its rail within
10.8 um of it, half the strap pitch, which assumes that the chip can carry a
bump that far. The grid ran on the worst set in run 039, on the routed
layout rather than before the floorplan was frozen, since the listing came
after the first layout; the floorplan did not change after it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bumps per rail (VDD, VSS)
     - 1.4
     - 2.0
   * - at the offset of the 1.4 sources
     - 35, 35
     - 27, 31
   * - at the worst offset
     - 35, 30
     - 22, 27

Spares
======

``flow/quetzal_dts_c/spares.tcl`` places 52 groups of the 1.3 kinds and names
(728 cells) before global placement, with two inner rows across the south
band. Every core site lies within 29.3 um of a group (``check-spares``). A
spare counts as free only while each input is on its own group's tie nets and
its output reaches no pin but its own open net, and a tie cell counts as free
only while every load is an input of a free spare of its group. In a copy of
the DEF a functional pin on the tie-low net of g01 puts the tie cell in use,
and with its other cells driving pins as well the coverage check fails at
34.1 um (``check-free-spares-tie-faults``). The spare map is
``doc/spare_map_c.csv``.

Under this rule the 1.4 layout has 794 free spares and 32 in use, against 799
and 27 by the older rule of inputs alone: g00's tie-low drives a functional
pin, and the tie-highs of g00, g01, g54 and g55 hold pin B2 of AOI22 spares in
use. The worst distance in 1.4, 27.9 um, is unchanged. ``doc/spare_coverage_14.txt``
and ``doc/spare_map_14.csv`` stay as release 1.4 generated them, under the
rule of inputs alone.

Testbench
=========

The bench is that of 1.4. Two of its stimuli lie outside the specification,
and both stay, since the mutants that they kill need them. The relink run
drives a lane's clock fast in a burst to overflow its buffer, because with
every lane clock at its own rate a buffer never fills, and the overflow
register's set and clear can be seen no other way. The resets run pulses
``rst_n`` for one core period, below the minimum of four, because the
``banks[0].bank.rst`` mutant differs from the design only under such a pulse.
The specification does not state what the block does under either stimulus,
so the bench's expectations there are those of the RTL of 1.4.

Results
=======

Run 038 is the whole sign-off of the development build at the sources of
the 1.4 bump offset clipped to the die, and run 039 the same layout with the
sources of the worst offset, recorded into ``runs/signoff.csv``. The checks
beside sign-off are from ``make c-checks`` on the same build.

.. list-table::
   :header-rows: 1
   :widths: 40 18 21 21

   * - Figure
     - Limit
     - 1.4 (run 033)
     - 2.0 (run 038)
   * - die area
     - 56,934 um2
     - 68,513 um2
     - 56,602 um2
   * - setup, function, SS / TT / FF
     - slack >= 0
     - +84.9 / +208.9 / +247.0 ps
     - +55.7 / +193.7 / +237.6 ps
   * - hold, every mode and corner
     - slack >= 0
     - +9.0 ps (FF)
     - +7.4 ps (shift, FF)
   * - ``core_clk`` insertion and skew, SS
     - 350 ps
     - 286.2 ps
     - 274.1 ps, 32.9 ps (flow)
   * - lane clock insertion, SS
     -
     -
     - 143.7 to 185.0 ps, skew 11.6 to 13.0 ps (flow)
   * - port skew at port registers
     -
     - 16.1 ps
     - 13.2 ps
   * - Gray pointer bus, launch to first synchronizer flop
     - 400 ps
     - 198.8 ps
     - 196.4 ps
   * - overflow and acknowledge flags
     - 400 ps
     - 163.7 ps
     - 206.3 ps (lane 1 overflow)
   * - Gray bus, between its bits
     - 150 ps
     - 21.6 ps
     - 30.9 ps
   * - a lane's two crossings with both skews
     - 888.9 ps
     - 417.6 ps
     - 415.4 ps
   * - latency, spread, samples per cycle, stalls
     - 40, 1, 3.995, 0
     - 28, 0, 3.9961, 0
     - 28, 0, 3.9961, 0
   * - wire length
     -
     - 402,652 um
     - 430,401 um
   * - cells placed, SLVT share with spares
     - 28%
     - 52,175, 7.30%
     - 52,521, 9.45%
   * - static IR drop
     - 3%
     - 1.85% (35 bumps a rail)
     - 2.35% (``VSS``, run 039 at the worst bump offset; ``VDD`` 1.88%),
       1.61% at the 1.4 offset (run 038)
   * - power at TT, workload
     -
     - 81.0 mW
     - 81.3 mW
   * - DRC
     - no marker beyond a stock block's
     - 142 ``M4.S.2`` in the SRAM abstract
     - 62 ``M4.S.2`` in the SRAM abstract

Slack per mode and corner, sign-off's figures, SS / TT / FF:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check and mode
     - 1.4 (run 033)
     - 2.0 (run 038)
   * - setup, function
     - +84.9 / +208.9 / +247.0 ps
     - +55.7 / +193.7 / +237.6 ps
   * - setup, shift
     - +1280.5 / +1299.5 / +1311.0 ps
     - +1276.1 / +1294.7 / +1306.3 ps
   * - hold, function
     - +25.4 / +16.6 / +9.0 ps
     - +23.2 / +16.0 / +8.7 ps
   * - hold, shift
     - +25.4 / +16.6 / +9.0 ps
     - +23.2 / +15.9 / +7.4 ps

Clock trees at SS as the flow reports them after routing (insertion, skew),
1.4 being the tree of 1.3:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock
     - 1.4
     - 2.0
   * - ``core_clk``
     - 280.9 ps, 22.4 ps
     - 269.2 ps, 32.9 ps
   * - ``cfg_clk``
     - 265.5 ps, 7.9 ps
     - 271.2 ps, 6.4 ps
   * - ``lane_clk0`` to ``lane_clk3``
     - 140.7 to 167.8 ps, 11.0 to 15.9 ps
     - 143.7 to 185.0 ps, 11.6 to 13.0 ps

The router left no violation, and global routing no overflow. ``make
c-checks`` passed every check: clocks, Gray buses, cells, the four-state
simulation of ``build/c/synth.v``, scan (16 chains, 2,680 shift cycles),
SRAM markers, margins (smallest +3.9 ps, ``cfg_clk_out`` shift hold),
spare coverage with its three faults, the clock check's spare fault, and the
views with their checks.

The configuration ends on one row of ``signoff/pending``: the ``drc``
markers, 62 ``M4.S.2`` markers, each inside the SRAM abstract beside a pin
(``make check-sram-markers``). Run 040 ends SIGNOFF OPEN on that row alone
with 29 checks passing, ``record`` included, and the release run 041 SIGNOFF
FAIL on it alone.

``make signoff`` on a clean checkout of the release commit ``4f2718e`` (run
046, 3 hours 56 minutes at 7 threads a job, exit 0) built this layout to the
same DEF (``9b2f7342…``), rebuilt 1.0 to 1.4 byte for byte, ended SIGNOFF
OPEN on the ``drc`` row alone in all eight configurations and passed every
check of ``make c-checks``. The earlier run 044 at ``906707a`` gave the same
sign-offs and stopped in its last step, where ``check-views`` ran beside
``views`` under ``make -j``; ``4f2718e`` makes the view checks wait for the
views, and run 045 checked that on run 044's build.

Open
====

- The ``drc`` row, so release 2.0 is not signed off.
- The flags' crossing grew from 163.7 to 206.3 ps, longer than in 1.3, though
  well inside 400 ps; the pointer buses did not grow.
- The bump count assumes a reach of 10.8 um from bump to strap. With a bump
  on its strap alone, about half the offsets leave a rail without a bump, on
  1.4 as on 2.0.
- The bench's two stimuli outside the specification (Testbench).
- Power is reported at TT only, and the SRAM model is typical only.
