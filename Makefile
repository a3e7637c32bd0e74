include tools/tools.mk
include tools/sim.mk

TOP := gfprx
BUILD := build
NUM_CORES := 8

# CORE CLOCK PERIOD
# func.sdc reads the core_clk period in ps from CORE_PERIOD_PS: 941.18 for
# the 1.0625 GHz grade, 833.33 for the 1.2 GHz one. Every stage's stamp holds
# it, so a change of grade redoes the layout from synthesis.
CORE_PERIOD_PS ?= 941.18
export CORE_PERIOD_PS
export NUM_CORES
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

DESIGN_JSON ?= design.json
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
FLOW_SDC ?= constraints/flow.sdc

KEEP_MODULES := gfprx_lane_rx gfprx_deskew gfprx_slot gfprx_framer gfprx_gfp gfprx_assembler \
  gfprx_buffer_bank gfprx_regfile_2p gfprx_scheduler gfprx_stats gfprx_ring
CLOCK_PORTS := core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk

RTL_SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(DESIGN_JSON))

# LIBRARIES
# Slow corner, every Vt, and the SRAM views, which are typical only.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
FAST_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
EQUIVALENCE_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)

# STOCK FLOW
# DONT_USE_CELLS goes on the command line, where the platform cannot
# overwrite it. Flip-flops with a Q output have no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
STAGE_SETTINGS = $(DONT_USE_CELLS) core_period=$(CORE_PERIOD_PS)
ORFS_WORK := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(TOP)/base
# $(call clear_stock,PATTERNS): removes the stock flow's results, reports and
# logs that match, so that a stage reads nothing that an earlier run left.
# Each stage clears its own files and those of every stage after it.
clear_stock = rm -f $(foreach dir,$(ORFS_RESULTS) $(ORFS_REPORTS) $(ORFS_LOGS),$(addprefix $(dir)/,$(1)))
STOCK_GRT_FILES := congestion*.rpt grt_antennas.log
STOCK_ROUTE_FILES := 5_2_* 5_3_* 5_route* 6_* drt_antennas.log
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST=$(abspath $(BUILD)/synth/$(TOP).v) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

# CONTENT STAMPS
# A stage is redone when the hash of its inputs changes, not their dates. The
# stamp is rewritten only when the hash differs.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all synth floorplan global place cts grt route eco final gds views ci-flow equivalence picture clean FORCE \
  ci signoff-function signoff-early signoff-logic-placed floorplan-check floorplan-check-final model-check scan-shift reset-x \
  clock-report clock-report-test enable-window-test signoff scan-shift-final reset-x-final hold-buffers
.DELETE_ON_ERROR:
all: place

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$@,$(DESIGN_JSON) $(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(KEEP_MODULES) core_period=$(CORE_PERIOD_PS))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	printf 'set top %s\nset sources {%s}\nset include_dirs {%s}\nset unit_modules {%s}\n' \
	  $(TOP) "$(RTL_SOURCES)" "$(RTL_INCLUDES)" "$(KEEP_MODULES)" > $(@D)/sources.tcl
	$(SYNTH) $(@D) $(FUNC_SDC) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "^cells\|^area\|^registers" $(@D)/results.txt

# FLOORPLAN
# Outline, scan swap, pins, macros, lane regions, taps and power grid.
FLOW_SETTINGS := flow/config.mk flow/rc.tcl tools/tools.mk
FLOORPLAN_INPUTS := $(FLOW_SETTINGS) flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl flow/floorplan.tcl \
  flow/pdn.tcl flow/spares.tcl $(FLOW_SDC) $(FUNC_SDC)
floorplan: $(BUILD)/floorplan/$(TOP).odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$@,$< $(FLOORPLAN_INPUTS),$(STAGE_SETTINGS))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	mkdir -p $(ORFS_RESULTS)
	$(call clear_stock,[1-6]_* $(STOCK_GRT_FILES) $(STOCK_ROUTE_FILES))
	cp $(BUILD)/synth/$(TOP).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(@D)/$(TOP).sdc
	cp $(ORFS_REPORTS)/2_outline.txt $(@D)/outline.txt
	STAGE_DB=$@ $(PNR) flow/export.tcl > $(@D)/export.log 2>&1
	cat $(@D)/outline.txt

# GLOBAL PLACEMENT AND SCAN STITCH
global: $(BUILD)/place/global.odb

$(BUILD)/place/global.sha: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$@,$< $(FLOW_SETTINGS) flow/scan_stitch.tcl,$(STAGE_SETTINGS))

$(BUILD)/place/global.odb: $(BUILD)/place/global.sha
	$(call clear_stock,[3-6]_* $(STOCK_GRT_FILES) $(STOCK_ROUTE_FILES))
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $@
	cp $(ORFS_REPORTS)/3_scan_chains.txt $(@D)/scan_chains.txt
	STAGE_DB=$@ $(PNR) flow/export.tcl > $(@D)/export.log 2>&1

# RESIZE AND DETAILED PLACEMENT
place: $(BUILD)/place/timing.txt $(BUILD)/place/$(TOP).png

$(BUILD)/place/inputs.sha: $(BUILD)/place/global.odb FORCE
	$(call stamp,$@,$< $(FLOW_SETTINGS),$(STAGE_SETTINGS))

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(call clear_stock,3_4_* 3_5_* 3_place* 3_detailed_place.rpt 3_resizer.rpt [456]_* $(STOCK_GRT_FILES) $(STOCK_ROUTE_FILES))
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(ORFS_RESULTS)/3_place.odb $@
	cp $(ORFS_RESULTS)/3_place.sdc $(@D)/$(TOP).sdc
	STAGE_DB=$@ $(PNR) flow/export.tcl > $(@D)/export.log 2>&1

$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb

