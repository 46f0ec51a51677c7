# The kit's fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100

# Port budgets follow the built tree, so the SDC is read again before repair (flow/cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(KRANJI_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN      = 0.05
