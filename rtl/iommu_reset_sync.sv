// Reset synchronizer: assertion and release both synchronous, logic reset one cycle after the port flops
module iommu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_port,
  output logic rst
);

  logic [2:0] stage;

  // Stage 0 and 1 synchronize the pin, stage 2 delays the logic's reset
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], !rst_n};
  end

  // In scan test the tester drives reset through the pin
  assign rst_port = scan_mode ? !rst_n : (stage[1] || stage[2]);
  assign rst      = scan_mode ? !rst_n : stage[2];

endmodule
