# ============================================================================
# config.mk: flow settings of the bank partition
# ============================================================================

export PROJECT_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export BLOCK_DIR       := $(PROJECT_DIR)/flow/lsu_bank
export FLOW_LIB        := $(PROJECT_DIR)/flow/lib

export DESIGN_NAME      = lsu_bank
export PLATFORM         = asap7
export WORK_HOME       ?= $(PROJECT_DIR)/build/flow/lsu_bank

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The clock gate wrapper is read as its cell-level twin in synthesis.
export VERILOG_FILES    = $(PROJECT_DIR)/rtl/lsu_pkg.sv \
                          $(sort $(wildcard $(PROJECT_DIR)/rtl/bank/*.sv)) \
                          $(sort $(wildcard $(PROJECT_DIR)/rtl/mem/*.sv)) \
                          $(filter-out %/lsu_clock_gate.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                          $(FLOW_LIB)/lsu_clock_gate.v
export SDC_FILE         = $(PROJECT_DIR)/constraints/lsu_bank.func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# Flops and clock buffers take the first flavour.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

export SRAMS            = fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46
export ADDITIONAL_LEFS  = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# The typical corner serves only the bank's typical view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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

export SPINE_EDGE           = top
export SCAN_CHAINS          = 4
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY        = 0.60
export PLACE_PINS_ARGS      = -min_distance 4 -min_distance_in_tracks
export IO_PLACER_V          = M5
export IO_PLACER_H          = M4
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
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
export SRAM_CLOCK_PINS        = clk rclk wclk

# Repair runs in POST_CTS_TCL, after the SDC is read again, because the
# flow unsets SDC_FILE before this stage.
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC_FILE         = $(SDC_FILE)

# Hold is repaired with margin at both corners, since flat timing and
# extracted wires read block hold a few ps worse than estimates do.
export HOLD_SLACK_MARGIN      = 15
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                                HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
