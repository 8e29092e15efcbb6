# ============================================================================
# config.mk : tile synthesis settings
# ============================================================================

export DESIGN_NAME             = tile
export DESIGN_NICKNAME         = tile
export PLATFORM                = asap7

export VERILOG_FILES           = $(FLOW_RTL)
export SDC_FILE                = $(FLOW_ROOT)/constraints/tile.sdc

# ============================================================================
# Macros
# ============================================================================

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                 $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ============================================================================
# Synthesis
# ============================================================================

export CORNER                  = WC
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_SCRIPT            = $(FLOW_ROOT)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 1176
export DFF_LIB_FILE            = $(firstword $(WC_NLDM_DFF_LIB_FILE))

# The stock adder map (FAx1, HAxp5) is slow at SS, so ABC maps the adders.
export ADDER_MAP_FILE         :=

# Clock gates sit about 80 ps ahead of their registers in a balanced tree, and their setup is
# 68 ps, so an enable must come about 150 ps earlier than a register's data. The receive
# engines' enables come through the bank access loop and missed by 146 ps (run 13), so those
# registers keep multiplexers. The gates are the faster SLVT cell of twice the drive.
export CLOCK_GATE_CELL         = ICGx2_ASAP7_75t_SL
export CLOCK_GATE_PINS         = ENA:CLK:GCLK
export CLOCK_GATE_TEST_PIN     = SE
export CLOCK_GATE_MIN_FLOPS    = 4
export CLOCK_GATE_EXCLUDE      = tile_bufmgr_receive*
