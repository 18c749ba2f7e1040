export DESIGN_NAME = vcap
export DESIGN_NICKNAME = vcap
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/vcap_flow.sdc
export VCAP_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
# no state-machine recoding, and arrays mapped to flops word by word ahead of synthesis, so that
# every register keeps its RTL name (array[word][bit])
export SYNTH_ARGS = -noabc -nofsm -nordff
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_memories.tcl

# macros
export MACRO_NAMES = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

