// ENGINE_BLOCK as built from the grade's spare cells
//
// The change's logic over the nets of the grade's routed design: each input is a net that
// the base already has, and each output drives a pin that the change takes over. Flops give
// their QN (the _n inputs). The register is sixteen spare flops, whose QN come back as
// block_n. eco/engine_block/metal_points.txt names the net or pin of every port and the
// box in which each part takes its spares: the register and its read data beside the
// register block, and the judgement beside the tracker's read and compare stages.
// The register and its read data are written out in cells: the spares beside the register
// block are few, so each kind is used where the islands there have it. Bits 0 to 11 hold
// their value through an AO22, bits 12 to 15 through an AOI22 and an inverter.
module engine_block_register (
  input  logic [3:0]  rst,
  input  logic        request_seen_n,
  input  logic        ack_n,
  input  logic        write_n,
  input  logic [7:0]  address_n,
  input  logic [15:0] wdata_n,
  input  logic [15:0] block_n,
  output logic [15:0] block_next,
  input  logic [15:0] read_word_n,
  input  logic        read_word1,
  output logic [15:0] read_next
);

  // Address decode: 0x0C selects the register, 0x00 the ID. Each copy drives at most four
  // inputs, since these paths cross from the ring clock and are held to one core period.
  logic       high0_n;
  logic       high1_n;
  logic       low_n;
  logic       middle_n;
  logic [1:0] high_zero;
  logic [1:0] low_twelve;
  logic       low_zero;
  logic       select_id_n;
  logic       select_id;
  logic [3:0] select_write_n;
  logic [3:0] select_read_n;

  NAND2x1_ASAP7_75t_R u_high0 (.A(address_n[7]), .B(address_n[6]), .Y(high0_n));
  NAND2x1_ASAP7_75t_R u_high1 (.A(address_n[5]), .B(address_n[4]), .Y(high1_n));
  NAND2x1_ASAP7_75t_R u_low (.A(address_n[1]), .B(address_n[0]), .Y(low_n));
  NAND2x1_ASAP7_75t_R u_middle (.A(address_n[3]), .B(address_n[2]), .Y(middle_n));

  for (genvar c = 0; c < 2; c++) begin : g_decode
    NOR2x1_ASAP7_75t_R u_high (.A(high0_n), .B(high1_n), .Y(high_zero[c]));
    AOI211x1_ASAP7_75t_R u_low_twelve (.A1(low_n), .A2(low_n), .B(address_n[3]), .C(address_n[2]), .Y(low_twelve[c]));
  end

  NOR2x1_ASAP7_75t_R u_low_zero (.A(low_n), .B(middle_n), .Y(low_zero));
  NAND2x1_ASAP7_75t_R u_select_id_n (.A(high_zero[0]), .B(low_zero), .Y(select_id_n));
  INVx1_ASAP7_75t_R u_select_id (.A(select_id_n), .Y(select_id));

  for (genvar k = 0; k < 4; k++) begin : g_select
    NAND2x1_ASAP7_75t_R u_select_write_n (.A(high_zero[k / 2]), .B(low_twelve[k / 2]), .Y(select_write_n[k]));
    NAND2x1_ASAP7_75t_R u_select_read_n (.A(high_zero[k / 2]), .B(low_twelve[k / 2]), .Y(select_read_n[k]));
  end

  // Write enable, one copy for each two bits
  logic       seen_write;
  logic [1:0] access_n;
  logic [7:0] write_block;
  logic [7:0] write_block_n;

  NOR2x1_ASAP7_75t_R u_seen_write (.A(request_seen_n), .B(write_n), .Y(seen_write));

  for (genvar k = 0; k < 2; k++) begin : g_access
    NAND2x1_ASAP7_75t_R u_access (.A(seen_write), .B(ack_n), .Y(access_n[k]));
  end

  for (genvar k = 0; k < 8; k++) begin : g_control
    NOR2x1_ASAP7_75t_R u_write (.A(access_n[k / 4]), .B(select_write_n[k / 2]), .Y(write_block[k]));
    INVx1_ASAP7_75t_R u_write_n (.A(write_block[k]), .Y(write_block_n[k]));
  end

  // Next value: 0 in reset, the written data, else the value held
  for (genvar e = 0; e < 16; e++) begin : g_bit
    logic next_n;

    if (e < 12) begin : g_ao
      AO22x1_ASAP7_75t_R u_hold (.A1(write_block[e / 2]), .A2(wdata_n[e]), .B1(write_block_n[e / 2]), .B2(block_n[e]),
                                 .Y(next_n));
    end else begin : g_aoi
      logic next;

      AOI22x1_ASAP7_75t_R u_hold (.A1(write_block[e / 2]), .A2(wdata_n[e]), .B1(write_block_n[e / 2]), .B2(block_n[e]),
                                  .Y(next));
      INVx1_ASAP7_75t_R u_flip (.A(next), .Y(next_n));
    end

    NOR2x1_ASAP7_75t_R u_next (.A(next_n), .B(rst[e / 4]), .Y(block_next[e]));

    // Read data: the register's bit at 0x0C, or the word as it was
    if (e >= 2) begin : g_read
      OAI21x1_ASAP7_75t_R u_read (.A1(select_read_n[e / 4]), .A2(block_n[e]), .B(read_word_n[e]), .Y(read_next[e]));
    end
  end

  // ID revision 2: bit 0 cleared and bit 1 set at 0x00
  logic word1_n;

  OAI22x1_ASAP7_75t_R u_read0 (.A1(read_word_n[0]), .A2(select_id), .B1(select_read_n[0]), .B2(block_n[0]),
                               .Y(read_next[0]));
  NOR2x1_ASAP7_75t_R u_word1 (.A(read_word1), .B(select_id), .Y(word1_n));
  OAI21x1_ASAP7_75t_R u_read1 (.A1(select_read_n[0]), .A2(block_n[1]), .B(word1_n), .Y(read_next[1]));

