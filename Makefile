# the ASAP7 platform and a Python with the layout viewer's module, where this machine installs them
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= $(firstword $(wildcard /opt/eda/bin/python3) python3)

# the speed grade: grades/$(GRADE).tcl holds all that differs between grades (core_clk's period, the Vt
# plan, the clock plan), the constraints and the flow read it, and each grade but the first builds in a
# folder of its own
GRADE ?= 900mhz
export GRADE
ifeq ($(wildcard grades/$(GRADE).tcl),)
$(error no speed grade $(GRADE): grades/$(GRADE).tcl is missing)
endif
GRADE_DIR = $(if $(filter 900mhz,$(GRADE)),build,build/$(GRADE))
GRADE_SUFFIX = $(if $(filter 900mhz,$(GRADE)),,_$(GRADE))

# the stepping: steppings/$(STEPPING).tcl holds what differs between full-mask steppings of the same die
# and pins, and the flow reads it after the grade's file; stepping A's RTL is rtl/, a later stepping's its
# own tree, and each later stepping builds under its grade's folder
STEPPING ?= a
export STEPPING
ifeq ($(wildcard steppings/$(STEPPING).tcl),)
$(error no stepping $(STEPPING): steppings/$(STEPPING).tcl is missing)
endif
STEPPING_A = $(filter a,$(STEPPING))

# the outline: outlines/$(OUTLINE).tcl holds its size, bands, macro places and pin edges; the wide outline
# is stepping A's and B0's, and another outline is a derivative of stepping B0 at 900 MHz, a level of its
# own (carnelian_mot_$(OUTLINE)) in a folder of its own
OUTLINE ?= wide
export OUTLINE
ifeq ($(wildcard outlines/$(OUTLINE).tcl),)
$(error no outline $(OUTLINE): outlines/$(OUTLINE).tcl is missing)
endif
OUTLINE_WIDE = $(filter wide,$(OUTLINE))
ifeq ($(OUTLINE_WIDE),)
ifneq ($(GRADE) $(STEPPING),900mhz b0)
$(error the $(OUTLINE) outline is a derivative of stepping B0 at 900 MHz: give STEPPING=b0 and GRADE=900mhz)
endif
endif
# PIN_TRIAL=1 builds the level again in a folder of its own, with the pin placer's own pins, as a trial of
# what the layout owes to the pins that it is given
BUILD_DIR = $(GRADE_DIR)$(if $(STEPPING_A),,/$(STEPPING))$(if $(OUTLINE_WIDE),,/$(OUTLINE))$(if $(PIN_TRIAL),/pin_trial)
STEPPING_SUFFIX = $(if $(STEPPING_A),,_$(STEPPING))
# the name of the level: carnelian_mot, then the grade and stepping, or the derivative's outline
LEVEL_SUFFIX = $(if $(OUTLINE_WIDE),$(GRADE_SUFFIX)$(STEPPING_SUFFIX),_$(OUTLINE))
RTL_FILES ?= $(if $(STEPPING_A),rtl/files.f,rtl_$(STEPPING)/files.f)
# the level whose floorplan gives every other level its pins: the 900 MHz grade of stepping A
PIN_LEVEL = $(and $(filter 900mhz,$(GRADE)),$(STEPPING_A))

include tools/tools.mk

.DEFAULT_GOAL := layout
.PHONY: ci synth layout floorplan power place picture spare-map floorplan-check signoff-1ghz signoff-all signoff-b0 check-pins check-pins-bad \
	ci-flow ci-floorplan-check ci-equivalence layout-clean FORCE \
	cts route final gds views signoff signoff-level signoff-quick signoff-power routed-picture

ci:
	scripts/ci.sh

# synthesis
SYNTH_SOURCES = $(shell sed -e 's|//.*||' -e '/^ *+/d' -e '/^ *$$/d' $(SYNTH_FILES) 2>/dev/null)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(SYNTH_FILES) $(SYNTH_SOURCES) $(SYNTH_SDC) grades/$(GRADE).tcl tools/synth.tcl FORCE
	@scripts/stamp.sh $@ "$(SYNTH_TOOL) $(SYNTH_LIBS)" $(filter-out FORCE,$^)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(synthesize)

# layout
# Each stage reads the database of the one before and writes its own .odb and .def. A stage runs
# again only when the hash of its inputs changes, so a touched but unchanged file costs nothing.
LAYOUT_DIR = $(BUILD_DIR)/layout
LAYOUT_RESULTS = $(LAYOUT_DIR)/results
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports
LAYOUT_LOGS = $(LAYOUT_DIR)/logs
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/func.sdc
FLOW_SETUP = flow/config.tcl flow/setup.tcl tools/layout_settings.tcl grades/$(GRADE).tcl steppings/$(STEPPING).tcl \
	outlines/$(OUTLINE).tcl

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

# every level of the wide outline but the 900 MHz grade of stepping A and a pin trial takes its pins from that
# level's floorplan
PINS_FROM = $(if $(or $(PIN_LEVEL),$(PIN_TRIAL),$(if $(OUTLINE_WIDE),,derivative)),,build/layout/results/1_floorplan.def)

ifneq ($(PINS_FROM),)
$(PINS_FROM): FORCE
	$(MAKE) floorplan GRADE=900mhz STEPPING=a
endif

$(LAYOUT_STAMPS)/floorplan.sha: $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(FLOW_SETUP) flow/floorplan.tcl \
		flow/scan_swap.tcl flow/pins_from.tcl $(PINS_FROM) FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_RUN)" $(filter-out FORCE,$^)

$(LAYOUT_RESULTS)/1_floorplan.odb: $(LAYOUT_STAMPS)/floorplan.sha
	$(call layout_stage,NETLIST=$(LAYOUT_NETLIST) $(if $(PINS_FROM),PINS_FROM=$(PINS_FROM)),flow/floorplan.tcl)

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

