// Configuration bus sender
//
// One word at a time goes from a flop onto tile 0's configuration input for
// a single cycle. The sender then waits for the word to come back from tile 7
// and compares the whole word. It is ready again once the echo has arrived or
// 16 cycles have passed without one, and a wrong or missing echo raises
// echo_error for one cycle. The loader has priority over run control.
module cfg_tx (
  input  logic        clk,
  input  logic        rst,

  // run control
  input  logic        ctrl_valid,
  input  logic [63:0] ctrl_word,
  input  logic        ctrl_start,
  output logic        ctrl_ready,

  // coefficient loader
  input  logic        load_valid,
  input  logic [63:0] load_word,
  output logic        load_ready,

  // configuration bus
  output logic        cfg_valid,
  output logic [63:0] cfg_data,
  input  logic        echo_valid,
  input  logic [63:0] echo_data,

  output logic        start_pulse,
  output logic        echo_error
);

  // The echo may arrive in pins cycles 1 to 16 after the word, and it is
  // seen one cycle later behind its input register.
  localparam logic [4:0] ECHO_LAST = 5'd17;

  logic        idle;
  logic [4:0]  wait_count;
  logic        cfg_valid_q;
  logic [63:0] cfg_data_q;
  logic        start_pulse_q;
  logic        echo_valid_q;
  logic [63:0] echo_data_q;
  logic        echo_error_q;
  logic        take_load;
  logic        take_ctrl;

  assign load_ready = idle;
  assign ctrl_ready = idle && !load_valid;
  assign take_load = load_valid && idle;
  assign take_ctrl = ctrl_valid && idle && !load_valid;

  // Echo input register
  always_ff @(posedge clk) begin
    if (rst) begin
      echo_valid_q <= 1'b0;
      echo_data_q <= '0;
    end else begin
      echo_valid_q <= echo_valid;
      echo_data_q <= echo_data;
    end
  end

  // Send and wait
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
      wait_count <= '0;
      cfg_valid_q <= 1'b0;
      cfg_data_q <= '0;
      start_pulse_q <= 1'b0;
      echo_error_q <= 1'b0;
    end else begin
      cfg_valid_q <= 1'b0;
      start_pulse_q <= 1'b0;
      echo_error_q <= 1'b0;

      if (take_load || take_ctrl) begin
        idle <= 1'b0;
        wait_count <= 5'd1;
        cfg_valid_q <= 1'b1;
        cfg_data_q <= take_load ? load_word : ctrl_word;
        start_pulse_q <= take_ctrl && ctrl_start;
      end

      if (!idle) begin
        wait_count <= wait_count + 5'd1;
        if (echo_valid_q) begin
          idle <= 1'b1;
          echo_error_q <= echo_data_q != cfg_data_q;
        end else if (wait_count == ECHO_LAST) begin
          idle <= 1'b1;
          echo_error_q <= 1'b1;
        end
      end
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_data = cfg_data_q;
  assign start_pulse = start_pulse_q;
  assign echo_error = echo_error_q;

endmodule
