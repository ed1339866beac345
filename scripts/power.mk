# Power density of both levels at the peak workload, from the sign-off runs'
# per-instance power, and pictures of the routed levels by unit.

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPEN_EXE ?= openroad
PYTHON_EXE ?= python3

POWER_SCRIPTS = $(POWER_ROOT)/scripts
POWER_RUNS ?= $(POWER_ROOT)/build/signoff
POWER_SLICE_RUN ?= $(POWER_RUNS)/pbuf_slice
POWER_TOP_RUN ?= $(POWER_RUNS)/pbuf
POWER_OUT ?= $(POWER_ROOT)/build/checks/power
POWER_TILE ?= 50
PICTURES_OUT ?= $(POWER_ROOT)/build/checks/pictures

# The flow's databases are of a newer schema than openroad reads, so the
# pictures take the final DEFs.
PICTURE_RESULTS = $(POWER_ROOT)/build/flow/$(1)/results/ihp-sg13g2/$(1)/base
PICTURE_SLICE_DEF ?= $(call PICTURE_RESULTS,pbuf_slice)/6_final.def
PICTURE_TOP_DEF ?= $(call PICTURE_RESULTS,pbuf)/6_final.def
PICTURE_SLICE_LEF ?= $(call PICTURE_RESULTS,pbuf_slice)/pbuf_slice.lef
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: power-density unit-pictures

# layout table of a level: $(1) layout, $(2) folder, $(3) LEFs for a DEF
define layout_table
	mkdir -p $(2)
	env LAYOUT_FILE=$(1) LAYOUT_TABLE=$(2)/layout.tsv LAYOUT_OUTLINE=$(2)/outline.tsv LAYOUT_LEFS="$(3)" \
	  $(OPEN_EXE) -no_init -exit -threads 4 $(POWER_SCRIPTS)/power_density.tcl > $(2)/layout.log 2>&1 || \
	  { grep -m 1 -e 'FAIL' -e 'Error' $(2)/layout.log || tail -n 3 $(2)/layout.log; exit 1; }
endef

# each level's table from the layout that its power check read
power-density:
	$(call layout_table,$(POWER_SLICE_RUN)/layout/final.odb,$(POWER_OUT)/pbuf_slice)
	$(call layout_table,$(POWER_TOP_RUN)/layout/final.odb,$(POWER_OUT)/pbuf)
	$(PYTHON_EXE) $(POWER_SCRIPTS)/power_density.py --level pbuf_slice --tile $(POWER_TILE) \
	  --table $(POWER_OUT)/pbuf_slice/layout.tsv --outline $(POWER_OUT)/pbuf_slice/outline.tsv \
	  --power $(POWER_SLICE_RUN)/power/instances.tsv --signoff $(POWER_SLICE_RUN)/report.json --out $(POWER_OUT)
	$(PYTHON_EXE) $(POWER_SCRIPTS)/power_density.py --level pbuf --tile $(POWER_TILE) \
	  --table $(POWER_OUT)/pbuf/layout.tsv --outline $(POWER_OUT)/pbuf/outline.tsv \
	  --power $(POWER_TOP_RUN)/power/instances.tsv --signoff $(POWER_TOP_RUN)/report.json \
	  --slice-table $(POWER_OUT)/pbuf_slice/layout.tsv --slice-outline $(POWER_OUT)/pbuf_slice/outline.tsv \
	  --slice-power $(POWER_SLICE_RUN)/power/instances.tsv --out $(POWER_OUT)

unit-pictures:
	$(call layout_table,$(PICTURE_SLICE_DEF),$(PICTURES_OUT)/pbuf_slice,$(PICTURE_LEFS))
	$(call layout_table,$(PICTURE_TOP_DEF),$(PICTURES_OUT)/pbuf,$(PICTURE_LEFS) $(PICTURE_SLICE_LEF))
	$(PYTHON_EXE) $(POWER_SCRIPTS)/unit_pictures.py --level pbuf_slice --width 900 \
	  --table $(PICTURES_OUT)/pbuf_slice/layout.tsv --outline $(PICTURES_OUT)/pbuf_slice/outline.tsv \
	  --out $(PICTURES_OUT)/pbuf_slice_units.png
	$(PYTHON_EXE) $(POWER_SCRIPTS)/unit_pictures.py --level pbuf --width 1600 \
	  --table $(PICTURES_OUT)/pbuf/layout.tsv --outline $(PICTURES_OUT)/pbuf/outline.tsv \
	  --slice-table $(PICTURES_OUT)/pbuf_slice/layout.tsv --slice-outline $(PICTURES_OUT)/pbuf_slice/outline.tsv \
	  --out $(PICTURES_OUT)/pbuf_units.png --small $(PICTURES_OUT)/pbuf_units_small.png