# clock tree, routing and final outputs
# these stages time both modes at the slow and the fast corner
LAYOUT_MODES = constraints/func.sdc constraints/shift.sdc
ROUTE_SETUP = flow/config.tcl flow/setup_corners.tcl flow/trace.tcl flow/checks.tcl flow/reports.tcl \
	grades/$(GRADE).tcl steppings/$(STEPPING).tcl outlines/$(OUTLINE).tcl

cts: $(LAYOUT_RESULTS)/4_cts.odb

$(LAYOUT_STAMPS)/cts.sha: $(LAYOUT_RESULTS)/3_placed.odb $(LAYOUT_MODES) $(ROUTE_SETUP) flow/clock_tree.tcl FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_RUN)" $(filter-out FORCE,$^)

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_STAMPS)/cts.sha
	$(call layout_stage,INPUT_DB=$(LAYOUT_RESULTS)/3_placed.odb,flow/clock_tree.tcl)

route: $(LAYOUT_RESULTS)/5_route.odb

$(LAYOUT_STAMPS)/global_route.sha: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_MODES) $(ROUTE_SETUP) flow/global_route.tcl FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_RUN)" $(filter-out FORCE,$^)

$(LAYOUT_RESULTS)/5_global_route.odb: $(LAYOUT_STAMPS)/global_route.sha
	$(call layout_stage,INPUT_DB=$(LAYOUT_RESULTS)/4_cts.odb,flow/global_route.tcl)

$(LAYOUT_STAMPS)/detailed_route.sha: $(LAYOUT_RESULTS)/5_global_route.odb $(LAYOUT_MODES) $(ROUTE_SETUP) \
		flow/detailed_route.tcl FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_RUN)" $(filter-out FORCE,$^)

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_STAMPS)/detailed_route.sha
	$(call layout_stage,INPUT_DB=$(LAYOUT_RESULTS)/5_global_route.odb,flow/detailed_route.tcl)

# the routed database's ECO stage before the final stage, which routes only the nets it touches: the wide
# outline mends the focus check's floors and the gated banks near the skew bound, and a derivative slew
# and load on its extracted routes
ROUTED_DB = $(LAYOUT_RESULTS)/5_repair.odb
ROUTE_REPAIR = flow/$(if $(OUTLINE_WIDE),floor_repair,route_repair).tcl

$(LAYOUT_STAMPS)/route_repair.sha: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_MODES) $(ROUTE_SETUP) $(ROUTE_REPAIR) FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_RUN)" $(filter-out FORCE,$^)

$(LAYOUT_RESULTS)/5_repair.odb: $(LAYOUT_STAMPS)/route_repair.sha
	$(call layout_stage,INPUT_DB=$(LAYOUT_RESULTS)/5_route.odb,$(ROUTE_REPAIR))

final: $(LAYOUT_RESULTS)/6_final.odb

$(LAYOUT_STAMPS)/final.sha: $(ROUTED_DB) $(LAYOUT_MODES) $(ROUTE_SETUP) flow/final.tcl FORCE
	@scripts/stamp.sh $@ "$(LAYOUT_RUN)" $(filter-out FORCE,$^)

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_STAMPS)/final.sha
	$(call layout_stage,INPUT_DB=$(ROUTED_DB),flow/final.tcl)

# the GDS is merged from the DEF and the kit's cell layouts by the open layout viewer's module; the
# SRAMs have no layout and stay empty cells
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_CELL_GDS = $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(if $(STEPPING_A),,$(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds)

gds: $(LAYOUT_RESULTS)/6_final.gds

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(LAYOUT_RESULTS)/6_final.def --lyt $(KIT_DIR)/KLayout/asap7.lyt \
		--lef $(SYNTH_LEFS) --gds $(KIT_CELL_GDS) --empty 'fakeram*' --top $(TOP) --out $@ \
		> $(LAYOUT_LOGS)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(LAYOUT_LOGS)/gds.log; exit 1; }

# hand-off views
# each corner's timing model is written in a session of its own, from constraints without the
# driving cell, which would otherwise count into every arc
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEW_CORNERS = slow fast

views: $(VIEWS_DIR)/$(TOP).lef

$(VIEWS_DIR)/$(TOP).lef: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_MODES) \
		$(ROUTE_SETUP) flow/views.tcl scripts/spare_map.tcl
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' constraints/func.sdc > $(VIEWS_DIR)/func_views.sdc
	@for corner in $(VIEW_CORNERS); do \
		RESULTS=$(LAYOUT_RESULTS) REPORTS=$(LAYOUT_REPORTS) INPUT_DB=$(LAYOUT_RESULTS)/6_final.odb \
		VIEWS=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SDC=$(VIEWS_DIR)/func_views.sdc \
			$(LAYOUT_RUN) -log $(LAYOUT_LOGS)/views_$$corner.log flow/views.tcl > /dev/null \
			|| { tail -n 30 $(LAYOUT_LOGS)/views_$$corner.log; exit 1; }; \
	done
	cp $(LAYOUT_RESULTS)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(LAYOUT_RESULTS)/6_final.v $(VIEWS_DIR)/$(TOP).v
	cp $(LAYOUT_RESULTS)/6_final.spef $(VIEWS_DIR)/$(TOP).spef
	cp $(LAYOUT_RESULTS)/6_final_func.sdc $(VIEWS_DIR)/$(TOP)_func.sdc
	cp $(LAYOUT_RESULTS)/6_final_shift.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
	cp $(LAYOUT_REPORTS)/scan_chains.txt $(VIEWS_DIR)/$(TOP)_scan_chains.txt
	INPUT_DB=$(LAYOUT_RESULTS)/6_final.odb REPORTS=$(VIEWS_DIR) $(LAYOUT_RUN) scripts/spare_map.tcl \
		> $(LAYOUT_LOGS)/views_spare_map.log 2>&1 || { tail -n 20 $(LAYOUT_LOGS)/views_spare_map.log; exit 1; }
	mv $(VIEWS_DIR)/spare_map.txt $(VIEWS_DIR)/$(TOP)_spare_map.txt

