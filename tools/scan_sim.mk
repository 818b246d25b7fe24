# check simulations: $(call check_sim,FILES.f,BENCH,LOG,PLUSARGS)
# netlists start from X on the kit's cell models, with their specify blocks left out; the exit
# status goes to the end of the log, where the verdict script reads it
CHECK_SIM_OPTIONS = -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) --seed 1

define check_sim
$(SIM_RUN) -f $(1) --top $(2) $(CHECK_SIM_OPTIONS) $(4) > $(3) 2>&1; echo "exit status $$?" >> $(3)
endef
