# Hand-off views and the whole sign-off run

SIGNOFF ?= signoff
SIGNOFF_LEVELS := fss_bank fss_top
HANDOFF := $(BUILD)/handoff
HANDOFF_COMMITTED := handoff
HANDOFF_SCRIPT := flow/scripts/handoff.py
HANDOFF_PYTHON ?= python3 -B

.PHONY: handoff handoff-bank handoff-top handoff-update handoff-update-bank handoff-update-top signoff signoff-bank \
  signoff-top

# Copy one view under the name that integration reads: level, hand-off name, source
define handoff_view
$(HANDOFF)/$(1)/$(2): $(3) $(HANDOFF_SCRIPT)
	@mkdir -p $$(@D)
	@$(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) view $$< $$@

HANDOFF_VIEWS_$(1) += $(2)
endef

# Every view of a level, each mode's SDC as its sign-off configuration names it, and their checksums
# The abstract, timing views, constraints and checksums are also committed in handoff/LEVEL. The netlist is not, as
# no netlist is committed, but the manifest holds its checksum.
define handoff_level
HANDOFF_SDC_$(1) := $$(shell $(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) sdc signoff/$(1).toml)
HANDOFF_VIEWS_$(1) :=

$(call handoff_view,$(1),$(1).gds,$(BUILD)/$(1)/final.gds)
$(call handoff_view,$(1),$(1).def,$(BUILD)/$(1)/final.def)
$(call handoff_view,$(1),$(1).spef,$(BUILD)/$(1)/final.spef)
$(call handoff_view,$(1),$(1).v,$(BUILD)/$(1)/final.v)
$(call handoff_view,$(1),$(1).lef,$(BUILD)/$(1)/$(1).lef)
$(foreach corner,$(PNR_CORNERS),$(call handoff_view,$(1),$(1)_$(corner).lib,$(BUILD)/$(1)/$(1)_$(corner).lib)
)
$$(foreach sdc,$$(HANDOFF_SDC_$(1)),$$(eval $$(call handoff_view,$(1),$$(notdir $$(sdc)),$$(sdc))))

$(HANDOFF)/$(1)/manifest.sha256: $$(addprefix $(HANDOFF)/$(1)/,$$(HANDOFF_VIEWS_$(1))) $(HANDOFF_SCRIPT)
	@test -n "$$(HANDOFF_SDC_$(1))" || { echo "handoff: signoff/$(1).toml gives no SDC"; exit 1; }
	@$(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) manifest $(HANDOFF)/$(1) $$(HANDOFF_VIEWS_$(1)) --out $$@

handoff-$(subst fss_,,$(1)): $(HANDOFF)/$(1)/manifest.sha256
	@echo "handoff: $$(words $$(HANDOFF_VIEWS_$(1))) views of $(1) in $(HANDOFF)/$(1)"

handoff-update-$(subst fss_,,$(1)): handoff-$(subst fss_,,$(1))
	rm -rf $(HANDOFF_COMMITTED)/$(1).new
	mkdir -p $(HANDOFF_COMMITTED)/$(1).new
	cp $$(addprefix $(HANDOFF)/$(1)/,$(1).lef $(PNR_CORNERS:%=$(1)_%.lib) $$(notdir $$(HANDOFF_SDC_$(1))) \
	  manifest.sha256) $(HANDOFF_COMMITTED)/$(1).new
	rm -rf $(HANDOFF_COMMITTED)/$(1)
	mv $(HANDOFF_COMMITTED)/$(1).new $(HANDOFF_COMMITTED)/$(1)
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call handoff_level,$(level))))

handoff: handoff-bank handoff-top

# Refresh the committed text views from a fresh hand-off, by hand after a signed-off build
# make handoff never writes them, because sign-off's rebuilt check compares them with the ones that a rebuild writes.
handoff-update: handoff-update-bank handoff-update-top

# Run sign-off on each level, bank first, and then the project's own checks
# Every level is built and judged even when another's build or sign-off fails, and the target fails at the end. A
# level whose build stops gets no sign-off log, and the summary says so.
signoff-bank: gds-bank views-bank handoff-bank
	@mkdir -p $(BUILD)/signoff
	nice $(SIGNOFF) run signoff/fss_bank.toml -j $(THREADS) --out $(BUILD)/signoff/fss_bank \
	  2>&1 | tee $(BUILD)/signoff/fss_bank.log; test $${PIPESTATUS[0]} -eq 0

signoff-top: gds-top views-top handoff-top
	@mkdir -p $(BUILD)/signoff
	nice $(SIGNOFF) run signoff/fss_top.toml -j $(THREADS) --out $(BUILD)/signoff/fss_top \
	  2>&1 | tee $(BUILD)/signoff/fss_top.log; test $${PIPESTATUS[0]} -eq 0

signoff:
	@status=0; \
	rm -f $(SIGNOFF_LEVELS:%=$(BUILD)/signoff/%.log); \
	$(MAKE) --no-print-directory signoff-bank || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  if [ -f $(BUILD)/signoff/$$level.log ]; then \
	    echo "signoff: $$level $$(tail -1 $(BUILD)/signoff/$$level.log)"; \
	  else \
	    echo "signoff: $$level NOT SIGNED OFF: its build stopped before sign-off (see the output above)"; \
	  fi; \
	done; \
	exit $$status
