# ==============================================================================
# config.mk               ORFS settings for Masterton-PFE
# ==============================================================================

PFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = pfe
export DESIGN_NICKNAME = pfe
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

export VERILOG_FILES      ?= $(sort $(wildcard $(PFE_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PFE_ROOT)/constraints/pfe_func.sdc

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The kit ships no layout for either SRAM
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT comes first, so flops, ties and clock buffers are LVT like the clock
# gates. SLVT buffers are barred in flow.mk.
export ASAP7_USE_VT = LVT RVT SLVT

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 941
export ABC_AREA                = 0

# The stock full-adder map and the built-in ABC pass give slow carry chains
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export CORE_UTILIZATION_TARGET  = 0.53
# The outline frozen with release 1.1's RTL (plan, section 7.1): die
# 247.024 x 153.360 um with 1.08 um margins
export CORE_WIDTH               = 244.864
export CORE_HEIGHT              = 151.200
export CORE_ASPECT_RATIO_TARGET = 1.6
export MACRO_HALO               = 1.08
export EDGE_CHANNEL             = 2.16
export TAP_DISTANCE             = 25

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Setup margin of the repair at global route (ps). Extraction after detailed
# routing took back 43 ps of the global route's estimate in run 005.
export GROUTE_SETUP_MARGIN ?= 45

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.62

# Off until the netlist nears its planned size. On the first netlist (198,000
# cells) the timing-driven rebuffering had not finished after 40 minutes.
export GPL_TIMING_DRIVEN ?= 0
