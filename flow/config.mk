PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS := $(PROJECT_DIR)/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_MASTER = $(SRAM)

# DESIGN
export DESIGN_NAME = mugwort_gl
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/mugwort_gl_func.sdc
export SDC_FUNC_FILE = $(SDC_FILE)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# LIBRARIES
# Every stage reads the PDK's cell Liberty (revision 0.1.4), as sign-off
# does. The flow platform's copies are revision 0.1.3, with the same delay
# tables but less input pin capacitance. The SRAM's Liberty is the PDK's,
# since the platform's copy gives A_DOUT a capacitance limit of 6.4e-14 pF,
# and the two are otherwise the same.
CELL_LIB_DIR = $(KIT)/sg13g2_stdcell/lib
export ADDITIONAL_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(KIT)/sg13g2_sram/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                        sg13g2_sdfbbp_1 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8

# FLOORPLAN
# The outline frozen at RTL freeze: a 1.4:1 core sized for 54% starting
# utilization (cells of the synthesized scan netlist and the macros over the
# core) at 11 taps, release 2.0's die. core_size.mk still gives the size for
# the present netlist at CORE_ASPECT, so a drift of the netlist shows, but
# the outline is fixed below.
export CORE_UTILIZATION_TARGET = 54
export CORE_ASPECT = 1.4
export PLACED_AREA_RATIO = 1.0
-include $(WORK_HOME)/core_size.mk
export CORE_WIDTH = 1968.48
export CORE_HEIGHT = 1406.16
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export CORE_AREA = $(shell awk 'BEGIN { x = $(CORE_MARGIN_X); y = $(CORE_MARGIN_Y); \
  printf "%.2f %.2f %.2f %.2f", x, y, x + $(CORE_WIDTH), y + $(CORE_HEIGHT) }')
export DIE_AREA = $(shell awk 'BEGIN { x = $(CORE_MARGIN_X); y = $(CORE_MARGIN_Y); \
  printf "0 0 %.2f %.2f", 2 * x + $(CORE_WIDTH), 2 * y + $(CORE_HEIGHT) }')
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
# The frozen core leaves channels of 145.8 um. At 88 um the global route
# used 93% of the real Metal5 tracks at channel B's mouth, and 82% at 112 um,
# which routed clean.
export MIN_CHANNEL = 110
export MACRO_PLACE_HALO = 2 2
export MACRO_PIN_HALO = 6
# Metal2 alone needs 2 um between back-to-back macros. The 6 um date from
# a DRC run that reported NW.b1 inside S1/S2 and S3/S4 at 2 um, and stay
# with the frozen outline.
export MACRO_GAP = 6
export TAPCELL_TCL = $(FLOW_SCRIPTS)/cut_rows.tcl


# POWER GRID
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
# The core holds the scan netlist at 54%. Spreading the cells over all of it
# (density 0.55) left long clock leaves and data wires. At 0.7 the cells
# pack closer, clock wire fell by a tenth and the workload power by 1.5 mW.
# At 148.5 MHz a trial at 0.75 drew 0.39 mW less than one at 0.7, with
# shorter data wires and less repair; one at 0.8 drew more.
export PLACE_DENSITY = 0.75
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pin_place.tcl
# The frozen outline takes release 2.0's pins as they are.
export FROZEN_PINS_DEF = $(PROJECT_DIR)/signoff/release-2.0.def
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# UNIT REGIONS
# The arithmetic units in data-flow order east of the column, in fractions
# of that area (left bottom right top). The north band runs west to east
# from the vertical interpolator, at channel B, to the knee. The back matrix
# turns south between the bands, and the south band runs west to east from
# the decimator to the re-check at the output pins. The fractions were set
# on release 4.0's compact core, where each region held its unit's final
# cells of release 3.0 at 61% to 82%. The flow control, the
# register bank and the line store talk to every unit and place freely.
# flow/unit_regions.tcl maps each unit onto its region after global
# placement, and the placer goes on from there (runs/compact-4.0.rst).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/unit_regions.tcl
export UNIT_REGIONS = u_vinterp 0.09 0.50 0.24 0.90 \
                      u_procamp 0.24 0.50 0.35 0.90 \
                      u_hinterp 0.35 0.50 0.43 0.90 \
                      u_ycc_to_rgb 0.43 0.50 0.55 0.90 \
                      u_knee 0.55 0.50 1.0 0.90 \
                      u_rgb_to_ycc 0.40 0.28 0.62 0.50 \
                      u_decimate 0.09 0.0 0.40 0.50 \
                      u_recheck 0.62 0.0 1.0 0.50

export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/pre_resize.tcl
# Spare modules for metal-only changes go in with the hook above
# (flow/spares.tcl), one to a tile of at most SPARE_TILE um on a side.
# Every standard cell lies within SPARE_TILE of its tile's centre, and the
# legalizer's moves stay within the rest of SPARE_REACH. The densest tiles
# of the pool units take the pool mix until the pool carries release 1.1's
# change: 74 flops, 24 of them on clk_fab, and 330 cells
# (doc/spec.rst, Spare cells).
export SPARE_TILE = 140
export SPARE_REACH = 150
export SPARE_CELLS = nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1 \
  xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 a22oi sg13g2_a22oi_1 buf sg13g2_buf_2 clkbuf sg13g2_buf_4 \
  flop sg13g2_sdfrbpq_1 gate sg13g2_slgcp_1 tie sg13g2_tielo
