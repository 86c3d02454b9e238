# Settings that both levels share, by stage

export PLATFORM = ihp-sg13g2
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0

# Cells that layout may add
# The kit's cells that the approved list leaves out, plus the plain flops,
# which every register gives up for its scan twin.
export DONT_USE_CELLS = sg13g2_and4_* sg13g2_nand4_* sg13g2_nor4_* sg13g2_or4_* \
  sg13g2_a22oi_* sg13g2_mux4_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold \
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_* \
  sg13g2_dlygate4sd* sg13g2_sdfbbp_* sg13g2_buf_16 sg13g2_inv_16 \
  sg13g2_dfrbp_* sg13g2_dfrbpq_*

# Decap cells break the kit's rule M1.b, so fill is plain filler only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Floorplan
export PLACE_SITE = CoreSite
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
# Global-route capacity cut by layer. Most of the cells' pin access is on
# Metal2, so its capacity is cut hardest to keep the detailed router's work
# there short.
export ROUTING_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
# Otherwise the floorplan step repairs timing on wire-load models, before the
# dont-use list is set, and puts in delay cells that the approved list leaves
# out. Synthesis buffers go instead, and placement buffers the nets anew.
export REMOVE_ABC_BUFFERS = 1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl

# Placement
# Placement goes by wire length and routability. The chains and the scan
# enable tree are built on the final global placement, since the placer
# starts afresh after any earlier one.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# Clock tree
# The cells' fanout limit of 8 binds the tree's leaves too. The tree is built
# of buffers alone, since inverters made it twice as deep and 0.2 ns later,
# and the clock gates are not copied, so that the netlist keeps the RTL's
# gates. The options that say so are the tool's own (CTS_TOOL_ARGS, set in
# tools/layout.mk). Every clock net above the leaf level, a trunk, is routed
# with the tree's double-spacing rule, so that a wire beside it on the same
# layer, a later metal change's above all, couples about half as much.
export CTS_ARGS = -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_size 8 -apply_ndr full $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# The memories' early branch, measured at the slow corner
export EARLY_CLOCK_MACROS = RM_IHPSG13_*
export EARLY_CLOCK_PIN = A_CLK
export EARLY_CLOCK_LEAD = 0.7

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl

# Final views
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/post_final.tcl
