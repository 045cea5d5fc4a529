# Equivalence proofs of the bench's surviving mutants
# GATESYN, EQCHECK and FLOW_HOME come from tools.mk.

MUTANT_CASES ?= tests/cases/mutants
MUTANT_WORK ?= $(CURDIR)/build/mutants
MUTANT_THREADS ?= 4
MUTANT_BUDGET ?= 840

# Both sides of a proof come from RTL, so the slow-corner LVT cells serve
# for the clock gates and the netlist, with the input SRAM as a box.
mutant_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_LIBS = $(addprefix $(mutant_lib_dir)/, \
	asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	fakeram_256x128.lib)

# Mutants
# Each names the module compared, its sources, the reset and its length,
# the inputs held, test modules added to both designs, and the exit that
# the proof against the original must give. The reset length is
# the specification's minimum core reset.
MUTANTS = alu_pe_e3_zero_reset in_wr_read_select_enable alu_pe_accumulator_reset

alu_pe_sources = alu_pe.sv alu_context_store.sv alu_operand_select.sv alu_readout.sv clock_gate.sv

alu_pe_e3_zero_reset_top = alu_pe
alu_pe_e3_zero_reset_sources = $(alu_pe_sources)
alu_pe_e3_zero_reset_reset = {rst: 1}
alu_pe_e3_zero_reset_cycles = 24
alu_pe_e3_zero_reset_expect = 0

# in_wr alone is not equivalent, because its read_data output changes
# between reads. The feeder samples it only in the cycle after a read.
in_wr_read_select_enable_top = in_wr_feeder
in_wr_read_select_enable_sources = in_wr_feeder.sv in_wr.sv feeder.sv sram_256x128.sv clock_gate.sv
in_wr_read_select_enable_extra = in_wr_feeder.sv
in_wr_read_select_enable_reset = {rst: 1, port_rst: 1}
in_wr_read_select_enable_cycles = 24
in_wr_read_select_enable_constants = {test_mode: 0}
in_wr_read_select_enable_expect = 0

# A mutant that must be told apart: the accumulator keeps its power-up
# value, which an ACC before the first MAC reads out.
alu_pe_accumulator_reset_top = alu_pe
alu_pe_accumulator_reset_sources = $(alu_pe_sources)
alu_pe_accumulator_reset_reset = {rst: 1}
alu_pe_accumulator_reset_cycles = 24
alu_pe_accumulator_reset_expect = 1

.PHONY: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANTS))

# One proof
# The golden side must hold word cells and the candidate gates, so the
# mutant is synthesized. It is proved against its own RTL first, and then
# against the original, which together make the two RTL designs equal.
mutant-proof-%: work = $(MUTANT_WORK)/$*
mutant-proof-%:
	rm -rf $(work) && mkdir -p $(work)/in
	cp -r rtl $(work)/golden
	for file in $($*_extra); do cp $(MUTANT_CASES)/$$file $(work)/golden/ || exit 1; done
	cp -r $(work)/golden $(work)/mutant
	patch -s -p1 -d $(work)/mutant < $(MUTANT_CASES)/$*.patch

	for design in golden mutant; do \
		$(GATESYN) ref --top $($*_top) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(MUTANT_THREADS) \
			--findings $(work)/in/$$design.found -o $(work)/in/$$design.v \
			$(addprefix $(work)/$$design/,$($*_sources)) || exit 1; \
	done
	$(GATESYN) --top $($*_top) $(addprefix --lib ,$(MUTANT_LIBS)) --threads $(MUTANT_THREADS) \
		--same-polarity --stages $(work)/in/stages -o $(work)/in/net.v \
		$(addprefix $(work)/mutant/,$($*_sources))

	for design in mutant golden; do \
		printf '%s\n' \
			"input_paths:" \
			"  - ['in/$$design.v', 'in/$$design.v.boxes']" \
			"  - ['in/net.v', 'in/$$design.v.boxes']" \
			"verilog_design1_top: '$($*_top)'" \
			"verilog_design2_top: '$($*_top)'" \
			"liberty_files: [$$(printf "'%s', " $(MUTANT_LIBS) | sed 's/, $$//')]" \
			"mode: reset" \
			"reset: $($*_reset)" \
			"reset_cycles: $($*_cycles)" \
			$(if $($*_constants),"constants: $($*_constants)") \
			"golden_x: free" \
			"coarse_cells: true" \
			"clock: ['clk']" \
			"hints: ['in/stages']" \
			"threads: $(MUTANT_THREADS)" \
			"budget_wall_s: $(MUTANT_BUDGET)" \
			"report_json: '$$design.json'" \
			"log_file: '$$design.log'" \
			"trace_vcd: '$$design.vcd'" \
			> $(work)/$$design.yaml; \
	done

	cd $(work) && $(EQCHECK) --config mutant.yaml
	cd $(work) && $(EQCHECK) --config golden.yaml; status=$$?; \
		echo "$*: exit $$status, expected $($*_expect)"; \
		test $$status -eq $($*_expect)
