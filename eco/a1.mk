# revision A1's layout: the ECO's route stage on the routed base, then its GDS and hand-off views
A1_LAYOUT_DIR = $(A1_DIR)/layout
A1_RESULTS = $(A1_LAYOUT_DIR)/results
A1_REPORTS = $(A1_LAYOUT_DIR)/reports
A1_LOGS = $(A1_LAYOUT_DIR)/logs
A1_VIEWS = $(A1_LAYOUT_DIR)/views

.PHONY: a1-layout a1-gds a1-views a1-synth a1-path-record signoff-a1 signoff-a1-power a1-checks check-eco-gates \
	check-eco-gates-bad check-base-layers check-base-layers-bad check-equivalence-a1 check-equivalence-a1-bad \
	check-scan-a1 check-scan-a1-bad check-eco-hooks check-eco-hooks-bad check-focus-a1 check-focus-a1-bad \
	check-reset-x-a1 check-reset-x-a1-bad check-pins-a1 check-pins-a1-bad

a1-layout: $(A1_VIEWS)/$(TOP).lef
a1-gds: $(A1_RESULTS)/6_final.gds
a1-views: $(A1_VIEWS)/$(TOP).lef

$(A1_DIR)/layout/%: THREADS = 8

$(A1_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_MODES) $(ROUTE_SETUP) flow/eco.tcl
	@mkdir -p $(A1_RESULTS) $(A1_REPORTS) $(A1_LOGS)
	@start=$$(date +%s); \
	RESULTS=$(A1_RESULTS) REPORTS=$(A1_REPORTS) INPUT_DB=$(LAYOUT_RESULTS)/6_final.odb ECO_STAGE=route \
		$(LAYOUT_RUN) -log $(A1_LOGS)/6_eco.log flow/eco.tcl > /dev/null \
		|| { rm -f $@; tail -n 30 $(A1_LOGS)/6_eco.log; exit 1; }; \
	echo "layout: 6_eco in $$(( $$(date +%s) - start )) s" | tee -a $(A1_REPORTS)/times.txt
	@grep -hE '^change|^route' $(A1_REPORTS)/eco.log

$(A1_RESULTS)/6_final.gds: $(A1_RESULTS)/6_final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $(A1_RESULTS)/6_final.def --lyt $(KIT_DIR)/KLayout/asap7.lyt \
		--lef $(SYNTH_LEFS) --gds $(KIT_CELL_GDS) --empty 'fakeram*' --top $(TOP) --out $@ \
		> $(A1_LOGS)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(A1_LOGS)/gds.log; exit 1; }

# the scan chains are the base's, since the change rewires no scan pin; check-scan-a1 shifts through them
$(A1_VIEWS)/$(TOP).lef: $(A1_RESULTS)/6_final.odb $(A1_RESULTS)/6_final.gds $(LAYOUT_MODES) $(ROUTE_SETUP) \
		flow/views.tcl scripts/spare_map.tcl $(LAYOUT_RESULTS)/6_final.odb
	@mkdir -p $(A1_VIEWS)
	grep -v '^set_driving_cell' constraints/func.sdc > $(A1_VIEWS)/func_views.sdc
	@for corner in $(VIEW_CORNERS); do \
		RESULTS=$(A1_RESULTS) REPORTS=$(A1_REPORTS) INPUT_DB=$(A1_RESULTS)/6_final.odb \
		VIEWS=$(A1_VIEWS) VIEW_CORNER=$$corner VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SDC=$(A1_VIEWS)/func_views.sdc \
			$(LAYOUT_RUN) -log $(A1_LOGS)/views_$$corner.log flow/views.tcl > /dev/null \
			|| { tail -n 30 $(A1_LOGS)/views_$$corner.log; exit 1; }; \
	done
	cp $(A1_RESULTS)/6_final.gds $(A1_VIEWS)/$(TOP).gds
	cp $(A1_RESULTS)/6_final.v $(A1_VIEWS)/$(TOP).v
	cp $(A1_RESULTS)/6_final.spef $(A1_VIEWS)/$(TOP).spef
	cp $(A1_RESULTS)/6_final_func.sdc $(A1_VIEWS)/$(TOP)_func.sdc
	cp $(A1_RESULTS)/6_final_shift.sdc $(A1_VIEWS)/$(TOP)_shift.sdc
	cp $(LAYOUT_REPORTS)/scan_chains.txt $(A1_VIEWS)/$(TOP)_scan_chains.txt
	$(call a1_spare_map,$(LAYOUT_RESULTS)/6_final.odb,base,,)
	$(call a1_spare_map,$(A1_RESULTS)/6_final.odb,a1,$(A1_REPORTS)/eco.log,$(A1_VIEWS)/spare_map_base.txt)
	mv $(A1_VIEWS)/spare_map_a1.txt $(A1_VIEWS)/$(TOP)_spare_map.txt
	rm -f $(A1_VIEWS)/spare_map_base.txt

