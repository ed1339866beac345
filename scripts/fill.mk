# metal and active fill of both levels, its density, and the fault test

FILL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON_EXE ?= python3
FILL_BUILD ?= $(FILL_ROOT)/build/flow
FILL_LEVEL = $(FILL_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
FILL_CHECKS ?= $(FILL_ROOT)/build/checks

# filler spacing to the drawing: MFIL_SPACE on Metal1 to Metal5, from timing,
# at least 0.42; TOPMETAL1_SPACE at least 3.05
# At 0.8 um each level keeps every metal about 3 points or more above the
# kit's 35% over the die, and the fill costs the top 0.140 ns of setup and
# 0.038 ns of hold with floating fill, against 0.162 and 0.046 ns at 0.6 um.
# At 1.0 um Metal5, which takes squares only, falls under 35% on the slice.
MFIL_SPACE ?= 0.8
TOPMETAL1_SPACE ?= 3.05
FILL_JOBS ?= 6
FILL_OPTIONS = --mfil-space $(MFIL_SPACE) --tm1-space $(TOPMETAL1_SPACE) --jobs $(FILL_JOBS)

.PHONY: fill-slice fill-top density test-fill

fill-slice:
	$(PYTHON_EXE) $(FILL_ROOT)/scripts/fill.py $(call FILL_LEVEL,pbuf_slice)/6_final.gds pbuf_slice \
	  $(call FILL_LEVEL,pbuf_slice)/6_filled.gds --level slice $(FILL_OPTIONS)

# the slices' fill comes with their GDS, which the flow merges into the top
fill-top:
	$(PYTHON_EXE) $(FILL_ROOT)/scripts/fill.py $(call FILL_LEVEL,pbuf)/6_final.gds pbuf \
	  $(call FILL_LEVEL,pbuf)/6_filled.gds --level top $(FILL_OPTIONS)

# the slice alone is also measured where the top's windows fall across it
DENSITY_SLICE_LAYERS = Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
DENSITY_PARENT ?= 4039.68x2021.04
DENSITY_SLICES ?= 35.04,68.04 1034.88,68.04 2034.72,68.04 3034.56,68.04
density:
	mkdir -p $(FILL_CHECKS)/density
	$(PYTHON_EXE) $(FILL_ROOT)/scripts/density.py $(call FILL_LEVEL,pbuf_slice)/6_filled.gds pbuf_slice \
	  --layers $(DENSITY_SLICE_LAYERS) --parent $(DENSITY_PARENT) $(addprefix --at ,$(DENSITY_SLICES)) \
	  > $(FILL_CHECKS)/density/pbuf_slice.txt || { cat $(FILL_CHECKS)/density/pbuf_slice.txt; exit 1; }
	$(PYTHON_EXE) $(FILL_ROOT)/scripts/density.py $(call FILL_LEVEL,pbuf)/6_filled.gds pbuf \
	  > $(FILL_CHECKS)/density/pbuf.txt || { cat $(FILL_CHECKS)/density/pbuf.txt; exit 1; }
	cat $(FILL_CHECKS)/density/pbuf_slice.txt $(FILL_CHECKS)/density/pbuf.txt

test-fill:
	env PYTHON_EXE=$(PYTHON_EXE) $(FILL_ROOT)/tests/fill_faults.sh $(FILL_CHECKS)/tests/fill

# close-ups of the filled top: Metal2 at the north-east corner of the first
# slice and the top of the channel beside it, Metal4 in that channel
FILL_IMAGE = $(PYTHON_EXE) $(FILL_ROOT)/scripts/fill_images.py $(call FILL_LEVEL,pbuf)/6_filled.gds pbuf \
  $(FILL_BUILD)/fill_$(1).png --area $(2) --layer $(3)
.PHONY: fill-images
fill-images:
	$(call FILL_IMAGE,corner,955 1565 1055 1650,10)
	$(call FILL_IMAGE,channel,990 700 1050 750,50)