# CLOCK TREES AND TIMING REPAIR
# Each later stage restores its input in the stock flow's results from the
# project's copy of the stage before, since an earlier stage that is redone
# clears them even where its output stays the same.
cts: $(BUILD)/cts/$(TOP).odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$@,$< $(FLOW_SETTINGS) flow/cts.tcl flow/cts_repair.tcl flow/scan_order.tcl $(FLOW_SDC) $(FUNC_SDC),$(STAGE_SETTINGS))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(call clear_stock,[456]_* $(STOCK_GRT_FILES) $(STOCK_ROUTE_FILES))
	cp $(BUILD)/place/$(TOP).odb $(ORFS_RESULTS)/3_place.odb
	cp $(BUILD)/place/$(TOP).sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	cp $(ORFS_RESULTS)/4_cts.odb $@
	cp $(ORFS_RESULTS)/4_cts.sdc $(@D)/$(TOP).sdc
	cp $(ORFS_REPORTS)/4_scan_chains.txt $(@D)/scan_chains.txt
	STAGE_DB=$@ $(PNR) flow/export.tcl > $(@D)/export.log 2>&1

# GLOBAL ROUTE
# Global route, repair on its parasitics and antenna repair. The congestion
# figures (congestion.txt: resource, demand and overflow by layer) come from
# the table that global route prints in the stage log on every run; the
# report file of overflowing areas exists only when overflow remains, so
# the stage does not copy it.
grt: $(BUILD)/grt/$(TOP).odb

$(BUILD)/grt/inputs.sha: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$@,$< $(FLOW_SETTINGS) flow/global_route.tcl,$(STAGE_SETTINGS))

$(BUILD)/grt/$(TOP).odb: $(BUILD)/grt/inputs.sha
	rm -f $(@D)/congestion.rpt $(@D)/congestion.txt
	$(call clear_stock,[56]_* $(STOCK_GRT_FILES) $(STOCK_ROUTE_FILES))
	cp $(BUILD)/cts/$(TOP).odb $(ORFS_RESULTS)/4_cts.odb
	cp $(BUILD)/cts/$(TOP).sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(@D)/$(TOP).sdc
	$(call GRT_CONGESTION,$(ORFS_LOGS)/5_1_grt.log,$(@D)/congestion.txt)
	STAGE_DB=$@ $(PNR) flow/export.tcl > $(@D)/export.log 2>&1

# DETAILED ROUTE AND FILLER CELLS
# The router writes its DRC report on every run, empty when it leaves no
# marker; the stage has cleared the one of any earlier run.
route: $(BUILD)/route/$(TOP).odb

$(BUILD)/route/inputs.sha: $(BUILD)/grt/$(TOP).odb FORCE
	$(call stamp,$@,$< $(FLOW_SETTINGS) tools/route_repair.tcl,$(STAGE_SETTINGS))

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(call clear_stock,$(STOCK_ROUTE_FILES))
	cp $(BUILD)/grt/$(TOP).odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(BUILD)/grt/$(TOP).sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@
	cp $(ORFS_RESULTS)/5_route.sdc $(@D)/$(TOP).sdc
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(@D)/drc.rpt
	STAGE_DB=$@ $(PNR) flow/export.tcl > $(@D)/export.log 2>&1

# ECO
# Last fixes on the routed database: nets under the router's markers, cells
# whose pins got notch patches on M1, and endpoints that miss on extracted
# wires. Each is found by query, and an empty list leaves the layout as it
# is.
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
# Fill comes back in all three Vt flavours, as the stock fill step places it.
# Hold slack under the margin counts as a miss, since sign-off's extraction
# read hold up to 1.2 ps lower than the stage's own (run P1). Setup under
# its margin counts too: sign-off's record of release 1.4 allows the worst
# setup slack at SS 18.8 ps below its +67.2 ps, so +48.4 ps, and the
# stage's own extraction read setup 4.4 ps below sign-off's (run S13).
ECO_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_HOLD_MARGIN_PS := 3
ECO_SETUP_MARGIN_PS := 55
eco: $(BUILD)/eco/$(TOP).odb

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$@,$< $(BUILD)/route/drc.rpt $(FLOW_SETTINGS) flow/eco.tcl flow/global_route.tcl,$(SLOW_LIBS) $(FAST_LIBS) \
	  $(ECO_FILL_CELLS) $(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) $(STAGE_SETTINGS))

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha
	rm -f $(@D)/drc.rpt $(@D)/eco.txt
	@SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' FAST_LIBS='$(FAST_LIBS) $(MACRO_LIBS)' \
	  STAGE_DB=$(BUILD)/route/$(TOP).odb STAGE_SDC=$(BUILD)/route/$(TOP).sdc ROUTE_DRC=$(BUILD)/route/drc.rpt \
	  ECO_DB=$@ ECO_DRC=$(@D)/drc.rpt ECO_REPORT=$(@D)/eco.txt PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules FILL_CELLS='$(ECO_FILL_CELLS)' \
	  HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) DONT_USE_CELLS='$(DONT_USE_CELLS)' MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
	  $(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -5 $(@D)/eco.log; exit 1; }
	cp $(BUILD)/route/$(TOP).sdc $(@D)/$(TOP).sdc
	cat $(@D)/eco.txt

# FINAL DATABASE
# The stock final step writes the database, DEF and netlist for sign-off.
final: $(BUILD)/final/$(TOP).def

$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(TOP).odb FORCE
	$(call stamp,$@,$< $(FLOW_SETTINGS),$(STAGE_SETTINGS))

