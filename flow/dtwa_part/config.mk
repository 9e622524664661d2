# dtwa_part, the lane partition

export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# design
export PLATFORM = sky130hd
export DESIGN_NAME = dtwa_part
export DESIGN_NICKNAME = dtwa_part
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/dtwa_part.sv \
                       $(PROJECT_ROOT)/rtl/lane.sv \
                       $(PROJECT_ROOT)/rtl/clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/flow/dtwa_part/flow.sdc
export BLOCK_SDC = $(SDC_FILE)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# synthesis
# The lanes keep their own hierarchy, so that flat synthesis does not
# merge equal registers of different lanes into one flop with a long net.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 13333

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dtwa_part/die_area.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/dtwa_part/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/dtwa_part/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = clk clk clk clk
# Port buffers are buf_4: left to choose, the flow takes clkdlybuf4s15_1,
# a delay cell, for every port.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/dtwa_part/port_drivers.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/dtwa_part/post_detail_place.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/tie_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/dtwa_part/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Repair keeps 10% of the slew and capacitance limits in hand, because the
# extracted loads of sign-off came out up to 4% above the flow's estimates and
# left five pins over their limits.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/dtwa_part/pre_global_route.tcl
