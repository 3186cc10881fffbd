# Static IR drop estimate

IR_DEF ?= build/fill/eq_slice.def
MACRO_MW ?= 9.66
IR_THREADS ?= 4
INSTANCE_POWER ?=
IR_DIR = build/ir/$(notdir $(patsubst %/,%,$(dir $(IR_DEF))))_$(MACRO_MW)mW

.PHONY: ir-estimate

# Solve both rails of a layout in stock OpenROAD, whose analyzer matches the
# sign-off figures. The router's own analyzer reads far more drop at the macros.
ir-estimate:
	test -f $(IR_DEF)
	mkdir -p $(IR_DIR)
	FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) IN_DEF=$(IR_DEF) OUT_DIR=$(IR_DIR) MACRO_MW=$(MACRO_MW) \
	  INSTANCE_POWER=$(INSTANCE_POWER) $(OPENROAD) -threads $(IR_THREADS) -no_splash -exit flow/ir_estimate.tcl 2>&1 | tee $(IR_DIR)/ir.log
