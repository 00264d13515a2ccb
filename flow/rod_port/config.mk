# ============================================================================
# config.mk : port partition synthesis settings for ORFS
# ============================================================================
# Read by the ORFS makefile through DESIGN_CONFIG. Paths count from the
# project's root, which the top-level Makefile passes as PROJECT_ROOT.

export PLATFORM    = asap7
export DESIGN_NAME = rod_port

# ============================================================================
# Sources and constraints
# ============================================================================
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/mem/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/port/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/rod_port.flow.sdc

# The SDC takes its period from a variable, which ABC can't read
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ============================================================================
# Libraries
# ============================================================================
# LVT comes first and so gives the flip-flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Synthesis maps at the slow corner; the later stages repair both corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================
# The stock adder map (FAx1, HAxp5) and ABC inside synth give slow carry
# chains at 1 GHz: map adders as plain logic and leave ABC to the flow's
# delay script.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA       ?= 0

# Module boundaries are kept so that cells keep their unit's name
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
