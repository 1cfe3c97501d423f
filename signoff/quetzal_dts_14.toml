include = "signoff/quetzal_dts.limits.toml"
name = "quetzal_dts_14"
design = "eco/r14/design.json"

# the layout under judgement: the 1.4 build, or another by -D layout=FOLDER
[vars]
layout = "build/r14"

[files]
synth = "build/r14/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 1.4, the per-lane overflow status wired from spare cells on the routed
# layout of 1.3 in the metal layers alone, judged at 1.125 GHz with the constraints of 1.1
[frozen]
start = "build/r13/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "a metal-only change: spare cells of 1.3 are rewired and every cell, fill included, keeps its master and place; the clock tree is not kept, since each spare flip-flop used adds a sink to a cfg_clk leaf"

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
# of the M9 strap under it
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 8.76, 24.24], ["M9", 8.76, 30.24], ["M9", 8.76, 36.24], ["M9", 8.76, 110.64],
  ["M9", 8.76, 116.64], ["M9", 8.76, 122.64], ["M9", 8.76, 197.04], ["M9", 8.76, 203.04],
  ["M9", 8.76, 209.04], ["M9", 8.76, 283.44], ["M9", 8.76, 289.44], ["M9", 8.76, 295.44],
  ["M9", 8.76, 369.84], ["M9", 8.76, 375.84], ["M9", 8.76, 381.84], ["M9", 51.96, 24.24],
  ["M9", 51.96, 30.24], ["M9", 51.96, 36.24], ["M9", 51.96, 110.64], ["M9", 51.96, 116.64],
  ["M9", 51.96, 122.64], ["M9", 51.96, 197.04], ["M9", 51.96, 203.04], ["M9", 51.96, 209.04],
  ["M9", 51.96, 283.44], ["M9", 51.96, 289.44], ["M9", 51.96, 295.44], ["M9", 51.96, 369.84],
  ["M9", 51.96, 375.84], ["M9", 51.96, 381.84], ["M9", 95.16, 24.24], ["M9", 95.16, 30.24],
  ["M9", 95.16, 36.24], ["M9", 95.16, 110.64], ["M9", 95.16, 116.64], ["M9", 95.16, 122.64],
  ["M9", 95.16, 197.04], ["M9", 95.16, 203.04], ["M9", 95.16, 209.04], ["M9", 95.16, 283.44],
  ["M9", 95.16, 289.44], ["M9", 95.16, 295.44], ["M9", 95.16, 369.84], ["M9", 95.16, 375.84],
  ["M9", 95.16, 381.84], ["M9", 138.36, 24.24], ["M9", 138.36, 30.24], ["M9", 138.36, 36.24],
  ["M9", 138.36, 110.64], ["M9", 138.36, 116.64], ["M9", 138.36, 122.64], ["M9", 138.36, 197.04],
  ["M9", 138.36, 203.04], ["M9", 138.36, 209.04], ["M9", 138.36, 283.44], ["M9", 138.36, 289.44],
  ["M9", 138.36, 295.44], ["M9", 138.36, 369.84], ["M9", 138.36, 375.84], ["M9", 138.36, 381.84],
  ["M9", 30.36, 67.44], ["M9", 30.36, 73.44], ["M9", 30.36, 79.44], ["M9", 30.36, 153.84],
  ["M9", 30.36, 159.84], ["M9", 30.36, 165.84], ["M9", 30.36, 240.24], ["M9", 30.36, 246.24],
  ["M9", 30.36, 252.24], ["M9", 30.36, 326.64], ["M9", 30.36, 332.64], ["M9", 30.36, 338.64],
  ["M9", 30.36, 413.04], ["M9", 30.36, 419.04], ["M9", 30.36, 425.04], ["M9", 73.56, 67.44],
  ["M9", 73.56, 73.44], ["M9", 73.56, 79.44], ["M9", 73.56, 153.84], ["M9", 73.56, 159.84],
  ["M9", 73.56, 165.84], ["M9", 73.56, 240.24], ["M9", 73.56, 246.24], ["M9", 73.56, 252.24],
  ["M9", 73.56, 326.64], ["M9", 73.56, 332.64], ["M9", 73.56, 338.64], ["M9", 73.56, 413.04],
  ["M9", 73.56, 419.04], ["M9", 73.56, 425.04], ["M9", 116.76, 67.44], ["M9", 116.76, 73.44],
  ["M9", 116.76, 79.44], ["M9", 116.76, 153.84], ["M9", 116.76, 159.84], ["M9", 116.76, 165.84],
  ["M9", 116.76, 240.24], ["M9", 116.76, 246.24], ["M9", 116.76, 252.24], ["M9", 116.76, 326.64],
  ["M9", 116.76, 332.64], ["M9", 116.76, 338.64], ["M9", 116.76, 413.04], ["M9", 116.76, 419.04],
  ["M9", 116.76, 425.04],
]
sources.VSS = [
  ["M9", 26.76, 24.24], ["M9", 26.76, 30.24], ["M9", 26.76, 36.24], ["M9", 26.76, 110.64],
  ["M9", 26.76, 116.64], ["M9", 26.76, 122.64], ["M9", 26.76, 197.04], ["M9", 26.76, 203.04],
  ["M9", 26.76, 209.04], ["M9", 26.76, 283.44], ["M9", 26.76, 289.44], ["M9", 26.76, 295.44],
  ["M9", 26.76, 369.84], ["M9", 26.76, 375.84], ["M9", 26.76, 381.84], ["M9", 69.96, 24.24],
  ["M9", 69.96, 30.24], ["M9", 69.96, 36.24], ["M9", 69.96, 110.64], ["M9", 69.96, 116.64],
  ["M9", 69.96, 122.64], ["M9", 69.96, 197.04], ["M9", 69.96, 203.04], ["M9", 69.96, 209.04],
  ["M9", 69.96, 283.44], ["M9", 69.96, 289.44], ["M9", 69.96, 295.44], ["M9", 69.96, 369.84],
  ["M9", 69.96, 375.84], ["M9", 69.96, 381.84], ["M9", 113.16, 24.24], ["M9", 113.16, 30.24],
  ["M9", 113.16, 36.24], ["M9", 113.16, 110.64], ["M9", 113.16, 116.64], ["M9", 113.16, 122.64],
  ["M9", 113.16, 197.04], ["M9", 113.16, 203.04], ["M9", 113.16, 209.04], ["M9", 113.16, 283.44],
  ["M9", 113.16, 289.44], ["M9", 113.16, 295.44], ["M9", 113.16, 369.84], ["M9", 113.16, 375.84],
  ["M9", 113.16, 381.84], ["M9", 5.16, 67.44], ["M9", 5.16, 73.44], ["M9", 5.16, 79.44],
  ["M9", 5.16, 153.84], ["M9", 5.16, 159.84], ["M9", 5.16, 165.84], ["M9", 5.16, 240.24],
  ["M9", 5.16, 246.24], ["M9", 5.16, 252.24], ["M9", 5.16, 326.64], ["M9", 5.16, 332.64],
  ["M9", 5.16, 338.64], ["M9", 5.16, 413.04], ["M9", 5.16, 419.04], ["M9", 5.16, 425.04],
  ["M9", 48.36, 67.44], ["M9", 48.36, 73.44], ["M9", 48.36, 79.44], ["M9", 48.36, 153.84],
  ["M9", 48.36, 159.84], ["M9", 48.36, 165.84], ["M9", 48.36, 240.24], ["M9", 48.36, 246.24],
  ["M9", 48.36, 252.24], ["M9", 48.36, 326.64], ["M9", 48.36, 332.64], ["M9", 48.36, 338.64],
  ["M9", 48.36, 413.04], ["M9", 48.36, 419.04], ["M9", 48.36, 425.04], ["M9", 91.56, 67.44],
  ["M9", 91.56, 73.44], ["M9", 91.56, 79.44], ["M9", 91.56, 153.84], ["M9", 91.56, 159.84],
  ["M9", 91.56, 165.84], ["M9", 91.56, 240.24], ["M9", 91.56, 246.24], ["M9", 91.56, 252.24],
  ["M9", 91.56, 326.64], ["M9", 91.56, 332.64], ["M9", 91.56, 338.64], ["M9", 91.56, 413.04],
  ["M9", 91.56, 419.04], ["M9", 91.56, 425.04], ["M9", 134.76, 67.44], ["M9", 134.76, 73.44],
  ["M9", 134.76, 79.44], ["M9", 134.76, 153.84], ["M9", 134.76, 159.84], ["M9", 134.76, 165.84],
  ["M9", 134.76, 240.24], ["M9", 134.76, 246.24], ["M9", 134.76, 252.24], ["M9", 134.76, 326.64],
  ["M9", 134.76, 332.64], ["M9", 134.76, 338.64], ["M9", 134.76, 413.04], ["M9", 134.76, 419.04],
  ["M9", 134.76, 425.04],
]
