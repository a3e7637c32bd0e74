# SIMULATOR
# Poppy compiles and runs at once, in four states, and exits nonzero on
# $error, $fatal or a failed assertion. The wall-clock limit turns a hung
# run into a failure.
SIM_THREADS ?= 3
SIM_WALL_S ?= 900
SIM_RUN = timeout $(SIM_WALL_S) $(SIM_EXE) sim --threads $(SIM_THREADS) --seed 1
SIM_MACROS := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,macros/$(macro).sv)

# GATE-LEVEL MODELS
# The kit's RVT models, written again under the LVT and SLVT names. A
# netlist runs from X with its specify blocks off.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = python3 scripts/cell_models.py --kit $(CELL_MODEL_DIR) -o $(1)/cells.v
SIM_NETLIST_OPTIONS := -nospecify

# VERDICT
# Passes only on a zero exit and a PASS line. A run that ends without a
# verdict line is a failure too.
define SIM_VERDICT
status=$$?; grep -hs '$(3)' $(1); \
  if [ $$status -eq 0 ] && grep -qs '^$(2) PASS' $(1); then true; else \
    grep -qs "^$(2) " $(1) || { tail -20 $(1) 2>/dev/null; echo "$(2) FAIL: the run ended with status $$status and no verdict"; }; \
    false; fi
endef

# SCAN SHIFT
# $(1) work folder, $(2) stitched netlist, $(3) chain list
define SCAN_SHIFT
( rm -rf $(1) && mkdir -p $(1) && $(call CELL_MODELS,$(1)) && \
  python3 scripts/scan_chains.py --netlist $(2) --chains $(3) -o $(1)/scan_chains.svh && \
  $(SIM_RUN) $(SIM_NETLIST_OPTIONS) --top scan_shift_tb +incdir+$(1) $(1)/cells.v $(SIM_MACROS) $(2) \
    tests/scan_shift_tb.sv > $(1)/sim.log 2>&1; \
  $(call SIM_VERDICT,$(1)/sim.log,SCAN SHIFT,^chain \|^SCAN SHIFT) )
endef

# UNKNOWN OUTPUTS AFTER RESET
# $(1) work folder, $(2) design files, $(3) simulator options, $(4) a
# command to run first. One shell command, so that a target can run several
# and fail at the end.
define RESET_X
( mkdir -p $(1) && rm -f $(1)/sim.log && $(if $(4),$(4) && )\
  $(SIM_RUN) $(3) --top reset_x_tb $(2) $(SIM_MACROS) tests/reset_x_tb.sv > $(1)/sim.log 2>&1; \
  $(call SIM_VERDICT,$(1)/sim.log,RESET X,^RESET X\| unknown in \| known in \|outputs unknown before) )
endef

RESET_X_RTL = $(call RESET_X,$(1),$(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_SOURCES) macros/ICGx1_ASAP7_75t_R.sv)
RESET_X_NETLIST = $(call RESET_X,$(1),$(1)/cells.v $(2),$(SIM_NETLIST_OPTIONS),$(call CELL_MODELS,$(1)))

# OPEN CYCLES OF THE CLOCK GATES
# $(1) work folder with the gate list, $(2) log, $(3) core clock period in
# ns. The bench's workload run on the RTL, below a top that counts each
# gate's open cycles.
define POWER_DUTY
$(SIM_RUN) --timescale 1ns/1ps --top power_duty_tb +incdir+tb +incdir+$(1) $(addprefix +incdir+,$(RTL_INCLUDES)) \
  $(RTL_SOURCES) macros/ICGx1_ASAP7_75t_R.sv $(SIM_MACROS) model/gfprx_model_pkg.sv tb/gfprx_tb_pkg.sv tb/gfprx_tb.sv \
  tests/power_duty_tb.sv +test=workload +period_ns=$(3) > $(2) 2>&1
endef

# LOCKSTEP
# One lockstep run as a template for scripts/lockstep_rtl.py, which fills
# in {args} (an argument file of sources, include folders, defines and
# plusargs), {top} and {timescale}. A random start gives every register
# of {dut} and below a random two-state value from {seed}.
LOCKSTEP_SIM = $(SIM_RUN) --timescale {timescale} --top {top} -f {args}
LOCKSTEP_RANDOM_START = --seed {seed} --two-state=random:{seed} --two-state-module {dut}
