# ============================================================================
# config.mk: flow settings of the top level
# ============================================================================

export PROJECT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BLOCK_DIR       := $(PROJECT_DIR)/flow/lsu_cluster
export FLOW_LIB        := $(PROJECT_DIR)/flow/lib
export BANK_VIEWS      := $(PROJECT_DIR)/build/flow/lsu_bank/abstract

export DESIGN_NAME      = lsu_cluster
export PLATFORM         = asap7
export WORK_HOME       ?= $(PROJECT_DIR)/build/flow/lsu_cluster

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The banks enter as hardened macros, known to synthesis by their Liberty
# view alone. The clock gate wrapper is read as its cell-level twin.
export VERILOG_FILES    = $(PROJECT_DIR)/rtl/lsu_pkg.sv \
                          $(filter-out %/lsu_clock_gate.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                          $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                          $(FLOW_LIB)/lsu_clock_gate.v
export SDC_FILE         = $(PROJECT_DIR)/constraints/lsu_cluster.func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# Flops and clock buffers take the first flavour.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

# The bank views are written from the placed bank, one corner a session.
export ADDITIONAL_LEFS  = $(BANK_VIEWS)/lsu_bank.lef
export ADDITIONAL_LIBS  = $(BANK_VIEWS)/lsu_bank_slow.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/lsu_bank_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/lsu_bank_fast.lib
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map and ABC's default script give slow carry chains here.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL    = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(BLOCK_DIR)/macros.tcl
export IO_CONSTRAINTS       = $(BLOCK_DIR)/pins.tcl
export PDN_TCL              = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL   = $(BLOCK_DIR)/scan.tcl

export SCAN_CHAINS          = 33
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.55
export PLACE_PINS_ARGS      = -min_distance 2 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/io.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(BLOCK_DIR)/strips.tcl
export IO_PLACER_V          = M7
export IO_PLACER_H          = M6
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export PRE_RESIZE_TCL       = $(BLOCK_DIR)/resize.tcl
export MAX_WIRE_LENGTH      = 120
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/supplies.tcl
export TNS_END_PERCENT      = 100
export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/clock_repair.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER       = M5

# Branches longer than 60 um get their buffers from the tree builder, the
# same on every branch of a level, rather than from the net repair on some
# branches only: in run R10 those repeaters made the east half of the
# register tree up to 150 ps late. The bank clock pins count with the
# insertion of their abstract.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list $(CTS_BUF_LIST) -distance_between_buffers 60

# After the tree, every clock leaf that is early against the 90th
# percentile of the leaf insertions is padded with buffers of about 27 ps
# each (flow/lsu_cluster/balance.tcl), in three passes.
# Registers more than 30 um from their leaf buffer get a twin buffer first.
export CLOCK_SPLIT_RADIUS       = 30

# Each bank clock pin is fed from the register tree buffer whose estimated
# arrival at the pin comes latest without passing the pin's latency target,
# among the buffers at least 40 ps ahead of it, through repeaters at most
# 100 um apart and the pin's own buffer (flow/lsu_cluster/bank_clock.tcl).
export CLOCK_BANK_MARGIN        = 40
export CLOCK_BANK_REACH         = 100
export CLOCK_BALANCE_PERCENTILE = 90
export CLOCK_BALANCE_TOLERANCE  = 12
export CLOCK_BALANCE_STEP       = 27
export CLOCK_BALANCE_BUFFER     = $(CTS_BUF_LIST)

# On the wires of a trial global route the leaves are padded once more,
# to the 80th percentile (flow/lsu_cluster/clock_repair.tcl).
# The flow hides the routing layers from the clock tree stage, so the
# trial route gets them under names of its own.
export CLOCK_BALANCE_GRT_PERCENTILE = 80
export CLOCK_TRIAL_LAYERS       = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_TRIAL_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Repair runs in POST_CTS_TCL, after the SDC is read again, because the
# flow unsets SDC_FILE before this stage.
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC_FILE         = $(SDC_FILE)

export HOLD_SLACK_MARGIN      = 15
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                                HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis.
export PRE_FINAL_REPORT_TCL   = $(BLOCK_DIR)/final.tcl
