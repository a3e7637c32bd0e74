include = "signoff/gfprx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/gfprx.v"
def = "build/final/gfprx.def"
gds = "build/final/gfprx.gds"

[routing]
top_supply_layer = "M7"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM MACROS
# The kit's fakeregfile models have other ports than its LEF and Liberty,
# and its fakeram model ORs a write into the stored word.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_gray", "u_lane*.read_gray"]
reason = "lane FIFO pointers cross in Gray code, the write pointer into core_clk and the read pointer back"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry[*].word"]
gated_by = ["u_lane*.u_write_sync.q"]
reason = "a FIFO entry is read only once the synchronized write pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_lane_reset.rst_n_sync", "u_ring.u_ring_reset.rst_n_sync", "u_lane*.overflow_toggle"]
reason = "lane and ring reset state and the lane overflow toggle, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.req_toggle", "u_ring.u_regs.ack_toggle"]
reason = "ring request toggle into core_clk and its acknowledge toggle back"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.command", "u_ring.u_node.address", "u_ring.u_node.data"]
gated_by = ["u_ring.u_regs.u_req_sync.q"]
reason = "a claimed packet's command, address and data are held until the core has seen the request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regs.ack_rdata"]
gated_by = ["u_ring.u_node.u_ack_sync.q"]
reason = "read data is held until the ring side has seen the acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n clears the lane and ring reset synchronizers asynchronously"

