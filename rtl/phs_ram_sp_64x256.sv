// Wrapper of one fakeram7_64x256 macro
module phs_ram_sp_64x256 (
  input  logic         clk,
  input  logic         en,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(en),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
