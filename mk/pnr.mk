# Floorplan, power grid, scan and placement

# Each level's own settings stand in flow/LEVEL/block.mk
PNR_LEVELS := fss_bank fss_top
include $(PNR_LEVELS:%=flow/%/block.mk)

OPENROAD ?= openroad
PNR_TECH := $(BUILD)/tech/tech.tcl $(BUILD)/tech/set_rc.tcl
PNR_CORNERS := slow fast typical
PNR_VIEWS = $(BUILD)/$(1)/$(1).lef $(foreach corner,$(PNR_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)

# Each level's netlist, constraints and common stage inputs, and the views, GDS and scripts of the hardened
# blocks that it places
define pnr_level_settings
PNR_SETUP_$(1) := flow/scripts/setup.tcl $(BUILD)/$(1)/block.tcl
NETLIST_$(1) ?= $$(BUILD)/$(1)/synth.v
SDC_$(1) ?= flow/$(1)/func.sdc
PNR_VIEWS_$(1) := $(foreach child,$(PNR_BLOCKS_$(1)),$(call PNR_VIEWS,$(child)))
PNR_BLOCK_GDS_$(1) := $(foreach child,$(PNR_BLOCKS_$(1)),$(BUILD)/$(child)/final.gds)
PNR_CTS_BLOCKS_$(1) := $(if $(PNR_BLOCKS_$(1)),flow/scripts/cts_blocks.tcl flow/scripts/block_latency.tcl)
PNR_PLACE_BLOCKS_$(1) := $(if $(PNR_BLOCKS_$(1)),flow/scripts/block_latency.tcl)
# The level's own tree and ECO settings, with the generic procedures that the level's settings source
PNR_CTS_OWN_$(1) := $(wildcard flow/$(1)/cts.tcl) $(PNR_OWN_SOURCES_$(1))
PNR_ECO_OWN_$(1) := $(wildcard flow/$(1)/eco.tcl) $(PNR_OWN_SOURCES_$(1))
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level_settings,$(level))))

.PHONY: place place-bank place-top route route-bank route-top gds gds-bank gds-top views views-bank views-top \
  bank-views check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-fails FORCE

place: place-bank place-top
place-bank: $(BUILD)/fss_bank/4_place.odb $(BUILD)/fss_bank/4_place.png
place-top: $(BUILD)/fss_top/4_place.odb $(BUILD)/fss_top/4_place.png
route: route-bank route-top
route-bank: $(BUILD)/fss_bank/final.odb $(BUILD)/fss_bank/final.spef
route-top: $(BUILD)/fss_top/final.odb $(BUILD)/fss_top/final.spef
gds: gds-bank gds-top
gds-bank: $(BUILD)/fss_bank/final.gds $(BUILD)/fss_bank/final.png
gds-top: $(BUILD)/fss_top/final.gds $(BUILD)/fss_top/final.png
views: views-bank views-top
views-bank bank-views: $(call PNR_VIEWS,fss_bank)
views-top: $(call PNR_VIEWS,fss_top)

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

# The port hold stage on the swapped database: list and apply up to three rounds, until a round swaps nothing,
# and then check (flow/scripts/port_hold.tcl)
define pnr_port_hold
	@mkdir -p $(BUILD)/$(1)/logs
	@rm -f $(BUILD)/$(1)/logs/6_port_hold_*.log
	@for round in 1 2 3; do \
	  for phase in list apply; do \
	    log=$(BUILD)/$(1)/logs/6_port_hold_$$$${phase}_$$$$round.log; \
	    echo "pnr: $(1) port hold, $$$$phase round $$$$round, log in $$$$log"; \
	    LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) PHASE=$$$$phase \
	      nice $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scripts/port_hold.tcl \
	      > $$$$log 2>&1 || { tail -30 $$$$log; exit 1; }; \
	    grep -h '^\[[0-9:]*\]' $$$$log; \
	  done; \
	  if grep -q '^\[[0-9:]*\] 0 cells one flavour slower' $(BUILD)/$(1)/logs/6_port_hold_apply_$$$$round.log; then break; fi; \
	done
	$(call pnr_stage,$(1),port_hold,6_port_hold_check,PHASE=check)