endmodule

// A 16:1 choice of the register's bits, written out as a tree of inverting AOI22 muxes, so
// that the inverting OAI22 can stand in for any of them. Level 1 takes the register's QN,
// so its output is a bit of the register, level 2 its complement, and so on: the tree gives
// the chosen bit's complement, that is 1 for an engine that is free.
module engine_block_tree (
  input  logic [15:0] block_n,
  input  logic [3:0]  engine_n,
  output logic        free
);

  logic [3:0] engine;
  logic [1:0] first;
  logic [1:0] first_n;
  logic [7:0] level1;
  logic [3:0] level2;
  logic [1:0] level3;

  for (genvar b = 0; b < 4; b++) begin : g_select
    INVx1_ASAP7_75t_R u_engine (.A(engine_n[b]), .Y(engine[b]));
  end

  // The first select drives eight muxes, through two copies of each polarity
  for (genvar c = 0; c < 2; c++) begin : g_first
    BUFx2_ASAP7_75t_R u_first (.A(engine[0]), .Y(first[c]));
    BUFx2_ASAP7_75t_R u_first_n (.A(engine_n[0]), .Y(first_n[c]));
  end

  for (genvar j = 0; j < 8; j++) begin : g_level1
    AOI22x1_ASAP7_75t_R u_mux (.A1(first_n[j / 4]), .A2(block_n[2 * j]), .B1(first[j / 4]), .B2(block_n[2 * j + 1]),
                               .Y(level1[j]));
  end

  for (genvar j = 0; j < 4; j++) begin : g_level2
    AOI22x1_ASAP7_75t_R u_mux (.A1(engine_n[1]), .A2(level1[2 * j]), .B1(engine[1]), .B2(level1[2 * j + 1]),
                               .Y(level2[j]));
  end

  for (genvar j = 0; j < 2; j++) begin : g_level3
    AOI22x1_ASAP7_75t_R u_mux (.A1(engine_n[2]), .A2(level2[2 * j]), .B1(engine[2]), .B2(level2[2 * j + 1]),
                               .Y(level3[j]));
  end

  AOI22x1_ASAP7_75t_R u_mux (.A1(engine_n[3]), .A2(level3[0]), .B1(engine[3]), .B2(level3[1]), .Y(free));

endmodule

// The judgement at the read stage: blocked for a check or lookup (kind_n, the QN of the
// kind's upper bit, is 1 for those two) whose engine is not free. A spare flop beside the
// compare stage holds it.
module engine_block_judge (
  input  logic        free,
  input  logic        kind_n,
  output logic        blocked_next
);

  assign blocked_next = kind_n && !free;

endmodule

// The compare stage's status as the decision reads it: 4 (DISABLED) when the judgement is
// blocked. Both come as complements, from the flops' QN, and the decision's loads of each
// status QN move to the status_judged_n net.
module engine_block_status (
  input  logic       blocked_n,
  input  logic [2:0] status_n,
  output logic [2:0] status_judged_n
);

  assign status_judged_n = ~(!blocked_n ? 3'd4 : ~status_n);

endmodule
