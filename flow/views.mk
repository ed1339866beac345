# Hand-off views of both levels, made from their routed databases and
# collected in VIEWS_DIR with a manifest. The Makefile includes this file
# after flow/flow.mk and scripts/checks.mk.

VIEWS_DIR ?= $(PBUF_ROOT)/build/views
VIEWS_RUN ?= $(shell date -u +%Y-%m-%d)
VIEWS_THREADS ?= 4
VIEWS_TESTS ?= $(PBUF_ROOT)/build/views_work/tests
STA_EXE ?= sta
PYTHON_EXE ?= python3

VIEWS_LEVELS = pbuf_slice pbuf
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_SCRIPTS = $(PBUF_ROOT)/scripts
VIEWS_COMMA := ,
VIEWS_EMPTY :=
VIEWS_SPACE := $(VIEWS_EMPTY) $(VIEWS_EMPTY)

# interfaces whose ports the Liberty check compares
VIEWS_PORTS_pbuf_slice = cell_* ctl_* credit_* stat_* eg_*
VIEWS_PORTS_pbuf = rld_* in_* eg* pt_* cfg_*

# libraries of each corner
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
VIEWS_CELL_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CELL_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_CELL_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEWS_SRAM_LIB_slow = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
VIEWS_SRAM_LIB_typ = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
VIEWS_SRAM_LIB_fast = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# a level's libraries at a corner and its LEF files: $(1) level, $(2) corner
VIEWS_LIBS = $(VIEWS_CELL_LIB_$(2)) $(VIEWS_SRAM_LIB_$(2)) \
  $(if $(filter pbuf,$(1)),$(VIEWS_DIR)/pbuf_slice/pbuf_slice_$(2).lib)
VIEWS_TECH_LEF = $(firstword $(LEFS))
VIEWS_LEFS = $(LEFS) $(if $(filter pbuf,$(1)),$(VIEWS_DIR)/pbuf_slice/pbuf_slice.lef)

# the views of a level, named within VIEWS_DIR
VIEWS_FILES = $(addprefix $(1)/$(1),.gds .lef .v .pg.v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

VIEWS_SLICE_RESULTS = $(call RESULTS,pbuf_slice)
VIEWS_TOP_RESULTS = $(call RESULTS,pbuf)
VIEWS_SOURCES = $(foreach level,$(VIEWS_LEVELS),$(addprefix $(call RESULTS,$(level))/6_final.,odb def) \
  $(call RESULTS,$(level))/6_filled.gds $(addprefix $(call RESULTS,$(level))/fill/,$(VIEWS_FILL_SPEFS)))
VIEWS_FILL_SPEFS = slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef
VIEWS_INPUTS = $(VIEWS_SOURCES) $(addprefix $(VIEWS_SLICE_RESULTS)/pbuf_slice,.lef _slow.lib _typ.lib _fast.lib) \
  $(SDC_pbuf_slice) $(SDC_pbuf)

# the stock flow's run target on a level's settings, scratch files under
# VIEWS_WORK: $(1) level, $(2) script, $(3) log name, $(4) settings
VIEWS_LOG = $(VIEWS_WORK)/$(1)/logs/ihp-sg13g2/$(1)/base/$(2).log
VIEWS_STEP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PBUF_ROOT)/flow/$(1)/config.mk WORK_HOME=$(VIEWS_WORK)/$(1) \
  PBUF_ROOT=$(PBUF_ROOT) PBUF_BUILD=$(PBUF_BUILD) NUM_CORES=$(VIEWS_THREADS) \
  VIEWS_RESULTS=$(call RESULTS,$(1)) VIEWS_LEVEL_DIR=$(VIEWS_DIR)/$(1) $(4) \
  run RUN_SCRIPT=$(PBUF_ROOT)/flow/tcl/$(2) RUN_LOG_NAME_STEM=$(3) > /dev/null \
  || { tail -n 3 $(call VIEWS_LOG,$(1),$(3)); exit 1; }; \
  grep -h "^views_" $(call VIEWS_LOG,$(1),$(3))

# netlists of a level: $(1) level
VIEWS_NETLISTS = env VIEWS_DESIGN=$(1) VIEWS_DEF=$(call RESULTS,$(1))/6_final.def \
  VIEWS_LEVEL_DIR=$(VIEWS_DIR)/$(1) VIEWS_LEFS="$(call VIEWS_LEFS,$(1))" \
  $(OPEN_EXE) -no_splash -no_init -threads $(VIEWS_THREADS) -exit $(PBUF_ROOT)/flow/tcl/views_netlists.tcl \
  > $(VIEWS_WORK)/netlists_$(1).log 2>&1 || { tail -n 3 $(VIEWS_WORK)/netlists_$(1).log; exit 1; }; \
  grep -h "^views_" $(VIEWS_WORK)/netlists_$(1).log

# SDC of a level in one mode, in the background: $(1) level, $(2) mode
VIEWS_SDC = env VIEWS_DESIGN=$(1) VIEWS_MODE=$(2) VIEWS_LEVEL_DIR=$(VIEWS_DIR)/$(1) VIEWS_SDC=$(SDC_$(1)) \
  $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(call VIEWS_LIBS,$(1),$(corner))") \
  $(STA_EXE) -no_init -no_splash -threads 1 -exit $(PBUF_ROOT)/flow/tcl/views_sdc.tcl \
  > $(VIEWS_WORK)/sdc_$(1)_$(2).log 2>&1 & sessions="$$sessions $(1)_$(2):$$!";

