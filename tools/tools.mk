# SYNTHESIS
# gatesyn runs tools/synth.tcl with the stage folder and the constraints.
SYNTH_EXE := gatesyn
SYNTH = $(SYNTH_EXE) tools/synth.tcl

# PLACE AND ROUTE
# laypnr takes OpenROAD's command line and Tcl, and runs the stock flow's
# scripts. Its databases are written as DEF for OpenROAD and sign-off.
PNR_EXE := /usr/local/bin/laypnr
PNR = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit

# EQUIVALENCE
# The reference is written from the RTL by the synthesis tool, without the
# scan outputs, and eqcheck compares the flow's netlist with it. A fourth
# argument names other RTL sources for the reference.
EQCHECK_EXE := eqcheck
EQCHECK_WALL_S := 3600
define EQUIVALENCE
rm -rf $(1)/in && mkdir -p $(1)/in
$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(or $(4),$(RTL_SOURCES)) > $(1)/ref.log 2>&1
python3 tools/eqcheck_job.py --top $(TOP) --netlist $(2) --stages $(3) --findings $(1)/in/ref.findings --work $(1) \
  --clocks "$(CLOCK_PORTS)" --wall $(EQCHECK_WALL_S) --threads $(NUM_CORES) $(EQUIVALENCE_LIBS)
cd $$(readlink -f $(1)) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -5 eqcheck.log; exit $$status
endef

# SIMULATION
SIM_EXE := poppy

# GLOBAL ROUTE CONGESTION
# $(call GRT_CONGESTION,LOG,OUT): the last congestion table that laypnr's
# global route prints in the stage log (GRT-0096). It prints the table on
# every run, with or without overflow, whereas its congestion report file
# is written only when overflow remains. A log without the table fails.
define GRT_CONGESTION
awk '/GRT-0096\] Final congestion report/ {table = ""; keep = 1} keep {table = table $$0 "\n"} \
  keep && /^Total/ {keep = 0; last = table} END {if (last == "") exit 1; printf "%s", last}' $(1) > $(2) || \
  { echo "GLOBAL ROUTE FAIL no congestion table in $(1)"; rm -f $(2); exit 1; }
grep "^Total" $(2)
endef