$(BUILD)/final/$(TOP).def: $(BUILD)/final/inputs.sha
	$(call clear_stock,6_*)
	cp $(BUILD)/eco/$(TOP).odb $(ORFS_RESULTS)/5_route.odb
	cp $(BUILD)/eco/$(TOP).sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(ORFS_RESULTS)/6_final.odb $(@D)/$(TOP).odb
	cp $(ORFS_RESULTS)/6_final.def $@
	cp $(ORFS_RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $(ORFS_RESULTS)/6_final.sdc $(@D)/$(TOP).sdc

# GDS
gds: $(BUILD)/final/$(TOP).gds

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def
	$(call clear_stock,6_1_merged.gds 6_final.gds 6_1_merge.log)
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, the constraints of both modes, SPEF at each
# corner, a Liberty model for each mode and corner and the spare list, with
# the lane report at each corner and the checksums of all. Each model is written in a
# session of its own, from its mode's constraints without the driving cell,
# which the model would otherwise count into every arc.
FINAL ?= $(BUILD)/final
CHAINS ?= $(BUILD)/cts/scan_chains.txt
VIEWS ?= $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
CORNER_LIBS_slow = $(SLOW_LIBS) $(MACRO_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS) $(MACRO_LIBS)
MODEL_FILES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES := $(MODEL_FILES) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) \
  $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc) \
  $(VIEWS)/$(TOP)_spares.csv
LANE_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_lanes_$(corner).txt)
VIEW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_DB=$(FINAL)/$(TOP).odb $(PNR) flow/views.tcl
# SPARE_TABLE names an ECO table, whose used spares the spare list marks.
SPARE_TABLE ?=

# $(call view_model,MODE,CORNER,SETTINGS)
define view_model
LIBS='$(CORNER_LIBS_$(2))' MODE_SDC=$(VIEWS)/$(1)_no_driver.sdc SPEF=$(VIEWS)/$(TOP)_$(2).spef \
  MODEL_OUT=$(VIEWS)/$(TOP)_$(1)_$(2).lib VIEW_LIBRARY=$(TOP)_$(1)_$(2) $(3) \
  $(VIEW) > $(VIEWS)/$(1)_$(2).log 2>&1 || { tail -5 $(VIEWS)/$(1)_$(2).log; exit 1; }
endef

views: $(VIEWS)/$(TOP).sha256 timing-model-check

$(VIEWS)/inputs.sha: $(FINAL)/$(TOP).gds FORCE
	$(call stamp,$@,$(FINAL)/$(TOP).def $< flow/views.tcl flow/spare_list.tcl $(FUNC_SDC) $(SHIFT_SDC),$(SLOW_LIBS) $(FAST_LIBS) core_period=$(CORE_PERIOD_PS))

$(VIEWS)/views.sha: $(VIEWS)/inputs.sha
	rm -f $(VIEW_FILES)
	cp $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v $(VIEWS)/
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEWS)/func_no_driver.sdc
	grep -v '^set_driving_cell' $(SHIFT_SDC) > $(VIEWS)/shift_no_driver.sdc
	$(call view_model,func,slow,SPEF_OUT=$(VIEWS)/$(TOP)_slow.spef LEF_OUT=$(VIEWS)/$(TOP).lef)
	$(call view_model,func,fast,SPEF_OUT=$(VIEWS)/$(TOP)_fast.spef)
	$(call view_model,shift,slow)
	$(call view_model,shift,fast)
	for mode in $(VIEW_MODES); do \
	  LIBS='$(CORNER_LIBS_slow)' MODE_SDC=constraints/$$mode.sdc SDC_OUT=$(VIEWS)/$(TOP)_$$mode.sdc \
	    $(VIEW) > $(VIEWS)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	STAGE_DB=$(FINAL)/$(TOP).odb SPARE_LIST=$(VIEWS)/$(TOP)_spares.csv $(if $(SPARE_TABLE),ECO_TABLE=$(SPARE_TABLE)) \
	  $(PNR) flow/spare_list.tcl > $(VIEWS)/spares.log 2>&1 || \
	  { tail -5 $(VIEWS)/spares.log; exit 1; }
	sha256sum $(VIEW_FILES) > $@

# Every hand-off file with its checksum, as sha256sum -c reads it there.
$(VIEWS)/$(TOP).sha256: $(VIEWS)/views.sha $(LANE_FILES)
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES) $(LANE_FILES)) > $(notdir $@)
	cat $@

# TIMING MODEL CHECK
# Each model against the routed netlist with its SPEF, in the same mode and
# corner. The pins must agree within 2% of their clock's period.
TIMING_CHECK ?= $(BUILD)/timing_model
TIMING_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(LEF_DIR)/$(macro).lef)
MODEL_CHECK = python3 scripts/model_check.py --timer '$(PNR)' --netlist $(VIEWS)/$(TOP).v --lefs '$(TIMING_LEFS)' \
  --model-lefs '$(LEF_DIR)/asap7_tech_1x_201209.lef $(VIEWS)/$(TOP).lef'
.PHONY: timing-model-check timing-model-check-test
timing-model-check: $(TIMING_CHECK)/summary.txt

$(TIMING_CHECK)/inputs.sha: $(VIEWS)/$(TOP).sha256 FORCE
	$(call stamp,$@,$< scripts/model_check.py scripts/pin_timing.tcl $(FUNC_SDC) $(SHIFT_SDC),$(SLOW_LIBS) $(FAST_LIBS) core_period=$(CORE_PERIOD_PS))

$(TIMING_CHECK)/summary.txt: $(TIMING_CHECK)/inputs.sha
	rm -rf $(TIMING_CHECK)/func $(TIMING_CHECK)/shift $@.new
	@status=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(MODEL_CHECK) --mode $(mode) --corner $(corner) --libs '$(CORNER_LIBS_$(corner))' \
	    --spef $(VIEWS)/$(TOP)_$(corner).spef --model $(VIEWS)/$(TOP)_$(mode)_$(corner).lib \
	    --sdc constraints/$(mode).sdc --work $(TIMING_CHECK) --summary $@.new || status=1;)) \
	[ $$status -eq 0 ] && mv $@.new $@

timing-model-check-test: $(VIEWS)/$(TOP).sha256
	tests/model_check_fault.sh $(VIEWS) $(TIMING_CHECK)/fault $(MODEL_CHECK) --libs '$(CORNER_LIBS_fast)'

