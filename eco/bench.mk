# Release 1.1 testbench: the patched bench on the patched RTL, built in Verilator as tb/tb.mk builds release 1.0's

ECO_BENCH_BUILD ?= $(BUILD)/eco/bench
ECO_BENCH_RTL = $(ECO_RTL_DIR)/rxe_pkg.sv $(wildcard models/*.sv) \
  $(filter-out $(ECO_RTL_DIR)/rxe_pkg.sv,$(wildcard $(ECO_RTL_DIR)/*.sv))
ECO_BENCH_FILES = $(ECO_TB_DIR)/rxe_reference_pkg.sv $(ECO_TB_DIR)/rxe_partner_pkg.sv $(ECO_TB_DIR)/poolet_rxe_tb.sv

.PHONY: eco-bench eco-bench-build

eco-bench-build: eco-sources
	$(MAKE) $(ECO_BENCH_BUILD)/$(TB_TOP)

# The copies are remade whenever their sources change, so the stamps stand for them here
$(ECO_BENCH_BUILD)/$(TB_TOP): $(ECO_RTL_DIR)/applied $(ECO_TB_DIR)/applied eco/bench.mk
	mkdir -p $(ECO_BENCH_BUILD)
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(TB_TOP) -Mdir $(ECO_BENCH_BUILD)/obj -o ../$(TB_TOP) \
	  $(ECO_BENCH_RTL) $(ECO_BENCH_FILES) > $(ECO_BENCH_BUILD)/build.log 2>&1 || (tail -40 $(ECO_BENCH_BUILD)/build.log; exit 1)

eco-bench: eco-bench-build
	@passed=0; failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(ECO_BENCH_BUILD)/$(TB_TOP) $$args $(TB_PERIOD) > "$(ECO_BENCH_BUILD)/$$name.log" 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v "^- " "$(ECO_BENCH_BUILD)/$$name.log" | tail -n 1); \
	  if echo "$$last" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$(ECO_BENCH_BUILD)/$$name.log"; then \
	    passed=$$((passed + 1)); printf 'PASS  %-28s %6.1f s\n' "$$name" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-28s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL' "$(ECO_BENCH_BUILD)/$$name.log")"; \
	  fi; \
	done < $(ECO_TB_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