# $(call a1_spare_map,DB,REVISION,ECO_LOG,BASE_MAP)
define a1_spare_map
	@INPUT_DB=$(1) REPORTS=$(A1_VIEWS) SPARE_MAP=$(A1_VIEWS)/spare_map_$(2).txt ECO_LOG=$(3) BASE_MAP=$(4) \
		$(LAYOUT_RUN) scripts/spare_map.tcl > $(A1_LOGS)/spare_map_$(2).log 2>&1 \
		|| { tail -n 20 $(A1_LOGS)/spare_map_$(2).log; exit 1; }
endef

# revision A1's RTL as a file list, and its synthesis, which sign-off proves the routed netlist against
A1_FILES = $(A1_DIR)/files.f
A1_SYNTH_DIR = $(A1_DIR)/synth

$(A1_FILES): $(A1_DIR)/rtl.stamp rtl/files.f
	sed 's|^rtl/|$(A1_DIR)/rtl/|' rtl/files.f > $@

a1-synth: $(A1_FILES)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(A1_SYNTH_DIR) SYNTH_FILES=$(A1_FILES)

# sign-off of revision A1 on the existing base layout of the grade, then its own checks
# its feed points are the base's, since the outline is the same
SIGNOFF_A1_CONFIG = signoff/carnelian_mot$(GRADE_SUFFIX)_a1.toml
SIGNOFF_JOBS ?= 8

signoff-a1-power: $(LAYOUT_RESULTS)/2_power.odb
	tclsh flow/power_sources.tcl $(SIGNOFF_A1_CONFIG) $(LAYOUT_RESULTS)/power_sources.toml

signoff-a1: a1 a1-layout a1-synth signoff-a1-power
	status=0; signoff run $(SIGNOFF_A1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) a1-checks || status=1; \
	$(MAKE) a1-path-record || status=1; \
	exit $$status

# worst paths of revision A1's routed layout for the run record, and Change 1's path from its focus check
A1_PATHS = $(A1_CHECKS)/paths

a1-path-record: THREADS = $(CHECK_THREADS)
a1-path-record:
	@mkdir -p $(A1_PATHS)
	$(call path_record,slow,constraints/func.sdc,max,setup_func_slow,$(A1_RESULTS),$(A1_PATHS))
	$(call path_record,fast,constraints/func.sdc,min,hold_func_fast,$(A1_RESULTS),$(A1_PATHS))
	$(call path_record,fast,constraints/shift.sdc,min,hold_shift_fast,$(A1_RESULTS),$(A1_PATHS))
	@cat $(A1_PATHS)/setup_func_slow.txt $(A1_PATHS)/hold_func_fast.txt $(A1_PATHS)/hold_shift_fast.txt
	@awk '/^through Change 1/,/slack \(/' $(A1_CHECKS)/focus/focus.txt | tee $(A1_PATHS)/change1.txt | grep -q slack \
		|| { echo "a1-path-record: no path through Change 1 in $(A1_CHECKS)/focus/focus.txt"; exit 1; }
	@cat $(A1_PATHS)/change1.txt

# the checks read built files and have no prerequisites, so that sign-off's faults run them on a copy
# without building the layout again
A1_CHECKS = $(A1_DIR)/checks

a1-checks:
	@status=0; \
	for check in check-eco-hooks check-eco-gates check-base-layers check-equivalence-a1 check-scan-a1 \
			check-focus-a1 check-reset-x-a1 check-pins-a1; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	grep -h ': worst path' $(A1_REPORTS)/eco.log || status=1; \
	exit $$status

# gates of each change, from the routed netlists of both revisions and the ECO's log
# at most 30 gates a change (specification, Planned metal-only changes)
ECO_GATE_LIMIT = 30
CELL_LEFS = $(filter-out %tech_1x_201209.lef,$(SYNTH_LEFS))

# $(call eco_gates,NETLIST,FOLDER)
define eco_gates
	@mkdir -p $(2)
	@tclsh scripts/eco_gates.tcl $(ECO_GATE_LIMIT) $(A1_REPORTS)/eco.log $(LAYOUT_RESULTS)/6_final.v $(1) \
		$(CELL_LEFS) > $(2)/gates.log 2>&1; echo "exit status $$?" >> $(2)/gates.log
	@scripts/check_verdict.sh check-eco-gates "$(1)=$(2)/gates.log"
endef