# PLACED TIMING AND PICTURE
$(BUILD)/place/report.sha: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$@,$< flow/report.tcl,$(SLOW_LIBS) core_period=$(CORE_PERIOD_PS))

$(BUILD)/place/timing.txt: $(BUILD)/place/report.sha
	STAGE_DB=$(@D)/$(TOP).odb STAGE_SDC=$(@D)/$(TOP).sdc LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' REPORT=$@ \
	  $(PNR) flow/report.tcl > $(@D)/report.log 2>&1
	sed -n '1,/^worst ring_clk/p' $@

picture: $(BUILD)/place/$(TOP).png

# Standard cells coloured by unit over the macros. The viewer's picture is
# then cut to a small palette, which takes the PNG to about an eighth of its
# size.
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(LEF_DIR)/$(macro).lef)
PICTURE_SCRIPTS := flow/picture.tcl flow/picture_palette.py

define picture
STAGE_DEF=$(@D)/$(TOP).def IMAGE=$(abspath $(@D))/viewer.png LEFS='$(PICTURE_LEFS)' QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -gui -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }
python3 flow/picture_palette.py $(@D)/viewer.png $@
grep "^unit " $(@D)/picture.log
endef

$(BUILD)/place/picture.sha: $(BUILD)/place/$(TOP).def FORCE
	$(call stamp,$@,$< $(PICTURE_SCRIPTS))

$(BUILD)/place/$(TOP).png: $(BUILD)/place/picture.sha
	$(picture)

# The README picture is copied from the routed one.
.PHONY: picture-routed
picture-routed: $(BUILD)/final/$(TOP).png

$(BUILD)/final/picture.sha: $(BUILD)/final/$(TOP).def FORCE
	$(call stamp,$@,$< $(PICTURE_SCRIPTS))

$(BUILD)/final/$(TOP).png: $(BUILD)/final/picture.sha
	$(picture)

# CLOCK AND LANE REPORT
# Insertion, skew, lane windows, SLVT share and outline of the final layout,
# one session a corner, with the SPEF of that corner. A report with misses
# still goes into the views, and clock-report fails on them.
REPORTS ?= $(BUILD)/reports
CLOCK_REPORT = openroad -exit -no_init -no_splash -threads 2 scripts/clock_report.tcl

$(REPORTS)/inputs.sha: $(VIEWS)/views.sha FORCE
	$(call stamp,$@,$(FINAL)/$(TOP).def $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef) \
	  scripts/clock_report.tcl $(FUNC_SDC),$(SLOW_LIBS) $(FAST_LIBS) core_period=$(CORE_PERIOD_PS))

$(REPORTS)/lanes.txt: $(REPORTS)/inputs.sha
	rm -rf $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/$(corner))
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner DEF=$(FINAL)/$(TOP).def SPEF=$(VIEWS)/$(TOP)_$$corner.spef REPORT_DIR=$(REPORTS) \
	    $(CLOCK_REPORT) > $(REPORTS)/clock_$$corner.log 2>&1 & \
	done; wait
	@for corner in $(VIEW_CORNERS); do \
	  grep -q "^CLOCK REPORT" $(REPORTS)/clock_$$corner.log && grep -q "^LANE REPORT" $(REPORTS)/$$corner/lanes.txt || \
	    { echo "CLOCK REPORT FAIL no report at $$corner"; tail -3 $(REPORTS)/clock_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/$(corner)/lanes.txt) > $@

$(VIEWS)/$(TOP)_lanes_%.txt: $(REPORTS)/lanes.txt
	cp $(REPORTS)/$*/lanes.txt $@

clock-report: $(REPORTS)/lanes.txt
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  grep -h "^FAIL\|^refused\|^CLOCK REPORT" $(REPORTS)/clock_$$corner.log; \
	  grep -q "^CLOCK REPORT PASS" $(REPORTS)/clock_$$corner.log || status=1; \
	done; \
	exit $$status

clock-report-test: $(BUILD)/place/$(TOP).def $(BUILD)/cts/$(TOP).odb
	tests/clock_report_fault.sh $(BUILD)/place/$(TOP).def $(BUILD)/cts/$(TOP).def

# HOLD BUFFERS
# The flow's hold buffers of the final netlist by the path they serve: a
# scan hop into SI, a functional path, or both.
# Release 1.3 holds the functional ones to release 1.2's 486, and no cell
# may take a master that the flow's dont-use list bars (scan flops and
# clock gates excepted, which the flow places on purpose).
HOLD_FUNCTIONAL_MAX := 486
HOLD_BARRED := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
HOLD_OPTIONS = --functional-max $(HOLD_FUNCTIONAL_MAX) $(foreach pattern,$(HOLD_BARRED),--barred '$(pattern)')
.PHONY: hold-buffers hold-buffers-test
hold-buffers: $(FINAL)/$(TOP).def
	mkdir -p $(REPORTS)
	python3 scripts/hold_buffers.py $(HOLD_OPTIONS) $(FINAL)/$(TOP).v > $(REPORTS)/hold_buffers.txt; \
	  status=$$?; cat $(REPORTS)/hold_buffers.txt; exit $$status

hold-buffers-test: $(FINAL)/$(TOP).def
	tests/hold_buffers_fault.sh $(FINAL)/$(TOP).v $(BUILD)/hold_buffers_test $(HOLD_OPTIONS)

# SIGN-OFF
# gfprx on the flow's final database, while the project's own checks of
# what sign-off does not measure run beside it on the final netlist. The
# power tables need sign-off's output, so they come last. Each check runs
# even when one before it fails, and any failure fails the target.
# SIGNOFF_ARGS passes --record or --release.
SIGNOFF_ARGS ?=
SIGNOFF_OWN = timing-model-check timing-model-check-test clock-report clock-report-test enable-window-test \
  floorplan-check-final scan-shift-final reset-x-final hold-buffers hold-buffers-test \
  lockstep lockstep-test enable-mutants cut-count-test alignment-fault-test size-bench \
  grade-design-check
