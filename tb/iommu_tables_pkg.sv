// Page tables in a sparse memory, with the history needed to judge stale translations
`timescale 1ns/1ps

package iommu_tables_pkg;
  import iommu_tb_pkg::*;

  typedef struct {
    int unsigned epoch;
    bit [63:0] word;
  } version_t;

  typedef struct {
    bit [2:0] status;        // OK, PAGE_FAULT or BUS_ERROR; PERM_FAULT is decided per engine
    bit [27:0] ppn;          // fractured 4 KiB frame
    bit [31:0] permissions;
    bit alias_bit;
    int level;               // level of the leaf
    bit hidden_fault;        // a non-leaf read faulted, which the walk cache may skip
    bit [39:0] leaf_address;
  } walk_t;

  // Every write is logged per address with the epoch it belongs to, so a walk can be
  // replayed against the tables as they stood at any earlier epoch.
  bit [63:0] words [bit [39:0]];
  version_t history [bit [39:0]][$];
  int unsigned epoch = 0;

  // bus faults by address: 1 SLVERR, 2 DECERR, 3 rlast low
  bit [1:0] bus_faults [bit [39:0]];

  bit [27:0] ctx_base = 28'h001_0000;
  bit [27:0] next_table = 28'h002_0000;
  int table_level [bit [27:0]];

  function automatic void clear();
    words.delete();
    history.delete();
    bus_faults.delete();
    table_level.delete();
    next_table = 28'h002_0000;
    epoch = 0;
  endfunction

  function automatic bit [63:0] current_word(bit [39:0] address);
    return words.exists(address) ? words[address] : 64'd0;
  endfunction

  function automatic bit [63:0] word_at(bit [39:0] address, int unsigned at_epoch);
    if (!history.exists(address)) return 64'd0;
    for (int i = history[address].size() - 1; i >= 0; i--)
      if (history[address][i].epoch <= at_epoch) return history[address][i].word;
    return 64'd0;
  endfunction

  // first change of an address after an epoch, or 0 when none
  function automatic int unsigned next_change(bit [39:0] address, int unsigned after_epoch);
    if (!history.exists(address)) return 0;
    for (int i = 0; i < history[address].size(); i++)
      if (history[address][i].epoch > after_epoch) return history[address][i].epoch;
    return 0;
  endfunction

  // Writes between two commits share one epoch, so a walk never sees half an update.
  function automatic void write_word(bit [39:0] address, bit [63:0] word);
    version_t version;
    version.epoch = epoch + 1;
    version.word = word;
    if (history.exists(address) && history[address].size() > 0 &&
        history[address][history[address].size() - 1].epoch == epoch + 1)
      history[address][history[address].size() - 1].word = word;
    else
      history[address].push_back(version);
    words[address] = word;
  endfunction

  function automatic void commit();
    epoch++;
  endfunction

  function automatic bit [39:0] context_address(bit [15:0] context_id);
    return {ctx_base, 12'd0} + 40'(context_id) * 8;
  endfunction

  function automatic bit [8:0] level_index(bit [35:0] vpn, int level);
    case (level)
      0: return vpn[35:27];
      1: return vpn[26:18];
      2: return vpn[17:9];
      default: return vpn[8:0];
    endcase
  endfunction

  function automatic bit [39:0] entry_address(bit [27:0] table_ppn, bit [35:0] vpn, int level);
    return {table_ppn, 12'd0} + 40'(level_index(vpn, level)) * 8;
  endfunction

  function automatic bit [27:0] allocate_table(int level);
    bit [27:0] ppn = next_table;
    next_table++;
    table_level[ppn] = level;
    return ppn;
  endfunction

  function automatic bit [63:0] make_leaf(bit [27:0] ppn, bit [31:0] permissions, bit alias_bit);
    return {permissions, ppn, 1'b0, alias_bit, 1'b1, 1'b1};
  endfunction

  function automatic bit [63:0] make_pointer(bit [27:0] ppn);
    return {32'd0, ppn, 4'b0001};
  endfunction

  // table that holds the entry of a VPN at a level, built on the way down
  function automatic bit [27:0] table_for(bit [15:0] context_id, bit [35:0] vpn, int level);
    bit [39:0] address = context_address(context_id);
    bit [63:0] entry = current_word(address);
    bit [27:0] table_ppn;
    if (!entry[0]) begin
      table_ppn = allocate_table(0);
      write_word(address, {32'd0, table_ppn, 4'b0001});
    end else
      table_ppn = entry[31:4];
    for (int l = 0; l < level; l++) begin
      address = entry_address(table_ppn, vpn, l);
      entry = current_word(address);
      if (!entry[0] || entry[1]) begin
        bit [27:0] next_ppn = allocate_table(l + 1);
        write_word(address, make_pointer(next_ppn));
        table_ppn = next_ppn;
      end else
        table_ppn = entry[31:4];
    end
    return table_ppn;
  endfunction

  // map a page whose leaf sits at level 1 (1 GiB), 2 (2 MiB) or 3 (4 KiB)
  function automatic bit [39:0] map_page(bit [15:0] context_id, bit [35:0] vpn, int level, bit [27:0] ppn,
                                         bit [31:0] permissions, bit alias_bit = 0);
    bit [27:0] table_ppn = table_for(context_id, vpn, level);
    bit [39:0] address = entry_address(table_ppn, vpn, level);
    write_word(address, make_leaf(ppn, permissions, alias_bit));
    commit();
    return address;
  endfunction

  // raw entry at a level, for invalid entries and level-0 leaves
  function automatic bit [39:0] set_entry(bit [15:0] context_id, bit [35:0] vpn, int level, bit [63:0] entry);
    bit [27:0] table_ppn = table_for(context_id, vpn, level);
    bit [39:0] address = entry_address(table_ppn, vpn, level);
    write_word(address, entry);
    commit();
    return address;
  endfunction

  function automatic void unmap_page(bit [15:0] context_id, bit [35:0] vpn, int level);
    void'(set_entry(context_id, vpn, level, 64'd0));
  endfunction

  function automatic void set_context(bit [15:0] context_id, bit [63:0] entry);
    write_word(context_address(context_id), entry);
    commit();
  endfunction

  function automatic bit is_table_address(bit [39:0] address);
    bit [39:0] ctx_start = {ctx_base, 12'd0};
    if (address >= ctx_start && address < ctx_start + 40'h8_0000) return 1;
    return table_level.exists(address[39:12]);
  endfunction

  // Walk the tables as they stood at an epoch. With skip_faults set, bus faults on
  // non-leaf reads are ignored, as a walk cache hit would skip them.
  function automatic walk_t walk(bit [15:0] context_id, bit [35:0] vpn, int unsigned at_epoch,
                                 bit skip_faults = 0);
    walk_t result;
    bit [39:0] address = context_address(context_id);
    bit [63:0] entry;
    bit [27:0] table_ppn;
    result = '{default: 0};
    result.status = STATUS_PAGE_FAULT;
    result.level = -1;
    entry = word_at(address, at_epoch);
    if (bus_faults.exists(address)) begin
      result.hidden_fault = 1;
      if (!skip_faults) begin
        result.status = STATUS_BUS_ERROR;
        return result;
      end
    end
    if (!entry[0]) return result;
    table_ppn = entry[31:4];
    for (int level = 0; level < 4; level++) begin
      address = entry_address(table_ppn, vpn, level);
      entry = word_at(address, at_epoch);
      result.leaf_address = address;
      if (bus_faults.exists(address)) begin
        bit terminal = !entry[0] || entry[1] || level == 3;
        if (terminal) begin
          result.status = STATUS_BUS_ERROR;
          return result;
        end
        result.hidden_fault = 1;
        if (!skip_faults) begin
          result.status = STATUS_BUS_ERROR;
          return result;
        end
      end
      if (!entry[0]) return result;
      if (entry[1]) begin
        if (level == 0) return result;
        result.status = STATUS_OK;
        result.level = level;
        result.permissions = entry[63:32];
        result.alias_bit = entry[2];
        case (level)
          1: result.ppn = {entry[31:22], vpn[17:0]};
          2: result.ppn = {entry[31:13], vpn[8:0]};
          default: result.ppn = entry[31:4];
        endcase
        return result;
      end
      if (level == 3) return result;
      table_ppn = entry[31:4];
    end
    return result;
  endfunction

  // epochs after a given one at which the walk of (context, vpn) could change
  function automatic int unsigned next_walk_change(bit [15:0] context_id, bit [35:0] vpn, int unsigned after_epoch);
    bit [39:0] address = context_address(context_id);
    bit [63:0] entry = word_at(address, after_epoch);
    int unsigned best = next_change(address, after_epoch);
    bit [27:0] table_ppn;
    if (!entry[0]) return best;
    table_ppn = entry[31:4];
    for (int level = 0; level < 4; level++) begin
      int unsigned change;
      address = entry_address(table_ppn, vpn, level);
      change = next_change(address, after_epoch);
      if (change != 0 && (best == 0 || change < best)) best = change;
      entry = word_at(address, after_epoch);
      if (!entry[0] || entry[1]) break;
      table_ppn = entry[31:4];
    end
    return best;
  endfunction

endpackage
