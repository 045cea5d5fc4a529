# Phasmid-CGRA: simulation, layout and sign-off targets

include tools/tools.mk
include tools/sim.mk
include tools/mutants.mk

SIGNOFF ?= signoff
PYTHON ?= python3
CHECKS ?= build/checks
SIGNOFF_CORES ?= 8

tile_results = $(call results,tile)
top_results = $(call results,top)

# Landing checks
# Two independent halves run side by side: the model tests with the
# function checks on the RTL, and the layout through global placement of
# both levels with their checks. Each half runs its steps one at a time,
# because the flow's stages do not share a parallel make.
.PHONY: ci function layout model bench alignment-top early-tile early-top
ci:
	$(MAKE) -j1 function & function=$$!; \
	$(MAKE) -j1 layout; layout=$$?; \
	wait $$function; function=$$?; \
	echo "function checks exit $$function, layout checks exit $$layout"; \
	test $$function -eq 0 -a $$layout -eq 0

function: model bench mutant-proofs unit

model:
	$(PYTHON) -m pytest -q tests/test_model.py

BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	$(SIGNOFF) run signoff/phasmid_top.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_CORES) --out $(CHECKS)/top_function

layout:
	$(MAKE) ci-layout-tile
	$(MAKE) place-tile
	$(MAKE) abstract-tile
	$(MAKE) ci-place-top
	$(MAKE) alignment-top
	$(MAKE) early-tile
	$(MAKE) early-top

ALIGN_STAGE ?= 3_3_place_gp
alignment-top:
	$(PYTHON) scripts/check_alignment.py --def $(top_results)/$(ALIGN_STAGE).def --lef $(call views_dir,tile)/phasmid_tile.lef

early-tile:
	$(SIGNOFF) run signoff/phasmid_tile.toml --early $(tile_results)/3_3_place_gp.def --out $(CHECKS)/tile_early

early-top:
	$(SIGNOFF) run signoff/phasmid_top.toml --early $(top_results)/3_3_place_gp.def --out $(CHECKS)/top_early

# Each level to GDS; the tile also writes its views for the top
LAYOUT_STAGES = synth floorplan gp place cts grt route eco final
.PHONY: tile top signoff
tile:
	for stage in $(LAYOUT_STAGES) abstract; do $(MAKE) $$stage-tile || exit 1; done

top: tile
	for stage in $(LAYOUT_STAGES); do $(MAKE) $$stage-top || exit 1; done

# Sign-off of both levels from a clean build, then the own checks.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures; commit the file afterwards.
SIGNOFF_FLAGS ?=
signoff: top
	$(SIGNOFF) run signoff/phasmid_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/phasmid_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks
	$(MAKE) handoff
	$(MAKE) model-timing

# Hand-off views of both levels
# The layout, netlist and abstracts come from each level's final stage, and
# the parasitics, per-mode constraints and timing reports from its sign-off
# run, so the sign-off run must come first. A missing file stops the copy.
HANDOFF ?= build/handoff
SIGNOFF_OUT ?= build/signoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_REPORTS = setup hold max_slew max_capacitance min_pulse_width
.PHONY: handoff handoff-views-top
handoff: handoff-views-top handoff-tile handoff-top

# The tile's views are written in its own flow for the top, the top's here.
handoff-views-top:
	$(MAKE) abstract-top

handoff-%:
	rm -rf $(HANDOFF)/$(call design_name,$*)
	mkdir -p $(HANDOFF)/$(call design_name,$*)/timing
	set -e; \
	design=$(call design_name,$*); \
	out=$(HANDOFF)/$$design; \
	signoff_out=$(SIGNOFF_OUT)/$$design; \
	cp $(call results,$*)/6_final.gds $$out/$$design.gds; \
	cp $(call results,$*)/6_final.v $$out/$$design.v; \
	cp $(call views_dir,$*)/$$design.lef $$out/; \
	for corner in ss tt ff; do cp $(call views_dir,$*)/$${design}_$$corner.lib $$out/; done; \
	cp $$signoff_out/layout/final.pg.v $$out/$${design}_pg.v; \
	for corner in $(HANDOFF_CORNERS); do \
		cp $$signoff_out/parasitics/$$corner.spef $$out/$${design}_$$(echo $$corner | tr A-Z a-z).spef; \
	done; \
	for mode in $(HANDOFF_MODES); do \
		cp $$signoff_out/timing/$$mode/SS/effective.sdc $$out/$${design}_$$mode.sdc; \
		for corner in $(HANDOFF_CORNERS); do \
			for report in $(HANDOFF_REPORTS); do \
				cp $$signoff_out/timing/$$mode/$$corner/$$report.rpt $$out/timing/$${mode}_$${corner}_$$report.rpt; \
			done; \
		done; \
	done; \
	$(PYTHON) scripts/pin_table.py $$out/$$design.lef -o $$out/$${design}_pins.csv; \
	$(PYTHON) scripts/scan_chains.py $(SCAN_TILE_NETLIST) $(if $(filter top,$*),$(SCAN_TOP_NETLIST)) --top $$design \
		> $$out/$${design}_scan_chains.txt