# sign-off
# the grid's feed points follow the outline, so they are copied into the configuration first
SIGNOFF_CONFIG = signoff/carnelian_mot$(LEVEL_SUFFIX).toml

# a grade's design description gives core_clk the grade's period; a later stepping's names its own RTL
# and bench, in the folder of the 900 MHz grade, which the description of another grade points at its own
GRADE_DESIGN = $(if $(PIN_LEVEL),design.json,$(BUILD_DIR)/design.json)
STEPPING_DESIGN = $(if $(STEPPING_A),design.json,design_$(STEPPING).json)
STEPPING_BENCH = $(if $(STEPPING_A),,$(BUILD_DIR)/tb/carnelian_mot_tb.sv)

$(BUILD_DIR)/design.json: $(STEPPING_DESIGN) $(STEPPING_BENCH) grades/$(GRADE).tcl scripts/grade_design.tcl
	@mkdir -p $(@D)
	sed 's|"build/$(STEPPING)/|"$(BUILD_DIR)/|' $(STEPPING_DESIGN) > $@.stepping
	tclsh scripts/grade_design.tcl $@.stepping grades/$(GRADE).tcl $@ || { rm -f $@ $@.stepping; exit 1; }
	rm -f $@.stepping

# a later stepping's bench is the frozen bench with revision A1's patch, since its function is revision A1's
ifneq ($(STEPPING_BENCH),)
$(STEPPING_BENCH): tb/carnelian_mot_tb.sv eco/tb_a1.patch
	mkdir -p $(@D)
	patch -s -p1 -o - tb/carnelian_mot_tb.sv < eco/tb_a1.patch > $@ || { rm -f $@; exit 1; }
endif

signoff-power: $(LAYOUT_RESULTS)/2_power.odb
	tclsh flow/power_sources.tcl $(SIGNOFF_CONFIG) $(LAYOUT_RESULTS)/power_sources.toml

signoff-quick: final gds signoff-power $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(BUILD_DIR)/signoff/quick

# SIGNOFF_FLAGS=--record renews runs/signoff.csv; the project's own checks run whatever the verdict.
# A grade's sign-off is that of its base layout, then revision A1's on it; a grade other than the 900 MHz
# grade also compares its pins with the 900 MHz grade's
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

signoff:
	$(if $(or $(PIN_LEVEL),$(if $(OUTLINE_WIDE),,derivative)),,$(MAKE) views GRADE=900mhz STEPPING=a)
	status=0; $(MAKE) signoff-level || status=1; \
	$(if $(STEPPING_A),$(MAKE) signoff-a1 || status=1;) \
	exit $$status

signoff-level: final gds views signoff-power $(GRADE_DESIGN)
	status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) checks SCAN_NETLIST=$(LAYOUT_RESULTS)/6_final.v FIGURES_DEF=$(LAYOUT_RESULTS)/6_final.def || status=1; \
	$(MAKE) check-focus || status=1; \
	$(MAKE) check-equivalence-final || status=1; \
	$(MAKE) path-record || status=1; \
	$(if $(PIN_LEVEL),,$(MAKE) check-pins || status=1;) \
	$(if $(STEPPING_A),,$(MAKE) power-report || status=1;) \
	exit $$status

# a level other than the 900 MHz grade of stepping A compares its pins with that level's views, which its
# sign-off builds first
signoff-1ghz:
	$(MAKE) views GRADE=900mhz
	$(MAKE) signoff GRADE=1ghz

# both grades with their revision A1: every layout and view first, then the four sign-offs, two side by
# side, each one's output in one piece; four side by side ran out of memory (run full-13)
GRADES = 900mhz 1ghz

signoff-all:
	$(MAKE) views GRADE=900mhz
	$(MAKE) -j 2 $(addprefix part-prepare-,$(GRADES))
	$(MAKE) -j 2 -O $(addprefix part-level-,$(GRADES)) $(addprefix part-a1-,$(GRADES))

# stepping B0 of both grades, two side by side, after stepping A's views whose pins both compare with
signoff-b0:
	$(MAKE) views GRADE=900mhz STEPPING=a
	$(MAKE) -j 2 -O part-b0-900mhz part-b0-1ghz

part-b0-%:
	$(MAKE) signoff GRADE=$* STEPPING=b0

part-prepare-%:
	$(MAKE) views a1 a1-layout a1-synth cell-shim GRADE=$*

part-level-%:
	$(MAKE) signoff-level GRADE=$*

part-a1-%:
	$(MAKE) signoff-a1 GRADE=$*

# pins and outline of the grade's LEF against the 900 MHz grade's, both built before
BASE_LEF = build/layout/views/$(TOP).lef
GRADE_LEF = $(LAYOUT_DIR)/views/$(TOP).lef

# $(call compare_pins,LEF,FOLDER)
define compare_pins
	@mkdir -p $(2)
	@tclsh scripts/compare_pins.tcl $(BASE_LEF) $(1) > $(2)/pins.log 2>&1; echo "exit status $$?" >> $(2)/pins.log
	@scripts/check_verdict.sh check-pins "$(1)=$(2)/pins.log"
endef

