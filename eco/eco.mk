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

# Synthesis of the patched copy with the release's script
$(ECO_STAMPS)/synth.sum: $(ECO_STAMPS)/rtl.sum $(SYNTH_SCRIPT) $(FLOW_SDC) FORCE ; $(eco_stamp)

$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/synth.sum $(ECO_RTL_DIR)/applied
	$(SYNTH_RUN) $(abspath $@) $(FLOW_SDC) $(abspath $(ECO_RTL_DIR)/rxe_pkg.sv) \
	    $$(ls $(abspath $(ECO_RTL_DIR))/*.sv | grep -v '/rxe_pkg.sv$$') > $(ECO_DIR)/1_synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }
	@grep -h 'FLOW-040' $(ECO_DIR)/1_synth.log || true

# The ECO stage on the 1.0 database as the flow rebuilds it: the cones of the changed registers go in, then
# repair, incremental routing, fill and extraction. Its final views take the flow's names under final/.
ECO_LEF = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)
ECO_FINAL := $(ECO_DIR)/final
ECO_RUN = FLOW_RESULTS_DIR=$(abspath $(ECO_DIR)) ECO_START=$(abspath $(FLOW_RESULTS))/6_final.odb $(PNR_RUN)

$(ECO_STAMPS)/insert.sum: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/1_synth.v $(ECO_DIR)/1_synth.v eco/cones.py \
    eco/insert.tcl flow/scan.tcl $(FLOW_COMMON) FORCE ; $(eco_stamp)
$(ECO_STAMPS)/route.sum: $(ECO_STAMPS)/insert.sum eco/route.tcl flow/routing_layers.tcl $(FLOW_COMMON) FORCE ; $(eco_stamp)
$(ECO_STAMPS)/gds.sum: $(ECO_STAMPS)/route.sum flow/gds.py FORCE ; $(eco_stamp)

$(ECO_DIR)/7_1_insert.odb: $(ECO_STAMPS)/insert.sum $(FLOW_RESULTS)/6_final.gds
	python3 eco/cones.py $(FLOW_RESULTS)/1_synth.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/cones.tcl $(ECO_LEF) \
	    > $(ECO_DIR)/cones.log 2>&1 || { cat $(ECO_DIR)/cones.log; exit 1; }
	@head -1 $(ECO_DIR)/cones.log
	$(ECO_RUN) eco/insert.tcl > $(ECO_DIR)/7_1_insert.log 2>&1 || { tail -20 $(ECO_DIR)/7_1_insert.log; exit 1; }
	@grep '^eco:' $(ECO_DIR)/7_1_insert.log

$(ECO_FINAL)/6_final.def: $(ECO_STAMPS)/route.sum $(ECO_DIR)/7_1_insert.odb
	$(ECO_RUN) eco/route.tcl > $(ECO_DIR)/7_2_route.log 2>&1 || { tail -20 $(ECO_DIR)/7_2_route.log; exit 1; }
	@grep '^eco:' $(ECO_DIR)/7_2_route.log
	@cat $(ECO_DIR)/reports/7_eco.rpt

$(ECO_FINAL)/6_final.gds: $(ECO_STAMPS)/gds.sum $(ECO_FINAL)/6_final.def
	cd $(ECO_FINAL) && klayout -zz -r $(FLOW_DIR)/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=6_final.def \
	    -rd gds=6_final.gds > 6_gds.log 2>&1 || { tail -20 6_gds.log; exit 1; }

.PHONY: eco-synth eco-final
eco-synth: $(ECO_DIR)/1_synth.v
eco-final: $(ECO_FINAL)/6_final.gds

# The placed-design check on the ECO's layout, with its longer chains
eco-floorplan-check: $(ECO_FINAL)/6_final.def
	CHECK_DEF=$(ECO_FINAL)/6_final.def openroad -exit -no_init scripts/check_floorplan.tcl

# Views of release 1.1, as the main flow's hand-off writes those of 1.0
ECO_HANDOFF := $(ECO_DIR)/handoff
eco-handoff: $(ECO_FINAL)/6_final.gds flow/handoff.tcl $(foreach mode,$(FLOW_MODES),constraints/$(FLOW_TOP).$(mode).sdc)
	rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(ECO_DIR)/handoff_model.sdc
	for view in slow fast $(FLOW_MODES); do \
	    case $$view in slow|fast) sdc=$(abspath $(ECO_DIR))/handoff_model.sdc ;; *) sdc=$(abspath constraints/$(FLOW_TOP).$$view.sdc) ;; esac; \
	    HANDOFF_VIEW=$$view HANDOFF_SDC=$$sdc HANDOFF_DIR=$(abspath $(ECO_HANDOFF)) FLOW_THREADS=$(HANDOFF_THREADS) \
	        FLOW_RESULTS_DIR=$(abspath $(ECO_FINAL)) $(PNR_RUN) flow/handoff.tcl > $(ECO_DIR)/handoff_$$view.log 2>&1 || \
	        { tail -20 $(ECO_DIR)/handoff_$$view.log; exit 1; }; \
	done
	for kind in odb def gds spef; do cp $(ECO_FINAL)/6_final.$$kind $(ECO_HANDOFF)/$(FLOW_TOP).$$kind; done
	@ls -l $(ECO_HANDOFF)

.PHONY: eco-floorplan-check eco-handoff

# The ECO's cells in red over the placed 1.0 cells
eco-image: $(ECO_FINAL)/6_final.def eco/eco_image.py
	@mkdir -p doc/images
	klayout -zz -r eco/eco_image.py -rd platform=$(PLATFORM_DIR) -rd start=$(FLOW_RESULTS)/6_final.def \
	    -rd final=$(ECO_FINAL)/6_final.def -rd image=doc/images/eco.png
.PHONY: eco-image

-include eco/bench.mk
