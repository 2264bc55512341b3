// Simulation model of the fakeregfile_128x64 macro, with the pins of its LEF
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];
  integer row;

  // Registered read, held until the next read; a read sees the word before a write
  // of the same edge because both sides update with nonblocking assignments.
  always @(posedge rclk) begin
    if (ren_in === 1'bx) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Masked write; an unknown enable or address spoils what it may have written
  always @(posedge wclk) begin
    if (wen_in === 1'bx) begin
      memory[waddr_in] <= {64{1'bx}};
    end else if (wen_in) begin
      if (^waddr_in === 1'bx) begin
        for (row = 0; row < 128; row = row + 1) begin
          memory[row] <= {64{1'bx}};
        end
      end else begin
        memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
      end
    end
  end

endmodule
