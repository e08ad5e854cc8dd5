// Event counter on its own gated clock, wrapping or saturating
module iommu_regs_counter #(
  parameter int WIDTH    = 32,
  parameter bit SATURATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic full;
  logic count_clk;

  assign full = SATURATE && (&count);

  iommu_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || (increment && !full)),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + WIDTH'(1);
    end
  end

endmodule
