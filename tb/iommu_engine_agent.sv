// The 16 engines behind the shared engine ports, as the SoC fabric presents them
`timescale 1ns/1ps

module iommu_engine_agent
  import iommu_tb_pkg::*;
  import iommu_model_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic        eng_treq_valid,
  input  logic        eng_treq_ready,
  output logic [63:0] eng_treq_data,
  input  logic        eng_tcpl_valid,
  output logic        eng_tcpl_ready,
  input  logic [63:0] eng_tcpl_data,
  output logic        eng_chk_valid,
  input  logic        eng_chk_ready,
  output logic [63:0] eng_chk_data,
  input  logic        eng_vrd_valid,
  output logic        eng_vrd_ready,
  input  logic [15:0] eng_vrd_data,
  input  logic        eng_binv_valid,
  output logic        eng_binv_ready,
  input  logic [63:0] eng_binv_data,
  output logic        eng_ack_valid,
  input  logic        eng_ack_ready,
  output logic [19:0] eng_ack_data
);

  typedef struct {
    int id;
    bit [63:0] data;
  } request_t;

  typedef struct {
    bit [19:0] data;
  } injected_ack_t;

  request_t lookup_queue [$];
  request_t check_queue [$];
  injected_ack_t injected_acks [$];
  bit [7:0] check_tag [16] = '{default: 0};
  int ack_turn = 0;

  // Paired mode: a port takes a new request only while it has carried no more than the other
  // since start_pairing, so neither runs more than one ahead. Both counts are read as they
  // stood before the edge, which lets each port follow an accepted request at once. The
  // first lookup waits lag cycles after the first check, or with a negative lag the first
  // check waits -lag cycles after the first lookup.
  bit paired = 0;
  int paired_lookups = 0;
  int paired_checks = 0;
  int lag_left = 0;

  // ready policies: 0 always, 1 random, 2 held low
  int tcpl_ready_mode = 0;
  int vrd_ready_mode = 0;
  int binv_ready_mode = 0;
  int ready_percent = 60;

  initial begin
    eng_treq_valid = 0;
    eng_treq_data = 0;
    eng_chk_valid = 0;
    eng_chk_data = 0;
    eng_ack_valid = 0;
    eng_ack_data = 0;
    eng_tcpl_ready = 1;
    eng_vrd_ready = 1;
    eng_binv_ready = 1;
  end

  function automatic void start_pairing(int lag);
    paired = 1;
    lag_left = lag;
    paired_lookups = 0;
    paired_checks = 0;
  endfunction

  function automatic void stop_pairing();
    paired = 0;
  endfunction

  function automatic bit ready_value(int mode);
    case (mode)
      0: return 1;
      1: return $urandom_range(99) < ready_percent;
      default: return 0;
    endcase
  endfunction

  // issue a lookup, or return 0 when the engine has no free tag
  function automatic int lookup(int engine, bit [15:0] context_id, bit [35:0] vpn, bit [1:0] access);
    request_t request;
    int tag = -1;
    for (int t = 0; t < 64; t++)
      if (!tags_busy[engine][t]) begin
        tag = t;
        break;
      end
    if (tag < 0) return 0;
    tags_busy[engine][tag] = 1;
    request.id = next_request_id++;
    request.data = pack_request(4'(engine), 6'(tag), access, context_id, vpn);
    lookup_ids[{4'(engine), 6'(tag)}] = request.id;
    lookup_results[request.id] = '{default: 0};
    lookup_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int check(int engine, bit [27:0] ppn, bit [1:0] access, bit honest = 0);
    request_t request;
    check_t item;
    request.id = next_request_id++;
    request.data = pack_check(4'(engine), check_tag[engine], access, ppn);
    item = '{default: 0};
    item.id = request.id;
    item.engine = 4'(engine);
    item.tag = check_tag[engine];
    item.access = access;
    item.ppn = ppn;
    item.honest = honest;
    check_tag[engine]++;
    issued_checks.push_back(item);
    check_results[request.id] = '{default: 0};
    checks_issued[engine]++;
    check_queue.push_back(request);
    return request.id;
  endfunction

  // an access through a translation the engine holds, or 0 when it holds none
  function automatic int honest_check(int engine);
    held_t entry;
    bit [1:0] access;
    if (held[engine].size() == 0) return 0;
    entry = held[engine][$urandom_range(held[engine].size() - 1)];
    case ($urandom_range(3))
      0: access = 2'b00;
      1: access = entry.permission;
      default: access = entry.permission[0] ? 2'b01 : entry.permission;
    endcase
    return check(engine, entry.ppn, access, 1);
  endfunction

  function automatic void inject_ack(int engine, bit [5:0] tag, bit flush);
    injected_ack_t item;
    item.data = pack_ack(4'(engine), tag, flush);
    injected_acks.push_back(item);
  endfunction

  task automatic wait_lookup(int id, output bit [63:0] data);
    while (!lookup_results[id].done) @(posedge core_clk);
    data = lookup_results[id].data;
  endtask

  task automatic wait_check(int id, output bit [15:0] data);
    while (!check_results[id].done) @(posedge core_clk);
    data = check_results[id].data;
  endtask

  task automatic translate(int engine, bit [15:0] context_id, bit [35:0] vpn, bit [1:0] access,
                           output bit [63:0] data, output int id);
    id = lookup(engine, context_id, vpn, access);
    while (id == 0) begin
      @(posedge core_clk);
      id = lookup(engine, context_id, vpn, access);
    end
    wait_lookup(id, data);
  endtask

  task automatic access_check(int engine, bit [27:0] ppn, bit [1:0] access, output bit [15:0] data,
                              input bit honest = 0);
    int id = check(engine, ppn, access, honest);
    wait_check(id, data);
  endtask

  function automatic bit idle();
    return lookup_queue.size() == 0 && check_queue.size() == 0 && !eng_treq_valid && !eng_chk_valid;
  endfunction

  // The fabric is reset with the core: requests it holds are dropped unanswered.
  function automatic void drop_lookup(bit [63:0] data);
    bit [9:0] key = {data[3:0], data[9:4]};
    if (lookup_ids.exists(key)) begin
      lookup_results[lookup_ids[key]].discarded = 1;
      lookup_results[lookup_ids[key]].done = 1;
    end
    tags_busy[data[3:0]][data[9:4]] = 0;
  endfunction

  function automatic void drop_check();
    check_t item;
    if (issued_checks.size() == 0) return;
    item = issued_checks.pop_front();
    check_results[item.id].discarded = 1;
    check_results[item.id].done = 1;
    verdicts_received[item.engine]++;
  endfunction

  // request drivers: valid is held with stable data until the handshake
  always @(posedge core_clk or negedge core_rst_n) begin
    automatic bit treq_busy = eng_treq_valid && !(eng_treq_ready === 1'b1);
    automatic bit chk_busy = eng_chk_valid && !(eng_chk_ready === 1'b1);
    automatic bit lookup_turn = !paired || paired_lookups <= paired_checks;
    automatic bit check_turn = !paired || paired_checks <= paired_lookups;

    if (core_rst_n !== 1'b1) begin
      if (eng_treq_valid) drop_lookup(eng_treq_data);
      foreach (lookup_queue[i]) drop_lookup(lookup_queue[i].data);
      if (eng_chk_valid) drop_check();
      foreach (check_queue[i]) drop_check();
      lookup_queue.delete();
      check_queue.delete();
      eng_treq_valid <= 0;
      eng_chk_valid <= 0;
      treq_busy = 1;
      chk_busy = 1;
    end

    // lag between the first paired check and lookup
    if (paired && lag_left > 0 && paired_checks > 0) lag_left--;
    if (paired && lag_left > 0) lookup_turn = 0;
    if (paired && lag_left < 0 && paired_lookups > 0) lag_left++;
    if (paired && lag_left < 0) check_turn = 0;

    if (!treq_busy) begin
      if (lookup_queue.size() > 0 && lookup_turn) begin
        automatic request_t request = lookup_queue.pop_front();
        eng_treq_valid <= 1;
        eng_treq_data <= request.data;
        if (paired) paired_lookups++;
      end else
        eng_treq_valid <= 0;
    end

    if (!chk_busy) begin
      if (check_queue.size() > 0 && check_turn) begin
        automatic request_t request = check_queue.pop_front();
        eng_chk_valid <= 1;
        eng_chk_data <= request.data;
        if (paired) paired_checks++;
      end else
        eng_chk_valid <= 0;
    end

    if (core_rst_n === 1'b1) begin
      eng_tcpl_ready <= ready_value(tcpl_ready_mode);
      eng_vrd_ready <= ready_value(vrd_ready_mode);
      eng_binv_ready <= ready_value(binv_ready_mode);
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    automatic bit ack_busy = eng_ack_valid && !(eng_ack_ready === 1'b1);

    // Each engine acknowledges in the order it received back-invalidations, and only
    // once every check it had issued by then has its verdict. The fabric between them
    // and the slice is reset with the core, which drops an acknowledgment in flight.
    if (core_rst_n !== 1'b1) begin
      eng_ack_valid <= 0;
      acks_in_flight.delete();
    end else if (!ack_busy) begin
      automatic bit sent = 0;
      if (injected_acks.size() > 0) begin
        automatic injected_ack_t item = injected_acks.pop_front();
        automatic ack_sent_t record;
        record.drain_id = 0;
        record.injected = 1;
        acks_in_flight.push_back(record);
        eng_ack_valid <= 1;
        eng_ack_data <= item.data;
        sent = 1;
      end
      for (int step = 0; step < 16 && !sent; step++) begin
        automatic int e = (ack_turn + step) % 16;
        if ((!ack_never[e] || ack_through_flush[e]) && ack_due[e].size() > 0 && ack_due[e][0].earliest <= now &&
            verdicts_received[e] >= ack_due[e][0].checks_before) begin
          automatic ack_due_t due = ack_due[e].pop_front();
          automatic ack_sent_t record;
          if (due.flush) ack_through_flush[e] = 0;
          record.drain_id = due.drain_id;
          record.injected = 0;
          acks_in_flight.push_back(record);
          eng_ack_valid <= 1;
          eng_ack_data <= pack_ack(4'(e), due.tag, due.flush, due.sequence_high);
          ack_turn = e + 1;
          sent = 1;
        end
      end
      if (!sent) eng_ack_valid <= 0;
    end
  end

endmodule