# a derivative's pins against its own outline's plan of edges and layers
ifeq ($(OUTLINE_WIDE),)
check-pins:
	@mkdir -p $(CHECKS_DIR)/pins
	@tclsh scripts/check_pin_sides.tcl $(GRADE_LEF) outlines/$(OUTLINE).tcl > $(CHECKS_DIR)/pins/pins.log 2>&1; \
		echo "exit status $$?" >> $(CHECKS_DIR)/pins/pins.log
	@scripts/check_verdict.sh check-pins "$(GRADE_LEF)=$(CHECKS_DIR)/pins/pins.log"
else
check-pins:
	$(call compare_pins,$(GRADE_LEF),$(CHECKS_DIR)/pins)
endif

# one pin moved along its edge
check-pins-bad:
	@mkdir -p $(CHECKS_DIR)/pins_bad
	@tests/faults/move_pin.sh $(GRADE_LEF) $(CHECKS_DIR)/pins_bad/$(TOP).lef
	$(call compare_pins,$(CHECKS_DIR)/pins_bad/$(TOP).lef,$(CHECKS_DIR)/pins_bad)

# worst paths and hold buffers of the routed layout for the run record, one corner and mode a session,
# and the SLVT share by unit as synthesized and as routed:
# $(call path_record,CORNER,SDC,max|min,NAME,RESULTS,FOLDER)
PATHS_DIR = $(CHECKS_DIR)/paths

define path_record
	@RESULTS=$(5) REPORTS=$(6) INPUT_DB=$(5)/6_final.odb VIEW_CORNER=$(1) \
		VIEW_SDC=$(2) PATH_DELAY=$(3) PATH_REPORT=$(6)/$(4).txt $(LAYOUT_RUN) flow/path_record.tcl \
		> $(6)/$(4).log 2>&1 || { tail -n 20 $(6)/$(4).log; exit 1; }
endef

path-record: THREADS = $(CHECK_THREADS)
path-record:
	@mkdir -p $(PATHS_DIR)
	$(call path_record,slow,constraints/func.sdc,max,setup_func_slow,$(LAYOUT_RESULTS),$(PATHS_DIR))
	$(call path_record,fast,constraints/func.sdc,min,hold_func_fast,$(LAYOUT_RESULTS),$(PATHS_DIR))
	$(call path_record,fast,constraints/shift.sdc,min,hold_shift_fast,$(LAYOUT_RESULTS),$(PATHS_DIR))
	@tclsh scripts/vt_by_unit.tcl $(LAYOUT_RESULTS)/1_floorplan.def $(LAYOUT_RESULTS)/6_final.def > $(PATHS_DIR)/slvt_by_unit.txt
	@cat $(PATHS_DIR)/setup_func_slow.txt $(PATHS_DIR)/hold_func_fast.txt $(PATHS_DIR)/hold_shift_fast.txt \
		$(PATHS_DIR)/slvt_by_unit.txt

# wire cost of the solver loop's worst paths on the placed layout: each path's slack with no wire
# capacitance less its slack with the placement's estimate (specification, Solver loop)
.PHONY: loop-wires
LOOP_DIR = $(CHECKS_DIR)/loop

loop-wires: THREADS = $(CHECK_THREADS)
loop-wires: $(LAYOUT_RESULTS)/3_placed.odb
	@mkdir -p $(LOOP_DIR)
	@RESULTS=$(LOOP_DIR) REPORTS=$(LOOP_DIR) SDC=$(LAYOUT_SDC) INPUT_DB=$(LAYOUT_RESULTS)/3_placed.odb \
		$(LAYOUT_RUN) scripts/loop_wires.tcl > $(LOOP_DIR)/placed.log 2>&1 || { tail -n 20 $(LOOP_DIR)/placed.log; exit 1; }
	@ends=$$(awk '/^loop wires: placed/ {printf "%s %s %s ", $$4, $$5, $$6}' $(LOOP_DIR)/placed.log); \
		RESULTS=$(LOOP_DIR) REPORTS=$(LOOP_DIR) SDC=$(LAYOUT_SDC) INPUT_DB=$(LAYOUT_RESULTS)/3_placed.odb \
		LOOP_ENDS="$$ends" $(LAYOUT_RUN) scripts/loop_wires.tcl > $(LOOP_DIR)/unwired.log 2>&1 \
		|| { tail -n 20 $(LOOP_DIR)/unwired.log; exit 1; }
	@awk '/^loop wires: placed/ {placed[$$4] = $$7; order[++n] = $$4} /^loop wires: unwired/ {unwired[$$4] = $$5} \
		END {printf "%-18s %10s %10s %10s\n", "loop path", "placed", "no wires", "wire cost"; \
			for (i = 1; i <= n; i++) { label = order[i]; if (!(label in unwired)) exit 1; \
				printf "%-18s %+10.1f %+10.1f %10.1f\n", label, placed[label], unwired[label], unwired[label] - placed[label] } \
			if (n != 3) exit 1 }' $(LOOP_DIR)/placed.log $(LOOP_DIR)/unwired.log > $(LOOP_DIR)/loop_wires.txt \
		|| { echo "loop-wires: the two sessions did not give the three loop paths"; exit 1; }
	@cat $(LOOP_DIR)/loop_wires.txt

# revision A1's RTL: a copy of the frozen RTL with the metal-only changes applied; each grade builds its
# revision A1 under its own folder, from its own routed layout
A1_DIR = $(BUILD_DIR)/a1
A1_PATCHES = eco/change1.patch eco/change2.patch

a1-rtl: $(A1_DIR)/rtl.stamp

$(A1_DIR)/rtl.stamp: $(SYNTH_SOURCES) $(A1_PATCHES)
	rm -rf $(A1_DIR)/rtl && mkdir -p $(A1_DIR) && cp -r rtl $(A1_DIR)/rtl
	for patch in $(A1_PATCHES); do patch -s -d $(A1_DIR) -p1 < $$patch || exit 1; done
	touch $@

