# Poolet-RXE build
# The tools' own commands live in tools/tools.mk; this file names stages and checks only.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
CONFIG := signoff/poolet_rxe.toml

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tb/tb.mk
-include tests/unit/unit.mk
-include tools/equiv.mk
-include scripts/checks.mk
-include eco/eco.mk

.PHONY: ci lock signoff-early signoff-quick signoff

lock:
	signoff lock

# what CI runs at every landing
ci:
	bash scripts/ci.sh

signoff-quick:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/quick

# The whole sign-off, outside CI: the layout through GDS, every check of the configuration, then the project's own
# checks, which run even when sign-off fails
# (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv)
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: final
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full; status=$$?; $(MAKE) checks || status=1; exit $$status
