# Synthesis of both levels with ORFS

SYNTH_RTL_DIR ?= rtl
TECH_DIR ?= $(BUILD)/tech
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# A level that places hardened blocks stops at its netlist, because 1_synth.odb would need the blocks'
# abstracts, which change with every layout of a block
synth_goal = $(if $(PNR_BLOCKS_$(1)),$(abspath $(BUILD))/$(1)/synth/results/asap7/$(1)/base/1_2_yosys.v,synth)

# Each level's sources (SYNTH_SOURCES_LEVEL) and its settings beside them (SYNTH_FILES_LEVEL) stand in
# flow/LEVEL/block.mk, which mk/pnr.mk includes

.PHONY: synth synth-bank synth-top
synth: synth-bank synth-top
synth-bank: $(BUILD)/fss_bank/synth.v
synth-top: $(BUILD)/fss_top/synth.v

.PRECIOUS: $(BUILD)/%/synth_inputs.sha

# Hash the sources, the level's settings and the technology set-up, and touch the stamp only when it changes
$(BUILD)/%/synth_inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo $(abspath $(SYNTH_RTL_DIR)); echo $(SYNTH_SOURCES_$*); echo $(call synth_goal,$*); \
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
	  DONT_USE_CELLS="$(TECH_DONT_USE_CELLS)" $(call synth_goal,$*) > $(BUILD)/$*/synth/synth.log 2>&1' \
	  || { tail -30 $(BUILD)/$*/synth/synth.log; exit 1; }
	cp $(BUILD)/$*/synth/results/asap7/$*/base/1_2_yosys.v $@.new
	NETLIST=$@.new TOP=$* REPORT=$(BUILD)/$*/synth_cells.txt TECH_DIR=$(TECH_DIR) \
	  sta -no_init -no_splash -threads 1 -exit flow/tech/count_cells.tcl > $(BUILD)/$*/synth/count.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/synth/count.log; exit 1; }
	@cat $(BUILD)/$*/synth_cells.txt
	mv $@.new $@
