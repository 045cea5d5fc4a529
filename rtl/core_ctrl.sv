// Core-side command executor and run control
//
// Commands from the crossing are executed one at a time. Register commands
// finish in the cycle they arrive, while START, configuration words,
// coefficient store accesses and LOAD wait for the configuration sender, the
// store or the loader. STOP only drops run_feed and marks the array as
// stopping. A separate sequencer then waits for the stream side to go idle,
// sends STOP to every tile and clears running once the word has come back.
module core_ctrl (
  input  logic        clk,
  input  logic        rst,

  // commands from the crossing
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [9:0]  cmd_addr,
  input  logic [63:0] cmd_data,
  output logic        cmd_done,
  output logic        cmd_error,
  output logic [47:0] cmd_rdata,

  // status towards pclk
  output logic        status_running,
  output logic        status_stopping,
  output logic [5:0]  status_error,

  // stream side
  output logic        run_feed,
  output logic [5:0]  period_m1,
  output logic        ft_we,
  output logic [5:0]  ft_index,
  output logic [1:0]  ft_row,
  output logic [15:0] window,
  input  logic        array_idle,
  input  logic        err_input,
  input  logic        err_collect,
  input  logic [23:0] tile_err,

  // configuration sender
  output logic        ctrl_valid,
  output logic [63:0] ctrl_word,
  output logic        ctrl_start,
  input  logic        ctrl_ready,
  input  logic        echo_error,

  // coefficient store and loader
  output logic        store_valid,
  output logic        store_write,
  output logic [7:0]  store_row,
  output logic [47:0] store_wdata,
  input  logic        store_done,
  input  logic [47:0] store_rdata,
  output logic        load_start,
  output logic [3:0]  load_function,
  output logic [7:0]  load_mask,
  input  logic        load_busy
);

  // Register word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_ERROR = 10'h003;
  localparam logic [9:0] ADDR_PERIOD = 10'h005;
  localparam logic [9:0] ADDR_CFG_HI = 10'h007;
  localparam logic [9:0] ADDR_COEF_HI = 10'h00A;
  localparam logic [9:0] ADDR_LOAD = 10'h00B;
  localparam logic [9:0] ADDR_WINDOW = 10'h00C;

  // Configuration word kinds
  localparam logic [3:0] KIND_ALU_CTX = 4'd1;
  localparam logic [3:0] KIND_SFU_CTX = 4'd2;
  localparam logic [3:0] KIND_COEF = 4'd4;
  localparam logic [3:0] KIND_PERIOD = 4'd5;
  localparam logic [3:0] KIND_TAGCFG = 4'd6;
  localparam logic [3:0] KIND_START = 4'd7;
  localparam logic [3:0] KIND_STOP = 4'd8;

  localparam logic [5:0] PERIOD_RESET = 6'd31;
  localparam logic [5:0] PERIOD_MIN = 6'd7;
  localparam logic [15:0] WINDOW_RESET = 16'd1024;

  typedef enum logic [2:0] {
    S_IDLE,
    S_START_PERIOD,
    S_START_GO,
    S_CFG,
    S_STORE,
    S_LOAD
  } state_t;

  state_t      state;
  logic        running;
  logic        stopping;
  logic        feeding;
  logic [1:0]  settle_count;
  logic        stop_sent;
  logic [5:0]  period;
  logic [15:0] window_cycles;
  logic        ft_we_q;
  logic [5:0]  ft_index_q;
  logic [1:0]  ft_row_q;
  logic [5:0]  errors;
  logic [2:0]  tile_err_any;
  logic [2:0]  tile_err_q;

  // Command decode
  logic       is_ctrl;
  logic       is_error;
  logic       is_period;
  logic       is_cfg;
  logic       is_coef;
  logic       is_load;
  logic       is_window;
  logic       is_feed;
  logic       is_known;
  logic [3:0] cfg_kind;
  logic       cfg_changes_schedule;
  logic       refused;
  logic       start_request;
  logic       stop_request;

  assign is_ctrl = cmd_addr == ADDR_CTRL;
  assign is_error = cmd_addr == ADDR_ERROR;
  assign is_period = cmd_addr == ADDR_PERIOD;
  assign is_cfg = cmd_addr == ADDR_CFG_HI;
  assign is_coef = cmd_addr == ADDR_COEF_HI;
  assign is_load = cmd_addr == ADDR_LOAD;
  assign is_window = cmd_addr == ADDR_WINDOW;
  assign is_feed = cmd_addr[9:6] == 4'b0001;

  assign is_known = is_coef
                 || (cmd_write && (is_ctrl || is_error || is_period || is_cfg || is_load || is_window || is_feed));

  assign cfg_kind = cmd_data[59:56];
  assign cfg_changes_schedule = cfg_kind == KIND_ALU_CTX
                             || cfg_kind == KIND_SFU_CTX
                             || cfg_kind == KIND_COEF
                             || cfg_kind == KIND_PERIOD
                             || cfg_kind == KIND_TAGCFG;

  assign refused = (running || stopping)
                && cmd_write
                && (is_period || is_feed || is_load || (is_cfg && cfg_changes_schedule));

  // STOP wins where both bits are written.
  assign stop_request = cmd_data[1];
  assign start_request = cmd_data[0] && !cmd_data[1];

  // Commands that leave the idle state
  logic accepted;
  logic go_start;
  logic go_cfg;
  logic go_store;
  logic go_load;

  assign accepted = state == S_IDLE && cmd_valid && is_known && !refused;
  assign go_start = accepted && is_ctrl && start_request && !(running && !stopping);
  assign go_cfg = accepted && is_cfg;
  assign go_store = accepted && is_coef;
  assign go_load = accepted && is_load;

  // Words sent by run control
  logic [63:0] period_word;
  logic [63:0] start_word;
  logic [63:0] stop_word;

  assign period_word = {1'b1, 3'd0, KIND_PERIOD, 50'd0, period_m1};
  assign start_word = {1'b1, 3'd0, KIND_START, 56'd0};
  assign stop_word = {1'b1, 3'd0, KIND_STOP, 56'd0};

  // Sender requests
  // Commands wait while the array is stopping, so the two never send at once.
  logic command_send;
  logic stop_send;
  logic send_accepted;

  assign command_send = (state == S_START_PERIOD || state == S_START_GO || state == S_CFG)
                     && !stopping
                     && !load_busy;
  assign stop_send = stopping && !stop_sent && settle_count == 2'd3 && array_idle;

  assign ctrl_valid = command_send || stop_send;
  assign ctrl_start = command_send && state == S_START_GO;
  assign send_accepted = command_send && ctrl_ready;

  always_comb begin
    ctrl_word = cmd_data;
    if (stop_send) begin
      ctrl_word = stop_word;
    end else if (state == S_START_PERIOD) begin
      ctrl_word = period_word;
    end else if (state == S_START_GO) begin
      ctrl_word = start_word;
    end
  end

  // Completion and read data
  always_comb begin
    cmd_done = 1'b0;
    cmd_error = 1'b0;
    cmd_rdata = '0;
    case (state)
      S_IDLE: begin
        cmd_done = cmd_valid && !(go_start || go_cfg || go_store || go_load);
        cmd_error = cmd_valid && !accepted;
      end

      S_START_GO,
      S_CFG: begin
        cmd_done = send_accepted;
      end

      S_STORE: begin
        cmd_done = store_done;
        cmd_rdata = store_rdata;
      end

      S_LOAD: begin
        cmd_done = !load_busy;
      end

      default: begin
        cmd_done = 1'b0;
      end
    endcase
  end

  // Coefficient store and loader requests
  assign store_valid = state == S_STORE;
  assign store_write = cmd_write;
  assign store_row = cmd_data[55:48];
  assign store_wdata = cmd_data[47:0];

  assign load_start = state == S_LOAD && !load_busy;
  assign load_function = cmd_data[3:0];
  assign load_mask = cmd_data[15:8];

  // Command sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (go_start) begin
            state <= S_START_PERIOD;
          end
          if (go_cfg) begin
            state <= S_CFG;
          end
          if (go_store) begin
            state <= S_STORE;
          end
          if (go_load) begin
            state <= S_LOAD;
          end
        end

        S_START_PERIOD: begin
          if (send_accepted) begin
            state <= S_START_GO;
          end
        end

        default: begin
          if (cmd_done) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // Run state
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      stopping <= 1'b0;
      feeding <= 1'b0;
      settle_count <= '0;
      stop_sent <= 1'b0;
    end else begin
      if (state == S_START_GO && send_accepted) begin
        running <= 1'b1;
        feeding <= 1'b1;
      end

      if (accepted && is_ctrl && stop_request && running && !stopping) begin
        feeding <= 1'b0;
        stopping <= 1'b1;
        settle_count <= '0;
      end

      // The feeder may have started a block in the cycle before run_feed
      // fell, so array_idle is trusted only from the fourth cycle after.
      if (stopping && settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end

      if (stop_send && ctrl_ready) begin
        stop_sent <= 1'b1;
      end

      if (stop_sent && ctrl_ready) begin
        stop_sent <= 1'b0;
        stopping <= 1'b0;
        running <= 1'b0;
      end
    end
  end

  assign run_feed = feeding;
  assign status_running = running;
  assign status_stopping = stopping;

  // Schedule registers
  always_ff @(posedge clk) begin
    if (rst) begin
      period <= PERIOD_RESET;
      window_cycles <= WINDOW_RESET;
      ft_we_q <= 1'b0;
      ft_index_q <= '0;
      ft_row_q <= '0;
    end else begin
      ft_we_q <= 1'b0;
      if (accepted) begin
        if (is_period) begin
          period <= cmd_data[5:0];
        end
        if (is_window) begin
          window_cycles <= cmd_data[15:0];
        end
        if (is_feed) begin
          ft_we_q <= 1'b1;
          ft_index_q <= cmd_addr[5:0];
          ft_row_q <= cmd_data[1:0];
        end
      end
    end
  end

  assign period_m1 = period < PERIOD_MIN ? PERIOD_MIN : period;
  assign window = window_cycles;
  assign ft_we = ft_we_q;
  assign ft_index = ft_index_q;
  assign ft_row = ft_row_q;

  // Sticky errors
  always_comb begin
    tile_err_any = '0;
    for (int t = 0; t < 8; t++) begin
      tile_err_any = tile_err_any | tile_err[3 * t +: 3];
    end
  end

  logic [5:0] error_clear;
  logic [5:0] error_set;

  assign error_clear = (accepted && is_error) ? cmd_data[5:0] : 6'd0;
  assign error_set = {echo_error, tile_err_q, err_collect, err_input};

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_err_q <= '0;
      errors <= '0;
    end else begin
      tile_err_q <= tile_err_any;
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  assign status_error = errors;

endmodule
