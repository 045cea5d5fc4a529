# phasmid_tile on asap7, hardened once and placed eight times in R0

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TILE_DIR)/../..)
COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = phasmid_tile
export DESIGN_NICKNAME ?= phasmid_tile
export PLATFORM = asap7

# Design
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/phasmid_tile.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/tile_*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/alu_*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/sfu*.sv)) \
                        $(PROJECT_DIR)/rtl/clock_gate.sv
export ALU_PES ?= 3
export VERILOG_TOP_PARAMS = ALU_PES $(ALU_PES)
export SDC_FILE = $(PROJECT_DIR)/constraints/phasmid_tile.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# Libraries
# Synthesis and placement time the slow corner. The first Vt named gives the
# tie, tap and fill cells.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Cells barred
# Every flop must have a scan twin of the same output, so DFFHQx4 (Q only)
# goes, as do flops with an asynchronous reset or a falling edge, and latches.
# The platform sets this list without ?=, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Floorplan
# The die is 1:3, and its core is 838 sites by 511 rows (45.252 x 137.97 um),
# 0.54 um inside the die on three sides. Cells and taps of the routed block
# (3,621 um2) fill 58% of it. The width is a whole number of M5 pitches
# (966 x 48 nm), so that every copy in the top's row has its south pins on
# the top's M5 tracks.
export TILE_WIDTH = 46.368
export TILE_HEIGHT = 139.05
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = 0.54 0.54 45.792 138.51
export PDN_TCL = $(COMMON_DIR)/pdn.tcl
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl

# Scan flops after the floorplan
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# Pins after the grid
# Bus and link pins pair west to east at one height. The south edge carries
# the feed in bit order, west to east, with the clock and control at its centre.
export POST_PDN_TCL = $(COMMON_DIR)/pins.tcl
export PIN_PAIRS = cfg_in_valid:cfg_out_valid cfg_in_data:cfg_out_data \
                   res_in_valid:res_out_valid res_in_tag:res_out_tag \
                   res_in_word:res_out_word res_in_data:res_out_data \
                   west_in_valid:east_out_valid west_in_tag:east_out_tag \
                   west_in_data:east_out_data west_out_data:east_in_data
export PIN_SIDE_LAYERS = M4 M6
export PIN_SOUTH_WEST = feed_data[0:87] feed_valid feed_tag rst_n scan_en \
                        scan_in[0] scan_out[0]
export PIN_SOUTH_EAST = test_mode scan_in[1] scan_out[1] tile_err feed_data[88:175]
export PIN_SOUTH_LAYER = M5
export PIN_CLOCK = clk
export PIN_CORNER_KEEPOUT = 1.0

# Layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5

# Targets held by scripts/check_floorplan.py
export OUTLINE_RATIO = 0.333333
export UTILIZATION_TARGET = 58
export TOP_LAYER_LIMIT = M6
export SUPPLY_PIN_LAYER = M6
export MACRO_ORIENTATION = R0
export CLOCK_GATE_CELLS = ICG*
export SCAN_DATA_PIN = SI
export SCAN_ENABLE_PIN = SE
# Port buffers stand at their pins (port_buffers.tcl), and the clock's
# buffer too once the tree is built (clock_port_buffer.tcl).
export PORT_NET_LIMIT = 10
export CLOCK_PORTS = clk

# Placement
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 2
export SCAN_BAND = 2.7
export SCAN_PORT_BUFFER = BUFx3_ASAP7_75t_L
export TNS_END_PERCENT = 100

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(COMMON_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(COMMON_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold repair keeps 10 ps in hand, because hold inside a block reads a few
# ps worse in the flat timing of the top than alone. It may use the kit's
# delay cells, which the barred list keeps from every other step.
export HOLD_SLACK_MARGIN = 10
export HOLD_CELLS = HB*xp67_ASAP7_75t_*

# Global route
# The hook repairs on the global routes in place of the flow's own step.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/grt_repair.tcl
