# Runs the testbench in Poppy, one run for each line of tb/pbuf_tb.runs.
# The kit's own cell models serve the clock gate. A run that asks Verilator for
# a random start gets Poppy's two-state random start of the design instead.

POPPY ?= poppy
POPPY_BENCH_DIR ?= build/tb/poppy
POPPY_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POPPY_PERIOD_NS ?= 7.407

.PHONY: bench-four-state
bench-four-state:
	@mkdir -p $(POPPY_BENCH_DIR)
	@test -f tb/pbuf_tb.runs || { echo "missing tb/pbuf_tb.runs"; exit 1; }
	@status=0; passed=0; failed=0; \
	while IFS= read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  start=""; \
	  case "$$args" in *verilator+rand+reset+2*) start="--two-state=random:$$seed --two-state-module pbuf";; esac; \
	  log=$(POPPY_BENCH_DIR)/$$name.log; \
	  timeout 600 $(POPPY) sim rtl/*.sv -v $(POPPY_CELLS)/sg13g2_stdcell.v -v $(POPPY_CELLS)/sg13g2_udp.v \
	    -f tb/pbuf_tb.f --timescale 1ns/1ps --top pbuf_tb --seed $${seed:-1} \
	    --cache $(POPPY_BENCH_DIR)/cache $$start $$args +period_ns=$(POPPY_PERIOD_NS) > $$log 2>&1; \
	  rc=$$?; \
	  last=$$(grep '^BENCH' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$name"; \
	  else \
	    failed=$$((failed + 1)); status=1; echo "FAIL $$name (see $$log)"; \
	  fi; \
	done < tb/pbuf_tb.runs; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status
