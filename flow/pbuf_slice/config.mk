export DESIGN_NAME = pbuf_slice
export DESIGN_NICKNAME = pbuf_slice
export PLATFORM = ihp-sg13g2

FLOW_TCL = $(PBUF_ROOT)/flow/tcl
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PBUF_BUILD)/pbuf_slice/synth/pbuf_slice.v
export SDC_FILE = $(PBUF_ROOT)/constraints/pbuf_slice.sdc
export PBUF_SDC = $(SDC_FILE)

# corners and SRAM views
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# floorplan
export DIE_AREA = 0 0 970.08 1561.14
export CORE_AREA = 4.8 3.78 965.28 1557.36
export MAKE_TRACKS = $(FLOW_TCL)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_TCL)/fastroute.tcl
export METAL3_RESERVE = 0.5
export LAYER_PARASITICS_FILE = $(FLOW_TCL)/layer_rc.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_TCL)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_TCL)/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TCL)/slice_macros.tcl
export TAPCELL_TCL = $(FLOW_TCL)/rows.tcl
export PDN_TCL = $(FLOW_TCL)/slice_pdn.tcl
export POST_PDN_TCL = $(FLOW_TCL)/supply_check.tcl

# placement
# At 0.62 the placer packed the logic against the SRAMs' pin edges and global
# routing overflowed there; 0.56 spreads it over the core at 52%.
export PLACE_DENSITY = 0.56
# Timing-driven global placement buffered the slice against estimates that
# the tree and the repair after it make good anyway: without it the routed
# slice has 606 fewer cells and 0.17 ns more setup slack. The top keeps it,
# since without it hold repair there added 390 buffers and slack fell.
export GPL_TIMING_DRIVEN = 0
export SCAN_CHAINS = clk 0 clk 1 clk 2 clk 3
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_TCL)/scan_stitch.tcl
# Each step from global placement to the tree times the clock gates' pins
# as early as the tree below them will make them (gate_latency.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_TCL)/gate_latency.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_TCL)/post_global_place.tcl
export TREE_PINS = rst_n scan_en
export PRE_RESIZE_TCL = $(FLOW_TCL)/gate_latency.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_TCL)/gate_latency.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_TCL)/post_detail_place.tcl
# Repairs before routing hold transitions a fifth under the limit, since
# routed wires came out slower than their estimates.
export SLEW_MARGIN = 20

# clock tree
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_TCL)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# finish
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# abstract for the top: the slice's routing layers are blocked whole
export ABSTRACT_BLOCKED_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
