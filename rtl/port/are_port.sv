// Port partition: the link clock mux, the two crossing FIFOs with their credits and framing, receive header
// handling and the sixteen-lane BF16 add stage between one link controller and the top.
// Every core-side pin is driven from a flop or sampled into one at the edge, and every link pin is timed on the
// muxed link clock. Wide registers load through clock gates, which scan_en opens in shift. Scan chains are
// stitched after synthesis, so scan_out is tied low here.
module are_port #(
  parameter int DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         lnk_f_clk,
  input  logic         lnk_c_clk,
  input  logic         lnk_rate,
  input  logic         lnk_rst_n,
  output logic         lnk_clk_ready,
  input  logic         lnk_rx_valid,
  input  logic [255:0] lnk_rx_data,
  output logic         lnk_rx_credit,
  output logic         lnk_tx_valid,
  output logic [255:0] lnk_tx_data,
  input  logic         lnk_tx_credit,
  output logic         core_sum_valid,
  output logic [255:0] core_sum_data,
  input  logic         core_sum_ready,
  input  logic         core_opd_valid,
  input  logic [255:0] core_opd_data,
  output logic         core_opd_ready,
  input  logic         core_tx_valid,
  input  logic [255:0] core_tx_data,
  input  logic         core_tx_hdr,
  output logic         core_tx_ready,
  output logic         core_hdr_valid,
  output logic         core_hdr_error,
  output logic [3:0]   core_hdr_type,
  output logic [15:0]  core_hdr_chunk,
  output logic         core_cfg_valid,
  output logic [15:0]  core_cfg_addr,
  output logic [63:0]  core_cfg_data,
  input  logic         core_cfg_ready,
  input  logic         core_ctl_valid,
  input  logic [3:0]   core_ctl_type,
  input  logic [15:0]  core_ctl_chunk,
  input  logic [8:0]   core_ctl_count,
  input  logic         core_ctl_add,
  output logic         core_ctl_ready,
  input  logic         core_ctl_discard,
  output logic         core_stat_up
);

  logic         link_clk;
  logic         enable_f;
  logic         enable_c;
  logic         mux_started;
  logic         mux_reset_hold;
  logic         select;
  logic         launch_allowed;
  logic         core_up;
  logic         link_alive;
  logic         link_up;
  logic         core_reset;
  logic         core_fifo_reset;
  logic         link_reset;
  logic         link_fifo_reset;
  logic         link_run;
  logic         rx_not_empty;
  logic [256:0] rx_head;
  logic         rx_pop;
  logic         word_valid;
  logic [255:0] word;
  logic         word_add;
  logic [15:0]  lane_add;
  logic         descriptor_valid;
  logic [29:0]  descriptor;
  logic         descriptor_ready;
  logic         word_take;
  logic         operand_valid;
  logic [255:0] operand;
  logic         operand_take;
  logic         discard;
  logic         cfg_push_valid;
  logic [79:0]  cfg_push_word;
  logic         cfg_push_ready;
  logic         tx_write_valid;
  logic [256:0] tx_write_data;
  logic         tx_write_ready;

  // Link clock
  are_port_clock link_clock (
    .lnk_f_clk   (lnk_f_clk),
    .lnk_c_clk   (lnk_c_clk),
    .core_clk    (core_clk),
    .test_mode   (test_mode),
    .lnk_rst_n   (lnk_rst_n),
    .lnk_rate    (lnk_rate),
    .select      (select),
    .link_active ({link_alive, lnk_clk_ready, lnk_rx_credit, lnk_tx_valid}),
    .link_clk    (link_clk),
    .enable_f    (enable_f),
    .enable_c    (enable_c),
    .started     (mux_started),
    .reset_hold  (mux_reset_hold)
  );

  // Resets
  are_port_reset reset_control (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .link_clk        (link_clk),
    .lnk_rst_n       (lnk_rst_n),
    .mux_started     (mux_started),
    .mux_reset_hold  (mux_reset_hold),
    .core_up         (core_up),
    .core_reset      (core_reset),
    .core_fifo_reset (core_fifo_reset),
    .link_alive      (link_alive),
    .link_up         (link_up),
    .link_fifo_reset (link_fifo_reset)
  );

  assign link_reset = ~link_alive;
  assign link_run = link_up;
  assign core_stat_up = core_up;

  // Rate change
  are_port_rate rate_control (
    .link_clk       (link_clk),
    .link_reset     (link_reset),
    .lnk_rate       (lnk_rate),
    .enable_f       (enable_f),
    .enable_c       (enable_c),
    .select         (select),
    .clk_ready      (lnk_clk_ready),
    .launch_allowed (launch_allowed)
  );

  // Receive
  are_port_rx_fifo #(.DEPTH(DEPTH)) rx_fifo (
    .link_clk        (link_clk),
    .scan_enable     (scan_en),
    .link_reset      (link_reset),
    .link_fifo_reset (link_fifo_reset),
    .link_run        (link_run),
    .launch_allowed  (launch_allowed),
    .rx_valid        (lnk_rx_valid),
    .rx_data         (lnk_rx_data),
    .rx_credit       (lnk_rx_credit),
    .core_clk        (core_clk),
    .core_fifo_reset (core_fifo_reset),
    .core_up         (core_up),
    .pop             (rx_pop),
    .not_empty       (rx_not_empty),
    .head            (rx_head)
  );

  // Descriptors
  are_port_slice #(.WIDTH(30)) ctl_slice (
    .clk         (core_clk),
    .scan_enable (scan_en),
    .reset       (core_reset),
    .in_valid    (core_ctl_valid),
    .in_data     ({core_ctl_type, core_ctl_chunk, core_ctl_count, core_ctl_add}),
    .in_ready    (core_ctl_ready),
    .out_valid   (descriptor_valid),
    .out_data    (descriptor),
    .out_ready   (descriptor_ready)
  );

  are_port_header header (
    .clk            (core_clk),
    .scan_enable    (scan_en),
    .reset          (core_reset),
    .fifo_not_empty (rx_not_empty),
    .fifo_head      (rx_head),
    .fifo_pop       (rx_pop),
    .ctl_valid      (descriptor_valid),
    .ctl_type       (descriptor[29:26]),
    .ctl_chunk      (descriptor[25:10]),
    .ctl_count      (descriptor[9:1]),
    .ctl_add        (descriptor[0]),
    .ctl_ready      (descriptor_ready),
    .ctl_discard    (core_ctl_discard),
    .discard        (discard),
    .hdr_valid      (core_hdr_valid),
    .hdr_error      (core_hdr_error),
    .hdr_type       (core_hdr_type),
    .hdr_chunk      (core_hdr_chunk),
    .cfg_valid      (cfg_push_valid),
    .cfg_word       (cfg_push_word),
    .cfg_ready      (cfg_push_ready),
    .word_valid     (word_valid),
    .word           (word),
    .word_add       (word_add),
    .lane_add       (lane_add),
    .word_take      (word_take)
  );

  // Configuration writes
  are_port_slice #(.WIDTH(80)) cfg_slice (
    .clk         (core_clk),
    .scan_enable (scan_en),
    .reset       (core_reset),
    .in_valid  (cfg_push_valid),
    .in_data   (cfg_push_word),
    .in_ready  (cfg_push_ready),
    .out_valid (core_cfg_valid),
    .out_data  ({core_cfg_addr, core_cfg_data}),
    .out_ready (core_cfg_ready)
  );

  // Operand
  // Operand words are dropped while the top discards, because the words they belonged to are gone.
  are_port_slice #(.WIDTH(256)) operand_slice (
    .clk         (core_clk),
    .scan_enable (scan_en),
    .reset       (core_reset),
    .in_valid  (core_opd_valid),
    .in_data   (core_opd_data),
    .in_ready  (core_opd_ready),
    .out_valid (operand_valid),
    .out_data  (operand),
    .out_ready (operand_take | discard)
  );

  // Add stage
  are_port_sum sum (
    .clk           (core_clk),
    .scan_enable   (scan_en),
    .reset         (core_reset),
    .word_valid    (word_valid),
    .word          (word),
    .word_add      (word_add),
    .lane_add      (lane_add),
    .word_take     (word_take),
    .operand_valid (operand_valid),
    .operand       (operand),
    .operand_take  (operand_take),
    .sum_valid     (core_sum_valid),
    .sum_data      (core_sum_data),
    .sum_ready     (core_sum_ready)
  );

  // Transmit
  are_port_slice #(.WIDTH(257)) tx_slice (
    .clk         (core_clk),
    .scan_enable (scan_en),
    .reset       (core_reset),
    .in_valid    (core_tx_valid),
    .in_data     ({core_tx_hdr, core_tx_data}),
    .in_ready    (core_tx_ready),
    .out_valid   (tx_write_valid),
    .out_data    (tx_write_data),
    .out_ready   (tx_write_ready)
  );

  are_port_tx_fifo #(.DEPTH(DEPTH)) tx_fifo (
    .core_clk        (core_clk),
    .scan_enable     (scan_en),
    .core_fifo_reset (core_fifo_reset),
    .core_up         (core_up),
    .write_valid     (tx_write_valid),
    .write_data      (tx_write_data),
    .write_ready     (tx_write_ready),
    .link_clk        (link_clk),
    .link_reset      (link_reset),
    .link_fifo_reset (link_fifo_reset),
    .link_run        (link_run),
    .launch_allowed  (launch_allowed),
    .tx_credit       (lnk_tx_credit),
    .tx_valid        (lnk_tx_valid),
    .tx_data         (lnk_tx_data)
  );

  // Scan is stitched after synthesis
  assign scan_out = '0;

endmodule
