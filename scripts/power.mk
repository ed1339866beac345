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

.PHONY: power-density unit-pictures power-breakdown test-power-breakdown gate-duty load-duty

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

# power by level, unit and kind; POWER_DUTY adds the candidate groups' duty
# and saving (the DUTY lines of load-duty)
POWER_DUTY ?=
power-breakdown:
	$(call layout_table,$(POWER_SLICE_RUN)/layout/final.odb,$(POWER_OUT)/pbuf_slice)
	$(call layout_table,$(POWER_TOP_RUN)/layout/final.odb,$(POWER_OUT)/pbuf)
	$(PYTHON_EXE) $(POWER_SCRIPTS)/power_breakdown.py \
	  --top-power $(POWER_TOP_RUN)/power/instances.tsv --top-activity $(POWER_TOP_RUN)/activity/activity.tcl \
	  --top-table $(POWER_OUT)/pbuf/layout.tsv --top-outline $(POWER_OUT)/pbuf/outline.tsv \
	  --top-signoff $(POWER_TOP_RUN)/report.json \
	  --slice-power $(POWER_SLICE_RUN)/power/instances.tsv --slice-activity $(POWER_SLICE_RUN)/activity/activity.tcl \
	  --slice-table $(POWER_OUT)/pbuf_slice/layout.tsv --slice-outline $(POWER_OUT)/pbuf_slice/outline.tsv \
	  --slice-signoff $(POWER_SLICE_RUN)/report.json \
	  $(if $(POWER_DUTY),--duty $(POWER_DUTY)) --out $(POWER_OUT)

# planted faults on the inputs of power-breakdown, after a run of it
test-power-breakdown:
	$(POWER_ROOT)/tests/power_breakdown_faults.sh $(POWER_OUT)/tests $(POWER_TOP_RUN) $(POWER_SLICE_RUN) $(POWER_OUT)

# Enable duty in the workload run of the testbench, built as tb/run_bench.sh
# builds it with the counters bound in. The first run gives the power window,
# the second counts within it.
VERILATOR ?= verilator
DUTY_TEST ?= +test=workload +seed=1
DUTY_PERIOD_NS ?= 7.407
GATE_DUTY_OUT ?= $(POWER_ROOT)/build/checks/gate_duty
GATE_DUTY_SOURCES ?= $(POWER_ROOT)/scripts/gate_duty.sv
LOAD_DUTY_OUT ?= $(POWER_ROOT)/build/checks/load_duty
LOAD_DUTY_COMMIT ?= 0e24348

# bench run: $(1) folder, $(2) run name, $(3) plusargs
define duty_bench
	timeout 300 $(1)/obj/pbuf_tb $(DUTY_TEST) +period_ns=$(DUTY_PERIOD_NS) $(3) > $(1)/$(2).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS$$' $(1)/$(2).log || \
	    grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1)/$(2).log; then \
	  echo "duty: FAIL the $(2) run of $(DUTY_TEST) did not pass (exit $$status, see $(1)/$(2).log)"; exit 1; \
	fi
endef

# build and both runs: $(1) folder, $(2) counter sources, $(3) tree with rtl/ and tb/
define duty_runs
	mkdir -p $(1)
	cd $(3) && $(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	  --Mdir $(1)/obj -o pbuf_tb rtl/*.sv tb/models/*.sv -f tb/pbuf_tb.f $(2) \
	  --top-module pbuf_tb > $(1)/build.log 2>&1 || \
	  { tail -n 20 $(1)/build.log; echo "duty: FAIL the bench did not build (see $(1)/build.log)"; exit 1; }
	$(call duty_bench,$(1),window,)
	from=$$(awk '$$1 == "FIGURE" && $$2 == "power_from_ns" { print $$3 }' $(1)/window.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "power_to_ns" { print $$3 }' $(1)/window.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "duty: FAIL no power window in $(1)/window.log"; exit 1; }; \
	$(call duty_bench,$(1),count,+duty_from_ns=$$from +duty_to_ns=$$to); \
	grep -q "^FIGURE power_from_ns $$from$$" $(1)/count.log || \
	  { echo "duty: FAIL the second run's power window differs from the first's"; exit 1; }; \
	grep '^DUTY ' $(1)/count.log > $(1)/duty.log || true; \
	echo "duty: window $$from to $$to ns"
endef

# every clock gate: instance, cycles of the window, cycles enabled, fraction
gate-duty:
	$(call duty_runs,$(GATE_DUTY_OUT),$(abspath $(GATE_DUTY_SOURCES)),$(POWER_ROOT))
	awk '$$3 == "gate" { name = $$2; sub(/^pbuf_tb\.dut\./, "", name); sub(/\.u_duty$$/, "", name); \
	  printf "%s\t%d\t%d\t%.4f\n", name, $$5, $$6, $$7 }' $(GATE_DUTY_OUT)/duty.log > $(GATE_DUTY_OUT)/gates.tsv
	@[ -s $(GATE_DUTY_OUT)/gates.tsv ] || { echo "gate_duty: FAIL no clock gate found"; exit 1; }
	@awk -F '\t' '$$2 <= 0 { print "gate_duty: FAIL " $$1 " counts no cycle of the window"; bad = 1 } \
	  END { exit bad }' $(GATE_DUTY_OUT)/gates.tsv
	@printf 'gate\tcycles\tenabled\tduty\n'; cat $(GATE_DUTY_OUT)/gates.tsv
	@awk -F '\t' '{ name = $$1; gsub(/\[[0-9]+\]/, "[]", name); sub(/^u_slice[0-9]+/, "u_slice*", name); \
	  gates[name]++; sum[name] += $$4; if ($$4 > most[name]) most[name] = $$4 } \
	  END { for (name in gates) printf "gate_duty: %s, %d gates, mean %.4f, largest %.4f\n", \
	  name, gates[name], sum[name] / gates[name], most[name] }' $(GATE_DUTY_OUT)/gates.tsv | sort
	@echo "gate_duty: $$(wc -l < $(GATE_DUTY_OUT)/gates.tsv) gates in $(GATE_DUTY_OUT)/gates.tsv"

# load conditions of the candidate groups on the release 1.2 RTL and bench,
# for POWER_DUTY
load-duty:
	rm -rf $(LOAD_DUTY_OUT)/source
	mkdir -p $(LOAD_DUTY_OUT)/source
	git -C $(POWER_ROOT) archive $(LOAD_DUTY_COMMIT) rtl tb | tar -x -C $(LOAD_DUTY_OUT)/source
	$(call duty_runs,$(LOAD_DUTY_OUT),$(POWER_ROOT)/scripts/gate_duty.sv $(POWER_ROOT)/scripts/load_duty.sv,$(LOAD_DUTY_OUT)/source)
	@grep -vq ' gate ' $(LOAD_DUTY_OUT)/duty.log || { echo "load_duty: FAIL no load counter found"; exit 1; }
	@echo "load_duty: $$(grep -vc ' gate ' $(LOAD_DUTY_OUT)/duty.log) load conditions in $(LOAD_DUTY_OUT)/duty.log"
