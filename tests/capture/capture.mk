# Capture run with the pulse monitors: on the routed netlist, on the RTL, and on a bad netlist

CAPTURE_NETLIST ?= $(BUILD)/flow/6_final.v
CAPTURE_OUT ?= $(BUILD)/capture
CAPTURE_RUN := +test=capture +seed=9
# Random start of the netlist's flops. From X, the shift carries unknown values to cfg_out_valid, which the bench
# checks every ring cycle.
CAPTURE_START_SEED ?= 1
export CAPTURE_START_SEED

.PHONY: capture-netlist capture-rtl capture-cases

# With +shift_function the netlist would shift its scan chains into the ports the bench checks, so only the RTL
# runs it (see the bench's capture test)
capture-netlist: $(CAPTURE_NETLIST)
	bash tests/capture/run_capture.sh netlist $(CAPTURE_NETLIST) $(CAPTURE_OUT)/netlist $(CAPTURE_RUN)

capture-rtl:
	status=0; export CAPTURE_BUILD=$(abspath $(CAPTURE_OUT))/rtl_build; \
	bash tests/capture/run_capture.sh rtl rtl $(CAPTURE_OUT)/rtl $(CAPTURE_RUN) || status=1; \
	bash tests/capture/run_capture.sh rtl rtl $(CAPTURE_OUT)/rtl_shift $(CAPTURE_RUN) +shift_function || status=1; \
	exit $$status

# Each must fail in the monitor: one core pulse a trigger in a netlist copy, and a monitor told to expect three
capture-cases: $(CAPTURE_NETLIST)
	@mkdir -p $(CAPTURE_OUT)/cases
	python3 tests/cases/capture_one_pulse.py $(CAPTURE_NETLIST) $(CAPTURE_OUT)/cases/one_pulse.v
	@status=0; \
	for case in one_pulse three_expected; do \
	  case $$case in \
	    one_pulse) run="$(CAPTURE_OUT)/cases/one_pulse.v $(CAPTURE_OUT)/cases/one_pulse $(CAPTURE_RUN)"; \
	      expect='^CAPTURE FAIL core .* gave 1 pulses, expected 2' ;; \
	    three_expected) run="$(CAPTURE_NETLIST) $(CAPTURE_OUT)/cases/three_expected $(CAPTURE_RUN) +capture_pulses=3"; \
	      expect='^CAPTURE FAIL (core|link) .* gave 2 pulses, expected 3' ;; \
	  esac; \
	  if bash tests/capture/run_capture.sh netlist $$run > $(CAPTURE_OUT)/cases/$$case.log 2>&1; then \
	    echo "CASE $$case: passed, but must fail"; status=1; \
	  elif grep -qE "$$expect" $(CAPTURE_OUT)/cases/$$case.log; then \
	    echo "CASE $$case: failed as expected"; grep -E '^(CAPTURE FAIL|(PASS|FAIL) capture)' $(CAPTURE_OUT)/cases/$$case.log \
	      | awk '/^CAPTURE/ && n++ >= 2 {next} 1' | sed 's/^/  /'; \
	  else \
	    echo "CASE $$case: failed, but not on its pulse count"; tail -5 $(CAPTURE_OUT)/cases/$$case.log; status=1; \
	  fi; \
	done; \
	exit $$status
