# the testbench's runs with the clock gates as built and with every gate open; the chip's ports must
# not differ in any cycle

GATING_ROOT ?= .
# a patched copy's design description, read from the project's root
GATING_DESIGN ?=
GATING_DIR ?= build/gating
GATING_THREADS ?= 4

.PHONY: gating-check

gating-check:
	taskset -c 0-$$(($(GATING_THREADS) - 1)) python3 tests/gating/check_gating.py --root $(GATING_ROOT)$(if $(GATING_DESIGN), --design $(GATING_DESIGN)) \
	  --out $(GATING_DIR) --threads $(GATING_THREADS)
