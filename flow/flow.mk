# Layout flow of poolet_rxe: make synth floorplan place cts route final, and flow-ci

FLOW_TOP ?= poolet_rxe
FLOW_RESULTS ?= build/flow
FLOW_RTL ?= $(wildcard rtl/rxe_pkg.sv) $(filter-out rtl/rxe_pkg.sv,$(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/poolet_rxe.func.sdc
FLOW_SHIFT_SDC ?= constraints/poolet_rxe.shift.sdc
FLOW_STAMPS := $(FLOW_RESULTS)/stamps

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := $(abspath flow)
# Pinned, so that placement and routing repeat from run to run
export FLOW_THREADS := 8
export DESIGN_TOP := $(FLOW_TOP)
export FLOW_SDC := $(abspath $(FLOW_SDC))
export FLOW_SHIFT_SDC := $(abspath $(FLOW_SHIFT_SDC))
export FLOW_NETLIST := $(abspath $(FLOW_RESULTS))/1_synth.v
export FLOW_RESULTS_DIR := $(abspath $(FLOW_RESULTS))
# Instance paths of the macros by role
export FLOW_METADATA ?= ^u_coherence\.
export FLOW_OUTGOING_BUFFER ?= ^u_outgoing_buffer\.
export FLOW_ARRIVING_BUFFER ?= ^u_arriving_buffer\.
export FLOW_SYNC_FIRST_STAGE ?= sync\.first_stage

# Content stamps: a stage reruns when the digest of its inputs changes, whatever their dates
define stamp
	@mkdir -p $(FLOW_STAMPS)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@printf '%s\n' $(FLOW_TOP) $(FLOW_THREADS) $(FLOW_METADATA) $(FLOW_OUTGOING_BUFFER) \
	    $(FLOW_ARRIVING_BUFFER) $(FLOW_SYNC_FIRST_STAGE) | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/setup.tcl flow/report.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(PNR_HOOKS)

$(FLOW_STAMPS)/synth.sum: $(FLOW_RTL) $(SYNTH_SCRIPT) $(FLOW_SDC) FORCE ; $(stamp)
$(FLOW_STAMPS)/floorplan.sum: $(FLOW_RESULTS)/1_synth.v flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_STAMPS)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_STAMPS)/cts.sum: $(FLOW_RESULTS)/3_place.odb flow/cts.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_STAMPS)/route.sum: $(FLOW_RESULTS)/4_cts.odb flow/global_route.tcl flow/routing_layers.tcl flow/detail_route.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(FLOW_STAMPS)/final.sum: $(FLOW_RESULTS)/5_route.odb flow/final.tcl flow/gds.py $(FLOW_COMMON) FORCE ; $(stamp)

$(FLOW_RESULTS)/1_synth.v: $(FLOW_STAMPS)/synth.sum
	$(SYNTH_RUN) $(abspath $@) $(FLOW_SDC) $(abspath $(FLOW_RTL)) > $(FLOW_RESULTS)/1_synth.log 2>&1 || { tail -20 $(FLOW_RESULTS)/1_synth.log; exit 1; }
	@grep -h 'FLOW-040' $(FLOW_RESULTS)/1_synth.log || true

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_RESULTS)/2_floorplan.log 2>&1 || { tail -20 $(FLOW_RESULTS)/2_floorplan.log; exit 1; }

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sum
	$(PNR_RUN) flow/place.tcl > $(FLOW_RESULTS)/3_place.log 2>&1 || { tail -20 $(FLOW_RESULTS)/3_place.log; exit 1; }
	@cat $(FLOW_RESULTS)/reports/3_place.rpt

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sum
	$(PNR_RUN) flow/cts.tcl > $(FLOW_RESULTS)/4_cts.log 2>&1 || { tail -20 $(FLOW_RESULTS)/4_cts.log; exit 1; }
	@cat $(FLOW_RESULTS)/reports/4_cts.rpt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sum
	$(PNR_RUN) flow/global_route.tcl > $(FLOW_RESULTS)/5_1_global_route.log 2>&1 || { tail -20 $(FLOW_RESULTS)/5_1_global_route.log; exit 1; }
	$(PNR_RUN) flow/detail_route.tcl > $(FLOW_RESULTS)/5_2_detail_route.log 2>&1 || { tail -20 $(FLOW_RESULTS)/5_2_detail_route.log; exit 1; }
	@cat $(FLOW_RESULTS)/reports/5_route.rpt

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.sum
	$(PNR_RUN) flow/final.tcl > $(FLOW_RESULTS)/6_final.log 2>&1 || { tail -20 $(FLOW_RESULTS)/6_final.log; exit 1; }
	cd $(FLOW_RESULTS) && klayout -zz -r $(FLOW_DIR)/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=6_final.def -rd gds=6_final.gds > 6_gds.log 2>&1 || { tail -20 6_gds.log; exit 1; }

