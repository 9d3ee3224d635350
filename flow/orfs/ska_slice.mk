export PLATFORM    = asap7
export DESIGN_NAME = ska_slice

export VERILOG_FILES      = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(SKA_ROOT)/constraints/ska_slice.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ASAP7_USE_VT       = $(SKA_VT)
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export SYNTH_CANONICALIZE_TCL = $(SKA_ROOT)/flow/orfs/ska_slice_canonicalize.tcl