SIGNOFF_POWER = power-breakdown power-breakdown-test spare-table power-estimate power-estimate-test
signoff: $(VIEWS)/$(TOP).sha256
	@mkdir -p $(BUILD)/signoff; status=0; \
	signoff run signoff/gfprx.toml -j 6 --out $(BUILD)/signoff/full $(SIGNOFF_ARGS) > $(BUILD)/signoff/full.log 2>&1 & full=$$!; \
	$(MAKE) -k $(SIGNOFF_OWN) || status=1; \
	wait $$full || status=1; cat $(BUILD)/signoff/full.log; \
	$(MAKE) -k $(SIGNOFF_POWER) || status=1; \
	exit $$status

# POWER BREAKDOWN
# Sign-off's power on the workload at TT, by kind of cell, Vt and unit,
# from its output folder (POWER_SIGNOFF=path for another run). A second
# timer session on the same inputs, with the registers' data pins held
# still, gives the share of their clock pins.
POWER_SIGNOFF ?= $(BUILD)/signoff/full
POWER_TABLES ?= $(BUILD)/power
TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

.PHONY: power-breakdown power-breakdown-test
power-breakdown:
	rm -rf $(POWER_TABLES) $(REPORTS)/power_breakdown.txt && mkdir -p $(POWER_TABLES)
	SIGNOFF_DIR=$(POWER_SIGNOFF) LIBS='$(TYPICAL_LIBS) $(MACRO_LIBS)' OUT_DIR=$(POWER_TABLES) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/power_registers.tcl > $(POWER_TABLES)/registers.log 2>&1; \
	  grep -q "^POWER REGISTERS PASS" $(POWER_TABLES)/registers.log || \
	  { echo "POWER BREAKDOWN FAIL no register figures"; grep -v STA-1212 $(POWER_TABLES)/registers.log | tail -3; exit 1; }
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) --tables $(POWER_TABLES) \
	  --settings signoff/gfprx.limits.toml signoff/gfprx_common.toml signoff/gfprx.toml --clocks $(CLOCK_PORTS) -o $(REPORTS)/power_breakdown.txt

# SPARE TABLE
# Spare groups and cells by region and kind, with their area, leakage and
# clock pin power, from the spare list, the final floorplan check and the
# power breakdown's tables.
.PHONY: spare-table
spare-table:
	python3 scripts/spare_table.py --spares $(VIEWS)/$(TOP)_spares.csv --regions $(BUILD)/floorplan/spare_regions.tsv \
	  --power $(POWER_SIGNOFF)/power/instances.tsv --registers $(POWER_TABLES)/registers.tsv \
	  --lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef -o $(REPORTS)/spare_table.txt

# A cut instances file and an activity file without a core clock gate's
# enable must fail, on the tables of the last breakdown.
power-breakdown-test:
	tests/power_breakdown_fault.sh $(POWER_SIGNOFF) $(POWER_TABLES) $(BUILD)/power_breakdown_test

# EARLY POWER COUNT
# The synthesized netlist's clock gates with the flops and macro clock pins
# behind each, their open cycles on the workload run of the RTL, and the
# block's power predicted from run S4's figures per pin.
POWER_ESTIMATE ?= $(BUILD)/power_estimate
CORE_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))

.PHONY: power-estimate power-estimate-test
power-estimate: $(BUILD)/synth/$(TOP).v
	rm -rf $(POWER_ESTIMATE) $(REPORTS)/power_estimate.txt && mkdir -p $(POWER_ESTIMATE)
	python3 scripts/power_estimate.py count --netlist $< --clocks $(CLOCK_PORTS) --macro-libs $(MACRO_LIBS) --out $(POWER_ESTIMATE)
	$(call POWER_DUTY,$(POWER_ESTIMATE),$(POWER_ESTIMATE)/sim.log,$(CORE_PERIOD)) || \
	  { tail -20 $(POWER_ESTIMATE)/sim.log; echo "POWER ESTIMATE FAIL the workload run failed"; exit 1; }
	python3 scripts/power_estimate.py predict --gates $(POWER_ESTIMATE)/gates.json --log $(POWER_ESTIMATE)/sim.log \
	  --design $(DESIGN_JSON) --calibration scripts/power_estimate.toml \
	  --settings signoff/gfprx.limits.toml signoff/gfprx_common.toml signoff/gfprx.toml --macro-libs $(MACRO_LIBS) -o $(REPORTS)/power_estimate.txt

# A simulation log without one gate's count must fail, on the last count.
power-estimate-test:
	tests/power_estimate_fault.sh $(POWER_ESTIMATE) $(BUILD)/power_estimate_test '$(MACRO_LIBS)'

# CONTINUOUS INTEGRATION
# Through global placement and scan stitch, then the checks: each mode's
# constraints and check_setup on the stitched netlist, macros and supply
# pins, and the power grid on the floorplan. A missing file fails too.
CHECK = LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' $(PNR) flow/checks.tcl
ci-flow: $(BUILD)/place/global.odb
	@status=0; \
	for mode in $(FUNC_SDC) $(SHIFT_SDC); do \
	  log=$(BUILD)/place/checks_$$(basename $$mode .sdc).log; \
	  STAGE_DB=$< MODE_SDC=$$mode $(CHECK) > $$log 2>&1 || status=1; \
	  grep -q "^CHECK" $$log || { echo "CHECK FAIL no checks ran with $$mode"; tail -3 $$log; }; \
	  grep -h "^CHECK\|^  - " $$log; \
	done; \
	log=$(BUILD)/place/checks_grid.log; \
	STAGE_DB=$(BUILD)/floorplan/$(TOP).odb CHECK_GRID=1 $(CHECK) > $$log 2>&1 || status=1; \
	grep -h "^CHECK\|^  - " $$log; \
	exit $$status

