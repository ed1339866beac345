export DESIGN_NAME = pbuf
export DESIGN_NICKNAME = pbuf
export PLATFORM = ihp-sg13g2

FLOW_TCL = $(PBUF_ROOT)/flow/tcl
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_DIR = $(PBUF_BUILD)/pbuf_slice/results/ihp-sg13g2/pbuf_slice/base

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PBUF_BUILD)/pbuf/synth/pbuf.v
export SDC_FILE = $(PBUF_ROOT)/constraints/pbuf.sdc
export PBUF_SDC = $(SDC_FILE)

# corners, SRAM views and the slice's abstract and GDS, the latter with
# the slice's fill
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(SLICE_DIR)/pbuf_slice.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(SLICE_DIR)/6_filled.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(SLICE_DIR)/pbuf_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(SLICE_DIR)/pbuf_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(SLICE_DIR)/pbuf_slice_typ.lib

# floorplan: the band derived from the placed cells of release 1.3 to the
# band's upper edge, 55%, with the slices five rows taller (specification,
# section Floorplan)
export DIE_AREA = 0 0 4039.68 2021.04
export CORE_AREA = 35.04 35.28 4004.64 1985.76
export TOP_PORT_STRIP = 30.24
export RLD_PIN_SPAN = 420.0
export MAKE_TRACKS = $(FLOW_TCL)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_TCL)/fastroute.tcl
export METAL3_RESERVE = 0.3
export LAYER_PARASITICS_FILE = $(FLOW_TCL)/layer_rc.tcl
export MIN_ROUTING_LAYER = Metal2
# TopMetal2 holds the ring and straps of 6 um. Signal wires beside them
# break the kit's wide-metal spacing (TM2.bR, 5 um over a parallel run of
# 50 um). The kit's own technology LEF states it as a spacing table, but
# the flow's copy, which the router reads, does not, so signals stop below.
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export POST_FLOORPLAN_TCL = $(FLOW_TCL)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_TCL)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TCL)/top_macros.tcl
export TAPCELL_TCL = $(FLOW_TCL)/rows.tcl
export PDN_TCL = $(FLOW_TCL)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_TCL)/top_post_pdn.tcl
# One rail stack in three under each narrow strap reaches TopMetal1, so a
# kept stack's Via4 carries three stacks' share: 0.70 of its derated limit
# at the worst stack of run Release 1.3b, which read 0.233.
export BAND_STACK_KEEP = 3
# The middle north pair of supply taps stands at least 50 um clear of the
# RLDRAM PHY's pins. Drawn on the routed top of run Route 5 on either side,
# sign-off's drop was 0.676% with the pair west of the PHY and 0.670% east
# of it, and the project's drop check at 1.25 times peak 0.982% and 0.981%
# (run record Release 1.1), so it stands east.
export TAP_PHY_CLEARANCE = 50.0
export TAP_MIDDLE_SIDE = east
# The ring's TopMetal2 sides run side by side for 4 mm and keep TM2.bR's
# 5 um. A pair of taps at a channel parts to 5 um as well, so that the
# chip's wires may leave both at full width.
export RING_SIDE_SPACE = 5.0
export TAP_PAIR_SPACE = 5.0

# placement
# At 0.62 the band under the map SRAMs, which also carries the die-wide
# buses, overflowed global routing by 49 tracks; at 0.58 by 23. A cap of
# 50% under the SRAMs pushed the write data logic west of them, and its
# wires to the RLDRAM pins overflowed the north margin (50 tracks).
export PLACE_DENSITY = 0.58
export SCAN_CHAINS = clk 16 clk 17 clk 18 clk 19 reg_clk 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_TCL)/scan_stitch.tcl
# Each step from global placement to the tree times the clock gates' pins
# as early as the tree below them will make them (gate_latency.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_TCL)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_TCL)/post_global_place.tcl
export PASS_REPEATERS = 1
export TREE_PINS = scan_en u_slice0/rst_n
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

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/top_pre_route.tcl

# finish
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
