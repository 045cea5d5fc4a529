# Phasmid-CGRA: simulation, layout and sign-off targets

include tools/tools.mk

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

function: model bench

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

alignment-top:
	$(PYTHON) scripts/check_alignment.py --def $(top_results)/3_3_place_gp.def --lef $(call views_dir,tile)/phasmid_tile.lef

early-tile:
	$(SIGNOFF) run signoff/phasmid_tile.toml --early $(tile_results)/3_3_place_gp.def --out $(CHECKS)/tile_early

early-top:
	$(SIGNOFF) run signoff/phasmid_top.toml --early $(top_results)/3_3_place_gp.def --out $(CHECKS)/top_early

# Tile to GDS and its views for the top
.PHONY: tile
tile:
	$(MAKE) synth-tile
	$(MAKE) floorplan-tile
	$(MAKE) gp-tile
	$(MAKE) place-tile
	$(MAKE) cts-tile
	$(MAKE) grt-tile
	$(MAKE) route-tile
	$(MAKE) eco-tile
	$(MAKE) final-tile
	$(MAKE) abstract-tile
