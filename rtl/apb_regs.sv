// APB registers in the pclk domain
//
// An access starts in the first cycle in which it is selected, and an access
// to a register held here ends in the next cycle. Writes that act on the core
// and reads of the coefficient store go through the crossing as commands, and
// the access ends when the crossing returns. A register that mirrors core
// state (PERIOD, WINDOW, FEED, CFG_HI) takes a written value only when its
// command ends without an error. Status and error bits come back from the
// core through two-flop synchronizers.
module apb_regs (
  input  logic        pclk,
  input  logic        p_rst,
  input  logic        p_port_rst,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // commands to the crossing
  output logic        req_start,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [63:0] req_data,
  input  logic        req_done,
  input  logic        req_error,
  input  logic [47:0] req_rdata,
  input  logic        core_in_reset,

  // core status, clk domain
  input  logic        status_running,
  input  logic        status_stopping,
  input  logic        load_busy,
  input  logic [5:0]  status_error
);

  localparam logic [31:0] ID_VALUE = 32'h5048_4331;
  localparam logic [5:0] PERIOD_RESET = 6'd31;
  localparam logic [15:0] WINDOW_RESET = 16'd1024;

  // Register word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERROR = 10'h003;
  localparam logic [9:0] ADDR_IRQ_EN = 10'h004;
  localparam logic [9:0] ADDR_PERIOD = 10'h005;
  localparam logic [9:0] ADDR_CFG_LO = 10'h006;
  localparam logic [9:0] ADDR_CFG_HI = 10'h007;
  localparam logic [9:0] ADDR_COEF_ADDR = 10'h008;
  localparam logic [9:0] ADDR_COEF_LO = 10'h009;
  localparam logic [9:0] ADDR_COEF_HI = 10'h00A;
  localparam logic [9:0] ADDR_LOAD = 10'h00B;
  localparam logic [9:0] ADDR_WINDOW = 10'h00C;
  localparam logic [9:0] ADDR_TAGCFG = 10'h00D;

  logic        active;
  logic        waiting;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        irq_q;
  logic [5:0]  irq_enable;
  logic [31:0] cfg_lo;
  logic [31:0] cfg_hi;
  logic [7:0]  coef_addr;
  logic [31:0] coef_lo;
  logic [5:0]  period;
  logic [15:0] window;
  logic [1:0]  feed_table [64];

  // Status synchronizers
  logic [8:0] status_synced;
  logic       running_synced;
  logic       stopping_synced;
  logic       loading_synced;
  logic [5:0] error_synced;

  sync_2ff #(
    .WIDTH (9)
  ) u_status_sync (
    .clk (pclk),
    .d   ({status_error, load_busy, status_stopping, status_running}),
    .q   (status_synced)
  );

  assign running_synced = status_synced[0];
  assign stopping_synced = status_synced[1];
  assign loading_synced = status_synced[2];
  assign error_synced = status_synced[8:3];

  // Address decode
  logic [9:0] word_addr;
  logic       is_feed;
  logic       is_command;
  logic       is_listed;
  logic       start;

  assign word_addr = apb_paddr[11:2];
  assign is_feed = word_addr[9:6] == 4'b0001;

  always_comb begin
    is_listed = 1'b1;
    is_command = 1'b0;
    case (word_addr)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_IRQ_EN,
      ADDR_CFG_LO,
      ADDR_COEF_ADDR,
      ADDR_COEF_LO,
      ADDR_TAGCFG: begin
        is_listed = 1'b1;
      end

      ADDR_CTRL,
      ADDR_ERROR,
      ADDR_PERIOD,
      ADDR_CFG_HI,
      ADDR_LOAD,
      ADDR_WINDOW: begin
        is_command = apb_pwrite;
      end

      ADDR_COEF_HI: begin
        is_command = 1'b1;
      end

      default: begin
        is_listed = is_feed;
        is_command = is_feed && apb_pwrite;
      end
    endcase
  end

  // An access is taken in its setup phase, or in its first access phase
  // cycle if the setup phase fell inside a reset.
  assign start = apb_psel && !active;

  // Commands
  assign req_start = start && is_command;
  assign req_write = apb_pwrite;
  assign req_addr = word_addr;

  always_comb begin
    req_data = {32'd0, apb_pwdata};
    if (word_addr == ADDR_CFG_HI) begin
      req_data = {apb_pwdata, cfg_lo};
    end
    if (word_addr == ADDR_COEF_HI) begin
      req_data = {8'd0, coef_addr, apb_pwdata[15:0], coef_lo};
    end
  end

  // Local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    case (word_addr)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_STATUS: local_rdata = {28'd0, loading_synced, core_in_reset, stopping_synced, running_synced};
      ADDR_ERROR: local_rdata = {26'd0, error_synced};
      ADDR_IRQ_EN: local_rdata = {26'd0, irq_enable};
      ADDR_PERIOD: local_rdata = {26'd0, period};
      ADDR_CFG_LO: local_rdata = cfg_lo;
      ADDR_CFG_HI: local_rdata = cfg_hi;
      ADDR_COEF_ADDR: local_rdata = {24'd0, coef_addr};
      ADDR_COEF_LO: local_rdata = coef_lo;
      ADDR_WINDOW: local_rdata = {16'd0, window};
      default: local_rdata = is_feed ? {30'd0, feed_table[word_addr[5:0]]} : 32'd0;
    endcase
  end

  // Access sequencing
  logic completing;

  assign completing = apb_psel && apb_penable && apb_pready;

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      active <= 1'b0;
      waiting <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end
      if (completing) begin
        active <= 1'b0;
        pready_q <= 1'b0;
        pslverr_q <= 1'b0;
      end

      if (start && !is_command) begin
        pready_q <= 1'b1;
        pslverr_q <= !is_listed;
        prdata_q <= apb_pwrite ? 32'd0 : local_rdata;
      end
      if (start && is_command) begin
        waiting <= 1'b1;
      end

      if (waiting && req_done) begin
        waiting <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= req_error;
        prdata_q <= '0;
        if (!apb_pwrite && !req_error) begin
          prdata_q <= {16'd0, req_rdata[47:32]};
        end
      end
    end
  end

  assign apb_pready = pready_q && !p_port_rst;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // Registers held here
  logic local_write;
  logic command_written;

  assign local_write = start && !is_command && apb_pwrite;
  assign command_written = waiting && req_done && !req_error && apb_pwrite;

  always_ff @(posedge pclk) begin
    if (p_rst) begin
      irq_enable <= '0;
      cfg_lo <= '0;
      cfg_hi <= '0;
      coef_addr <= '0;
      coef_lo <= '0;
      period <= PERIOD_RESET;
      window <= WINDOW_RESET;
      for (int i = 0; i < 64; i++) begin
        feed_table[i] <= '0;
      end
    end else begin
      if (local_write && word_addr == ADDR_IRQ_EN) begin
        irq_enable <= apb_pwdata[5:0];
      end
      if (local_write && word_addr == ADDR_CFG_LO) begin
        cfg_lo <= apb_pwdata;
      end
      if (local_write && word_addr == ADDR_COEF_ADDR) begin
        coef_addr <= apb_pwdata[7:0];
      end
      if (local_write && word_addr == ADDR_COEF_LO) begin
        coef_lo <= apb_pwdata;
      end

      if (command_written && word_addr == ADDR_CFG_HI) begin
        cfg_hi <= apb_pwdata;
      end
      if (command_written && word_addr == ADDR_PERIOD) begin
        period <= apb_pwdata[5:0];
      end
      if (command_written && word_addr == ADDR_WINDOW) begin
        window <= apb_pwdata[15:0];
      end
      if (command_written && is_feed) begin
        feed_table[word_addr[5:0]] <= apb_pwdata[1:0];
      end

      // A read of COEF_HI fetches the whole row and leaves c1 and c0 here.
      if (waiting && req_done && !req_error && !apb_pwrite && word_addr == ADDR_COEF_HI) begin
        coef_lo <= req_rdata[31:0];
      end
    end
  end

  // Interrupt
  always_ff @(posedge pclk) begin
    if (p_rst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(error_synced & irq_enable);
    end
  end

  assign irq = irq_q;

endmodule
