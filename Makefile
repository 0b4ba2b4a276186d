SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := pixel_aggregator
CONFIG := signoff/$(DESIGN).toml
NUM_THREADS ?= 4

YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

export DESIGN NUM_THREADS
export FLOW_DIR := flow
export BUILD_DIR := build/$(DESIGN)
export REPORTS := $(BUILD_DIR)/reports
LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps

.PHONY: all synth floorplan pads macros scan pdn place stitch reset cts hold grt route eco finish gds views pinout board-timing signoff checks hashes model-tests unit-tests ci ci-checks ci-flow clean FORCE
all: place

# PLATFORM
# Flow and sign-off read the same views, those of the kit's OpenROAD platform.
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export IO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export SRAM_LEFS := $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)

# The platform's SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF,
# which stops repair_design (RSZ-0169). The PDK's own copy has 0.064 pF, as
# sign-off reads it, so the SRAM timing views come from there.
PDK_ROOT ?= /opt/pdk
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

export STDCELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export IO_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export SRAM_LIBS_SLOW := $(SRAMS:%=$(SRAM_LIB_DIR)/%_slow_1p08V_125C.lib)
export LIBS_SLOW := $(STDCELL_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW)
export LIBS_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(SRAMS:%=$(SRAM_LIB_DIR)/%_fast_1p32V_m55C.lib)
# The typical corner is read only for the hand-off views.
export LIBS_TYPICAL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAMS:%=$(SRAM_LIB_DIR)/%_typ_1p20V_25C.lib)

# Pads, clock gates and the bus-hold cell are only ever instantiated by hand.
# sg13g2_dfrbp_2 stays out as in the platform's own list.
export DONT_USE_CELLS := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

export SDC_FILE := constraints/func.sdc
export SHIFT_SDC_FILE := constraints/shift.sdc

PLATFORM_SETTINGS := PLATFORM_DIR TECH_LEF STDCELL_LEF IO_LEFS SRAM_LEFS LIBS_SLOW LIBS_FAST DONT_USE_CELLS SDC_FILE

# STAGES
# Each stage reads the previous stage's file from $(BUILD_DIR) and writes its
# own there, so that any stage can be rerun from the one before it.
#
#   stage      script                reads                  writes
#   synth      flow/synth.tcl        RTL of design.json     1_synth.v, reports/synth_*.txt
#   floorplan  flow/floorplan.tcl    1_synth.v              2_floorplan.odb
#   pads       flow/pads.py          2_floorplan.odb        3_pads.odb
#   macros     flow/macros.py        3_pads.odb             4_macros.odb
#   scan       flow/scan_replace.tcl 4_macros.odb, SDC_FILE 5_scan.odb
#   pdn        flow/pdn.tcl          5_scan.odb             6_pdn.odb
#   place      flow/place.tcl        6_pdn.odb, SDC_FILE    7_place.odb
#   stitch     flow/scan_stitch.py   7_place.odb, SDC_FILE  8_1_stitch.odb, reports/scan_chains.txt
#   reset      flow/reset_tree.tcl   8_1_stitch.odb, both SDCs  8_1_reset.odb, reports/8_1_reset.txt
#   cts        flow/cts.tcl          8_1_reset.odb, SDC_FILE  8_2_cts.odb
#   hold       flow/shift_hold.tcl   8_2_cts.odb, SDC_FILE, SHIFT_SDC_FILE  8_3_hold.odb
#   grt        flow/grt.tcl          8_3_hold.odb, both SDCs  9_1_grt.odb
#   route      flow/route.tcl        9_1_grt.odb            9_2_route.odb
#   eco        flow/eco.tcl          9_2_route.odb, both SDCs  9_3_eco.odb
#   finish     flow/finish.tcl       9_3_eco.odb            9_final.odb, 9_final.def, 9_final.v
#   gds        flow/gds.py           9_final.def            9_final.gds
#
# Tcl stages run in openroad, Python stages in openroad -python, each from the
# repository's root with the settings below in its environment. The GDS stage
# runs in plain Python with KLayout's module.

