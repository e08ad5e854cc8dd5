// Reset synchronizer: assertion and release both synchronous, logic reset one cycle after the port flops
module iommu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_port,
  output logic rst
);

  // Stages hold the pin's active-low level, so flops that start at 0 read as reset.
  // Stage 0 and 1 synchronize the pin, stage 2 delays the release of the logic.
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  // In scan test the tester drives reset through the pin
  assign rst_port = scan_mode ? !rst_n : !(stage[1] && stage[2]);
  assign rst      = scan_mode ? !rst_n : !stage[2];

endmodule
