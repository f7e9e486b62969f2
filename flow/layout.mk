# Sikasso-ACQ layout goals
# The Makefile includes this file only in a run from the fixed paths.

.PHONY: synth floorplan place cts grt route finish place-check layout eco eco-120 eco-120-current floor-synth eco-floor

# Flow stages
synth floorplan place cts grt route finish:
	$(ORFS) $@

# Placement check
place-check:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	env $$($(ORFS) $(addprefix print-,$(CHECKED_SETTINGS)) | sed -n 's/^\([A-Z_]*\): /\1=/p') \
		RESULTS_DIR=$(RESULTS) openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Layout to GDS
layout:
	$(ORFS) finish
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-120

# Hold and pin ECO on the routed database
eco: $(FINAL)/6_final.gds

$(ECO_OBJECTS)/eco_budget.tcl: $(RESULTS)/6_final.odb flow/eco_budget.tcl constraints/acq_func.sdc
	mkdir -p $(FINAL) $(ECO_OBJECTS)
	$(ORFS_ECO) run RUN_SCRIPT=flow/eco_budget.tcl RUN_LOG_NAME_STEM=6_0_eco_budget

# Count the surplus delay cells
$(ECO_OBJECTS)/delay_tables: $(ECO_OBJECTS)/eco_budget.tcl scripts/delay_cells.tcl constraints/acq_func.sdc constraints/acq_shift.sdc
	prior=""; \
	for session in $(DELAY_SESSIONS); do \
		corner=$${session%:*}; mode=$${session#*:}; \
		sdc=$(CURDIR)/constraints/acq_$$mode.sdc; \
		table=$(ECO_OBJECTS)/delay_$${corner}_$$mode; \
		CORNER=$$corner MODE=$$mode ODB=$(RESULTS)/6_final.odb SPEF=$(ECO_OBJECTS)/eco.spef SDC=$$sdc \
			KEEP=$(DELAY_KEEP) OUT=$$table.tsv PRIOR="$$prior" \
			openroad -exit -no_init -threads $(NUM_CORES) scripts/delay_cells.tcl > $$table.log 2>&1 || { tail -n 20 $$table.log; exit 1; }; \
		grep '^delay_cells' $$table.log; \
		prior="$$prior $$table.tsv"; \
	done
	touch $@

$(FINAL)/6_1_fill.odb: $(ECO_OBJECTS)/delay_tables flow/eco.tcl flow/eco_extract.tcl flow/eco_fill.tcl constraints/acq_shift.sdc
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_final.sdc
	env DELAY_TABLES="$(DELAY_TABLES)" DELAY_KEEP=$(DELAY_KEEP) $(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(FINAL)/6_final.gds: $(FINAL)/6_1_fill.odb
	$(ORFS_ECO) do-6_report do-gds

# Timing ECO at 120 MHz on the frozen base
eco-120: $(FINAL_120)/6_final.gds

$(OBJECTS_120)/base_slow.spef: $(FINAL)/6_final.gds scripts/extract.tcl
	mkdir -p $(FINAL_120) $(OBJECTS_120)
	ODB=$(FINAL)/6_final.odb OUT=$(OBJECTS_120)/base openroad -exit -no_init scripts/extract.tcl

$(FINAL_120)/6_1_fill.odb: $(OBJECTS_120)/base_slow.spef flow/eco_120.tcl constraints/acq_func_120.sdc constraints/acq_func.sdc flow/eco_fill.tcl
	$(ORFS_120) run RUN_SCRIPT=flow/eco_120.tcl RUN_LOG_NAME_STEM=6_0_eco_120
	cp $(FINAL_120)/6_1_fill.sdc $(FINAL_120)/6_final.sdc

$(FINAL_120)/6_final.gds: $(FINAL_120)/6_1_fill.odb
	$(ORFS_120) do-6_report do-gds

# Check that make has nothing left to redo in the 120 MHz revision
eco-120-current:
	$(MAKE) --no-print-directory -q $(FINAL_120)/6_final.gds

# Energy floor synthesis
# Check the sources that synthesis read in the source attributes of its first result,
# since the Yosys log at the flow's verbosity names none of them.
floor-synth: $(FLOOR)/rtl.patched
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) \
		FLOW_VARIANT=$(FLOOR_VARIANT) LANES=$(LANES) NUM_CORES=4 VERILOG_FILES="$(FLOOR_FILES)" synth
	grep -o 'src "[^":]*' $(FLOOR_RESULTS)/1_1_yosys_canonicalize.rtlil | sed 's/^src "//' | sort -u > $(FLOOR)/synth_sources.txt
	test -s $(FLOOR)/synth_sources.txt
	if grep -v '/floor/rtl/' $(FLOOR)/synth_sources.txt; then \
		echo "floor-synth: synthesis read the files above from outside $(FLOOR)/rtl"; exit 1; fi
	echo "floor-synth: all $$(wc -l < $(FLOOR)/synth_sources.txt) source files that synthesis read are in $(FLOOR)/rtl"
	test $$(grep -c '^  sg13g2_dfrbpq_1 .floor\[[0-7]\]' $(FLOOR_RESULTS)/1_2_yosys.v) = 8 || \
		{ echo "floor-synth: the netlist lacks the eight floor registers"; exit 1; }
	echo "floor-synth: netlist $(FLOOR_RESULTS)/1_2_yosys.v holds the eight floor registers"

# Energy floor in metal on the 120 MHz revision
eco-floor: $(FINAL_FLOOR)/6_final.gds

$(FINAL_FLOOR)/6_1_fill.odb: $(FINAL_120)/6_final.gds flow/eco_floor.tcl eco/floor/spare_map.tsv eco/floor/rewires.tsv
	mkdir -p $(FINAL_FLOOR)
	cp $(FINAL_120)/6_final.sdc $(FINAL_FLOOR)/6_1_fill.sdc
	cp $(FINAL_120)/6_final.sdc $(FINAL_FLOOR)/6_final.sdc
	$(ORFS_FLOOR) run RUN_SCRIPT=flow/eco_floor.tcl RUN_LOG_NAME_STEM=6_0_eco_floor

$(FINAL_FLOOR)/6_final.gds: $(FINAL_FLOOR)/6_1_fill.odb
	$(ORFS_FLOOR) do-6_report do-gds
