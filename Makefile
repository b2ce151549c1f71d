# ==========================================================================
# Makefile  Technology, synthesis, flow, CI and sign-off of Lewes-RPL
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

NUM_THREADS     ?= 4
CLOCK_PERIOD_PS := 909
PYTHON          ?= python3

# The partition's size parameter defaults to the RTL's own value. Another
# value on the command line serves trial synthesis only, because the top and
# its testbench take the value from rpl_pkg.
TIMER_SLOTS ?= $(shell sed -n 's/^ *localparam int TIMER_SLOTS *= *\([0-9]*\);.*/\1/p' rtl/rpl_pkg.sv)
ifeq ($(filter $(TIMER_SLOTS),$(shell seq 32 128)),)
  $(error TIMER_SLOTS must lie in 32..128, not '$(TIMER_SLOTS)')
endif

BUILD    := build
DESIGNS  ?= designs
TECH_DIR := $(BUILD)/tech
LEVELS   := rpl_link lewes_rpl

export NUM_THREADS
export TMPDIR   := /tmp
export TECH_TCL := $(TECH_DIR)/tech.tcl

.PHONY: all model tech synth synth-rpl_link synth-lewes_rpl \
        synth-timing-rpl_link synth-timing-lewes_rpl ci signoff FORCE

all: synth

# --------------------------------------------------------------------------
# Protocol models
# --------------------------------------------------------------------------

model:
	$(MAKE) -C model

# --------------------------------------------------------------------------
# Technology set-up
# --------------------------------------------------------------------------

tech: $(TECH_DIR)/tech.tcl

$(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.mk &: flow/tech/make_tech.py $(wildcard signoff/*.limits.toml)
	$(PYTHON) flow/tech/make_tech.py --out $(TECH_DIR)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# RTL files of a level, as its design file lists them
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json)

RTL_rpl_link            = $(call design_files,rpl_link)
RTL_lewes_rpl           = $(call design_files,lewes_rpl)
TOP_PARAMETERS_rpl_link = TIMER_SLOTS=$(TIMER_SLOTS)
BLACK_BOXES_lewes_rpl   = rpl_link
EXTRA_LIBS_lewes_rpl    = $(wildcard $(BUILD)/rpl_link/abstract/rpl_link_ss.lib)

synth: synth-rpl_link synth-lewes_rpl
synth-rpl_link: $(BUILD)/rpl_link/synth.v
synth-lewes_rpl: $(BUILD)/lewes_rpl/synth.v

$(BUILD)/%/synth.v: $(TECH_DIR)/tech.tcl flow/synth.tcl flow/clock_gate_icg.sv $(DESIGNS)/%.json \
                    $$(RTL_$$*) $(BUILD)/%/parameters
	LEVEL=$* TOP=$* OUT_DIR=$(@D) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) RTL_FILES="$(RTL_$*)" \
	TOP_PARAMETERS="$(TOP_PARAMETERS_$*)" BLACK_BOXES="$(BLACK_BOXES_$*)" \
	yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# Rewritten only when a top parameter changes, so that a new TIMER_SLOTS
# resynthesizes the partition
.PRECIOUS: $(BUILD)/%/parameters
$(BUILD)/%/parameters: FORCE
	@mkdir -p $(@D)
	@echo "$(TOP_PARAMETERS_$*)" | cmp -s - $@ || echo "$(TOP_PARAMETERS_$*)" > $@

synth-timing-rpl_link synth-timing-lewes_rpl: synth-timing-%: $(BUILD)/%/synth.v
	for mode in func shift; do \
	  LEVEL=$* TOP=$* OUT_DIR=$(BUILD)/$* MODE=$$mode EXTRA_LIBS="$(EXTRA_LIBS_$*)" \
	  sta -no_init -exit flow/synth_timing.tcl > $(BUILD)/$*/synth_timing_$$mode.log; \
	  tail -n 1 $(BUILD)/$*/synth_timing_$$mode.log; \
	done

# --------------------------------------------------------------------------
# Physical stages
# --------------------------------------------------------------------------

include flow/stages.mk
include flow/views.mk

# --------------------------------------------------------------------------
# CI and sign-off
# --------------------------------------------------------------------------

ci:
	bash .ci/run

# The top's levels check reads the partition's run, so the partition is built
# and signed off first. Its sign-off runs on SIGNOFF_PARTITION_CORES cores
# beside the top's build, which takes NUM_THREADS, and the top's sign-off waits
# for it. Every step runs whatever an earlier one gave, and the target fails
# if any of them did.
SIGNOFF_FLAGS           ?= --record
SIGNOFF_PARTITION_CORES ?= 3

signoff:
	$(MAKE) handoff-rpl_link
	status=0; top=0; \
	signoff run signoff/rpl_link.toml -j $(SIGNOFF_PARTITION_CORES) $(SIGNOFF_FLAGS) \
	  > $(BUILD)/signoff_rpl_link.log 2>&1 & partition=$$!; \
	$(MAKE) gds-lewes_rpl final-lewes_rpl || top=1; \
	wait $$partition || status=1; \
	cat $(BUILD)/signoff_rpl_link.log; \
	if [ $$top = 0 ]; then signoff run signoff/lewes_rpl.toml $(SIGNOFF_FLAGS) || status=1; else status=1; fi; \
	$(MAKE) -k checks || status=1; \
	exit $$status

include checks/checks.mk

FORCE:
