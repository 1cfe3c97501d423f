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

The block is **not signed off**. The whole sign-off run (runs 011 and 012, both
modes, every corner) ends SIGNOFF OPEN: 28 checks pass and one, `drc`, stays
open on a fault of the check itself (see Status). The RTL is frozen.

![routed block, north up, macros in two rows of four columns against the east edge](doc/layout.png)

## Targets and results

All figures are from commit `7d52ddd`. `make signoff` on a clean checkout of
it (run 012) rebuilt the block from synthesis to GDS and gave SIGNOFF OPEN
with the same figures as run 011, and `.ci/run` on the same checkout passed
(the bench, coverage and mutant figures). The project's checks ran on the
routed build of that commit. Runs are listed in `runs/runs.csv` and
described in `runs/`; `runs/011-signoff-excerpt.txt` has the sign-off
report's lines.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, function, SS / TT / FF | slack >= 0 | +45.1 / +182.9 / +228.6 ps, TNS 0 | sign-off `slack`, run 012 |
| hold, every mode and corner | slack >= 0 | +7.5 ps worst (shift, FF) | sign-off `slack`, run 012 |
| scan shift setup at 200 MHz | slack >= 0 | +1281 ps | sign-off `slack`, run 012 |
| Insertion delay, core_clk / lane clocks | at most 350 ps | 276.8 / 180.8 ps worst (SS) | `make check-clocks` |
| Insertion delay, cfg_clk | at most 420 ps | 286.1 ps (SS) | `make check-clocks` |
| Clock skew in each domain | at most 80 ps | 49.1 ps worst (core_clk, SS) | `make check-clocks` |
| Gray pointer bus, launch to first synchronizer flop | at most 400 ps (constrained to 350) | 239.1 ps worst (SS) | `make check-gray` |
| Gray pointer bus, between its bits | at most 150 ps | 30.1 ps worst | `make check-gray` |
| Port skew at port registers | sign-off's bound | 27.3 ps | sign-off `clocks` |
| Latency, slowest lane's marker to the FFT port | at most 40 core cycles | 28 | bench, every run that locks |
| Latency spread over resets and relinks | at most 1 core cycle | 0 | bench, `resets`, `relink`, `midframe` |
| Samples per core cycle (workload) | at least 3.995 | 3.9961 | bench, `workload` |
| Stall cycles (workload) | 0 | 0 | bench, `workload` |
| SLVT share of cells | at most 28% | 13.2% of 51,338 cells | `make check-cells` |
| Static IR drop, SRAMs at 3 mW | at most 3% per rail | 1.62% (11.3 mV) | sign-off `ir` |
| Power, workload, TT | none | 81.1 mW | sign-off `power` |
| Starting utilization, outline | 53%, height 3 x width | 53.0% at the floorplan, 54.5% routed, core 148.18 x 444.96 um | run 008, sign-off `placement` |
| Cell count (planned size) | about 50,000; sign-off ceiling 100,000 | 43,903 after synthesis at `BUFFER_DEPTH` 12 | sign-off `size` |
| Coverage, lines and branches | 90% | 98.9% and 98.7% | sign-off `coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (default draw); the two survivors have no port-visible effect within the specified reset lengths | sign-off `mutants`, run 011 |
| DRC | no marker beyond a stock block's | 130 `M4.S.2` markers inside the SRAM abstract | sign-off `drc`, open |

## Status

Closed:

- RTL of every unit at full size (`rtl/`), one module per file, with the
  SRAMs, clock gates, clock muxes and synchronizers behind wrappers.
- Specification and companions in `doc/`: the plan (`doc/plan.rst`), ports
  and registers (`doc/interface.rst`), integration notes, the review table
  (`doc/design_review.rst`), the verification plan and the project's checks
  (`doc/checks.rst`).
- Python reference model (`model/`) with its self-tests (`tests/`), and a
  testbench run that compares the RTL with the model's vectors.
- Self-checking testbench (`tb/`), eleven runs passing, with coverage and the
  mutant bar met.
- Assertions in the RTL that both halves of each lane buffer share one reset
  and leave it empty with equal pointers, each seen to fail on a copy with a
  planted fault (`make check-reset-assertions`).
- Constraints by mode (`constraints/`), synthesis, floorplan, power grid, scan
  insertion, placement, clock trees, routing, fill and GDS (`flow/`).
- The whole sign-off run, with every check but `drc` passing, and the
  project's checks (`make checks`): insertion and skew, Gray buses, SLVT
  share, four-state simulation of the RTL and the netlist, and the scan shift
  through all sixteen chains of the final netlist.

Open:

- `drc` rule `M4.S.2`: all 130 markers stand in the kit's `fakeram7_2048x39`
  abstract, between a 24 nm signal pin and the M4 supply stripe in line with
  it (24 nm apart against 40 nm), which sign-off draws from the LEF into its
  windows. No layout of the macro exists, and none touches the block's wires.
  It stands in `signoff/pending` as a fault of the check (`tool:`), and
  `make check-sram-markers` stands in for it. The DRC ran on 144 of the die's
  720 windows, as the command samples them.
- The cell count is about 6,000 short of the planned 50,000 at the largest
  accepted buffer depth. No logic is added to reach the size.
- Seeds 2 and 3 of the mutant draw catch 24 and 25 of 30; their survivors
  need sums above 2^16, long integrations, or are unreachable (see
  `doc/verification.rst`). The default draw meets the bar.
- The Liberty models time AXI from `cfg_clk_out` at its pin, and their AXI
  figures hold for 4 fF on that pin (3.5 ps for each fF away from it at SS).
  Elsewhere they leave out the path exceptions that end on inner pins, so
  they can be tighter than the block (*Quetzal-DTS integration notes*,
  Views).
- No ECO has been needed; `flow/quetzal_dts/eco.tcl` has never been run.
- The SRAM has a typical-only abstract model, so its timing and power are
  estimates.

## RTL freeze

The RTL is frozen at commit `bdab04c`, with `BUFFER_DEPTH` 12. Synthesis gives
43,903 cells (43,813 without buffers and ties). At 53% starting utilization
and a 3:1 outline the die is 152.496 x 449.28 um (68,513 um2) and the core
148.176 x 444.96 um (65,932 um2). A later RTL change needs a reason from a
report, a review or a failing test.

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
| `make views` | the hand-off views in `build/quetzal_dts/views/`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of each mode |
| `make check-views` | the views held to each other and to the floorplan |
| `make check-views-faults` | `check-views` on copies of the LEF and a Liberty with a pin removed, which it must fail |
| `make check-axi-model` | a master on `cfg_clk_out` timed with the Liberty views and flat, at SS and FF |
| `make signoff` | the whole sign-off run (about 20 minutes, up to 36 GB) |
| `make checks` | the project's checks on the routed build |
| `make check-sram-markers` | the stand-in for the open DRC rule, on the last sign-off run |
| `make check-reset-assertions` | the lane reset assertions, on the design and on copies with planted faults in `tests/cases/reset` |
| `make pictures` | floorplan and placement pictures |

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