# POWER
# Feed points are where a parent's M8 straps, 20 um apart for each net, cross
# the block's M7 power pins: VDD at y = 10 to 150 um and VSS at y = 20 to
# 160 um, on every M7 strap of the 257.58 x 171.99 um outline. The layout
# flow's power_sources.tcl prints them from the final DEF, and they must be
# written again whenever the outline or the M7 pitch changes.
[power]
workload = "test=workload"
sources.VDD = [
  ["M7", 5.184, 10.0],
  ["M7", 15.984, 10.0],
  ["M7", 26.784, 10.0],
  ["M7", 37.584, 10.0],
  ["M7", 48.384, 10.0],
  ["M7", 59.184, 10.0],
  ["M7", 69.984, 10.0],
  ["M7", 80.784, 10.0],
  ["M7", 91.584, 10.0],
  ["M7", 102.384, 10.0],
  ["M7", 113.184, 10.0],
  ["M7", 123.984, 10.0],
  ["M7", 134.784, 10.0],
  ["M7", 145.584, 10.0],
  ["M7", 156.384, 10.0],
  ["M7", 167.184, 10.0],
  ["M7", 177.984, 10.0],
  ["M7", 188.784, 10.0],
  ["M7", 199.584, 10.0],
  ["M7", 210.384, 10.0],
  ["M7", 221.184, 10.0],
  ["M7", 231.984, 10.0],
  ["M7", 242.784, 10.0],
  ["M7", 253.584, 10.0],
  ["M7", 5.184, 30.0],
  ["M7", 15.984, 30.0],
  ["M7", 26.784, 30.0],
  ["M7", 37.584, 30.0],
  ["M7", 48.384, 30.0],
  ["M7", 59.184, 30.0],
  ["M7", 69.984, 30.0],
  ["M7", 80.784, 30.0],
  ["M7", 91.584, 30.0],
  ["M7", 102.384, 30.0],
  ["M7", 113.184, 30.0],
  ["M7", 123.984, 30.0],
  ["M7", 134.784, 30.0],
  ["M7", 145.584, 30.0],
  ["M7", 156.384, 30.0],
  ["M7", 167.184, 30.0],
  ["M7", 177.984, 30.0],
  ["M7", 188.784, 30.0],
  ["M7", 199.584, 30.0],
  ["M7", 210.384, 30.0],
  ["M7", 221.184, 30.0],
  ["M7", 231.984, 30.0],
  ["M7", 242.784, 30.0],
  ["M7", 253.584, 30.0],
  ["M7", 5.184, 50.0],
  ["M7", 15.984, 50.0],
  ["M7", 26.784, 50.0],
  ["M7", 37.584, 50.0],
  ["M7", 48.384, 50.0],
  ["M7", 59.184, 50.0],
  ["M7", 69.984, 50.0],
  ["M7", 80.784, 50.0],
  ["M7", 91.584, 50.0],
  ["M7", 102.384, 50.0],
  ["M7", 113.184, 50.0],
  ["M7", 123.984, 50.0],
  ["M7", 134.784, 50.0],
  ["M7", 145.584, 50.0],
  ["M7", 156.384, 50.0],
  ["M7", 167.184, 50.0],
  ["M7", 177.984, 50.0],
  ["M7", 188.784, 50.0],
  ["M7", 199.584, 50.0],
  ["M7", 210.384, 50.0],
  ["M7", 221.184, 50.0],
  ["M7", 231.984, 50.0],
  ["M7", 242.784, 50.0],
  ["M7", 253.584, 50.0],
  ["M7", 5.184, 70.0],
  ["M7", 15.984, 70.0],
  ["M7", 26.784, 70.0],
  ["M7", 37.584, 70.0],
  ["M7", 48.384, 70.0],
  ["M7", 59.184, 70.0],
  ["M7", 69.984, 70.0],
  ["M7", 80.784, 70.0],
  ["M7", 91.584, 70.0],
  ["M7", 102.384, 70.0],
  ["M7", 113.184, 70.0],
  ["M7", 123.984, 70.0],
  ["M7", 134.784, 70.0],
  ["M7", 145.584, 70.0],
  ["M7", 156.384, 70.0],
  ["M7", 167.184, 70.0],
  ["M7", 177.984, 70.0],
  ["M7", 188.784, 70.0],
  ["M7", 199.584, 70.0],
  ["M7", 210.384, 70.0],
  ["M7", 221.184, 70.0],
  ["M7", 231.984, 70.0],
  ["M7", 242.784, 70.0],
  ["M7", 253.584, 70.0],
  ["M7", 5.184, 90.0],
  ["M7", 15.984, 90.0],
  ["M7", 26.784, 90.0],
  ["M7", 37.584, 90.0],
  ["M7", 48.384, 90.0],
  ["M7", 59.184, 90.0],
  ["M7", 69.984, 90.0],
  ["M7", 80.784, 90.0],
  ["M7", 91.584, 90.0],
  ["M7", 102.384, 90.0],
  ["M7", 113.184, 90.0],
  ["M7", 123.984, 90.0],
  ["M7", 134.784, 90.0],
  ["M7", 145.584, 90.0],
  ["M7", 156.384, 90.0],
  ["M7", 167.184, 90.0],
  ["M7", 177.984, 90.0],
  ["M7", 188.784, 90.0],
  ["M7", 199.584, 90.0],
  ["M7", 210.384, 90.0],
  ["M7", 221.184, 90.0],
  ["M7", 231.984, 90.0],
  ["M7", 242.784, 90.0],
  ["M7", 253.584, 90.0],
  ["M7", 5.184, 110.0],
  ["M7", 15.984, 110.0],
  ["M7", 26.784, 110.0],
  ["M7", 37.584, 110.0],
  ["M7", 48.384, 110.0],
  ["M7", 59.184, 110.0],
  ["M7", 69.984, 110.0],
  ["M7", 80.784, 110.0],
  ["M7", 91.584, 110.0],
  ["M7", 102.384, 110.0],
  ["M7", 113.184, 110.0],
  ["M7", 123.984, 110.0],
  ["M7", 134.784, 110.0],
  ["M7", 145.584, 110.0],
  ["M7", 156.384, 110.0],
  ["M7", 167.184, 110.0],
  ["M7", 177.984, 110.0],
  ["M7", 188.784, 110.0],
  ["M7", 199.584, 110.0],
  ["M7", 210.384, 110.0],
  ["M7", 221.184, 110.0],
  ["M7", 231.984, 110.0],
  ["M7", 242.784, 110.0],
  ["M7", 253.584, 110.0],
  ["M7", 5.184, 130.0],
  ["M7", 15.984, 130.0],
  ["M7", 26.784, 130.0],
  ["M7", 37.584, 130.0],
  ["M7", 48.384, 130.0],
  ["M7", 59.184, 130.0],
  ["M7", 69.984, 130.0],
  ["M7", 80.784, 130.0],
  ["M7", 91.584, 130.0],
  ["M7", 102.384, 130.0],
  ["M7", 113.184, 130.0],
  ["M7", 123.984, 130.0],
  ["M7", 134.784, 130.0],
  ["M7", 145.584, 130.0],
  ["M7", 156.384, 130.0],
  ["M7", 167.184, 130.0],
  ["M7", 177.984, 130.0],
  ["M7", 188.784, 130.0],
  ["M7", 199.584, 130.0],
  ["M7", 210.384, 130.0],
  ["M7", 221.184, 130.0],
  ["M7", 231.984, 130.0],
  ["M7", 242.784, 130.0],
  ["M7", 253.584, 130.0],
  ["M7", 5.184, 150.0],
  ["M7", 15.984, 150.0],
  ["M7", 26.784, 150.0],
  ["M7", 37.584, 150.0],
  ["M7", 48.384, 150.0],
  ["M7", 59.184, 150.0],
  ["M7", 69.984, 150.0],
  ["M7", 80.784, 150.0],
  ["M7", 91.584, 150.0],
  ["M7", 102.384, 150.0],
  ["M7", 113.184, 150.0],
  ["M7", 123.984, 150.0],
  ["M7", 134.784, 150.0],
  ["M7", 145.584, 150.0],
  ["M7", 156.384, 150.0],
  ["M7", 167.184, 150.0],
  ["M7", 177.984, 150.0],
  ["M7", 188.784, 150.0],
  ["M7", 199.584, 150.0],
  ["M7", 210.384, 150.0],
  ["M7", 221.184, 150.0],
  ["M7", 231.984, 150.0],
  ["M7", 242.784, 150.0],
  ["M7", 253.584, 150.0]
]
sources.VSS = [
  ["M7", 4.160, 20.0],
  ["M7", 14.960, 20.0],
  ["M7", 25.760, 20.0],
  ["M7", 36.560, 20.0],
  ["M7", 47.360, 20.0],
  ["M7", 58.160, 20.0],
  ["M7", 68.960, 20.0],
  ["M7", 79.760, 20.0],
  ["M7", 90.560, 20.0],
  ["M7", 101.360, 20.0],
  ["M7", 112.160, 20.0],
  ["M7", 122.960, 20.0],
  ["M7", 133.760, 20.0],
  ["M7", 144.560, 20.0],
  ["M7", 155.360, 20.0],
  ["M7", 166.160, 20.0],
  ["M7", 176.960, 20.0],
  ["M7", 187.760, 20.0],
  ["M7", 198.560, 20.0],
  ["M7", 209.360, 20.0],
  ["M7", 220.160, 20.0],
  ["M7", 230.960, 20.0],
  ["M7", 241.760, 20.0],
  ["M7", 252.560, 20.0],
  ["M7", 4.160, 40.0],
  ["M7", 14.960, 40.0],
  ["M7", 25.760, 40.0],
  ["M7", 36.560, 40.0],
  ["M7", 47.360, 40.0],
  ["M7", 58.160, 40.0],
  ["M7", 68.960, 40.0],
  ["M7", 79.760, 40.0],
  ["M7", 90.560, 40.0],
  ["M7", 101.360, 40.0],
  ["M7", 112.160, 40.0],
  ["M7", 122.960, 40.0],
  ["M7", 133.760, 40.0],
  ["M7", 144.560, 40.0],
  ["M7", 155.360, 40.0],
  ["M7", 166.160, 40.0],
  ["M7", 176.960, 40.0],
  ["M7", 187.760, 40.0],
  ["M7", 198.560, 40.0],
  ["M7", 209.360, 40.0],
  ["M7", 220.160, 40.0],
  ["M7", 230.960, 40.0],
  ["M7", 241.760, 40.0],
  ["M7", 252.560, 40.0],
  ["M7", 4.160, 60.0],
  ["M7", 14.960, 60.0],
  ["M7", 25.760, 60.0],
  ["M7", 36.560, 60.0],
  ["M7", 47.360, 60.0],
  ["M7", 58.160, 60.0],
  ["M7", 68.960, 60.0],
  ["M7", 79.760, 60.0],
  ["M7", 90.560, 60.0],
  ["M7", 101.360, 60.0],
  ["M7", 112.160, 60.0],
  ["M7", 122.960, 60.0],
  ["M7", 133.760, 60.0],
  ["M7", 144.560, 60.0],
  ["M7", 155.360, 60.0],
  ["M7", 166.160, 60.0],
  ["M7", 176.960, 60.0],
  ["M7", 187.760, 60.0],
  ["M7", 198.560, 60.0],
  ["M7", 209.360, 60.0],
  ["M7", 220.160, 60.0],
  ["M7", 230.960, 60.0],
  ["M7", 241.760, 60.0],
  ["M7", 252.560, 60.0],
  ["M7", 4.160, 80.0],
  ["M7", 14.960, 80.0],
  ["M7", 25.760, 80.0],
  ["M7", 36.560, 80.0],
  ["M7", 47.360, 80.0],
  ["M7", 58.160, 80.0],
  ["M7", 68.960, 80.0],
  ["M7", 79.760, 80.0],
  ["M7", 90.560, 80.0],
  ["M7", 101.360, 80.0],
  ["M7", 112.160, 80.0],
  ["M7", 122.960, 80.0],
  ["M7", 133.760, 80.0],
  ["M7", 144.560, 80.0],
  ["M7", 155.360, 80.0],
  ["M7", 166.160, 80.0],
  ["M7", 176.960, 80.0],
  ["M7", 187.760, 80.0],
  ["M7", 198.560, 80.0],
  ["M7", 209.360, 80.0],
  ["M7", 220.160, 80.0],
  ["M7", 230.960, 80.0],
  ["M7", 241.760, 80.0],
  ["M7", 252.560, 80.0],
  ["M7", 4.160, 100.0],
  ["M7", 14.960, 100.0],
  ["M7", 25.760, 100.0],
  ["M7", 36.560, 100.0],
  ["M7", 47.360, 100.0],
  ["M7", 58.160, 100.0],
  ["M7", 68.960, 100.0],
  ["M7", 79.760, 100.0],
  ["M7", 90.560, 100.0],
  ["M7", 101.360, 100.0],
  ["M7", 112.160, 100.0],
  ["M7", 122.960, 100.0],
  ["M7", 133.760, 100.0],
  ["M7", 144.560, 100.0],
  ["M7", 155.360, 100.0],
  ["M7", 166.160, 100.0],
  ["M7", 176.960, 100.0],
  ["M7", 187.760, 100.0],
  ["M7", 198.560, 100.0],
  ["M7", 209.360, 100.0],
  ["M7", 220.160, 100.0],
  ["M7", 230.960, 100.0],
  ["M7", 241.760, 100.0],
  ["M7", 252.560, 100.0],
  ["M7", 4.160, 120.0],
  ["M7", 14.960, 120.0],
  ["M7", 25.760, 120.0],
  ["M7", 36.560, 120.0],
  ["M7", 47.360, 120.0],
  ["M7", 58.160, 120.0],
  ["M7", 68.960, 120.0],
  ["M7", 79.760, 120.0],
  ["M7", 90.560, 120.0],
  ["M7", 101.360, 120.0],
  ["M7", 112.160, 120.0],
  ["M7", 122.960, 120.0],
  ["M7", 133.760, 120.0],
  ["M7", 144.560, 120.0],
  ["M7", 155.360, 120.0],
  ["M7", 166.160, 120.0],
  ["M7", 176.960, 120.0],
  ["M7", 187.760, 120.0],
  ["M7", 198.560, 120.0],
  ["M7", 209.360, 120.0],
  ["M7", 220.160, 120.0],
  ["M7", 230.960, 120.0],
  ["M7", 241.760, 120.0],
  ["M7", 252.560, 120.0],
  ["M7", 4.160, 140.0],
  ["M7", 14.960, 140.0],
  ["M7", 25.760, 140.0],
  ["M7", 36.560, 140.0],
  ["M7", 47.360, 140.0],
  ["M7", 58.160, 140.0],
  ["M7", 68.960, 140.0],
  ["M7", 79.760, 140.0],
  ["M7", 90.560, 140.0],
  ["M7", 101.360, 140.0],
  ["M7", 112.160, 140.0],
  ["M7", 122.960, 140.0],
  ["M7", 133.760, 140.0],
  ["M7", 144.560, 140.0],
  ["M7", 155.360, 140.0],
  ["M7", 166.160, 140.0],
  ["M7", 176.960, 140.0],
  ["M7", 187.760, 140.0],
  ["M7", 198.560, 140.0],
  ["M7", 209.360, 140.0],
  ["M7", 220.160, 140.0],
  ["M7", 230.960, 140.0],
  ["M7", 241.760, 140.0],
  ["M7", 252.560, 140.0],
  ["M7", 4.160, 160.0],
  ["M7", 14.960, 160.0],
  ["M7", 25.760, 160.0],
  ["M7", 36.560, 160.0],
  ["M7", 47.360, 160.0],
  ["M7", 58.160, 160.0],
  ["M7", 68.960, 160.0],
  ["M7", 79.760, 160.0],
  ["M7", 90.560, 160.0],
  ["M7", 101.360, 160.0],
  ["M7", 112.160, 160.0],
  ["M7", 122.960, 160.0],
  ["M7", 133.760, 160.0],
  ["M7", 144.560, 160.0],
  ["M7", 155.360, 160.0],
  ["M7", 166.160, 160.0],
  ["M7", 176.960, 160.0],
  ["M7", 187.760, 160.0],
  ["M7", 198.560, 160.0],
  ["M7", 209.360, 160.0],
  ["M7", 220.160, 160.0],
  ["M7", 230.960, 160.0],
  ["M7", 241.760, 160.0],
  ["M7", 252.560, 160.0]
]

# The block's grid gets 1% of the 2% drop budget, and the parent keeps the
# other 1%.
[[goal]]
figure = "ir_drop_pct"
max = 1
