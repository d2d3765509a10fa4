// ============================================================================
// iriomote_mmu_tb.sv : self-checking testbench of the translation unit
// ============================================================================

module iriomote_mmu_tb;

  import mmu_ref_model::*;
  import mmu_stimulus::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  NUM_PORTS     = 8;
  localparam int  AXI_IDS       = 16;
  localparam int  NUM_SETS      = 256;
  localparam real NOC_PERIOD    = 1.0;
  localparam real NOC_HALF      = 0.5;
  localparam int  HIT_LATENCY   = 4;
  localparam int  CONFIG_DELAY  = 4;
  localparam int  SWEEP_CYCLES  = 256;
  localparam int  INVAL_CYCLES  = 512;
  localparam int  MAX_FAILURES  = 10;

  // A port writes a result into its TLB within 32 cycles of the first
  // answer carrying it, so the page counts as held from then on. A fill that
  // comes later shows as a known hit slower than 4 cycles.
  localparam int  FILL_SETTLE   = 32;

  // A fault is accepted when an error response was given on the walk's path
  // within this many cycles before the request, which covers followers that
  // joined a walk after its error read.
  localparam int  ERROR_WINDOW  = 2000;

  // Retry run, AXI latency in NoC cycles
  localparam int  RETRY_AXI_LATENCY = 6;
  localparam int  RETRY_TAGS        = 8;
  localparam int  RETRY_REQUESTS    = 4000;
  localparam int  RETRY_HOLD        = 8;

  // Hit rate window in cycles
  localparam int  RATE_WINDOW       = 128;

  // Edge of an event that has not happened
  localparam longint NEVER          = 64'h7fff_ffff_ffff_ffff;

  // Core periods that the bench can clock. The reset cases place NoC reset
  // pulses of up to 0.8 ns as shorter than a core period, and hold a NoC
  // reset of 300 NoC cycles across a hit stream of about 140 core cycles,
  // so other periods would weaken them unseen.
  localparam real CORE_PERIOD_DEFAULT = 1.111;
  localparam real CORE_PERIOD_MIN     = 0.9;
  localparam real CORE_PERIOD_MAX     = 2.0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                        clk_core = 1'b0;
  logic                        clk_noc = 1'b0;
  logic                        rst_core_n = 1'b0;
  logic                        rst_noc_n = 1'b0;
  logic [NUM_PORTS-1:0]        xl_req_valid;
  logic [NUM_PORTS-1:0]        xl_req_ready;
  logic [NUM_PORTS*48-1:0]     xl_req_vaddr;
  logic [NUM_PORTS*4-1:0]      xl_req_context;
  logic [NUM_PORTS*8-1:0]      xl_req_tag;
  logic [NUM_PORTS-1:0]        xl_rsp_valid;
  logic [NUM_PORTS-1:0]        xl_rsp_ready;
  logic [NUM_PORTS*28-1:0]     xl_rsp_ppn;
  logic [NUM_PORTS*3-1:0]      xl_rsp_attr;
  logic [NUM_PORTS-1:0]        xl_rsp_fault;
  logic [NUM_PORTS*8-1:0]      xl_rsp_tag;
  logic                        axi_arvalid;
  logic                        axi_arready = 1'b0;
  logic [39:0]                 axi_araddr;
  logic [3:0]                  axi_arid;
  logic                        axi_rvalid = 1'b0;
  logic                        axi_rready;
  logic [63:0]                 axi_rdata = '0;
  logic [3:0]                  axi_rid = '0;
  logic [1:0]                  axi_rresp = '0;
  logic                        axi_rlast = 1'b0;
  logic                        cfg_valid = 1'b0;
  logic                        cfg_ready;
  logic [31:0]                 cfg_data = '0;
  logic                        cfg_fault_irq;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [15:0]                 scan_in = '0;
  logic [15:0]                 scan_out;

  iriomote_mmu dut (.*);

  // Per-port drive registers
  logic        req_valid_r   [NUM_PORTS];
  logic [47:0] req_vaddr_r   [NUM_PORTS];
  logic [3:0]  req_context_r [NUM_PORTS];
  logic [7:0]  req_tag_r     [NUM_PORTS];
  logic        rsp_ready_r   [NUM_PORTS];

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_pins
    assign xl_req_valid[port]              = req_valid_r[port];
    assign xl_req_vaddr[port*48 +: 48]     = req_vaddr_r[port];
    assign xl_req_context[port*4 +: 4]     = req_context_r[port];
    assign xl_req_tag[port*8 +: 8]         = req_tag_r[port];
    assign xl_rsp_ready[port]              = rsp_ready_r[port];
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The first +period_ns is the one in force, since the simulator returns
  // the first match and the sign-off command appends its own period last
  function automatic real period_from_plusargs();
    real period;
    period = CORE_PERIOD_DEFAULT;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real core_period = period_from_plusargs();
  real core_low;
  real core_high;

  function automatic bit core_period_usable();
    return core_period >= CORE_PERIOD_MIN && core_period <= CORE_PERIOD_MAX;
  endfunction

  // Core clock in whole picoseconds, so that the half periods add up. With a
  // period that it cannot use the bench stops at its first line.
  initial begin
    longint period_ps;
    if (core_period_usable()) begin
      period_ps = longint'(core_period * 1000.0);
      core_period = real'(period_ps) / 1000.0;
      core_low = real'(period_ps / 2) / 1000.0;
      core_high = real'(period_ps - period_ps / 2) / 1000.0;
      forever begin
        #(core_low);
        clk_core = 1'b1;
        #(core_high);
        clk_core = 1'b0;
      end
    end
  end

  // The NoC clock starts +noc_phase_ns late (0.237 ns when none is given).
  // At 1.111 ns the two clocks drift against each other. At 1.000 ns they
  // keep that phase for the whole run, so the runs at that period are
  // repeated at several phases, each clear of the edges that the bench places
  // at 0.09 to 0.36 core periods after a core edge.
  localparam real NOC_PHASE_DEFAULT = 0.237;

  function automatic real noc_phase_from_plusargs();
    real phase;
    phase = NOC_PHASE_DEFAULT;
    void'($value$plusargs("noc_phase_ns=%f", phase));
    return phase;
  endfunction

  real noc_phase = noc_phase_from_plusargs();

  function automatic bit noc_phase_usable();
    return noc_phase >= 0.0 && noc_phase < 2.0 * NOC_HALF;
  endfunction

  initial begin
    if (noc_phase_usable()) begin
      #(noc_phase);
      forever begin
        #(NOC_HALF);
        clk_noc = 1'b1;
        #(NOC_HALF);
        clk_noc = 1'b0;
      end
    end
  end

  longint core_cycle = 0;
  int     core_age = 0;
  int     noc_age = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // Edges since each reset pin was last low, asynchronous so that a pulse
  // between two edges is seen
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_age <= 0;
    end else if (core_age < 1_000_000) begin
      core_age <= core_age + 1;
    end
  end

  always @(posedge clk_noc or negedge rst_noc_n) begin
    if (!rst_noc_n) begin
      noc_age <= 0;
    end else if (noc_age < 1_000_000) begin
      noc_age <= noc_age + 1;
    end
  end

  // ==========================================================================
  // Random numbers and failures
  // ==========================================================================

  string  test_name = "workload";
  bit     trace = 1'b0;
  int     failures = 0;
  int     max_hit_latency = 0;
  longint known_hits = 0;
  longint cycle_limit = 400_000;
  bit     finishing = 1'b0;

  bit     finish_request = 1'b0;
  bit     dump_wanted = 1'b0;

  // Ends the run once, from one place
  function automatic void finish_run();
    finish_request = 1'b1;
  endfunction

  always @(posedge finish_request) begin
    finishing = 1'b1;
    if (dump_wanted) begin
      dump_state();
    end
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    $display("FIGURE cycles %0d", core_cycle);
    $display("known hits measured %0d, AXI reads %0d, fault answers held to a later walk %0d",
             known_hits, axi_reads, retry_checks);
    if (known_hits == 0) begin
      failures++;
      $display("BENCH FAIL no hit of known latency was seen");
    end
    if (failures == 0) begin
      $display("test=%s passed", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s with %0d failures", test_name, failures);
    end
    $finish;
  end

  function automatic void fail(string message);
    if (finishing) begin
      return;
    end
    failures++;
    $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
    if (failures >= MAX_FAILURES) begin
      finish_run();
    end
  endfunction

  always @(posedge clk_core) begin
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", cycle_limit));
      dump_wanted = 1'b1;
      finish_run();
    end
  end

  // ==========================================================================
  // Configuration history
  // ==========================================================================

  // Every base and enable value with the edge it took effect, so that a
  // response can be held to the values the specification leaves open
  longint base_time     [NUM_CONTEXTS][$];
  bit [27:0] base_value [NUM_CONTEXTS][$];
  bit     base_used     [NUM_CONTEXTS][$];
  longint enable_time   [NUM_CONTEXTS][$];
  bit     enable_value  [NUM_CONTEXTS][$];
  longint inval_start   [NUM_CONTEXTS][$];
  longint inval_end     [NUM_CONTEXTS][$];

  // Last error response on each entry address
  longint error_last [bit [39:0]];

  function automatic void reset_history(longint edge_number);
    for (int context_id = 0; context_id < NUM_CONTEXTS; context_id++) begin
      base_time[context_id].delete();
      base_value[context_id].delete();
      base_used[context_id].delete();
      enable_time[context_id].delete();
      enable_value[context_id].delete();
      inval_start[context_id].delete();
      inval_end[context_id].delete();
      base_time[context_id].push_back(edge_number);
      base_value[context_id].push_back('0);
      base_used[context_id].push_back(1'b0);
      enable_time[context_id].push_back(edge_number);
      enable_value[context_id].push_back(1'b0);
    end
    mmu_reference::reset_configuration();
  endfunction

  // Enable values current at any edge of [first, last]
  function automatic bit [1:0] enables_between(int context_id, longint first, longint last);
    bit [1:0] seen;
    int       current;
    seen = '0;
    current = 0;
    for (int index = 0; index < enable_time[context_id].size(); index++) begin
      if (enable_time[context_id][index] <= first) begin
        current = index;
      end
    end
    seen[enable_value[context_id][current]] = 1'b1;
    for (int index = current + 1; index < enable_time[context_id].size(); index++) begin
      if (enable_time[context_id][index] <= last) begin
        seen[enable_value[context_id][index]] = 1'b1;
      end
    end
    return seen;
  endfunction

  // Bases that a response may come from: every base current since the start
  // of the last INVALIDATE of the context that completed before acceptance.
  // A page whose table prefix no walk has used yet can only come from the
  // base current when its own walk started.
  function automatic void bases_for(int context_id, longint accepted, longint answered_at,
                                    bit fresh, ref bit [27:0] bases [$], ref longint first);
    int     current;
    bases.delete();
    first = base_time[context_id][0];
    for (int index = 0; index < inval_end[context_id].size(); index++) begin
      if (inval_end[context_id][index] <= accepted) begin
        first = inval_start[context_id][index];
      end
    end
    if (fresh) begin
      first = accepted - CONFIG_DELAY;
    end
    current = 0;
    for (int index = 0; index < base_time[context_id].size(); index++) begin
      if (base_time[context_id][index] <= first) begin
        current = index;
      end
    end
    for (int index = current; index < base_time[context_id].size(); index++) begin
      if (base_time[context_id][index] <= answered_at
          && (base_used[context_id][index] || !base_ended(context_id, index, accepted - CONFIG_DELAY)
              || base_in_flight(context_id, index))) begin
        bases.push_back(base_value[context_id][index]);
      end
    end
  endfunction

  function automatic bit base_ended(int context_id, int index, longint edge_number);
    return index + 1 < base_time[context_id].size() && base_time[context_id][index + 1] <= edge_number;
  endfunction

  // A base can only have left walk-cache or TLB entries behind if a walk of
  // its context could start from it, between a lookup's acceptance and its
  // answer, and the base holds a table
  function automatic void mark_bases(int context_id, longint accepted, longint answered_at);
    if (!enables_between(context_id, accepted - CONFIG_DELAY, answered_at)[1]) begin
      return;
    end
    for (int index = 0; index < base_time[context_id].size(); index++) begin
      if (base_time[context_id][index] <= answered_at && !base_ended(context_id, index, accepted - CONFIG_DELAY)
          && !mmu_reference::leaves_nothing(base_value[context_id][index])) begin
        base_used[context_id][index] = 1'b1;
      end
    end
  endfunction

  // The same for lookups not answered yet
  function automatic bit base_in_flight(int context_id, int index);
    if (mmu_reference::leaves_nothing(base_value[context_id][index])) begin
      return 1'b0;
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int tag = 0; tag < 256; tag++) begin
        if (tag_accepted[port][tag] && outstanding[port][tag].context_id == context_id
            && !base_ended(context_id, index, outstanding[port][tag].accepted - CONFIG_DELAY)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct {
    bit [3:0]  context_id;
    bit [47:0] vaddr;
    longint    accepted;
    bit        known_page;
    bit        fresh;
    int        log_index;
    string     history;
  } outstanding_t;

  // Every accepted lookup of a port and its answer, for directed checks
  typedef struct {
    bit [7:0]  tag;
    bit [47:0] vaddr;
    longint    accepted;
    longint    answered;
    bit        fault;
    bit [27:0] ppn;
  } lookup_t;

  lookup_t       lookup_log [NUM_PORTS][$];

  outstanding_t  outstanding   [NUM_PORTS][256];
  bit            tag_busy      [NUM_PORTS][256];
  bit            tag_accepted  [NUM_PORTS][256];
  int            outstanding_count [NUM_PORTS];
  bit            presenting    [NUM_PORTS];
  bit            request_fresh [NUM_PORTS];
  int            gap_count     [NUM_PORTS];
  bit [7:0]      next_tag      [NUM_PORTS];

  // Tags a port's requests rotate through, 0 to tag_count - 1
  int            tag_count     [NUM_PORTS];

  // Pages a port has been answered, and pages seen in each set
  longint        answered      [NUM_PORTS][bit [39:0]];
  longint        set_pages     [NUM_PORTS][NUM_SETS][bit [39:0]];

  // Response control and counts
  int            backpressure_percent [NUM_PORTS];
  bit            backpressure_hold    [NUM_PORTS];
  longint        hold_from            [NUM_PORTS];
  longint        hold_until           [NUM_PORTS];
  bit            hold_after_response  [NUM_PORTS];
  bit [63:0]     ready_pattern        [NUM_PORTS];
  longint        pattern_from         [NUM_PORTS];
  longint        pattern_span         [NUM_PORTS];
  int            pattern_period       [NUM_PORTS];
  longint        ready_low_cycles     [NUM_PORTS];
  longint        last_ready_low       [NUM_PORTS];
  longint        accept_count         [NUM_PORTS];
  longint        response_count       [NUM_PORTS];
  longint        window_first = -1;
  longint        window_last = -1;
  longint        window_accepts   [NUM_PORTS];
  longint        window_responses [NUM_PORTS];

  // Last response of each port, for directed checks
  bit            last_fault_seen [NUM_PORTS];
  bit [27:0]     last_ppn_seen   [NUM_PORTS];

  // Fault interrupt
  longint        last_fault = -1;
  longint        last_clear = 0;
  longint        total_faults = 0;

  // Walk faults by port and page: the handshake of each fault answer, the
  // first lookup since reset, and the entries whose read could have faulted
  longint        fault_answers [NUM_PORTS][bit [39:0]][$];
  longint        first_lookup  [NUM_PORTS][bit [39:0]];
  bit            fault_entries [bit [39:0]][bit [39:0]];
  longint        retry_checks = 0;

  function automatic bit [39:0] page_key(bit [3:0] context_id, bit [47:0] vaddr);
    return {context_id, vaddr[47:12]};
  endfunction

  function automatic void flush_port(int port);
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_accepted[port][tag]) begin
        tag_accepted[port][tag] = 1'b0;
        tag_busy[port][tag] = 1'b0;
      end
    end
    outstanding_count[port] = 0;
    answered[port].delete();
    fault_answers[port].delete();
    first_lookup[port].delete();
    for (int set = 0; set < NUM_SETS; set++) begin
      set_pages[port][set].delete();
    end
  endfunction

  function automatic void accept_request(int port, longint edge_number);
    outstanding_t record;
    bit [7:0]     tag;
    bit [39:0]    key;
    bit [39:0]    other;
    bit [7:0]     set;

    tag = req_tag_r[port];
    key = page_key(req_context_r[port], req_vaddr_r[port]);
    set = req_vaddr_r[port][19:12];

    record.context_id = req_context_r[port];
    record.vaddr = req_vaddr_r[port];
    record.accepted = edge_number;
    record.fresh = request_fresh[port];
    record.known_page = answered[port].exists(key)
                     && (answered[port][key] + FILL_SETTLE <= edge_number)
                     && (set_pages[port][set].num() <= 2)
                     && !(inval_active && inval_context == req_context_r[port]);

    if (record.known_page) begin
      record.history = $sformatf("answered at %0d, %0d pages in its set", answered[port][key],
                                 set_pages[port][set].num());
    end
    set_pages[port][set][key] = edge_number;
    if (!first_lookup[port].exists(key)) begin
      first_lookup[port][key] = edge_number;
    end

    // A third page can evict either of the others
    if (set_pages[port][set].num() > 2 && set_pages[port][set].first(other)) begin
      do begin
        answered[port].delete(other);
      end while (set_pages[port][set].next(other));
    end

    record.log_index = lookup_log[port].size();
    lookup_log[port].push_back('{tag, record.vaddr, edge_number, -1, 1'b0, '0});
    outstanding[port][tag] = record;
    tag_accepted[port][tag] = 1'b1;
    outstanding_count[port]++;
    accept_count[port]++;
    if (edge_number >= window_first && edge_number <= window_last) begin
      window_accepts[port]++;
    end
  endfunction

  function automatic string result_text(bit fault, bit [27:0] ppn, bit [2:0] attr);
    if (fault) begin
      return $sformatf("fault (ppn %h attr %b)", ppn, attr);
    end
    return $sformatf("ppn %h attr %b", ppn, attr);
  endfunction

  // Response against every outcome the specification allows
  function automatic void check_translation(int port, bit [7:0] tag, outstanding_t record,
                                            longint answered_at, bit fault,
                                            bit [27:0] ppn, bit [2:0] attr,
                                            ref bit [39:0] fault_reads [$]);
    bit [1:0]  enables;
    bit [27:0] bases [$];
    longint    first;
    longint    views [$];
    walk_t     expected;
    bit        match;
    bit        clean_fault;
    string     allowed;

    enables = enables_between(record.context_id, record.accepted - CONFIG_DELAY, answered_at);
    bases_for(record.context_id, record.accepted, answered_at, record.fresh, bases, first);

    // Table images: the current one, and those since the first edge that
    // an answer may still reflect
    views.push_back(-1);
    foreach (mmu_reference::edit_times[index]) begin
      if (mmu_reference::edit_times[index] > first && mmu_reference::edit_times[index] < answered_at) begin
        if (views.size() == 1) begin
          views.push_back(first);
        end
        views.push_back(mmu_reference::edit_times[index]);
      end
    end
    clean_fault = fault && ppn == '0 && attr == '0;
    match = 1'b0;
    allowed = "";

    if (enables[0]) begin
      allowed = {allowed, " fault (context disabled);"};
      if (clean_fault) begin
        match = 1'b1;
      end
    end

    if (enables[1]) begin
      foreach (bases[index]) begin
        foreach (views[view]) begin
          mmu_reference::view_time = views[view];
          expected = mmu_reference::walk(bases[index], 1'b1, record.vaddr);
          mmu_reference::view_time = -1;
          allowed = {allowed, $sformatf(" base %h: %s;", bases[index],
                                        result_text(expected.fault, expected.ppn, expected.attr))};
          if (expected.fault ? clean_fault
                             : (!fault && ppn == expected.ppn && attr == expected.attr)) begin
            match = 1'b1;
          end
          if (expected.fault) begin
            fault_reads.push_back(expected.path[expected.depth - 1]);
          end
          for (int level = 0; level < expected.depth; level++) begin
            if (error_last.exists(expected.path[level])
                && error_last[expected.path[level]] >= record.accepted - ERROR_WINDOW) begin
              allowed = {allowed, " fault (error response);"};
              fault_reads.push_back(expected.path[level]);
              if (clean_fault) begin
                match = 1'b1;
              end
            end
          end
        end
      end
    end

    if (!match) begin
      fail($sformatf("port %0d tag %h context %0d vaddr %h accepted %0d answered %0d: got %s, allowed%s",
                     port, tag, record.context_id, record.vaddr, record.accepted, answered_at,
                     result_text(fault, ppn, attr), allowed));
    end
  endfunction

  function automatic void take_response(int port, longint edge_number);
    bit [7:0]     tag;
    bit           fault;
    bit [27:0]    ppn;
    bit [2:0]     attr;
    outstanding_t record;
    bit [1:0]     enables;
    longint       latency;
    bit [39:0]    fault_reads [$];

    tag = xl_rsp_tag[port*8 +: 8];
    fault = xl_rsp_fault[port];
    ppn = xl_rsp_ppn[port*28 +: 28];
    attr = xl_rsp_attr[port*3 +: 3];
    response_count[port]++;
    if (edge_number >= window_first && edge_number <= window_last) begin
      window_responses[port]++;
    end

    if ($isunknown({tag, fault, ppn, attr})) begin
      fail($sformatf("port %0d response with unknown bits: tag %h fault %b ppn %h attr %b",
                     port, tag, fault, ppn, attr));
      return;
    end
    if (!tag_accepted[port][tag]) begin
      fail($sformatf("port %0d response with tag %h that no outstanding request has (duplicate or invented)",
                     port, tag));
      return;
    end

    record = outstanding[port][tag];
    mark_bases(record.context_id, record.accepted, edge_number);
    if (record.log_index < lookup_log[port].size()) begin
      lookup_log[port][record.log_index].answered = edge_number;
      lookup_log[port][record.log_index].fault = fault;
      lookup_log[port][record.log_index].ppn = ppn;
    end
    tag_accepted[port][tag] = 1'b0;
    tag_busy[port][tag] = 1'b0;
    outstanding_count[port]--;
    last_fault_seen[port] = fault;
    last_ppn_seen[port] = ppn;

    check_translation(port, tag, record, edge_number, fault, ppn, attr, fault_reads);
    if (fault) begin
      check_fault_walk(port, tag, record, edge_number, fault_reads);
    end

    // Hit latency
    latency = edge_number - record.accepted;
    if (last_ready_low[port] < record.accepted - 1) begin
      enables = enables_between(record.context_id, record.accepted - CONFIG_DELAY, edge_number);
      if (enables == 2'b01 || (enables == 2'b10 && record.known_page)) begin
        known_hits++;
        if (latency > max_hit_latency) begin
          max_hit_latency = int'(latency);
        end
        if (latency > HIT_LATENCY) begin
          fail($sformatf("port %0d hit latency %0d cycles (tag %h context %0d vaddr %h, %s, accepted %0d, %s)",
                         port, latency, tag, record.context_id, record.vaddr,
                         enables == 2'b01 ? "context disabled" : "page held by the TLB",
                         record.accepted, record.history));
        end
      end
    end

    if (fault) begin
      last_fault = edge_number;
      total_faults++;
    end else if (set_pages[port][record.vaddr[19:12]].num() <= 2 && !swept_since(record.context_id, record.accepted)) begin
      answered[port][page_key(record.context_id, record.vaddr)] = edge_number;
    end
  endfunction

  // A lookup accepted at or after the handshake of a fault answer of its
  // page must be answered from a later walk than the one that gave it. The
  // walks of one page on one port run one after another, each starting
  // after the previous fault reached the port, and each ends with a read of
  // its faulting entry, since invalid entries are never cached. A faulted
  // walk answers at most four requests, so N fault answers taken by the
  // acceptance come from at least N/4 walks, and this answer needs one walk
  // more. Counted here is the longest chain of returned reads of the
  // page's faulting entries, each issued after the previous one returned.
  // Reads of other ports and pages can only lengthen the chain. The check
  // is left out while the context could be disabled at a walk's start (no
  // read) or an INVALIDATE could close an entry before its walk was granted.
  function automatic void check_fault_walk(int port, bit [7:0] tag, outstanding_t record,
                                           longint answered_at, bit [39:0] fault_reads [$]);
    bit [39:0] key;
    bit [39:0] address;
    longint    first;
    longint    earlier;
    longint    first_fault;
    longint    walks_needed;
    longint    chain;
    longint    chain_end;
    longint    issued [$];
    longint    returned [$];
    int        order [$];

    key = page_key(record.context_id, record.vaddr);
    foreach (fault_reads[index]) begin
      fault_entries[key][fault_reads[index]] = 1'b1;
    end
    if (!first_lookup[port].exists(key)) begin
      return;
    end
    first = first_lookup[port][key];
    if (enables_between(record.context_id, first - CONFIG_DELAY, answered_at) != 2'b10
        || invalidated_between(record.context_id, first, answered_at)) begin
      return;
    end

    earlier = 0;
    first_fault = NEVER;
    if (fault_answers[port].exists(key)) begin
      foreach (fault_answers[port][key][index]) begin
        if (fault_answers[port][key][index] <= record.accepted) begin
          earlier++;
          if (fault_answers[port][key][index] < first_fault) begin
            first_fault = fault_answers[port][key][index];
          end
        end
      end
    end
    fault_answers[port][key].push_back(answered_at);
    if (earlier == 0) begin
      return;
    end
    retry_checks++;
    walks_needed = (earlier + mmu_reference::faults_per_walk() - 1) / mmu_reference::faults_per_walk() + 1;

    // Longest chain, taking the earliest return each time
    if (fault_entries[key].first(address)) begin
      do begin
        foreach (read_spans[address][index]) begin
          if (read_spans[address][index].returned <= answered_at) begin
            issued.push_back(read_spans[address][index].issued);
            returned.push_back(read_spans[address][index].returned);
          end
        end
      end while (fault_entries[key].next(address));
    end
    foreach (returned[index]) begin
      order.push_back(index);
    end
    order.sort() with (returned[item]);
    chain = 0;
    chain_end = -1;
    foreach (order[index]) begin
      if (issued[order[index]] > chain_end) begin
        chain++;
        chain_end = returned[order[index]];
      end
    end

    if (chain < walks_needed) begin
      fail($sformatf("port %0d tag %h context %0d vaddr %h accepted %0d answered %0d with a fault from a walk that had already answered: %0d fault answers of the page were taken by its acceptance (first at %0d), which needs %0d walks up to this answer, but only %0d walks read a faulting entry of the page one after another by then",
                     port, tag, record.context_id, record.vaddr, record.accepted, answered_at,
                     earlier, first_fault, walks_needed, chain));
    end
  endfunction

  // An INVALIDATE of the context was running at some edge of [first, last]
  function automatic bit invalidated_between(bit [3:0] context_id, longint first, longint last);
    if (inval_active && inval_context == context_id && inval_header <= last) begin
      return 1'b1;
    end
    foreach (inval_start[context_id][index]) begin
      if (inval_start[context_id][index] <= last && inval_end[context_id][index] >= first) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An INVALIDATE of the context began after this edge, so the fill behind
  // an answer may already have been swept
  function automatic bit swept_since(bit [3:0] context_id, longint edge_number);
    if (inval_active && inval_context == context_id) begin
      return 1'b1;
    end
    return inval_start[context_id].size() > 0 && inval_start[context_id][$] >= edge_number;
  endfunction

  // ==========================================================================
  // Port drivers and monitors
  // ==========================================================================

  bit           response_waiting [NUM_PORTS];
  logic [40:0]  response_held    [NUM_PORTS];

  function automatic bit [7:0] following_tag(int port, bit [7:0] tag);
    return 8'((int'(tag) + 1) % tag_count[port]);
  endfunction

  initial begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      req_valid_r[port] = 1'b0;
      req_vaddr_r[port] = '0;
      req_context_r[port] = '0;
      req_tag_r[port] = '0;
      rsp_ready_r[port] = 1'b1;
      tag_count[port] = 256;
      last_ready_low[port] = -1;
      hold_from[port] = -1;
      hold_until[port] = -1;
      ready_pattern[port] = '1;
      pattern_from[port] = -64;
      pattern_span[port] = 64;
      pattern_period[port] = 64;
    end
  end

  always @(posedge clk_core) begin : port_agents
    request_item_t item;
    logic [40:0]   response_now;
    bit            found;

    for (int port = 0; port < NUM_PORTS; port++) begin
      response_now = {xl_rsp_valid[port], xl_rsp_tag[port*8 +: 8], xl_rsp_fault[port],
                      xl_rsp_ppn[port*28 +: 28], xl_rsp_attr[port*3 +: 3]};

      // Outputs in reset
      if (core_age <= 2) begin
        if (xl_req_ready[port] !== 1'b0) begin
          fail($sformatf("port %0d xl_req_ready is %b while the core reset is active", port, xl_req_ready[port]));
        end
        if (xl_rsp_valid[port] !== 1'b0) begin
          fail($sformatf("port %0d xl_rsp_valid is %b while the core reset is active", port, xl_rsp_valid[port]));
        end
        if (core_age == 0) begin
          flush_port(port);
        end
        response_waiting[port] = 1'b0;
      end else begin
        if ($isunknown({xl_req_ready[port], xl_rsp_valid[port]})) begin
          fail($sformatf("port %0d xl_req_ready or xl_rsp_valid unknown", port));
        end
        if (core_age < SWEEP_CYCLES && xl_req_ready[port] === 1'b1) begin
          fail($sformatf("port %0d xl_req_ready high %0d cycles after reset, before the initial sweep can end",
                         port, core_age));
        end

        // Response
        if (response_waiting[port] && response_now != response_held[port]) begin
          fail($sformatf("port %0d response withdrawn or changed before it was taken (was tag %h, now valid %b tag %h)",
                         port, response_held[port][39:32], xl_rsp_valid[port], xl_rsp_tag[port*8 +: 8]));
        end
        if (xl_rsp_valid[port] === 1'b1 && rsp_ready_r[port]) begin
          take_response(port, core_cycle);
          if (hold_after_response[port]) begin
            hold_after_response[port] = 1'b0;
            hold_from[port] = core_cycle + 1;
          end
        end
        if (xl_req_ready[port] !== 1'b1) begin
          ready_low_cycles[port]++;
        end
        response_waiting[port] = xl_rsp_valid[port] === 1'b1 && !rsp_ready_r[port];
        response_held[port] = response_now;

        // Request
        if (req_valid_r[port] && xl_req_ready[port] === 1'b1) begin
          accept_request(port, core_cycle);
          presenting[port] = 1'b0;
        end
      end

      if (!rsp_ready_r[port]) begin
        last_ready_low[port] = core_cycle;
      end

      // Next request
      if (!presenting[port]) begin
        req_valid_r[port] <= 1'b0;
        while (stimulus::request_queue[port].size() > 0 && stimulus::request_queue[port][0].not_after > 0
               && stimulus::request_queue[port][0].not_after < core_cycle) begin
          void'(stimulus::request_queue[port].pop_front());
        end
        if (stimulus::request_queue[port].size() > 0 && stimulus::request_queue[port][0].not_before <= core_cycle) begin
          if (gap_count[port] < stimulus::request_queue[port][0].gap) begin
            gap_count[port]++;
          end else begin
            found = 1'b0;
            if (int'(next_tag[port]) >= tag_count[port]) begin
              next_tag[port] = '0;
            end
            for (int attempt = 0; attempt < 256 && !found; attempt++) begin
              if (!tag_busy[port][next_tag[port]]) begin
                found = 1'b1;
              end else begin
                next_tag[port] = following_tag(port, next_tag[port]);
              end
            end
            if (found) begin
              item = stimulus::request_queue[port].pop_front();
              tag_busy[port][next_tag[port]] = 1'b1;
              req_valid_r[port] <= 1'b1;
              req_vaddr_r[port] <= item.vaddr;
              req_context_r[port] <= item.context_id;
              req_tag_r[port] <= next_tag[port];
              request_fresh[port] = item.fresh;
              next_tag[port] = following_tag(port, next_tag[port]);
              presenting[port] = 1'b1;
              gap_count[port] = 0;
            end
          end
        end
      end

      // Response back-pressure
      rsp_ready_r[port] <= !backpressure_hold[port] && !stimulus::chance(backpressure_percent[port])
                           && !(core_cycle + 1 >= hold_from[port] && core_cycle + 1 <= hold_until[port])
                           && !(core_cycle + 1 >= pattern_from[port] && core_cycle + 1 < pattern_from[port] + pattern_span[port]
                                && !ready_pattern[port][(core_cycle + 1 - pattern_from[port]) % pattern_period[port]]);
    end
  end

  // ==========================================================================
  // Configuration driver and monitor
  // ==========================================================================

  bit           config_presenting = 1'b0;
  int           config_gap = 0;
  bit           config_payload_next = 1'b0;
  bit [3:0]     config_payload_context = '0;
  bit           inval_active = 1'b0;
  bit [3:0]     inval_context = '0;
  longint       inval_header = 0;
  bit           initial_sweep_done = 1'b0;
  bit           irq_before = 1'b0;
  longint       inval_count = 0;

  function automatic void complete_invalidation(longint edge_number);
    bit [39:0] key;
    bit [39:0] doomed [$];
    bit        waiting [bit [39:0]];

    inval_active = 1'b0;
    inval_start[inval_context].push_back(inval_header);
    inval_end[inval_context].push_back(edge_number);
    inval_count++;
    if (edge_number - inval_header < INVAL_CYCLES) begin
      fail($sformatf("INVALIDATE of context %0d completed after %0d cycles, less than the %0d-cycle sweep",
                     inval_context, edge_number - inval_header, INVAL_CYCLES));
    end

    // Pages of the context leave the TLBs. A page still waiting for its
    // walk, or answered since the header, may be filled after the sweep, so
    // it keeps its place in the set count.
    for (int port = 0; port < NUM_PORTS; port++) begin
      waiting.delete();
      for (int tag = 0; tag < 256; tag++) begin
        if (tag_accepted[port][tag] && outstanding[port][tag].context_id == inval_context) begin
          waiting[page_key(inval_context, outstanding[port][tag].vaddr)] = 1'b1;
        end
      end
      for (int set = 0; set < NUM_SETS; set++) begin
        doomed.delete();
        if (set_pages[port][set].first(key)) begin
          do begin
            if (key[39:36] == inval_context && set_pages[port][set][key] < inval_header
                && !waiting.exists(key)
                && !(answered[port].exists(key) && answered[port][key] >= inval_header)) begin
              doomed.push_back(key);
            end
          end while (set_pages[port][set].next(key));
        end
        foreach (doomed[index]) begin
          set_pages[port][set].delete(doomed[index]);
        end
      end
      doomed.delete();
      if (answered[port].first(key)) begin
        do begin
          if (key[39:36] == inval_context) begin
            doomed.push_back(key);
          end
        end while (answered[port].next(key));
      end
      foreach (doomed[index]) begin
        answered[port].delete(doomed[index]);
      end
    end
  endfunction

  function automatic void accept_config_word(bit [31:0] word, longint edge_number);
    bit [3:0] opcode;
    bit [3:0] context_id;

    opcode = word[31:28];
    context_id = word[3:0];
    if (trace) begin
      $display("trace %0d: configuration word %h%s", edge_number, word, config_payload_next ? " (payload)" : "");
    end

    if (config_payload_next) begin
      config_payload_next = 1'b0;
      base_time[config_payload_context].push_back(edge_number);
      base_value[config_payload_context].push_back(word[27:0]);
      base_used[config_payload_context].push_back(1'b0);
      mmu_reference::context_base[config_payload_context] = word[27:0];
      return;
    end

    case (opcode)
      OP_SET_BASE: begin
        config_payload_next = 1'b1;
        config_payload_context = context_id;
      end
      OP_SET_ENABLE: begin
        enable_time[context_id].push_back(edge_number);
        enable_value[context_id].push_back(word[4]);
        mmu_reference::context_enable[context_id] = word[4];
      end
      OP_INVALIDATE: begin
        inval_active = 1'b1;
        inval_context = context_id;
        inval_header = edge_number;
      end
      OP_CLEAR_FAULT: begin
        last_clear = edge_number;
      end
      default: begin
      end
    endcase
  endfunction

  always @(posedge clk_core) begin : config_agent
    config_word_t word;

    if (core_age <= 2) begin
      if (cfg_ready !== 1'b0) begin
        fail($sformatf("cfg_ready is %b while the core reset is active", cfg_ready));
      end
      if (core_age == 0) begin
        reset_history(core_cycle);
        config_payload_next = 1'b0;
        inval_active = 1'b0;
        initial_sweep_done = 1'b0;
        last_fault = -1;
        last_clear = core_cycle;
      end
    end else begin
      if ($isunknown({cfg_ready, cfg_fault_irq})) begin
        fail("cfg_ready or cfg_fault_irq unknown after reset");
      end

      // cfg_ready rules
      if (!initial_sweep_done) begin
        if (cfg_ready === 1'b1) begin
          if (core_age < SWEEP_CYCLES) begin
            fail($sformatf("cfg_ready high %0d cycles after reset, before the initial sweep can end", core_age));
          end
          initial_sweep_done = 1'b1;
        end else if (core_age > SWEEP_CYCLES + 64) begin
          fail("cfg_ready still low 320 cycles after reset");
          initial_sweep_done = 1'b1;
        end
      end else if (inval_active) begin
        if (core_cycle == inval_header + 1 && cfg_ready === 1'b1) begin
          fail("cfg_ready still high in the cycle after an INVALIDATE header");
          complete_invalidation(core_cycle);
        end else if (core_cycle > inval_header + 1 && cfg_ready === 1'b1) begin
          complete_invalidation(core_cycle);
        end else if (core_cycle - inval_header > 40_000) begin
          fail($sformatf("INVALIDATE of context %0d accepted at %0d never completed", inval_context, inval_header));
          dump_wanted = 1'b1;
          finish_run();
        end
      end else if (cfg_ready !== 1'b1) begin
        fail("cfg_ready low outside reset, the initial sweep and an INVALIDATE");
      end

      // Accepted word
      if (cfg_valid && cfg_ready === 1'b1) begin
        accept_config_word(cfg_data, core_cycle);
        config_presenting = 1'b0;
      end

      // Fault interrupt
      if (last_fault >= last_clear && core_cycle >= last_fault + 3 && cfg_fault_irq !== 1'b1) begin
        fail($sformatf("cfg_fault_irq low although a fault was taken at %0d with no CLEAR_FAULT after it", last_fault));
      end
      // A fault taken up to two cycles before CLEAR_FAULT may still be on its
      // way to the interrupt, so only an older fault must be cleared.
      if (last_clear > last_fault + 2 && core_cycle >= last_clear + 3 && cfg_fault_irq !== 1'b0) begin
        fail($sformatf("cfg_fault_irq high although CLEAR_FAULT was accepted at %0d with no fault since", last_clear));
      end
      if (cfg_fault_irq === 1'b1 && !irq_before && !(last_fault >= 0 && last_fault >= core_cycle - 3)) begin
        fail("cfg_fault_irq rose with no fault response taken");
      end
      if (cfg_fault_irq === 1'b0 && irq_before && !(last_clear >= core_cycle - 3)) begin
        fail("cfg_fault_irq fell with no CLEAR_FAULT accepted");
      end
    end
    irq_before = core_age > 2 && cfg_fault_irq === 1'b1;

    // Next word
    if (!config_presenting) begin
      cfg_valid <= 1'b0;
      if (stimulus::config_queue.size() > 0 && stimulus::config_queue[0].not_before <= core_cycle) begin
        if (config_gap < stimulus::config_queue[0].gap) begin
          config_gap++;
        end else begin
          word = stimulus::config_queue.pop_front();
          cfg_valid <= 1'b1;
          cfg_data <= word.data;
          config_presenting = 1'b1;
          config_gap = 0;
        end
      end
    end
  end

  // ==========================================================================
  // AXI read slave
  // ==========================================================================

  typedef struct {
    bit [3:0]  id;
    bit [39:0] address;
    bit [63:0] data;
    bit [1:0]  resp;
    bit        last;
    longint    due;
    longint    issued;
  } axi_read_t;

  // Core cycles at which each read of an entry was issued and returned
  typedef struct {
    longint    issued;
    longint    returned;
  } read_span_t;

  read_span_t read_spans [bit [39:0]][$];

  axi_read_t axi_pending [$];
  axi_read_t axi_beat;
  bit        axi_beat_valid = 1'b0;
  bit        axi_id_busy [AXI_IDS];
  longint    noc_cycle = 0;
  longint    axi_reads = 0;
  longint    axi_walk_ends = 0;
  longint    axi_errors = 0;
  longint    reads_by_level [5];
  int        read_count [bit [39:0]];
  bit        ar_waiting = 1'b0;
  logic [43:0] ar_held;

  // Walkers of the design, counted after power-on, and any ID before
  int        walker_count = AXI_IDS;

  // Slave settings
  int        axi_latency_min = 2;
  int        axi_latency_max = 20;
  int        arready_percent = 80;
  int        rvalid_percent = 80;
  int        error_percent = 0;
  bit        hold_all = 1'b0;
  bit        hold_address [bit [39:0]];
  bit        error_once [bit [39:0]];

  // Directed timing: a read answers no earlier than core cycle
  // release_cycle, and the core cycles of its address and data are kept
  longint    release_cycle [bit [39:0]];
  longint    ar_cycle [bit [39:0]];
  longint    rvalid_cycle [bit [39:0]];

  // Walker (read ID) of the last read of each address
  int        ar_walker [bit [39:0]];

  // Any walk ends at a leaf read, a faulting upper entry or an error
  function automatic void count_read(bit [39:0] address, bit [63:0] data, bit error);
    int level;
    level = mmu_reference::entry_level(address);
    axi_reads++;
    if (read_count.exists(address)) begin
      read_count[address]++;
    end else begin
      read_count[address] = 1;
    end
    reads_by_level[level < 0 ? 4 : level]++;
    if (error || level == 3 || level < 0 || !data[0] || !data[1]) begin
      axi_walk_ends++;
    end
  endfunction

  always @(posedge clk_noc or negedge rst_noc_n) begin : axi_slave
    axi_read_t read;
    int        eligible [$];
    int        pick;
    int        kind;

    if (!rst_noc_n) begin
      axi_pending.delete();
      axi_beat_valid = 1'b0;
      ar_waiting = 1'b0;
      for (int id = 0; id < AXI_IDS; id++) begin
        axi_id_busy[id] = 1'b0;
      end
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      noc_cycle++;

      if (noc_age > 2 && $isunknown({axi_arvalid, axi_rready})) begin
        fail("axi_arvalid or axi_rready unknown after the NoC reset");
      end

      // R handshake
      if (axi_rvalid && axi_rready === 1'b1) begin
        read_spans[axi_beat.address].push_back('{axi_beat.issued, core_cycle});
        axi_id_busy[axi_beat.id] = 1'b0;
        axi_beat_valid = 1'b0;
      end

      // AR stable until taken
      if (ar_waiting && (axi_arvalid !== 1'b1 || {axi_arid, axi_araddr} !== ar_held)) begin
        fail($sformatf("AXI: read (id %0d address %h) withdrawn or changed before arready", ar_held[43:40], ar_held[39:0]));
      end

      // AR handshake
      if (axi_arvalid === 1'b1 && axi_arready) begin
        read.id = axi_arid;
        read.address = axi_araddr;
        read.issued = core_cycle;
        if ($isunknown({axi_arid, axi_araddr})) begin
          fail("AXI: arid or araddr unknown with arvalid");
        end
        if (axi_arid >= walker_count) begin
          fail($sformatf("AXI: arid %0d is not below the walker count %0d", axi_arid, walker_count));
        end
        if (axi_id_busy[axi_arid]) begin
          fail($sformatf("AXI: second read on id %0d (address %h) while one is outstanding", axi_arid, axi_araddr));
        end
        if (axi_araddr[2:0] != 3'b000) begin
          fail($sformatf("AXI: read address %h is not 8-byte aligned", axi_araddr));
        end
        read.data = mmu_reference::read_entry(axi_araddr);
        read.resp = 2'b00;
        read.last = 1'b1;
        if (mmu_reference::error_always.exists(axi_araddr) || error_once.exists(axi_araddr) || stimulus::chance(error_percent)) begin
          kind = int'(stimulus::random_below(3));
          read.resp = kind == 0 ? 2'b10 : (kind == 1 ? 2'b11 : 2'b00);
          read.last = kind != 2;
          read.data = mmu_reference::error_data(axi_araddr);
          error_last[axi_araddr] = core_cycle;
          error_once.delete(axi_araddr);
          axi_errors++;
        end
        read.due = noc_cycle + axi_latency_min + stimulus::random_below(axi_latency_max - axi_latency_min + 1);
        count_read(read.address, read.data, read.resp != 2'b00 || !read.last);
        ar_cycle[read.address] = core_cycle;
        ar_walker[read.address] = int'(axi_arid);
        axi_pending.push_back(read);
        axi_id_busy[read.id] = 1'b1;
      end
      ar_waiting = axi_arvalid === 1'b1 && !axi_arready;
      ar_held = {axi_arid, axi_araddr};

      // R channel, any ready read in any order
      if (!axi_beat_valid) begin
        axi_rvalid <= 1'b0;
        eligible.delete();
        foreach (axi_pending[index]) begin
          if (axi_pending[index].due <= noc_cycle && !hold_all
              && !hold_address.exists(axi_pending[index].address)
              && !(release_cycle.exists(axi_pending[index].address)
                   && release_cycle[axi_pending[index].address] > core_cycle)) begin
            eligible.push_back(index);
          end
        end
        if (eligible.size() > 0 && stimulus::chance(rvalid_percent)) begin
          pick = eligible[stimulus::random_below(eligible.size())];
          axi_beat = axi_pending[pick];
          axi_pending.delete(pick);
          axi_beat_valid = 1'b1;
          rvalid_cycle[axi_beat.address] = core_cycle;
          axi_rvalid <= 1'b1;
          axi_rid <= axi_beat.id;
          axi_rdata <= axi_beat.data;
          axi_rresp <= axi_beat.resp;
          axi_rlast <= axi_beat.last;
        end
      end

      axi_arready <= stimulus::chance(arready_percent);
    end
  end

  // AXI outputs in reset
  always @(posedge clk_noc) begin
    if ((!rst_noc_n || noc_age <= 2) && (axi_arvalid !== 1'b0 || axi_rready !== 1'b0)) begin
      fail($sformatf("axi_arvalid %b or axi_rready %b high while the NoC reset is active", axi_arvalid, axi_rready));
    end
  end

  // ==========================================================================
  // Diagnostics
  // ==========================================================================

  function automatic void dump_state();
    int shown;
    $display("state at cycle %0d: cfg_ready %b, INVALIDATE active %b, AXI pending %0d, beat %b, hold_all %b",
             core_cycle, cfg_ready, inval_active, axi_pending.size(), axi_beat_valid, hold_all);
    for (int port = 0; port < NUM_PORTS; port++) begin
      $display("  port %0d: queued %0d, presenting %b, outstanding %0d, req_ready %b, rsp_valid %b",
               port, stimulus::request_queue[port].size(), presenting[port], outstanding_count[port],
               xl_req_ready[port], xl_rsp_valid[port]);
      shown = 0;
      for (int tag = 0; tag < 256 && shown < 4; tag++) begin
        if (tag_accepted[port][tag]) begin
          $display("    tag %h context %0d vaddr %h accepted %0d", tag, outstanding[port][tag].context_id,
                   outstanding[port][tag].vaddr, outstanding[port][tag].accepted);
          shown++;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit queues_empty();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (stimulus::request_queue[port].size() > 0 || presenting[port] || outstanding_count[port] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit config_idle();
    return stimulus::config_queue.size() == 0 && !config_presenting && !inval_active;
  endfunction

  task automatic wait_idle(string what, int timeout = 20_000);
    longint start;
    start = core_cycle;
    while (!(queues_empty() && config_idle())) begin
      @(posedge clk_core);
      if (core_cycle - start > timeout) begin
        fail($sformatf("%s: requests still unanswered after %0d cycles", what, timeout));
        dump_wanted = 1'b1;
        finish_run();
      end
    end
  endtask

  // Configuration applied, and old enough for lookups to see it
  task automatic wait_config(int timeout = 20_000);
    longint start;
    start = core_cycle;
    while (!config_idle()) begin
      @(posedge clk_core);
      if (core_cycle - start > timeout) begin
        fail("configuration words not accepted in time");
        dump_wanted = 1'b1;
        finish_run();
      end
    end
    cycles(CONFIG_DELAY + 2);
  endtask

  task automatic wait_read(bit [39:0] address, string what, int timeout = 5_000);
    longint start;
    start = core_cycle;
    while (!read_count.exists(address)) begin
      @(posedge clk_core);
      if (core_cycle - start > timeout) begin
        fail($sformatf("%s: no AXI read of %h after %0d cycles", what, address, timeout));
        dump_wanted = 1'b1;
        finish_run();
      end
    end
  endtask

  function automatic void open_window(longint first, longint length);
    window_first = first;
    window_last = first + length - 1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      window_accepts[port] = 0;
      window_responses[port] = 0;
    end
  endfunction

  task automatic set_backpressure(int percent);
    for (int port = 0; port < NUM_PORTS; port++) begin
      backpressure_percent[port] = percent;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_noc_n = 1'b0;
    cycles(6);
    if (stimulus::chance(50)) begin
      @(posedge clk_noc);
      #0.3;
      rst_noc_n = 1'b1;
      cycles(2);
      #(0.36 * core_period);
      rst_core_n = 1'b1;
    end else begin
      #(0.36 * core_period);
      rst_core_n = 1'b1;
      cycles(2);
      @(posedge clk_noc);
      #0.3;
      rst_noc_n = 1'b1;
    end
    wait_ready("power-on");
  endtask

  task automatic wait_ready(string what);
    longint start;
    start = core_cycle;
    while (!(initial_sweep_done && cfg_ready === 1'b1 && xl_req_ready === '1) || core_age < 4) begin
      @(posedge clk_core);
      if (core_cycle - start > SWEEP_CYCLES + 200) begin
        fail($sformatf("%s: cfg_ready %b and xl_req_ready %b not all high %0d cycles after reset",
                       what, cfg_ready, xl_req_ready, core_cycle - start));
        finish_run();
      end
    end
  endtask

  // The design's walker count, as the most reads outstanding at once.
  // Every read is held while two misses of each port wait for walkers, so
  // every walker has its first read outstanding, on IDs 0 to count - 1.
  localparam int PROBE_CONTEXT = 0;

  task automatic count_walkers();
    bit [35:0] region;
    int        busy;
    int        stable;
    string     missing;

    enable_context(PROBE_CONTEXT, stimulus::root_a[PROBE_CONTEXT]);
    wait_config();
    region = stimulus::random_vpn();
    stimulus::map_range(stimulus::root_a[PROBE_CONTEXT], region, 2 * NUM_PORTS, 0, 0);
    hold_all = 1'b1;
    for (int port = 0; port < NUM_PORTS; port++) begin
      stimulus::request(port, 4'(PROBE_CONTEXT), region + 36'(2 * port));
      stimulus::request(port, 4'(PROBE_CONTEXT), region + 36'(2 * port + 1));
    end

    // Reads stop coming once every walker has one
    busy = 0;
    stable = 0;
    while (stable < 64) begin
      @(posedge clk_core);
      stable = axi_pending.size() == busy ? stable + 1 : 0;
      busy = axi_pending.size();
      if (core_cycle > cycle_limit - 100) begin
        fail("walker count: reads still arriving");
        finish_run();
      end
    end
    missing = "";
    for (int id = 0; id < busy; id++) begin
      if (!axi_id_busy[id]) begin
        missing = {missing, $sformatf(" %0d", id)};
      end
    end
    if (missing != "") begin
      fail($sformatf("walker count: %0d reads outstanding with every read held, but none on ID%s", busy, missing));
    end
    if (busy < 6 || busy > 9) begin
      fail($sformatf("walker count: %0d reads outstanding with every read held, outside the 6 to 9 walkers accepted", busy));
    end
    walker_count = busy;
    $display("walker count %0d, from the reads outstanding with every read held", walker_count);
    hold_all = 1'b0;
    wait_idle("walker count");
    stimulus::set_enable(4'(PROBE_CONTEXT), 1'b0);
    stimulus::set_base(4'(PROBE_CONTEXT), '0);
    wait_config();
  endtask

  // Core reset pin low for a number of core periods, placed between clock
  // edges
  task automatic pulse_core_reset(real low_periods);
    @(posedge clk_core);
    #(0.27 * core_period);
    rst_core_n = 1'b0;
    #(low_periods * core_period);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_noc_reset(real low_ns, real phase_ns);
    @(posedge clk_noc);
    #(phase_ns);
    rst_noc_n = 1'b0;
    if (trace) begin
      $display("trace %0d: NoC reset for %0.2f ns", core_cycle, low_ns);
    end
    #(low_ns);
    rst_noc_n = 1'b1;
  endtask

  // ==========================================================================
  // Page tables
  // ==========================================================================

  task automatic setup_contexts();
    for (int context_id = 0; context_id < NUM_CONTEXTS; context_id++) begin
      stimulus::root_a[context_id] = mmu_reference::new_root();
      stimulus::root_b[context_id] = mmu_reference::new_root();
    end
  endtask

  task automatic enable_context(int context_id, bit [27:0] root);
    stimulus::set_base(4'(context_id), root);
    stimulus::set_enable(4'(context_id), 1'b1);
  endtask

  // Pages of a port's set range that the port holds after this returns
  task automatic warm(int context_id, bit [35:0] first_vpn [NUM_PORTS], int count);
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < count; index++) begin
        stimulus::request(port, 4'(context_id), first_vpn[port] + 36'(index));
      end
    end
    wait_idle("warming the TLBs");
    cycles(FILL_SETTLE + 4);
  endtask

  // Hits on every port, checked for one acceptance and one answer a cycle
  task automatic hit_stream(int context_id, bit [35:0] first_vpn [NUM_PORTS], int count,
                            int length, string what, bit report);
    longint start;
    longint total;
    for (int port = 0; port < NUM_PORTS; port++) begin
      backpressure_percent[port] = 0;
      for (int index = 0; index < length + 40; index++) begin
        stimulus::request(port, 4'(context_id), first_vpn[port] + 36'(index % count));
      end
    end
    start = core_cycle + 16;
    open_window(start, length);
    while (core_cycle <= start + length + 2) begin
      @(posedge clk_core);
    end
    total = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      total += window_responses[port];
      if (window_accepts[port] != length || window_responses[port] != length) begin
        fail($sformatf("%s: port %0d took %0d lookups and gave %0d answers in %0d cycles of hits",
                       what, port, window_accepts[port], window_responses[port], length));
      end
    end
    if (report) begin
      $display("FIGURE hit_translations_per_cycle %0.3f", real'(total) / real'(length));
    end
    window_first = -1;
    window_last = -1;
    wait_idle(what);
  endtask

  function automatic void print_walk_figures(string what, longint reads, longint walks);
    if (walks > 0) begin
      $display("FIGURE axi_reads_per_walk %0.3f", real'(reads) / real'(walks));
    end
    $display("%s: %0d AXI reads, %0d walks, levels 0-3: %0d %0d %0d %0d", what, reads, walks,
             reads_by_level[0], reads_by_level[1], reads_by_level[2], reads_by_level[3]);
  endfunction

  // ==========================================================================
  // Directed races
  // ==========================================================================

  // A same-page miss placed before, at and after the leader's result; only
  // one leaf read may follow (O3, O4)
  task automatic merge_race(int context_id, int first_offset, int step);
    bit [35:0] vpn [NUM_PORTS];
    bit [39:0] leaf [NUM_PORTS];
    longint    release_edge;

    for (int port = 0; port < NUM_PORTS; port++) begin
      vpn[port] = stimulus::cold_page(stimulus::random_vpn());
      stimulus::map_range(stimulus::root_a[context_id], vpn[port], 1, 30, 0);
      leaf[port] = mmu_reference::path_address(stimulus::root_a[context_id], vpn[port], 3);
      hold_address[leaf[port]] = 1'b1;
      stimulus::request(port, 4'(context_id), vpn[port]);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      wait_read(leaf[port], "merge race leader");
    end
    cycles(4);
    release_edge = core_cycle;
    hold_address.delete();
    for (int port = 0; port < NUM_PORTS; port++) begin
      stimulus::request(port, 4'(context_id), vpn[port], 0, release_edge + first_offset + port * step);
      stimulus::request(port, 4'(context_id), vpn[port], int'(stimulus::random_below(2)));
    end
    wait_idle("merge race");
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (read_count[leaf[port]] != 1) begin
        fail($sformatf("port %0d: %0d leaf reads for one page with a follower %0d cycles after the result was released",
                       port, read_count[leaf[port]], first_offset + port * step));
      end
    end
  endtask

  // INVALIDATE placed while results cross the return link, after the
  // context moved to its other tree; later lookups must see the new tree (L2)
  task automatic invalidate_race(int context_id, int offset, bit to_b);
    bit [35:0] vpn [NUM_PORTS];
    bit [39:0] leaf [NUM_PORTS];
    longint    release_edge;

    for (int port = 0; port < NUM_PORTS; port++) begin
      vpn[port] = stimulus::cold_page(stimulus::random_vpn());
      stimulus::map_twice(context_id, vpn[port], 1);
      leaf[port] = mmu_reference::path_address(to_b ? stimulus::root_a[context_id] : stimulus::root_b[context_id], vpn[port], 3);
      hold_address[leaf[port]] = 1'b1;
      stimulus::request(port, 4'(context_id), vpn[port]);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      wait_read(leaf[port], "invalidate race walk");
    end
    stimulus::set_base(4'(context_id), to_b ? stimulus::root_b[context_id] : stimulus::root_a[context_id]);
    while (stimulus::config_queue.size() > 0 || config_presenting) begin
      @(posedge clk_core);
    end
    cycles(CONFIG_DELAY + 1);
    release_edge = core_cycle;
    hold_address.delete();
    stimulus::invalidate(4'(context_id), offset);
    wait_config();
    for (int port = 0; port < NUM_PORTS; port++) begin
      stimulus::request(port, 4'(context_id), vpn[port]);
      stimulus::request(port, 4'(context_id), vpn[port], 2);
    end
    wait_idle("lookups after the INVALIDATE");
  endtask

  function automatic int pending_lookups();
    int count;
    count = 0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      count += stimulus::request_queue[port].size() + int'(presenting[port]) + outstanding_count[port];
    end
    return count;
  endfunction

  // A page in sets 64 to 255 of a level-2 region
  function automatic bit [35:0] region_page(bit [35:0] region, int offset);
    return region + 36'(64 + offset % 192);
  endfunction

  // First walk of a new level-2 region while other walkers are held busy,
  // then a walk of another page of the region alone 64 or more cycles after
  // the answer, which may read only its leaf. The other walks end, and their
  // walk-cache fills land, before the region's level-2 entry returns, so no
  // walk runs between the two.
  task automatic repeat_walk(int context_id, int busy, int round, ref bit covered [AXI_IDS]);
    bit [35:0] busy_vpn;
    bit [39:0] busy_leaf [NUM_PORTS];
    bit [35:0] region;
    bit [35:0] first_page;
    bit [35:0] second_page;
    bit [39:0] upper;
    bit [39:0] leaf;
    longint    reads_before;
    int        offset;
    int        walker;
    bit [27:0] root;

    root = stimulus::root_a[context_id];
    for (int port = 0; port < busy; port++) begin
      busy_vpn = region_page(stimulus::random_vpn(), int'(stimulus::random_below(192)));
      stimulus::map_range(root, busy_vpn, 1, 0, 0);
      busy_leaf[port] = mmu_reference::path_address(root, busy_vpn, 3);
      hold_address[busy_leaf[port]] = 1'b1;
      stimulus::request(port, 4'(context_id), busy_vpn);
    end
    for (int port = 0; port < busy; port++) begin
      wait_read(busy_leaf[port], "walker held busy");
    end

    region = stimulus::random_vpn();
    region[8:0] = '0;
    offset = int'(stimulus::random_below(192));
    first_page = region_page(region, offset);
    second_page = region_page(region, offset + 1 + int'(stimulus::random_below(191)));
    stimulus::map_range(root, first_page, 1, 0, 0);
    stimulus::map_range(root, second_page, 1, 0, 0);
    upper = mmu_reference::path_address(root, first_page, 2);
    leaf = mmu_reference::path_address(root, second_page, 3);
    hold_address[upper] = 1'b1;
    stimulus::request(round % NUM_PORTS, 4'(context_id), first_page);
    wait_read(upper, "first walk of a level-2 region");
    walker = ar_walker[upper];

    for (int port = 0; port < busy; port++) begin
      hold_address.delete(busy_leaf[port]);
    end
    while (pending_lookups() > 1) begin
      @(posedge clk_core);
    end
    cycles(80);
    hold_address.delete(upper);
    wait_idle("first walk of a level-2 region");
    cycles(80);

    reads_before = axi_reads;
    stimulus::request((round * 3 + 1) % NUM_PORTS, 4'(context_id), second_page);
    wait_idle("second walk of a level-2 region");
    if (axi_reads - reads_before != 1 || !read_count.exists(leaf)) begin
      fail($sformatf("walk of page %h made %0d AXI reads, expected its leaf only, 80 cycles after walker %0d answered page %h of the same level-2 region",
                     second_page, axi_reads - reads_before, walker, first_page));
    end
    covered[walker] = 1'b1;
  endtask

  task automatic repeat_walks(int context_id, int rounds);
    bit    covered [AXI_IDS];
    string missing;
    for (int round = 0; round < rounds; round++) begin
      repeat_walk(context_id, round % walker_count, round, covered);
    end
    missing = "";
    for (int walker = 0; walker < walker_count; walker++) begin
      if (!covered[walker]) begin
        missing = {missing, $sformatf(" %0d", walker)};
      end
    end
    if (missing != "") begin
      $display("repeat walks: no first walk was made by walker%s", missing);
    end
  endtask

  // A same-page miss behind zero to three other held misses on every port,
  // so its leader takes each miss-queue position. The other walks end while
  // the page's walk is still held, so a follower that waited for a free
  // entry joins an open leader. One leaf read per page.
  task automatic merge_position(int context_id, int ahead, int gap);
    bit [35:0] vpn;
    bit [35:0] page [NUM_PORTS];
    bit [39:0] leaf [NUM_PORTS];
    bit [39:0] other [NUM_PORTS][$];
    bit [27:0] root;

    root = stimulus::root_a[context_id];
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < ahead; index++) begin
        vpn = region_page(stimulus::random_vpn(), int'(stimulus::random_below(192)));
        stimulus::map_range(root, vpn, 1, 0, 0);
        other[port].push_back(mmu_reference::path_address(root, vpn, 3));
        hold_address[other[port][index]] = 1'b1;
        stimulus::request(port, 4'(context_id), vpn);
      end
      page[port] = region_page(stimulus::random_vpn(), int'(stimulus::random_below(192)));
      stimulus::map_range(root, page[port], 1, 0, 0);
      leaf[port] = mmu_reference::path_address(root, page[port], 3);
      hold_address[leaf[port]] = 1'b1;
      stimulus::request(port, 4'(context_id), page[port]);
      stimulus::request(port, 4'(context_id), page[port], gap);
    end
    cycles(60);
    for (int port = 0; port < NUM_PORTS; port++) begin
      foreach (other[port][index]) begin
        hold_address.delete(other[port][index]);
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      wait_read(leaf[port], "merge position leader");
    end
    cycles(60);
    hold_address.delete();
    wait_idle("merge position");
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (read_count[leaf[port]] != 1) begin
        fail($sformatf("port %0d: %0d leaf reads for two misses of page %h behind %0d other misses",
                       port, read_count[leaf[port]], page[port], ahead));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Bursts of pages per tile on every port, then pure hits
  task automatic run_workload();
    bit [35:0] tile [NUM_PORTS];
    bit [35:0] hot [NUM_PORTS];
    longint    reads_before;
    longint    walks_before;
    int        tiles;
    int        pages;

    tiles = 2;
    pages = 2048;
    arready_percent = 85;
    axi_latency_min = 4;
    axi_latency_max = 30;
    set_backpressure(3);
    cycle_limit = 600_000;

    enable_context(1, stimulus::root_a[1]);
    enable_context(2, stimulus::root_a[2]);
    enable_context(5, stimulus::root_a[5]);
    enable_context(4, stimulus::root_a[4]);
    wait_config();

    // Repeat walks of level-2 regions, the first walks spread over walkers
    repeat_walks(4, 3 * walker_count);

    // DMA bursts: ports in pairs share a context, and odd ports start
    // halfway into their partner's tile
    reads_before = axi_reads;
    walks_before = axi_walk_ends;
    for (int round = 0; round < tiles; round++) begin
      for (int port = 0; port < NUM_PORTS; port += 2) begin
        tile[port] = stimulus::random_vpn();
        stimulus::map_range(stimulus::root_a[1 + port / 4], tile[port], pages + pages / 2, 25, 1);
        tile[port + 1] = tile[port] + 36'(pages / 2);
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        stimulus::stream(port, 1 + port / 4, tile[port], pages, 10, 5);
      end
      wait_idle("DMA bursts", 300_000);
    end
    print_walk_figures("DMA bursts", axi_reads - reads_before, axi_walk_ends - walks_before);

    // Tiles done, contexts leave the TLBs
    stimulus::invalidate(4'd1);
    stimulus::invalidate(4'd2);
    wait_config();

    // Working set, then a window of pure hits
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[5], hot[port], 64, 25, 0);
    end
    warm(5, hot, 64);
    hit_stream(5, hot, 64, 1000, "pure hits", 1'b1);
  endtask

  task automatic run_merge();
    bit [35:0] hot [NUM_PORTS];
    bit [35:0] full_vpn [NUM_PORTS];
    bit [35:0] vpn;
    longint    accepted_before [NUM_PORTS];
    cycle_limit = 80_000;

    enable_context(3, stimulus::root_a[3]);
    wait_config();

    // O3 and O4: followers swept across the result's arrival
    for (int round = 0; round < 5; round++) begin
      merge_race(3, round * 8, 1);
    end

    // Leaders in every miss-queue position
    for (int ahead = 0; ahead < 4; ahead++) begin
      merge_position(3, ahead, ahead % 3);
    end

    // O1: hits at full rate with two to four walks held
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[3], hot[port], 16, 0, 0);
    end
    warm(3, hot, 16);
    for (int walks = 2; walks <= 4; walks++) begin
      hold_all = 1'b1;
      for (int port = 0; port < NUM_PORTS; port++) begin
        vpn = stimulus::random_vpn();
        stimulus::map_range(stimulus::root_a[3], vpn, walks, 0, 0);
        for (int index = 0; index < walks; index++) begin
          stimulus::request(port, 4'd3, vpn + 36'(index));
        end
      end
      cycles(walks + 12);
      hit_stream_held(3, hot, 16, 40, $sformatf("hits with %0d walks held", walks));
      hold_all = 1'b0;
      wait_idle("held walks");
    end

    // Full miss queue and replay buffer: ten misses, then no more
    for (int same_page = 0; same_page < 2; same_page++) begin
      hold_all = 1'b1;
      for (int port = 0; port < NUM_PORTS; port++) begin
        accepted_before[port] = accept_count[port];
        vpn = stimulus::random_vpn();
        full_vpn[port] = vpn;
        stimulus::map_range(stimulus::root_a[3], vpn, 12, 0, 0);
        for (int index = 0; index < 12; index++) begin
          stimulus::request(port, 4'd3, same_page ? vpn : vpn + 36'(index));
        end
      end
      cycles(200);
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (accept_count[port] - accepted_before[port] != 10) begin
          fail($sformatf("port %0d accepted %0d %s misses with every walk held, expected 10 (4 miss-queue and 6 replay entries)",
                         port, accept_count[port] - accepted_before[port], same_page ? "same-page" : "distinct"));
        end
      end
      hold_all = 1'b0;
      wait_idle("full miss queue");

      // Every same-page miss followed the first one
      for (int port = 0; port < NUM_PORTS && same_page == 1; port++) begin
        if (read_count[mmu_reference::path_address(stimulus::root_a[3], full_vpn[port], 3)] != 1) begin
          fail($sformatf("port %0d: %0d leaf reads for twelve misses of one page",
                         port, read_count[mmu_reference::path_address(stimulus::root_a[3], full_vpn[port], 3)]));
        end
      end
    end

    // Merges under random latency and back-pressure
    set_backpressure(20);
    for (int port = 0; port < NUM_PORTS; port++) begin
      vpn = stimulus::random_vpn();
      stimulus::map_range(stimulus::root_a[3], vpn, 64, 50, 2);
      for (int index = 0; index < 300; index++) begin
        stimulus::request(port, 4'd3, vpn + 36'(stimulus::random_below(64)), stimulus::chance(30) ? 1 : 0);
      end
    end
    wait_idle("random merges");
    set_backpressure(0);
    hit_stream(3, hot, 16, 100, "hits after merges", 1'b0);
  endtask

  // Hits checked one a cycle while walks are held, so nothing else competes
  task automatic hit_stream_held(int context_id, bit [35:0] first_vpn [NUM_PORTS], int count,
                                 int length, string what);
    longint start;
    for (int port = 0; port < NUM_PORTS; port++) begin
      backpressure_percent[port] = 0;
      for (int index = 0; index < length + 8; index++) begin
        stimulus::request(port, 4'(context_id), first_vpn[port] + 36'(index % count));
      end
    end
    start = core_cycle + 8;
    open_window(start, length);
    while (core_cycle <= start + length + 2) begin
      @(posedge clk_core);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (window_accepts[port] != length || window_responses[port] != length) begin
        fail($sformatf("%s: port %0d took %0d lookups and gave %0d answers in %0d cycles",
                       what, port, window_accepts[port], window_responses[port], length));
      end
    end
    window_first = -1;
    window_last = -1;
  endtask

  task automatic run_invalidate();
    bit [35:0] hot [NUM_PORTS];
    bit [35:0] shared [NUM_PORTS];
    bit [35:0] vpn;
    cycle_limit = 120_000;

    enable_context(6, stimulus::root_a[6]);
    enable_context(7, stimulus::root_a[7]);
    wait_config();

    // Walk-cache entries of context 7 survive INVALIDATE of 6
    for (int trial = 0; trial < 4; trial++) begin
      cache_survives_invalidate(7, 6, trial);
    end

    // Context 7 pages stay in the TLBs through every INVALIDATE of 6
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[7], hot[port], 8, 0, 0);
    end
    warm(7, hot, 8);

    // Entries of context 6 beside them in the same sets, then INVALIDATE 6
    for (int port = 0; port < NUM_PORTS; port++) begin
      shared[port] = stimulus::hot_vpn();
      stimulus::map_twice(6, shared[port], 8);
    end
    warm(6, shared, 8);
    stimulus::set_base(4'd6, stimulus::root_b[6]);
    stimulus::invalidate(4'd6);

    // Hits of the other context wait through the sweep, so the first
    // lookups after it are known hits at one a cycle
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 40; index++) begin
        stimulus::request(port, 4'd7, hot[port] + 36'(stimulus::random_below(8)));
      end
    end
    wait_config();
    wait_idle("hits waiting through the sweep");
    hit_stream(7, hot, 8, 24, "other context sharing sets with the invalidated one", 1'b0);

    // No entry of the old tree is left in any set
    warm(6, shared, 8);
    stimulus::set_base(4'd6, stimulus::root_a[6]);
    stimulus::invalidate(4'd6);
    wait_config();

    // L2: results in flight at the INVALIDATE
    for (int trial = 0; trial < 12; trial++) begin
      invalidate_race(6, trial, trial % 2 == 0);
      hit_stream(7, hot, 8, 24, "other context after INVALIDATE", 1'b0);
    end

    // SET_BASE and SET_ENABLE with walks in flight, then INVALIDATE
    set_backpressure(10);
    vpn = stimulus::random_vpn();
    stimulus::map_twice(6, vpn, stimulus::COLD_PAGES);
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 200; index++) begin
        stimulus::request(port, 4'd6, stimulus::cold_page(vpn), stimulus::chance(20) ? 2 : 0);
      end
    end
    for (int change = 0; change < 12; change++) begin
      stimulus::set_base(4'd6, change % 2 == 0 ? stimulus::root_b[6] : stimulus::root_a[6], int'(stimulus::random_below(40)));
      if (change % 4 == 3) begin
        stimulus::set_enable(4'd6, 1'b0, int'(stimulus::random_below(20)));
        stimulus::set_enable(4'd6, 1'b1, int'(stimulus::random_below(20)));
      end
    end
    stimulus::invalidate(4'd6, 30);
    wait_idle("lookups with configuration changes", 40_000);
    stimulus::set_base(4'd6, stimulus::root_a[6]);
    stimulus::invalidate(4'd6);
    wait_config();
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 40; index++) begin
        stimulus::request(port, 4'd6, stimulus::cold_page(vpn));
      end
    end
    wait_idle("lookups after the final INVALIDATE");
    set_backpressure(0);
    hit_stream(7, hot, 8, 50, "other context at the end", 1'b0);
  endtask

  // A walk of each context fills the walk cache, then INVALIDATE of one
  // of them. The sweep rewrites the other context's entries unchanged, and
  // no walk runs between, so a second page of the kept region reads only
  // its leaf.
  task automatic cache_survives_invalidate(int kept_context, int swept_context, int trial);
    bit [35:0] region;
    bit [35:0] first_page;
    bit [35:0] second_page;
    bit [35:0] swept_page;
    bit [39:0] leaf;
    bit [27:0] root;
    longint    reads_before;
    int        offset;

    root = stimulus::root_a[kept_context];
    region = stimulus::random_vpn();
    region[8:0] = '0;
    offset = int'(stimulus::random_below(192));
    first_page = region_page(region, offset);
    second_page = region_page(region, offset + 1 + int'(stimulus::random_below(191)));
    stimulus::map_range(root, first_page, 1, 0, 0);
    stimulus::map_range(root, second_page, 1, 0, 0);
    leaf = mmu_reference::path_address(root, second_page, 3);

    swept_page = stimulus::random_vpn();
    stimulus::map_range(stimulus::root_a[swept_context], swept_page, 1, 0, 0);

    stimulus::request((trial + 1) % NUM_PORTS, 4'(swept_context), swept_page);
    wait_idle("walk of the context to be invalidated");
    stimulus::request(trial % NUM_PORTS, 4'(kept_context), first_page);
    wait_idle("walk of the context that is kept");
    cycles(80);
    stimulus::invalidate(4'(swept_context));
    wait_config();

    reads_before = axi_reads;
    stimulus::request((trial + 3) % NUM_PORTS, 4'(kept_context), second_page);
    wait_idle("walk after INVALIDATE of another context");
    if (axi_reads - reads_before != 1 || !read_count.exists(leaf)) begin
      fail($sformatf("walk of context %0d page %h made %0d AXI reads after INVALIDATE of context %0d, expected its leaf only, since page %h of the same level-2 region was walked before it",
                     kept_context, second_page, axi_reads - reads_before, swept_context, first_page));
    end
  endtask

  task automatic run_faults();
    bit [35:0] vpn;
    bit [35:0] region;
    bit [39:0] address;
    bit [35:0] hot [NUM_PORTS];
    cycle_limit = 80_000;

    enable_context(8, stimulus::root_a[8]);
    enable_context(9, stimulus::root_a[9]);
    enable_context(10, stimulus::root_a[10]);
    stimulus::set_base(4'd11, stimulus::root_a[11]);
    wait_config();

    // Invalid and non-table entries at every level
    for (int level = 0; level < 4; level++) begin
      for (int variant = 0; variant < 2; variant++) begin
        vpn = stimulus::random_vpn() + 36'(stimulus::random_below(stimulus::COLD_PAGES - 4));
        stimulus::map_range(stimulus::root_a[8], vpn, 4, 0, 0);
        if (variant == 0 || level == 3) begin
          mmu_reference::set_entry(stimulus::root_a[8], vpn, level, mmu_reference::junk() & ~64'h1);
        end else begin
          // The entry still points at the real next table, so only the
          // missing table bit can make the walk fault
          address = mmu_reference::path_address(stimulus::root_a[8], vpn, level);
          mmu_reference::write_entry(address, mmu_reference::read_entry(address) & ~64'h2);
        end
        for (int port = 0; port < NUM_PORTS; port++) begin
          stimulus::request(port, 4'd8, vpn + 36'(stimulus::random_below(4)), int'(stimulus::random_below(3)));
        end
      end
    end
    wait_idle("invalid entries");

    // L3: an entry that always answers with an error and table-like data,
    // then a second miss in the same region
    for (int level = 1; level < 3; level++) begin
      region = stimulus::random_vpn();
      stimulus::map_range(stimulus::root_a[9], region, 8, 0, 0);
      address = mmu_reference::path_address(stimulus::root_a[9], region, level);
      mmu_reference::error_always[address] = 1'b1;
      stimulus::request(0, 4'd9, region);
      wait_idle("error response");
      if (!last_fault_seen[0]) begin
        fail($sformatf("a walk through an error response at level %0d did not fault", level));
      end
      stimulus::request(1, 4'd9, region + 36'd1);
      stimulus::request(0, 4'd9, region + 36'd2);
      wait_idle("second miss after an error");
      if (!last_fault_seen[0] || !last_fault_seen[1]) begin
        fail($sformatf("a second miss in a region whose level-%0d entry errs did not fault", level));
      end
      mmu_reference::error_always.delete(address);
    end

    // L3: an error once, then a second miss must read again and translate
    for (int level = 0; level < 3; level++) begin
      region = stimulus::random_vpn();
      stimulus::map_range(stimulus::root_a[10], region, 8, 0, 0);
      address = mmu_reference::path_address(stimulus::root_a[10], region, level);
      error_once[address] = 1'b1;
      stimulus::request(2, 4'd10, region);
      wait_idle("one error response");
      if (!last_fault_seen[2]) begin
        fail($sformatf("a walk through an error response at level %0d did not fault", level));
      end
      cycles(ERROR_WINDOW + 10);
      stimulus::request(3, 4'd10, region + 36'd1);
      wait_idle("second miss after one error");
      if (last_fault_seen[3]) begin
        fail($sformatf("a second miss after a single level-%0d error faulted instead of reading again", level));
      end
    end

    // Disabled contexts: never enabled, and enabled then disabled
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[11], hot[port], 16, 0, 0);
      stimulus::map_range(stimulus::root_a[8], hot[port], 16, 0, 0);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 16; index++) begin
        stimulus::request(port, 4'd11, hot[port] + 36'(index));
      end
    end
    wait_idle("disabled context");
    warm(8, hot, 16);
    stimulus::set_enable(4'd8, 1'b0);
    wait_config();
    hit_stream(8, hot, 16, 30, "disabled context hits", 1'b0);
    stimulus::set_enable(4'd8, 1'b1);
    wait_config();
    hit_stream(8, hot, 16, 30, "re-enabled context hits", 1'b0);

    // Interrupt: CLEAR_FAULT racing a stream of faults
    stimulus::clear_fault();
    wait_config();
    for (int port = 0; port < 2; port++) begin
      for (int index = 0; index < 300; index++) begin
        stimulus::request(port, 4'd11, hot[port] + 36'(stimulus::random_below(16)), int'(stimulus::random_below(6)));
      end
    end
    for (int index = 0; index < 60; index++) begin
      stimulus::clear_fault(int'(stimulus::random_below(8)));
    end
    wait_idle("faults racing CLEAR_FAULT");
    stimulus::clear_fault();
    wait_config();
    cycles(10);

    // Random AXI errors on random traffic
    error_percent = 5;
    set_backpressure(10);
    region = stimulus::random_vpn();
    stimulus::map_range(stimulus::root_a[9], region, 128, 30, 3);
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 150; index++) begin
        stimulus::request(port, 4'd9, region + 36'(stimulus::random_below(128)), int'(stimulus::random_below(3)));
      end
    end
    wait_idle("random error responses");
    error_percent = 0;
    set_backpressure(0);
    stimulus::clear_fault();
    wait_config();
  endtask

  task automatic run_backpressure();
    bit [35:0] hot [NUM_PORTS];
    bit [35:0] region;
    cycle_limit = 80_000;

    enable_context(12, stimulus::root_a[12]);
    enable_context(13, stimulus::root_a[13]);
    wait_config();
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[12], hot[port], 32, 0, 0);
    end
    warm(12, hot, 32);
    region = stimulus::random_vpn();
    stimulus::map_range(stimulus::root_a[13], region, stimulus::COLD_PAGES, 25, 2);

    // Long holds on even ports, misses and hits mixed on odd ports (O2)
    for (int phase = 0; phase < 4; phase++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        backpressure_hold[port] = (port + phase / 2) % 2 == 0;
        backpressure_percent[port] = 0;
        for (int index = 0; index < 400; index++) begin
          if (stimulus::chance(70)) begin
            stimulus::request(port, 4'd12, hot[port] + 36'(stimulus::random_below(32)), stimulus::chance(20) ? 1 : 0);
          end else begin
            stimulus::request(port, 4'd13, stimulus::cold_page(region), stimulus::chance(20) ? 1 : 0);
          end
        end
      end
      cycles(150 + int'(stimulus::random_below(300)));
      for (int port = 0; port < NUM_PORTS; port++) begin
        backpressure_hold[port] = 1'b0;
        backpressure_percent[port] = (port + phase / 2) % 2 == 0 ? 40 : 0;
      end
      wait_idle("long back-pressure", 40_000);
    end
    // Short back-pressure pulses between hits and misses: a hit whose
    // response met none keeps its latency of 4
    for (int phase = 0; phase < 4; phase++) begin
      for (int port = 0; port < NUM_PORTS; port++) begin
        backpressure_percent[port] = 5 + 5 * phase;
        for (int index = 0; index < 400; index++) begin
          if (stimulus::chance(80)) begin
            stimulus::request(port, 4'd12, hot[port] + 36'(stimulus::random_below(32)));
          end else begin
            stimulus::request(port, 4'd13, stimulus::cold_page(region));
          end
        end
      end
      wait_idle("short back-pressure", 40_000);
    end
    // Misses spread through hits with no back-pressure: each takes at most
    // two ready cycles for its fill and one for its answer
    set_backpressure(0);
    spread_misses(12, hot, 32, 10);
    hit_stream(12, hot, 32, 100, "hits after back-pressure", 1'b0);
  endtask

  task automatic spread_misses(int context_id, bit [35:0] hot [NUM_PORTS], int count, int misses);
    bit [35:0] region;
    longint    low_before [NUM_PORTS];
    longint    low;

    region = stimulus::random_vpn();
    region[8:0] = '0;
    stimulus::map_range(stimulus::root_a[context_id], region_page(region, 0), NUM_PORTS * misses, 25, 0);
    for (int port = 0; port < NUM_PORTS; port++) begin
      low_before[port] = ready_low_cycles[port];
      for (int miss = 0; miss < misses; miss++) begin
        for (int index = 0; index < 40; index++) begin
          stimulus::request(port, 4'(context_id), hot[port] + 36'(stimulus::random_below(count)));
        end
        stimulus::request(port, 4'(context_id), region_page(region, port * misses + miss));
      end
    end
    wait_idle("misses spread through hits");
    for (int port = 0; port < NUM_PORTS; port++) begin
      low = ready_low_cycles[port] - low_before[port];
      if (low > 3 * misses) begin
        fail($sformatf("port %0d: xl_req_ready low for %0d cycles around %0d misses in a stream of hits, at most %0d allowed",
                       port, low, misses, 3 * misses));
      end
    end
  endtask

  task automatic run_config();
    bit [35:0] vpn;
    bit [35:0] hot [NUM_PORTS];
    cycle_limit = 60_000;

    // Every context on its own tree, one page apiece
    vpn = stimulus::random_vpn();
    for (int context_id = 0; context_id < NUM_CONTEXTS; context_id++) begin
      stimulus::map_twice(context_id, vpn, 16);
      enable_context(context_id, stimulus::root_a[context_id]);
    end
    wait_config();
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int context_id = 0; context_id < NUM_CONTEXTS; context_id++) begin
        stimulus::request(port, 4'(context_id), vpn + 36'(stimulus::random_below(16)));
      end
    end
    wait_idle("every context");

    // Ignored opcodes: one word each, nothing changes
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode == 0 || opcode > 4) begin
        stimulus::config_word({4'(opcode), 24'(stimulus::random32()), 4'd15}, int'(stimulus::random_below(2)));
        stimulus::config_word({4'(opcode), 24'(stimulus::random32()) | 24'h1, 4'd3});
      end
    end
    stimulus::set_enable(4'd15, 1'b0);
    wait_config();
    for (int port = 0; port < NUM_PORTS; port++) begin
      stimulus::request(port, 4'd15, vpn + 36'(stimulus::random_below(16)));
      stimulus::request(port, 4'd3, vpn + 36'(stimulus::random_below(16)));
    end
    wait_idle("after ignored opcodes");

    // Payload words that look like headers
    stimulus::config_word({OP_SET_BASE, 24'd0, 4'd4});
    stimulus::config_word({OP_INVALIDATE, stimulus::root_b[4]}, 3);
    stimulus::config_word({OP_SET_BASE, 24'd0, 4'd5});
    stimulus::config_word({OP_SET_ENABLE, stimulus::root_b[5]});
    stimulus::set_enable(4'd15, 1'b1);
    wait_config();
    for (int port = 0; port < NUM_PORTS; port++) begin
      stimulus::request(port, 4'd4, vpn + 36'(stimulus::random_below(16)));
      stimulus::request(port, 4'd5, vpn + 36'(stimulus::random_below(16)));
      stimulus::request(port, 4'd15, vpn + 36'(stimulus::random_below(16)));
    end
    wait_idle("after header-like payloads");

    // Effect four cycles after the word
    for (int trial = 0; trial < 8; trial++) begin
      vpn = stimulus::random_vpn();
      stimulus::map_twice(4, vpn, 8);
      stimulus::set_base(4'd4, trial % 2 == 0 ? stimulus::root_a[4] : stimulus::root_b[4]);
      while (!config_idle()) begin
        @(posedge clk_core);
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        stimulus::request(port, 4'd4, vpn + 36'(port), 0, core_cycle + CONFIG_DELAY - 1, 1'b1);
      end
      wait_idle("lookup four cycles after SET_BASE");
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[14], hot[port], 8, 0, 0);
    end
    enable_context(14, stimulus::root_a[14]);
    wait_config();
    warm(14, hot, 8);
    for (int trial = 0; trial < 6; trial++) begin
      stimulus::set_enable(4'd14, trial % 2 == 1);
      while (!config_idle()) begin
        @(posedge clk_core);
      end
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int index = 0; index < 8; index++) begin
          stimulus::request(port, 4'd14, hot[port] + 36'(index), 0, core_cycle + CONFIG_DELAY - 1);
        end
      end
      wait_idle("lookups four cycles after SET_ENABLE");
    end

    // Back-to-back packets, INVALIDATE with nothing to wait for
    for (int index = 0; index < 40; index++) begin
      case (stimulus::random_below(5))
        0: stimulus::set_base(4'(stimulus::random_below(16)), stimulus::chance(50) ? stimulus::root_a[stimulus::random_below(16)] : stimulus::root_b[stimulus::random_below(16)]);
        1: stimulus::set_enable(4'(stimulus::random_below(16)), stimulus::chance(70));
        2: stimulus::invalidate(4'(stimulus::random_below(16)));
        3: stimulus::clear_fault();
        default: stimulus::config_word({4'(5 + stimulus::random_below(11)), 28'(stimulus::random32())});
      endcase
    end
    wait_config();
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int context_id = 0; context_id < NUM_CONTEXTS; context_id++) begin
        stimulus::request(port, 4'(context_id), vpn + 36'(stimulus::random_below(8)));
      end
    end
    wait_idle("after random packets");
    enable_context(14, stimulus::root_a[14]);
    wait_config();
    warm(14, hot, 8);
    hit_stream(14, hot, 8, 40, "hits at the end", 1'b0);
  endtask

  task automatic run_core_reset();
    bit [35:0] region;
    bit [35:0] hot [NUM_PORTS];
    cycle_limit = 80_000;

    region = stimulus::random_vpn();
    stimulus::map_twice(1, region, stimulus::COLD_PAGES);
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_twice(2, hot[port], 16);
    end

    for (int trial = 0; trial < 4; trial++) begin
      enable_context(1, stimulus::root_a[1]);
      enable_context(2, stimulus::root_a[2]);
      wait_config();
      warm(2, hot, 16);

      // Walks held at the NoC side when the core resets
      axi_latency_min = 20;
      axi_latency_max = 200;
      set_backpressure(10);
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int index = 0; index < 200; index++) begin
          stimulus::request(port, stimulus::chance(50) ? 4'd1 : 4'd2,
                  stimulus::chance(50) ? stimulus::cold_page(region) : hot[port] + 36'(stimulus::random_below(16)));
        end
      end
      // A SET_BASE header whose payload is still held back at the reset
      stimulus::config_word({OP_SET_BASE, 24'd0, 4'd3});
      stimulus::config_word({4'd0, stimulus::root_a[3]}, 1_000_000);
      cycles(100 + int'(stimulus::random_below(200)));

      // A request and a configuration word wait at the first cycle after
      // release. The short pulses span no rising core edge and exactly one.
      case (trial)
        0: pulse_core_reset(0.36);
        1: pulse_core_reset(5.0);
        2: pulse_core_reset(0.81);
        default: pulse_core_reset(40.0);
      endcase
      // The first word after the reset is a header, never the lost payload
      stimulus::config_queue.delete();
      config_gap = 0;
      stimulus::config_word({OP_SET_BASE, 24'd0, 4'd2});
      stimulus::config_word({4'd0, stimulus::root_a[2]});
      stimulus::set_enable(4'd2, 1'b1);
      stimulus::clear_fault();
      for (int port = 0; port < NUM_PORTS; port++) begin
        stimulus::request_queue[port].delete();
        stimulus::request(port, 4'd3, hot[port]);
        stimulus::request(port, 4'd1, region + 36'(port));
      end
      set_backpressure(0);
      wait_ready("core reset");
      wait_idle("requests after the core reset");
      wait_config();
      warm(2, hot, 2);
      axi_latency_min = 2;
      axi_latency_max = 20;
    end

    // Everything works again, on the second trees, so that any entry left
    // from before the resets gives a wrong page
    enable_context(2, stimulus::root_b[2]);
    enable_context(1, stimulus::root_b[1]);
    wait_config();
    warm(2, hot, 16);
    for (int port = 0; port < NUM_PORTS; port++) begin
      stimulus::stream(port, 1, region + 36'(port * 16), 64, 10, 5);
    end
    wait_idle("traffic after the core resets");
    hit_stream(2, hot, 16, 60, "hits after the core resets", 1'b0);
  endtask

  task automatic run_noc_reset();
    bit [35:0] region;
    bit [35:0] hot [NUM_PORTS];
    bit [35:0] vpn;
    real       widths [4];
    cycle_limit = 80_000;

    widths[0] = 0.2;
    widths[1] = 0.5;
    widths[2] = 0.8;
    widths[3] = 1.05;

    enable_context(4, stimulus::root_a[4]);
    enable_context(5, stimulus::root_a[5]);
    wait_config();
    region = stimulus::random_vpn();
    stimulus::map_range(stimulus::root_a[4], region, stimulus::COLD_PAGES, 25, 2);
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[5], hot[port], 16, 0, 0);
    end
    warm(5, hot, 16);

    // L1: NoC reset pulses from 0.2 to 1.05 NoC periods in mid-traffic. Those
    // up to 0.8 ns are shorter than a core period at either core clock.
    for (int trial = 0; trial < 32; trial++) begin
      set_backpressure(5);
      for (int port = 0; port < NUM_PORTS; port++) begin
        stimulus::stream(port, 4, region + 36'(stimulus::random_below(stimulus::COLD_PAGES - 40)), 40, 20, 5);
      end
      cycles(30 + int'(stimulus::random_below(150)));
      pulse_noc_reset(widths[trial % 4], 0.05 + 0.1 * real'(stimulus::random_below(9)));
      for (int port = 0; port < NUM_PORTS; port++) begin
        stimulus::request(port, 4'd4, stimulus::cold_page(region));
      end
      wait_idle("walks after a short NoC reset");
    end

    // L4: a long NoC reset, hits continue beside two misses a port
    for (int port = 0; port < NUM_PORTS; port++) begin
      vpn = stimulus::random_vpn();
      stimulus::map_range(stimulus::root_a[4], vpn, 2, 0, 0);
      stimulus::request(port, 4'd4, vpn);
      stimulus::request(port, 4'd4, vpn + 36'd1);
    end
    cycles(3);
    fork
      pulse_noc_reset(300.0 * NOC_PERIOD, 0.2);
    join_none
    cycles(8);
    hit_stream_held(5, hot, 16, 120, "hits during a NoC reset");
    wait_idle("walks after a long NoC reset");

    // A miss waiting at the first cycle after release
    for (int trial = 0; trial < 4; trial++) begin
      @(posedge clk_noc);
      #0.1;
      rst_noc_n = 1'b0;
      cycles(4 + trial);
      for (int port = 0; port < NUM_PORTS; port++) begin
        stimulus::request(port, 4'd4, stimulus::cold_page(region));
      end
      @(posedge clk_core);
      #(0.18 * core_period);
      rst_noc_n = 1'b1;
      wait_idle("miss at the NoC release");
    end
    set_backpressure(0);
    hit_stream(5, hot, 16, 60, "hits after the NoC resets", 1'b0);
  endtask

  // ==========================================================================
  // Model counterexamples
  // ==========================================================================

  // The directed cases of the protocol model check document. Each holds a
  // leaf response and releases it in core cycle R, the cycle in which the
  // AXI model raises axi_rvalid, and places other stimulus around R.

  localparam int     CASE_CONTEXT = 1;

  bit [35:0] case_region;
  int        case_next = 0;

  function automatic bit [35:0] case_page();
    case_next++;
    return case_region + 36'(case_next);
  endfunction

  // Maps a page and holds its leaf response until released
  function automatic bit [39:0] held_leaf(bit [35:0] vpn);
    bit [39:0] leaf;
    stimulus::map_range(stimulus::root_a[CASE_CONTEXT], vpn, 1, 0, 0);
    leaf = mmu_reference::path_address(stimulus::root_a[CASE_CONTEXT], vpn, 3);
    release_cycle[leaf] = NEVER;
    return leaf;
  endfunction

  task automatic wait_cycle(longint edge_number);
    while (core_cycle < edge_number) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_answers(int port, longint deadline);
    while ((outstanding_count[port] > 0 || presenting[port] || stimulus::request_queue[port].size() > 0)
           && core_cycle <= deadline) begin
      @(posedge clk_core);
    end
  endtask

  // Cycle in which the held response really rose
  function automatic longint released_at(bit [39:0] leaf, longint planned, string what);
    if (!rvalid_cycle.exists(leaf)) begin
      fail($sformatf("%s: the held leaf response %h was never given", what, leaf));
      return planned;
    end
    if (rvalid_cycle[leaf] != planned) begin
      $display("%s: leaf response raised in cycle %0d, planned %0d", what, rvalid_cycle[leaf], planned);
    end
    return rvalid_cycle[leaf];
  endfunction

  // Every lookup of the page since a log index, answered with one translation
  function automatic int same_answers(int port, int first, bit [35:0] vpn, bit [27:0] ppn, string what);
    int count;
    count = 0;
    for (int index = first; index < lookup_log[port].size(); index++) begin
      if (lookup_log[port][index].vaddr[47:12] == vpn) begin
        count++;
        if (lookup_log[port][index].answered < 0) begin
          fail($sformatf("%s: port %0d tag %h (page %h) accepted at %0d is not answered",
                         what, port, lookup_log[port][index].tag, vpn, lookup_log[port][index].accepted));
        end else if (lookup_log[port][index].fault || lookup_log[port][index].ppn != ppn) begin
          fail($sformatf("%s: port %0d tag %h (page %h) answered %s, expected ppn %h",
                         what, port, lookup_log[port][index].tag, vpn,
                         result_text(lookup_log[port][index].fault, lookup_log[port][index].ppn, '0), ppn));
        end
      end
    end
    return count;
  endfunction

  function automatic bit [27:0] case_ppn(bit [35:0] vpn);
    walk_t expected;
    expected = mmu_reference::translate(4'(CASE_CONTEXT), {vpn, 12'h000});
    return expected.ppn;
  endfunction

  // C1 (F6): a same-page miss placed from R - 4 to R + 8
  task automatic cex_merge_on_arrival();
    bit [35:0] vpn;
    bit [39:0] leaf;
    longint    release_edge;
    int        first;
    string     offsets;

    offsets = "";
    for (int offset = -4; offset <= 8; offset++) begin
      vpn = case_page();
      leaf = held_leaf(vpn);
      first = lookup_log[0].size();
      stimulus::request(0, 4'(CASE_CONTEXT), vpn);
      wait_read(leaf, "C1 leader");
      release_edge = core_cycle + 12;
      release_cycle[leaf] = release_edge;
      stimulus::request(0, 4'(CASE_CONTEXT), vpn, 0, release_edge + offset - 1);
      wait_answers(0, release_edge + 200);
      release_edge = released_at(leaf, release_edge, "C1");
      if (outstanding_count[0] > 0) begin
        fail($sformatf("C1 offset %0d: %0d lookups unanswered 200 cycles after R", offset, outstanding_count[0]));
        dump_wanted = 1'b1;
        finish_run();
      end
      if (same_answers(0, first, vpn, case_ppn(vpn), $sformatf("C1 offset %0d", offset)) != 2) begin
        fail($sformatf("C1 offset %0d: expected two lookups of page %h", offset, vpn));
      end
      if (read_count[leaf] != 1) begin
        fail($sformatf("C1 offset %0d: %0d leaf reads of page %h, expected 1", offset, read_count[leaf], vpn));
      end
      offsets = {offsets, $sformatf(" %0d", lookup_log[0][first + 1].accepted - release_edge)};
    end
    $display("C1: second lookups accepted at R +%s", offsets);
  endtask

  // C2 (F7): the same page in every ready cycle from R - 2 to R + 10
  task automatic cex_free_after_fill();
    bit [35:0] vpn;
    bit [39:0] leaf;
    longint    release_edge;
    longint    first_answer;
    int        first;
    int        count;

    vpn = case_page();
    leaf = held_leaf(vpn);
    first = lookup_log[0].size();
    stimulus::request(0, 4'(CASE_CONTEXT), vpn);
    wait_read(leaf, "C2 leader");
    release_edge = core_cycle + 12;
    release_cycle[leaf] = release_edge;
    for (int index = 0; index < 23; index++) begin
      stimulus::request(0, 4'(CASE_CONTEXT), vpn, 0, release_edge - 3, 1'b0, release_edge + 19);
    end
    wait_answers(0, release_edge + 200);
    release_edge = released_at(leaf, release_edge, "C2");
    count = same_answers(0, first, vpn, case_ppn(vpn), "C2");
    if (read_count[leaf] != 1) begin
      fail($sformatf("C2: %0d leaf reads of page %h, expected 1", read_count[leaf], vpn));
    end

    // The fill is written before the first answer, so every later lookup hits
    first_answer = NEVER;
    for (int index = first; index < lookup_log[0].size(); index++) begin
      if (lookup_log[0][index].answered >= 0 && lookup_log[0][index].answered < first_answer) begin
        first_answer = lookup_log[0][index].answered;
      end
    end
    for (int index = first; index < lookup_log[0].size(); index++) begin
      if (lookup_log[0][index].accepted >= first_answer
          && lookup_log[0][index].answered - lookup_log[0][index].accepted != HIT_LATENCY) begin
        fail($sformatf("C2: lookup accepted at R + %0d, after the first answer at R + %0d, took %0d cycles, not a hit",
                       lookup_log[0][index].accepted - release_edge, first_answer - release_edge,
                       lookup_log[0][index].answered - lookup_log[0][index].accepted));
      end
    end
    $display("C2: %0d lookups of one page, first answer at R + %0d, %0d leaf read", count,
             first_answer - release_edge, read_count[leaf]);
  endtask

  // C3 (F8, F9): a miss filled and answered inside a stream of hits
  task automatic cex_answer_in_hit_stream();
    bit [35:0] hot [4];
    bit [35:0] vpn;
    bit [39:0] leaf;
    longint    start;
    longint    release_edge;
    longint    low_before;
    longint    drops;
    int        first;

    for (int trial = 0; trial < 4; trial++) begin
      for (int index = 0; index < 4; index++) begin
        hot[index] = case_page();
        stimulus::map_range(stimulus::root_a[CASE_CONTEXT], hot[index], 1, 0, 0);
        stimulus::request(0, 4'(CASE_CONTEXT), hot[index]);
      end
      wait_idle("C3 hits");
      cycles(8);

      vpn = case_page();
      leaf = held_leaf(vpn);
      first = lookup_log[0].size();
      start = core_cycle + 4;
      release_edge = start + 30;
      release_cycle[leaf] = release_edge;
      for (int index = 0; index < 80; index++) begin
        stimulus::request(0, 4'(CASE_CONTEXT), index == 5 ? vpn : hot[index % 4], 0, start - 1);
      end
      wait_cycle(start);
      low_before = ready_low_cycles[0];
      wait_cycle(start + 70);
      drops = ready_low_cycles[0] - low_before;
      wait_idle("C3");
      release_edge = released_at(leaf, release_edge, "C3");

      if (same_answers(0, first, vpn, case_ppn(vpn), "C3") != 1) begin
        fail("C3: expected one lookup of the missing page");
      end
      for (int index = first; index < lookup_log[0].size(); index++) begin
        if (lookup_log[0][index].vaddr[47:12] != vpn
            && lookup_log[0][index].answered - lookup_log[0][index].accepted != HIT_LATENCY) begin
          fail($sformatf("C3: hit accepted at R + %0d answered after %0d cycles",
                         lookup_log[0][index].accepted - release_edge,
                         lookup_log[0][index].answered - lookup_log[0][index].accepted));
        end
      end
      if (drops > 3) begin
        fail($sformatf("C3: xl_req_ready low for %0d cycles around one fill and answer, at most 3 allowed", drops));
      end
      $display("C3 trial %0d: miss answered at R + %0d, xl_req_ready low %0d cycles", trial,
               lookup_log[0][first + 5].answered - release_edge, drops);
    end
  endtask

  // C4 (F1, F2): INVALIDATE header from R - 3 to R + 6 while two results
  // of edited pages cross the return link
  task automatic cex_invalidate_on_arrival();
    bit [35:0] vpn [2];
    bit [39:0] leaf [2];
    bit [27:0] ppn [2];
    longint    release_edge;
    int        first [2];
    string     offsets;

    offsets = "";
    for (int offset = -3; offset <= 6; offset++) begin
      for (int port = 0; port < 2; port++) begin
        vpn[port] = case_page();
        leaf[port] = held_leaf(vpn[port]);
        stimulus::request(port, 4'(CASE_CONTEXT), vpn[port]);
      end
      for (int port = 0; port < 2; port++) begin
        wait_read(leaf[port], "C4 walk");
      end
      for (int port = 0; port < 2; port++) begin
        ppn[port] = stimulus::random_ppn();
        mmu_reference::edit_entry(leaf[port], mmu_reference::leaf_entry(ppn[port], 1'b1, 1'b0, 1'b0), core_cycle);
      end
      release_edge = core_cycle + 12;
      release_cycle[leaf[0]] = release_edge;
      release_cycle[leaf[1]] = release_edge;
      stimulus::invalidate(4'(CASE_CONTEXT), 0, release_edge + offset - 1);
      wait_config();
      release_edge = released_at(rvalid_cycle[leaf[1]] < rvalid_cycle[leaf[0]] ? leaf[1] : leaf[0],
                                 release_edge, "C4");
      offsets = {offsets, $sformatf(" %0d", inval_start[CASE_CONTEXT][$] - release_edge)};

      for (int port = 0; port < 2; port++) begin
        first[port] = lookup_log[port].size();
        stimulus::request(port, 4'(CASE_CONTEXT), vpn[port]);
      end
      wait_idle("C4 lookups after the INVALIDATE");
      for (int port = 0; port < 2; port++) begin
        if (same_answers(port, first[port], vpn[port], ppn[port], $sformatf("C4 offset %0d", offset)) != 1) begin
          fail("C4: expected one lookup after the INVALIDATE");
        end
      end
    end
    $display("C4: INVALIDATE headers accepted at R +%s", offsets);
  endtask

  // C5 (F3): INVALIDATE from R - 2 to R + 4 after a cold walk whose
  // level-2 entry was moved to a new leaf table
  task automatic cex_invalidate_cold_walk();
    bit [35:0] vpn;
    bit [39:0] leaf;
    bit [39:0] upper;
    bit [27:0] leaf_table;
    bit [27:0] ppn;
    longint    release_edge;
    int        first;
    string     offsets;

    offsets = "";
    for (int offset = -2; offset <= 4; offset++) begin
      vpn = stimulus::random_vpn();
      stimulus::map_range(stimulus::root_a[CASE_CONTEXT], vpn, 2, 0, 0);
      leaf = mmu_reference::path_address(stimulus::root_a[CASE_CONTEXT], vpn, 3);
      release_cycle[leaf] = NEVER;
      stimulus::request(0, 4'(CASE_CONTEXT), vpn);
      wait_read(leaf, "C5 walk");

      leaf_table = mmu_reference::new_table(3);
      ppn = stimulus::random_ppn();
      mmu_reference::write_entry(mmu_reference::entry_address(leaf_table, vpn, 3),
                                 mmu_reference::leaf_entry(stimulus::random_ppn(), 1'b1, 1'b1, 1'b0));
      mmu_reference::write_entry(mmu_reference::entry_address(leaf_table, vpn + 36'd1, 3),
                                 mmu_reference::leaf_entry(ppn, 1'b1, 1'b1, 1'b0));
      upper = mmu_reference::path_address(stimulus::root_a[CASE_CONTEXT], vpn, 2);
      mmu_reference::edit_entry(upper, mmu_reference::table_entry(leaf_table), core_cycle);

      release_edge = core_cycle + 12;
      release_cycle[leaf] = release_edge;
      stimulus::invalidate(4'(CASE_CONTEXT), 0, release_edge + offset - 1);
      wait_config();
      release_edge = released_at(leaf, release_edge, "C5");
      offsets = {offsets, $sformatf(" %0d", inval_start[CASE_CONTEXT][$] - release_edge)};

      first = lookup_log[0].size();
      stimulus::request(0, 4'(CASE_CONTEXT), vpn + 36'd1);
      wait_idle("C5 lookup after the INVALIDATE");
      void'(same_answers(0, first, vpn + 36'd1, ppn, $sformatf("C5 offset %0d", offset)));
      if (!read_count.exists(mmu_reference::entry_address(leaf_table, vpn + 36'd1, 3))) begin
        fail($sformatf("C5 offset %0d: the second page was not read from the new leaf table", offset));
      end
    end
    $display("C5: INVALIDATE headers accepted at R +%s", offsets);
  endtask

  // C6 (F4, F10): answers held across an INVALIDATE, then the same pages.
  // Four misses are held, so that some answers still wait in the port.
  task automatic cex_invalidate_held_answer();
    bit [35:0] vpn [4];
    bit [39:0] leaf [4];
    bit [27:0] ppn [4];
    longint    release_edge;
    longint    header;
    longint    again;
    int        first;
    string     walks;

    first = lookup_log[0].size();
    for (int index = 0; index < 4; index++) begin
      vpn[index] = case_page();
      leaf[index] = held_leaf(vpn[index]);
      stimulus::request(0, 4'(CASE_CONTEXT), vpn[index]);
    end
    for (int index = 0; index < 4; index++) begin
      wait_read(leaf[index], "C6 walk");
    end
    release_edge = core_cycle + 12;
    hold_from[0] = release_edge - 1;
    hold_until[0] = NEVER;
    for (int index = 0; index < 4; index++) begin
      release_cycle[leaf[index]] = release_edge;
    end
    wait_cycle(release_edge + 60);
    for (int index = 0; index < 4; index++) begin
      if (lookup_log[0][first + index].answered >= 0) begin
        fail("C6: an answer was taken although xl_rsp_ready was low");
      end
      ppn[index] = stimulus::random_ppn();
      mmu_reference::edit_entry(leaf[index], mmu_reference::leaf_entry(ppn[index], 1'b0, 1'b1, 1'b0), core_cycle);
    end

    stimulus::invalidate(4'(CASE_CONTEXT));
    while (!config_idle()) begin
      @(posedge clk_core);
    end
    header = inval_start[CASE_CONTEXT][$];
    again = core_cycle + 2;
    for (int index = 0; index < 4; index++) begin
      stimulus::request(0, 4'(CASE_CONTEXT), vpn[index], 0, again - 1);
    end
    hold_until[0] = again - 1;
    wait_idle("C6");

    walks = "";
    for (int index = 0; index < 4; index++) begin
      void'(same_answers(0, first + 4, vpn[index], ppn[index], "C6 after the INVALIDATE"));
      if (ar_cycle[leaf[index]] <= header) begin
        fail($sformatf("C6: no walk of page %h started after the INVALIDATE header", vpn[index]));
      end
      walks = {walks, $sformatf(" %0d", read_count[leaf[index]])};
    end
    $display("C6: walks of the four pages:%s", walks);
  endtask

  // C7 (F5): a follower waiting for its answer while its leader's entry is
  // reused by another page
  task automatic cex_reused_leader();
    bit [35:0] vpn [4];
    bit [39:0] leaf [4];
    longint    start;
    longint    release_edge;
    int        first;

    for (int index = 0; index < 4; index++) begin
      vpn[index] = case_page();
      leaf[index] = held_leaf(vpn[index]);
    end
    release_cycle.delete(leaf[3]);
    for (int index = 0; index < 2; index++) begin
      release_cycle.delete(leaf[index]);
      hold_address[leaf[index]] = 1'b1;
      stimulus::request(0, 4'(CASE_CONTEXT), vpn[index]);
      wait_read(leaf[index], "C7 busy entry");
    end

    first = lookup_log[0].size();
    start = core_cycle + 2;
    stimulus::request(0, 4'(CASE_CONTEXT), vpn[2], 0, start - 1);
    stimulus::request(0, 4'(CASE_CONTEXT), vpn[2], 0, start - 1);
    wait_read(leaf[2], "C7 leader");
    release_edge = core_cycle + 12;
    release_cycle[leaf[2]] = release_edge;
    hold_from[0] = NEVER;
    hold_after_response[0] = 1'b1;
    hold_until[0] = release_edge + 60;
    stimulus::request(0, 4'(CASE_CONTEXT), vpn[3], 0, release_edge + 7);
    wait_cycle(release_edge + 300);
    release_edge = released_at(leaf[2], release_edge, "C7");
    hold_address.delete();
    wait_idle("C7");

    if (lookup_log[0].size() < first + 3) begin
      fail("C7: expected three lookups");
    end else if (lookup_log[0][first + 1].answered < rvalid_cycle[leaf[3]] + 16) begin
      fail("C7: the follower was answered before the third page's result could reach the port");
    end else begin
      if (same_answers(0, first, vpn[2], case_ppn(vpn[2]), "C7") != 2) begin
        fail("C7: expected two lookups of the leader's page");
      end
      void'(same_answers(0, first + 2, vpn[3], case_ppn(vpn[3]), "C7"));
      $display("C7: accepted at R + %0d and R + %0d, answered at R + %0d and R + %0d, third page accepted at R + %0d, its response at R + %0d, answered at R + %0d",
               lookup_log[0][first].accepted - release_edge, lookup_log[0][first + 1].accepted - release_edge,
               lookup_log[0][first].answered - release_edge, lookup_log[0][first + 1].answered - release_edge,
               lookup_log[0][first + 2].accepted - release_edge, rvalid_cycle[leaf[3]] - release_edge,
               lookup_log[0][first + 2].answered - release_edge);
    end
    hold_after_response[0] = 1'b0;
  endtask

  task automatic run_model_cex();
    bit [35:0] vpn;
    bit [35:0] hot [NUM_PORTS];
    cycle_limit = 80_000;

    enable_context(CASE_CONTEXT, stimulus::root_a[CASE_CONTEXT]);
    enable_context(3, stimulus::root_a[3]);
    wait_config();

    // Every read answered as soon as it is released
    arready_percent = 100;
    rvalid_percent = 100;
    axi_latency_min = 1;
    axi_latency_max = 2;

    // Upper levels of the cases' region in the walk cache
    case_region = stimulus::random_vpn();
    vpn = case_page();
    stimulus::map_range(stimulus::root_a[CASE_CONTEXT], vpn, 1, 0, 0);
    stimulus::request(0, 4'(CASE_CONTEXT), vpn);
    wait_idle("walk of the cases' region");

    cex_merge_on_arrival();
    cex_free_after_fill();
    cex_answer_in_hit_stream();
    cex_reused_leader();
    cex_invalidate_held_answer();
    cex_invalidate_on_arrival();
    cex_invalidate_cold_walk();

    // Hits still run at full rate
    arready_percent = 80;
    rvalid_percent = 80;
    axi_latency_min = 2;
    axi_latency_max = 20;
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[3], hot[port], 8, 0, 0);
    end
    warm(3, hot, 8);
    hit_stream(3, hot, 8, 40, "hits at the end", 1'b0);
  endtask

  task automatic run_random();
    bit [35:0] region [4];
    bit [35:0] hot [NUM_PORTS];
    int        context_id;
    cycle_limit = 120_000;

    for (int index = 0; index < 4; index++) begin
      region[index] = stimulus::random_vpn();
      stimulus::map_twice(index, region[index], stimulus::COLD_PAGES);
      enable_context(index, stimulus::root_a[index]);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[7], hot[port], 8, 0, 0);
    end
    enable_context(7, stimulus::root_a[7]);
    wait_config();

    for (int phase = 0; phase < 6; phase++) begin
      arready_percent = 40 + int'(stimulus::random_below(61));
      axi_latency_min = 1 + int'(stimulus::random_below(10));
      axi_latency_max = axi_latency_min + int'(stimulus::random_below(60));
      error_percent = stimulus::chance(30) ? 2 : 0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        backpressure_percent[port] = stimulus::chance(50) ? 0 : int'(stimulus::random_below(50));
        for (int index = 0; index < 250; index++) begin
          context_id = int'(stimulus::random_below(4));
          stimulus::request(port, 4'(context_id), stimulus::cold_page(region[context_id]),
                  stimulus::chance(30) ? int'(stimulus::random_below(5)) : 0);
        end
      end
      for (int change = 0; change < 8; change++) begin
        context_id = int'(stimulus::random_below(4));
        case (stimulus::random_below(6))
          0: stimulus::set_base(4'(context_id), stimulus::chance(50) ? stimulus::root_a[context_id] : stimulus::root_b[context_id], int'(stimulus::random_below(60)));
          1: stimulus::set_enable(4'(context_id), stimulus::chance(75), int'(stimulus::random_below(60)));
          2: stimulus::invalidate(4'(context_id), int'(stimulus::random_below(60)));
          3: stimulus::clear_fault(int'(stimulus::random_below(60)));
          4: stimulus::config_word({4'(5 + stimulus::random_below(11)), 28'(stimulus::random32())}, int'(stimulus::random_below(60)));
          default: stimulus::set_enable(4'(context_id), 1'b1, int'(stimulus::random_below(60)));
        endcase
      end
      if (stimulus::chance(50)) begin
        cycles(int'(stimulus::random_below(400)));
        pulse_noc_reset(0.2 + 0.1 * real'(stimulus::random_below(9)), 0.1 * real'(stimulus::random_below(5)));
      end
      wait_idle("random traffic", 40_000);
    end
    error_percent = 0;
    arready_percent = 80;
    axi_latency_min = 2;
    axi_latency_max = 20;
    set_backpressure(0);
    warm(7, hot, 8);
    hit_stream(7, hot, 8, 60, "hits at the end", 1'b0);
  endtask

  // ==========================================================================
  // Lone resets against the other clock
  // ==========================================================================

  task automatic wait_reads_in_flight(int count, string what);
    longint start;
    start = core_cycle;
    while (axi_pending.size() < count) begin
      @(posedge clk_core);
      if (core_cycle - start > 5_000) begin
        fail($sformatf("%s: fewer than %0d AXI reads in flight after %0d cycles", what, count, core_cycle - start));
        dump_wanted = 1'b1;
        finish_run();
      end
    end
  endtask

  // Core reset alone in the middle of a clk_noc period with reads in
  // flight, then NoC reset alone in the middle of a clk_core period with
  // walks running. Each core reset moves both contexts to their other tree,
  // so a response to a read from before it gives a wrong page.
  task automatic run_link_reset_skew();
    bit [35:0] region;
    bit [35:0] hot [NUM_PORTS];
    bit        tree_b;
    cycle_limit = core_cycle + 60_000;

    region = stimulus::random_vpn();
    stimulus::map_twice(1, region, stimulus::COLD_PAGES);
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_twice(2, hot[port], 16);
    end
    enable_context(1, stimulus::root_a[1]);
    enable_context(2, stimulus::root_a[2]);
    wait_config();
    warm(2, hot, 8);

    for (int trial = 0; trial < 4; trial++) begin
      tree_b = trial % 2 == 0;

      // Core reset alone
      axi_latency_min = 10;
      axi_latency_max = 60;
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int index = 0; index < 40; index++) begin
          if (stimulus::chance(60)) begin
            stimulus::request(port, 4'd1, stimulus::cold_page(region));
          end else begin
            stimulus::request(port, 4'd2, hot[port] + 36'(stimulus::random_below(8)));
          end
        end
      end
      wait_reads_in_flight(4, "before the core reset");
      @(posedge clk_noc);
      #(NOC_HALF * (0.9 + 0.05 * real'(trial)));
      rst_core_n = 1'b0;
      if (trace) begin
        $display("trace %0d: core reset alone, %0d reads in flight", core_cycle, axi_pending.size());
      end
      #((3.0 + real'(trial)) * core_period);
      @(posedge clk_core);
      #(core_low);
      rst_core_n = 1'b1;

      // A request waits at the first cycle after release
      for (int port = 0; port < NUM_PORTS; port++) begin
        stimulus::request_queue[port].delete();
        stimulus::request(port, 4'd2, hot[port]);
        stimulus::request(port, 4'd1, region + 36'(port));
      end
      enable_context(1, tree_b ? stimulus::root_b[1] : stimulus::root_a[1]);
      enable_context(2, tree_b ? stimulus::root_b[2] : stimulus::root_a[2]);
      wait_ready("core reset in the middle of a clk_noc period");
      wait_idle("requests after a core reset alone");
      wait_config();
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int index = 0; index < 12; index++) begin
          stimulus::request(port, 4'd1, stimulus::cold_page(region));
        end
      end
      wait_idle("walks after a core reset alone");
      warm(2, hot, 8);

      // NoC reset alone
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int index = 0; index < 40; index++) begin
          stimulus::request(port, 4'd1, stimulus::cold_page(region));
        end
      end
      wait_reads_in_flight(4, "before the NoC reset");
      @(posedge clk_core);
      #(core_period * (0.45 + 0.03 * real'(trial)));
      rst_noc_n = 1'b0;
      if (trace) begin
        $display("trace %0d: NoC reset alone, %0d reads in flight", core_cycle, axi_pending.size());
      end
      #((2.0 + real'(trial)) * NOC_PERIOD);
      for (int port = 0; port < NUM_PORTS; port++) begin
        stimulus::request(port, 4'd1, stimulus::cold_page(region));
      end
      @(posedge clk_noc);
      #(NOC_HALF);
      rst_noc_n = 1'b1;
      wait_idle("walks after a NoC reset alone");
    end

    // Traffic on the trees chosen last
    axi_latency_min = 2;
    axi_latency_max = 20;
    for (int port = 0; port < NUM_PORTS; port++) begin
      stimulus::stream(port, 1, region + 36'(port * 16), 48, 10, 5);
    end
    wait_idle("traffic after the lone resets");
    hit_stream(2, hot, 8, 60, "hits after the lone resets", 1'b0);
  endtask

  // ==========================================================================
  // Retry of a faulted page
  // ==========================================================================

  // Port 0 retries one unmapped page in every cycle, with eight tags in
  // rotation and xl_rsp_ready high. Zero to three misses of other pages are
  // held ahead of it, so that its leader takes each miss-queue position, and
  // released once the retries have started. With three ahead, the leader
  // holds the last entry and its followers the lower ones. xl_rsp_ready is
  // low for a few cycles after the first fault answer, so that retries
  // accepted after it are compared while the fault is still held. Some cycles after the first
  // fault answer the leaf is written valid, with no INVALIDATE. A lookup
  // accepted after that must be walked again and answered with the
  // translation. Every walk of the page reads its leaf, so the leaf reads
  // made before the mapping count the walks that could answer with a fault.
  //
  // The bound is two cold walks and one AXI latency. A lookup accepted just
  // after the mapping can follow the walk whose leaf read came before it,
  // which ends within one walk. The next miss then starts a walk that reads
  // the new entry, within a second walk. The first walk of the page reads
  // all four levels, so it is the longest either of them can take.
  task automatic fault_retry_trial(int context_id, int ahead, int offset);
    bit [27:0] root;
    bit [35:0] vpn;
    bit [35:0] other;
    bit [39:0] leaf;
    bit [39:0] held [$];
    bit [27:0] ppn;
    int        first;
    int        ahead_first;
    longint    leader;
    longint    first_answer;
    longint    cold_walk;
    longint    edit_edge;
    longint    mapped;
    longint    bound;
    longint    translated;
    int        after_translation;
    int        accepted_after;
    int        late_faults;
    int        faults;
    int        fault_walks;
    string     problems;

    root = stimulus::root_a[context_id];
    ahead_first = lookup_log[0].size();
    for (int index = 0; index < ahead; index++) begin
      other = region_page(stimulus::random_vpn(), int'(stimulus::random_below(192)));
      stimulus::map_range(root, other, 1, 0, 0);
      held.push_back(mmu_reference::path_address(root, other, 3));
      hold_address[held[index]] = 1'b1;
      stimulus::request(0, 4'(context_id), other);
    end
    foreach (held[index]) begin
      wait_read(held[index], "fault retry, miss held ahead");
    end

    vpn = region_page(stimulus::random_vpn(), int'(stimulus::random_below(192)));
    stimulus::map_range(root, vpn, 1, 0, 0);
    mmu_reference::set_entry(root, vpn, 3, mmu_reference::junk() & ~64'h1);
    leaf = mmu_reference::path_address(root, vpn, 3);

    first = lookup_log[0].size();
    for (int index = 0; index < RETRY_REQUESTS; index++) begin
      stimulus::request(0, 4'(context_id), vpn);
    end
    cycles(8);
    hold_address.delete();

    // Back-pressure from the first fault answer on
    for (int index = ahead_first; index < first; index++) begin
      while (lookup_log[0][index].answered < 0) begin
        @(posedge clk_core);
      end
    end
    hold_from[0] = NEVER;
    hold_until[0] = NEVER;
    hold_after_response[0] = 1'b1;

    // First answer, from the cold walk
    first_answer = NEVER;
    while (first_answer == NEVER) begin
      @(posedge clk_core);
      for (int index = first; index < lookup_log[0].size(); index++) begin
        if (lookup_log[0][index].vaddr[47:12] == vpn && lookup_log[0][index].answered >= 0
            && lookup_log[0][index].answered < first_answer) begin
          first_answer = lookup_log[0][index].answered;
        end
      end
      if (core_cycle > cycle_limit - 100) begin
        fail("fault retry: no lookup of the unmapped page was answered");
        dump_wanted = 1'b1;
        finish_run();
      end
    end
    hold_until[0] = first_answer + RETRY_HOLD;
    leader = lookup_log[0][first].accepted;
    cold_walk = first_answer - leader;
    bound = 2 * cold_walk + RETRY_AXI_LATENCY;

    // Mapping between two edges, seen by every read issued after it
    wait_cycle(first_answer + offset);
    edit_edge = core_cycle;
    #(0.09 * core_period);
    ppn = stimulus::random_ppn();
    mmu_reference::edit_entry(leaf, mmu_reference::leaf_entry(ppn, 1'b1, 1'b1, 1'b0), edit_edge);
    fault_walks = read_count[leaf];
    mapped = edit_edge + 1;
    wait_cycle(mapped + bound + 8);
    stimulus::request_queue[0].delete();
    wait_idle("fault retry");

    // Lookups of the page, and those accepted after the mapping
    translated = NEVER;
    after_translation = 0;
    accepted_after = 0;
    late_faults = 0;
    faults = 0;
    for (int index = first; index < lookup_log[0].size(); index++) begin
      if (lookup_log[0][index].vaddr[47:12] == vpn) begin
        if (lookup_log[0][index].fault) begin
          faults++;
        end
        if (lookup_log[0][index].accepted >= mapped) begin
          accepted_after++;
          if (lookup_log[0][index].fault) begin
            late_faults++;
          end else if (lookup_log[0][index].ppn == ppn && lookup_log[0][index].answered < translated) begin
            translated = lookup_log[0][index].answered;
          end
        end
      end
    end
    for (int index = first; index < lookup_log[0].size(); index++) begin
      if (lookup_log[0][index].vaddr[47:12] == vpn && lookup_log[0][index].accepted > translated
          && lookup_log[0][index].fault) begin
        after_translation++;
      end
    end

    problems = "";
    if (faults > fault_walks * mmu_reference::faults_per_walk()) begin
      problems = {problems, $sformatf(" %0d fault answers from %0d walks that read the invalid leaf, at most %0d per walk;",
                                      faults, fault_walks, mmu_reference::faults_per_walk())};
    end
    if (translated > mapped + bound) begin
      problems = {problems, $sformatf(" no lookup accepted after the mapping was answered with the translation within %0d cycles;", bound)};
    end
    if (late_faults > mmu_reference::faults_after_mapping()) begin
      problems = {problems, $sformatf(" %0d lookups accepted after the mapping faulted, at most %0d may;",
                                      late_faults, mmu_reference::faults_after_mapping())};
    end
    if (after_translation > 0) begin
      problems = {problems, $sformatf(" %0d lookups accepted after the first translation faulted;", after_translation)};
    end
    $display("fault retry, %0d misses ahead, mapped %0d cycles after the first fault: cold walk %0d cycles, bound %0d, %0d fault answers from %0d walks before the mapping, %0d lookups accepted in the %0d cycles after it, %0d faulted, first translation %s",
             ahead, offset, cold_walk, bound, faults, fault_walks, accepted_after, bound + 8, late_faults,
             translated == NEVER ? "never" : $sformatf("%0d cycles after the mapping", translated - mapped));
    if (problems != "") begin
      fail($sformatf("fault retry of page %h on port 0 with %0d misses ahead, mapped %0d cycles after the first fault:%s",
                     vpn, ahead, offset, problems));
    end
  endtask

  task automatic run_fault_retry();
    bit [35:0] hot [NUM_PORTS];
    cycle_limit = core_cycle + 40_000;

    enable_context(9, stimulus::root_a[9]);
    wait_config();
    arready_percent = 100;
    rvalid_percent = 100;
    axi_latency_min = RETRY_AXI_LATENCY;
    axi_latency_max = RETRY_AXI_LATENCY;
    set_backpressure(0);
    tag_count[0] = RETRY_TAGS;

    for (int trial = 0; trial < 8; trial++) begin
      fault_retry_trial(9, trial % 4, 16 * (trial / 2) + int'(stimulus::random_below(16)));
    end

    tag_count[0] = 256;
    arready_percent = 80;
    rvalid_percent = 80;
    axi_latency_min = 2;
    axi_latency_max = 20;
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[9], hot[port], 8, 0, 0);
    end
    warm(9, hot, 8);
    hit_stream(9, hot, 8, 40, "hits after the retries", 1'b0);
  endtask

  // ==========================================================================
  // Hit rate with misses waiting
  // ==========================================================================

  // Port 0 holds misses whose walks cannot end, then takes hits to pages
  // its TLB holds in every cycle. The rate is counted over a window that
  // closes while every miss still waits.
  task automatic held_miss_rate(int context_id, bit [35:0] hot_first, int hot_count, int misses,
                                string what, output real rate);
    bit [35:0] vpn;
    longint    accepted_before;
    longint    start;
    int        first;
    int        waiting;

    hold_all = 1'b1;
    vpn = stimulus::random_vpn();
    stimulus::map_range(stimulus::root_a[context_id], vpn, misses, 0, 0);
    accepted_before = accept_count[0];
    first = lookup_log[0].size();
    for (int index = 0; index < misses; index++) begin
      stimulus::request(0, 4'(context_id), vpn + 36'(index));
    end
    cycles(misses + 24);
    if (accept_count[0] - accepted_before != misses) begin
      fail($sformatf("%s: port 0 accepted %0d of %0d misses with their walks held", what,
                     accept_count[0] - accepted_before, misses));
    end

    for (int index = 0; index < RATE_WINDOW + 40; index++) begin
      stimulus::request(0, 4'(context_id), hot_first + 36'(index % hot_count));
    end
    start = core_cycle + 8;
    open_window(start, RATE_WINDOW);
    wait_cycle(start + RATE_WINDOW + 1);
    rate = real'(window_accepts[0]) / real'(RATE_WINDOW);

    waiting = 0;
    for (int index = first; index < first + misses && index < lookup_log[0].size(); index++) begin
      if (lookup_log[0][index].answered < 0) begin
        waiting++;
      end
    end
    $display("%s: port 0 accepted %0d lookups and gave %0d answers in %0d cycles of hits, %0.3f lookups per cycle, %0d misses still waiting",
             what, window_accepts[0], window_responses[0], RATE_WINDOW, rate, waiting);
    if (waiting != misses) begin
      fail($sformatf("%s: only %0d of %0d misses still waited at the end of the window", what, waiting, misses));
    end
    if (window_accepts[0] < RATE_WINDOW) begin
      fail($sformatf("%s: %0.3f lookups per cycle, below the one per cycle the port must accept until its replay buffer is full",
                     what, rate));
    end
    window_first = -1;
    window_last = -1;
    hold_all = 1'b0;
    wait_idle(what);
  endtask

  task automatic run_hit_rate_misses();
    bit [35:0] hot [NUM_PORTS];
    real       replay_rate;
    real       full_rate;
    cycle_limit = core_cycle + 20_000;

    enable_context(12, stimulus::root_a[12]);
    wait_config();
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[12], hot[port], 16, 0, 0);
    end
    warm(12, hot, 16);
    set_backpressure(0);

    held_miss_rate(12, hot[0], 16, 5, "four misses waiting and one in the replay buffer", replay_rate);
    held_miss_rate(12, hot[0], 16, 4, "four misses waiting, replay buffer empty", full_rate);
    $display("FIGURE lookups_per_cycle_replay_waiting %0.3f", replay_rate);
    $display("FIGURE lookups_per_cycle_queue_full %0.3f", full_rate);
  endtask

  // ==========================================================================
  // Fills against toggling response ready
  // ==========================================================================

  // Each port of a group takes a lookup in every cycle while xl_rsp_ready
  // follows a fixed pattern, and two held leaf reads are released at a swept
  // offset. The fill and answer cycles of the TLB so fall in every phase of
  // the pattern, and every accepted lookup must still be answered. A group
  // holds at most six walks, so that two walkers stay free. Pairs of misses
  // in the stream let the port see an output cycle that it had kept for a
  // lookup fall free.
  localparam int TOGGLE_CONTEXT  = 15;
  localparam bit [NUM_PORTS-1:0] TOGGLE_GROUP = 8'b0010_1010;
  localparam int TOGGLE_HOT      = 8;
  localparam int TOGGLE_LOOKUPS  = 96;
  localparam int TOGGLE_OFFSETS  = 28;
  localparam int TOGGLE_DEADLINE = 600;
  localparam int TOGGLE_LONG_OFFSETS = 24;
  localparam int TOGGLE_LONG_LOOKUPS = 160;
  localparam int TOGGLE_LONG_SPAN    = 200;

  int        toggle_next [NUM_PORTS];

  // A fresh page of the port, kept out of the sets of its hot pages
  function automatic bit [35:0] toggle_page(int port, bit [35:0] hot);
    bit [35:0] vpn;
    vpn = hot + 36'(256 * (toggle_next[port] / 240) + 16 + toggle_next[port] % 240);
    toggle_next[port]++;
    return vpn;
  endfunction

  // Low for the first cycles, then low once in every period
  function automatic bit [63:0] toggle_pattern(int low_first, int length, int period);
    bit [63:0] pattern;
    pattern = '1;
    for (int index = 0; index < low_first + length; index++) begin
      pattern[index] = index >= low_first && (index - low_first) % period != 0;
    end
    return pattern;
  endfunction

  // Low for the first cycles, then high or low at random
  function automatic bit [63:0] random_pattern(int low_first, int length);
    bit [63:0] pattern;
    pattern = '1;
    for (int index = 0; index < low_first + length; index++) begin
      pattern[index] = index >= low_first && stimulus::chance(50);
    end
    return pattern;
  endfunction

  // Low, then high, repeated over the whole pattern
  function automatic bit [63:0] duty_pattern(int low, int high);
    bit [63:0] pattern;
    for (int index = 0; index < 64; index++) begin
      pattern[index] = index % (low + high) >= low;
    end
    return pattern;
  endfunction

  task automatic toggle_fill_trial(bit [NUM_PORTS-1:0] group, bit [35:0] hot [NUM_PORTS], int offset,
                                   int spacing, int shift, bit [63:0] pattern, int miss_period,
                                   int lookups = TOGGLE_LOOKUPS, int span = 64);
    bit [35:0] vpn;
    bit [39:0] leaf [NUM_PORTS][2];
    int        first [NUM_PORTS];
    longint    start;
    longint    deadline;
    bit        busy;

    for (int port = 0; port < NUM_PORTS; port++) begin
      first[port] = lookup_log[port].size();
      if (!group[port]) begin
        continue;
      end
      for (int miss = 0; miss < 2; miss++) begin
        vpn = toggle_page(port, hot[port]);
        stimulus::map_range(stimulus::root_a[TOGGLE_CONTEXT], vpn, 1, 0, 0);
        leaf[port][miss] = mmu_reference::path_address(stimulus::root_a[TOGGLE_CONTEXT], vpn, 3);
        release_cycle[leaf[port][miss]] = NEVER;
        stimulus::request(port, 4'(TOGGLE_CONTEXT), vpn);
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!group[port]) begin
        continue;
      end
      wait_read(leaf[port][0], "toggle_fills first held miss");
      wait_read(leaf[port][1], "toggle_fills second held miss");
    end

    // Pattern, releases and a lookup in every cycle
    start = core_cycle + 8;
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!group[port]) begin
        continue;
      end
      ready_pattern[port] = pattern;
      pattern_from[port] = start;
      pattern_span[port] = span;
      release_cycle[leaf[port][0]] = start + offset;
      release_cycle[leaf[port][1]] = start + offset + spacing;
      for (int index = 0; index < lookups; index++) begin
        if (index % miss_period == 2 || index % miss_period == 3) begin
          vpn = toggle_page(port, hot[port]);
          stimulus::map_range(stimulus::root_a[TOGGLE_CONTEXT], vpn, 1, 0, 0);
          stimulus::request(port, 4'(TOGGLE_CONTEXT), vpn, 0, start - 4 - shift);
        end else begin
          stimulus::request(port, 4'(TOGGLE_CONTEXT), hot[port] + 36'(index % TOGGLE_HOT), 0, start - 4 - shift);
        end
      end
    end

    deadline = start + TOGGLE_DEADLINE * lookups / TOGGLE_LOOKUPS;
    do begin
      @(posedge clk_core);
      busy = 1'b0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        busy |= outstanding_count[port] > 0 || presenting[port] || stimulus::request_queue[port].size() > 0;
      end
    end while (busy && core_cycle < deadline);

    // Every accepted lookup is answered
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = first[port]; index < lookup_log[port].size(); index++) begin
        if (lookup_log[port][index].answered < 0) begin
          fail($sformatf("toggle_fills offset %0d spacing %0d: port %0d tag %h (vaddr %h) accepted at %0d is not answered after %0d cycles",
                         offset, spacing, port, lookup_log[port][index].tag, lookup_log[port][index].vaddr,
                         lookup_log[port][index].accepted, deadline - start));
        end
      end
      ready_pattern[port] = '1;
      pattern_from[port] = -64;
      pattern_span[port] = 64;
    end
    if (busy) begin
      dump_wanted = 1'b1;
      finish_run();
    end
  endtask

  task automatic run_toggle_fills();
    bit [35:0] hot [NUM_PORTS];
    cycle_limit = core_cycle + 80_000;

    enable_context(TOGGLE_CONTEXT, stimulus::root_a[TOGGLE_CONTEXT]);
    wait_config();
    arready_percent = 100;
    rvalid_percent = 100;
    axi_latency_min = 1;
    axi_latency_max = 2;
    set_backpressure(0);

    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[TOGGLE_CONTEXT], hot[port], TOGGLE_HOT, 0, 0);
      toggle_next[port] = 0;
    end
    warm(TOGGLE_CONTEXT, hot, TOGGLE_HOT);

    for (int offset = 0; offset < TOGGLE_OFFSETS; offset++) begin
      toggle_fill_trial(TOGGLE_GROUP, hot, offset, 1 + offset % 3, offset % 4, toggle_pattern(3 + offset % 3, 60, 3), 6);
      toggle_fill_trial(TOGGLE_GROUP, hot, offset, 1 + offset % 2, (offset + 1) % 4, random_pattern(3, 60), 6);
      toggle_fill_trial(TOGGLE_GROUP, hot, offset, 2, (offset + 2) % 4, toggle_pattern(4 + offset % 3, 60, 3), 4);
      toggle_fill_trial(TOGGLE_GROUP, hot, offset, 3, (offset + 3) % 4, random_pattern(3, 60), 4);
    end

    // Longer streams with a miss in every third lookup, under a pattern
    // that repeats for the whole trial
    for (int offset = 0; offset < TOGGLE_LONG_OFFSETS; offset++) begin
      toggle_fill_trial(TOGGLE_GROUP, hot, offset, 1 + offset % 3, offset % 4, duty_pattern(2, 2), 3,
                        TOGGLE_LONG_LOOKUPS, TOGGLE_LONG_SPAN);
    end

    arready_percent = 80;
    rvalid_percent = 80;
    axi_latency_min = 2;
    axi_latency_max = 20;
  endtask

  // ==========================================================================
  // INVALIDATE edges and the sets it reaches
  // ==========================================================================

  // Every port holds pages of the swept context in the first and the last
  // sets, then an INVALIDATE is accepted with no walk outstanding and the
  // next word waiting. cfg_ready and every xl_req_ready must follow the
  // edges of the specification, and the first lookup of each page after it
  // must read its leaf again.
  localparam int SWEEP_CONTEXT = 10;
  localparam int SWEEP_FIRST   = 520;
  localparam int SWEEP_SETS    = 8;
  localparam int SWEEP_TRIALS  = 2;

  function automatic int sweep_set(int index);
    int sets [SWEEP_SETS] = '{64, 65, 127, 128, 252, 253, 254, 255};
    return sets[index];
  endfunction

  task automatic sweep_trial(int trial);
    bit [35:0] vpn [NUM_PORTS][SWEEP_SETS];
    bit [39:0] leaf [NUM_PORTS][SWEEP_SETS];
    int        reads [NUM_PORTS][SWEEP_SETS];
    bit [27:0] root;
    longint    header;
    longint    reads_before;
    bit        ready_seen;

    root = stimulus::root_a[SWEEP_CONTEXT];
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < SWEEP_SETS; index++) begin
        vpn[port][index] = stimulus::hot_vpn() + 36'(sweep_set(index));
        stimulus::map_range(root, vpn[port][index], 1, 0, 0);
        leaf[port][index] = mmu_reference::path_address(root, vpn[port][index], 3);
        stimulus::request(port, 4'(SWEEP_CONTEXT), vpn[port][index]);
      end
    end
    wait_idle("pages of the context to be swept");
    cycles(FILL_SETTLE + 4);

    // Held by the TLBs: a second lookup reads nothing
    reads_before = axi_reads;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < SWEEP_SETS; index++) begin
        stimulus::request(port, 4'(SWEEP_CONTEXT), vpn[port][index]);
      end
    end
    wait_idle("pages held before the INVALIDATE");
    if (axi_reads != reads_before) begin
      fail($sformatf("INVALIDATE sets, trial %0d: %0d AXI reads for pages that every TLB should hold", trial,
                     axi_reads - reads_before));
    end
    cycles(70);

    // Header, then a word that waits for cfg_ready
    stimulus::invalidate(4'(SWEEP_CONTEXT));
    stimulus::config_word({4'd0, 28'(stimulus::random32())});
    while (!inval_active) begin
      @(posedge clk_core);
    end
    header = inval_header;
    ready_seen = 1'b0;
    while (core_cycle <= header + SWEEP_FIRST + 2) begin
      @(posedge clk_core);
      if (core_cycle > header && core_cycle < header + SWEEP_FIRST && cfg_ready !== 1'b0) begin
        fail($sformatf("INVALIDATE sets, trial %0d: cfg_ready high at edge a + %0d, low until a + %0d expected",
                       trial, core_cycle - header, SWEEP_FIRST - 1));
        break;
      end
      if (core_cycle >= header + 4 && core_cycle < header + SWEEP_FIRST && xl_req_ready !== '0) begin
        fail($sformatf("INVALIDATE sets, trial %0d: xl_req_ready %b at edge a + %0d, every port low from a + 4 to a + %0d expected",
                       trial, xl_req_ready, core_cycle - header, SWEEP_FIRST - 1));
        break;
      end
      if (core_cycle == header + SWEEP_FIRST) begin
        ready_seen = cfg_ready === 1'b1 && xl_req_ready === '1;
      end
    end
    if (!ready_seen) begin
      fail($sformatf("INVALIDATE sets, trial %0d: cfg_ready %b and xl_req_ready %b at edge a + %0d, all high expected",
                     trial, cfg_ready, xl_req_ready, SWEEP_FIRST));
    end
    wait_config();

    // Every page misses once and reads its leaf
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < SWEEP_SETS; index++) begin
        reads[port][index] = read_count[leaf[port][index]];
        stimulus::request(port, 4'(SWEEP_CONTEXT), vpn[port][index]);
      end
    end
    wait_idle("lookups after the INVALIDATE");
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < SWEEP_SETS; index++) begin
        if (read_count[leaf[port][index]] != reads[port][index] + 1) begin
          fail($sformatf("INVALIDATE sets, trial %0d: port %0d page %h in set %0d made %0d leaf reads after the INVALIDATE of its context, expected 1",
                         trial, port, vpn[port][index], sweep_set(index),
                         read_count[leaf[port][index]] - reads[port][index]));
        end
      end
    end
  endtask

  task automatic run_sweep_sets();
    cycle_limit = core_cycle + 20_000;
    enable_context(SWEEP_CONTEXT, stimulus::root_a[SWEEP_CONTEXT]);
    wait_config();
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      sweep_trial(trial);
    end
  endtask

  // ==========================================================================
  // Walk-cache sets
  // ==========================================================================

  // After a core reset, level-2 regions that share VA[47:30] are walked one
  // at a time, two regions in each of two sets that differ in one index
  // bit, for every bit. Each set then holds two keys, so a second page of
  // every region must read only its leaf. An index bit that one way drops
  // puts a key into the neighbouring set, where it evicts one.
  localparam int CACHE_CONTEXT = 11;
  localparam int CACHE_KEYS    = 32;

  function automatic bit [7:0] cache_set(bit [26:0] prefix, bit [1:0] level);
    return prefix[7:0] ^ prefix[15:8] ^ prefix[23:16] ^ {5'b0, prefix[26:24]} ^ {level, level, level, level};
  endfunction

  task automatic run_walk_cache_sets();
    bit [17:0] high;
    bit [8:0]  middle [CACHE_KEYS];
    bit [7:0]  set_of [CACHE_KEYS];
    bit        used [256];
    bit [7:0]  base;
    bit [7:0]  level_base;
    bit [35:0] vpn;
    bit [27:0] root;
    longint    reads_before;
    int        key;
    int        start;

    cycle_limit = core_cycle + 40_000;

    // Empty walk cache
    pulse_core_reset(5.0);
    wait_ready("core reset before the walk-cache sets");
    root = stimulus::root_a[CACHE_CONTEXT];
    enable_context(CACHE_CONTEXT, root);
    wait_config();

    // Two sets per index bit, clear of the level-0 and level-1 sets
    high = 18'(stimulus::random32());
    used[cache_set({high[17:9], 18'd0}, 2'd0)] = 1'b1;
    used[cache_set({high, 9'd0}, 2'd1)] = 1'b1;
    level_base = cache_set({high, 9'd0}, 2'd2);
    start = int'(stimulus::random_below(256));
    key = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int step = 0; step < 256; step++) begin
        base = 8'(start + 37 * step);
        if (!used[base] && !used[base ^ (8'd1 << bit_index)]) begin
          break;
        end
      end
      used[base] = 1'b1;
      used[base ^ (8'd1 << bit_index)] = 1'b1;
      for (int pair = 0; pair < 2; pair++) begin
        set_of[key] = pair == 0 ? base : base ^ (8'd1 << bit_index);
        middle[key] = {1'b0, set_of[key] ^ level_base};
        set_of[key + 1] = set_of[key];
        middle[key + 1] = {1'b1, set_of[key] ^ level_base ^ 8'd1};
        key += 2;
      end
    end

    // First pages, one walk at a time
    for (key = 0; key < CACHE_KEYS; key++) begin
      if (cache_set({high, middle[key]}, 2'd2) != set_of[key]) begin
        fail($sformatf("walk-cache sets: key %0d computed in set %h, planned %h", key,
                       cache_set({high, middle[key]}, 2'd2), set_of[key]));
      end
      vpn = {high, middle[key], 9'(64 + 2 * (key / NUM_PORTS))};
      stimulus::map_range(root, vpn, 2, 0, 0);
      stimulus::request(key % NUM_PORTS, 4'(CACHE_CONTEXT), vpn);
      wait_idle("first walk of a walk-cache key");
    end
    cycles(80);

    // Second pages read their leaf alone
    for (key = 0; key < CACHE_KEYS; key++) begin
      vpn = {high, middle[key], 9'(64 + 2 * (key / NUM_PORTS) + 1)};
      reads_before = axi_reads;
      stimulus::request(key % NUM_PORTS, 4'(CACHE_CONTEXT), vpn);
      wait_idle("second walk of a walk-cache key");
      if (axi_reads - reads_before != 1 || !read_count.exists(mmu_reference::path_address(root, vpn, 3))) begin
        fail($sformatf("walk-cache sets: page %h (level-2 key %0d of 2 in set %h, index bit %0d) made %0d AXI reads, expected its leaf only",
                       vpn, key % 2 + 1, set_of[key], key / 4, axi_reads - reads_before));
      end
    end
  endtask

  // ==========================================================================
  // Acceptance with xl_rsp_ready low
  // ==========================================================================

  // Hits only, with no miss answer waiting, so the edges of the answer
  // queue are exact. A port taking a lookup in every cycle sees
  // xl_rsp_ready low for L cycles from edge t, and an idle port is offered
  // a lookup in every cycle while xl_rsp_ready is held low.
  localparam int QUEUE_CONTEXT = 13;
  localparam int QUEUE_HOT     = 8;
  localparam int QUEUE_OWED    = 5;

  // Edges of a port's accepted lookups or answers within [first, last]
  function automatic string edges_between(int port, longint first, longint last, bit answers);
    string  text;
    longint edge_number;
    text = "";
    foreach (lookup_log[port][index]) begin
      edge_number = answers ? lookup_log[port][index].answered : lookup_log[port][index].accepted;
      if (edge_number >= first && edge_number <= last) begin
        text = {text, $sformatf(" %0d", edge_number - first)};
      end
    end
    return text;
  endfunction

  task automatic pause_trial(bit [35:0] hot [NUM_PORTS], int trial);
    longint t;
    int     length [NUM_PORTS];
    string  expected;
    string  seen;

    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < 80; index++) begin
        stimulus::request(port, 4'(QUEUE_CONTEXT), hot[port] + 36'(index % QUEUE_HOT));
      end
    end
    t = core_cycle + 30;
    for (int port = 0; port < NUM_PORTS; port++) begin
      length[port] = 1 + (port + trial) % 6;
      hold_from[port] = t;
      hold_until[port] = t + length[port] - 1;
    end
    wait_idle("lookups around a pause of xl_rsp_ready");

    // Edges counted from t
    for (int port = 0; port < NUM_PORTS; port++) begin
      expected = $sformatf(" 0 %0d", length[port] + 3);
      seen = edges_between(port, t, t + length[port] + 3, 1'b0);
      if (seen != expected) begin
        fail($sformatf("pause of %0d cycles on port %0d: lookups accepted at t +%s, expected t +%s",
                       length[port], port, seen, expected));
      end
      expected = "";
      for (int edge_number = length[port]; edge_number <= length[port] + 4; edge_number++) begin
        expected = {expected, $sformatf(" %0d", edge_number)};
      end
      expected = {expected, $sformatf(" %0d", length[port] + 7)};
      seen = edges_between(port, t, t + length[port] + 7, 1'b1);
      if (seen != expected) begin
        fail($sformatf("pause of %0d cycles on port %0d: responses taken at t +%s, expected t +%s",
                       length[port], port, seen, expected));
      end
      hold_from[port] = -1;
      hold_until[port] = -1;
    end
  endtask

  task automatic held_from_idle(bit [35:0] hot [NUM_PORTS], int trial);
    longint start;
    longint release_edge;
    string  expected;
    string  seen;

    start = core_cycle + 4;
    release_edge = start + 24 + trial;
    for (int port = 0; port < NUM_PORTS; port++) begin
      hold_from[port] = start - 2;
      hold_until[port] = release_edge;
      for (int index = 0; index < 20; index++) begin
        stimulus::request(port, 4'(QUEUE_CONTEXT), hot[port] + 36'(index % QUEUE_HOT), 0, start - 1);
      end
    end
    wait_cycle(release_edge + 1);
    for (int port = 0; port < NUM_PORTS; port++) begin
      seen = edges_between(port, start - 2, release_edge, 1'b0);
      expected = "";
      for (int index = 0; index < QUEUE_OWED; index++) begin
        expected = {expected, $sformatf(" %0d", index + 2)};
      end
      if (seen != expected) begin
        fail($sformatf("idle port %0d offered a lookup in every cycle with xl_rsp_ready held low: accepted at s +%s, expected s +%s",
                       port, seen, expected));
      end
      hold_from[port] = -1;
      hold_until[port] = -1;
    end
    wait_idle("lookups offered with xl_rsp_ready held low");
  endtask

  // A miss answer waits while one hit response is held in the queue. Until
  // it has waited 12 cycles, xl_req_ready may drop only for its gap (one
  // edge in five) and for the fill of its result. From then it stays low
  // until the answer enters.
  localparam int WAITING_EDGES = 20;
  localparam int WAITING_TRACE = 100;
  localparam int WAITING_EARLY = 10;

  function automatic string low_list(int low [NUM_PORTS]);
    string text;
    text = "";
    foreach (low[port]) begin
      text = {text, $sformatf(" %0d", low[port])};
    end
    return text;
  endfunction

  task automatic answer_waits(bit [35:0] hot [NUM_PORTS], int trial);
    bit [35:0] vpn [NUM_PORTS];
    bit [39:0] leaf [NUM_PORTS];
    longint    from;
    longint    returned;
    int        low [NUM_PORTS];
    int        early [NUM_PORTS];
    int        first_low [NUM_PORTS];
    bit        ready_trace [NUM_PORTS][WAITING_TRACE];

    for (int port = 0; port < NUM_PORTS; port++) begin
      vpn[port] = toggle_page(port, hot[port]);
      stimulus::map_range(stimulus::root_a[QUEUE_CONTEXT], vpn[port], 1, 0, 0);
      leaf[port] = mmu_reference::path_address(stimulus::root_a[QUEUE_CONTEXT], vpn[port], 3);
      release_cycle[leaf[port]] = NEVER;
      stimulus::request(port, 4'(QUEUE_CONTEXT), vpn[port]);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      wait_read(leaf[port], "miss held for a waiting answer");
    end

    // One hit held in every queue, then the results
    from = core_cycle + 4;
    for (int port = 0; port < NUM_PORTS; port++) begin
      hold_from[port] = from;
      hold_until[port] = NEVER;
      stimulus::request(port, 4'(QUEUE_CONTEXT), hot[port] + 36'(trial % QUEUE_HOT), 0, from);
    end
    wait_cycle(from + 12);
    returned = core_cycle;
    for (int port = 0; port < NUM_PORTS; port++) begin
      release_cycle[leaf[port]] = returned;
    end

    // Ready at each edge from the release of the reads
    for (int index = 0; index < WAITING_TRACE; index++) begin
      @(posedge clk_core);
      for (int port = 0; port < NUM_PORTS; port++) begin
        ready_trace[port][index] = xl_req_ready[port] === 1'b1;
      end
    end

    // The first low edge after a port's read response is its answer's first
    // gap or its fill's claim
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!rvalid_cycle.exists(leaf[port]) || rvalid_cycle[leaf[port]] < returned
          || rvalid_cycle[leaf[port]] > returned + WAITING_TRACE - WAITING_EDGES - 40) begin
        fail($sformatf("answer waiting behind a held response: port %0d's read was not answered within %0d cycles of its release",
                       port, WAITING_TRACE - WAITING_EDGES - 40));
      end
      first_low[port] = -1;
      early[port] = 0;
      low[port] = 0;
      for (int index = WAITING_TRACE - 1; index >= 0; index--) begin
        if (!ready_trace[port][index] && returned + index >= rvalid_cycle[leaf[port]]) begin
          first_low[port] = index;
        end
      end
      for (int index = 0; index < WAITING_EARLY; index++) begin
        if (first_low[port] >= 0 && first_low[port] + index < WAITING_TRACE) begin
          early[port] += int'(!ready_trace[port][first_low[port] + index]);
        end
      end
      for (int index = WAITING_TRACE - WAITING_EDGES; index < WAITING_TRACE; index++) begin
        low[port] += int'(!ready_trace[port][index]);
      end
    end
    $display("answer waiting behind a held response, trial %0d: xl_req_ready low at%s of the first %0d edges from the first low one, and at%s of the last %0d edges, on ports 0 to 7",
             trial, low_list(early), WAITING_EARLY, low_list(low), WAITING_EDGES);
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (first_low[port] < 0 || early[port] > 4) begin
        fail($sformatf("port %0d with one response held and a miss answer waiting less than 12 cycles: xl_req_ready low at %0d of %0d edges, at most 4 allowed (two gaps and the fill)",
                       port, early[port], WAITING_EARLY));
      end
      if (low[port] != WAITING_EDGES || xl_rsp_valid[port] !== 1'b1) begin
        fail($sformatf("port %0d with one response held and a miss answer whose read returned 40 or more edges before: xl_req_ready low at %0d of %0d edges, expected all (xl_rsp_valid %b)",
                       port, low[port], WAITING_EDGES, xl_rsp_valid[port]));
      end
      hold_until[port] = core_cycle + 1;
    end
    wait_idle("answers after the held response");
    for (int port = 0; port < NUM_PORTS; port++) begin
      hold_from[port] = -1;
      hold_until[port] = -1;
    end
  endtask

  task automatic run_answer_queue();
    bit [35:0] hot [NUM_PORTS];
    cycle_limit = core_cycle + 20_000;

    enable_context(QUEUE_CONTEXT, stimulus::root_a[QUEUE_CONTEXT]);
    wait_config();
    set_backpressure(0);
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[QUEUE_CONTEXT], hot[port], QUEUE_HOT, 0, 0);
    end
    warm(QUEUE_CONTEXT, hot, QUEUE_HOT);
    for (int port = 0; port < NUM_PORTS; port++) begin
      toggle_next[port] = 0;
    end
    for (int trial = 0; trial < 6; trial++) begin
      pause_trial(hot, trial);
      held_from_idle(hot, trial);
      answer_waits(hot, trial);
    end
  endtask

  // ==========================================================================
  // Replay order under a stream of misses
  // ==========================================================================

  // One port holds four walks and one waiting miss, then takes a miss to a
  // new page in every cycle that it is ready. Every lookup misses and leads
  // a walk that reads only its leaf, so each answer stands for one entry,
  // and with xl_rsp_ready high an entry frees within 33 cycles of its
  // answer. A waiting miss is replayed by the sixth entry that frees after
  // it joined, and no later lookup takes an entry before it. Between its
  // acceptance and its answer a lookup therefore sees at most 14 answers of
  // others: 6 for the entries freed up to its replay, 2 for entries freed
  // before it joined, 3 for entries answered but not yet filled, and 3 for
  // the other entries while its own walk runs. Only those three can answer
  // a later lookup first, since the walks are alike.
  localparam int STARVE_PORT     = 4;
  localparam int STARVE_CONTEXT  = 14;
  localparam int STARVE_REGIONS  = 3;
  localparam int STARVE_HELD     = 5;
  localparam int STARVE_SHORT    = 96;
  localparam int STARVE_LONG     = 384;
  localparam int STARVE_ANSWERS  = 14;
  localparam int STARVE_PASSED   = 3;

  // Longest wait of a miss from acceptance to answer on this stream
  localparam int REPLAY_WAIT_BOUND = 400;

  bit [35:0] starve_region [STARVE_REGIONS];
  int        starve_next = 0;

  // Pages 1 to 191 of each warmed region, every page used once
  function automatic bit [35:0] starve_page();
    bit [35:0] vpn;
    vpn = starve_region[starve_next / 191] + 36'(1 + starve_next % 191);
    starve_next++;
    return vpn;
  endfunction

  task automatic replay_stream(int length);
    int        first;
    int        last;
    longint    start;
    longint    wait_cycles;
    longint    longest_wait;
    int        longest_index;
    int        answers;
    int        passed;
    int        most_answers;
    int        most_passed;
    longint    total_wait;
    int        over;
    lookup_t   lookup;

    // Four walks held in the miss queue, a fifth miss waiting
    first = lookup_log[STARVE_PORT].size();
    hold_all = 1'b1;
    for (int index = 0; index < STARVE_HELD; index++) begin
      stimulus::request(STARVE_PORT, 4'(STARVE_CONTEXT), starve_page());
    end
    wait_cycle(core_cycle + 60);
    if (lookup_log[STARVE_PORT].size() - first != STARVE_HELD) begin
      fail($sformatf("replay_starvation: port %0d accepted %0d of %0d misses with their walks held",
                     STARVE_PORT, lookup_log[STARVE_PORT].size() - first, STARVE_HELD));
    end

    // A new page in every ready cycle, walks released as the stream starts
    start = core_cycle + 4;
    for (int index = 0; index < length; index++) begin
      stimulus::request(STARVE_PORT, 4'(STARVE_CONTEXT), starve_page(), 0, start - 1);
    end
    wait_cycle(start);
    hold_all = 1'b0;
    wait_idle("replay_starvation stream", 40_000);

    // Waits, answers of others seen, and later lookups answered first
    last = lookup_log[STARVE_PORT].size();
    longest_wait = 0;
    longest_index = first;
    most_answers = 0;
    most_passed = 0;
    total_wait = 0;
    over = 0;
    for (int index = first; index < last; index++) begin
      lookup = lookup_log[STARVE_PORT][index];
      wait_cycles = lookup.answered - lookup.accepted;
      total_wait += wait_cycles;
      answers = 0;
      passed = 0;
      for (int other = first; other < last; other++) begin
        if (other != index && lookup_log[STARVE_PORT][other].answered > lookup.accepted
            && lookup_log[STARVE_PORT][other].answered < lookup.answered) begin
          answers++;
          if (other > index) begin
            passed++;
          end
        end
      end
      if (wait_cycles > longest_wait) begin
        longest_wait = wait_cycles;
        longest_index = index;
      end
      most_answers = answers > most_answers ? answers : most_answers;
      most_passed = passed > most_passed ? passed : most_passed;
      if (wait_cycles > REPLAY_WAIT_BOUND || answers > STARVE_ANSWERS || passed > STARVE_PASSED) begin
        over++;
        if (over <= 3) begin
          fail($sformatf("replay_starvation: port %0d lookup %0d of %0d (tag %h, accepted %0d) waited %0d cycles (at most %0d), saw %0d answers of others (at most %0d), %0d of them to later lookups (at most %0d)",
                         STARVE_PORT, index - first, last - first, lookup.tag, lookup.accepted, wait_cycles,
                         REPLAY_WAIT_BOUND, answers, STARVE_ANSWERS, passed, STARVE_PASSED));
        end
      end
    end
    $display("replay_starvation, %0d misses: longest wait %0d cycles (lookup %0d), mean %0.1f, most answers of others while outstanding %0d, most answers of later lookups before one's own %0d, %0d lookups over a bound, stream taken in %0d cycles",
             last - first, longest_wait, longest_index - first, real'(total_wait) / real'(last - first),
             most_answers, most_passed, over, lookup_log[STARVE_PORT][last - 1].accepted - start);
  endtask

  task automatic run_replay_starvation();
    bit [27:0] root;
    cycle_limit = core_cycle + 40_000;

    root = stimulus::root_a[STARVE_CONTEXT];
    enable_context(STARVE_CONTEXT, root);
    wait_config();
    arready_percent = 100;
    rvalid_percent = 100;
    axi_latency_min = 1;
    axi_latency_max = 2;
    set_backpressure(0);

    // Upper levels of every region in the walk cache
    for (int region = 0; region < STARVE_REGIONS; region++) begin
      starve_region[region] = stimulus::random_vpn();
      stimulus::map_range(root, starve_region[region], 192, 0, 0);
      stimulus::request(STARVE_PORT, 4'(STARVE_CONTEXT), starve_region[region]);
    end
    wait_idle("replay_starvation regions");

    replay_stream(STARVE_SHORT);
    replay_stream(STARVE_LONG);

    arready_percent = 80;
    rvalid_percent = 80;
    axi_latency_min = 2;
    axi_latency_max = 20;
  endtask

  // ==========================================================================
  // Model case C8: a freed entry kept for the replay head
  // ==========================================================================

  // Port 0 holds leaders of pages A to D at their leaf reads, and a second
  // lookup of B (tag 2) waits in the replay buffer. A's leaf is invalid.
  // A's fault answer is taken at edge f, at which its entry frees. When B's
  // result is first held by the port in cycle f, B's fill claims the TLB
  // cycle that the replay would claim, B's first answer is taken at f + 2,
  // and the fill's read and write keep xl_req_ready low at edges f + 2 and
  // f + 4 after a high edge f + 1. The replay claims the cycle in between.
  // A third lookup of B (tag 3) is offered from edge f + k, k from -3 to +3,
  // so that the TLB compares it in cycle f + k + 1 unless a claim holds it
  // off. An attempt whose edges show another alignment is repeated with the
  // releases moved.
  localparam int KEPT_ATTEMPTS = 10;
  localparam int KEPT_WINDOW   = 80;
  localparam int KEPT_LATENCY  = 9;

  task automatic kept_entry_attempt(int offset, int spacing, longint latency, output bit aligned,
                                    output longint measured, output longint answer_gap, output string edges);
    bit [35:0] vpn [4];
    bit [39:0] leaf [4];
    bit        ready_at [KEPT_WINDOW];
    longint    release_edge;
    longint    planned;
    longint    freed;
    int        first;
    lookup_t   tag2;
    lookup_t   tag3;

    for (int index = 0; index < 4; index++) begin
      vpn[index] = case_page();
      leaf[index] = held_leaf(vpn[index]);
    end
    mmu_reference::set_entry(stimulus::root_a[CASE_CONTEXT], vpn[0], 3, mmu_reference::junk() & ~64'h1);

    // Four leaders, then tag 2 waiting as the only miss
    first = lookup_log[0].size();
    for (int index = 0; index < 4; index++) begin
      stimulus::request(0, 4'(CASE_CONTEXT), vpn[index]);
    end
    for (int index = 0; index < 4; index++) begin
      wait_read(leaf[index], "C8 leader");
    end
    stimulus::request(0, 4'(CASE_CONTEXT), vpn[1]);
    wait_cycle(core_cycle + 12);
    if (lookup_log[0].size() != first + 5) begin
      fail($sformatf("C8 offset %0d: %0d lookups accepted, expected the four leaders and tag 2",
                     offset, lookup_log[0].size() - first));
    end

    // Releases, tag 3, and xl_req_ready edge by edge
    release_edge = core_cycle + 12;
    release_cycle[leaf[0]] = release_edge;
    release_cycle[leaf[1]] = release_edge + spacing;
    planned = release_edge + latency;
    stimulus::request(0, 4'(CASE_CONTEXT), vpn[1], 0, planned + offset - 1);
    while (core_cycle < release_edge + KEPT_WINDOW) begin
      @(negedge clk_core);
      if (core_cycle >= release_edge && core_cycle < release_edge + KEPT_WINDOW) begin
        ready_at[core_cycle - release_edge] = xl_req_ready[0];
      end
    end
    release_cycle[leaf[2]] = core_cycle;
    release_cycle[leaf[3]] = core_cycle;
    wait_answers(0, core_cycle + 300);
    if (outstanding_count[0] > 0 || lookup_log[0].size() != first + 6) begin
      fail($sformatf("C8 offset %0d: %0d lookups unanswered, %0d accepted", offset, outstanding_count[0],
                     lookup_log[0].size() - first));
      dump_wanted = 1'b1;
      finish_run();
      return;
    end

    // Edges against f
    freed = lookup_log[0][first].answered;
    measured = freed - release_edge;
    answer_gap = lookup_log[0][first + 1].answered - freed;
    tag2 = lookup_log[0][first + 4];
    tag3 = lookup_log[0][first + 5];
    aligned = planned == freed && answer_gap == 2 && measured + 5 < KEPT_WINDOW && ready_at[measured + 1]
              && !ready_at[measured + 2] && !ready_at[measured + 4];
    edges = $sformatf("B answered at f + %0d, xl_req_ready at f + 1 to f + 5: %b%b%b%b%b, tag 3 accepted at f %s%0d, tags 2 and 3 answered at f + %0d and f + %0d",
                      answer_gap, ready_at[measured + 1], ready_at[measured + 2], ready_at[measured + 3],
                      ready_at[measured + 4], ready_at[measured + 5], tag3.accepted >= freed ? "+ " : "- ",
                      tag3.accepted >= freed ? tag3.accepted - freed : freed - tag3.accepted,
                      tag2.answered - freed, tag3.answered - freed);

    if (!lookup_log[0][first].fault) begin
      fail($sformatf("C8 offset %0d: the lookup of page A was not answered with a fault", offset));
    end
    void'(same_answers(0, first + 1, vpn[1], case_ppn(vpn[1]), $sformatf("C8 offset %0d", offset)));
    if (aligned && tag3.answered < tag2.answered) begin
      fail($sformatf("C8 offset %0d: tag 3 answered before tag 2 (%s)", offset, edges));
    end
  endtask

  task automatic run_replay_kept_entry();
    bit [35:0] vpn;
    longint    latency;
    longint    measured;
    longint    answer_gap;
    int        spacing;
    bit        aligned;
    string     edges;
    cycle_limit = core_cycle + 40_000;

    enable_context(CASE_CONTEXT, stimulus::root_a[CASE_CONTEXT]);
    wait_config();
    arready_percent = 100;
    rvalid_percent = 100;
    axi_latency_min = 1;
    axi_latency_max = 2;
    set_backpressure(0);

    // Upper levels of the case's region in the walk cache
    case_region = stimulus::random_vpn();
    case_next = 0;
    vpn = case_page();
    stimulus::map_range(stimulus::root_a[CASE_CONTEXT], vpn, 1, 0, 0);
    stimulus::request(0, 4'(CASE_CONTEXT), vpn);
    wait_idle("walk of the C8 region");

    latency = KEPT_LATENCY;
    spacing = 1;
    for (int offset = -3; offset <= 3; offset++) begin
      aligned = 1'b0;
      for (int attempt = 0; attempt < KEPT_ATTEMPTS && !aligned; attempt++) begin
        kept_entry_attempt(offset, spacing, latency, aligned, measured, answer_gap, edges);
        if (!aligned) begin
          $display("C8 offset %0d attempt %0d: not aligned, f = R + %0d planned R + %0d, B released %0d cycles after A, %s",
                   offset, attempt, measured, latency, spacing, edges);
          latency = measured;
          spacing = spacing + 2 - int'(answer_gap);
          spacing = spacing < 0 ? 0 : (spacing > 4 ? 4 : spacing);
        end
      end
      if (!aligned) begin
        fail($sformatf("C8 offset %0d: no attempt of %0d reached the alignment", offset, KEPT_ATTEMPTS));
      end else begin
        $display("C8 offset %0d: f = R + %0d, B released %0d cycles after A, %s", offset, measured, spacing, edges);
      end
    end

    arready_percent = 80;
    rvalid_percent = 80;
    axi_latency_min = 2;
    axi_latency_max = 20;
  endtask

  // ==========================================================================
  // Lookup waiting in the request register across a fill
  // ==========================================================================

  // Cycle c0 is the first in which a port holds the walk result of page M,
  // and the port claims its TLB for the fill's read in c0, for the gap of
  // M's answer in c0 + 1 and for the fill's write in c0 + 2. Every port
  // takes a hit in every cycle, except that the lookups accepted at edges
  // c0 - 1 and c0 are of page M, so they miss and leave the pipeline. With
  // xl_rsp_ready low at edge c0 + 1, the hit accepted then waits in the
  // request register, and the claims keep it there while the answer queue
  // drains to one response. With xl_rsp_ready low again at edge c0 + 4,
  // xl_req_ready must stay low at edge c0 + 5, because the waiting hit issues
  // only in cycle c0 + 5, after the fill's write, and a lookup accepted at
  // c0 + 5 would take its register. c0 is found as two edges before the
  // answer of M in an idle port, and the release is stepped around it.
  localparam int WAITING_CONTEXT  = 5;
  localparam int WAITING_HOT      = 8;
  localparam int WAITING_SPACING  = 3;
  localparam int WAITING_BEFORE   = 12;
  localparam int WAITING_AFTER    = 16;
  localparam int WAITING_LEAD     = 48;
  localparam int WAITING_DEADLINE = 300;
  localparam int WAITING_TRIALS   = 10;

  bit [35:0] waiting_region;
  int        waiting_next = 0;

  // A fresh page on every port, held at its leaf read
  task automatic waiting_misses(output bit [35:0] vpn [NUM_PORTS], output bit [39:0] leaf [NUM_PORTS],
                                output int first [NUM_PORTS]);
    for (int port = 0; port < NUM_PORTS; port++) begin
      waiting_next++;
      vpn[port] = waiting_region + 36'(waiting_next);
      stimulus::map_range(stimulus::root_a[WAITING_CONTEXT], vpn[port], 1, 0, 0);
      leaf[port] = mmu_reference::path_address(stimulus::root_a[WAITING_CONTEXT], vpn[port], 3);
      release_cycle[leaf[port]] = NEVER;
      first[port] = lookup_log[port].size();
      stimulus::request(port, 4'(WAITING_CONTEXT), vpn[port]);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      wait_read(leaf[port], "waiting_lookup miss");
    end
  endtask

  task automatic run_waiting_lookup();
    bit [35:0] hot [NUM_PORTS];
    bit [35:0] vpn [NUM_PORTS];
    bit [39:0] leaf [NUM_PORTS];
    int        first [NUM_PORTS];
    longint    latency [NUM_PORTS];
    longint    base;
    longint    planned;
    longint    start;
    longint    deadline;
    int        held;
    int        next_accept;
    int        shift [NUM_PORTS];
    int        reached [NUM_PORTS];
    bit        busy;
    string     line;
    cycle_limit = core_cycle + 40_000;

    enable_context(WAITING_CONTEXT, stimulus::root_a[WAITING_CONTEXT]);
    wait_config();
    arready_percent = 100;
    rvalid_percent = 100;
    axi_latency_min = 1;
    axi_latency_max = 2;
    set_backpressure(0);
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[WAITING_CONTEXT], hot[port], WAITING_HOT, 0, 0);
    end
    warm(WAITING_CONTEXT, hot, WAITING_HOT);
    waiting_region = stimulus::random_vpn();
    waiting_next = 0;
    stimulus::map_range(stimulus::root_a[WAITING_CONTEXT], waiting_region, 1, 0, 0);
    stimulus::request(0, 4'(WAITING_CONTEXT), waiting_region);
    wait_idle("waiting_lookup region");

    // c0 from the answer of M in an idle port
    waiting_misses(vpn, leaf, first);
    base = core_cycle + 8;
    for (int port = 0; port < NUM_PORTS; port++) begin
      release_cycle[leaf[port]] = base + WAITING_SPACING * port;
    end
    wait_idle("waiting_lookup calibration");
    line = "";
    for (int port = 0; port < NUM_PORTS; port++) begin
      latency[port] = lookup_log[port][first[port]].answered - 2 - rvalid_cycle[leaf[port]];
      line = {line, $sformatf(" %0d", latency[port])};
    end
    $display("waiting_lookup: c0 - R on ports 0 to 7:%s", line);

    // Trials, each port's release moved until the edges show the alignment
    for (int port = 0; port < NUM_PORTS; port++) begin
      shift[port] = 0;
      reached[port] = 0;
    end
    for (int trial = 0; trial < WAITING_TRIALS; trial++) begin
      waiting_misses(vpn, leaf, first);
      base = core_cycle + WAITING_LEAD;
      for (int port = 0; port < NUM_PORTS; port++) begin
        planned = base + WAITING_SPACING * port;
        release_cycle[leaf[port]] = planned - latency[port] + shift[port];
        start = planned - WAITING_BEFORE;
        for (int index = 0; index < WAITING_BEFORE + WAITING_AFTER; index++) begin
          if (start + index == planned - 1 || start + index == planned) begin
            stimulus::request(port, 4'(WAITING_CONTEXT), vpn[port], 0, start - 1);
          end else begin
            stimulus::request(port, 4'(WAITING_CONTEXT), hot[port] + 36'(index % WAITING_HOT), 0, start - 1);
          end
        end

        // xl_rsp_ready low at edges c0 + 1 and c0 + 4
        ready_pattern[port] = 64'hffff_ffff_ffff_fff6;
        pattern_from[port] = planned + 1;
        pattern_span[port] = 4;
      end

      deadline = base + WAITING_DEADLINE;
      do begin
        @(posedge clk_core);
        busy = 1'b0;
        for (int port = 0; port < NUM_PORTS; port++) begin
          busy |= outstanding_count[port] > 0 || presenting[port] || stimulus::request_queue[port].size() > 0;
        end
      end while (busy && core_cycle < deadline);

      // Every accepted lookup answered. The hit accepted at c0 + 1 waits
      // until cycle c0 + 5 and is answered at c0 + 9, and the next lookup
      // is accepted at c0 + 6, only where the release met c0.
      line = "";
      for (int port = 0; port < NUM_PORTS; port++) begin
        planned = base + WAITING_SPACING * port;
        held = -1;
        next_accept = -1;
        for (int index = first[port] + 1; index < lookup_log[port].size(); index++) begin
          if (lookup_log[port][index].answered < 0) begin
            fail($sformatf("waiting_lookup trial %0d: port %0d tag %h (vaddr %h) accepted at c0 + %0d is not answered",
                           trial, port, lookup_log[port][index].tag, lookup_log[port][index].vaddr,
                           lookup_log[port][index].accepted - planned));
          end else if (lookup_log[port][index].accepted == planned + 1) begin
            held = int'(lookup_log[port][index].answered - lookup_log[port][index].accepted);
            if (index + 1 < lookup_log[port].size()) begin
              next_accept = int'(lookup_log[port][index + 1].accepted - planned);
            end
          end
        end
        if (held == 8 && next_accept == 6) begin
          reached[port]++;
        end else if (held < 0) begin
          shift[port]++;
        end else begin
          shift[port]--;
        end
        line = {line, $sformatf(" %0d/%0d", held, next_accept)};
        ready_pattern[port] = '1;
        pattern_from[port] = -64;
        pattern_span[port] = 64;
      end
      $display("waiting_lookup trial %0d: latency of the hit accepted at c0 + 1, and the next acceptance, on ports 0 to 7:%s",
               trial, line);
      if (busy) begin
        dump_wanted = 1'b1;
        finish_run();
      end
    end
    line = "";
    for (int port = 0; port < NUM_PORTS; port++) begin
      line = {line, $sformatf(" %0d", reached[port])};
      if (reached[port] == 0) begin
        fail($sformatf("waiting_lookup: port %0d never held a lookup across a fill with one response queued in %0d trials",
                       port, WAITING_TRIALS));
      end
    end
    $display("waiting_lookup: trials with the lookup held across the fill's write on ports 0 to 7:%s", line);

    arready_percent = 80;
    rvalid_percent = 80;
    axi_latency_min = 2;
    axi_latency_max = 20;
  endtask

  // ==========================================================================
  // Walk requests under a miss stream on every port
  // ==========================================================================

  // Port p takes a new page of context p at every edge at which it is
  // ready, so every lookup misses and leads a walk. With about as many
  // streaming ports as walkers, a port's leaders queue for its walk request
  // link while its other entries free and take new leaders. Every lookup
  // must be answered within SEND_WAIT_BOUND cycles, a few times the longest
  // wait of a miss that is sent in turn.
  localparam int SEND_HOT         = 8;
  localparam int SEND_STREAM      = 4000;
  localparam int SEND_WAIT_BOUND  = 1000;
  localparam int SEND_LATENCY_MIN = 2;
  localparam int SEND_LATENCY_MAX = 20;

  task automatic run_walk_send_order();
    bit [35:0] hot [NUM_PORTS];
    bit [35:0] region [NUM_PORTS];
    int        first [NUM_PORTS];
    longint    start;
    longint    wait_cycles;
    longint    longest;
    int        longest_index;
    int        over;
    int        passed;
    lookup_t   lookup;
    string     line;
    cycle_limit = core_cycle + 40_000;

    for (int port = 0; port < NUM_PORTS; port++) begin
      enable_context(port, stimulus::root_a[port]);
    end
    wait_config();
    arready_percent = 100;
    rvalid_percent = 100;
    axi_latency_min = SEND_LATENCY_MIN;
    axi_latency_max = SEND_LATENCY_MAX;
    set_backpressure(0);

    // Known hits, so that the test can run alone
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[port], hot[port], SEND_HOT, 0, 0);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < SEND_HOT; index++) begin
        stimulus::request(port, 4'(port), hot[port] + 36'(index));
      end
    end
    wait_idle("walk_send_order warming");
    cycles(FILL_SETTLE + 4);
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int index = 0; index < SEND_HOT; index++) begin
        stimulus::request(port, 4'(port), hot[port] + 36'(index));
      end
    end
    wait_idle("walk_send_order hits");

    // A new page at every ready edge of the stream
    start = core_cycle + 8;
    for (int port = 0; port < NUM_PORTS; port++) begin
      region[port] = stimulus::random_vpn();
      stimulus::map_range(stimulus::root_a[port], region[port], SEND_STREAM, 0, 0);
      first[port] = lookup_log[port].size();
      for (int index = 0; index < SEND_STREAM; index++) begin
        stimulus::request(port, 4'(port), region[port] + 36'(index), 0, start - 1, 1'b0, start + SEND_STREAM - 2);
      end
    end
    wait_idle("walk_send_order stream", SEND_STREAM + 20_000);

    // Longest wait of each port, and later lookups answered first
    line = "";
    for (int port = 0; port < NUM_PORTS; port++) begin
      longest = 0;
      longest_index = first[port];
      over = 0;
      for (int index = first[port]; index < lookup_log[port].size(); index++) begin
        wait_cycles = lookup_log[port][index].answered - lookup_log[port][index].accepted;
        if (wait_cycles > longest) begin
          longest = wait_cycles;
          longest_index = index;
        end
        over += int'(wait_cycles > SEND_WAIT_BOUND);
      end
      line = {line, $sformatf(" %0d/%0d", longest, lookup_log[port].size() - first[port])};
      if (over > 0) begin
        lookup = lookup_log[port][longest_index];
        passed = 0;
        for (int index = longest_index + 1; index < lookup_log[port].size(); index++) begin
          passed += int'(lookup_log[port][index].answered < lookup.answered);
        end
        fail($sformatf("walk_send_order: port %0d lookup %0d (tag %h, vaddr %h) accepted at stream edge %0d was answered after %0d cycles, at most %0d allowed, after %0d later lookups of the port, and %0d of the port's %0d lookups were over the bound",
                       port, longest_index - first[port], lookup.tag, lookup.vaddr, lookup.accepted - start,
                       longest, SEND_WAIT_BOUND, passed, over, lookup_log[port].size() - first[port]));
      end
    end
    $display("walk_send_order, %0d-cycle stream: longest wait and lookups on ports 0 to 7:%s", SEND_STREAM, line);

    arready_percent = 80;
    rvalid_percent = 80;
    axi_latency_min = 2;
    axi_latency_max = 20;
  endtask

  // ==========================================================================
  // Miss answer under steady response back-pressure
  // ==========================================================================

  // One port takes a hit of one of its eight held pages at every edge at
  // which it is ready, while xl_rsp_ready follows a fixed periodic pattern.
  // A miss is offered from edge 30 of the trial, its walk reads its leaf
  // only, and the hits go on for ANSWER_HITS edges more. The core keeps
  // taking responses, so the miss's answer must be taken within
  // ANSWER_WAIT_BOUND cycles of its acceptance. Every phase of each pattern
  // is tried, each trial on the next port.
  localparam int ANSWER_CONTEXT    = 6;
  localparam int ANSWER_HOT        = 8;
  localparam int ANSWER_MISS_EDGE  = 30;
  localparam int ANSWER_HITS       = 400;
  localparam int ANSWER_WAIT_BOUND = 200;
  localparam int ANSWER_LATENCY    = 6;

  int answer_trials = 0;

  // Ready at the edges whose place in the period is set in mask, with
  // edge 0 of the trial at place phase
  function automatic bit [63:0] periodic_pattern(int period, bit [63:0] mask, int phase);
    bit [63:0] pattern;
    pattern = '0;
    for (int index = 0; index < period; index++) begin
      pattern[index] = mask[(index + phase) % period];
    end
    return pattern;
  endfunction

  task automatic answer_trial(bit [35:0] hot [NUM_PORTS], int period, bit [63:0] mask, int phase,
                              string what, output longint waited);
    int        port;
    bit [35:0] vpn;
    int        first;
    int        miss;
    int        taken;
    longint    start;
    longint    stop;

    port = answer_trials % NUM_PORTS;
    answer_trials++;
    vpn = toggle_page(port, hot[port]);
    stimulus::map_range(stimulus::root_a[ANSWER_CONTEXT], vpn, 1, 0, 0);
    first = lookup_log[port].size();

    start = core_cycle + 8;
    stop = start + ANSWER_MISS_EDGE + ANSWER_HITS;
    ready_pattern[port] = periodic_pattern(period, mask, phase);
    pattern_period[port] = period;
    pattern_from[port] = start;
    pattern_span[port] = stop - start + 8;

    // Hits from edge 0, the miss from edge 30, then hits again
    for (int index = 0; index < ANSWER_MISS_EDGE; index++) begin
      stimulus::request(port, 4'(ANSWER_CONTEXT), hot[port] + 36'(index % ANSWER_HOT), 0, start - 1, 1'b0,
                        start + ANSWER_MISS_EDGE - 2);
    end
    stimulus::request(port, 4'(ANSWER_CONTEXT), vpn, 0, start + ANSWER_MISS_EDGE - 1);
    for (int index = 0; index < ANSWER_HITS; index++) begin
      stimulus::request(port, 4'(ANSWER_CONTEXT), hot[port] + 36'(index % ANSWER_HOT), 0, start + ANSWER_MISS_EDGE - 1,
                        1'b0, stop);
    end
    wait_idle($sformatf("answer_backpressure %s phase %0d", what, phase));

    ready_pattern[port] = '1;
    pattern_from[port] = -64;
    pattern_span[port] = 64;
    pattern_period[port] = 64;

    // The miss, and the hit responses taken while it waited
    miss = -1;
    for (int index = first; index < lookup_log[port].size(); index++) begin
      if (lookup_log[port][index].vaddr[47:12] == vpn) begin
        miss = index;
      end
    end
    waited = -1;
    if (miss < 0) begin
      fail($sformatf("answer_backpressure %s phase %0d: port %0d never accepted the miss", what, phase, port));
      return;
    end
    waited = lookup_log[port][miss].answered - lookup_log[port][miss].accepted;
    taken = 0;
    for (int index = first; index < lookup_log[port].size(); index++) begin
      taken += int'(lookup_log[port][index].answered > lookup_log[port][miss].accepted
                    && lookup_log[port][index].answered < lookup_log[port][miss].answered);
    end
    if (waited > ANSWER_WAIT_BOUND) begin
      fail($sformatf("answer_backpressure %s phase %0d: port %0d miss (tag %h) accepted at trial edge %0d was answered after %0d cycles, at most %0d allowed, while %0d hit responses were taken (hits offered up to edge %0d)",
                     what, phase, port, lookup_log[port][miss].tag, lookup_log[port][miss].accepted - start,
                     waited, ANSWER_WAIT_BOUND, taken, stop - start));
    end
  endtask

  task automatic answer_pattern(bit [35:0] hot [NUM_PORTS], int period, bit [63:0] mask, string what);
    longint waited;
    string  line;
    line = "";
    for (int phase = 0; phase < period; phase++) begin
      answer_trial(hot, period, mask, phase, what, waited);
      line = {line, $sformatf(" %0d", waited)};
    end
    $display("answer_backpressure %s: miss answered after%s cycles at phases 0 to %0d", what, line, period - 1);
  endtask

  task automatic run_answer_backpressure();
    bit [35:0] hot [NUM_PORTS];
    cycle_limit = core_cycle + 80_000;

    enable_context(ANSWER_CONTEXT, stimulus::root_a[ANSWER_CONTEXT]);
    wait_config();
    arready_percent = 100;
    rvalid_percent = 100;
    axi_latency_min = ANSWER_LATENCY;
    axi_latency_max = ANSWER_LATENCY;
    set_backpressure(0);
    for (int port = 0; port < NUM_PORTS; port++) begin
      hot[port] = stimulus::hot_vpn();
      stimulus::map_range(stimulus::root_a[ANSWER_CONTEXT], hot[port], ANSWER_HOT, 0, 0);
      toggle_next[port] = 0;
    end
    warm(ANSWER_CONTEXT, hot, ANSWER_HOT);
    hit_stream(ANSWER_CONTEXT, hot, ANSWER_HOT, 64, "answer_backpressure hits", 1'b0);

    answer_pattern(hot, 5, 64'b00001, "one edge in 5");
    for (int period = 4; period <= 10; period++) begin
      if (period != 5) begin
        answer_pattern(hot, period, 64'b1, $sformatf("one edge in %0d", period));
      end
    end
    answer_pattern(hot, 5, 64'b00101, "two edges in 5");
    answer_pattern(hot, 5, 64'b00011, "two adjacent edges in 5");
    answer_pattern(hot, 10, 64'b0000000011, "two adjacent edges in 10");
    answer_pattern(hot, 10, 64'b0000000101, "two edges in 10");
    answer_pattern(hot, 10, 64'b0000001111, "four adjacent edges in 10");

    arready_percent = 80;
    rvalid_percent = 80;
    axi_latency_min = 2;
    axi_latency_max = 20;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_test(string name);
    case (name)
      "workload":            run_workload();
      "merge":               run_merge();
      "invalidate":          run_invalidate();
      "faults":              run_faults();
      "backpressure":        run_backpressure();
      "config":              run_config();
      "core_reset":          run_core_reset();
      "noc_reset":           run_noc_reset();
      "model_cex":           run_model_cex();
      "random":              run_random();
      "link_reset_skew":     run_link_reset_skew();
      "fault_retry":         run_fault_retry();
      "hit_rate_misses":     run_hit_rate_misses();
      "toggle_fills":        run_toggle_fills();
      "replay_starvation":   run_replay_starvation();
      "sweep_sets":          run_sweep_sets();
      "walk_cache_sets":     run_walk_cache_sets();
      "answer_queue":        run_answer_queue();
      "replay_kept_entry":   run_replay_kept_entry();
      "waiting_lookup":      run_waiting_lookup();
      "walk_send_order":     run_walk_send_order();
      "answer_backpressure": run_answer_backpressure();
      default:               fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may list several tests, separated by commas, after one power-on
  function automatic void split_tests(string list, ref string names [$]);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list.getc(index) == ",") begin
        names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  initial begin
    int     seed;
    string  names [$];
    int     failures_before;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    stimulus::random_state = stimulus::random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    stimulus::random_state = stimulus::random_state ^ {test_name.len(), 24'd0} ^ 64'(test_name.getc(0));
    for (int port = 0; port < NUM_PORTS; port++) begin
      backpressure_percent[port] = 0;
      backpressure_hold[port] = 1'b0;
    end
    reset_history(0);
    $display("test=%s seed=%0d period_ns=%0.3f noc_phase_ns=%0.3f", test_name, seed, core_period, noc_phase);
    if (!core_period_usable()) begin
      $display("BENCH FAIL +period_ns=%0.3f is outside the core periods of %0.3f to %0.3f ns that the bench can clock",
               core_period, CORE_PERIOD_MIN, CORE_PERIOD_MAX);
      $finish;
    end
    if (!noc_phase_usable()) begin
      $display("BENCH FAIL +noc_phase_ns=%0.3f is outside one NoC period", noc_phase);
      $finish;
    end

    setup_contexts();
    power_on();
    count_walkers();

    split_tests(test_name, names);
    foreach (names[index]) begin
      failures_before = failures;
      run_test(names[index]);
      wait_idle(names[index]);
      if (names.size() > 1) begin
        if (failures == failures_before) begin
          $display("test=%s passed", names[index]);
        end else begin
          $display("BENCH FAIL test=%s with %0d failures", names[index], failures - failures_before);
        end
      end
    end

    wait_idle("end of run");
    if (axi_pending.size() > 0 || axi_beat_valid) begin
      cycles(200);
      if (axi_pending.size() > 0 || axi_beat_valid) begin
        fail($sformatf("%0d AXI reads never taken at the end of the run", axi_pending.size()));
      end
    end
    finish_run();
  end

endmodule
