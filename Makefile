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
-include spare/spare.mk
-include tests/capture/capture.mk

.PHONY: ci lock signoff-early signoff-quick signoff

lock:
	signoff lock

# what CI runs at every landing
ci:
	bash scripts/ci.sh

signoff-quick:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/quick

# The whole sign-off, outside CI: the 1.0 layout, the release 1.1 ECO on it and the release 1.2 spares on that,
# rebuilt through GDS. Release 1.2 is signed off in full, with the project's own checks, the spare check and its
# equivalence proof. Releases 1.0 and 1.1 stand when their rebuilt DEF and netlist match the sums in their release
# records. Every part runs even when an earlier one fails, and the target fails if any did.
# (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv; a whole run takes XX minutes)
SPARE_CONFIG := signoff/poolet_rxe_spare.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: final eco-final eco-sources spare-final
	status=0; \
	$(MAKE) --no-print-directory release-checksums || status=1; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/spare || status=1; \
	$(MAKE) -f scripts/checks.mk checks FLOW_RESULTS=$(SPARE_FINAL) CHECKS_OUT=$(BUILD)/checks_spare \
	    XPROP_RTL=$(ECO_RTL_DIR) || status=1; \
	$(MAKE) --no-print-directory spare-check > $(BUILD)/spare_check.log 2>&1; cat $(BUILD)/spare_check.log; \
	python3 scripts/own_pending.py $(BUILD)/spare_check.log signoff/pending || status=1; \
	$(MAKE) equiv EQUIV_NETLIST=$(SPARE_FINAL)/6_final.v EQUIV_STAGES=$(ECO_DIR)/1_synth.stages \
	    EQUIV_DESIGN=eco/design.json EQUIV_DIR=$(BUILD)/equiv_spare || status=1; \
	exit $$status

# Rebuilt 1.0 and 1.1 layouts against the sums in their release records, and the same check on records that it
# must fail
RELEASE_RECORDS := runs/release_1_0.rst runs/release_1_1.rst
.PHONY: release-checksums release-checksums-cases
release-checksums:
	@python3 scripts/release_checksums.py $(RELEASE_RECORDS)

release-checksums-cases:
	@mkdir -p $(BUILD)/checksum_cases
	@for case in changed unparsed none; do \
	  log=$(BUILD)/checksum_cases/$$case.log; \
	  if python3 scripts/release_checksums.py tests/cases/checksums_$$case.rst > $$log 2>&1; then \
	    echo "CASE checksums_$$case: passed, but must fail"; exit 1; \
	  elif grep -q 'FAIL' $$log; then \
	    echo "CASE checksums_$$case: fails as it must"; grep 'FAIL' $$log | sed 's/^/  /'; \
	  else \
	    echo "CASE checksums_$$case: failed, but printed no failing check"; cat $$log; exit 1; \
	  fi; \
	done
