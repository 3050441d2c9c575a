# Equivalence of the last layout netlist against the RTL

EQUIV_NETLIST ?= build/flow/6_final.v
EQUIV_STAGES ?= $(dir $(EQUIV_NETLIST))1_synth.stages
EQUIV_DIR ?= build/equiv
EQUIV_DESIGN ?= design.json
EQUIV_BAD_PORT ?= d2d_rx_credit
EQUIV_LIBERTY = $(wildcard $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)

.PHONY: equiv equiv-bad
equiv:
	EQUIV_STAGES=$(EQUIV_STAGES) EQUIV_DESIGN=$(EQUIV_DESIGN) bash tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR)

# The same check on a copy with one gate swapped for its dual (AND for OR and the like) in front of the
# register behind EQUIV_BAD_PORT. It passes only when the checker reports the difference (exit 1).
equiv-bad:
	@mkdir -p $(EQUIV_DIR)/bad
	@python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/bad/netlist.v --change-gate-before $(EQUIV_BAD_PORT) \
	    $(addprefix --lib ,$(EQUIV_LIBERTY))
	@test "$$(diff $(EQUIV_NETLIST) $(EQUIV_DIR)/bad/netlist.v | grep -c '^>')" -eq 1 \
	    || { echo "EQUIV-BAD FAIL: not exactly one gate changed"; exit 1; }
	@EQUIV_STAGES=$(EQUIV_STAGES) bash tools/equiv.sh $(EQUIV_DIR)/bad/netlist.v $(EQUIV_DIR)/bad/check; \
	    status=$$?; \
	    if [ $$status -eq 1 ]; then echo "EQUIV-BAD PASS: the changed gate was found"; \
	    else echo "EQUIV-BAD FAIL: the check ended with $$status on a netlist with one gate changed"; exit 1; fi
