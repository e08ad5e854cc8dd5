// Reference model of the slice as seen at its ports: tracker contents, drains,
// quarantine, the engines' own TLBs and the register counters
`timescale 1ns/1ps

package iommu_model_pkg;
  import iommu_tb_pkg::*;
  import iommu_tables_pkg::*;

  // Timing slack of the model, in core cycles. A state change that the bench infers from
  // a port event is taken to become visible within these bounds.
  localparam longint REMOVE_SLACK = 64;
  localparam longint ACK_MARGIN = 8;
  localparam longint RELEASE_SLACK = 16;
  localparam longint HINV_APPLY_MAX = 1200;
  localparam longint TIMEOUT_SLACK = 96;

  // BINV_TIMEOUT counts ticks of 16 cycles from a queue time known to the tick, so a
  // timeout can fire up to one tick before the full period.
  localparam longint TIMEOUT_TICK = 16;

  // timelines of single bits whose change time is known within a window
  localparam int TL_CHECK_ENABLE = 16;
  localparam int TL_TRANSLATE_ENABLE = 17;
  localparam int TIMELINES = 18;

  typedef struct {
    longint early;
    longint late;
    bit value;
  } transition_t;

  bit timeline_base [TIMELINES] = '{default: 1'b1};
  transition_t timeline [TIMELINES][$];

  function automatic void set_timeline(int id, bit value, longint early, longint late);
    transition_t change;
    change.early = early;
    change.late = late;
    change.value = value;
    timeline[id].push_back(change);
    while (timeline[id].size() > 12) begin
      timeline_base[id] = timeline[id][0].value;
      void'(timeline[id].pop_front());
    end
  endfunction

  function automatic void reset_timeline(int id, bit value);
    timeline[id].delete();
    timeline_base[id] = value;
  endfunction

  // values possible at any time in [first, last]: bit 0 for 0, bit 1 for 1
  function automatic bit [1:0] timeline_range(int id, longint first, longint last);
    bit [1:0] possible = timeline_base[id] ? 2'b10 : 2'b01;
    for (int i = 0; i < timeline[id].size(); i++) begin
      transition_t change = timeline[id][i];
      bit [1:0] value_bit = change.value ? 2'b10 : 2'b01;
      if (first >= change.late) possible = value_bit;
      else if (last >= change.early) possible |= value_bit;
    end
    return possible;
  endfunction

  function automatic bit timeline_latest(int id);
    if (timeline[id].size() == 0) return timeline_base[id];
    return timeline[id][timeline[id].size() - 1].value;
  endfunction

  function automatic bit [1:0] quarantine_range(int engine, longint first, longint last);
    return timeline_range(engine, first, last);
  endfunction

  // ------------------------------------------------------------------
  // Lookups and checks

  typedef struct {
    int id;
    bit [3:0] engine;
    bit [5:0] tag;
    bit [1:0] access;
    bit [15:0] context_id;
    bit [35:0] vpn;
    longint accept_time;
    int unsigned floor_epoch;
  } lookup_t;

  typedef struct {
    bit done;
    bit discarded;
    bit [63:0] data;
    longint accept_time;
    longint valid_time;
    longint handshake_time;
  } lookup_result_t;

  typedef struct {
    int id;
    bit [3:0] engine;
    bit [7:0] tag;
    bit [1:0] access;
    bit [27:0] ppn;
    bit honest;
    longint accept_time;
  } check_t;

  typedef struct {
    bit done;
    bit discarded;
    bit [15:0] data;
    longint accept_time;
    longint valid_time;
  } check_result_t;

  lookup_t lookups [bit [9:0]];
  int lookup_ids [bit [9:0]];
  bit [63:0] tags_busy [16] = '{default: 0};
  lookup_result_t lookup_results [int];
  int next_request_id = 1;
  check_t issued_checks [$];
  check_t accepted_checks [$];
  check_result_t check_results [int];

  // ------------------------------------------------------------------
  // Tracker entries, one live and one retired record per frame

  typedef struct {
    bit [27:0] ppn;
    bit [15:0] context_id;
    bit [35:0] vpn;
    int level;
    longint may_from;
    longint must_from;
    longint must_until;
    longint may_until;
    bit [31:0] perm_may;
    bit [31:0] perm_must;
    bit [31:0] perm_must_before;
    longint perm_time;
    bit [15:0] mask_may;
    bit [15:0] mask_must;
    bit alias_flag;
    bit draining;
    int drain_id;
    int expect_hinv;
  } frame_t;

  frame_t live [bit [27:0]];
  frame_t retired [bit [27:0]];

  function automatic bit is_live(bit [27:0] ppn);
    return live.exists(ppn) && live[ppn].may_until == FOREVER;
  endfunction

  // ------------------------------------------------------------------
  // Back-invalidations in flight and their drains

  typedef struct {
    int id;
    bit flush;
    bit [5:0] tag;
    bit [15:0] mask;
    bit [15:0] owed;
    bit has_frame;
    bit [27:0] ppn;
    bit quarantine_flush;
    longint queued_early;
    longint queued_late;
    bit seen;
    bit ended;
    int hinv_id;
  } drain_t;

  drain_t drains [int];
  int next_drain_id = 1;

  typedef struct {
    int drain_id;
    bit [5:0] tag;
    bit flush;
    bit [3:0] sequence_high;
    int checks_before;
    longint received;
    longint earliest;
  } ack_due_t;

  typedef struct {
    longint time_seen;
    bit [63:0] data;
  } binv_record_t;

  // every back-invalidation handshake, for directed tests
  binv_record_t binv_log [$];

  // per engine: back-invalidations received and not yet acknowledged, in order
  ack_due_t ack_due [16][$];

  typedef struct {
    int drain_id;
    bit injected;
  } ack_sent_t;

  ack_sent_t acks_in_flight [$];

  // ------------------------------------------------------------------
  // The engines' own TLBs

  typedef struct {
    bit [15:0] context_id;
    bit [35:0] vpn;
    bit [27:0] ppn;
    bit [1:0] permission;
  } held_t;

  held_t held [16][$];
  int checks_issued [16] = '{default: 0};
  int verdicts_received [16] = '{default: 0};

  // ------------------------------------------------------------------
  // Host invalidations

  typedef struct {
    int id;
    bit [1:0] kind;
    bit [5:0] tag;
    bit [15:0] context_id;
    bit [35:0] vpn;
    bit [27:0] ppn;
    longint accept_time;
    int unsigned epoch;
    bit done;
    longint done_time;
  } hinv_t;

  hinv_t hinvs [$];
  int hinvs_done = 0;
  bit [5:0] last_hinv_tag = 0;
  bit hinv_busy = 0;
  bit hinv_since_reset = 0;

  // ------------------------------------------------------------------
  // Register model and counters since the last core reset

  bit [31:0] control = 0;
  bit [27:0] ctx_base_register = 0;
  bit [15:0] binv_timeout = BINV_TIMEOUT_RESET;
  longint queue_slack = 64;

  int unsigned lookups_accepted = 0;
  int unsigned checks_accepted = 0;
  int unsigned denials = 0;
  int unsigned terminal_reads = 0;
  int unsigned ar_reads = 0;
  int unsigned evictions_min = 0;
  int unsigned evictions_max = 0;
  int unsigned stray_min = 0;
  int unsigned stray_max = 0;
  int unsigned timeouts_min [16] = '{default: 0};
  int unsigned timeouts_max [16] = '{default: 0};
  bit flush_owed [16] = '{default: 0};
  bit expect_reset_flush = 0;
  longint reset_time = 0;

  // Engines whose acknowledgments the bench holds back, and delay bounds. An engine in
  // ack_through_flush still sends what it owes up to and including its next full flush.
  bit ack_never [16] = '{default: 0};
  bit ack_through_flush [16] = '{default: 0};
  int ack_delay_min = 2;
  int ack_delay_max = 12;

  // ------------------------------------------------------------------

  function automatic bit [9:0] lookup_key(bit [3:0] engine, bit [5:0] tag);
    return {engine, tag};
  endfunction

  function automatic bit [1:0] translate_range(longint first, longint last);
    return timeline_range(TL_TRANSLATE_ENABLE, first, last);
  endfunction

  function automatic bit [1:0] check_range(longint first, longint last);
    return timeline_range(TL_CHECK_ENABLE, first, last);
  endfunction

  // CONTROL written through the ring: the new value lands somewhere in [early, late]
  function automatic void control_written(bit [31:0] value, longint early, longint late);
    control = value & 32'h3;
    set_timeline(TL_TRANSLATE_ENABLE, value[0], early, late);
    set_timeline(TL_CHECK_ENABLE, value[1], early, late);
  endfunction

  // ------------------------------------------------------------------
  // Stale translations: a lookup may use any table epoch from the last host
  // invalidation that covered it up to its completion.

  function automatic bit hinv_covers(hinv_t h, bit [15:0] context_id, bit [35:0] vpn, int unsigned at_epoch);
    walk_t w;
    case (h.kind)
      HINV_ALL: return 1;
      HINV_BY_CTX: return h.context_id == context_id;
      HINV_BY_VA: begin
        if (h.context_id != context_id) return 0;
        if (h.vpn == vpn) return 1;
        w = walk(context_id, vpn, at_epoch, 1);
        if (w.status == STATUS_OK && w.level == 1) return h.vpn[35:18] == vpn[35:18];
        if (w.status == STATUS_OK && w.level == 2) return h.vpn[35:9] == vpn[35:9];
        w = walk(context_id, vpn, h.epoch, 1);
        if (w.status == STATUS_OK && w.level == 1) return h.vpn[35:18] == vpn[35:18];
        if (w.status == STATUS_OK && w.level == 2) return h.vpn[35:9] == vpn[35:9];
        return 0;
      end
      default: begin
        w = walk(context_id, vpn, at_epoch, 1);
        return w.status == STATUS_OK && w.ppn == h.ppn;
      end
    endcase
  endfunction

  int unsigned reset_epoch = 0;

  function automatic int unsigned lookup_floor(bit [15:0] context_id, bit [35:0] vpn, longint accept_time);
    int unsigned floor = reset_epoch;
    foreach (hinvs[i])
      if (hinvs[i].accept_time < accept_time && hinvs[i].epoch > floor &&
          hinv_covers(hinvs[i], context_id, vpn, floor))
        floor = hinvs[i].epoch;
    return floor;
  endfunction

  // ------------------------------------------------------------------
  // Lookup accepted at eng_treq

  function automatic void lookup_accepted(bit [63:0] data, int id);
    lookup_t item;
    item.id = id;
    item.engine = data[3:0];
    item.tag = data[9:4];
    item.access = data[11:10];
    item.context_id = data[27:12];
    item.vpn = data[63:28];
    item.accept_time = now;
    item.floor_epoch = lookup_floor(item.context_id, item.vpn, now);
    if (lookups.exists(lookup_key(item.engine, item.tag)))
      fail($sformatf("bench issued engine %0d tag %0d twice", item.engine, item.tag));
    lookups[lookup_key(item.engine, item.tag)] = item;
    lookup_results[id] = '{default: 0};
    lookup_results[id].accept_time = now;
    lookups_accepted++;
  endfunction

  typedef struct {
    bit matched;
    bit [31:0] perm_and;
    bit [31:0] perm_or;
    bit alias_bit;
    int level;
  } judged_t;

  function automatic string describe_lookup(lookup_t item);
    return $sformatf("lookup engine %0d tag %0d ctx %0h vpn %0h access %0b accepted at %0d",
                     item.engine, item.tag, item.context_id, item.vpn, item.access, item.accept_time);
  endfunction

  // judge a completion against every table epoch that it may have used
  function automatic judged_t judge_completion(lookup_t item, bit [63:0] data);
    judged_t judged;
    bit [2:0] status = data[42:40];
    bit [27:0] ppn = data[37:10];
    bit [1:0] permission = data[39:38];
    bit [1:0] enabled = translate_range(item.accept_time, now);
    int unsigned at_epoch = item.floor_epoch;
    string seen = "";
    judged = '{default: 0};
    judged.perm_and = '1;
    if (data[63:43] != 0) fail($sformatf("completion reserved bits set: %h", data));
    if (status != STATUS_OK && (ppn != 0 || permission != 0))
      fail($sformatf("completion %s carries ppn %0h permission %0b", status_name(status), ppn, permission));
    if (status == STATUS_DISABLED) begin
      judged.matched = enabled[0];
      if (!judged.matched) fail($sformatf("%s: DISABLED while translation was enabled", describe_lookup(item)));
      return judged;
    end
    if (!enabled[1]) begin
      fail($sformatf("%s: %s while translation was disabled", describe_lookup(item), status_name(status)));
      return judged;
    end
    for (int step = 0; step < 64; step++) begin
      for (int variant = 0; variant < 2; variant++) begin
        walk_t w = walk(item.context_id, item.vpn, at_epoch, variant);
        bit [2:0] expected_status = w.status;
        bit [27:0] expected_ppn = 0;
        bit [1:0] expected_permission = 0;
        if (variant == 1 && !w.hidden_fault) continue;
        if (w.status == STATUS_OK) begin
          bit [1:0] engine_perm = engine_permission(w.permissions, item.engine);
          if (permits(engine_perm, item.access)) begin
            expected_ppn = w.ppn;
            expected_permission = engine_perm;
          end else
            expected_status = STATUS_PERM_FAULT;
        end
        seen = {seen, $sformatf(" [epoch %0d: %s ppn %0h perm %0b]", at_epoch, status_name(expected_status),
                                expected_ppn, expected_permission)};
        if (expected_status == status && expected_ppn == ppn && expected_permission == permission) begin
          judged.matched = 1;
          if (status == STATUS_OK) begin
            judged.perm_and &= w.permissions;
            judged.perm_or |= w.permissions;
            judged.alias_bit |= w.alias_bit;
            judged.level = w.level;
          end
        end
      end
      at_epoch = next_walk_change(item.context_id, item.vpn, at_epoch);
      if (at_epoch == 0 || at_epoch > epoch) break;
    end
    if (!judged.matched)
      fail($sformatf("%s: got %s ppn %0h perm %0b, expected one of%s", describe_lookup(item),
                     status_name(status), ppn, permission, seen));
    return judged;
  endfunction

  function automatic frame_t new_frame(bit [27:0] ppn, lookup_t item, judged_t judged, longint valid_time);
    frame_t frame;
    frame = '{default: 0};
    frame.ppn = ppn;
    frame.context_id = item.context_id;
    frame.vpn = item.vpn;
    frame.level = judged.level;
    frame.may_from = item.accept_time;
    frame.must_from = valid_time;
    frame.must_until = FOREVER;
    frame.may_until = FOREVER;
    frame.perm_may = judged.perm_or;
    frame.perm_must = judged.perm_and;
    frame.perm_must_before = judged.perm_and;
    frame.perm_time = valid_time;
    frame.mask_may = 16'(1) << item.engine;
    frame.mask_must = 16'(1) << item.engine;
    frame.alias_flag = judged.alias_bit;
    frame.drain_id = 0;
    frame.expect_hinv = -1;
    return frame;
  endfunction

  // first cycle of a completion at eng_tcpl
  function automatic void completion_offered(bit [63:0] data);
    bit [9:0] key = lookup_key(data[3:0], data[9:4]);
    lookup_t item;
    judged_t judged;
    bit [27:0] ppn = data[37:10];
    if (!lookups.exists(key)) begin
      fail($sformatf("completion for engine %0d tag %0d that has no lookup outstanding", data[3:0], data[9:4]));
      return;
    end
    item = lookups[key];
    lookup_results[item.id].valid_time = now;
    judged = judge_completion(item, data);
    if (!judged.matched || data[42:40] != STATUS_OK) return;
    if (is_live(ppn)) begin
      if (live[ppn].draining && drains.exists(live[ppn].drain_id) && !drains[live[ppn].drain_id].ended)
        infer_timeouts(drains[live[ppn].drain_id].owed);
      if (live[ppn].draining && drains.exists(live[ppn].drain_id) && !drains[live[ppn].drain_id].ended) begin
        fail($sformatf("%s completed OK on frame %0h while its entry drains", describe_lookup(item), ppn));
        return;
      end
      if (live[ppn].draining) begin
        retired[ppn] = live[ppn];
        if (retired[ppn].may_until == FOREVER) retired[ppn].may_until = now;
        live[ppn] = new_frame(ppn, item, judged, now);
        return;
      end
      if ((live[ppn].perm_must | judged.perm_and) != live[ppn].perm_must) begin
        live[ppn].perm_must_before = live[ppn].perm_must;
        live[ppn].perm_time = now;
      end
      live[ppn].perm_must |= judged.perm_and;
      live[ppn].perm_may |= judged.perm_or;
      live[ppn].mask_may[item.engine] = 1;
      live[ppn].mask_must[item.engine] = 1;
      if (live[ppn].vpn != item.vpn || live[ppn].context_id != item.context_id || judged.alias_bit)
        live[ppn].alias_flag = 1;
    end else begin
      if (live.exists(ppn)) retired[ppn] = live[ppn];
      live[ppn] = new_frame(ppn, item, judged, now);
    end

    // A lookup accepted before an invalidation fills ahead of its sweep, which must drain it.
    if (hinv_busy && hinvs.size() > 0 && hinvs[hinvs.size() - 1].accept_time > item.accept_time &&
        !live[ppn].draining && hinv_matches_frame(hinvs[hinvs.size() - 1], live[ppn]))
      live[ppn].expect_hinv = hinvs[hinvs.size() - 1].id;
  endfunction

  function automatic void engine_install(int engine, bit [15:0] context_id, bit [35:0] vpn,
                                         bit [27:0] ppn, bit [1:0] permission);
    held_t entry;
    for (int i = 0; i < held[engine].size(); i++)
      if (held[engine][i].context_id == context_id && held[engine][i].vpn == vpn) begin
        held[engine][i].ppn = ppn;
        held[engine][i].permission = permission;
        return;
      end
    entry.context_id = context_id;
    entry.vpn = vpn;
    entry.ppn = ppn;
    entry.permission = permission;
    held[engine].push_back(entry);
  endfunction

  // completion handshake at eng_tcpl
  function automatic void completion_accepted(bit [63:0] data);
    bit [9:0] key = lookup_key(data[3:0], data[9:4]);
    lookup_t item;
    if (!lookups.exists(key)) return;
    item = lookups[key];
    lookup_results[item.id].done = 1;
    lookup_results[item.id].data = data;
    lookup_results[item.id].handshake_time = now;
    lookups.delete(key);
    tags_busy[item.engine][item.tag] = 0;
    if (data[42:40] == STATUS_OK)
      engine_install(item.engine, item.context_id, item.vpn, data[37:10], data[39:38]);
  endfunction

  // ------------------------------------------------------------------
  // Checks

  function automatic void check_accepted(bit [63:0] data);
    check_t item;
    if (issued_checks.size() == 0) begin
      fail($sformatf("check accepted that the bench did not issue: %h", data));
      return;
    end
    item = issued_checks.pop_front();
    if (item.engine != data[3:0] || item.tag != data[11:4] || item.access != data[13:12] || item.ppn != data[41:14])
      fail($sformatf("check accepted out of issue order: %h", data));
    item.accept_time = now;
    accepted_checks.push_back(item);
    check_results[item.id] = '{default: 0};
    check_results[item.id].accept_time = now;
    checks_accepted++;
  endfunction

  function automatic bit [31:0] perm_floor(frame_t frame, longint at_time);
    return at_time >= frame.perm_time ? frame.perm_must : frame.perm_must_before;
  endfunction

  // reasons that the specification allows for a check, as a bit set
  function automatic bit [7:0] allowed_reasons(check_t item, longint verdict_time);
    bit [7:0] reasons = 0;
    bit [1:0] checking = check_range(item.accept_time, verdict_time);
    bit [1:0] quarantined = quarantine_range(item.engine, item.accept_time, verdict_time);
    bit must_present = 0;
    if (checking[0]) reasons[REASON_DISABLED] = 1;
    if (!checking[1]) return reasons;
    if (quarantined[1]) reasons[REASON_QUARANTINED] = 1;
    if (!quarantined[0]) return reasons;
    for (int pass = 0; pass < 2; pass++) begin
      frame_t frame;
      if (pass == 0 && !live.exists(item.ppn)) continue;
      if (pass == 1 && !retired.exists(item.ppn)) continue;
      if (pass == 0) frame = live[item.ppn];
      else frame = retired[item.ppn];
      if (frame.may_from <= verdict_time && frame.may_until >= item.accept_time) begin
        if (permits(engine_permission(frame.perm_may, item.engine), item.access)) reasons[REASON_ALLOWED] = 1;
        if (!permits(engine_permission(perm_floor(frame, item.accept_time), item.engine), item.access))
          reasons[REASON_NO_PERM] = 1;
      end
      if (frame.must_from <= item.accept_time && frame.must_until >= verdict_time) must_present = 1;
    end
    if (!must_present) reasons[REASON_MISS] = 1;
    return reasons;
  endfunction

  function automatic void verdict_accepted(bit [15:0] data);
    check_t item;
    bit [7:0] reasons;
    bit [2:0] reason = data[15:13];
    if (accepted_checks.size() == 0) begin
      fail($sformatf("verdict %h with no check outstanding", data));
      return;
    end
    item = accepted_checks.pop_front();
    check_results[item.id].done = 1;
    check_results[item.id].data = data;
    check_results[item.id].valid_time = now;
    verdicts_received[item.engine]++;
    if (data[3:0] != item.engine || data[11:4] != item.tag) begin
      fail($sformatf("verdict engine %0d tag %0d, expected engine %0d tag %0d (verdicts leave in order)",
                     data[3:0], data[11:4], item.engine, item.tag));
      return;
    end
    if (data[12] != (reason == REASON_ALLOWED))
      fail($sformatf("verdict allow %0b with reason %s", data[12], reason_name(reason)));
    if (!data[12]) denials++;
    reasons = allowed_reasons(item, now);
    if (item.honest) reasons &= 8'b0001_1001;
    if (!reasons[reason])
      fail($sformatf("check engine %0d tag %0d frame %0h access %0b accepted at %0d%s: got %s, allowed set %b",
                     item.engine, item.tag, item.ppn, item.access, item.accept_time,
                     item.honest ? " (engine holds the translation)" : "", reason_name(reason), reasons));
    // a host invalidation sweeping the frame may mark it draining just before the check
    if (reason == REASON_ALLOWED && live.exists(item.ppn) && !live[item.ppn].draining) begin
      bit sweeping = live[item.ppn].expect_hinv >= 0 ||
                     (hinv_busy && hinvs.size() > 0 && hinv_matches_frame(hinvs[hinvs.size() - 1], live[item.ppn]));
      live[item.ppn].mask_may[item.engine] = 1;
      if (live[item.ppn].must_from <= item.accept_time && live[item.ppn].may_until == FOREVER && !sweeping)
        live[item.ppn].mask_must[item.engine] = 1;
    end
  endfunction

  // ------------------------------------------------------------------
  // Back-invalidations

  function automatic bit [15:0] possibly_quarantined(longint first, longint last);
    bit [15:0] engines = 0;
    for (int e = 0; e < 16; e++) engines[e] = quarantine_range(e, first, last)[1];
    return engines;
  endfunction

  function automatic bit [15:0] certainly_quarantined(longint at_time);
    bit [15:0] engines = 0;
    for (int e = 0; e < 16; e++) engines[e] = quarantine_range(e, at_time, at_time) == 2'b10;
    return engines;
  endfunction

  function automatic int live_in_set(bit [7:0] set);
    int count = 0;
    foreach (live[ppn]) if (tracker_set(ppn) == set && live[ppn].may_until == FOREVER) count++;
    return count;
  endfunction

  // a page or alias mask: the entry's mask less engines that a quarantine released
  function automatic bit mask_fits(frame_t frame, bit [15:0] mask);
    bit [15:0] excused = possibly_quarantined(frame.may_from, now);
    if ((mask & ~frame.mask_may) != 0) return 0;
    return (frame.mask_must & ~excused & ~mask) == 0;
  endfunction

  function automatic int start_drain(bit [1:0] kind, bit [5:0] tag, bit [15:0] mask, bit has_frame, bit [27:0] ppn,
                                     longint queued_early, longint queued_late, int hinv_id);
    drain_t drain;
    drain.id = next_drain_id++;
    drain.flush = kind == BINV_FLUSH;
    drain.tag = tag;
    drain.mask = mask;
    drain.owed = mask & ~flushes_owed();
    drain.has_frame = has_frame;
    drain.ppn = ppn;
    drain.quarantine_flush = kind == BINV_FLUSH;
    drain.queued_early = queued_early;
    drain.queued_late = queued_late;
    drain.seen = 1;
    drain.ended = 0;
    drain.hinv_id = hinv_id;
    if (drain.flush) drain.owed = 0;
    drains[drain.id] = drain;
    if (has_frame) begin
      evictions_min++;
      evictions_max++;
      live[ppn].draining = 1;
      live[ppn].drain_id = drain.id;
    end
    return drain.id;
  endfunction

  function automatic void end_drain(int id, longint early, longint late);
    if (drains[id].ended) return;
    drains[id].ended = 1;
    drains[id].owed = 0;
    if (drains[id].has_frame && live.exists(drains[id].ppn) && live[drains[id].ppn].drain_id == id) begin
      bit [27:0] ppn = drains[id].ppn;
      if (live[ppn].must_until > early - ACK_MARGIN) live[ppn].must_until = early - ACK_MARGIN;
      if (live[ppn].may_until == FOREVER) live[ppn].may_until = late + REMOVE_SLACK;
    end
  endfunction

  function automatic void engine_drop(int engine, bit everything, bit [35:0] vpn);
    held_t kept [$];
    for (int i = 0; i < held[engine].size(); i++)
      if (!everything && held[engine][i].vpn != vpn) kept.push_back(held[engine][i]);
    held[engine] = kept;
  endfunction

  // live entry that a page or alias back-invalidation can drain, preferring one a host invalidation named
  function automatic int find_frame(bit [1:0] kind, bit [35:0] vpn, bit [15:0] mask);
    int found = -1;
    int expected = -1;
    foreach (live[ppn])
      if (live[ppn].may_until == FOREVER && !live[ppn].draining && live[ppn].vpn == vpn &&
          (kind == BINV_ALIAS) == live[ppn].alias_flag && mask_fits(live[ppn], mask)) begin
        if (live[ppn].expect_hinv >= 0 && expected < 0) expected = int'(ppn);
        if (found < 0) found = int'(ppn);
      end
    return expected >= 0 ? expected : found;
  endfunction

  int binv_drain_id = 0;
  int flush_sequence = 0;
  bit [9:0] latest_flush [16] = '{default: 0};
  longint flush_offered_at [16] = '{default: -1};

  // first cycle a back-invalidation is offered: find what it drains
  function automatic void binv_offered(bit [63:0] data, bit completion_pending, bit [63:0] completion);
    bit [15:0] mask = data[15:0];
    bit [35:0] vpn = data[51:16];
    bit [1:0] kind = data[53:52];
    bit [5:0] tag = data[59:54];
    int ppn = -1;
    longint queued_early = now - queue_slack;
    binv_drain_id = 0;
    if (kind == 2'b11) begin
      fail($sformatf("back-invalidation of reserved kind: %h", data));
      return;
    end
    if (kind == BINV_FLUSH) begin
      bit [9:0] sequence_number = {data[63:60], data[59:54]};
      bit [15:0] may_owe = 0;
      bit [15:0] unexplained = 0;
      if (vpn != 0) fail($sformatf("full flush with vpn %0h", vpn));
      if (sequence_number != 10'(flush_sequence))
        fail($sformatf("full flush with sequence number %0d, expected %0d", sequence_number, flush_sequence));
      if (expect_reset_flush) begin
        expect_reset_flush = 0;
        if (mask != 16'hFFFF) fail($sformatf("first full flush after core reset goes to engines %h, not all 16", mask));
      end
      for (int e = 0; e < 16; e++) unexplained[e] = mask[e] && !flush_owed[e];
      infer_timeouts(unexplained);
      for (int e = 0; e < 16; e++) may_owe[e] = flush_owed[e] || quarantine_range(e, now - 4096, now)[1];
      if ((mask & ~may_owe) != 0) fail($sformatf("full flush to engines %h that owe none", mask & ~may_owe));
      flush_sequence = flush_sequence == 1023 ? 1 : flush_sequence + 1;
      for (int e = 0; e < 16; e++) if (mask[e]) flush_offered_at[e] = now;
      binv_drain_id = start_drain(kind, tag, mask, 0, 0, queued_early, now, -1);
      for (int e = 0; e < 16; e++) if (mask[e]) flush_owed[e] = 0;
      return;
    end
    if (expect_reset_flush) begin
      expect_reset_flush = 0;
      fail($sformatf("first back-invalidation after core reset is %h, not a full flush", data));
    end
    if (data[63:60] != 0) fail($sformatf("sequence bits set in a page or alias back-invalidation: %h", data));
    ppn = find_frame(kind, vpn, mask);
    if (ppn < 0) begin
      fail($sformatf("%s back-invalidation of vpn %0h to engines %h matches no tracker entry with that mask",
                     kind == BINV_ALIAS ? "alias" : "page", vpn, mask));
      return;
    end
    if (live[ppn].expect_hinv < 0 && live_in_set(tracker_set(28'(ppn))) < 8)
      fail($sformatf("frame %0h evicted from set %0h, which has a free way", ppn, tracker_set(28'(ppn))));
    if (live[ppn].expect_hinv >= 0) queued_early = hinvs[live[ppn].expect_hinv].accept_time;
    binv_drain_id = start_drain(kind, tag, mask, 1, 28'(ppn), queued_early, now, live[ppn].expect_hinv);
    if (completion_pending && completion[42:40] == STATUS_OK && mask[completion[3:0]] &&
        completion[37:10] == 28'(ppn))
      fail($sformatf("back-invalidation of frame %0h offered before the completion to engine %0d that installed it was accepted",
                     ppn, completion[3:0]));
  endfunction

  // back-invalidation handshake: the engines drop their translations and owe acknowledgments
  function automatic void binv_accepted(bit [63:0] data);
    bit [15:0] mask = data[15:0];
    bit [1:0] kind = data[53:52];
    binv_record_t record;
    record.time_seen = now;
    record.data = data;
    binv_log.push_back(record);
    for (int e = 0; e < 16; e++)
      if (mask[e]) begin
        ack_due_t due;
        engine_drop(e, kind != BINV_PAGE, data[51:16]);
        due.drain_id = binv_drain_id;
        due.tag = data[59:54];
        due.flush = kind == BINV_FLUSH;
        due.sequence_high = kind == BINV_FLUSH ? data[63:60] : 4'd0;
        due.checks_before = checks_issued[e];
        due.received = now;
        due.earliest = now + $urandom_range(ack_delay_max, ack_delay_min);
        ack_due[e].push_back(due);
        if (kind == BINV_FLUSH) latest_flush[e] = {data[63:60], data[59:54]};
      end
  endfunction

  function automatic void stray(bit certain);
    if (certain) stray_min++;
    stray_max++;
  endfunction

  // acknowledgment handshake at eng_ack
  function automatic void ack_accepted(bit [19:0] data);
    int engine = data[3:0];
    bit [5:0] tag = data[9:4];
    bit flush = data[10];
    bit [9:0] sequence_number = {data[14:11], data[9:4]};
    ack_sent_t sent;
    bit [1:0] quarantined = quarantine_range(engine, now, now);
    int id = 0;
    if (acks_in_flight.size() == 0) begin
      fail($sformatf("acknowledgment %h that the bench did not send", data));
      return;
    end
    sent = acks_in_flight.pop_front();
    id = sent.drain_id;
    if (sent.injected) begin
      id = 0;
      foreach (drains[d])
        if (!drains[d].ended && drains[d].owed[engine] && drains[d].tag == tag && !flush) id = d;
    end
    if (flush) begin
      if (quarantined[1] && sequence_number == latest_flush[engine] && !flush_owed[engine])
        set_timeline(engine, 0, now, now + RELEASE_SLACK);
      else
        stray(1);
      return;
    end
    if (quarantined[1]) begin
      stray(quarantined == 2'b10);
      if (quarantined == 2'b10) return;
    end
    if (id == 0 || !drains.exists(id) || !drains[id].owed[engine]) begin
      if (!quarantined[1]) stray(1);
      return;
    end
    drains[id].owed[engine] = 0;
    if (drains[id].owed == 0) end_drain(id, now, now);
  endfunction

  // ------------------------------------------------------------------
  // Timeouts, evaluated once a cycle

  function automatic bit [15:0] flushes_owed();
    bit [15:0] engines = 0;
    for (int e = 0; e < 16; e++) engines[e] = flush_owed[e];
    return engines;
  endfunction

  // A quarantine releases the engine from every drain queued before it
  // A drain that names the engine was queued before its quarantine, unless the flush of that
  // quarantine was offered first. With no flush to the engine offered since early, every drain
  // it still owes is released.
  function automatic void quarantine_engine(int engine, longint early, longint late);
    bit no_flush_since = flush_offered_at[engine] < early;
    set_timeline(engine, 1, early, late);
    timeouts_min[engine]++;
    timeouts_max[engine]++;
    flush_owed[engine] = 1;
    foreach (drains[id])
      if (!drains[id].ended && drains[id].owed[engine] && (drains[id].queued_late < early || no_flush_since)) begin
        drains[id].owed[engine] = 0;
        if (drains[id].owed == 0) end_drain(id, early, late);
      end
  endfunction

  // The engines it owes were in its mask when it was offered, so they timed out after that
  function automatic void time_out_drain(int id, longint early, longint late);
    bit [15:0] owed = drains[id].owed;
    if (early < drains[id].queued_late) early = drains[id].queued_late;
    for (int e = 0; e < 16; e++) if (owed[e]) quarantine_engine(e, early, late);
    end_drain(id, early, late);
  endfunction

  // A full flush to an engine, a completion on its draining frame or the end of a host
  // invalidation can show a timeout before the model's own deadline for that drain.
  function automatic void infer_timeouts(bit [15:0] engines);
    longint period = 16 * longint'(binv_timeout);
    foreach (drains[id])
      if (!drains[id].ended && (drains[id].owed & engines) != 0 &&
          now >= drains[id].queued_early + period - TIMEOUT_TICK)
        time_out_drain(id, drains[id].queued_early + period - TIMEOUT_TICK, now);
  endfunction

  // A timeout that the bench saw only in TIMEOUTS, of an entry that never reached the port
  function automatic void timeout_seen(int engine, longint early, longint late);
    quarantine_engine(engine, early, late);
  endfunction

  function automatic void drain_tick();
    longint period = 16 * longint'(binv_timeout);
    int finished [$];
    foreach (drains[id]) begin
      if (drains[id].ended) begin
        finished.push_back(id);
        continue;
      end
      if (drains[id].owed == 0) begin
        if (drains[id].has_frame) end_drain(id, now, now);
        else drains[id].ended = 1;
        continue;
      end
      if (now >= drains[id].queued_late + period + TIMEOUT_SLACK)
        time_out_drain(id, drains[id].queued_early + period - TIMEOUT_TICK, now);
    end
    foreach (finished[i]) drains.delete(finished[i]);
  endfunction

  // ------------------------------------------------------------------
  // Host invalidations

  function automatic bit hinv_matches_frame(hinv_t h, frame_t frame);
    case (h.kind)
      HINV_ALL: return 1;
      HINV_BY_PPN: return frame.ppn == h.ppn;
      HINV_BY_CTX: return frame.alias_flag || frame.context_id == h.context_id;
      default: begin
        if (frame.alias_flag) return 1;
        if (frame.context_id != h.context_id) return 0;
        case (frame.level)
          1: return frame.vpn[35:18] == h.vpn[35:18];
          2: return frame.vpn[35:9] == h.vpn[35:9];
          default: return frame.vpn == h.vpn;
        endcase
      end
    endcase
  endfunction

  function automatic void hinv_accepted(bit [63:0] data);
    hinv_t h;
    h.id = hinvs.size();
    h.kind = data[1:0];
    h.tag = data[7:2];
    h.context_id = data[23:8];
    h.vpn = data[59:24];
    h.ppn = data[35:8];
    h.accept_time = now;
    h.epoch = epoch;
    h.done = 0;
    h.done_time = 0;
    hinvs.push_back(h);
    hinv_busy = 1;
    hinv_since_reset = 1;
    foreach (live[ppn])
      if (live[ppn].may_until == FOREVER && !live[ppn].draining && hinv_matches_frame(h, live[ppn])) begin
        if (live[ppn].mask_may == 0) begin
          live[ppn].must_until = now;
          live[ppn].may_until = now + HINV_APPLY_MAX;
        end else
          live[ppn].expect_hinv = h.id;
      end
  endfunction

  // hinv_ready back high: every drain it started, and every earlier one, must have ended
  function automatic void hinv_completed();
    hinv_t h;
    if (hinvs.size() == 0) return;
    h = hinvs[hinvs.size() - 1];
    if (h.done) return;
    hinvs[hinvs.size() - 1].done = 1;
    hinvs[hinvs.size() - 1].done_time = now;
    hinvs_done++;
    last_hinv_tag = h.tag;
    hinv_busy = 0;
    foreach (drains[id])
      if (!drains[id].ended && drains[id].queued_late <= now && drains[id].owed != 0 &&
          (drains[id].queued_early < h.accept_time || drains[id].hinv_id == h.id))
        infer_timeouts(drains[id].owed);
    foreach (drains[id])
      if (!drains[id].ended && drains[id].queued_late <= now && drains[id].owed != 0 &&
          (drains[id].queued_early < h.accept_time || drains[id].hinv_id == h.id))
        fail($sformatf("host invalidation tag %0d complete while the drain of back-invalidation tag %0d (engines %h) is open",
                       h.tag, drains[id].tag, drains[id].owed));
    // A matched entry whose back-invalidation was never offered can only have been
    // dropped unsent at its timeout, which quarantines the engines it owed.
    foreach (live[ppn])
      if (live[ppn].expect_hinv == h.id && live[ppn].may_until == FOREVER && !live[ppn].draining) begin
        longint period = 16 * longint'(binv_timeout);
        if (now < h.accept_time + period)
          fail($sformatf("host invalidation tag %0d complete but frame %0h (vpn %0h ctx %0h) was not drained",
                         h.tag, ppn, live[ppn].vpn, live[ppn].context_id));
        else begin
          bit [15:0] owed = live[ppn].mask_must & ~certainly_quarantined(h.accept_time);
          evictions_min++;
          evictions_max++;
          // An engine quarantined since the invalidation was accepted may have been released
          // from this entry, if it was queued before that quarantine, and then owed nothing.
          for (int e = 0; e < 16; e++)
            if (live[ppn].mask_may[e] && !certainly_quarantined(h.accept_time)[e]) begin
              if (quarantine_range(e, h.accept_time, now)[1]) begin
                timeouts_max[e]++;
                continue;
              end
              set_timeline(e, 1, h.accept_time + period, now);
              if (owed[e]) timeouts_min[e]++;
              timeouts_max[e]++;
              flush_owed[e] = 1;
            end
          live[ppn].must_until = h.accept_time + period - ACK_MARGIN;
          live[ppn].may_until = now + REMOVE_SLACK;
        end
      end
  endfunction

  // ------------------------------------------------------------------
  // Core reset: requests are discarded, arrays and registers cleared, engines quarantined

  function automatic void core_reset(longint asserted, longint synchronized);
    foreach (lookups[key]) begin
      lookup_results[lookups[key].id].discarded = 1;
      lookup_results[lookups[key].id].done = 1;
      tags_busy[lookups[key].engine][lookups[key].tag] = 0;
    end
    lookups.delete();
    foreach (accepted_checks[i]) begin
      check_results[accepted_checks[i].id].discarded = 1;
      check_results[accepted_checks[i].id].done = 1;
      verdicts_received[accepted_checks[i].engine]++;
    end
    accepted_checks.delete();
    foreach (live[ppn]) begin
      retired[ppn] = live[ppn];
      if (retired[ppn].must_until > asserted) retired[ppn].must_until = asserted;
      if (retired[ppn].may_until > synchronized) retired[ppn].may_until = synchronized;
    end
    live.delete();
    foreach (drains[id]) drains[id].ended = 1;
    for (int e = 0; e < 16; e++) begin
      set_timeline(e, 1, asserted, synchronized);
      timeouts_min[e] = 0;
      timeouts_max[e] = 0;
      flush_owed[e] = 1;
    end
    reset_timeline(TL_TRANSLATE_ENABLE, 0);
    reset_timeline(TL_CHECK_ENABLE, 0);
    set_timeline(TL_TRANSLATE_ENABLE, 0, asserted, synchronized);
    set_timeline(TL_CHECK_ENABLE, 0, asserted, synchronized);
    control = 0;
    ctx_base_register = 0;
    binv_timeout = BINV_TIMEOUT_RESET;
    lookups_accepted = 0;
    checks_accepted = 0;
    denials = 0;
    terminal_reads = 0;
    ar_reads = 0;
    evictions_min = 0;
    evictions_max = 0;
    stray_min = 0;
    stray_max = 0;
    hinvs_done = 0;
    last_hinv_tag = 0;
    hinv_busy = 0;
    hinv_since_reset = 0;
    hinvs.delete();
    reset_epoch = epoch;
    expect_reset_flush = 1;
    flush_sequence = 0;
    reset_time = synchronized;
  endfunction

  // the slice at rest: nothing outstanding that the bench waits for
  function automatic bit settled();
    if (lookups.size() != 0 || accepted_checks.size() != 0 || issued_checks.size() != 0) return 0;
    if (hinv_busy) return 0;
    for (int e = 0; e < 16; e++) if (!ack_never[e] && ack_due[e].size() != 0) return 0;
    foreach (drains[id]) begin
      bit [15:0] waiting = drains[id].owed;
      for (int e = 0; e < 16; e++) if (ack_never[e]) waiting[e] = 0;
      if (!drains[id].ended && waiting != 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit [15:0] quarantine_expected(output bit [15:0] uncertain);
    bit [15:0] value = 0;
    uncertain = 0;
    for (int e = 0; e < 16; e++) begin
      bit [1:0] possible = quarantine_range(e, now - 1, now);
      value[e] = possible[1];
      uncertain[e] = possible == 2'b11;
    end
    return value;
  endfunction

  // ------------------------------------------------------------------
  // TLB index of one way, as model/iommu_hash.py computes it. Directed runs use it to
  // aim pages at one row or bank.

  localparam bit [51:0] WAY_CONSTANTS [4] = '{52'h243F6A8885A30, 52'h8D313198A2E03,
                                              52'h707344A409382, 52'h2299F31D0082E};

  function automatic bit [3:0] present_sbox(bit [3:0] x);
    bit [3:0] table_values [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                    4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
    return table_values[x];
  endfunction

  // bank in bit 8, row in bits 7:0
  function automatic bit [8:0] tlb_index(bit [15:0] context_id, bit [35:0] vpn, bit [63:0] key, int way);
    bit [51:0] whitened = {context_id, vpn} ^ key[51:0] ^ WAY_CONSTANTS[way];
    bit [51:0] first = 0;
    bit [51:0] permuted = 0;
    bit [51:0] second = 0;
    bit [8:0] folded = 0;
    for (int n = 0; n < 13; n++) first[4*n +: 4] = present_sbox(whitened[4*n +: 4]);
    for (int i = 0; i < 52; i++) permuted[13*(i%4) + i/4] = first[i];
    for (int n = 0; n < 13; n++) second[4*n +: 4] = present_sbox(permuted[4*n +: 4] ^ key[52 + 4*(n%3) +: 4]);
    for (int j = 0; j < 52; j++) folded[j%9] ^= second[j];
    return folded;
  endfunction

endpackage
