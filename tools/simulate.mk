# the simulator of the project's own checks, run through tools/simulate.sh
SIMULATE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/simulate.sh
