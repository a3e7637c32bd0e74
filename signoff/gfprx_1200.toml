include = ["signoff/gfprx_1200.limits.toml", "signoff/gfprx_common.toml"]
design = "design_1200.json"

# THE 1.2 GHZ GRADE
# The same layout, with core_clk at 833.33 ps and the core port budgets
# scaled with it. The design description is design.json but for core_clk's
# period and target at 0.83333 ns, so that the bench, the throughput figure
# and the power workload run at the grade's period.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833.33" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833.33" }

# The power goals of the grade come with its closure plan; until then its
# power is measured, not bounded.
