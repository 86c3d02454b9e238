# Top level: flow settings by stage

export DESIGN_NAME = halibut
export DESIGN_NICKNAME = halibut
FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_FLOW_DIR = $(FLOW_SCRIPTS)/halibut
include $(FLOW_SCRIPTS)/common.mk

# Libraries and corners, with the partition's own views
STORE = RM_IHPSG13_1P_256x64_c2_bm_bist
CONVERTER_VIEWS ?= $(abspath $(FLOW_SCRIPTS)/../build/converter/abstract)
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/$(STORE).lef $(CONVERTER_VIEWS)/converter.lef
export ADDITIONAL_GDS = $(KIT_DIR)/gds/$(STORE).gds
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_DIR)/lib/$(STORE)_slow_1p08V_125C.lib \
                        $(CONVERTER_VIEWS)/converter_slow.lib
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_DIR)/lib/$(STORE)_fast_1p32V_m55C.lib \
                        $(CONVERTER_VIEWS)/converter_fast.lib
export TYP_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_DIR)/lib/$(STORE)_typ_1p20V_25C.lib \
                       $(CONVERTER_VIEWS)/converter_typ.lib

# Floorplan
# The top's own logic, some 400,000 um2 with scan, sits between the row
# stores across the 980 um of the spine at about 60%, which takes 680 um.
export PARTITION_EDGE = 20
export SPINE_WIDTH = 1000
export CHANNEL_WIDTH = 40
export STORE_GAP = 350
export CORE_MARGIN = 10
export MACRO_KEEPOUT = 10
export PRE_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/size.tcl
export FOOTPRINT_TCL = $(DESIGN_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_X = $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(MACRO_KEEPOUT)
export PDN_TCL = $(DESIGN_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_FLOW_DIR)/sources.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_FLOW_DIR)/regions.tcl
export SCAN_CHAINS = clk:4:16 ring_clk:1:20
export SCAN_BLOCKS = converter:4