# revision A1's testbench and design description, patched copies beside its RTL, which its sign-off
# configuration reads
A1_BENCH = $(A1_DIR)/tb/carnelian_mot_tb.sv
A1_DESIGN = $(A1_DIR)/design.json

a1: $(A1_DIR)/rtl.stamp $(A1_BENCH) $(A1_DESIGN)

$(A1_BENCH): tb/carnelian_mot_tb.sv eco/tb_a1.patch
	mkdir -p $(@D)
	patch -s -p1 -o - tb/carnelian_mot_tb.sv < eco/tb_a1.patch > $@ || { rm -f $@; exit 1; }

# the patch names the base's folder; a grade's description points at its own copy and takes its period
$(A1_DESIGN): design.json eco/design_a1.patch grades/$(GRADE).tcl scripts/grade_design.tcl
	mkdir -p $(@D)
	patch -s -p1 -o - design.json < eco/design_a1.patch > $@.patched || { rm -f $@.patched; exit 1; }
	sed -i 's|"build/a1/|"$(A1_DIR)/|' $@.patched
	tclsh scripts/grade_design.tcl $@.patched grades/$(GRADE).tcl $@ || { rm -f $@ $@.patched; exit 1; }
	rm -f $@.patched

# revision A1's changes mapped to spare cells on the routed base and timed on placement parasitics
ECO_DIR = $(BUILD_DIR)/eco
eco-estimate: THREADS = $(CHECK_THREADS)
eco-estimate:
	@mkdir -p $(ECO_DIR)
	@RESULTS=$(LAYOUT_RESULTS) REPORTS=$(ECO_DIR) INPUT_DB=$(LAYOUT_RESULTS)/6_final.odb VIEW_CORNER=slow \
		VIEW_SDC=constraints/func.sdc ECO_STAGE=estimate $(LAYOUT_RUN) flow/eco.tcl > $(ECO_DIR)/estimate.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/estimate.log; exit 1; }
	@grep -h '^change' $(ECO_DIR)/eco.log

# a grade other than the base draws its pictures under its own name
PICTURE_SUFFIX = $(LEVEL_SUFFIX)

routed-picture: runs/routed$(PICTURE_SUFFIX).png

runs/routed$(PICTURE_SUFFIX).png: $(LAYOUT_RESULTS)/6_final.odb flow/picture.tcl
	mkdir -p runs
	DEF=$(LAYOUT_RESULTS)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(LAYOUT_LOGS)/routed_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_LOGS)/routed_picture.log; exit 1; }

# pictures are drawn by the open viewer from the DEF
picture: runs/placed$(PICTURE_SUFFIX).png

runs/placed$(PICTURE_SUFFIX).png: $(LAYOUT_RESULTS)/3_placed.odb flow/picture.tcl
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
ci-flow: $(LAYOUT_RESULTS)/3_placed.odb $(GRADE_DESIGN)
	mkdir -p $(LAYOUT_DIR)/ci
	cp $(LAYOUT_RESULTS)/3_placed.def $(LAYOUT_DIR)/ci/placed.def

ci-floorplan-check: floorplan-check spare-map

ci-equivalence: $(LAYOUT_RESULTS)/3_placed.odb
	$(call check_equivalence,$(LAYOUT_RESULTS)/3_placed.v,$(LAYOUT_DIR)/equivalence)

# the routed netlist against the RTL, as CI checks the placed one; repair behind the tree resizes and
# rebuilds logic, so the proof is made again on the netlist that is handed over
# $(call equivalence_verdict,NETLIST,FOLDER): only a proof passes
define equivalence_verdict
	@mkdir -p $(2)
	@if $(MAKE) --no-print-directory equivalence-run EQUIV_NETLIST=$(1) EQUIV_OUT=$(2)/run \
			> $(2)/check.log 2>&1; then \
		echo "check-equivalence-final: PASS, $(1) proved equal to the RTL with scan_en = 0 ($(2)/check.log)"; \
	else \
		echo "check-equivalence-final: FAIL, $(1) not proved equal to the RTL ($(2)/check.log)"; exit 1; \
	fi
endef

equivalence-run:
	$(call check_equivalence,$(EQUIV_NETLIST),$(EQUIV_OUT))

check-equivalence-final:
	$(call equivalence_verdict,$(LAYOUT_RESULTS)/6_final.v,$(CHECKS_DIR)/equivalence_final)

# one NAND2 of the solver made an AND2
check-equivalence-final-bad:
	@mkdir -p $(CHECKS_DIR)/equivalence_final_bad
	@tests/faults/swap_gate.sh $(LAYOUT_RESULTS)/6_final.v $(CHECKS_DIR)/equivalence_final_bad/netlist.v
	$(call equivalence_verdict,$(CHECKS_DIR)/equivalence_final_bad/netlist.v,$(CHECKS_DIR)/equivalence_final_bad)

layout-clean:
	rm -rf $(LAYOUT_RESULTS) $(LAYOUT_REPORTS) $(LAYOUT_LOGS) $(LAYOUT_STAMPS) $(LAYOUT_DIR)/ci

FORCE:

# own checks beside sign-off
# each prints one PASS or FAIL line, and each -bad target runs its check on a copy of the input with a
# planted fault, where it must fail
include tools/scan_sim.mk
include tools/unit_sim.mk

.PHONY: a1 a1-rtl eco-estimate path-record checks cell-shim check-scan check-scan-bad check-reset-x check-reset-x-bad check-layout-figures \
	check-layout-figures-bad check-layout-figures-large check-focus check-focus-bad check-equivalence-final check-equivalence-final-bad \
	equivalence-run unit unit-all unit-bad

CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_THREADS = 2
SCAN_NETLIST ?= $(LAYOUT_RESULTS)/3_placed.v
SCAN_CHAINS ?= $(LAYOUT_REPORTS)/scan_chains.txt
RESET_NETLIST ?= $(SYNTH_NETLIST)
FIGURES_DEF ?= $(LAYOUT_RESULTS)/6_final.def

# the kit models only its RVT cells, so a generated shim gives them the netlist's LVT and SLVT names
KIT_VERILOG_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS = $(wildcard $(KIT_VERILOG_DIR)/asap7sc7p5t_*.v) $(KIT_VERILOG_DIR)/empty.v
CELL_SHIM = $(CHECKS_DIR)/cell_shim.v
CHECK_MODELS = $(CELL_SHIM) $(KIT_CELL_MODELS) $(wildcard rtl/models/*.sv)

checks: check-scan check-reset-x check-layout-figures

cell-shim: $(CELL_SHIM)

$(CELL_SHIM): scripts/cell_shim.py
	@mkdir -p $(@D)
	@python3 scripts/cell_shim.py --out $@ $(KIT_CELL_MODELS) > /dev/null

# $(call file_list,LIST,FILES)
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# scan shift through every chain: $(call scan_shift,NETLIST,FOLDER)
define scan_shift
	@$(call file_list,$(2)/files.f,$(CHECK_MODELS) $(1) tests/gate/scan_shift_tb.sv)
	@$(call check_sim,$(2)/files.f,scan_shift_tb,$(2)/sim.log,+chains=$(SCAN_CHAINS))
	@scripts/check_verdict.sh check-scan "$(1)=$(2)/sim.log"
endef

check-scan: $(CELL_SHIM)
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_DIR)/scan)

# one scan input of the netlist left open
check-scan-bad: $(CELL_SHIM)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@tests/faults/open_scan_input.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_bad/netlist.v
	$(call scan_shift,$(CHECKS_DIR)/scan_bad/netlist.v,$(CHECKS_DIR)/scan_bad)

# four-state reset: $(call reset_x_run,FOLDER,FILES)
define reset_x_run
	@$(call file_list,$(1)/files.f,$(2))
	@$(call check_sim,$(1)/files.f,reset_x_tb,$(1)/sim.log)
endef

check-reset-x: $(CELL_SHIM)
	$(call reset_x_run,$(CHECKS_DIR)/reset_x/rtl,$(CHECK_MODELS) -f $(SYNTH_FILES) tests/gate/reset_x_tb.sv)
	$(call reset_x_run,$(CHECKS_DIR)/reset_x/netlist,$(CHECK_MODELS) $(RESET_NETLIST) tests/gate/reset_x_tb.sv)
	@scripts/check_verdict.sh check-reset-x "RTL=$(CHECKS_DIR)/reset_x/rtl/sim.log" \
		"$(RESET_NETLIST)=$(CHECKS_DIR)/reset_x/netlist/sim.log"

# the track egress's output valid flop without its reset
check-reset-x-bad: $(CELL_SHIM)
	@mkdir -p $(CHECKS_DIR)/reset_x_bad
	@patch -s -p1 -o - rtl/trk_egress.sv < tests/faults/trk_egress_no_reset.patch \
		> $(CHECKS_DIR)/reset_x_bad/trk_egress.sv
	@sed 's|^rtl/trk_egress.sv$$|$(CHECKS_DIR)/reset_x_bad/trk_egress.sv|' $(SYNTH_FILES) \
		> $(CHECKS_DIR)/reset_x_bad/rtl.f
	$(call reset_x_run,$(CHECKS_DIR)/reset_x_bad,$(CHECK_MODELS) -f $(CHECKS_DIR)/reset_x_bad/rtl.f \
		tests/gate/reset_x_tb.sv)
	@scripts/check_verdict.sh check-reset-x "RTL without the out_valid reset=$(CHECKS_DIR)/reset_x_bad/sim.log"

# utilization and SLVT share from a DEF, then the spare-cell map on a database written from it:
# $(call layout_figures,DEF,FOLDER)
define layout_figures
	@mkdir -p $(2) && rm -f $(2)/layout.odb
	@DEF=$(1) ODB=$(2)/layout.odb $(LAYOUT_RUN) scripts/layout_figures.tcl > $(2)/figures.log 2>&1; \
		echo "exit status $$?" >> $(2)/figures.log
	@INPUT_DB=$(2)/layout.odb REPORTS=$(2) $(LAYOUT_RUN) scripts/spare_map.tcl > $(2)/spares.log 2>&1; \
		status=$$?; line=$$(grep -h '^spares: ' $(2)/spares.log); \
		if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
		echo "$$verdict $${line:-the spare-cell map gave no figures}" >> $(2)/spares.log; \
		echo "exit status $$status" >> $(2)/spares.log
	@scripts/check_verdict.sh check-layout-figures "$(1)=$(2)/figures.log" "=$(2)/spares.log"
endef

# setup slack of the focus paths on a routed layout at the slow corner, against their floors; revision
# A1 adds Change 1's path, found from the ECO's log: $(call focus_run,SDC,FOLDER,RESULTS,ECO_LOG,ESTIMATE_LOG)
define focus_run
	@mkdir -p $(2)
	@RESULTS=$(3) REPORTS=$(2) INPUT_DB=$(3)/6_final.odb VIEW_CORNER=slow ECO_LOG=$(4) ESTIMATE_LOG=$(5) \
		VIEW_SDC=$(1) FOCUS_REPORT=$(2)/focus.txt $(LAYOUT_RUN) flow/focus.tcl > $(2)/focus.log 2>&1; \
		echo "exit status $$?" >> $(2)/focus.log
	@scripts/check_verdict.sh check-focus "=$(2)/focus.log"
endef

# a base's focus check first maps Change 1 onto its spares by the ECO's estimate, in a folder of its own:
# $(call focus_estimate,SDC,FOLDER)
define focus_estimate
	@mkdir -p $(2) && rm -f $(2)/eco.log
	@RESULTS=$(LAYOUT_RESULTS) REPORTS=$(2) INPUT_DB=$(LAYOUT_RESULTS)/6_final.odb VIEW_CORNER=slow \
		VIEW_SDC=$(1) ECO_STAGE=estimate $(LAYOUT_RUN) flow/eco.tcl > $(2)/estimate.log 2>&1 || true
endef

check-focus check-focus-bad: THREADS = $(CHECK_THREADS)

# a later stepping has Change 1 in its RTL, and its own focus paths time it
check-focus:
	$(if $(STEPPING_A),$(call focus_estimate,constraints/func.sdc,$(CHECKS_DIR)/focus/estimate))
	$(call focus_run,constraints/func.sdc,$(CHECKS_DIR)/focus,$(LAYOUT_RESULTS),,$(if $(STEPPING_A),$(CHECKS_DIR)/focus/estimate/eco.log))

# core_clk 400 ps faster
check-focus-bad:
	@mkdir -p $(CHECKS_DIR)/focus_bad
	@patch -s -p1 -o - constraints/func.sdc < tests/faults/core_clk_faster.patch \
		> $(CHECKS_DIR)/focus_bad/func.sdc
	$(if $(STEPPING_A),$(call focus_estimate,$(CHECKS_DIR)/focus_bad/func.sdc,$(CHECKS_DIR)/focus_bad/estimate))
	$(call focus_run,$(CHECKS_DIR)/focus_bad/func.sdc,$(CHECKS_DIR)/focus_bad,$(LAYOUT_RESULTS),,$(if $(STEPPING_A),$(CHECKS_DIR)/focus_bad/estimate/eco.log))

check-layout-figures check-layout-figures-bad check-layout-figures-large: THREADS = $(CHECK_THREADS)

check-layout-figures:
	$(call layout_figures,$(FIGURES_DEF),$(CHECKS_DIR)/figures)

# every LVT logic cell swapped for its SLVT twin
check-layout-figures-bad:
	@mkdir -p $(CHECKS_DIR)/figures_bad
	@tests/faults/slvt_swap.sh $(FIGURES_DEF) $(CHECKS_DIR)/figures_bad/layout.def
	$(call layout_figures,$(CHECKS_DIR)/figures_bad/layout.def,$(CHECKS_DIR)/figures_bad)

# one row added at twice the core's height
check-layout-figures-large:
	@mkdir -p $(CHECKS_DIR)/figures_large
	@tests/faults/wide_core.sh $(FIGURES_DEF) $(CHECKS_DIR)/figures_large/layout.def
	$(call layout_figures,$(CHECKS_DIR)/figures_large/layout.def,$(CHECKS_DIR)/figures_large)

# revision A1: layout, hand-off views, sign-off and own checks
include eco/a1.mk

# power by group, unit and Vt: the workload's from the sign-off's own instance table, the idle power from
# a simulation of the routed netlist with both clocks running and nothing in flight
# $(call power_report,RESULTS,SIGNOFF_NAME,FOLDER)
SIGNOFF_OUT = build/signoff
SRAM_ESTIMATE_MW = 22
CORE_PERIOD_NS = $(shell awk '/^set core_period/ {printf "%.3f", $$3 / 1000}' grades/$(GRADE).tcl)

define power_report
	@mkdir -p $(3)
	@$(call file_list,$(3)/files.f,$(CHECK_MODELS) $(1)/6_final.v tests/power/idle_tb.sv)
	@$(call power_sim,$(3)/files.f,idle_tb,$(3)/idle_sim.log,+vcd=$(3)/idle.vcd +core_period_ns=$(CORE_PERIOD_NS))
	@grep -q '^IDLE window' $(3)/idle_sim.log && grep -q 'exit status 0' $(3)/idle_sim.log \
		|| { tail -n 20 $(3)/idle_sim.log; exit 1; }
	@grep -v '^set_driving_cell' $(1)/6_final_func.sdc > $(3)/func.sdc
	@DEF=$(1)/6_final.def SPEF=$(1)/6_final.spef SDC=$(3)/func.sdc ACTIVITY_VCD=$(3)/idle.vcd \
		ACTIVITY_SCOPE=idle_tb/dut POWER_TABLE=$(3)/idle.tsv $(LAYOUT_RUN) flow/power_table.tcl \
		> $(3)/idle_power.log 2>&1 || { tail -n 20 $(3)/idle_power.log; exit 1; }
	@rm -f $(3)/idle.vcd
	python3 scripts/power_groups.py --netlist $(1)/6_final.v --table $(3)/idle.tsv \
		--name "$(2), idle" > $(3)/idle.txt
	python3 scripts/power_groups.py --netlist $(1)/6_final.v --table $(SIGNOFF_OUT)/$(2)/power/instances.tsv \
		--sram-estimate-mw $(SRAM_ESTIMATE_MW) --name "$(2), workload" \
		--figure power_mw=$$(python3 -c "import json; print(json.load(open('$(SIGNOFF_OUT)/$(2)/report.json'))['figures']['power_mw'])") \
		> $(3)/workload.txt
	@cat $(3)/workload.txt $(3)/idle.txt
endef

.PHONY: power-report
power-report: THREADS = $(CHECK_THREADS)
power-report: $(CELL_SHIM)
	$(call power_report,$(LAYOUT_RESULTS),$(basename $(notdir $(SIGNOFF_CONFIG))),$(CHECKS_DIR)/power)
	$(if $(OUTLINE_WIDE),,$(MAKE) power-compare)

# a derivative against stepping B0's wide layout: power by group against B0's workload report of release
# 1.3 (run full-15, which full-18 repeated), and the routed wire length of the clock nets and of the solver's
# own nets in both layouts, B0's rebuilt here
POWER_BASE = runs/records/full15_b0_workload.txt
POWER_BASE_RESULTS = build/b0/layout/results

.PHONY: power-compare
power-compare:
	$(MAKE) final GRADE=900mhz STEPPING=b0 OUTLINE=wide
	@mkdir -p $(CHECKS_DIR)/power
	@INPUT_DB=$(POWER_BASE_RESULTS)/6_final.odb $(LAYOUT_RUN) scripts/wire_lengths.tcl \
		> $(CHECKS_DIR)/power/wires_b0.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/power/wires_b0.log; exit 1; }
	@INPUT_DB=$(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RUN) scripts/wire_lengths.tcl \
		> $(CHECKS_DIR)/power/wires.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/power/wires.log; exit 1; }
	python3 scripts/power_compare.py --base $(POWER_BASE) --derivative $(CHECKS_DIR)/power/workload.txt \
		--base-wires $(CHECKS_DIR)/power/wires_b0.log --derivative-wires $(CHECKS_DIR)/power/wires.log \
		--base-name "B0, wide" --derivative-name "$(OUTLINE)" > $(CHECKS_DIR)/power/compare.txt
	@cat $(CHECKS_DIR)/power/compare.txt

# stepping A beside later steppings
# release 1.2's DEFs of stepping A stand in tests/guard; check-stepping-a builds the four routed layouts
# and compares them, CI compares the two placed ones, and the list of files that stepping A's layout
# reads is held too, so that a change of the flow shows in CI before any layout is rebuilt. After such a
# change, make check-stepping-a and then make stepping-a-inputs renews the list.
.PHONY: check-stepping-a check-stepping-a-placed check-stepping-a-bad check-stepping-a-inputs stepping-a-inputs
STEPPING_A_DEFS = tests/guard/stepping_a_defs.sha256
STEPPING_A_INPUT_LIST = tests/guard/stepping_a_inputs.sha256
STEPPING_A_INPUTS = $(sort rtl/files.f $(shell sed -e 's|//.*||' -e '/^ *$$/d' rtl/files.f) tools/synth.tcl \
	tools/layout_settings.tcl tools/tools.mk constraints/func.sdc constraints/shift.sdc grades/900mhz.tcl \
	grades/1ghz.tcl steppings/a.tcl outlines/wide.tcl eco/change1.patch eco/change2.patch flow/gds_merge.py \
	$(filter-out flow/focus.tcl flow/path_record.tcl flow/power_table.tcl flow/picture.tcl,$(wildcard flow/*.tcl)))

check-stepping-a:
	$(MAKE) final a1-layout GRADE=900mhz STEPPING=a
	$(MAKE) final a1-layout GRADE=1ghz STEPPING=a
	@scripts/check_stepping_a.sh $(STEPPING_A_DEFS) '*6_final.def'

check-stepping-a-placed:
	@scripts/check_stepping_a.sh $(STEPPING_A_DEFS) '*3_placed.def'

# the 900 MHz grade's placed DEF with one cell's placement changed
check-stepping-a-bad:
	@mkdir -p build/checks/stepping_a_bad
	@sed '0,/ PLACED ( \([0-9]*\) / s// PLACED ( \1 1/' build/layout/results/3_placed.def \
		> build/checks/stepping_a_bad/3_placed.def
	@scripts/check_stepping_a.sh $(STEPPING_A_DEFS) '*3_placed.def' \
		build/layout/results/3_placed.def=build/checks/stepping_a_bad/3_placed.def

# stepping B0 beside the derivative
# release 1.3's DEFs of stepping B0 stand in tests/guard too, placed and routed, for both grades
.PHONY: check-stepping-b0 check-stepping-b0-placed check-stepping-b0-bad
STEPPING_B0_DEFS = tests/guard/stepping_b0_defs.sha256

check-stepping-b0:
	$(MAKE) final GRADE=900mhz STEPPING=b0
	$(MAKE) final GRADE=1ghz STEPPING=b0
	@CHECK_NAME=check-stepping-b0 scripts/check_stepping_a.sh $(STEPPING_B0_DEFS) '*6_final.def'

check-stepping-b0-placed:
	@CHECK_NAME=check-stepping-b0 scripts/check_stepping_a.sh $(STEPPING_B0_DEFS) '*3_placed.def'

# the 900 MHz grade's placed DEF of B0 with one cell's placement changed
check-stepping-b0-bad:
	@mkdir -p build/checks/stepping_b0_bad
	@sed '0,/ PLACED ( \([0-9]*\) / s// PLACED ( \1 1/' build/b0/layout/results/3_placed.def \
		> build/checks/stepping_b0_bad/3_placed.def
	@CHECK_NAME=check-stepping-b0 scripts/check_stepping_a.sh $(STEPPING_B0_DEFS) '*3_placed.def' \
		build/b0/layout/results/3_placed.def=build/checks/stepping_b0_bad/3_placed.def

check-stepping-a-inputs:
	@sha256sum $(STEPPING_A_INPUTS) | diff - $(STEPPING_A_INPUT_LIST) > build/stepping_a_inputs.diff \
		&& echo "check-stepping-a-inputs: PASS, every file of stepping A's build as listed" \
		|| { echo "check-stepping-a-inputs: FAIL, stepping A's build reads changed files (make check-stepping-a, then make stepping-a-inputs):"; \
			cat build/stepping_a_inputs.diff; exit 1; }

# generated list: the files that stepping A's layout reads, with their hashes
stepping-a-inputs:
	sha256sum $(STEPPING_A_INPUTS) > $(STEPPING_A_INPUT_LIST)
