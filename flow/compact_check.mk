# DERIVATIVE CHECK
# The derivative's flow settings, sign-off configuration and locked limits against the 900 MHz grade's. Variables
# set on make's command line reach the derivative's settings alone, so the check judges what they would change.
COMPACT_CHECK_CONFIG ?= signoff/malaita_eq_compact.toml

.PHONY: compact-check
compact-check:
	$(PYTHON) scripts/check_compact.py --config $(COMPACT_CHECK_CONFIG) $(filter-out COMPACT_CHECK_%,$(MAKEOVERRIDES))
