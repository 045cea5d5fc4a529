// Modulo-schedule slot counter
module tile_schedule (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       stop,
  input  logic [5:0] period,
  output logic       running,
  output logic [5:0] slot,
  output logic       run_next,
  output logic [5:0] slot_next
);

  // Next slot
  // The count that follows the current slot is prepared a cycle ahead in
  // slot_count, so slot_next and run_next are one gate from flops. They fan
  // out to the context decode of every PE and the SFU.
  logic [5:0] slot_count;

  assign slot_next = start ? '0 : slot_count;
  assign run_next = start | (running & ~stop);

  // Counter
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      slot <= '0;
      slot_count <= '0;
    end else begin
      running <= run_next;
      slot <= slot_next;
      if (!run_next) begin
        slot_count <= slot_next;
      end else if (slot_next == period) begin
        slot_count <= '0;
      end else begin
        slot_count <= slot_next + 6'd1;
      end
    end
  end

endmodule
