# Top level: flow settings by stage

export DESIGN_NAME = halibut
export DESIGN_NICKNAME = halibut
FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_FLOW_DIR = $(FLOW_SCRIPTS)/halibut
include $(FLOW_SCRIPTS)/common.mk

# Libraries and corners, with the partition's own views
# The row stores' Liberty is a run-time copy, as in the partition.
MEMORY_VIEWS ?= $(abspath $(FLOW_SCRIPTS)/../build/memory_views)
STORE = RM_IHPSG13_1P_256x64_c2_bm_bist
CONVERTER_VIEWS ?= $(abspath $(FLOW_SCRIPTS)/../build/converter/abstract)
CONVERTER_GDS ?= $(abspath $(FLOW_SCRIPTS)/../build/converter/final.gds)
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/$(STORE).lef $(CONVERTER_VIEWS)/converter.lef
export ADDITIONAL_GDS = $(KIT_DIR)/gds/$(STORE).gds $(CONVERTER_GDS)
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(MEMORY_VIEWS)/$(STORE)_slow_1p08V_125C.lib \
                        $(CONVERTER_VIEWS)/converter_slow.lib
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(MEMORY_VIEWS)/$(STORE)_fast_1p32V_m55C.lib \
                        $(CONVERTER_VIEWS)/converter_fast.lib
export TYP_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(MEMORY_VIEWS)/$(STORE)_typ_1p20V_25C.lib \
                       $(CONVERTER_VIEWS)/converter_typ.lib

# Floorplan
# The plan's die is 4.44 mm wide. The partitions came out narrower than
# planned, so the spine takes the rest: 1,130 um, with corridors of about
# 170 um beside each row store. The row stores sit just beyond the
# partitions' pin bands, so that no interface wire has to pass them.
export PARTITION_EDGE = 20
export SPINE_WIDTH = 1130
export CHANNEL_WIDTH = 40
export STORE_CLEARANCE = 20
export CORE_MARGIN = 10
export MACRO_KEEPOUT = 10
export PRE_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(DESIGN_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_X = $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(MACRO_KEEPOUT)
export PDN_TCL = $(DESIGN_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_FLOW_DIR)/sources.tcl
# The top's logic is sparse, so Metal2 and Metal4 give the global route more
# of their tracks than in the partition.
export ROUTING_ADJUSTMENTS = Metal2 0.4 Metal3 0.5 Metal4 0.05 Metal5 0.15

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_FLOW_DIR)/regions.tcl
export SCAN_CHAINS = clk:4:16 ring_clk:1:20
export SCAN_BLOCKS = converter:4
# Spare groups on a 3 by 6 grid over the spine, within 330 um of every
# cell there. The groups of the end rows move off the row stores.
export SPARE_GRID = 3 6
export SPARE_AREA = columns converter 0
# A port that repair leaves with no buffer gets one again on the global
# route (flow/port_buffers.tcl)
export KEEP_PORT_BUFFERS = 1

# Repair
# Setup is repaired to 0.4 ns, not to zero and not to the 2.3 ns that served
# at 10 ns. Left at zero, repair kept the beam port's quad register (a drive-1
# flop) and two small inverters driving 145 to 226 fF across the spine on the
# way to the persistence tracker (release 1.0); the slew and load repair keeps
# such drivers within the limits whatever the margin. In run 15 the top's
# worst path moved by +0.34 ns from the tree to the routed database and by
# -0.14 ns from there to the sign-off's extraction. At 8 ns the row stores'
# reads into the pixel stream keep about +0.47 ns, so a margin above that
# would have repair upsize paths that cannot reach it, at a cost in the
# 100 MHz grade's power.
export SETUP_SLACK_MARGIN = 0.4
# Hold is repaired to 0.13 ns rather than the shared 0.1 ns. At 0.1 ns the
# routed top kept +0.090 ns on a scan connection into a gated register of the
# segment gather, under release 1.1's +0.098 ns, and at 0.11 ns release 2.1's
# top kept +0.083 ns inside the segment queues.
export HOLD_SLACK_MARGIN = 0.13
# The shift mode's own repair, after the flow's (flow/shift_repair.tcl), works
# to release 1.1's margin in shift.
export SHIFT_SETUP_MARGIN = 1.5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_FLOW_DIR)/antennas.tcl
