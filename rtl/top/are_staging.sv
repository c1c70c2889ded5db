// The staging memory holds two reduce banks and a result pool of four banks,
// each a pair of 256x128 macros for the low and high halves of a word. Writes
// come from the units' write registers and reads straight from their issue
// logic. The scheduler never gives a bank two accesses in a cycle, and the
// multicast gives way to the gather reader on a shared pool bank.
module are_staging (
  input  logic                  clk,

  // Local reduce write
  input  logic                  local_valid,
  input  logic                  local_pool,
  input  logic [1:0]            local_bank,
  input  logic [7:0]            local_address,
  input  logic [255:0]          local_data,

  // Reduce lap write (role LAST)
  input  logic                  reduce_write_valid,
  input  logic [1:0]            reduce_write_bank,
  input  logic [7:0]            reduce_write_address,
  input  logic [255:0]          reduce_write_data,

  // Gather lap write
  input  logic                  gather_write_valid,
  input  logic [1:0]            gather_write_bank,
  input  logic [7:0]            gather_write_address,
  input  logic [255:0]          gather_write_data,

  // Reduce set read
  input  logic                  reduce_read_valid,
  input  logic                  reduce_read_bank,
  input  logic [7:0]            reduce_read_address,

  // Pool reads
  input  logic                  gather_read_valid,
  input  logic [1:0]            gather_read_bank,
  input  logic [7:0]            gather_read_address,
  input  logic                  multicast_read_valid,
  input  logic [1:0]            multicast_read_bank,
  input  logic [7:0]            multicast_read_address,

  // Read data, valid in the cycle after the access
  output logic [1:0][255:0]     reduce_data,
  output logic [3:0][255:0]     pool_data
);

  logic [1:0]            reduce_enable;
  logic [1:0]            reduce_write;
  logic [1:0][7:0]       reduce_address;

  logic [3:0]            pool_enable;
  logic [3:0]            pool_write;
  logic [3:0][7:0]       pool_address;
  logic [3:0][255:0]     pool_write_data;

  // Reduce bank inputs
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic local_hit;
      logic read_hit;
      local_hit = local_valid & !local_pool & (local_bank[0] == 1'(r));
      read_hit = reduce_read_valid & (reduce_read_bank == 1'(r));
      reduce_enable[r] = local_hit | read_hit;
      reduce_write[r] = local_hit;
      reduce_address[r] = ({8{local_hit}} & local_address) | ({8{read_hit}} & reduce_read_address);
    end
  end

  // Pool bank inputs
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic local_hit;
      logic reduce_hit;
      logic gather_hit;
      logic gather_read_hit;
      logic multicast_hit;
      local_hit = local_valid & local_pool & (local_bank == 2'(b));
      reduce_hit = reduce_write_valid & (reduce_write_bank == 2'(b));
      gather_hit = gather_write_valid & (gather_write_bank == 2'(b));
      gather_read_hit = gather_read_valid & (gather_read_bank == 2'(b));
      multicast_hit = multicast_read_valid & (multicast_read_bank == 2'(b));
      pool_enable[b] = local_hit | reduce_hit | gather_hit | gather_read_hit | multicast_hit;
      pool_write[b] = local_hit | reduce_hit | gather_hit;
      pool_address[b] = ({8{local_hit}} & local_address)
                      | ({8{reduce_hit}} & reduce_write_address)
                      | ({8{gather_hit}} & gather_write_address)
                      | ({8{gather_read_hit}} & gather_read_address)
                      | ({8{multicast_hit}} & multicast_read_address);
      pool_write_data[b] = ({256{local_hit}} & local_data)
                         | ({256{reduce_hit}} & reduce_write_data)
                         | ({256{gather_hit}} & gather_write_data);
    end
  end

  // Reduce set macros
  for (genvar r = 0; r < 2; r++) begin : reduce_bank
    for (genvar half = 0; half < 2; half++) begin : half_word
      are_sram_256x128 memory (
        .clk        (clk),
        .enable     (reduce_enable[r]),
        .write      (reduce_write[r]),
        .address    (reduce_address[r]),
        .write_data (local_data[half*128 +: 128]),
        .read_data  (reduce_data[r][half*128 +: 128])
      );
    end
  end

  // Result pool macros
  for (genvar b = 0; b < 4; b++) begin : pool_bank
    for (genvar half = 0; half < 2; half++) begin : half_word
      are_sram_256x128 memory (
        .clk        (clk),
        .enable     (pool_enable[b]),
        .write      (pool_write[b]),
        .address    (pool_address[b]),
        .write_data (pool_write_data[b][half*128 +: 128]),
        .read_data  (pool_data[b][half*128 +: 128])
      );
    end
  end

endmodule