# CONTENT STAMPS
# A fresh checkout gives every file a new date, so a stage depends on a stamp
# that holds the hashes of its scripts and the values of its settings, and the
# stamp is rewritten only when they change.
define stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); $(foreach name,$(3),echo '$(name)=$($(name))';) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

openroad_stage = $(OPENROAD) -exit -no_init -threads $(NUM_THREADS) $(FLOW_DIR)/$(1) 2>&1 | tee $(LOGS)/$(basename $(@F)).log
python_stage = $(OPENROAD) -python -exit -no_init -threads $(NUM_THREADS) $(FLOW_DIR)/$(1) 2>&1 | tee $(LOGS)/$(basename $(@F)).log

# SYNTHESIS
export RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export ABC_PERIOD_PS := 7500
export ABC_DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD := 6
export TIEHI_CELL_AND_PORT := sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT := sg13g2_tielo L_LO
export MIN_BUF_CELL_AND_PORTS := sg13g2_buf_1 A X

SYNTH_SETTINGS := STDCELL_LIB_SLOW IO_LIB_SLOW SRAM_LIBS_SLOW DONT_USE_CELLS RTL_FILES ABC_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS
$(eval $(call stamp,synth,design.json $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script,$(SYNTH_SETTINGS)))

synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(REPORTS) $(LOGS)
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c $(FLOW_DIR)/synth.tcl
	@cat $(REPORTS)/synth_cells.txt

# FLOORPLAN
# The core keeps the release 1.0 outline: 52% of that netlist's standard-cell
# area (1_synth.v of commit b34902a) and the macros.
export CORE_UTILIZATION := 52
export CORE_CELL_AREA := 931952

$(eval $(call stamp,floorplan,$(FLOW_DIR)/floorplan.tcl,$(PLATFORM_SETTINGS) CORE_UTILIZATION CORE_CELL_AREA))

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(STAMPS)/floorplan
	$(call openroad_stage,floorplan.tcl)

# PADS
$(eval $(call stamp,pads,$(FLOW_DIR)/pads.py $(FLOW_DIR)/floorplan.py,$(PLATFORM_SETTINGS)))

pads: $(BUILD_DIR)/3_pads.odb
$(BUILD_DIR)/3_pads.odb: $(BUILD_DIR)/2_floorplan.odb $(STAMPS)/pads
	$(call python_stage,pads.py)

# MACROS
$(eval $(call stamp,macros,$(FLOW_DIR)/macros.py $(FLOW_DIR)/floorplan.py,$(PLATFORM_SETTINGS)))

macros: $(BUILD_DIR)/4_macros.odb
$(BUILD_DIR)/4_macros.odb: $(BUILD_DIR)/3_pads.odb $(STAMPS)/macros
	$(call python_stage,macros.py)

# SCAN FLOPS
$(eval $(call stamp,scan,$(FLOW_DIR)/scan_replace.tcl $(SDC_FILE),$(PLATFORM_SETTINGS)))

scan: $(BUILD_DIR)/5_scan.odb
$(BUILD_DIR)/5_scan.odb: $(BUILD_DIR)/4_macros.odb $(STAMPS)/scan
	$(call openroad_stage,scan_replace.tcl)

