include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The root cells move to the die centre and the macro clock pins come off the tree before it is built
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export TREE_GROUPS ?= 1
export TREE_SPINE ?= 1
export TREE_INVERT ?= 0
export TREE_GATE_SIZE ?= 0

# The tree is estimated on M5 (pre_cts.tcl) and routed on M5 to M7, so that the routed delays stay near the
# ones the builder balanced, not those of the lower layers' resistance
export MIN_CLK_ROUTING_LAYER = M5

# Register groups sit behind 226 clock gates; the builder keeps the levels equal across them. The upper half
# of each tree is routed at double spacing to keep crosstalk off the long trunks. Leaf clusters are held to
# 30 um across: at the builder's own choice of 50 um, leaf buffers stood up to 30 um from their registers and
# the clock edge at 35 pins reached 71.5 ps at TT in run full-3, against 60 ps.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets -balance_levels \
  -apply_ndr half -buf_list "$(CTS_BUF_LIST)"

# The stock repair after the tree runs with ideal port budgets; post_cts.tcl reads the constraints again with the
# tree built and repairs setup at both corners. Hold is repaired after global routing (Makefile).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FUNC_SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# FINISHING
# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
