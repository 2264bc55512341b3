// Reset synchronizer of one clock domain. The first two flops are cleared at once by
// rst_n_in and released on the clock; the next two retime their output so that every
// synchronous reset of the domain is asserted and released at a timed clock edge.
// In test mode both outputs follow the reset port, which keeps the reset controllable
// during scan.
module phs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_async,
  output logic rst_sync
);

  logic release_first;
  logic release_second;
  logic retime_first;
  logic retime_second;

  // Asynchronous assertion, clocked release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // Retiming for the synchronous resets
  always_ff @(posedge clk) begin
    retime_first <= ~release_second;
    retime_second <= retime_first;
  end

  assign rst_n_async = test_mode ? rst_n_in : release_second;
  assign rst_sync = test_mode ? ~rst_n_in : retime_second;

endmodule
