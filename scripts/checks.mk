# The project's own checks, beside those of the sign-off command. Each stops
# with a message when it cannot run, and test-checks plants a fault for each.

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/simulate.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPEN_EXE ?= openroad
STA_EXE ?= sta
export FLOW_HOME PDK_ROOT OPEN_EXE STA_EXE SIMULATE

CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
FLOW_RESULTS = $(CHECKS_ROOT)/build/flow/$(1)/results/ihp-sg13g2/$(1)/base
SIGNOFF_RUNS ?= $(CHECKS_ROOT)/build/signoff
CHECK_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CHECK_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CHECK_SLICE_LEF ?= $(call FLOW_RESULTS,pbuf_slice)/pbuf_slice.lef
CHECKS = $(CHECKS_ROOT)/scripts
TESTS = $(CHECKS_ROOT)/tests

.PHONY: check-scan check-scan-top check-outputs check-flat check-flat-placed check-ir check-fill-timing test-fill-timing \
  check-clock-slew test-clock-slew test-clock-repair \
  check-floorplan-figures check-gate-enable test-checks test-scan test-outputs test-flat test-ir test-floorplan-figures \
  test-cut test-gate-enable

# scan shift: each level's routed netlist, or its placed one before routing
SCAN_NETLIST = $(firstword $(wildcard $(call FLOW_RESULTS,$(1))/6_final.v) $(call FLOW_RESULTS,$(1))/3_5_place_dp.v)
SCAN_SLICE_NETLIST ?= $(call SCAN_NETLIST,pbuf_slice)
SCAN_TOP_NETLIST ?= $(call SCAN_NETLIST,pbuf)
SCAN_TOP_SLICE_NETLIST ?= $(SCAN_SLICE_NETLIST)
check-scan:
	$(CHECKS)/scan_check.sh $(CHECKS_BUILD)/scan/pbuf_slice pbuf_slice "scan_en rst_n" $(SCAN_SLICE_NETLIST)
	@if [ -f $(SCAN_TOP_NETLIST) ]; then \
	  $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk check-scan-top; \
	else \
	  echo "scan: the top is not placed yet, no $(SCAN_TOP_NETLIST)"; \
	fi

check-scan-top:
	$(CHECKS)/scan_check.sh $(CHECKS_BUILD)/scan/pbuf pbuf "scan_en test_mode rst_n reg_rst_n" \
	  $(SCAN_TOP_NETLIST) $(SCAN_TOP_SLICE_NETLIST)

