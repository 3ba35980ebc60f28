export DESIGN_NAME = cdpc_tile
export PLATFORM = asap7
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/flow/cdpc_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LIBRARIES
export CORNER = WC
# SLVT is left to the placement repair here: with it in synthesis, nearly half of the top's cells
# came out SLVT, over the share that the specification allows.
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
# The engine's macros are listed only so that Yosys can elaborate the engine before it is black-boxed.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The engine is hardened on its own and enters the top as a black box.
export SYNTH_BLACKBOXES = cdpc_engine
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Constants cross module boundaries, so that kept modules lose the logic behind their tied inputs.
export SYNTH_OPT_HIER = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
