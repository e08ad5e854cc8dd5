// AA-LRU victim: the candidate with the lowest score (rank plus mask count), the lowest way on a tie
module iommu_tracker_victim (
  input  logic [7:0]      candidate,
  input  logic [7:0][4:0] score,
  output logic [7:0]      victim
);

  logic [7:0][7:0] beats;

  // Pairwise order, so that the choice is one AND per way
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      for (int other = 0; other < 8; other++) begin
        if (other == way) begin
          beats[way][other] = 1'b1;
        end else if (way < other) begin
          beats[way][other] = score[way] <= score[other] || !candidate[other];
        end else begin
          beats[way][other] = score[way] < score[other] || !candidate[other];
        end
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      victim[way] = candidate[way] && (&beats[way]);
    end
  end

endmodule
