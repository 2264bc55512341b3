// Vector of flags in flops with indexed set and clear ports.
// Each index is decoded once into a one-hot group and a one-hot bit, so a flag needs one
// gate per port. A set and a clear of the same flag at one edge leave it set.
module phs_bit_map #(
  parameter int GROUPS = 16,
  parameter int SETS = 1,
  parameter logic [32*GROUPS-1:0] RESET_VALUE = '0
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [SETS-1:0]                set_valid,
  input  logic [SETS-1:0][$clog2(32*GROUPS)-1:0] set_index,
  input  logic                           clear_valid,
  input  logic [$clog2(32*GROUPS)-1:0]   clear_index,
  output logic [32*GROUPS-1:0]           flags
);

  localparam int GROUP_BITS = $clog2(GROUPS);

  // Decoded ports
  logic [GROUPS-1:0] set_group [SETS];
  logic [31:0]       set_bit [SETS];
  logic [GROUPS-1:0] clear_group;
  logic [31:0]       clear_bit;

  for (genvar port = 0; port < SETS; port++) begin : g_port
    assign set_group[port] = set_valid[port] ? GROUPS'(1) << set_index[port][5 +: GROUP_BITS] : '0;
    assign set_bit[port] = 32'b1 << set_index[port][4:0];
  end

  assign clear_group = clear_valid ? GROUPS'(1) << clear_index[5 +: GROUP_BITS] : '0;
  assign clear_bit = 32'b1 << clear_index[4:0];

  // Flags by group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [31:0] set_mask [SETS + 1];
    logic [31:0] clear_mask;

    assign set_mask[0] = 32'b0;

    for (genvar port = 0; port < SETS; port++) begin : g_set
      assign set_mask[port + 1] = set_mask[port] | (set_group[port][group] ? set_bit[port] : 32'b0);
    end

    assign clear_mask = clear_group[group] ? clear_bit : 32'b0;

    always_ff @(posedge clk) begin
      if (rst) begin
        flags[32 * group +: 32] <= RESET_VALUE[32 * group +: 32];
      end else begin
        flags[32 * group +: 32] <= (flags[32 * group +: 32] & ~clear_mask) | set_mask[SETS];
      end
    end
  end

endmodule
