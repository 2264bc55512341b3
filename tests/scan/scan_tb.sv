// Scan shift of the stitched netlist: patterns flushed through every chain
`timescale 1ns / 1ps

module scan_tb;

  localparam int MaxChains = 8;
  localparam int Segments = 5;

  logic shift_clock = 1'b0;
  logic [MaxChains-1:0] scan_in = '0;
  wire [MaxChains-1:0] scan_out;

  baltoro_phs dut (
    .clk(shift_clock),
    .apb_clk(shift_clock),
    .rst_n(1'b1),
    .apb_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_desc('0),
    .in_ready(),
    .cmp_valid(1'b0),
    .cmp_event('0),
    .cmp_ready(),
    .dsp_ready(1'b0),
    .dsp_valid(),
    .dsp_core(),
    .dsp_ctx(),
    .dsp_desc(),
    .dsp_handler(),
    .dsp_window(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pprot('0),
    .apb_pstrb('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  // Chain list, as plusargs
  int chains;
  int length [MaxChains];
  int inverting [MaxChains];
  string domain [MaxChains];
  int longest;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MaxChains) begin
      $display("scan: no chain list given");
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      string name;
      int flops;
      int inverted;
      if (!$value$plusargs($sformatf("domain%0d=%%s", chain), name)
          || !$value$plusargs($sformatf("length%0d=%%d", chain), flops)
          || !$value$plusargs($sformatf("inverting%0d=%%d", chain), inverted)) begin
        $display("scan: chain %0d missing from the chain list", chain);
        $fatal(1);
      end
      domain[chain] = name;
      length[chain] = flops;
      inverting[chain] = inverted;
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // Patterns
  // Walking one, walking zero, 0101, 0011 and a pseudo-random run, each a little longer than
  // the longest chain. Every chain gets its own phase and seed, so that two chains of one length
  // swapped at the ports do not match each other.
  function automatic bit pattern(int chain, int step, int span, logic [15:0] random);
    int offset;
    offset = step % span;
    case (step / span)
      0: return offset == 2 * chain;
      1: return offset != 2 * chain;
      2: return ((offset + chain) & 1) != 0;
      3: return ((offset + chain) & 2) != 0;
      default: return random[0];
    endcase
  endfunction

  bit stream [];
  int checked [MaxChains];
  int wrong [MaxChains];
  int unknown [MaxChains];
  int first_wrong [MaxChains];
  logic first_got [MaxChains];
  bit first_expected [MaxChains];

  // Shift
  // Inputs change and outputs are sampled with the clock low. Before rising edge m, scan_out[i]
  // carries the bit that entered at edge m - length[i], inverted once per inverting stage.
  initial begin
    int span;
    int steps;
    int passed;
    int failed;
    logic [15:0] lfsr;
    bit expected;

    #1;
    span = longest + 16;
    steps = Segments * span;
    stream = new[chains * steps];
    for (int chain = 0; chain < chains; chain++) begin
      lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int step = 0; step < steps; step++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stream[chain * steps + step] = pattern(chain, step, span, lfsr);
      end
      first_wrong[chain] = -1;
    end

    for (int edge_number = 0; edge_number < steps + longest; edge_number++) begin
      #4;
      for (int chain = 0; chain < chains; chain++) begin
        int step;
        step = edge_number - length[chain];
        if (step >= 0 && step < steps) begin
          expected = stream[chain * steps + step] ^ inverting[chain][0];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = step;
              first_got[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
          end
        end
        scan_in[chain] = edge_number < steps ? stream[chain * steps + edge_number] : 1'b0;
      end
      #1 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end

    // Results
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (wrong[chain] == 0 && checked[chain] == steps) begin
        passed++;
        $display("chain %0d %s: %0d flops, %0d inverting, %0d bits checked, pass",
                 chain, domain[chain], length[chain], inverting[chain], checked[chain]);
      end else begin
        failed++;
        $display("chain %0d %s: %0d flops, %0d inverting, %0d bits checked, FAIL: %0d wrong, %0d unknown, first at bit %0d (expected %b, got %b)",
                 chain, domain[chain], length[chain], inverting[chain], checked[chain],
                 wrong[chain], unknown[chain], first_wrong[chain], first_expected[chain],
                 first_got[chain]);
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

endmodule
