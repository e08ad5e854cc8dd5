// Host invalidation requests
`timescale 1ns/1ps

module iommu_hinv_driver
  import iommu_tb_pkg::*;
  import iommu_model_pkg::*;
(
  input  logic        core_clk,
  output logic        hinv_valid,
  input  logic        hinv_ready,
  output logic [63:0] hinv_data
);

  bit [63:0] queue [$];
  int accepted = 0;
  int issued = 0;
  longint accept_time = 0;

  initial begin
    hinv_valid = 0;
    hinv_data = 0;
  end

  function automatic void invalidate(bit [1:0] kind, bit [5:0] tag, bit [15:0] context_id = 0,
                                     bit [35:0] vpn = 0, bit [27:0] ppn = 0);
    queue.push_back(pack_hinv(kind, tag, context_id, vpn, ppn));
    issued++;
  endfunction

  // wait until every invalidation issued so far is accepted and complete
  task automatic wait_done(longint limit = 20000);
    longint start = now;
    int quiet = 0;
    while (quiet < 2 && now < start + limit) begin
      @(posedge core_clk);
      if (accepted >= issued && !hinv_busy && !hinv_valid) quiet++;
      else quiet = 0;
    end
    if (quiet < 2) fail($sformatf("host invalidation not complete after %0d cycles", limit));
  endtask

  always @(posedge core_clk) begin
    automatic bit busy = hinv_valid && !(hinv_ready === 1'b1);
    if (hinv_valid && hinv_ready === 1'b1) begin
      accepted++;
      accept_time = now;
    end
    if (!busy) begin
      if (queue.size() > 0) begin
        hinv_valid <= 1;
        hinv_data <= queue.pop_front();
      end else
        hinv_valid <= 0;
    end
  end

endmodule
