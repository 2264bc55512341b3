`timescale 1ns/1ps

// Four-state reset check of baltoro_phs: no control output is unknown once both resets have acted
module xcheck_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] HT_WRITE = 12'h010;
  localparam logic [11:0] HT_DATA = 12'h020;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic in_valid = 1'b0;
  logic [127:0] in_desc = '0;
  logic cmp_valid = 1'b0;
  logic [47:0] cmp_event = '0;
  logic dsp_ready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire in_ready;
  wire cmp_ready;
  wire dsp_valid;
  wire [127:0] dsp_desc;
  wire [5:0] dsp_core;
  wire [8:0] dsp_ctx;
  wire [63:0] dsp_handler;
  wire [63:0] dsp_window;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  baltoro_phs dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_desc(in_desc),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_event(cmp_event),
    .dsp_valid(dsp_valid),
    .dsp_ready(dsp_ready),
    .dsp_desc(dsp_desc),
    .dsp_core(dsp_core),
    .dsp_ctx(dsp_ctx),
    .dsp_handler(dsp_handler),
    .dsp_window(dsp_window),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks; apb_clk edges never meet clk edges
  always #0.6 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // Checks
  bit checking = 0;
  bit failed = 0;
  int samples = 0;
  string phase = "reset";

  task automatic fail(input string text);
    if (!failed) $display("XCHECK FAIL at %0.1f ns (%s): %s", $realtime, phase, text);
    failed = 1;
    $finish;
  endtask

  // An unknown or floating bit makes the reduction XOR unknown. Icarus 13 returns 1 from
  // $isunknown of some known concatenations, so it is not used.
  task automatic check_outputs();
    if ((^{in_ready, cmp_ready, dsp_valid, apb_pready, apb_pslverr, scan_out}) === 1'bx) begin
      fail($sformatf("in_ready %b cmp_ready %b dsp_valid %b apb_pready %b apb_pslverr %b scan_out %b",
                     in_ready, cmp_ready, dsp_valid, apb_pready, apb_pslverr, scan_out));
    end
    // dsp_core steers the dispatch in the cluster fabric, so it counts as a control output
    if (dsp_valid === 1'b1 && (^dsp_core) === 1'bx) begin
      fail($sformatf("dsp_core %b unknown with dsp_valid", dsp_core));
    end
    if (dsp_valid === 1'b1 && (^{dsp_desc, dsp_ctx, dsp_handler, dsp_window}) === 1'bx) begin
      fail($sformatf("dispatch fields unknown with dsp_valid: ctx %b desc %h handler %h window %h",
                     dsp_ctx, dsp_desc, dsp_handler, dsp_window));
    end
    if (apb_pready === 1'b1 && (^apb_prdata) === 1'bx) fail($sformatf("apb_prdata %h unknown with apb_pready", apb_prdata));
    samples++;
  endtask

  // Sampled 0.2 ns after each falling edge, a time at which neither clock has an edge, so
  // that the zero-delay netlist has settled
  always @(negedge clk) if (checking) #0.2 check_outputs();
  always @(negedge apb_clk) if (checking) #0.2 check_outputs();

  // Watchdog
  initial begin
    #200000;
    fail("watchdog: still running after 200 us");
  end

  // APB master, driven on the falling edge. pready is seen high between two rising edges,
  // and the access ends at the second.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_clk);
      waited++;
      if (waited > 100) fail($sformatf("APB access to %h never ended", addr));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_access(1, addr, data, rdata, error);
    if (error !== 1'b0) fail($sformatf("APB write of %h to %h refused", data, addr));
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    logic error;
    int polls;
    polls = 0;
    value = '0;
    while (value[0] !== 1'b1) begin
      apb_access(0, STATUS, 32'h0, value, error);
      polls++;
      if (polls > 60) fail("STATUS.ready never rose");
    end
  endtask

  // Descriptor and event links, driven on the falling edge of clk; a ready seen high then
  // takes the transfer at the next rising edge
  task automatic send_descriptor(input logic [127:0] desc);
    int waited;
    @(negedge clk);
    in_valid = 1'b1;
    in_desc = desc;
    waited = 0;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) fail("in_ready never rose");
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_event(input logic [47:0] word);
    int waited;
    @(negedge clk);
    cmp_valid = 1'b1;
    cmp_event = word;
    waited = 0;
    while (cmp_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) fail("cmp_ready never rose");
    end
    @(negedge clk);
    cmp_valid = 1'b0;
  endtask

  task automatic wait_dispatch(output logic [127:0] desc, output logic [5:0] core, output logic [8:0] ctx);
    int waited;
    waited = 0;
    @(negedge clk);
    while (dsp_valid !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 200) fail("no dispatch");
    end
    desc = dsp_desc;
    core = dsp_core;
    ctx = dsp_ctx;
    if ((^core) === 1'bx) fail($sformatf("dsp_core %b unknown with dsp_valid", core));
    if (core != 6'd0) fail($sformatf("dispatch to core %0d, the pick rule gives core 0", core));
  endtask

  // Resets, then one message: header, header-done, completion, handler-done
  initial begin
    bit apart;
    logic [127:0] header;
    logic [127:0] completion;
    logic [127:0] desc;
    logic [5:0] core;
    logic [8:0] ctx;
    logic [31:0] value;
    logic error;
    string release_order;
    apart = $test$plusargs("apart");
    release_order = apart ? "apart" : "together";

    // Both resets from time 0. A reset held low from time 0 has no falling edge, so the
    // synchronizer clears at the first clock edge and the retimed reset acts two edges
    // later; checks start at the fifth apb_clk edge, once every flop has been reset.
    repeat (5) @(posedge apb_clk);
    @(negedge clk);
    checking = 1;
    repeat (20) @(posedge clk);

    if (apart) begin
      phase = "rst_n released, apb_rst_n still low";
      @(negedge clk);
      rst_n = 1'b1;
      repeat (300) @(posedge clk);
      phase = "both resets released";
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
    end else begin
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      phase = "both resets released";
    end

    wait_ready();
    for (int word = 0; word < 8; word++) apb_write(HT_DATA + 12'(4 * word), 32'h5a00_0000 | word);
    apb_write(HT_WRITE, 32'h0);
    apb_write(CTRL, 32'h1);

    phase = "traffic";
    header = {42'h2a5, 6'd0, 40'h12_3456_7890, 14'd128, 2'd0, 24'h00a5c3};
    send_descriptor(header);
    wait_dispatch(desc, core, ctx);
    if (desc !== header) fail($sformatf("header dispatched as %h", desc));
    send_event({6'b0, 1'b0, header[23:0], ctx, 6'd0, 2'd0});
    completion = {48'b0, 40'h12_3456_8000, 14'd64, 2'd2, 24'h00a5c3};
    send_descriptor(completion);
    wait_dispatch(desc, core, ctx);
    if (desc !== completion) fail($sformatf("completion dispatched as %h", desc));
    send_event({6'b0, 1'b0, completion[23:0], ctx, 6'd0, 2'd1});
    repeat (40) @(posedge clk);
    apb_access(0, STATUS, 32'h0, value, error);
    if (error !== 1'b0 || value[1:0] !== 2'b11 || value[25:16] !== 10'd0) begin
      fail($sformatf("STATUS %h after the message, expected ready, idle and no context", value));
    end

    $display("xcheck: %0d samples of every 1-bit output, none unknown, 2 dispatches to core 0 (resets released %0s)",
             samples, release_order);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
