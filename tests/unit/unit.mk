# Unit testbenches, each built and run in Verilator under build/unit/

UNIT_BUILD := $(BUILD)/unit
UNIT_BENCHES := coherence_tb occ_tb ring_clock_mux_tb reg_ring_tb count_crossing_tb \
  fabric_in_tb fabric_out_tb flit_link_tb header_queue_tb link_session_tb tile_buffer_tb
UNIT_SOURCES := rtl/rxe_pkg.sv $(filter-out rtl/rxe_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard models/*.sv)
UNIT_FLAGS := --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(UNIT_BUILD)/$$bench.log; \
	  if grep -q "^PASS $$bench" $$log && ! grep -q "FAIL\|%Error\|Assertion failed" $$log; then \
	    echo "PASS $$bench"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$bench"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# a bench that does not build leaves its log without a PASS line
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_BUILD)
	@rm -f $(UNIT_BUILD)/$*.log
	@verilator $(UNIT_FLAGS) --top-module $* -Mdir $(UNIT_BUILD)/$* -o $* \
	  $(UNIT_SOURCES) tests/unit/$*.sv > $(UNIT_BUILD)/$*.build.log 2>&1 \
	  && $(UNIT_BUILD)/$*/$* > $(UNIT_BUILD)/$*.log 2>&1 \
	  || echo "bench $* did not build or run, see $(UNIT_BUILD)/$*.build.log" | tee -a $(UNIT_BUILD)/$*.log
