# Release 1.1: the patched RTL and bench as copies under build/eco, and the ECO stage on the 1.0 database

ECO_DIR ?= build/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_TB_DIR := $(ECO_DIR)/tb
ECO_STAMPS := $(ECO_DIR)/stamps

# A copy is made anew whenever the sources or the patch change in content
define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_STAMPS)/rtl.sum: $(wildcard rtl/*.sv) eco/rtl.patch FORCE ; $(eco_stamp)
$(ECO_STAMPS)/tb.sum: $(wildcard tb/*.sv) tb/runs.txt $(wildcard eco/bench.patch) FORCE ; $(eco_stamp)

$(ECO_RTL_DIR)/applied: $(ECO_STAMPS)/rtl.sum
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	patch -s -p1 -d $(ECO_RTL_DIR) < eco/rtl.patch
	touch $@

$(ECO_TB_DIR)/applied: $(ECO_STAMPS)/tb.sum
	rm -rf $(ECO_TB_DIR) && mkdir -p $(ECO_TB_DIR)
	cp tb/*.sv tb/runs.txt $(ECO_TB_DIR)/
	if [ -f eco/bench.patch ]; then patch -s -p1 -d $(ECO_TB_DIR) < eco/bench.patch; fi
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_RTL_DIR)/applied $(ECO_TB_DIR)/applied
