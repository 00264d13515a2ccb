# ============================================================================
# config.mk : top level synthesis settings for ORFS
# ============================================================================
# Read by the ORFS makefile through DESIGN_CONFIG. Paths count from the
# project's root, which the top-level Makefile passes as PROJECT_ROOT, and
# PORT_VIEWS names the folder of the port's abstract and timing views.

export PLATFORM    = asap7
export DESIGN_NAME = rod_top

# ============================================================================
# Sources and constraints
# ============================================================================
# rod_port is not among the sources: its Liberty view makes it a black box
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/mem/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/rod_top.flow.sdc

# The SDC counts port budgets from the clock tree, which ABC can't read
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ============================================================================
# Libraries
# ============================================================================
# LVT comes first and so gives the flip-flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

TOP_SRAMS = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
SRAM_LIBS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(PORT_VIEWS)/rod_port.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(PORT_VIEWS)/rod_port_slow.lib

# Synthesis maps at the slow corner; the later stages repair both corners
# with each corner's port view and the SRAMs' single typical view
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/rod_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PORT_VIEWS)/rod_port_fast.lib

# The register files ship no layout
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Synthesis
# ============================================================================
# The stock adder map (FAx1, HAxp5) and ABC inside synth give slow carry
# chains at 1 GHz: map adders as plain logic and leave ABC to the flow's
# delay script.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA       ?= 0
