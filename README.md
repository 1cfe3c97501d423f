# Quetzal-DTS

Quetzal-DTS is the Doppler-tracking slice of a millimetre-wave spectrometer
back end, implemented flat in ASAP7. It receives four PHY lanes of 64-bit
words on their own recovered clocks (281.25 MHz), deskews and gears them into
four complex 8-bit samples per core cycle, mixes them with a ramped NCO,
resamples them with a cubic Farrow interpolator on a ramped timing phase, and
sends four 10-bit complex samples per cycle to the 16,384-point FFT. It takes
the FFT's bins back, squares them, rotates them by the Doppler bin offset onto
eight banks and accumulates 16,384 channels of 39-bit sums in eight
`fakeram7_2048x39` SRAMs. Control is an AXI4-Lite slave on `cfg_clk`
(`core_clk` divided by two). The core clock is 1.125 GHz at the slow corner
(SS, 0.63 V, 100 C).

The block is **not signed off**. Release 1.0 is commit `a68a781`. The whole
sign-off run on a clean checkout of it (run 014, both modes, every corner)
ends SIGNOFF OPEN: 28 checks pass, and `drc` stays open on one row of
`signoff/pending` whose reason is a fault of the check itself (see Open).
The release run on the same build (run 015, `--release`, at which nothing may
be open) ends SIGNOFF FAIL on that row alone. The RTL is frozen.

![routed block of run 014, north up, macros in two rows of four columns against the east edge](doc/layout.png)

## Targets and results

