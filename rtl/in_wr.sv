// The input writer takes the input stream into two banks of two 256x128
// SRAMs, one block per bank, and keeps each block's header in registers.
// Words pass through one input register and are written in the next cycle.
// A header waits there only when the bank that it needs is still full, and
// in_ready is low exactly then, so a second word never has to be held.
// Framing faults drop the open block, and words are dropped until in_first.
module in_wr (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             test_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [127:0]     in_data,
  input  logic             in_first,
  input  logic             in_last,

  output logic [1:0]       bank_full,
  output logic [1:0][6:0]  header_count,
  output logic [1:0][15:0] header_noise,
  input  logic [1:0]       bank_done,

  input  logic             read_enable,
  input  logic             read_bank,
  input  logic [8:0]       read_word,
  output logic [127:0]     read_data,

  output logic             err_input
);

  localparam int MAX_SUBCARRIERS = 96;

  logic           word_valid;
  logic [127:0]   word_data;
  logic           word_first;
  logic           word_last;

  logic           write_bank;
  logic           in_block;
  logic [8:0]     write_word;
  logic [8:0]     final_word;

  logic           header_wait;
  logic           take;
  logic [7:0]     count;
  logic           header_bad;
  logic           data_word;
  logic           at_final;
  logic           block_done;
  logic           framing_error;
  logic           write_enable;

  logic [3:0][127:0] sram_rdata;
  logic [1:0]        read_select;

  // port
  assign in_ready = !port_rst && !bank_full[write_bank];

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else if (in_valid && in_ready) begin
      word_valid <= 1'b1;
      word_data <= in_data;
      word_first <= in_first;
      word_last <= in_last;
    end else if (take) begin
      word_valid <= 1'b0;
    end
  end

  // word decode
  assign header_wait = word_first && bank_full[write_bank];
  assign take = word_valid && !header_wait;
  assign count = word_data[7:0];
  assign header_bad = count == 8'd0 || count > 8'(MAX_SUBCARRIERS) || word_last;
  assign data_word = take && !word_first && in_block;
  assign at_final = write_word == final_word;
  assign block_done = data_word && at_final && word_last;
  assign write_enable = data_word;

  // A header inside an open block is itself a fault, whatever its count.
  assign framing_error = take && (word_first ? (in_block || header_bad)
                                             : (in_block && (at_final != word_last)));

  // block state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_block <= 1'b0;
      write_bank <= 1'b0;
      write_word <= '0;
      final_word <= '0;
      header_count <= '0;
      header_noise <= '0;
    end else if (take && word_first) begin
      in_block <= !header_bad;
      write_word <= '0;
      final_word <= 9'({count, 2'b00} + 10'(count) - 10'd1);
      header_count[write_bank] <= count[6:0];
      header_noise[write_bank] <= word_data[31:16];
    end else if (data_word) begin
      write_word <= write_word + 9'd1;
      if (at_final || word_last) begin
        in_block <= 1'b0;
      end
      if (block_done) begin
        write_bank <= !write_bank;
      end
    end
  end

  // bank flags
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_full <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (block_done && write_bank == bank[0]) begin
          bank_full[bank] <= 1'b1;
        end else if (bank_done[bank]) begin
          bank_full[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_input <= 1'b0;
    end else begin
      err_input <= framing_error;
    end
  end

  // SRAMs, index 2 * bank + half
  // A bank is written while it is not full and read only while it is full,
  // so its full flag selects the address.
  for (genvar index = 0; index < 4; index++) begin : g_buffer
    localparam logic BANK = 1'(index / 2);
    localparam logic HALF = 1'(index % 2);

    logic       sram_ce;
    logic       sram_we;
    logic [7:0] sram_addr;

    assign sram_ce = (write_enable && write_bank == BANK && write_word[8] == HALF)
                  || (read_enable && read_bank == BANK && read_word[8] == HALF);
    assign sram_we = !bank_full[BANK];
    assign sram_addr = bank_full[BANK] ? read_word[7:0] : write_word[7:0];

    sram_256x128 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (sram_ce),
      .we        (sram_we),
      .addr      (sram_addr),
      .wdata     (word_data),
      .rdata     (sram_rdata[index])
    );
  end

  // read data
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
    end else if (read_enable) begin
      read_select <= {read_bank, read_word[8]};
    end
  end

  assign read_data = sram_rdata[read_select];

endmodule
