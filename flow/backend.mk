# CLOCK TREE
# Our own trunk, H tree and macro branches around the tree builder's leaf trees. Timing repair after
# the tree is our own hook, since port budgets follow the built tree.
export PRE_CTS_TCL = $(HAE_ROOT)/flow/cts_trunk.tcl
export POST_CTS_TCL = $(HAE_ROOT)/flow/cts_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of SLVT buffers, whose delay at SS is about a quarter below LVT's. They are a few
# hundred cells against the SLVT limit.
export HAE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export HAE_TRUNK_REPEATERS = 3
export HAE_CLOCK_BUFFERS = BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export HAE_MACRO_BUFFER = BUFx8_ASAP7_75t_L
# Pads that balance the subtrees; a small SLVT buffer gives steps of about 15 ps at SS.
export HAE_PAD_BUFFER = BUFx2_ASAP7_75t_SL
# Flops a leaf buffer of the tree builder drives, and how far apart (um) they may lie. At the tool's 50 um a
# leaf took 20 APB flops from two pin channels on either side of a macro, with its buffer in one, and read
# 61.4 ps of clock slew at TT against the 60 ps limit (release 2.1's first layout).
export HAE_CLUSTER_SIZE = 30
export HAE_CLUSTER_DIAMETER = 30
# Macro clock pins this close (um) in one row share a buffer.
export HAE_MACRO_CLUSTER_SPAN = 20
# Macros are clocked this far (ps) ahead of the flops' mean, which eases their 50 ps input hold and
# gives read data time.
export HAE_MACRO_LEAD = 30
export MIN_CLK_ROUTING_LAYER = M5

# TIMING REPAIR
# Output hold chains, and the chain buffer's delay (ps) at FF in Liberty, for a first count
export HAE_OUTPUT_HOLD_BUFFER = BUFx2_ASAP7_75t_L
export HAE_OUTPUT_HOLD_STEP = 13
# Repair holds 15 ps of hold margin in the flow's view, since sign-off's extraction read hold at FF up to
# 11 ps worse (run 011); 20 ps took 5,650 hold buffers at the tree step and left setup at -21 ps (run 012).
# The output chains are sized on the legalized placement. From there to sign-off, data outputs lost
# about 6 ps of hold at FF and scan outputs about 28 ps (run 014, long nets to the south edge), so the
# data chains aim at 40 ps and the scan chains at 55 ps. No chain takes setup at SS below 20 ps.
export HOLD_SLACK_MARGIN = 15
export HAE_OUTPUT_HOLD_MARGIN = 40
export HAE_SCAN_OUTPUT_HOLD_MARGIN = 55
export HAE_OUTPUT_SETUP_FLOOR = 20
export SETUP_SLACK_MARGIN = 0
# Repair keeps slews 20% under the Liberty limit in its own view, since the routed extraction read a net of
# 42 loads at 344 ps against 320 where global route's repair had seen nothing to do (run 025).
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100

# TIMING ECO
# The ECO centres each output's window in the flow's view of the routed database: chain buffers go to
# SLVT while setup at SS is below both hold at FF and the goal, and hold keeps its margin. That view read
# output setup within 1 ps of sign-off and hold 3 to 13 ps below it (run 014).
export HAE_ECO_HOLD_MARGIN = 8
export HAE_ECO_SETUP_GOAL = 50
# Any other path short of 5 ps of setup gets SLVT cells along it while each keeps 15 ps of hold, the repair's
# own hold margin. That view read the worst setup 0.4 ps above sign-off on release 2.1's first layout.
export HAE_ECO_PATH_SETUP_GOAL = 5
export HAE_ECO_PATH_HOLD_MARGIN = 15
# The spread of core_clk's late arrivals at SS over flops and macros is brought towards 75 ps by slowing
# the earliest macros' own clock buffers, as long as every macro data pin keeps 8 ps of hold. On release
# 2.1's first layout with 30 um clusters the clock report's spread (midway arrivals) read 83.5 ps at SS
# against 80, and 75.3 ps after the two swaps that the hold margin allowed.
export HAE_ECO_SPREAD_GOAL = 75
export HAE_ECO_MACRO_HOLD_MARGIN = 8

# ROUTING
# Signals stay on M2 to M7 (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER in the main settings), clock
# nets on M5 to M7. M8 and M9 carry supply only.

# FINISHING
export PRE_FINAL_REPORT_TCL = $(HAE_ROOT)/flow/final_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(HAE_ROOT)/flow/final_figures.tcl
