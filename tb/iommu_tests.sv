// Directed and random runs of the slice testbench
`timescale 1ns/1ps

module iommu_tests;
  import iommu_tb_pkg::*;
  import iommu_tables_pkg::*;
  import iommu_model_pkg::*;

  typedef struct {
    bit [15:0] context_id;
    bit [35:0] vpn;
    bit [27:0] ppn;
    bit [39:0] leaf;
  } page_t;

  page_t pool [$];
  bit traffic_on = 0;
  bit workload_on = 0;
  bit bank_stream_on = 0;
  int bank_stream_issued = 0;
  int traffic_lookup_percent = 30;
  int traffic_check_percent = 30;
  int traffic_first_engine = 0;
  int traffic_last_engine = 15;

  longint max_cycles = 60000;
  longint lookup_limit = 8000;
  longint check_limit = 3000;
  int hit_latency_max = 0;
  int verdict_latency_max = 0;

  // ------------------------------------------------------------------
  // Basic steps

  task automatic cycles(int count);
    repeat (count) @(posedge iommu_slice_tb.core_clk);
  endtask

  task automatic random_phase();
    #(iommu_slice_tb.period_ns * $urandom_range(95, 5) / 100.0);
  endtask

  task automatic do_reg_write(bit [7:0] address, bit [31:0] data);
    longint start = now;
    ring.write_register(address, data);
    case (address)
      REG_CONTROL: control_written(data, start, now);
      REG_CTX_BASE: ctx_base_register = data[27:0];
      REG_BINV_TIMEOUT: binv_timeout = data[15:0];
      default: ;
    endcase
  endtask

  task automatic do_reg_read(bit [7:0] address, output bit [31:0] data);
    ring.read_register(address, data);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, string name, bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  task automatic wait_sweep();
    longint start = now;
    cycles(6);
    while (scoreboard.in_reset && now < start + 400) cycles(1);
  endtask

  task automatic bring_up(bit enable = 1, bit after_shift = 0);
    iommu_slice_tb.core_rst_n = 0;
    iommu_slice_tb.ring_rst_n = 0;

    // A tester leaves scan_en high into the power-up reset, which clocks every gated
    // register while reset is applied. The reset then goes on in functional mode.
    if (after_shift) begin
      cycles(6);
      iommu_slice_tb.scan_en = 1;
      cycles(8);
      iommu_slice_tb.scan_en = 0;
    end
    cycles(30);
    random_phase();
    iommu_slice_tb.ring_rst_n = 1;
    random_phase();
    iommu_slice_tb.core_rst_n = 1;
    wait_sweep();
    reg_write(REG_CTX_BASE, 32'(ctx_base));
    if (enable) reg_write(REG_CONTROL, 32'h3);
  endtask

  function automatic bit [27:0] frame(int set, int index);
    return {20'(32'h100 + index), 8'(set)};
  endfunction

  function automatic bit [31:0] all_engines(bit [1:0] permission);
    return {16{permission}};
  endfunction

  function automatic bit [31:0] with_engine(bit [31:0] permissions, int engine, bit [1:0] permission);
    permissions[2*engine +: 2] = permission;
    return permissions;
  endfunction

  function automatic page_t add_page(bit [15:0] context_id, bit [35:0] vpn, bit [27:0] ppn,
                                     bit [31:0] permissions = 32'hFFFF_FFFF, bit alias_bit = 0);
    page_t page;
    page.context_id = context_id;
    page.vpn = vpn;
    page.ppn = ppn;
    page.leaf = map_page(context_id, vpn, 3, ppn, permissions, alias_bit);
    return page;
  endfunction

  task automatic do_translate(int engine, page_t page, bit [1:0] access, output bit [63:0] data);
    int id;
    engines.translate(engine, page.context_id, page.vpn, access, data, id);
    if (lookup_results[id].discarded) fail($sformatf("lookup of vpn %0h by engine %0d discarded", page.vpn, engine));
  endtask

  task automatic do_expect_translation(int engine, bit [15:0] context_id, bit [35:0] vpn, bit [1:0] access,
                                    bit [2:0] status, bit [27:0] ppn = 0, bit [1:0] permission = 0);
    bit [63:0] data;
    int id;
    engines.translate(engine, context_id, vpn, access, data, id);
    if (lookup_results[id].discarded)
      fail($sformatf("lookup of vpn %0h by engine %0d discarded", vpn, engine));
    else if (data[42:40] != status || (status == STATUS_OK && (data[37:10] != ppn || data[39:38] != permission)))
      fail($sformatf("engine %0d ctx %0h vpn %0h access %0b: got %s ppn %0h perm %0b, expected %s ppn %0h perm %0b",
                     engine, context_id, vpn, access, status_name(data[42:40]), data[37:10], data[39:38],
                     status_name(status), ppn, permission));
  endtask

  task automatic expect_page(int engine, page_t page, bit [1:0] access, bit [1:0] permission = 2'b11);
    expect_translation(engine, page.context_id, page.vpn, access, STATUS_OK, page.ppn, permission);
  endtask

  task automatic do_expect_verdict(int engine, bit [27:0] ppn, bit [1:0] access, bit [2:0] reason, bit honest = 0);
    bit [15:0] data;
    engines.access_check(engine, ppn, access, data, honest);
    if (data[15:13] != reason)
      fail($sformatf("check engine %0d frame %0h access %0b: got %s, expected %s", engine, ppn, access,
                     reason_name(data[15:13]), reason_name(reason)));
  endtask

  task automatic do_settle(longint limit = 20000);
    longint start = now;
    int quiet = 0;
    while (quiet < 8 && now < start + limit) begin
      cycles(1);
      if (settled() && engines.idle() && host.queue.size() == 0 && !iommu_slice_tb.hinv_valid) quiet++;
      else quiet = 0;
    end
    if (quiet < 8) fail($sformatf("slice did not settle within %0d cycles (%0d lookups, %0d checks outstanding)",
                                  limit, lookups.size(), accepted_checks.size()));
  endtask

  // every acknowledgment that an engine is willing to send has gone out
  task automatic settle_acks(longint limit = 5000);
    longint start = now;
    int quiet = 0;
    while (quiet < 6 && now < start + limit) begin
      bit waiting = iommu_slice_tb.eng_ack_valid || iommu_slice_tb.eng_binv_valid === 1'b1;
      cycles(1);
      for (int e = 0; e < 16; e++) if (!ack_never[e] && ack_due[e].size() != 0) waiting = 1;
      if (waiting) quiet = 0;
      else quiet++;
    end
    if (quiet < 6) fail("acknowledgments still pending");
  endtask

  // back-invalidations since an index of the log
  function automatic int count_binv(int from, bit [1:0] kind, bit [35:0] vpn = 0, bit any_vpn = 0);
    int count = 0;
    for (int i = from; i < binv_log.size(); i++)
      if (binv_log[i].data[53:52] == kind && (any_vpn || binv_log[i].data[51:16] == vpn)) count++;
    return count;
  endfunction

  task automatic wait_binv(int from, bit [1:0] kind, bit [35:0] vpn, string what, int limit = 3000);
    longint start = now;
    while (count_binv(from, kind, vpn) == 0 && now < start + limit) cycles(1);
    if (count_binv(from, kind, vpn) == 0) fail($sformatf("no back-invalidation: %s", what));
  endtask

  task automatic wait_flush_offered(int engine, string what, int limit = 3000);
    longint start = now;
    while (!(iommu_slice_tb.eng_binv_valid === 1'b1 && iommu_slice_tb.eng_binv_data[53:52] == BINV_FLUSH &&
             iommu_slice_tb.eng_binv_data[engine]) && now < start + limit)
      cycles(1);
    if (now >= start + limit) fail($sformatf("no full flush to engine %0d offered: %s", engine, what));
  endtask

  // the engine has sent every acknowledgment up to and including its next full flush
  task automatic wait_flush_acknowledged(int engine, string what, int limit = 1000);
    longint start = now;
    ack_through_flush[engine] = 1;
    while ((ack_through_flush[engine] || iommu_slice_tb.eng_ack_valid) && now < start + limit) cycles(1);
    if (ack_through_flush[engine]) fail($sformatf("engine %0d did not acknowledge its full flush: %s", engine, what));
    cycles(2);
  endtask

  task automatic read_timeouts(int engine, output int count);
    bit [31:0] data;
    reg_read(REG_TIMEOUTS0 + 8'(engine / 4), data);
    count = data[8 * (engine % 4) +: 8];
  endtask

  task automatic traffic();
    while (traffic_on) begin
      cycles(1);
      if (engines.lookup_queue.size() < 3 && pool.size() > 0 && $urandom_range(99) < traffic_lookup_percent) begin
        page_t page = pool[$urandom_range(pool.size() - 1)];
        void'(engines.lookup($urandom_range(traffic_last_engine, traffic_first_engine), page.context_id, page.vpn,
                             2'($urandom_range(3))));
      end
      if (engines.check_queue.size() < 3 && $urandom_range(99) < traffic_check_percent)
        void'(engines.honest_check($urandom_range(traffic_last_engine, traffic_first_engine)));
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    cycles(2);
  endtask

  // ------------------------------------------------------------------
  // Register values at the end of a run, against the bench's own counts

  function automatic bit [7:0] saturate8(int unsigned value);
    return value > 255 ? 8'd255 : 8'(value);
  endfunction

  task automatic final_checks();
    bit [31:0] data;
    bit [31:0] walks;
    bit [15:0] uncertain;
    bit [15:0] quarantined;
    settle();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, control, "CONTROL");
    expect_register(REG_STATUS, 0, "STATUS");
    expect_register(REG_CTX_BASE, 32'(ctx_base_register), "CTX_BASE");
    expect_register(REG_BINV_TIMEOUT, 32'(binv_timeout), "BINV_TIMEOUT");
    quarantined = quarantine_expected(uncertain);
    expect_register(REG_QUARANTINE, 32'(quarantined), "QUARANTINE", 32'hFFFF_0000 | 32'(~uncertain));
    reg_read(REG_HINV_STATUS, data);
    if (data[15:0] != 16'(hinvs_done) || data[31] || (hinvs_done > 0 && data[21:16] != last_hinv_tag))
      fail($sformatf("HINV_STATUS %h, expected count %0d tag %0d idle", data, hinvs_done, last_hinv_tag));
    for (int word = 0; word < 4; word++) begin
      reg_read(REG_TIMEOUTS0 + 8'(word), data);
      for (int i = 0; i < 4; i++) begin
        int e = 4 * word + i;
        if (data[8*i +: 8] < saturate8(timeouts_min[e]) || data[8*i +: 8] > saturate8(timeouts_max[e]))
          fail($sformatf("TIMEOUTS of engine %0d is %0d, expected %0d to %0d", e, data[8*i +: 8],
                         timeouts_min[e], timeouts_max[e]));
      end
    end
    reg_read(REG_STRAY_ACKS, data);
    if (data[15:0] < (stray_min > 65535 ? 65535 : stray_min) || data[15:0] > (stray_max > 65535 ? 65535 : stray_max) ||
        data[31:16] != 0)
      fail($sformatf("STRAY_ACKS %0d, expected %0d to %0d", data, stray_min, stray_max));
    expect_register(REG_LOOKUPS, lookups_accepted, "LOOKUPS");
    expect_register(REG_CHECKS, checks_accepted, "CHECKS");
    expect_register(REG_DENIALS, denials, "DENIALS");
    reg_read(REG_EVICTIONS, data);
    if (data < evictions_min || data > evictions_max)
      fail($sformatf("EVICTIONS %0d, expected %0d to %0d", data, evictions_min, evictions_max));
    reg_read(REG_WALKS, walks);
    if (walks < terminal_reads || walks > ar_reads || (!hinv_since_reset && walks != terminal_reads))
      fail($sformatf("WALKS %0d, the slice read %0d entries, %0d of them ending a walk", walks, ar_reads, terminal_reads));
    reg_read(REG_TLB_MISSES, data);
    if (data < walks) fail($sformatf("TLB_MISSES %0d below WALKS %0d", data, walks));
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", now);
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $error("testbench failed");
    end
    $finish(0);
  endtask

  // ------------------------------------------------------------------
  // Tracker set model for directed runs, which go one operation at a time

  typedef struct {
    bit valid;
    bit draining;
    bit [27:0] ppn;
    bit [15:0] context_id;
    bit [35:0] vpn;
    bit alias_flag;
    bit [15:0] mask;
    int rank;
  } way_t;

  way_t ways [bit [10:0]];

  function automatic way_t way_at(bit [7:0] set, int way);
    if (!ways.exists({set, 3'(way)})) begin
      way_t fresh = '{default: 0};
      fresh.rank = way;
      ways[{set, 3'(way)}] = fresh;
    end
    return ways[{set, 3'(way)}];
  endfunction

  function automatic void make_recent(bit [7:0] set, int way);
    int old = way_at(set, way).rank;
    for (int w = 0; w < 8; w++)
      if (way_at(set, w).rank > old) ways[{set, 3'(w)}].rank--;
    ways[{set, 3'(way)}].rank = 7;
  endfunction

  function automatic int way_of(bit [27:0] ppn);
    for (int w = 0; w < 8; w++)
      if (way_at(ppn[7:0], w).valid && way_at(ppn[7:0], w).ppn == ppn) return w;
    return -1;
  endfunction

  // way that a miss of the frame takes; evicts is set when that way must drain first
  function automatic int choose_way(bit [27:0] ppn, output bit evicts);
    int best = -1;
    int best_score = 0;
    evicts = 0;
    for (int i = 0; i < 8; i++)
      if (!way_at(ppn[7:0], (ppn[2:0] + i) % 8).valid) return (ppn[2:0] + i) % 8;
    evicts = 1;
    for (int w = 0; w < 8; w++) begin
      way_t entry = way_at(ppn[7:0], w);
      int score = entry.rank + popcount16(entry.mask);
      if (!entry.draining && (best < 0 || score < best_score)) begin
        best = w;
        best_score = score;
      end
    end
    return best;
  endfunction

  function automatic void fill_way(int way, page_t page, int engine, bit alias_bit);
    way_t entry = '{default: 0};
    entry.valid = 1;
    entry.ppn = page.ppn;
    entry.context_id = page.context_id;
    entry.vpn = page.vpn;
    entry.alias_flag = alias_bit;
    entry.mask = 16'(1) << engine;
    entry.rank = way_at(page.ppn[7:0], way).rank;
    ways[{page.ppn[7:0], 3'(way)}] = entry;
    make_recent(page.ppn[7:0], way);
  endfunction

  function automatic void touch(bit [27:0] ppn, int engine, page_t page, bit lookup, bit alias_bit = 0);
    int way = way_of(ppn);
    bit [10:0] key = {ppn[7:0], 3'(way)};
    if (way < 0 || ways[key].draining) return;
    ways[key].mask[engine] = 1;
    if (lookup && (ways[key].vpn != page.vpn || ways[key].context_id != page.context_id || alias_bit))
      ways[key].alias_flag = 1;
    make_recent(ppn[7:0], way);
  endfunction

  function automatic void drop_frame(bit [27:0] ppn);
    int way = way_of(ppn);
    if (way >= 0) begin
      ways[{ppn[7:0], 3'(way)}].valid = 0;
      ways[{ppn[7:0], 3'(way)}].draining = 0;
    end
  endfunction

  // exactly one back-invalidation since log_start, the drain of this entry
  task automatic expect_eviction(int log_start, way_t victim);
    bit [1:0] kind = victim.alias_flag ? BINV_ALIAS : BINV_PAGE;
    int count = 0;
    for (int i = log_start; i < binv_log.size(); i++) begin
      bit [63:0] data = binv_log[i].data;
      if (data[53:52] == kind && data[51:16] == victim.vpn && data[15:0] == victim.mask) count++;
      else fail($sformatf("back-invalidation %h where only the eviction of vpn %0h was expected", data, victim.vpn));
    end
    if (count != 1)
      fail($sformatf("expected the eviction of frame %0h vpn %0h (engines %h, rank %0d), saw %0d", victim.ppn,
                     victim.vpn, victim.mask, victim.rank, count));
  endtask

  // a lookup that completes OK, with the tracker change it must make
  task automatic do_install(int engine, page_t page, bit alias_bit = 0, bit [1:0] access = 2'b01);
    int way = way_of(page.ppn);
    int log_start = binv_log.size();
    bit evicts = 0;
    way_t victim;
    bit [63:0] data;
    if (way < 0) begin
      way = choose_way(page.ppn, evicts);
      victim = way_at(page.ppn[7:0], way);
    end
    do_translate(engine, page, access, data);
    if (data[42:40] != STATUS_OK || data[37:10] != page.ppn)
      fail($sformatf("lookup of vpn %0h by engine %0d returned %h", page.vpn, engine, data));
    settle_acks();
    if (evicts) expect_eviction(log_start, victim);
    else if (binv_log.size() != log_start)
      fail($sformatf("lookup of vpn %0h sent a back-invalidation %h but its set had room",
                     page.vpn, binv_log[log_start].data));
    if (way_of(page.ppn) >= 0) touch(page.ppn, engine, page, 1, alias_bit);
    else fill_way(way, page, engine, alias_bit);
  endtask

  task automatic allowed_check(int engine, bit [27:0] ppn, bit honest = 1);
    page_t nothing = '{default: 0};
    expect_verdict(engine, ppn, 2'b01, REASON_ALLOWED, honest);
    touch(ppn, engine, nothing, 0);
  endtask

  // ------------------------------------------------------------------
  // Steps used all over the runs go through one server process, so that each is
  // elaborated once rather than at every call.

  typedef enum int {
    STEP_REG_WRITE,
    STEP_REG_READ,
    STEP_TRANSLATE,
    STEP_EXPECT_TRANSLATION,
    STEP_EXPECT_VERDICT,
    STEP_SETTLE,
    STEP_INSTALL
  } step_kind_t;

  typedef struct {
    int kind;
    int engine;
    page_t page;
    bit [15:0] context_id;
    bit [35:0] vpn;
    bit [1:0] access;
    bit [2:0] code;
    bit [27:0] ppn;
    bit [1:0] permission;
    bit flag;
    bit [7:0] address;
    bit [31:0] value;
    longint limit;
    bit [63:0] result;
  } step_t;

  step_t step;
  bit step_busy = 0;

  task automatic run_step(inout step_t request);
    step = request;
    step_busy = 1;
    wait (!step_busy);
    request = step;
  endtask

  initial begin
    forever begin
      wait (step_busy);
      case (step.kind)
        STEP_REG_WRITE: do_reg_write(step.address, step.value);
        STEP_REG_READ: do_reg_read(step.address, step.value);
        STEP_TRANSLATE: do_translate(step.engine, step.page, step.access, step.result);
        STEP_EXPECT_TRANSLATION:
          do_expect_translation(step.engine, step.context_id, step.vpn, step.access, step.code, step.ppn, step.permission);
        STEP_EXPECT_VERDICT: do_expect_verdict(step.engine, step.ppn, step.access, step.code, step.flag);
        STEP_SETTLE: do_settle(step.limit);
        default: do_install(step.engine, step.page, step.flag, step.access);
      endcase
      step_busy = 0;
    end
  end

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    step_t request = '{default: 0};
    request.kind = STEP_REG_WRITE;
    request.address = address;
    request.value = data;
    run_step(request);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    step_t request = '{default: 0};
    request.kind = STEP_REG_READ;
    request.address = address;
    run_step(request);
    data = request.value;
  endtask

  task automatic translate(int engine, page_t page, bit [1:0] access, output bit [63:0] data);
    step_t request = '{default: 0};
    request.kind = STEP_TRANSLATE;
    request.engine = engine;
    request.page = page;
    request.access = access;
    run_step(request);
    data = request.result;
  endtask

  task automatic expect_translation(int engine, bit [15:0] context_id, bit [35:0] vpn, bit [1:0] access,
                                    bit [2:0] status, bit [27:0] ppn = 0, bit [1:0] permission = 0);
    step_t request = '{default: 0};
    request.kind = STEP_EXPECT_TRANSLATION;
    request.engine = engine;
    request.context_id = context_id;
    request.vpn = vpn;
    request.access = access;
    request.code = status;
    request.ppn = ppn;
    request.permission = permission;
    run_step(request);
  endtask

  task automatic expect_verdict(int engine, bit [27:0] ppn, bit [1:0] access, bit [2:0] reason, bit honest = 0);
    step_t request = '{default: 0};
    request.kind = STEP_EXPECT_VERDICT;
    request.engine = engine;
    request.ppn = ppn;
    request.access = access;
    request.code = reason;
    request.flag = honest;
    run_step(request);
  endtask

  task automatic settle(longint limit = 20000);
    step_t request = '{default: 0};
    request.kind = STEP_SETTLE;
    request.limit = limit;
    run_step(request);
  endtask

  task automatic install(int engine, page_t page, bit alias_bit = 0, bit [1:0] access = 2'b01);
    step_t request = '{default: 0};
    request.kind = STEP_INSTALL;
    request.engine = engine;
    request.page = page;
    request.flag = alias_bit;
    request.access = access;
    run_step(request);
  endtask

  // ------------------------------------------------------------------
  // Watchdogs: every request is answered in time, and the run ends

  initial begin
    forever begin
      cycles(64);
      foreach (lookups[key])
        if (now - lookups[key].accept_time > lookup_limit) begin
          fail($sformatf("watchdog: %s unanswered after %0d cycles", describe_lookup(lookups[key]), lookup_limit));
          lookups[key].accept_time = now;
        end
      if (accepted_checks.size() > 0 && now - accepted_checks[0].accept_time > check_limit) begin
        fail($sformatf("watchdog: check engine %0d tag %0d unanswered after %0d cycles", accepted_checks[0].engine,
                       accepted_checks[0].tag, check_limit));
        accepted_checks[0].accept_time = now;
      end
      if (now > max_cycles) begin
        fail($sformatf("global watchdog: run %s still going after %0d cycles", test_name, max_cycles));
        finish_run();
      end
      if (error_count >= error_limit) finish_run();
    end
  end

  // ------------------------------------------------------------------
  // workload: warm traffic at one operation a cycle, with new access-mask bits

  task automatic run_workload();
    localparam int PAGES = 256;
    localparam longint WINDOW = 8192;
    page_t pages [PAGES];
    page_t unseen [PAGES];
    int ids [$];
    int new_bit_ids [$];
    int pair = 0;
    int fresh = 0;
    bit fresh_turn = 0;
    longint first;
    longint first_checks;
    longint window_start;
    longint ops;
    int new_bit_checks = 0;
    bring_up();
    for (int i = 0; i < PAGES; i++) pages[i] = add_page(1, 36'h0_0010_0000 + 36'(i), frame(i, 0));
    for (int i = 0; i < PAGES; i++) unseen[i] = add_page(1, 36'h0_0010_0100 + 36'(i), frame(i, 1));

    // Engine 0 brings every page in. Only a fill replaces a TLB entry and the pages take
    // an eighth of the TLB, so the second pass, whose hits write back tracker hints, must
    // walk nothing. The third brings in a second frame of every set, which no other engine
    // looks up, and the fourth walks again any first page that those fills displaced, so
    // that the measured traffic hits the TLB.
    for (int pass = 0; pass < 4; pass++) begin
      int reads = memory.ar_reads_total();
      ids.delete();
      for (int i = 0; i < PAGES; i++) begin
        bit [35:0] vpn = pass == 2 ? unseen[i].vpn : pages[i].vpn;
        int id = engines.lookup(0, 1, vpn, 2'b11);
        while (id == 0) begin
          cycles(1);
          id = engines.lookup(0, 1, vpn, 2'b11);
        end
        ids.push_back(id);
      end
      foreach (ids[i]) while (!lookup_results[ids[i]].done) cycles(1);
      settle();
      if (pass == 1 && memory.ar_reads_total() != reads)
        fail($sformatf("a second pass over %0d warm pages read %0d page-table entries", PAGES,
                       memory.ar_reads_total() - reads));
    end

    // Engines 1 to 15 translate the first pages in turn. Every other check is one that
    // an engine makes of a page it holds, and the rest are of the second frames, each by
    // an engine not yet in its mask. Both ports are offered every cycle.
    workload_on = 1;
    fork
      while (workload_on) begin
        while (engines.lookup_queue.size() < 4) begin
          int engine = 1 + pair % 15;
          int page = (pair / 15) % PAGES;
          pair++;
          void'(engines.lookup(engine, 1, pages[page].vpn, 2'($urandom_range(3))));
        end
        while (engines.check_queue.size() < 4) begin
          fresh_turn = !fresh_turn;
          if (fresh_turn && fresh < 15 * PAGES) begin
            new_bit_ids.push_back(engines.check(1 + fresh / PAGES, unseen[fresh % PAGES].ppn, 2'($urandom_range(3, 1))));
            fresh++;
          end else begin
            int engine = $urandom_range(15);
            if (engines.honest_check(engine) == 0) void'(engines.honest_check(0));
          end
        end
        cycles(1);
      end
    join_none
    cycles(300);
    first = scoreboard.treq_handshakes + scoreboard.chk_handshakes;
    first_checks = scoreboard.chk_handshakes;
    window_start = now;
    cycles(int'(WINDOW));
    ops = scoreboard.treq_handshakes + scoreboard.chk_handshakes - first;
    foreach (new_bit_ids[i])
      if (check_results[new_bit_ids[i]].accept_time > window_start && check_results[new_bit_ids[i]].accept_time <= now)
        new_bit_checks++;
    $display("workload checks measured %0d, %0d of them with a new mask bit", scoreboard.chk_handshakes - first_checks,
             new_bit_checks);
    workload_on = 0;
    $display("FIGURE ops_per_kcycle %0d", ops * 1000 / WINDOW);
    if (ops < WINDOW)
      fail($sformatf("warm traffic accepted %0d operations in %0d cycles, below one a cycle", ops, WINDOW));
    cycles(4);
  endtask

  // ------------------------------------------------------------------
  // latency: uncontended hits and checks, and a hit through a stale tracker way hint

  task automatic measure_hit(int engine, page_t page, bit [1:0] access);
    bit [63:0] data;
    int id;
    int latency;
    settle();
    cycles(40);
    engines.translate(engine, page.context_id, page.vpn, access, data, id);
    latency = int'(lookup_results[id].valid_time - lookup_results[id].accept_time);
    if (latency > hit_latency_max) hit_latency_max = latency;
    if (latency > 10) fail($sformatf("hit of vpn %0h by engine %0d took %0d cycles", page.vpn, engine, latency));
    if (data[42:40] != STATUS_OK || data[37:10] != page.ppn)
      fail($sformatf("hit of vpn %0h by engine %0d returned %h", page.vpn, engine, data));
  endtask

  task automatic measure_check(int engine, bit [27:0] ppn, bit [1:0] access);
    bit [15:0] data;
    int id;
    int latency;
    settle();
    cycles(40);
    id = engines.check(engine, ppn, access, 1);
    engines.wait_check(id, data);
    latency = int'(check_results[id].valid_time - check_results[id].accept_time);
    if (latency > verdict_latency_max) verdict_latency_max = latency;
    if (latency > 7) fail($sformatf("verdict for frame %0h by engine %0d took %0d cycles", ppn, engine, latency));
    if (data[15:13] != REASON_ALLOWED) fail($sformatf("check of frame %0h by engine %0d: %s", ppn, engine,
                                                      reason_name(data[15:13])));
  endtask

  task automatic run_latency();
    page_t hot;
    page_t first_alias;
    page_t second_alias;
    page_t fillers [7];
    page_t newcomer;
    int reads;
    int old_way;
    int new_way;
    bit evicts;
    bring_up();
    hot = add_page(1, 36'h0_0020_0000, frame(8'h10, 1));
    expect_page(0, hot, 2'b11);

    // hits that set new mask bits, then hits that change nothing, then checks
    for (int e = 1; e < 16; e++) measure_hit(e, hot, 2'(e % 4));
    for (int e = 0; e < 16; e += 5) measure_hit(e, hot, 2'b01);
    for (int e = 0; e < 16; e++) measure_check(e, hot.ppn, 2'(e % 4));

    // Stale way hint: V1 and V2 map P. P is evicted, V2 refills it in another way,
    // and V1 then hits the TLB with a hint that names the old way.
    first_alias = add_page(2, 36'h0_0030_0000, frame(8'h33, 1), 32'hFFFF_FFFF, 1);
    second_alias = add_page(3, 36'h0_0031_0000, frame(8'h33, 1), 32'hFFFF_FFFF, 1);
    for (int i = 0; i < 7; i++) fillers[i] = add_page(2, 36'h0_0030_0100 + 36'(i), frame(8'h33, 2 + i));
    newcomer = add_page(2, 36'h0_0030_0200, frame(8'h33, 10));
    install(0, first_alias, 1);
    install(1, second_alias, 1);
    for (int i = 0; i < 7; i++) begin
      install(2, fillers[i]);
      install(3, fillers[i]);
    end
    old_way = way_of(first_alias.ppn);
    new_way = choose_way(newcomer.ppn, evicts);
    if (new_way != old_way) fail("stale-hint scenario: the model does not evict P");
    install(4, newcomer);
    expect_verdict(5, first_alias.ppn, 2'b01, REASON_MISS);
    install(1, second_alias, 1);
    if (way_of(first_alias.ppn) == old_way) fail("stale-hint scenario: P refilled in its old way");
    settle();
    reads = memory.ar_reads_total();
    measure_hit(0, first_alias, 2'b01);
    if (memory.ar_reads_total() != reads) fail("stale-hint lookup of V1 missed the TLB");
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE verdict_latency_cycles %0d", verdict_latency_max);
  endtask

  // ------------------------------------------------------------------
  // misses: walks at every level, faults, bus errors, parking and merging

  task automatic run_misses();
    bit [31:0] perms;
    page_t small_page;
    bit [35:0] huge2m_vpn = 36'h0_0006_0000;
    bit [27:0] huge2m_ppn = 28'h020_0000;
    bit [35:0] huge1g_vpn = 36'h0_0100_0000;
    bit [27:0] huge1g_ppn = 28'h040_0000;
    bit [39:0] faulty [3];
    page_t faulty_pages [3];
    page_t parked [60];
    int ids [$];
    page_t merged;
    int first_id;
    int second_id;
    bit [63:0] first_data;
    bit [63:0] second_data;
    bring_up(1, 1);

    // 4 KiB, 2 MiB and 1 GiB leaves; low PPN bits of huge leaves are ignored
    perms = 32'h0;
    perms = with_engine(perms, 0, 2'b11);
    perms = with_engine(perms, 1, 2'b01);
    perms = with_engine(perms, 3, 2'b10);
    small_page = add_page(5, 36'h0_0005_0000, frame(8'h40, 1), perms);
    void'(map_page(5, huge2m_vpn, 2, huge2m_ppn | 28'h3, all_engines(2'b11)));
    void'(map_page(5, huge1g_vpn, 1, huge1g_ppn | 28'h155, all_engines(2'b01)));
    expect_translation(0, 5, small_page.vpn, 2'b11, STATUS_OK, small_page.ppn, 2'b11);
    expect_translation(2, 5, huge2m_vpn + 5, 2'b10, STATUS_OK, huge2m_ppn + 5, 2'b11);
    expect_translation(4, 5, huge2m_vpn + 300, 2'b01, STATUS_OK, huge2m_ppn + 300, 2'b11);
    expect_translation(6, 5, huge1g_vpn + 7, 2'b01, STATUS_OK, huge1g_ppn + 7, 2'b01);
    expect_translation(7, 5, huge1g_vpn + 36'h2_0005, 2'b00, STATUS_OK, huge1g_ppn + 28'h2_0005, 2'b01);
    expect_translation(8, 5, huge1g_vpn + 36'h2_0005, 2'b10, STATUS_PERM_FAULT);

    // permission faults
    expect_translation(1, 5, small_page.vpn, 2'b10, STATUS_PERM_FAULT);
    expect_translation(1, 5, small_page.vpn, 2'b01, STATUS_OK, small_page.ppn, 2'b01);
    expect_translation(1, 5, small_page.vpn, 2'b00, STATUS_OK, small_page.ppn, 2'b01);
    expect_translation(2, 5, small_page.vpn, 2'b00, STATUS_PERM_FAULT);
    expect_translation(3, 5, small_page.vpn, 2'b01, STATUS_PERM_FAULT);
    expect_translation(3, 5, small_page.vpn, 2'b10, STATUS_OK, small_page.ppn, 2'b10);

    // invalid entries at every level, a level-0 leaf and invalid context entries
    void'(set_entry(5, 36'h8_0000_0000, 0, make_leaf(frame(8'h41, 1), all_engines(2'b11), 0)));
    expect_translation(0, 5, 36'h8_0000_0000, 2'b01, STATUS_PAGE_FAULT);
    void'(set_entry(5, 36'h1_0000_0000, 0, 64'd0));
    expect_translation(0, 5, 36'h1_0000_0000, 2'b01, STATUS_PAGE_FAULT);
    void'(set_entry(5, 36'h0_0800_0000, 1, 64'd0));
    expect_translation(0, 5, 36'h0_0800_0000, 2'b01, STATUS_PAGE_FAULT);
    void'(set_entry(5, 36'h0_0005_4000, 2, 64'd2));
    expect_translation(0, 5, 36'h0_0005_4000, 2'b01, STATUS_PAGE_FAULT);
    void'(set_entry(5, 36'h0_0005_0010, 3, 64'hFFFF_FFFF_0000_0042));
    expect_translation(0, 5, 36'h0_0005_0010, 2'b01, STATUS_PAGE_FAULT);
    expect_translation(0, 9, 36'h0_0005_0000, 2'b01, STATUS_PAGE_FAULT);
    set_context(10, {32'd0, 28'h002_0000, 4'b0000});
    expect_translation(0, 10, 36'h0_0005_0000, 2'b01, STATUS_PAGE_FAULT);

    // bus errors at the leaf and at a fresh context entry, then the same walks without them
    for (int i = 0; i < 3; i++) begin
      faulty_pages[i] = add_page(5, 36'h0_0005_0100 + 36'(i), frame(8'h42, i));
      bus_faults[faulty_pages[i].leaf] = 2'(i + 1);
      expect_translation(i, 5, faulty_pages[i].vpn, 2'b01, STATUS_BUS_ERROR);
    end
    void'(add_page(11, 36'h0_0005_0000, frame(8'h43, 1)));
    bus_faults[context_address(11)] = 2'd1;
    expect_translation(0, 11, 36'h0_0005_0000, 2'b01, STATUS_BUS_ERROR);
    bus_faults.delete();
    for (int i = 0; i < 3; i++) expect_page(i, faulty_pages[i], 2'b01);
    expect_translation(0, 11, 36'h0_0005_0000, 2'b01, STATUS_OK, frame(8'h43, 1), 2'b11);
    settle();

    // More concurrent misses than walkers, with long and reordered AXI latencies. Most of
    // the 60 wait in the park queue at once, so its upper slots are used too.
    memory.latency_min = 60;
    memory.latency_max = 180;
    memory.max_outstanding = 0;
    for (int i = 0; i < 60; i++) parked[i] = add_page(5, 36'h0_0007_0000 + 36'(i) * 36'h200, frame(8'h50 + i, 1));
    for (int i = 0; i < 60; i++) begin
      int id = engines.lookup(i % 16, 5, parked[i].vpn, 2'b01);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      bit [63:0] data;
      engines.wait_lookup(ids[i], data);
      if (data[42:40] != STATUS_OK || data[37:10] != parked[i].ppn)
        fail($sformatf("parked miss %0d returned %h", i, data));
    end
    if (memory.max_outstanding < 4 || memory.max_outstanding > 12)
      fail($sformatf("%0d page-table reads outstanding at once, outside the 4 to 12 walkers", memory.max_outstanding));
    if (memory.reordered == 0) fail("no read data returned out of order across ids");

    // two misses on one page: one walk, one completion each
    memory.latency_min = 80;
    memory.latency_max = 80;
    merged = add_page(5, 36'h0_0009_0000, frame(8'h70, 1));
    first_id = engines.lookup(4, 5, merged.vpn, 2'b01);
    second_id = engines.lookup(5, 5, merged.vpn, 2'b10);
    engines.wait_lookup(first_id, first_data);
    engines.wait_lookup(second_id, second_data);
    if (first_data[42:37] != second_data[42:37] || first_data[37:10] != merged.ppn)
      fail($sformatf("merged misses completed %h and %h", first_data, second_data));
    if (memory.reads_of[merged.leaf] != 1)
      fail($sformatf("two misses on one page read its leaf %0d times", memory.reads_of[merged.leaf]));
    memory.latency_min = 4;
    memory.latency_max = 12;

    // Walk cache entries at every position hold a root or a first-level table. Each round
    // walks three pages of a new context: the first reads the context entry and all four
    // levels, the second starts from the cached first-level table and the third from the
    // cached root. A round adds nine entries, so over 16 rounds each entry takes every level.
    for (int round = 0; round < 16; round++) begin
      bit [35:0] base = 36'h0_4000_0000 + 36'(round) * 36'h1000;
      bit [35:0] spots [3] = '{base, base + 36'h4_0000, base + 36'h800_0000};
      int expected_reads [3] = '{5, 3, 4};
      foreach (spots[i]) begin
        int reads_before = memory.total_reads;
        expect_page(round, add_page(16'(40 + round), spots[i], frame(8'hA0 + round, 1 + i)), 2'b01);
        if (memory.total_reads - reads_before != expected_reads[i])
          fail($sformatf("walk cache round %0d: walk %0d read %0d page-table entries, expected %0d",
                         round, i, memory.total_reads - reads_before, expected_reads[i]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // evict: AA-LRU victims, draining ways, DR-3 and DR-5

  function automatic page_t set_page(int set, int index);
    return add_page(6, 36'h0_0060_0000 + 36'(set) * 36'h100 + 36'(index), frame(set, index));
  endfunction

  task automatic run_evict();
    page_t pages [12];
    page_t hot;
    page_t cold [8];
    page_t heavy [7];
    page_t victim_page;
    page_t intruder;
    page_t parked_page;
    page_t filler;
    way_t victim;
    int way;
    int free_way;
    bit evicts;
    int log_start;
    int id;
    int waiting_id;
    bit [63:0] data;
    longint release_time;
    page_t ranked [11];
    int rehit_first [7] = '{0, 1, 2, 4, 5, 6, 7};
    int rehit_second [7] = '{1, 2, 4, 5, 6, 7, 8};
    bit [27:0] oldest [3];
    page_t other;
    int check_ids [$];
    int parked_ids [$];
    bring_up();

    // victim is the lowest LRU rank plus mask population
    for (int i = 0; i < 12; i++) pages[i] = set_page(8'h51, i);
    install(0, pages[0]);
    allowed_check(1, pages[0].ppn, 0);
    allowed_check(2, pages[0].ppn, 0);
    for (int i = 1; i < 10; i++) install(3 + i % 3, pages[i]);

    // a draining way is never the victim
    way = choose_way(pages[10].ppn, evicts);
    victim = way_at(8'h51, way);
    for (int e = 0; e < 16; e++) if (victim.mask[e]) ack_never[e] = 1;
    log_start = binv_log.size();
    waiting_id = engines.lookup(6, 6, pages[10].vpn, 2'b01);
    wait_binv(log_start, BINV_PAGE, victim.vpn, "eviction of the lowest-scored way");
    ways[{8'h51, 3'(way)}].draining = 1;
    free_way = way;
    install(7, pages[11]);
    if (lookup_results[waiting_id].done) fail("lookup completed while the victim it waits for still drains");
    for (int e = 0; e < 16; e++) ack_never[e] = 0;
    engines.wait_lookup(waiting_id, data);
    settle();
    ways[{8'h51, 3'(free_way)}].valid = 0;
    fill_way(free_way, pages[10], 6, 0);

    // invalid ways first: eight fills of an empty set evict nothing
    for (int i = 0; i < 8; i++) install(i, set_page(8'h52, i));

    // DR-3: a page kept hot by checks alone survives a miss in its set
    hot = set_page(8'h53, 0);
    for (int i = 0; i < 8; i++) cold[i] = set_page(8'h53, 1 + i);
    install(0, hot);
    for (int i = 0; i < 7; i++) begin
      install(1, cold[i]);
      allowed_check(0, hot.ppn);
    end
    way = choose_way(cold[7].ppn, evicts);
    if (way_at(8'h53, way).ppn == hot.ppn) fail("DR-3 scenario: the model picks the hot page");
    install(1, cold[7]);
    expect_verdict(0, hot.ppn, 2'b01, REASON_ALLOWED, 1);

    // DR-5: the completion of the new entry is held while that entry is evicted
    for (int i = 0; i < 7; i++) begin
      heavy[i] = set_page(8'h54, i);
      for (int e = 0; e < 16; e++) install(e, heavy[i]);
    end
    victim_page = set_page(8'h54, 8);
    intruder = set_page(8'h54, 9);
    way = choose_way(victim_page.ppn, evicts);
    engines.tcpl_ready_mode = 2;
    id = engines.lookup(3, 6, victim_page.vpn, 2'b01);
    while (lookup_results[id].valid_time == 0) cycles(1);
    fill_way(way, victim_page, 3, 0);
    way = choose_way(intruder.ppn, evicts);
    if (way_at(8'h54, way).ppn != victim_page.ppn) fail("DR-5 scenario: the model does not evict the new entry");
    log_start = binv_log.size();
    waiting_id = engines.lookup(4, 6, intruder.vpn, 2'b01);
    repeat (300) begin
      cycles(1);
      if (iommu_slice_tb.eng_binv_valid === 1'b1 && iommu_slice_tb.eng_binv_data[51:16] == victim_page.vpn)
        fail("DR-5: back-invalidation of the new entry offered while its completion waits");
    end
    engines.tcpl_ready_mode = 0;
    engines.wait_lookup(id, data);
    wait_binv(log_start, BINV_PAGE, victim_page.vpn, "DR-5 eviction of the new entry");
    for (int i = log_start; i < binv_log.size(); i++)
      if (binv_log[i].data[51:16] == victim_page.vpn && binv_log[i].time_seen <= lookup_results[id].handshake_time)
        fail("DR-5: back-invalidation taken before the completion it revokes");
    engines.wait_lookup(waiting_id, data);
    settle();
    ways[{8'h54, 3'(way)}].valid = 0;
    fill_way(way, intruder, 4, 0);

    // a lookup that hits a draining entry waits for the drain and replays
    parked_page = set_page(8'h55, 0);
    install(6, parked_page);
    for (int i = 1; i < 8; i++) begin
      filler = set_page(8'h55, i);
      install(8, filler);
      install(9, filler);
    end
    filler = set_page(8'h55, 8);
    way = choose_way(filler.ppn, evicts);
    if (way_at(8'h55, way).ppn != parked_page.ppn) fail("draining scenario: the model does not evict the parked page");
    ack_never[6] = 1;
    log_start = binv_log.size();
    waiting_id = engines.lookup(10, 6, filler.vpn, 2'b01);
    wait_binv(log_start, BINV_PAGE, parked_page.vpn, "eviction of the page that engine 6 holds");
    // four engines park on the draining entry at once
    parked_ids.delete();
    for (int e = 11; e < 15; e++) parked_ids.push_back(engines.lookup(e, 6, parked_page.vpn, 2'b01));
    cycles(150);
    foreach (parked_ids[i])
      if (lookup_results[parked_ids[i]].valid_time != 0) fail("lookup of a draining entry completed before the drain ended");
    release_time = now;
    ack_never[6] = 0;
    foreach (parked_ids[i]) begin
      engines.wait_lookup(parked_ids[i], data);
      if (data[42:40] != STATUS_OK || lookup_results[parked_ids[i]].valid_time <= release_time)
        fail($sformatf("lookup parked on a draining entry returned %h", data));
    end
    engines.wait_lookup(waiting_id, data);
    settle();

    // Ranks set by lookup hits alone. Engine 0 holds every page of set 00, so the masks
    // stay equal and the ranks decide each victim.
    for (int i = 0; i < 11; i++) ranked[i] = set_page(8'h00, i);
    for (int i = 0; i < 8; i++) install(0, ranked[i]);
    foreach (rehit_first[i]) install(0, ranked[rehit_first[i]]);
    if (way_at(8'h00, choose_way(ranked[8].ppn, evicts)).ppn != ranked[3].ppn)
      fail("lookup ranks: the model does not evict page 3");
    install(0, ranked[8]);
    foreach (rehit_second[i]) install(0, ranked[rehit_second[i]]);

    // a host invalidation that matches nothing leaves the ranks alone
    host.invalidate(HINV_BY_VA, 1, 16'h0FFF, 36'h0_0FFF_0000);
    host.wait_done();
    if (way_at(8'h00, choose_way(ranked[9].ppn, evicts)).ppn != ranked[0].ppn)
      fail("lookup ranks: the model does not evict page 0");
    install(0, ranked[9]);

    // Checks on set 00 with two checks of another set between each, all one cycle apart,
    // so that each rank update meets the write of the one three operations ahead. They
    // touch the three oldest ways.
    for (int rank = 0; rank < 3; rank++)
      for (int w = 0; w < 8; w++)
        if (way_at(8'h00, w).rank == rank) oldest[rank] = way_at(8'h00, w).ppn;
    other = set_page(8'h52, 0);
    check_ids.delete();
    for (int k = 0; k < 3; k++) begin
      check_ids.push_back(engines.check(0, oldest[k], 2'b01, 1));
      repeat (2) check_ids.push_back(engines.check(0, other.ppn, 2'b01, 1));
    end
    foreach (check_ids[i]) begin
      bit [15:0] verdict;
      engines.wait_check(check_ids[i], verdict);
      if (verdict[15:13] != REASON_ALLOWED)
        fail($sformatf("back-to-back check %0d got %s", i, reason_name(verdict[15:13])));
    end
    for (int k = 0; k < 3; k++) begin
      touch(oldest[k], 0, other, 0);
      repeat (2) touch(other.ppn, 0, other, 0);
    end
    install(0, ranked[10]);
  endtask

  // ------------------------------------------------------------------
  // refuse: an engine that never acknowledges, timeouts, quarantine, late acknowledgments

  task automatic run_refuse();
    page_t shared [4];
    page_t other;
    page_t late_page;
    page_t reused_page;
    page_t stuck_page;
    page_t moved;
    page_t rebound;
    bit [27:0] new_frame_ppn;
    bit [31:0] data;
    bit [5:0] reused_tag;
    int log_start;
    bring_up();
    reg_write(REG_BINV_TIMEOUT, 32'h4);

    // DR-8: engine 9 never acknowledges, the queue keeps moving
    for (int i = 0; i < 4; i++) begin
      shared[i] = add_page(7, 36'h0_0070_0000 + 36'(i), frame(8'h80 + i, 1));
      expect_page(9, shared[i], 2'b01);
      expect_page(2, shared[i], 2'b01);
    end
    other = add_page(7, 36'h0_0070_0100, frame(8'h88, 1));
    settle();
    ack_never[9] = 1;
    host.invalidate(HINV_BY_PPN, 1, 0, 0, shared[0].ppn);
    host.wait_done(2000);
    expect_verdict(9, shared[3].ppn, 2'b01, REASON_QUARANTINED);
    expect_register(REG_QUARANTINE, 32'h200, "QUARANTINE after the timeout of engine 9");
    expect_register(REG_TIMEOUTS0 + 8'd2, 32'h100, "TIMEOUTS2 after the timeout of engine 9");
    host.invalidate(HINV_BY_PPN, 2, 0, 0, shared[1].ppn);
    host.invalidate(HINV_BY_PPN, 3, 0, 0, shared[2].ppn);
    expect_page(4, other, 2'b01);
    host.wait_done(4000);
    expect_verdict(2, shared[3].ppn, 2'b01, REASON_ALLOWED, 1);
    ack_never[9] = 0;
    settle();
    expect_register(REG_QUARANTINE, 0, "QUARANTINE after engine 9 acknowledged its flush");
    expect_verdict(9, shared[3].ppn, 2'b01, REASON_ALLOWED);

    // case 5: a late acknowledgment carrying the tag of a newer back-invalidation
    late_page = add_page(7, 36'h0_0070_0200, frame(8'h89, 1));
    reused_page = add_page(7, 36'h0_0070_0201, frame(8'h8A, 1));
    expect_page(2, late_page, 2'b01);
    expect_page(2, reused_page, 2'b01);
    expect_page(6, reused_page, 2'b01);
    settle();
    ack_never[2] = 1;
    host.invalidate(HINV_BY_PPN, 4, 0, 0, late_page.ppn);
    host.wait_done(2000);
    reg_write(REG_BINV_TIMEOUT, 32'h100);
    ack_never[6] = 1;
    log_start = binv_log.size();
    host.invalidate(HINV_BY_PPN, 5, 0, 0, reused_page.ppn);
    wait_binv(log_start, BINV_PAGE, reused_page.vpn, "drain of the second page");
    reused_tag = 0;
    for (int i = log_start; i < binv_log.size(); i++)
      if (binv_log[i].data[51:16] == reused_page.vpn) reused_tag = binv_log[i].data[59:54];
    engines.inject_ack(2, reused_tag, 0);
    cycles(40);
    expect_verdict(6, reused_page.ppn, 2'b01, REASON_ALLOWED);
    expect_verdict(2, reused_page.ppn, 2'b01, REASON_QUARANTINED);
    expect_register(REG_HINV_STATUS, 32'h8000_0000, "HINV_STATUS busy", 32'h8000_0000);
    ack_never[2] = 0;
    cycles(100);
    expect_verdict(6, reused_page.ppn, 2'b01, REASON_ALLOWED);
    ack_never[6] = 0;
    host.wait_done(2000);
    settle();
    reg_write(REG_BINV_TIMEOUT, 32'h4);

    // case 3: back-invalidations refused by the fabric for longer than the timeout
    stuck_page = add_page(7, 36'h0_0070_0300, frame(8'h8B, 1));
    moved = add_page(7, 36'h0_0070_0301, frame(8'h8C, 1));
    new_frame_ppn = frame(8'h8D, 1);
    expect_page(3, stuck_page, 2'b01);
    expect_page(5, moved, 2'b11);
    settle();
    engines.binv_ready_mode = 2;
    host.invalidate(HINV_BY_PPN, 6, 0, 0, stuck_page.ppn);
    void'(map_page(7, moved.vpn, 3, new_frame_ppn, 32'hFFFF_FFFF));
    host.invalidate(HINV_BY_VA, 7, 7, moved.vpn);
    host.wait_done(3000);
    if (iommu_slice_tb.eng_binv_valid !== 1'b1) fail("the back-invalidation offered while ready was low was withdrawn");
    rebound = add_page(7, 36'h0_0070_0302, moved.ppn, with_engine(with_engine(0, 5, 2'b11), 6, 2'b11));
    expect_page(6, rebound, 2'b11);
    expect_verdict(5, moved.ppn, 2'b10, REASON_QUARANTINED, 1);
    engines.binv_ready_mode = 0;
    settle();
    expect_register(REG_QUARANTINE, 0, "QUARANTINE after the flushes");
    expect_verdict(5, moved.ppn, 2'b10, REASON_ALLOWED);

    refill_behind_flush();
    second_timeout();
  endtask

  // C-1: a frame evicted while its engine's full flush waits in the port. The flush
  // reaches engine 1 ahead of the completion that refilled the frame, so engine 1 must
  // still owe the eviction.
  task automatic refill_behind_flush();
    page_t held;
    page_t spare;
    page_t first_miss;
    page_t second_miss;
    page_t heavy [6];
    bit [63:0] data;
    bit [31:0] value;
    bit [31:0] evictions;
    bit evicts;
    int log_start;
    int flush_index;
    int first_id;
    int refill_id;
    int second_id;
    int sharer_id;
    int found;
    longint start;

    // Set 90 holds P (page V) and R for engine 1 and six frames that ten engines share,
    // so that P, the older of the light entries, is the victim.
    reg_write(REG_BINV_TIMEOUT, 32'h20);
    held = add_page(7, 36'h0_0070_0400, frame(8'h90, 0));
    spare = add_page(7, 36'h0_0070_0401, frame(8'h90, 1));
    first_miss = add_page(7, 36'h0_0070_0402, frame(8'h90, 2));
    second_miss = add_page(7, 36'h0_0070_0403, frame(8'h90, 3));
    install(1, held);
    install(1, spare);
    for (int i = 0; i < 6; i++) begin
      heavy[i] = add_page(7, 36'h0_0070_0410 + 36'(i), frame(8'h90, 4 + i));
      for (int e = 2; e < 12; e++) install(e, heavy[i]);
    end
    if (way_at(8'h90, choose_way(first_miss.ppn, evicts)).ppn != held.ppn) fail("C-1: the model does not evict P");
    settle();

    // engine 0 evicts P, and engine 1 takes the back-invalidation and asks for V again
    ack_never[1] = 1;
    log_start = binv_log.size();
    first_id = engines.lookup(0, 7, first_miss.vpn, 2'b01);
    wait_binv(log_start, BINV_PAGE, held.vpn, "C-1 eviction of P");
    refill_id = engines.lookup(1, 7, held.vpn, 2'b01);

    // R's drain is released by the same timeout, which leaves a second way free for V
    host.invalidate(HINV_BY_PPN, 8, 0, 0, spare.ppn);
    wait_binv(log_start, BINV_PAGE, spare.vpn, "C-1 drain of R");
    engines.binv_ready_mode = 2;
    engines.tcpl_ready_mode = 2;

    // timeout: the flush waits on eng_binv_ready while Q and V fill behind it
    wait_flush_offered(1, "C-1 flush after the timeout");
    host.wait_done(2000);
    start = now;
    while (lookup_results[first_id].valid_time == 0 && lookup_results[refill_id].valid_time == 0 && now < start + 500)
      cycles(1);
    if (lookup_results[first_id].valid_time == 0 && lookup_results[refill_id].valid_time == 0)
      fail("C-1: neither lookup completes after the timeout");
    cycles(100);
    reg_write(REG_BINV_TIMEOUT, 32'h100);

    // a hit by engine 3 makes Q more recent and heavier than P
    sharer_id = engines.lookup(3, 7, first_miss.vpn, 2'b01);
    cycles(60);
    drop_frame(held.ppn);
    drop_frame(spare.ppn);
    fill_way(choose_way(first_miss.ppn, evicts), first_miss, 0, 0);
    fill_way(choose_way(held.ppn, evicts), held, 1, 0);
    touch(first_miss.ppn, 3, first_miss, 1);
    if (way_at(8'h90, choose_way(second_miss.ppn, evicts)).ppn != held.ppn)
      fail("C-1: the model does not evict the refilled P");

    // engine 0 evicts P again while the flush is still in the port
    reg_read(REG_EVICTIONS, evictions);
    second_id = engines.lookup(0, 7, second_miss.vpn, 2'b01);
    start = now;
    value = evictions;
    while (value == evictions && now < start + 2000) reg_read(REG_EVICTIONS, value);
    if (value == evictions) fail("C-1: the second miss evicts nothing");
    if (iommu_slice_tb.eng_binv_valid !== 1'b1 || iommu_slice_tb.eng_binv_data[53:52] != BINV_FLUSH)
      fail("C-1: the full flush is no longer waiting in the port");

    // engine 1 takes the flush, then the completion of V, and acknowledges the flush
    flush_index = binv_log.size();
    engines.binv_ready_mode = 0;
    start = now;
    while (binv_log.size() == flush_index && now < start + 100) cycles(1);
    engines.binv_ready_mode = 2;
    if (binv_log.size() == flush_index || binv_log[flush_index].data[53:52] != BINV_FLUSH ||
        !binv_log[flush_index].data[1])
      fail("C-1: the first back-invalidation taken is not the full flush to engine 1");
    engines.tcpl_ready_mode = 0;
    engines.wait_lookup(refill_id, data);
    if (data[42:40] != STATUS_OK || data[37:10] != held.ppn) fail($sformatf("C-1: the refill of V returned %h", data));
    engines.wait_lookup(first_id, data);
    engines.wait_lookup(sharer_id, data);
    wait_flush_acknowledged(1, "C-1");

    // Out of quarantine, engine 1 holds V to P, so P must stay in the tracker until it
    // acknowledges a back-invalidation of V.
    expect_verdict(1, held.ppn, 2'b01, REASON_ALLOWED, 1);
    engines.binv_ready_mode = 0;
    wait_binv(flush_index + 1, BINV_PAGE, held.vpn, "C-1 eviction of the refilled P");
    found = 0;
    for (int i = flush_index + 1; i < binv_log.size(); i++)
      if (binv_log[i].data[53:52] != BINV_FLUSH && binv_log[i].data[51:16] == held.vpn && binv_log[i].data[1] &&
          binv_log[i].time_seen > lookup_results[refill_id].handshake_time)
        found = 1;
    if (!found) fail("C-1: engine 1 is not sent a back-invalidation of V after the completion that refilled P");
    cycles(20);
    expect_verdict(1, held.ppn, 2'b01, REASON_ALLOWED);
    ack_never[1] = 0;
    engines.wait_lookup(second_id, data);
    settle();
    expect_verdict(1, held.ppn, 2'b01, REASON_MISS);
  endtask

  // C-2: engine 1 times out again while its first full flush is sent but unanswered, so
  // the answer to that flush must not end its quarantine.
  task automatic second_timeout();
    page_t held;
    page_t miss;
    page_t heavy [7];
    bit [63:0] data;
    bit evicts;
    int way;
    int log_start;
    int miss_id;
    int evict_id;
    int timeouts_before;
    int timeouts;
    int flushes;
    longint start;

    // set 91 holds P for engine 1 and seven frames that ten engines share
    reg_write(REG_BINV_TIMEOUT, 32'h4);
    held = add_page(7, 36'h0_0070_0500, frame(8'h91, 0));
    miss = add_page(7, 36'h0_0070_0501, frame(8'h91, 1));
    install(1, held);
    for (int i = 0; i < 7; i++) begin
      heavy[i] = add_page(7, 36'h0_0070_0510 + 36'(i), frame(8'h91, 2 + i));
      for (int e = 2; e < 12; e++) install(e, heavy[i]);
    end
    way = choose_way(miss.ppn, evicts);
    if (way_at(8'h91, way).ppn != held.ppn) fail("C-2: the model does not evict P");
    settle();
    read_timeouts(1, timeouts_before);

    // engine 1's miss on Q evicts P, and the timeout sends engine 1 its first flush
    ack_never[1] = 1;
    log_start = binv_log.size();
    miss_id = engines.lookup(1, 7, miss.vpn, 2'b01);
    wait_binv(log_start, BINV_PAGE, held.vpn, "C-2 eviction of P");
    engines.tcpl_ready_mode = 2;
    wait_binv(log_start, BINV_FLUSH, 0, "C-2 first full flush");
    start = now;
    while (lookup_results[miss_id].valid_time == 0 && now < start + 500) cycles(1);
    if (lookup_results[miss_id].valid_time == 0) fail("C-2: the replayed miss on Q does not complete");
    fill_way(way, miss, 1, 0);
    if (way_at(8'h91, choose_way(held.ppn, evicts)).ppn != miss.ppn) fail("C-2: the model does not evict Q");

    // Engine 0's miss on P evicts Q. The back-invalidation waits behind the held
    // completion of Q and times out there, out of sight of the bench.
    evict_id = engines.lookup(0, 7, held.vpn, 2'b01);
    start = now;
    timeouts = timeouts_before;
    while (timeouts < timeouts_before + 2 && now < start + 3000) read_timeouts(1, timeouts);
    if (timeouts != timeouts_before + 2)
      fail($sformatf("C-2: engine 1 timed out %0d times, expected 2", timeouts - timeouts_before));
    timeout_seen(1, lookup_results[evict_id].accept_time, now);

    // the answer to the first flush, then the completion of Q
    wait_flush_acknowledged(1, "C-2 first flush");
    expect_verdict(1, miss.ppn, 2'b01, REASON_QUARANTINED);
    engines.tcpl_ready_mode = 0;
    engines.wait_lookup(miss_id, data);
    if (data[42:40] != STATUS_OK || data[37:10] != miss.ppn) fail($sformatf("C-2: the miss on Q returned %h", data));
    expect_verdict(1, miss.ppn, 2'b01, REASON_QUARANTINED);
    expect_register(REG_QUARANTINE, 32'h2, "QUARANTINE after engine 1 answered its first flush");

    // only the answer to the second flush ends the quarantine
    start = now;
    flushes = 0;
    while (flushes < 2 && now < start + 2000) begin
      cycles(1);
      flushes = 0;
      for (int i = log_start; i < binv_log.size(); i++)
        if (binv_log[i].data[53:52] == BINV_FLUSH && binv_log[i].data[1]) flushes++;
    end
    if (flushes < 2) fail("C-2: engine 1 is not sent a second full flush");
    cycles(20);
    expect_verdict(1, miss.ppn, 2'b01, REASON_QUARANTINED);
    ack_never[1] = 0;
    engines.wait_lookup(evict_id, data);
    settle();
    expect_register(REG_QUARANTINE, 0, "QUARANTINE after engine 1 answered its second flush");
    expect_verdict(1, miss.ppn, 2'b01, REASON_MISS);
  endtask

  // ------------------------------------------------------------------
  // alias: one frame under two VPNs and two contexts

  task automatic run_alias();
    bit [31:0] first_perms = with_engine(with_engine(32'h0, 2, 2'b01), 3, 2'b01);
    bit [31:0] second_perms = with_engine(with_engine(32'h0, 2, 2'b11), 4, 2'b01);
    bit [27:0] shared_ppn = frame(8'h61, 0);
    page_t first;
    page_t second;
    page_t third;
    page_t heavy [8];
    page_t narrow [8];
    page_t wide [8];
    way_t victim;
    int log_start;
    bit evicts;
    int way;
    bring_up();
    first = add_page(8, 36'h0_0080_0000, shared_ppn, first_perms, 1);
    second = add_page(9, 36'h0_0090_0000, shared_ppn, second_perms, 1);

    // DR-4: both mappings usable, permissions merged in the tracker
    expect_page(2, first, 2'b01, 2'b01);
    expect_page(2, second, 2'b10, 2'b11);
    expect_page(4, second, 2'b01, 2'b01);
    install(2, first, 1);
    install(2, second, 1, 2'b10);
    install(4, second, 1);
    expect_verdict(2, shared_ppn, 2'b10, REASON_ALLOWED, 1);
    expect_verdict(2, shared_ppn, 2'b01, REASON_ALLOWED, 1);
    expect_verdict(4, shared_ppn, 2'b01, REASON_ALLOWED, 1);
    expect_verdict(4, shared_ppn, 2'b10, REASON_NO_PERM);
    expect_verdict(5, shared_ppn, 2'b01, REASON_NO_PERM);

    // eviction of the aliased entry sends an alias flush to its engines
    for (int i = 0; i < 8; i++) heavy[i] = add_page(8, 36'h0_0080_0100 + 36'(i), frame(8'h61, 1 + i));
    for (int i = 0; i < 7; i++)
      for (int e = 10; e < 13; e++) install(e, heavy[i]);
    way = choose_way(heavy[7].ppn, evicts);
    victim = way_at(8'h61, way);
    if (victim.ppn != shared_ppn || victim.mask != 16'h0014 || !victim.alias_flag)
      fail("alias scenario: the model does not evict the aliased entry");
    install(13, heavy[7]);

    // case 1: invalidating the second mapping by VA drains the entry that holds the first
    install(3, first, 1);
    install(4, second, 1);
    way = way_of(shared_ppn);
    victim = way_at(8'h61, way);
    log_start = binv_log.size();
    unmap_page(9, second.vpn, 3);
    host.invalidate(HINV_BY_VA, 10, 9, second.vpn);
    host.wait_done();
    expect_eviction(log_start, victim);
    drop_frame(shared_ppn);
    expect_verdict(4, shared_ppn, 2'b01, REASON_MISS);
    expect_translation(4, 9, second.vpn, 2'b01, STATUS_PAGE_FAULT);

    // the same by context
    third = add_page(9, 36'h0_0090_0100, shared_ppn, second_perms, 1);
    install(3, first, 1);
    install(4, third, 1);
    victim = way_at(8'h61, way_of(shared_ppn));
    settle();
    log_start = binv_log.size();
    unmap_page(9, third.vpn, 3);
    host.invalidate(HINV_BY_CTX, 11, 9);
    host.wait_done();
    expect_eviction(log_start, victim);
    drop_frame(shared_ppn);
    expect_verdict(4, shared_ppn, 2'b01, REASON_MISS);
    install(3, first, 1);
    expect_verdict(4, shared_ppn, 2'b01, REASON_NO_PERM);

    // Permissions merged into an entry in each way of set 62. Engine 6 is already in the
    // mask and the alias flag is already set, so the wider permission is the only change.
    for (int i = 0; i < 8; i++) begin
      narrow[i] = add_page(8, 36'h0_0080_0200 + 36'(i), frame(8'h62, i), with_engine(0, 6, 2'b01), 1);
      wide[i] = add_page(9, 36'h0_0090_0200 + 36'(i), frame(8'h62, i), with_engine(0, 6, 2'b11), 1);
      install(6, narrow[i], 1);
    end
    for (int i = 0; i < 8; i++) begin
      install(6, wide[i], 1, 2'b10);
      expect_verdict(6, wide[i].ppn, 2'b10, REASON_ALLOWED, 1);
    end

    quarantined_alias();
  endtask

  // C-6: engine 0 never answers the alias flush of P and times out. Its own lookup of V
  // then puts it back into P's mask before its full flush has gone out, and a check
  // through its old mapping of W must still be refused.
  task automatic quarantined_alias();
    bit [27:0] shared_ppn = frame(8'h63, 0);
    bit [27:0] moved_ppn = frame(8'h64, 0);
    page_t old_mapping;
    page_t other_mapping;
    bit [63:0] data;
    int log_start;
    int refill_id;

    // engine 0 fills P through W, and engine 1's hit through V sets the alias flag
    reg_write(REG_BINV_TIMEOUT, 32'h4);
    old_mapping = add_page(8, 36'h0_0080_0300, shared_ppn);
    other_mapping = add_page(8, 36'h0_0080_0301, shared_ppn);
    install(0, old_mapping);
    install(1, other_mapping);
    settle();

    // the host moves W to Q, and engine 0 takes the alias flush but does not answer
    ack_never[0] = 1;
    log_start = binv_log.size();
    void'(map_page(8, old_mapping.vpn, 3, moved_ppn, 32'hFFFF_FFFF));
    host.invalidate(HINV_BY_VA, 12, 8, old_mapping.vpn);
    wait_binv(log_start, BINV_ALIAS, old_mapping.vpn, "C-6 alias flush of P");
    engines.binv_ready_mode = 2;

    // the timeout ends the drain, and engine 0's lookup of V refills P
    refill_id = engines.lookup(0, 8, other_mapping.vpn, 2'b01);
    host.wait_done(3000);
    engines.wait_lookup(refill_id, data);
    if (data[42:40] != STATUS_OK || data[37:10] != shared_ppn) fail($sformatf("C-6: the refill of V returned %h", data));
    expect_register(REG_QUARANTINE, 32'h1, "QUARANTINE after the timeout of engine 0");
    if (count_binv(log_start, BINV_FLUSH, 0) != 0) fail("C-6: engine 0 took its full flush before the check");
    expect_verdict(0, shared_ppn, 2'b11, REASON_QUARANTINED);

    engines.binv_ready_mode = 0;
    ack_never[0] = 0;
    settle();
    expect_register(REG_QUARANTINE, 0, "QUARANTINE after engine 0 answered its flush");
    expect_verdict(0, shared_ppn, 2'b01, REASON_ALLOWED);
    reg_write(REG_BINV_TIMEOUT, 32'h100);
  endtask

  // ------------------------------------------------------------------
  // hostinv: every kind of host invalidation in mid-traffic, DR-7 and case 2

  task automatic expect_hinv_status(int count, bit [5:0] tag);
    expect_register(REG_HINV_STATUS, {10'd0, tag, 16'(count)}, "HINV_STATUS");
  endtask

  task automatic run_hostinv();
    page_t other [8];
    page_t target;
    page_t slow;
    page_t delayed;
    bit [27:0] old_ppn;
    bit [27:0] new_ppn;
    bit [35:0] huge_vpn = 36'h0_0012_0000;
    bit [27:0] huge_ppn = 28'h030_0000;
    int id;
    int accepted;
    bit [63:0] data;
    bit [31:0] status;
    bring_up();
    for (int i = 0; i < 48; i++) pool.push_back(add_page(10, 36'h0_00A0_0000 + 36'(i), frame(8'hA0 + i % 16, 1 + i / 16)));
    traffic_first_engine = 0;
    traffic_last_engine = 7;
    start_traffic();
    cycles(500);

    // by VA, in mid-traffic
    target = pool[3];
    new_ppn = frame(8'hB0, 1);
    void'(map_page(10, target.vpn, 3, new_ppn, 32'hFFFF_FFFF));
    pool[3].ppn = new_ppn;
    host.invalidate(HINV_BY_VA, 1, 10, target.vpn);
    host.wait_done();
    expect_translation(12, 10, target.vpn, 2'b01, STATUS_OK, new_ppn, 2'b11);
    expect_hinv_status(1, 1);

    // by context
    for (int i = 0; i < 8; i++) begin
      other[i] = add_page(11, 36'h0_00B0_0000 + 36'(i), frame(8'hB1 + i, 1));
      expect_page(13, other[i], 2'b01);
    end
    for (int i = 0; i < 8; i++) other[i] = add_page(11, other[i].vpn, frame(8'hB1 + i, 2));
    host.invalidate(HINV_BY_CTX, 2, 11);
    host.wait_done();
    for (int i = 0; i < 8; i++) expect_page(13, other[i], 2'b01);
    expect_verdict(13, frame(8'hB1, 1), 2'b01, REASON_MISS);

    // by physical page
    target = pool[5];
    old_ppn = target.ppn;
    new_ppn = frame(8'hB0, 2);
    void'(map_page(10, target.vpn, 3, new_ppn, 32'hFFFF_FFFF));
    pool[5].ppn = new_ppn;
    host.invalidate(HINV_BY_PPN, 3, 0, 0, old_ppn);
    host.wait_done();
    expect_translation(14, 10, target.vpn, 2'b01, STATUS_OK, new_ppn, 2'b11);

    // all
    target = pool[7];
    new_ppn = frame(8'hB0, 3);
    void'(map_page(10, target.vpn, 3, new_ppn, 32'hFFFF_FFFF));
    pool[7].ppn = new_ppn;
    host.invalidate(HINV_ALL, 4);
    host.wait_done();
    expect_translation(15, 10, target.vpn, 2'b01, STATUS_OK, new_ppn, 2'b11);
    expect_hinv_status(4, 4);

    // a slow drain keeps the invalidation busy and hinv_ready low
    slow = add_page(10, 36'h0_00A0_0100, frame(8'hB9, 1));
    expect_page(15, slow, 2'b01);
    cycles(100);
    ack_never[15] = 1;
    host.invalidate(HINV_BY_PPN, 5, 0, 0, slow.ppn);
    host.invalidate(HINV_BY_VA, 6, 10, pool[0].vpn);
    cycles(100);
    accepted = host.accepted;
    reg_read(REG_HINV_STATUS, status);
    if (!status[31] || status[15:0] != 4) fail($sformatf("HINV_STATUS %h while a drain is open, expected busy", status));
    expect_register(REG_STATUS, 32'h2, "STATUS while a host invalidation is busy", 32'h2);
    if (host.accepted != accepted || iommu_slice_tb.hinv_ready === 1'b1)
      fail("hinv_ready high while an invalidation is in progress");
    ack_never[15] = 0;
    host.wait_done();
    expect_hinv_status(6, 6);
    stop_traffic();
    settle();

    // DR-7: the leaf read of a walk returns after a host invalidation moved the page
    memory.latency_min = 4;
    memory.latency_max = 8;
    delayed = add_page(10, 36'h0_00A0_0200, frame(8'hBA, 1));
    memory.held[delayed.leaf] = 1;
    id = engines.lookup(3, 10, delayed.vpn, 2'b01);
    while (!memory.reads_of.exists(delayed.leaf)) cycles(1);
    new_ppn = frame(8'hBA, 2);
    void'(map_page(10, delayed.vpn, 3, new_ppn, 32'hFFFF_FFFF));
    host.invalidate(HINV_BY_VA, 7, 10, delayed.vpn);
    host.wait_done();
    cycles(20);
    memory.release_address(delayed.leaf);
    engines.wait_lookup(id, data);
    if (data[42:40] != STATUS_OK || data[37:10] != new_ppn)
      fail($sformatf("DR-7: walk whose leaf returned after the invalidation completed %h, expected frame %0h", data, new_ppn));
    expect_verdict(3, frame(8'hBA, 1), 2'b01, REASON_MISS);
    expect_translation(4, 10, delayed.vpn, 2'b01, STATUS_OK, new_ppn, 2'b11);

    // case 2: a 2 MiB page with 100 frames in the tracker, its engine checking throughout
    void'(map_page(12, huge_vpn, 2, huge_ppn, all_engines(2'b11)));
    for (int i = 0; i < 100; i++) begin
      id = engines.lookup(2, 12, huge_vpn + 36'(i), 2'b01);
      while (id == 0) begin
        cycles(1);
        id = engines.lookup(2, 12, huge_vpn + 36'(i), 2'b01);
      end
    end
    settle();
    traffic_first_engine = 2;
    traffic_last_engine = 2;
    traffic_lookup_percent = 0;
    traffic_check_percent = 90;
    start_traffic();
    cycles(50);
    host.invalidate(HINV_BY_VA, 8, 12, huge_vpn + 36'd50);
    host.wait_done(3500);
    stop_traffic();
    settle();
    expect_register(REG_QUARANTINE, 0, "QUARANTINE after invalidating the 2 MiB page");
    expect_register(REG_TIMEOUTS0, 0, "TIMEOUTS0 after invalidating the 2 MiB page");
    expect_verdict(2, huge_ppn + 28'd10, 2'b01, REASON_MISS);
  endtask

  // ------------------------------------------------------------------
  // rekey: each TLB way under traffic

  task automatic run_rekey();
    bit [31:0] data;
    longint start;
    bring_up();
    for (int i = 0; i < 96; i++) pool.push_back(add_page(13, 36'h0_00D0_0000 + 36'(i) * 36'h3, frame(i, 3)));
    start_traffic();
    cycles(400);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        stop_traffic();
        settle();
      end
      for (int way = 0; way < 4; way++) begin
        reg_write(REG_KEY_LO, $urandom());
        reg_write(REG_KEY_HI, $urandom());
        reg_write(REG_REKEY, 32'h8000_0000 | 32'(way));
        reg_read(REG_REKEY, data);
        if (!data[31] || data[1:0] != 2'(way)) fail($sformatf("REKEY reads %h right after starting way %0d", data, way));
        expect_register(REG_STATUS, 32'h4, "STATUS during a rekey", 32'h4);
        reg_write(REG_REKEY, 32'h8000_0000 | 32'((way + 1) % 4));
        start = now;
        do begin
          reg_read(REG_REKEY, data);
        end while (data[31] && now < start + 5000);
        if (data[31] || data[1:0] != 2'(way))
          fail($sformatf("REKEY reads %h after the flush of way %0d (a write while busy must be dropped)", data, way));
      end
    end

    // with every way flushed, each page must be walked again
    for (int i = 0; i < 16; i++) begin
      int reads_before = memory.reads_of.exists(pool[i].leaf) ? memory.reads_of[pool[i].leaf] : 0;
      expect_page(i, pool[i], 2'b01);
      if (!memory.reads_of.exists(pool[i].leaf) || memory.reads_of[pool[i].leaf] != reads_before + 1)
        fail($sformatf("lookup of vpn %0h hit the TLB after every way was rekeyed", pool[i].vpn));
    end

    // Keys that cancel each way's own constant give all four ways one index function, so
    // pages that share a row in one way share it in all four.
    for (int way = 0; way < 4; way++) begin
      start_rekey(way);
      wait_rekey();
    end
    rekey_fills();
    bank_starvation();
  endtask

  function automatic bit [63:0] common_key(int way);
    return {12'd0, WAY_CONSTANTS[way]};
  endfunction

  task automatic start_rekey(int way);
    reg_write(REG_KEY_LO, common_key(way)[31:0]);
    reg_write(REG_KEY_HI, common_key(way)[63:32]);
    reg_write(REG_REKEY, 32'h8000_0000 | 32'(way));
  endtask

  task automatic wait_rekey();
    bit [31:0] data;
    longint start = now;
    do begin
      reg_read(REG_REKEY, data);
    end while (data[31] && now < start + 5000);
    if (data[31]) fail("REKEY still busy 5000 cycles after it started");
  endtask

  // A miss whose row is taken in every other way while way w is flushed must still fill
  // around it, so that its replay and the next lookup hit and the leaf is read once. Each
  // flush rewrites the same key, so the group's row stays where it was.
  task automatic rekey_fills();
    page_t group [$];
    bit [8:0] row;
    int next_member = 0;
    longint start;
    int filled = 0;
    for (int n = 0; group.size() < 72; n++) begin
      bit [35:0] vpn = 36'h0_00D4_0000 + 36'(n);
      if (n == 0) row = tlb_index(13, vpn, common_key(0), 0);
      if (tlb_index(13, vpn, common_key(0), 0) == row)
        group.push_back(add_page(13, vpn, frame(8'hC0 + group.size() % 32, 10 + group.size() / 32)));
    end
    for (int i = 0; i < 4; i++) expect_page(i, group[next_member++], 2'b01);
    for (int round = 0; round < 8; round++) begin
      int way = round % 4;
      start_rekey(way);
      start = now;
      while (now < start + 240 && next_member < group.size() - 2) begin
        page_t page = group[next_member++];
        int reads_before = memory.reads_of.exists(page.leaf) ? memory.reads_of[page.leaf] : 0;
        expect_page(round, page, 2'b01);
        expect_page(round + 8, page, 2'b01);
        if (memory.reads_of[page.leaf] != reads_before + 1)
          fail($sformatf("vpn %0h missed while way %0d was flushed and read its leaf %0d times", page.vpn, way,
                         memory.reads_of[page.leaf] - reads_before));
        filled++;
      end
      wait_rekey();

      // the flushed way's row is empty again
      repeat (2) if (next_member < group.size()) expect_page(0, group[next_member++], 2'b01);
    end
    note($sformatf("%0d fills checked while a way was flushed", filled));
  endtask

  // Lookups of one TLB bank on every cycle must not hold off the fills of that bank. Six
  // misses of the bank join the stream, so that their fills fill the TLB write queue. Each
  // write waits at most eight cycles before lookups are held, and then for the lookups
  // already past issue, so each miss may take 16 cycles more for every fill ahead of it and
  // its own, over the same miss without the stream.
  task automatic bank_starvation();
    localparam int MISSES = 6;
    page_t stream [$];
    page_t misses [$];
    bit [63:0] data;
    int ids [$];
    int id;
    int reference;
    int latency;
    int worst = 0;
    bit waiting;
    longint start;
    for (int n = 0; stream.size() < 16 || misses.size() < MISSES + 1; n++) begin
      bit [35:0] vpn = 36'h0_00D6_0000 + 36'(n);
      if (tlb_index(13, vpn, common_key(0), 0) < 9'h100) begin
        page_t page = add_page(13, vpn, frame(8'hE0 + n % 16, 12 + n / 16));
        if (stream.size() < 16) stream.push_back(page);
        else misses.push_back(page);
      end
    end
    memory.latency_min = 8;
    memory.latency_max = 8;
    foreach (stream[i]) expect_page(0, stream[i], 2'b01);
    settle();

    engines.translate(0, misses[0].context_id, misses[0].vpn, 2'b01, data, id);
    reference = int'(lookup_results[id].valid_time - lookup_results[id].accept_time);
    settle();

    bank_stream_on = 1;
    fork
      while (bank_stream_on) begin
        while (engines.lookup_queue.size() < 4) begin
          void'(engines.lookup(1 + bank_stream_issued % 15, 13, stream[bank_stream_issued % 16].vpn, 2'b01));
          bank_stream_issued++;
        end
        cycles(1);
      end
    join_none
    cycles(100);
    for (int i = 1; i <= MISSES; i++) ids.push_back(engines.lookup(0, 13, misses[i].vpn, 2'b01));
    start = now;
    do begin
      cycles(1);
      waiting = 0;
      foreach (ids[i]) if (lookup_results[ids[i]].valid_time == 0) waiting = 1;
    end while (waiting && now < start + 3000);
    bank_stream_on = 0;
    foreach (ids[i]) begin
      engines.wait_lookup(ids[i], data);
      latency = int'(lookup_results[ids[i]].valid_time - lookup_results[ids[i]].accept_time);
      if (latency > worst) worst = latency;
    end
    note($sformatf("bank stream: slowest miss %0d cycles, %0d without the stream, %0d lookups streamed", worst,
                   reference, bank_stream_issued));
    if (waiting || worst > reference + 16 * (MISSES + 1))
      fail($sformatf("misses under lookups of their TLB bank took up to %0d cycles, %0d without them", worst, reference));
    memory.latency_min = 4;
    memory.latency_max = 12;
  endtask

  // ------------------------------------------------------------------
  // ring: register access, forwarding, back-pressure and a ring reset alone

  task automatic run_ring();
    bit [7:0] unmapped [8] = '{8'h07, 8'h0B, 8'h0F, 8'h15, 8'h17, 8'h1E, 8'h80, 8'hFF};
    bit [31:0] data;
    bit [47:0] packet;
    bit [31:0] key_before;
    bit [31:0] key_racing;
    int ids [$];
    int id;
    int completed;
    bring_up();
    for (int i = 0; i < 32; i++) pool.push_back(add_page(14, 36'h0_00E0_0000 + 36'(i), frame(8'hE0 + i % 8, 1 + i / 8)));
    start_traffic();

    expect_register(REG_ID, ID_VALUE, "ID");
    reg_write(REG_KEY_LO, 32'hA5A5_0F0F);
    reg_write(REG_KEY_HI, 32'h1234_5678);
    expect_register(REG_KEY_LO, 32'hA5A5_0F0F, "KEY_LO");
    expect_register(REG_KEY_HI, 32'h1234_5678, "KEY_HI");
    reg_write(REG_BINV_TIMEOUT, 32'hFFFF_1234);
    expect_register(REG_BINV_TIMEOUT, 32'h1234, "BINV_TIMEOUT");
    reg_write(REG_BINV_TIMEOUT, 32'h100);
    reg_write(REG_CTX_BASE, 32'hF000_0000 | 32'(ctx_base));
    ctx_base_register = ctx_base;
    expect_register(REG_CTX_BASE, 32'(ctx_base), "CTX_BASE");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h3, "CONTROL");
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_QUARANTINE, 32'hFFFF);
    expect_register(REG_QUARANTINE, 0, "QUARANTINE after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hDEAD_BEEF);
      expect_register(unmapped[i], 0, $sformatf("unmapped %h", unmapped[i]));
    end

    // requests for other nodes and responses pass through
    for (int hops = 1; hops < 64; hops += 13) begin
      ids.push_back(ring.send(pack_ring(6'(hops), RING_READ, REG_ID, 32'h0)));
      ids.push_back(ring.send(pack_ring(6'(hops), RING_WRITE, REG_KEY_LO, 32'h0BAD_0BAD)));
    end
    ids.push_back(ring.send(pack_ring(6'd63, RING_WRITE, REG_CONTROL, 32'h0)));
    ids.push_back(ring.send(pack_ring(6'd0, RING_READ_RESP, REG_ID, 32'h1111_2222)));
    ids.push_back(ring.send(pack_ring(6'd5, RING_WRITE_RESP, REG_KEY_HI, 32'h3333_4444)));
    ids.push_back(ring.send(pack_ring(6'd63, RING_READ_RESP, REG_LOOKUPS, 32'h5555_6666)));
    foreach (ids[i]) ring.wait_answer(ids[i], packet);
    expect_register(REG_KEY_LO, 32'hA5A5_0F0F, "KEY_LO after forwarded writes");
    expect_register(REG_CONTROL, 32'h3, "CONTROL after forwarded writes");

    // back-pressure on ring_out
    ring.out_ready_mode = 2;
    ids.delete();
    for (int i = 0; i < 4; i++) ids.push_back(ring.send(pack_ring(6'd2, RING_READ, 8'(i), 32'h0)));
    ids.push_back(ring.send(pack_ring(6'd0, RING_READ, REG_KEY_HI, 32'h0)));
    repeat (60) @(posedge iommu_slice_tb.ring_clk);
    ring.out_ready_mode = 1;
    foreach (ids[i]) ring.wait_answer(ids[i], packet);
    if (packet[31:0] != 32'h1234_5678) fail($sformatf("KEY_HI read under back-pressure returned %h", packet[31:0]));
    ring.out_ready_mode = 0;

    // ring reset alone, with a write racing it and a read offered when it ends
    key_before = 32'hA5A5_0F0F;
    key_racing = 32'h7777_8888;
    completed = scoreboard.treq_handshakes;
    ids.delete();
    ids.push_back(ring.send(pack_ring(6'd3, RING_READ, REG_ID, 32'h0)));
    ids.push_back(ring.send(pack_ring(6'd0, RING_WRITE, REG_KEY_LO, key_racing)));
    repeat (2) @(posedge iommu_slice_tb.ring_clk);
    #($urandom_range(4000, 500) / 1000.0);
    iommu_slice_tb.ring_rst_n = 0;
    ring.forgive_pending();
    repeat (3) @(posedge iommu_slice_tb.ring_clk);
    id = ring.send(pack_ring(6'd0, RING_READ, REG_KEY_LO, 32'h0));
    repeat (10) @(posedge iommu_slice_tb.ring_clk);
    #($urandom_range(4000, 500) / 1000.0);
    iommu_slice_tb.ring_rst_n = 1;
    ring.wait_answer(id, packet);
    if (packet[31:0] != key_before && packet[31:0] != key_racing)
      fail($sformatf("KEY_LO reads %h after a ring reset, expected %h or %h", packet[31:0], key_before, key_racing));
    if (scoreboard.treq_handshakes == completed) fail("core traffic stopped during the ring reset");
    expect_register(REG_KEY_HI, 32'h1234_5678, "KEY_HI after a ring reset");
    reg_write(REG_KEY_LO, key_before);
    expect_register(REG_KEY_LO, key_before, "KEY_LO after a ring reset");
    stop_traffic();
  endtask

  // ------------------------------------------------------------------
  // reset: a core reset alone in mid-traffic, then a ring reset alone

  task automatic run_reset();
    page_t held_page;
    bit [31:0] data;
    bit [47:0] packet;
    int ring_id;
    int status_id;
    int lookup_id;
    int check_id;
    bit [63:0] completion;
    bit [15:0] verdict;
    int reads;
    bring_up();
    for (int i = 0; i < 48; i++) pool.push_back(add_page(15, 36'h0_00F0_0000 + 36'(i), frame(8'hF0 + i % 12, 1 + i / 12)));
    ack_delay_min = 20;
    ack_delay_max = 80;
    memory.latency_min = 30;
    memory.latency_max = 90;
    start_traffic();
    cycles(800);
    for (int i = 0; i < 6; i++) host.invalidate(HINV_BY_PPN, 6'(i + 1), 0, 0, pool[i].ppn);
    host.wait_done();
    cycles(150);

    // the reset falls at a random phase in mid-traffic
    for (int e = 0; e < 16; e++) ack_never[e] = 1;
    ring_id = ring.send(pack_ring(6'd0, RING_READ, REG_ID, 32'h0));
    random_phase();
    iommu_slice_tb.core_rst_n = 0;
    cycles(30);
    stop_traffic();
    random_phase();
    iommu_slice_tb.core_rst_n = 1;
    lookup_id = engines.lookup(1, 15, pool[20].vpn, 2'b01);
    check_id = engines.check(1, pool[20].ppn, 2'b01);
    status_id = ring.send(pack_ring(6'd0, RING_READ, REG_STATUS, 32'h0));
    wait_sweep();

    // first cycle after the sweep: both are taken and answered DISABLED
    engines.wait_lookup(lookup_id, completion);
    engines.wait_check(check_id, verdict);
    if (completion[42:40] != STATUS_DISABLED) fail($sformatf("first lookup after reset completed %h", completion));
    if (verdict[15:13] != REASON_DISABLED) fail($sformatf("first check after reset got %h", verdict));
    if (lookup_results[lookup_id].accept_time != scoreboard.sweep_end &&
        check_results[check_id].accept_time != scoreboard.sweep_end)
      fail("neither request was accepted in the first cycle after the sweep");

    // a register access waits while the core is in reset and goes ahead during the sweep
    ring.wait_answer(ring_id, packet);
    if (packet[31:0] != ID_VALUE) fail($sformatf("register read across the core reset returned %h", packet[31:0]));
    if (ring.answers[ring_id].core_time > scoreboard.fall_edge + 4 &&
        ring.answers[ring_id].core_time < scoreboard.rise_edge + 2)
      fail("register read answered while the core was in reset");
    ring.wait_answer(status_id, packet);
    if (ring.answers[status_id].core_time < scoreboard.sweep_end && packet[0] != 1'b1)
      fail($sformatf("STATUS %h read during the sweep", packet[31:0]));

    // registers back at their reset values, every engine quarantined
    expect_register(REG_QUARANTINE, 32'hFFFF, "QUARANTINE after core reset");
    expect_register(REG_CONTROL, 0, "CONTROL after core reset");
    expect_register(REG_CTX_BASE, 0, "CTX_BASE after core reset");
    expect_register(REG_BINV_TIMEOUT, 32'h100, "BINV_TIMEOUT after core reset");
    expect_register(REG_HINV_STATUS, 0, "HINV_STATUS after core reset");
    expect_register(REG_LOOKUPS, 1, "LOOKUPS after core reset");
    expect_register(REG_CHECKS, 1, "CHECKS after core reset");
    if (binv_log.size() == 0 || binv_log[binv_log.size() - 1].data[53:52] != BINV_FLUSH ||
        binv_log[binv_log.size() - 1].data[15:0] != 16'hFFFF)
      fail("no full flush to every engine after the core reset");
    reg_write(REG_CTX_BASE, 32'(ctx_base));
    reg_write(REG_CONTROL, 32'h3);

    // stale acknowledgments are ignored until each engine acknowledges the flush
    held_page = pool[30];
    expect_verdict(5, held_page.ppn, 2'b01, REASON_QUARANTINED);
    engines.inject_ack(12, 6'd9, 0);
    for (int e = 0; e < 16; e++) if (e != 5) ack_never[e] = 0;
    settle();
    expect_verdict(5, held_page.ppn, 2'b01, REASON_QUARANTINED);
    expect_register(REG_QUARANTINE, 32'h20, "QUARANTINE with engine 5 still owing its flush");
    ack_never[5] = 0;
    settle();
    expect_register(REG_QUARANTINE, 0, "QUARANTINE after every flush acknowledgment");
    expect_verdict(5, held_page.ppn, 2'b01, REASON_MISS);
    reads = memory.ar_reads_total();
    expect_page(5, held_page, 2'b01);
    if (memory.ar_reads_total() == reads) fail("first lookup after the core reset was not walked");
    expect_verdict(5, held_page.ppn, 2'b01, REASON_ALLOWED, 1);

    // ring reset alone, with a packet offered when it ends
    start_traffic();
    cycles(200);
    #($urandom_range(4000, 500) / 1000.0);
    iommu_slice_tb.ring_rst_n = 0;
    ring.forgive_pending();
    repeat (4) @(posedge iommu_slice_tb.ring_clk);
    ring_id = ring.send(pack_ring(6'd0, RING_READ, REG_CONTROL, 32'h0));
    repeat (6) @(posedge iommu_slice_tb.ring_clk);
    #($urandom_range(4000, 500) / 1000.0);
    iommu_slice_tb.ring_rst_n = 1;
    ring.wait_answer(ring_id, packet);
    if (packet[31:0] != 32'h3) fail($sformatf("first register read after the ring reset returned %h", packet[31:0]));
    cycles(300);
    stop_traffic();
    settle();

    // ring reset alone in scan mode, where the pin drives the node's reset directly
    iommu_slice_tb.scan_mode = 1;
    ring.scan_mode = 1;
    repeat (2) @(posedge iommu_slice_tb.ring_clk);
    iommu_slice_tb.ring_rst_n = 0;
    ring.forgive_pending();
    repeat (6) @(posedge iommu_slice_tb.ring_clk);
    iommu_slice_tb.ring_rst_n = 1;
    expect_register(REG_CONTROL, 32'h3, "CONTROL after a ring reset in scan mode");
    expect_page(7, pool[40], 2'b01);
    iommu_slice_tb.scan_mode = 0;
    ring.scan_mode = 0;
  endtask

  // ------------------------------------------------------------------
  // queue: DR-1, DR-2 and DR-6

  task automatic run_queue();
    page_t crowd [8];
    page_t near [8];
    page_t far [8];
    page_t steady [8];
    page_t first_set [8];
    page_t second_set [8];
    page_t third_set [8];
    page_t parked_page;
    page_t page;
    bit [63:0] data;
    bit [15:0] verdict;
    int ids [$];
    int check_ids [$];
    longint first;
    int id;
    int waiting_id;
    int log_start;
    bring_up();

    // DR-1: four lookups then four checks, all to one tracker set
    for (int i = 0; i < 8; i++) begin
      crowd[i] = add_page(16, 36'h0_0100_0000 + 36'(i), frame(8'hC1, i));
      install(i, crowd[i]);
    end
    settle();
    for (int round = 0; round < 6; round++) begin
      ids.delete();
      check_ids.delete();
      for (int i = 0; i < 4; i++) ids.push_back(engines.lookup(8 + round + i, 16, crowd[i + round % 4].vpn, 2'b01));
      cycles(3 + round % 3);
      for (int i = 0; i < 4; i++) check_ids.push_back(engines.check(i, crowd[i].ppn, 2'b01, 1));
      foreach (ids[i]) engines.wait_lookup(ids[i], data);
      foreach (check_ids[i]) engines.wait_check(check_ids[i], verdict);
      settle();
      cycles(30);
      id = engines.check(round % 8, crowd[round % 8].ppn, 2'b01, 1);
      engines.wait_check(id, verdict);
      if (check_results[id].valid_time - check_results[id].accept_time > 7)
        fail($sformatf("DR-1: check after the burst took %0d cycles",
                       check_results[id].valid_time - check_results[id].accept_time));
    end

    // DR-2: one lookup a cycle, each setting a new mask bit
    ids.delete();
    for (int i = 0; i < 60; i++) ids.push_back(engines.lookup(1 + i % 15, 16, crowd[4 + i / 15].vpn, 2'b01));
    first = scoreboard.treq_handshakes;
    foreach (ids[i]) engines.wait_lookup(ids[i], data);
    if (lookup_results[ids[59]].accept_time - lookup_results[ids[0]].accept_time != 59)
      fail($sformatf("DR-2: 60 lookups with new mask bits took %0d cycles to accept",
                     lookup_results[ids[59]].accept_time - lookup_results[ids[0]].accept_time + 1));
    settle();

    // Checks one a cycle, alternating between sets E2, EA and F2, which fill all eight ways.
    // Those of E2 and EA set new mask bits, so writes of both sets to one way wait in the
    // write queue together, one of them in a spare, while every check reads all eight ways.
    // Engine 0 is already in the masks of F2, whose checks write nothing and read past the
    // waiting writes.
    for (int i = 0; i < 8; i++) steady[i] = add_page(16, 36'h0_0100_0400 + 36'(i), frame(8'hF2, 16 + i));
    for (int i = 0; i < 8; i++) begin
      near[i] = add_page(16, 36'h0_0100_0200 + 36'(i), frame(8'hE2, i));
      far[i] = add_page(16, 36'h0_0100_0300 + 36'(i), frame(8'hEA, 8 + i));
      install(0, near[i]);
      install(0, far[i]);
    end
    for (int i = 0; i < 8; i++) install(0, steady[i]);
    check_ids.delete();
    for (int e = 1; e < 16; e++)
      for (int i = 0; i < 8; i++) begin
        check_ids.push_back(engines.check(e, near[i].ppn, 2'b01));
        check_ids.push_back(engines.check(e, far[i].ppn, 2'b01));
        check_ids.push_back(engines.check(0, steady[i].ppn, 2'b01, 1));
      end
    foreach (check_ids[i]) begin
      engines.wait_check(check_ids[i], verdict);
      if (verdict[15:13] != REASON_ALLOWED)
        fail($sformatf("check %0d of the alternating burst got %s", i, reason_name(verdict[15:13])));
    end
    settle();

    // the burst leaves the ranks of F2 in the order of its last checks
    for (int e = 1; e < 16; e++)
      for (int i = 0; i < 8; i++) begin
        touch(near[i].ppn, e, near[i], 0);
        touch(far[i].ppn, e, far[i], 0);
        touch(steady[i].ppn, 0, steady[i], 0);
      end
    install(0, add_page(16, 36'h0_0100_0408, frame(8'hF2, 24)));

    // A write held in a spare must not show in the compare of another set. For each way, a
    // check by a new engine on set 90 waits in that way's register while the next one, on
    // set 98, takes a spare. The checks of set A0 that follow read the same way of their
    // own set as long as the spare waits, and must find their frame there.
    for (int i = 0; i < 8; i++) begin
      first_set[i] = add_page(16, 36'h0_0100_0500 + 36'(i), frame(8'h90, 32 + i));
      second_set[i] = add_page(16, 36'h0_0100_0600 + 36'(i), frame(8'h98, 40 + i));
      third_set[i] = add_page(16, 36'h0_0100_0700 + 36'(i), frame(8'hA0, 48 + i));
      install(0, first_set[i]);
      install(0, second_set[i]);
      install(0, third_set[i]);
    end
    for (int round = 0; round < 16; round++) begin
      int way = round % 8;
      int engine = 1 + round;
      bit [27:0] first_frame;
      bit [27:0] second_frame;
      bit [27:0] third_frame;
      for (int i = 0; i < 8; i++) begin
        if (way_of(first_set[i].ppn) == way) first_frame = first_set[i].ppn;
        if (way_of(second_set[i].ppn) == way) second_frame = second_set[i].ppn;
        if (way_of(third_set[i].ppn) == way) third_frame = third_set[i].ppn;
      end
      check_ids.delete();
      repeat (2) check_ids.push_back(engines.check(0, third_frame, 2'b01, 1));
      check_ids.push_back(engines.check(engine % 16, first_frame, 2'b01));
      check_ids.push_back(engines.check(engine % 16, second_frame, 2'b01));
      repeat (6) check_ids.push_back(engines.check(0, third_frame, 2'b01, 1));
      foreach (check_ids[i]) begin
        engines.wait_check(check_ids[i], verdict);
        if (verdict[15:13] != REASON_ALLOWED)
          fail($sformatf("spare write round %0d (way %0d): check %0d got %s", round, way, i,
                         reason_name(verdict[15:13])));
      end
      touch(first_frame, engine % 16, first_set[0], 0);
      touch(second_frame, engine % 16, second_set[0], 0);
      for (int k = 0; k < 8; k++) touch(third_frame, 0, third_set[0], 0);
      settle();
    end

    // C-5: lookups that set new mask bits in one set, each followed by checks of that set
    // by engine 0, all back to back, so that every way is read in every cycle while the
    // writes wait. Each completion and verdict must be that of the operations one at a time.
    ids.delete();
    check_ids.delete();
    for (int e = 1; e < 16; e++)
      for (int i = 0; i < 8; i++) begin
        ids.push_back(engines.lookup(e, 16, third_set[(i + e) % 8].vpn, 2'b01));
        repeat (2) check_ids.push_back(engines.check(0, third_set[(i + 3) % 8].ppn, 2'b01, 1));
      end
    foreach (ids[i]) begin
      engines.wait_lookup(ids[i], data);
      if (data[42:40] != STATUS_OK || data[37:10] != third_set[(i % 8 + i / 8 + 1) % 8].ppn)
        fail($sformatf("C-5: lookup %0d completed %h", i, data));
    end
    foreach (check_ids[i]) begin
      engines.wait_check(check_ids[i], verdict);
      if (verdict[15:13] != REASON_ALLOWED) fail($sformatf("C-5: check %0d got %s", i, reason_name(verdict[15:13])));
    end
    settle();

    // DR-6: a lookup reads a draining entry just before the drain ends
    for (int offset = -10; offset <= 4; offset += 2) begin
      int set = 8'hC2 + (offset + 10) / 2;
      bit evicts;
      parked_page = add_page(16, 36'h0_0101_0000 + 36'(set) * 36'h10, frame(set, 0));
      install(6, parked_page);
      for (int i = 1; i < 8; i++) begin
        page = add_page(16, 36'h0_0101_0000 + 36'(set) * 36'h10 + 36'(i), frame(set, i));
        install(8, page);
        install(9, page);
      end
      page = add_page(16, 36'h0_0101_0000 + 36'(set) * 36'h10 + 36'd8, frame(set, 8));
      if (way_at(8'(set), choose_way(page.ppn, evicts)).ppn != parked_page.ppn)
        fail("DR-6 scenario: the model does not evict the page of engine 6");
      ack_never[6] = 1;
      ack_delay_min = 0;
      ack_delay_max = 0;
      log_start = binv_log.size();
      waiting_id = engines.lookup(10, 16, page.vpn, 2'b01);
      wait_binv(log_start, BINV_PAGE, parked_page.vpn, "DR-6 eviction");
      cycles(20);
      if (offset < 0) begin
        id = engines.lookup(11, 16, parked_page.vpn, 2'b01);
        cycles(-offset);
        ack_never[6] = 0;
      end else begin
        ack_never[6] = 0;
        cycles(offset);
        id = engines.lookup(11, 16, parked_page.vpn, 2'b01);
      end
      engines.wait_lookup(id, data);
      engines.wait_lookup(waiting_id, data);
      ack_delay_min = 2;
      ack_delay_max = 12;
      settle();
    end

    // DR-6: a miss races the end of a walk to the same page. The leaf must be read once.
    memory.latency_min = 40;
    memory.latency_max = 40;
    for (int offset = -8; offset <= 4; offset++) begin
      longint read_time;
      int first_id;
      page = add_page(16, 36'h0_0102_0000 + 36'(offset + 8) * 36'h200, frame(8'hD0 + offset + 8, 1));
      first_id = engines.lookup(12, 16, page.vpn, 2'b01);
      while (!memory.reads_of.exists(page.leaf)) cycles(1);
      read_time = memory.read_time[page.leaf];
      while (now < read_time + 40 + offset) cycles(1);
      id = engines.lookup(13, 16, page.vpn, 2'b10);
      engines.wait_lookup(first_id, data);
      if (data[37:10] != page.ppn) fail($sformatf("DR-6 walk race: first lookup returned %h", data));
      engines.wait_lookup(id, data);
      if (data[37:10] != page.ppn) fail($sformatf("DR-6 walk race: second lookup returned %h", data));
      if (memory.reads_of[page.leaf] != 1)
        fail($sformatf("DR-6 walk race at offset %0d: the leaf was read %0d times", offset, memory.reads_of[page.leaf]));
    end

    // The same with a stream of lookups of the page across the end of its walk, one every
    // cycle for 40 cycles. They hold the fill's bank, so the fill waits in the write queue
    // until the stream ends while later lookups of the page read past it.
    for (int race = 0; race < 120; race++) begin
      longint read_time;
      page = add_page(16, 36'h0_0103_0000 + 36'(race) * 36'h200, frame(8'h10 + race, 1));
      ids.delete();
      ids.push_back(engines.lookup(12, 16, page.vpn, 2'b01));
      while (!memory.reads_of.exists(page.leaf)) cycles(1);
      read_time = memory.read_time[page.leaf];
      while (now < read_time + 36) cycles(1);
      for (int step = 0; step < 40; step++) begin
        ids.push_back(engines.lookup(13 + step % 3, 16, page.vpn, 2'b01));
        cycles(1);
      end
      foreach (ids[i]) begin
        engines.wait_lookup(ids[i], data);
        if (data[37:10] != page.ppn) fail($sformatf("lookup stream on vpn %0h: lookup %0d returned %h", page.vpn, i, data));
      end
      if (memory.reads_of[page.leaf] != 1)
        fail($sformatf("lookup stream on vpn %0h: the leaf was read %0d times", page.vpn, memory.reads_of[page.leaf]));
    end
    memory.latency_min = 4;
    memory.latency_max = 12;
  endtask

  // ------------------------------------------------------------------
  // random: mixed traffic of every kind with the scoreboard's safety checks

  task automatic run_random();
    bit [27:0] frames [$];
    longint stop_at;
    int change = 0;
    // Host invalidations here follow each other about 1,000 cycles apart and hold
    // lookups for 1,500 cycles each, and the specification bounds no lookup's wait
    // for them, so only a hang is judged.
    lookup_limit = 20000;
    bring_up();
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 40; i++) begin
        page_t page = add_page(16'(20 + c), 36'h0_0200_0000 + 36'(c) * 36'h1_0000 + 36'(i),
                               frame(8'h20 + (i + 7 * c) % 24, c * 40 + i),
                               $urandom() | 32'h5555_5555);
        pool.push_back(page);
        frames.push_back(page.ppn);
      end
    for (int i = 0; i < 2; i++) begin
      bit [27:0] shared_ppn = frame(8'h40 + i, 0);
      pool.push_back(add_page(20, 36'h0_0210_0000 + 36'(i), shared_ppn, 32'hFFFF_FFFF, 1));
      pool.push_back(add_page(21, 36'h0_0218_0000 + 36'(i), shared_ppn, 32'h5555_5555, 1));
      frames.push_back(shared_ppn);
    end
    void'(map_page(22, 36'h0_0220_0000, 2, 28'h060_0000, 32'hFFFF_FFFF));
    for (int i = 0; i < 32; i++) begin
      page_t page;
      page.context_id = 22;
      page.vpn = 36'h0_0220_0000 + 36'(i * 7);
      page.ppn = 28'h060_0000 + 28'(i * 7);
      page.leaf = 0;
      pool.push_back(page);
      frames.push_back(page.ppn);
    end
    for (int i = 0; i < 8; i++) frames.push_back(frame(8'h60 + i, 9));

    memory.latency_min = 2;
    memory.latency_max = 80;
    memory.arready_percent = 70;
    engines.tcpl_ready_mode = 1;
    engines.vrd_ready_mode = 1;
    engines.binv_ready_mode = 1;
    engines.ready_percent = 75;
    ack_delay_min = 2;
    ack_delay_max = 120;
    traffic_lookup_percent = 35;
    traffic_check_percent = 25;
    start_traffic();

    stop_at = now + 14000;
    while (now < stop_at) begin
      cycles(1);
      if ($urandom_range(99) < 10)
        void'(engines.check($urandom_range(15), frames[$urandom_range(frames.size() - 1)], 2'($urandom_range(3))));
      if ($urandom_range(999) == 0 && host.queue.size() == 0 && !hinv_busy) begin
        int index = $urandom_range(119);
        page_t page = pool[index];
        bit [27:0] new_ppn = frame(8'h20 + $urandom_range(23), 200 + change);
        bit [27:0] old_ppn = page.ppn;
        change++;
        case ($urandom_range(3))
          0: begin
            void'(map_page(page.context_id, page.vpn, 3, new_ppn, $urandom() | 32'h5555_5555));
            pool[index].ppn = new_ppn;
            frames.push_back(new_ppn);
            host.invalidate(HINV_BY_VA, 6'(change), page.context_id, page.vpn);
          end
          1: begin
            void'(map_page(page.context_id, page.vpn, 3, old_ppn, $urandom()));
            host.invalidate(HINV_BY_PPN, 6'(change), 0, 0, old_ppn);
          end
          2: begin
            void'(map_page(page.context_id, page.vpn, 3, new_ppn, 32'hFFFF_FFFF));
            pool[index].ppn = new_ppn;
            frames.push_back(new_ppn);
            host.invalidate(HINV_BY_CTX, 6'(change), page.context_id);
          end
          default: begin
            void'(map_page(page.context_id, page.vpn, 3, new_ppn, $urandom() | 32'hAAAA_AAAA));
            pool[index].ppn = new_ppn;
            frames.push_back(new_ppn);
            host.invalidate(HINV_ALL, 6'(change));
          end
        endcase
      end
    end
    stop_traffic();
    engines.tcpl_ready_mode = 0;
    engines.vrd_ready_mode = 0;
    engines.binv_ready_mode = 0;
    memory.arready_percent = 100;
  endtask

  // ------------------------------------------------------------------
  // check_behind_lookups: checks offered amid a lookup on every cycle

  // Lookups of pages in the tracker, one offered on every cycle, from the engines listed
  // in turn over the pages listed in turn.
  page_t stream_pages [$];
  int stream_engines [$];
  bit lookup_stream_on = 0;

  task automatic lookup_stream();
    int next = 0;
    while (lookup_stream_on) begin
      while (engines.lookup_queue.size() < 4) begin
        int engine = stream_engines[next % stream_engines.size()];
        page_t page = stream_pages[(next / stream_engines.size()) % stream_pages.size()];
        if (engines.lookup(engine, page.context_id, page.vpn, 2'b01) == 0) break;
        next++;
      end
      cycles(1);
    end
  endtask

  // A check that is still unanswered once the lookups have stopped would hold the run up to
  // its watchdog, so the run ends there.
  task automatic end_lookup_stream();
    lookup_stream_on = 0;
    settle(2000);
    if (accepted_checks.size() > 0) begin
      fail($sformatf("%0d checks still without a verdict after the lookups stopped", accepted_checks.size()));
      finish_run();
    end
  endtask

  // A check accepted amid the stream must get its verdict within this many cycles.
  localparam longint CHECK_WAIT_LIMIT = 100;

  task automatic expect_verdict_amid(int id, string what);
    longint start = now;
    while (!check_results[id].done && check_results[id].accept_time == 0 && now < start + CHECK_WAIT_LIMIT) cycles(1);
    if (!check_results[id].done && check_results[id].accept_time == 0) begin
      fail($sformatf("%s: not accepted within %0d cycles while lookups continue", what, CHECK_WAIT_LIMIT));
      return;
    end
    start = check_results[id].accept_time;
    while (!check_results[id].done && now < start + CHECK_WAIT_LIMIT) cycles(1);
    if (!check_results[id].done)
      fail($sformatf("%s: no verdict %0d cycles after its acceptance while lookups continue", what,
                     CHECK_WAIT_LIMIT));
    else if (check_results[id].data[15:13] != REASON_ALLOWED)
      fail($sformatf("%s: got %s", what, reason_name(check_results[id].data[15:13])));
  endtask

  task automatic run_check_behind_lookups();
    localparam int FRAMES = 16;
    page_t pages [FRAMES];
    int ids [$];
    int late;
    bring_up();

    // Each frame is alone in its set with ppn[2:0] = 3, so all of them fill way 3.
    for (int i = 0; i < FRAMES; i++) begin
      pages[i] = add_page(17, 36'h0_0110_0000 + 36'(i), frame(8 * i + 3, 0));
      install(0, pages[i]);
    end
    settle();

    // Engine 0 looks up the pages on every cycle, each lookup reading way 3 and writing
    // nothing. Three checks with new mask bits then wait to write way 3, and a fourth
    // check follows them.
    stream_pages.delete();
    foreach (pages[i]) stream_pages.push_back(pages[i]);
    stream_engines = '{0};
    lookup_stream_on = 1;
    fork
      lookup_stream();
    join_none
    cycles(200);
    for (int e = 5; e < 8; e++) ids.push_back(engines.check(e, pages[e].ppn, 2'b01));
    cycles(100);
    late = engines.check(9, pages[9].ppn, 2'b01);
    foreach (ids[i]) expect_verdict_amid(ids[i], $sformatf("check by engine %0d with a new mask bit", 5 + i));
    expect_verdict_amid(late, "check by engine 9 behind three waiting tracker writes");
    cycles(200);
    end_lookup_stream();

    // The same amid lookups from every engine, most of them setting new mask bits
    stream_engines.delete();
    for (int e = 1; e <= 16; e++) stream_engines.push_back(e % 16);
    lookup_stream_on = 1;
    fork
      lookup_stream();
    join_none
    cycles(100);
    late = engines.check(0, pages[2].ppn, 2'b10);
    expect_verdict_amid(late, "check by engine 0 amid lookups with new mask bits");
    ids.delete();
    for (int i = 0; i < 3; i++) ids.push_back(engines.check(4 + i, pages[12 + i].ppn, 2'b01));
    foreach (ids[i]) expect_verdict_amid(ids[i], $sformatf("check by engine %0d amid lookups with new mask bits", 4 + i));
    cycles(100);
    end_lookup_stream();
  endtask

  // ------------------------------------------------------------------
  // check_new_bits_rate: a check on every cycle, each setting a new mask bit

  task automatic run_check_new_bits_rate();
    localparam int FRAMES = 224;
    localparam longint WINDOW = 2048;
    page_t pages [FRAMES];
    int ids [$];
    int next = 0;
    longint first;
    longint checks;
    bring_up();

    // Each frame in a set of its own, brought in by engine 0
    for (int i = 0; i < FRAMES; i++) pages[i] = add_page(18, 36'h0_0120_0000 + 36'(i), frame(i, 0));
    foreach (pages[i]) begin
      int id = engines.lookup(0, 18, pages[i].vpn, 2'b11);
      while (id == 0) begin
        cycles(1);
        id = engines.lookup(0, 18, pages[i].vpn, 2'b11);
      end
      ids.push_back(id);
    end
    foreach (ids[i]) while (!lookup_results[ids[i]].done) cycles(1);
    settle();

    // Engines 1 to 15 check the frames in turn, so no check finds its bit set.
    workload_on = 1;
    fork
      while (workload_on) begin
        while (engines.check_queue.size() < 4 && next < 15 * FRAMES) begin
          bit [1:0] access = 2'($urandom_range(3, 1));
          void'(engines.check(1 + next / FRAMES, pages[next % FRAMES].ppn, access));
          next++;
        end
        cycles(1);
      end
    join_none
    cycles(100);
    first = scoreboard.chk_handshakes;
    cycles(int'(WINDOW));
    checks = scoreboard.chk_handshakes - first;
    workload_on = 0;
    $display("FIGURE new_bit_checks_per_kcycle %0d", checks * 1000 / WINDOW);
    if (checks < WINDOW)
      fail($sformatf("checks with new mask bits: %0d accepted in %0d cycles, below one a cycle", checks, WINDOW));
    settle();
  endtask

  // ------------------------------------------------------------------
  // check_one_way_rate: a check on every cycle, each setting a new mask bit in tracker way 3

  // Installs for engine 0 the frames of sets 8 k + first (k = 0 to 31) up to each set's way 3.
  // A frame takes the first invalid way from its ppn[2:0] on, so the frames ahead of the last
  // fill the ways from first to 2, wrapping past 7, and the last takes way 3. Returns the
  // way-3 pages and the others.
  task automatic fill_way_3(int first, bit [35:0] vpn_base, ref page_t way_3 [$], ref page_t below [$]);
    int ahead = (3 - first + 8) % 8;
    for (int k = 0; k < 32; k++)
      for (int i = 0; i <= ahead; i++) begin
        page_t page = add_page(19, vpn_base + 36'(8 * k + i), frame(8 * k + first, i));
        install(0, page);
        if (i == ahead) way_3.push_back(page);
        else below.push_back(page);
      end
  endtask

  // Offers the requests of engines 1 to 15, engine by engine over the frames in turn, one a
  // cycle from one queue: checks on eng_chk, or with lookups_alone set, lookups on eng_treq.
  // Each is a read that its permission allows and sets a new mask bit, and no two within 64
  // fall on one entry. With lookup_every above 0, engine 0 also looks up the next of its own
  // pages after every lookup_every-th accepted check. Returns the requests accepted per 1,000
  // cycles over the whole stream (from the first acceptance to the last, both included) and
  // over its second half (from the acceptance of the middle request on), and the lookups.
  task automatic one_way_stream(page_t way_3 [$], bit lookups_alone, page_t own_pages [$], int lookup_every,
                                output longint whole_rate, output longint sustained_rate, output int lookups);
    int check_ids [$];
    int lookup_ids [$];
    longint times [$];
    int accepted = 0;
    int offered = 0;
    int next_lookup = 0;
    int next_own = 0;
    longint first;
    longint middle;
    longint last;
    if (!lookups_alone)
      for (int e = 1; e < 16; e++)
        foreach (way_3[k]) check_ids.push_back(engines.check(e, way_3[k].ppn, 2'b01));
    while (accepted < check_ids.size() || (lookups_alone && next_lookup < 15 * way_3.size())) begin
      while (lookups_alone && next_lookup < 15 * way_3.size()) begin
        page_t page = way_3[next_lookup % way_3.size()];
        int id = engines.lookup(1 + next_lookup / way_3.size(), page.context_id, page.vpn, 2'b01);
        if (id == 0) break;
        lookup_ids.push_back(id);
        next_lookup++;
      end
      cycles(1);
      while (accepted < check_ids.size() && check_results[check_ids[accepted]].accept_time != 0) begin
        accepted++;
        if (lookup_every > 0 && accepted % lookup_every == 0) offered++;
      end
      while (lookup_ids.size() < offered) begin
        page_t page = own_pages[next_own % own_pages.size()];
        int id = engines.lookup(0, page.context_id, page.vpn, 2'b01);
        if (id == 0) break;
        lookup_ids.push_back(id);
        next_own++;
      end
    end
    foreach (lookup_ids[i]) while (lookup_results[lookup_ids[i]].accept_time == 0 && !lookup_results[lookup_ids[i]].done) cycles(1);
    foreach (check_ids[i]) times.push_back(check_results[check_ids[i]].accept_time);
    foreach (lookup_ids[i]) times.push_back(lookup_results[lookup_ids[i]].accept_time);
    times.sort();
    foreach (times[i]) if (times[i] == 0) fail("a request of the stream was never accepted");
    first = times[0];
    middle = times[times.size() / 2];
    last = times[times.size() - 1];
    whole_rate = longint'(times.size()) * 1000 / (last - first + 1);
    sustained_rate = longint'(times.size() - times.size() / 2) * 1000 / (last - middle + 1);
    lookups = lookup_ids.size();
    settle();
  endtask

  task automatic run_check_one_way_rate();
    page_t checks_alone [$];
    page_t checks_mixed [$];
    page_t lookups_alone [$];
    page_t below [$];
    page_t way_2 [$];
    longint whole_rate;
    longint sustained_rate;
    int lookups;
    int reads;
    bring_up();

    // 64 way-3 entries for each stream: those of sets 8 k + 3 and 8 k + 2 for the checks alone,
    // 8 k + 1 and 8 k for the checks amid lookups, 8 k + 7 and 8 k + 6 for the lookups alone.
    // The way-2 entries of sets 8 k + 2 are the pages that engine 0 looks up amid the checks.
    fill_way_3(3, 36'h0_0140_0000, checks_alone, below);
    fill_way_3(2, 36'h0_0140_0100, checks_alone, way_2);
    fill_way_3(1, 36'h0_0140_0200, checks_mixed, below);
    fill_way_3(0, 36'h0_0140_0300, checks_mixed, below);
    fill_way_3(7, 36'h0_0140_0400, lookups_alone, below);
    fill_way_3(6, 36'h0_0140_0500, lookups_alone, below);
    settle();
    foreach (checks_alone[i]) if (way_of(checks_alone[i].ppn) != 3) fail($sformatf("frame %h is not in tracker way 3", checks_alone[i].ppn));
    foreach (checks_mixed[i]) if (way_of(checks_mixed[i].ppn) != 3) fail($sformatf("frame %h is not in tracker way 3", checks_mixed[i].ppn));
    foreach (lookups_alone[i]) if (way_of(lookups_alone[i].ppn) != 3) fail($sformatf("frame %h is not in tracker way 3", lookups_alone[i].ppn));
    foreach (way_2[i]) if (way_of(way_2[i].ppn) != 2) fail($sformatf("frame %h is not in tracker way 2", way_2[i].ppn));

    // 960 checks alone.
    one_way_stream(checks_alone, 0, way_2, 0, whole_rate, sustained_rate, lookups);
    $display("FIGURE one_way_checks_whole_per_kcycle %0d", whole_rate);
    $display("FIGURE one_way_new_bit_checks_per_kcycle %0d", sustained_rate);
    if (sustained_rate < 1000)
      fail($sformatf("checks alone with new mask bits in one way: %0d per 1,000 cycles sustained", sustained_rate));

    // 960 checks and a lookup after every fourth, each a hit in the TLB and the tracker on a
    // way-2 entry of engine 0's own, which sets no new bit.
    reads = memory.ar_reads_total();
    one_way_stream(checks_mixed, 0, way_2, 4, whole_rate, sustained_rate, lookups);
    if (memory.ar_reads_total() != reads) fail($sformatf("%0d table reads during the lookups amid the checks", memory.ar_reads_total() - reads));
    $display("FIGURE one_way_mixed_whole_per_kcycle %0d", whole_rate);
    $display("FIGURE one_way_mixed_per_kcycle %0d", sustained_rate);
    note($sformatf("amid the checks: 960 checks and %0d lookups", lookups));
    if (sustained_rate < 1000)
      fail($sformatf("checks with new mask bits in one way amid lookups: %0d requests per 1,000 cycles sustained", sustained_rate));

    // 960 lookups alone, each a hit in the TLB and the tracker.
    reads = memory.ar_reads_total();
    one_way_stream(lookups_alone, 1, way_2, 0, whole_rate, sustained_rate, lookups);
    if (memory.ar_reads_total() != reads) fail($sformatf("%0d table reads during the lookups alone", memory.ar_reads_total() - reads));
    $display("FIGURE one_way_lookups_whole_per_kcycle %0d", whole_rate);
    $display("FIGURE one_way_new_bit_lookups_per_kcycle %0d", sustained_rate);
    if (sustained_rate < 1000)
      fail($sformatf("lookups alone with new mask bits in one way: %0d per 1,000 cycles sustained", sustained_rate));
  endtask

  // ------------------------------------------------------------------
  // check_paired_rate: checks with new mask bits in tracker way 3, paired one for one with
  // lookups that hit tracker way 2

  // Offers the checks of the five engines from first_engine on, engine by engine over the way-3
  // frames, and as many lookups by engine 0 of its way-2 pages in turn, with the ports paired
  // and the first lookup lag cycles after the first check (before it when lag is negative).
  // Returns the requests accepted per 1,000 cycles between the acceptances at a quarter and at
  // three quarters of the stream.
  task automatic paired_stream(page_t way_3 [$], page_t way_2 [$], int first_engine, int lag, output longint rate);
    int check_ids [$];
    int lookup_ids [$];
    longint times [$];
    int accepted = 0;
    int reads = memory.ar_reads_total();
    longint limit = now + 4000;
    bit [15:0] data;

    engines.start_pairing(lag);
    for (int e = first_engine; e < first_engine + 5; e++)
      foreach (way_3[k]) check_ids.push_back(engines.check(e, way_3[k].ppn, 2'b01));
    while (accepted < 2 * check_ids.size() && now < limit) begin
      while (lookup_ids.size() < check_ids.size() && engines.lookup_queue.size() < 8) begin
        page_t page = way_2[lookup_ids.size() % way_2.size()];
        int id = engines.lookup(0, page.context_id, page.vpn, 2'b01);
        if (id == 0) break;
        lookup_ids.push_back(id);
      end
      cycles(1);
      accepted = 0;
      foreach (check_ids[i]) if (check_results[check_ids[i]].accept_time != 0) accepted++;
      foreach (lookup_ids[i]) if (lookup_results[lookup_ids[i]].accept_time != 0) accepted++;
    end
    engines.stop_pairing();

    // acceptance times
    if (accepted < 2 * check_ids.size())
      fail($sformatf("paired stream of engines %0d to %0d: %0d of %0d requests accepted in 4,000 cycles",
                     first_engine, first_engine + 4, accepted, 2 * check_ids.size()));
    foreach (check_ids[i]) times.push_back(check_results[check_ids[i]].accept_time);
    foreach (lookup_ids[i]) times.push_back(lookup_results[lookup_ids[i]].accept_time);
    times.sort();
    rate = 0;
    if (times.size() == 2 * check_ids.size() && times[0] != 0 && times[times.size() * 3 / 4] > times[times.size() / 4])
      rate = longint'(times.size() / 2) * 1000 / (times[times.size() * 3 / 4] - times[times.size() / 4]);

    // verdicts and walks
    settle();
    foreach (check_ids[i]) begin
      engines.wait_check(check_ids[i], data);
      if (!data[12] || data[15:13] != REASON_ALLOWED)
        fail($sformatf("check %0d of the paired stream of engines %0d to %0d denied with %s", i, first_engine,
                       first_engine + 4, reason_name(data[15:13])));
    end
    if (memory.ar_reads_total() != reads)
      fail($sformatf("%0d table reads during the paired stream of engines %0d to %0d", memory.ar_reads_total() - reads,
                     first_engine, first_engine + 4));
  endtask

  // One layout: 64 way-3 frames in the sets 8 k + first and 8 k + second, and the 32 way-2
  // pages of the sets 8 k + second, then three paired streams on them, one for each lag.
  task automatic paired_layout(int first, int second, bit [35:0] vpn_base, int lags [3], inout longint least);
    page_t way_3 [$];
    page_t below [$];
    page_t lower [$];
    page_t way_2 [$];
    int ahead = (3 - second + 8) % 8;
    longint rate;

    // Every TLB way gets a new index key. The rekey also flushes the earlier layouts' pages,
    // which would otherwise push some of this layout's pages out of the TLB, and the streams
    // must not walk.
    for (int way = 0; way < 4; way++) begin
      reg_write(REG_KEY_LO, $urandom());
      reg_write(REG_KEY_HI, $urandom());
      reg_write(REG_REKEY, 32'h8000_0000 | 32'(way));
      wait_rekey();
    end

    fill_way_3(first, vpn_base, way_3, below);
    fill_way_3(second, vpn_base + 36'h100, way_3, lower);
    for (int k = 0; k < 32; k++) way_2.push_back(lower[ahead * k + ahead - 1]);
    settle();
    foreach (way_3[i]) if (way_of(way_3[i].ppn) != 3) fail($sformatf("frame %h is not in tracker way 3", way_3[i].ppn));
    foreach (way_2[i]) if (way_of(way_2[i].ppn) != 2) fail($sformatf("frame %h is not in tracker way 2", way_2[i].ppn));

    foreach (lags[stream]) begin
      string name = lags[stream] >= 0 ? $sformatf("check_first_by_%0d", lags[stream])
                                      : $sformatf("lookup_first_by_%0d", -lags[stream]);
      paired_stream(way_3, way_2, 1 + 5 * stream, lags[stream], rate);
      $display("FIGURE paired_rate_per_kcycle_%s %0d", name, rate);
      if (rate < least) least = rate;
      if (rate < 1000)
        fail($sformatf("paired stream on sets %0d and %0d, engines %0d to %0d, %s: %0d requests per 1,000 cycles",
                       first, second, 1 + 5 * stream, 5 + 5 * stream, name, rate));
    end
  endtask

  // The lags run from the first lookup six cycles ahead of the first check to five cycles
  // behind it, which covers every phase of the two streams at the tracker, where lookups
  // arrive four cycles after checks issued with them.
  task automatic run_check_paired_rate();
    longint least = 1000000;
    bring_up();
    max_cycles = now + 150000;

    paired_layout(3, 2, 36'h0_0180_0000, '{0, 1, 2}, least);
    paired_layout(1, 0, 36'h0_0180_0200, '{-1, -2, -3}, least);
    paired_layout(7, 6, 36'h0_0180_0400, '{-4, -5, -6}, least);
    paired_layout(5, 4, 36'h0_0180_0600, '{3, 4, 5}, least);
    $display("FIGURE paired_rate_per_kcycle_min %0d", least);
  endtask

  // ------------------------------------------------------------------
  // walker_order: lookups waiting for a walker start their walks in the order they parked

  task automatic run_walker_order();
    localparam int MISSES = 24;
    page_t pages [MISSES];
    int ids [MISSES];
    longint started [MISSES];
    int reads_before [MISSES];
    bit [63:0] data;
    bring_up();
    for (int i = 0; i < MISSES; i++) pages[i] = add_page(16'h0200 + 16'(i), 36'h0_0130_0000 + 36'(i), frame(8'h20 + i, 2));
    host.invalidate(HINV_ALL, 6'd1);
    host.wait_done();
    memory.latency_min = 150;
    memory.latency_max = 150;
    memory.max_outstanding = 0;

    // One miss every three cycles, each in a context of its own, so that every walk
    // starts with the read of its context entry. Those beyond the walkers park in order.
    for (int i = 0; i < MISSES; i++) begin
      bit [39:0] address = context_address(pages[i].context_id);
      reads_before[i] = memory.reads_of.exists(address) ? memory.reads_of[address] : 0;
    end
    for (int i = 0; i < MISSES; i++) begin
      ids[i] = engines.lookup($urandom_range(15), pages[i].context_id, pages[i].vpn, 2'b01);
      while (lookup_results[ids[i]].accept_time == 0 && !lookup_results[ids[i]].done) cycles(1);
      cycles(2);
    end
    foreach (ids[i]) engines.wait_lookup(ids[i], data);
    if (memory.max_outstanding >= MISSES)
      fail($sformatf("%0d reads outstanding at once, so no miss waited for a walker", memory.max_outstanding));

    for (int i = 0; i < MISSES; i++) begin
      bit [39:0] address = context_address(pages[i].context_id);
      int reads = memory.reads_of.exists(address) ? memory.reads_of[address] - reads_before[i] : 0;
      if (reads != 1) begin
        fail($sformatf("context %0h: its entry was read %0d times", pages[i].context_id, reads));
        started[i] = 0;
      end else
        started[i] = memory.read_time[address];
    end
    for (int i = 1; i < MISSES; i++)
      for (int j = 0; j < i; j++)
        if (started[i] != 0 && started[i] < started[j]) begin
          fail($sformatf("the walk for context %0h (miss %0d) started in cycle %0d, ahead of context %0h (miss %0d) in cycle %0d",
                         pages[i].context_id, i, started[i], pages[j].context_id, j, started[j]));
          break;
        end
    note($sformatf("%0d misses, at most %0d walks at once", MISSES, memory.max_outstanding));
    memory.latency_min = 4;
    memory.latency_max = 12;
    settle();
  endtask

  // ------------------------------------------------------------------
  // flush_after_timeout: a quarantine while a back-invalidation is held in the port

  task automatic run_flush_after_timeout();
    localparam int FRAMES = 12;
    page_t pages [FRAMES];
    bit [63:0] held;
    bit [31:0] data;
    int log_start;
    int flush_at = -1;
    longint start;
    bring_up();
    reg_write(REG_BINV_TIMEOUT, 32'h4);
    for (int i = 0; i < FRAMES; i++) begin
      pages[i] = add_page(19, 36'h0_0140_0000 + 36'(i), frame(8'h40 + i, 3));
      install(7, pages[i]);
    end
    settle();

    // Every entry drains to engine 7 alone, which answers none, and the first is held in
    // the port until engine 7 has timed out.
    ack_never[7] = 1;
    engines.binv_ready_mode = 2;
    log_start = binv_log.size();
    host.invalidate(HINV_ALL, 6'd2);
    start = now;
    while (iommu_slice_tb.eng_binv_valid !== 1'b1 && now < start + 500) cycles(1);
    if (iommu_slice_tb.eng_binv_valid !== 1'b1) fail("no back-invalidation offered after the host invalidation");
    held = iommu_slice_tb.eng_binv_data;
    data = 0;
    start = now;
    while (!data[7] && now < start + 2000) reg_read(REG_QUARANTINE, data);
    if (!data[7]) fail("engine 7 not quarantined while its back-invalidation is held in the port");
    engines.binv_ready_mode = 0;
    wait_flush_offered(7, "after the quarantine of engine 7");
    cycles(4);
    host.wait_done(4000);

    // The quarantine released engine 7 from every queued entry, so after the held one
    // only its full flush may go out naming it.
    if (binv_log.size() <= log_start || binv_log[log_start].data != held)
      fail($sformatf("the back-invalidation held in the port (%h) was not the first to go out", held));
    for (int i = log_start + 1; i < binv_log.size(); i++) begin
      bit [63:0] entry = binv_log[i].data;
      if (entry[53:52] == BINV_FLUSH && entry[7]) begin
        flush_at = i;
        break;
      end
      if (entry[7])
        fail($sformatf("back-invalidation %h (vpn %0h, engines %h) names engine 7 after its quarantine, %0d before its full flush",
                       entry, entry[51:16], entry[15:0], i - log_start));
    end
    if (flush_at < 0) fail("no full flush to engine 7 after its quarantine");
    ack_never[7] = 0;
    settle();
    expect_register(REG_QUARANTINE, 0, "QUARANTINE after engine 7 acknowledged its full flush");

    flush_behind_completions();
  endtask

  // Offers on eng_binv, each taken in the cycle its valid rose
  bit offer_watch = 0;
  longint offer_times [$];
  bit [63:0] offer_data [$];

  // Forked by the run rather than started as an initial block, so that the random streams of
  // the other runs stay as they were.
  task automatic watch_offers();
    bit was_valid = 0;
    bit was_taken = 0;
    while (offer_watch) begin
      cycles(1);
      if (iommu_slice_tb.eng_binv_valid === 1'b1 && (!was_valid || was_taken)) begin
        offer_times.push_back(now);
        offer_data.push_back(iommu_slice_tb.eng_binv_data);
      end
      was_valid = iommu_slice_tb.eng_binv_valid === 1'b1;
      was_taken = was_valid && iommu_slice_tb.eng_binv_ready === 1'b1;
    end
  endtask

  // Second part of flush_after_timeout. Engine 7 times out on a page back-invalidation that
  // cannot be offered yet, because completions queued ahead of it are held at eng_tcpl.
  task automatic flush_behind_completions();
    localparam int FRAMES = 4;
    localparam int WAITING = 6;
    page_t pages [FRAMES];
    page_t others [WAITING];
    int ids [WAITING];
    bit [63:0] result;
    bit [31:0] data;
    int timeouts_before;
    int timeouts_after;
    bit [31:0] stray_before;
    int flush_at = -1;
    longint hinv_at;
    longint clear_seen = -1;
    longint tcpl_waiting;
    longint quarantine_seen = -1;
    longint first_offer = -1;
    longint released;
    longint start;

    // engine 7 holds frames in four sets, engine 3 six pages of another context
    for (int i = 0; i < FRAMES; i++) begin
      pages[i] = add_page(23, 36'h0_0150_0000 + 36'(i), frame(8'h50 + i, 4));
      install(7, pages[i]);
    end
    for (int i = 0; i < WAITING; i++) begin
      others[i] = add_page(21, 36'h0_0160_0000 + 36'(i), frame(8'h60 + i, 5));
      install(3, others[i]);
    end
    settle();
    read_timeouts(7, timeouts_before);
    reg_read(REG_STRAY_ACKS, stray_before);

    // Six hits of engine 3 wait at eng_tcpl, then the host invalidation of engine 7's
    // context queues a page back-invalidation behind them.
    ack_never[7] = 1;
    engines.tcpl_ready_mode = 2;
    cycles(2);
    for (int i = 0; i < WAITING; i++) ids[i] = engines.lookup(3, others[i].context_id, others[i].vpn, 2'b01);
    start = now;
    while (!(iommu_slice_tb.eng_tcpl_valid === 1'b1) && now < start + 200) cycles(1);
    tcpl_waiting = now;
    cycles(40);
    if (iommu_slice_tb.eng_tcpl_valid !== 1'b1 || engines.lookup_queue.size() != 0 || engines.eng_treq_valid)
      fail("the lookups of engine 3 are not all accepted and waiting at eng_tcpl before the host invalidation");
    offer_times.delete();
    offer_data.delete();
    offer_watch = 1;
    fork
      watch_offers();
    join_none
    host.invalidate(HINV_BY_CTX, 6'd3, 16'd23);
    start = now;
    while (host.accepted < host.issued && now < start + 500) cycles(1);
    hinv_at = host.accept_time;
    void'(engines.check(7, pages[0].ppn, 2'b01));
    void'(engines.honest_check(3));

    // QUARANTINE bit 7 must rise while the back-invalidation is still unoffered
    data = 0;
    start = now;
    while (!data[7] && now < start + 3000) begin
      clear_seen = now;
      reg_read(REG_QUARANTINE, data);
      if (offer_times.size() != 0 && first_offer < 0) first_offer = offer_times[0];
    end
    quarantine_seen = now;
    if (!data[7]) fail("engine 7 not quarantined while completions are held at eng_tcpl");
    else timeout_seen(7, clear_seen, quarantine_seen);
    if (first_offer >= 0)
      fail($sformatf("back-invalidation %h offered in cycle %0d, before engine 7 was seen quarantined in cycle %0d",
                     offer_data[0], first_offer, quarantine_seen));
    if (iommu_slice_tb.eng_tcpl_valid !== 1'b1) fail("no completion still waiting at eng_tcpl when engine 7 was quarantined");
    note($sformatf("host invalidation accepted in cycle %0d, QUARANTINE bit 7 rose between cycles %0d and %0d (%0d to %0d later), %0d completions waiting at eng_tcpl since cycle %0d, no back-invalidation offered",
                   hinv_at, clear_seen, quarantine_seen, clear_seen - hinv_at, quarantine_seen - hinv_at, WAITING,
                   tcpl_waiting));

    // let eng_tcpl drain
    released = now;
    engines.tcpl_ready_mode = 0;
    foreach (ids[i]) begin
      engines.wait_lookup(ids[i], result);
      if (result[42:40] != STATUS_OK || result[37:10] != others[i].ppn)
        fail($sformatf("held lookup of vpn %0h by engine 3 returned %h", others[i].vpn, result));
    end
    wait_flush_offered(7, "after completions held at eng_tcpl");
    ack_never[7] = 0;
    host.wait_done(6000);
    settle();
    offer_watch = 0;

    // Every page or alias back-invalidation offered before engine 7's full flush must leave it out
    for (int i = 0; i < offer_data.size(); i++) begin
      bit [63:0] entry = offer_data[i];
      note($sformatf("offer in cycle %0d (%0d after eng_tcpl was released): kind %0d, vpn %0h, engines %h",
                     offer_times[i], offer_times[i] - released, entry[53:52], entry[51:16], entry[15:0]));
      if (entry[53:52] == BINV_FLUSH && entry[7]) begin
        flush_at = i;
        break;
      end
      if (entry[7])
        fail($sformatf("back-invalidation %h (vpn %0h, engines %h) offered in cycle %0d names engine 7, quarantined before it rose and not yet flushed",
                       entry, entry[51:16], entry[15:0], offer_times[i]));
    end
    if (flush_at < 0) fail("no full flush to engine 7 after its quarantine behind completions");

    expect_register(REG_QUARANTINE, 0, "QUARANTINE after engine 7 acknowledged the flush that followed the held completions");
    read_timeouts(7, timeouts_after);
    if (timeouts_after != timeouts_before + 1)
      fail($sformatf("TIMEOUTS of engine 7 went from %0d to %0d, expected one timeout", timeouts_before, timeouts_after));
    expect_register(REG_STRAY_ACKS, stray_before, "STRAY_ACKS after the flush behind completions");
  endtask

  // ------------------------------------------------------------------
  // read_across_reset: a register read racing a core reset

  task automatic run_read_across_reset();
    localparam bit [31:0] BASE = 32'h0109_77F0;
    bit [47:0] packet;
    int accepted;
    int id;
    int in_reset = 0;
    bring_up();
    settle();
    for (int delay = 0; delay < 15; delay++) begin
      reg_write(REG_CTX_BASE, BASE);

      // the core reset falls 0 to 14 cycles after the ring node took the read
      accepted = ring.in_handshakes;
      id = ring.send(pack_ring(6'd0, RING_READ, REG_CTX_BASE, 32'h0));
      while (ring.in_handshakes == accepted) cycles(1);
      cycles(delay);
      random_phase();
      iommu_slice_tb.core_rst_n = 0;
      cycles(30);
      random_phase();
      iommu_slice_tb.core_rst_n = 1;
      cycles(2);
      ring.wait_answer(id, packet);

      // A response sent before the core leaves reset comes from a read performed before
      // it. One sent later may come from a read held through it.
      if (ring.answers[id].core_time < scoreboard.rise_edge) begin
        in_reset++;
        if (packet[31:0] != BASE)
          fail($sformatf("CTX_BASE read taken %0d cycles before a core reset answered %h in reset, expected %h", delay,
                         packet[31:0], BASE));
      end else if (packet[31:0] != BASE && packet[31:0] != 0)
        fail($sformatf("CTX_BASE read taken %0d cycles before a core reset answered %h after it, expected %h or 0", delay,
                       packet[31:0], BASE));
      wait_sweep();
      settle();
      reg_write(REG_CONTROL, 32'h3);
    end
    note($sformatf("%0d of 15 reads answered while the core was in reset", in_reset));
    reg_write(REG_CTX_BASE, 32'(ctx_base));
  endtask

  // ------------------------------------------------------------------

  // Each run is its own process, and the end-of-run checks another, so that each
  // is elaborated once.
  //
  // +test may name several runs, separated by commas, which then follow one another in one
  // simulation. Each starts with its own bring-up and ends with the register checks.
  int selected_run = -1;
  bit run_done = 0;
  int run_list [$];
  string run_names [$];

  initial begin
    string list;
    string names [19] = '{"workload", "latency", "misses", "evict", "refuse", "alias", "hostinv", "rekey",
                          "ring", "reset", "queue", "random", "check_behind_lookups", "check_new_bits_rate",
                          "walker_order", "flush_after_timeout", "read_across_reset", "check_one_way_rate",
                          "check_paired_rate"};
    string name;
    int start;
    int index;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        index = -1;
        foreach (names[n]) if (names[n] == name) index = n;
        if (index < 0) begin
          fail($sformatf("no run named %s", name));
          finish_run();
        end
        run_list.push_back(index);
        run_names.push_back(name);
        start = i + 1;
      end
    test_name = run_names.pop_front();
    selected_run = run_list.pop_front();
  end

  initial begin
    wait (selected_run == 0);
    run_workload();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 1);
    run_latency();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 2);
    run_misses();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 3);
    run_evict();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 4);
    run_refuse();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 5);
    run_alias();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 6);
    run_hostinv();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 7);
    run_rekey();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 8);
    run_ring();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 9);
    run_reset();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 10);
    run_queue();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 11);
    run_random();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 12);
    run_check_behind_lookups();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 13);
    run_check_new_bits_rate();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 14);
    run_walker_order();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 15);
    run_flush_after_timeout();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 16);
    run_read_across_reset();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 17);
    run_check_one_way_rate();
    run_done = 1;
  end

  initial begin
    wait (selected_run == 18);
    run_check_paired_rate();
    run_done = 1;
  end

  initial begin
    forever begin
      wait (run_done);
      run_done = 0;
      final_checks();
      if (run_list.size() == 0) finish_run();
      $display("[%0d] run %s done with %0d errors", now, test_name, error_count);
      ways.delete();
      pool.delete();
      max_cycles = now + 60000;
      test_name = run_names.pop_front();
      selected_run = run_list.pop_front();
    end
  end

endmodule
