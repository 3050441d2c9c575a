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

# The whole sign-off, outside CI: the 1.0 layout through GDS and the release 1.1 ECO on it, every check of both
# configurations, then the project's own checks and the equivalence proofs on both layouts, which run even when
# sign-off fails
# (SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv)
ECO_CONFIG := signoff/poolet_rxe_eco.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: final eco-final eco-sources
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) equiv || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco || status=1; \
	$(MAKE) -f scripts/checks.mk checks FLOW_RESULTS=$(ECO_DIR)/final CHECKS_OUT=$(BUILD)/checks_eco XPROP_RTL=$(ECO_RTL_DIR) || status=1; \
	$(MAKE) equiv EQUIV_NETLIST=$(ECO_DIR)/final/6_final.v EQUIV_STAGES=$(ECO_DIR)/1_synth.stages \
	    EQUIV_DESIGN=eco/design.json EQUIV_DIR=$(BUILD)/equiv_eco || status=1; \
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