# control outputs known after reset, on the RTL
OUTPUTS_RTL ?= $(CHECKS_ROOT)/rtl
check-outputs:
	$(SIMULATE) $(CHECKS_BUILD)/outputs/pbuf_known.log pbuf_known_tb 600 \
	  $(OUTPUTS_RTL)/*.sv $(TESTS)/pbuf_known_tb.sv

# flat timing of the routed levels, from the sign-off runs' netlists and
# each level's SPEFs extracted with its metal fill grounded, and hold with
# the fill floating, bounded by sign-off's SPEFs without fill
FLAT_TOP_NETLIST ?= $(SIGNOFF_RUNS)/pbuf/layout/final.v
FLAT_SLICE_NETLIST ?= $(SIGNOFF_RUNS)/pbuf_slice/layout/final.v
FILL_PARASITICS = $(call FLOW_RESULTS,$(1))/fill
check-flat:
	$(CHECKS)/flat_timing.sh $(CHECKS_BUILD)/flat/final $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) \
	  $(call FILL_PARASITICS,pbuf) $(call FILL_PARASITICS,pbuf_slice) \
	  $(SIGNOFF_RUNS)/pbuf/parasitics $(SIGNOFF_RUNS)/pbuf_slice/parasitics

# each level without fill (sign-off's SPEFs), with its fill grounded, and
# hold with it floating; the top with the slice's views, which the flow
# writes from the slice's filled SPEFs
check-fill-timing:
	status=0; \
	$(CHECKS)/fill_timing.sh $(CHECKS_BUILD)/fill_timing/pbuf_slice pbuf_slice $(FLAT_SLICE_NETLIST) \
	  $(SIGNOFF_RUNS)/pbuf_slice/parasitics $(call FILL_PARASITICS,pbuf_slice) || status=1; \
	$(CHECKS)/fill_timing.sh $(CHECKS_BUILD)/fill_timing/pbuf pbuf $(FLAT_TOP_NETLIST) \
	  $(SIGNOFF_RUNS)/pbuf/parasitics $(call FILL_PARASITICS,pbuf) $(call FLOW_RESULTS,pbuf_slice) || status=1; \
	exit $$status

# clock-path slew of each level against its constraints' limit, on
# sign-off's netlists and SPEFs and with the fill grounded; the top with
# the slice's views
check-clock-slew:
	status=0; \
	$(CHECKS)/clock_slew.sh $(CHECKS_BUILD)/clock_slew/pbuf_slice pbuf_slice $(FLAT_SLICE_NETLIST) \
	  $(SIGNOFF_RUNS)/pbuf_slice/parasitics $(call FILL_PARASITICS,pbuf_slice) || status=1; \
	$(CHECKS)/clock_slew.sh $(CHECKS_BUILD)/clock_slew/pbuf pbuf $(FLAT_TOP_NETLIST) \
	  $(SIGNOFF_RUNS)/pbuf/parasitics $(call FILL_PARASITICS,pbuf) $(call FLOW_RESULTS,pbuf_slice) || status=1; \
	exit $$status

# the same on the placed levels, with parasitics estimated from placement and
# ideal clocks; a trial, not a judgement
PLACED = $(CHECKS_BUILD)/flat/placed
check-flat-placed:
	mkdir -p $(PLACED)/pbuf $(PLACED)/pbuf_slice
	env SPEF_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(CHECK_LEFS)" \
	  SPEF_LIBS="$(CHECK_SLOW_LIBS)" \
	  SPEF_DEF=$(call FLOW_RESULTS,pbuf_slice)/3_5_place_dp.def SPEF_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  SPEF_FILE=$(PLACED)/pbuf_slice/slow_1p08V_125C.spef \
	  $(OPEN_EXE) -no_init -exit $(TESTS)/estimate_spef.tcl > $(PLACED)/pbuf_slice.log 2>&1 || \
	  { tail -n 2 $(PLACED)/pbuf_slice.log; exit 1; }
	env SPEF_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(CHECK_LEFS) $(CHECK_SLICE_LEF)" \
	  SPEF_LIBS="$(CHECK_SLOW_LIBS)" \
	  SPEF_DEF=$(call FLOW_RESULTS,pbuf)/3_5_place_dp.def SPEF_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
	  SPEF_FILE=$(PLACED)/pbuf/slow_1p08V_125C.spef \
	  $(OPEN_EXE) -no_init -exit $(TESTS)/estimate_spef.tcl > $(PLACED)/pbuf.log 2>&1 || \
	  { tail -n 2 $(PLACED)/pbuf.log; exit 1; }
	for level in pbuf pbuf_slice; do \
	  cp $(PLACED)/$$level/slow_1p08V_125C.spef $(PLACED)/$$level/fast_1p32V_m40C.spef; \
	done
	env FLAT_ESTIMATED=1 $(CHECKS)/flat_timing.sh $(PLACED) $(call FLOW_RESULTS,pbuf)/3_5_place_dp.v \
	  $(call FLOW_RESULTS,pbuf_slice)/3_5_place_dp.v $(PLACED)/pbuf $(PLACED)/pbuf_slice

# drop and current density at 1.25 times peak, from the sign-off ir files and
# the database that the solver read; tables in build/checks/ir
check-ir:
	status=0; \
	$(CHECKS)/ir_em.sh $(SIGNOFF_RUNS)/pbuf_slice/ir $(SIGNOFF_RUNS)/pbuf_slice/layout/final.odb \
	  $(CHECKS_ROOT)/signoff/pbuf_slice.limits.toml $(CHECKS_BUILD)/ir || status=1; \
	$(CHECKS)/ir_em.sh --taps $(SIGNOFF_RUNS)/pbuf/ir $(SIGNOFF_RUNS)/pbuf/layout/final.odb \
	  $(CHECKS_ROOT)/signoff/pbuf.limits.toml $(CHECKS_BUILD)/ir || status=1; \
	exit $$status

# floorplan figures of each level, from its final DEF once routed
LEVEL_DEF = $(firstword $(wildcard $(call FLOW_RESULTS,$(1))/6_final.def) $(call FLOW_RESULTS,$(1))/3_5_place_dp.def)
check-floorplan-figures:
	status=0; \
	$(CHECKS)/measure_floorplan.sh $(call LEVEL_DEF,pbuf_slice) || status=1; \
	$(CHECKS)/measure_floorplan.sh $(call LEVEL_DEF,pbuf) $(CHECK_SLICE_LEF) || status=1; \
	exit $$status

# every clock gate's test enable from scan_en, on each level's routed
# netlist, the top flattened with the slice's and holding gates of its own
GATE_SLICE_NETLIST ?= $(call FLOW_RESULTS,pbuf_slice)/6_final.v
GATE_TOP_NETLIST ?= $(call FLOW_RESULTS,pbuf)/6_final.v
GATE_ENABLE = python3 $(CHECKS)/gate_enable.py $(addprefix --lib ,$(CHECK_SLOW_LIBS))
check-gate-enable:
	status=0; \
	$(GATE_ENABLE) --top pbuf_slice $(GATE_SLICE_NETLIST) || status=1; \
	$(GATE_ENABLE) --top pbuf --own $(GATE_TOP_NETLIST) $(GATE_SLICE_NETLIST) || status=1; \
	exit $$status

# each check seen to stop on a bad input
test-checks: test-scan test-outputs test-flat test-ir test-floorplan-figures test-views test-cell-kinds test-cut test-antenna \
  test-fill test-fill-timing test-gate-enable test-power-breakdown test-clock-slew test-clock-repair

test-scan:
	$(TESTS)/scan_faults.sh $(CHECKS_BUILD)/tests/scan $(SCAN_SLICE_NETLIST)

test-gate-enable:
	$(TESTS)/gate_enable_faults.sh $(CHECKS_BUILD)/tests/gate_enable $(GATE_SLICE_NETLIST)

test-outputs:
	$(TESTS)/known_fault.sh $(CHECKS_BUILD)/tests/outputs $(OUTPUTS_RTL)

test-flat:
	$(TESTS)/flat_faults.sh $(CHECKS_BUILD)/tests/flat $(SCAN_TOP_NETLIST) $(SCAN_TOP_SLICE_NETLIST)

# the cut-line count of global-route guides (flow/flow.mk, cut-demand)
test-cut:
	$(TESTS)/cut_faults.sh $(CHECKS_BUILD)/tests/cut

test-ir:
	$(TESTS)/ir_faults.sh $(CHECKS_BUILD)/tests/ir

test-fill-timing:
	$(TESTS)/fill_timing_faults.sh $(CHECKS_BUILD)/tests/fill_timing $(call FLOW_RESULTS,pbuf_slice)/6_final.def \
	  $(FLAT_SLICE_NETLIST) $(SIGNOFF_RUNS)/pbuf_slice/parasitics

test-clock-slew:
	$(TESTS)/clock_slew_faults.sh $(CHECKS_BUILD)/tests/clock_slew $(call FLOW_RESULTS,pbuf_slice)/6_final.v \
	  $(call FILL_PARASITICS,pbuf_slice)/plain $(call FILL_PARASITICS,pbuf_slice)

# the layout flow's clock-net repair (flow/tcl/eco.tcl) on a copy of the
# routed slice
test-clock-repair:
	$(TESTS)/clock_repair_faults.sh $(CHECKS_BUILD)/tests/clock_repair $(call FLOW_RESULTS,pbuf_slice)

test-floorplan-figures:
	$(TESTS)/measure_faults.sh $(CHECKS_BUILD)/tests/floorplan $(call FLOW_RESULTS,pbuf_slice)/3_5_place_dp.def \
	  $(call FLOW_RESULTS,pbuf)/3_5_place_dp.def $(CHECK_SLICE_LEF) $(call FLOW_RESULTS,pbuf_slice)/6_final.def
