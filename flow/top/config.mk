# phasmid_top on asap7: eight hardened tiles over a strip of seven SRAMs

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)
COMMON_DIR := $(PROJECT_DIR)/flow/common

export DESIGN_NAME = phasmid_top
export DESIGN_NICKNAME ?= phasmid_top
export PLATFORM = asap7

# Design
# The tile is a hardened block, so synthesis sees only its ports.
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/phasmid_top.sv \
                        $(addprefix $(PROJECT_DIR)/rtl/, \
                          apb_regs.sv cmd_cdc.sv core_ctrl.sv cfg_tx.sv coef_ld.sv \
                          in_wr.sv feeder.sv feed_strip.sv collector.sv out_rd.sv \
                          sram_256x128.sv sram_256x64.sv clock_gate.sv sync_2ff.sv \
                          reset_sync.sv phasmid_tile.sv)
export SYNTH_BLACKBOXES = phasmid_tile
export SDC_FILE = $(PROJECT_DIR)/constraints/phasmid_top.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# Macros
# The tile's views come from its own run, which writes them beside the flow's
# work folder (build/phasmid_tile/views for build/flow).
export TILE_VIEWS ?= $(abspath $(WORK_HOME)/../phasmid_tile/views)
SRAM_MASTERS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(TILE_VIEWS)/phasmid_tile.lef
SRAM_LIBS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/phasmid_tile_ss.lib

# Libraries
# Synthesis and placement time the slow corner. The first Vt named gives
# flops, ties, taps and clock buffers. The SRAMs have one view, which serves
# every corner. The typical set is only for the top's own timing views.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/phasmid_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/phasmid_tile_ff.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/phasmid_tile_tt.lib

# Cells barred
# Every flop must have a scan twin of the same output, so DFFHQx4 (Q only)
# goes, as do flops with an asynchronous reset or a falling edge, and latches.
# The platform sets this list without ?=, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Floorplan
# The die is the tile row with its channels and end columns, over the SRAM
# strip (derivation in the run record). Tiles fill the core's north edge.
export TILE_CHANNEL = 5.04
export END_COLUMN = 10.08
export STRIP_CHANNEL = 5.04
export DIE_AREA = 0 0 426.384 241.11
export CORE_AREA = 1.08 1.08 425.304 240.03

# SRAM strip
# Every SRAM stands upright on the strip's south band with its pins facing
# the logic that uses it. Host logic fills HOST_WIDTH at the west edge, in
# front of the coefficient store. The input SRAMs follow as two facing pairs
# and the output SRAMs as one facing pair under the last tile, each pair
# around a logic column of SRAM_COLUMN.
export SOUTH_BAND = 5.4
export HOST_WIDTH = 18.36
export SRAM_COLUMN = 19.98
export COEFFICIENT_STORE = *coef*
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl

# Rows, and the macro placer's soft halos, stop this far short of a macro.
export SRAM_ROW_HALO = 1.08 0.54
export MACRO_PLACE_HALO = $(SRAM_ROW_HALO)
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl

# Power grid
# Each rail's bumps sit on a 50 um grid, the two rails 25 um apart in both
# directions, starting at BUMP_ORIGIN for VDD.
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export BUMP_PITCH = 50
export BUMP_ORIGIN = 12.5 12.5
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/layer_rc.tcl

# Pins after the grid
# West edge, south to north. The streams sit on the south edge under their
# SRAMs, in the neighbours' bit order west to east.
export POST_PDN_TCL = $(TOP_DIR)/pins.tcl
export PIN_WEST = scan_in scan_out scan_en test_mode presetn pclk \
                  apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata \
                  apb_prdata apb_pready apb_pslverr irq rst_n clk
export PIN_WEST_LAYERS = M4 M6
export PIN_SOUTH_INPUT = in_valid in_ready in_first in_last in_data
export PIN_SOUTH_OUTPUT = out_valid out_ready out_first out_last out_data
export PIN_SOUTH_LAYER = M5

# Targets held by the checks
# The constraint check exempts the asynchronous inputs, which set_max_delay
# alone bounds. Tiles sit at most 1.55 um below the north edge: the core's
# 1.08 um margin, under one row of rounding (0.27 um) and under one step of
# the 0.192 um pin grid.
export ASYNC_INPUTS = rst_n presetn
export TILE_MASTER = phasmid_tile
export TILE_COUNT = 8
export CHANNEL_LIMIT = 10
export NORTH_MARGIN = 1.55
export TOP_LAYER_LIMIT = M7
export SUPPLY_PIN_LAYER = M9
export MACRO_ORIENTATION = phasmid_tile:R0 fakeram_*:R0,MY
export CLOCK_GATE_CELLS = ICG*
export SCAN_DATA_PIN = SI
export SCAN_ENABLE_PIN = SE
# Port buffers stand at their pins (port_buffers.tcl), and the clock's
# buffer too once the tree is built (clock_port_buffer.tcl).
export PORT_NET_LIMIT = 10
export CLOCK_PORTS = clk pclk
export SYNC_FIRST_STAGE = *sync_q1*

# Scan flops after the floorplan
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# Layers
# M8 and M9 carry only the supply mesh. Clock nets that reach no register
# or macro pin make up the trunk and run on M6 and M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# Placement
# The strip is far below the density target, so cells gather at the SRAM
# pins and the tile feed pins that pull them. At 0.60 the logic beside the
# SRAM edges left M4 and M6 edges over capacity at global route.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Scan chains after global placement
# Eight clk chains, one through each tile's pair, and one pclk chain.
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 9
export SCAN_BAND = 5.4
export SCAN_PORT_BUFFER = BUFx3_ASAP7_75t_L

# Clock tree
# LVT clock buffers, as in the tile. The tree is built for the strip's
# registers, the tiles get an H-tree of their own, and each SRAM gets a
# buffer beside the nearest register leaf. The strip's registers trail the
# tile pins by TILE_CLOCK_LATENCY, the tile's mean clock latency at the slow
# corner as its sign-off reads it.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SRAM_MASTER_PATTERN = fakeram_*
export MACRO_CLOCK_PIN = clk
export TILE_CLOCK_LATENCY = 204
export PRE_CTS_TCL = $(TOP_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export HOLD_CELLS = HB*xp67_ASAP7_75t_*

# Global route
# The hook repairs on the global routes in place of the flow's own step.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/grt_repair.tcl

# GDS
# The tile's own layout goes into the merge. The SRAMs have none, which the
# platform allows.
export TILE_GDS ?= $(abspath $(WORK_HOME)/results/$(PLATFORM)/phasmid_tile/base/6_final.gds)
export ADDITIONAL_GDS = $(TILE_GDS)
