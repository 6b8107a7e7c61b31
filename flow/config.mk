# Layout settings of Bamako-TSU, by stage

DESIGN_NAME ?= tsu
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export DESIGN_NAME PLATFORM_DIR

# kit views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export VT_TAGS = RVT LVT SLVT
export LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
export SC_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG*

# constraints
export SDC_FILE ?= constraints/tsu_func.sdc
export SDC_SHIFT_FILE ?= constraints/tsu_shift.sdc

# floorplan
export ASPECT_RATIO = 1.2
export TARGET_UTILIZATION = 0.56
export SRAM_AREA = 1124
# Growth from the synthesized cells to the routed ones (scan swap, clock tree,
# hold buffers on the SRAM inputs, timing repair), as the first full pass
# measured it: 4,585 um2 synthesized, 5,674 um2 routed.
export CELL_GROWTH = 0.238
export DIE_MARGIN = 1.08
# The placed design may stand this far below the target, before the clock
# tree and the hold buffers are added.
export PLACED_UTIL_MARGIN = 0.12
export MACRO_MASTER = fakeregfile_128x64
export MACRO_CHANNEL = 15.12
export MACRO_HALO = 0.54
# width of the strip along the east edge that holds the output register (um)
export OUTPUT_STRIP_WIDTH = 4
export TAP_DISTANCE = 25
export TAP_CELL = TAPCELL_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# spare cells (plan, section Spare cells)
# The grid of clusters is a setting of each part.
# A cluster holds a quarter of the sizing case, tie cells aside. Synthesis
# builds compares from inverters, AOI21 and OAI21 and took no XOR2 or XNOR2
# for release 1.3's change (35 INV, 16 NAND2, 14 NOR2, 14 AOI21 and 20
# OAI21), so four clusters now hold that change. The AOI22 and OAI22, each
# with an inverter, make up the equal terms that 16 XOR2 and XNOR2 leave.
export SPARE_CLUSTER = INVx1_ASAP7_75t_L:9 NAND2x1_ASAP7_75t_L:6 NOR2x1_ASAP7_75t_L:6 \
  XOR2x2_ASAP7_75t_L:2 XNOR2x2_ASAP7_75t_L:2 AOI21x1_ASAP7_75t_L:4 OAI21x1_ASAP7_75t_L:5 \
  AOI22x1_ASAP7_75t_L:1 OAI22x1_ASAP7_75t_L:1 BUFx4_ASAP7_75t_L:2 SDFHx1_ASAP7_75t_L:2
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_CLUSTER_ROWS = 4

# scan
export SCAN_CHAINS_CLK = 8
export SCAN_CHAINS_RING = 1
export SCAN_ENABLE_FANOUT = 24
export RESET_PORTS = rst_n ring_rst_n

# placement
export PLACE_DENSITY = 0.62
export PLACE_SEED = 1

# clock tree
export CTS_BUFFER = BUFx12_ASAP7_75t_R
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_R
export CTS_CLOCK_LAYER = M5
# Each clock gate of the rasterizer output register with at most
# OUTPUT_GATE_FLOPS flops drives them with no tree beneath it. SLVT because
# its setup and clock delay at SS are about 30 ps shorter each than RVT's.
export OUTPUT_GATE_CELL = ICGx5_ASAP7_75t_SL
export OUTPUT_GATE_FLOPS = 64
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
# SRAM clock branch (derived in the plan, section SRAM clock branch). The
# port gates tap the ungated tree net nearest to the SRAMs that switches
# within SRAM_CLOCK_TAP ps at SS, through one buffer (SRAM_BRANCH_BUFFER)
# beside its driver, and each drives its one SRAM clock pin. Only the root
# switches within 50 ps. Each gate takes a cell of SRAM_CLOCK_GATES by its
# own pin's latency at SS in the flow's estimate. A read gate takes the
# fastest cell at or above SRAM_READ_CLOCK_TARGET: the read window's lower
# edge is 183 ps at SS, and the estimate read 7.7 to 8.5 ps above sign-off
# on run v12, whose nearest-cell rule put one read clock at 190.1 ps in the
# estimate once the pins were frozen. The write clock has no lower bound but
# the write setup, with over 400 ps to spare, and the earlier it is the more
# hold the write data have against the flow's 48 ps (SRAM_HOLD_MARGIN and
# HOLD_SLACK_MARGIN): one cell for all gates (run full, 204.5 ps mean) left
# hold buffers on 31 write data cones of the upper SRAMs, and a cell per
# gate at 195 ps (run pg195) on 3. A write gate takes the cell nearest to
# SRAM_WRITE_CLOCK_TARGET, which lies below what the cells reach, so it
# takes the fastest one; the SLVT branch buffer brings that nearer. Both
# targets are settings of each part.
export SRAM_CLOCK_TAP = 50
export SRAM_BRANCH_BUFFER = BUFx12_ASAP7_75t_SL
export SRAM_CLOCK_GATES = ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R \
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
# The kit's flops need up to 1.75 times their typical hold time at SS, so the
# SRAM's typical 50 ps may be 88 ps there; sign-off derates no timing check.
export SRAM_HOLD_MARGIN = 38

# routing
export GRT_ADJUSTMENT = 0.3
export GRT_OVERFLOW_ITERATIONS = 100
export DRT_ITERATIONS = 64
# Detailed routing waits for a global route whose setup slack is above -this (ps).
export ROUTE_SLACK_LIMIT = 50

# ECO and leakage recovery
# Slack kept in hand against the flow's own extraction of the routed wires
# (ps), derived in the plan, section Leakage recovery: the extraction read at
# most 8.8 ps more setup slack than sign-off at any SS endpoint, and up to
# 10.8 ps more hold slack at an FF endpoint.
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 11
# 1 gives every swap that leakage recovery took back a second try once both
# flavour steps are done. Release 2.1 was built with 0, and its layout
# rebuilds byte for byte only so.
export RECOVER_RETRY ?= 0

# finish
FILL_MASTERS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))
# The SRAM has no GDS; its cell stays an abstract with the LEF pins.
export GDS_ALLOW_EMPTY = fakeregfile.*
export KLAYOUT ?= klayout

# part
# The main part (queue depth 5, release 2.0's outline and pins) or the
# compact part (queue depth 2 in an outline of its own). Each part's file
# names its design description, build folder, outline, pins, spare grid and
# SRAM clock targets.
PART ?= main
include flow/part_$(PART).mk
