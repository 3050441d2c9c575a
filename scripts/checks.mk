# Own checks of the routed design in FLOW_RESULTS: clock tree, cells, scan shift and four-state simulation

CHECKS_MK := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
FLOW_RESULTS ?= build/flow
CHECKS_OUT ?= $(BUILD)/checks
CHECK_CASES ?= $(CHECKS_OUT)/cases
CHECK_MODES := func capture shift

.PHONY: checks check-clock-tree check-cells check-scan check-xprop-rtl check-xprop-netlist checks-cases

# Every check runs to its end, and the target fails if any of them failed
checks:
	@failed=""; \
	for target in check-cells check-scan check-xprop-rtl check-xprop-netlist check-clock-tree; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) BUILD=$(BUILD) FLOW_RESULTS=$(FLOW_RESULTS) CHECKS_OUT=$(CHECKS_OUT) \
	    XPROP_RTL=$(XPROP_RTL) $$target \
	    || failed="$$failed $$target"; \
	done; \
	ls -l --time-style=+'%F %T' $(FLOW_RESULTS)/6_final.def | awk '{print "design: " $$NF ", " $$6 " " $$7}'; \
	if [ -n "$$failed" ]; then echo "CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "CHECKS PASSED"

check-cells:
	@python3 scripts/check_cells.py $(FLOW_RESULTS)

check-scan:
	@bash tests/scan/run_scan.sh $(FLOW_RESULTS)/6_final.v $(CHECKS_OUT)/scan

# The after-reset bench on the RTL, and on the routed netlist
XPROP_RTL ?= rtl
XPROP_NETLIST ?= $(FLOW_RESULTS)/6_final.v

check-xprop-rtl:
	@mkdir -p $(CHECKS_OUT)
	@if XPROP_OUT=$(abspath $(CHECKS_OUT))/xprop bash tools/xprop.sh $(XPROP_RTL) > $(CHECKS_OUT)/xprop.log 2>&1; then \
	  echo "CHECK xprop_rtl pass pass PASS"; \
	else \
	  echo "CHECK xprop_rtl fail pass FAIL"; tail -5 $(CHECKS_OUT)/xprop.log; exit 1; \
	fi

check-xprop-netlist:
	@mkdir -p $(CHECKS_OUT)
	@log=$(CHECKS_OUT)/xprop_netlist/sim.log; \
	if bash tools/netlist_sim.sh poolet_rxe_xprop_tb tests/xprop/poolet_rxe_xprop_tb.sv $(XPROP_NETLIST) \
	     $(CHECKS_OUT)/xprop_netlist > $(CHECKS_OUT)/xprop_netlist.log 2>&1 \
	   && grep -q '^XPROP PASS' $$log && ! grep -qE 'ERROR|XPROP FAIL' $$log; then \
	  echo "CHECK xprop_netlist pass pass PASS"; grep '^samples' $$log | sed 's/^/  /'; \
	else \
	  echo "CHECK xprop_netlist fail pass FAIL"; \
	  grep -hE 'FAIL' $(CHECKS_OUT)/xprop_netlist.log $$log | awk '!seen[$$0]++' | head -5 | sed 's/^/  /'; exit 1; \
	fi

