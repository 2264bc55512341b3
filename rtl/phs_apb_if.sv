// APB4 target of the apb_clk domain. Each access becomes one four-phase request to the
// clk domain, which decides it and returns read data and verdict with the acknowledge.
// While the clk domain is not ready, an access ends at once with pslverr, except a read
// of STATUS, which returns 0; an access waiting for its acknowledge ends the same way.
module phs_apb_if (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk_ready,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [9:0] ADDR_STATUS = 10'h001;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t state;
  logic   start;
  logic   status_read;
  logic   pending_status_read;

  assign start = state == IDLE && psel && !pready;
  assign status_read = !pwrite && paddr[11:2] == ADDR_STATUS;
  assign pending_status_read = !req_write && req_addr == ADDR_STATUS;

  // Access sequence
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      state <= IDLE;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      case (state)
        IDLE: begin
          if (start && !clk_ready) begin
            pready <= 1'b1;
            pslverr <= !status_read;
            prdata <= '0;
          end else if (start) begin
            req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (!clk_ready) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= !pending_status_read;
            prdata <= '0;
            state <= WAIT_RELEASE;
          end else if (ack) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= ack_error;
            prdata <= ack_rdata;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request payload
  always_ff @(posedge apb_clk) begin
    if (start) begin
      req_write <= pwrite;
      req_addr <= paddr[11:2];
      req_wdata <= pwdata;
      req_strb <= pstrb;
    end
  end

endmodule
