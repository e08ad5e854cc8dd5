// AXI4 read slave serving the page tables, reset with the core like the real interconnect port
`timescale 1ns/1ps

module iommu_axi_slave
  import iommu_tb_pkg::*;
  import iommu_tables_pkg::*;
  import iommu_model_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [39:0] axi_araddr,
  input  logic [3:0]  axi_arid,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [63:0] axi_rdata,
  output logic [3:0]  axi_rid,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast
);

  typedef struct {
    bit [3:0] id;
    bit [39:0] address;
    bit [63:0] data;
    bit [1:0] fault;
    longint ready_time;
  } response_t;

  response_t responses [$];
  bit [15:0] ids_busy = 0;

  // latency from AR handshake to the earliest R beat, in cycles
  int latency_min = 4;
  int latency_max = 12;
  int arready_percent = 100;
  // R beats to these addresses wait until released by the test
  bit held [bit [39:0]];

  int reads_of [bit [39:0]];
  longint read_time [bit [39:0]];
  int total_reads = 0;
  int max_outstanding = 0;
  int reordered = 0;

  initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = 0;
    axi_rid = 0;
    axi_rresp = 0;
    axi_rlast = 0;
  end

  function automatic int outstanding();
    int count = 0;
    for (int i = 0; i < 16; i++) count += ids_busy[i];
    return count;
  endfunction

  function automatic int ar_reads_total();
    return total_reads;
  endfunction

  function automatic void release_address(bit [39:0] address);
    held.delete(address);
  endfunction

  // a read that ends a walk: an invalid entry, a leaf, level 3 or a bus fault
  function automatic bit terminal_read(bit [39:0] address);
    bit [63:0] entry = current_word(address);
    bit [39:0] ctx_start = {ctx_base, 12'd0};
    if (bus_faults.exists(address)) return 1;
    if (address >= ctx_start && address < ctx_start + 40'h8_0000) return !entry[0];
    if (!entry[0] || entry[1]) return 1;
    return table_level.exists(address[39:12]) && table_level[address[39:12]] == 3;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      responses.delete();
      ids_busy = 0;
      axi_arready <= 0;
      axi_rvalid <= 0;
    end else begin
      automatic bit r_busy = axi_rvalid && !(axi_rready === 1'b1);

      // read address
      if (axi_arvalid === 1'b1 && axi_arready) begin
        response_t response;
        if (ids_busy[axi_arid]) fail($sformatf("AXI read with id %0d while that id has a read outstanding", axi_arid));
        if (axi_araddr[2:0] != 0) fail($sformatf("AXI read address %h not 8-byte aligned", axi_araddr));
        if (!is_table_address(axi_araddr)) fail($sformatf("AXI read of %h, which holds no page table", axi_araddr));
        if (lookups.size() == 0) fail($sformatf("AXI read of %h with no lookup outstanding", axi_araddr));
        ids_busy[axi_arid] = 1;
        response.id = axi_arid;
        response.address = axi_araddr;
        response.data = current_word(axi_araddr);
        response.fault = bus_faults.exists(axi_araddr) ? bus_faults[axi_araddr] : 2'd0;
        response.ready_time = now + $urandom_range(latency_max, latency_min);
        responses.push_back(response);
        ar_reads++;
        if (terminal_read(axi_araddr)) terminal_reads++;
        reads_of[axi_araddr] = reads_of.exists(axi_araddr) ? reads_of[axi_araddr] + 1 : 1;
        read_time[axi_araddr] = now;
        total_reads++;
        if (outstanding() > max_outstanding) max_outstanding = outstanding();
      end
      axi_arready <= $urandom_range(99) < arready_percent;

      // read data, in any order across ids
      if (axi_rvalid && axi_rready === 1'b1) begin
        for (int i = 0; i < responses.size(); i++)
          if (responses[i].id == axi_rid) begin
            if (i != 0) reordered++;
            ids_busy[axi_rid] = 0;
            responses.delete(i);
            break;
          end
      end
      if (!r_busy) begin
        automatic int eligible [$];
        foreach (responses[i])
          if (responses[i].ready_time <= now && !held.exists(responses[i].address) &&
              !(axi_rvalid && axi_rready === 1'b1 && responses[i].id == axi_rid))
            eligible.push_back(i);
        if (eligible.size() > 0) begin
          automatic response_t response = responses[eligible[$urandom_range(eligible.size() - 1)]];
          axi_rvalid <= 1;
          axi_rid <= response.id;
          axi_rdata <= response.data;
          axi_rresp <= response.fault == 2'd1 ? 2'b10 : response.fault == 2'd2 ? 2'b11 : 2'b00;
          axi_rlast <= response.fault != 2'd3;
        end else
          axi_rvalid <= 0;
      end
    end
  end

endmodule
