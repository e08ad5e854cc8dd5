// Compare of one tracker entry with the operation at the compare stage
module iommu_tracker_compare
  import iommu_pkg::*;
  import iommu_tracker_pkg::*;
(
  input  entry_t    entry,
  input  logic      covered,
  // verilator lint_off UNUSEDSIGNAL
  // The stage comes whole, and the compare needs only the operation's keys.
  input  stage_t    stage,
  // verilator lint_on UNUSEDSIGNAL
  output way_info_t info
);

  logic       tag_equal;
  logic       ctx_equal;
  logic       vpn_high_equal;
  logic       vpn_middle_equal;
  logic       vpn_low_equal;
  logic       same_page;
  logic       page_covers;
  logic       mask_bit;
  logic       new_alias;
  logic       new_perms;
  logic       live;
  logic       kind_match;

  // Tag, context and page
  assign tag_equal        = entry.ppn_tag == stage.op.ppn[27:8];
  assign ctx_equal        = entry.ctx == stage.op.ctx;
  assign vpn_high_equal   = entry.vpn[35:18] == stage.op.vpn[35:18];
  assign vpn_middle_equal = entry.vpn[17:9] == stage.op.vpn[17:9];
  assign vpn_low_equal    = entry.vpn[8:0] == stage.op.vpn[8:0];

  assign same_page   = ctx_equal && vpn_high_equal && vpn_middle_equal && vpn_low_equal;
  assign page_covers = vpn_high_equal
                     && (entry.size == SIZE_1G || (vpn_middle_equal && (entry.size == SIZE_2M || vpn_low_equal)));

  // Engine's view of the entry
  assign mask_bit  = entry.mask[stage.op.engine];
  assign new_alias = !entry.alias_flag && (!same_page || stage.op.alias_flag);
  assign new_perms = (stage.op.perms & ~entry.perms) != 32'd0;

  // Host invalidation match
  assign live = covered && entry.valid && !entry.draining;

  always_comb begin
    case (stage.sweep_kind)
      HINV_VA:  kind_match = (ctx_equal && page_covers) || entry.alias_flag;
      HINV_CTX: kind_match = ctx_equal || entry.alias_flag;
      HINV_PA:  kind_match = tag_equal && stage.op.ppn[7:0] == stage.set;
      default:  kind_match = 1'b1;
    endcase
  end

  assign info.covered     = covered;
  assign info.valid       = covered && entry.valid;
  assign info.draining    = covered && entry.draining;
  assign info.hit         = covered && entry.valid && tag_equal;
  assign info.permitted   = permits(stage.op.access, engine_perm(entry.perms, stage.op.engine));
  assign info.mask_bit    = mask_bit;
  assign info.same_page   = same_page;
  assign info.update      = stage.kind == OP_CHECK ? !mask_bit : (!mask_bit || new_alias || new_perms);
  assign info.sweep_match = live && kind_match;

endmodule