# EQUIVALENCE
# The last netlist of the CI flow against the RTL, with scan_en held low.
equivalence: $(BUILD)/place/global.odb
	$(call EQUIVALENCE,$(BUILD)/equivalence,$(BUILD)/place/global.v,$(BUILD)/synth/stages)

# REFERENCE RTL
# Release 1.2's RTL from the repository's history, unless REFERENCE_RTL
# names another folder.
REFERENCE_REVISION ?= a2b459a
REFERENCE_DEFAULT := $(BUILD)/reference/$(REFERENCE_REVISION)
REFERENCE_RTL ?= $(REFERENCE_DEFAULT)/rtl
$(REFERENCE_DEFAULT)/rtl:
	rm -rf $(REFERENCE_DEFAULT) && mkdir -p $(REFERENCE_DEFAULT)
	git archive $(REFERENCE_REVISION) rtl | tar -x -C $(REFERENCE_DEFAULT)
REFERENCE_PREREQUISITE = $(filter $(REFERENCE_DEFAULT)/rtl,$(REFERENCE_RTL))

# The synthesized netlist against another revision's RTL, given as a folder
# that holds the same files as rtl/ (REFERENCE_RTL=path).
# The reference's sources are passed on their own: a target-specific
# RTL_SOURCES would also reach the synthesis stamp, which would then
# synthesize the reference and compare it with itself.
.PHONY: rtl-equivalence
REFERENCE_SOURCES = $(addprefix $(REFERENCE_RTL)/,$(notdir $(RTL_SOURCES)))
rtl-equivalence: $(BUILD)/synth/$(TOP).v $(REFERENCE_PREREQUISITE)
	test -d "$(REFERENCE_RTL)"
	$(call EQUIVALENCE,$(BUILD)/rtl_equivalence,$(BUILD)/synth/$(TOP).v,$(BUILD)/synth/stages,$(REFERENCE_SOURCES))

# RELEASE 1.5 REFERENCE
# Release 1.5's RTL as signed off: the sources of its release commit with
# its RTL patch, which must apply exactly. The copy at revision 2 differs
# from it in the CONFIG revision constant alone.
RELEASE_15 ?= 50ad589
RELEASE_15_DIR := $(BUILD)/release_1_5
REVISION_LINE = localparam logic \[3:0\]  REVISION = 4'd

$(RELEASE_15_DIR)/patched:
	rm -rf $(RELEASE_15_DIR) && mkdir -p $(RELEASE_15_DIR)
	git archive $(RELEASE_15) rtl eco/rtl.patch | tar -x -C $(RELEASE_15_DIR)
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(RELEASE_15_DIR) < $(RELEASE_15_DIR)/eco/rtl.patch
	cp -r $(RELEASE_15_DIR)/rtl $(RELEASE_15_DIR)/rtl_rev2
	sed -i "s/$(REVISION_LINE)1;/$(REVISION_LINE)2;/" $(RELEASE_15_DIR)/rtl_rev2/gfprx_regs.sv
	grep -q "REVISION = 4'd2;" $(RELEASE_15_DIR)/rtl_rev2/gfprx_regs.sv
	touch $@

# LOCKSTEP
# The RTL and another revision's RTL run side by side under the testbench,
# for each bench run of design.json and of the sign-off extra bench, four at
# a time. The reference is release 1.5's RTL at revision 2, so that the
# folded register file is held to 1.5's function cycle by cycle, unless
# LOCKSTEP_RTL names another folder (release 1.2's, for the releases up to
# 1.5). The out_* outputs are compared at each rising
# edge of core_clk and the ring_out_* outputs at each of ring_clk, from the
# first edge after the first reset, since both revisions start unknown.
# A difference beside a low valid in both revisions is counted, not failed.
# scan_out is left out, since the bench holds scan_en low and the chains
# follow each revision's own registers. LOCKSTEP_START_SEEDS adds workload
# runs from a random start. The runs of LOCKSTEP_DIFFER show the repairs of
# release 2.0, so there the revisions must differ and the bench pass.
LOCKSTEP_START_SEEDS ?= 3 11
LOCKSTEP_DIFFER ?= relock_omfi relock_frame relock_marker domain_ring domain_lanes domain_lanes_zero
LOCKSTEP_STARTS = $(if $(LOCKSTEP_START_SEEDS),--start-seeds $(LOCKSTEP_START_SEEDS) --seed-template '$(LOCKSTEP_RANDOM_START)')
LOCKSTEP = python3 scripts/lockstep_rtl.py --design $(DESIGN_JSON) --simulator '$(LOCKSTEP_SIM)' \
  --group core_clk:out_valid:out_ --group ring_clk:ring_out_valid:ring_out_ --exclude scan_out
.PHONY: lockstep lockstep-test
lockstep lockstep-test: SIM_THREADS := 2

LOCKSTEP_DEFAULT := $(RELEASE_15_DIR)/rtl_rev2
LOCKSTEP_RTL ?= $(LOCKSTEP_DEFAULT)
lockstep: $(if $(filter $(LOCKSTEP_DEFAULT),$(LOCKSTEP_RTL)),$(RELEASE_15_DIR)/patched)
	@test -n "$(LOCKSTEP_RTL)" && test -d "$(LOCKSTEP_RTL)" || \
	  { echo "LOCKSTEP FAIL give the reference revision's RTL folder as LOCKSTEP_RTL=folder"; exit 1; }
	$(LOCKSTEP) --reference $(LOCKSTEP_RTL) --work $(BUILD)/lockstep --extra-bench signoff/gfprx_common.toml --jobs 4 $(LOCKSTEP_STARTS) \
	  $(addprefix --differ ,$(LOCKSTEP_DIFFER))

# The lockstep of rtl/ against a copy of itself must pass, and fail against
# copies with one changed output each.
lockstep-test:
	tests/lockstep_fault.sh rtl $(BUILD)/lockstep_test '$(LOCKSTEP_RANDOM_START)' $(LOCKSTEP)

