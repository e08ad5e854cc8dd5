// Upstream and downstream neighbours on the register ring, in the ring clock domain
`timescale 1ns/1ps

module iommu_ring_master
  import iommu_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [47:0] ring_out_data
);

  typedef struct {
    int id;
    bit [47:0] packet;
  } send_t;

  typedef struct {
    int id;
    bit [47:0] packet;
    bit [47:0] compare;
    bit optional;
  } expect_t;

  typedef struct {
    bit done;
    bit [47:0] packet;
    longint core_time;
  } answer_t;

  send_t send_queue [$];
  expect_t expected [$];
  answer_t answers [int];
  int next_id = 1;

  // ready policy of the downstream neighbour: 0 always, 1 random, 2 held low
  int out_ready_mode = 0;

  // set while the slice is in scan mode, where the node leaves reset as the pin rises
  bit scan_mode = 0;

  longint ring_edge = 0;
  longint fall_edge = 0;
  longint rise_edge = 0;
  longint shift_edge = -100;
  bit pin_was_low = 0;
  bit closed = 0;
  bit reset_seen = 0;
  bit out_pending = 0;
  bit [47:0] out_held = 0;
  int packets_out = 0;
  int in_handshakes = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_out_ready = 1;
  end

  // Queue a packet and the packet it must produce downstream. A request for this node
  // comes back as its response, with hops 63, the address copied and the write data
  // echoed.
  function automatic int send(bit [47:0] packet);
    send_t item;
    expect_t outcome;
    item.id = next_id++;
    item.packet = packet;
    send_queue.push_back(item);
    outcome.id = item.id;
    outcome.optional = 0;
    if (packet[41:40] == RING_READ_RESP || packet[41:40] == RING_WRITE_RESP) begin
      outcome.packet = packet;
      outcome.compare = '1;
    end else if (packet[47:42] != 0) begin
      outcome.packet = {packet[47:42] - 6'd1, packet[41:0]};
      outcome.compare = '1;
    end else if (packet[41:40] == RING_WRITE) begin
      outcome.packet = {6'd63, RING_WRITE_RESP, packet[39:0]};
      outcome.compare = '1;
    end else begin
      outcome.packet = {6'd63, RING_READ_RESP, packet[39:32], 32'd0};
      outcome.compare = {16'hFFFF, 32'd0};
    end
    expected.push_back(outcome);
    answers[item.id] = '{default: 0};
    return item.id;
  endfunction

  task automatic wait_answer(int id, output bit [47:0] packet);
    while (!answers[id].done) @(posedge ring_clk);
    packet = answers[id].packet;
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    bit [47:0] packet;
    int id = send(pack_ring(0, RING_READ, address, 0));
    wait_answer(id, packet);
    data = packet[31:0];
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [47:0] packet;
    int id = send(pack_ring(0, RING_WRITE, address, data));
    wait_answer(id, packet);
  endtask

  // after a ring reset, packets sent before it may or may not come out
  function automatic void forgive_pending();
    foreach (expected[i]) expected[i].optional = 1;
  endfunction

  function automatic bit idle();
    return send_queue.size() == 0 && expected.size() == 0 && !ring_in_valid;
  endfunction

  always @(posedge ring_clk) begin
    automatic bit in_busy = ring_in_valid && !(ring_in_ready === 1'b1);
    automatic bit out_fire = ring_out_valid === 1'b1 && ring_out_ready;
    ring_edge++;
    if (ring_in_valid && ring_in_ready === 1'b1) in_handshakes++;

    // reset: closed from the fourth ring edge after the pin falls until it is released
    if (ring_rst_n !== 1'b1) begin
      if (!pin_was_low) fall_edge = ring_edge;
      pin_was_low = 1;
      if (ring_edge >= fall_edge + 3) begin
        closed = 1;
        reset_seen = 1;
        out_pending = 0;
      end
    end else if (pin_was_low) begin
      pin_was_low = 0;
      rise_edge = ring_edge;
    end
    // A shift with scan_en high moves test data through the port flops of a scanned
    // netlist, and the synchronous reset needs its usual edges to clear them again.
    if (iommu_slice_tb.scan_en !== 1'b0) shift_edge = ring_edge;

    if (closed && ring_edge > shift_edge + 4) begin
      if (ring_in_ready === 1'b1 || ring_out_valid === 1'b1 || $isunknown({ring_in_ready, ring_out_valid})) begin
        if (ring_rst_n !== 1'b1 || (!scan_mode && ring_edge <= rise_edge + 1))
          fail("ring_in_ready or ring_out_valid high during ring reset");
        else
          closed = 0;
      end else if (ring_rst_n === 1'b1 && ring_edge > rise_edge + 8)
        closed = 0;
    end

    if (!closed && ring_rst_n === 1'b1 && reset_seen) begin
      if ($isunknown({ring_in_ready, ring_out_valid})) fail("unknown ring_in_ready or ring_out_valid");
      if (out_pending && (ring_out_valid !== 1'b1 || ring_out_data !== out_held))
        fail($sformatf("ring_out withdrawn or changed before its handshake (%h)", out_held));
    end

    // downstream packets, in the order their requests went in
    if (!closed && reset_seen && out_fire) begin
      automatic bit matched = 0;
      packets_out++;
      while (expected.size() > 0 && !matched) begin
        automatic expect_t item = expected[0];
        if ((ring_out_data & item.compare) == (item.packet & item.compare)) begin
          answers[item.id].done = 1;
          answers[item.id].packet = ring_out_data;
          answers[item.id].core_time = now;
          void'(expected.pop_front());
          matched = 1;
        end else if (item.optional) begin
          answers[item.id].done = 1;
          answers[item.id].packet = '1;
          void'(expected.pop_front());
        end else
          break;
      end
      if (!matched)
        fail($sformatf("ring_out packet %h, expected %h", ring_out_data,
                       expected.size() > 0 ? expected[0].packet : 48'd0));
    end
    out_pending = !closed && reset_seen && ring_out_valid === 1'b1 && !ring_out_ready;
    out_held = ring_out_data;

    // upstream neighbour
    if (!in_busy) begin
      if (send_queue.size() > 0) begin
        automatic send_t item = send_queue.pop_front();
        ring_in_valid <= 1;
        ring_in_data <= item.packet;
      end else
        ring_in_valid <= 0;
    end

    case (out_ready_mode)
      0: ring_out_ready <= 1;
      1: ring_out_ready <= $urandom_range(1);
      default: ring_out_ready <= 0;
    endcase
  end

endmodule
