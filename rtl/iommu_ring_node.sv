// Register ring node in the ring clock domain
//
// The node takes one packet at a time. Packets that are not for us leave with the hop count
// decreased, or unchanged if they are responses. A request for us is carried out on the core's
// registers through a four-phase handshake and leaves as its response.
module iommu_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_ACCESS,
    NODE_SEND
  } node_state_t;

  typedef struct packed {
    logic [5:0]  hops;
    logic        response;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
  } packet_t;

  localparam logic [5:0] RESPONSE_HOPS = 6'd63;

  node_state_t state;
  node_state_t state_next;
  packet_t     incoming;
  packet_t     packet;
  logic        ack_seen;
  logic        accept;
  logic        local_request;
  logic        access_done;
  logic        sent;

  iommu_sync u_ack_sync (
    .clk (clk),
    .d   (reg_ack),
    .q   (ack_seen)
  );

  assign incoming      = ring_in_data;
  assign accept        = ring_in_valid && ring_in_ready;
  assign local_request = !incoming.response && (incoming.hops == 6'd0);
  assign access_done   = (state == NODE_ACCESS) && reg_req && ack_seen;
  assign sent          = ring_out_valid && ring_out_ready;

  always_comb begin
    state_next = state;
    case (state)
      NODE_IDLE: begin
        if (accept) begin
          state_next = local_request ? NODE_ACCESS : NODE_SEND;
        end
      end
      NODE_ACCESS: begin
        if (access_done) begin
          state_next = NODE_SEND;
        end
      end
      default: begin
        if (sent) begin
          state_next = NODE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= NODE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Packet register
  always_ff @(posedge clk) begin
    if (accept) begin
      packet <= incoming;
      if (!incoming.response && (incoming.hops != 6'd0)) begin
        packet.hops <= incoming.hops - 6'd1;
      end
    end else if (access_done) begin
      packet.hops     <= RESPONSE_HOPS;
      packet.response <= 1'b1;
      if (!packet.write) begin
        packet.data <= reg_rdata;
      end
    end
  end

  // Register crossing
  // A new request waits for the acknowledgment of the previous one to fall, which also covers an
  // acknowledgment still high from before a ring reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_req <= 1'b0;
    end else if (access_done) begin
      reg_req <= 1'b0;
    end else if ((state == NODE_ACCESS) && !ack_seen) begin
      reg_req <= 1'b1;
    end
  end

  assign reg_write = packet.write;
  assign reg_addr  = packet.address;
  assign reg_wdata = packet.data;

  // Port handshake flops
  always_ff @(posedge clk) begin
    if (rst_port) begin
      ring_in_ready  <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_in_ready  <= (state_next == NODE_IDLE);
      ring_out_valid <= (state_next == NODE_SEND);
    end
  end

  assign ring_out_data = packet;

`ifndef SYNTHESIS
  // Invariants
  // Two-state simulation starts every flop at random, the reset synchronizer's included, so rst
  // can pulse for a cycle or two before the pin's level arrives. The checks begin once rst has
  // been high at three edges in a row.
  logic [1:0] reset_history = 2'b00;
  logic       reset_seen    = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (rst && reset_history == 2'b11) reset_seen <= 1'b1;
  end

  property request_held;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      (reg_req && !ack_seen) |=> (reg_req && $stable(reg_write) && $stable(reg_addr) && $stable(reg_wdata));
  endproperty
  assert property (request_held);

  property output_held;
    @(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen)
      (ring_out_valid && !ring_out_ready) |=> (ring_out_valid && $stable(ring_out_data));
  endproperty
  assert property (output_held);
`endif

endmodule
