# Agama-PBUF: simulation, sign-off runs and the layout flow

SHELL := /bin/bash
LEVELS := pbuf_slice pbuf
SIGNOFF_OUT := build/signoff
comma := ,

include flow/flow.mk
include scripts/checks.mk
include flow/views.mk
include scripts/cells.mk
include scripts/drc.mk
include scripts/fill.mk
include scripts/power.mk
-include tools/bench.mk
-include model/model.mk

.PHONY: ci sim bench bench-mutants function early signoff own-checks clean

# the testbench in Verilator, every run of tb/pbuf_tb.runs
sim:
	tb/run_bench.sh

# sign-off checks at both levels: $(1) the checks, $(2) the output's suffix
define signoff_levels
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(1) --out $(SIGNOFF_OUT)/$$level.$(2) || exit 1; \
	done
endef

# lock, design and bench
bench:
	$(call signoff_levels,lock$(comma)design$(comma)bench,bench)

# the function group: bench, coverage and mutants
function:
	$(call signoff_levels,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,function)

bench-mutants:
	$(call signoff_levels,mutants,mutants)

# constraints and taps before routing: the slice on its CI placement, the
# top on its synthesized netlist with the slice's views from that placement
CI_RESULTS = build/flow/ci/pbuf_slice/results/ihp-sg13g2/pbuf_slice/base
early:
	signoff run signoff/pbuf_slice.toml --early $(CI_RESULTS)/3_3_place_gp.def --out $(SIGNOFF_OUT)/pbuf_slice.early
	signoff run signoff/pbuf.toml --early build/flow/ci/pbuf/synth/pbuf.v -D slice=$(CI_RESULTS) \
	  --out $(SIGNOFF_OUT)/pbuf.early

# what CI runs on every landing; sim adds the scheduler check, which
# sign-off's bench leaves out
ci: function sim flow-ci
	$(MAKE) --no-print-directory -f flow/flow.mk PBUF_BUILD=$(abspath build/flow/ci) PLACE_STAGE=3_3_place_gp abstract-slice synth-top
	$(MAKE) --no-print-directory check-gate-enable GATE_SLICE_NETLIST=$(abspath build/flow/ci/pbuf_slice/synth/pbuf_slice.v) \
	  GATE_TOP_NETLIST=$(abspath build/flow/ci/pbuf/synth/pbuf.v)
	$(MAKE) --no-print-directory early

# every level from its sources to GDS, the sign-off command on each, and the
# project's own checks; SIGNOFF_ARGS=--record writes runs/signoff.csv anew
signoff:
	$(MAKE) --no-print-directory route-slice
	signoff run signoff/pbuf_slice.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory route-top
	signoff run signoff/pbuf.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory own-checks

own-checks: check-outputs check-scan check-scan-top check-flat check-fill-timing check-clock-slew density check-ir \
  check-floorplan-figures check-gate-enable

clean:
	rm -rf build/*
