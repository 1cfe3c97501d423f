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

The block is **not signed off**: every configuration ends on one row of
`signoff/pending`, `drc` rule `M4.S.2`, whose markers lie inside the SRAM
abstract that the check draws (see Status). Release 2.1, the delivered
block, meets its power goal (80.273 mW in the window against 80.5) and every
other target, and is open on that row alone; one of the project's own
checks, the margins session, fails at one port (see Release 2.1). Release
2.1 also mends a fault that releases 1.0 to 2.0 carry: queue errors in
consecutive core cycles could leave `STATUS.QUEUE_ERR` clear, in one of the
two phases of `cfg_clk` or after a clear inside a run of errors.

| Release | Commit | What changed | Verdict | Run |
|---|---|---|---|---|
| 2.1 | `074120d` | 2.0 with its power recovered: clock gating by synthesis and on the register file, enables on the banks' old sums, the crossbar's bank power and the lane read word, sizing after routing; queue errors mended in the metal layers; higher thresholds and fewer hold buffers after that; 80.273 mW in the window (2.0: 83.96) | OPEN on the drc row alone (run 061); `--release` FAIL on it alone (run 062) | 047 to 062 |
| 2.0 | `4f2718e` | the 1.4 function in the compact outline, a die of 56,602 um2 (17.4% less), with its own floorplan and layout at 1.125 GHz | OPEN on the drc row alone (runs 040, 044, 046); `--release` FAIL on it alone (run 041) | 038 to 046 |
| 1.4 | `4cb0735` | per-lane overflow bits in `STATUS[15:12]`, `ID` 0x51445402, from 27 spare cells of 1.3 in the metal layers | OPEN at both clocks; `--release` FAIL on the drc row alone | 037, 036, 044, 046 |
| 1.3 | `a61d19a` | a new layout of the 1.1 RTL with 59 spare groups, optimized with the 1200 constraints | OPEN at both clocks | 037, 044, 046 |
| 1.2 | `ca1cacf` | speed grade 1200, threshold swaps on the routed 1.1 layout | OPEN | 037, 044, 046 |
| 1.1 | `5d8c4af` | ECO on the routed 1.0 layout (lane reset handshake) | OPEN | 037, 044, 046 |
| 1.0 | `a68a781` | the block at RTL freeze | OPEN | 037, 044, 046 |

The release commit of 2.0 is `4f2718e`: the layout, RTL, bench and checks of
`98120b7` (runs 038 to 041), with `make signoff` put in the order that its
inputs need and the view checks made to wait for the views under `make -j`.
The commits after it change documents and run records alone. Run 046 is
`make signoff` on a clean checkout of `4f2718e` (3 hours 56 minutes at 7
threads a job, peak 38.0 GB, exit 0): it rebuilt the layouts of 1.0 to 1.4
byte for byte (the SHA-256 of runs 014, 020, 025, 029 and 037), built 2.0 to
the DEF of the development build (`9b2f7342…`), ended SIGNOFF OPEN on the drc
row alone in each of the eight configurations, with `record` passing in
each, and passed every 2.0 check of `make c-checks`. Runs 042 to 045 are the
earlier tries that found its faults of order. Release 2.0's figures come from
runs 038 to 041 on the development build at `74fcc63`, whose code is that of
`98120b7`, and runs 044 and 046 repeated them. The release run of 2.0
(`--release`, run 041) ends SIGNOFF FAIL on the drc row alone, since
`--release` allows nothing open.

![routed block of release 2.1 (run 057), north up, macros in two rows of four columns against the east edge](doc/layout_21.png)

![routed block of release 2.0 (run 038), north up, macros in two rows of four columns against the east edge](doc/layout_c.png)

![routed block of release 1.4 (run 034), north up, macros in two rows of four columns against the east edge](doc/layout_14.png)

![spare groups of release 1.3 (run 029), each cell drawn 2 um larger, over the macros and the core outline](doc/spares_13.png)

The first picture is the routed layout of 2.1, the second that of 2.0, the third that of 1.4, whose
cells and places are those of 1.3, the fourth the 59 spare groups of 1.3.
`doc/eco_21.png` shows the spare cells that the 2.1 mend uses and the wires
that its round routed. `doc/layout_13.png` is
the layout of 1.3 and `doc/layout.png` that of 1.1, which speed grade 1200
keeps cell for cell and wire for wire.

## Release 2.1: power recovery

Release 2.1 is release 2.0 with its power recovered for the chip's lower
supply budget, and the delivered block: the same function, outline, floorplan
and spare groups, with more clock gating and a new layout, judged at 1.125 GHz
by `signoff/quetzal_dts_21.toml`. Its locked limits add the power goal, at
most 80.5 mW on the workload in the functional mode at TT from 8,700 to
12,200 ns, where samples, bins and the read-out all stream. `make r21-base`
builds the base layers in `build/r21_base` from the 1.4 sources with the
power patches `eco/r21/rtl.patch`, `lanes.patch` and `gates.patch`,
synthesized by `tools/synth_gated.tcl`, through the stages of
`flow/quetzal_dts_21`, the last of which sizes cells down on the routed
database; its DEF is that of run 052. `make r21` then makes the queue error
mend of `eco/r21/queue_err.patch` in the metal layers of that database: the
round of `flow/quetzal_dts_21/spare_eco.tcl` connects two flops and six gates
of spare group `g17` as `eco/r21/assignment.csv` lists, in `build/r21`, and
adds, moves or resizes no cell. The mend changes the frame queue's error
toggle at most every other core cycle, and an error in the cycle after a
change goes with the next one, so no error is lost to the half-rate clock,
also after a clear of `QUEUE_ERR` inside a run of errors. Its tests begin the
queue run of the 2.1 bench (`eco/r21/bench.patch`), and `make
check-queue-errors` shows them failing without the mend and with the earlier
mend of the pair. `ID` stays 0x51445402.

Two power rounds follow the mend on the same database. `vt_swap.tcl` swaps
the 683 clock buffers from SLVT to LVT at once, then 8,056 data cells and
clock gates, one by one, to the twin of the same size at a higher threshold
where setup at SS keeps 10 ps and no hold slack at FF drops: at TT a cell
spends 10 to 35% more energy inside at SLVT than at RVT, which the base
layout's sizing left alone. No cell moves and no wire changes. `hold_trim.tcl`
then takes out 2,195 of the 3,882 hold buffers, those that the slower data
cells left with slack to spare and that sit on no chain to an output, and
routes the 1,212 nets that lost one. The figures come from runs 060 and 061
on the build of `49d6f6f`, whose DEF is `7725682b…`; the commits after it
change documents, run records, the target of the round's pin list and the
order of `make r21-checks` (*Quetzal-DTS release 2.1: power recovery* has the measurement, the plan, the
levers, the mend's cells, the rounds' trials and the results).