# POWER GRID
# The grid is built by pdngen, and the straps from the supply pads to the
# core ring are drawn on it afterwards.
$(eval $(call stamp,pdn,$(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pad_straps.py $(FLOW_DIR)/floorplan.py,$(PLATFORM_SETTINGS)))

pdn: $(BUILD_DIR)/6_pdn.odb
$(BUILD_DIR)/6_pdn.odb: $(BUILD_DIR)/5_scan.odb $(STAMPS)/pdn
	$(call openroad_stage,pdn.tcl)
	$(OPENROAD) -python -exit -no_init $(FLOW_DIR)/pad_straps.py 2>&1 | tee -a $(LOGS)/6_pdn.log

# PLACEMENT
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# The bank channels run near 60% once scan is in, so the target density sits
# above that, or the placer pushes bank logic out of its channel.
export PLACE_DENSITY := 0.70
export PLACE_SETUP_MARGIN := 0.1

# The placer's results follow the thread count, so it is part of the stamp.
PLACE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_SETUP_MARGIN NUM_THREADS
$(eval $(call stamp,place,$(FLOW_DIR)/place.tcl $(SDC_FILE),$(PLATFORM_SETTINGS) $(PLACE_SETTINGS)))

place: $(BUILD_DIR)/7_place.odb
$(BUILD_DIR)/7_place.odb: $(BUILD_DIR)/6_pdn.odb $(STAMPS)/place
	$(call openroad_stage,place.tcl)

# SCAN CHAINS
$(eval $(call stamp,stitch,$(FLOW_DIR)/scan_stitch.py $(FLOW_DIR)/floorplan.py $(SDC_FILE),$(PLATFORM_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER))

stitch: $(BUILD_DIR)/8_1_stitch.odb
$(BUILD_DIR)/8_1_stitch.odb: $(BUILD_DIR)/7_place.odb $(STAMPS)/stitch
	$(call python_stage,scan_stitch.py)

# RESET TREES
# The reset and clock trees share one clustering rule. The Liberty fanout
# limit of 8 binds both, so clusters hold 8 sinks.
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 100

RESET_SETTINGS := SHIFT_SDC_FILE CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER MIN_ROUTING_LAYER MAX_ROUTING_LAYER NUM_THREADS
$(eval $(call stamp,reset,$(FLOW_DIR)/reset_tree.tcl $(FLOW_DIR)/scenes.tcl $(SDC_FILE) $(SHIFT_SDC_FILE),$(PLATFORM_SETTINGS) $(RESET_SETTINGS)))

reset: $(BUILD_DIR)/8_1_reset.odb
$(BUILD_DIR)/8_1_reset.odb: $(BUILD_DIR)/8_1_stitch.odb $(STAMPS)/reset
	$(call openroad_stage,reset_tree.tcl)

# CLOCK TREE
export CTS_BUF_DISTANCE := 250
export CTS_BRANCH_DISTANCE := 50
export HOLD_MARGIN := 0.05
export SETUP_REPAIR_TNS := 100
export SETUP_REPAIR_PASSES := 10
export REPAIR_CHAIN_LENGTH := 6

# Core clock plan (flow/core_clock.tcl): repeater spacing and cells on the
# trunk and branches, and the lead of the SRAM clocks over their bank's
# registers at the slow corner (ns); a clock gate is cloned for a group of at
# least CORE_CLOCK_SPLIT_SINKS of its registers in another region whose median
# lies more than CORE_CLOCK_SPLIT_REACH um from the rest
export CORE_CLOCK_STEP := 400
export CORE_CLOCK_REPEATER := sg13g2_buf_8
export CORE_CLOCK_HUB := sg13g2_buf_16
export CORE_CLOCK_TAP := sg13g2_buf_8
export CORE_CLOCK_STAGE := sg13g2_buf_2
export CORE_CLOCK_SRAM_LEAD := 0.35
export CORE_CLOCK_SPLIT_REACH := 400
export CORE_CLOCK_SPLIT_SINKS := 16
# Registers whose capture is made later by CORE_CLOCK_LATE_STAGES stages in
# front of their clock pins (useful skew; flow/cts.tcl, LATE CAPTURE)
export CORE_CLOCK_LATE_REGISTERS := u_core.g_bank?[0-3]?.u_bank.u_free_search.summary_upper_free*
export CORE_CLOCK_LATE_STAGES := 3

# Buffer spacing on the front-end port trunk
export FE_TRUNK_STEP := 400
# Port groups are balanced to this far below the mean fe_clk arrival (ns),
# the insertion that detailed routing adds to them.
export FE_PORT_TARGET_BELOW_MEAN := 0.1

CTS_SETTINGS := CORE_CLOCK_STEP CORE_CLOCK_REPEATER CORE_CLOCK_HUB CORE_CLOCK_TAP CORE_CLOCK_STAGE CORE_CLOCK_SRAM_LEAD CORE_CLOCK_SPLIT_REACH CORE_CLOCK_SPLIT_SINKS CORE_CLOCK_LATE_REGISTERS CORE_CLOCK_LATE_STAGES REPAIR_CHAIN_LENGTH FE_TRUNK_STEP FE_PORT_TARGET_BELOW_MEAN CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BRANCH_DISTANCE HOLD_MARGIN SETUP_REPAIR_TNS SETUP_REPAIR_PASSES MIN_ROUTING_LAYER MAX_ROUTING_LAYER
$(eval $(call stamp,cts,$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/repair_chains.tcl $(FLOW_DIR)/clock_cells.tcl $(FLOW_DIR)/core_clock.tcl $(FLOW_DIR)/fe_trunk.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILE),$(PLATFORM_SETTINGS) $(CTS_SETTINGS)))

cts: $(BUILD_DIR)/8_2_cts.odb
$(BUILD_DIR)/8_2_cts.odb: $(BUILD_DIR)/8_1_reset.odb $(STAMPS)/cts
	$(call openroad_stage,cts.tcl)

# SHIFT HOLD

$(eval $(call stamp,hold,$(FLOW_DIR)/shift_hold.tcl $(FLOW_DIR)/scenes.tcl $(FLOW_DIR)/wire_rc.tcl $(FLOW_DIR)/func_repair.sdc $(SDC_FILE) $(SHIFT_SDC_FILE),$(PLATFORM_SETTINGS) SHIFT_SDC_FILE HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER))

hold: $(BUILD_DIR)/8_3_hold.odb
$(BUILD_DIR)/8_3_hold.odb: $(BUILD_DIR)/8_2_cts.odb $(STAMPS)/hold
	$(call openroad_stage,shift_hold.tcl)

# GLOBAL ROUTING
# Reserves of routing capacity by layer, read by the global router only.
export GRT_ADJUST_METAL2 := 0.65
export GRT_ADJUST_METAL3 := 0.5
export GRT_ADJUST_METAL4 := 0.0
export GRT_ADJUST_METAL5 := 0.15
# Setup repairs at global routing, the first included, while setup at slow
# misses on the updated routes (flow/grt.tcl)
export GRT_REPAIR_ROUNDS := 2
# Output slew at slow over which a cell gets a buffer before the repair, in ns
export GRT_SLOW_SLEW := 1.0

GRT_SETTINGS := GRT_REPAIR_ROUNDS GRT_SLOW_SLEW GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_METAL4 GRT_ADJUST_METAL5 SHIFT_SDC_FILE HOLD_MARGIN SETUP_REPAIR_TNS SETUP_REPAIR_PASSES MIN_ROUTING_LAYER MAX_ROUTING_LAYER NUM_THREADS
$(eval $(call stamp,grt,$(FLOW_DIR)/grt_slow.tcl $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/buffer_procs.tcl $(FLOW_DIR)/scenes.tcl $(FLOW_DIR)/wire_rc.tcl $(FLOW_DIR)/func_repair.sdc $(SDC_FILE) $(SHIFT_SDC_FILE),$(PLATFORM_SETTINGS) $(GRT_SETTINGS)))

grt: $(BUILD_DIR)/9_1_grt.odb
$(BUILD_DIR)/9_1_grt.odb: $(BUILD_DIR)/8_3_hold.odb $(STAMPS)/grt
	$(OPENROAD) -exit -no_init -threads $(NUM_THREADS) $(FLOW_DIR)/grt_slow.tcl 2>&1 | tee $(LOGS)/9_0_slow.log
	$(call openroad_stage,grt.tcl)

# DETAILED ROUTING
# Detailed routing is most of the run time, so this stage takes more threads,
# a fixed number, since the router's result follows the thread count.
ROUTE_THREADS := 12
export DROUTE_END_ITER := 40

$(eval $(call stamp,route,$(FLOW_DIR)/route.tcl,$(PLATFORM_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER DROUTE_END_ITER ROUTE_THREADS))

route: $(BUILD_DIR)/9_2_route.odb
$(BUILD_DIR)/9_2_route.odb: $(BUILD_DIR)/9_1_grt.odb $(STAMPS)/route
	$(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOGS)/9_2_route.log

# ECO
# Repair on extracted parasitics of the routed database, then incremental
# routing, in rounds while they gain. One round takes 12 to 40 minutes here.
# Nets that a round's setup repair changes are judged from placement until
# the next extraction, and in the eighth full pass they read 0.1 to 0.3 ns
# slower once routed, so the setup margin is 0.15 ns.
export ECO_ROUNDS := 4
export ECO_SETUP_MARGIN := 0.15
# Setup slack at slow and hold slack at fast that the specification's
# goals ask of sign-off (ns)
export ECO_SETUP_GOAL := 0.10
export ECO_HOLD_GOAL := 0.03
export ECO_HOLD_MARGIN := 0.05
# From the second round on, a register input whose extracted hold slack is
# under this figure (ns) gets a delay cell in front of it (eco.tcl, HOLD
# ENDPOINTS THAT THE REPAIR LEAVES): the hold goal and 0.01 ns.
export ECO_HOLD_MEND := 0.04
# Diode passes after a round's detailed routing, while the router's check
# finds an antenna violation
export ECO_ANTENNA_PASSES := 4
# A gate on a failing setup path at slow whose extracted output slew is over
# this figure (ns) gets a buffer beside it that drives its routed net. In the
# ninth full pass the two gates of the worst path read 1.32 and 1.34 ns, and
# the next worst gate on a failing path 0.56 ns.
export ECO_PATH_SLEW := 0.8
export ECO_SLEW_MARGIN := 20
export ECO_CAP_MARGIN := 20
export LANE_LOAD_REACH := 50
# Wire capacitance of each corner against the nominal extraction, as the
# sign-off run's slow and fast parasitics give it (their C_UNIT)
export ECO_SLOW_C_SCALE := 1.12
export ECO_FAST_C_SCALE := 0.88
export ECO_DROUTE_END_ITER := 15
# The ECO stage reads the output link's window and the core clock's tap means
# in a session of its own for each corner (flow/eco_corner.tcl).
export ECO_OPENROAD := $(OPENROAD)
# A link register whose worse output check is less than this (ns) above its
# goal gets a new clock offset chain (eco.tcl, LINK LANE TRIM).
export LINK_TRIM_MARGIN := 0.05
# Delay of one CORE_CLOCK_STAGE in front of a tap at slow (ns; the clock
# stage's balance measured 0.105 to 0.126), for the first round's tap trim
export ECO_TAP_STAGE_NS := 0.11

ECO_SETTINGS := ECO_ROUNDS ECO_OPENROAD LINK_TRIM_MARGIN ECO_TAP_STAGE_NS CORE_CLOCK_STAGE LANE_LOAD_REACH ECO_SLOW_C_SCALE ECO_FAST_C_SCALE ECO_SETUP_MARGIN ECO_SETUP_GOAL ECO_HOLD_GOAL ECO_HOLD_MEND ECO_ANTENNA_PASSES ECO_HOLD_MARGIN ECO_PATH_SLEW ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_DROUTE_END_ITER GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_METAL4 GRT_ADJUST_METAL5 SETUP_REPAIR_TNS SETUP_REPAIR_PASSES SHIFT_SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_THREADS
$(eval $(call stamp,eco,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_corner.tcl $(FLOW_DIR)/buffer_procs.tcl $(FLOW_DIR)/scenes.tcl $(FLOW_DIR)/wire_rc.tcl $(FLOW_DIR)/func_repair.sdc $(SDC_FILE) $(SHIFT_SDC_FILE),$(PLATFORM_SETTINGS) $(ECO_SETTINGS)))

eco: $(BUILD_DIR)/9_3_eco.odb
$(BUILD_DIR)/9_3_eco.odb: $(BUILD_DIR)/9_2_route.odb $(STAMPS)/eco
	$(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOGS)/9_3_eco.log

# FINAL DATABASE
$(eval $(call stamp,finish,$(FLOW_DIR)/finish.tcl,$(PLATFORM_SETTINGS)))

finish: $(BUILD_DIR)/9_final.odb
$(BUILD_DIR)/9_final.odb: $(BUILD_DIR)/9_3_eco.odb $(STAMPS)/finish
	$(call openroad_stage,finish.tcl)

# GDS
$(eval $(call stamp,gds,$(FLOW_DIR)/gds.py $(FLOW_DIR)/fill_front.py $(FLOW_DIR)/fill_metal.py,$(PLATFORM_SETTINGS)))

gds: $(BUILD_DIR)/9_final.gds
$(BUILD_DIR)/9_final.gds: $(BUILD_DIR)/9_final.odb $(STAMPS)/gds
	$(PYTHON) $(FLOW_DIR)/gds.py 2>&1 | tee $(LOGS)/9_gds.log

# HAND-OFF VIEWS
# From the final database into build/pixel_aggregator/views: the GDS, a LEF
# abstract, the netlist with and without supplies, SPEF and a Liberty timing
# model for each corner, and the SDC of each mode as the final netlist reads
# it. Each mode's SDC and each corner's model is written in a session of its
# own. Every view is then read back by the tool that uses it: the abstract and
# the netlist with supplies in OpenROAD, the GDS in KLayout, the netlist,
# SPEF and SDC in OpenSTA at each corner, and each model timed against the
# flat chip's port slacks at its corner.
STA ?= sta
export VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_CORNERS := slow typical fast
VIEWS_THREADS := 2
$(eval $(call stamp,views,$(FLOW_DIR)/views.tcl $(FLOW_DIR)/views_check.tcl $(FLOW_DIR)/views_gds.py $(SDC_FILE) $(SHIFT_SDC_FILE),$(PLATFORM_SETTINGS) LIBS_TYPICAL SHIFT_SDC_FILE))

views: $(VIEWS_DIR)/$(DESIGN).checked
$(VIEWS_DIR)/$(DESIGN).checked: $(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.gds $(STAMPS)/views
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR) $(LOGS)
	$(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) $(FLOW_DIR)/views.tcl 2>&1 | tee $(LOGS)/views.log
	for mode in func shift; do \
	  VIEWS_MODE=$$mode $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) $(FLOW_DIR)/views.tcl 2>&1 | tee $(LOGS)/views_$$mode.log; \
	done
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) $(FLOW_DIR)/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log; \
	done
	for check in layout power; do \
	  VIEWS_CHECK=$$check $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) $(FLOW_DIR)/views_check.tcl 2>&1 | tee $(LOGS)/views_check_$$check.log; \
	done
	$(PYTHON) $(FLOW_DIR)/views_gds.py 2>&1 | tee $(LOGS)/views_check_gds.log
	for corner in $(VIEWS_CORNERS); do \
	  for check in netlist model; do \
	    VIEWS_CHECK=$$check VIEWS_CORNER=$$corner $(STA) -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(FLOW_DIR)/views_check.tcl 2>&1 | tee $(LOGS)/views_check_$${check}_$$corner.log; \
	  done; \
	done
	touch $@

