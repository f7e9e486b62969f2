# Sikasso-ACQ build

LANES ?= 8
NUM_CORES ?= 8
FLOW_VARIANT ?= $(if $(filter 8,$(LANES)),base,lanes$(LANES))
WORK_HOME ?= $(CURDIR)/build/flow

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/acq/$(FLOW_VARIANT)
OBJECTS = $(WORK_HOME)/objects/ihp-sg13g2/acq/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	LANES=$(LANES) NUM_CORES=$(NUM_CORES)

export TMPDIR = /tmp

.PHONY: synth floorplan place cts grt route finish place-check clean-flow

# Flow stages
synth floorplan place cts grt route finish:
	$(ORFS) $@

# Placement check
# Hand the check the flow's own values of the settings that it judges.
CHECKED_SETTINGS = STARTING_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER

place-check:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	env $$($(ORFS) $(addprefix print-,$(CHECKED_SETTINGS)) | sed -n 's/^\([A-Z_]*\): /\1=/p') \
		RESULTS_DIR=$(RESULTS) openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/acq/$(FLOW_VARIANT)

# Continuous integration
.PHONY: ci model cases-check function early picture

ci:
	bash scripts/ci.sh

model:
	python3 model/test_model.py

cases-check:
	python3 model/make_cases.py --out build/cases
	diff -r build/cases tests/cases

function:
	signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

early:
	signoff run signoff/acq.toml --early $(RESULTS)/3_3_place_gp.odb -j 6 --out build/signoff/early

# Layout pictures of the placed and the final design
picture:
	openroad -python -exit scripts/layout_png.py $(RESULTS)/3_place.odb runs/placed.png

.PHONY: picture-final
picture-final:
	openroad -python -exit scripts/layout_png.py $(FINAL)/6_final.odb runs/layout.png

# Layout to GDS
.PHONY: layout place-check-final views signoff

layout:
	$(ORFS) finish
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco-120

# Hold and pin ECO on the routed database
ECO_VARIANT = $(FLOW_VARIANT)_eco
FINAL = $(WORK_HOME)/results/ihp-sg13g2/acq/$(ECO_VARIANT)
ECO_OBJECTS = $(WORK_HOME)/objects/ihp-sg13g2/acq/$(ECO_VARIANT)
ORFS_ECO = env ECO_SOURCE=$(RESULTS)/6_final.odb ECO_SPEF=$(ECO_OBJECTS)/eco.spef \
	ECO_BUDGET=$(ECO_OBJECTS)/eco_budget.tcl FUNC_SDC=$(CURDIR)/constraints/acq_func.sdc \
	SHIFT_SDC=$(CURDIR)/constraints/acq_shift.sdc \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT) \
	LANES=$(LANES) NUM_CORES=$(NUM_CORES)

.PHONY: eco
eco: $(FINAL)/6_final.gds

$(ECO_OBJECTS)/eco_budget.tcl: $(RESULTS)/6_final.odb flow/eco_budget.tcl constraints/acq_func.sdc
	mkdir -p $(FINAL) $(ECO_OBJECTS)
	$(ORFS_ECO) run RUN_SCRIPT=flow/eco_budget.tcl RUN_LOG_NAME_STEM=6_0_eco_budget

