PBUF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PBUF_ROOT)/tools/tools.mk

PBUF_BUILD ?= $(PBUF_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
NUM_CORES ?= 8
export NUM_CORES

RTL_SOURCES ?= $(sort $(wildcard $(PBUF_ROOT)/rtl/*.sv))
QUEUES ?= 32

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef

# stock flow for one level: $(1) level, $(2) make goals
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PBUF_ROOT)/flow/$(1)/config.mk WORK_HOME=$(PBUF_BUILD)/$(1) \
  PBUF_ROOT=$(PBUF_ROOT) PBUF_BUILD=$(PBUF_BUILD) NUM_CORES=$(NUM_CORES) \
  -o $(call RESULTS,$(1))/1_2_yosys.v -o $(call RESULTS,$(1))/1_2_yosys.sdc $(2)
RESULTS = $(PBUF_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
LOGS = $(PBUF_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base
REPORTS = $(PBUF_BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base

# constraints of each level, replaced by the fault checks
SDC_pbuf_slice ?= $(PBUF_ROOT)/constraints/pbuf_slice.sdc
SDC_pbuf ?= $(PBUF_ROOT)/constraints/pbuf.sdc

# placement ends after detailed placement, 3_3_place_gp stops at global
PLACE_STAGE ?= 3_5_place_dp

.PHONY: synth-slice place-slice route-slice abstract-slice synth-top place-top \
  route-top eco-only grt-slice grt-top cut-demand equiv-slice check-floorplan supply-taps images tap-images flow-ci clean-flow

# synthesis: $(1) level, $(2) extra settings
define synthesize_level
	mkdir -p $(PBUF_BUILD)/$(1)/synth
	env SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(PBUF_BUILD)/$(1)/synth \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" \
	  SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_SDC=$(PBUF_ROOT)/constraints/$(1).sdc \
	  SYNTH_PARAMETERS="QUEUES=$(QUEUES)" $(2) \
	  $(SYNTHESIZE) $(PBUF_BUILD)/$(1)/synth/synth.log
endef

# placement: $(1) level, $(2) stage
define place_level
	rm -rf $(PBUF_BUILD)/$(1)/results $(PBUF_BUILD)/$(1)/logs \
	  $(PBUF_BUILD)/$(1)/reports $(PBUF_BUILD)/$(1)/objects
	mkdir -p $(call RESULTS,$(1))
	cp $(PBUF_BUILD)/$(1)/synth/$(1).v $(call RESULTS,$(1))/1_2_yosys.v
	cp $(SDC_$(1)) $(call RESULTS,$(1))/1_2_yosys.sdc
	$(call ORFS,$(1),$(2) SDC_FILE=$(SDC_$(1)))
	python3 $(PBUF_ROOT)/scripts/check_flow_logs.py $(call LOGS,$(1)) 1_synth 2_1_floorplan
endef

# Each netlist is made again by the placement targets when the RTL or the
# level's SDC is newer, and the synthesis targets make it in any case.
SLICE_NETLIST = $(PBUF_BUILD)/pbuf_slice/synth/pbuf_slice.v
TOP_NETLIST = $(PBUF_BUILD)/pbuf/synth/pbuf.v
SYNTH_SLICE = $(call synthesize_level,pbuf_slice,SYNTH_RESETS=rst_n)
SYNTH_TOP = $(call synthesize_level,pbuf,SYNTH_RESETS="rst_n reg_rst_n" SYNTH_BLACKBOXES=pbuf_slice)

synth-slice:
	$(SYNTH_SLICE)

$(SLICE_NETLIST): $(RTL_SOURCES) $(SDC_pbuf_slice)
	$(SYNTH_SLICE)

# The top can be placed on the placed slice's views, so the slice's
# placement writes them too.
place-slice: $(SLICE_NETLIST)
	$(call place_level,pbuf_slice,$(PLACE_STAGE))
	$(call slice_views,$(PLACE_STAGE))

# views of the slice for the top from stage $(1), one session per corner,
# with $(2) the folder of its fill-extracted SPEFs once routed and filled
define slice_views
	for corner in slow fast typ; do \
	  $(call ORFS,pbuf_slice,run RUN_SCRIPT=$(PBUF_ROOT)/flow/tcl/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(1) \
	    ABSTRACT_FILL_SPEF=$(2)) \
	    > /dev/null || exit 1; \
	done
	ls $(call RESULTS,pbuf_slice)/pbuf_slice.lef $(call RESULTS,pbuf_slice)/pbuf_slice_*.lib
endef

# The views come from the routed slice, or from the placement stage that
# a shorter run ends at.
ABSTRACT_STAGE ?= $(if $(filter 3_5_place_dp,$(PLACE_STAGE)),6_final,$(PLACE_STAGE))
abstract-slice:
	$(call slice_views,$(ABSTRACT_STAGE),$(if $(filter 6_final,$(ABSTRACT_STAGE)),$(call RESULTS,pbuf_slice)/fill))

# the whole layout of a level, from its netlist to GDS, with a repair of
# the routed level on its extracted wires before the final steps; the SDC
# is read again after the tree, so that step's log is checked too. The
# The repair on the extracted wires (eco.tcl) holds clock pins a tenth
# under the limit on clock paths, since fill and later repairs add to the
# slew of a routed clock net, and routes again up to three times while
# misses are left.
export CLOCK_SLEW_MARGIN ?= 10
export ECO_ROUNDS ?= 3

# clock gates' early latency of placement would hold their clock pins
# ideal behind the tree, so no SDC from the tree on may carry a latency.
define route_level
	$(call place_level,$(1),route)
	$(call ORFS,$(1),run RUN_SCRIPT=$(PBUF_ROOT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) > /dev/null
	grep -h "^eco.tcl:" $(call LOGS,$(1))/5_4_eco.log
	$(call ORFS,$(1),finish)
	python3 $(PBUF_ROOT)/scripts/check_flow_logs.py $(call LOGS,$(1)) 4_1_cts
	! grep -l set_clock_latency $(call RESULTS,$(1))/4_cts.sdc $(call RESULTS,$(1))/[56]_*.sdc
	grep -h -A3 "report_tns\|report_wns\|report_worst_slack" $(call REPORTS,$(1))/6_finish.rpt
endef

# Fill is drawn into a copy of the routed level's GDS, which sign-off and
# the top take. Sign-off extracts the database, which holds no fill, so the
# level is extracted again as sign-off extracts it, with the fill's metal
# added as wires of the ground net: $(1) level, $(2) slice or top
PYTHON_EXE ?= python3
FILL_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_LEFS_pbuf_slice = $(LEFS)
FILL_LEFS_pbuf = $(LEFS) $(call RESULTS,pbuf_slice)/pbuf_slice.lef

# one extraction of a level: $(1) level, $(2) fill list or none, $(3) SPEF
# folder, $(4) log
define fill_extract
	env FILL_DEF=$(call RESULTS,$(1))/6_final.def FILL_LEFS="$(FILL_LEFS_$(1))" RCX_RULES=$(FILL_RULES) \
	  FILL_RECTS=$(2) FILL_OUT=$(3) \
	  $(OPEN_EXE) -no_splash -no_init -threads 1 -exit $(PBUF_ROOT)/flow/tcl/fill_extract.tcl \
	  > $(4) 2>&1 || { tail -n 3 $(4); exit 1; }
endef

define fill_level
	$(MAKE) --no-print-directory -f $(PBUF_ROOT)/scripts/fill.mk fill-$(2) \
	  FILL_BUILD=$(PBUF_BUILD) PYTHON_EXE=$(PYTHON_EXE)
	mkdir -p $(call RESULTS,$(1))/fill
	$(PYTHON_EXE) $(PBUF_ROOT)/scripts/fill_rects.py $(call RESULTS,$(1))/6_filled.gds \
	  $(call RESULTS,$(1))/fill/rects.txt
	$(call fill_extract,$(1),$(call RESULTS,$(1))/fill/rects.txt,$(call RESULTS,$(1))/fill,$(call RESULTS,$(1))/fill/extract.log)
	grep -h "^fill_extract.tcl:" $(call RESULTS,$(1))/fill/extract.log
	$(call fill_extract,$(1),none,$(call RESULTS,$(1))/fill/plain,$(call RESULTS,$(1))/fill/plain.log)
endef

# Where the filled level misses, on the fill's parasitics (hold with the
# fill floating included), the routed level is repaired, routed again where
# it changed, and filled again: $(1) level, $(2) slice or top. The margins
# keep setup and hold with fill clear of zero in the flat top too. Setup and
# hold are judged from the table of the project's timing with fill, in
# sign-off's modes. That script fails on negative slack, which here calls
# for the repair, so its exit status is ignored and its table is read.
FILL_SETUP_MARGIN ?= 0.3
FILL_HOLD_MARGIN ?= 0.02
FILL_VIEWS_pbuf = $(call RESULTS,pbuf_slice)
define fill_eco
	rm -rf $(call RESULTS,$(1))/fill/repaired $(call RESULTS,$(1))/fill/misses.txt $(call RESULTS,$(1))/fill/timing
	-$(PBUF_ROOT)/scripts/fill_timing.sh $(call RESULTS,$(1))/fill/timing $(1) $(call RESULTS,$(1))/6_final.v \
	  $(call RESULTS,$(1))/fill/plain $(call RESULTS,$(1))/fill $(FILL_VIEWS_$(1))
	python3 $(PBUF_ROOT)/scripts/fill_misses.py $(call RESULTS,$(1))/fill/timing/table.txt \
	  $(FILL_SETUP_MARGIN) $(FILL_HOLD_MARGIN) $(call RESULTS,$(1))/fill/misses.txt
	$(call ORFS,$(1),run RUN_SCRIPT=$(PBUF_ROOT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=6_fill_eco \
	  ECO_FILL=$(call RESULTS,$(1))/fill ECO_SETUP_MARGIN=$(FILL_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(FILL_HOLD_MARGIN)) > /dev/null
	grep -h "^eco.tcl:" $(call LOGS,$(1))/6_fill_eco.log
	if [ -f $(call RESULTS,$(1))/fill/repaired ]; then \
	  $(MAKE) --no-print-directory -f $(PBUF_ROOT)/flow/flow.mk refill-$(2); \
	fi
endef

.PHONY: refill-slice refill-top
refill-slice:
	$(call ORFS,pbuf_slice,finish)
	$(call fill_level,pbuf_slice,slice)

refill-top:
	$(call ORFS,pbuf,finish)
	$(call fill_level,pbuf,top)

route-slice: $(SLICE_NETLIST)
	$(call route_level,pbuf_slice)
	$(call fill_level,pbuf_slice,slice)
	$(call fill_eco,pbuf_slice,slice)
	$(call slice_views,6_final,$(call RESULTS,pbuf_slice)/fill)

# the repair on the extracted wires alone, on the routed database of the
# level ECO_LEVEL in PBUF_BUILD; the tests of its guards run it
ECO_LEVEL ?= pbuf_slice
eco-only:
	$(call ORFS,$(ECO_LEVEL),run RUN_SCRIPT=$(PBUF_ROOT)/flow/tcl/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

# a level to global route, where floorplans are judged
grt-slice: $(SLICE_NETLIST)
	$(call place_level,pbuf_slice,grt)

grt-top: $(TOP_NETLIST)
	$(call place_level,pbuf,grt)

synth-top:
	$(SYNTH_TOP)

$(TOP_NETLIST): $(RTL_SOURCES) $(SDC_pbuf)
	$(SYNTH_TOP)

place-top: $(TOP_NETLIST)
	$(call place_level,pbuf,$(PLACE_STAGE))

route-top: $(TOP_NETLIST)
	$(call route_level,pbuf)
	$(call fill_level,pbuf,top)
	$(call fill_eco,pbuf,top)

# horizontal demand across cut lines of a level's global route, and the
# units that the nets crossing one of them join: the defaults are the
# top's band under its map SRAMs (y 1,617 to 1,826 um), over them and the
# north margin, on the router's gcells of 7.2 um
CUT_LEVEL ?= pbuf
CUT_X ?= 1202.4,1461.6,1785.6,2016,2246.4,2347.2,2700,2930.4,2952,3168
CUT_BANDS ?= under:1617:1826,over:1826:1967,margin:1967:2003
CUT_AT ?= 2930.4:under
cut-demand:
	python3 $(PBUF_ROOT)/scripts/cut_demand.py $(call RESULTS,$(CUT_LEVEL))/route.guide --gcell 7.2 \
	  --cuts $(CUT_X) --bands $(CUT_BANDS) --nets $(CUT_AT):$(PBUF_BUILD)/$(CUT_LEVEL)/cut_nets.txt
	$(call ORFS,$(CUT_LEVEL),run RUN_SCRIPT=$(PBUF_ROOT)/flow/tcl/cut_units.tcl RUN_LOG_NAME_STEM=cut_units \
	  CUT_NETS=$(PBUF_BUILD)/$(CUT_LEVEL)/cut_nets.txt CUT_STAGE=5_1_grt) > /dev/null
	grep -h "^cut_units" $(call LOGS,$(CUT_LEVEL))/cut_units.log

# equivalence of the last placed netlist with the RTL
EQUIV_STAGE ?= $(PLACE_STAGE)
equiv-slice:
	$(EQUIV_RUN) $(PBUF_BUILD)/pbuf_slice/equiv pbuf_slice \
	  $(call RESULTS,pbuf_slice)/$(EQUIV_STAGE).v $(PBUF_BUILD)/pbuf_slice/synth/stages \
	  "$(SLOW_LIBS)" "$(RTL_SOURCES)" clk scan_out

# floorplan and scan check of each placed level, from its DEF
SLICE_LEF = $(call RESULTS,pbuf_slice)/pbuf_slice.lef
CHECK_LEGAL = $(if $(filter 3_5_place_dp,$(PLACE_STAGE)),1,0)
check-floorplan:
	env CHECK_DESIGN=$(call RESULTS,pbuf_slice)/$(PLACE_STAGE).def CHECK_LEFS="$(LEFS)" \
	  CHECK_LEGAL=$(CHECK_LEGAL) $(OPEN_EXE) -exit $(PBUF_ROOT)/scripts/check_floorplan.tcl
	if [ -f $(call RESULTS,pbuf)/$(PLACE_STAGE).def ]; then \
	  env CHECK_DESIGN=$(call RESULTS,pbuf)/$(PLACE_STAGE).def CHECK_LEFS="$(LEFS) $(SLICE_LEF)" \
	    CHECK_LEGAL=$(CHECK_LEGAL) $(OPEN_EXE) -exit $(PBUF_ROOT)/scripts/check_floorplan.tcl; \
	fi

# the top's supply taps, as sign-off's power sources
supply-taps:
	env TAPS_LEFS="$(LEFS) $(SLICE_LEF)" TAPS_DEF=$(call RESULTS,pbuf)/6_final.def \
	  $(OPEN_EXE) -exit $(PBUF_ROOT)/flow/tcl/supply_taps.tcl > $(PBUF_BUILD)/pbuf_taps.log 2>&1
	grep "^sources\." $(PBUF_BUILD)/pbuf_taps.log

# pictures of both levels at IMAGE_STAGE, with their wires once routed
IMAGE_STAGE ?= $(ABSTRACT_STAGE)
IMAGE_WIRES = $(if $(filter 6_final,$(IMAGE_STAGE)),1,0)
images:
	env QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEFS)" IMAGE_WIDTH=540 IMAGE_WIRES=$(IMAGE_WIRES) \
	  IMAGE_DEF=$(call RESULTS,pbuf_slice)/$(IMAGE_STAGE).def IMAGE_FILE=$(PBUF_BUILD)/pbuf_slice.png \
	  $(OPEN_EXE) -exit $(PBUF_ROOT)/flow/tcl/image.tcl > $(PBUF_BUILD)/pbuf_slice_image.log 2>&1
	env QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEFS) $(SLICE_LEF)" IMAGE_WIDTH=1000 IMAGE_WIRES=$(IMAGE_WIRES) \
	  IMAGE_DEF=$(call RESULTS,pbuf)/$(IMAGE_STAGE).def IMAGE_FILE=$(PBUF_BUILD)/pbuf.png \
	  $(OPEN_EXE) -exit $(PBUF_ROOT)/flow/tcl/image.tcl > $(PBUF_BUILD)/pbuf_image.log 2>&1
	ls $(PBUF_BUILD)/pbuf_slice.png $(PBUF_BUILD)/pbuf.png

# close-ups of the routed top's supply taps on TopMetal1 and TopMetal2: the
# west channel's pair on the south edge and the middle north pair
TAP_IMAGE = env QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEFS) $(SLICE_LEF)" IMAGE_WIDTH=700 IMAGE_WIRES=1 \
  IMAGE_DEF=$(call RESULTS,pbuf)/6_final.def IMAGE_LAYERS="TopMetal1 TopVia2 TopMetal2" \
  IMAGE_AREA="$(2)" IMAGE_FILE=$(PBUF_BUILD)/pbuf_taps_$(1).png \
  $(OPEN_EXE) -exit $(PBUF_ROOT)/flow/tcl/image.tcl > $(PBUF_BUILD)/pbuf_taps_$(1).log 2>&1
tap-images:
	$(call TAP_IMAGE,south,985 0 1055 45)
	$(call TAP_IMAGE,north,2260 1976.04 2340 2021.04)
	ls $(PBUF_BUILD)/pbuf_taps_south.png $(PBUF_BUILD)/pbuf_taps_north.png

# the checks that CI runs: both levels through global placement, the
# slice's equivalence with the RTL, the floorplan check, and the faults that
# the flow and the check must stop at
CI_FLOW = $(MAKE) --no-print-directory -f $(PBUF_ROOT)/flow/flow.mk \
  PBUF_BUILD=$(PBUF_BUILD)/ci PLACE_STAGE=3_3_place_gp
flow-ci:
	$(CI_FLOW) synth-slice
	$(CI_FLOW) place-slice
	$(CI_FLOW) synth-top
	$(CI_FLOW) place-top
	$(CI_FLOW) check-floorplan
	$(CI_FLOW) equiv-slice
	env OPEN_EXE=$(OPEN_EXE) OUTLINE_DEF=$(PBUF_BUILD)/ci/pbuf/results/ihp-sg13g2/pbuf/base/3_3_place_gp.def \
	  OUTLINE_LEFS="$(LEFS) $(PBUF_BUILD)/ci/pbuf_slice/results/ihp-sg13g2/pbuf_slice/base/pbuf_slice.lef" \
	  $(PBUF_ROOT)/scripts/flow_faults.sh $(PBUF_BUILD)/ci/faults

clean-flow:
	rm -rf $(PBUF_BUILD)/pbuf_slice $(PBUF_BUILD)/pbuf $(PBUF_BUILD)/faults
