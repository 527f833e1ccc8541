# Technology set-up

FLOW_HOME ?= /opt/orfs/flow
TECH_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_DIR ?= $(BUILD)/tech
TECH_SCRIPTS := flow/tech/generate.tcl flow/tech/settings.tcl

# SRAMs of every level (SRAMS_LEVEL in flow/LEVEL/block.mk), each once, in the levels' order
tech_unique = $(if $(1),$(firstword $(1)) $(call tech_unique,$(filter-out $(firstword $(1)),$(1))))
TECH_SRAMS = $(strip $(call tech_unique,$(foreach level,$(PNR_LEVELS),$(SRAMS_$(level)))))

.PHONY: tech FORCE
tech: $(TECH_DIR)/tech.mk

FORCE:

# Hash the inputs' content on every run and touch the stamp only when it changes
$(TECH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ echo $(TECH_SRAMS); cat $(TECH_SCRIPTS) $(TECH_PLATFORM_DIR)/config.mk $(TECH_PLATFORM_DIR)/setRC.tcl \
	  $$(cat $(TECH_DIR)/inputs.txt 2>/dev/null); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "tech: inputs changed"; fi

# The lock keeps two make runs from writing the set-up at once
$(TECH_DIR)/tech.mk $(TECH_DIR)/tech.tcl $(TECH_DIR)/set_rc.tcl &: $(TECH_DIR)/inputs.sha
	TECH_DIR=$(abspath $(TECH_DIR)) PLATFORM_DIR=$(TECH_PLATFORM_DIR) SRAMS="$(TECH_SRAMS)" flock $(TECH_DIR)/tech.lock \
	  openroad -no_init -no_splash -threads 1 -exit flow/tech/generate.tcl > $(TECH_DIR)/generate.log 2>&1 \
	  || { tail -20 $(TECH_DIR)/generate.log; exit 1; }
	@grep '^tech:' $(TECH_DIR)/generate.log
	@touch $(TECH_DIR)/tech.mk $(TECH_DIR)/tech.tcl $(TECH_DIR)/set_rc.tcl

-include $(TECH_DIR)/tech.mk
