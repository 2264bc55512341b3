// Two-entry input register of a valid/ready port.
// The input valid only qualifies the valid bits, and an empty entry loads the input data
// whenever ready is high. Ready comes from a flop that is computed a cycle ahead from the
// next fill level, so the port sees no combinational path from the take side.
module phs_skid #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_enable,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic [1:0] valid;
  logic       write_pointer;
  logic       read_pointer;
  logic       push;
  logic       pop;
  logic [1:0] fill_next;
  logic [WIDTH-1:0] entry_first;
  logic [WIDTH-1:0] entry_second;

  assign push = in_valid && in_ready;
  assign pop = out_take && out_valid;
  assign out_valid = valid[read_pointer];
  assign out_data = read_pointer ? entry_second : entry_first;

  // Valid bits and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push) begin
        valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  // Ready a cycle ahead
  always_comb begin
    fill_next = 2'(valid[0]) + 2'(valid[1]);
    if (push) begin
      fill_next = fill_next + 2'd1;
    end
    if (pop) begin
      fill_next = fill_next - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= allow && fill_next != 2'd2;
    end
  end

  // Entries, each behind its own clock gate
  logic [1:0] entry_clock;

  for (genvar index = 0; index < 2; index++) begin : g_gate
    phs_clock_gate u_gate (
      .clk(clk),
      .enable(in_ready && write_pointer == 1'(index)),
      .test_enable(scan_enable),
      .gclk(entry_clock[index])
    );
  end

  always_ff @(posedge entry_clock[0]) begin
    entry_first <= in_data;
  end

  always_ff @(posedge entry_clock[1]) begin
    entry_second <= in_data;
  end

endmodule
