// APB command crossing from pclk into clk
//
// Each core command crosses by one four-phase handshake, with the command
// held in pclk registers that load only in the edge that raises the request.
// The clk side copies it once the synchronized request rises, executes it,
// and raises the acknowledge a cycle after its response registers are
// loaded. A request is raised only
// while the synchronized acknowledge is low and the core-in-reset flag is
// clear, and while that flag is set a pending or new command ends at once
// with an error.
module cmd_cdc (
  // pclk side
  input  logic        pclk,
  input  logic        p_rst,
  input  logic        rst_n,
  input  logic        req_start,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [63:0] req_data,
  output logic        req_done,
  output logic        req_error,
  output logic [47:0] req_rdata,
  output logic        core_in_reset,

  // clk side
  input  logic        clk,
  input  logic        rst,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [9:0]  cmd_addr,
  output logic [63:0] cmd_data,
  input  logic        cmd_done,
  input  logic        cmd_error,
  input  logic [47:0] cmd_rdata
);

  typedef enum logic [1:0] {
    P_IDLE,
    P_WAIT_LOW,
    P_WAIT_ACK
  } p_state_t;

  p_state_t    p_state;
  logic        p_req;
  logic        p_hold_write;
  logic [9:0]  p_hold_addr;
  logic [63:0] p_hold_data;
  logic        p_done;
  logic        p_error;
  logic [47:0] p_rdata;
  logic        p_ack_synced;
  logic        p_core_out_of_reset;

  logic        c_req_synced;
  logic        c_valid;
  logic        c_respond;
  logic        c_ack;
  logic        c_dropped;
  logic        c_write;
  logic [9:0]  c_addr;
  logic [63:0] c_data;
  logic        c_error;
  logic [47:0] c_rdata;

  // Synchronizers into pclk
  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (c_ack),
    .q   (p_ack_synced)
  );

  sync_2ff u_core_reset_sync (
    .clk (pclk),
    .d   (rst_n),
    .q   (p_core_out_of_reset)
  );

  assign core_in_reset = ~p_core_out_of_reset;

  // Held command
  // The hold registers have no reset and load only in the edge that raises
  // the request. The clk side can still copy them for two of its edges after
  // an APB reset has dropped the request, so they must not change then.
  logic p_raise;

  assign p_raise = !p_rst && !core_in_reset && !p_ack_synced
                   && ((p_state == P_IDLE && req_start) || p_state == P_WAIT_LOW);

  always_ff @(posedge pclk) begin
    if (p_raise) begin
      p_hold_write <= req_write;
      p_hold_addr <= req_addr;
      p_hold_data <= req_data;
    end
  end

  // pclk side of the handshake
  always_ff @(posedge pclk) begin
    if (p_rst) begin
      p_state <= P_IDLE;
      p_req <= 1'b0;
      p_done <= 1'b0;
      p_error <= 1'b0;
      p_rdata <= '0;
    end else begin
      p_done <= 1'b0;
      case (p_state)
        P_IDLE: begin
          if (req_start) begin
            if (core_in_reset) begin
              p_done <= 1'b1;
              p_error <= 1'b1;
              p_rdata <= '0;
            end else if (!p_ack_synced) begin
              p_state <= P_WAIT_ACK;
              p_req <= 1'b1;
            end else begin
              p_state <= P_WAIT_LOW;
            end
          end
        end

        P_WAIT_LOW: begin
          if (core_in_reset) begin
            p_state <= P_IDLE;
            p_done <= 1'b1;
            p_error <= 1'b1;
            p_rdata <= '0;
          end else if (!p_ack_synced) begin
            p_state <= P_WAIT_ACK;
            p_req <= 1'b1;
          end
        end

        P_WAIT_ACK: begin
          if (core_in_reset) begin
            p_state <= P_IDLE;
            p_req <= 1'b0;
            p_done <= 1'b1;
            p_error <= 1'b1;
            p_rdata <= '0;
          end else if (p_ack_synced) begin
            p_state <= P_IDLE;
            p_req <= 1'b0;
            p_done <= 1'b1;
            p_error <= c_error;
            p_rdata <= c_rdata;
          end
        end

        default: begin
          p_state <= P_IDLE;
        end
      endcase
    end
  end

  assign req_done = p_done;
  assign req_error = p_error;
  assign req_rdata = p_rdata;

  // Synchronizer into clk
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (p_req),
    .q   (c_req_synced)
  );

  // Response registers
  // They have no reset: a core reset can land while the acknowledge is
  // still crossing into pclk, and the response must stay as acknowledged.
  always_ff @(posedge clk) begin
    if (c_valid && cmd_done) begin
      c_error <= cmd_error;
      c_rdata <= cmd_rdata;
    end
  end

  // clk side of the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_respond <= 1'b0;
      c_ack <= 1'b0;
      c_dropped <= 1'b0;
      c_write <= 1'b0;
      c_addr <= '0;
      c_data <= '0;
    end else begin
      if (c_req_synced && !c_valid && !c_respond && !c_ack) begin
        c_valid <= 1'b1;
        c_write <= p_hold_write;
        c_addr <= p_hold_addr;
        c_data <= p_hold_data;
      end

      // An APB reset can drop the request while the command runs. The
      // command is finished but not acknowledged, so that a new request
      // raised meanwhile is not taken as answered.
      if (c_valid && !c_req_synced) begin
        c_dropped <= 1'b1;
      end

      if (c_valid && cmd_done) begin
        c_valid <= 1'b0;
        c_dropped <= 1'b0;
        c_respond <= c_req_synced && !c_dropped;
      end

      // The acknowledge rises a cycle after the response registers and the
      // core's status bits have settled, so pclk never samples them changing.
      if (c_respond) begin
        c_respond <= 1'b0;
        c_ack <= 1'b1;
      end

      if (c_ack && !c_req_synced) begin
        c_ack <= 1'b0;
      end
    end
  end

  assign cmd_valid = c_valid;
  assign cmd_write = c_write;
  assign cmd_addr = c_addr;
  assign cmd_data = c_data;

endmodule
