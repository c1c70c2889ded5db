// The top of the all-reduce engine: the eight port partitions, the crossbar
// between them and the staging memory, the scheduler, the multicast
// replicator, the configuration decoder and the event queue. The chain of
// add stages runs P0 to P5 through one register slice per hop, and every
// other crossbar path has one register stage inside the units.
module are_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         p0_lnk_f_clk,
  input  logic         p0_lnk_c_clk,
  input  logic         p0_lnk_rate,
  input  logic         p0_lnk_rst_n,
  output logic         p0_lnk_clk_ready,
  input  logic         p0_rx_valid,
  input  logic [255:0] p0_rx_data,
  output logic         p0_rx_credit,
  output logic         p0_tx_valid,
  output logic [255:0] p0_tx_data,
  input  logic         p0_tx_credit,

  input  logic         p1_lnk_f_clk,
  input  logic         p1_lnk_c_clk,
  input  logic         p1_lnk_rate,
  input  logic         p1_lnk_rst_n,
  output logic         p1_lnk_clk_ready,
  input  logic         p1_rx_valid,
  input  logic [255:0] p1_rx_data,
  output logic         p1_rx_credit,
  output logic         p1_tx_valid,
  output logic [255:0] p1_tx_data,
  input  logic         p1_tx_credit,

  input  logic         p2_lnk_f_clk,
  input  logic         p2_lnk_c_clk,
  input  logic         p2_lnk_rate,
  input  logic         p2_lnk_rst_n,
  output logic         p2_lnk_clk_ready,
  input  logic         p2_rx_valid,
  input  logic [255:0] p2_rx_data,
  output logic         p2_rx_credit,
  output logic         p2_tx_valid,
  output logic [255:0] p2_tx_data,
  input  logic         p2_tx_credit,

  input  logic         p3_lnk_f_clk,
  input  logic         p3_lnk_c_clk,
  input  logic         p3_lnk_rate,
  input  logic         p3_lnk_rst_n,
  output logic         p3_lnk_clk_ready,
  input  logic         p3_rx_valid,
  input  logic [255:0] p3_rx_data,
  output logic         p3_rx_credit,
  output logic         p3_tx_valid,
  output logic [255:0] p3_tx_data,
  input  logic         p3_tx_credit,

  input  logic         p4_lnk_f_clk,
  input  logic         p4_lnk_c_clk,
  input  logic         p4_lnk_rate,
  input  logic         p4_lnk_rst_n,
  output logic         p4_lnk_clk_ready,
  input  logic         p4_rx_valid,
  input  logic [255:0] p4_rx_data,
  output logic         p4_rx_credit,
  output logic         p4_tx_valid,
  output logic [255:0] p4_tx_data,
  input  logic         p4_tx_credit,

  input  logic         p5_lnk_f_clk,
  input  logic         p5_lnk_c_clk,
  input  logic         p5_lnk_rate,
  input  logic         p5_lnk_rst_n,
  output logic         p5_lnk_clk_ready,
  input  logic         p5_rx_valid,
  input  logic [255:0] p5_rx_data,
  output logic         p5_rx_credit,
  output logic         p5_tx_valid,
  output logic [255:0] p5_tx_data,
  input  logic         p5_tx_credit,

  input  logic         p6_lnk_f_clk,
  input  logic         p6_lnk_c_clk,
  input  logic         p6_lnk_rate,
  input  logic         p6_lnk_rst_n,
  output logic         p6_lnk_clk_ready,
  input  logic         p6_rx_valid,
  input  logic [255:0] p6_rx_data,
  output logic         p6_rx_credit,
  output logic         p6_tx_valid,
  output logic [255:0] p6_tx_data,
  input  logic         p6_tx_credit,

  input  logic         p7_lnk_f_clk,
  input  logic         p7_lnk_c_clk,
  input  logic         p7_lnk_rate,
  input  logic         p7_lnk_rst_n,
  output logic         p7_lnk_clk_ready,
  input  logic         p7_rx_valid,
  input  logic [255:0] p7_rx_data,
  output logic         p7_rx_credit,
  output logic         p7_tx_valid,
  output logic [255:0] p7_tx_data,
  input  logic         p7_tx_credit,
  output logic         evt_valid,
  output logic [63:0]  evt_data,
  input  logic         evt_ready
);

  import are_pkg::*;

  localparam int UNITS = 9;
  localparam int UNIT_RESETS = 10;

  logic                  clk;
  logic                  reset_sync;
  logic [UNIT_RESETS-1:0] unit_rst_n;
  logic [7:0]            port_rst_n;

  // Link pins by port
  logic [7:0]            link_f_clk;
  logic [7:0]            link_c_clk;
  logic [7:0]            link_rate;
  logic [7:0]            link_rst_n;
  logic [7:0]            link_clk_ready;
  logic [7:0]            rx_valid;
  logic [7:0][255:0]     rx_data;
  logic [7:0]            rx_credit;
  logic [7:0]            link_tx_valid;
  logic [7:0][255:0]     link_tx_data;
  logic [7:0]            tx_credit;

  // Core buses by port
  logic [7:0]            sum_valid;
  logic [7:0][255:0]     sum_data;
  logic [7:0]            sum_ready;
  logic [7:0]            operand_valid;
  logic [7:0][255:0]     operand_data;
  logic [7:0]            operand_ready;
  logic [7:0]            tx_valid;
  logic [7:0][255:0]     tx_data;
  logic [7:0]            tx_header;
  logic [7:0]            tx_ready;
  logic [7:0]            header_valid;
  logic [7:0]            header_error;
  logic [7:0][3:0]       header_type;
  logic [7:0][15:0]      header_chunk;
  logic [7:0]            cfg_valid;
  logic [7:0][15:0]      cfg_address;
  logic [7:0][63:0]      cfg_data;
  logic [7:0]            cfg_ready;
  logic [7:0]            ctl_valid;
  logic [7:0][3:0]       ctl_type;
  logic [7:0][15:0]      ctl_chunk;
  logic [7:0][8:0]       ctl_count;
  logic [7:0]            ctl_add;
  logic [7:0]            ctl_ready;
  logic [7:0]            ctl_discard;
  logic [7:0]            port_up;
  logic [8:0][7:0]       scan_chain;

  // Control register
  logic                  run;
  logic [9:0]            entries;
  logic                  run_clear;
  logic                  schedule_write_valid;
  logic [8:0]            schedule_write_address;
  logic [63:0]           schedule_write_data;

  // Run state and entry table
  logic                  running;
  logic                  start;
  // Abandon copies by unit: 0 local writer, 1 reduce reader, 2 reduce
  // transmit, 3 gather transmit, 4 gather reader, 5 multicast
  logic [5:0]            unit_abandon;
  logic                  draining;
  logic                  events_held;
  logic [7:0]            header_taken;
  logic [5:1]            slice_valid;
  logic                  reduce_operand_valid;
  logic [9:0]            fetch_entry;
  logic [7:0][15:0]      slot_chunk;
  logic [7:0][7:0]       slot_last;
  logic [7:0][1:0]       slot_role;
  logic [7:0]            slot_reduce_bank;
  logic [7:0][1:0]       slot_pool_bank;
  logic [7:0]            slot_pool_valid;
  logic [7:0]            slot_local_done;
  logic [7:0]            slot_global_done;
  logic [7:0]            slot_reduce_started;
  logic                  table_write;
  logic [7:0]            table_write_last;
  logic [1:0]            table_write_role;
  logic [UNITS-1:0][9:0] unit_entry;

  // Progress and banks
  logic                  local_done_valid;
  logic [2:0]            global_done_valid;
  logic [2:0][2:0]       global_done_slot;
  logic                  reduce_started_valid;
  logic [2:0]            reduce_started_slot;
  logic [1:0]            reduce_busy;
  logic                  reduce_claim_valid;
  logic                  reduce_claim_bank;
  logic [2:0]            reduce_claim_slot;
  logic                  reduce_release_valid;
  logic                  reduce_release_bank;
  logic [2:0]            pool_request;
  logic [2:0][2:0]       pool_request_slot;
  logic [1:0]            pool_release;
  logic [1:0][1:0]       pool_release_bank;

  // Descriptors
  logic [5:0]            data_ctl_valid;
  logic [15:0]           data_ctl_chunk;
  logic [8:0]            data_ctl_count;
  logic                  reduce_ctl_valid;
  logic [15:0]           reduce_ctl_chunk;
  logic [8:0]            reduce_ctl_count;
  logic                  gather_ctl_valid;
  logic [15:0]           gather_ctl_chunk;
  logic [8:0]            gather_ctl_count;

  // Staging accesses
  logic                  local_write_valid;
  logic                  local_write_pool;
  logic [1:0]            local_write_bank;
  logic [7:0]            local_write_address;
  logic [255:0]          local_write_data;
  logic                  reduce_write_valid;
  logic [1:0]            reduce_write_bank;
  logic [7:0]            reduce_write_address;
  logic [255:0]          reduce_write_data;
  logic                  gather_write_valid;
  logic [1:0]            gather_write_bank;
  logic [7:0]            gather_write_address;
  logic [255:0]          gather_write_data;
  logic                  reduce_read_valid;
  logic                  reduce_read_bank;
  logic [7:0]            reduce_read_address;
  logic                  gather_read_valid;
  logic [1:0]            gather_read_bank;
  logic [7:0]            gather_read_address;
  logic                  multicast_read_valid;
  logic [1:0]            multicast_read_bank;
  logic [7:0]            multicast_read_address;
  logic [1:0][255:0]     reduce_data;
  logic [3:0][255:0]     pool_data;

  // Streams between units
  logic                  local_transmit_valid;
  logic [255:0]          local_head_data;
  logic                  local_transmit_take;
  logic                  stored_valid;
  logic [255:0]          stored_data;
  logic                  stored_take;
  logic [5:0]            multicast_valid;
  logic [255:0]          multicast_data;
  logic                  multicast_header;

  // Events
  logic                  done_valid;
  logic [63:0]           done_data;
  logic                  done_ready;
  logic                  final_valid;
  logic [63:0]           final_data;
  logic                  final_ready;
  logic                  reset_valid;
  logic [63:0]           reset_data;

  logic                  unused_inputs;

  // Core clock and reset
  // The test mux puts scan_clk on every core flop and on every partition's
  // core_clk pin in scan shift.
  are_clock_mux core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk)
  );

  are_sync core_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (reset_sync)
  );

  // Core reset tree
  // Each unit and each partition takes the synchronized reset through a
  // register of its own, so no net carries the whole reset load, and all of
  // them leave reset in the same cycle. Unit resets by index: 0 configuration
  // decoder, 1 scheduler, 2 local writer, 3 reduce reader, 4 reduce transmit,
  // 5 gather transmit, 6 gather reader, 7 multicast, 8 event queue, 9 chain
  // slices.
  for (genvar i = 0; i < UNIT_RESETS; i++) begin : unit_reset
    are_reset_register register (
      .clk (clk),
      .d   (reset_sync),
      .q   (unit_rst_n[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : port_reset
    are_reset_register register (
      .clk (clk),
      .d   (reset_sync),
      .q   (port_rst_n[i])
    );
  end

  // Scan
  // The partitions' chains are joined in RTL. The top's own chains, and the
  // link to scan_out, are inserted by the flow.
  assign scan_chain[0] = scan_in;
  assign scan_out = '0;

  // Port 0 pins
  assign link_f_clk[0] = p0_lnk_f_clk;
  assign link_c_clk[0] = p0_lnk_c_clk;
  assign link_rate[0] = p0_lnk_rate;
  assign link_rst_n[0] = p0_lnk_rst_n;
  assign rx_valid[0] = p0_rx_valid;
  assign rx_data[0] = p0_rx_data;
  assign tx_credit[0] = p0_tx_credit;
  assign p0_lnk_clk_ready = link_clk_ready[0];
  assign p0_rx_credit = rx_credit[0];
  assign p0_tx_valid = link_tx_valid[0];
  assign p0_tx_data = link_tx_data[0];

  // Port 1 pins
  assign link_f_clk[1] = p1_lnk_f_clk;
  assign link_c_clk[1] = p1_lnk_c_clk;
  assign link_rate[1] = p1_lnk_rate;
  assign link_rst_n[1] = p1_lnk_rst_n;
  assign rx_valid[1] = p1_rx_valid;
  assign rx_data[1] = p1_rx_data;
  assign tx_credit[1] = p1_tx_credit;
  assign p1_lnk_clk_ready = link_clk_ready[1];
  assign p1_rx_credit = rx_credit[1];
  assign p1_tx_valid = link_tx_valid[1];
  assign p1_tx_data = link_tx_data[1];

  // Port 2 pins
  assign link_f_clk[2] = p2_lnk_f_clk;
  assign link_c_clk[2] = p2_lnk_c_clk;
  assign link_rate[2] = p2_lnk_rate;
  assign link_rst_n[2] = p2_lnk_rst_n;
  assign rx_valid[2] = p2_rx_valid;
  assign rx_data[2] = p2_rx_data;
  assign tx_credit[2] = p2_tx_credit;
  assign p2_lnk_clk_ready = link_clk_ready[2];
  assign p2_rx_credit = rx_credit[2];
  assign p2_tx_valid = link_tx_valid[2];
  assign p2_tx_data = link_tx_data[2];

  // Port 3 pins
  assign link_f_clk[3] = p3_lnk_f_clk;
  assign link_c_clk[3] = p3_lnk_c_clk;
  assign link_rate[3] = p3_lnk_rate;
  assign link_rst_n[3] = p3_lnk_rst_n;
  assign rx_valid[3] = p3_rx_valid;
  assign rx_data[3] = p3_rx_data;
  assign tx_credit[3] = p3_tx_credit;
  assign p3_lnk_clk_ready = link_clk_ready[3];
  assign p3_rx_credit = rx_credit[3];
  assign p3_tx_valid = link_tx_valid[3];
  assign p3_tx_data = link_tx_data[3];

  // Port 4 pins
  assign link_f_clk[4] = p4_lnk_f_clk;
  assign link_c_clk[4] = p4_lnk_c_clk;
  assign link_rate[4] = p4_lnk_rate;
  assign link_rst_n[4] = p4_lnk_rst_n;
  assign rx_valid[4] = p4_rx_valid;
  assign rx_data[4] = p4_rx_data;
  assign tx_credit[4] = p4_tx_credit;
  assign p4_lnk_clk_ready = link_clk_ready[4];
  assign p4_rx_credit = rx_credit[4];
  assign p4_tx_valid = link_tx_valid[4];
  assign p4_tx_data = link_tx_data[4];

  // Port 5 pins
  assign link_f_clk[5] = p5_lnk_f_clk;
  assign link_c_clk[5] = p5_lnk_c_clk;
  assign link_rate[5] = p5_lnk_rate;
  assign link_rst_n[5] = p5_lnk_rst_n;
  assign rx_valid[5] = p5_rx_valid;
  assign rx_data[5] = p5_rx_data;
  assign tx_credit[5] = p5_tx_credit;
  assign p5_lnk_clk_ready = link_clk_ready[5];
  assign p5_rx_credit = rx_credit[5];
  assign p5_tx_valid = link_tx_valid[5];
  assign p5_tx_data = link_tx_data[5];

  // Port 6 pins
  assign link_f_clk[6] = p6_lnk_f_clk;
  assign link_c_clk[6] = p6_lnk_c_clk;
  assign link_rate[6] = p6_lnk_rate;
  assign link_rst_n[6] = p6_lnk_rst_n;
  assign rx_valid[6] = p6_rx_valid;
  assign rx_data[6] = p6_rx_data;
  assign tx_credit[6] = p6_tx_credit;
  assign p6_lnk_clk_ready = link_clk_ready[6];
  assign p6_rx_credit = rx_credit[6];
  assign p6_tx_valid = link_tx_valid[6];
  assign p6_tx_data = link_tx_data[6];

  // Port 7 pins
  assign link_f_clk[7] = p7_lnk_f_clk;
  assign link_c_clk[7] = p7_lnk_c_clk;
  assign link_rate[7] = p7_lnk_rate;
  assign link_rst_n[7] = p7_lnk_rst_n;
  assign rx_valid[7] = p7_rx_valid;
  assign rx_data[7] = p7_rx_data;
  assign tx_credit[7] = p7_tx_credit;
  assign p7_lnk_clk_ready = link_clk_ready[7];
  assign p7_rx_credit = rx_credit[7];
  assign p7_tx_valid = link_tx_valid[7];
  assign p7_tx_data = link_tx_data[7];
  // Port partitions
  // P0 to P3 stand on the west edge and P4 to P7 on the south edge. The flow
  // and the partitions' own sign-off find them by these instance names.

  are_port_w u_port0 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1]),
    .lnk_f_clk        (link_f_clk[0]),
    .lnk_c_clk        (link_c_clk[0]),
    .lnk_rate         (link_rate[0]),
    .lnk_rst_n        (link_rst_n[0]),
    .lnk_clk_ready    (link_clk_ready[0]),
    .lnk_rx_valid     (rx_valid[0]),
    .lnk_rx_data      (rx_data[0]),
    .lnk_rx_credit    (rx_credit[0]),
    .lnk_tx_valid     (link_tx_valid[0]),
    .lnk_tx_data      (link_tx_data[0]),
    .lnk_tx_credit    (tx_credit[0]),
    .core_sum_valid   (sum_valid[0]),
    .core_sum_data    (sum_data[0]),
    .core_sum_ready   (sum_ready[0]),
    .core_opd_valid   (operand_valid[0]),
    .core_opd_data    (operand_data[0]),
    .core_opd_ready   (operand_ready[0]),
    .core_tx_valid    (tx_valid[0]),
    .core_tx_data     (tx_data[0]),
    .core_tx_hdr      (tx_header[0]),
    .core_tx_ready    (tx_ready[0]),
    .core_hdr_valid   (header_valid[0]),
    .core_hdr_error   (header_error[0]),
    .core_hdr_type    (header_type[0]),
    .core_hdr_chunk   (header_chunk[0]),
    .core_cfg_valid   (cfg_valid[0]),
    .core_cfg_addr    (cfg_address[0]),
    .core_cfg_data    (cfg_data[0]),
    .core_cfg_ready   (cfg_ready[0]),
    .core_ctl_valid   (ctl_valid[0]),
    .core_ctl_type    (ctl_type[0]),
    .core_ctl_chunk   (ctl_chunk[0]),
    .core_ctl_count   (ctl_count[0]),
    .core_ctl_add     (ctl_add[0]),
    .core_ctl_ready   (ctl_ready[0]),
    .core_ctl_discard (ctl_discard[0]),
    .core_stat_up     (port_up[0])
  );

  are_port_w u_port1 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2]),
    .lnk_f_clk        (link_f_clk[1]),
    .lnk_c_clk        (link_c_clk[1]),
    .lnk_rate         (link_rate[1]),
    .lnk_rst_n        (link_rst_n[1]),
    .lnk_clk_ready    (link_clk_ready[1]),
    .lnk_rx_valid     (rx_valid[1]),
    .lnk_rx_data      (rx_data[1]),
    .lnk_rx_credit    (rx_credit[1]),
    .lnk_tx_valid     (link_tx_valid[1]),
    .lnk_tx_data      (link_tx_data[1]),
    .lnk_tx_credit    (tx_credit[1]),
    .core_sum_valid   (sum_valid[1]),
    .core_sum_data    (sum_data[1]),
    .core_sum_ready   (sum_ready[1]),
    .core_opd_valid   (operand_valid[1]),
    .core_opd_data    (operand_data[1]),
    .core_opd_ready   (operand_ready[1]),
    .core_tx_valid    (tx_valid[1]),
    .core_tx_data     (tx_data[1]),
    .core_tx_hdr      (tx_header[1]),
    .core_tx_ready    (tx_ready[1]),
    .core_hdr_valid   (header_valid[1]),
    .core_hdr_error   (header_error[1]),
    .core_hdr_type    (header_type[1]),
    .core_hdr_chunk   (header_chunk[1]),
    .core_cfg_valid   (cfg_valid[1]),
    .core_cfg_addr    (cfg_address[1]),
    .core_cfg_data    (cfg_data[1]),
    .core_cfg_ready   (cfg_ready[1]),
    .core_ctl_valid   (ctl_valid[1]),
    .core_ctl_type    (ctl_type[1]),
    .core_ctl_chunk   (ctl_chunk[1]),
    .core_ctl_count   (ctl_count[1]),
    .core_ctl_add     (ctl_add[1]),
    .core_ctl_ready   (ctl_ready[1]),
    .core_ctl_discard (ctl_discard[1]),
    .core_stat_up     (port_up[1])
  );

  are_port_w u_port2 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3]),
    .lnk_f_clk        (link_f_clk[2]),
    .lnk_c_clk        (link_c_clk[2]),
    .lnk_rate         (link_rate[2]),
    .lnk_rst_n        (link_rst_n[2]),
    .lnk_clk_ready    (link_clk_ready[2]),
    .lnk_rx_valid     (rx_valid[2]),
    .lnk_rx_data      (rx_data[2]),
    .lnk_rx_credit    (rx_credit[2]),
    .lnk_tx_valid     (link_tx_valid[2]),
    .lnk_tx_data      (link_tx_data[2]),
    .lnk_tx_credit    (tx_credit[2]),
    .core_sum_valid   (sum_valid[2]),
    .core_sum_data    (sum_data[2]),
    .core_sum_ready   (sum_ready[2]),
    .core_opd_valid   (operand_valid[2]),
    .core_opd_data    (operand_data[2]),
    .core_opd_ready   (operand_ready[2]),
    .core_tx_valid    (tx_valid[2]),
    .core_tx_data     (tx_data[2]),
    .core_tx_hdr      (tx_header[2]),
    .core_tx_ready    (tx_ready[2]),
    .core_hdr_valid   (header_valid[2]),
    .core_hdr_error   (header_error[2]),
    .core_hdr_type    (header_type[2]),
    .core_hdr_chunk   (header_chunk[2]),
    .core_cfg_valid   (cfg_valid[2]),
    .core_cfg_addr    (cfg_address[2]),
    .core_cfg_data    (cfg_data[2]),
    .core_cfg_ready   (cfg_ready[2]),
    .core_ctl_valid   (ctl_valid[2]),
    .core_ctl_type    (ctl_type[2]),
    .core_ctl_chunk   (ctl_chunk[2]),
    .core_ctl_count   (ctl_count[2]),
    .core_ctl_add     (ctl_add[2]),
    .core_ctl_ready   (ctl_ready[2]),
    .core_ctl_discard (ctl_discard[2]),
    .core_stat_up     (port_up[2])
  );

  are_port_w u_port3 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4]),
    .lnk_f_clk        (link_f_clk[3]),
    .lnk_c_clk        (link_c_clk[3]),
    .lnk_rate         (link_rate[3]),
    .lnk_rst_n        (link_rst_n[3]),
    .lnk_clk_ready    (link_clk_ready[3]),
    .lnk_rx_valid     (rx_valid[3]),
    .lnk_rx_data      (rx_data[3]),
    .lnk_rx_credit    (rx_credit[3]),
    .lnk_tx_valid     (link_tx_valid[3]),
    .lnk_tx_data      (link_tx_data[3]),
    .lnk_tx_credit    (tx_credit[3]),
    .core_sum_valid   (sum_valid[3]),
    .core_sum_data    (sum_data[3]),
    .core_sum_ready   (sum_ready[3]),
    .core_opd_valid   (operand_valid[3]),
    .core_opd_data    (operand_data[3]),
    .core_opd_ready   (operand_ready[3]),
    .core_tx_valid    (tx_valid[3]),
    .core_tx_data     (tx_data[3]),
    .core_tx_hdr      (tx_header[3]),
    .core_tx_ready    (tx_ready[3]),
    .core_hdr_valid   (header_valid[3]),
    .core_hdr_error   (header_error[3]),
    .core_hdr_type    (header_type[3]),
    .core_hdr_chunk   (header_chunk[3]),
    .core_cfg_valid   (cfg_valid[3]),
    .core_cfg_addr    (cfg_address[3]),
    .core_cfg_data    (cfg_data[3]),
    .core_cfg_ready   (cfg_ready[3]),
    .core_ctl_valid   (ctl_valid[3]),
    .core_ctl_type    (ctl_type[3]),
    .core_ctl_chunk   (ctl_chunk[3]),
    .core_ctl_count   (ctl_count[3]),
    .core_ctl_add     (ctl_add[3]),
    .core_ctl_ready   (ctl_ready[3]),
    .core_ctl_discard (ctl_discard[3]),
    .core_stat_up     (port_up[3])
  );

  are_port_s u_port4 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[4]),
    .scan_out         (scan_chain[5]),
    .lnk_f_clk        (link_f_clk[4]),
    .lnk_c_clk        (link_c_clk[4]),
    .lnk_rate         (link_rate[4]),
    .lnk_rst_n        (link_rst_n[4]),
    .lnk_clk_ready    (link_clk_ready[4]),
    .lnk_rx_valid     (rx_valid[4]),
    .lnk_rx_data      (rx_data[4]),
    .lnk_rx_credit    (rx_credit[4]),
    .lnk_tx_valid     (link_tx_valid[4]),
    .lnk_tx_data      (link_tx_data[4]),
    .lnk_tx_credit    (tx_credit[4]),
    .core_sum_valid   (sum_valid[4]),
    .core_sum_data    (sum_data[4]),
    .core_sum_ready   (sum_ready[4]),
    .core_opd_valid   (operand_valid[4]),
    .core_opd_data    (operand_data[4]),
    .core_opd_ready   (operand_ready[4]),
    .core_tx_valid    (tx_valid[4]),
    .core_tx_data     (tx_data[4]),
    .core_tx_hdr      (tx_header[4]),
    .core_tx_ready    (tx_ready[4]),
    .core_hdr_valid   (header_valid[4]),
    .core_hdr_error   (header_error[4]),
    .core_hdr_type    (header_type[4]),
    .core_hdr_chunk   (header_chunk[4]),
    .core_cfg_valid   (cfg_valid[4]),
    .core_cfg_addr    (cfg_address[4]),
    .core_cfg_data    (cfg_data[4]),
    .core_cfg_ready   (cfg_ready[4]),
    .core_ctl_valid   (ctl_valid[4]),
    .core_ctl_type    (ctl_type[4]),
    .core_ctl_chunk   (ctl_chunk[4]),
    .core_ctl_count   (ctl_count[4]),
    .core_ctl_add     (ctl_add[4]),
    .core_ctl_ready   (ctl_ready[4]),
    .core_ctl_discard (ctl_discard[4]),
    .core_stat_up     (port_up[4])
  );

  are_port_s u_port5 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[5]),
    .scan_out         (scan_chain[6]),
    .lnk_f_clk        (link_f_clk[5]),
    .lnk_c_clk        (link_c_clk[5]),
    .lnk_rate         (link_rate[5]),
    .lnk_rst_n        (link_rst_n[5]),
    .lnk_clk_ready    (link_clk_ready[5]),
    .lnk_rx_valid     (rx_valid[5]),
    .lnk_rx_data      (rx_data[5]),
    .lnk_rx_credit    (rx_credit[5]),
    .lnk_tx_valid     (link_tx_valid[5]),
    .lnk_tx_data      (link_tx_data[5]),
    .lnk_tx_credit    (tx_credit[5]),
    .core_sum_valid   (sum_valid[5]),
    .core_sum_data    (sum_data[5]),
    .core_sum_ready   (sum_ready[5]),
    .core_opd_valid   (operand_valid[5]),
    .core_opd_data    (operand_data[5]),
    .core_opd_ready   (operand_ready[5]),
    .core_tx_valid    (tx_valid[5]),
    .core_tx_data     (tx_data[5]),
    .core_tx_hdr      (tx_header[5]),
    .core_tx_ready    (tx_ready[5]),
    .core_hdr_valid   (header_valid[5]),
    .core_hdr_error   (header_error[5]),
    .core_hdr_type    (header_type[5]),
    .core_hdr_chunk   (header_chunk[5]),
    .core_cfg_valid   (cfg_valid[5]),
    .core_cfg_addr    (cfg_address[5]),
    .core_cfg_data    (cfg_data[5]),
    .core_cfg_ready   (cfg_ready[5]),
    .core_ctl_valid   (ctl_valid[5]),
    .core_ctl_type    (ctl_type[5]),
    .core_ctl_chunk   (ctl_chunk[5]),
    .core_ctl_count   (ctl_count[5]),
    .core_ctl_add     (ctl_add[5]),
    .core_ctl_ready   (ctl_ready[5]),
    .core_ctl_discard (ctl_discard[5]),
    .core_stat_up     (port_up[5])
  );

  are_port_s u_port6 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[6]),
    .scan_out         (scan_chain[7]),
    .lnk_f_clk        (link_f_clk[6]),
    .lnk_c_clk        (link_c_clk[6]),
    .lnk_rate         (link_rate[6]),
    .lnk_rst_n        (link_rst_n[6]),
    .lnk_clk_ready    (link_clk_ready[6]),
    .lnk_rx_valid     (rx_valid[6]),
    .lnk_rx_data      (rx_data[6]),
    .lnk_rx_credit    (rx_credit[6]),
    .lnk_tx_valid     (link_tx_valid[6]),
    .lnk_tx_data      (link_tx_data[6]),
    .lnk_tx_credit    (tx_credit[6]),
    .core_sum_valid   (sum_valid[6]),
    .core_sum_data    (sum_data[6]),
    .core_sum_ready   (sum_ready[6]),
    .core_opd_valid   (operand_valid[6]),
    .core_opd_data    (operand_data[6]),
    .core_opd_ready   (operand_ready[6]),
    .core_tx_valid    (tx_valid[6]),
    .core_tx_data     (tx_data[6]),
    .core_tx_hdr      (tx_header[6]),
    .core_tx_ready    (tx_ready[6]),
    .core_hdr_valid   (header_valid[6]),
    .core_hdr_error   (header_error[6]),
    .core_hdr_type    (header_type[6]),
    .core_hdr_chunk   (header_chunk[6]),
    .core_cfg_valid   (cfg_valid[6]),
    .core_cfg_addr    (cfg_address[6]),
    .core_cfg_data    (cfg_data[6]),
    .core_cfg_ready   (cfg_ready[6]),
    .core_ctl_valid   (ctl_valid[6]),
    .core_ctl_type    (ctl_type[6]),
    .core_ctl_chunk   (ctl_chunk[6]),
    .core_ctl_count   (ctl_count[6]),
    .core_ctl_add     (ctl_add[6]),
    .core_ctl_ready   (ctl_ready[6]),
    .core_ctl_discard (ctl_discard[6]),
    .core_stat_up     (port_up[6])
  );

  are_port_s u_port7 (
    .core_clk         (clk),
    .core_rst_n       (port_rst_n[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[7]),
    .scan_out         (scan_chain[8]),
    .lnk_f_clk        (link_f_clk[7]),
    .lnk_c_clk        (link_c_clk[7]),
    .lnk_rate         (link_rate[7]),
    .lnk_rst_n        (link_rst_n[7]),
    .lnk_clk_ready    (link_clk_ready[7]),
    .lnk_rx_valid     (rx_valid[7]),
    .lnk_rx_data      (rx_data[7]),
    .lnk_rx_credit    (rx_credit[7]),
    .lnk_tx_valid     (link_tx_valid[7]),
    .lnk_tx_data      (link_tx_data[7]),
    .lnk_tx_credit    (tx_credit[7]),
    .core_sum_valid   (sum_valid[7]),
    .core_sum_data    (sum_data[7]),
    .core_sum_ready   (sum_ready[7]),
    .core_opd_valid   (operand_valid[7]),
    .core_opd_data    (operand_data[7]),
    .core_opd_ready   (operand_ready[7]),
    .core_tx_valid    (tx_valid[7]),
    .core_tx_data     (tx_data[7]),
    .core_tx_hdr      (tx_header[7]),
    .core_tx_ready    (tx_ready[7]),
    .core_hdr_valid   (header_valid[7]),
    .core_hdr_error   (header_error[7]),
    .core_hdr_type    (header_type[7]),
    .core_hdr_chunk   (header_chunk[7]),
    .core_cfg_valid   (cfg_valid[7]),
    .core_cfg_addr    (cfg_address[7]),
    .core_cfg_data    (cfg_data[7]),
    .core_cfg_ready   (cfg_ready[7]),
    .core_ctl_valid   (ctl_valid[7]),
    .core_ctl_type    (ctl_type[7]),
    .core_ctl_chunk   (ctl_chunk[7]),
    .core_ctl_count   (ctl_count[7]),
    .core_ctl_add     (ctl_add[7]),
    .core_ctl_ready   (ctl_ready[7]),
    .core_ctl_discard (ctl_discard[7]),
    .core_stat_up     (port_up[7])
  );

  // Chain slices
  // P0's sum is its own word, and each later port adds its word to the sum
  // of the port before it. A slice takes the discard copy of the port that
  // it feeds.
  for (genvar i = 0; i < 5; i++) begin : chain
    are_skid_buffer #(
      .WIDTH (256)
    ) slice (
      .clk       (clk),
      .rst_n     (unit_rst_n[9]),
      .scan_en   (scan_en),
      .flush     (ctl_discard[i+1]),
      .in_valid  (sum_valid[i]),
      .in_data   (sum_data[i]),
      .in_ready  (sum_ready[i]),
      .out_valid (slice_valid[i+1]),
      .out_data  (operand_data[i+1]),
      .out_ready (operand_ready[i+1])
    );
  end

  // No operand is offered while the ports discard, because a port under
  // discard takes and drops every operand word.
  for (genvar i = 1; i < 6; i++) begin : chain_operand
    assign operand_valid[i] = slice_valid[i] & !ctl_discard[i];
  end

  assign operand_valid[6] = reduce_operand_valid & !ctl_discard[6];
  assign operand_valid[0] = 1'b0;
  assign operand_data[0] = '0;
  assign operand_valid[7] = 1'b0;
  assign operand_data[7] = '0;

  // Descriptors
  for (genvar i = 0; i < 6; i++) begin : data_descriptor
    assign ctl_valid[i] = data_ctl_valid[i];
    assign ctl_type[i] = TYPE_DATA;
    assign ctl_chunk[i] = data_ctl_chunk;
    assign ctl_count[i] = data_ctl_count;
    assign ctl_add[i] = (i != 0);
  end

  assign ctl_valid[6] = reduce_ctl_valid;
  assign ctl_type[6] = TYPE_REDUCE;
  assign ctl_chunk[6] = reduce_ctl_chunk;
  assign ctl_count[6] = reduce_ctl_count;
  assign ctl_add[6] = 1'b1;

  assign ctl_valid[7] = gather_ctl_valid;
  assign ctl_type[7] = TYPE_GATHER;
  assign ctl_chunk[7] = gather_ctl_chunk;
  assign ctl_count[7] = gather_ctl_count;
  assign ctl_add[7] = 1'b0;

  // Multicast to P0 to P5
  for (genvar i = 0; i < 6; i++) begin : result_bus
    assign tx_valid[i] = multicast_valid[i];
    assign tx_data[i] = multicast_data;
    assign tx_header[i] = multicast_header;
  end

  // Configuration decoder
  are_config_decoder config_decoder (
    .clk                    (clk),
    .rst_n                  (unit_rst_n[0]),
    .cfg_valid              (cfg_valid),
    .cfg_address            (cfg_address),
    .cfg_data               (cfg_data),
    .cfg_ready              (cfg_ready),
    .schedule_write_valid   (schedule_write_valid),
    .schedule_write_address (schedule_write_address),
    .schedule_write_data    (schedule_write_data),
    .run                    (run),
    .entries                (entries),
    .run_clear              (run_clear)
  );

  // Scheduler
  are_scheduler #(
    .UNITS (UNITS)
  ) scheduler (
    .clk                    (clk),
    .rst_n                  (unit_rst_n[1]),
    .run                    (run),
    .entries                (entries),
    .run_clear              (run_clear),
    .schedule_write_valid   (schedule_write_valid),
    .schedule_write_address (schedule_write_address),
    .schedule_write_data    (schedule_write_data),
    .port_up                (port_up),
    .data_ctl_valid         (data_ctl_valid),
    .data_ctl_ready         (ctl_ready[5:0]),
    .data_ctl_chunk         (data_ctl_chunk),
    .data_ctl_count         (data_ctl_count),
    .reduce_ctl_valid       (reduce_ctl_valid),
    .reduce_ctl_ready       (ctl_ready[6]),
    .reduce_ctl_chunk       (reduce_ctl_chunk),
    .reduce_ctl_count       (reduce_ctl_count),
    .gather_ctl_valid       (gather_ctl_valid),
    .gather_ctl_ready       (ctl_ready[7]),
    .gather_ctl_chunk       (gather_ctl_chunk),
    .gather_ctl_count       (gather_ctl_count),
    .ctl_discard            (ctl_discard),
    .running                (running),
    .start                  (start),
    .unit_abandon           (unit_abandon),
    .draining               (draining),
    .events_held            (events_held),
    .fetch_entry            (fetch_entry),
    .slot_chunk             (slot_chunk),
    .slot_last              (slot_last),
    .slot_role              (slot_role),
    .slot_reduce_bank       (slot_reduce_bank),
    .slot_pool_bank         (slot_pool_bank),
    .slot_pool_valid        (slot_pool_valid),
    .slot_local_done        (slot_local_done),
    .slot_global_done       (slot_global_done),
    .slot_reduce_started       (slot_reduce_started),
    .table_write               (table_write),
    .table_write_last          (table_write_last),
    .table_write_role          (table_write_role),
    .unit_entry             (unit_entry),
    .local_done_valid       (local_done_valid),
    .local_done_slot        (global_done_slot[2]),
    .global_done_valid      (global_done_valid),
    .global_done_slot       (global_done_slot),
    .reduce_started_valid      (reduce_started_valid),
    .reduce_started_slot       (reduce_started_slot),
    .reduce_busy            (reduce_busy),
    .reduce_claim_valid     (reduce_claim_valid),
    .reduce_claim_bank      (reduce_claim_bank),
    .reduce_claim_slot      (reduce_claim_slot),
    .reduce_release_valid   (reduce_release_valid),
    .reduce_release_bank    (reduce_release_bank),
    .pool_request           (pool_request),
    .pool_request_slot      (pool_request_slot),
    .pool_release           (pool_release),
    .pool_release_bank      (pool_release_bank),
    .final_valid            (final_valid),
    .final_data             (final_data),
    .final_ready            (final_ready),
    .reset_valid            (reset_valid),
    .reset_data             (reset_data)
  );

  // Local reduce
  are_local_writer local_writer (
    .clk                (clk),
    .rst_n              (unit_rst_n[2]),
    .scan_en            (scan_en),
    .running            (running),
    .start              (start),
    .abandon            (unit_abandon[0]),
    .fetch_entry        (fetch_entry),
    .slot_last          (slot_last),
    .slot_role          (slot_role),
    .slot_pool_bank     (slot_pool_bank),
    .slot_pool_valid    (slot_pool_valid),
    .reduce_busy        (reduce_busy),
    .sum_valid          (sum_valid[5]),
    .sum_data           (sum_data[5]),
    .sum_ready          (sum_ready[5]),
    .write_valid        (local_write_valid),
    .write_pool         (local_write_pool),
    .write_bank         (local_write_bank),
    .write_address      (local_write_address),
    .write_data         (local_write_data),
    .entry              (unit_entry[0]),
    .local_done_valid   (local_done_valid),
    .global_done_valid  (global_done_valid[2]),
    .done_slot          (global_done_slot[2]),
    .reduce_claim_valid (reduce_claim_valid),
    .reduce_claim_bank  (reduce_claim_bank),
    .claim_slot         (reduce_claim_slot),
    .pool_request       (pool_request[2])
  );

  assign pool_request_slot[2] = reduce_claim_slot;

  // Reduce lap
  are_reduce_reader reduce_reader (
    .clk              (clk),
    .rst_n            (unit_rst_n[3]),
    .scan_en          (scan_en),
    .running          (running),
    .start            (start),
    .abandon          (unit_abandon[1]),
    .draining         (draining),
    .fetch_entry      (fetch_entry),
    .slot_last        (slot_last),
    .slot_role        (slot_role),
    .slot_reduce_bank (slot_reduce_bank),
    .slot_local_done  (slot_local_done),
    .read_valid       (reduce_read_valid),
    .read_bank        (reduce_read_bank),
    .read_address     (reduce_read_address),
    .reduce_data      (reduce_data),
    .entry            (unit_entry[1]),
    .release_valid    (reduce_release_valid),
    .release_bank     (reduce_release_bank),
    .operand_valid    (reduce_operand_valid),
    .transmit_valid   (local_transmit_valid),
    .head_data        (local_head_data),
    .operand_ready    (operand_ready[6]),
    .transmit_take    (local_transmit_take)
  );

  assign operand_data[6] = local_head_data;

  are_reduce_transmit reduce_transmit (
    .clk               (clk),
    .rst_n             (unit_rst_n[4]),
    .scan_en           (scan_en),
    .running           (running),
    .start             (start),
    .abandon           (unit_abandon[2]),
    .fetch_entry       (fetch_entry),
    .slot_chunk        (slot_chunk),
    .slot_last         (slot_last),
    .slot_role         (slot_role),
    .slot_pool_bank    (slot_pool_bank),
    .slot_pool_valid   (slot_pool_valid),
    .slot_local_done   (slot_local_done),
    .table_write       (table_write),
    .table_write_last  (table_write_last),
    .table_write_role  (table_write_role),
    .sum_valid         (sum_valid[6]),
    .sum_data          (sum_data[6]),
    .sum_ready         (sum_ready[6]),
    .local_valid       (local_transmit_valid),
    .local_data        (local_head_data),
    .local_take        (local_transmit_take),
    .tx_valid          (tx_valid[7]),
    .tx_data           (tx_data[7]),
    .tx_header         (tx_header[7]),
    .tx_ready          (tx_ready[7]),
    .port_up           (port_up[7]),
    .write_valid       (reduce_write_valid),
    .write_bank        (reduce_write_bank),
    .write_address     (reduce_write_address),
    .write_data        (reduce_write_data),
    .sum_entry         (unit_entry[2]),
    .transmit_entry    (unit_entry[3]),
    .pool_request      (pool_request[1]),
    .sum_slot          (pool_request_slot[1]),
    .global_done_valid (global_done_valid[1]),
    .done_slot         (global_done_slot[1]),
    .reduce_started_valid (reduce_started_valid),
    .transmit_slot     (reduce_started_slot)
  );

  // Gather lap
  are_gather_transmit gather_transmit (
    .clk               (clk),
    .rst_n             (unit_rst_n[5]),
    .scan_en           (scan_en),
    .running           (running),
    .start             (start),
    .abandon           (unit_abandon[3]),
    .fetch_entry       (fetch_entry),
    .slot_chunk        (slot_chunk),
    .slot_last         (slot_last),
    .slot_role         (slot_role),
    .slot_pool_bank    (slot_pool_bank),
    .slot_pool_valid   (slot_pool_valid),
    .slot_global_done  (slot_global_done),
    .slot_reduce_started  (slot_reduce_started),
    .sum_valid         (sum_valid[7]),
    .sum_data          (sum_data[7]),
    .sum_ready         (sum_ready[7]),
    .stored_valid      (stored_valid),
    .stored_data       (stored_data),
    .stored_take       (stored_take),
    .tx_valid          (tx_valid[6]),
    .tx_data           (tx_data[6]),
    .tx_header         (tx_header[6]),
    .tx_ready          (tx_ready[6]),
    .port_up           (port_up[6]),
    .write_valid       (gather_write_valid),
    .write_bank        (gather_write_bank),
    .write_address     (gather_write_address),
    .write_data        (gather_write_data),
    .sum_entry         (unit_entry[4]),
    .transmit_entry    (unit_entry[5]),
    .pool_request      (pool_request[0]),
    .sum_slot          (pool_request_slot[0]),
    .global_done_valid (global_done_valid[0]),
    .done_slot         (global_done_slot[0])
  );

  are_gather_reader gather_reader (
    .clk              (clk),
    .rst_n            (unit_rst_n[6]),
    .scan_en          (scan_en),
    .running          (running),
    .start            (start),
    .abandon          (unit_abandon[4]),
    .draining         (draining),
    .fetch_entry      (fetch_entry),
    .slot_last        (slot_last),
    .slot_role        (slot_role),
    .slot_pool_bank   (slot_pool_bank),
    .slot_global_done (slot_global_done),
    .read_valid       (gather_read_valid),
    .read_bank        (gather_read_bank),
    .read_address     (gather_read_address),
    .pool_data        (pool_data),
    .entry            (unit_entry[6]),
    .release_valid    (pool_release[0]),
    .head_valid       (stored_valid),
    .head_data        (stored_data),
    .head_take        (stored_take)
  );

  assign pool_release_bank[0] = gather_read_bank;

  // Multicast
  are_multicast multicast (
    .clk               (clk),
    .rst_n             (unit_rst_n[7]),
    .scan_en           (scan_en),
    .running           (running),
    .start             (start),
    .abandon           (unit_abandon[5]),
    .draining          (draining),
    .fetch_entry       (fetch_entry),
    .slot_chunk        (slot_chunk),
    .slot_last         (slot_last),
    .slot_pool_bank    (slot_pool_bank),
    .slot_global_done  (slot_global_done),
    .gather_read_valid (gather_read_valid),
    .gather_read_bank  (gather_read_bank),
    .read_valid        (multicast_read_valid),
    .read_bank         (multicast_read_bank),
    .read_address      (multicast_read_address),
    .pool_data         (pool_data),
    .issue_entry       (unit_entry[7]),
    .done_entry        (unit_entry[8]),
    .release_valid     (pool_release[1]),
    .release_bank      (pool_release_bank[1]),
    .port_up           (port_up[5:0]),
    .tx_valid          (multicast_valid),
    .tx_data           (multicast_data),
    .tx_header         (multicast_header),
    .tx_ready          (tx_ready[5:0]),
    .done_valid        (done_valid),
    .done_data         (done_data),
    .done_ready        (done_ready)
  );

  // Staging memory
  are_staging staging (
    .clk                    (clk),
    .local_valid            (local_write_valid),
    .local_pool             (local_write_pool),
    .local_bank             (local_write_bank),
    .local_address          (local_write_address),
    .local_data             (local_write_data),
    .reduce_write_valid     (reduce_write_valid),
    .reduce_write_bank      (reduce_write_bank),
    .reduce_write_address   (reduce_write_address),
    .reduce_write_data      (reduce_write_data),
    .gather_write_valid     (gather_write_valid),
    .gather_write_bank      (gather_write_bank),
    .gather_write_address   (gather_write_address),
    .gather_write_data      (gather_write_data),
    .reduce_read_valid      (reduce_read_valid),
    .reduce_read_bank       (reduce_read_bank),
    .reduce_read_address    (reduce_read_address),
    .gather_read_valid      (gather_read_valid),
    .gather_read_bank       (gather_read_bank),
    .gather_read_address    (gather_read_address),
    .multicast_read_valid   (multicast_read_valid),
    .multicast_read_bank    (multicast_read_bank),
    .multicast_read_address (multicast_read_address),
    .reduce_data            (reduce_data),
    .pool_data              (pool_data)
  );

  // Event queue
  // Header pulses while the ports discard belong to no run, so they are
  // ignored.
  assign header_taken = header_valid & ~ctl_discard;

  are_event_queue event_queue (
    .clk          (clk),
    .rst_n        (unit_rst_n[8]),
    .scan_en      (scan_en),
    .done_valid   (done_valid & !events_held),
    .done_data    (done_data),
    .done_ready   (done_ready),
    .final_valid  (final_valid),
    .final_data   (final_data),
    .final_ready  (final_ready),
    .reset_valid  (reset_valid),
    .reset_data   (reset_data),
    .header_valid (header_taken),
    .header_error (header_error),
    .header_chunk (header_chunk),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .evt_ready    (evt_ready)
  );

  // Unused inputs
  // Only discarded headers become events, P0 and P7 take no operand, and the
  // tail of the partitions' chains is joined to the top's chains by scan
  // insertion.
  assign unused_inputs = ^{header_type, scan_chain[8], operand_ready[7], operand_ready[0]};

endmodule