# ENABLE MUTANTS
# Each copy of a clock gate added since release 1.2 gets its enable stuck
# at 1, its reset term removed, or for a macro or read capture gate its
# enable a cycle late or closed on one access, one mutant at a time, under
# every bench run of design.json and of the sign-off extra bench that
# elaborates the copy. A mutant stops at its first failing run. The
# unmutated copy must pass every run first. The runs use the lockstep's
# simulator template, which takes an argument file. A run takes about 2 s,
# so a wall-clock limit of 120 s stops a hung mutant early.
.PHONY: enable-mutants
enable-mutants: SIM_THREADS := 2
enable-mutants: SIM_WALL_S := 120
enable-mutants:
	tests/enable_mutants.sh $(BUILD)/enable_mutants $(REFERENCE_REVISION) 4 '$(LOCKSTEP_SIM)'

# CUT COUNT FAULTS
# The corrected reference model must still fail a cut counted without an
# open packet and a cut counted twice.
.PHONY: cut-count-test
cut-count-test: SIM_THREADS := 2
cut-count-test:
	tests/cut_count_fault.sh $(BUILD)/cut_count_fault '$(LOCKSTEP_SIM)' 4

# MODEL RANGES
# Every run of the bench and the extra benches under release 1.4's model
# and under model/, with each per-channel counter's range. Under the old
# model exactly rehunt_close must fail.
MODEL_BEFORE ?= bdda343
MODEL_RANGES := $(BUILD)/model_ranges
SWEEP = python3 scripts/bench_sweep.py run --extra-bench signoff/gfprx_common.toml --simulator '$(LOCKSTEP_SIM)' --jobs 4 --ranges
.PHONY: model-ranges
model-ranges: SIM_THREADS := 2
model-ranges:
	rm -rf $(MODEL_RANGES) && mkdir -p $(MODEL_RANGES) $(REPORTS)
	git show $(MODEL_BEFORE):model/gfprx_model_pkg.sv > $(MODEL_RANGES)/model_before.sv
	$(SWEEP) --model $(MODEL_RANGES)/model_before.sv --work $(MODEL_RANGES)/before --expect fail \
	  > $(MODEL_RANGES)/before.log 2>&1; tail -1 $(MODEL_RANGES)/before.log
	test "$$(grep -v '^pass ' $(MODEL_RANGES)/before.log | grep -c '^[a-z]')" = 1
	grep -q '^fail *rehunt_close_gfprx_n_trib_20:' $(MODEL_RANGES)/before.log
	$(SWEEP) --work $(MODEL_RANGES)/after > $(MODEL_RANGES)/after.log 2>&1; status=$$?; \
	  tail -1 $(MODEL_RANGES)/after.log; exit $$status
	python3 scripts/bench_sweep.py compare $(MODEL_RANGES)/before/ranges.tsv $(MODEL_RANGES)/after/ranges.tsv \
	  > $(REPORTS)/model_ranges.txt
	cat $(REPORTS)/model_ranges.txt

# STATUS BIT 21 AND REVISION
# Each change to the register file's new terms must be caught by its run.
# The revision run at N_TRIB = 20 is a bench of its own, since the mutant
# check reads the design without a bench's defines.
.PHONY: alignment-fault-test size-bench
alignment-fault-test: SIM_THREADS := 2
alignment-fault-test:
	tests/alignment_fault.sh rtl $(BUILD)/alignment_fault '$(LOCKSTEP_SIM)' 4

size-bench: SIM_THREADS := 2
size-bench:
	rm -rf $(BUILD)/size_bench
	python3 scripts/bench_sweep.py run --extra-bench tb_power/size_bench.toml --only revision_gfprx_n_trib_20 \
	  --simulator '$(LOCKSTEP_SIM)' --jobs 1 --work $(BUILD)/size_bench

# FUNCTION CHECKS
# The sign-off command's bench, coverage and mutant checks need only the
# sources. Each --only run gets its own folder, because a run empties it.
# The mutant check is most of CI's time since the release 1.5 runs joined
# the extra benches, and runs alone there, so it takes 12 threads.
FUNCTION_JOBS := 12
signoff-function:
	signoff run signoff/gfprx.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) \
	  --out $(BUILD)/ci/signoff-function

# The channel enable traffic must fail an enable write 3 core cycles late or
# early, and packets timed by their first byte's word in place of their
# reference word. Each case builds the testbench, so this runs outside CI.
enable-window-test:
	tests/enable_window_fault.sh $(BUILD)/enable_window_fault $(NUM_CORES)

model-check:
	rm -rf $(BUILD)/model && mkdir -p $(BUILD)/model
	verilator --binary -Wno-fatal --top-module gfprx_model_check -Mdir $(BUILD)/model/obj \
	  model/gfprx_model_pkg.sv model/gfprx_model_check.sv > $(BUILD)/model/build.log 2>&1
	$(BUILD)/model/obj/Vgfprx_model_check > $(BUILD)/model/run.log 2>&1; tail -1 $(BUILD)/model/run.log
	grep -q "^MODEL PASS" $(BUILD)/model/run.log

# EARLY CONSTRAINT CHECK AND FLOORPLAN TARGETS
signoff-early: $(BUILD)/place/global.odb
	signoff run signoff/gfprx.toml -j $(NUM_CORES) --early $(BUILD)/place/global.def \
	  --out $(BUILD)/ci/signoff-early

# Sign-off's logic group on the placed database, ahead of the clock trees
# and routing, shows early whether a check cannot take the spare cells.
signoff-logic-placed: $(BUILD)/place/$(TOP).def
	signoff run signoff/gfprx.toml --only logic -D layout=$(BUILD)/place/$(TOP).def -j $(NUM_CORES) \
	  --out $(BUILD)/signoff/logic-placed

floorplan-check: $(BUILD)/place/global.odb
	FLOORPLAN_DEF=$(BUILD)/floorplan/$(TOP).def DEF=$(BUILD)/place/global.def \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	tests/check_floorplan.sh $(BUILD)/place/global.def $(BUILD)/floorplan/$(TOP).def

