# revision A1's layout: the ECO's route stage on the routed base, then its GDS and hand-off views
A1_LAYOUT_DIR = $(A1_DIR)/layout
A1_RESULTS = $(A1_LAYOUT_DIR)/results
A1_REPORTS = $(A1_LAYOUT_DIR)/reports
A1_LOGS = $(A1_LAYOUT_DIR)/logs
A1_VIEWS = $(A1_LAYOUT_DIR)/views

.PHONY: a1-layout a1-gds a1-views a1-synth signoff-a1 signoff-a1-power a1-checks check-eco-gates \
	check-eco-gates-bad check-base-layers check-base-layers-bad check-equivalence-a1 check-equivalence-a1-bad \
	check-scan-a1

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