| Figure | Limit | 2.0 (runs 047, 039) | 2.1 (runs 060, 061) |
|---|---|---|---|
| power in the window, TT | 80.5 mW | 83.96 mW | **80.273 mW** |
| power over the whole run | | 81.26 mW | 77.51 mW |
| clock network, sequential, combinational (window) | | 5.33, 17.43, 11.50 mW | 5.58, 14.51, 10.49 mW |
| gates, register bits behind them | | 48, 3,120 | 464, 5,800 (every test enable on `scan_en`) |
| setup, function, SS / TT / FF | 0 | +55.7 / +196.5 / +246.9 ps | +5.5 / +152.4 / +216.5 ps |
| hold, every mode and corner | 0 | +7.4 ps | +5.8 ps (FF, both modes) |
| insertion SS, `core_clk` / `cfg_clk` / lanes | 350 / 420 / 350 ps | 274.1 / 278.7 / 192.0 ps | 317.3 / 366.6 / 219.7 ps |
| skew, `core_clk`, gated against ungated | 80 ps | 43.8 ps | 51.6 ps, 49.0 ps |
| Gray pointer bus, flag; spread between bits; a lane's crossing sum | 400 ps; 150 ps; 888.9 ps | 196.4, 206.3 ps | 185.4, 169.0 ps; 32.6 ps; 402.7 ps (lane 0, SS) |
| latency, spread, samples per cycle, stalls | 40, 1, 3.995, 0 | 28, 0, 3.9961, 0 | the same |
| SLVT share with spares | 28% | 9.45% | 2.57% |
| static IR drop at the worst offset | 3% | 2.35% | 2.37% (`VSS`) |
| die, `frozen` on ports, pin order, outline | 56,934 um2 | 56,602 um2 | the same, pass |
| mutants, all and control | 85%, 70% | 30 of 30, 20 of 20 | the same |
| DRC | stock block's | 62 `M4.S.2` | 62 `M4.S.2` in the SRAM abstract, open |

Before the power rounds the mended database read 81.674 mW (run 057), and
the base layout 81.671 mW (run 052). Setup at SS came down from +18.7 ps to
+5.5 ps and hold from +8.3 ps to +5.8 ps: the rounds spend the slack that the
floors leave, and the `core_clk` insertion rose from 266.6 ps to 317.3 ps
with the tree at LVT. The trials that led to the rounds' settings are in the
release document; a trim of every hold buffer read 80.212 mW and missed the
AXI outputs' hold by 27.8 ps.

Every Gray bus and flag of the delivered layout is in `doc/gray_buses.rst`
(`make gray-table`), and the pin and scan chain tables of the integration
notes are those of this layout (`make integration-tables`). The spare map
(`doc/spare_map_21.csv`) and the pins that the metal round changed
(`doc/eco_changes_21.csv`) come from `make r21-spare-map r21-eco-changes`.

Closed for 2.1: the power goal and every timing, latency, throughput,
insertion, skew, Gray, IR and SLVT target at 1.125 GHz in both modes and
every corner, the die goal, `frozen`, the bench figures, mutants and coverage
on the 2.1 RTL, `equiv` of the delivered netlist with the mended RTL,
`crossings` and `structure`, and the project's checks but one (`make
r21-checks`: clocks with gated and ungated registers apart, Gray buses,
cells, four-state simulation, scan through every gate with its fault, spare
coverage with its faults, SRAM markers, the queue error cases with their
faults, the bench on 32 more seeds, views). Each power patch is proved from
reset against the tree before it (`make r21-proofs`). Open: the drc row; the
project's margins session, which FAILS at -4.7 ps of shift hold at
`cfg_clk_out` (below); and the 1.4 RTL with the power patches against 1.4 in
one check, which ends without an answer (`make r21-rtl-equivalence`, exit 2),
so the data enables rest on unit proofs in frames whose chain is argued in
the release document. Run 060 ended SIGNOFF FAIL on `goals` alone, since the
power goal's pending row no longer had anything to hold open; run 061, with
the row taken out, is the release run (`--record`). The release commit of 2.1
is `074120d`, which holds run 061's recorded figures. Run 062 is
`--release` at that commit: SIGNOFF FAIL on the drc row alone, since it
allows nothing open, with 29 checks passing, the power goal and `record`
among them. Not run for this layout: `make signoff` on a clean clone, which
run 059 last did for the mended database before the power rounds.

Known weaknesses: the margins session, which times on the router's timer,
reads -4.7 ps of shift hold at `cfg_clk_out` and fails. That timer takes the
late clock arrival at the constraints' reference register
(`lanes[1].reader.reload`) against the early arrival at the port, where
sign-off's timer takes the early arrival at both and reads +15.9 ps (run
060); with the tree at LVT the late and early arrivals lie further apart.
In shift the port carries `core_clk`. Setup at SS is +5.5 ps, on the SRAM
read path into `buffer_data`, whose SRAM model is typical only. The two
spare flops of the mend are on no scan chain (11,941 of 11,943 flops are).
Releases 1.0 to 2.0 keep the queue error fault, since their layouts are
frozen at their release runs.

## Release 2.0: the compact outline

Release 2.0 is the 1.4 RTL and bench, synthesized natively with the 1.1
function constraints (the lane overflow registers are ordinary scanned
`cfg_clk` registers), in a 3:1 die of 137.376 by 412.02 um under the die goal
of 56,934 um2, with the 1.0 margin of 2.16 um. Its flow is in
`flow/quetzal_dts_c` and builds in `build/c` (`make c`), and the scripts of
1.0 to 1.4 are unchanged. The macro array of 1.0 is closed up (11 um columns,
a 12.7 um row channel, a 7.8 um north strip), every port keeps its edge and
order of 1.4, and the regions of the resampler, lanes and register side are
set from the placed unit areas of 1.4 and held through global placement
(*Quetzal-DTS release 2.0: the compact outline* has the derivation, the
density by region, the bump offsets and the results).

| Figure | Limit | 1.4 (run 033) | 2.0 (run 038) |
|---|---|---|---|
| die area | 56,934 um2 | 68,513 um2 | 56,602 um2 |
| starting utilization, cells after scan and macros | 65% | 53.0% | 64.3% |
| setup, function, SS / TT / FF | 0 | +84.9 / +208.9 / +247.0 ps | +55.7 / +193.7 / +237.6 ps |
| hold, every mode and corner | 0 | +9.0 ps | +7.4 ps |
| `core_clk` insertion (SS) | 350 ps | 286.2 ps | 274.1 ps |
| Gray pointer bus, flag | 400 ps | 198.8, 163.7 ps | 196.4, 206.3 ps |
| latency, spread, samples per cycle, stalls | 40, 1, 3.995, 0 | 28, 0, 3.9961, 0 | the same |
| SLVT share with spares | 28% | 7.30% | 9.45% |
| bumps on the poorer rail, worst offset | | 30 | 22 |
| static IR drop at the worst offset | 3% | 1.85% (own offset) | 2.35% (`VSS`, run 039) |
| power at TT, workload | | 81.0 mW | 81.3 mW |
| wire length | | 402,652 um | 430,401 um |
| DRC | stock block's | 142 `M4.S.2` in the SRAM abstract | 62 `M4.S.2` in the SRAM abstract |

Closed for 2.0: the outline and die goal, the floorplan check and its fault,
`frozen` on ports and pin order, every timing, latency and throughput target
at 1.125 GHz in both modes and every corner, the project's checks
(`make c-checks`: clocks, Gray buses, cells, four-state simulation, scan,
SRAM markers, margins, spare coverage with its faults, views), and 29 of the
configuration's checks (runs 040 and 044), and all eight configurations
signed off from a clean checkout of the release commit by `make signoff` (run 046). Open: the drc row; the flags' crossing, 206.3 ps,
longer than in 1.3 though inside 400 ps; the bump count's assumed reach of
10.8 um from bump to strap; the bench's two stimuli outside the
specification (a lane clock burst and a one-period `rst_n` pulse, which the
mutants of the overflow register and of `banks[0].bank.rst` need); power at
TT only and a typical-only SRAM model.

## Release 1.4: per-lane overflow status, a metal-only ECO

Release 1.4 adds `STATUS[15:12]` (`LANE_OVERFLOW`), one sticky bit per lane
set by that lane's overflow event, cleared by a write of 1 with
`axi_wstrb[1]` set, and without an interrupt enable of its own, and `ID`
reads 0x51445402. The RTL change is `eco/r14/rtl.patch` on the 1.1 RTL, in
`axi_regs` alone, and the bench change is `eco/r14/bench.patch` on a copy of
`tb/`, so releases 1.0 to 1.3 keep their bench. The change is made in the
metal layers of the routed 1.3 database: `make r14` runs the round of
`flow/quetzal_dts/spare_eco.tcl` in `build/r14`, which starts only from the
1.3 DEF of run 029 and connects the pins that `eco/r14/assignment.csv`
lists. 27 spare cells of groups `g00`, `g01`, `g54` and `g55` are used (four
`DFFHQNx1` on three `cfg_clk` leaves that drive no AXI port register and lie
off the `cfg_clk_out` branch), 97 pins change net, 55 nets are routed again
and the router detours one more, with no violation and no antenna fault. No
cell is added, removed, moved or resized, and no spare buffer is used
(*Quetzal-DTS release 1.4: per-lane overflow status* has the logic, the
round and its timing).

![spare cells used by release 1.4 (marked) and the wires that its round routed, west strip and south band, x 0 to 80 um, y 0 to 180 um](doc/eco_14.png)

Both sign-off configurations judge the same DEF, GDS and netlist of
`build/r14`: `signoff/quetzal_dts_14.toml` (1.125 GHz limits, 1.1
constraints, SRAMs at 3.0 mW) and `signoff/quetzal_dts_14_1200.toml` (1200
limits and constraints, SRAMs at 3.2 mW), each with its own design file, so
that the bench, the gate simulations and power run at its own period. Their
`[frozen]` tables start from the routed 1.3 DEF and keep ports, pins, pin
order, outline, placement and base layers, which pass with 0 cells added,
removed, moved or resized and 56 nets rerouted. Both end on the `drc` row
of 1.3 alone: the same 142 `M4.S.2` markers inside the SRAM abstract.

| Target, runs 032 and 033 (run 037 the same) | Limit | 1.125 GHz (`quetzal_dts_14`) | 1.2 GHz (`quetzal_dts_14_1200`) | Source |
|---|---|---|---|---|
| setup, function, SS / TT / FF | slack >= 0 | +84.9 / +208.9 / +247.0 ps | +31.1 / +167.7 / +211.4 ps | sign-off `slack` |
| hold, every mode and corner | slack >= 0 | +9.0 ps (FF) | +9.0 ps (FF) | sign-off `slack` |
| Equivalence with the synthesized 1.4 RTL | every point | 11,957 registers, 297 outputs | the same | sign-off `equiv` |
| Base layers against 1.3 | unchanged | 0 cells added, removed, moved or resized | the same | sign-off `frozen` |
| Bench, patched copy | pass | 12 runs, ID and bits 15:12 lane by lane | the same at 0.83333 ns | sign-off `bench`, `gatesim` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| Touched leaves, hold at FF, before and after | slack >= 0 | +16.3 to +15.9 ps; other sinks' clock moved 3.5 ps at most | the same | `make r14-leaves` |
| Set path, `core_clk` to `cfg_clk` | one core period | +386.8 ps | +334.6 ps | `make r14-leaves` |
| `cfg_clk_out` in shift, hold at FF | slack >= 0 | +4.0 ps | +4.0 ps | `make margins` |
| Spare flops in use | on no chain, counted | 4 `cfg_clk` flops, 11,933 of 11,937 flops on a chain | | `make check-scan`, `check-clocks` |
| Free-spare coverage | at most 30 um | 27.9 um, 799 cells free | | `make check-free-spares` |
| Static IR drop | at most 3% per rail | 1.85% | 1.98% | sign-off `ir` |
| Power, workload, TT | none | 81.0 mW | 86.3 mW | sign-off `power` |
| DRC | no marker beyond a stock block's | 142 `M4.S.2` markers inside the SRAM abstract | the same | sign-off `drc`, open |

The setup figures are sign-off's, the least of the register and output-port
slacks of each corner. At 1.2 GHz the least at TT and FF is an output port
(`spec_data[48]`); this table first gave the register items there (+169.9
and +227.0 ps), and run 037 traced the difference that they made against
1.3's +167.8 and +211.6 ps.

The 1.4 spare map with each cell's use (`doc/spare_map_14.csv`), the change
list against 1.3 (`doc/eco_changes_14.csv`) and the free-spare coverage
(`doc/spare_coverage_14.txt`) are generated from the 1.4 DEF by
`make spare-map-14 eco-changes-14 spare-coverage-14`; `doc/spare_map.csv`
stays the view of 1.3. `make r14-checks` runs the project's checks, margins
and views at both clocks (views in `build/r14/views_1125` and
`build/r14/views_1200`). `doc/layout_14.png` is the routed 1.4 layout.

## Release 1.3: base layers with spare cells

Release 1.3 is commit `a61d19a`. It is a new layout of the 1.1 RTL
(`eco/rtl.patch`, no further RTL change), synthesized and repaired with the
1200 constraints, on the outline, pins, pin order, macro places, halos and
grid of 1.1, with spare cells in every region of logic, so that a later fix
can be made in metal alone (*Quetzal-DTS release 1.3: base layers* has the layout, the groups, their coverage, how a
metal-only ECO uses them and what they can serve). `make r13` builds it in
`build/r13`. Its sign-off configurations read the same DEF, GDS and netlist:
`signoff/quetzal_dts_13.toml` with the 1.125 GHz limits and the 1.1
constraints (SRAMs at 3.0 mW), and `signoff/quetzal_dts_13_1200.toml` with
the 1200 limits and constraints (SRAMs at 3.2 mW). Both start `[frozen]`
from the routed DEF of 1.1 and keep its ports, pins, pin order and outline,
which pass. The first layout met every target at both clocks, so no second
attempt was made (runs 027 and 028).

Each of the 59 groups holds 14 RVT cells named `spare_gNN_<role>_<k>`: two
`DFFHQNx1` flops, two inverters, two buffers, a NAND2, a NOR2, an AOI22, an
OAI22, an XOR2, an XNOR2 and a tie-high and a tie-low cell of its own. Inputs
are tied, outputs open and the flops' clocks tied low. The groups are fixed
after scan replacement and before global placement, at the edges of the two
vertical channels, the crossbar channel and the north strip, in a middle
column of the west strip and on an inner grid in the south band. The spare
map `doc/spare_map.csv` (`make spare-map`) gives each instance, master,
group and place.

| Target, run 029 | Limit | 1.125 GHz (`quetzal_dts_13`) | 1.2 GHz (`quetzal_dts_13_1200`) | Source |
|---|---|---|---|---|
| setup, function, SS / TT / FF | slack >= 0 | +84.9 / +208.9 / +247.0 ps | +31.1 / +167.8 / +211.6 ps | sign-off `slack` |
| hold, every mode and corner | slack >= 0 | +9.0 ps (FF, function and shift) | +9.0 ps | sign-off `slack` |
| scan shift setup at 200 MHz | slack >= 0 | +1280.5 ps | +1280.5 ps | sign-off `slack` |
| `cfg_clk_out` in shift, hold at FF | slack >= 0 | +4.0 ps | +4.0 ps | `make margins`, which fails on a negative slack |
| Insertion, core_clk / lane clocks / cfg_clk (SS) | 350 / 350 / 420 ps | 286.2 / 174.9 / 272.4 ps | the same | `make check-clocks` |
| Skew in each domain | at most 80 ps | 33.6 ps (core_clk) | the same | `make check-clocks` |
| Gray pointer bus, launch to first synchronizer flop | 400 ps (330 by constraint) | 198.8 ps | the same | `make check-gray` |
| Overflow and acknowledge flags | 400 ps | 163.7 ps (lane 3 overflow) | the same | `make check-gray` |
| Gray bus, between its bits | 150 ps | 21.6 ps | the same | `make check-gray` |
| A lane's two crossings with both skews | one core period | 417.6 of 888.9 ps | 417.6 of 833.3 ps | `make check-gray` |
| Test top's AXI master | met, flat and with the views | +47.3 ps worst (hold, fast) | +47.3 ps | `make check-axi-model` |
| Latency, spread, samples per cycle, stalls | 40, 1, 3.995, 0 | 28, 0, 3.9961, 0 | the same at 0.83333 ns | bench, `make check-reset-assertions` |
| SLVT share, spare cells counted | at most 28% | 7.30% of 52,175 cells | the same | `make check-cells` |
| Static IR drop | at most 3% per rail | 1.85% (SRAMs at 3.0 mW) | 1.98% (SRAMs at 3.2 mW) | sign-off `ir` |
| Power, workload, TT | none | 81.0 mW | 86.3 mW | sign-off `power` |
| Outline | die at most 68,514 um2 | that of 1.1 (68,513 um2) | the same | sign-off `goals`, `frozen` |
| Spare coverage, every site to a group's center (x plus y) | at most 30 um | 27.9 um; 37.9 um with `g01` removed, which fails | | `make check-spares`, `check-spares-faults` |
| Scan chains | 16, none mixing domains | 16 chains, 2680 shift cycles; 118 spare flops plain, on no chain | | `make check-scan` |
| DRC | no marker beyond a stock block's | 142 `M4.S.2` markers inside the SRAM abstract | the same | sign-off `drc`, open |

Against 1.2, the new layout gains 20.9 ps of setup at 1.2 GHz and 3.6 ps of
hold, and uses fewer SLVT cells (7.30% against 13.26%), for 8.8% more wire
(the record of run 029 has the table). `make r13-checks` runs the
project's checks, margins, views and view checks at both clocks, and the
spare checks. The views of each clock go to `build/r13/views_1125` and
`build/r13/views_1200`. The commits after `a61d19a` change documents, the
tools' table, and the header comments of three new scripts, which changes
none of their results.

## Targets and results of release 1.1

Every figure in this section is from release 1.1: run 020, `make signoff` on a clean checkout
of commit `5d8c4af`, and the project's checks, margins and view checks on the
1.1 build of that run (`build/eco`). Runs are listed in `runs/runs.csv` and
described in `runs/`: `runs/020-release-1.1.rst` is the record,
`runs/020-signoff-excerpt.txt` has the sign-off report's lines and
`runs/020-margins.rst` the worst path of each clock and port group.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, function, SS / TT / FF | slack >= 0 | +45.1 / +183.0 / +228.7 ps, TNS 0 | sign-off `slack` |
| hold, every mode and corner | slack >= 0 | +5.4 ps worst (`axi_rdata[1]` against the 1.1 output hold, function, FF); +7.7 ps in shift (`lane2_up`) | sign-off `slack` |
| scan shift setup at 200 MHz | slack >= 0 | +1280 ps | sign-off `slack` |
| Insertion delay, core_clk / lane clocks | at most 350 ps | 276.9 / 180.8 ps worst (SS) | `make check-clocks` |
| Insertion delay, cfg_clk | at most 420 ps | 286.3 ps (SS) | `make check-clocks` |
| Clock skew in each domain | at most 80 ps | 49.1 ps worst (core_clk, SS) | `make check-clocks` |
| Gray pointer bus, launch to first synchronizer flop | at most 400 ps (constrained to 350) | 239.0 ps worst (SS) | `make check-gray` on the 1.1 build (run 020) |
| Overflow and reset acknowledge flags, same delay | at most 400 ps (constrained to 400) | 225.8 ps worst (lane 1 acknowledge, SS) | `make check-gray` on the 1.1 build (run 020) |
| Gray pointer bus, between its bits | at most 150 ps | 29.4 ps worst | `make check-gray` on the 1.1 build (run 020) |
| A lane's two crossings with both skews | below one core period (888.9 ps) | 459.9 ps worst (lane 0, SS) | `make check-gray` on the 1.1 build (run 020) |
| Port skew at port registers | sign-off's bound | 27.3 ps | sign-off `clocks` |
| AXI outputs, hold for a master's clock tree | 60 ps past `cfg_clk_out` (1.1 constraint; the specification asks 0) | met, +5.4 ps worst (FF) | sign-off `slack`, `make axi-output-hold` |
| Test top's AXI master | setup and hold met, flat and with the views | +25.6 ps worst (hold, fast) | `make check-axi-model` |
| Latency, slowest lane's marker to the FFT port | at most 40 core cycles | 28 | bench, every run that locks |
| Latency spread over resets and relinks | at most 1 core cycle | 0, per source and per lane, the one-cycle `LANE_RESET` pulse included | bench and `make check-reset-assertions` (`doc/verification.rst`, Lane resets) |
| Samples per core cycle (workload) | at least 3.995 | 3.9961 | bench, `workload` |
| Stall cycles (workload) | 0 | 0 | bench, `workload` |
| SLVT share of cells | at most 28% | 13.2% of 51,480 cells | `make check-cells` |
| Static IR drop, SRAMs at 3 mW | at most 3% per rail | 1.62% (11.3 mV) | sign-off `ir` |
| Power, workload, TT | none | 81.1 mW | sign-off `power` |
| Outline | die at most 68,514 um2, 3:1, 53% starting utilization | die 152.496 x 449.28 um (68,513 um2), core 148.18 x 444.96 um, 54.5% routed | sign-off `goals`, `placement` and `frozen` |
| Cell count (planned size) | about 50,000; sign-off ceiling 100,000 | 43,903 in the 1.0 layout, 51,480 placed in 1.1; the 1.1 synthesis gives 43,656 | sign-off `size` |
| Coverage, lines and branches | 90% | 99.3% and 99.3% | sign-off `coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (default draw) | sign-off `mutants` |
| DRC | no marker beyond a stock block's | 130 `M4.S.2` markers inside the SRAM abstract, as in 1.0 | sign-off `drc`, open |

