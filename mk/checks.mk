# Project checks outside signoff

.PHONY: four-state four-state-fault

# Control outputs known after reset, in Icarus
four-state:
	scripts/four_state.sh rtl $(BUILD)/four_state

# The same check on a copy with a reset removed, which must fail
four-state-fault:
	tests/cases/four_state_fault.sh $(BUILD)/four_state_fault
