# ats_checker layout settings for OpenROAD-flow-scripts, by stage

export DESIGN_NAME = ats_checker
export DESIGN_NICKNAME = ats_checker
export PLATFORM = asap7
PROJECT_DIR = $(abspath $(DESIGN_DIR)/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/ats_checker.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
# The flow drops SDC_FILE after synthesis, so the placement checks read the
# constraints under a name of their own.
export FLOW_SDC = $(SDC_FILE)

# Libraries: slow corner, RVT and LVT; SLVT is kept for later repair
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
SRAM_MASTERS = fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
# The kit ships no layout for any of the four SRAM masters
export GDS_ALLOW_EMPTY = fake.*

# Corners: every repair after the floorplan sees SS and FF, macros at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Repair keeps every flop at DFFHQNx1, which has the scan twin SDFHx1. The
# platform sets this list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
	DFFASRHQN* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DHL* DLL*

# Repair margins, for every repair from the floorplan on
# Setup and hold in ps, slew in percent of each limit. Sign-off's extraction
# read hold up to 10 ps and slew up to 10% worse than the flow's estimates.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 15

# Floorplan
# Core 488 rows by 4,888 sites (263.952 x 131.76 um) with a 2.16 um margin.
# The core's top edge sits on the M4 track grid, so the cache bank macros
# placed flush against it have their pins on track.
export DIE_AREA = 0 0 268.272 136.08
export CORE_AREA = 2.16 2.16 266.112 133.92
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export KEEPOUT_WIDTH = 24
export KEEPOUT_HEIGHT = 20
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/check_floorplan.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/placement_guides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/placement_release.tcl
export SCAN_CHAINS = 8
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/check_place.tcl

# Routing: signals up to M7, M8 and M9 carry only the power grid. The
# layers are set in the floorplan step, so they stay here with it.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CLOCK_ROUTING_LAYERS = M5-M6
export FASTROUTE_TCL = $(DESIGN_DIR)/routing_layers.tcl

# Later stages, each in a file of its own, with the settings that no
# earlier stage reads
include $(addprefix $(dir $(lastword $(MAKEFILE_LIST))),cts.mk route.mk finish.mk)
