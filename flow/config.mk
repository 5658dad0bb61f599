# spt_tile flow settings

export DESIGN_NAME = spt_tile
export PLATFORM = asap7

TILE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export TILE_FLOW = $(TILE_ROOT)/flow

# Sources
export VERILOG_FILES ?= $(TILE_ROOT)/rtl/spt_pkg.sv \
	$(filter-out %/spt_pkg.sv,$(sort $(wildcard $(TILE_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(TILE_ROOT)/constraints/spt_tile_func.sdc
export TILE_SDC_FUNC = $(TILE_ROOT)/constraints/spt_tile_func.sdc
export TILE_SDC_SHIFT = $(TILE_ROOT)/constraints/spt_tile_shift.sdc

# Macros
TILE_RAMS = fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach ram,$(TILE_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(TILE_RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# Remove the buffers that synthesis inserts, at floorplan (12,803 of them on
# the current RTL); repair_design at placement buffers again where fanout and
# slew need it. In r30 the placed design area fell from r23's 30,026 to
# 29,001 um2 (the floorplan check reads 65.7% for both), setup at SS went
# from -1.3 to +7.7 ps after the tree and from +3.8 to +8.7 ps at global
# route, and hold at FF from -37.5 to -29.0 ps, with no overflow.
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export TILE_UTILIZATION = 52
# Placed utilization that the floorplan check allows. The write-back buffers
# and forwarded words of r18 place 138,746 cells at 65.6% on the frozen
# outline; its tree stage legalized them with 0.1 um of mean displacement.
export TILE_UTILIZATION_LIMIT = 66
export TILE_ASPECT = 1.5
# Outline fixed at RTL freeze, the one that 52% gives on the frozen netlist
export TILE_OUTLINE ?= 264.06 176.04
export TILE_CORE_MARGIN = 1.08
export TILE_KEEPOUT = 24 0.60 0.40
export TILE_BANK_CLEARANCE = 10
export TILE_BANK_CHANNEL = 8
export TILE_MOUTH_DEPTH = 20
# Two banks stand east of the keep-out behind a wide channel that holds the
# nearer bank's request registers and update unit. Other units keep a gap
# that no 24 um hot-spot window can bridge with two whole banks.
export TILE_HOT_CHANNEL = 16
export TILE_UNIT_GAP = 12
# Side of the cell-free square beside each keep-out corner (um)
export TILE_CORNER_ROOM = 10
export TILE_NOC_BAND = 15
export TILE_MIN_GAP = 15
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macros.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/check_supply.tcl
export TILE_PIN_LAYERS = M4 M5

# Placement
export PLACE_DENSITY = 0.60
# Stations, scan stitch, spare cells and the scan enable tree, in that order
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/stations.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/check_timing_setup.tcl
export TILE_SCAN_CHAINS = 56
export TILE_SCAN_LENGTH = 500

# Timing repair
# Sign-off holds 8 ps of uncertainty, which the SDC sets too; the margin
# covers the difference between estimated and extracted parasitics.
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100

# Reports: the placement check writes its own timing report
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

