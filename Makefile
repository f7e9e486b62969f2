# Sikasso-ACQ build

LANES ?= 8
NUM_CORES ?= 8
FLOW_VARIANT ?= $(if $(filter 8,$(LANES)),base,lanes$(LANES))

# Fixed paths
# The clock tree step stores its cells in an order that follows the memory layout of
# its process, which the environment and the checkout's path move. A build at another
# path or from another shell then gives another layout. scripts/fixed_paths.sh runs
# every layout goal with the checkout and build folder mounted at fixed paths and a
# clean environment, so that a build repeats cell for cell.
FIXED_ROOT = /tmp/sikasso-acq
LAYOUT_GOALS = synth floorplan place cts grt route finish place-check layout eco eco-120 \
	eco-120-current floor-synth eco-floor
ifeq ($(CURDIR),$(FIXED_ROOT)/source)
WORK_HOME = $(FIXED_ROOT)/build/flow
else
WORK_HOME ?= $(CURDIR)/build/flow
endif

RESULTS = $(WORK_HOME)/results/ihp-sg13g2/acq/$(FLOW_VARIANT)
OBJECTS = $(WORK_HOME)/objects/ihp-sg13g2/acq/$(FLOW_VARIANT)

# Leave the flow's own drop analysis out of every final report. It runs after the
# database, netlist and parasitics are written, takes about 10 minutes on one core, and
# the sign-off measures the drop itself.
NO_FLOW_DROP = PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	LANES=$(LANES) NUM_CORES=$(NUM_CORES) $(NO_FLOW_DROP)

export TMPDIR = /tmp

.PHONY: clean-flow

# Placement check settings
# Hand the check the flow's own values of the settings that it judges.
CHECKED_SETTINGS = STARTING_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER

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

.PHONY: place-check-final views

# Hold and pin ECO on the routed database
ECO_VARIANT = $(FLOW_VARIANT)_eco
FINAL = $(WORK_HOME)/results/ihp-sg13g2/acq/$(ECO_VARIANT)
ECO_OBJECTS = $(WORK_HOME)/objects/ihp-sg13g2/acq/$(ECO_VARIANT)
ORFS_ECO = env ECO_SOURCE=$(RESULTS)/6_final.odb ECO_SPEF=$(ECO_OBJECTS)/eco.spef \
	ECO_BUDGET=$(ECO_OBJECTS)/eco_budget.tcl FUNC_SDC=$(CURDIR)/constraints/acq_func.sdc \
	SHIFT_SDC=$(CURDIR)/constraints/acq_shift.sdc \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT) \
	LANES=$(LANES) NUM_CORES=$(NUM_CORES) $(NO_FLOW_DROP)

# Count the surplus delay cells of each chain at each corner and mode on the extracted
# base, keeping DELAY_KEEP ns of hold slack, for the ECO to remove.
DELAY_KEEP = 0.04
DELAY_SESSIONS = fast:func fast:shift slow:func slow:shift
DELAY_TABLES = $(foreach session,$(DELAY_SESSIONS),$(ECO_OBJECTS)/delay_$(subst :,_,$(session)).tsv)

# Timing ECO at 120 MHz on the frozen base
REVISION_VARIANT = $(FLOW_VARIANT)_120
FINAL_120 = $(WORK_HOME)/results/ihp-sg13g2/acq/$(REVISION_VARIANT)
OBJECTS_120 = $(WORK_HOME)/objects/ihp-sg13g2/acq/$(REVISION_VARIANT)
ORFS_120 = env ECO_SOURCE=$(FINAL)/6_final.odb ECO_SPEF=$(OBJECTS_120)/base \
	FUNC_SDC=$(CURDIR)/constraints/acq_func_120.sdc \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(REVISION_VARIANT) \
	LANES=$(LANES) NUM_CORES=$(NUM_CORES) $(NO_FLOW_DROP)

# Floorplan and scan check on the final database
place-check-final:
	env $$($(ORFS) $(addprefix print-,$(CHECKED_SETTINGS)) | sed -n 's/^\([A-Z_]*\): /\1=/p') \
		RESULTS_DIR=$(RESULTS) CHECK_ODB=$(FINAL)/6_final.odb \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Hand-off views
