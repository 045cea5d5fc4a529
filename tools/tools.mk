# Tool layer of the project's Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Flat timing across the levels
# The top's SPEF names its clock trunk nets as the buffers that drive them,
# which OpenSTA reads as instance pins, so the layout tool times it.
FLAT_TIMER ?= $(LAYPNR) -no_splash -no_init -threads 1 -exit

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 6
SYNTH_EFFORT ?= 2
SIGNOFF_SDC_DIR ?= /opt/signoff

# A level (tile, top) is a folder under flow/ whose config.mk sets the design.
PLATFORM_NAME = asap7
design_name = $(shell sed -n 's/^export DESIGN_NAME *= *//p' flow/$(1)/config.mk)
results = $(FLOW_WORK)/results/$(PLATFORM_NAME)/$(call design_name,$(1))/base
logs = $(FLOW_WORK)/logs/$(PLATFORM_NAME)/$(call design_name,$(1))/base
reports = $(FLOW_WORK)/reports/$(PLATFORM_NAME)/$(call design_name,$(1))/base

# The stock flow on laypnr. Its Yosys step never runs, because gatesyn
# writes 1_2_yosys.v and 1_2_yosys.sdc and -o marks both as up to date.
# The flow's repair hooks take their hold repair from hold_repair.tcl.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
	OPENROAD_EXE=$(LAYPNR) HOLD_REPAIR_TCL=$(CURDIR)/tools/hold_repair.tcl \
	-o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# Synthesis
.PHONY: synth-%
synth-%:
	mkdir -p $(call logs,$*)
	rm -rf $(call results,$*)/[1-6]_* $(call reports,$*)/[2-6]_*
	$(call orfs,$*) run-yosys YOSYS_EXE=$(GATESYN) \
		RUN_YOSYS_ARGS=$(CURDIR)/tools/synth.tcl \
		SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
		> $(call logs,$*)/1_2_yosys.log 2>&1 \
		|| (tail -20 $(call logs,$*)/1_2_yosys.log; exit 1)

# Layout stages: floorplan-tile, gp-tile (global placement), place-tile
# (detailed placement), cts-tile, grt-tile (global route and its repair),
# route-tile (detailed route)
.PHONY: floorplan-% gp-% place-% cts-% grt-% route-%
floorplan-%:
	$(call orfs,$*) floorplan
gp-%:
	$(call orfs,$*) 3_3_place_gp
place-%:
	$(call orfs,$*) place
cts-%:
	$(call orfs,$*) cts
grt-%:
	$(call orfs,$*) grt
route-%:
	$(call orfs,$*) route

# ECO round on the routed database (5_3_fillcell to 5_route), then the
# finishing steps and the GDS
.PHONY: eco-% final-%
eco-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
final-%:
	$(call orfs,$*) finish

# DEF and netlist of a stage (STAGE=3_3_place_gp), which open tools can read
STAGE ?= 3_3_place_gp
.PHONY: views-%
views-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
		STAGE=$(STAGE) RUN_LOG_NAME_STEM=$(STAGE)_views

# Abstract and timing views of a level for the level above, from its latest
# stage, one session a corner. They go beside the flow's work folder, in
# ../DESIGN/views, where the top's config.mk looks for them.
views_dir = $(abspath $(FLOW_WORK)/../$(call design_name,$(1))/views)
.PHONY: abstract-%
abstract-%:
	for corner in slow typical fast; do \
		$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/write_abstract.tcl \
			VIEW_CORNER=$$corner VIEWS_DIR=$(call views_dir,$*) RUN_LOG_NAME_STEM=abstract_$$corner \
			|| exit 1; \
	done

# Layout checks: the constraints of every mode in laypnr, then the floorplan
CHECK_MODES ?= func shift flow
.PHONY: check-%
check-%: views-%
	for mode in $(CHECK_MODES); do \
		$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/check_constraints.tcl \
			STAGE=$(STAGE) CHECK_MODE=$$mode RUN_LOG_NAME_STEM=$(STAGE)_constraints_$$mode \
			|| exit 1; \
	done
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
		STAGE=$(STAGE) RUN_LOG_NAME_STEM=$(STAGE)_floorplan OPENROAD_EXE=openroad

# Equivalence of a stage's netlist with the RTL
# gatesyn writes the reference. The scan outputs, which the RTL ties low and
# the layout stitches, are taken off both designs. eqcheck refuses inputs in
# its own folder, so they lie in in/ below it.
EQCHECK_BUDGET ?= 900
orfs_var = $(shell $(call orfs,$(1)) print-$(2) | sed 's/^$(2): *//')
eqcheck_dir = $(FLOW_WORK)/eqcheck/$(call design_name,$(1))
.PHONY: eqcheck-%
eqcheck-%: views-%
	rm -rf $(call eqcheck_dir,$*) && mkdir -p $(call eqcheck_dir,$*)/in
	$(GATESYN) ref --top $(call design_name,$*) --threads $(FLOW_CORES) \
		$$(echo $(call orfs_var,$*,VERILOG_TOP_PARAMS) | xargs -n 2 printf -- '-G %s=%s ') \
		$(foreach lib,$(call orfs_var,$*,LIB_FILES),--lib $(lib)) \
		--remove-port scan_out --findings $(call eqcheck_dir,$*)/in/ref.found \
		-o $(call eqcheck_dir,$*)/in/ref.v $(call orfs_var,$*,VERILOG_FILES)
	sed -e '0,/;/{/^ *scan_out,$$/d}' -e 's/^ *output \(.*\)scan_out;/ wire \1scan_out;/' \
		$(call results,$*)/$(STAGE).v > $(call eqcheck_dir,$*)/in/net.v
	cp -r $(call results,$*)/1_2_stages $(call eqcheck_dir,$*)/in/stages
	sed -e 's|@TOP@|$(call design_name,$*)|' -e 's|@CLOCK@|clk|' -e 's|@SCAN_ENABLE@|scan_en|' \
		-e 's|@THREADS@|$(FLOW_CORES)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET)|' \
		-e "s|@LIBS@|$$(printf "'%s', " $(call orfs_var,$*,LIB_FILES) | sed 's/, $$//')|" \
		tools/eqcheck.yaml.in > $(call eqcheck_dir,$*)/job.yaml
	cd $(call eqcheck_dir,$*) && $(EQCHECK) --config job.yaml

# CI's layout part: synthesis, global placement and its checks, then for the
# main partition equivalence
.PHONY: ci-place-% ci-layout-%
ci-place-%:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth-$*
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) gp-$*
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-$* STAGE=3_3_place_gp
ci-layout-%: ci-place-%
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eqcheck-$* STAGE=3_3_place_gp
