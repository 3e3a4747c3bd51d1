# Sigatoka-MUX flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

export DESIGN_NAME = sigatoka
export DESIGN_NICKNAME = sigatoka
export PLATFORM = asap7

# Synthesis sources
SIGATOKA_RTL ?= $(shell $(or $(PYTHON_EXE),python3) -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(SIGATOKA_RTL))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Register files
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(FLOW_BUILD)/macros/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The stock adder map and ABC's own pass inside synth give slow carry chains
# at this size, so both are turned off and LVT comes first for flops.
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# Corners for the stages after synthesis
# The register files have only a typical view, so it stands in at both
# corners and the SDC derates it by 10%.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
export CORE_UTILIZATION_TARGET = 48
# Outline fixed at RTL freeze: scripts/outline.py gave this die from that
# synthesis, and later syntheses keep it
export DIE_AREA = 0 0 127.008 190.080
export CORE_AREA = 2.160 2.160 124.848 187.920
export CORE_ASPECT_RATIO_TARGET = 1.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_HALO_UM = 2
export MACRO_ROWS_HALO_X = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO_UM)

# Taps
# A 25 um spacing keeps every cell inside the sign-off rule of 30 um along
# each well, in the short rows beside the macros too.
export TAP_DISTANCE_UM = 25

# Spare cells
# Each cluster holds these cells and one tie cell for their inputs. 48
# clusters give about 95 um2, 1% of the final cell area.
export SPARE_CLUSTERS = 48
export SPARE_CLUSTER_ROWS = 2
export SPARE_CELLS = NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 AOI22x1 OAI21x1 OAI22x1 INVx2 INVx2 BUFx2 AO22x1 SDFHx1 SDFHx1
export SPARE_TIE = TIELOx1
export SPARE_FLAVOUR = L
export SPARE_SAMPLE_UM = 2
export SPARE_SEARCH_UM = 6

# Placement
# The density is set above the placer's lower bound by this share of the
# remaining free space, because scan and port buffers leave the cells
# larger than the 48% floorplan suggests.
export PLACE_DENSITY_ADDON = 0.20
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export SYNC_REGISTER_PATTERNS = u_core_reset.* u_axi_reset.*
