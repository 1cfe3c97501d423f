include = "signoff/quetzal_dts_21.limits.toml"
name = "quetzal_dts_21"
design = "eco/r21/design.json"

# the layout under judgement: the 2.1 build, or another by -D layout=FOLDER,
# such as build/c for release 2.0 under the 2.1 power window
[vars]
layout = "build/r21"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 2.1, release 2.0 with its power recovered: the 1.4 function with more
# clock gating and a new layout on the 2.0 floorplan
[frozen]
start = "build/c/final.def"
keep = ["ports", "pin_order", "outline"]
reason = "the 2.0 floorplan stands for the power-recovery layout: the die, and every port with its place, edge and order along it, are those of the routed 2.0 layout, so the neighbours and the chip's slice pitch see no change, while the cells, clock trees and wires are new"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain ones after the floorplan and the chains are stitched after the first placement, each scan output gated by scan_en"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot", "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the register file ignores the AXI4-Lite protection bits, and its 32-bit registers are decoded from address bits 11 to 2 alone"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["lanes[*].writer.write_gray", "lanes[*].reader.read_gray"]
gated_by = ["resets.request"]
reason = "Gray-coded buffer pointers, one bit changing per word, each bit into a two-flop sync_cell; the read half's synchronizers are cleared by the lane reset request"

[[crossing]]
scheme = "synchroniser"
from = ["lanes[*].writer.overflow", "resets.lane_domain[*].cleared_sync.stable"]
gated_by = ["resets.request"]
reason = "level flags (lane overflow, and the lane domain's acknowledge that it cleared the write half at a lane edge), each into a two-flop synchronizer; the read half's synchronizers, and the acknowledge's, are cleared by the lane reset request"

[[crossing]]
scheme = "synchroniser"
from = ["lane*_up"]
to = ["resets.lane_up_sync.meta"]
reason = "PHY lock inputs, asynchronous, each into a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["lanes[*].writer.storage[*].word"]
reason = "buffer words are written in the lane domain and read in core_clk only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted into every domain's reset_sync and released by it on that domain's clock"

[[crossing]]
scheme = "reset"
from = ["resets.request"]
reason = "lane reset request, asserting the lane domain's two reset_sync chains at once (the write half's reset while it is high, the acknowledge's clear while it is low), each released on lane_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held inactive by the tester during scan shift, where every domain runs on core_clk"

# C4 bumps on a 43.2 um grid, VDD and VSS in a checkerboard, each fed over 12 um
# of the M9 strap under it, at the offset of the grid over the die that leaves the
# fewest bumps on a rail (make bump-offsets, doc/bump_offsets_c.txt)
[power]
sources.VDD = [
  ["M9", 51.96, 9.12], ["M9", 51.96, 15.12], ["M9", 51.96, 21.12], ["M9", 51.96, 95.52],
  ["M9", 51.96, 101.52], ["M9", 51.96, 107.52], ["M9", 51.96, 181.92], ["M9", 51.96, 187.92],
  ["M9", 51.96, 193.92], ["M9", 51.96, 268.32], ["M9", 51.96, 274.32], ["M9", 51.96, 280.32],
  ["M9", 51.96, 354.72], ["M9", 51.96, 360.72], ["M9", 51.96, 366.72], ["M9", 95.16, 9.12],
  ["M9", 95.16, 15.12], ["M9", 95.16, 21.12], ["M9", 95.16, 95.52], ["M9", 95.16, 101.52],
  ["M9", 95.16, 107.52], ["M9", 95.16, 181.92], ["M9", 95.16, 187.92], ["M9", 95.16, 193.92],
  ["M9", 95.16, 268.32], ["M9", 95.16, 274.32], ["M9", 95.16, 280.32], ["M9", 95.16, 354.72],
  ["M9", 95.16, 360.72], ["M9", 95.16, 366.72], ["M9", 30.36, 52.32], ["M9", 30.36, 58.32],
  ["M9", 30.36, 64.32], ["M9", 30.36, 138.72], ["M9", 30.36, 144.72], ["M9", 30.36, 150.72],
  ["M9", 30.36, 225.12], ["M9", 30.36, 231.12], ["M9", 30.36, 237.12], ["M9", 30.36, 311.52],
  ["M9", 30.36, 317.52], ["M9", 30.36, 323.52], ["M9", 73.56, 52.32], ["M9", 73.56, 58.32],
  ["M9", 73.56, 64.32], ["M9", 73.56, 138.72], ["M9", 73.56, 144.72], ["M9", 73.56, 150.72],
  ["M9", 73.56, 225.12], ["M9", 73.56, 231.12], ["M9", 73.56, 237.12], ["M9", 73.56, 311.52],
  ["M9", 73.56, 317.52], ["M9", 73.56, 323.52], ["M9", 116.76, 52.32], ["M9", 116.76, 58.32],
  ["M9", 116.76, 64.32], ["M9", 116.76, 138.72], ["M9", 116.76, 144.72], ["M9", 116.76, 150.72],
  ["M9", 116.76, 225.12], ["M9", 116.76, 231.12], ["M9", 116.76, 237.12], ["M9", 116.76, 311.52],
  ["M9", 116.76, 317.52], ["M9", 116.76, 323.52],
]
sources.VSS = [
  ["M9", 26.76, 9.12], ["M9", 26.76, 15.12], ["M9", 26.76, 21.12], ["M9", 26.76, 95.52],
  ["M9", 26.76, 101.52], ["M9", 26.76, 107.52], ["M9", 26.76, 181.92], ["M9", 26.76, 187.92],
  ["M9", 26.76, 193.92], ["M9", 26.76, 268.32], ["M9", 26.76, 274.32], ["M9", 26.76, 280.32],
  ["M9", 26.76, 354.72], ["M9", 26.76, 360.72], ["M9", 26.76, 366.72], ["M9", 69.96, 9.12],
  ["M9", 69.96, 15.12], ["M9", 69.96, 21.12], ["M9", 69.96, 95.52], ["M9", 69.96, 101.52],
  ["M9", 69.96, 107.52], ["M9", 69.96, 181.92], ["M9", 69.96, 187.92], ["M9", 69.96, 193.92],
  ["M9", 69.96, 268.32], ["M9", 69.96, 274.32], ["M9", 69.96, 280.32], ["M9", 69.96, 354.72],
  ["M9", 69.96, 360.72], ["M9", 69.96, 366.72], ["M9", 113.16, 9.12], ["M9", 113.16, 15.12],
  ["M9", 113.16, 21.12], ["M9", 113.16, 95.52], ["M9", 113.16, 101.52], ["M9", 113.16, 107.52],
  ["M9", 113.16, 181.92], ["M9", 113.16, 187.92], ["M9", 113.16, 193.92], ["M9", 113.16, 268.32],
  ["M9", 113.16, 274.32], ["M9", 113.16, 280.32], ["M9", 113.16, 354.72], ["M9", 113.16, 360.72],
  ["M9", 113.16, 366.72], ["M9", 48.36, 52.32], ["M9", 48.36, 58.32], ["M9", 48.36, 64.32],
  ["M9", 48.36, 138.72], ["M9", 48.36, 144.72], ["M9", 48.36, 150.72], ["M9", 48.36, 225.12],
  ["M9", 48.36, 231.12], ["M9", 48.36, 237.12], ["M9", 48.36, 311.52], ["M9", 48.36, 317.52],
  ["M9", 48.36, 323.52], ["M9", 91.56, 52.32], ["M9", 91.56, 58.32], ["M9", 91.56, 64.32],
  ["M9", 91.56, 138.72], ["M9", 91.56, 144.72], ["M9", 91.56, 150.72], ["M9", 91.56, 225.12],
  ["M9", 91.56, 231.12], ["M9", 91.56, 237.12], ["M9", 91.56, 311.52], ["M9", 91.56, 317.52],
  ["M9", 91.56, 323.52], ["M9", 134.76, 52.32], ["M9", 134.76, 58.32], ["M9", 134.76, 64.32],
  ["M9", 134.76, 138.72], ["M9", 134.76, 144.72], ["M9", 134.76, 150.72], ["M9", 134.76, 225.12],
  ["M9", 134.76, 231.12], ["M9", 134.76, 237.12], ["M9", 134.76, 311.52], ["M9", 134.76, 317.52],
  ["M9", 134.76, 323.52],
]
