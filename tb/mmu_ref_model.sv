// ============================================================================
// mmu_ref_model.sv : page-table memory and translation reference
// ============================================================================

package mmu_ref_model;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int NUM_CONTEXTS       = 16;
  localparam int LEVELS             = 4;
  localparam int MISS_QUEUE_ENTRIES = 4;

  localparam bit [63:0] PTE_VALID  = 64'h01;
  localparam bit [63:0] PTE_TABLE  = 64'h02;
  localparam bit [63:0] PTE_READ   = 64'h04;
  localparam bit [63:0] PTE_WRITE  = 64'h08;
  localparam bit [63:0] PTE_CONTIG = 64'h10;

  // Addresses with PA[39:36] = 4'hf are never allocated. Every read there
  // returns a valid table entry that points back into the same region, so a
  // walk that follows bad data ends on a page no real table maps.
  localparam bit [3:0]  TRAP_REGION = 4'hf;

  // First page of the table allocator
  localparam bit [27:0] TABLE_FIRST = 28'h010_0000;

  // Expected outcome of one walk
  typedef struct packed {
    bit                  fault;
    bit [27:0]           ppn;
    bit [2:0]            attr;
    bit [2:0]            depth;
    bit [3:0][39:0]      path;
  } walk_t;

  // Memory image, builder and walk, shared by the bench and its AXI model
  class mmu_reference;

    // ========================================================================
    // Memory image
    // ========================================================================

    // Entries by PA[39:3]
    static bit [63:0] memory [bit [36:0]];

    // Level of every table page the builder made, by PPN
    static int        table_level [bit [27:0]];

    // Entries that always answer with an error response
    static bit        error_always [bit [39:0]];

    static bit [27:0] next_table = TABLE_FIRST;
    static bit [63:0] junk_state = 64'h9e37_79b9_7f4a_7c15;

    // Entries changed after a walk may have read them, with their old
    // values, so a response can be held to any image since a given edge
    static bit [63:0] edit_old  [bit [36:0]][$];
    static longint    edit_at   [bit [36:0]][$];
    static longint    edit_times [$];
    static longint    view_time = -1;

    // Current configuration
    static bit [27:0] context_base   [NUM_CONTEXTS];
    static bit        context_enable [NUM_CONTEXTS];

    // ========================================================================
    // Helpers
    // ========================================================================

    // Bits the walk must ignore, so the builder fills them with noise
    static function bit [63:0] junk();
      junk_state = junk_state ^ (junk_state << 13);
      junk_state = junk_state ^ (junk_state >> 7);
      junk_state = junk_state ^ (junk_state << 17);
      return junk_state;
    endfunction

    static function bit [8:0] level_index(bit [35:0] vpn, int level);
      case (level)
        0:       return vpn[35:27];
        1:       return vpn[26:18];
        2:       return vpn[17:9];
        default: return vpn[8:0];
      endcase
    endfunction

    static function bit [39:0] entry_address(bit [27:0] table_ppn, bit [35:0] vpn, int level);
      return {table_ppn, 12'h000} + {28'd0, level_index(vpn, level), 3'b000};
    endfunction

    static function bit [63:0] read_entry(bit [39:0] address);
      if (address[39:36] == TRAP_REGION) begin
        return {24'd0, TRAP_REGION, address[35:12], 12'h00f};
      end
      if (view_time >= 0 && edit_at.exists(address[39:3])) begin
        for (int index = 0; index < edit_at[address[39:3]].size(); index++) begin
          if (edit_at[address[39:3]][index] > view_time) begin
            return edit_old[address[39:3]][index];
          end
        end
      end
      if (memory.exists(address[39:3])) begin
        return memory[address[39:3]];
      end
      return 64'd0;
    endfunction

    static function void write_entry(bit [39:0] address, bit [63:0] value);
      memory[address[39:3]] = value;
    endfunction

    // Change of an entry that walks may already have read
    static function void edit_entry(bit [39:0] address, bit [63:0] value, longint edge_number);
      edit_old[address[39:3]].push_back(read_entry(address));
      edit_at[address[39:3]].push_back(edge_number);
      edit_times.push_back(edge_number);
      write_entry(address, value);
    endfunction

    // Table-like data carried by an error response
    static function bit [63:0] error_data(bit [39:0] address);
      return {24'd0, TRAP_REGION, address[26:3], 12'h00f};
    endfunction

    // Level of the table that holds this entry, or -1
    static function int entry_level(bit [39:0] address);
      if (table_level.exists(address[39:12])) begin
        return table_level[address[39:12]];
      end
      return -1;
    endfunction

    // ========================================================================
    // Table builder
    // ========================================================================

    static function bit [27:0] new_table(int level);
      bit [27:0] ppn;
      ppn = next_table;
      next_table = next_table + 28'd1;
      table_level[ppn] = level;
      return ppn;
    endfunction

    static function bit [63:0] table_entry(bit [27:0] ppn);
      bit [63:0] noise;
      noise = junk();
      return {noise[63:40], ppn, noise[11:2], 2'b11};
    endfunction

    static function bit [63:0] leaf_entry(bit [27:0] ppn, bit readable, bit writable, bit contiguous);
      bit [63:0] noise;
      noise = junk();
      return {noise[63:40], ppn, noise[11:5], contiguous, writable, readable, noise[1], 1'b1};
    endfunction

    // Table at the given level on the path of vpn, made where missing
    static function bit [27:0] table_for(bit [27:0] root, bit [35:0] vpn, int level);
      bit [27:0] table_ppn;
      bit [39:0] address;
      bit [63:0] entry;
      table_ppn = root;
      for (int walk_level = 0; walk_level < level; walk_level++) begin
        address = entry_address(table_ppn, vpn, walk_level);
        entry = read_entry(address);
        if (entry[0] && entry[1] && table_level.exists(entry[39:12])) begin
          table_ppn = entry[39:12];
        end else begin
          table_ppn = new_table(walk_level + 1);
          write_entry(address, table_entry(table_ppn));
        end
      end
      return table_ppn;
    endfunction

    static function bit [27:0] new_root();
      return new_table(0);
    endfunction

    static function void map_page(bit [27:0] root, bit [35:0] vpn, bit [27:0] ppn,
                                     bit readable, bit writable, bit contiguous);
      bit [27:0] leaf_table;
      leaf_table = table_for(root, vpn, 3);
      write_entry(entry_address(leaf_table, vpn, 3), leaf_entry(ppn, readable, writable, contiguous));
    endfunction

    // Writes any entry at any level of the path of vpn
    static function void set_entry(bit [27:0] root, bit [35:0] vpn, int level, bit [63:0] value);
      bit [27:0] table_ppn;
      table_ppn = table_for(root, vpn, level);
      write_entry(entry_address(table_ppn, vpn, level), value);
    endfunction

    static function bit [39:0] path_address(bit [27:0] root, bit [35:0] vpn, int level);
      return entry_address(table_for(root, vpn, level), vpn, level);
    endfunction

    // ========================================================================
    // Translation
    // ========================================================================

    // Walk from a given base, as the specification's walk rules say
    static function walk_t walk(bit [27:0] base, bit enable, bit [47:0] vaddr);
      walk_t     result;
      bit [35:0] vpn;
      bit [27:0] table_ppn;
      bit [39:0] address;
      bit [63:0] entry;

      result = '0;
      vpn = vaddr[47:12];

      if (!enable) begin
        result.fault = 1'b1;
        return result;
      end

      table_ppn = base;
      for (int level = 0; level < LEVELS; level++) begin
        address = entry_address(table_ppn, vpn, level);
        result.path[level] = address;
        result.depth = 3'(level + 1);
        entry = read_entry(address);

        if (error_always.exists(address) || !entry[0] || (level < 3 && !entry[1])) begin
          result.fault = 1'b1;
          result.ppn = '0;
          result.attr = '0;
          return result;
        end

        if (level < 3) begin
          table_ppn = entry[39:12];
        end else begin
          result.ppn = entry[39:12];
          if (entry[4]) begin
            result.ppn[3:0] = vpn[3:0];
          end
          result.attr = {entry[4], entry[3], entry[2]};
        end
      end
      return result;
    endfunction

    // Entries are only ever written into tables the builder made, so a walk
    // from any other base reads invalid entries and neither fills nor caches
    static function bit leaves_nothing(bit [27:0] base);
      return base[27:24] != TRAP_REGION && !table_level.exists(base);
    endfunction

    // Walk with the current configuration
    static function walk_t translate(bit [3:0] context_id, bit [47:0] vaddr);
      return walk(context_base[context_id], context_enable[context_id], vaddr);
    endfunction

    // ========================================================================
    // Retry of a faulted page
    // ========================================================================

    // A miss compared after its page's walk has returned a fault to the
    // port does not follow that walk. It starts a walk of its own, or
    // follows one that started after the fault, so the walks of one page on
    // one port run one after another. A fault result is therefore answered
    // only to the requests that held a miss-queue entry of its walk when it
    // arrived, at most one per entry.
    static function int faults_per_walk();
      return MISS_QUEUE_ENTRIES;
    endfunction

    // Once the page is mapped, only the one walk whose leaf read came before
    // the mapping can still answer with a fault. Its leader was accepted
    // before the mapping, so at most its followers, one per other
    // miss-queue entry, were accepted after it.
    static function int faults_after_mapping();
      return MISS_QUEUE_ENTRIES - 1;
    endfunction

    // State after a core reset
    static function void reset_configuration();
      for (int index = 0; index < NUM_CONTEXTS; index++) begin
        context_base[index] = '0;
        context_enable[index] = 1'b0;
      end
    endfunction

  endclass

endpackage