endef

# Run a stage that routes a changed database: level, script, log name, extra environment
# When the detailed router stops on a pin without access, the stage lists the pin's instance in
# reports/LOG_access.txt and stops; it then runs again in a new session, which routes that instance's
# neighbours as well, at most four sessions in all. Each stopped session's log is kept as LOG.sessionN.log.
define pnr_routing_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@rm -f $(BUILD)/$(1)/reports/$(3)_access.txt $(BUILD)/$(1)/logs/$(3).session*.log
	@for session in 1 2 3 4; do \
	  echo "pnr: $(1) $(3) session $$$$session, log in $(BUILD)/$(1)/logs/$(3).log"; \
	  if LEVEL=$(1) BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) $(4) \
	    nice $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scripts/$(2).tcl \
	    > $(BUILD)/$(1)/logs/$(3).log 2>&1; then break; fi; \
	  cp $(BUILD)/$(1)/logs/$(3).log $(BUILD)/$(1)/logs/$(3).session$$$$session.log; \
	  if [ $$$$session = 4 ] || ! grep -q 'pin access lost: run the stage again in a new session' \
	    $(BUILD)/$(1)/logs/$(3).log; then tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; fi; \
	  grep -h '^\[[0-9:]*\]' $(BUILD)/$(1)/logs/$(3).log; \
	done
	@grep -h '^\[[0-9:]*\]' $(BUILD)/$(1)/logs/$(3).log
endef

define pnr_level
$(call pnr_hash_rule,$(1))

# The level's settings for the Tcl stages, from flow/LEVEL/block.mk, rewritten only when they change
$(BUILD)/$(1)/block.tcl: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' '# Generated by make from flow/$(1)/block.mk' 'set level_blocks {$(PNR_BLOCKS_$(1))}' \
	  'set level_hold_margin $(PNR_HOLD_MARGIN_$(1))' > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "pnr: $(1) settings written to $$@"; fi

$(BUILD)/$(1)/2_floorplan.odb: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) flow/scripts/floorplan.tcl $(SDC_$(1)) \
  flow/$(1)/floorplan.tcl $(NETLIST_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_stage,$(1),floorplan,2_floorplan)

$(BUILD)/$(1)/3_pdn.odb: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) flow/scripts/pdn.tcl flow/$(1)/pdn.tcl \
  $(BUILD)/$(1)/2_floorplan.odb $(PNR_TECH))
	$(call pnr_stage,$(1),pdn,3_pdn)

$(BUILD)/$(1)/3_scan.odb: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) flow/scripts/scan.tcl \
  $(BUILD)/$(1)/3_pdn.odb $(PNR_TECH))
	$(call pnr_stage,$(1),scan,3_scan)

$(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/4_place.def &: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) \
  flow/scripts/place.tcl $(wildcard flow/$(1)/place.tcl) $(PNR_PLACE_BLOCKS_$(1)) flow/scripts/scan_chains.tcl flow/$(1)/scan.tcl $(BUILD)/$(1)/3_scan.odb \
  $(SDC_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_stage,$(1),place,4_place)

$(BUILD)/$(1)/4_place.png: $(call pnr_hashes,$(1),flow/scripts/layout_image.py $(BUILD)/$(1)/4_place.def)
	$(PYTHON_EXE) flow/scripts/layout_image.py $(BUILD)/$(1)/4_place.def $$@ \
	  $$(TECH_TECHNOLOGY_LEF) $$(TECH_CELL_LEFS) $$(TECH_SRAM_LEFS) $(filter %.lef,$(PNR_VIEWS_$(1)))

