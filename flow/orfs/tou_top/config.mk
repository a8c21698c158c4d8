# ============================================================================
# config.mk : ORFS synthesis of the top level
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = tou_top
export DESIGN_NICKNAME = tou_top

export VERILOG_FILES   = $(SHARED_FILES) \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/bank/*.sv)) \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/rowbuf/*.sv)) \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE        = $(PROJECT_DIR)/constraints/tou_top_func.sdc

# The link handshake keeps its binary state register and RTL names, so the
# sign-off rtl check partners it after repair has changed the logic around it
export SYNTH_ARGS      = -noabc -nofsm

# Partitions and the sensor keep only their ports here. Their RTL is read
# for the port lists, so the top links before any partition view exists.
export SYNTH_BLACKBOXES       = tou_bank tou_rowbuf tou_sensor
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/orfs/tou_top/blackbox_params.tcl

# The SRAM wrappers come in with the partition RTL and name the macros,
# which slang must know as cells even though nothing here instantiates them
export ADDITIONAL_LIBS       = $(REGFILE_LIB) $(RAM_LIB)
