include tools/tools.mk

.DEFAULT_GOAL := layout
.PHONY: ci synth layout floorplan power place picture spare-map floorplan-check \
	ci-flow ci-floorplan-check ci-equivalence layout-clean FORCE

ci:
	scripts/ci.sh

# synthesis
SYNTH_SOURCES = $(shell sed -e 's|//.*||' -e '/^ *+/d' -e '/^ *$$/d' $(SYNTH_FILES) 2>/dev/null)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(SYNTH_FILES) $(SYNTH_SOURCES) $(SYNTH_SDC) tools/synth.tcl FORCE
	@scripts/stamp.sh $@ "$(SYNTH_TOOL) $(SYNTH_LIBS)" $(filter-out FORCE,$^)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(synthesize)

# layout
# Each stage reads the database of the one before and writes its own .odb and .def. A stage runs
# again only when the hash of its inputs changes, so a touched but unchanged file costs nothing.
LAYOUT_DIR = build/layout
LAYOUT_RESULTS = $(LAYOUT_DIR)/results
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports
LAYOUT_LOGS = $(LAYOUT_DIR)/logs
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
FLOW_SETUP = flow/config.tcl flow/setup.tcl

$(LAYOUT_DIR)/%: THREADS = 8
spare-map floorplan-check: THREADS = 8

# $(call layout_stage,ENVIRONMENT,SCRIPT)
define layout_stage
	@mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	@start=$$(date +%s); \
	RESULTS=$(LAYOUT_RESULTS) REPORTS=$(LAYOUT_REPORTS) SDC=$(LAYOUT_SDC) $(1) \
		$(LAYOUT_RUN) -log $(LAYOUT_LOGS)/$(basename $(notdir $@)).log $(2) > /dev/null \
		|| { rm -f $@; tail -n 30 $(LAYOUT_LOGS)/$(basename $(notdir $@)).log; exit 1; }; \
	echo "layout: $(basename $(notdir $@)) in $$(( $$(date +%s) - start )) s" \
		| tee -a $(LAYOUT_REPORTS)/times.txt
endef

layout: $(LAYOUT_RESULTS)/3_placed.odb
floorplan: $(LAYOUT_RESULTS)/1_floorplan.odb
power: $(LAYOUT_RESULTS)/2_power.odb
place: $(LAYOUT_RESULTS)/3_placed.odb

$(LAYOUT_STAMPS)/floorplan.sha: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOW_SETUP) flow/floorplan.tcl \
		flow/scan_swap.tcl FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_RUN)" $(filter-out FORCE,$^)

$(LAYOUT_RESULTS)/1_floorplan.odb: $(LAYOUT_STAMPS)/floorplan.sha
	$(call layout_stage,NETLIST=$(LAYOUT_NETLIST),flow/floorplan.tcl)

$(LAYOUT_STAMPS)/power.sha: $(LAYOUT_RESULTS)/1_floorplan.odb $(LAYOUT_SDC) $(FLOW_SETUP) \
		flow/power_grid.tcl FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_RUN)" $(filter-out FORCE,$^)

$(LAYOUT_RESULTS)/2_power.odb: $(LAYOUT_STAMPS)/power.sha
	$(call layout_stage,INPUT_DB=$(LAYOUT_RESULTS)/1_floorplan.odb,flow/power_grid.tcl)

$(LAYOUT_STAMPS)/place_global.sha: $(LAYOUT_RESULTS)/2_power.odb $(LAYOUT_SDC) $(FLOW_SETUP) \
		flow/place_global.tcl flow/trace.tcl flow/checks.tcl flow/spares.tcl flow/scan_stitch.tcl FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_RUN)" $(filter-out FORCE,$^)

$(LAYOUT_RESULTS)/3_global.odb: $(LAYOUT_STAMPS)/place_global.sha
	$(call layout_stage,INPUT_DB=$(LAYOUT_RESULTS)/2_power.odb,flow/place_global.tcl)

$(LAYOUT_STAMPS)/place_detail.sha: $(LAYOUT_RESULTS)/3_global.odb $(LAYOUT_SDC) $(FLOW_SETUP) \
		flow/place_detail.tcl flow/checks.tcl FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_RUN)" $(filter-out FORCE,$^)

$(LAYOUT_RESULTS)/3_placed.odb: $(LAYOUT_STAMPS)/place_detail.sha
	$(call layout_stage,INPUT_DB=$(LAYOUT_RESULTS)/3_global.odb,flow/place_detail.tcl)

# pictures are drawn by the open viewer from the DEF
picture: runs/placed.png

runs/placed.png: $(LAYOUT_RESULTS)/3_placed.odb flow/picture.tcl
	mkdir -p runs
	DEF=$(LAYOUT_RESULTS)/3_placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_LOGS)/picture.log; exit 1; }

# floorplan, scan and spare-cell targets on the placed design
spare-map: $(LAYOUT_RESULTS)/3_placed.odb scripts/spare_map.tcl
	$(call layout_stage,INPUT_DB=$(LAYOUT_RESULTS)/3_placed.odb,scripts/spare_map.tcl)

floorplan-check: $(LAYOUT_RESULTS)/3_placed.odb scripts/check_floorplan.tcl
	$(call layout_stage,INPUT_DB=$(LAYOUT_RESULTS)/3_placed.odb,scripts/check_floorplan.tcl)

# continuous integration
ci-flow: $(LAYOUT_RESULTS)/3_placed.odb
	mkdir -p $(LAYOUT_DIR)/ci
	cp $(LAYOUT_RESULTS)/3_placed.def $(LAYOUT_DIR)/ci/placed.def

ci-floorplan-check: floorplan-check spare-map

ci-equivalence: $(LAYOUT_RESULTS)/3_placed.odb
	$(call check_equivalence,$(LAYOUT_RESULTS)/3_placed.v,$(LAYOUT_DIR)/equivalence)

layout-clean:
	rm -rf $(LAYOUT_RESULTS) $(LAYOUT_REPORTS) $(LAYOUT_LOGS) $(LAYOUT_STAMPS) $(LAYOUT_DIR)/ci

FORCE:
