# Synthesis of both levels with ORFS

SYNTH_RTL_DIR ?= rtl
TECH_DIR ?= $(BUILD)/tech
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# The top stops at its netlist, because 1_synth.odb would need the bank's abstract, which changes with every bank layout
SYNTH_GOAL_fss_bank = synth
SYNTH_GOAL_fss_top = $(abspath $(BUILD))/fss_top/synth/results/asap7/fss_top/base/1_2_yosys.v

# Sources of each level: the bank reads only its own, so that a change in the top's RTL leaves it alone
include flow/fss_bank/sources.mk
SYNTH_SOURCES_fss_bank = $(FSS_BANK_SOURCES)
SYNTH_SOURCES_fss_top = $(notdir $(sort $(wildcard $(SYNTH_RTL_DIR)/*.sv)))

# Synthesis settings of each level, beside the sources
SYNTH_FILES_fss_bank = flow/fss_bank/config.mk flow/fss_bank/sources.mk flow/fss_bank/func.sdc
SYNTH_FILES_fss_top = flow/fss_top/config.mk flow/fss_top/func.sdc flow/fss_top/blackbox_params.tcl

.PHONY: synth synth-bank synth-top
synth: synth-bank synth-top
synth-bank: $(BUILD)/fss_bank/synth.v
synth-top: $(BUILD)/fss_top/synth.v

.PRECIOUS: $(BUILD)/%/synth_inputs.sha

# Hash the sources, the level's settings and the technology set-up, and touch the stamp only when it changes
$(BUILD)/%/synth_inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo $(abspath $(SYNTH_RTL_DIR)); echo $(SYNTH_SOURCES_$*); \
	  cat $(addprefix $(SYNTH_RTL_DIR)/,$(SYNTH_SOURCES_$*)) $(SYNTH_FILES_$*) $(TECH_DIR)/tech.mk mk/synth.mk; \
	  } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "synth: $* inputs changed"; fi

# Run ORFS afresh in the level's own work area and keep a copy of its netlist
# The lock keeps two make runs from synthesizing one level in the same folder at once.
$(BUILD)/%/synth.v: $(BUILD)/%/synth_inputs.sha $(TECH_DIR)/tech.mk
	@echo "synth: $* with ORFS on $(THREADS) threads, log in $(BUILD)/$*/synth/synth.log"
	flock $(BUILD)/$*/synth.lock sh -c 'rm -rf $(BUILD)/$*/synth $@ && mkdir -p $(BUILD)/$*/synth && \
	  nice $(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/$*/config.mk) WORK_HOME=$(abspath $(BUILD))/$*/synth \
	  FSS_RTL_DIR=$(abspath $(SYNTH_RTL_DIR)) TECH_DIR=$(abspath $(TECH_DIR)) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(TECH_DONT_USE_CELLS)" $(SYNTH_GOAL_$*) > $(BUILD)/$*/synth/synth.log 2>&1' \
	  || { tail -30 $(BUILD)/$*/synth/synth.log; exit 1; }
	cp $(BUILD)/$*/synth/results/asap7/$*/base/1_2_yosys.v $@.new
	NETLIST=$@.new TOP=$* REPORT=$(BUILD)/$*/synth_cells.txt TECH_DIR=$(TECH_DIR) \
	  sta -no_init -no_splash -threads 1 -exit flow/tech/count_cells.tcl > $(BUILD)/$*/synth/count.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/synth/count.log; exit 1; }
	@cat $(BUILD)/$*/synth_cells.txt
	mv $@.new $@