$(FINAL)/6_1_fill.odb: $(ECO_OBJECTS)/eco_budget.tcl flow/eco.tcl constraints/acq_shift.sdc
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(FINAL)/6_final.sdc
	$(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(FINAL)/6_final.gds: $(FINAL)/6_1_fill.odb
	$(ORFS_ECO) do-6_report do-gds

# Timing ECO at 120 MHz on the frozen base
REVISION_VARIANT = $(FLOW_VARIANT)_120
FINAL_120 = $(WORK_HOME)/results/ihp-sg13g2/acq/$(REVISION_VARIANT)
OBJECTS_120 = $(WORK_HOME)/objects/ihp-sg13g2/acq/$(REVISION_VARIANT)
ORFS_120 = env ECO_SOURCE=$(FINAL)/6_final.odb ECO_SPEF=$(OBJECTS_120)/base \
	FUNC_SDC=$(CURDIR)/constraints/acq_func_120.sdc \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(REVISION_VARIANT) \
	LANES=$(LANES) NUM_CORES=$(NUM_CORES)

.PHONY: eco-120
eco-120: $(FINAL_120)/6_final.gds

$(OBJECTS_120)/base_slow.spef: $(FINAL)/6_final.gds scripts/extract.tcl
	mkdir -p $(FINAL_120) $(OBJECTS_120)
	ODB=$(FINAL)/6_final.odb OUT=$(OBJECTS_120)/base openroad -exit -no_init scripts/extract.tcl

$(FINAL_120)/6_1_fill.odb: $(OBJECTS_120)/base_slow.spef flow/eco_120.tcl constraints/acq_func_120.sdc constraints/acq_func.sdc
	$(ORFS_120) run RUN_SCRIPT=flow/eco_120.tcl RUN_LOG_NAME_STEM=6_0_eco_120
	cp $(FINAL_120)/6_1_fill.sdc $(FINAL_120)/6_final.sdc

$(FINAL_120)/6_final.gds: $(FINAL_120)/6_1_fill.odb
	$(ORFS_120) do-6_report do-gds

# Floorplan and scan check on the final database
place-check-final:
	env $$($(ORFS) $(addprefix print-,$(CHECKED_SETTINGS)) | sed -n 's/^\([A-Z_]*\): /\1=/p') \
		RESULTS_DIR=$(RESULTS) CHECK_ODB=$(FINAL)/6_final.odb \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Hand-off views
HANDOFF = build/handoff

# Write each corner's Liberty in a session of its own, and check it against the flat
# timing of the same layout. The abstract LEF then gets each signal pin's antenna
# values, which write_abstract_lef leaves out.
views:
	for revision in base_eco:8.6806 base_120:8.3333; do \
		period=$${revision#*:}; \
		revision=$${revision%:*}; \
		results=$(WORK_HOME)/results/ihp-sg13g2/acq/$$revision; \
		out=$(HANDOFF)/$$revision; \
		mkdir -p $$out; \
		ODB=$$results/6_final.odb OUT=$$out/acq openroad -exit -no_init scripts/extract.tcl || exit 1; \
		for corner in slow typical fast; do \
			CORNER=$$corner PERIOD=$$period RESULTS=$$results SPEF=$$out/acq_$$corner.spef OUT=$$out \
				openroad -exit -no_init scripts/views.tcl || exit 1; \
			VIEW=flat CORNER=$$corner RESULTS=$$results SPEF=$$out/acq_$$corner.spef OUT=$$out \
				openroad -exit -no_init scripts/check_views.tcl || exit 1; \
			VIEW=model CORNER=$$corner RESULTS=$$results OUT=$$out \
				sta -no_init -exit scripts/check_views.tcl || exit 1; \
		done; \
		openroad -python -exit -no_init scripts/lef_antenna.py $$results/6_final.odb $$out/acq.lef || exit 1; \
		cp $$results/6_final.gds $$out/acq.gds; \
		cp $$results/6_final.v $$out/acq.v; \
		cp constraints/acq_shift.sdc $$out/; \
	done
	cp constraints/acq_func.sdc $(HANDOFF)/base_eco/
	cp constraints/acq_func.sdc constraints/acq_func_120.sdc $(HANDOFF)/base_120/

# Full sign-off from a clean build
signoff:
	bash scripts/signoff.sh

# Gate netlist checks
NETLIST ?= $(FINAL)/6_final.v

.PHONY: scan-shift four-state

scan-shift:
	python3 scripts/scan_shift.py $(NETLIST)

four-state:
	python3 scripts/four_state.py $(NETLIST)