# PINOUT
# doc/pinout.rst is generated from the final database by flow/pinout.py and
# committed; this target writes it again.
pinout: $(BUILD_DIR)/9_final.odb $(FLOW_DIR)/pinout.py $(FLOW_DIR)/floorplan.py $(SHIFT_SDC_FILE)
	$(OPENROAD) -python -exit -no_init $(FLOW_DIR)/pinout.py 2>&1 | tee $(LOGS)/pinout.log

# BOARD TIMING
# The measured part of the board-timing sheet, doc/board_timing_slacks.rst,
# generated and committed: port slacks of each interface in both modes at the
# slow and fast corners, on the final netlist with the parasitics of the last
# sign-off run.
board-timing:
	mkdir -p $(LOGS)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    BOARD_MODE=$$mode BOARD_CORNER=$$corner $(STA) -no_init -no_splash -exit $(FLOW_DIR)/board_timing.tcl 2>&1 | tee $(LOGS)/board_timing_$${mode}_$$corner.log; \
	  done; \
	done
	$(PYTHON) $(FLOW_DIR)/board_timing.py

# SIGN-OFF
# The whole sign-off run on the final layout, then the hand-off views and the
# project's own checks, which read the run's parasitics and supply currents.
# The run's figures go to runs/signoff.csv (--record). The views and the own
# checks run whatever the verdict, and the target then fails with it. The
# recipe's shell stops at a failing command (-e, with pipefail), so each
# step's failure is caught: in the twelfth full pass the failing sign-off
# run ended the recipe before the views.
SIGNOFF_CORES ?= 10

signoff: $(BUILD_DIR)/9_final.gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) --record -j $(SIGNOFF_CORES) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory hashes || status=1; \
	exit $$status

checks:
	$(PYTHON) checks/run.py

# STAGE HASHES
# The sha256 of every stage's output, for the run record. The GDS carries the
# time it was written, so only its layout can repeat.
STAGE_OUTPUTS := 1_synth.v 2_floorplan.odb 3_pads.odb 4_macros.odb 5_scan.odb 6_pdn.odb 7_place.odb \
  8_1_stitch.odb 8_1_reset.odb 8_2_cts.odb 8_3_hold.odb 9_1_grt.odb 9_2_route.odb 9_3_eco.odb 9_final.odb 9_final.gds

hashes:
	mkdir -p $(REPORTS)
	cd $(BUILD_DIR) && sha256sum $(STAGE_OUTPUTS) | tee reports/stage_hashes.txt

# CONTINUOUS INTEGRATION
# The bench and the flow run side by side to keep CI near 20 minutes.
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_CHECK_CORES ?= 8

ci:
	$(MAKE) --no-print-directory --output-sync=target -j2 ci-checks ci-flow

ci-checks: model-tests unit-tests
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) -j $(CI_CHECK_CORES)

model-tests:
	$(PYTHON) -m pytest -q tests

