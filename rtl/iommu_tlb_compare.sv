// Tag compare of one TLB way, with the write queue bypass
module iommu_tlb_compare
  import iommu_pkg::*;
#(
  parameter int WAY   = 0,
  parameter int DEPTH = 4
) (
  input  logic                   clk,

  input  tlb_entry_t [1:0]       read_word,
  input  logic                   read_enable,
  input  logic                   read_bank,
  input  logic [7:0]             read_row,
  input  logic [15:0]            ctx,
  input  logic [35:0]            vpn,

  input  logic [DEPTH-1:0]       queued_valid,
  input  logic [DEPTH-1:0][10:0] queued_slot,
  input  tlb_entry_t [DEPTH-1:0] queued_word,

  output logic                   hit,
  output logic                   empty,
  output logic [27:0]            ppn,
  output logic [31:0]            perms,
  output logic [1:0]             size,
  output logic                   alias_flag,
  output logic                   hint_valid,
  output logic [2:0]             hint_way
);

  // A write still queued for this slot is newer than the macro's word
  logic [DEPTH-1:0] queued_match;
  tlb_entry_t       entry;

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      queued_match[q] = queued_valid[q] && queued_slot[q] == {2'(WAY), read_bank, read_row};
    end
  end

  always_comb begin
    entry = '0;
    if (queued_match == '0) begin
      entry = read_word[read_bank];
    end else begin
      for (int q = 0; q < DEPTH; q++) begin
        entry = entry | (queued_match[q] ? queued_word[q] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    hit        <= read_enable && entry.valid && entry.ctx == ctx && entry.vpn == vpn;
    empty      <= read_enable && !entry.valid;
    ppn        <= entry.ppn;
    perms      <= entry.perms;
    size       <= entry.size;
    alias_flag <= entry.alias_flag;
    hint_valid <= entry.hint_valid;
    hint_way   <= entry.hint_way;
  end

endmodule
