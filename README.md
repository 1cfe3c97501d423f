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

The block is **not signed off**. It is placed on its designed floorplan; the
clock tree, routing, GDS and the full sign-off run are the next stage.

![placed block, north up, macros in two rows of four columns against the east edge](doc/placed.png)

## Targets and results

Figures come from the runs named in the table; the bench, coverage and mutant figures from the CI run of commit `fcc7b12` and later, the synthesis and placement figures from runs 001 to 007 (see `runs/`). Runs are
listed in `runs/runs.csv` and described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at the slow corner, placed, ideal clocks | slack >= -44 ps (5% of the period) at placement | +12.9 ps, TNS 0 | run 007 (depth 12) |
| Cell count (planned size) | about 50,000; sign-off ceiling 100,000 | 44,099 after synthesis at `BUFFER_DEPTH` 12 | run 001 rerun |
| Starting utilization, outline | 53%, height 3 x width | 53.0% on a 148.18 x 444.96 um core | run 005 |
| SLVT share of cells | at most 28% | 6.0% placed | run 007 |
| Samples per core cycle (workload) | at least 3.995 | 3.9961 | bench, `test=workload` |
| Stall cycles (workload) | 0 | 0 | bench, `test=workload` |
| Latency, slowest lane's marker to the FFT port | at most 40 core cycles | 28 | bench, every run that locks |
| Latency spread over resets and relinks | at most 1 core cycle | 0 | bench, `test=resets`, `test=relink`, `test=midframe` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 | sign-off `mutants` |
| Insertion delay | 350 ps (core_clk, lane clocks), 420 ps (cfg_clk) | not measured yet | open |
| Clock skew | 80 ps in every domain | not measured yet | open |
| Gray pointer buses | 400 ps launch to first synchronizer flop, 150 ps between bits | constrained to 350 ps, not measured yet | open |
| Static IR drop | 3% per rail, SRAMs at 3 mW each | not measured yet | open |
| Sign-off, every mode and corner | SIGNOFF PASS | not run yet | open |

## Status

Closed:

- RTL of every unit at full size (`rtl/`), one module per file, with the
  SRAMs, clock gates, clock muxes and synchronizers behind wrappers.
- Specification and companions in `doc/`: the plan (`doc/plan.rst`), ports
  and registers (`doc/interface.rst`), integration notes, the review table
  (`doc/design_review.rst`) and the verification plan.
- Python reference model (`model/`) with its self-tests (`tests/`).
- Self-checking testbench (`tb/`), passing every run, with the mutant bar met.
- Constraints by mode (`constraints/`), synthesis, floorplan, power grid, scan
  insertion and placement (`flow/`), equivalence of the placed netlist with
  the RTL, the early sign-off check and the floorplan check, all in CI.

Open (the sign-off command has not yet been run past `--early`):

- Clock trees, timing repair at both corners, routing, fill, GDS.
- The full sign-off run in both modes and every corner, and the project's
  own scripts for insertion and skew, Gray buses, SLVT share, four-state
  simulation and scan shift simulation.
- Coverage in CI, which starts at RTL freeze.
- The cell count is about 6,000 short of the planned 50,000 at the largest
  accepted buffer depth. No logic is added to reach the size.

## Building

| Command | What it does |
|---|---|
| `.ci/run` (or `make ci`) | the test command: model tests, sign-off lock, design, bench and mutants, the flow through placement, equivalence, the early sign-off check and the floorplan check |
| `make synth` | synthesis at `BUFFER_DEPTH` 12 |
| `make place` | floorplan, grid, scan flops, global placement, scan stitching, repair and detailed placement |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make early` | `signoff run signoff/quetzal_dts.toml --early` on the placed DEF |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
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
