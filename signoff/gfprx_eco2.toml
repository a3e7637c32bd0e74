include = "signoff/gfprx.limits.toml"
design = "build/eco2/design.json"
patience = 3

# EXTRA BENCHES OF RELEASE 1.4.1
# The sign-off configuration's three extra benches, on the patched copy.
[[extra_bench]]
top = "gfprx_tb"
files = ["build/eco2/src/macros/ICGx1_ASAP7_75t_R.sv", "build/eco2/src/macros/fakeram_256x128.sv",
         "build/eco2/src/macros/fakeregfile_128x64.sv", "build/eco2/src/macros/fakeregfile_64x64.sv",
         "build/eco2/src/model/gfprx_model_pkg.sv", "build/eco2/src/tb/gfprx_tb_pkg.sv", "build/eco2/src/tb/gfprx_tb.sv"]
inc = ["build/eco2/src/tb"]
timescale = "1ns/1ps"
defines = ["GFPRX_N_TRIB=20"]
plusargs = ["+test=enable_registers", "+test=enable_traffic"]

[[extra_bench]]
top = "gfprx_power_tb"
files = ["build/eco2/src/macros/ICGx1_ASAP7_75t_R.sv", "build/eco2/src/macros/fakeram_256x128.sv",
         "build/eco2/src/macros/fakeregfile_128x64.sv", "build/eco2/src/macros/fakeregfile_64x64.sv",
         "build/eco2/src/model/gfprx_model_pkg.sv", "build/eco2/src/tb/gfprx_tb_pkg.sv",
         "build/eco2/src/tb_power/gfprx_power_tb.sv"]
inc = ["build/eco2/src/tb_power"]
timescale = "1ns/1ps"
plusargs = ["+test=commit_sweep", "+test=bank_reads", "+test=register_hold", "+test=reset_hold",
            "+test=reset_counts", "+test=event_counts", "+test=reset_calendar", "+test=rehunt_joins"]

[[extra_bench]]
top = "gfprx_power_tb"
files = ["build/eco2/src/macros/ICGx1_ASAP7_75t_R.sv", "build/eco2/src/macros/fakeram_256x128.sv",
         "build/eco2/src/macros/fakeregfile_128x64.sv", "build/eco2/src/macros/fakeregfile_64x64.sv",
         "build/eco2/src/model/gfprx_model_pkg.sv", "build/eco2/src/tb/gfprx_tb_pkg.sv",
         "build/eco2/src/tb_power/gfprx_power_tb.sv"]
inc = ["build/eco2/src/tb_power"]
timescale = "1ns/1ps"
defines = ["GFPRX_N_TRIB=20"]
plusargs = ["+test=reset_counts", "+test=reset_sweep", "+test=rehunt_joins", "+test=rehunt_close"]

# RELEASE 1.5 RUNS
# STATUS bit 21 and the CONFIG revision, added to the gated-logic bench by
# eco/tb_power.patch. The revision run at N_TRIB = 20 stands in
# eco/size_bench.toml, because the mutant check reads the design without a
# bench's defines and would run it on the design at N_TRIB = 8.
[[extra_bench]]
top = "gfprx_power_tb"
files = ["build/eco2/src/macros/ICGx1_ASAP7_75t_R.sv", "build/eco2/src/macros/fakeram_256x128.sv",
         "build/eco2/src/macros/fakeregfile_128x64.sv", "build/eco2/src/macros/fakeregfile_64x64.sv",
         "build/eco2/src/model/gfprx_model_pkg.sv", "build/eco2/src/tb/gfprx_tb_pkg.sv",
         "build/eco2/src/tb_power/gfprx_power_tb.sv"]
inc = ["build/eco2/src/tb_power"]
timescale = "1ns/1ps"
plusargs = ["+test=alignment_events", "+test=alignment_overflow", "+test=alignment_window",
            "+test=alignment_resets", "+test=revision"]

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
model = ["build/eco2/src/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco2/src/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco2/src/macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
