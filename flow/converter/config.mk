# Converter partition: flow settings by stage

export DESIGN_NAME = converter
export DESIGN_NICKNAME = converter
FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_FLOW_DIR = $(FLOW_SCRIPTS)/converter
include $(FLOW_SCRIPTS)/common.mk

# Libraries and corners
# The memories' Liberty comes from a run-time copy (tools/layout.mk), which
# gives their read data's load limit of 64 fF in the library's unit.
MEMORY_VIEWS ?= $(abspath $(FLOW_SCRIPTS)/../build/memory_views)
BANK = RM_IHPSG13_1P_1024x64_c2_bm_bist
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/$(BANK).lef
export ADDITIONAL_GDS = $(KIT_DIR)/gds/$(BANK).gds
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(MEMORY_VIEWS)/$(BANK)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(MEMORY_VIEWS)/$(BANK)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(MEMORY_VIEWS)/$(BANK)_typ_1p20V_25C.lib

# Floorplan
# The core was sized from release 1.0's netlist at 53% at the start, in the
# plan's shape of 1.70 by 1.65 mm, and is frozen since the top is built
# around it.
export START_UTILIZATION = 53
export CORE_WIDTH = 1625.76
export CORE_HEIGHT = 1576.26
export CORE_MARGIN = 5
export BANK_KEEPOUT = 10
export BANK_CHANNEL_BLOCKAGE = 200
export PRE_FLOORPLAN_TCL = $(DESIGN_FLOW_DIR)/size.tcl
export FOOTPRINT_TCL = $(DESIGN_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(BANK_KEEPOUT) $(BANK_KEEPOUT)
export MACRO_ROWS_HALO_X = $(BANK_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(BANK_KEEPOUT)
export PDN_TCL = $(DESIGN_FLOW_DIR)/pdn.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_FLOW_DIR)/regions.tcl
export SCAN_CHAINS = clk:4:0
export RESET_TREE_FLOPS = 1000
# Spare groups on a 7 by 3 grid over the band between the bank rows, which
# puts every cell of the band within 188 um of a group's centre
export SPARE_GRID = 7 3
export SPARE_AREA = rows $(BANK) $(BANK_KEEPOUT)
# Each bank's read registers sit in front of its read data pins
export PIN_REGISTER_MACROS = $(BANK)
export PIN_REGISTER_PINS = A_DOUT*

# Clock tree
# The banks' early branch leads their read registers by 0.8 ns at the slow
# corner. A read takes 7.27 to 7.44 ns there, and OCV counts a lead as 0.95
# times itself less a tenth of the bank's branch after its tap, so at 8 ns a
# lead of 0.8 ns leaves about +0.4 ns on each bank's read.
export EARLY_CLOCK_AGAINST = readers
export EARLY_CLOCK_LEAD = 0.8

# Repair
# Setup is repaired to 0.3 ns, not to zero and not to the 1.2 ns that served
# at 10 ns. Left at zero, repair kept a nand3_1 driving 116 fF with a 1.57 ns
# slew in the radial filter, and flat timing with the top's clock took 0.12 ns
# off that path (release 1.1). In run 15 the partition's worst path moved by
# +0.05 ns from the tree to the routed database, by -0.07 ns from there to the
# sign-off's extraction and by -0.12 ns more in flat timing, 0.14 ns in all;
# 0.3 ns covers that with room. At 8 ns a margin of 1.2 ns would have repair
# upsize every path of the radial filter, the walker and the lateral filter,
# which the bank reads (about +0.4 ns) cannot reach anyway, at a cost in the
# 100 MHz grade's power.
export SETUP_SLACK_MARGIN = 0.3
# Hold is repaired to 0.14 ns rather than the shared 0.1 ns. The layout times
# the ports from a reference register, the sign-off from the mean arrival at
# the registers, and at 0.1 ns a gated register behind a configuration port
# kept +0.049 ns at sign-off, under release 2.0's +0.063 ns.
export HOLD_SLACK_MARGIN = 0.14
