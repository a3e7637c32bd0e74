include = ["signoff/gfprx.limits.toml", "signoff/gfprx_common.toml"]
design = "design.json"

# MODES
# core_clk at 941.18 ps, 1.0625 GHz. func.sdc reads the period from
# CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941.18" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "941.18" }

# POWER RECOVERY, RELEASE 1.3
# On the workload at TT: the block 30% below release 1.2's 103.7 mW, and
# its standard cells 10% below 1.2's 38.4 mW, so that the cut does not rest
# on the macros alone.
[[goal]]
figure = "power_mw"
max = 72.6

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 34.6