Every figure is from run 014, `make signoff` on a clean checkout of commit
`a68a781`, and from the project's checks, margins and view checks on the
build of that run. Runs are listed in `runs/runs.csv` and described in
`runs/`: `runs/014-release.rst` is the record, `runs/014-signoff-excerpt.txt`
has the sign-off report's lines and `runs/014-margins.rst` the worst path of
each clock and port group.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, function, SS / TT / FF | slack >= 0 | +45.1 / +182.9 / +228.6 ps, TNS 0 | sign-off `slack` |
| hold, every mode and corner | slack >= 0 | +7.5 ps worst (shift, FF) | sign-off `slack` |
| scan shift setup at 200 MHz | slack >= 0 | +1281 ps | sign-off `slack` |
| Insertion delay, core_clk / lane clocks | at most 350 ps | 276.8 / 180.8 ps worst (SS) | `make check-clocks` |
| Insertion delay, cfg_clk | at most 420 ps | 286.1 ps (SS) | `make check-clocks` |
| Clock skew in each domain | at most 80 ps | 49.1 ps worst (core_clk, SS) | `make check-clocks` |
| Gray pointer bus, launch to first synchronizer flop | at most 400 ps (constrained to 350) | 239.1 ps worst (SS) | `make check-gray`, every bus in `doc/gray_buses.rst` |
| Overflow and reset acknowledge flags, same delay | at most 400 ps | 271.7 ps worst (SS) | `make check-gray`, `doc/gray_buses.rst` |
| Gray pointer bus, between its bits | at most 150 ps | 30.1 ps worst | `make check-gray`, `doc/gray_buses.rst` |
| A lane's two crossings with both skews | below one core period (888.9 ps) | 460.0 ps worst (lane 0, SS) | `make check-gray`, `doc/gray_buses.rst` |
| Port skew at port registers | sign-off's bound | 27.3 ps | sign-off `clocks` |
| Latency, slowest lane's marker to the FFT port | at most 40 core cycles | 28 | bench, every run that locks |
| Latency spread over resets and relinks | at most 1 core cycle | 0, per source and per lane | bench, `resets`, `relink`, `midframe` (`doc/verification.rst`, Lane resets) |
| Samples per core cycle (workload) | at least 3.995 | 3.9961 | bench, `workload` |
| Stall cycles (workload) | 0 | 0 | bench, `workload` |
| SLVT share of cells | at most 28% | 13.2% of 51,338 cells | `make check-cells` |
| Static IR drop, SRAMs at 3 mW | at most 3% per rail | 1.62% (11.3 mV) | sign-off `ir` |
| Power, workload, TT | none | 81.1 mW | sign-off `power` |
| Outline | die at most 68,514 um2, 3:1, 53% starting utilization | die 152.496 x 449.28 um (68,513 um2), core 148.18 x 444.96 um, 53.0% at the floorplan, 54.5% routed | sign-off `goals` and `placement`, `make check-floorplan` |
| Cell count (planned size) | about 50,000; sign-off ceiling 100,000 | 43,903 after synthesis at `BUFFER_DEPTH` 12, by unit in `doc/plan.rst`, Planned size | sign-off `size` |
| Coverage, lines and branches | 90% | 99.3% and 99.3% | sign-off `coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (default draw); seeds 2 and 3: 25 of 30 each | sign-off `mutants` |
| DRC | no marker beyond a stock block's | 130 `M4.S.2` markers inside the SRAM abstract | sign-off `drc`, open |

## Release 1.0

Release 1.0 is commit `a68a781`. Its hand-off views are built by
`make views` from the routed build of run 014, into `build/quetzal_dts/views/`:

| View | File | What it leaves out |
|---|---|---|
| GDS | `quetzal_dts.gds` | the SRAMs' insides, drawn from their LEF abstract (the kit has no layout) |
| Abstract | `quetzal_dts.lef` | everything below the pins and obstructions |
| Timing model, SS / TT / FF | `quetzal_dts_slow.lib`, `quetzal_dts_typical.lib`, `quetzal_dts_fast.lib` | exceptions that end on inner pins; AXI figures hold at 4 fF on `cfg_clk_out` |
| Netlist | `quetzal_dts.v` | nothing: the routed netlist with the scan chains |
| Parasitics | `quetzal_dts.spef` | the flow's extraction, not sign-off's |
| Constraints | `quetzal_dts.func.sdc`, `quetzal_dts.shift.sdc` | nothing: each mode as the flow resolved it |

The chip team's reference is *Quetzal-DTS integration notes*. The commits
after `a68a781` change only documents: the records of runs 014 and 015, the
tables and picture generated from run 014's build, and this README.

## Status

Closed:

- RTL of every unit at full size (`rtl/`), frozen, with assertions that both
  halves of each lane buffer share one reset and leave it empty with equal
  pointers, each seen to fail on a copy with a planted fault
  (`make check-reset-assertions`).
- Specification and companions in `doc/`: the plan with the size by unit
  (`doc/plan.rst`), ports and registers (`doc/interface.rst`), the
  integration notes with the pin map, reset lengths, supply, scan chains and
  views, the review table (`doc/design_review.rst`), the verification plan
  and the project's checks (`doc/checks.rst`).
- Python reference model (`model/`) with its self-tests (`tests/`), and a
  testbench run that compares the RTL with the model's vectors.
- Self-checking testbench (`tb/`), twelve runs passing in 6.3 s together,
  with the latency before and after every reset and relink, by source and
  lane, and the mutant bar met in the default draw.
- Constraints by mode (`constraints/`), synthesis, a floorplan fixed at the
  frozen outline, power grid, scan insertion, placement, clock trees,
  routing, fill and GDS (`flow/`), and an ECO stage run once with an empty
  edit list that gave back the routed layout (run 013).
- The whole sign-off run, with every check but `drc` passing, and the
  project's checks (`make checks`): insertion and skew, Gray buses and flags,
  SLVT share, four-state simulation of the RTL and the netlist, and the scan
  shift through all sixteen chains of the final netlist.
- Timing views that carry the AXI interface from `cfg_clk_out` at its pin,
  within 5 ps of flat timing in `make check-axi-model`, and the views held to
  each other by `make check-views`.

Open:

- `drc` rule `M4.S.2`: all 130 markers stand in the kit's `fakeram7_2048x39`
  abstract, between a 24 nm signal pin and the M4 supply stripe in line with
  it (24 nm apart against 40 nm), which sign-off draws from the LEF into its
  windows. No layout of the macro exists, and none touches the block's wires.
  It stands in `signoff/pending` as a fault of the check (`tool:`), and
  `make check-sram-markers` stands in for it. Tried again with sign-off 1.6d,
  it gave the same markers. The DRC runs on 144 of the die's 720 windows,
  drawn at random. Four more draws on the same build (seeds 2 to 5) found
  `M4.S.2` alone, every marker beside an SRAM pin (`runs/014-release.rst`).
- The cell count is about 6,000 short of the planned 50,000 at the largest
  accepted buffer depth. No logic is added to reach the size.
- Seeds 2 and 3 of the mutant draw catch 25 of 30 each, one short of 26. The
  `integration` run catches the one survivor that needed large sums. The
  rest need an integration of 2^21 spectra, a cycle-exact model of the start,
  or no legal input reaches them (`doc/verification.rst`, Mutants).
- The SRAM has a typical-only abstract model, so the paths that touch it,
  its power and the IR figure are estimates.
- The Liberty models cannot carry the clock that the block generates (a
  `generated_clock` group is read, and no clock is made), so a top must
  define the AXI master's clock on `cfg_clk_out` itself, divided by two from
  `core_clk`. Their AXI figures hold for 4 fF on `cfg_clk_out` (3.5 ps
  for each fF away from it at SS). Elsewhere they leave out the path
  exceptions that end on inner pins (*Quetzal-DTS integration notes*,
  Views). A master whose clock root sits after the `cfg_clk_out` pin misses
  hold on `axi_bresp` by about 11 ps in the test top, so
  `make check-axi-model`, which judges the test top's master, fails on the
  1.0 build (12.3 ps, view, SS). Release 1.1 holds the AXI outputs 60 ps past
  the pin (*Quetzal-DTS integration notes*, AXI master). At SS the test top's
  master needs more than that, since its clock insertion and hold time come
  to 68.8 ps against the 52 ps that 1.1 allows (same notes, Using the
  model).
- A `LANE_RESET` write holds a lane's read half in reset for at least one
  lane period only because the register slave takes at most one write in
  three `cfg_clk` cycles. The handshake alone gives three core cycles.
  Release 1.1 takes the acknowledge from the lane domain after two lane
  edges, which removes that dependence (*Quetzal-DTS verification plan*,
  Lane resets).
- The reset assertions show that no word from before a reset is read after
  it through the pointers, which leave reset empty and equal. None of them
  follows single words.
- `cfg_clk_out` in shift mode, timed as data against `core_clk`, reads
  +2.1 ps of hold at FF in the project's margins session. Sign-off's shift
  reports do not list that path (`runs/014-margins.rst`).
- The ECO stage has no cure for the router stopping on a pin without access
  (DRT-1231), which it has not met, and cannot tell whether the parasitics
  that it reads belong to the routed layout.

## RTL freeze

The RTL is frozen at commit `bdab04c`, with `BUFFER_DEPTH` 12. Synthesis gives
43,903 cells (43,813 without buffers and ties). At 53% starting utilization
and a 3:1 outline the die is 152.496 x 449.28 um (68,513 um2) and the core
148.176 x 444.96 um (65,932 um2), which the floorplan now sets and the locked
limits hold. Since the freeze the RTL gained only the lane reset assertions,
which leave the synthesized netlist unchanged byte for byte. A later RTL
change needs a reason from a report, a review or a failing test.

## Building

| Command | What it does |
|---|---|
| `.ci/run` (or `make ci`) | the test command: model tests, sign-off lock, design, bench and mutants, the reset assertions on planted faults, the flow through placement, equivalence, the early sign-off check and the floorplan check |
| `make synth` | synthesis at `BUFFER_DEPTH` 12 |
| `make place` | floorplan, grid, scan flops, global placement, scan stitching, repair and detailed placement |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make early` | `signoff run signoff/quetzal_dts.toml --early` on the placed DEF |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make final` | clock trees, routing, fill and the GDS |
| `make eco ECO_EDITS=file` | an ECO round on the routed database with sign-off's parasitics; without `ECO_EDITS` the empty list of `tests/cases/eco_none.tcl`, which must give back the routed layout |
| `make views` | the hand-off views in `build/quetzal_dts/views/`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of each mode; `VIEW_BUILD` and `VIEW_SDC` give another layout and its function SDC, for 1.1 `build/eco` and `build/eco/src/constraints/func.sdc`, and the three view checks take them too |
| `make check-views` | the views held to each other and to the floorplan |
| `make check-views-faults` | `check-views` on copies of the LEF and a Liberty with a pin removed, which it must fail |
| `make check-axi-model` | a master on `cfg_clk_out` timed with the Liberty views and flat, at SS and FF, which must meet setup and hold with the views within 5 ps of flat |
| `make axi-output-hold` | the hold and setup slack of each AXI output at SS and FF on sign-off's extraction (`MARGIN_SPEF`), for the layout and SDC of `VIEW_BUILD` and `VIEW_SDC` |
| `make signoff` | the whole sign-off run (about 20 minutes, up to 36 GB) |
| `make checks` | the project's checks on the routed build |
| `make check-sram-markers` | the stand-in for the open DRC rule, on the last sign-off run |
| `make check-reset-assertions` | the lane reset assertions, on the designs of releases 1.0 and 1.1 and on copies with planted faults in `tests/cases/reset` |
| `make pictures` | floorplan and placement pictures |
| `make margins` | the worst path of each clock and port group, on the last sign-off run's extraction and constraints |
| `make unit-size` | `doc/unit_size.rst`, cells and registers by unit |
| `make gray-table RUN=...` | `doc/gray_buses.rst`, every Gray bus and flag at SS and FF, from the last `check-gray` |
| `make integration-tables` | `doc/pin_map.rst` and `doc/scan_chains.rst`, from the routed build |
| `make doc/layout.png` | the picture of the routed layout |

`build/` is where every result goes; nothing in it is committed. Stages rerun
only when the content of their inputs changes.

## Tools needed

- `signoff` 1.6d, the sign-off command (only SIGNOFF PASS is signed off).
- The synthesis, layout, simulation and equivalence programs named in
  `tools/README.rst`, which also says which program runs each step.
- OpenROAD and OpenSTA (pictures, the floorplan check), KLayout, Verilator.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, with
  `fakeram7_2048x39`.
- Python 3.11 with NumPy, and pytest (installed by `.ci/run`).
