# CLOCK TREE
# Our own trunk, H tree and macro branches around the tree builder's leaf trees. Timing repair after
# the tree is our own hook, since port budgets follow the built tree.
export PRE_CTS_TCL = $(HAE_ROOT)/flow/cts_trunk.tcl
export POST_CTS_TCL = $(HAE_ROOT)/flow/cts_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of SLVT buffers, whose delay at SS is about a quarter below LVT's. They are a few
# hundred cells against the SLVT limit.
export HAE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export HAE_CLOCK_BUFFERS = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export HAE_MACRO_BUFFER = BUFx8_ASAP7_75t_L
export HAE_PAD_BUFFER = BUFx4_ASAP7_75t_L
# Flops a leaf buffer of the tree builder drives
export HAE_CLUSTER_SIZE = 30
# Macro clock pins this close (um) in one row share a buffer.
export HAE_MACRO_CLUSTER_SPAN = 20
# Macros are clocked this far (ps) ahead of the flops' mean, which eases their 50 ps input hold and
# gives read data time.
export HAE_MACRO_LEAD = 30
export MIN_CLK_ROUTING_LAYER = M5

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
