// Receive header handling on the core clock.
// The head of the receive FIFO is read into one register, where a header is checked against the oldest of up to
// two descriptors and decides what the data flits behind it do: go to the add stage, become configuration writes,
// or be dropped. Every header that is taken or dropped gives one pulse on the header status outputs, except a
// DATA, REDUCE or GATHER header dropped while the top discards.
module are_port_header (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         reset,
  input  logic         fifo_not_empty,
  input  logic [256:0] fifo_head,
  output logic         fifo_pop,
  input  logic         ctl_valid,
  input  logic [3:0]   ctl_type,
  input  logic [15:0]  ctl_chunk,
  input  logic [8:0]   ctl_count,
  input  logic         ctl_add,
  output logic         ctl_ready,
  input  logic         ctl_discard,
  output logic         discard,
  output logic         hdr_valid,
  output logic         hdr_error,
  output logic [3:0]   hdr_type,
  output logic [15:0]  hdr_chunk,
  output logic         cfg_valid,
  output logic [79:0]  cfg_word,
  input  logic         cfg_ready,
  output logic         word_valid,
  output logic [255:0] word,
  output logic         word_add,
  output logic [15:0]  lane_add,
  input  logic         word_take
);

  import are_pkg::*;

  typedef enum logic [1:0] {
    DROP,
    PASS,
    UNPACK
  } mode_t;

  typedef struct packed {
    logic [3:0]  packet_type;
    logic [15:0] chunk;
    logic [8:0]  count;
    logic        add;
  } descriptor_t;

  logic          head_valid;
  logic [256:0]  head;
  logic          head_is_header;
  logic [3:0]    head_type;
  logic [15:0]   head_chunk;
  logic [8:0]    head_count;
  logic          malformed;
  logic          ring_type;
  logic          is_expected;
  mode_t         mode;
  logic          add;
  descriptor_t   oldest;
  descriptor_t   newest;
  descriptor_t   incoming;
  logic [1:0]    held;
  logic [1:0]    held_after_retire;
  logic [1:0]    held_next;
  logic          push;
  logic          header_waits;
  logic          header_taken;
  logic          header_accepted;
  logic          header_config;
  logic          header_silent;
  logic          consume;

  // Header fields
  assign head_is_header = head[256];
  assign head_type = head[3:0];
  assign head_chunk = head[31:16];
  assign head_count = head[40:32];
  assign malformed = head_count == '0 || head_count > 9'd256;
  assign ring_type = head_type == TYPE_DATA || head_type == TYPE_REDUCE || head_type == TYPE_GATHER;
  assign is_expected = head_type == oldest.packet_type && head_chunk == oldest.chunk && head_count == oldest.count;

  // Header decision
  always_comb begin
    header_waits = 1'b0;
    header_accepted = 1'b0;
    header_config = 1'b0;
    if (!malformed && head_type == TYPE_CONFIG)
      header_config = 1'b1;
    else if (!malformed && ring_type && !discard && held == '0)
      header_waits = 1'b1;
    else if (!malformed && ring_type && !discard && is_expected)
      header_accepted = 1'b1;
    header_taken = head_valid & head_is_header & ~header_waits;
    header_silent = !malformed && ring_type && discard;
  end

  // Data flit use
  assign word_valid = head_valid & ~head_is_header & mode == PASS & ~discard;
  assign word = head[255:0];
  assign word_add = add;
  assign cfg_valid = head_valid & ~head_is_header & mode == UNPACK;
  assign cfg_word = {head[15:0], head[127:64]};

  always_comb begin
    if (!head_valid)
      consume = 1'b0;
    else if (head_is_header)
      consume = ~header_waits;
    else if (mode == UNPACK)
      consume = cfg_ready;
    else if (mode == PASS && !discard)
      consume = word_take;
    else
      consume = 1'b1;
  end

  // FIFO read register
  assign fifo_pop = fifo_not_empty & (~head_valid | consume);

  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (!head_valid || consume)
      head_valid <= fifo_not_empty;
  end

  logic head_clk;

  are_clock_gate head_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= fifo_head;
  end

  // Add flag for each lane
  // Every lane has its own copy of the flag, kept apart in synthesis, because one flop reaches the sixteen lanes
  // only through a buffer tree that eats most of the first add stage.
  for (genvar lane = 0; lane < 16; lane++) begin : add_copies
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        lane_add[lane] <= 1'b0;
      else if (header_taken && header_accepted)
        lane_add[lane] <= oldest.add;
    end
  end

  // Packet mode
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= DROP;
      add <= 1'b0;
    end else if (header_taken) begin
      if (header_accepted) begin
        mode <= PASS;
        add <= oldest.add;
      end else if (header_config) begin
        mode <= UNPACK;
      end else begin
        mode <= DROP;
      end
    end else if (discard && mode == PASS) begin
      mode <= DROP;
    end
  end

  // Header status
  // A packet dropped while the top asks for discard gives no status pulse, since the top expects nothing then.
  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_valid <= 1'b0;
      hdr_error <= 1'b0;
      hdr_type <= '0;
      hdr_chunk <= '0;
    end else begin
      hdr_valid <= header_taken & ~header_silent;
      if (header_taken) begin
        hdr_error <= ~(header_accepted | header_config);
        hdr_type <= head_type;
        hdr_chunk <= head_chunk;
      end
    end
  end

  // Descriptor queue
  assign incoming = {ctl_type, ctl_chunk, ctl_count, ctl_add};
  assign push = ctl_valid & ctl_ready;
  assign held_after_retire = held - 2'(header_accepted & header_taken);
  assign held_next = held_after_retire + 2'(push);

  always_ff @(posedge clk) begin
    discard <= ctl_discard;
    if (reset) begin
      held <= '0;
      ctl_ready <= 1'b0;
    end else if (discard) begin
      held <= '0;
      ctl_ready <= 1'b1;
    end else begin
      held <= held_next;
      ctl_ready <= held_next != 2'd2;
    end
    if (header_accepted && header_taken)
      oldest <= newest;
    if (push && held_after_retire == '0)
      oldest <= incoming;
    if (push && held_after_retire == 2'd1)
      newest <= incoming;
  end

endmodule
