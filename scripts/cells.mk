# Placed cells of each level by the step that put them in, from the
# synthesized netlist and the DEF of every stage of the last layout run.

CELLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PNR_EXE
include $(CELLS_ROOT)/tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPEN_EXE ?= openroad

CELLS_FLOW ?= $(CELLS_ROOT)/build/flow
CELLS_BUILD ?= $(CELLS_ROOT)/build/checks/cells
CELLS_LEVELS ?= pbuf_slice pbuf
CELLS_RESULTS = $(CELLS_FLOW)/$(1)/results/ihp-sg13g2/$(1)/base
CELLS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CELLS_LEFS_pbuf_slice = $(CELLS_LEFS)
CELLS_LEFS_pbuf = $(CELLS_LEFS) $(call CELLS_RESULTS,pbuf_slice)/pbuf_slice.lef

# The flow writes DEF files after global and detailed placement and at the
# end. The other stages are kept as databases of the layout tool, which
# writes their DEF here.
CELLS_STAGES ?= 2_1_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  4_1_cts 5_1_grt 5_2_route 6_final
CELLS_FLOW_DEFS = 3_3_place_gp 3_5_place_dp 6_final
CELLS_STAGE_DEF = $(if $(filter $(2),$(CELLS_FLOW_DEFS)),$(call CELLS_RESULTS,$(1))/$(2).def,$(CELLS_BUILD)/$(1)/$(2).def)

.PHONY: cell-kinds test-cell-kinds

cell-kinds: $(addprefix cell-kinds-,$(CELLS_LEVELS))

# one level
$(addprefix cell-kinds-,$(CELLS_LEVELS)): cell-kinds-%:
	mkdir -p $(CELLS_BUILD)/$*
	for stage in $(filter-out $(CELLS_FLOW_DEFS),$(CELLS_STAGES)); do \
	  database=$(call CELLS_RESULTS,$*)/$$stage.odb; \
	  [ -f $$database ] || { echo "cell_kinds: FAIL missing $$database"; exit 1; }; \
	  echo "read_db $$database; write_def $(CELLS_BUILD)/$*/$$stage.def" > $(CELLS_BUILD)/$*/$$stage.tcl; \
	  timeout 600 $(PNR_EXE) -exit $(CELLS_BUILD)/$*/$$stage.tcl > $(CELLS_BUILD)/$*/$$stage.log 2>&1 || \
	    { echo "cell_kinds: FAIL no DEF of $$database (see $(CELLS_BUILD)/$*/$$stage.log)"; exit 1; }; \
	done
	log=$(CELLS_BUILD)/$*/cell_kinds.log; \
	timeout 900 $(OPEN_EXE) -python -exit $(CELLS_ROOT)/scripts/cell_kinds.py \
	  $(foreach lef,$(CELLS_LEFS_$*),--lef $(lef)) --synth $(CELLS_FLOW)/$*/synth/$*.v \
	  $(foreach stage,$(CELLS_STAGES),--stage $(call CELLS_STAGE_DEF,$*,$(stage))) \
	  --out $(CELLS_BUILD)/$* > $$log 2>&1; \
	status=$$?; \
	grep '^cell_kinds:' $$log; \
	if [ $$status -ne 0 ] && ! grep -q 'cell_kinds: FAIL' $$log; then \
	  tail -n 5 $$log; echo "cell_kinds: FAIL $* stopped with exit $$status"; \
	fi; \
	exit $$status

# planted faults on the slice's global placement
test-cell-kinds:
	$(CELLS_ROOT)/tests/cell_kinds_faults.sh $(CELLS_BUILD)/tests $(CELLS_FLOW)/pbuf_slice/synth/pbuf_slice.v \
	  $(call CELLS_RESULTS,pbuf_slice)/3_3_place_gp.def $(CELLS_LEFS)
