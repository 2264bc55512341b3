// Four-phase request and acknowledge between the apb_clk and clk domains. Each side's
// handshake flops are held clear while the other side is in reset (or, seen from the
// APB side, while the clk domain is not ready), so a reset of one domain alone can
// neither create a request nor leave a stale acknowledge.
module phs_apb_cdc (
  input  logic clk,
  input  logic rst,
  input  logic clk_ready,
  input  logic clk_busy,
  output logic clk_req,
  input  logic clk_ack,
  input  logic apb_clk,
  input  logic apb_rst,
  input  logic apb_req,
  output logic apb_ack,
  output logic apb_clk_ready
);

  // clk side: the APB domain's reset and the request
  logic apb_in_reset;
  logic request_level;
  logic request_seen;
  logic acknowledge;
  logic ready_flag;

  phs_sync u_apb_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(apb_rst),
    .q(apb_in_reset)
  );

  // Our own reset leaves the request synchronizer running and marks the request as seen, so a
  // request still high after a short rst_n pulse is not decided a second time while the APB side
  // may be taking the first answer. A request that this reset leaves undecided is ended by the
  // APB side once it sees the clk domain not ready.
  phs_sync u_request_sync (
    .clk(clk),
    .rst(apb_in_reset),
    .d(apb_req),
    .q(request_level)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
      acknowledge <= 1'b0;
    end else if (apb_in_reset) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_level && (request_seen || !clk_busy);
      acknowledge <= (acknowledge || (clk_ack && request_seen)) && request_level;
    end
  end

  // A handler-table write taken before an APB reset can still be waiting for its table cycle.
  // A new request is taken only after it, and only a request that has been taken is
  // acknowledged, so the old write's completion never answers the new access.
  assign clk_req = request_level && !request_seen && !clk_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_flag <= 1'b0;
    end else begin
      ready_flag <= clk_ready;
    end
  end

  // APB side: the clk domain's readiness and the acknowledge
  logic clear_apb_side;

  phs_sync u_ready_sync (
    .clk(apb_clk),
    .rst(1'b0),
    .d(ready_flag),
    .q(apb_clk_ready)
  );

  assign clear_apb_side = apb_rst || !apb_clk_ready;

  phs_sync u_acknowledge_sync (
    .clk(apb_clk),
    .rst(clear_apb_side),
    .d(acknowledge),
    .q(apb_ack)
  );

endmodule