# Liberty check of a level at every corner
VIEWS_CHECK = $(PYTHON_EXE) $(VIEWS_SCRIPTS)/check_views.py liberty --design $(1) --views $(VIEWS_DIR)/$(1) \
  --sdc $(SDC_$(1)) --ports $(foreach port,$(VIEWS_PORTS_$(1)),'$(port)') --work $(VIEWS_WORK)/check \
  --table $(VIEWS_DIR)/liberty_check.tsv --jobs 3 \
  --libs $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(subst $(VIEWS_SPACE),$(VIEWS_COMMA),$(strip $(call VIEWS_LIBS,$(1),$(corner)))))

.PHONY: views test-views

views:
	@echo "views: run $(VIEWS_RUN) into $(VIEWS_DIR)"
	@for file in $(VIEWS_INPUTS); do \
	  [ -s $$file ] || { echo "views: FAIL missing $$file"; exit 1; }; \
	done
	rm -rf $(addprefix $(VIEWS_DIR)/,$(VIEWS_LEVELS) work manifest.tsv liberty_check.tsv)
	mkdir -p $(addprefix $(VIEWS_DIR)/,$(VIEWS_LEVELS)) $(VIEWS_WORK)

# the slice's abstract and timing views from the flow, and both layouts
# with their fill
	cp $(addprefix $(VIEWS_SLICE_RESULTS)/pbuf_slice,.lef _slow.lib _typ.lib _fast.lib) $(VIEWS_DIR)/pbuf_slice/
	cp $(VIEWS_SLICE_RESULTS)/6_filled.gds $(VIEWS_DIR)/pbuf_slice/pbuf_slice.gds
	cp $(VIEWS_TOP_RESULTS)/6_filled.gds $(VIEWS_DIR)/pbuf/pbuf.gds
	$(PYTHON_EXE) $(VIEWS_SCRIPTS)/check_views.py gds $(VIEWS_DIR)/pbuf_slice/pbuf_slice.gds \
	  $(VIEWS_SLICE_RESULTS)/6_final.def
	$(PYTHON_EXE) $(VIEWS_SCRIPTS)/check_views.py gds $(VIEWS_DIR)/pbuf/pbuf.gds \
	  $(VIEWS_TOP_RESULTS)/6_final.def $(VIEWS_SLICE_RESULTS)/6_final.def

# parasitics with the fill grounded, then the top's abstract and timing
# views, one session a corner
	@$(call VIEWS_STEP,pbuf_slice,views_extract.tcl,views_extract)
	@$(call VIEWS_STEP,pbuf,views_extract.tcl,views_extract)
	@for corner in $(VIEWS_CORNERS); do \
	  $(call VIEWS_STEP,pbuf,views_top_abstract.tcl,views_abstract_$$corner,VIEWS_CORNER=$$corner \
	    VIEWS_ABSTRACT=$(VIEWS_WORK)/pbuf_abstract.lef); \
	done
	$(PYTHON_EXE) $(VIEWS_SCRIPTS)/lef_taps.py cut $(VIEWS_WORK)/pbuf_abstract.lef $(VIEWS_DIR)/pbuf/pbuf.lef \
	  --tech-lef $(VIEWS_TECH_LEF)
	$(PYTHON_EXE) $(VIEWS_SCRIPTS)/lef_taps.py check $(VIEWS_DIR)/pbuf/pbuf.lef --tech-lef $(VIEWS_TECH_LEF) \
	  --pins VDD=6 VSS=6

# netlists
	@$(call VIEWS_NETLISTS,pbuf_slice)
	@$(call VIEWS_NETLISTS,pbuf)

# constraints of each mode, four sessions side by side
	@sessions=; $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(call VIEWS_SDC,$(level),$(mode)))) \
	status=0; \
	for session in $$sessions; do \
	  log=$(VIEWS_WORK)/sdc_$${session%%:*}.log; \
	  if wait $${session##*:}; then grep -h "^views_" $$log; else tail -n 3 $$log; status=1; fi; \
	done; \
	exit $$status

# Liberty against routed timing
	$(call VIEWS_CHECK,pbuf_slice)
	$(call VIEWS_CHECK,pbuf)

# manifest, once every view is made and checked
	$(PYTHON_EXE) $(VIEWS_SCRIPTS)/views_manifest.py $(VIEWS_DIR) --run $(VIEWS_RUN) --root $(PBUF_ROOT) \
	  --expect $(foreach level,$(VIEWS_LEVELS),$(call VIEWS_FILES,$(level))) liberty_check.tsv \
	  --source $(VIEWS_SOURCES)

# the Liberty, GDS and abstract checks seen to stop on bad views
test-views:
	$(PBUF_ROOT)/tests/views_faults.sh $(VIEWS_TESTS) $(VIEWS_DIR) $(VIEWS_SLICE_RESULTS)/6_final.def \
	  $(VIEWS_TOP_RESULTS)/6_final.def
