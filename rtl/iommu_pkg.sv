// Field layouts, codes and the buses between the units
package iommu_pkg;

  localparam int ENGINES = 16;
  localparam int PPN_W   = 28;
  localparam int VPN_W   = 36;
  localparam int CTX_W   = 16;

  // Port payloads, packed as on the ports
  typedef struct packed {
    logic [35:0] vpn;
    logic [15:0] ctx;
    logic [1:0]  access;
    logic [5:0]  tag;
    logic [3:0]  engine;
  } treq_t;

  typedef struct packed {
    logic [21:0] reserved;
    logic [27:0] ppn;
    logic [1:0]  access;
    logic [7:0]  tag;
    logic [3:0]  engine;
  } chk_t;

  typedef struct packed {
    logic [20:0] reserved;
    logic [2:0]  status;
    logic [1:0]  perm;
    logic [27:0] ppn;
    logic [5:0]  tag;
    logic [3:0]  engine;
  } tcpl_t;

  typedef struct packed {
    logic [2:0] reason;
    logic       allow;
    logic [7:0] tag;
    logic [3:0] engine;
  } vrd_t;

  typedef struct packed {
    logic [3:0]  sequence_high;
    logic [5:0]  tag;
    logic [1:0]  kind;
    logic [35:0] vpn;
    logic [15:0] mask;
  } binv_t;

  typedef struct packed {
    logic [4:0] reserved;
    logic [3:0] sequence_high;
    logic       flush;
    logic [5:0] tag;
    logic [3:0] engine;
  } ack_t;

  typedef struct packed {
    logic [3:0]  reserved;
    logic [35:0] vpn;
    logic [15:0] ctx;
    logic [5:0]  tag;
    logic [1:0]  kind;
  } hinv_t;

  // Completion status
  localparam logic [2:0] ST_OK         = 3'd0;
  localparam logic [2:0] ST_PAGE_FAULT = 3'd1;
  localparam logic [2:0] ST_PERM_FAULT = 3'd2;
  localparam logic [2:0] ST_BUS_ERROR  = 3'd3;
  localparam logic [2:0] ST_DISABLED   = 3'd4;

  // Verdict reason
  localparam logic [2:0] RS_ALLOWED     = 3'd0;
  localparam logic [2:0] RS_MISS        = 3'd1;
  localparam logic [2:0] RS_NO_PERM     = 3'd2;
  localparam logic [2:0] RS_QUARANTINED = 3'd3;
  localparam logic [2:0] RS_DISABLED    = 3'd4;

  // Back-invalidation kind
  localparam logic [1:0] BINV_PAGE  = 2'd0;
  localparam logic [1:0] BINV_FLUSH = 2'd1;
  localparam logic [1:0] BINV_ALIAS = 2'd2;

  // Host invalidation kind
  localparam logic [1:0] HINV_VA  = 2'd0;
  localparam logic [1:0] HINV_CTX = 2'd1;
  localparam logic [1:0] HINV_PA  = 2'd2;
  localparam logic [1:0] HINV_ALL = 2'd3;

  // Page size
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_2M = 2'd1;
  localparam logic [1:0] SIZE_1G = 2'd2;

  // TLB entry, one 128-bit word of a way-bank macro
  typedef struct packed {
    logic [7:0]  reserved;
    logic        alias_flag;
    logic [2:0]  hint_way;
    logic        hint_valid;
    logic [31:0] perms;
    logic [1:0]  size;
    logic [27:0] ppn;
    logic [35:0] vpn;
    logic [15:0] ctx;
    logic        valid;
  } tlb_entry_t;

  // Tracker entry, one 128-bit word of a way macro; the set index is ppn[7:0]
  typedef struct packed {
    logic [2:0]  reserved;
    logic [1:0]  size;
    logic        alias_flag;
    logic [15:0] mask;
    logic [31:0] perms;
    logic [15:0] ctx;
    logic [35:0] vpn;
    logic [19:0] ppn_tag;
    logic        draining;
    logic        valid;
  } trk_entry_t;

  // Operation issued by the front end, one a cycle
  typedef struct packed {
    logic        check;
    logic [2:0]  status;
    logic [63:0] data;
  } issue_t;

  // Lookup leaving the TLB for the tracker
  typedef struct packed {
    treq_t       req;
    logic [2:0]  status;
    logic        miss;
    logic [27:0] ppn;
    logic [31:0] perms;
    logic [1:0]  size;
    logic        alias_flag;
    logic        hint_valid;
    logic [2:0]  hint_way;
    logic [1:0]  tlb_way;
    logic        tlb_bank;
    logic [7:0]  tlb_row;
    logic [3:0]  free_ways;
  } lookup_t;

  // What the tracker decided for a lookup
  localparam logic [2:0] ACT_COMPLETE   = 3'd0;
  localparam logic [2:0] ACT_WALK       = 3'd1;
  localparam logic [2:0] ACT_WAIT_DRAIN = 3'd2;
  localparam logic [2:0] ACT_RETRY      = 3'd3;
  localparam logic [2:0] ACT_WAIT_BINVQ = 3'd4;

  typedef struct packed {
    treq_t       req;
    logic [2:0]  action;
    logic [2:0]  status;
    logic [27:0] ppn;
    logic [1:0]  perm;
    logic [7:0]  set;
    logic [2:0]  way;
    logic        any_way;
    logic [3:0]  free_ways;
  } lk_result_t;

  // Tracker entry to be drained by a back-invalidation
  typedef struct packed {
    logic [15:0] mask;
    logic [35:0] vpn;
    logic        flush;
    logic [7:0]  set;
    logic [2:0]  way;
  } drain_t;

  // New translation for the TLB, already fractured to its 4 KiB frame
  typedef struct packed {
    logic [15:0] ctx;
    logic [35:0] vpn;
    logic [27:0] ppn;
    logic [1:0]  size;
    logic [31:0] perms;
    logic        alias_flag;
    logic [3:0]  free_ways;
  } fill_t;

  // Way hint to write back into a TLB entry
  typedef struct packed {
    logic [1:0] tlb_way;
    logic       tlb_bank;
    logic [7:0] tlb_row;
    fill_t      entry;
    logic [2:0] hint_way;
  } hint_t;

  // Sweep commands to the TLB and the tracker
  localparam logic [1:0] SWEEP_CLEAR      = 2'd0;
  localparam logic [1:0] SWEEP_INVALIDATE = 2'd1;
  localparam logic [1:0] SWEEP_FLUSH_WAY  = 2'd2;

  typedef struct packed {
    logic [1:0]  op;
    logic [1:0]  kind;
    logic [15:0] ctx;
    logic [35:0] vpn;
    logic [27:0] ppn;
    logic [1:0]  way;
  } sweep_t;

  // Access permitted by a permission
  function automatic logic permits(input logic [1:0] access, input logic [1:0] perm);
    return (perm != 2'b00) && ((access & ~perm) == 2'b00);
  endfunction

  // An engine's two permission bits out of the 32
  function automatic logic [1:0] engine_perm(input logic [31:0] perms, input logic [3:0] engine);
    return perms[engine*2 +: 2];
  endfunction

endpackage
