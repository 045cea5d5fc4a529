// Scan shift through every chain of a routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, and each chain's LENGTH in flops and INVERTED polarity, as
  // traced from the netlist
  `include "chains.svh"

  localparam int ExtraBits = 256;

  logic clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

`ifdef SCAN_TOP
  // Chain 8 shifts on pclk, which gets the same 10 ns waveform as clk.
  phasmid_top dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pclk      (clk),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  phasmid_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Every flop starts unknown, so a chain of n flops must give unknown bits
  // for exactly n shifts and then the bits shifted in, inverted where the
  // chain inverts. A shorter or longer chain fails the first comparison.
  initial begin
    bit pattern [CHAINS][$];
    int longest;
    int errors [CHAINS];
    int compared [CHAINS];
    int failed;

    longest = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end

    // The clock starts high, so each falling edge follows exactly
    // shift rising edges.
    for (int shift = 0; shift < longest + ExtraBits; shift++) begin
      @(negedge clk);
      foreach (LENGTH[chain]) begin
        logic expected;
        logic seen;

        seen = scan_out[chain];
        if (shift < LENGTH[chain]) begin
          expected = 1'bx;
        end else if (shift < LENGTH[chain] + ExtraBits) begin
          expected = pattern[chain][shift - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
        end else begin
          continue;
        end
        if (seen !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 5) begin
            $display("FAIL chain %0d after %0d shifts: scan_out %b, expected %b", chain, shift, seen, expected);
          end
        end
        pattern[chain].push_back($urandom_range(1));
        scan_in[chain] = pattern[chain][shift];
      end
    end

    failed = 0;
    foreach (LENGTH[chain]) begin
      $display("FIGURE scan_chain_%0d_shifted %0d flops, %0d bits compared, %0d wrong",
               chain, LENGTH[chain], compared[chain], errors[chain]);
      failed += errors[chain] != 0;
    end
    if (failed) begin
      $error("%0d of %0d chains failed to shift", failed, CHAINS);
    end else begin
      $display("PASS %0d chains shifted", CHAINS);
    end
    $finish;
  end

endmodule