## Speed grade 1200 (release 1.2)

Release 1.2 is commit `ca1cacf`. It is speed grade 1200, release 1.1 with
`core_clk` at 1.2 GHz at SS, `cfg_clk` at 600 MHz and the lane clocks at
300 MHz, for a receiver at 4.8 GS/s. It is an ECO on the routed database of
1.1, whose files still rebuild it (run 025 gave the 1.1 DEF the SHA-256 of
run 020's): 56 cells on the paths that the shorter period broke take their SLVT
flavour in place, and nothing moves or is routed again. Its constraints are
a patch on the 1.1 copy, and its sign-off configuration is
`signoff/quetzal_dts_1200.toml`, which includes the locked limits of the
grade (*Quetzal-DTS speed grade 1200*, in `doc/grade1200.rst`, has the
constraints, the paths before the round, the round and its bounds).

Timed with the 1200 constraints, the 1.1 layout missed setup at SS by
8.8 ps on 13 endpoints of the SRAM add and the Farrow interpolator at
sign-off (16 in the round's own session, by up to 9.1 ps) and met everything
else (`make grade1200-before`).

| Target at 1.2 GHz | Limit | Measured | Source |
|---|---|---|---|
| setup, function, SS / TT / FF | slack >= 0 | +10.2 / +146.6 / +195.8 ps, TNS 0 (an interpolator product at SS) | sign-off `slack` |
| hold, every mode and corner | slack >= 0 | +5.4 ps worst (`axi_rdata[0]` against the 1.1 output hold, function, FF); +7.4 ps in shift (`lane2_up`) | sign-off `slack` |
| scan shift setup at 200 MHz | slack >= 0 | +1279.8 ps | sign-off `slack` |
| Insertion delay, core_clk / lane clocks | at most 350 ps | 276.9 / 180.8 ps worst (SS) | `make check-clocks` |
| Insertion delay, cfg_clk | at most 420 ps | 286.3 ps (SS) | `make check-clocks` |
| Clock skew in each domain | at most 80 ps | 49.1 ps worst (core_clk, SS) | `make check-clocks` |
| Gray pointer bus, launch to first synchronizer flop | at most 400 ps (constrained to 330) | 239.0 ps worst (SS) | `make check-gray` |
| Overflow and reset acknowledge flags | at most 400 ps | 225.8 ps worst (lane 1 acknowledge, SS) | `make check-gray` |
| Gray pointer bus, between its bits | at most 150 ps | 29.4 ps worst | `make check-gray` |
| A lane's two crossings with both skews | below one core period (833.3 ps) | 459.9 ps worst (lane 0, SS) | `make check-gray` at 833.33 ps |
| Test top's AXI master at 600 MHz | setup and hold met, flat and with the views | +25.6 ps worst (hold, fast); setup +1013.6 ps on its inputs and +1187.1 ps on its outputs at SS, flat | `make check-axi-model` at 833.33 ps |
| Latency, slowest lane's marker to the FFT port | at most 40 core cycles | 28 | bench at 0.83333 ns |
| Latency spread over resets and relinks | at most 1 core cycle | 0, per source and per lane | bench, `make check-reset-assertions` at `+period_ns=0.83333` |
| Samples per core cycle (workload) | at least 3.995 | 3.9961 | bench, `workload` |
| Stall cycles (workload) | 0 | 0 | bench, `workload` |
| SLVT share of cells | at most 28% | 13.26% of 51,480 cells (13.15% in 1.1) | `make check-cells` |
| Static IR drop, SRAMs at 3.2 mW | at most 3% per rail | 1.73% (12.1 mV) | sign-off `ir` |
| Power, workload, TT | none | 86.5 mW (1.1: 81.1 mW) | sign-off `power` |
| Outline | die at most 68,514 um2 | die 152.496 x 449.28 um (68,513 um2), that of 1.1 | sign-off `goals`, `frozen` |
| Scan shift and four-state simulation of the 1200 netlist | pass | 16 chains, 2680 shift cycles; no control output unknown after reset | `make check-scan`, `make check-xprop` |
| DRC | no marker beyond a stock block's | the 130 `M4.S.2` markers of 1.0 and 1.1 | sign-off `drc`, open |

| Frozen figure | Bound | Run 025 |
|---|---|---|
| `cells_moved` | 0 | 0 |
| `cells_added` | 0 | 0 |
| `cells_removed` | 0 | 0 |
| `cells_resized` | 94 | 56 |
| `nets_rerouted` | 0 | 0 |

Run 025 is `make signoff` on a clean checkout of `ca1cacf`: it rebuilt 1.0
and 1.1 and signed them off as before, ran the 1200 round and signed off the
grade. All three configurations end SIGNOFF OPEN on their `drc` row alone.
The release run of the grade (run 026, `--release`) ends SIGNOFF FAIL on that row alone.
`runs/025-release-1.2.rst` is the record, with the table before and after
the round, `runs/025-signoff-excerpt.txt` has the sign-off report's lines and
`runs/025-margins.rst` the worst path of each clock and port group. The
views of the grade are built by `make grade1200-checks` into
`build/grade1200/views/`, which also runs the view checks with them. The
commits after `ca1cacf` up to `9a9720a` change only documents: the records
of runs 022 to 026, *Quetzal-DTS speed grade 1200* and the passages on the
grade in the other documents, the Gray table of the grade from the build of
run 025, this README and the reason text of the grade's row in
`signoff/pending`. The later commits add release 1.3, and run 029 rebuilt the
1.2 layout from them byte for byte.

## Release 1.1

Release 1.1 is commit `5d8c4af`. It is an ECO on the routed database of 1.0,
which the 1.0 files still rebuild (run 020 gave its routed DEF the SHA-256 of
run 014's). Its RTL and constraint changes are patches in `eco/`, which make
applies to a copy (*Quetzal-DTS release 1.1*, in `doc/eco.rst`, has the
round, the cones and the bounds). Its sign-off configuration is
`signoff/quetzal_dts_eco.toml`, which includes the same locked limits.

| Item | Change | Result (run 020) |
|---|---|---|
| Lane reset | The acknowledge comes from a second `reset_sync` in each lane domain, released by two lane edges while the request is high, and its synchronizer is cleared while the request is low. `edge_before_release` replaces `held_lane_period`. | A register slave that pulses `LANE_RESET` for one `cfg_clk` cycle fails the assertions on 1.0 and passes them on 1.1 (`make check-reset-assertions`). Latency 28 before and after every reset, by source and lane. |
| AXI output hold | A minimum output delay of -60 ps against `cfg_clk_out` on the AXI outputs and `irq`, closed by 109 `BUFx2_ASAP7_75t_R` in front of the 42 outputs. | Every output holds (+5.4 ps worst at FF), and the test top's master meets setup and hold at SS and FF, flat and with the views. |

The ECO kept every cell of 1.0 in place:

| Frozen figure | Bound | Run 020 |
|---|---|---|
| `cells_moved` | 0 | 0 |
| `cells_removed` | 8 | 8, the old next-state gates of the acknowledge synchronizer |
| `cells_added` | 209 | 150: 23 gates, 8 registers and 10 tie copies of the cones, 109 hold cells |
| `cells_resized` | none set | 0 |
| `nets_rerouted` | 300 | 223 |

A first candidate, commit `7396d5a` (runs 017 and 018), passed the same
checks but hung the cones on the root of the `core_rst` tree, which took
48 ps from the `spec_valid` output path. It was withdrawn, and the round now
hangs them on the tree's branches (`runs/017-first-candidate.rst`).

The hand-off views of 1.1 are built by `make views VIEW_BUILD=build/eco
VIEW_SDC=build/eco/src/constraints/func.sdc` into `build/eco/views/`, with
the same files and omissions as those of 1.0 below. The commits after
`5d8c4af` up to `c2e6646` change only documents: the records of runs 016 to
021, the tables and picture generated from the 1.1 build of run 020, this
README and the reason text of the rows in `signoff/pending`. The later
commits add speed grade 1200 and release 1.3, and runs 025 and 029 rebuilt
the 1.1 layout from them byte for byte.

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
from `a68a781` to `24578e3` change only documents: the records of runs 014
and 015, the tables and picture generated from run 014's build, this README
and the reason text of the row in `signoff/pending`. The later commits add
releases 1.1 to 1.3, and runs 020, 025 and 029 rebuilt the 1.0 layout from
them byte for byte.

## Status

Closed:

- RTL of every unit at full size (`rtl/`), frozen at 1.0, and the 1.1 patch
  (`eco/rtl.patch`). Assertions hold that both halves of each lane buffer
  share one reset, leave it empty with equal pointers, and, in 1.1, that the
  read half leaves reset only after a lane edge that saw the write half in
  reset. `make check-reset-assertions` runs both releases and eleven cases
  with planted faults, the one-cycle `LANE_RESET` pulse among them, which
  fails the assertions on 1.0 and passes them on 1.1.
- Specification and companions in `doc/`: the plan with the size by unit
  (`doc/plan.rst`), ports and registers (`doc/interface.rst`), the
  integration notes with the pin map, reset lengths, supply, scan chains,
  views and the AXI budgets of both releases, the review table
  (`doc/design_review.rst`), the verification plan, the project's checks
  (`doc/checks.rst`), the 1.1 ECO (`doc/eco.rst`) and speed grade 1200
  (`doc/grade1200.rst`).
- Python reference model (`model/`) with its self-tests (`tests/`), and a
  testbench run that compares the RTL with the model's vectors.
- Self-checking testbench (`tb/`), twelve runs, with the latency before and
  after every reset and relink, by source and lane, and the mutant bar met in
  the default draw of both releases.
- Constraints by mode (`constraints/`), synthesis, a floorplan fixed at the
  frozen outline, power grid, scan insertion, placement, clock trees,
  routing, fill and GDS (`flow/`), and the 1.1 ECO round on the routed 1.0
  database, from committed files (`make eco`).
- The whole sign-off of both releases, with every check but `drc` passing,
  `frozen` included for 1.1, and the project's checks on the 1.1 build
  (`make eco-checks`): insertion and skew, Gray buses and flags, SLVT share,
  four-state simulation of the RTL and the netlist, and the scan shift
  through all sixteen chains of the final netlist.
- Speed grade 1200 (release 1.2): its constraints as a patch on those of
  1.1, the threshold swaps on the routed 1.1 database (`make grade1200`), its
  whole sign-off with every check but `drc` passing, `frozen` included, and
  the project's checks, views and view checks at its own periods, the lane
  reset cases at 0.83333 ns among them (`make grade1200-checks`).
- Release 1.3: the new layout with 59 spare groups (`make r13`), its whole
  sign-off at 1.125 GHz and at 1.2 GHz with every check but `drc` passing,
  and the project's checks, margins, views and view checks at both clocks,
  with the spare coverage check and its fault (`make r13-checks`), and the
  spare map.
- Release 1.4: the per-lane overflow bits and the new `ID` as an RTL and a
  bench patch, made in the metal layers of the routed 1.3 database by a
  scripted round from a committed assignment (`make r14`), timed on every
  touched leaf before and after (`make r14-leaves`), and its whole sign-off
  at both clocks with every check but `drc` passing, `equiv` and `frozen`
  with base layers unchanged included; the project's checks at both clocks
  with the used-spare rule and its fault (`make r14-checks`), and the 1.4
  spare map, change list and free-spare coverage.
- Release 2.0: the compact outline's floorplan, regions and layout
  (`make c`), its whole sign-off with every check but `drc` passing, the die
  goal, `frozen` on ports and pin order, and `ir` at the worst bump offset
  included, and the project's checks with the free-spare rule of inputs and
  outputs and its tie-cell fault (`make c-checks`).
- Release 2.1: the power goal at 80.273 mW in the window (80.5), with the
  queue error mend in the metal layers and the threshold round and hold trim
  after it (`make r21`), its whole sign-off with every check but `drc`
  passing, and the project's checks but the margins session
  (`make r21-checks`).
- Timing views that carry the AXI interface from `cfg_clk_out` at its pin,
  within 5 ps of flat timing, and a test top whose master meets setup and
  hold with them and flat (`make check-axi-model`), and the views held to
  each other by `make check-views`.

Open:

- `drc` rule `M4.S.2`, in all eight configurations (62 markers on 2.0): all 130 markers of 1.0 stand in
  the kit's `fakeram7_2048x39` abstract, between a 24 nm signal pin and the M4 supply
  stripe in line with it (24 nm apart against 40 nm), which sign-off draws
  from the LEF into its windows. No layout of the macro exists, and none
  touches the block's wires. It stands in `signoff/pending` as a fault of
  the check (`tool:`), and `make check-sram-markers` stands in for it. Tried
  again with sign-off 1.6d on the build of run 014, it gave the same markers,
  and again on the mended 2.1 database of run 057 (the same 64),
  and the builds of 1.1 and of speed grade 1200 give the same 130. The DRC
  runs on 144 of the die's 720 windows, drawn at random. Run 037 drew the
  same markers again in all seven configurations, and runs 044 and 046
  (sign-off 1.6d) in all eight. Four more draws on the 1.0 build (seeds 2 to 5)
  found `M4.S.2` alone, every marker beside an SRAM pin
  (`runs/014-release.rst`). The 1.3 layout gives 142 at both clocks, each
  beside an SRAM pin: 102 at the places that 1.2 marked and 40 in windows
  that the runs of 1.0 to 1.2 did not draw, while 28 of 1.2's lie in windows
  that 1.3's runs did not draw. The markers are therefore the same kind, not
  the same set, and the 1.3 rows say so.
- The cell count is about 6,000 short of the planned 50,000 at the largest
  accepted buffer depth. No logic is added to reach the size.
- Seeds 2 and 3 of the 1.0 mutant draw catch 25 of 30 each, one short of 26
  (`doc/verification.rst`, Mutants). In every release the default draw
  leaves `resets.acknowledge_sync.stable[3]` stuck at 1 alive: every source
  in the testbench is longer than the lane period, so the read half still
  sees two lane edges in reset, and only the assertions, which mutants do
  not run, would catch it. The 1.4 bench kills it and the
  `banks[0].bank.rst` survivor (30 of 30, 20 of 20), with stimuli that lie
  outside the specification (Open in release 1.4).
- The SRAM has a typical-only abstract model, so the paths that touch it,
  its power and the IR figure are estimates. At 1.2 GHz the worst setup path
  runs from an SRAM's `rd_out` to its own `wd_in`, so the grade's +10.2 ps
  rests on that model.
- The Liberty models cannot carry the clock that the block generates, so a
  top must define the AXI master's clock on `cfg_clk_out` itself, divided by
  two from `core_clk`. Their AXI figures hold for 4 fF on `cfg_clk_out`.
  Elsewhere they leave out the path exceptions that end on inner pins
  (*Quetzal-DTS integration notes*, Views).
- The 1.1 AXI outputs hold 60 ps past `cfg_clk_out`, which leaves a master
  52 ps for its clock insertion after the pin and its hold time. The test
  top's master takes about 68 ps at SS (39.0 ps insertion, 29 ps hold time),
  more than the budget, and meets hold there by 69 ps only because the hold
  cells, sized for FF, add more at SS (25.6 ps at FF). Release 1.0 keeps its
  11 ps hold miss at that master. Speed grade 1200 keeps the hold cells of
  1.1 and the same figures.
- Power is reported at TT alone, as sign-off gives it: 86.5 mW for speed
  grade 1200 in the workload, which equals 1.1's 81.1 mW scaled with the
  clock (x 1.2 / 1.125).
  No figure at SS is reported, where the SLVT cells leak most.
- In 1.1 and speed grade 1200 a lane reset waits for the lane clock: a lane
  whose `lane_clkN` has stopped stays in reset until it returns. No testbench run stops a lane
  clock. `edge_before_release` does not check that the write half's reset met
  setup at the lane edge that saw it, which the two-edge release covers.
- The reset assertions show that no word from before a reset is read after
  it through the pointers, which leave reset empty and equal. None of them
  follows single words.
- `cfg_clk_out` in shift mode, timed as data against `core_clk`, reads
  +2.1 ps of hold at FF in the project's margins session of 1.0 and of speed
  grade 1200 (+5.5 ps in 1.1). Sign-off's shift reports do not list that path
  (`runs/014-margins.rst`, `runs/025-margins.rst`). In the grade, sign-off's
  shift hold at the input ports is 0.3 ps below 1.1's (`lane2_up` +7.4 ps
  against +7.7), though the swaps touch none of those paths. That was not
  traced further.
- The ECO round's branch for a pin without an access point (DRT-1231) has
  not run, since the router has not met it. The round times the new wires by
  estimate, so the hold cells aim 5 ps past the budget, and sign-off read
  +5.4 ps. It checks that it starts from the 1.0 routed DEF but not that the
  parasitics it reads were extracted from that DEF. The 1200 round has the
  same gap for the 1.1 DEF and the parasitics of the 1.1 sign-off.

Open in release 1.3:

- Release 1.4 is the first metal-only ECO on the spare cells, and used 27
  of them. The round's branch for a pin without an access point (DRT-1231)
  has still not run.
- Sign-off names no spare cell in its reports. `equiv` and `rtl` compare the
  design's 11,953 registers, so the 118 spare flops are outside their
  compare points. Sign-off 1.6d has no check named `scan`, so the chains are
  judged by `make check-scan` alone.
- The coverage is 27.9 um against 30. A group that moves by about 2 um
  toward the west edge of the west strip would break it.
- The margins session read +1.4 ps of hold at FF on a `core_clk` path of the
  detector where sign-off reads +18.4 ps on the same extraction. Run 031
  traced it to the router's timer, which takes gate inputs that switch
  together by a model of its own; every corner session of the checks now
  turns that off and reads +18.46 ps there.
- Synthesis adds its 20 ps scan allowance to the 1.0 uncertainty of 26.7 ps
  (46.7 ps in its script), not to the grade's 25 ps, so it aimed 1.7 ps
  beyond the 1200 constraints.
- The mutant draw of 1.3 leaves the two survivors of 1.1 and 1.2 alive,
  `resets.acknowledge_sync.stable[3]` stuck at 1 and, in control logic,
  `accumulate.banks[0].bank.rst` stuck at 0 in the logic of
  `accumulate.gather.delay_first`. Both configurations pass the bar (29 of
  30, 19 of 20).
- Power is reported at TT alone, and the SRAM's model is typical only, as in
  1.2.

Open in release 1.4:

- Both configurations end on the `drc` row of 1.3 (142 `M4.S.2` markers in
  the SRAM abstract, each placed beside an SRAM pin by
  `make check-sram-markers`), so release 1.4 is not signed off.
- Two of the 1.4 bench's tests drive inputs outside the specification: a
  lane clock run fast in bursts, to overflow a lane, and an `rst_n` pulse of
  one core period, below the minimum of four, which alone kills the
  `banks[0].bank.rst` survivor; no reset of legal length shows that mutant.
  The same-cycle clear is swept on lane 1 only.
- `check-scan` names the four used spare flops and their scan cost (11,933
  of 11,937 flops on a chain) but has no limit to fail on. The free-spare
  rule now looks at outputs too (release 2.0), under which 1.4 has 794 free
  spares, not 799; its committed spare reports keep the older figures.
- The round's own timing report uses the flow's timer with its default
  joint inputs, and serves as a first look only; `make r14-leaves` and
  sign-off judge the round. The margins session still reads output-port
  paths up to 27.4 ps below sign-off, where the router's timer takes a
  reference pin's late clock arrival (run 031); not traced further.
- Power at TT alone and the typical-only SRAM model, as in 1.3.

Open in release 2.1:

- The drc row (see Release 2.1), and the undecided proof of the power
  patches against 1.4 in one check.
- The project's margins session FAILS at -4.7 ps of shift hold at
  `cfg_clk_out` on the router's timer, which takes the reference register's
  late clock arrival; sign-off reads +15.9 ps there (run 060).
- Setup at SS is +5.5 ps and hold +5.8 ps after the power rounds, which spend
  the slack above their floors; before them, +18.7 ps and +8.3 ps.
- `make signoff` on a clean clone was not run on the layout with the power
  rounds; `--release` on it fails on the drc row alone (run 062).
- The two spare flops of the queue error mend are on no scan chain.
- The testbench's sticky logs restart at every falling edge of `rst_n`, while
  `STATUS` reads and `irq` samples are compared 80 cycles after they are
  taken, so a sticky bit set and enabled within 80 cycles before a reset gives
  false errors. The 2.1 queue error cases clear their bit and wait 100 cycles
  before each reset; the shared checks are unchanged.
- A sticky log holds 64 set events, so the runs of queue errors with a clear
  are 64 pops long; 100 pops gave false `irq` errors on the mended RTL. The
  bench stops after 21 errors, so a failing RTL shows only its first run.
- Sign-off runs the bench on seed 1 alone; `make bench-seeds` runs seeds 2 to
  33 (CI), and seeds 2 to 200 passed once. Before its commits mend, the 2.1
  bench failed the commits run on seeds 14, 17, 20, 23 and 31 among 2 to 33
  (a commit applied while two stream copies were followed went unlogged). The
  benches of 1.0 to 2.0 keep that fault, which seed 1 does not reach.
- The simulator exits 0 on `BENCH FAIL`, so the project's own runs judge a run
  by its last line.

## RTL freeze

The RTL is frozen at commit `bdab04c`, with `BUFFER_DEPTH` 12. Synthesis gives
43,903 cells (43,813 without buffers and ties). At 53% starting utilization
and a 3:1 outline the die is 152.496 x 449.28 um (68,513 um2) and the core
148.176 x 444.96 um (65,932 um2), which the floorplan now sets and the locked
limits hold. Since the freeze the RTL gained only the lane reset assertions,
which leave the synthesized netlist unchanged byte for byte. Release 1.1
changes the RTL only through `eco/rtl.patch`, for the lane reset handshake
that a failing planted case showed. A later RTL change needs a reason from a
report, a review or a failing test.

## Building

| Command | What it does |
|---|---|
| `.ci/run` (or `make ci`) | the test command: model tests, sign-off lock, design, bench, coverage and mutants of 1.0, lock, design, bench and mutants of 1.1, lock, design and bench of speed grade 1200, lock and design of both 1.3 and both 1.4 configurations and of 2.0, lock, design and bench of 2.1, the queue error cases with their faults, the 2.1 bench on 32 more seeds, the 2.1 flow through placement with its floorplan check (in place of 2.0's, whose floorplan scripts 2.1 runs as copies), the reset assertions on planted faults, the 1.0 flow through placement, equivalence, the early sign-off check and the floorplan check (18 minutes on a clean clone of `074120d` with an empty HOME, 23 steps) |
| `make synth` | synthesis at `BUFFER_DEPTH` 12 |
| `make place` | floorplan, grid, scan flops, global placement, scan stitching, repair and detailed placement |
| `make equivalence` | the placed netlist proved equal to the RTL |
| `make early` | `signoff run signoff/quetzal_dts.toml --early` on the placed DEF |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make final` | clock trees, routing, fill and the GDS |
| `make eco-src` | the 1.1 RTL and constraints, copies with the patches of `eco/` applied, in `build/eco/src/` |
| `make eco-synth` | synthesis of the 1.1 RTL, `build/eco/synth.v` |
| `make eco` | the 1.1 ECO round on the routed 1.0 database, with the 1.0 sign-off's parasitics, into `build/eco/` with its GDS |
| `make eco-none` | the ECO round with the empty edit list of `tests/cases/eco_none.tcl`, which must give back the routed 1.0 layout |
| `make eco-checks` | `make checks`, `check-sram-markers` and `margins` on the 1.1 build and its sign-off run |
| `make g12-src` | the constraints of speed grade 1200, the 1.1 copy with `grade1200/constraints.patch` applied, in `build/grade1200/src/` |
| `make grade1200` | the 1200 round on the routed 1.1 database, with the 1.1 sign-off's parasitics, into `build/grade1200/` with its GDS |
| `make grade1200-before` | the routed 1.1 database timed with the 1200 constraints, by sign-off and `make margins` |
| `make grade1200-checks` | the project's checks, margins, views and view checks on the 1200 build at its periods, and the lane reset cases at 0.83333 ns |
| `make views` | the hand-off views in `build/quetzal_dts/views/`: GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of each mode; `VIEW_BUILD` and `VIEW_SDC` give another layout and its function SDC, for 1.1 `build/eco` and `build/eco/src/constraints/func.sdc`, and the three view checks take them too |
| `make check-views` | the views held to each other and to the floorplan |
| `make check-views-faults` | `check-views` on copies of the LEF and a Liberty with a pin removed, which it must fail |
| `make check-axi-model` | a master on `cfg_clk_out` timed with the Liberty views and flat, at SS and FF, which must meet setup and hold with the views within 5 ps of flat |
| `make axi-output-hold` | the hold and setup slack of each AXI output at SS and FF on sign-off's extraction (`MARGIN_SPEF`), for the layout and SDC of `VIEW_BUILD` and `VIEW_SDC` |
| `make signoff` | every release's layout: 1.0 to 2.0 rebuilt and held byte for byte to `signoff/releases.sha256` (1.0 and 1.1 signed off for the parasitics that 1.1 and 1.2 start from), the 2.1 base, its metal round and power rounds built, 2.0 and 2.1 signed off side by side, and `make r21-checks`, whose margins session now fails last (exit 2, the listed miss); run 059 on a clean clone of `54ce82e`, before the power rounds (2 hours 3 minutes at 5 threads, exit 0) |
| `make signoff-all` | the whole sign-off of all nine configurations, as run 046 ran the eight of 2.0 (3 hours 56 minutes at 7 threads a job, 38.0 GB), then 2.1 |
| `make r21-base` | the 2.1 base layers in `build/r21_base`: the 1.4 sources with the power patches, gated synthesis, the stages of `flow/quetzal_dts_21` with sizing after routing, and the GDS (the DEF of run 052) |
| `make r21` | `make r21-base`, then the 2.1 layout in `build/r21`: the queue error mend in the metal layers of the base (`eco/r21/assignment.csv`), the threshold round and the hold trim, the GDS, and the synthesis of the whole 2.1 RTL for sign-off |
| `make r21-eco-changes` | `doc/eco_changes_21.csv`, the pins whose net the round changed against the base |
| `make r21-checks` | the project's checks, scan gate fault, spare coverage and its faults, the queue error case, the bench on more seeds, views and view checks on the 2.1 build, and the margins session last |
| `make bench-seeds` | the twelve runs of the 2.1 bench on seeds 2 to 33 (`BENCH_SEEDS`), one thread a run (`make -j N`), and the queue run without the queue mend, which must fail |
| `make check-queue-errors` | the 2.1 bench's queue error pairs and clears inside a run on the 2.1 RTL, which must pass; the pairs without `eco/r21/queue_err.patch` and the clears with `tests/cases/queue_err_pair.patch` in its place, which must fail |
| `make r21-proofs`, `make r21-rtl-equivalence` | each 2.1 patch proved from reset against the tree before it; the 1.4 RTL with the power patches against 1.4 in one check |
| `make register-activity`, `make power-breakdown` | enable and change shares by register group on the workload; power by unit, domain and kind of a sign-off run |
| `make r21-pictures`, `make r21-spare-map` | `doc/layout_21.png`, `doc/spares_21.png`, `doc/eco_21.png` and `doc/spare_map_21.csv` |
| `make c` | the 2.0 layout in `build/c`: synthesis of the 1.4 RTL with the 1.1 function constraints, the stages of `flow/quetzal_dts_c` and the GDS |
| `make c-checks` | the project's checks, margins, spare coverage and its faults, views and view checks on the 2.0 build at 1.125 GHz |
| `make c-check-floorplan`, `make c-check-floorplan-faults` | the 2.0 floorplan check, and the same on a copy with the 1.4 die and on a start of 66%, which it must fail |
| `make c-density` | placed density of each 2.0 region beside the plan (`C_DENSITY_DEF`) |
| `make c-pictures`, `make c-spare-map` | `doc/layout_c.png`, `doc/spares_c.png` and `doc/spare_map_c.csv` from the routed 2.0 DEF |
| `make unit-area-14` | `doc/unit_area_14.txt`, placed area by unit in the routed 1.4 DEF |
| `make bump-offsets` | bumps per rail at every offset of the bump grid over `BUMP_DEF`, and the sources of the worst offset |
| `make check-free-spares-tie-faults` | the free-spare coverage on copies of the DEF with a functional pin on a group's tie net, and with every cell of the group in use, which it must fail |
| `make r13` | the 1.3 layout in `build/r13`: synthesis of the 1.1 RTL with the 1200 constraints, the stages of 1.0 with the spare groups, and the GDS |
| `make r13-checks` | the project's checks, margins, views and view checks on the 1.3 build at both clocks, the spare checks, and the lane reset cases at both periods |
| `make check-spares` | every site within 30 um (x plus y) of a spare group's center and every group's mix complete, on `SPARE_DEF` |
| `make check-spares-faults` | `check-spares` on a copy of the DEF without one group, which it must fail |
| `make check-clocks-faults` | `check-clocks` on copies of the database with spare groups added, which it must pass, and with a functional clock cut, which it must fail |
| `make spare-map` | `doc/spare_map.csv` from the routed 1.3 DEF |
| `make r13-pictures` | `doc/layout_13.png` and `doc/spares_13.png` |
| `make checks` | the project's checks on the routed build |
| `make check-sram-markers` | the stand-in for the open DRC rule, on the last sign-off run |
| `make check-reset-assertions` | the lane reset assertions, on the designs of releases 1.0 and 1.1 and on copies with planted faults in `tests/cases/reset` |
| `make pictures` | floorplan and placement pictures |
| `make margins` | the worst path of each clock and port group, on the last sign-off run's extraction and constraints |
| `make unit-size` | `doc/unit_size.rst`, cells and registers by unit |
| `make gray-table RUN=...` | `doc/gray_buses.rst`, every Gray bus and flag at SS and FF, from the last `check-gray` (`CHECKS=build/r21/checks` for the delivered layout), and with `GRAY_G12_RUN=...` the section of speed grade 1200 |
| `make integration-tables` | `doc/pin_map.rst` and `doc/scan_chains.rst`, from the routed build (`BUILD=build/r21 CHECKS=build/r21/checks` for the delivered layout) |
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