# The unit benches hold one synchronizer of a reset pair back by a clock edge,
# which needs force on flops inside the unit and so stays out of the top bench.
VERILATOR ?= verilator
UNIT_DIR := build/units
UNIT_FLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
UNIT_LINK_FILES := tests/units/kit_cells.sv rtl/synchronizer.sv rtl/clock_gate.sv rtl/delay_line.sv rtl/output_link.sv tests/units/output_link_tb.sv
UNIT_INGRESS_FILES := tests/units/kit_cells.sv rtl/synchronizer.sv rtl/clock_gate.sv rtl/ingress_port.sv rtl/packet_parser.sv tests/units/ingress_port_tb.sv
UNIT_RUNS := output_link:core_reset_pointer_first output_link:core_reset_open_first \
	output_link:fe_reset_pointer_first output_link:fe_reset_open_first \
	ingress_port:fe_reset_count_first ingress_port:fe_reset_open_first \
	ingress_port:core_reset_position_first ingress_port:core_reset_open_first

unit-tests:
	mkdir -p $(UNIT_DIR)
	$(VERILATOR) $(UNIT_FLAGS) --top-module output_link_tb --Mdir $(UNIT_DIR)/output_link -o output_link_tb $(UNIT_LINK_FILES) > $(UNIT_DIR)/output_link.log 2>&1 || { cat $(UNIT_DIR)/output_link.log; exit 1; }
	$(VERILATOR) $(UNIT_FLAGS) --top-module ingress_port_tb --Mdir $(UNIT_DIR)/ingress_port -o ingress_port_tb $(UNIT_INGRESS_FILES) > $(UNIT_DIR)/ingress_port.log 2>&1 || { cat $(UNIT_DIR)/ingress_port.log; exit 1; }
	failed=0; \
	for run in $(UNIT_RUNS); do \
	  unit=$${run%%:*}; \
	  log=$(UNIT_DIR)/$$unit.$${run#*:}.log; \
	  $(UNIT_DIR)/$$unit/$${unit}_tb +scenario=$${run#*:} > $$log 2>&1 || failed=1; \
	  grep -q '^PASS ' $$log || failed=1; \
	  grep -E '^(PASS|FAIL) ' $$log || echo "FAIL $$unit $${run#*:}: no verdict, see $$log"; \
	done; \
	exit $$failed

ci-flow: $(BUILD_DIR)/7_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/7_place.odb
	$(OPENROAD) -python -exit -no_init $(FLOW_DIR)/check_floorplan.py

clean:
	rm -rf $(BUILD_DIR)
