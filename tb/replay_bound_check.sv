// ============================================================================
// replay_bound_check.sv : replay bound of each translation port
// ============================================================================

module replay_bound_check
  import mmu_pkg::*;
#(
  parameter int         REPLAY_DEPTH      = 6,
  parameter int         REPLAY_INDEX_W    = 3,
  parameter logic [2:0] CLAIM_FILL_READ   = 3'd1,
  parameter logic [2:0] CLAIM_FILL_WRITE  = 3'd2,
  parameter logic [2:0] CLAIM_SWEEP_READ  = 3'd3,
  parameter logic [2:0] CLAIM_SWEEP_WRITE = 3'd4,
  parameter logic [2:0] CLAIM_REPLAY      = 3'd5,
  parameter logic [1:0] KIND_LOOKUP       = 2'd1,
  parameter logic [1:0] KIND_REPLAY       = 2'd2
) (
  input logic                      clk,
  input logic                      reset,
  input logic                      accept,
  input logic [2:0]                claim_next,
  input logic [2:0]                claim_q2,
  input logic                      issue_replay,
  input logic [(1 << ENTRY_W)-1:0] mq_valid,
  input logic                      queue_alloc,
  input logic [REPLAY_INDEX_W-1:0] replay_count,
  input logic                      replay_alloc,
  input logic [1:0]                match_kind,
  input logic                      match_out,
  input logic [VPN_W-1:0]          match_vpn,
  input logic [CTX_W-1:0]          match_context,
  input logic [TAG_W-1:0]          match_tag
);

  localparam int MQ_DEPTH       = 1 << ENTRY_W;
  localparam int REPLAY_SPACING = 5;
  localparam int MAX_MESSAGES   = 20;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    longint              edge_number;
    bit                  in_reset;
    bit                  accepted;
    bit [MQ_DEPTH-1:0]   valid;
    bit                  claimed;
    bit                  waiting;
    int                  buffered;
    bit                  joined;
    bit                  lookup_left;
    bit                  lookup_took_entry;
    bit                  replay_left;
    bit                  replay_hit;
    bit                  replay_took_entry;
    bit [VPN_W-1:0]      vpn;
    bit [CTX_W-1:0]      context_id;
    bit [TAG_W-1:0]      tag;
  } cycle_t;

  typedef struct {
    longint              accepted_edge;
    longint              joined_edge;
    int                  ahead;
    int                  frees;
    longint              anchor_edge;
    int                  counted;
    int                  excluded;
    bit                  reported;
    bit [VPN_W-1:0]      vpn;
    bit [CTX_W-1:0]      context_id;
    bit [TAG_W-1:0]      tag;
  } miss_t;

  string  port;
  longint edge_number = 0;
  cycle_t recent [2];
  miss_t  waiting [$];
  longint accepted_edges [$];

  // Figures
  int     followed = 0;
  int     anchored = 0;
  int     flushed = 0;
  int     violations = 0;
  int     most_ahead = 0;
  int     most_counted = 0;
  int     most_counted_bound = 0;
  int     least_margin = REPLAY_SPACING * REPLAY_DEPTH;

  // ==========================================================================
  // Messages
  // ==========================================================================

  initial begin
    string path;
    int    open;
    path = $sformatf("%m");
    port = path;
    open = -1;
    for (int index = 0; index < path.len(); index++) begin
      if (path.getc(index) == "[")
        open = index;
    end
    if (open >= 0) begin
      for (int index = open + 1; index < path.len(); index++) begin
        if (path.getc(index) == "]") begin
          port = path.substr(open + 1, index - 1);
          break;
        end
      end
    end
    recent[0].in_reset = 1'b1;
    recent[1].in_reset = 1'b1;
  end

  function automatic string describe(miss_t miss);
    return $sformatf("miss tag %h (context %0d, page %h, accepted at edge %0d, joined at edge %0d with %0d ahead)",
                     miss.tag, miss.context_id, miss.vpn, miss.accepted_edge, miss.joined_edge, miss.ahead);
  endfunction

  function automatic void violation(string message);
    violations++;
    if (violations <= MAX_MESSAGES)
      $error("REPLAY BOUND FAIL port %s: %s", port, message);
  endfunction

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // A replay that finds no room in the answer queue is seen only when its
  // TLB cycle comes, two cycles after its claim. Each cycle is therefore
  // judged two cycles late, once every claim that covers it has resolved.
  always @(posedge clk) begin
    cycle_t now;

    edge_number++;
    now.edge_number       = edge_number;
    now.in_reset          = reset !== 1'b0;
    now.accepted          = accept === 1'b1;
    now.valid             = mq_valid;
    now.claimed           = (claim_next === CLAIM_FILL_READ) || (claim_next === CLAIM_FILL_WRITE)
                            || (claim_next === CLAIM_SWEEP_READ) || (claim_next === CLAIM_SWEEP_WRITE);
    now.waiting           = 1'b0;
    now.buffered          = int'(replay_count);
    now.joined            = replay_alloc === 1'b1;
    now.lookup_left       = match_kind === KIND_LOOKUP;
    now.lookup_took_entry = (match_kind === KIND_LOOKUP) && (queue_alloc === 1'b1);
    now.replay_left       = match_kind === KIND_REPLAY;
    now.replay_hit        = (match_kind === KIND_REPLAY) && (match_out === 1'b1);
    now.replay_took_entry = (match_kind === KIND_REPLAY) && (queue_alloc === 1'b1);
    now.vpn               = match_vpn;
    now.context_id        = match_context;
    now.tag               = match_tag;

    // A cycle is not counted when its claim, made two cycles ahead of its
    // TLB cycle, goes to a fill or the sweep. Nor are the three cycles of a
    // replay attempt that finds no room: its claim, the next cycle, and the
    // TLB cycle that it gives up.
    if ((claim_q2 === CLAIM_REPLAY) && (issue_replay !== 1'b1)) begin
      now.waiting       = 1'b1;
      recent[0].waiting = 1'b1;
      recent[1].waiting = 1'b1;
    end

    judge(recent[1], recent[0].valid);
    recent[1] = recent[0];
    recent[0] = now;
  end

  // ==========================================================================
  // Judgement of one cycle
  // ==========================================================================

  // The cycle ends at edge E. Its frees, join, replay and acceptance take
  // effect at E, and a miss anchored at edge F counts cycles F to D - 1,
  // where D is the edge at which it takes its entry or its hit is answered.
  function automatic void judge(cycle_t cycle, bit [MQ_DEPTH-1:0] valid_after);
    int     frees;
    int     found;
    longint accepted_edge;
    miss_t  miss;
    miss_t  joining;

    if (cycle.in_reset) begin
      flushed += waiting.size();
      waiting.delete();
      accepted_edges.delete();
      return;
    end

    if (waiting.size() != cycle.buffered)
      violation($sformatf("the replay buffer holds %0d misses at edge %0d, the checker follows %0d",
                          cycle.buffered, cycle.edge_number - 1, waiting.size()));

    // Counted cycles of anchored misses
    foreach (waiting[index]) begin
      if (waiting[index].anchor_edge != 0) begin
        if (cycle.claimed || cycle.waiting) begin
          waiting[index].excluded++;
        end else begin
          waiting[index].counted++;
          if (!waiting[index].reported
              && waiting[index].counted > REPLAY_SPACING * (waiting[index].ahead + 1)) begin
            waiting[index].reported = 1'b1;
            violation($sformatf("%s: entry free %0d after it joined was at edge %0d, and %0d cycles have counted since (bound %0d, %0d more excluded) with no entry taken and no hit answered",
                                describe(waiting[index]), waiting[index].ahead + 1, waiting[index].anchor_edge,
                                waiting[index].counted, REPLAY_SPACING * (waiting[index].ahead + 1),
                                waiting[index].excluded));
          end
        end
      end
    end

    // Acceptance order of lookups leaving the compare
    accepted_edge = 0;
    if (cycle.lookup_left) begin
      if (accepted_edges.size() == 0)
        violation($sformatf("a lookup left the compare at edge %0d with none accepted", cycle.edge_number));
      else
        accepted_edge = accepted_edges.pop_front();
    end

    // Replay that takes its entry or is answered
    if (cycle.replay_left) begin
      if (!cycle.replay_hit && !cycle.replay_took_entry) begin
        violation($sformatf("the replay of tag %h at edge %0d neither took an entry nor hit",
                            cycle.tag, cycle.edge_number));
      end else begin
        found = -1;
        foreach (waiting[index]) begin
          if (found < 0 && waiting[index].tag == cycle.tag && waiting[index].vpn == cycle.vpn
              && waiting[index].context_id == cycle.context_id)
            found = index;
        end
        if (found < 0) begin
          violation($sformatf("the replay of tag %h at edge %0d matches no waiting miss", cycle.tag, cycle.edge_number));
        end else begin
          miss = waiting[found];
          for (int index = 0; index < found; index++) begin
            if (waiting[index].joined_edge <= miss.accepted_edge)
              violation($sformatf("%s was replayed at edge %0d before %s, which was waiting when it was accepted",
                                  describe(miss), cycle.edge_number, describe(waiting[index])));
            else
              violation($sformatf("%s was replayed at edge %0d before %s, against acceptance order",
                                  describe(miss), cycle.edge_number, describe(waiting[index])));
          end
          waiting.delete(found);
          followed++;
          if (miss.ahead > most_ahead)
            most_ahead = miss.ahead;
          if (miss.anchor_edge != 0) begin
            anchored++;
            if (miss.counted > most_counted) begin
              most_counted       = miss.counted;
              most_counted_bound = REPLAY_SPACING * (miss.ahead + 1);
            end
            if (REPLAY_SPACING * (miss.ahead + 1) - miss.counted < least_margin)
              least_margin = REPLAY_SPACING * (miss.ahead + 1) - miss.counted;
          end
        end
      end
    end

    // Only a replay takes an entry while a miss waits
    if (cycle.lookup_took_entry && waiting.size() > 0)
      violation($sformatf("lookup tag %h took a miss-queue entry at edge %0d ahead of %s",
                          cycle.tag, cycle.edge_number, describe(waiting[0])));

    // Miss joining the tail
    if (cycle.joined) begin
      joining.accepted_edge = accepted_edge;
      joining.joined_edge   = cycle.edge_number;
      joining.ahead         = waiting.size();
      joining.frees         = 0;
      joining.anchor_edge   = 0;
      joining.counted       = 0;
      joining.excluded      = 0;
      joining.reported      = 1'b0;
      joining.vpn           = cycle.vpn;
      joining.context_id    = cycle.context_id;
      joining.tag           = cycle.tag;
      if (!cycle.lookup_left)
        violation($sformatf("tag %h joined the replay buffer at edge %0d without a lookup leaving the compare",
                            cycle.tag, cycle.edge_number));
      if (joining.ahead >= REPLAY_DEPTH)
        violation($sformatf("%s joined a full replay buffer", describe(joining)));
      waiting.push_back(joining);
    end

    // Entries that free at this edge. A free at the edge of a join counts
    // as after it, which is the stricter reading.
    frees = $countones(cycle.valid & ~valid_after);
    if (frees > 0) begin
      foreach (waiting[index]) begin
        waiting[index].frees += frees;
        if (waiting[index].anchor_edge == 0 && waiting[index].frees >= waiting[index].ahead + 1)
          waiting[index].anchor_edge = cycle.edge_number;
      end
    end

    if (cycle.accepted)
      accepted_edges.push_back(cycle.edge_number);
  endfunction

  // ==========================================================================
  // Figures of the run
  // ==========================================================================

  // The last two cycles are judged here, with no frees after them
  final begin
    judge(recent[1], recent[0].valid);
    judge(recent[0], recent[0].valid);
    $display("REPLAY BOUND port %s: misses %0d, anchored %0d, most ahead %0d, most counted %0d of %0d, least margin %0d, waiting %0d, flushed %0d, violations %0d",
             port, followed, anchored, most_ahead, most_counted, most_counted_bound,
             anchored > 0 ? least_margin : -1, waiting.size(), flushed, violations);
  end

endmodule

bind xl_port replay_bound_check #(
  .REPLAY_DEPTH     (REPLAY_DEPTH),
  .REPLAY_INDEX_W   (REPLAY_INDEX_W),
  .CLAIM_FILL_READ  (CLAIM_FILL_READ),
  .CLAIM_FILL_WRITE (CLAIM_FILL_WRITE),
  .CLAIM_SWEEP_READ (CLAIM_SWEEP_READ),
  .CLAIM_SWEEP_WRITE(CLAIM_SWEEP_WRITE),
  .CLAIM_REPLAY     (CLAIM_REPLAY),
  .KIND_LOOKUP      (KIND_LOOKUP),
  .KIND_REPLAY      (KIND_REPLAY)
) u_replay_bound_check (.*);