# Own checks on the final layouts
# Flat timing of the top with every tile copy, per sign-off mode and
# corner; clock skew and insertion across both levels from those sessions;
# SLVT share of each level.
FLAT_WORK ?= $(CHECKS)/flat
FLAT_TOP_NETLIST ?= $(top_results)/6_final.v
FLAT_TOP_SPEF ?= $(top_results)/6_final.spef
FLAT_TILE_NETLIST ?= $(tile_results)/6_final.v
FLAT_TILE_SPEF ?= $(tile_results)/6_final.spef
FLAT_SESSIONS = func-SS shift-SS func-FF shift-FF
flat_libs = $(filter-out $(call views_dir,tile)/%,$(call orfs_var,top,$(if $(filter SS,$(1)),SLOW,FAST)_LIB_FILES))

.PHONY: own-checks flat-timing clock-balance vt-share
own-checks: flat-timing
	$(MAKE) check-tile STAGE=6_final
	$(MAKE) check-top STAGE=6_final
	$(MAKE) clock-balance
	$(MAKE) vt-share
	$(MAKE) scan-sim-tile
	$(MAKE) scan-sim-top
	$(MAKE) reset-sim
	$(MAKE) alignment-top ALIGN_STAGE=6_final

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
flat-timing-%:
	mkdir -p $(FLAT_WORK)
	FLAT_DESIGN=$(call design_name,top) FLAT_SDC=constraints/phasmid_top.sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	FLAT_LIBS="$(call flat_libs,$(word 2,$(subst -, ,$*)))" FLAT_OUT=$(FLAT_WORK)/$* \
	$(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1 || (grep -E '^(FAIL|PASS|LINK|Error)' $(FLAT_WORK)/$*.log; exit 1)
	grep -E '^(PASS|LINK|CHECK)' $(FLAT_WORK)/$*.log

clock-balance:
	$(PYTHON) scripts/clock_balance.py $(addsuffix /arrivals.tsv,$(addprefix $(FLAT_WORK)/,$(FLAT_SESSIONS))) \
		--clocks clk --max-skew 100 --max-insertion 595 --max-neighbour 30

vt-share:
	$(PYTHON) scripts/vt_share.py --max-slvt 25 tile=$(tile_results)/6_final.v top=$(top_results)/6_final.v

# Timing models against their blocks
# Every port's worst setup and hold slack from the block's netlist and
# parasitics and from its timing model in a wrapper, per level, mode and
# corner. The model may be at most 5 ps optimistic. The top's reset bounds
# ignore clock latency, which the model's arcs hold, so their setup is listed
# and not judged.
MODEL_WORK ?= $(CHECKS)/model
MODEL_SESSIONS = $(foreach level,tile top,$(foreach session,func-SS func-FF shift-SS shift-FF,$(level)-$(session)))
model_libs = $(call flat_libs,$(1)) $(if $(filter top,$(2)),$(call views_dir,tile)/phasmid_tile_$(if $(filter SS,$(1)),ss,ff).lib)

.PHONY: model-timing
model-timing: $(addprefix model-timing-,$(MODEL_SESSIONS))
model-timing-%:
	mkdir -p $(MODEL_WORK)
	set -e; \
	mode=$(word 2,$(subst -, ,$*)); corner=$(word 3,$(subst -, ,$*)); \
	design=$(call design_name,$(word 1,$(subst -, ,$*))); \
	results=$(call results,$(word 1,$(subst -, ,$*))); \
	for side in block model; do \
		MODEL_SIDE=$$side MODEL_DESIGN=$$design MODEL_NETLIST=$$results/6_final.v MODEL_SPEF=$$results/6_final.spef \
		MODEL_SDC=constraints/$$design.sdc SIGNOFF_MODE=$$mode MODEL_CORNER=$$corner \
		MODEL_LIBS="$(call model_libs,$(word 3,$(subst -, ,$*)),$(word 1,$(subst -, ,$*)))" \
		MODEL_LIB=$(call views_dir,$(word 1,$(subst -, ,$*)))/$${design}_$$(echo $$corner | tr A-Z a-z).lib \
		MODEL_REFERENCE=$(MODEL_WORK)/$*/block/ports.tsv MODEL_TOLERANCE=5 MODEL_LATENCY_FREE="$(if $(filter top,$(word 1,$(subst -, ,$*))),rst_n presetn)" \
		MODEL_OUT=$(MODEL_WORK)/$*/$$side \
		$(FLAT_TIMER) scripts/model_timing.tcl > $(MODEL_WORK)/$*-$$side.log 2>&1 \
			|| { grep -E '^(FAIL|Error)' $(MODEL_WORK)/$*-$$side.log; exit 1; }; \
	done
	grep -E '^(CHECK|FIGURE)' $(MODEL_WORK)/$*-model.log
