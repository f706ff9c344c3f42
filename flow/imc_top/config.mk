# ---------------------------------------------------------------------------
# config.mk
# ORFS settings of the top level
# ---------------------------------------------------------------------------
export PROJECT_DIR     ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export LEVEL_DIR        = $(PROJECT_DIR)/flow/imc_top
export COMMON_DIR       = $(PROJECT_DIR)/flow/common
export LANE_VIEWS       = $(PROJECT_DIR)/build/flow/imc_lane/views

export PLATFORM         = asap7
export DESIGN_NAME      = imc_top
export DESIGN_NICKNAME  = imc_top

# ---------------------------------------------------------------------------
# Constraints and corners
# ---------------------------------------------------------------------------
# FLOW_SDC is the committed file; SDC_FILE is cleared by ORFS before the
# clock tree hook, which reads the constraints again under its own name.
export FLOW_SDC        ?= $(PROJECT_DIR)/constraints/imc_top.sdc
export SDC_FILE         = $(FLOW_SDC)
export SIGNOFF_MODE    ?= func
export FLOW_SCAN_FREE  ?= 1

# The fakeram views have one corner, used at both
export SRAM_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# The flow times the partitions on their flow views, func with the test
# controls free like this level's own flow constraints, so that hold repair
# sees the scan inputs of the partitions. The views stage reads the func
# views (LANE_FLOW_VIEW=imc_lane), as sign-off does.
export LANE_FLOW_VIEW  ?= imc_lane_flow
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/$(LANE_FLOW_VIEW)_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/$(LANE_FLOW_VIEW)_fast.lib

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(LANE_VIEWS)/imc_lane.lef
export ADDITIONAL_LIBS  = $(SRAM_LIBS) $(LANE_VIEWS)/imc_lane_slow.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The partitions come from their views, so their RTL is not read here.
export VERILOG_FILES    = $(addprefix $(PROJECT_DIR)/rtl/, \
                            imc_top.sv deskew.sv acq_out.sv swap_ctrl.sv \
                            coef_slice.sv coef_loader.sv estimator.sv decimator.sv \
                            signed_multiplier.sv csa_tree.sv saturating_step.sv ahb_slave.sv \
                            regs.sv request_handshake.sv sram_coef.sv sram_block.sv \
                            clock_gate.sv reset_sync.sv sync_2ff.sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT     = $(COMMON_DIR)/synth.tcl

export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0
export ABC_DONT_USE     = *_ASAP7_75t_SL
export ABC_CLOCK_PERIOD_IN_PS = 1000

export SYNTH_UNITS      = deskew acq_out swap_ctrl coef_slice coef_loader estimator \
                          ahb_slave regs request_handshake
export CLOCK_GATE_MIN_FLOPS = 8

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
export FOOTPRINT_TCL    = $(LEVEL_DIR)/floorplan.tcl
export CORE_UTIL_PCT    = 52
# The standard cells grew 1.19 times from the scan netlist to the routed top
# in release 1.4's build (4,031 to 4,793 um2), where 1.10 left the top at
# 52.44%, 0.06 points under the band's upper bound
export CORE_GROWTH      = 1.19
export PARTITION_CHANNEL_UM = 12

# ORFS insists on a first outline, which floorplan.tcl replaces
export CORE_UTILIZATION = 30

export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export TAPCELL_TCL      = $(PLATFORM_DIR)/openRoad/tapcell.tcl
export PDN_TCL          = $(LEVEL_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT  = 100

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY    = 0.62
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS      = {core_clk scan_in[16] scan_out[16]} \
                          {core_clk scan_in[17] scan_out[17]} \
                          {hclk scan_in[18] scan_out[18]}
export SCAN_SYNC_FIRST  = *.stage1*
export SCAN_ROW_UM      = 10
export SCAN_BUFFER      = BUFx2_ASAP7_75t_L
# Output buffers at their pins: scan_out[17] left the top at 619 ps after
# 205 ps of wire from a buffer beside its chain's last flop
export SCAN_PORT_AT_PIN = 1

# Spare cells at the control units, with a scan flop on each clock of the
# unit, added before the chains are stitched
export SPARE_GROUPS     = {deskew u_deskew.*} {regs u_regs.*} \
                          {handshake u_handshake.*} {estimator u_estimator.*}
export SPARE_CELLS      = INVx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
                          AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R \
                          BUFx2_ASAP7_75t_L
export SPARE_FLOP       = SDFHx1_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN      = 20
export PRE_CTS_TCL      = $(LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL     = $(LEVEL_DIR)/post_cts.tcl
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The SRAMs' clock gates, for the pin's 25 fF: about 33 ps of transition
# at TT and 53 ps at SS (the macro allows 227), where the RTL's gate gives
# about 228 ps at TT
export SRAM_CLOCK_GATE  = ICGx8DC_ASAP7_75t_R
# Longest reach of a core tree net, with the buffer of its repeaters
# (post_cts.tcl). At 45 um the chains took the top's registers from 385
# to 482 ps before the balance; at 90 um twelve repeaters left them at
# 384 ps and cut the spread between all-M3 and all-M5 wires from 59 to 40 ps
export CLOCK_REACH_UM   = 90
export CLOCK_REPEATER   = BUFx12_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Routing and finishing
# ---------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_grt.tcl
# Transition margin of the repair on global route parasitics, in percent
# (pre_grt.tcl). At SLEW_MARGIN's 20 the repair left pins at 254 ps that
# read 347 ps after detailed routing (1.37 times), the worst 1.5 times, and
# one of them needed a buffer after routing. At 35 the repair aims at 208 ps.
# post_grt.tcl repairs again once the timing repair's routes are in.
export ROUTE_SLEW_MARGIN = 35
# Hold margin of the timing repair on global route parasitics, in ps
# (post_grt.tcl). Read again on the saved database, the second build of
# release 1.4 had -18.2 ps at global route and -21.0 ps once routed.
export ROUTE_HOLD_MARGIN = 20
# Rounds of timing repair and incremental route at most (post_grt.tcl)
export ROUTE_REPAIR_ROUNDS = 3
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_grt.tcl
# Threads of the route stage: detailed routing took 2 h 18 min at 8 threads
# (701% of a core). The count stays fixed, so runs repeat.
export ROUTE_CORES      = 14
export ADDITIONAL_GDS   = $(PROJECT_DIR)/build/flow/imc_lane/results/asap7/imc_lane/base/6_final.gds

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------
# Flavour swaps on the routed database, which keep every wire, then
# buffers for what they leave, with the changed nets routed again
export ECO_PRE_TCL      = $(LEVEL_DIR)/eco_pre.tcl
export ECO_SETUP_MARGIN = 25
# Setup slack that the faster flavours aim at, in ps
export ECO_SETUP_TARGET_PS = 5
export ECO_CLOCK_WINDOW_PS = 40
# Data transition limit of the sign-off's electrical check, in ps
export ECO_MAX_TRANSITION_PS = 320
# Margins of the buffer step. Slew: the routed estimate read 10 ps under
# sign-off's extraction at one pin of the fourth top. Hold: the flow's
# routed hold equalled sign-off's on the sixth top (-7.6 ps both), and the
# buffers' own nets are timed on placement estimates until the final
# report extracts them. Hold is repaired to 5 ps, 2 ps above the top's
# hold target at FF.
export ECO_SLEW_MARGIN  = 10
export ECO_HOLD_TARGET_PS = 5
export ECO_HOLD_MARGIN  = 7
# Cells this close to a pin that the router finds no access to have their
# nets routed again
export ECO_NEIGHBOUR_UM = 1.0
# Detailed routes before the stage fails: the changed nets; then also the
# net of a pin without an access point; then also its neighbours' nets
export ECO_ROUTE_TRIES  = 3

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Timing models are written at slow, fast and typical, one per session
# and hold the pins to the data transition limit of the cells behind them
export VIEW_MAX_TRANSITION = 320
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/imc_lane_typical.lib
