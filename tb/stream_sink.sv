// Output stream receiver with a programmable ready pattern
module stream_sink (
  input  logic         clk,
  input  logic         port_closed,
  input  logic         valid,
  output logic         ready,
  input  logic [127:0] data,
  input  logic         first,
  input  logic         last
);

  localparam int ModeAlways = 0;
  localparam int ModeRandom = 1;
  localparam int ModeOneIn = 2;

  int mode = ModeAlways;
  int ready_percent = 100;
  int one_in = 32;
  int phase = 0;
  int errors = 0;
  bit armed = 0;

  logic         held_valid = 1'b0;
  logic [129:0] held_word;

  initial ready = 1'b1;

  always @(posedge clk) begin
    bit next_ready;

    // A word offered and not taken must stay on the port until it is taken,
    // except where a core reset closes the port.
    if (armed && held_valid && !port_closed) begin
      if (valid !== 1'b1)
        errors++;
      else if ({last, first, data} !== held_word)
        errors++;
      if (valid !== 1'b1 || {last, first, data} !== held_word)
        $display("BENCH FAIL output stream: word withdrawn or changed before it was taken at %0t", $realtime);
    end
    held_valid <= valid === 1'b1 && ready !== 1'b1 && !port_closed;
    held_word <= {last, first, data};

    if (armed && valid === 1'b1 && $isunknown({last, first, data})) begin
      $display("BENCH FAIL output stream: unknown bits in an offered word at %0t", $realtime);
      errors++;
    end

    case (mode)
      ModeRandom: next_ready = ($urandom % 100) < ready_percent;
      ModeOneIn: begin
        phase = (phase + 1) % one_in;
        next_ready = phase == 0;
      end
      default: next_ready = 1'b1;
    endcase
    ready <= next_ready;
  end

endmodule
