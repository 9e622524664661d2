# ORFS configuration of the top level

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/dtwa

export DESIGN_NAME = dtwa
export DESIGN_NICKNAME = dtwa
export PLATFORM = sky130hd
export NUM_CORES ?= 4

# Views of the partition and the SRAMs
# The partition's views come from the partition flow. The SRAMs' run-time
# views are written from the PDK whenever the flow starts.
PART_VIEWS ?= $(PROJECT_DIR)/build/dtwa_part/abstract
SRAM_VIEWS ?= $(PROJECT_DIR)/build/dtwa/sram
SRAM_NAMES = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
ifneq ($(shell tclsh $(TOP_FLOW_DIR)/sram_views.tcl $(SRAM_VIEWS) && echo written),written)
  $(error the SRAM views could not be written to $(SRAM_VIEWS))
endif
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS = $(PART_VIEWS)/dtwa_part.lef \
                         $(foreach name,$(SRAM_NAMES),$(SRAM_VIEWS)/$(name).lef)
export ADDITIONAL_LIBS = $(PART_VIEWS)/dtwa_part_slow.lib $(SRAM_LIBS)
export ADDITIONAL_GDS = $(wildcard $(PART_VIEWS)/dtwa_part.gds) \
                        $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

# Corners
# The SRAMs have a typical view only, so it stands in both corners and the SDC
# derates it to each sign-off corner.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(PART_VIEWS)/dtwa_part_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        $(PART_VIEWS)/dtwa_part_fast.lib $(SRAM_LIBS)

# Synthesis
# dtwa_part and the SRAMs are black boxes through their Liberty views, so the
# partition's own sources stay out.
PART_SOURCES = $(PROJECT_DIR)/rtl/dtwa_part.sv $(PROJECT_DIR)/rtl/lane.sv
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export VERILOG_FILES ?= $(filter-out $(PART_SOURCES),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export BLOCK_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 13333
export PROJECT_ROOT = $(PROJECT_DIR)

# Floorplan
# The outline is in floorplan.mk, so that synthesis does not run again when
# only the floorplan changes.
include $(TOP_FLOW_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# Placement
# The top's own cells cover about a quarter of the core left free by the
# macros, so the density only sets how tightly they gather beside the macros
# and ports that they serve.
export PLACE_DENSITY = 0.35
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# Blockages over the strips beyond the SRAM rows during global placement
# (flow/dtwa/steering.tcl).
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export SCAN_CHAIN_CLOCKS = clk clk clk ring_clk
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/feedthroughs.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/padding.tcl

# Clock tree and repair
# The hook places the trunk, the partition H and one register tap for each
# side of the partition block. The tree builder then works only below the
# taps and on the ring clock, and its arguments replace the flow's defaults.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -clk_nets {clk_tap_north clk_tap_south clk_tap_west clk_tap_east ring_clk}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05
# Repair overfixes slew and capacitance: the routed top read 2,323 slew
# misses at sign-off after repair to the limit itself (runs/dtwa_top_route.rst),
# on long routes and on nets that antenna diodes joined after the repair.
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# Parasitics
# Layer values correlated with the kit's extraction, one set for each corner
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
# The first global route of release 1.2's third build kept 11 gcells one
# track over after the flow's 30 congestion rounds, on the clock's way down
# from the port, and stopped the stage. The same database cleared them in
# its 38th round.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Final report
# The top's supplies are VPWR and VGND, not the platform's VDD and VSS.
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
