// Tracker decision stage. It takes the eight compared ways of the operation, with the write
// and rank update of the operation directly ahead laid over them, and decides the verdict or
// lookup action, the one entry to write and the new LRU ranks of the set.
module iommu_tracker_decide
  import iommu_pkg::*;
  import iommu_tracker_pkg::*;
(
  input  logic             valid,
  input  stage_t           stage,
  input  entry_t [7:0]     entry,
  input  way_info_t [7:0]  info,
  input  logic [7:0][2:0]  rank,
  input  logic [7:0][4:0]  count,
  input  logic [7:0][4:0]  score,
  input  logic [7:0][4:0]  score_less,
  input  logic [7:0]       forwarded,
  input  logic             forward_rank,
  input  logic [7:0]       ahead_select,
  input  entry_t           ahead_data,
  input  logic [4:0]       ahead_count,
  input  logic [7:0][2:0]  ahead_ranks,
  input  logic [7:0]       ahead_lowered,
  input  logic [4:0]       ahead_touch_score,
  input  logic [15:0]      quarantine,
  input  logic             binvq_room,
  output decision_flags_t  flags,
  output decision_t        decision
);

  localparam logic [2:0] DATA_MASK   = 3'd0;
  localparam logic [2:0] DATA_UPDATE = 3'd1;
  localparam logic [2:0] DATA_FILL   = 3'd2;
  localparam logic [2:0] DATA_DRAIN  = 3'd3;
  localparam logic [2:0] DATA_ZERO   = 3'd4;

  way_info_t       ahead_info;
  entry_t [7:0]    entry_now;
  way_info_t [7:0] info_now;
  logic [7:0][2:0] rank_now;
  logic [7:0][4:0] count_now;
  logic [7:0][4:0] score_now;

  logic [7:0] hit;
  logic [7:0] covered;
  logic [7:0] live;
  logic [7:0] invalid;
  logic [7:0] matched;
  logic [7:0] invalid_turned;
  logic [7:0] first_turned;
  logic [7:0] lowest_invalid;
  logic [7:0] lowest_match;
  logic [7:0] victim;
  logic [7:0] hint_select;

  logic       any_hit;
  logic       forwarded_hit;
  logic       register_hit_draining;
  logic       register_hit_permitted;
  logic       register_hit_mask_bit;
  logic       register_hit_update;
  logic       register_hit_same_page;
  entry_t     register_hit_entry;
  logic [4:0] register_hit_count;
  entry_t     hit_entry;
  logic [4:0] hit_count;
  logic       hit_draining;
  logic       hit_permitted;
  logic       hit_mask_bit;
  logic       hit_update;
  logic       hit_same_page;
  logic [7:0] drained;
  entry_t     drained_entry;
  logic [4:0] drained_count;

  logic [7:0]      select;
  logic [7:0]      touch;
  logic            write;
  logic [2:0]      data_kind;
  logic [2:0]      action;
  logic [2:0]      status;
  logic            allow;
  logic [2:0]      reason;
  entry_t          data;
  logic [4:0]      new_count;
  logic [2:0]      way_index;
  logic [7:0][2:0] ranks;
  logic [7:0]      lowered;

  // Write and rank update of the operation ahead, when it was on the same set. Its touched
  // way is the way it wrote, and the ways it moved down score one less, so the scores need no
  // adder here.
  iommu_tracker_compare u_ahead_compare (
    .entry   (ahead_data),
    .covered (1'b1),
    .stage   (stage),
    .info    (ahead_info)
  );

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      entry_now[way] = forwarded[way] ? ahead_data : entry[way];
      info_now[way]  = forwarded[way] ? ahead_info : info[way];
      count_now[way] = forwarded[way] ? ahead_count : count[way];
      rank_now[way]  = forward_rank ? ahead_ranks[way] : rank[way];
      if (forward_rank && ahead_select[way]) begin
        score_now[way] = ahead_touch_score;
      end else if (forward_rank && ahead_lowered[way]) begin
        score_now[way] = score_less[way];
      end else begin
        score_now[way] = score[way];
      end
    end
  end

  // Way vectors
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      hit[way]     = info_now[way].hit;
      covered[way] = info_now[way].covered;
      live[way]    = info_now[way].valid && !info_now[way].draining;
      invalid[way] = info_now[way].covered && !info_now[way].valid;
      matched[way] = info_now[way].sweep_match;
    end
  end

  // The hit entry: the way from the registers, unless the operation ahead wrote the hit, so
  // that only the last choice waits for the compare of the forwarded write
  always_comb begin
    register_hit_draining  = 1'b0;
    register_hit_permitted = 1'b0;
    register_hit_mask_bit  = 1'b0;
    register_hit_update    = 1'b0;
    register_hit_same_page = 1'b0;
    register_hit_entry     = '0;
    register_hit_count     = 5'd0;
    for (int way = 0; way < 8; way++) begin
      if (info[way].hit && !forwarded[way]) begin
        register_hit_draining  = register_hit_draining || info[way].draining;
        register_hit_permitted = register_hit_permitted || info[way].permitted;
        register_hit_mask_bit  = register_hit_mask_bit || info[way].mask_bit;
        register_hit_update    = register_hit_update || info[way].update;
        register_hit_same_page = register_hit_same_page || info[way].same_page;
        register_hit_entry     = register_hit_entry | entry[way];
        register_hit_count     = register_hit_count | count[way];
      end
    end
  end

  assign forwarded_hit = forwarded != 8'd0 && ahead_info.hit;
  assign hit_draining  = forwarded_hit ? ahead_info.draining : register_hit_draining;
  assign hit_permitted = forwarded_hit ? ahead_info.permitted : register_hit_permitted;
  assign hit_mask_bit  = forwarded_hit ? ahead_info.mask_bit : register_hit_mask_bit;
  assign hit_update    = forwarded_hit ? ahead_info.update : register_hit_update;
  assign hit_same_page = forwarded_hit ? ahead_info.same_page : register_hit_same_page;
  assign hit_entry     = forwarded_hit ? ahead_data : register_hit_entry;
  assign hit_count     = forwarded_hit ? ahead_count : register_hit_count;

  assign any_hit = |hit;

  // Fills start their search at way set[2:0], so that sets filled in turn use all eight macros
  // and their write traffic spreads over them
  assign invalid_turned = 8'({invalid, invalid} >> stage.set[2:0]);
  assign first_turned   = invalid_turned & ~(invalid_turned - 8'd1);
  assign lowest_invalid = 8'({first_turned, first_turned} >> (4'd8 - {1'b0, stage.set[2:0]}));

  assign lowest_match = matched & ~(matched - 8'd1);
  assign hint_select  = stage.op.hint_valid ? 8'd1 << stage.op.hint_way : 8'd0;

  iommu_tracker_victim u_victim (
    .candidate (live),
    .score     (score_now),
    .victim    (victim)
  );

  // Decision
  always_comb begin
    flags     = '0;
    select    = 8'd0;
    touch     = 8'd0;
    write     = 1'b0;
    data_kind = DATA_ZERO;
    action    = ACT_COMPLETE;
    status    = ST_OK;
    allow     = 1'b0;
    reason    = RS_MISS;

    case (stage.kind)
      OP_CHECK: begin
        flags.verdict = 1'b1;
        if (stage.op.status != 3'd0) begin
          reason = RS_DISABLED;
        end else if (quarantine[stage.op.engine]) begin
          reason = RS_QUARANTINED;
        end else if (any_hit) begin
          allow  = hit_permitted;
          reason = hit_permitted ? RS_ALLOWED : RS_NO_PERM;
          if (hit_permitted && !hit_draining) begin
            select    = hit;
            touch     = hit;
            write     = !hit_mask_bit;
            data_kind = DATA_MASK;
          end
        end
      end

      OP_LOOKUP: begin
        flags.lookup_done = 1'b1;
        if (stage.op.status != 3'd0) begin
          status = stage.op.status;
        end else if (stage.op.miss) begin
          action     = ACT_WALK;
          flags.walk = 1'b1;
        end else if (any_hit && !hit_draining) begin
          select     = hit;
          touch      = hit;
          write      = hit_update;
          data_kind  = DATA_UPDATE;
          flags.hint = hint_select != hit;
        end else if (any_hit) begin
          action = ACT_WAIT_DRAIN;
          select = hit;
        end else if (covered != 8'hff) begin
          action = ACT_RETRY;
        end else if (invalid != 8'd0) begin
          select     = lowest_invalid;
          touch      = lowest_invalid;
          write      = 1'b1;
          data_kind  = DATA_FILL;
          flags.hint = 1'b1;
        end else if (live == 8'd0) begin
          action = ACT_WAIT_DRAIN;
        end else if (binvq_room) begin
          action      = ACT_WAIT_DRAIN;
          select      = victim;
          write       = 1'b1;
          data_kind   = DATA_DRAIN;
          flags.drain = 1'b1;
        end else begin
          action = ACT_WAIT_BINVQ;
        end
      end

      OP_DRAIN_END: begin
        flags.set_free = 1'b1;
        select         = 8'd1 << stage.way;
        write          = 1'b1;
      end

      default: begin
        flags.sweep_step = 1'b1;
        if (matched != 8'd0) begin
          flags.sweep_redo = 1'b1;
          select           = lowest_match;
          write            = binvq_room;
          data_kind        = DATA_DRAIN;
          flags.drain      = binvq_room;
        end
      end
    endcase

    flags.write      = write;
    flags.rank_write = touch != 8'd0;
    if (!valid) begin
      flags = '0;
    end
  end

  // New entry; the entry marked draining is the victim of a lookup or the match of a sweep
  assign drained = stage.kind == OP_SWEEP ? lowest_match : victim;

  always_comb begin
    drained_entry = '0;
    drained_count = 5'd0;
    for (int way = 0; way < 8; way++) begin
      if (drained[way]) begin
        drained_entry = drained_entry | entry_now[way];
        drained_count = drained_count | count_now[way];
      end
    end
  end

  always_comb begin
    case (data_kind)
      DATA_MASK: begin
        data                       = hit_entry;
        data.mask[stage.op.engine] = 1'b1;
        new_count                  = hit_count + {4'd0, !hit_mask_bit};
      end
      DATA_UPDATE: begin
        data                       = hit_entry;
        data.mask[stage.op.engine] = 1'b1;
        data.perms                 = hit_entry.perms | stage.op.perms;
        data.alias_flag            = hit_entry.alias_flag || !hit_same_page || stage.op.alias_flag;
        new_count                  = hit_count + {4'd0, !hit_mask_bit};
      end
      DATA_FILL: begin
        data            = '0;
        data.valid      = 1'b1;
        data.ppn_tag    = stage.op.ppn[27:8];
        data.vpn        = stage.op.vpn;
        data.ctx        = stage.op.ctx;
        data.perms      = stage.op.perms;
        data.mask       = 16'd1 << stage.op.engine;
        data.alias_flag = stage.op.alias_flag;
        data.size       = stage.op.size;
        new_count       = 5'd1;
      end
      DATA_DRAIN: begin
        data          = drained_entry;
        data.draining = 1'b1;
        new_count     = drained_count;
      end
      default: begin
        data      = '0;
        new_count = 5'd0;
      end
    endcase
  end

  // Ranks after the touch
  iommu_tracker_rank u_rank (
    .rank    (rank_now),
    .touch   (touch),
    .next    (ranks),
    .lowered (lowered)
  );

  always_comb begin
    way_index = 3'd0;
    for (int way = 0; way < 8; way++) begin
      if (select[way]) begin
        way_index = way_index | 3'(way);
      end
    end
  end

  assign decision.set         = stage.set;
  assign decision.op          = stage.op;
  assign decision.action      = action;
  assign decision.status      = status;
  assign decision.perm        = engine_perm(stage.op.perms, stage.op.engine);
  assign decision.allow       = allow;
  assign decision.reason      = reason;
  assign decision.way         = way_index;
  assign decision.way_select  = select;
  assign decision.data        = data;
  assign decision.count       = new_count;
  assign decision.ranks       = ranks;
  assign decision.lowered     = lowered;
  assign decision.touch_score = new_count + 5'd7;

endmodule
