# ===========================================================================
# config.mk : layout settings of dwtm, by stage of the flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and platform
# ---------------------------------------------------------------------------

export DESIGN_NAME            = dwtm
# Level-1 lanes of the block, as the sizing rule of the specification
# (section 5) sets them. The RTL also builds at four lanes, which is
# release 1.1 and is laid out from that release's commit.
export LANES                  = 2
export PLATFORM_DIR           = $(FLOW_HOME)/platforms/asap7
export TECH_LEF               = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF                 = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export GDS_FILES              = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

LIB_DIR                       = $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS                    = $(LIB_DIR)/fakeram_256x128.lib \
                                $(LIB_DIR)/fakeram_256x64.lib \
                                $(LIB_DIR)/fakeram7_256x32.lib
corner_libs                   = $(foreach vt,RVT LVT SLVT, \
                                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES         = $(call corner_libs,SS) $(MACRO_LIBS)
export FAST_LIB_FILES         = $(call corner_libs,FF) $(MACRO_LIBS)

export SDC_FILE               = constraints/func.sdc
export DONT_USE_CELLS         = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* \
                                DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL \
                                BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL TIE*_ASAP7_75t_SL

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SLVT_MAX_PCT           = 25

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Frozen outline: the box, the notch in its north-east corner and the
# margin between die and core, as make outline derives them from the
# netlist at RTL freeze (the specification, section 5)
export DIE_WIDTH              = 350.46
export DIE_HEIGHT             = 175.23
export NOTCH_WIDTH            = 157.734
export NOTCH_HEIGHT           = 87.750
export CORE_MARGIN            = 1.08

# Targets held by the floorplan check
export CORE_UTILIZATION       = 64
export NOTCH_WIDTH_PCT        = 45
export NOTCH_HEIGHT_PCT       = 50

export PLACE_SITE             = asap7sc7p5t
export MACRO_HALO             = 1.08
export INGRESS_WIDTH          = 16
export L1_HORZ_WIDTH          = 16
export LX_CHANNEL_WIDTH       = 12
export LX_LANE_WIDTH          = 24
export MASK_CHANNEL_WIDTH     = 12

# A lane lies between its two line SRAMs and holds the data registers of
# both. The clock pin stays in the middle of the level-1 lanes, in the
# horizontal engine's channel.
export L1_LANE_WIDTH          = 28
export CLOCK_PIN_X            = 86.6

export PIN_PITCH              = 0.96
export TAP_CELL_NAME          = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE           = 25

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

export PDN_STRAP_PITCH        = 10.8

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

export SCAN_CHAINS            = 16

# ---------------------------------------------------------------------------
# Bit slices
# ---------------------------------------------------------------------------

export SLICE_HOLD_STRIP       = 3.24
export SLICE_FILL             = 0.5

# ---------------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.68
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export MIN_CLK_ROUTING_LAYER  = M4
export FILL_CELLS             = FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL \
                                DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

export HOLD_SLACK_MARGIN      = 10
export SRAM_CLOCK_LEAD        = 25
# Clock gates placed at the centre of their SRAMs' clock pins and held there
# while the tree is built. The tree builder moves a gate to the centre of its
# registers, since the SRAM clock pins leave the net for the build. The
# shared engine's cycle gate then stood 50 to 100 um from its four SRAMs, and
# no point of its tree could clock them 10 ps ahead of their registers (run
# R32: -6.1 to 8.0 ps). The other SRAM gates have deep trees with a buffer
# near each SRAM, and stay where the builder puts them.
export SRAM_CLOCK_GATES       = u_lx_vert.g_two.u_cycle_gate.u_icg
# Window of the SRAM lead on the routed wires, which the clock report holds
# and the ECO mends: a lead outside it, less the guard, gets a new stub
export SRAM_CLOCK_LEAD_MIN    = 10
export SRAM_CLOCK_LEAD_MAX    = 40
export SRAM_CLOCK_LEAD_GUARD  = 3

# ---------------------------------------------------------------------------
# Timing ECO on the routed layout
# ---------------------------------------------------------------------------

export ECO_SETUP_MARGIN       = 5
export ECO_SLVT_MAX_PCT       = 24
export ECO_PATHS              = 1000
export ECO_ROUNDS             = 10
# Passes of the SRAM lead repair, each routed and measured again
export ECO_LEAD_PASSES        = 3
# Buffer that takes a scan input off the net of a failing setup path
export ECO_SCAN_BUFFER        = BUFx2_ASAP7_75t_R
export ECO_SCAN_HOLD_BUFFERS  = 3

# Cells barred from the flow that the ECO may take on a failing path: the
# SLVT scan flops, buffers and inverters
export ECO_ALLOW_CELLS        = SDF*_ASAP7_75t_SL BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL
