// Phasmid-CGRA top level: host side, stream side and the eight tiles
module phasmid_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq
);

  localparam int TILES = 8;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // resets
  logic port_rst;
  logic rst;
  logic p_port_rst;
  logic p_rst;
  logic tile_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .port_rst    (port_rst),
    .rst         (rst)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_async_n (presetn),
    .port_rst    (p_port_rst),
    .rst         (p_rst)
  );

  assign tile_rst_n = ~rst;

  // APB registers and crossing
  logic        req_start;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [63:0] req_data;
  logic        req_done;
  logic        req_error;
  logic [47:0] req_rdata;
  logic        core_in_reset;
  logic        status_running;
  logic        status_stopping;
  logic        load_busy;
  logic [5:0]  status_error;

  logic        cmd_valid;
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic [63:0] cmd_data;
  logic        cmd_done;
  logic        cmd_error;
  logic [47:0] cmd_rdata;

  apb_regs u_apb_regs (
    .pclk            (pclk),
    .p_rst           (p_rst),
    .p_port_rst      (p_port_rst),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .req_start       (req_start),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_done        (req_done),
    .req_error       (req_error),
    .req_rdata       (req_rdata),
    .core_in_reset   (core_in_reset),
    .status_running  (status_running),
    .status_stopping (status_stopping),
    .load_busy       (load_busy),
    .status_error    (status_error)
  );

  cmd_cdc u_cmd_cdc (
    .pclk          (pclk),
    .p_rst         (p_rst),
    .rst_n         (rst_n),
    .req_start     (req_start),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_done      (req_done),
    .req_error     (req_error),
    .req_rdata     (req_rdata),
    .core_in_reset (core_in_reset),
    .clk           (clk),
    .rst           (rst),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_data      (cmd_data),
    .cmd_done      (cmd_done),
    .cmd_error     (cmd_error),
    .cmd_rdata     (cmd_rdata)
  );

  // run control, configuration sender and coefficient store
  logic                  run_feed;
  logic [5:0]            period_m1;
  logic                  ft_we;
  logic [5:0]            ft_index;
  logic [1:0]            ft_row;
  logic [15:0]           window;
  logic                  array_idle;
  logic                  err_input;
  logic                  err_collect;
  logic [TILES-1:0][2:0] tile_err;

  logic        ctrl_valid;
  logic [63:0] ctrl_word;
  logic        ctrl_start;
  logic        ctrl_ready;
  logic        echo_error;
  logic        start_pulse;

  logic        store_valid;
  logic        store_write;
  logic [7:0]  store_row;
  logic [47:0] store_wdata;
  logic        store_done;
  logic [47:0] store_rdata;
  logic        load_start;
  logic [3:0]  load_function;
  logic [7:0]  load_mask;
  logic        load_valid;
  logic [63:0] load_word;
  logic        load_ready;

  // Index k of a bus is the input of tile k, so the output of tile k is at
  // k + 1 and the westbound link runs the other way.
  logic [TILES:0]         cfg_valid;
  logic [TILES:0][63:0]   cfg_data;
  logic [TILES:0]         res_valid;
  logic [TILES:0][7:0]    res_tag;
  logic [TILES:0]         res_word;
  logic [TILES:0][63:0]   res_data;
  logic [TILES:0]         east_valid;
  logic [TILES:0][7:0]    east_tag;
  logic [TILES:0][31:0]   east_data;
  logic [TILES:0][31:0]   west_data;

  core_ctrl u_core_ctrl (
    .clk             (clk),
    .rst             (rst),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_data),
    .cmd_done        (cmd_done),
    .cmd_error       (cmd_error),
    .cmd_rdata       (cmd_rdata),
    .status_running  (status_running),
    .status_stopping (status_stopping),
    .status_error    (status_error),
    .run_feed        (run_feed),
    .period_m1       (period_m1),
    .ft_we           (ft_we),
    .ft_index        (ft_index),
    .ft_row          (ft_row),
    .window          (window),
    .array_idle      (array_idle),
    .err_input       (err_input),
    .err_collect     (err_collect),
    .tile_err        (tile_err),
    .ctrl_valid      (ctrl_valid),
    .ctrl_word       (ctrl_word),
    .ctrl_start      (ctrl_start),
    .ctrl_ready      (ctrl_ready),
    .echo_error      (echo_error),
    .store_valid     (store_valid),
    .store_write     (store_write),
    .store_row       (store_row),
    .store_wdata     (store_wdata),
    .store_done      (store_done),
    .store_rdata     (store_rdata),
    .load_start      (load_start),
    .load_function   (load_function),
    .load_mask       (load_mask),
    .load_busy       (load_busy)
  );

  cfg_tx u_cfg_tx (
    .clk         (clk),
    .rst         (rst),
    .ctrl_valid  (ctrl_valid),
    .ctrl_word   (ctrl_word),
    .ctrl_start  (ctrl_start),
    .ctrl_ready  (ctrl_ready),
    .load_valid  (load_valid),
    .load_word   (load_word),
    .load_ready  (load_ready),
    .cfg_valid   (cfg_valid[0]),
    .cfg_data    (cfg_data[0]),
    .echo_valid  (cfg_valid[TILES]),
    .echo_data   (cfg_data[TILES]),
    .start_pulse (start_pulse),
    .echo_error  (echo_error)
  );

  coef_ld u_coef_ld (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .store_valid   (store_valid),
    .store_write   (store_write),
    .store_row     (store_row),
    .store_wdata   (store_wdata),
    .store_done    (store_done),
    .store_rdata   (store_rdata),
    .load_start    (load_start),
    .load_function (load_function),
    .load_mask     (load_mask),
    .load_busy     (load_busy),
    .load_valid    (load_valid),
    .load_word     (load_word),
    .load_ready    (load_ready)
  );

  // input writer and feeder
  logic [1:0]       bank_full;
  logic [1:0][6:0]  header_count;
  logic [1:0][15:0] header_noise;
  logic [1:0]       bank_done;
  logic             input_read_enable;
  logic             input_read_bank;
  logic [8:0]       input_read_word;
  logic [127:0]     input_read_data;
  logic [8:0]       rows_free;
  logic             queue_full;
  logic [7:0]       reserve_row;
  logic             reserve;
  logic [6:0]       reserve_count;
  logic             block_fed;
  logic             feeder_busy;
  logic             feed_valid;
  logic [7:0]       feed_tag;
  logic [175:0]     feed_data;

  logic [TILES-1:0]        tile_feed_valid;
  logic [TILES-1:0][7:0]   tile_feed_tag;
  logic [TILES-1:0][175:0] tile_feed_data;

  in_wr u_in_wr (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .test_mode    (test_mode),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_first     (in_first),
    .in_last      (in_last),
    .bank_full    (bank_full),
    .header_count (header_count),
    .header_noise (header_noise),
    .bank_done    (bank_done),
    .read_enable  (input_read_enable),
    .read_bank    (input_read_bank),
    .read_word    (input_read_word),
    .read_data    (input_read_data),
    .err_input    (err_input)
  );

  feeder u_feeder (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .run_feed      (run_feed),
    .start_pulse   (start_pulse),
    .period_m1     (period_m1),
    .ft_we         (ft_we),
    .ft_index      (ft_index),
    .ft_row        (ft_row),
    .bank_full     (bank_full),
    .header_count  (header_count),
    .header_noise  (header_noise),
    .bank_done     (bank_done),
    .read_enable   (input_read_enable),
    .read_bank     (input_read_bank),
    .read_word     (input_read_word),
    .read_data     (input_read_data),
    .rows_free     (rows_free),
    .queue_full    (queue_full),
    .reserve_row   (reserve_row),
    .reserve       (reserve),
    .reserve_count (reserve_count),
    .block_fed     (block_fed),
    .busy          (feeder_busy),
    .feed_valid    (feed_valid),
    .feed_tag      (feed_tag),
    .feed_data     (feed_data)
  );

  feed_strip #(
    .TILES (TILES)
  ) u_feed_strip (
    .clk        (clk),
    .rst        (rst),
    .feed_valid (feed_valid),
    .feed_tag   (feed_tag),
    .feed_data  (feed_data),
    .tile_valid (tile_feed_valid),
    .tile_tag   (tile_feed_tag),
    .tile_data  (tile_feed_data)
  );

  // collector and output streamer
  logic [8:0]   close_pointer;
  logic         write_busy;
  logic         output_read_enable;
  logic [7:0]   output_read_row;
  logic [127:0] output_read_data;
  logic [1:0]   output_read_mask;
  logic [6:0]   stream_count;
  logic         block_read;
  logic         row_sent;

  collector u_collector (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .res_valid     (res_valid[TILES]),
    .res_tag       (res_tag[TILES]),
    .res_word      (res_word[TILES]),
    .res_data      (res_data[TILES]),
    .reserve       (reserve),
    .reserve_count (reserve_count),
    .reserve_row   (reserve_row),
    .rows_free     (rows_free),
    .queue_full    (queue_full),
    .block_fed     (block_fed),
    .window        (window),
    .feeder_busy   (feeder_busy),
    .close_pointer (close_pointer),
    .stream_count  (stream_count),
    .block_read    (block_read),
    .write_busy    (write_busy),
    .read_enable   (output_read_enable),
    .read_row      (output_read_row),
    .read_data     (output_read_data),
    .read_mask     (output_read_mask),
    .row_sent      (row_sent),
    .array_idle    (array_idle),
    .err_collect   (err_collect)
  );

  out_rd u_out_rd (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .test_mode     (test_mode),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .close_pointer (close_pointer),
    .stream_count  (stream_count),
    .block_read    (block_read),
    .write_busy    (write_busy),
    .read_enable   (output_read_enable),
    .read_row      (output_read_row),
    .read_data     (output_read_data),
    .read_mask     (output_read_mask),
    .row_sent      (row_sent)
  );

  // array ends
  assign res_valid[0] = 1'b0;
  assign res_tag[0] = '0;
  assign res_word[0] = 1'b0;
  assign res_data[0] = '0;
  assign east_valid[0] = 1'b0;
  assign east_tag[0] = '0;
  assign east_data[0] = '0;
  assign west_data[TILES] = '0;

  // tiles, west to east
  phasmid_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (),
    .cfg_in_valid   (cfg_valid[0]),
    .cfg_in_data    (cfg_data[0]),
    .cfg_out_valid  (cfg_valid[1]),
    .cfg_out_data   (cfg_data[1]),
    .res_in_valid   (res_valid[0]),
    .res_in_tag     (res_tag[0]),
    .res_in_word    (res_word[0]),
    .res_in_data    (res_data[0]),
    .res_out_valid  (res_valid[1]),
    .res_out_tag    (res_tag[1]),
    .res_out_word   (res_word[1]),
    .res_out_data   (res_data[1]),
    .west_in_valid  (east_valid[0]),
    .west_in_tag    (east_tag[0]),
    .west_in_data   (east_data[0]),
    .east_out_valid (east_valid[1]),
    .east_out_tag   (east_tag[1]),
    .east_out_data  (east_data[1]),
    .east_in_data   (west_data[1]),
    .west_out_data  (west_data[0]),
    .feed_valid     (tile_feed_valid[0]),
    .feed_tag       (tile_feed_tag[0]),
    .feed_data      (tile_feed_data[0]),
    .tile_err       (tile_err[0])
  );

  phasmid_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (),
    .cfg_in_valid   (cfg_valid[1]),
    .cfg_in_data    (cfg_data[1]),
    .cfg_out_valid  (cfg_valid[2]),
    .cfg_out_data   (cfg_data[2]),
    .res_in_valid   (res_valid[1]),
    .res_in_tag     (res_tag[1]),
    .res_in_word    (res_word[1]),
    .res_in_data    (res_data[1]),
    .res_out_valid  (res_valid[2]),
    .res_out_tag    (res_tag[2]),
    .res_out_word   (res_word[2]),
    .res_out_data   (res_data[2]),
    .west_in_valid  (east_valid[1]),
    .west_in_tag    (east_tag[1]),
    .west_in_data   (east_data[1]),
    .east_out_valid (east_valid[2]),
    .east_out_tag   (east_tag[2]),
    .east_out_data  (east_data[2]),
    .east_in_data   (west_data[2]),
    .west_out_data  (west_data[1]),
    .feed_valid     (tile_feed_valid[1]),
    .feed_tag       (tile_feed_tag[1]),
    .feed_data      (tile_feed_data[1]),
    .tile_err       (tile_err[1])
  );

  phasmid_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (),
    .cfg_in_valid   (cfg_valid[2]),
    .cfg_in_data    (cfg_data[2]),
    .cfg_out_valid  (cfg_valid[3]),
    .cfg_out_data   (cfg_data[3]),
    .res_in_valid   (res_valid[2]),
    .res_in_tag     (res_tag[2]),
    .res_in_word    (res_word[2]),
    .res_in_data    (res_data[2]),
    .res_out_valid  (res_valid[3]),
    .res_out_tag    (res_tag[3]),
    .res_out_word   (res_word[3]),
    .res_out_data   (res_data[3]),
    .west_in_valid  (east_valid[2]),
    .west_in_tag    (east_tag[2]),
    .west_in_data   (east_data[2]),
    .east_out_valid (east_valid[3]),
    .east_out_tag   (east_tag[3]),
    .east_out_data  (east_data[3]),
    .east_in_data   (west_data[3]),
    .west_out_data  (west_data[2]),
    .feed_valid     (tile_feed_valid[2]),
    .feed_tag       (tile_feed_tag[2]),
    .feed_data      (tile_feed_data[2]),
    .tile_err       (tile_err[2])
  );

  phasmid_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (),
    .cfg_in_valid   (cfg_valid[3]),
    .cfg_in_data    (cfg_data[3]),
    .cfg_out_valid  (cfg_valid[4]),
    .cfg_out_data   (cfg_data[4]),
    .res_in_valid   (res_valid[3]),
    .res_in_tag     (res_tag[3]),
    .res_in_word    (res_word[3]),
    .res_in_data    (res_data[3]),
    .res_out_valid  (res_valid[4]),
    .res_out_tag    (res_tag[4]),
    .res_out_word   (res_word[4]),
    .res_out_data   (res_data[4]),
    .west_in_valid  (east_valid[3]),
    .west_in_tag    (east_tag[3]),
    .west_in_data   (east_data[3]),
    .east_out_valid (east_valid[4]),
    .east_out_tag   (east_tag[4]),
    .east_out_data  (east_data[4]),
    .east_in_data   (west_data[4]),
    .west_out_data  (west_data[3]),
    .feed_valid     (tile_feed_valid[3]),
    .feed_tag       (tile_feed_tag[3]),
    .feed_data      (tile_feed_data[3]),
    .tile_err       (tile_err[3])
  );

  phasmid_tile u_tile4 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (),
    .cfg_in_valid   (cfg_valid[4]),
    .cfg_in_data    (cfg_data[4]),
    .cfg_out_valid  (cfg_valid[5]),
    .cfg_out_data   (cfg_data[5]),
    .res_in_valid   (res_valid[4]),
    .res_in_tag     (res_tag[4]),
    .res_in_word    (res_word[4]),
    .res_in_data    (res_data[4]),
    .res_out_valid  (res_valid[5]),
    .res_out_tag    (res_tag[5]),
    .res_out_word   (res_word[5]),
    .res_out_data   (res_data[5]),
    .west_in_valid  (east_valid[4]),
    .west_in_tag    (east_tag[4]),
    .west_in_data   (east_data[4]),
    .east_out_valid (east_valid[5]),
    .east_out_tag   (east_tag[5]),
    .east_out_data  (east_data[5]),
    .east_in_data   (west_data[5]),
    .west_out_data  (west_data[4]),
    .feed_valid     (tile_feed_valid[4]),
    .feed_tag       (tile_feed_tag[4]),
    .feed_data      (tile_feed_data[4]),
    .tile_err       (tile_err[4])
  );

  phasmid_tile u_tile5 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (),
    .cfg_in_valid   (cfg_valid[5]),
    .cfg_in_data    (cfg_data[5]),
    .cfg_out_valid  (cfg_valid[6]),
    .cfg_out_data   (cfg_data[6]),
    .res_in_valid   (res_valid[5]),
    .res_in_tag     (res_tag[5]),
    .res_in_word    (res_word[5]),
    .res_in_data    (res_data[5]),
    .res_out_valid  (res_valid[6]),
    .res_out_tag    (res_tag[6]),
    .res_out_word   (res_word[6]),
    .res_out_data   (res_data[6]),
    .west_in_valid  (east_valid[5]),
    .west_in_tag    (east_tag[5]),
    .west_in_data   (east_data[5]),
    .east_out_valid (east_valid[6]),
    .east_out_tag   (east_tag[6]),
    .east_out_data  (east_data[6]),
    .east_in_data   (west_data[6]),
    .west_out_data  (west_data[5]),
    .feed_valid     (tile_feed_valid[5]),
    .feed_tag       (tile_feed_tag[5]),
    .feed_data      (tile_feed_data[5]),
    .tile_err       (tile_err[5])
  );

  phasmid_tile u_tile6 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (),
    .cfg_in_valid   (cfg_valid[6]),
    .cfg_in_data    (cfg_data[6]),
    .cfg_out_valid  (cfg_valid[7]),
    .cfg_out_data   (cfg_data[7]),
    .res_in_valid   (res_valid[6]),
    .res_in_tag     (res_tag[6]),
    .res_in_word    (res_word[6]),
    .res_in_data    (res_data[6]),
    .res_out_valid  (res_valid[7]),
    .res_out_tag    (res_tag[7]),
    .res_out_word   (res_word[7]),
    .res_out_data   (res_data[7]),
    .west_in_valid  (east_valid[6]),
    .west_in_tag    (east_tag[6]),
    .west_in_data   (east_data[6]),
    .east_out_valid (east_valid[7]),
    .east_out_tag   (east_tag[7]),
    .east_out_data  (east_data[7]),
    .east_in_data   (west_data[7]),
    .west_out_data  (west_data[6]),
    .feed_valid     (tile_feed_valid[6]),
    .feed_tag       (tile_feed_tag[6]),
    .feed_data      (tile_feed_data[6]),
    .tile_err       (tile_err[6])
  );

  phasmid_tile u_tile7 (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       (),
    .cfg_in_valid   (cfg_valid[7]),
    .cfg_in_data    (cfg_data[7]),
    .cfg_out_valid  (cfg_valid[8]),
    .cfg_out_data   (cfg_data[8]),
    .res_in_valid   (res_valid[7]),
    .res_in_tag     (res_tag[7]),
    .res_in_word    (res_word[7]),
    .res_in_data    (res_data[7]),
    .res_out_valid  (res_valid[8]),
    .res_out_tag    (res_tag[8]),
    .res_out_word   (res_word[8]),
    .res_out_data   (res_data[8]),
    .west_in_valid  (east_valid[7]),
    .west_in_tag    (east_tag[7]),
    .west_in_data   (east_data[7]),
    .east_out_valid (east_valid[8]),
    .east_out_tag   (east_tag[8]),
    .east_out_data  (east_data[8]),
    .east_in_data   (west_data[8]),
    .west_out_data  (west_data[7]),
    .feed_valid     (tile_feed_valid[7]),
    .feed_tag       (tile_feed_tag[7]),
    .feed_data      (tile_feed_data[7]),
    .tile_err       (tile_err[7])
  );

endmodule
