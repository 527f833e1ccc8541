# Continuous integration

.PHONY: ci

# The checks of every landing, with their logs in $(BUILD)/ci
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/ci.sh
