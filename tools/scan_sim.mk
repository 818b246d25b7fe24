# check simulations: $(call check_sim,FILES.f,BENCH,LOG,PLUSARGS)
# netlists start from X on the kit's cell models, with their specify blocks left out; the exit
# status goes to the end of the log, where the verdict script reads it
CHECK_SIM_OPTIONS = -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) --seed 1

define check_sim
$(SIM_RUN) -f $(1) --top $(2) $(CHECK_SIM_OPTIONS) $(4) > $(3) 2>&1; echo "exit status $$?" >> $(3)
endef

# idle activity of a routed netlist for power: flops without a reset start from random values rather than
# X, so that the dump holds no unknown switching: $(call power_sim,FILES.f,BENCH,LOG,PLUSARGS)
POWER_SIM_OPTIONS = -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	--seed 1 --two-state=random:1 --two-state-module $(TOP)

define power_sim
$(SIM_RUN) -f $(1) --top $(2) $(POWER_SIM_OPTIONS) $(4) > $(3) 2>&1; echo "exit status $$?" >> $(3)
endef
