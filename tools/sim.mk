# Simulator layer: scan shift through the routed netlists, the reset run and the unit testbenches on the RTL

SIM_WORK ?= $(CURDIR)/build/sim
SIM_SEED ?= 1
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Netlists run from X with the kit's cell models and no timing. The RTL
# runs in four states from X.
sim_netlist = $(POPPY) sim -nospecify --seed $(SIM_SEED)
sim_rtl = $(POPPY) sim --seed $(SIM_SEED)

# Cell models
# The kit ships models of its RVT cells only. The LVT and SLVT copies are
# the same models renamed, made at run time in the build folder.
$(SIM_WORK)/cells/.made:
	rm -rf $(@D) && mkdir -p $(@D)
	for model in $(CELL_MODELS)/asap7sc7p5t_*.v; do \
		cp $$model $(@D)/ || exit 1; \
		for vt in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v || exit 1; \
		done; \
	done
	touch $@

# Scan shift
# The chains are traced in the netlist, and the bench shifts a random
# pattern through each and expects it back after exactly as many shifts as
# the chain has flops. The top's chains pass through the tile's netlist and
# the SRAM models.
SCAN_TILE_NETLIST ?= $(call results,tile)/6_final.v
SCAN_TOP_NETLIST ?= $(call results,top)/6_final.v
.PHONY: scan-sim-tile scan-sim-top
scan-sim-tile: $(SIM_WORK)/cells/.made
	rm -rf $(SIM_WORK)/scan_tile && mkdir -p $(SIM_WORK)/scan_tile
	$(PYTHON) scripts/scan_chains.py $(SCAN_TILE_NETLIST) --top $(call design_name,tile) \
		--header $(SIM_WORK)/scan_tile/chains.svh
	ls $(SIM_WORK)/cells/*.v $(SCAN_TILE_NETLIST) tb/scan/scan_shift_tb.sv > $(SIM_WORK)/scan_tile/files.f
	$(sim_netlist) -f $(SIM_WORK)/scan_tile/files.f -I $(SIM_WORK)/scan_tile --top scan_shift_tb

scan-sim-top: $(SIM_WORK)/cells/.made
	rm -rf $(SIM_WORK)/scan_top && mkdir -p $(SIM_WORK)/scan_top
	$(PYTHON) scripts/scan_chains.py $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) --top $(call design_name,top) \
		--header $(SIM_WORK)/scan_top/chains.svh
	ls $(SIM_WORK)/cells/*.v rtl/macro/*.sv $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) tb/scan/scan_shift_tb.sv \
		> $(SIM_WORK)/scan_top/files.f
	$(sim_netlist) -f $(SIM_WORK)/scan_top/files.f -I $(SIM_WORK)/scan_top +define+SCAN_TOP --top scan_shift_tb

# Control outputs after reset
.PHONY: reset-sim
reset-sim:
	mkdir -p $(SIM_WORK)/reset
	ls rtl/*.sv rtl/macro/*.sv tb/models/*.sv tb/reset/reset_x_tb.sv > $(SIM_WORK)/reset/files.f
	$(sim_rtl) -f $(SIM_WORK)/reset/files.f --top reset_x_tb

# Unit testbenches
# The kit's clock gate cell is replaced by a behavioural stand-in, so the
# units run in four states without cell models. The tile bench runs with
# both sizes that the specification allows.
UNIT_RTL ?= rtl
UNIT_BENCHES = alu_pe sfu host stream tile-3 tile-2
unit_sources = $(filter-out %/clock_gate.sv,$(wildcard $(UNIT_RTL)/*.sv)) $(wildcard $(UNIT_RTL)/macro/*.sv) \
	tests/unit/clock_gate.sv

.PHONY: unit
unit: $(addprefix unit-,$(UNIT_BENCHES))

unit-alu_pe unit-sfu unit-host unit-stream: unit-%:
	$(sim_rtl) $(unit_sources) tests/unit/$*_tb.sv --top $*_tb

unit-tile-%:
	$(sim_rtl) $(unit_sources) tests/unit/tile_tb.sv --top tile_tb -G ALU_PES=$*