.PHONY: synth floorplan place cts route final flow-ci flow-images flow-layout-image flow-congestion handoff eco FORCE
synth: $(FLOW_RESULTS)/1_synth.v
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# Full size as far as CI takes the flow today, with the floorplan check on the placed design
flow-ci: place
	CHECK_DEF=$(FLOW_RESULTS)/3_place.def openroad -exit -no_init scripts/check_floorplan.tcl

# Pictures of the floorplan and the placement for the documents. Cells vanish from the picture below about
# 4 pixels a micron, so it is drawn at that scale and then halved.
flow-images: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/2_floorplan.def IMAGE_OUT=$(FLOW_RESULTS)/floorplan.png IMAGE_CELLS=0 \
	    openroad -no_init -exit flow/images.tcl > $(FLOW_RESULTS)/images.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/3_place.def IMAGE_OUT=$(FLOW_RESULTS)/placement.png IMAGE_CELLS=1 \
	    openroad -no_init -exit flow/images.tcl >> $(FLOW_RESULTS)/images.log 2>&1
	klayout -zz -r flow/shrink_image.py -rd source=$(FLOW_RESULTS)/floorplan.png -rd target=doc/images/floorplan.png
	klayout -zz -r flow/shrink_image.py -rd source=$(FLOW_RESULTS)/placement.png -rd target=doc/images/placement.png

# The routed layout, signal wires over the cells
flow-layout-image: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/6_final.def IMAGE_OUT=$(FLOW_RESULTS)/layout.png IMAGE_CELLS=1 IMAGE_WIRES=1 \
	    openroad -no_init -exit flow/images.tcl > $(FLOW_RESULTS)/layout_image.log 2>&1
	klayout -zz -r flow/shrink_image.py -rd source=$(FLOW_RESULTS)/layout.png -rd target=doc/images/layout.png

# Routing congestion on M6 over the buffer column, after global routing and its repairs
flow-congestion: $(FLOW_RESULTS)/5_route.odb flow/congestion_image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_RESULTS)/5_1_global_route.def IMAGE_OUT=$(FLOW_RESULTS)/congestion.png \
	    openroad -threads 4 -no_init -exit flow/congestion_image.tcl > $(FLOW_RESULTS)/congestion_image.log 2>&1 || \
	    { tail -20 $(FLOW_RESULTS)/congestion_image.log; exit 1; }
	klayout -zz -r flow/shrink_image.py -rd source=$(FLOW_RESULTS)/congestion.png -rd target=doc/images/congestion.png

# Views for integration, from the final database: the routed database and its DEF, GDS, LEF, Liberty at SS and FF,
# netlist, SPEF and the constraints of each mode. Each corner's timing view is written in a session of its own, from
# the functional constraints without set_driving_cell. The views do not depend on the thread count.
FLOW_HANDOFF := $(FLOW_RESULTS)/handoff
FLOW_MODES := func shift capture
HANDOFF_THREADS ?= 3
handoff: $(FLOW_RESULTS)/6_final.gds flow/handoff.tcl $(foreach mode,$(FLOW_MODES),constraints/$(FLOW_TOP).$(mode).sdc)
	rm -rf $(FLOW_HANDOFF) && mkdir -p $(FLOW_HANDOFF)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(FLOW_RESULTS)/handoff_model.sdc
	for view in slow fast $(FLOW_MODES); do \
	    case $$view in slow|fast) sdc=$(abspath $(FLOW_RESULTS))/handoff_model.sdc ;; *) sdc=$(abspath constraints/$(FLOW_TOP).$$view.sdc) ;; esac; \
	    HANDOFF_VIEW=$$view HANDOFF_SDC=$$sdc HANDOFF_DIR=$(abspath $(FLOW_HANDOFF)) FLOW_THREADS=$(HANDOFF_THREADS) \
	        $(PNR_RUN) flow/handoff.tcl > $(FLOW_RESULTS)/handoff_$$view.log 2>&1 || \
	        { tail -20 $(FLOW_RESULTS)/handoff_$$view.log; exit 1; }; \
	done
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_HANDOFF)/$(FLOW_TOP).odb
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_HANDOFF)/$(FLOW_TOP).def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_HANDOFF)/$(FLOW_TOP).gds
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_HANDOFF)/$(FLOW_TOP).spef
	@ls -l $(FLOW_HANDOFF)

# A change to the final database, given as a script of edits in FLOW_ECO_EDITS
eco: $(FLOW_RESULTS)/6_final.gds
	FLOW_ECO_EDITS=$(abspath $(FLOW_ECO_EDITS)) $(PNR_RUN) flow/eco.tcl > $(FLOW_RESULTS)/7_eco.log 2>&1 || { tail -20 $(FLOW_RESULTS)/7_eco.log; exit 1; }
FORCE:
