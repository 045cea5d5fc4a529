// Coefficient store and loader
//
// The store is one 256x64 SRAM in which row 16f + g holds c0, c1 and c2 of
// segment g of function f. Run control reads and writes single rows while the
// loader is idle. The loader copies one function into the selected tiles as
// 48 COEF words each, or as 48 broadcast words when every tile is selected.
// It reads the row again for each word, just before handing the word to the
// configuration sender, so it keeps no copy of the row.
module coef_ld (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // row access from run control
  input  logic        store_valid,
  input  logic        store_write,
  input  logic [7:0]  store_row,
  input  logic [47:0] store_wdata,
  output logic        store_done,
  output logic [47:0] store_rdata,

  // loader
  input  logic        load_start,
  input  logic [3:0]  load_function,
  input  logic [7:0]  load_mask,
  output logic        load_busy,

  // configuration sender
  output logic        load_valid,
  output logic [63:0] load_word,
  input  logic        load_ready
);

  localparam logic [3:0] KIND_COEF = 4'd4;

  typedef enum logic [1:0] {
    L_IDLE,
    L_READ,
    L_SEND
  } state_t;

  state_t      state;
  logic [3:0]  function_index;
  logic        broadcast;
  logic [2:0]  tile;
  logic [7:1]  tiles_left;
  logic [3:0]  segment;
  logic [1:0]  coefficient;
  logic        loading;
  logic        store_pending;
  logic        store_access;
  logic        last_word;

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_rdata;

  // Lowest selected tile
  function automatic logic [2:0] first_tile(input logic [7:0] mask);
    first_tile = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (mask[t]) begin
        first_tile = 3'(t);
      end
    end
  endfunction

  // Store port
  assign store_access = state == L_IDLE && store_valid && !store_pending;
  assign ram_ce = store_access || (state == L_READ && load_ready);
  assign ram_we = store_access && store_write;
  assign ram_addr = state == L_IDLE ? store_row : {function_index, segment};

  sram_256x64 u_store (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     ({16'd0, store_wdata}),
    .rdata     (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      store_pending <= 1'b0;
    end else begin
      store_pending <= store_access;
    end
  end

  assign store_done = store_pending;
  assign store_rdata = ram_rdata[47:0];

  // COEF word for the current entry
  logic [5:0]  entry;
  logic [15:0] value;

  assign entry = 6'(3 * segment) + 6'(coefficient);
  assign value = ram_rdata[16 * coefficient +: 16];
  assign load_word = {broadcast, broadcast ? 3'd0 : tile, KIND_COEF, 8'd0, 26'd0, entry, value};
  assign load_valid = state == L_SEND;
  assign last_word = segment == 4'd15 && coefficient == 2'd2;

  // Tiles still to load, lowest first
  logic [7:0] mask_after_first;
  logic [7:0] pending;
  logic [7:0] pending_after_first;

  assign mask_after_first = load_mask & (load_mask - 8'd1);
  assign pending = {tiles_left, 1'b0};
  assign pending_after_first = pending & (pending - 8'd1);

  // Word sequence. The busy flag is a flop of its own because it also
  // crosses into pclk, where a decode of the state could glitch.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= L_IDLE;
      function_index <= '0;
      broadcast <= 1'b0;
      tile <= '0;
      tiles_left <= '0;
      segment <= '0;
      coefficient <= '0;
      loading <= 1'b0;
    end else begin
      case (state)
        L_IDLE: begin
          if (load_start && load_mask != 8'd0) begin
            state <= L_READ;
            loading <= 1'b1;
            function_index <= load_function;
            broadcast <= load_mask == 8'hFF;
            tile <= first_tile(load_mask);
            tiles_left <= load_mask == 8'hFF ? 7'd0 : mask_after_first[7:1];
            segment <= '0;
            coefficient <= '0;
          end
        end

        L_READ: begin
          if (load_ready) begin
            state <= L_SEND;
          end
        end

        L_SEND: begin
          if (load_ready && !last_word) begin
            state <= L_READ;
            if (coefficient == 2'd2) begin
              coefficient <= '0;
              segment <= segment + 4'd1;
            end else begin
              coefficient <= coefficient + 2'd1;
            end
          end else if (load_ready && tiles_left != 7'd0) begin
            state <= L_READ;
            tile <= first_tile(pending);
            tiles_left <= pending_after_first[7:1];
            segment <= '0;
            coefficient <= '0;
          end else if (load_ready) begin
            state <= L_IDLE;
            loading <= 1'b0;
          end
        end

        default: begin
          state <= L_IDLE;
        end
      endcase
    end
  end

  assign load_busy = loading;

endmodule
