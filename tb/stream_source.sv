// Input stream driver: plays words from a vector file in order
module stream_source #(
  parameter int Depth = 4096
) (
  input  logic         clk,
  output logic         valid,
  input  logic         ready,
  output logic [127:0] data,
  output logic         first,
  output logic         last
);

  // {2'b0, last, first, data}
  logic [131:0] words [0:Depth-1];

  int next_index = 0;
  int end_index = 0;
  int gap_percent = 0;
  int skip_target = -1;
  int errors = 0;

  initial begin
    valid = 1'b0;
    data = '0;
    first = 1'b0;
    last = 1'b0;
  end

  task automatic load(input string path);
    for (int i = 0; i < Depth; i++)
      words[i] = '0;
    $readmemh(path, words);
  endtask

  // Words from index to end_index - 1 are offered next.
  task automatic play(input int from_index, input int to_index);
    skip_target = from_index;
    end_index = to_index;
  endtask

  task automatic extend(input int to_index);
    end_index = to_index;
  endtask

  function automatic bit idle();
    return !valid && next_index >= end_index && skip_target < 0;
  endfunction

  always @(posedge clk) begin
    int index;
    bit hold;

    index = next_index;
    hold = 1'b0;
    if (valid && ready === 1'b1)
      index++;
    else if (valid)
      hold = 1'b1;

    // A jump withdraws a held word; the testbench asks for it only while the
    // port is closed by a core reset.
    if (skip_target >= 0) begin
      index = skip_target;
      skip_target = -1;
      hold = 1'b0;
    end

    if (hold) begin
      valid <= 1'b1;
    end else if (index < end_index && ($urandom % 100) >= gap_percent) begin
      valid <= 1'b1;
      data <= words[index][127:0];
      first <= words[index][128];
      last <= words[index][129];
    end else begin
      valid <= 1'b0;
    end
    next_index <= index;
  end

endmodule
