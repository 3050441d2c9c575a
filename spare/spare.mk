# Release 1.2: spare modules on the release 1.1 database, placed and tied without moving a 1.1 cell or wire

SPARE_DIR ?= build/spare
SPARE_FINAL := $(SPARE_DIR)/final
SPARE_STAMPS := $(SPARE_DIR)/stamps
SPARE_LEF = $(ECO_LEF)
SPARE_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SPARE_RUN = FLOW_RESULTS_DIR=$(abspath $(SPARE_DIR)) SPARE_START=$(abspath $(ECO_FINAL))/6_final.odb $(PNR_RUN)

define spare_stamp
	@mkdir -p $(SPARE_STAMPS)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SPARE_STAMPS)/ties.sum: $(ECO_FINAL)/6_final.def spare/module.json spare/plan.py spare/avoid.py spare/place.tcl \
    spare/hold_nets.py spare/route_ties.tcl spare/splice.py $(FLOW_COMMON) $(SPARE_HOOKS) $(ROUTER_MESSAGES) FORCE ; $(spare_stamp)
$(SPARE_STAMPS)/final.sum: $(SPARE_STAMPS)/ties.sum spare/final.tcl flow/gds.py $(SPARE_HOOKS) FORCE ; $(spare_stamp)

# Plan, placement and the routing of the tie nets, in rounds. The plan takes the free-site map, and each module's
# window; the modules go in with fill and decap put back around them; the tie nets are routed in a scratch session
# in which every other net is held as special wiring, and their wiring is spliced into the placed DEF. A module
# whose pins the router finds shut in by 1.1 wiring, or which a router marker names, gets its window barred in the
# next round.
SPARE_ROUNDS := 5
$(SPARE_DIR)/8_2_ties.def: $(SPARE_STAMPS)/ties.sum $(ECO_FINAL)/6_final.gds
	@mkdir -p $(SPARE_DIR)/reports && rm -f $(SPARE_DIR)/avoid.txt && touch $(SPARE_DIR)/avoid.txt
	@for round in $$(seq 1 $(SPARE_ROUNDS)); do \
	  echo "spare round $$round"; \
	  python3 spare/plan.py $(ECO_FINAL)/6_final.def spare/module.json $(SPARE_DIR) $(SPARE_DIR)/avoid.txt \
	      $(SPARE_LEF) > $(SPARE_DIR)/plan.log 2>&1 || { cat $(SPARE_DIR)/plan.log; exit 1; }; \
	  cat $(SPARE_DIR)/plan.log; \
	  $(SPARE_RUN) spare/place.tcl > $(SPARE_DIR)/8_1_place.log 2>&1 || { tail -20 $(SPARE_DIR)/8_1_place.log; exit 1; }; \
	  grep '^spare:' $(SPARE_DIR)/8_1_place.log; \
	  python3 spare/hold_nets.py $(SPARE_DIR)/8_1_place.def $(SPARE_DIR)/8_2_held.def $(SPARE_TECH_LEF) \
	      > $(SPARE_DIR)/8_2_held.log 2>&1 || { cat $(SPARE_DIR)/8_2_held.log; exit 1; }; \
	  cat $(SPARE_DIR)/8_2_held.log; \
	  rm -f $(SPARE_DIR)/reports/8_2_route_drc.rpt; \
	  if $(SPARE_RUN) spare/route_ties.tcl > $(SPARE_DIR)/8_2_route.log 2>&1; then \
	    grep '^spare:' $(SPARE_DIR)/8_2_route.log; \
	    python3 spare/splice.py $(SPARE_DIR)/8_1_place.def $(SPARE_DIR)/8_2_routed.def $@ \
	        > $(SPARE_DIR)/8_2_splice.log 2>&1 || { cat $(SPARE_DIR)/8_2_splice.log; exit 1; }; \
	    cat $(SPARE_DIR)/8_2_splice.log; \
	    exit 0; \
	  fi; \
	  cp $(SPARE_DIR)/8_2_route.log $(SPARE_DIR)/8_2_route_round$$round.log; \
	  python3 spare/avoid.py $(SPARE_DIR)/8_2_route.log $(SPARE_DIR)/reports/8_2_route_drc.rpt $(SPARE_DIR)/spare_plan.json \
	      >> $(SPARE_DIR)/avoid.txt \
	      || { tail -20 $(SPARE_DIR)/8_2_route.log; exit 1; }; \
	done; \
	echo "spare: the tie nets did not route in $(SPARE_ROUNDS) rounds"; exit 1

# Extraction, reports and the final views under final/, named as the flow names them
$(SPARE_FINAL)/6_final.def: $(SPARE_STAMPS)/final.sum $(SPARE_DIR)/8_2_ties.def
	$(SPARE_RUN) spare/final.tcl > $(SPARE_DIR)/8_3_final.log 2>&1 || { tail -20 $(SPARE_DIR)/8_3_final.log; exit 1; }
	@grep '^spare:' $(SPARE_DIR)/8_3_final.log
	cp $(SPARE_DIR)/spare_map.csv $(SPARE_FINAL)/spare_map.csv
	@cat $(SPARE_DIR)/reports/8_spare.rpt

$(SPARE_FINAL)/6_final.gds: $(SPARE_STAMPS)/final.sum $(SPARE_FINAL)/6_final.def
	cd $(SPARE_FINAL) && klayout -zz -r $(FLOW_DIR)/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=6_final.def \
	    -rd gds=6_final.gds > 6_gds.log 2>&1 || { tail -20 6_gds.log; exit 1; }

.PHONY: spare-final
spare-final: $(SPARE_FINAL)/6_final.gds

