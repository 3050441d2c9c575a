# Equivalence of the last layout netlist against the RTL

EQUIV_NETLIST ?= build/flow/6_final.v
EQUIV_DIR ?= build/equiv

.PHONY: equiv
equiv:
	bash tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR)
