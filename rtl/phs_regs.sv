// Configuration and status registers of the clk domain, reached over the APB crossing.
// An access is captured on the synchronized request and decided in the next cycle, when
// its read data and verdict are registered for the acknowledge. A hash-seed write is
// judged against the state of that cycle, and a handler-table write is acknowledged
// only after the dispatch has performed it.
module phs_regs #(
  parameter int NUM_CORES = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [9:0]   acc_addr,
  input  logic [31:0]  acc_wdata,
  input  logic [3:0]   acc_strb,
  output logic         acc_done,
  output logic         acc_error,
  output logic [31:0]  acc_rdata,
  output logic         enable,
  output logic [5:0]   spill,
  output logic [4:0]   age,
  output logic [16:0]  seed,
  output logic         ht_wr_req,
  output logic [5:0]   ht_wr_index,
  output logic [255:0] ht_wr_data,
  input  logic         ht_wr_done,
  input  logic         init_done,
  input  logic         idle,
  input  logic [9:0]   valid_contexts,
  input  logic [10:0]  count_inc
);

  // Word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_THRESH = 10'h002;
  localparam logic [9:0] ADDR_SEED = 10'h003;
  localparam logic [9:0] ADDR_HT_WRITE = 10'h004;
  localparam logic [9:0] ADDR_HT_DATA = 10'h008;
  localparam logic [9:0] ADDR_COUNTERS = 10'h010;
  localparam logic [9:0] ADDR_ID = 10'h03f;
  localparam int COUNTERS = 11;
  localparam logic [23:0] ID_TAG = 24'h504853;

  // Crossing payload capture
  logic        access_pending;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      access_write <= acc_write;
      access_addr <= acc_addr;
      access_wdata <= acc_wdata;
      access_mask <= {{8{acc_strb[3]}}, {8{acc_strb[2]}}, {8{acc_strb[1]}}, {8{acc_strb[0]}}};
    end
  end

  // Decode
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_thresh;
  logic       hit_seed;
  logic       hit_ht_write;
  logic       hit_ht_data;
  logic       hit_counter;
  logic       hit_id;
  logic [2:0] data_index;
  logic [3:0] counter_index;
  logic       read_only;
  logic       known;

  assign hit_ctrl = access_addr == ADDR_CTRL;
  assign hit_status = access_addr == ADDR_STATUS;
  assign hit_thresh = access_addr == ADDR_THRESH;
  assign hit_seed = access_addr == ADDR_SEED;
  assign hit_ht_write = access_addr == ADDR_HT_WRITE;
  assign hit_ht_data = access_addr[9:3] == ADDR_HT_DATA[9:3];
  assign hit_counter = access_addr[9:4] == ADDR_COUNTERS[9:4] && access_addr[3:0] < 4'(COUNTERS);
  assign hit_id = access_addr == ADDR_ID;
  assign data_index = access_addr[2:0];
  assign counter_index = access_addr[3:0];
  assign read_only = hit_status || hit_counter || hit_id;
  assign known = hit_ctrl || hit_status || hit_thresh || hit_seed || hit_ht_write || hit_ht_data || hit_counter || hit_id;

  // Verdict
  logic seed_allowed;
  logic refused;
  logic applied;

  assign seed_allowed = !enable && idle && valid_contexts == '0;

  // Before the sweep has ended only a STATUS read passes, and it returns 0.
  assign refused = !init_done ? !(hit_status && !access_write)
                 : !known || (access_write && read_only) || (access_write && hit_seed && !seed_allowed);
  assign applied = access_pending && access_write && !refused;

  // Byte-wise register writes
  logic [31:0] ht_data [8];
  logic [31:0] read_value;
  logic [31:0] merged;

  assign merged = (access_wdata & access_mask) | (read_value & ~access_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      spill <= 6'd8;
      age <= 5'd16;
      seed <= '0;
      ht_wr_index <= '0;
    end else if (applied) begin
      if (hit_ctrl) begin
        enable <= merged[0];
      end
      if (hit_thresh) begin
        spill <= merged[5:0];
        age <= merged[12:8];
      end
      if (hit_seed) begin
        seed <= merged[16:0];
      end
      if (hit_ht_write) begin
        ht_wr_index <= merged[5:0];
      end
    end
  end

  for (genvar word = 0; word < 8; word++) begin : g_ht_data
    always_ff @(posedge clk) begin
      if (rst) begin
        ht_data[word] <= '0;
      end else if (applied && hit_ht_data && data_index == 3'(word)) begin
        ht_data[word] <= merged;
      end
    end

    assign ht_wr_data[32 * word +: 32] = ht_data[word];
  end

  // Handler-table write request
  always_ff @(posedge clk) begin
    if (rst) begin
      ht_wr_req <= 1'b0;
    end else if (applied && hit_ht_write) begin
      ht_wr_req <= 1'b1;
    end else if (ht_wr_done) begin
      ht_wr_req <= 1'b0;
    end
  end

  // Counters
  logic [31:0] counter_value;

  phs_counters #(
    .COUNT(COUNTERS),
    .WIDTH(32)
  ) u_counters (
    .clk(clk),
    .rst(rst),
    .inc(count_inc),
    .index(counter_index),
    .value(counter_value)
  );

  // Read data
  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value = {31'b0, enable};
    end
    if (hit_status) begin
      read_value = {6'b0, valid_contexts, 13'b0, enable, idle, init_done};
    end
    if (hit_thresh) begin
      read_value = {19'b0, age, 2'b0, spill};
    end
    if (hit_seed) begin
      read_value = {15'b0, seed};
    end
    if (hit_ht_write) begin
      read_value = {26'b0, ht_wr_index};
    end
    if (hit_ht_data) begin
      read_value = ht_data[data_index];
    end
    if (hit_counter) begin
      read_value = counter_value;
    end
    if (hit_id) begin
      read_value = {ID_TAG, 8'(NUM_CORES)};
    end
  end

  // Acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= (access_pending && !(applied && hit_ht_write)) || (ht_wr_req && ht_wr_done);
    end
  end

  // Verdict and read data have no reset. The APB side may already hold the acknowledge in
  // its synchronizer when rst_n falls, and then it takes these registers, so they change
  // only when an access is decided.
  always_ff @(posedge clk) begin
    if (access_pending && !rst) begin
      acc_error <= refused;
      acc_rdata <= (access_write || refused || !init_done) ? '0 : read_value;
    end
  end

endmodule
