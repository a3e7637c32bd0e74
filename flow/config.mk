export DESIGN_NAME = gfprx
export DESIGN_NICKNAME = gfprx
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_ROOT)/flow

# SYNTHESIS
# The netlist comes from the project's own synthesis step, so the flow only
# loads it. SYNTH_NETLIST and FLOW_SDC are passed by the project Makefile.
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export VERILOG_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# LIBRARIES AND CORNERS
# The SRAM views are typical only and serve both corners.
MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The register files ship no layout.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export TARGET_UTILIZATION = 56
export CORE_MARGIN = 2.16
export FROZEN_CORE_UM = 253.26 167.67
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# SPARES
# Groups of spare cells are placed before the taps, and stay where they are
# through every later step.
export PRE_TAPCELL_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_GROUPS = 109
export SPARE_FLOPS = 109

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREES
# The trees are built by the project's script before the stock step, which
# keeps them. The constraints are read again on the built tree ahead of
# timing repair, from the flow's own copy of their path.
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export PROJECT_SDC = $(FLOW_SDC)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_ARGS = -keep_tree -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# REPAIR
# Hold is repaired on estimated wires and missed by up to 2 ps once they are
# extracted, so repair keeps 3 ps in hand.
export HOLD_SLACK_MARGIN = 3

# ROUTING
# Signals start on M2, and M1 keeps the cells' pins and the rails. Router
# wires on M1 met the pins' shapes a few nm off their centre, and the notch
# patches that closed the gap left M1 wider than the V0 under it, which the
# kit's rule V0.M1.AUX.3 forbids (run record for the DRC class).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl
