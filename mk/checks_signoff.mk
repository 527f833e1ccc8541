# Project checks beside signoff

CHECKS_DIR := $(BUILD)/checks
CHECKS_TECH := $(BUILD)/tech/tech.tcl
CHECKS_PYTHON ?= python3 -B
CHECKS_OPENROAD ?= openroad

.PHONY: own-checks own-checks-fail scan-shift-bank scan-shift-top flat-timing clock-tree-bank clock-tree-top \
  layout-targets-bank layout-targets-top rc-fit-bank rc-fit-top stage-margins-bank stage-margins-top \
  scan-shift-fails flat-timing-fails clock-tree-fails layout-targets-fails rc-fit-fails stage-margins-fails FORCE

FORCE:

# A level's views: the flow's final netlist and extraction once both exist, else the placed database's netlist
# with parasitics estimated from placement
# The extraction is one SPEF for each corner, or one for both, since ASAP7 has a single set of RC rules.
checks_extraction = $(if $(and $(wildcard $(BUILD)/$(1)/final_slow.spef),$(wildcard $(BUILD)/$(1)/final_fast.spef)),$(BUILD)/$(1)/final_{corner}.spef,$(wildcard $(BUILD)/$(1)/final.spef))
checks_final = $(and $(wildcard $(BUILD)/$(1)/final.v),$(call checks_extraction,$(1)))
checks_netlist = $(if $(call checks_final,$(1)),$(BUILD)/$(1)/final.v,$(CHECKS_DIR)/$(1)/4_place.v)
checks_spef = $(if $(call checks_final,$(1)),$(call checks_extraction,$(1)),$(CHECKS_DIR)/$(1)/4_place_{corner}.spef)
checks_odb = $(if $(wildcard $(BUILD)/$(1)/final.odb),$(BUILD)/$(1)/final.odb,$(BUILD)/$(1)/4_place.odb)
checks_placed = $(if $(and $(call checks_final,fss_bank),$(call checks_final,fss_top)),,--placed)
checks_views = $(if $(call checks_final,$(1)),,$(CHECKS_DIR)/$(1)/4_place.v)

# Each input's content hash, rewritten only when the content changes
# The checks judge the files that the flow left and never rebuild them, so an input is hashed, not made.
checks_hashes = $(foreach file,$(1),$(CHECKS_DIR)/hash/$(file).md5)

$(CHECKS_DIR)/hash/%.md5: FORCE
	@test -f $* || { echo "checks: $* is missing"; exit 1; }
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

# Netlist and estimated parasitics of a placed level, for the checks that read netlists
CHECKS_BLOCK_LIBS_fss_bank :=
CHECKS_BLOCK_LIBS_fss_top := $(BUILD)/fss_bank/fss_bank_slow.lib $(BUILD)/fss_bank/fss_bank_fast.lib

define checks_placed_views
$(CHECKS_DIR)/$(1)/4_place.v $(CHECKS_DIR)/$(1)/4_place_slow.spef $(CHECKS_DIR)/$(1)/4_place_fast.spef &: \
  $(call checks_hashes,$(BUILD)/$(1)/4_place.odb flow/$(1)/func.sdc scripts/checks/placed_views.tcl \
  $(CHECKS_TECH) $(CHECKS_BLOCK_LIBS_$(1)))
	@mkdir -p $(CHECKS_DIR)/$(1)
	@echo "checks: writing the netlist and estimated parasitics of $(BUILD)/$(1)/4_place.odb"
	@ODB=$(BUILD)/$(1)/4_place.odb SDC=flow/$(1)/func.sdc TECH=$(CHECKS_TECH) OUT=$(CHECKS_DIR)/$(1)/4_place \
	  BLOCK_LIBS="$(if $(CHECKS_BLOCK_LIBS_$(1)),slow $(word 1,$(CHECKS_BLOCK_LIBS_$(1))) fast $(word 2,$(CHECKS_BLOCK_LIBS_$(1))))" \
	  nice $(CHECKS_OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/checks/placed_views.tcl \
	  > $(CHECKS_DIR)/$(1)/placed_views.log 2>&1 || { tail -20 $(CHECKS_DIR)/$(1)/placed_views.log; exit 1; }
	@grep '^placed-views:' $(CHECKS_DIR)/$(1)/placed_views.log
endef

$(eval $(call checks_placed_views,fss_bank))
$(eval $(call checks_placed_views,fss_top))

# Scan shift through every chain, the top with its banks as netlists
scan-shift-bank: $(call checks_views,fss_bank)
	$(CHECKS_PYTHON) scripts/checks/scan_shift.py $(call checks_netlist,fss_bank) --tech $(CHECKS_TECH) \
	  --out $(CHECKS_DIR)/fss_bank/scan_shift --threads $(THREADS)

scan-shift-top: $(call checks_views,fss_top) $(call checks_views,fss_bank)
	$(CHECKS_PYTHON) scripts/checks/scan_shift.py $(call checks_netlist,fss_top) $(call checks_netlist,fss_bank) \
	  --tech $(CHECKS_TECH) --out $(CHECKS_DIR)/fss_top/scan_shift --threads $(THREADS)

# Flat timing of the top in both modes and at both corners, on constraints resolved with the banks' views
CHECKS_FLAT_SCRIPTS := scripts/checks/flat_timing.py scripts/checks/sessions.py scripts/checks/timing_session.tcl scripts/checks/annotation.tcl \
  scripts/checks/resolve_constraints.tcl
CHECKS_BLOCK_LEF_fss_top := $(BUILD)/fss_bank/fss_bank.lef
flat-timing: $(call checks_views,fss_top) $(call checks_views,fss_bank) \
  $(call checks_hashes,$(CHECKS_FLAT_SCRIPTS) $(CHECKS_BLOCK_LIBS_fss_top) $(CHECKS_BLOCK_LEF_fss_top))
	$(CHECKS_PYTHON) scripts/checks/flat_timing.py --netlist $(call checks_netlist,fss_top) \
	  --block-netlist $(call checks_netlist,fss_bank) --spef '$(call checks_spef,fss_top)' \
	  --block-spef '$(call checks_spef,fss_bank)' --block-lib slow=$(word 1,$(CHECKS_BLOCK_LIBS_fss_top)) \
	  --block-lib fast=$(word 2,$(CHECKS_BLOCK_LIBS_fss_top)) --block-lef $(CHECKS_BLOCK_LEF_fss_top) \
	  --sdc func=flow/fss_top/func.sdc --sdc shift=flow/fss_top/shift.sdc \
	  $(checks_placed) --tech $(CHECKS_TECH) --out $(CHECKS_DIR)/fss_top/flat_timing --threads $(THREADS)

# Clock insertion delay and skew, the top flat
clock-tree-bank: $(call checks_views,fss_bank)
	$(CHECKS_PYTHON) scripts/checks/clock_tree.py --netlist $(call checks_netlist,fss_bank) \
	  --spef '$(call checks_spef,fss_bank)' --top fss_bank --sdc flow/fss_bank/func.sdc --tech $(CHECKS_TECH) \
	  --out $(CHECKS_DIR)/fss_bank/clock_tree --threads $(THREADS)

clock-tree-top: $(call checks_views,fss_top) $(call checks_views,fss_bank)
	$(CHECKS_PYTHON) scripts/checks/clock_tree.py --netlist $(call checks_netlist,fss_top) \
	  --spef '$(call checks_spef,fss_top)' --block-netlist $(call checks_netlist,fss_bank) \
	  --block-spef '$(call checks_spef,fss_bank)' --top fss_top --sdc flow/fss_top/func.sdc --tech $(CHECKS_TECH) \
	  --out $(CHECKS_DIR)/fss_top/clock_tree --threads $(THREADS)

# Bank utilization, plain channels of the top, SLVT share of each level
layout-targets-bank layout-targets-top: layout-targets-%:
	timeout 600 $(CHECKS_OPENROAD) -python -no_splash -exit scripts/checks/layout_targets.py $(call checks_odb,fss_$*) \
	  --level fss_$* --tech $(CHECKS_TECH)

# Pre-route capacitance against extraction, from the routed database only
# Both the placement and the global-route estimates are listed, and the global-route estimate is judged.
rc-fit-bank:
	$(CHECKS_PYTHON) scripts/checks/rc_fit.py --odb $(BUILD)/fss_bank/final.odb \
	  --spef '$(or $(call checks_extraction,fss_bank),$(BUILD)/fss_bank/final_{corner}.spef)' --sdc flow/fss_bank/func.sdc --tech $(CHECKS_TECH) \
	  --out $(CHECKS_DIR)/fss_bank/rc_fit --threads $(THREADS)

# The top's sessions get 2,700 s each: its resistance-aware global route, one thread a session, ran over 900 s on
# run port-clock beside a sign-off run. A session over its limit still fails the check.
rc-fit-top:
	$(CHECKS_PYTHON) scripts/checks/rc_fit.py --odb $(BUILD)/fss_top/final.odb --timeout 2700 \
	  --spef '$(or $(call checks_extraction,fss_top),$(BUILD)/fss_top/final_{corner}.spef)' --sdc flow/fss_top/func.sdc \
	  --block-lib '$(BUILD)/fss_bank/fss_bank_{corner}.lib' --tech $(CHECKS_TECH) \
	  --out $(CHECKS_DIR)/fss_top/rc_fit --threads $(THREADS)

# Each stage's WNS against the last full sign-off run
stage-margins-bank stage-margins-top: stage-margins-%:
	$(CHECKS_PYTHON) scripts/checks/stage_margins.py --reports $(BUILD)/fss_$*/reports \
	  --signoff $(BUILD)/signoff/fss_$*/report.json --tech $(CHECKS_TECH)

# Every check at both levels, each run whatever the one before gave
OWN_CHECKS := scan-shift-bank scan-shift-top flat-timing clock-tree-bank clock-tree-top layout-targets-bank \
  layout-targets-top rc-fit-bank rc-fit-top stage-margins-bank stage-margins-top
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for check in $(OWN_CHECKS); do \
	  case " $$failed " in *" $$check "*) echo "own-checks: FAIL $$check";; *) echo "own-checks: PASS $$check";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# Each check on a bad input, which passes only when the check fails with the expected lines
# Arguments: name, command, quoted patterns that the log must hold
define checks_expect_failure
	@mkdir -p $(CHECKS_DIR)/fails
	@echo "$(1): running on a bad input, log in $(CHECKS_DIR)/fails/$(1).log"
	@if $(2) > $(CHECKS_DIR)/fails/$(1).log 2>&1; then \
	  cat $(CHECKS_DIR)/fails/$(1).log; echo "$(1): the bad input passed"; exit 1; \
	fi
	@for pattern in $(3); do \
	  grep -q -- "$$pattern" $(CHECKS_DIR)/fails/$(1).log || { cat $(CHECKS_DIR)/fails/$(1).log; \
	    echo "$(1): no line matches '$$pattern'"; exit 1; }; \
	done
	@grep -E 'FAIL|lost bit|no extraction' $(CHECKS_DIR)/fails/$(1).log
	@echo "$(1): failed as expected"
endef

# A clock gate with its test enable tied low stops one chain, and the chains around it still shift
scan-shift-fails:
	$(call checks_expect_failure,scan-shift-fails,$(CHECKS_PYTHON) scripts/checks/scan_shift.py \
	  tests/cases/checks_scan_lost_bit.v --tech $(CHECKS_TECH) --out $(CHECKS_DIR)/fails/scan_shift \
	  --threads $(THREADS),'chain 1 lost bit' 'chain 0: 256 bits checked. 0 lost' 'chain 2: 256 bits checked. 0 lost' \
	  '^SCAN SHIFT FAIL')

# A clock that no path across the block's edge meets
flat-timing-fails: $(call checks_hashes,$(CHECKS_FLAT_SCRIPTS))
	@$(CHECKS_PYTHON) tests/cases/checks_flat_spef.py $(CHECKS_DIR)/fails
	$(call checks_expect_failure,flat-timing-fails,$(CHECKS_PYTHON) scripts/checks/flat_timing.py \
	  --netlist tests/cases/checks_flat_top.v --block-netlist tests/cases/checks_flat_block.v \
	  --spef $(CHECKS_DIR)/fails/flat_top.spef --block-spef $(CHECKS_DIR)/fails/flat_block.spef \
	  --block-lib slow=tests/cases/checks_flat_block.lib --block-lib fast=tests/cases/checks_flat_block.lib \
	  --block-lef tests/cases/checks_flat_block.lef \
	  --sdc func=tests/cases/checks_flat_fast_clock.sdc --top flat_top --block flat_block --tech $(CHECKS_TECH) \
	  --out $(CHECKS_DIR)/fails/flat_timing --threads $(THREADS),'FAIL func_slow: setup slack' '^FLAT TIMING FAIL')

# A block net without parasitics beside two top drivers that reach no load, and a driver listing with a name that
# the netlist does not hold
# The drivers without a load have no SPEF net either and must not be counted. The clock is met, so only the count
# can fail the first case.
CHECKS_FLAT_ANNOTATION := $(CHECKS_DIR)/fails/flat_annotation
.PHONY: flat-annotation-fails
flat-annotation-fails: $(call checks_hashes,$(CHECKS_FLAT_SCRIPTS))
	@$(CHECKS_PYTHON) tests/cases/checks_flat_spef.py $(CHECKS_FLAT_ANNOTATION)
	@$(CHECKS_PYTHON) tests/cases/checks_flat_spef.py $(CHECKS_FLAT_ANNOTATION) --leave-out n3
	$(call checks_expect_failure,flat-annotation-fails-unannotated,$(CHECKS_PYTHON) scripts/checks/flat_timing.py \
	  --netlist tests/cases/checks_flat_dangling_top.v --block-netlist tests/cases/checks_flat_block.v \
	  --spef $(CHECKS_FLAT_ANNOTATION)/flat_top.spef --block-spef $(CHECKS_FLAT_ANNOTATION)/flat_block_without_n3.spef \
	  --block-lib slow=tests/cases/checks_flat_block.lib --block-lib fast=tests/cases/checks_flat_block.lib \
	  --block-lef tests/cases/checks_flat_block.lef --sdc func=tests/cases/checks_flat_clock.sdc \
	  --top flat_top --block flat_block --tech $(CHECKS_TECH) --out $(CHECKS_FLAT_ANNOTATION)/unannotated \
	  --threads $(THREADS),'FAIL func_slow: 1 drivers have no parasitics' \
	  'FAIL func_fast: 1 drivers have no parasitics' '^FLAT TIMING FAIL')
	@for corner in slow fast; do \
	  grep -q '^result dangling_drivers 2$$' $(CHECKS_FLAT_ANNOTATION)/unannotated/func_$$corner.log || { \
	    echo "flat-annotation-fails: the two drivers without a load are not counted apart at $$corner"; exit 1; }; \
	done
	@echo "flat-annotation-fails: the two drivers without a load are counted apart at both corners"
	$(call checks_expect_failure,flat-annotation-fails-unknown,CHECKS_TECH=$(CHECKS_TECH) $(CHECKS_PYTHON) \
	  scripts/checks/flat_timing.py --netlist tests/cases/checks_flat_top.v \
	  --block-netlist tests/cases/checks_flat_block.v --spef $(CHECKS_FLAT_ANNOTATION)/flat_top.spef \
	  --block-spef $(CHECKS_FLAT_ANNOTATION)/flat_block.spef \
	  --block-lib slow=tests/cases/checks_flat_block.lib --block-lib fast=tests/cases/checks_flat_block.lib \
	  --block-lef tests/cases/checks_flat_block.lef --sdc func=tests/cases/checks_flat_clock.sdc \
	  --top flat_top --block flat_block --tech tests/cases/checks_flat_unknown_driver.tcl \
	  --out $(CHECKS_FLAT_ANNOTATION)/unknown --threads $(THREADS), \
	  'FAIL func_slow: constraints not resolved: unparsed value' \
	  'FAIL func_fast: constraints not resolved: unparsed value' 'unannotated_drivers unread' '^FLAT TIMING FAIL')

# One branch of a clock tree four buffers deeper than the other
clock-tree-fails:
	$(call checks_expect_failure,clock-tree-fails,$(CHECKS_PYTHON) scripts/checks/clock_tree.py \
	  --netlist tests/cases/checks_clock_skewed.v --top clock_skewed --sdc tests/cases/checks_clock_skewed.sdc \
	  --tech $(CHECKS_TECH) --out $(CHECKS_DIR)/fails/clock_tree --threads $(THREADS), \
	  'FAIL slow: clk skew' 'FAIL fast: clk skew' '^CLOCK TREE FAIL')

