// Event counters; a read returns the value before the increment of its cycle
module phs_counters #(
  parameter int COUNT = 11,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [COUNT-1:0] inc,
  input  logic [3:0]       index,
  output logic [WIDTH-1:0] value
);

  // Increments are registered first, because they come from units across the block.
  logic [COUNT-1:0] inc_registered;
  logic [WIDTH-1:0] count [COUNT];

  always_ff @(posedge clk) begin
    if (rst) begin
      inc_registered <= '0;
    end else begin
      inc_registered <= inc;
    end
  end

  // Counters
  for (genvar counter = 0; counter < COUNT; counter++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        count[counter] <= '0;
      end else if (inc_registered[counter]) begin
        count[counter] <= count[counter] + WIDTH'(1);
      end
    end
  end

  // Read mux
  always_comb begin
    value = '0;
    for (int counter = 0; counter < COUNT; counter++) begin
      if (index == 4'(counter)) begin
        value = count[counter];
      end
    end
  end

endmodule
