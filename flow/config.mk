export DESIGN_NAME = sopris_fse
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/sopris_fse_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# LIBRARIES
# Mapping at the slow corner sets the logic depth for the sign-off corner. LVT comes first,
# so flops, clock buffers and clock gates are LVT and RVT serves the remaining logic.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# MACROS
# The three fakeram masters are black boxes from their LEF and Liberty, because the
# kit ships fakeram7_64x256 with an empty Verilog stub.
MACRO_MASTERS = fakeram_256x64 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# SYNTHESIS
# Without the kit's adder map and with Yosys's own ABC pass off, the flow's ABC speed
# script maps the arithmetic, which gave the shorter paths on large ASAP7 blocks.
# State registers keep their RTL encoding (-nofsm) and register arrays are mapped word by
# word before synthesis (canonicalize.tcl), so that every flip-flop keeps its RTL name
# and the sign-off comparison with the RTL can pair it.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth/canonicalize.tcl
export ADDER_MAP_FILE =
export ABC_AREA = 0