# The same check on the final database gives the spare figures as handed off.
floorplan-check-final: $(FINAL)/$(TOP).def
	FLOORPLAN_DEF=$(BUILD)/floorplan/$(TOP).def DEF=$(FINAL)/$(TOP).def SPARE_REGIONS=$(BUILD)/floorplan/spare_regions.tsv \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(BUILD)/floorplan/final_check.log 2>&1; \
	  status=$$?; grep -v '^\[' $(BUILD)/floorplan/final_check.log; exit $$status

# SCAN SHIFT AND RESET CHECKS
scan-shift: $(BUILD)/place/global.odb
	$(call SCAN_SHIFT,$(BUILD)/scan_shift,$(BUILD)/place/global.v,$(BUILD)/place/scan_chains.txt)

reset-x: $(BUILD)/place/global.odb
	@status=0; \
	$(call RESET_X_RTL,$(BUILD)/reset_x/rtl) || status=1; \
	$(call RESET_X_NETLIST,$(BUILD)/reset_x/place,$(BUILD)/place/global.v) || status=1; \
	exit $$status

# The same two checks on the final routed netlist, whose chains follow the
# order by clock leaf that the clock tree stage gave them.
CHECKS_FINAL ?= $(BUILD)
scan-shift-final: $(FINAL)/$(TOP).def
	$(call SCAN_SHIFT,$(CHECKS_FINAL)/scan_shift_final,$(FINAL)/$(TOP).v,$(CHAINS))

reset-x-final: $(FINAL)/$(TOP).def
	$(call RESET_X_NETLIST,$(CHECKS_FINAL)/reset_x/final,$(FINAL)/$(TOP).v)

# 1.2 GHZ GRADE
# Sign-off's timing, power and bench of the 1.2 GHz configuration on the
# routed layout of a build folder (GRADE_BUILD), each --only run in its own
# output folder, and the failing endpoints by class: on the database and
# slow-corner parasitics that sign-off's timing read, or on this build's
# placement with estimated wires and ideal clocks. The placed database is
# the router's, which the class report reads with it. Until the grade is
# closed a FAIL verdict is a measurement, and only a run that ends without
# a verdict fails these targets.
GRADE_BUILD ?= $(BUILD)
GRADE_OUT ?= $(BUILD)/grade
GRADE_PERIOD_PS := 833.33
GRADE_SIGNOFF = signoff run signoff/gfprx_1200.toml -D build=$(GRADE_BUILD) -D layout=$(GRADE_BUILD)/final/$(TOP).def
PATH_CLASSES = LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' MODE_SDC=$(FUNC_SDC) CORE_PERIOD_PS=$(GRADE_PERIOD_PS)
.PHONY: grade-timing grade-power grade-bench grade-classes place-classes
grade-timing grade-power grade-bench:
	@mkdir -p $(GRADE_OUT)
	$(GRADE_SIGNOFF) -j 4 --only $(or $(GRADE_ONLY_$@),$(subst grade-,,$@)) --out $(GRADE_OUT)/$(subst grade-,,$@) \
	  > $(GRADE_OUT)/$(subst grade-,,$@).log 2>&1; cat $(GRADE_OUT)/$(subst grade-,,$@).log
	grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\|FAIL\) ' $(GRADE_OUT)/$(subst grade-,,$@).log
GRADE_ONLY_grade-power := power,ir
GRADE_ONLY_grade-bench := lock,design,bench

grade-classes:
	$(PATH_CLASSES) STAGE_DB=$(GRADE_OUT)/timing/layout/final.odb SPEF=$(GRADE_OUT)/timing/parasitics/SS.spef \
	  REPORT=$(GRADE_OUT)/classes.rpt PATHS=$(GRADE_OUT)/classes.paths \
	  openroad -exit -no_init -no_splash -threads 4 scripts/path_classes.tcl > $(GRADE_OUT)/classes.log 2>&1 || \
	  { tail -5 $(GRADE_OUT)/classes.log; exit 1; }
	sed -n '/^SUMMARY/,/^WORST PATHS/p' $(GRADE_OUT)/classes.rpt

place-classes: $(BUILD)/place/$(TOP).odb
	$(PATH_CLASSES) STAGE_DB=$< SPEF= REPORT=$(BUILD)/place/classes.rpt PATHS=$(BUILD)/place/classes.paths \
	  $(PNR) scripts/path_classes.tcl > $(BUILD)/place/classes.log 2>&1 || { tail -5 $(BUILD)/place/classes.log; exit 1; }
	sed -n '/^SUMMARY/,/^WORST PATHS/p' $(BUILD)/place/classes.rpt

# GRADE DESIGN DESCRIPTION
# design_1200.json must be design.json but for core_clk's period and target
# at the 1.2 GHz grade, and the check must refuse a copy with any other
# difference.
.PHONY: grade-design-check
grade-design-check:
	python3 scripts/grade_design.py design.json design_1200.json --port core_clk --period-ns 0.83333
	python3 scripts/grade_design.py design.json design_1200.json --port core_clk --period-ns 0.83333 --fault-test

# CONTINUOUS INTEGRATION
ci: model-check grade-design-check signoff-function ci-flow equivalence signoff-early floorplan-check scan-shift reset-x

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/grt $(BUILD)/route $(BUILD)/eco \
	  $(BUILD)/final $(BUILD)/views $(BUILD)/equivalence $(BUILD)/orfs $(RELEASE_15_DIR) $(BUILD)/size_bench \
	  $(BUILD)/alignment_fault $(BUILD)/ci $(BUILD)/model $(BUILD)/enable_window_fault $(BUILD)/lockstep $(BUILD)/lockstep_test $(BUILD)/enable_mutants $(BUILD)/scan_shift $(BUILD)/scan_shift_final $(BUILD)/reset_x
