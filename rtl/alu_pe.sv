// ALU processing element of a tile.
//
// The slot of the next cycle is matched against the eight context windows,
// and the winning context is loaded into the issue register so that it issues
// in the slot it names. Sources are read in that slot, the product is formed
// over E1 and E2, the accumulator loop closes in E3, and E4 rounds, shifts and
// saturates the result into the write-back registers, which the tile reads
// during slot s + 5.

module alu_pe (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         ctx_we,
  input  logic [2:0]   ctx_index,
  input  logic         ctx_half,
  input  logic [31:0]  ctx_data,
  input  logic         run_next,
  input  logic [5:0]   slot_next,
  input  logic [175:0] feed_data,
  input  logic [31:0]  west_data,
  input  logic [31:0]  east_data,
  input  logic [15:0]  sfu_result,
  input  logic         rf_we,
  input  logic [2:0]   rf_index,
  input  logic [15:0]  rf_data,
  output logic         wb_valid,
  output logic [2:0]   wb_kind,
  output logic [1:0]   wb_pe,
  output logic [2:0]   wb_index,
  output logic [15:0]  wb_data,
  output logic         conflict
);

  localparam logic [3:0] OP_MAC = 4'd1;
  localparam logic [3:0] OP_MSU = 4'd2;
  localparam logic [3:0] OP_ACA = 4'd3;
  localparam logic [3:0] OP_MUL = 4'd4;
  localparam logic [3:0] OP_ADD = 4'd5;
  localparam logic [3:0] OP_SUB = 4'd6;
  localparam logic [3:0] OP_SRA = 4'd7;
  localparam logic [3:0] OP_SLA = 4'd8;
  localparam logic [3:0] OP_MIN = 4'd9;
  localparam logic [3:0] OP_MAX = 4'd10;
  localparam logic [3:0] OP_LT = 4'd11;
  localparam logic [3:0] OP_ACC = 4'd12;
  localparam logic [3:0] OP_MOV = 4'd13;
  localparam logic [3:0] OP_MACN = 4'd14;
  localparam logic [3:0] OP_MSUN = 4'd15;

  localparam logic [2:0] DEST_RF = 3'd1;
  localparam logic [2:0] DEST_SFU = 3'd5;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [1:0] pe;
    logic [2:0] index;
  } request_t;

  function automatic logic [3:0] step_amount(input logic [1:0] step, input logic [3:0] offset);
    case (step)
      2'd1:    return offset;
      2'd2:    return {1'b0, offset[3:1]};
      2'd3:    return {2'b00, offset[3:2]};
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [31:0] widen(input logic [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  // Context store

  logic [7:0][63:0] contexts;

  alu_context_store u_contexts (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .ctx_we    (ctx_we),
    .ctx_index (ctx_index),
    .ctx_half  (ctx_half),
    .ctx_data  (ctx_data),
    .contexts  (contexts)
  );

  // Window match for the next slot

  logic [7:0]      active;
  logic [7:0][3:0] offsets;

  for (genvar entry = 0; entry < 8; entry++) begin : g_window
    logic [6:0] distance;

    assign distance = {1'b0, slot_next} - {1'b0, contexts[entry][6:1]};
    assign offsets[entry] = distance[3:0];
    assign active[entry] = contexts[entry][0] && !distance[6] && distance[5:4] == 2'd0
                           && distance[3:0] <= contexts[entry][10:7];
  end

  // Lowest active context wins

  logic [7:0]  chosen;
  logic        several;
  logic [63:7] chosen_fields;
  logic [3:0]  chosen_offset;

  assign chosen = active & ~(active - 8'd1);
  assign several = (active & (active - 8'd1)) != 8'd0;

  always_comb begin
    chosen_fields = '0;
    chosen_offset = '0;
    for (int entry = 0; entry < 8; entry++) begin
      chosen_fields = chosen_fields | ({57{chosen[entry]}} & contexts[entry][63:7]);
      chosen_offset = chosen_offset | ({4{chosen[entry]}} & offsets[entry]);
    end
  end

  // Issue register

  logic        issue_valid;
  logic [63:7] issue;
  logic [3:0]  issue_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue <= '0;
      issue_offset <= '0;
      conflict <= 1'b0;
    end else begin
      issue_valid <= run_next && active != 8'd0;
      issue <= chosen_fields;
      issue_offset <= chosen_offset;
      conflict <= run_next && several;
    end
  end

  // Issue slot: stepping and source read

  logic [3:0]  op;
  logic [3:0]  index_a;
  logic [3:0]  index_b;
  logic [2:0]  dest_index;
  logic        last_slot;
  logic        accumulating;
  logic        dest_writable;
  logic        op_writes;
  logic [15:0] operand_a;
  logic [15:0] operand_b;

  // MACN and MSUN issue as MAC or MSU, so that the term of every odd
  // offset is negated and the rest of the pipeline sees plain MAC and MSU.
  always_comb begin
    case (issue[14:11])
      OP_MACN: op = issue_offset[0] ? OP_MSU : OP_MAC;
      OP_MSUN: op = issue_offset[0] ? OP_MAC : OP_MSU;
      default: op = issue[14:11];
    endcase
  end

  assign index_a = issue[21:18] + step_amount(issue[23:22], issue_offset);
  assign index_b = issue[30:27] + step_amount(issue[32:31], issue_offset);
  assign dest_index = issue[40:38] + 3'(step_amount(issue[42:41], issue_offset));
  assign accumulating = op == OP_MAC || op == OP_MSU || op == OP_ACA;

  // Accumulate groups
  // A group of 2, 4 or 8 terms restarts the accumulator (with clr) and
  // writes out at its end, so one context can produce several sums.
  logic [1:0]  group;
  logic [11:0] immediate;
  logic        group_first;
  logic        group_last;

  assign group = issue[53:52];
  assign immediate = {{2{issue[63]}}, issue[63:54]};

  always_comb begin
    case (group)
      2'd1: begin
        group_first = issue_offset[0] == 1'b0;
        group_last = issue_offset[0] == 1'b1;
      end
      2'd2: begin
        group_first = issue_offset[1:0] == 2'b00;
        group_last = issue_offset[1:0] == 2'b11;
      end
      2'd3: begin
        group_first = issue_offset[2:0] == 3'b000;
        group_last = issue_offset[2:0] == 3'b111;
      end
      default: begin
        group_first = issue_offset == 4'd0;
        group_last = 1'b0;
      end
    endcase
  end

  assign last_slot = group_last || issue_offset == issue[10:7];
  assign dest_writable = issue[35:33] >= DEST_RF && issue[35:33] <= DEST_SFU;
  assign op_writes = (op >= OP_MUL && op <= OP_MOV) || (accumulating && last_slot);

  logic [7:0][15:0] register_file;

  alu_operand_select u_select_a (
    .kind          (issue[17:15]),
    .index         (index_a),
    .immediate     (immediate),
    .register_file (register_file),
    .feed_data     (feed_data),
    .west_data     (west_data),
    .east_data     (east_data),
    .sfu_result    (sfu_result),
    .value         (operand_a)
  );

  alu_operand_select u_select_b (
    .kind          (issue[26:24]),
    .index         (index_b),
    .immediate     (immediate),
    .register_file (register_file),
    .feed_data     (feed_data),
    .west_data     (west_data),
    .east_data     (east_data),
    .sfu_result    (sfu_result),
    .value         (operand_b)
  );

  // Register file

  always_ff @(posedge clk) begin
    if (rst) begin
      register_file <= '0;
    end else if (rf_we) begin
      register_file[rf_index] <= rf_data;
    end
  end

  // E1 registers

  logic [15:0] e1_a;
  logic [15:0] e1_b;
  logic [3:0]  e1_op;
  logic [2:0]  e1_psh;
  logic [4:0]  e1_osh;
  logic        e1_start;
  request_t    e1_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_a <= '0;
      e1_b <= '0;
      e1_op <= '0;
      e1_psh <= '0;
      e1_osh <= '0;
      e1_start <= 1'b0;
      e1_request <= '0;
    end else begin
      e1_a <= operand_a;
      e1_b <= operand_b;
      e1_op <= issue_valid ? op : 4'd0;
      e1_psh <= issue[45:43];
      e1_osh <= issue[50:46];
      e1_start <= issue[51] && group_first;
      e1_request.valid <= issue_valid && dest_writable && op_writes;
      e1_request.kind <= issue[35:33];
      e1_request.pe <= issue[37:36];
      e1_request.index <= dest_index;
    end
  end

  // E1: two 16x8 products and single-cycle operations

  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic               product_negative;
  logic [31:0]        shifted_left;
  logic [31:0]        value;

  assign product_low = $signed(e1_a) * $signed({1'b0, e1_b[7:0]});
  assign product_high = $signed(e1_a) * $signed(e1_b[15:8]);
  assign product_negative = (e1_a[15] ^ e1_b[15]) && e1_a != 16'd0 && e1_b != 16'd0;

  // SLA keeps a 32-bit value that the readout saturates
  always_comb begin
    if (!e1_osh[4]) begin
      shifted_left = widen(e1_a) << e1_osh[3:0];
    end else if (e1_a == 16'd0) begin
      shifted_left = '0;
    end else if (e1_a[15]) begin
      shifted_left = 32'h8000_0000;
    end else begin
      shifted_left = 32'h7fff_ffff;
    end
  end

  always_comb begin
    case (e1_op)
      OP_ACA:  value = {e1_a[15], e1_a, 15'd0};
      OP_ADD:  value = widen(e1_a) + widen(e1_b);
      OP_SUB:  value = widen(e1_a) - widen(e1_b);
      OP_SRA:  value = widen(e1_a);
      OP_SLA:  value = shifted_left;
      OP_MIN:  value = $signed(e1_a) < $signed(e1_b) ? widen(e1_a) : widen(e1_b);
      OP_MAX:  value = $signed(e1_a) < $signed(e1_b) ? widen(e1_b) : widen(e1_a);
      OP_LT:   value = {31'd0, $signed(e1_a) < $signed(e1_b)};
      OP_MOV:  value = widen(e1_a);
      default: value = '0;
    endcase
  end

  // E2 registers

  logic signed [23:0] e2_product_low;
  logic signed [23:0] e2_product_high;
  logic               e2_negative;
  logic [31:0]        e2_value;
  logic [3:0]         e2_op;
  logic [2:0]         e2_psh;
  logic [4:0]         e2_osh;
  logic               e2_start;
  request_t           e2_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      e2_product_low <= '0;
      e2_product_high <= '0;
      e2_negative <= 1'b0;
      e2_value <= '0;
      e2_op <= '0;
      e2_psh <= '0;
      e2_osh <= '0;
      e2_start <= 1'b0;
      e2_request <= '0;
    end else begin
      e2_product_low <= product_low;
      e2_product_high <= product_high;
      e2_negative <= product_negative;
      e2_value <= value;
      e2_op <= e1_op;
      e2_psh <= e1_psh;
      e2_osh <= e1_osh;
      e2_start <= e1_start;
      e2_request <= e1_request;
    end
  end

  // E2: product sum and rounded product shift

  logic        e2_multiplies;
  logic        e2_shifts;
  logic [31:0] half_step;
  logic [31:0] rounding;
  logic [31:0] full_product;
  logic [31:0] shift_input;
  logic [2:0]  shift_amount;
  logic [31:0] term;

  assign e2_multiplies = e2_op == OP_MAC || e2_op == OP_MSU || e2_op == OP_MUL;
  assign e2_shifts = e2_op == OP_MAC || e2_op == OP_MSU || e2_op == OP_ACA;

  // The rounding constant of rsh(p, psh) enters the product sum, so the shift
  // after it is a plain arithmetic shift. It is 2^(psh-1), less one for a
  // negative product.
  assign half_step = (32'd1 << e2_psh) >> 1;
  assign rounding = (e2_op == OP_MAC || e2_op == OP_MSU) && e2_psh != 3'd0
                    ? half_step - {31'd0, e2_negative}
                    : 32'd0;
  assign full_product = {{8{e2_product_low[23]}}, e2_product_low}
                        + {e2_product_high, 8'd0}
                        + rounding;
  assign shift_input = e2_multiplies ? full_product : e2_value;
  assign shift_amount = e2_shifts ? e2_psh : 3'd0;
  assign term = $signed(shift_input) >>> shift_amount;

  // E3 registers

  logic [31:0] e3_term;
  logic        e3_accumulate;
  logic        e3_subtract;
  logic        e3_start;
  logic        e3_read_accumulator;
  logic [4:0]  e3_amount;
  logic        e3_zero;
  request_t    e3_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_term <= '0;
      e3_accumulate <= 1'b0;
      e3_subtract <= 1'b0;
      e3_start <= 1'b0;
      e3_read_accumulator <= 1'b0;
      e3_amount <= '0;
      e3_zero <= 1'b0;
      e3_request <= '0;
    end else begin
      e3_term <= e2_op == OP_MSU ? ~term : term;
      e3_accumulate <= e2_shifts;
      e3_subtract <= e2_op == OP_MSU;
      e3_start <= e2_start;
      e3_read_accumulator <= e2_shifts || e2_op == OP_ACC;
      e3_amount <= e2_shifts || e2_op == OP_ACC || e2_op == OP_MUL || e2_op == OP_SRA ? e2_osh : 5'd0;
      e3_zero <= e2_op == OP_SRA && e2_osh[4];
      e3_request <= e2_request;
    end
  end

  // E3: accumulate loop

  logic [31:0] accumulator;
  logic [31:0] accumulator_base;
  logic [32:0] sum;
  logic [31:0] sum_saturated;

  // MSU arrives inverted and adds its carry here, so the loop is one adder.
  assign accumulator_base = e3_start ? 32'd0 : accumulator;
  assign sum = {accumulator_base[31], accumulator_base} + {e3_term[31], e3_term}
               + {32'd0, e3_subtract};

  always_comb begin
    if (sum[32] != sum[31]) begin
      sum_saturated = sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      sum_saturated = sum[31:0];
    end
  end

  // We add the term at the end of slot s + 3, a cycle before the pipeline
  // timing of the specification places it. ACC and the write-out still see
  // exactly the terms issued up to their own slot, and the readout gets a
  // stage of its own, so wb_* come straight from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= '0;
    end else if (e3_accumulate) begin
      accumulator <= sum_saturated;
    end
  end

  // E4 registers

  logic [31:0] e4_value;
  logic        e4_read_accumulator;
  logic [4:0]  e4_amount;
  logic        e4_zero;
  request_t    e4_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_value <= '0;
      e4_read_accumulator <= 1'b0;
      e4_amount <= '0;
      e4_zero <= 1'b0;
      e4_request <= '0;
    end else begin
      e4_value <= e3_term;
      e4_read_accumulator <= e3_read_accumulator;
      e4_amount <= e3_amount;
      e4_zero <= e3_zero;
      e4_request <= e3_request;
    end
  end

  // E4: readout

  logic [15:0] readout;

  alu_readout u_readout (
    .value  (e4_read_accumulator ? accumulator : e4_value),
    .amount (e4_amount),
    .result (readout)
  );

  // Write-back registers

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      wb_kind <= '0;
      wb_pe <= '0;
      wb_index <= '0;
      wb_data <= '0;
    end else begin
      wb_valid <= e4_request.valid;
      wb_kind <= e4_request.kind;
      wb_pe <= e4_request.pe;
      wb_index <= e4_request.index;
      wb_data <= e4_zero ? 16'd0 : readout;
    end
  end

endmodule
