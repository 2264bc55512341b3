// Bad input for the four-state reset check: cmp_ready comes from a flop that no reset clears
module baltoro_phs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         apb_clk,
  input  wire         apb_rst_n,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [127:0] in_desc,
  input  wire         cmp_valid,
  output wire         cmp_ready,
  input  wire [47:0]  cmp_event,
  output wire         dsp_valid,
  input  wire         dsp_ready,
  output wire [127:0] dsp_desc,
  output wire [5:0]   dsp_core,
  output wire [8:0]   dsp_ctx,
  output wire [63:0]  dsp_handler,
  output wire [63:0]  dsp_window,
  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  input  wire [3:0]   apb_pstrb,
  input  wire [2:0]   apb_pprot,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  reg ready_q;

  always @(posedge clk) ready_q <= ready_q | cmp_valid;

  assign cmp_ready = ready_q;
  assign in_ready = 1'b0;
  assign dsp_valid = 1'b0;
  assign dsp_desc = 128'd0;
  assign dsp_core = 6'd0;
  assign dsp_ctx = 9'd0;
  assign dsp_handler = 64'd0;
  assign dsp_window = 64'd0;
  assign apb_prdata = 32'd0;
  assign apb_pready = 1'b0;
  assign apb_pslverr = 1'b0;
  assign scan_out = 8'd0;

endmodule