HANDOFF = build/handoff
SIGNOFF_OUT ?= build/signoff/full
CHECKS ?= build/checks
REVISIONS = base_eco:8.6806:constraints/acq_func.sdc:$(SIGNOFF_OUT):base \
	base_120:8.3333:constraints/acq_func_120.sdc:$(SIGNOFF_OUT)_120:120 \
	base_floor:8.3333:constraints/acq_func_120.sdc:$(SIGNOFF_OUT)_floor:floor

# Write each corner's Liberty in a session of its own, and check it against the flat
# timing of the same layout. Write each mode's constraints resolved at each corner, and
# time them again in plain sta against the sign-off's port slacks. The abstract LEF
# then gets each signal pin's antenna values, which write_abstract_lef leaves out.
views:
	for revision in $(REVISIONS); do \
		set -- $$(echo $$revision | tr : " "); \
		name=$$1; period=$$2; func_sdc=$$3; signoff_out=$$4; tag=$$5; \
		results=$(WORK_HOME)/results/ihp-sg13g2/acq/$$name; \
		out=$(HANDOFF)/$$name; \
		mkdir -p $$out; \
		ODB=$$results/6_final.odb OUT=$$out/acq openroad -exit -no_init scripts/extract.tcl || exit 1; \
		ODB=$$results/6_final.odb OUT=$$out/acq.v openroad -exit -no_init scripts/handoff_netlist.tcl || exit 1; \
		for corner in slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C; do \
			signoff_corner=$${corner#*:}; \
			corner=$${corner%:*}; \
			CORNER=$$corner PERIOD=$$period RESULTS=$$results SPEF=$$out/acq_$$corner.spef OUT=$$out \
				openroad -exit -no_init scripts/views.tcl || exit 1; \
			VIEW=flat CORNER=$$corner RESULTS=$$results SPEF=$$out/acq_$$corner.spef OUT=$$out \
				openroad -exit -no_init scripts/check_views.tcl || exit 1; \
			VIEW=model CORNER=$$corner RESULTS=$$results OUT=$$out \
				sta -no_init -exit scripts/check_views.tcl || exit 1; \
			for mode in func:$$func_sdc shift:constraints/acq_shift.sdc; do \
				sdc=$${mode#*:}; \
				mode=$${mode%:*}; \
				MODE=$$mode CORNER=$$corner ODB=$$results/6_final.odb SDC=$$sdc SPEF=$$out/acq_$$corner.spef \
					OUT=$$out/acq_$${mode}_$$corner.sdc openroad -exit -no_init scripts/handoff_sdc.tcl || exit 1; \
				CORNER=$$corner NETLIST=$$out/acq.v SPEF=$$out/acq_$$corner.spef SDC=$$out/acq_$${mode}_$$corner.sdc \
					REFERENCE=$$signoff_out/timing/$$mode/$$signoff_corner/sta.tsv \
					sta -no_init -exit scripts/check_sdc.tcl || exit 1; \
			done; \
		done; \
		openroad -python -exit -no_init scripts/lef_antenna.py $$results/6_final.odb $$out/acq.lef || exit 1; \
		cp $$results/6_final.gds $$out/acq.gds || exit 1; \
	done

# Hand-off package
# Give RUN the name of the make signoff run that built the layouts and reports.
.PHONY: handoff
handoff: views
	test -n "$(RUN)" || { echo "handoff: name the sign-off run, as in make handoff RUN=signoff-12"; exit 1; }
	for revision in $(REVISIONS); do \
		set -- $$(echo $$revision | tr : " "); \
		name=$$1; period=$$2; func_sdc=$$3; signoff_out=$$4; tag=$$5; \
		results=$(WORK_HOME)/results/ihp-sg13g2/acq/$$name; \
		out=$(HANDOFF)/$$name; \
		mkdir -p $$out/signoff $$out/checks; \
		cp $$results/6_final.odb $$out/acq.odb || exit 1; \
		cp $$results/6_final.def $$out/acq.def || exit 1; \
		cp $$signoff_out/report.json $$out/signoff/report.json || exit 1; \
		test -s $(CHECKS)/signoff_$$tag.log || { echo "handoff: no sign-off log $(CHECKS)/signoff_$$tag.log"; exit 1; }; \
		tail -n 60 $(CHECKS)/signoff_$$tag.log > $$out/signoff/signoff_log_tail.txt; \
		for check in scan_shift four_state floorplan topmetal2 sources spares droop; do \
			cp $(CHECKS)/$${check}_$$tag.log $$out/checks/ || exit 1; \
		done; \
		for corner in slow typical fast; do \
			cp $(CHECKS)/clock_$${tag}_$$corner.log $$out/checks/ || exit 1; \
		done; \
		if [ $$tag = 120 ]; then cp $(CHECKS)/eco_count.log $$out/checks/ || exit 1; fi; \
		if [ $$tag = floor ]; then cp $(CHECKS)/eco_count_floor.log $$out/checks/ || exit 1; fi; \
		openroad -python -exit -no_init scripts/spare_cells.py $$results/6_final.odb --list $$out/spares.tsv \
			$$([ $$tag = floor ] && echo --spare-map eco/floor/spare_map.tsv) > $$out/checks/spares_list.log || exit 1; \
		python3 scripts/handoff_manifest.py $$out --run "$(RUN)" || exit 1; \
	done

# Readings for the integration notes
# Test control settling at the slow and fast corners, decoupling, layer density, and
# the nets that the 120 MHz round routed again, all on the final layouts with the
# sign-off's parasitics.
READINGS = build/readings

.PHONY: readings
readings:
	mkdir -p $(READINGS)
	for revision in $(REVISIONS); do \
		set -- $$(echo $$revision | tr : " "); \
		name=$$1; func_sdc=$$3; signoff_out=$$4; \
		for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
			spef=$$signoff_out/parasitics/$${corner#*:}.spef; \
			corner=$${corner%:*}; \
			CORNER=$$corner ODB=$(WORK_HOME)/results/ihp-sg13g2/acq/$$name/6_final.odb SPEF=$$spef SDC=$$func_sdc \
				OUT=$(READINGS)/control_$${name}_$$corner.csv \
				openroad -exit -no_init -threads 4 scripts/control_arrival.tcl > $(READINGS)/control_$${name}_$$corner.log || exit 1; \
			tail -n 12 $(READINGS)/control_$${name}_$$corner.log; \
		done; \
		$(PYTHON_EXE) scripts/layer_density.py $(WORK_HOME)/results/ihp-sg13g2/acq/$$name/6_final.gds --window \
			> $(READINGS)/density_$$name.log || exit 1; \
		cat $(READINGS)/density_$$name.log; \
	done
	python3 scripts/decap_estimate.py $(FINAL)/6_final.odb $(SIGNOFF_OUT)/report.json $(READINGS)/decap \
		> $(READINGS)/decap.log
	tail -n 20 $(READINGS)/decap.log
	openroad -python -exit -no_init scripts/spare_cells.py $(FINAL)/6_final.odb --list $(READINGS)/spares.tsv \
		> $(READINGS)/spares.log
	tail -n 12 $(READINGS)/spares.log
	python3 scripts/droop_estimate.py $(FINAL)/6_final.odb $(SIGNOFF_OUT)/power/instances.tsv \
		$(SIGNOFF_OUT)/report.json $(READINGS)/droop > $(READINGS)/droop.log
	tail -n 20 $(READINGS)/droop.log
	openroad -python -exit -no_init scripts/route_diff.py $(FINAL)/6_final.odb $(FINAL_120)/6_final.odb \
		--list $(READINGS)/route_diff.tsv > $(READINGS)/route_diff.log
	tail -n 30 $(READINGS)/route_diff.log
	openroad -python -exit -no_init scripts/route_diff.py $(FINAL_120)/6_final.odb $(FINAL_FLOOR)/6_final.odb \
		--list $(READINGS)/route_diff_floor.tsv > $(READINGS)/route_diff_floor.log
	tail -n 40 $(READINGS)/route_diff_floor.log

# Region charge table for the decap hook
.PHONY: region-charge
region-charge:
	test -n "$(RUN)" || { echo "region-charge: name the sign-off run, as in make region-charge RUN=signoff-14"; exit 1; }
	python3 scripts/region_charge.py $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/report.json \
		$(FINAL)/6_final.odb $(RUN) flow/region_charge.tsv build/region_charge

# DRC with the kit's extra rules
# The sign-off configurations leave the extra rules out, as a release run of a block
# over 10,000 cells does. This target runs only the command's DRC with them turned on,
# on each revision's final GDS from make signoff. It takes about two hours a revision,
# since each of the extra rule decks runs on one thread.
DRC_EXTRA = build/drc_extra
DRC_EXTRA_CONFIGURATIONS ?= acq acq_eco acq_floor

.PHONY: drc-extra
drc-extra:
	mkdir -p $(DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/acq.common.toml > $(DRC_EXTRA)/acq.common.toml
	grep -q '^extra_rules = true$$' $(DRC_EXTRA)/acq.common.toml || { echo "drc-extra: no extra_rules line to turn on"; exit 1; }
	for configuration in $(DRC_EXTRA_CONFIGURATIONS); do \
		sed 's#"signoff/acq.common.toml"#"$(DRC_EXTRA)/acq.common.toml"#' signoff/$$configuration.toml \
			> $(DRC_EXTRA)/$$configuration.toml; \
		grep -q '"$(DRC_EXTRA)/acq.common.toml"' $(DRC_EXTRA)/$$configuration.toml || \
			{ echo "drc-extra: signoff/$$configuration.toml does not include signoff/acq.common.toml"; exit 1; }; \
		echo "drc-extra: $$configuration"; \
		signoff run $(DRC_EXTRA)/$$configuration.toml --only drc -j $${JOBS:-6} --out build/signoff/drc_extra_$$configuration || exit 1; \
	done

# Full sign-off from a clean build
# signoff-base-120 and then signoff-floor make the same run in two calls on one build.
.PHONY: signoff signoff-base-120 signoff-floor
signoff:
	bash scripts/signoff.sh

signoff-base-120:
	SIGNOFF_REVISIONS="base 120" bash scripts/signoff.sh

signoff-floor:
	SIGNOFF_REVISIONS=floor bash scripts/signoff.sh

# Gate netlist checks
NETLIST ?= $(FINAL)/6_final.v

.PHONY: scan-shift four-state

scan-shift:
	python3 scripts/scan_shift.py $(NETLIST)

four-state:
	python3 scripts/four_state.py $(NETLIST)

# Energy floor ECO
# Apply the patch to a copy of the frozen RTL, which design_floor.json names, and
# synthesize the copy in a variant of its own.
FLOOR = build/floor
FLOOR_PATCH = eco/floor/floor.patch
FLOOR_VARIANT = floor_synth
FLOOR_FILES = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design_floor.json'))['files']))"))
FLOOR_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/acq/$(FLOOR_VARIANT)

.PHONY: floor-rtl
floor-rtl: $(FLOOR)/rtl.patched

# Copy the RTL again whenever it or the patch changes. Check every hunk before applying
# any, with no fuzz, so that a patch that no longer fits leaves no copy behind.
$(FLOOR)/rtl.patched: $(FLOOR_PATCH) rtl $(wildcard rtl/*)
	rm -rf $(FLOOR)/rtl $@
	mkdir -p $(FLOOR)
	cp -r rtl $(FLOOR)/rtl
	patch -d $(FLOOR) -p1 --batch --forward --fuzz=0 --dry-run < $(FLOOR_PATCH) || \
		{ rm -rf $(FLOOR)/rtl; echo "floor-rtl: $(FLOOR_PATCH) does not apply to rtl/"; exit 1; }
	patch -d $(FLOOR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(FLOOR_PATCH)
	touch $@

# Energy floor in metal on the 120 MHz revision
# Connect the spares that eco/floor/spare_map.tsv names, move the pins that
# eco/floor/rewires.tsv names, and route the touched nets again.
FLOOR_LAYOUT_VARIANT = $(FLOW_VARIANT)_floor
FINAL_FLOOR = $(WORK_HOME)/results/ihp-sg13g2/acq/$(FLOOR_LAYOUT_VARIANT)
ORFS_FLOOR = env ECO_SOURCE=$(FINAL_120)/6_final.odb SPARE_MAP=$(CURDIR)/eco/floor/spare_map.tsv \
	SPARE_REWIRES=$(CURDIR)/eco/floor/rewires.tsv \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOOR_LAYOUT_VARIANT) \
	LANES=$(LANES) NUM_CORES=$(NUM_CORES) $(NO_FLOW_DROP)

# Layout goals
# Run them from the fixed paths, with the same LANES and NUM_CORES. The clean
# environment drops MAKEFLAGS, so pass on a dry run or a question by hand.
ifeq ($(CURDIR),$(FIXED_ROOT)/source)
include flow/layout.mk
else
MODE_FLAGS = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) $(if $(findstring q,$(firstword -$(MAKEFLAGS))),-q)
.PHONY: $(LAYOUT_GOALS)
$(LAYOUT_GOALS):
	+bash scripts/fixed_paths.sh $(MAKE) --no-print-directory $(MODE_FLAGS) $@ LANES=$(LANES) NUM_CORES=$(NUM_CORES)
endif
