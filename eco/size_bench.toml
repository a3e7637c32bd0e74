# The revision run at N_TRIB = 20, which checks CONFIG against the define
# that sets the top's default size. make eco2-bench and eco2-new-runs-fail
# run it with the ECO configuration's extra benches.
[[extra_bench]]
top = "gfprx_power_tb"
files = ["build/eco2/src/macros/ICGx1_ASAP7_75t_R.sv", "build/eco2/src/macros/fakeram_256x128.sv",
         "build/eco2/src/macros/fakeregfile_128x64.sv", "build/eco2/src/macros/fakeregfile_64x64.sv",
         "build/eco2/src/model/gfprx_model_pkg.sv", "build/eco2/src/tb/gfprx_tb_pkg.sv",
         "build/eco2/src/tb_power/gfprx_power_tb.sv"]
inc = ["build/eco2/src/tb_power"]
timescale = "1ns/1ps"
defines = ["GFPRX_N_TRIB=20"]
plusargs = ["+test=revision"]
