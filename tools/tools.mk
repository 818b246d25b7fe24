SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

TOP ?= carnelian_mot
THREADS ?= 4

# slow corner views for synthesis and the equivalence check
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LIBS = \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/fakeram7_64x256.lib \
	$(KIT_LIB_DIR)/fakeram_32x46.lib
SYNTH_LEFS = \
	$(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_LEF_DIR)/fakeram7_64x256.lef \
	$(KIT_LEF_DIR)/fakeram_32x46.lef
# a stepping after A recovers leakage with RVT cells, whose views the layout's outputs then need
ifeq ($(STEPPING_A),)
SYNTH_LEFS += $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
endif

# synthesis
SYNTH_DIR = $(BUILD_DIR)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_FILES = $(RTL_FILES)
SYNTH_SDC = constraints/func.sdc
SYNTH_REPORTS = $(SYNTH_DIR)/reports

define synthesize
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	DESIGN_DIR=$(CURDIR) $(SYNTH_TOOL) tools/synth.tcl -libs "$(SYNTH_LIBS)" -lefs "$(SYNTH_LEFS)" -files $(SYNTH_FILES) \
		-sdc $(SYNTH_SDC) -out $(SYNTH_DIR) -threads $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
	tclsh scripts/cells_per_unit.tcl $(SYNTH_NETLIST) $(TOP) > $(SYNTH_REPORTS)/units.txt
endef

RVT_LIBS = \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz

# equivalence of a netlist with the rtl: $(call check_equivalence,NETLIST,FOLDER)
# the checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below
comma = ,
empty =
space = $(empty) $(empty)
# repair may give a flop without a scan twin an SLVT twin, which synthesis never maps, so the proof reads
# the SLVT flops as well
EQUIV_LIBS = $(filter-out %fakeram7_64x256.lib %fakeram_32x46.lib,$(SYNTH_LIBS)) \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(if $(STEPPING_A),,$(RVT_LIBS)) \
	$(KIT_LIB_DIR)/fakeram7_64x256.lib \
	$(KIT_LIB_DIR)/fakeram_32x46.lib
EQUIV_LIBERTY = [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]
EQUIV_BUDGET_S = 1200

define check_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -f $(SYNTH_FILES) --remove-port scan_out \
		-o $(2)/in/reference.v --findings $(2)/in/reference.findings > $(2)/reference.log 2>&1 \
		|| { tail -n 20 $(2)/reference.log; exit 1; }
	tclsh scripts/remove_output_ports.tcl $(1) $(2)/in/netlist.v $(TOP) scan_out
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/reference.findings && golden_x=dont_care; \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml > $(2)/job.yaml
	cd "$$(readlink -f $(2))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h 'Verdict' eqcheck.out; [ $$status -eq 0 ] || { tail -n 20 eqcheck.out; exit 1; }
endef

# a copy of a netlist whose registers carry the base synthesis's instance names, with the names that a
# later synthesis gives them, from both syntheses' stage ladders and the ECO's log:
# $(call synthesis_register_names,BASE_SYNTH_DIR,SYNTH_DIR,ECO_LOG,NETLIST,OUT)
synthesis_register_names = tclsh tools/register_names.tcl $(1)/stages/ladder.txt $(2)/stages/ladder.txt $(3) $(4) $(5)

# layout: $(LAYOUT_RUN) -log LOG SCRIPT
LAYOUT_RUN = LAYOUT_TOOL_SETTINGS=tools/layout_settings.tcl $(LAYOUT_TOOL) -no_splash -exit -threads $(THREADS)

# simulation: $(SIM_RUN) -f FILES.f --top BENCH --seed N
SIM_RUN = $(SIM_TOOL) sim