$(BUILD)/$(1)/5_cts.odb: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) flow/scripts/route_setup.tcl flow/scripts/flat_names.tcl flow/scripts/cts.tcl \
  flow/scripts/clock_balance.tcl flow/scripts/scan_restitch.tcl flow/scripts/scan_chains.tcl flow/$(1)/scan.tcl \
  $(PNR_CTS_BLOCKS_$(1)) $(PNR_CTS_OWN_$(1)) \
  $(BUILD)/$(1)/4_place.odb $(SDC_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_stage,$(1),cts,5_cts)

$(BUILD)/$(1)/6_grt.odb: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) flow/scripts/route_setup.tcl flow/scripts/flat_names.tcl flow/scripts/grt.tcl \
  $(wildcard flow/$(1)/grt.tcl) \
  $(BUILD)/$(1)/5_cts.odb $(SDC_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_stage,$(1),grt,6_grt)

$(BUILD)/$(1)/6_route.odb: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) flow/scripts/route_setup.tcl flow/scripts/flat_names.tcl flow/scripts/route.tcl \
  $(BUILD)/$(1)/6_grt.odb $(PNR_TECH))
	$(call pnr_stage,$(1),route,6_route)

$(BUILD)/$(1)/6_route.spef: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) flow/scripts/route_setup.tcl flow/scripts/flat_names.tcl flow/scripts/extract.tcl \
  $(wildcard flow/$(1)/extract.tcl) $(BUILD)/$(1)/6_route.odb $(SDC_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_stage,$(1),extract,6_route_extract,STAGE=6_route)

# The ECO stage takes the routed database as it is when nothing misses, and repairs it otherwise
# Its database is the level's final one, or, where the level has a closing stage, that stage's input.
$(BUILD)/$(1)/$(PNR_ECO_OUT_$(1)).odb $(BUILD)/$(1)/$(PNR_ECO_OUT_$(1)).def $(BUILD)/$(1)/$(PNR_ECO_OUT_$(1)).v &: \
  $(call pnr_hashes,$(1), \
  $(PNR_SETUP_$(1)) flow/scripts/route_setup.tcl flow/scripts/flat_names.tcl flow/scripts/eco_route.tcl flow/scripts/eco.tcl \
  $(PNR_ECO_OWN_$(1)) $(BUILD)/$(1)/6_route.odb $(BUILD)/$(1)/6_route.spef \
  $(SDC_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_routing_stage,$(1),eco,6_eco,OUT=$(PNR_ECO_OUT_$(1)))

ifeq ($(PNR_ECO_OUT_$(1)),6_eco)
$(BUILD)/$(1)/6_eco.spef: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) flow/scripts/route_setup.tcl flow/scripts/flat_names.tcl flow/scripts/extract.tcl \
  $(wildcard flow/$(1)/extract.tcl) $(BUILD)/$(1)/6_eco.odb $(SDC_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_stage,$(1),extract,6_eco_extract,STAGE=6_eco)

# The closing stage mends the last misses on the repaired database, and the swap stage settles the last
# picoseconds on the closed database's extraction by threshold-voltage swaps, which move no wire
$(BUILD)/$(1)/6_close.odb $(BUILD)/$(1)/6_close.def $(BUILD)/$(1)/6_close.v &: $(call pnr_hashes,$(1), \
  $(PNR_SETUP_$(1)) flow/scripts/route_setup.tcl flow/scripts/flat_names.tcl flow/scripts/eco_route.tcl flow/scripts/vt_swap.tcl \
  flow/scripts/close.tcl $(wildcard flow/$(1)/close.tcl) $(BUILD)/$(1)/6_eco.odb $(BUILD)/$(1)/6_eco.spef \
  $(SDC_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_routing_stage,$(1),close,6_close)

$(BUILD)/$(1)/6_close.spef: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) flow/scripts/route_setup.tcl flow/scripts/flat_names.tcl flow/scripts/extract.tcl \
  $(wildcard flow/$(1)/extract.tcl) $(BUILD)/$(1)/6_close.odb $(SDC_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_stage,$(1),extract,6_close_extract,STAGE=6_close)

