// ============================================================================
// mmu_stimulus.sv : request and packet queues, page runs, random numbers
// ============================================================================

package mmu_stimulus;

  import mmu_ref_model::*;

  localparam int NUM_PORTS = 8;

  localparam bit [3:0] OP_SET_BASE    = 4'h1;
  localparam bit [3:0] OP_SET_ENABLE  = 4'h2;
  localparam bit [3:0] OP_INVALIDATE  = 4'h3;
  localparam bit [3:0] OP_CLEAR_FAULT = 4'h4;

  typedef struct {
    bit [3:0]  context_id;
    bit [47:0] vaddr;
    int        gap;
    longint    not_before;
    longint    not_after;
    bit        fresh;
  } request_item_t;

  typedef struct {
    bit [31:0] data;
    int        gap;
    longint    not_before;
  } config_word_t;

  // Queues the bench's drivers take from, and the builders that fill them
  class stimulus;

    // Hot pages sit in sets 0 to 63 and every other run of pages in sets 64
    // to 255, so other traffic never evicts a page whose hit latency is known.
    // A run from random_vpn() therefore holds at most 192 pages.
    static int COLD_PAGES = 192;

    static bit [63:0]     random_state = 64'h2545_f491_4f6c_dd1d;
    static request_item_t request_queue [NUM_PORTS][$];
    static config_word_t  config_queue [$];
    static bit [27:0]     root_a [NUM_CONTEXTS];
    static bit [27:0]     root_b [NUM_CONTEXTS];

    // ======================================================================
    // Random numbers
    // ======================================================================

    static function int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    static function int unsigned random_below(int unsigned limit);
      return random32() % limit;
    endfunction

    static function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    // ======================================================================
    // Page runs
    // ======================================================================

    static function bit [35:0] hot_vpn();
      bit [35:0] vpn;
      vpn = {random32(), 4'(random32())};
      vpn[8:0] = '0;
      return vpn;
    endfunction

    static function bit [35:0] random_vpn();
      bit [35:0] vpn;
      vpn = hot_vpn();
      vpn[8:0] = 9'd64;
      return vpn;
    endfunction

    static function bit [35:0] cold_page(bit [35:0] first_vpn);
      return first_vpn + 36'(random_below(COLD_PAGES));
    endfunction

    static function bit [27:0] random_ppn();
      bit [27:0] ppn;
      ppn = 28'(random32());
      ppn[27:24] = 4'(1 + random_below(13));
      return ppn;
    endfunction

    // A run of pages, with contiguous 64 KB leaves and holes
    static function void map_range(bit [27:0] root, bit [35:0] first_vpn, int count,
                                      int contiguous_percent, int hole_percent);
      bit [27:0] ppn;
      bit [35:0] vpn;
      bit        contiguous;
      contiguous = 1'b0;
      ppn = random_ppn();
      for (int index = 0; index < count; index++) begin
        vpn = first_vpn + 36'(index);
        if (vpn[3:0] == 4'h0 || index == 0) begin
          contiguous = chance(contiguous_percent);
          ppn = random_ppn();
        end
        if (chance(hole_percent)) begin
          mmu_reference::set_entry(root, vpn, 3, mmu_reference::junk() & ~64'h1);
        end else if (contiguous) begin
          mmu_reference::map_page(root, vpn, {ppn[27:4], 4'(random32())}, 1'b1, chance(50), 1'b1);
        end else begin
          mmu_reference::map_page(root, vpn, random_ppn(), chance(90), chance(50), 1'b0);
        end
      end
    endfunction

    // Same pages mapped to other frames in a second tree
    static function void map_twice(int context_id, bit [35:0] first_vpn, int count);
      map_range(root_a[context_id], first_vpn, count, 25, 0);
      map_range(root_b[context_id], first_vpn, count, 25, 0);
    endfunction

    // ======================================================================
    // Requests
    // ======================================================================

    // Requests for a page run, each page one to three times, some revisited
    static function void stream(int port, int context_id, bit [35:0] first_vpn, int count,
                                   int gap_percent, int revisit_percent);
      bit [35:0] vpn;
      for (int index = 0; index < count; index++) begin
        vpn = first_vpn + 36'(index);
        if (index > 8 && chance(revisit_percent)) begin
          vpn = vpn - 36'(1 + random_below(8));
        end
        repeat (1 + random_below(3)) begin
          request(port, 4'(context_id), vpn, chance(gap_percent) ? int'(random_below(4)) : 0);
        end
      end
    endfunction

    // A request waits for edge not_before, and is dropped when it could
    // only be presented after edge not_after (0 for none)
    static function void request(int port, bit [3:0] context_id, bit [35:0] vpn, int gap = 0,
                                    longint not_before = 0, bit fresh = 1'b0, longint not_after = 0);
      request_item_t item;
      item.context_id = context_id;
      item.vaddr = {vpn, 12'(random32())};
      item.gap = gap;
      item.not_before = not_before;
      item.not_after = not_after;
      item.fresh = fresh;
      request_queue[port].push_back(item);
    endfunction

    // ======================================================================
    // Configuration packets
    // ======================================================================

    static function void config_word(bit [31:0] data, int gap = 0, longint not_before = 0);
      config_word_t word;
      word.data = data;
      word.gap = gap;
      word.not_before = not_before;
      config_queue.push_back(word);
    endfunction

    static function void set_base(bit [3:0] context_id, bit [27:0] base, int gap = 0);
      bit [31:0] noise;
      noise = random32();
      config_word({OP_SET_BASE, noise[27:4], context_id}, gap);
      config_word({noise[31:28], base}, int'(random_below(2)));
    endfunction

    static function void set_enable(bit [3:0] context_id, bit enable, int gap = 0);
      bit [31:0] noise;
      noise = random32();
      config_word({OP_SET_ENABLE, noise[27:5], enable, context_id}, gap);
    endfunction

    static function void invalidate(bit [3:0] context_id, int gap = 0, longint not_before = 0);
      bit [31:0] noise;
      noise = random32();
      config_word({OP_INVALIDATE, noise[27:4], context_id}, gap, not_before);
    endfunction

    static function void clear_fault(int gap = 0);
      bit [31:0] noise;
      noise = random32();
      config_word({OP_CLEAR_FAULT, noise[27:0]}, gap);
    endfunction

  endclass

endpackage
