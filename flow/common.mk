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
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl

# Placement
# Timing-driven placement starts by removing buffers, the scan enable tree
# with them, so placement goes by wire length and routability.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# Clock tree
# The cells' fanout limit of 8 binds the tree's leaves too. Timing is
# repaired in the hook, once the constraints are read again over the tree.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