check-eco-gates:
	$(call eco_gates,$(A1_RESULTS)/6_final.v,$(A1_CHECKS)/gates)

# a NAND2 of the solver takes an input from Change 1
check-eco-gates-bad:
	@mkdir -p $(A1_CHECKS)/gates_bad
	@tests/faults/reuse_base_gate.sh $(A1_RESULTS)/6_final.v $(A1_CHECKS)/gates_bad/netlist.v
	$(call eco_gates,$(A1_CHECKS)/gates_bad/netlist.v,$(A1_CHECKS)/gates_bad)

# the hooks that synthesis gave the changes, each with all its loads on the routed base:
# $(call eco_hooks,NETLIST,FOLDER)
define eco_hooks
	@mkdir -p $(2)
	@tclsh scripts/eco_hooks.tcl $(SYNTH_NETLIST) $(1) > $(2)/hooks.log 2>&1; echo "exit status $$?" >> $(2)/hooks.log
	@scripts/check_verdict.sh check-eco-hooks "$(1)=$(2)/hooks.log"
endef

check-eco-hooks:
	$(call eco_hooks,$(LAYOUT_RESULTS)/6_final.v,$(A1_CHECKS)/hooks)

# one load of the hook on a net of its own
check-eco-hooks-bad:
	@mkdir -p $(A1_CHECKS)/hooks_bad
	@tests/faults/detach_hook_load.sh $(LAYOUT_RESULTS)/6_final.v $(A1_CHECKS)/hooks_bad/netlist.v
	$(call eco_hooks,$(A1_CHECKS)/hooks_bad/netlist.v,$(A1_CHECKS)/hooks_bad)

# base layers of both revisions' GDS: $(call base_layers,GDS,FOLDER)
define base_layers
	@mkdir -p $(2)
	@$(PYTHON_EXE) scripts/base_layer_xor.py $(LAYOUT_RESULTS)/6_final.gds $(1) --report $(2)/xor.txt \
		--threads $(THREADS) > $(2)/xor.log 2>&1; echo "exit status $$?" >> $(2)/xor.log
	@scripts/check_verdict.sh check-base-layers "$(1)=$(2)/xor.log"
endef

# the report joins the hand-off views
check-base-layers:
	$(call base_layers,$(A1_RESULTS)/6_final.gds,$(A1_CHECKS)/base_layers)
	@mkdir -p $(A1_VIEWS) && cp $(A1_CHECKS)/base_layers/xor.txt $(A1_VIEWS)/$(TOP)_base_layers.txt

# one NAND2 moved by a gate pitch
check-base-layers-bad:
	@mkdir -p $(A1_CHECKS)/base_layers_bad
	@$(PYTHON_EXE) tests/faults/move_cell.py $(A1_RESULTS)/6_final.gds $(A1_CHECKS)/base_layers_bad/layout.gds \
		> $(A1_CHECKS)/base_layers_bad/move.log
	$(call base_layers,$(A1_CHECKS)/base_layers_bad/layout.gds,$(A1_CHECKS)/base_layers_bad)

# the routed netlist against revision A1's RTL, with revision A1's synthesis stages as hints; a copy of
# the netlist first takes the register names that A1's synthesis gives (the ECO's spare flop and any
# register whose name A1's synthesis changed), since the routed netlist carries the base's:
# $(call a1_equivalence,NETLIST,FOLDER)
define a1_equivalence
	@mkdir -p $(2)
	@if $(call synthesis_register_names,$(SYNTH_DIR),$(A1_SYNTH_DIR),$(A1_REPORTS)/eco.log,$(1),$(2)/netlist.v) \
			> $(2)/names.log 2>&1 \
		&& $(MAKE) --no-print-directory equivalence-run SYNTH_FILES=$(A1_FILES) SYNTH_DIR=$(A1_SYNTH_DIR) \
			EQUIV_NETLIST=$(2)/netlist.v EQUIV_OUT=$(2)/run > $(2)/check.log 2>&1; then \
		echo "check-equivalence-a1: PASS, $(1) proved equal to revision A1's RTL with scan_en = 0 ($(2)/check.log)"; \
	else \
		tail -n 3 $(2)/names.log; \
		echo "check-equivalence-a1: FAIL, $(1) not proved equal to revision A1's RTL ($(2)/check.log)"; exit 1; \
	fi
endef

check-equivalence-a1: $(A1_FILES)
	$(call a1_equivalence,$(A1_RESULTS)/6_final.v,$(A1_CHECKS)/equivalence)