# One timing session for each mode, side by side, two threads each
check-clock-tree:
	@mkdir -p $(CHECKS_OUT)
	@for mode in $(CHECK_MODES); do \
	  ( CHECK_MODE=$$mode FLOW_RESULTS=$(FLOW_RESULTS) CHECK_OUT=$(CHECKS_OUT) \
	      openroad -exit -no_init -threads 2 scripts/check_clock_tree.tcl > $(CHECKS_OUT)/clock_tree_$$mode.log 2>&1; \
	    echo $$? > $(CHECKS_OUT)/clock_tree_$$mode.status ) & \
	done; \
	wait; \
	status=0; \
	for mode in $(CHECK_MODES); do \
	  log=$(CHECKS_OUT)/clock_tree_$$mode.log; \
	  grep -E '^(CHECK |  [^ ])' $$log; \
	  if ! grep -q '^CHECK ' $$log; then \
	    echo "CHECK clock_tree_$$mode not_run - FAIL"; tail -5 $$log; \
	  fi; \
	  [ "$$(cat $(CHECKS_OUT)/clock_tree_$$mode.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# Each check on inputs that it must fail, on the figure named
define expect_failure
	@if $(3) > $(CHECK_CASES)/$(1).log 2>&1; then \
	  echo "CASE $(1): passed, but must fail"; cat $(CHECK_CASES)/$(1).log; exit 1; \
	elif grep -Eq '$(2)' $(CHECK_CASES)/$(1).log; then \
	  echo "CASE $(1): fails as it must"; grep -E '$(2)' $(CHECK_CASES)/$(1).log | sed 's/^/  /'; \
	else \
	  echo "CASE $(1): failed, but not on $(2)"; tail -5 $(CHECK_CASES)/$(1).log; exit 1; \
	fi
endef

# Each check on inputs that it must pass, with the line that shows why
define expect_pass
	@if $(3) > $(CHECK_CASES)/$(1).log 2>&1 && grep -Eq '$(2)' $(CHECK_CASES)/$(1).log; then \
	  echo "CASE $(1): passes as it must"; grep -E '$(2)' $(CHECK_CASES)/$(1).log | sed 's/^/  /'; \
	else \
	  echo "CASE $(1): must pass with $(2)"; tail -5 $(CHECK_CASES)/$(1).log; exit 1; \
	fi
endef

scan_case = bash tests/scan/run_scan.sh $(1) $(CHECK_CASES)/scan/$(basename $(notdir $(1)))
cells_case = python3 scripts/check_cells.py $(1)
xprop_case = $(MAKE) --no-print-directory -f $(CHECKS_MK) check-xprop-netlist XPROP_NETLIST=$(1) CHECKS_OUT=$(CHECK_CASES)/xprop
clock_case = env CHECK_MODE=$(2) FLOW_RESULTS=$(1) CHECK_OUT=$(1) openroad -exit -no_init -threads 4 scripts/check_clock_tree.tcl
floorplan_case = env CHECK_DEF=$(1)/6_final.def openroad -exit -no_init scripts/check_floorplan.tcl
trace_case = python3 tests/scan/trace_chains.py $(1)/6_final.v $(1)/chains.json
SPARE_CASES = $(CHECK_CASES)/spare_flops

checks-cases:
	@mkdir -p $(CHECK_CASES)/missing
	python3 tests/cases/scan_netlists.py $(FLOW_RESULTS)/6_final.v $(CHECK_CASES)/scan
	python3 tests/cases/cell_defs.py $(FLOW_RESULTS) $(CHECK_CASES)/cells
	python3 tests/cases/clock_slow_leaf.py $(FLOW_RESULTS) $(CHECK_CASES)/clock_slow_leaf
	python3 tests/cases/clock_slow_scan_branch.py $(FLOW_RESULTS) $(CHECK_CASES)/clock_slow_scan_branch
	python3 tests/cases/xprop_netlist.py $(FLOW_RESULTS)/6_final.v $(CHECK_CASES)/xprop_open_ready.v
	python3 tests/cases/gds_changed.py $(FLOW_RESULTS)/6_final.gds $(CHECK_CASES)/gds_changed.gds
	python3 tests/cases/spare_flops.py $(FLOW_RESULTS) $(SPARE_CASES)
	$(call expect_failure,gds_changed,^GDS FAIL: record [0-9]+ .* differs,python3 scripts/gds_same.py $(FLOW_RESULTS)/6_final.gds $(CHECK_CASES)/gds_changed.gds)
	$(call expect_failure,scan_rewired_si,^CHECK scan_chains_traced [0-9]+ 32 FAIL,$(call scan_case,$(CHECK_CASES)/scan/rewired_si.v))
	$(call expect_failure,scan_enable_cut,^CHECK scan_shift_chain_[0-9]+ none [0-9]+.* FAIL,$(call scan_case,$(CHECK_CASES)/scan/scan_enable_cut.v))
	$(call expect_failure,scan_missing,not_run - FAIL,$(call scan_case,$(CHECK_CASES)/missing/6_final.v))
	$(call expect_failure,cells_slvt_heavy,^CHECK slvt_share_pct .* FAIL,$(call cells_case,$(CHECK_CASES)/cells/slvt_heavy))
	$(call expect_failure,cells_small_core,^CHECK utilization_core_pct .* FAIL,$(call cells_case,$(CHECK_CASES)/cells/small_core))
	$(call expect_failure,cells_missing,not_run - FAIL,$(call cells_case,$(CHECK_CASES)/missing))
	$(call expect_failure,xprop_open_ready,^CHECK xprop_netlist fail pass FAIL,$(call xprop_case,$(CHECK_CASES)/xprop_open_ready.v))
	$(call expect_failure,clock_missing,not_run - FAIL,$(call clock_case,$(CHECK_CASES)/missing,func))
	$(call expect_failure,clock_slow_leaf,^CHECK skew_func_ring_clk .* FAIL,$(call clock_case,$(CHECK_CASES)/clock_slow_leaf,func))
	$(call expect_failure,clock_slow_scan_branch,^CHECK skew_shift_scan_clk .* FAIL,$(call clock_case,$(CHECK_CASES)/clock_slow_scan_branch,shift))
	$(call expect_pass,spare_tied_clock,not counted: .* 1 tied spare flops$$,$(call clock_case,$(SPARE_CASES)/tied,func))
	$(call expect_pass,spare_tied_floorplan,1 tied spare flops left out$$,$(call floorplan_case,$(SPARE_CASES)/tied))
	$(call expect_pass,spare_tied_trace,1 tied spare flops left out$$,$(call trace_case,$(SPARE_CASES)/tied))
	$(call expect_pass,spare_tied_scan,1 tied spare flops left out$$|^  32 of 32 chains shift,bash tests/scan/run_scan.sh $(SPARE_CASES)/tied/6_final.v $(SPARE_CASES)/tied/scan)
	$(call expect_pass,spare_tied_xprop,^CHECK xprop_netlist pass pass PASS,$(call xprop_case,$(SPARE_CASES)/tied/6_final.v))
	$(call expect_failure,spare_ordinary_clock,^CHECK clock_missing_func 1 0 FAIL,$(call clock_case,$(SPARE_CASES)/ordinary_tied,func))
	$(call expect_failure,spare_ordinary_floorplan,^MISS [0-9]+ of [0-9]+ scan flops lie on the chains,$(call floorplan_case,$(SPARE_CASES)/ordinary_tied))
	$(call expect_failure,spare_ordinary_trace,^CHECK scan_flops_on_chains [0-9]+ [0-9]+ FAIL,$(call trace_case,$(SPARE_CASES)/ordinary_tied))
	$(call expect_failure,spare_real_pin_floorplan,^MISS [0-9]+ of [0-9]+ scan flops lie on the chains,$(call floorplan_case,$(SPARE_CASES)/spare_real_pin))
	$(call expect_failure,spare_real_pin_trace,^CHECK scan_flops_on_chains [0-9]+ [0-9]+ FAIL,$(call trace_case,$(SPARE_CASES)/spare_real_pin))
	$(call expect_failure,spare_foreign_tie_clock,^CHECK clock_missing_func 1 0 FAIL,$(call clock_case,$(SPARE_CASES)/foreign_tie,func))
	$(call expect_failure,spare_foreign_tie_floorplan,^MISS [0-9]+ of [0-9]+ scan flops lie on the chains,$(call floorplan_case,$(SPARE_CASES)/foreign_tie))
	$(call expect_failure,spare_foreign_tie_trace,^CHECK scan_flops_on_chains [0-9]+ [0-9]+ FAIL,$(call trace_case,$(SPARE_CASES)/foreign_tie))
