// Simulation model of the fakeram7_64x256 macro, with the pins of its LEF
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] memory [0:63];
  integer row;

  // A read registers the word; a write stores it and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && we_in === 1'bx)) begin
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0) begin
        for (row = 0; row < 64; row = row + 1) begin
          memory[row] <= {256{1'bx}};
        end
      end
    end else if (ce_in && we_in) begin
      if (^addr_in === 1'bx) begin
        for (row = 0; row < 64; row = row + 1) begin
          memory[row] <= {256{1'bx}};
        end
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
