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
-include tests/capture/capture.mk

.PHONY: ci lock signoff-early signoff-quick signoff

lock:
	signoff lock

# what CI runs at every landing
ci:
	bash scripts/ci.sh

signoff-quick:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/quick

# The whole sign-off, outside CI: the layout rebuilt through GDS, every sign-off check, the project's own checks
# of the routed design and its equivalence proof. Every part runs even when an earlier one fails, and the target
# fails if any did. (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv)
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/whole || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/flow/6_final.v EQUIV_DIR=$(BUILD)/equiv_signoff || status=1; \
	exit $$status