export SPARE_MIX = pixflop 2 mux2 2 xor2 2 nand2 4 nor2 4 a21oi 2 a22oi 1 inv 4 buf 2 clkbuf 1
export SPARE_POOL_MIX = pixflop 8 fabflop 4 mux2 4 xor2 6 nand2 6 nor2 6 a21oi 4 a22oi 2 inv 6 buf 2 clkbuf 2
export SPARE_POOL_UNITS = u_regs u_flow u_output
export SPARE_POOL_NEED = 74 24 330
export SPARE_TIE_FANOUT = 8
export SCAN_CHAINS_PIXEL = 7
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Before the tree is built
# the port buffers are fixed at their pins and the coarse gates move next
# to the clk_pix root. Port budgets follow the tree,
# so timing repair waits for the constraints to be read again. Clusters of
# 60 um held 3 to 5 registers a leaf. At 120 um most leaves drive 8, with a
# third fewer clock buffers.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 120
export CTS_BUF_DISTANCE = 100         # the root's buffers on IHP
export SKIP_CTS_REPAIR_TIMING = 1
# The compact layout lost 0.24 to 0.34 ns of setup between the global route's
# estimate and the routed extraction, where the ECO can only size cells,
# so the repairs after the tree and at global route aim 0.2 ns above the
# target (runs/compact-4.0.rst).
export SETUP_SLACK_MARGIN = 0.2
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Each SRAM's capture registers are clocked after its macro, since the
# macro's clock-to-output with its 5% derate fills the period
# (flow/sram_clocks.tcl). On a routed trial the capture met with 0.24 ns to
# spare at 1.13 ns, so 1.0 ns is asked for; at the fast corner the delay is
# about half, far under the 2.35 ns in which the next read's data comes. A
# late macro clock left the BIST inputs no better off, since their hold
# padding grew by as much, and its capture registers, which are on the
# scan enable's paths in shift mode, 1.36 ns from the mean clock arrival
# against 1.2 allowed. The macro is only kept from running early.
export SRAM_MACRO_CLOCK_LATE = 0.0
export SRAM_CAPTURE_CLOCK_LATE = 0.95
# Repairs work on estimated parasitics. On the routed layout the extracted
# hold slack of a BIST input into S4 came out 0.13 ns below the estimate,
# and two repair buffers 10% over their capacitance limit, so both repairs
# keep that much in hand. Measured on every endpoint of a routed layout
# (runs/power-2.0.rst), the placement estimate of a scan link's hold slack
# lies within 0.07 ns of the extracted one for 99% of them, and that of
# functional inputs, SRAM pins and ports within 0.19, 0.33 and 0.17 ns. The
# scan links get 0.07 ns, the rest keep 0.2 ns (flow/hold_repair.tcl), and
# the ECO stage mends the few that the extraction shows short.
export HOLD_SLACK_MARGIN = 0.07
export FUNCTIONAL_HOLD_MARGIN = 0.2
export CAP_MARGIN = 15
# The SRAM inputs' slew limit is 0.38 ns at the fast corner, against
# 0.595 ns at the slow one, and the extracted slew of a write-data pin came
# out 0.386 ns where the estimate had met the limit.
export SLEW_MARGIN = 10

# GLOBAL ROUTE
# The stage's timing repair comes after its repair of the limits, so the
# hook repairs the limits again.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# DETAILED ROUTE AND FILL
# Decap cells break rule M1.b, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# The routed layout is extracted with the kit's rules, which the sign-off
# timing reads too, so the ECO keeps only small margins of its own.
export ECO_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
# The clock tree's power recovery (flow/clock_power.tcl) keeps setup and hold
# slack above these floors at every mode and corner, the clock slew at the
# slow corner under the tree's aim (tools/flow.mk), and the registers on
# port paths CLOCK_POWER_SKEW_MARGIN inside sign-off's limit on their
# distance from the mean clock arrival. On release 3.0's layout sign-off
# then read setup 6 ps and hold 8 ps under the stage's own figures (the new
# reference register of the port budgets, and the clock nets routed
# again), so the floors keep 0.05 ns above the ECO's margins.
export CLOCK_POWER_SETUP_FLOOR = 0.10
export CLOCK_POWER_HOLD_FLOOR = 0.08
export CLOCK_POWER_SLEW = 0.16
export CLOCK_POWER_SKEW_MARGIN = 0.02
# On the compact layout, leaves first (the buffers with the fewest registers
# below them) took 423 buffers down and the workload power to 42.28 mW,
# against 270 and 42.73 mW for the largest first (runs/compact-4.0.rst).
export CLOCK_POWER_ORDER = leaves
