// Field layouts, codes and shared bench state
`timescale 1ns/1ps

package iommu_tb_pkg;

  // completion status
  localparam bit [2:0] STATUS_OK         = 3'd0;
  localparam bit [2:0] STATUS_PAGE_FAULT = 3'd1;
  localparam bit [2:0] STATUS_PERM_FAULT = 3'd2;
  localparam bit [2:0] STATUS_BUS_ERROR  = 3'd3;
  localparam bit [2:0] STATUS_DISABLED   = 3'd4;

  // verdict reasons
  localparam bit [2:0] REASON_ALLOWED     = 3'd0;
  localparam bit [2:0] REASON_MISS        = 3'd1;
  localparam bit [2:0] REASON_NO_PERM     = 3'd2;
  localparam bit [2:0] REASON_QUARANTINED = 3'd3;
  localparam bit [2:0] REASON_DISABLED    = 3'd4;

  // host invalidation kinds
  localparam bit [1:0] HINV_BY_VA   = 2'b00;
  localparam bit [1:0] HINV_BY_CTX  = 2'b01;
  localparam bit [1:0] HINV_BY_PPN  = 2'b10;
  localparam bit [1:0] HINV_ALL     = 2'b11;

  // back-invalidation kinds
  localparam bit [1:0] BINV_PAGE  = 2'b00;
  localparam bit [1:0] BINV_FLUSH = 2'b01;
  localparam bit [1:0] BINV_ALIAS = 2'b10;

  // ring opcodes
  localparam bit [1:0] RING_READ       = 2'b00;
  localparam bit [1:0] RING_WRITE      = 2'b01;
  localparam bit [1:0] RING_READ_RESP  = 2'b10;
  localparam bit [1:0] RING_WRITE_RESP = 2'b11;

  // register word addresses
  localparam bit [7:0] REG_ID           = 8'h00;
  localparam bit [7:0] REG_CONTROL      = 8'h01;
  localparam bit [7:0] REG_STATUS       = 8'h02;
  localparam bit [7:0] REG_QUARANTINE   = 8'h03;
  localparam bit [7:0] REG_CTX_BASE     = 8'h04;
  localparam bit [7:0] REG_BINV_TIMEOUT = 8'h05;
  localparam bit [7:0] REG_HINV_STATUS  = 8'h06;
  localparam bit [7:0] REG_KEY_LO       = 8'h08;
  localparam bit [7:0] REG_KEY_HI       = 8'h09;
  localparam bit [7:0] REG_REKEY        = 8'h0A;
  localparam bit [7:0] REG_TIMEOUTS0    = 8'h10;
  localparam bit [7:0] REG_STRAY_ACKS   = 8'h14;
  localparam bit [7:0] REG_LOOKUPS      = 8'h18;
  localparam bit [7:0] REG_CHECKS       = 8'h19;
  localparam bit [7:0] REG_DENIALS      = 8'h1A;
  localparam bit [7:0] REG_TLB_MISSES   = 8'h1B;
  localparam bit [7:0] REG_WALKS        = 8'h1C;
  localparam bit [7:0] REG_EVICTIONS    = 8'h1D;

  localparam bit [31:0] ID_VALUE = 32'h4D49_0001;
  localparam bit [15:0] BINV_TIMEOUT_RESET = 16'h0100;

  localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // core cycles since time zero, advanced by the scoreboard at every core clock edge
  longint now = 0;

  int error_count = 0;
  int error_limit = 20;
  string test_name = "";

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%0d] %s", now, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", now, message);
  endfunction

  // access type a against permission p
  function automatic bit permits(bit [1:0] permission, bit [1:0] access);
    return permission != 2'b00 && (access & ~permission) == 2'b00;
  endfunction

  function automatic bit [1:0] engine_permission(bit [31:0] permissions, int engine);
    return permissions[2*engine +: 2];
  endfunction

  function automatic int popcount16(bit [15:0] value);
    int count = 0;
    for (int i = 0; i < 16; i++) count += value[i];
    return count;
  endfunction

  // tracker set of a frame
  function automatic bit [7:0] tracker_set(bit [27:0] ppn);
    return ppn[7:0];
  endfunction

  // translation request
  function automatic bit [63:0] pack_request(bit [3:0] engine, bit [5:0] tag, bit [1:0] access,
                                             bit [15:0] context_id, bit [35:0] vpn);
    return {vpn, context_id, access, tag, engine};
  endfunction

  // access check
  function automatic bit [63:0] pack_check(bit [3:0] engine, bit [7:0] tag, bit [1:0] access, bit [27:0] ppn);
    return {22'd0, ppn, access, tag, engine};
  endfunction

  // acknowledgment
  function automatic bit [19:0] pack_ack(bit [3:0] engine, bit [5:0] tag, bit flush, bit [3:0] sequence_high = 0);
    return {5'd0, sequence_high, flush, tag, engine};
  endfunction

  // host invalidation
  function automatic bit [63:0] pack_hinv(bit [1:0] kind, bit [5:0] tag, bit [15:0] context_id,
                                          bit [35:0] vpn, bit [27:0] ppn);
    bit [63:0] data = 0;
    data[1:0] = kind;
    data[7:2] = tag;
    if (kind == HINV_BY_PPN) data[35:8] = ppn;
    else begin
      data[23:8] = context_id;
      data[59:24] = vpn;
    end
    return data;
  endfunction

  // ring packet
  function automatic bit [47:0] pack_ring(bit [5:0] hops, bit [1:0] opcode, bit [7:0] address, bit [31:0] data);
    return {hops, opcode, address, data};
  endfunction

  function automatic string status_name(bit [2:0] status);
    case (status)
      STATUS_OK: return "OK";
      STATUS_PAGE_FAULT: return "PAGE_FAULT";
      STATUS_PERM_FAULT: return "PERM_FAULT";
      STATUS_BUS_ERROR: return "BUS_ERROR";
      STATUS_DISABLED: return "DISABLED";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic string reason_name(bit [2:0] reason);
    case (reason)
      REASON_ALLOWED: return "ALLOWED";
      REASON_MISS: return "MISS";
      REASON_NO_PERM: return "NO_PERM";
      REASON_QUARANTINED: return "QUARANTINED";
      REASON_DISABLED: return "DISABLED";
      default: return $sformatf("reason%0d", reason);
    endcase
  endfunction

endpackage