$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v &: $(call pnr_hashes,$(1), \
  $(PNR_SETUP_$(1)) flow/scripts/route_setup.tcl flow/scripts/flat_names.tcl flow/scripts/eco_route.tcl flow/scripts/vt_swap.tcl \
  flow/scripts/swap.tcl $(wildcard flow/$(1)/swap.tcl) flow/scripts/slew_fix.tcl flow/scripts/port_hold.tcl \
  flow/scripts/extract.tcl $(wildcard flow/$(1)/extract.tcl) $(BUILD)/$(1)/6_close.odb $(BUILD)/$(1)/6_close.spef $(SDC_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_stage,$(1),swap,6_swap)
	$(call pnr_routing_stage,$(1),slew_fix,6_slew)
	$(call pnr_stage,$(1),extract,6_slew_extract,STAGE=final)
	$(call pnr_routing_stage,$(1),slew_fix,6_slew2,SLEW_ROUND=2)
	$(call pnr_port_hold,$(1))
endif

$(BUILD)/$(1)/final.spef: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) flow/scripts/route_setup.tcl flow/scripts/flat_names.tcl flow/scripts/extract.tcl \
  $(wildcard flow/$(1)/extract.tcl) $(BUILD)/$(1)/final.odb $(SDC_$(1)) $(PNR_TECH) $(PNR_VIEWS_$(1)))
	$(call pnr_stage,$(1),extract,6_final_extract,STAGE=final)

$(BUILD)/$(1)/final.gds: $(call pnr_hashes,$(1),flow/scripts/stream.py $(BUILD)/$(1)/final.def \
  $(PNR_BLOCK_GDS_$(1)) $(PNR_VIEWS_$(1)))
	@echo "pnr: $(1) GDS, log in $(BUILD)/$(1)/logs/7_gds.log"
	@nice $(PYTHON_EXE) flow/scripts/stream.py --def $(BUILD)/$(1)/final.def --top $(1) \
	  --tech $$(TECH_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $$(TECH_TECHNOLOGY_LEF) $$(TECH_CELL_LEFS) $$(TECH_SRAM_LEFS) $(filter %.lef,$(PNR_VIEWS_$(1))) \
	  --gds $$(TECH_GDS_FILES) $(if $(PNR_BLOCK_GDS_$(1)),--block $(PNR_BLOCK_GDS_$(1))) \
	  --out $$@ > $(BUILD)/$(1)/logs/7_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/7_gds.log; exit 1; }
	@grep '^stream: wrote' $(BUILD)/$(1)/logs/7_gds.log

$(BUILD)/$(1)/final.png: $(call pnr_hashes,$(1),flow/scripts/route_image.py flow/scripts/layout_image.py $(BUILD)/$(1)/final.def)
	$(PYTHON_EXE) flow/scripts/route_image.py $(BUILD)/$(1)/final.def $$@ \
	  $$(TECH_TECHNOLOGY_LEF) $$(TECH_CELL_LEFS) $$(TECH_SRAM_LEFS) $(filter %.lef,$(PNR_VIEWS_$(1)))

# Timing views and abstract of the routed level, one session a corner
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib &: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) \
  flow/scripts/views.tcl flow/scripts/flat_names.tcl $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(SDC_$(1)) $(PNR_TECH))
	$(call pnr_stage,$(1),views,7_views_slow,CORNER=slow)

$(BUILD)/$(1)/$(1)_%.lib: $(call pnr_hashes,$(1),$(PNR_SETUP_$(1)) flow/scripts/views.tcl flow/scripts/flat_names.tcl \
  $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(SDC_$(1)) $(PNR_TECH))
	$(call pnr_stage,$(1),views,7_views_$$*,CORNER=$$*)

check-floorplan-$(subst fss_,,$(1)): $(BUILD)/$(1)/4_place.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $(1) $(BUILD)/$(1)/4_place.odb
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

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
