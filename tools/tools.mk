# synthesis, layout and equivalence tools

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

PNR_EXE ?= $(shell command -v laypnr)

# The stock flow runs the layout tool in place of openroad.
export OPENROAD_EXE := $(PNR_EXE)

# The open tool draws pictures and checks DEF files, since it can't read the
# layout tool's databases.
OPEN_EXE ?= $(shell command -v openroad)

# synthesis, settings in SYNTH_* variables and the log file as argument
SYNTHESIZE = $(TOOLS_DIR)/synth.sh

# equivalence of a layout netlist with the RTL (tools/eqcheck_job.sh)
EQUIV_RUN = $(TOOLS_DIR)/eqcheck_job.sh
