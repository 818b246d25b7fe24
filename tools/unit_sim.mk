UNIT_DIR = build/unit
UNIT_VECTORS = $(UNIT_DIR)/vectors
UNIT_JOBS ?= 4
UNIT_TIMEOUT_S = 300
UNIT_STARTS = random after_done back_to_back after_reset
UNIT_LANES = 16 32 64
UNIT_SIM_OPTIONS = --threads 1 --build-threads 1 --seed 1

# rtl trees and the solver model that each one follows
UNIT_FILES_base = rtl/files.f
UNIT_FILES_a1 = $(A1_FILES)
UNIT_FILES_b0 = rtl_b0/files.f
UNIT_FILES_b0_gate_fault = $(UNIT_DIR)/b0_gate_fault/rtl.f
UNIT_FILES_b0_kalman_fault = $(UNIT_DIR)/b0_kalman_fault/rtl.f
UNIT_FILES_b0_solver_fault = $(UNIT_DIR)/b0_solver_fault/rtl.f
UNIT_FILES_b0_status_fault = $(UNIT_DIR)/b0_status_fault/rtl.f
UNIT_FILES_b0_hold_fault = $(UNIT_DIR)/b0_hold_fault/rtl.f
UNIT_FILES_b0_pending_fault = $(UNIT_DIR)/b0_pending_fault/rtl.f
UNIT_MODEL_base = base
UNIT_MODEL_a1 = a1
UNIT_MODEL_b0 = a1
UNIT_MODEL_b0_solver_fault = a1

# stepping A's status crossing has no excess drop input
UNIT_DEFINES_base = -D NO_EXCESS_DROP

# a run is TREE/BENCH-STARTS, or TREE/solver-LANES-STARTS, with its file list, log and verdict under
# build/unit/TREE; the crossing bench sweeps its own reset timing, so it runs once a tree
unit_runs = $(foreach starts,$(UNIT_STARTS),$(1)/gate-$(starts) $(1)/kalman-$(starts) \
	$(foreach lanes,$(UNIT_LANES),$(1)/solver-$(lanes)-$(starts))) $(1)/crossing-sweep
unit_tree = $(patsubst %/,%,$(dir $(1)))
unit_bench = $(firstword $(subst -, ,$(notdir $(1))))
unit_lanes = $(word 2,$(subst -, ,$(notdir $(1))))
unit_starts = $(lastword $(subst -, ,$(notdir $(1))))
unit_model = $(UNIT_MODEL_$(call unit_tree,$(1)))

# simulator arguments of a run
unit_arguments = $(call unit_$(call unit_bench,$(1))_arguments,$(1)) +starts=$(call unit_starts,$(1))
unit_gate_arguments = +vectors=$(UNIT_VECTORS)/kalman
unit_kalman_arguments = +vectors=$(UNIT_VECTORS)/kalman/kalman_vectors.hex
unit_solver_arguments = -G LANES=$(call unit_lanes,$(1)) +vectors=$(UNIT_VECTORS)/solver_$(call unit_model,$(1)).hex \
	+solver=$(call unit_model,$(1))
unit_crossing_arguments = $(UNIT_DEFINES_$(call unit_tree,$(1)))

# vectors from the reference models
$(UNIT_VECTORS)/kalman/kalman_vectors.hex: tests/unit/kalman_ref.py
	@mkdir -p $(@D)
	@python3 tests/unit/kalman_ref.py --out $(@D) > $(@D)/reference.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(@D)/reference.log; exit 1; }

$(UNIT_VECTORS)/solver_%.hex: tests/unit/solver_ref.py
	@mkdir -p $(@D)
	@python3 tests/unit/solver_ref.py --solver $* --out $@ > $(UNIT_VECTORS)/solver_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(UNIT_VECTORS)/solver_$*.log; exit 1; }

# one run
# the exit status decides first, and a run that exits 0 still fails on any BENCH FAIL line or without
# BENCH PASS as its last verdict
$(UNIT_DIR)/%.log: FORCE
	@$(call file_list,$(UNIT_DIR)/$*.f,$(CHECK_MODELS) -f $(UNIT_FILES_$(call unit_tree,$*)) \
		tests/unit/$(call unit_bench,$*)_tb.sv)
	@start=$$(date +%s); \
	timeout $(UNIT_TIMEOUT_S) $(SIM_RUN) -f $(UNIT_DIR)/$*.f --top $(call unit_bench,$*)_tb $(UNIT_SIM_OPTIONS) \
		$(call unit_arguments,$*) > $@ 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "exit status $$status" >> $@; \
	failures=$$(grep -c '^BENCH FAIL' $@); \
	closing=$$(grep -E '^BENCH (PASS|FAIL)' $@ | tail -n 1); \
	if [ "$$status" = 124 ]; then \
		echo "unit: FAIL $*, no end within $(UNIT_TIMEOUT_S) s ($@)"; \
	elif [ "$$status" != 0 ]; then \
		echo "unit: FAIL $* in $$seconds s, exit status $$status, $$failures BENCH FAIL lines ($@)"; \
	elif [ "$$failures" != 0 ] || [ "$$closing" != "BENCH PASS" ]; then \
		echo "unit: FAIL $* in $$seconds s, exit status 0 but $$failures BENCH FAIL lines," \
			"last verdict '$${closing:-none}' ($@)"; \
	else \
		echo "unit: PASS $* in $$seconds s"; \
	fi | tee $(UNIT_DIR)/$*.verdict

