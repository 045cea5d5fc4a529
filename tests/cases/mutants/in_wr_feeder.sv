// Input writer and feeder, joined as in phasmid_top
module in_wr_feeder (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_mode,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  output logic         err_input,

  input  logic         run_feed,
  input  logic         start_pulse,
  input  logic [5:0]   period_m1,
  input  logic         ft_we,
  input  logic [5:0]   ft_index,
  input  logic [1:0]   ft_row,
  input  logic [8:0]   rows_free,
  input  logic         queue_full,
  input  logic [7:0]   reserve_row,
  output logic         reserve,
  output logic [6:0]   reserve_count,
  output logic         block_fed,
  output logic         busy,

  output logic         feed_valid,
  output logic [7:0]   feed_tag,
  output logic [175:0] feed_data
);

  logic [1:0]       bank_full;
  logic [1:0][6:0]  header_count;
  logic [1:0][15:0] header_noise;
  logic [1:0]       bank_done;
  logic             read_enable;
  logic             read_bank;
  logic [8:0]       read_word;
  logic [127:0]     read_data;

  in_wr u_in_wr (.*);

  feeder u_feeder (.*);

endmodule