# A sparse bank with a high SLVT share, and a top with a bank 15 um off the north edge
CHECKS_LEFS = --lef $(TECH_TECHNOLOGY_LEF) $(foreach lef,$(TECH_CELL_LEFS) $(TECH_SRAM_LEFS),--lef $(lef))
layout-targets-fails:
	$(call checks_expect_failure,layout-targets-fails-bank,$(CHECKS_OPENROAD) -python -no_splash -exit \
	  scripts/checks/layout_targets.py tests/cases/checks_layout_bad_bank.def --level fss_bank $(CHECKS_LEFS) \
	  --tech $(CHECKS_TECH),'FAIL utilization' 'FAIL SLVT' '^LAYOUT TARGETS FAIL')
	$(call checks_expect_failure,layout-targets-fails-top,$(CHECKS_OPENROAD) -python -no_splash -exit \
	  scripts/checks/layout_targets.py tests/cases/checks_layout_bad_top.def --level fss_top $(CHECKS_LEFS) \
	  --lef tests/cases/checks_layout_bank.lef --tech $(CHECKS_TECH),'FAIL channel u_bank0 north' \
	  '^LAYOUT TARGETS FAIL')

# An extraction 25% above the placement estimate, on the placed bank, and a missing extraction
# The judged global-route estimate reads 9 to 22% below that extraction, depending on the layer factors.
rc-fit-fails: $(CHECKS_DIR)/fss_bank/4_place.v
	@mkdir -p $(CHECKS_DIR)/fails
	@for corner in slow fast; do \
	  $(CHECKS_PYTHON) tests/cases/checks_rc_fit_scaled_spef.py $(CHECKS_DIR)/fss_bank/4_place_$$corner.spef \
	    $(CHECKS_DIR)/fails/rc_fit_scaled_$$corner.spef 1.25 || exit 1; \
	done
	$(call checks_expect_failure,rc-fit-fails-scaled,$(CHECKS_PYTHON) scripts/checks/rc_fit.py \
	  --odb $(BUILD)/fss_bank/4_place.odb --spef '$(CHECKS_DIR)/fails/rc_fit_scaled_{corner}.spef' \
	  --sdc flow/fss_bank/func.sdc --allow-unrouted --tech $(CHECKS_TECH) --out $(CHECKS_DIR)/fails/rc_fit \
	  --threads $(THREADS),'FAIL slow: global route total' 'FAIL fast: global route total' '^RC FIT FAIL')
	$(call checks_expect_failure,rc-fit-fails-missing,$(CHECKS_PYTHON) scripts/checks/rc_fit.py \
	  --odb $(BUILD)/fss_bank/4_place.odb --spef '$(CHECKS_DIR)/fails/missing_{corner}.spef' \
	  --sdc flow/fss_bank/func.sdc --tech $(CHECKS_TECH) --out $(CHECKS_DIR)/fails/rc_fit_missing, \
	  'no extraction yet' '^RC FIT FAIL')

# A place stage 93.5 ps from the sign-off WNS, against its 80 ps margin
stage-margins-fails:
	$(call checks_expect_failure,stage-margins-fails,$(CHECKS_PYTHON) scripts/checks/stage_margins.py \
	  --reports tests/cases/checks_margins_reports --signoff tests/cases/checks_margins_signoff.json \
	  --tech $(CHECKS_TECH),'FAIL place: WNS' '^STAGE MARGINS FAIL')

own-checks-fail: scan-shift-fails flat-timing-fails flat-annotation-fails clock-tree-fails layout-targets-fails \
  rc-fit-fails stage-margins-fails
	@echo "own-checks-fail: every check failed on its bad input"

# Hold buffers of each routed level by class (a report, not a check): BUILD/LEVEL/reports/hold_buffers.txt
.PHONY: hold-buffers
hold-buffers:
	@for level in fss_bank fss_top; do \
	  LEVEL=$$level BUILD=$(BUILD) timeout 600 $(CHECKS_OPENROAD) -no_init -no_splash -exit scripts/hold_buffers.tcl \
	    2>&1 | grep '^hold buffers' || exit 1; \
	done
