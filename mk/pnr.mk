# Floorplan, power grid, scan and placement

PNR_LEVELS := fss_bank fss_top
OPENROAD ?= openroad
NETLIST_fss_bank ?= $(BUILD)/fss_bank/synth.v
NETLIST_fss_top ?= $(BUILD)/fss_top/synth.v
SDC_fss_bank ?= flow/fss_bank/func.sdc
SDC_fss_top ?= flow/fss_top/func.sdc
PNR_TECH := $(BUILD)/tech/tech.tcl $(BUILD)/tech/set_rc.tcl
PNR_CORNERS := slow fast typical
BANK_VIEWS := $(BUILD)/fss_bank/fss_bank.lef $(foreach corner,$(PNR_CORNERS),$(BUILD)/fss_bank/fss_bank_$(corner).lib)
PNR_VIEWS_fss_bank :=
PNR_VIEWS_fss_top := $(BANK_VIEWS)

.PHONY: place place-bank place-top bank-views check-floorplan check-floorplan-bank check-floorplan-top \
  check-floorplan-fails FORCE

place: place-bank place-top
place-bank: $(BUILD)/fss_bank/4_place.odb $(BUILD)/fss_bank/4_place.png bank-views
place-top: $(BUILD)/fss_top/4_place.odb $(BUILD)/fss_top/4_place.png
bank-views: $(BANK_VIEWS)

FORCE:

# Each input's content hash, rewritten only when the content changes, so that a stage reruns on content alone
pnr_hashes = $(foreach file,$(2),$(BUILD)/$(1)/hash/$(file).md5)

define pnr_hash_rule
$(BUILD)/$(1)/hash/%.md5: % FORCE
	@mkdir -p $$(@D)
	@md5sum $$< | cmp -s - $$@ || md5sum $$< > $$@
endef

# Run one OpenROAD stage of a level: level, script, log name, extra environment
define pnr_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "pnr: $(1) $(3), log in $(BUILD)/$(1)/logs/$(3).log"
	@LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) $(4) \
	  nice $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scripts/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
	@grep -h '^\[[0-9:]*\]' $(BUILD)/$(1)/logs/$(3).log
endef

define pnr_level
$(call pnr_hash_rule,$(1))

$(BUILD)/$(1)/2_floorplan.odb: $(call pnr_hashes,$(1),flow/scripts/setup.tcl flow/scripts/floorplan.tcl \
  flow/$(1)/floorplan.tcl $(NETLIST_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_stage,$(1),floorplan,2_floorplan)

$(BUILD)/$(1)/3_pdn.odb: $(call pnr_hashes,$(1),flow/scripts/setup.tcl flow/scripts/pdn.tcl flow/$(1)/pdn.tcl \
  $(BUILD)/$(1)/2_floorplan.odb $(PNR_TECH))
	$(call pnr_stage,$(1),pdn,3_pdn)

$(BUILD)/$(1)/3_scan.odb: $(call pnr_hashes,$(1),flow/scripts/setup.tcl flow/scripts/scan.tcl \
  $(BUILD)/$(1)/3_pdn.odb $(PNR_TECH))
	$(call pnr_stage,$(1),scan,3_scan)

$(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/4_place.def &: $(call pnr_hashes,$(1),flow/scripts/setup.tcl \
  flow/scripts/place.tcl flow/scripts/scan_chains.tcl flow/$(1)/scan.tcl $(BUILD)/$(1)/3_scan.odb \
  $(SDC_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_stage,$(1),place,4_place)

$(BUILD)/$(1)/4_place.png: $(call pnr_hashes,$(1),flow/scripts/layout_image.py $(BUILD)/$(1)/4_place.def)
	$(PYTHON_EXE) flow/scripts/layout_image.py $(BUILD)/$(1)/4_place.def $$@ \
	  $$(TECH_TECHNOLOGY_LEF) $$(TECH_CELL_LEFS) $$(TECH_SRAM_LEFS) $(filter %.lef,$(PNR_VIEWS_$(1)))

check-floorplan-$(subst fss_,,$(1)): $(BUILD)/$(1)/4_place.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(1) $(BUILD)/$(1)/4_place.odb
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# Bank timing views, one session a corner
$(BUILD)/fss_bank/fss_bank.lef $(BUILD)/fss_bank/fss_bank_slow.lib &: $(call pnr_hashes,fss_bank, \
  flow/scripts/setup.tcl flow/scripts/views.tcl $(BUILD)/fss_bank/4_place.odb $(SDC_fss_bank) $(PNR_TECH))
	$(call pnr_stage,fss_bank,views,5_views_slow,CORNER=slow)

$(BUILD)/fss_bank/fss_bank_%.lib: $(call pnr_hashes,fss_bank, \
  flow/scripts/setup.tcl flow/scripts/views.tcl $(BUILD)/fss_bank/4_place.odb $(SDC_fss_bank) $(PNR_TECH))
	$(call pnr_stage,fss_bank,views,5_views_$*,CORNER=$*)

# Floorplan and scan targets
check-floorplan: check-floorplan-bank check-floorplan-top

# Show that the check fails on a floorplan that breaks its rules, and for the rules it breaks
PNR_BAD_LOG := $(BUILD)/fss_bank/logs/check_floorplan_bad.log
check-floorplan-fails:
	@mkdir -p $(dir $(PNR_BAD_LOG))
	@if $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py fss_bank \
	    tests/cases/floorplan_bad.def > $(PNR_BAD_LOG) 2>&1; then \
	  cat $(PNR_BAD_LOG); echo "check-floorplan-fails: the bad floorplan passed"; exit 1; \
	fi
	@for rule in '^FAIL .*is placed R0, allowed MY' '^FAIL .*pins off their edge' '^FAIL .*flops without scan' \
	    '^FAIL .*do not overlap' '^FAIL chain from scan_in.1. exists' '^FLOORPLAN CHECK FAIL: 18 rules'; do \
	  grep -q "$$rule" $(PNR_BAD_LOG) || { cat $(PNR_BAD_LOG); \
	    echo "check-floorplan-fails: no failure for '$$rule'"; exit 1; }; \
	done
	@grep '^FAIL' $(PNR_BAD_LOG)
	@echo "check-floorplan-fails: failed as expected"