# The own check of the spare layout, and the bad inputs it must fail
SPARE_REPORTS ?= $(SPARE_DIR)/reports
SPARE_MODULE ?= spare/module.json
SPARE_CASES := $(SPARE_DIR)/cases

.PHONY: spare-check spare-check-cases

# dont-touch is kept in the database alone, so the layout tool dumps the facts and Python judges them
spare-check:
	@mkdir -p $(SPARE_REPORTS)
	@SPARE_DB=$(SPARE_FINAL)/6_final.odb SPARE_FACTS=$(SPARE_REPORTS)/spare_facts.txt \
	    $(PNR_RUN) scripts/spare_facts.tcl > $(SPARE_REPORTS)/spare_facts.log 2>&1 \
	    || { echo "CHECK spare_check not_run - FAIL"; tail -3 $(SPARE_REPORTS)/spare_facts.log | sed 's/^/  /'; exit 1; }
	@python3 scripts/check_spares.py $(SPARE_REPORTS)/spare_facts.txt $(SPARE_MODULE) \
	    | tee $(SPARE_REPORTS)/spare_check.rpt; exit $${PIPESTATUS[0]}

spare_case = $(MAKE) --no-print-directory spare-check SPARE_FINAL=$(SPARE_CASES)/$(1) SPARE_REPORTS=$(SPARE_CASES)/$(1)

spare-check-cases: CHECK_CASES = $(SPARE_CASES)
spare-check-cases:
	@mkdir -p $(SPARE_CASES)/missing
	@for case in module_removed output_wired; do \
	  SPARE_DB=$(SPARE_FINAL)/6_final.odb SPARE_CASE=$$case SPARE_CASE_OUT=$(SPARE_CASES)/$$case \
	      $(PNR_RUN) tests/cases/spare_databases.tcl > $(SPARE_CASES)/$$case.tcl.log 2>&1 \
	      || { tail -5 $(SPARE_CASES)/$$case.tcl.log; exit 1; }; \
	  grep '^spare case' $(SPARE_CASES)/$$case.tcl.log; \
	done
	$(call expect_failure,spare_module_removed,^CHECK spare_modules [0-9]+ [0-9]+ FAIL,$(call spare_case,module_removed))
	@grep -E '^CHECK spare_(count|radius)_' $(SPARE_CASES)/spare_module_removed.log | sed 's/^/  /'
	$(call expect_failure,spare_output_wired,^CHECK spare_outputs_loaded [1-9][0-9]* 0 FAIL,$(call spare_case,output_wired))
	$(call expect_failure,spare_missing,not_run - FAIL,$(call spare_case,missing))
	@head -n 100 $(SPARE_CASES)/module_removed/spare_facts.txt > $(SPARE_CASES)/truncated_facts.txt
	$(call expect_failure,spare_truncated,not_run - FAIL,python3 scripts/check_spares.py $(SPARE_CASES)/truncated_facts.txt $(SPARE_MODULE))
	$(call expect_failure,own_pending_unlisted,^FAIL not in signoff/pending,python3 scripts/own_pending.py tests/cases/own_pending_unlisted.log signoff/pending)

# Views of release 1.2, as eco-handoff writes those of 1.1, with the spare map for the chip team
SPARE_HANDOFF := $(SPARE_DIR)/handoff

.PHONY: spare-handoff
spare-handoff: $(SPARE_FINAL)/6_final.gds flow/handoff.tcl $(foreach mode,$(FLOW_MODES),constraints/$(FLOW_TOP).$(mode).sdc)
	test -s $(SPARE_FINAL)/spare_map.csv
	rm -rf $(SPARE_HANDOFF) && mkdir -p $(SPARE_HANDOFF)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(SPARE_DIR)/handoff_model.sdc
	for view in slow fast $(FLOW_MODES); do \
	    case $$view in slow|fast) sdc=$(abspath $(SPARE_DIR))/handoff_model.sdc ;; *) sdc=$(abspath constraints/$(FLOW_TOP).$$view.sdc) ;; esac; \
	    HANDOFF_VIEW=$$view HANDOFF_SDC=$$sdc HANDOFF_DIR=$(abspath $(SPARE_HANDOFF)) FLOW_THREADS=$(HANDOFF_THREADS) \
	        FLOW_RESULTS_DIR=$(abspath $(SPARE_FINAL)) $(PNR_RUN) flow/handoff.tcl > $(SPARE_DIR)/handoff_$$view.log 2>&1 || \
	        { tail -20 $(SPARE_DIR)/handoff_$$view.log; exit 1; }; \
	done
	for kind in odb def gds spef; do cp $(SPARE_FINAL)/6_final.$$kind $(SPARE_HANDOFF)/$(FLOW_TOP).$$kind; done
	cp $(SPARE_FINAL)/spare_map.csv $(SPARE_HANDOFF)/$(FLOW_TOP)_spare_map.csv
	@ls -l $(SPARE_HANDOFF)

# The placed-design check on the layout with spares
.PHONY: spare-floorplan-check
spare-floorplan-check: $(SPARE_FINAL)/6_final.def
	CHECK_DEF=$(SPARE_FINAL)/6_final.def openroad -exit -no_init scripts/check_floorplan.tcl

# The spares in red over the release 1.1 cells
.PHONY: spare-image
spare-image: $(SPARE_FINAL)/6_final.def eco/eco_image.py
	@mkdir -p doc/images
	klayout -zz -r eco/eco_image.py -rd platform=$(PLATFORM_DIR) -rd start=$(ECO_FINAL)/6_final.def \
	    -rd final=$(SPARE_FINAL)/6_final.def -rd image=doc/images/spare.png