# runs side by side, one line each as they end, then the count: $(call unit_batch,RUNS)
define unit_batch
	@rm -f $(foreach run,$(1),$(UNIT_DIR)/$(run).verdict)
	@$(MAKE) --no-print-directory -j $(UNIT_JOBS) -O $(foreach run,$(1),$(UNIT_DIR)/$(run).log) || true
	@passed=$$(cat $(foreach run,$(1),$(UNIT_DIR)/$(run).verdict) 2>/dev/null | grep -c '^unit: PASS'); \
		echo "unit: $$passed passed, $$(( $(words $(1)) - passed )) failed"; \
		[ "$$passed" -eq $(words $(1)) ]
endef

# CI runs every bench on stepping B0's RTL alone
unit: cell-shim $(UNIT_VECTORS)/kalman/kalman_vectors.hex $(UNIT_VECTORS)/solver_a1.hex
	$(call unit_batch,$(call unit_runs,b0))

# stepping A's RTL, revision A1 and stepping B0
unit-all: cell-shim $(UNIT_VECTORS)/kalman/kalman_vectors.hex $(UNIT_VECTORS)/solver_base.hex \
		$(UNIT_VECTORS)/solver_a1.hex
	@$(MAKE) --no-print-directory --silent $(A1_FILES)
	$(call unit_batch,$(foreach tree,base a1 b0,$(call unit_runs,$(tree))))

# a copy of B0's RTL with one planted fault: $(call unit_fault,TREE,FILE,PATCH)
define unit_fault
	@mkdir -p $(UNIT_DIR)/$(1)
	@patch -s -p1 -o - rtl_b0/$(2) < tests/faults/$(3) > $(UNIT_DIR)/$(1)/$(2)
	@sed 's|^rtl_b0/$(2)$$|$(UNIT_DIR)/$(1)/$(2)|' rtl_b0/files.f > $(UNIT_DIR)/$(1)/rtl.f
endef

# faulted runs side by side, each of which must end with a failing exit status of the simulator and a
# BENCH FAIL line, so that neither a timeout nor a build error counts: $(call unit_bad_batch,RUNS)
define unit_bad_batch
	@rm -f $(foreach run,$(1),$(UNIT_DIR)/$(run).log $(UNIT_DIR)/$(run).verdict)
	@$(MAKE) --no-print-directory -j $(UNIT_JOBS) -O $(foreach run,$(1),$(UNIT_DIR)/$(run).log) || true
	@caught=0; \
	for run in $(1); do \
		status=$$(sed -n 's/^exit status //p' $(UNIT_DIR)/$$run.log 2>/dev/null | tail -n 1); \
		failures=$$(grep -c '^BENCH FAIL' $(UNIT_DIR)/$$run.log 2>/dev/null); \
		if [ -n "$$status" ] && [ "$$status" != 0 ] && [ "$$status" != 124 ] && [ "$$failures" -gt 0 ]; then \
			caught=$$(( caught + 1 )); \
			echo "unit-bad: $$run fails as it must, exit status $$status"; \
		else \
			echo "unit-bad: $$run is not caught, exit status $${status:-none}, $${failures:-0} BENCH FAIL lines"; \
		fi; \
	done; \
	echo "unit-bad: $$caught of $(words $(1)) planted faults caught"; \
	[ "$$caught" -eq $(words $(1)) ]
endef

# the gate lane takes an x offset of exactly 32767 as out of range, the Kalman unit's adder wraps below
# the 24-bit range, the solver ends a search at a minimum whose top bits equal the non-assignment
# cost, a core reset clears the captured status word, a fab reset loads the defaults into the hold
# register, and APPLY_PENDING drops for a cycle when a queued set moves into the hold register
unit-bad: cell-shim $(UNIT_VECTORS)/kalman/kalman_vectors.hex $(UNIT_VECTORS)/solver_a1.hex
	$(call unit_fault,b0_gate_fault,gate_lane.sv,gate_offset_edge.patch)
	$(call unit_fault,b0_kalman_fault,kalman.sv,kalman_no_negative_saturation.patch)
	$(call unit_fault,b0_solver_fault,solver.sv,solver_end_at_equal.patch)
	$(call unit_fault,b0_status_fault,status_sync.sv,status_word_cleared_by_core_reset.patch)
	$(call unit_fault,b0_hold_fault,cfg_sync.sv,hold_defaults_at_fab_reset.patch)
	$(call unit_fault,b0_pending_fault,cfg_sync.sv,apply_pending_gap.patch)
	$(call unit_bad_batch,b0_gate_fault/gate-random b0_kalman_fault/kalman-random b0_solver_fault/solver-32-random \
		b0_status_fault/crossing-sweep b0_hold_fault/crossing-sweep b0_pending_fault/crossing-sweep)
