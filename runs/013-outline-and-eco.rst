013 Fixed outline and the first ECO round
=========================================

Outline
-------

The floorplan took the core from the netlist's cell area on every run, so
any later netlist would have moved the outline. The die and core are now
fixed at the figures of the RTL freeze (die 152.496 x 449.28 um, core
148.176 x 444.96 um inside a 2.16 um margin), and the floorplan only reports
the utilization that the netlist gives inside them::

   floorplan: cells 6958.4 um2, scan growth 869.9 um2, macros 27095.8 um2, core 148.176 x 444.960 um, starting utilization 0.530

``check-floorplan`` holds the placed DEF to exactly that die and core, in
place of the old 3:1 test, and fails above 65% utilization, for the reason
given in the specification (Floorplan, Outline). On the placed design it
passed::

   check-floorplan: PASS (die 152.496 x 449.280 um, core 148.176 x 444.960 um, utilization 53.8%, 8 macros, 16 chains, 11933 scan flops)

A copy of ``placed.def`` in ``build/quetzal_dts/checks/floorplan-outline/``,
with ``DIEAREA`` widened to 153.36 um and the rows at y 446.85 um taken off
by ``sed``, failed with exit 1::

   check failed: outline: die is (0.000, 0.000, 153.360, 449.280) um, frozen at (0.000, 0.000, 152.496, 449.280)
   check failed: outline: core is (2.160, 2.160, 150.336, 446.850) um, frozen at (2.160, 2.160, 150.336, 447.120)
   check-floorplan: FAIL (2 failures; die 153.360 x 449.280 um, core 148.176 x 444.690 um, utilization 53.8%, ...)

The last routed build was kept with its logs in ``build/before-outline/``.
``make final`` then ran from synthesis with every stamp removed (1 min 55 s
at 8 threads). The synthesized netlist, the DEF of every stage, the routed
netlist and the flow's SPEF have the same SHA-256 as before, and the slack,
tree and area lines of every stage log are unchanged but for the new
floorplan line. The GDS differs only in its time stamps, and KLayout's
layout comparison finds the two equal.

=====================  ======================  ======================
Figure                 Build before            Rebuild
=====================  ======================  ======================
die (um)               152.496 x 449.28        152.496 x 449.28
cells after synthesis  43,911                  43,911
routed components      396,644, 55,588 nets    396,644, 55,588 nets
routed design area     35,911 um2              35,911 um2
setup WNS, routed      +39.1 ps                +39.1 ps
hold WNS, routed       +4.6 ps (shift)         +4.6 ps (shift)
router violations      0                       0
=====================  ======================  ======================

ECO stage
---------

``make eco`` runs ``flow/quetzal_dts/eco.tcl`` on ``routed.odb`` with the
sign-off parasitics of that layout and an edit list (``ECO_EDITS``, by
default the empty ``tests/cases/eco_none.tcl``). A round with the empty list
writes ``eco.*`` alone and fails unless ``eco.def`` equals ``routed.def``.
Any other list is copied into ``final.*`` and the GDS is rebuilt. This round
ran on the sign-off extraction kept beside the build::

   make eco ECO_PARASITICS=build/signoff/parasitics

The script read each SPEF with ``read_spef -corner`` for the function scene
alone. The shift scenes are corners of their own to the timer, so scan shift
was timed without wires and 26 ps short of hold, which a hold repair in the
round would have padded. A session that read the files in that way gave::

   scene original shift_slow max 1261.2 min -26.2
   scene original shift_fast max 1311.2 min -26.5

Each file is now read for both scenes of its corner. The script also timed
nothing, counted no router violation, and wrote the router's report into a
``reports/`` folder that it did not make, which stopped it in a new build
folder. It now times every scene on the flow's extraction of the routed
database, again on the sign-off parasitics, and after the round on a new
extraction. It stops if the router's report is not empty, and
``check_placement`` stops it on an illegal placement. Cells that the edits
leave alone are locked during legalization, and nets whose pins changed or
moved lose their wires before the incremental global route closes. The round
took 13 s::

   eco: 0 cells new, resized or moved, wires of 0 nets removed
   eco: 0 router violations, placement legal
   eco: PASS, eco.def equals routed.def

The router ended its one pass with 0 violations and an empty
``reports/eco_drc.rpt``, and the wire length (367,791 um) and via count
(482,492) are those of the route stage. Slack in ps, each scene's worst, no
endpoint failing in any column:

====================  ==============  ==================  ==============
Scene and check       Routed, flow    Routed, sign-off    After, flow
                      extraction      parasitics          extraction
====================  ==============  ==================  ==============
slow, setup           39.1            44.7                39.1
slow, hold            23.5            25.7                23.5
fast, setup           228.2           228.6               228.2
fast, hold            10.0            9.2                 10.0
shift slow, setup     1260.8          1260.7              1260.8
shift slow, hold      19.2            18.7                19.2
shift fast, setup     1301.1          1300.6              1301.1
shift fast, hold      2.8             2.4                 2.8
====================  ==============  ==================  ==============

On the sign-off parasitics the function setup reads +44.7 ps at the slow
corner and +228.6 ps at the fast one, against +45.1 and +228.6 ps in
sign-off (run 012). The flow's hold figures carry 15 ps more uncertainty at
the SRAM clock pins than sign-off's.

The path that an edit list takes into ``final.*`` was tried on a copy of the
build in ``build/eco-feed/`` with a setup repair to a 50 ps margin as its
list (310 buffers, 18 cells resized). It routed with no violation left,
replaced ``final.*`` and rebuilt only the GDS, in 22 s. A second trial, hold
repair to a 20 ps margin (5,920 buffers), also routed clean. Neither result
was kept or signed off.

Not checked, and weak points
----------------------------

- The stop of detailed routing with DRT-1231 on untouched nets was not met,
  in this round or the two trials, and the stage has no cure for it. It
  would stop with the router's error and leave ``final.*`` as it was.
- The stage cannot tell whether the parasitics belong to the routed layout.
  ``ECO_PARASITICS`` must name the sign-off run on it. Its default is the
  folder that ``make signoff`` writes (``build/signoff/full/parasitics``).
- The stage's reading of the routed database differs from the route stage's
  own report on port paths (``bin_data``, ``lane2_up``, ``cfg_clk_out``):
  function hold 10.0 against 8.5 ps, shift hold 2.8 against 4.6 ps and shift
  setup 1260.8 against 1256.8 ps. Register paths agree. The likely cause is
  that each session picks the reference pins of the port budgets when it
  reads the constraints, which was not traced further.
- No sign-off run read ``eco.*``, which equals the routed DEF.
- The utilization limit of ``check-floorplan`` was not seen failing, only
  its outline test.
- ``make eco`` is not yet listed in the README or in the tool notes.
