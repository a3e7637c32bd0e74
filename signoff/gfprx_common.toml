# WHAT BOTH SPEED GRADES SHARE
# gfprx (core_clk at 941.18 ps) and gfprx_1200 (833.33 ps) judge the one
# layout with the same files, benches, macros, scan, crossings and power
# sources. Each includes this file beside its own locked limits, and sets
# the period in its modes' variables.
patience = 3

# A placed database can stand in for the final one, for a logic run ahead
# of the layout (-D layout=build/place/gfprx.def), and another build folder
# for the whole layout (-D build=FOLDER -D layout=FOLDER/final/gfprx.def).
[vars]
build = "build"
layout = "build/final/gfprx.def"

[files]
synth = "$build/synth/gfprx.v"
def = "$layout"
gds = "$build/final/gfprx.gds"

[routing]
top_supply_layer = "M7"

# TESTBENCH AT N_TRIB = 20
# A bench may not override the top's parameters, so this one sets the
# define that gives N_TRIB its default. It runs the channel enable register
# checks and traffic at the largest accepted size.
[[extra_bench]]
top = "gfprx_tb"
files = ["macros/ICGx1_ASAP7_75t_R.sv", "macros/fakeram_256x128.sv", "macros/fakeregfile_128x64.sv",
         "macros/fakeregfile_64x64.sv", "model/gfprx_model_pkg.sv", "tb/gfprx_tb_pkg.sv", "tb/gfprx_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
defines = ["GFPRX_N_TRIB=20"]
plusargs = ["+test=enable_registers", "+test=enable_traffic"]

# TESTBENCH FOR THE GATED LOGIC
# Calendar commits in each core cycle around a multiframe start, and the
# buffer reads, registers, counters and resets behind the release 1.3 clock
# gates, all judged at the ports: a reset in traffic followed by exact
# counters, the global event counters and the tributary sizes through a
# reset, and re-hunts that fill the scheduler's join queue.
[[extra_bench]]
top = "gfprx_power_tb"
files = ["macros/ICGx1_ASAP7_75t_R.sv", "macros/fakeram_256x128.sv", "macros/fakeregfile_128x64.sv",
         "macros/fakeregfile_64x64.sv", "model/gfprx_model_pkg.sv", "tb/gfprx_tb_pkg.sv",
         "tb_power/gfprx_power_tb.sv"]
inc = ["tb_power"]
timescale = "1ns/1ps"
plusargs = ["+test=commit_sweep", "+test=bank_reads", "+test=register_hold", "+test=reset_hold",
            "+test=reset_counts", "+test=event_counts", "+test=reset_calendar", "+test=rehunt_joins"]

# The resets in traffic and the re-hunts at N_TRIB = 20, so that the
# channel lists, statistics accumulators and join queue entries that exist
# only at that size carry traffic through a reset and fill. reset_sweep
# resets at four sweeper positions, so that every channel's accumulators
# hold counts at one of its resets. rehunt_close spaces the re-hunts by 25
# frames, so that one can meet a channel whose framer went in frame from a
# FAS in the frames where the model still held the tributaries.
[[extra_bench]]
top = "gfprx_power_tb"
files = ["macros/ICGx1_ASAP7_75t_R.sv", "macros/fakeram_256x128.sv", "macros/fakeregfile_128x64.sv",
         "macros/fakeregfile_64x64.sv", "model/gfprx_model_pkg.sv", "tb/gfprx_tb_pkg.sv",
         "tb_power/gfprx_power_tb.sv"]
inc = ["tb_power"]
timescale = "1ns/1ps"
defines = ["GFPRX_N_TRIB=20"]
plusargs = ["+test=reset_counts", "+test=reset_sweep", "+test=rehunt_joins", "+test=rehunt_close"]

# STATUS BIT 21 AND THE CONFIG REVISION
# The runs of release 1.5: re-hunts by marker mismatch and by overflow in
# traffic, no set by frame or multiframe loss alone, the clearing write's
# window at the ports, core and ring resets, and the revision field. The
# revision run at N_TRIB = 20 stands in tb_power/size_bench.toml, because
# the mutant check reads the design without a bench's defines.
[[extra_bench]]
top = "gfprx_power_tb"
files = ["macros/ICGx1_ASAP7_75t_R.sv", "macros/fakeram_256x128.sv", "macros/fakeregfile_128x64.sv",
         "macros/fakeregfile_64x64.sv", "model/gfprx_model_pkg.sv", "tb/gfprx_tb_pkg.sv",
         "tb_power/gfprx_power_tb.sv"]
inc = ["tb_power"]
timescale = "1ns/1ps"
plusargs = ["+test=alignment_events", "+test=alignment_overflow", "+test=alignment_window",
            "+test=alignment_resets", "+test=revision"]

# RELOCK WITH CM BELOW P_T
# Three channels at a Cm of 85% to 95% of P_t, and one loss of the
# multiframe early in a multiframe: a wrong OMFI, a frame start without its
# marker or a stray marker on one lane. Besides the model, every packet that
# leaves without out_error must equal a client frame sent on its channel.
[[extra_bench]]
top = "gfprx_power_tb"
files = ["macros/ICGx1_ASAP7_75t_R.sv", "macros/fakeram_256x128.sv", "macros/fakeregfile_128x64.sv",
         "macros/fakeregfile_64x64.sv", "model/gfprx_model_pkg.sv", "tb/gfprx_tb_pkg.sv",
         "tb_power/gfprx_power_tb.sv"]
inc = ["tb_power"]
timescale = "1ns/1ps"
plusargs = ["+test=relock_omfi", "+test=relock_frame", "+test=relock_marker"]

# RING AND LANE DOMAINS RESET ALONE
# rst_n while core_clk is held: an access sent in the ring node's first
# cycle after the ring's release, at both parities of the access count, a
# clearing STATUS write as the last access, and lane resets in traffic at
# sixteen words of an ODUC frame with every packet checked byte for byte.
# domain_lanes_zero stops core_clk where every lane's read pointer is zero,
# three times with a frame start among the 16 words that the lanes capture
# after their release.
[[extra_bench]]
top = "gfprx_power_tb"
files = ["macros/ICGx1_ASAP7_75t_R.sv", "macros/fakeram_256x128.sv", "macros/fakeregfile_128x64.sv",
         "macros/fakeregfile_64x64.sv", "model/gfprx_model_pkg.sv", "tb/gfprx_tb_pkg.sv",
         "tb_power/gfprx_power_tb.sv"]
inc = ["tb_power"]
timescale = "1ns/1ps"
plusargs = ["+test=domain_ring", "+test=domain_lanes", "+test=domain_lanes_zero"]

# COVERAGE
# Release 1.3 clocks the standby calendar only in reset and in the cycle of a
# calendar write, and a calendar write needs an address below slot 20, so
# the write's implicit hold branch, which 1.2's load enable reached in every
# other cycle, has no input that reaches it.
[[coverage.exclude]]
module = "gfprx_slot"
text = ["end else if (cal_slot < 5'(SLOTS)) begin"]
reason = "the standby gate opens only in reset or with cal_write, which standby_hit sets only for slots below 20"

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
from = ["u_lane*.overflow_toggle"]
reason = "the lane overflow toggle, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_ready_sync.released", "u_lane*.hold_seen"]
reason = "the core's view of the lane reset, back into the lane clock, where the lane waits for it after its reset"