# the first NAND2 of Change 1 made an AND2
check-equivalence-a1-bad: $(A1_FILES)
	@mkdir -p $(A1_CHECKS)/equivalence_bad
	@tests/faults/swap_eco_gate.sh $(A1_RESULTS)/6_final.v $(A1_REPORTS)/eco.log \
		$(A1_CHECKS)/equivalence_bad/faulty.v
	$(call a1_equivalence,$(A1_CHECKS)/equivalence_bad/faulty.v,$(A1_CHECKS)/equivalence_bad)

# scan shift through the base's chains on revision A1's netlist
check-scan-a1: $(CELL_SHIM)
	$(call scan_shift,$(A1_RESULTS)/6_final.v,$(A1_CHECKS)/scan)

# one scan input of revision A1's netlist left open
check-scan-a1-bad: $(CELL_SHIM)
	@mkdir -p $(A1_CHECKS)/scan_bad
	@tests/faults/open_scan_input.sh $(A1_RESULTS)/6_final.v $(A1_CHECKS)/scan_bad/netlist.v
	$(call scan_shift,$(A1_CHECKS)/scan_bad/netlist.v,$(A1_CHECKS)/scan_bad)

# focus paths of revision A1's routed layout, Change 1's path among them
check-focus-a1 check-focus-a1-bad: THREADS = $(CHECK_THREADS)

check-focus-a1:
	$(call focus_run,constraints/func.sdc,$(A1_CHECKS)/focus,$(A1_RESULTS),$(A1_REPORTS)/eco.log)

# core_clk 400 ps faster
check-focus-a1-bad:
	@mkdir -p $(A1_CHECKS)/focus_bad
	@patch -s -p1 -o - constraints/func.sdc < tests/faults/core_clk_faster.patch > $(A1_CHECKS)/focus_bad/func.sdc
	$(call focus_run,$(A1_CHECKS)/focus_bad/func.sdc,$(A1_CHECKS)/focus_bad,$(A1_RESULTS),$(A1_REPORTS)/eco.log)

# four-state reset on revision A1's RTL and routed netlist
check-reset-x-a1: $(CELL_SHIM)
	$(call reset_x_run,$(A1_CHECKS)/reset_x/rtl,$(CHECK_MODELS) -f $(A1_FILES) tests/gate/reset_x_tb.sv)
	$(call reset_x_run,$(A1_CHECKS)/reset_x/netlist,$(CHECK_MODELS) $(A1_RESULTS)/6_final.v tests/gate/reset_x_tb.sv)
	@scripts/check_verdict.sh check-reset-x "revision A1's RTL=$(A1_CHECKS)/reset_x/rtl/sim.log" \
		"$(A1_RESULTS)/6_final.v=$(A1_CHECKS)/reset_x/netlist/sim.log"

# revision A1's RTL with the track egress's output valid flop left without its reset
check-reset-x-a1-bad: $(CELL_SHIM)
	@mkdir -p $(A1_CHECKS)/reset_x_bad
	@patch -s -p1 -o - $(A1_DIR)/rtl/trk_egress.sv < tests/faults/trk_egress_no_reset.patch \
		> $(A1_CHECKS)/reset_x_bad/trk_egress.sv
	@sed 's|^$(A1_DIR)/rtl/trk_egress.sv$$|$(A1_CHECKS)/reset_x_bad/trk_egress.sv|' $(A1_FILES) \
		> $(A1_CHECKS)/reset_x_bad/rtl.f
	$(call reset_x_run,$(A1_CHECKS)/reset_x_bad,$(CHECK_MODELS) -f $(A1_CHECKS)/reset_x_bad/rtl.f \
		tests/gate/reset_x_tb.sv)
	@scripts/check_verdict.sh check-reset-x "revision A1's RTL without the out_valid reset=$(A1_CHECKS)/reset_x_bad/sim.log"

# pins and outline of revision A1's LEF against the 900 MHz grade's base
check-pins-a1:
	$(call compare_pins,$(A1_VIEWS)/$(TOP).lef,$(A1_CHECKS)/pins)

# one pin moved along its edge
check-pins-a1-bad:
	@mkdir -p $(A1_CHECKS)/pins_bad
	@tests/faults/move_pin.sh $(A1_VIEWS)/$(TOP).lef $(A1_CHECKS)/pins_bad/$(TOP).lef
	$(call compare_pins,$(A1_CHECKS)/pins_bad/$(TOP).lef,$(A1_CHECKS)/pins_bad)

# revision A1's power by group, workload and idle
.PHONY: a1-power-report
a1-power-report: THREADS = $(CHECK_THREADS)
a1-power-report: $(CELL_SHIM)
	$(call power_report,$(A1_RESULTS),$(basename $(notdir $(SIGNOFF_A1_CONFIG))),$(A1_CHECKS)/power)
