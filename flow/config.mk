export HAE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = hae
export VERILOG_FILES = $(sort $(wildcard $(HAE_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

# The flow reads the functional constraints. Later stages lose SDC_FILE, so it is also kept as HAE_SDC.
export SDC_FILE = $(HAE_ROOT)/constraints/func.sdc
export HAE_SDC = $(SDC_FILE)
export HAE_FLOW_SCAN_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LIBRARIES
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map and ABC speed script give slow arithmetic on ASAP7 at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# FLOORPLAN
# Core 204.444 x 128.520 um: 11,938 um2 of macros plus 7,569 um2 of scan-netlist cells (LANES 2, read from the
# floorplan) over 0.53 is 26,219 um2. We take 476 rows (a count of 8k + 4 puts the flipped north row's pins on
# track) and 3,786 sites, which gives 1.591:1 and 52.8%.
export DIE_AREA = 0 0 208.764 132.840
export CORE_AREA = 2.160 2.160 206.604 130.680
export FOOTPRINT_TCL = $(HAE_ROOT)/flow/pins.tcl
export PRE_FLOORPLAN_TCL = $(HAE_ROOT)/flow/floorplan_setup.tcl
export POST_FLOORPLAN_TCL = $(HAE_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HAE_ROOT)/flow/macros.tcl
export HAE_MACRO_KEEPOUT = 1.08
export TAPCELL_TCL = $(HAE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(HAE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(HAE_ROOT)/flow/power_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(HAE_ROOT)/flow/global_place_post.tcl
# Spare cells for metal-only fixes, made after the scan stitch (flow/spare_cells.tcl): two groups in each
# pin channel and a grid of columns by rows over the logic band, HAE_SPARE_GROUPS in all. Each group holds
# the mix (master and count) and one tie cell that holds every input low.
export HAE_SPARE_GROUPS = 64
export HAE_SPARE_GRID = 11 4
export HAE_SPARE_MIX = INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 1 \
                       AND2x2_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1
export HAE_SPARE_TIE = TIELOx1_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(HAE_ROOT)/flow/place_repair.tcl
export HAE_SCAN_CHAINS = 32
export HAE_SCAN_MAX_LENGTH = 400
# The buffer that the stitch script puts at each scan port
export HAE_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE, ROUTING AND FINISHING
include $(HAE_ROOT)/flow/backend.mk