[[crossing]]
scheme = "reset"
from = ["u_lane*.u_lane_reset.rst_n_sync", "u_ring.u_ring_reset.rst_n_sync"]
reason = "the lane and ring reset states clear the core's release synchronizers asynchronously, which release two core_clk edges later"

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
  ["M7", 10.584, 10.0],
  ["M7", 15.984, 10.0],
  ["M7", 21.384, 10.0],
  ["M7", 26.784, 10.0],
  ["M7", 32.184, 10.0],
  ["M7", 37.584, 10.0],
  ["M7", 42.984, 10.0],
  ["M7", 48.384, 10.0],
  ["M7", 53.784, 10.0],
  ["M7", 59.184, 10.0],
  ["M7", 64.584, 10.0],
  ["M7", 69.984, 10.0],
  ["M7", 75.384, 10.0],
  ["M7", 80.784, 10.0],
  ["M7", 86.184, 10.0],
  ["M7", 91.584, 10.0],
  ["M7", 96.984, 10.0],
  ["M7", 102.384, 10.0],
  ["M7", 107.784, 10.0],
  ["M7", 113.184, 10.0],
  ["M7", 118.584, 10.0],
  ["M7", 123.984, 10.0],
  ["M7", 129.384, 10.0],
  ["M7", 134.784, 10.0],
  ["M7", 140.184, 10.0],
  ["M7", 145.584, 10.0],
  ["M7", 150.984, 10.0],
  ["M7", 156.384, 10.0],
  ["M7", 161.784, 10.0],
  ["M7", 167.184, 10.0],
  ["M7", 172.584, 10.0],
  ["M7", 177.984, 10.0],
  ["M7", 183.384, 10.0],
  ["M7", 188.784, 10.0],
  ["M7", 194.184, 10.0],
  ["M7", 199.584, 10.0],
  ["M7", 204.984, 10.0],
  ["M7", 210.384, 10.0],
  ["M7", 215.784, 10.0],
  ["M7", 221.184, 10.0],
  ["M7", 226.584, 10.0],
  ["M7", 231.984, 10.0],
  ["M7", 237.384, 10.0],
  ["M7", 242.784, 10.0],
  ["M7", 248.184, 10.0],
  ["M7", 253.584, 10.0],
  ["M7", 5.184, 30.0],
  ["M7", 10.584, 30.0],
  ["M7", 15.984, 30.0],
  ["M7", 21.384, 30.0],
  ["M7", 26.784, 30.0],
  ["M7", 32.184, 30.0],
  ["M7", 37.584, 30.0],
  ["M7", 42.984, 30.0],
  ["M7", 48.384, 30.0],
  ["M7", 53.784, 30.0],
  ["M7", 59.184, 30.0],
  ["M7", 64.584, 30.0],
  ["M7", 69.984, 30.0],
  ["M7", 75.384, 30.0],
  ["M7", 80.784, 30.0],
  ["M7", 86.184, 30.0],
  ["M7", 91.584, 30.0],
  ["M7", 96.984, 30.0],
  ["M7", 102.384, 30.0],
  ["M7", 107.784, 30.0],
  ["M7", 113.184, 30.0],
  ["M7", 118.584, 30.0],
  ["M7", 123.984, 30.0],
  ["M7", 129.384, 30.0],
  ["M7", 134.784, 30.0],
  ["M7", 140.184, 30.0],
  ["M7", 145.584, 30.0],
  ["M7", 150.984, 30.0],
  ["M7", 156.384, 30.0],
  ["M7", 161.784, 30.0],
  ["M7", 167.184, 30.0],
  ["M7", 172.584, 30.0],
  ["M7", 177.984, 30.0],
  ["M7", 183.384, 30.0],
  ["M7", 188.784, 30.0],
  ["M7", 194.184, 30.0],
  ["M7", 199.584, 30.0],
  ["M7", 204.984, 30.0],
  ["M7", 210.384, 30.0],
  ["M7", 215.784, 30.0],
  ["M7", 221.184, 30.0],
  ["M7", 226.584, 30.0],
  ["M7", 231.984, 30.0],
  ["M7", 237.384, 30.0],
  ["M7", 242.784, 30.0],
  ["M7", 248.184, 30.0],
  ["M7", 253.584, 30.0],
  ["M7", 5.184, 50.0],
  ["M7", 10.584, 50.0],
  ["M7", 15.984, 50.0],
  ["M7", 21.384, 50.0],
  ["M7", 26.784, 50.0],
  ["M7", 32.184, 50.0],
  ["M7", 37.584, 50.0],
  ["M7", 42.984, 50.0],
  ["M7", 48.384, 50.0],
  ["M7", 53.784, 50.0],
  ["M7", 59.184, 50.0],
  ["M7", 64.584, 50.0],
  ["M7", 69.984, 50.0],
  ["M7", 75.384, 50.0],
  ["M7", 80.784, 50.0],
  ["M7", 86.184, 50.0],
  ["M7", 91.584, 50.0],
  ["M7", 96.984, 50.0],
  ["M7", 102.384, 50.0],
  ["M7", 107.784, 50.0],
  ["M7", 113.184, 50.0],
  ["M7", 118.584, 50.0],
  ["M7", 123.984, 50.0],
  ["M7", 129.384, 50.0],
  ["M7", 134.784, 50.0],
  ["M7", 140.184, 50.0],
  ["M7", 145.584, 50.0],
  ["M7", 150.984, 50.0],
  ["M7", 156.384, 50.0],
  ["M7", 161.784, 50.0],
  ["M7", 167.184, 50.0],
  ["M7", 172.584, 50.0],
  ["M7", 177.984, 50.0],
  ["M7", 183.384, 50.0],
  ["M7", 188.784, 50.0],
  ["M7", 194.184, 50.0],
  ["M7", 199.584, 50.0],
  ["M7", 204.984, 50.0],
  ["M7", 210.384, 50.0],
  ["M7", 215.784, 50.0],
  ["M7", 221.184, 50.0],
  ["M7", 226.584, 50.0],
  ["M7", 231.984, 50.0],
  ["M7", 237.384, 50.0],
  ["M7", 242.784, 50.0],
  ["M7", 248.184, 50.0],
  ["M7", 253.584, 50.0],
  ["M7", 5.184, 70.0],
  ["M7", 10.584, 70.0],
  ["M7", 15.984, 70.0],
  ["M7", 21.384, 70.0],
  ["M7", 26.784, 70.0],
  ["M7", 32.184, 70.0],
  ["M7", 37.584, 70.0],
  ["M7", 42.984, 70.0],
  ["M7", 48.384, 70.0],
  ["M7", 53.784, 70.0],
  ["M7", 59.184, 70.0],
  ["M7", 64.584, 70.0],
  ["M7", 69.984, 70.0],
  ["M7", 75.384, 70.0],
  ["M7", 80.784, 70.0],
  ["M7", 86.184, 70.0],
  ["M7", 91.584, 70.0],
  ["M7", 96.984, 70.0],
  ["M7", 102.384, 70.0],
  ["M7", 107.784, 70.0],
  ["M7", 113.184, 70.0],
  ["M7", 118.584, 70.0],
  ["M7", 123.984, 70.0],
  ["M7", 129.384, 70.0],
  ["M7", 134.784, 70.0],
  ["M7", 140.184, 70.0],
  ["M7", 145.584, 70.0],
  ["M7", 150.984, 70.0],
  ["M7", 156.384, 70.0],
  ["M7", 161.784, 70.0],
  ["M7", 167.184, 70.0],
  ["M7", 172.584, 70.0],
  ["M7", 177.984, 70.0],
  ["M7", 183.384, 70.0],
  ["M7", 188.784, 70.0],
  ["M7", 194.184, 70.0],
  ["M7", 199.584, 70.0],
  ["M7", 204.984, 70.0],
  ["M7", 210.384, 70.0],
  ["M7", 215.784, 70.0],
  ["M7", 221.184, 70.0],
  ["M7", 226.584, 70.0],
  ["M7", 231.984, 70.0],
  ["M7", 237.384, 70.0],
  ["M7", 242.784, 70.0],
  ["M7", 248.184, 70.0],
  ["M7", 253.584, 70.0],
  ["M7", 5.184, 90.0],
  ["M7", 10.584, 90.0],
  ["M7", 15.984, 90.0],
  ["M7", 21.384, 90.0],
  ["M7", 26.784, 90.0],
  ["M7", 32.184, 90.0],
  ["M7", 37.584, 90.0],
  ["M7", 42.984, 90.0],
  ["M7", 48.384, 90.0],
  ["M7", 53.784, 90.0],
  ["M7", 59.184, 90.0],
  ["M7", 64.584, 90.0],
  ["M7", 69.984, 90.0],
  ["M7", 75.384, 90.0],
  ["M7", 80.784, 90.0],
  ["M7", 86.184, 90.0],
  ["M7", 91.584, 90.0],
  ["M7", 96.984, 90.0],
  ["M7", 102.384, 90.0],
  ["M7", 107.784, 90.0],
  ["M7", 113.184, 90.0],
  ["M7", 118.584, 90.0],
  ["M7", 123.984, 90.0],
  ["M7", 129.384, 90.0],
  ["M7", 134.784, 90.0],
  ["M7", 140.184, 90.0],
  ["M7", 145.584, 90.0],
  ["M7", 150.984, 90.0],
  ["M7", 156.384, 90.0],
  ["M7", 161.784, 90.0],
  ["M7", 167.184, 90.0],
  ["M7", 172.584, 90.0],
  ["M7", 177.984, 90.0],
  ["M7", 183.384, 90.0],
  ["M7", 188.784, 90.0],
  ["M7", 194.184, 90.0],
  ["M7", 199.584, 90.0],
  ["M7", 204.984, 90.0],
  ["M7", 210.384, 90.0],
  ["M7", 215.784, 90.0],
  ["M7", 221.184, 90.0],
  ["M7", 226.584, 90.0],
  ["M7", 231.984, 90.0],
  ["M7", 237.384, 90.0],
  ["M7", 242.784, 90.0],
  ["M7", 248.184, 90.0],
  ["M7", 253.584, 90.0],
  ["M7", 5.184, 110.0],
  ["M7", 10.584, 110.0],
  ["M7", 15.984, 110.0],
  ["M7", 21.384, 110.0],
  ["M7", 26.784, 110.0],
  ["M7", 32.184, 110.0],
  ["M7", 37.584, 110.0],
  ["M7", 42.984, 110.0],
  ["M7", 48.384, 110.0],
  ["M7", 53.784, 110.0],
  ["M7", 59.184, 110.0],
  ["M7", 64.584, 110.0],
  ["M7", 69.984, 110.0],
  ["M7", 75.384, 110.0],
  ["M7", 80.784, 110.0],
  ["M7", 86.184, 110.0],
  ["M7", 91.584, 110.0],
  ["M7", 96.984, 110.0],
  ["M7", 102.384, 110.0],
  ["M7", 107.784, 110.0],
  ["M7", 113.184, 110.0],
  ["M7", 118.584, 110.0],
  ["M7", 123.984, 110.0],
  ["M7", 129.384, 110.0],
  ["M7", 134.784, 110.0],
  ["M7", 140.184, 110.0],
  ["M7", 145.584, 110.0],
  ["M7", 150.984, 110.0],
  ["M7", 156.384, 110.0],
  ["M7", 161.784, 110.0],
  ["M7", 167.184, 110.0],
  ["M7", 172.584, 110.0],
  ["M7", 177.984, 110.0],
  ["M7", 183.384, 110.0],
  ["M7", 188.784, 110.0],
  ["M7", 194.184, 110.0],
  ["M7", 199.584, 110.0],
  ["M7", 204.984, 110.0],
  ["M7", 210.384, 110.0],
  ["M7", 215.784, 110.0],
  ["M7", 221.184, 110.0],
  ["M7", 226.584, 110.0],
  ["M7", 231.984, 110.0],
  ["M7", 237.384, 110.0],
  ["M7", 242.784, 110.0],
  ["M7", 248.184, 110.0],
  ["M7", 253.584, 110.0],
  ["M7", 5.184, 130.0],
  ["M7", 10.584, 130.0],
  ["M7", 15.984, 130.0],
  ["M7", 21.384, 130.0],
  ["M7", 26.784, 130.0],
  ["M7", 32.184, 130.0],
  ["M7", 37.584, 130.0],
  ["M7", 42.984, 130.0],
  ["M7", 48.384, 130.0],
  ["M7", 53.784, 130.0],
  ["M7", 59.184, 130.0],
  ["M7", 64.584, 130.0],
  ["M7", 69.984, 130.0],
  ["M7", 75.384, 130.0],
  ["M7", 80.784, 130.0],
  ["M7", 86.184, 130.0],
  ["M7", 91.584, 130.0],
  ["M7", 96.984, 130.0],
  ["M7", 102.384, 130.0],
  ["M7", 107.784, 130.0],
  ["M7", 113.184, 130.0],
  ["M7", 118.584, 130.0],
  ["M7", 123.984, 130.0],
  ["M7", 129.384, 130.0],
  ["M7", 134.784, 130.0],
  ["M7", 140.184, 130.0],
  ["M7", 145.584, 130.0],
  ["M7", 150.984, 130.0],
  ["M7", 156.384, 130.0],
  ["M7", 161.784, 130.0],
  ["M7", 167.184, 130.0],
  ["M7", 172.584, 130.0],
  ["M7", 177.984, 130.0],
  ["M7", 183.384, 130.0],
  ["M7", 188.784, 130.0],
  ["M7", 194.184, 130.0],
  ["M7", 199.584, 130.0],
  ["M7", 204.984, 130.0],
  ["M7", 210.384, 130.0],
  ["M7", 215.784, 130.0],
  ["M7", 221.184, 130.0],
  ["M7", 226.584, 130.0],
  ["M7", 231.984, 130.0],
  ["M7", 237.384, 130.0],
  ["M7", 242.784, 130.0],
  ["M7", 248.184, 130.0],
  ["M7", 253.584, 130.0],
  ["M7", 5.184, 150.0],
  ["M7", 10.584, 150.0],
  ["M7", 15.984, 150.0],
  ["M7", 21.384, 150.0],
  ["M7", 26.784, 150.0],
  ["M7", 32.184, 150.0],
  ["M7", 37.584, 150.0],
  ["M7", 42.984, 150.0],
  ["M7", 48.384, 150.0],
  ["M7", 53.784, 150.0],
  ["M7", 59.184, 150.0],
  ["M7", 64.584, 150.0],
  ["M7", 69.984, 150.0],
  ["M7", 75.384, 150.0],
  ["M7", 80.784, 150.0],
  ["M7", 86.184, 150.0],
  ["M7", 91.584, 150.0],
  ["M7", 96.984, 150.0],
  ["M7", 102.384, 150.0],
  ["M7", 107.784, 150.0],
  ["M7", 113.184, 150.0],
  ["M7", 118.584, 150.0],
  ["M7", 123.984, 150.0],
  ["M7", 129.384, 150.0],
  ["M7", 134.784, 150.0],
  ["M7", 140.184, 150.0],
  ["M7", 145.584, 150.0],
  ["M7", 150.984, 150.0],
  ["M7", 156.384, 150.0],
  ["M7", 161.784, 150.0],
  ["M7", 167.184, 150.0],
  ["M7", 172.584, 150.0],
  ["M7", 177.984, 150.0],
  ["M7", 183.384, 150.0],
  ["M7", 188.784, 150.0],
  ["M7", 194.184, 150.0],
  ["M7", 199.584, 150.0],
  ["M7", 204.984, 150.0],
  ["M7", 210.384, 150.0],
  ["M7", 215.784, 150.0],
  ["M7", 221.184, 150.0],
  ["M7", 226.584, 150.0],
  ["M7", 231.984, 150.0],
  ["M7", 237.384, 150.0],
  ["M7", 242.784, 150.0],
  ["M7", 248.184, 150.0],
  ["M7", 253.584, 150.0]
]
sources.VSS = [
  ["M7", 4.160, 20.0],
  ["M7", 9.560, 20.0],
  ["M7", 14.960, 20.0],
  ["M7", 20.360, 20.0],
  ["M7", 25.760, 20.0],
  ["M7", 31.160, 20.0],
  ["M7", 36.560, 20.0],
  ["M7", 41.960, 20.0],
  ["M7", 47.360, 20.0],
  ["M7", 52.760, 20.0],
  ["M7", 58.160, 20.0],
  ["M7", 63.560, 20.0],
  ["M7", 68.960, 20.0],
  ["M7", 74.360, 20.0],
  ["M7", 79.760, 20.0],
  ["M7", 85.160, 20.0],
  ["M7", 90.560, 20.0],
  ["M7", 95.960, 20.0],
  ["M7", 101.360, 20.0],
  ["M7", 106.760, 20.0],
  ["M7", 112.160, 20.0],
  ["M7", 117.560, 20.0],
  ["M7", 122.960, 20.0],
  ["M7", 128.360, 20.0],
  ["M7", 133.760, 20.0],
  ["M7", 139.160, 20.0],
  ["M7", 144.560, 20.0],
  ["M7", 149.960, 20.0],
  ["M7", 155.360, 20.0],
  ["M7", 160.760, 20.0],
  ["M7", 166.160, 20.0],
  ["M7", 171.560, 20.0],
  ["M7", 176.960, 20.0],
  ["M7", 182.360, 20.0],
  ["M7", 187.760, 20.0],
  ["M7", 193.160, 20.0],
  ["M7", 198.560, 20.0],
  ["M7", 203.960, 20.0],
  ["M7", 209.360, 20.0],
  ["M7", 214.760, 20.0],
  ["M7", 220.160, 20.0],
  ["M7", 225.560, 20.0],
  ["M7", 230.960, 20.0],
  ["M7", 236.360, 20.0],
  ["M7", 241.760, 20.0],
  ["M7", 247.160, 20.0],
  ["M7", 252.560, 20.0],
  ["M7", 4.160, 40.0],
  ["M7", 9.560, 40.0],
  ["M7", 14.960, 40.0],
  ["M7", 20.360, 40.0],
  ["M7", 25.760, 40.0],
  ["M7", 31.160, 40.0],
  ["M7", 36.560, 40.0],
  ["M7", 41.960, 40.0],
  ["M7", 47.360, 40.0],
  ["M7", 52.760, 40.0],
  ["M7", 58.160, 40.0],
  ["M7", 63.560, 40.0],
  ["M7", 68.960, 40.0],
  ["M7", 74.360, 40.0],
  ["M7", 79.760, 40.0],
  ["M7", 85.160, 40.0],
  ["M7", 90.560, 40.0],
  ["M7", 95.960, 40.0],
  ["M7", 101.360, 40.0],
  ["M7", 106.760, 40.0],
  ["M7", 112.160, 40.0],
  ["M7", 117.560, 40.0],
  ["M7", 122.960, 40.0],
  ["M7", 128.360, 40.0],
  ["M7", 133.760, 40.0],
  ["M7", 139.160, 40.0],
  ["M7", 144.560, 40.0],
  ["M7", 149.960, 40.0],
  ["M7", 155.360, 40.0],
  ["M7", 160.760, 40.0],
  ["M7", 166.160, 40.0],
  ["M7", 171.560, 40.0],
  ["M7", 176.960, 40.0],
  ["M7", 182.360, 40.0],
  ["M7", 187.760, 40.0],
  ["M7", 193.160, 40.0],
  ["M7", 198.560, 40.0],
  ["M7", 203.960, 40.0],
  ["M7", 209.360, 40.0],
  ["M7", 214.760, 40.0],
  ["M7", 220.160, 40.0],
  ["M7", 225.560, 40.0],
  ["M7", 230.960, 40.0],
  ["M7", 236.360, 40.0],
  ["M7", 241.760, 40.0],
  ["M7", 247.160, 40.0],
  ["M7", 252.560, 40.0],
  ["M7", 4.160, 60.0],
  ["M7", 9.560, 60.0],
  ["M7", 14.960, 60.0],
  ["M7", 20.360, 60.0],
  ["M7", 25.760, 60.0],
  ["M7", 31.160, 60.0],
  ["M7", 36.560, 60.0],
  ["M7", 41.960, 60.0],
  ["M7", 47.360, 60.0],
  ["M7", 52.760, 60.0],
  ["M7", 58.160, 60.0],
  ["M7", 63.560, 60.0],
  ["M7", 68.960, 60.0],
  ["M7", 74.360, 60.0],
  ["M7", 79.760, 60.0],
  ["M7", 85.160, 60.0],
  ["M7", 90.560, 60.0],
  ["M7", 95.960, 60.0],
  ["M7", 101.360, 60.0],
  ["M7", 106.760, 60.0],
  ["M7", 112.160, 60.0],
  ["M7", 117.560, 60.0],
  ["M7", 122.960, 60.0],
  ["M7", 128.360, 60.0],
  ["M7", 133.760, 60.0],
  ["M7", 139.160, 60.0],
  ["M7", 144.560, 60.0],
  ["M7", 149.960, 60.0],
  ["M7", 155.360, 60.0],
  ["M7", 160.760, 60.0],
  ["M7", 166.160, 60.0],
  ["M7", 171.560, 60.0],
  ["M7", 176.960, 60.0],
  ["M7", 182.360, 60.0],
  ["M7", 187.760, 60.0],
  ["M7", 193.160, 60.0],
  ["M7", 198.560, 60.0],
  ["M7", 203.960, 60.0],
  ["M7", 209.360, 60.0],
  ["M7", 214.760, 60.0],
  ["M7", 220.160, 60.0],
  ["M7", 225.560, 60.0],
  ["M7", 230.960, 60.0],
  ["M7", 236.360, 60.0],
  ["M7", 241.760, 60.0],
  ["M7", 247.160, 60.0],
  ["M7", 252.560, 60.0],
  ["M7", 4.160, 80.0],
  ["M7", 9.560, 80.0],
  ["M7", 14.960, 80.0],
  ["M7", 20.360, 80.0],
  ["M7", 25.760, 80.0],
  ["M7", 31.160, 80.0],
  ["M7", 36.560, 80.0],
  ["M7", 41.960, 80.0],
  ["M7", 47.360, 80.0],
  ["M7", 52.760, 80.0],
  ["M7", 58.160, 80.0],
  ["M7", 63.560, 80.0],
  ["M7", 68.960, 80.0],
  ["M7", 74.360, 80.0],
  ["M7", 79.760, 80.0],
  ["M7", 85.160, 80.0],
  ["M7", 90.560, 80.0],
  ["M7", 95.960, 80.0],
  ["M7", 101.360, 80.0],
  ["M7", 106.760, 80.0],
  ["M7", 112.160, 80.0],
  ["M7", 117.560, 80.0],
  ["M7", 122.960, 80.0],
  ["M7", 128.360, 80.0],
  ["M7", 133.760, 80.0],
  ["M7", 139.160, 80.0],
  ["M7", 144.560, 80.0],
  ["M7", 149.960, 80.0],
  ["M7", 155.360, 80.0],
  ["M7", 160.760, 80.0],
  ["M7", 166.160, 80.0],
  ["M7", 171.560, 80.0],
  ["M7", 176.960, 80.0],
  ["M7", 182.360, 80.0],
  ["M7", 187.760, 80.0],
  ["M7", 193.160, 80.0],
  ["M7", 198.560, 80.0],
  ["M7", 203.960, 80.0],
  ["M7", 209.360, 80.0],
  ["M7", 214.760, 80.0],
  ["M7", 220.160, 80.0],
  ["M7", 225.560, 80.0],
  ["M7", 230.960, 80.0],
  ["M7", 236.360, 80.0],
  ["M7", 241.760, 80.0],
  ["M7", 247.160, 80.0],
  ["M7", 252.560, 80.0],
  ["M7", 4.160, 100.0],
  ["M7", 9.560, 100.0],
  ["M7", 14.960, 100.0],
  ["M7", 20.360, 100.0],
  ["M7", 25.760, 100.0],
  ["M7", 31.160, 100.0],
  ["M7", 36.560, 100.0],
  ["M7", 41.960, 100.0],
  ["M7", 47.360, 100.0],
  ["M7", 52.760, 100.0],
  ["M7", 58.160, 100.0],
  ["M7", 63.560, 100.0],
  ["M7", 68.960, 100.0],
  ["M7", 74.360, 100.0],
  ["M7", 79.760, 100.0],
  ["M7", 85.160, 100.0],
  ["M7", 90.560, 100.0],
  ["M7", 95.960, 100.0],
  ["M7", 101.360, 100.0],
  ["M7", 106.760, 100.0],
  ["M7", 112.160, 100.0],
  ["M7", 117.560, 100.0],
  ["M7", 122.960, 100.0],
  ["M7", 128.360, 100.0],
  ["M7", 133.760, 100.0],
  ["M7", 139.160, 100.0],
  ["M7", 144.560, 100.0],
  ["M7", 149.960, 100.0],
  ["M7", 155.360, 100.0],
  ["M7", 160.760, 100.0],
  ["M7", 166.160, 100.0],
  ["M7", 171.560, 100.0],
  ["M7", 176.960, 100.0],
  ["M7", 182.360, 100.0],
  ["M7", 187.760, 100.0],
  ["M7", 193.160, 100.0],
  ["M7", 198.560, 100.0],
  ["M7", 203.960, 100.0],
  ["M7", 209.360, 100.0],
  ["M7", 214.760, 100.0],
  ["M7", 220.160, 100.0],
  ["M7", 225.560, 100.0],
  ["M7", 230.960, 100.0],
  ["M7", 236.360, 100.0],
  ["M7", 241.760, 100.0],
  ["M7", 247.160, 100.0],
  ["M7", 252.560, 100.0],
  ["M7", 4.160, 120.0],
  ["M7", 9.560, 120.0],
  ["M7", 14.960, 120.0],
  ["M7", 20.360, 120.0],
  ["M7", 25.760, 120.0],
  ["M7", 31.160, 120.0],
  ["M7", 36.560, 120.0],
  ["M7", 41.960, 120.0],
  ["M7", 47.360, 120.0],
  ["M7", 52.760, 120.0],
  ["M7", 58.160, 120.0],
  ["M7", 63.560, 120.0],
  ["M7", 68.960, 120.0],
  ["M7", 74.360, 120.0],
  ["M7", 79.760, 120.0],
  ["M7", 85.160, 120.0],
  ["M7", 90.560, 120.0],
  ["M7", 95.960, 120.0],
  ["M7", 101.360, 120.0],
  ["M7", 106.760, 120.0],
  ["M7", 112.160, 120.0],
  ["M7", 117.560, 120.0],
  ["M7", 122.960, 120.0],
  ["M7", 128.360, 120.0],
  ["M7", 133.760, 120.0],
  ["M7", 139.160, 120.0],
  ["M7", 144.560, 120.0],
  ["M7", 149.960, 120.0],
  ["M7", 155.360, 120.0],
  ["M7", 160.760, 120.0],
  ["M7", 166.160, 120.0],
  ["M7", 171.560, 120.0],
  ["M7", 176.960, 120.0],
  ["M7", 182.360, 120.0],
  ["M7", 187.760, 120.0],
  ["M7", 193.160, 120.0],
  ["M7", 198.560, 120.0],
  ["M7", 203.960, 120.0],
  ["M7", 209.360, 120.0],
  ["M7", 214.760, 120.0],
  ["M7", 220.160, 120.0],
  ["M7", 225.560, 120.0],
  ["M7", 230.960, 120.0],
  ["M7", 236.360, 120.0],
  ["M7", 241.760, 120.0],
  ["M7", 247.160, 120.0],
  ["M7", 252.560, 120.0],
  ["M7", 4.160, 140.0],
  ["M7", 9.560, 140.0],
  ["M7", 14.960, 140.0],
  ["M7", 20.360, 140.0],
  ["M7", 25.760, 140.0],
  ["M7", 31.160, 140.0],
  ["M7", 36.560, 140.0],
  ["M7", 41.960, 140.0],
  ["M7", 47.360, 140.0],
  ["M7", 52.760, 140.0],
  ["M7", 58.160, 140.0],
  ["M7", 63.560, 140.0],
  ["M7", 68.960, 140.0],
  ["M7", 74.360, 140.0],
  ["M7", 79.760, 140.0],
  ["M7", 85.160, 140.0],
  ["M7", 90.560, 140.0],
  ["M7", 95.960, 140.0],
  ["M7", 101.360, 140.0],
  ["M7", 106.760, 140.0],
  ["M7", 112.160, 140.0],
  ["M7", 117.560, 140.0],
  ["M7", 122.960, 140.0],
  ["M7", 128.360, 140.0],
  ["M7", 133.760, 140.0],
  ["M7", 139.160, 140.0],
  ["M7", 144.560, 140.0],
  ["M7", 149.960, 140.0],
  ["M7", 155.360, 140.0],
  ["M7", 160.760, 140.0],
  ["M7", 166.160, 140.0],
  ["M7", 171.560, 140.0],
  ["M7", 176.960, 140.0],
  ["M7", 182.360, 140.0],
  ["M7", 187.760, 140.0],
  ["M7", 193.160, 140.0],
  ["M7", 198.560, 140.0],
  ["M7", 203.960, 140.0],
  ["M7", 209.360, 140.0],
  ["M7", 214.760, 140.0],
  ["M7", 220.160, 140.0],
  ["M7", 225.560, 140.0],
  ["M7", 230.960, 140.0],
  ["M7", 236.360, 140.0],
  ["M7", 241.760, 140.0],
  ["M7", 247.160, 140.0],
  ["M7", 252.560, 140.0],
  ["M7", 4.160, 160.0],
  ["M7", 9.560, 160.0],
  ["M7", 14.960, 160.0],
  ["M7", 20.360, 160.0],
  ["M7", 25.760, 160.0],
  ["M7", 31.160, 160.0],
  ["M7", 36.560, 160.0],
  ["M7", 41.960, 160.0],
  ["M7", 47.360, 160.0],
  ["M7", 52.760, 160.0],
  ["M7", 58.160, 160.0],
  ["M7", 63.560, 160.0],
  ["M7", 68.960, 160.0],
  ["M7", 74.360, 160.0],
  ["M7", 79.760, 160.0],
  ["M7", 85.160, 160.0],
  ["M7", 90.560, 160.0],
  ["M7", 95.960, 160.0],
  ["M7", 101.360, 160.0],
  ["M7", 106.760, 160.0],
  ["M7", 112.160, 160.0],
  ["M7", 117.560, 160.0],
  ["M7", 122.960, 160.0],
  ["M7", 128.360, 160.0],
  ["M7", 133.760, 160.0],
  ["M7", 139.160, 160.0],
  ["M7", 144.560, 160.0],
  ["M7", 149.960, 160.0],
  ["M7", 155.360, 160.0],
  ["M7", 160.760, 160.0],
  ["M7", 166.160, 160.0],
  ["M7", 171.560, 160.0],
  ["M7", 176.960, 160.0],
  ["M7", 182.360, 160.0],
  ["M7", 187.760, 160.0],
  ["M7", 193.160, 160.0],
  ["M7", 198.560, 160.0],
  ["M7", 203.960, 160.0],
  ["M7", 209.360, 160.0],
  ["M7", 214.760, 160.0],
  ["M7", 220.160, 160.0],
  ["M7", 225.560, 160.0],
  ["M7", 230.960, 160.0],
  ["M7", 236.360, 160.0],
  ["M7", 241.760, 160.0],
  ["M7", 247.160, 160.0],
  ["M7", 252.560, 160.0]
]

# The block's grid gets 1% of the 2% drop budget, and the parent keeps the
# other 1%.
[[goal]]
figure = "ir_drop_pct"
max = 1
