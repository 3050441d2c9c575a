# Top-level testbench: build in Verilator and run every entry of tb/runs.txt

TB_BUILD ?= $(BUILD)/tb
TB_TOP := poolet_rxe_tb
TB_RTL := rtl/rxe_pkg.sv $(wildcard models/*.sv) $(filter-out rtl/rxe_pkg.sv,$(wildcard rtl/*.sv))
TB_FILES := tb/rxe_reference_pkg.sv tb/rxe_partner_pkg.sv tb/poolet_rxe_tb.sv
TB_EXTRA ?=
TB_PERIOD := +period_ns=0.6779
TB_THREADS ?= 4
TB_MAKEFLAGS ?=

.PHONY: bench bench-build

bench-build: $(TB_BUILD)/$(TB_TOP)

$(TB_BUILD)/$(TB_TOP): $(TB_RTL) $(TB_FILES) $(TB_EXTRA) tb/tb.mk
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $(TB_MAKEFLAGS) \
	  --output-split 20000 --output-split-cfuncs 1000 \
	  --top-module $(TB_TOP) -Mdir $(TB_BUILD)/obj -o ../$(TB_TOP) $(TB_RTL) $(TB_EXTRA) $(TB_FILES) \
	  > $(TB_BUILD)/build.log 2>&1 || (tail -40 $(TB_BUILD)/build.log; exit 1)

bench: bench-build
	@passed=0; failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/$(TB_TOP) $$args $(TB_PERIOD) > "$(TB_BUILD)/$$name.log" 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v "^- " "$(TB_BUILD)/$$name.log" | tail -n 1); \
	  if echo "$$last" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$(TB_BUILD)/$$name.log"; then \
	    passed=$$((passed + 1)); printf 'PASS  %-28s %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-28s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL' "$(TB_BUILD)/$$name.log")"; \
	  fi; \
	done < tb/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Throughput mixes: extra arguments of the workload run over several seeds, outside sign-off and CI. Each mix
# runs after the same loop calibration as the judged run, with a warm-up of 4,000 and a window of 10,000 core
# cycles, once with each command on its own first sector (with) and once with commands sent up to four tiles
# ahead of their sectors (ahead). MIX_HEADERS=filled, outside the default list, sends each command with its first
# sector and a clear tile's command with a later sector of another tile. The summary gives each rate's mean and
# range over the seeds, and per window the bank conflicts, TILE_CREDIT_WAITS, the cycles in which fab_in_ready
# was low under an offer, the fab_out transfers without a sector, and the partner's link cycles at our tile count.
MIX_SEEDS ?= 1 2 3 4 5 6 7 8
MIXES ?= one_to_three two columns arriving_alone zero_to_four
MIX_HEADERS ?= with ahead
MIX_one_to_three := +mix=1_to_3
MIX_two := +mix=2
MIX_columns := +mix=1_to_3 +stride=240,1920
MIX_arriving_alone := +mix=1_to_3 +arriving_alone
MIX_zero_to_four := +mix=0_to_4
MIX_ahead := +headers_ahead
MIX_with :=
MIX_filled := +fill_clear
MIX_DIR := $(TB_BUILD)/mixes
MIX_LOGS := $(foreach mix,$(MIXES),$(foreach headers,$(MIX_HEADERS),$(foreach seed,$(MIX_SEEDS),\
  $(MIX_DIR)/$(mix).$(headers).seed$(seed).log)))

.PHONY: throughput-mixes throughput-mix-runs

# a run that fails or prints no MIX line leaves no log, so the target fails
$(MIX_DIR)/%.log: $(TB_BUILD)/$(TB_TOP)
	@mkdir -p $(MIX_DIR)
	@$(TB_BUILD)/$(TB_TOP) +test=workload +seed=$(subst .seed,,$(suffix $*)) $(MIX_$(basename $(basename $*))) \
	  $(MIX_$(subst .,,$(suffix $(basename $*)))) $(TB_PERIOD) > $@.part 2>&1; \
	if grep -v "^- " $@.part | tail -n 1 | grep -q '^BENCH PASS' && grep -q '^MIX ' $@.part \
	    && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $@.part; then \
	  mv $@.part $@; \
	else \
	  echo "FAIL  $* $$(grep -m1 'BENCH FAIL\|%Error' $@.part)"; exit 1; \
	fi

throughput-mix-runs: $(MIX_LOGS)

throughput-mixes: bench-build
	@rm -rf $(MIX_DIR)
	@$(MAKE) --no-print-directory -j $(TB_THREADS) throughput-mix-runs
	@printf '%-16s %-7s %5s  %-26s %-26s %9s %10s %9s %9s %9s\n' mix headers seeds "outgoing mean (range)" \
	  "arriving mean (range)" conflicts "tile waits" "not ready" "no sector" "at tiles"
	@for mix in $(MIXES); do for headers in $(MIX_HEADERS); do \
	  cat $(foreach seed,$(MIX_SEEDS),$(MIX_DIR)/$$mix.$$headers.seed$(seed).log) | grep '^MIX ' | \
	  awk -v name=$$mix -v headers=$$headers '{ for (i = 2; i <= NF; i++) { split($$i, pair, "="); \
	    value[pair[1]] = pair[2] } \
	    n++; out += value["outgoing"]; arr += value["arriving"]; bank += value["bank_conflicts"]; \
	    waits += value["tile_credit_waits"]; stall += value["in_not_ready"]; \
	    empty += value["out_no_sector"]; limit += value["partner_tile_waits"]; \
	    if (n == 1 || value["outgoing"] < out_low) out_low = value["outgoing"]; \
	    if (n == 1 || value["outgoing"] > out_high) out_high = value["outgoing"]; \
	    if (n == 1 || value["arriving"] < arr_low) arr_low = value["arriving"]; \
	    if (n == 1 || value["arriving"] > arr_high) arr_high = value["arriving"] } \
	    END { printf "%-16s %-7s %5d  %6.1f (%6.1f to %6.1f)  %6.1f (%6.1f to %6.1f) %9.0f %10.0f %9.0f %9.0f %9.0f\n", \
	      name, headers, n, out / n, out_low, out_high, arr / n, arr_low, arr_high, bank / n, waits / n, \
	      stall / n, empty / n, limit / n }'; \
	done; done
