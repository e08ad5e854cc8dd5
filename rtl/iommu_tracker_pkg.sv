// Types shared by the permission tracker and its submodules
package iommu_tracker_pkg;

  import iommu_pkg::*;

  localparam int WAYS        = 8;
  localparam int QUEUE_DEPTH = 7;

  // Operation kinds in the tracker pipeline
  localparam logic [1:0] OP_CHECK     = 2'd0;
  localparam logic [1:0] OP_LOOKUP    = 2'd1;
  localparam logic [1:0] OP_DRAIN_END = 2'd2;
  localparam logic [1:0] OP_SWEEP     = 2'd3;

  // Tracker entry without the reserved bits of trk_entry_t
  typedef struct packed {
    logic [1:0]  size;
    logic        alias_flag;
    logic [15:0] mask;
    logic [31:0] perms;
    logic [15:0] ctx;
    logic [35:0] vpn;
    logic [19:0] ppn_tag;
    logic        draining;
    logic        valid;
  } entry_t;

  // Check or lookup as it waits in the request queue
  typedef struct packed {
    logic        check;
    logic [2:0]  status;
    logic        miss;
    logic [3:0]  engine;
    logic [1:0]  access;
    logic [7:0]  tag;
    logic [27:0] ppn;
    logic [35:0] vpn;
    logic [15:0] ctx;
    logic [31:0] perms;
    logic [1:0]  size;
    logic        alias_flag;
    logic        hint_valid;
    logic [2:0]  hint_way;
    logic [1:0]  tlb_way;
    logic        tlb_bank;
    logic [7:0]  tlb_row;
    logic [3:0]  free_ways;
  } op_t;

  // Operation in the read and compare stages
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  set;
    logic [2:0]  way;
    logic [1:0]  sweep_kind;
    logic [7:0]  read;
    op_t         op;
  } stage_t;

  // One way as seen by the operation at the compare stage
  typedef struct packed {
    logic       covered;
    logic       valid;
    logic       draining;
    logic       hit;
    logic       permitted;
    logic       mask_bit;
    logic       same_page;
    logic       update;
    logic       sweep_match;
  } way_info_t;

  // Decision of one operation, held for a cycle after the decision stage
  typedef struct packed {
    logic [7:0]      set;
    op_t             op;
    logic [2:0]      action;
    logic [2:0]      status;
    logic [1:0]      perm;
    logic            allow;
    logic [2:0]      reason;
    logic [2:0]      way;
    logic [7:0]      way_select;
    entry_t          data;
    logic [4:0]      count;
    logic [7:0][2:0] ranks;
    logic [7:0]      lowered;
    logic [4:0]      touch_score;
  } decision_t;

  // Events of a decision, each a one-cycle pulse
  typedef struct packed {
    logic lookup_done;
    logic verdict;
    logic hint;
    logic drain;
    logic set_free;
    logic walk;
    logic sweep_step;
    logic sweep_redo;
    logic write;
    logic rank_write;
  } decision_flags_t;

  function automatic logic [127:0] to_word(input entry_t entry);
    return {3'b000, entry};
  endfunction

endpackage
