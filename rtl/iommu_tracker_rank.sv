// LRU rank update: the touched way becomes rank 7, the ways above its old rank move down by one
module iommu_tracker_rank (
  input  logic [7:0][2:0] rank,
  input  logic [7:0]      touch,
  output logic [7:0][2:0] next,
  output logic [7:0]      lowered
);

  // above[way][other]: way ranks above other, known before the touched way is
  logic [7:0][7:0] above;

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      for (int other = 0; other < 8; other++) begin
        above[way][other] = rank[way] > rank[other];
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      lowered[way] = |(above[way] & touch);
      if (touch[way]) begin
        next[way] = 3'd7;
      end else if (lowered[way]) begin
        next[way] = rank[way] - 3'd1;
      end else begin
        next[way] = rank[way];
      end
    end
  end

endmodule
