// Bad input for the four-state reset check: dsp_core comes from a counter that no reset clears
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

  reg         ready_q;
  reg [2:0]   valid_q;
  reg [127:0] desc_q;
  reg [2:0]   member;

  // Links, dispatch three cycles after a descriptor
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 3'd0;
    end else begin
      ready_q <= 1'b1;
      valid_q <= {valid_q[1:0], in_valid && ready_q};
    end
  end

  always @(posedge clk) begin
    if (in_valid && ready_q) begin
      desc_q <= in_desc;
    end
  end

  // Pick counter without reset
  always @(posedge clk) begin
    if (in_valid && ready_q) begin
      member <= member + 3'd1;
    end
  end

  assign in_ready = ready_q;
  assign cmp_ready = ready_q;
  assign dsp_valid = valid_q[2];
  assign dsp_desc = desc_q;
  assign dsp_core = {3'd0, member};
  assign dsp_ctx = 9'd0;
  assign dsp_handler = 64'd0;
  assign dsp_window = 64'd0;

  // Registers read as ready, idle and no context
  assign apb_pready = apb_psel && apb_penable;
  assign apb_pslverr = 1'b0;
  assign apb_prdata = 32'h3;
  assign scan_out = 8'd0;

endmodule
