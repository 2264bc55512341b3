// Four-phase request and acknowledge between the apb_clk and clk domains, as levels.
// Each side's synchronizer is held clear while the other domain is in reset, so a reset
// of one domain alone can neither create a request nor leave a stale acknowledge. The
// clk domain's readiness crosses on a synchronizer of its own that no reset clears,
// so an access in the first apb_clk cycle after an APB reset already sees it.
module phs_apb_cdc (
  input  logic clk,
  input  logic rst,
  input  logic apb_clk,
  input  logic apb_rst,
  input  logic apb_req,
  output logic apb_ack,
  output logic clk_req,
  input  logic clk_ack,
  input  logic clk_ready,
  output logic apb_clk_ready
);

  // Request into the clk domain
  logic apb_in_reset_clk;

  phs_sync u_apb_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(apb_rst),
    .q(apb_in_reset_clk)
  );

  phs_sync u_request_sync (
    .clk(clk),
    .rst(rst || apb_in_reset_clk),
    .d(apb_req),
    .q(clk_req)
  );

  // Acknowledge into the APB domain
  logic clk_in_reset_apb;

  phs_sync u_clk_reset_sync (
    .clk(apb_clk),
    .rst(1'b0),
    .d(rst),
    .q(clk_in_reset_apb)
  );

  phs_sync u_acknowledge_sync (
    .clk(apb_clk),
    .rst(apb_rst || clk_in_reset_apb),
    .d(clk_ack),
    .q(apb_ack)
  );

  // Readiness of the clk domain
  logic ready_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_flag <= 1'b0;
    end else begin
      ready_flag <= clk_ready;
    end
  end

  phs_sync u_ready_sync (
    .clk(apb_clk),
    .rst(1'b0),
    .d(ready_flag),
    .q(apb_clk_ready)
  );

endmodule
