// Issue slice testbench
`timescale 1ns/1ps

module slice_tb;

  // Clocks and resets
  // The clocks start at 0 in their declarations, since an X-to-0 step at time 0 would count as a
  // falling edge in a four-state simulator and start the bench one cycle early.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n;
  logic axi_rst_n;

  // Dispatch, results and loads
  logic [287:0] disp_uop;
  wire  [2:0]   disp_credit;
  wire  [327:0] res_bus;
  logic [15:0]  ld_wake;
  logic [141:0] ld_data;

  // AXI4-Lite
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;

  // Scan
  logic         scan_en;
  logic [6:0]   scan_in;
  wire  [6:0]   scan_out;

  issue_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .disp_uop      (disp_uop),
    .disp_credit   (disp_credit),
    .res_bus       (res_bus),
    .ld_wake       (ld_wake),
    .ld_data       (ld_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Register addresses
  localparam bit [11:0] ADDR_LANE_DISABLE = 12'h000;
  localparam bit [11:0] ADDR_SELECT_POLICY = 12'h004;
  localparam bit [11:0] ADDR_ISSUE_COUNT = 12'h010;
  localparam bit [11:0] ADDR_STALL_COUNT = 12'h020;
  localparam bit [11:0] ADDR_LOAD_COUNT = 12'h024;
  localparam bit [11:0] ADDR_CYCLE_COUNT = 12'h02C;
  localparam bit [11:0] ADDR_BLOCK_ID = 12'h030;

  // Tag states
  localparam int TAG_FREE = 0;
  localparam int TAG_PRODUCING = 1;
  localparam int TAG_LOAD_RENAMED = 2;
  localparam int TAG_LOAD_ANNOUNCED = 3;

  // Run settings
  real   period_ns;
  int    seed;
  string test_name;
  string violation;
  int    cycle;
  int    watchdog_cycles;
  slice_model model;

  // Pin values chosen by the tests
  bit    core_reset_drive;
  bit    axi_reset_drive;

  // Failure report
  function automatic void fail(string reason);
    $display("BENCH FAIL: %s (test %s, cycle %0d)", reason, test_name, cycle);
    $fatal(1, "%s", reason);
  endfunction

  function automatic string word_text(bit [81:0] word);
    return $sformatf("valid %0d rob %0d dest_valid %0d dest %0d data %h taken %0d",
                     word[81], word[80:73], word[72], word[71:65], word[64:1], word[0]);
  endfunction

  // ------------------------------------------------------------------
  // Micro-op and tag bookkeeping

  bit        rob_busy[256];
  bit        rob_reserved[256];
  bit        rob_sent[256];
  bit        rob_done[256];
  bit        rob_reads1[256];
  bit        rob_reads2[256];
  bit [6:0]  rob_src1[256];
  bit [6:0]  rob_src2[256];
  bit        rob_dest_valid[256];
  bit [6:0]  rob_dest[256];
  int        rob_sent_cycle[256];
  int        rob_done_cycle[256];
  int        rob_lane[256];
  bit [63:0] rob_data[256];
  bit        rob_taken[256];
  bit        rob_word_dest_valid[256];
  bit [6:0]  rob_word_dest[256];
  int        rob_next;
  int        outstanding;
  int        completed_total;

  int        tag_state[128];
  bit        tag_defined[128];
  int        tag_readers[128];
  bit        tag_private[128];
  bit        tag_listed[128];
  int        tag_free_queue[$];
  int        tag_announce_after[128];
  int        tag_announce_cycle[128];
  int        load_pending_tags[$];
  int        recent_dests[$];

  // Count tag takes; the second statement in each taking branch keeps the simulator
  // from folding the branch into a select that calls take_free_tag on both paths.
  int        tags_taken;

  function automatic void clear_bookkeeping();
    for (int r = 0; r < 256; r++) begin
      rob_busy[r] = 0;
      rob_reserved[r] = 0;
      rob_sent[r] = 0;
      rob_done[r] = 0;
      rob_done_cycle[r] = -1;
      rob_sent_cycle[r] = -1;
    end
    tag_free_queue.delete();
    for (int t = 0; t < 128; t++) begin
      tag_state[t] = TAG_FREE;
      tag_defined[t] = 0;
      tag_readers[t] = 0;
      tag_listed[t] = 0;
      tag_announce_cycle[t] = -1;
      if (!tag_private[t]) begin
        tag_free_queue.push_back(t);
        tag_listed[t] = 1;
      end
    end
    load_pending_tags.delete();
    recent_dests.delete();
    outstanding = 0;
  endfunction

  function automatic bit tag_renamable(int t);
    return tag_state[t] == TAG_FREE && tag_readers[t] == 0;
  endfunction

  function automatic void tag_maybe_free(int t);
    if (tag_renamable(t) && !tag_listed[t] && !tag_private[t]) begin
      tag_free_queue.push_back(t);
      tag_listed[t] = 1;
    end
  endfunction

  // Take the tag that has been free longest
  function automatic int take_free_tag(bit [127:0] exclude = 0);
    int skipped[$];
    int found;
    found = -1;
    while (tag_free_queue.size() > 0) begin
      int t;
      t = tag_free_queue.pop_front();
      if (exclude[t]) begin
        skipped.push_back(t);
        continue;
      end
      tag_listed[t] = 0;
      if (tag_renamable(t) && !tag_private[t]) begin
        found = t;
        break;
      end
    end
    while (skipped.size() > 0)
      tag_free_queue.push_front(skipped.pop_back());
    return found;
  endfunction

  function automatic int new_rob();
    for (int i = 0; i < 256; i++) begin
      int r;
      r = (rob_next + i) % 256;
      if (!rob_busy[r] && !rob_reserved[r]) begin
        rob_busy[r] = 1;
        rob_sent[r] = 0;
        rob_done[r] = 0;
        rob_done_cycle[r] = -1;
        rob_next = (r + 1) % 256;
        return r;
      end
    end
    fail("no free reorder-buffer index");
    return 0;
  endfunction

  // Record a bundle as it leaves the dispatcher
  function automatic void record_bundle(bit [287:0] bundle, bit strict);
    for (int s = 0; s < 4; s++) begin
      bit [71:0] slot;
      slot = bundle[72*s +: 72];
      if (slot[71]) begin
        int r;
        bit [17:0] op;
        r = slot[7:0];
        op = slot[45:28];
        if (!rob_busy[r] || rob_sent[r])
          fail($sformatf("bench sent reorder-buffer index %0d twice", r));
        rob_sent[r] = 1;
        rob_sent_cycle[r] = cycle;
        rob_reads1[r] = slice_model::reads_src1(op);
        rob_reads2[r] = slice_model::reads_src2(op);
        rob_src1[r] = slot[60:54];
        rob_src2[r] = slot[52:46];
        rob_dest_valid[r] = slot[69];
        rob_dest[r] = slot[68:62];
        if (rob_reads1[r]) begin
          if (strict && tag_state[rob_src1[r]] == TAG_FREE && !tag_defined[rob_src1[r]])
            fail($sformatf("bench reads tag %0d that was never written", rob_src1[r]));
          if (slot[61] && tag_state[rob_src1[r]] != TAG_FREE)
            fail($sformatf("bench marks tag %0d ready while its producer is in flight", rob_src1[r]));
          tag_readers[rob_src1[r]]++;
        end
        if (rob_reads2[r]) begin
          if (strict && tag_state[rob_src2[r]] == TAG_FREE && !tag_defined[rob_src2[r]])
            fail($sformatf("bench reads tag %0d that was never written", rob_src2[r]));
          if (slot[53] && tag_state[rob_src2[r]] != TAG_FREE)
            fail($sformatf("bench marks tag %0d ready while its producer is in flight", rob_src2[r]));
          tag_readers[rob_src2[r]]++;
        end
        outstanding++;
      end
      if (slot[69]) begin
        int t;
        t = slot[68:62];
        if (strict && !tag_renamable(t))
          fail($sformatf("bench renames tag %0d while it is in use", t));
        tag_state[t] = slot[71] ? TAG_PRODUCING : TAG_LOAD_RENAMED;
        if (!slot[71])
          load_pending_tags.push_back(t);
        recent_dests.push_back(t);
        if (recent_dests.size() > 12)
          void'(recent_dests.pop_front());
      end
    end
  endfunction

  // Retire the micro-ops seen on the result bus
  function automatic void collect_results();
    if (!core_reset_drive || model.core_check != CHECK_EXACT)
      return;
    for (int k = 0; k < 4; k++) begin
      bit [81:0] word;
      int r;
      word = res_bus[82*k +: 82];
      if (!word[81])
        continue;
      r = word[80:73];
      if (!rob_busy[r] || !rob_sent[r] || rob_done[r])
        fail($sformatf("result for reorder-buffer index %0d that is not in flight", r));
      rob_done[r] = 1;
      rob_done_cycle[r] = cycle;
      rob_data[r] = word[64:1];
      rob_taken[r] = word[0];
      rob_word_dest_valid[r] = word[72];
      rob_word_dest[r] = word[71:65];
      rob_lane[r] = k;
      rob_busy[r] = 0;
      outstanding--;
      completed_total++;
      if (rob_reads1[r]) begin
        tag_readers[rob_src1[r]]--;
        tag_maybe_free(rob_src1[r]);
      end
      if (rob_reads2[r]) begin
        tag_readers[rob_src2[r]]--;
        tag_maybe_free(rob_src2[r]);
      end
      if (rob_dest_valid[r]) begin
        tag_state[rob_dest[r]] = TAG_FREE;
        tag_defined[rob_dest[r]] = 1;
        tag_maybe_free(rob_dest[r]);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Dispatcher

  // A bundle may wait for the result word of a reorder-buffer index (gate_rob) and then
  // gate_wait cycles more, and may take over an index reserved for it (claim_rob).
  // A deliberate bundle breaks the dispatcher rules on purpose, which the protocol monitor allows.
  typedef struct {
    bit [287:0] bundle;
    int         earliest;
    bit         forced;
    bit         ignored;
    bit         relaxed;
    bit         deliberate;
    int         gate_rob;
    int         gate_wait;
    int         claim_rob;
  } plan_entry;

  plan_entry plan[$];
  int        credits;
  int        first_credit_cycle;
  int        first_send_cycle;
  int        dispatcher_delay;
  bit        dispatcher_held;
  bit        deliberate_send;
  bit        generator_on;
  int        sent_valid_total;
  int        last_send_cycle;

  // Generator settings
  int generator_slots;
  int generator_percent_send;
  int generator_percent_gap;
  int generator_percent_load;
  int generator_percent_dependent;
  int generator_percent_dest_invalid;
  int generator_percent_prio;
  int generator_percent_ready_bit;
  int generator_load_delay;
  bit generator_same_bundle;
  bit generator_workload;
  int generator_constant_first;
  int generator_constant_count;

  function automatic int count_valid(bit [287:0] bundle);
    int n;
    n = 0;
    for (int s = 0; s < 4; s++)
      n += bundle[72*s + 71];
    return n;
  endfunction

  function automatic bit dispatcher_counting();
    if (!core_reset_drive)
      return 0;
    return !model.core_low && model.core_release_edge >= 0;
  endfunction

  // Send from the cycle after the first credit, plus the chosen delay
  function automatic bit dispatcher_active();
    int opening;
    if (!dispatcher_counting() || dispatcher_held || first_credit_cycle < 0)
      return 0;
    opening = first_credit_cycle + 1 + dispatcher_delay;
    if (violation == "early_send")
      opening = first_credit_cycle;
    return cycle >= opening;
  endfunction

  // Random operation, all fields used
  function automatic bit [17:0] random_op();
    bit [17:0] op;
    int unit;
    op = $urandom;
    unit = $urandom % 4;
    op[17:16] = unit;
    op[13] = ($urandom % 100) < 45;
    op[12] = op[13] && ($urandom % 100) < 15;
    op[11] = ($urandom % 100) < 8;
    op[14] = ($urandom % 100) < 30;
    if (($urandom % 100) < 70)
      op[1:0] = 0;
    if (unit == 3 && ($urandom % 100) < 50)
      op[2] = 1;
    return op;
  endfunction

  // Pick a source tag and its ready bit
  function automatic void pick_source(ref bit [6:0] tag, ref bit ready, input bit [127:0] bundle_dests,
                                      input bit [127:0] bundle_load_dests, input int bundle_tags[$]);
    int t;
    if (generator_workload) begin
      if (recent_dests.size() > 0 && ($urandom % 100) < generator_percent_dependent) begin
        for (int tries = 0; tries < 8; tries++) begin
          int span;
          span = (recent_dests.size() < 4) ? recent_dests.size() : 4;
          t = recent_dests[recent_dests.size() - 1 - ($urandom % span)];
          if (tag_state[t] == TAG_PRODUCING && !bundle_dests[t]) begin
            tag = t;
            ready = 0;
            return;
          end
        end
      end
      tag = generator_constant_first + ($urandom % generator_constant_count);
      ready = (tag_state[tag] == TAG_FREE) ? $urandom % 2 : 0;
      return;
    end

    // Older slots of the same bundle
    if (generator_same_bundle && bundle_tags.size() > 0 && ($urandom % 100) < generator_percent_dependent / 2) begin
      tag = bundle_tags[$urandom % bundle_tags.size()];
      ready = 0;
      return;
    end

    // Recent producers, possibly still in flight
    if (recent_dests.size() > 0 && ($urandom % 100) < generator_percent_dependent) begin
      for (int tries = 0; tries < 6; tries++) begin
        t = recent_dests[$urandom % recent_dests.size()];
        if (tag_private[t] || bundle_dests[t] || bundle_load_dests[t])
          continue;
        if (tag_state[t] == TAG_FREE && !tag_defined[t])
          continue;
        tag = t;
        ready = (tag_state[t] == TAG_FREE) ? (($urandom % 100) < generator_percent_ready_bit) : 0;
        return;
      end
    end

    // Any written tag
    for (int tries = 0; tries < 40; tries++) begin
      t = $urandom % 128;
      if (tag_private[t] || bundle_dests[t] || bundle_load_dests[t])
        continue;
      if (tag_state[t] == TAG_FREE && tag_defined[t]) begin
        tag = t;
        ready = ($urandom % 100) < generator_percent_ready_bit;
        return;
      end
    end
    tag = generator_constant_first + ($urandom % generator_constant_count);
    ready = (tag_state[tag] == TAG_FREE);
  endfunction

  // Build one random bundle within the credit budget
  function automatic bit [287:0] random_bundle(int budget);
    bit [287:0] bundle;
    bit [127:0] bundle_dests;
    bit [127:0] bundle_load_dests;
    bit [127:0] bundle_reads;
    int bundle_tags[$];
    int used;
    int limit;
    bundle = 0;
    bundle_dests = 0;
    bundle_load_dests = 0;
    bundle_reads = 0;
    used = 0;
    limit = (budget < generator_slots) ? budget : generator_slots;
    if (($urandom % 100) >= generator_percent_send)
      return 0;
    for (int s = 0; s < 4; s++) begin
      bit [71:0] slot;
      slot = 0;
      if (($urandom % 100) < generator_percent_load) begin
        int t;
        t = take_free_tag(bundle_reads);
        if (t >= 0) begin
          slot[69] = 1;
          slot[68:62] = t;
          slot[61:0] = {$urandom, $urandom};
          bundle_load_dests[t] = 1;
          bundle_tags.push_back(t);
          tag_announce_after[t] = cycle + 1 + ($urandom % generator_load_delay);
        end
      end else if (used < limit && ($urandom % 100) >= generator_percent_gap) begin
        bit [17:0] op;
        bit [6:0] tag;
        bit ready;
        int dest;
        op = random_op();
        slot[71] = 1;
        slot[70] = ($urandom % 100) < generator_percent_prio;
        slot[45:28] = op;
        slot[27:8] = $urandom;
        if (slice_model::reads_src1(op)) begin
          pick_source(tag, ready, bundle_dests, bundle_load_dests, bundle_tags);
          slot[60:54] = tag;
          slot[61] = ready;
          bundle_reads[tag] = 1;
        end else begin
          slot[60:54] = $urandom;
          slot[61] = 1;
        end
        if (slice_model::reads_src2(op)) begin
          pick_source(tag, ready, bundle_dests, bundle_load_dests, bundle_tags);
          slot[52:46] = tag;
          slot[53] = ready;
          bundle_reads[tag] = 1;
        end else begin
          slot[52:46] = $urandom;
          slot[53] = 1;
        end
        dest = -1;
        if (($urandom % 100) >= generator_percent_dest_invalid) begin
          dest = take_free_tag(bundle_reads);
          tags_taken++;
        end
        if (dest < 0) begin
          slot[69] = 0;
          slot[68:62] = $urandom;
        end else begin
          slot[69] = 1;
          slot[68:62] = dest;
          bundle_dests[dest] = 1;
          bundle_tags.push_back(dest);
        end
        slot[7:0] = new_rob();
        used++;
      end else if (($urandom % 100) < 20) begin
        slot[68:0] = {$urandom, $urandom, $urandom};
        slot[69] = 0;
      end
      bundle[72*s +: 72] = slot;
    end
    return bundle;
  endfunction

  // ------------------------------------------------------------------
  // Load-store unit

  typedef struct {
    int        at_cycle;
    int        channel;
    bit [6:0]  tag;
    bit [63:0] data;
    bit        ignored;
    bit        relaxed;
  } announce_entry;

  announce_entry announce_plan[$];
  bit        return_due[2][16];
  bit [6:0]  return_tag[2][16];
  bit [63:0] return_data[2][16];
  bit        lsu_random;
  int        lsu_percent;
  int        loads_announced;

  function automatic void clear_lsu();
    announce_plan.delete();
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < 16; i++)
        return_due[c][i] = 0;
  endfunction

  // Announce a load now or at a later cycle
  function automatic void announce(int channel, bit [6:0] tag, bit [63:0] data, int at_cycle = -1,
                                   bit ignored = 0, bit relaxed = 0);
    announce_entry e;
    e.at_cycle = (at_cycle < 0) ? cycle : at_cycle;
    e.channel = channel;
    e.tag = tag;
    e.data = data;
    e.ignored = ignored;
    e.relaxed = relaxed;
    announce_plan.push_back(e);
  endfunction

  function automatic void drive_loads();
    bit [15:0]  wake;
    bit [141:0] data;
    bit         channel_used[2];
    wake = 0;
    channel_used[0] = 0;
    channel_used[1] = 0;
    for (int i = 0; i < announce_plan.size(); i++) begin
      announce_entry e;
      e = announce_plan[i];
      if (e.at_cycle > cycle || channel_used[e.channel])
        continue;
      if (e.at_cycle < cycle && e.ignored)
        fail("bench missed a forced announcement");
      if (!e.ignored && !e.relaxed && tag_state[e.tag] != TAG_LOAD_RENAMED)
        fail($sformatf("bench announces tag %0d without its destination-only slot", e.tag));
      wake[8*e.channel +: 8] = {1'b1, e.tag};
      channel_used[e.channel] = 1;
      if (!e.ignored) begin
        return_due[e.channel][(cycle + 5) % 16] = 1;
        return_tag[e.channel][(cycle + 5) % 16] = e.tag;
        return_data[e.channel][(cycle + 5) % 16] = e.data;
        tag_state[e.tag] = TAG_LOAD_ANNOUNCED;
        tag_announce_cycle[e.tag] = cycle;
        foreach (load_pending_tags[j])
          if (load_pending_tags[j] == e.tag) begin
            load_pending_tags.delete(j);
            break;
          end
        loads_announced++;
      end
      announce_plan.delete(i);
      i--;
    end

    // Random announcements of renamed loads
    if (lsu_random && dispatcher_counting()) begin
      for (int c = 0; c < 2; c++) begin
        if (channel_used[c] || ($urandom % 100) >= lsu_percent)
          continue;
        foreach (load_pending_tags[j]) begin
          int t;
          t = load_pending_tags[j];
          if (tag_state[t] != TAG_LOAD_RENAMED || tag_announce_after[t] > cycle)
            continue;
          if (c == 1 && wake[7] && wake[6:0] == t)
            continue;
          wake[8*c +: 8] = {1'b1, t[6:0]};
          channel_used[c] = 1;
          return_due[c][(cycle + 5) % 16] = 1;
          return_tag[c][(cycle + 5) % 16] = t;
          return_data[c][(cycle + 5) % 16] = {$urandom, $urandom};
          tag_state[t] = TAG_LOAD_ANNOUNCED;
          tag_announce_cycle[t] = cycle;
          load_pending_tags.delete(j);
          loads_announced++;
          break;
        end
      end
    end

    // Returns five cycles after their announcement, noise otherwise
    for (int c = 0; c < 2; c++) begin
      int slot;
      slot = cycle % 16;
      if (return_due[c][slot]) begin
        data[71*c +: 71] = {return_tag[c][slot], return_data[c][slot]};
        return_due[c][slot] = 0;
      end else begin
        data[71*c +: 71] = {$urandom, $urandom, $urandom};
      end
    end

    // Loads written at the end of A+7 become ordinary values
    for (int t = 0; t < 128; t++) begin
      if (tag_state[t] == TAG_LOAD_ANNOUNCED && cycle >= tag_announce_cycle[t] + 8) begin
        tag_state[t] = TAG_FREE;
        tag_defined[t] = 1;
        tag_maybe_free(t);
      end
    end
    ld_wake = wake;
    ld_data = data;
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master

  class axi_transfer;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        addr_delay;
    int        data_delay;
    int        response_delay;
    bit        addr_done;
    bit        data_done;
    bit        done;
    bit [1:0]  resp;
    bit [31:0] read_data;
    int        age;
    int        response_wait;
    int        addr_edge;
    int        data_edge;
    int        done_edge;
    int        not_before;
    int        data_not_before;
  endclass

  axi_transfer write_queue[$];
  axi_transfer read_queue[$];
  axi_transfer write_now;
  axi_transfer read_now;
  bit          driven_awvalid;
  bit          driven_wvalid;
  bit          driven_bready;
  bit          driven_arvalid;
  bit          driven_rready;
  bit          seen_awready;
  bit          seen_wready;
  bit          seen_bvalid;
  bit [1:0]    seen_bresp;
  bit          seen_arready;
  bit          seen_rvalid;
  bit [31:0]   seen_rdata;
  bit [1:0]    seen_rresp;
  int          axi_transfers_done;

  function automatic axi_transfer axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF,
                                            int addr_delay = 0, int data_delay = 0,
                                            int response_delay = 0);
    axi_transfer x = new;
    x.write = 1;
    x.addr = addr;
    x.data = data;
    x.strobe = strobe;
    x.addr_delay = addr_delay;
    x.data_delay = data_delay;
    x.response_delay = response_delay;
    write_queue.push_back(x);
    return x;
  endfunction

  function automatic axi_transfer axi_read(bit [11:0] addr, int addr_delay = 0, int response_delay = 0);
    axi_transfer x = new;
    x.write = 0;
    x.addr = addr;
    x.addr_delay = addr_delay;
    x.response_delay = response_delay;
    read_queue.push_back(x);
    return x;
  endfunction

  function automatic bit axi_idle();
    if (write_now != null || read_now != null)
      return 0;
    return write_queue.size() == 0 && read_queue.size() == 0;
  endfunction

  function automatic void axi_clear();
    write_queue.delete();
    read_queue.delete();
    write_now = null;
    read_now = null;
    driven_awvalid = 0;
    driven_wvalid = 0;
    driven_bready = 0;
    driven_arvalid = 0;
    driven_rready = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endfunction

  // One AXI cycle of the master, in the first core cycle after the edge
  function automatic void drive_axi();
    bit awvalid;
    bit wvalid;
    bit bready;
    bit arvalid;
    bit rready;

    // Handshakes at the edge that began this cycle
    if (write_now != null) begin
      if (driven_awvalid && seen_awready) begin
        write_now.addr_done = 1;
        write_now.addr_edge = cycle;
      end
      if (driven_wvalid && seen_wready) begin
        write_now.data_done = 1;
        write_now.data_edge = cycle;
      end
      if (driven_bready && seen_bvalid) begin
        write_now.done = 1;
        write_now.resp = seen_bresp;
        write_now.done_edge = cycle;
        write_now = null;
        axi_transfers_done++;
      end
    end
    if (read_now != null) begin
      if (driven_arvalid && seen_arready) begin
        read_now.addr_done = 1;
        read_now.addr_edge = cycle;
      end
      if (driven_rready && seen_rvalid) begin
        read_now.done = 1;
        read_now.resp = seen_rresp;
        read_now.read_data = seen_rdata;
        read_now.done_edge = cycle;
        read_now = null;
        axi_transfers_done++;
      end
    end
    if (!axi_reset_drive)
      axi_clear();

    // Start the next transfers; the handle is tested in its own if because the simulator
    // dropped the null test from a combined condition.
    if (axi_reset_drive && write_queue.size() > 0) begin
      if (write_now == null)
        write_now = write_queue.pop_front();
    end
    if (axi_reset_drive && read_queue.size() > 0) begin
      if (read_now == null)
        read_now = read_queue.pop_front();
    end

    // Valid and ready for this AXI cycle
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    if (write_now != null) begin
      awvalid = !write_now.addr_done && write_now.age >= write_now.addr_delay && cycle >= write_now.not_before;
      wvalid = !write_now.data_done && write_now.age >= write_now.data_delay && cycle >= write_now.data_not_before;
      if (write_now.addr_done && write_now.data_done) begin
        if (s_axi_bvalid) begin
          bready = write_now.response_wait >= write_now.response_delay;
          write_now.response_wait++;
        end else begin
          bready = write_now.response_delay == 0;
        end
      end
      write_now.age++;
    end
    if (read_now != null) begin
      arvalid = !read_now.addr_done && read_now.age >= read_now.addr_delay && cycle >= read_now.not_before;
      if (read_now.addr_done) begin
        if (s_axi_rvalid) begin
          rready = read_now.response_wait >= read_now.response_delay;
          read_now.response_wait++;
        end else begin
          rready = read_now.response_delay == 0;
        end
      end
      read_now.age++;
    end
    s_axi_awvalid = awvalid;
    s_axi_wvalid = wvalid;
    s_axi_bready = bready;
    s_axi_arvalid = arvalid;
    s_axi_rready = rready;
    s_axi_awaddr = (write_now != null) ? write_now.addr : $urandom;
    s_axi_wdata = (write_now != null) ? write_now.data : $urandom;
    s_axi_wstrb = (write_now != null) ? write_now.strobe : $urandom;
    s_axi_araddr = (read_now != null) ? read_now.addr : $urandom;
    driven_awvalid = awvalid;
    driven_wvalid = wvalid;
    driven_bready = bready;
    driven_arvalid = arvalid;
    driven_rready = rready;
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rdata = s_axi_rdata;
    seen_rresp = s_axi_rresp;
  endfunction

  // ------------------------------------------------------------------
  // Output checks

  int words_seen;
  int free_reads_error;
  int window_words;
  bit window_open;

  function automatic void check_outputs();
    bit [327:0] expected;
    bit [327:0] care;
    bit [327:0] seen;
    expected = model.expected_res_bus;

    // Data read from a never-written register is left out of the compare
    care = model.expected_res_care;
    seen = res_bus & care;
    expected = expected & care;
    if (model.core_check == CHECK_EXACT) begin
      if (seen !== expected || disp_credit !== model.expected_credit) begin
        for (int k = 0; k < 4; k++)
          if (seen[82*k +: 82] !== expected[82*k +: 82]) begin
            $display("  word %0d expected %s", k, word_text(expected[82*k +: 82]));
            $display("  word %0d got      %s", k, word_text(res_bus[82*k +: 82]));
          end
        if (seen !== expected)
          fail("res_bus differs from the model");
        fail($sformatf("disp_credit is %0d, the model expects %0d", disp_credit, model.expected_credit));
      end
    end else if (model.core_check == CHECK_ZERO_OR_MODEL) begin
      for (int k = 0; k < 4; k++)
        if (res_bus[82*k +: 82] !== 82'd0 && seen[82*k +: 82] !== expected[82*k +: 82])
          fail($sformatf("res_bus word %0d during reset entry is neither zero nor the model's word", k));
      if (disp_credit !== 3'd0 && disp_credit !== model.expected_credit)
        fail("disp_credit during reset entry is neither zero nor the model's value");
    end

    // AXI outputs hold for the whole AXI cycle
    // Until the AXI reset has passed its synchronizer, every AXI output may still hold its
    // value from before the reset, or a random one at power-up.
    if (model.axi_check && !model.axi_outputs_unsure) begin
      if (s_axi_awready !== model.expected_awready)
        fail($sformatf("s_axi_awready is %0d, the model expects %0d", s_axi_awready, model.expected_awready));
      if (s_axi_wready !== model.expected_wready)
        fail($sformatf("s_axi_wready is %0d, the model expects %0d", s_axi_wready, model.expected_wready));
      if (s_axi_arready !== model.expected_arready)
        fail($sformatf("s_axi_arready is %0d, the model expects %0d", s_axi_arready, model.expected_arready));
      if (s_axi_bvalid !== model.expected_bvalid)
        fail($sformatf("s_axi_bvalid is %0d, the model expects %0d", s_axi_bvalid, model.expected_bvalid));
      if (s_axi_rvalid !== model.expected_rvalid)
        fail($sformatf("s_axi_rvalid is %0d, the model expects %0d", s_axi_rvalid, model.expected_rvalid));
      if (model.expected_bvalid && s_axi_bresp !== model.expected_bresp)
        fail($sformatf("s_axi_bresp is %0d, the model expects %0d", s_axi_bresp, model.expected_bresp));

      // A counter read between edges 4 and 8 may take either outcome
      if (model.expected_rfree && s_axi_rresp === 2'd2 && s_axi_rdata === 32'd0) begin
        free_reads_error++;
      end else begin
        if (s_axi_rdata !== model.expected_rdata) begin
          if (model.expected_rdata == slice_model::BLOCK_ID)
            $display("  BLOCK_ID read as %s, expected %s", block_id_text(s_axi_rdata),
                     block_id_text(slice_model::BLOCK_ID));
          fail($sformatf("s_axi_rdata is %h, the model expects %h", s_axi_rdata, model.expected_rdata));
        end
        if (model.expected_rvalid && s_axi_rresp !== model.expected_rresp)
          fail($sformatf("s_axi_rresp is %0d, the model expects %0d", s_axi_rresp, model.expected_rresp));
      end
    end

    // Count result words
    for (int k = 0; k < 4; k++)
      if (res_bus[82*k + 81] === 1'b1) begin
        words_seen++;
        if (window_open)
          window_words++;
      end
  endfunction

  // ------------------------------------------------------------------
  // One core cycle

  function automatic bit gate_open(plan_entry e);
    if (e.earliest > cycle)
      return 0;
    if (e.gate_rob < 0)
      return 1;
    return rob_done[e.gate_rob] && cycle >= rob_done_cycle[e.gate_rob] + e.gate_wait;
  endfunction

  // Give a reserved index to the bundle that takes it over
  int rob_previous_done[256];

  function automatic void claim(int r);
    rob_previous_done[r] = rob_done_cycle[r];
    rob_reserved[r] = 0;
    rob_busy[r] = 1;
    rob_sent[r] = 0;
    rob_done[r] = 0;
    rob_done_cycle[r] = -1;
  endfunction

  function automatic void drive_dispatch();
    bit [287:0] bundle;
    bundle = 0;
    deliberate_send = 0;

    // The early dispatcher takes the first credit as a sign in the same cycle
    if (violation == "early_send" && dispatcher_counting() && first_credit_cycle < 0 && disp_credit != 0)
      first_credit_cycle = cycle;

    if (plan.size() > 0 && plan[0].forced && plan[0].earliest <= cycle) begin
      plan_entry e;
      e = plan.pop_front();
      if (e.earliest < cycle)
        fail("bench missed a forced bundle");
      bundle = e.bundle;
      deliberate_send = e.deliberate;
      if (!e.ignored)
        record_bundle(bundle, !e.relaxed);
    end else if (dispatcher_active()) begin
      if (plan.size() > 0) begin
        if (!plan[0].forced && gate_open(plan[0]) && count_valid(plan[0].bundle) <= credits) begin
          plan_entry e;
          e = plan.pop_front();
          bundle = e.bundle;
          deliberate_send = e.deliberate;
          if (e.claim_rob >= 0)
            claim(e.claim_rob);
          record_bundle(bundle, !e.relaxed);
        end
      end else if (generator_on) begin
        bundle = random_bundle(credits);
        record_bundle(bundle, 1);
      end
      credits -= count_valid(bundle);
      if (credits < 0)
        fail("bench dispatcher overdrew its credits");
      sent_valid_total += count_valid(bundle);
      if (count_valid(bundle) > 0)
        last_send_cycle = cycle;
      if (bundle != 0 && first_send_cycle < 0)
        first_send_cycle = cycle;
    end
    disp_uop = bundle;

    // Credits seen now are used from the next cycle
    if (dispatcher_counting()) begin
      if (first_credit_cycle < 0 && disp_credit != 0)
        first_credit_cycle = cycle;
      credits += disp_credit;
    end
  endfunction

  // Compare, drive and step the model at every falling edge
  event cycle_done;
  bit   bench_running;

  always @(negedge core_clk) begin
    if (bench_running) begin
      check_outputs();
      collect_results();
      core_rst_n = core_reset_drive;
      axi_rst_n = axi_reset_drive;
      drive_dispatch();
      drive_loads();
      if (cycle % 2 == 0)
        drive_axi();
      model.step(core_rst_n, disp_uop, ld_wake, ld_data, axi_rst_n, s_axi_awvalid, s_axi_awaddr,
                 s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_bready, s_axi_arvalid, s_axi_araddr,
                 s_axi_rready);
      if (model.bench_error != "")
        fail({"bench discipline: ", model.bench_error});
      cycle++;
      -> cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(int count);
    repeat (count)
      tick();
  endtask

  // ------------------------------------------------------------------
  // Protocol monitor

  // The monitor reads the ports and the deliberate_send flag alone. Outputs are taken at the
  // falling edge, where they are steady, and inputs at the rising edge that samples them.
  bit [327:0] monitor_res_bus;
  bit [2:0]   monitor_credit;
  int         monitor_edge;
  bit         monitor_open;
  bit         monitor_tag_busy[128];
  bit         monitor_tag_unannounced[128];
  int         monitor_tag_sent[128];
  int         monitor_tag_free_from[128];
  bit         monitor_rob_busy[256];
  int         monitor_rob_sent[256];

  function automatic void monitor_clear();
    monitor_open = 0;
    for (int t = 0; t < 128; t++) begin
      monitor_tag_busy[t] = 0;
      monitor_tag_unannounced[t] = 0;
      monitor_tag_sent[t] = -1;
      monitor_tag_free_from[t] = -1;
    end
    for (int r = 0; r < 256; r++) begin
      monitor_rob_busy[r] = 0;
      monitor_rob_sent[r] = -1;
    end
  endfunction

  function automatic void monitor_slots(int now, bit accepted);
    for (int s = 0; s < 4; s++) begin
      bit [71:0] slot;
      slot = disp_uop[72*s +: 72];
      if (!slot[71] && !slot[69])
        continue;

      // First slot after a core reset
      if (!monitor_open && !deliberate_send)
        fail({"monitor: slot sent after a core reset before the cycle after the first credit",
              $sformatf(", slot %0d in cycle %0d", s, now)});
      if (!accepted)
        continue;

      // Reorder-buffer index in flight
      if (slot[71]) begin
        int r;
        r = slot[7:0];
        if (monitor_rob_busy[r] && !deliberate_send)
          fail({"monitor: reorder-buffer index sent again before its result word",
                $sformatf(", index %0d in cycle %0d, first sent in cycle %0d", r, now, monitor_rob_sent[r])});
        monitor_rob_busy[r] = 1;
        monitor_rob_sent[r] = now;
      end

      // Destination tag whose producer is not done
      if (slot[69]) begin
        int t;
        t = slot[68:62];
        if (monitor_tag_busy[t] && !deliberate_send)
          fail({"monitor: destination tag sent again before its producer is done",
                $sformatf(", tag %0d in cycle %0d, producer sent in cycle %0d", t, now, monitor_tag_sent[t])});
        monitor_tag_busy[t] = 1;
        monitor_tag_unannounced[t] = !slot[71];
        monitor_tag_sent[t] = now;
        monitor_tag_free_from[t] = -1;
      end
    end
  endfunction

  // One sampling edge, for the inputs of the cycle that ends at it
  function automatic void monitor_step();
    int now;
    bit accepted;
    now = cycle - 1;

    // A core reset drops every producer in flight
    if (core_rst_n !== 1'b1) begin
      monitor_clear();
      monitor_edge = -1;
      monitor_slots(now, 0);
      return;
    end
    monitor_edge++;
    accepted = monitor_edge >= 5;

    // Result words of this cycle
    for (int k = 0; k < 4; k++) begin
      bit [81:0] word;
      word = monitor_res_bus[82*k +: 82];
      if (word[81] !== 1'b1)
        continue;
      monitor_rob_busy[word[80:73]] = 0;
      if (word[72] === 1'b1 && monitor_tag_free_from[word[71:65]] < 0 && !monitor_tag_unannounced[word[71:65]])
        monitor_tag_busy[word[71:65]] = 0;
    end

    // Loads are done in the cycle after their return
    for (int t = 0; t < 128; t++)
      if (monitor_tag_busy[t] && monitor_tag_free_from[t] >= 0 && now >= monitor_tag_free_from[t])
        monitor_tag_busy[t] = 0;

    monitor_slots(now, accepted);

    // Announcements, each returned five cycles later
    if (accepted) begin
      for (int c = 0; c < 2; c++) begin
        bit [7:0] wake;
        wake = ld_wake[8*c +: 8];
        if (wake[7] !== 1'b1)
          continue;
        if (!monitor_tag_busy[wake[6:0]])
          monitor_tag_sent[wake[6:0]] = now;
        if (monitor_tag_unannounced[wake[6:0]] || !monitor_tag_busy[wake[6:0]]) begin
          monitor_tag_unannounced[wake[6:0]] = 0;
          monitor_tag_busy[wake[6:0]] = 1;
          monitor_tag_free_from[wake[6:0]] = now + 6;
        end
      end
    end

    if (monitor_credit != 0)
      monitor_open = 1;
  endfunction

  // Every destination-only slot taken since the last core reset has had its announcement
  function automatic void monitor_final();
    for (int t = 0; t < 128; t++)
      if (monitor_tag_unannounced[t])
        fail($sformatf("monitor: destination-only tag never announced, tag %0d sent in cycle %0d", t,
                       monitor_tag_sent[t]));
  endfunction

  always @(negedge core_clk) begin
    monitor_res_bus = res_bus;
    monitor_credit = disp_credit;
  end

  always @(posedge core_clk) begin
    if (bench_running)
      monitor_step();
  end

  // ------------------------------------------------------------------
  // Scenario helpers

  function automatic bit [17:0] op_add_imm(bit zero_a = 0);
    bit [17:0] op;
    op = 0;
    op[13] = 1;
    op[11] = zero_a;
    return op;
  endfunction

  function automatic bit [17:0] op_plain(int unit, int function_bits = 0);
    bit [17:0] op;
    op = function_bits;
    op[17:16] = unit;
    return op;
  endfunction

  function automatic bit [71:0] uop(bit [17:0] op, bit dest_valid, bit [6:0] dest, bit [6:0] src1, bit src1_ready,
                                    bit [6:0] src2, bit src2_ready, bit [19:0] imm, int rob, bit prio = 0);
    return {1'b1, prio, dest_valid, dest, src1_ready, src1, src2_ready, src2, op, imm, rob[7:0]};
  endfunction

  function automatic bit [71:0] dest_only(bit [6:0] tag);
    bit [71:0] slot;
    slot = 0;
    slot[69] = 1;
    slot[68:62] = tag;
    slot[61:0] = {$urandom, $urandom};
    return slot;
  endfunction

  function automatic void send(bit [287:0] bundle, int earliest = -1, bit relaxed = 0, bit deliberate = 0);
    plan_entry e;
    e.bundle = bundle;
    e.earliest = earliest;
    e.forced = 0;
    e.ignored = 0;
    e.relaxed = relaxed;
    e.deliberate = deliberate;
    e.gate_rob = -1;
    e.gate_wait = 0;
    e.claim_rob = -1;
    plan.push_back(e);
  endfunction

  // Hold a bundle until a result word, and let it take over a reserved index
  function automatic void send_after(bit [287:0] bundle, int gate_rob, int gate_wait = 0, int claim_rob = -1,
                                     int earliest = -1);
    plan_entry e;
    e.bundle = bundle;
    e.earliest = earliest;
    e.forced = 0;
    e.ignored = 0;
    e.relaxed = 1;
    e.deliberate = 0;
    e.gate_rob = gate_rob;
    e.gate_wait = gate_wait;
    e.claim_rob = claim_rob;
    plan.push_back(e);
  endfunction

  // Forced bundles go out in their cycle whatever the credits and the reset state. They check
  // what the slice does with slots in and right after reset, so the monitor lets them break
  // the dispatcher rules.
  function automatic void send_forced(bit [287:0] bundle, int at_cycle, bit ignored);
    plan_entry e;
    e.bundle = bundle;
    e.earliest = at_cycle;
    e.forced = 1;
    e.ignored = ignored;
    e.relaxed = 0;
    e.deliberate = 1;
    e.gate_rob = -1;
    e.gate_wait = 0;
    e.claim_rob = -1;
    plan.push_back(e);
  endfunction

  task automatic wait_sent();
    int limit;
    limit = 0;
    while (plan.size() > 0) begin
      tick();
      limit++;
      if (limit > 2000)
        fail("bench plan stalled");
    end
  endtask

  task automatic wait_axi(axi_transfer x);
    int limit;
    limit = 0;
    while (!x.done) begin
      tick();
      limit++;
      if (limit > 400)
        fail("AXI transfer never completed");
    end
  endtask

  task automatic wait_axi_idle();
    int limit;
    limit = 0;
    while (!axi_idle()) begin
      tick();
      limit++;
      if (limit > 2000)
        fail("AXI traffic never completed");
    end
  endtask

  task automatic write_register(bit [11:0] addr, bit [31:0] data);
    axi_transfer x;
    x = axi_write(addr, data);
    wait_axi(x);
  endtask

  task automatic read_register(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    axi_transfer x;
    x = axi_read(addr);
    wait_axi(x);
    data = x.read_data;
    resp = x.resp;
  endtask

  function automatic bit model_empty();
    if (model.buffer.size() > 0 || model.in_flight.size() > 0 || model.loads.size() > 0)
      return 0;
    for (int l = 0; l < 4; l++)
      if (model.queue[l].size() > 0 || model.to_lane[l] != null)
        return 0;
    return model.db_present == 0 || count_valid(model.db_bundle) == 0;
  endfunction

  // Wait until every micro-op and load has completed
  task automatic drain(int limit = 3000);
    int waited;
    bit saved;
    saved = generator_on;
    generator_on = 0;
    waited = 0;
    while (plan.size() > 0 || outstanding > 0 || load_pending_tags.size() > 0 || announce_plan.size() > 0 ||
           !model_empty()) begin
      tick();
      waited++;
      if (waited > limit)
        fail($sformatf("drain stalled with %0d micro-ops outstanding, %0d loads waiting", outstanding,
                       load_pending_tags.size()));
    end
    ticks(10);
    generator_on = saved;
  endtask

  // Read every counter; the model checks each response
  task automatic read_counters();
    bit [31:0] data;
    bit [1:0] resp;
    for (int i = 0; i < 8; i++) begin
      void'(axi_read(ADDR_ISSUE_COUNT + 4 * i));
    end
    void'(axi_read(ADDR_LANE_DISABLE));
    void'(axi_read(ADDR_SELECT_POLICY));
    wait_axi_idle();
  endtask

  // Write tags with known constants
  task automatic init_tags(int first, int count, bit [19:0] base = 0, bit random_values = 1);
    int t;
    t = first;
    while (t < first + count) begin
      bit [287:0] bundle;
      bundle = 0;
      for (int s = 0; s < 4 && t < first + count; s++) begin
        bit [19:0] value;
        value = random_values ? $urandom : base + t;
        bundle[72*s +: 72] = uop(op_add_imm(1), 1, t, 0, 1, 0, 1, value, new_rob());
        t++;
      end
      send(bundle, -1, 1);
    end
    wait_sent();
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic core_reset(int low_cycles, int delay);
    core_reset_drive = 0;
    plan.delete();
    clear_lsu();
    clear_bookkeeping();
    credits = 0;
    first_credit_cycle = -1;
    first_send_cycle = -1;
    dispatcher_delay = delay;
    ticks(low_cycles);
    core_reset_drive = 1;
  endtask

  task automatic power_on();
    core_reset_drive = 0;
    axi_reset_drive = 0;
    ticks(8);
    axi_reset_drive = 1;
    ticks(3);
    first_credit_cycle = -1;
    first_send_cycle = -1;
    dispatcher_delay = 0;
    core_reset_drive = 1;
    ticks(8);
    $display("reset released at cycle %0d", cycle);
  endtask

  task automatic finish_run();
    drain();
    read_counters();
    drain();
    if (outstanding != 0)
      fail("micro-ops left without a result");
    monitor_final();
    if (violation != "")
      fail($sformatf("the run broke the %s rule and the monitor did not notice", violation));
    $display("FIGURE cycles %0d", cycle);
    $display("%0d micro-ops completed, %0d loads, %0d AXI transfers, %0d stall cycles", completed_total,
             loads_announced, axi_transfers_done, model.stall_cycles);
    if (free_reads_error > 0)
      $display("%0d counter reads between edges 4 and 8 took SLVERR", free_reads_error);
    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Directed checks

  bit [63:0] known[128];

  function automatic bit [63:0] sign20(bit [19:0] x);
    return {{44{x[19]}}, x};
  endfunction

  function automatic void expect_value(string what, longint got, longint want);
    if (got != want)
      fail($sformatf("%s is %0d, expected %0d", what, got, want));
  endfunction

  function automatic void expect_data(string what, bit [63:0] got, bit [63:0] want);
    if (got !== want)
      fail($sformatf("%s is %h, expected %h", what, got, want));
  endfunction

  task automatic wait_done(int robs[$], int limit = 500);
    int waited;
    bit all_done;
    waited = 0;
    do begin
      all_done = 1;
      foreach (robs[i])
        if (!rob_done[robs[i]])
          all_done = 0;
      if (!all_done) begin
        tick();
        waited++;
        if (waited > limit) begin
          foreach (robs[i])
            if (!rob_done[robs[i]])
              $display("  reorder-buffer index %0d sent %0d at cycle %0d has no result", robs[i], rob_sent[robs[i]],
                       rob_sent_cycle[robs[i]]);
          fail("directed micro-ops did not complete");
        end
      end
    end while (!all_done);
  endtask

  // Fill the slots before a micro-op so that it lands in the wanted lane
  function automatic bit [71:0] filler(ref int robs[$]);
    int r;
    r = new_rob();
    robs.push_back(r);
    return uop(op_add_imm(1), 0, $urandom, $urandom, 1, $urandom, 1, $urandom, r);
  endfunction

  function automatic bit [287:0] place(bit [71:0] slot, int lane, ref int robs[$], input int fill_to = 4);
    bit [287:0] bundle;
    bundle = 0;
    // Build fillers in a block of their own so that no filler is made for the wanted lane
    for (int s = 0; s < fill_to; s++) begin
      bit [71:0] content;
      content = slot;
      if (s != lane) begin
        int r;
        r = new_rob();
        robs.push_back(r);
        content = uop(op_add_imm(1), 0, $urandom, $urandom, 1, $urandom, 1, $urandom, r);
      end
      bundle[72*s +: 72] = content;
    end
    return bundle;
  endfunction

  // Write tags with constants and remember them
  task automatic set_tags(int first, int count);
    int t;
    int robs[$];
    t = first;
    while (t < first + count) begin
      bit [287:0] bundle;
      bundle = 0;
      for (int s = 0; s < 4 && t < first + count; s++) begin
        bit [19:0] value;
        int r;
        value = $urandom;
        r = new_rob();
        robs.push_back(r);
        bundle[72*s +: 72] = uop(op_add_imm(1), 1, t, 0, 1, 0, 1, value, r);
        known[t] = sign20(value);
        t++;
      end
      send(bundle, -1, 1);
    end
    wait_sent();
    wait_done(robs);
  endtask

  task automatic setup_constants();
    for (int t = generator_constant_first; t < generator_constant_first + generator_constant_count; t++)
      tag_private[t] = 1;
    set_tags(generator_constant_first, generator_constant_count);
  endtask

  // AXI transfer whose handshakes fall at a chosen edge
  function automatic axi_transfer axi_read_at(bit [11:0] addr, int edge_number);
    axi_transfer x;
    x = axi_read(addr);
    x.not_before = edge_number - 2;
    return x;
  endfunction

  function automatic axi_transfer axi_write_at(bit [11:0] addr, bit [31:0] data, int edge_number,
                                               bit [3:0] strobe = 4'hF);
    axi_transfer x;
    x = axi_write(addr, data, strobe);
    x.not_before = edge_number - 2;
    x.data_not_before = edge_number - 2;
    return x;
  endfunction

  // Write whose address and data handshakes fall at two chosen edges
  function automatic axi_transfer axi_write_split(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe,
                                                  int address_edge, int data_edge);
    axi_transfer x;
    x = axi_write(addr, data, strobe);
    x.not_before = address_edge - 2;
    x.data_not_before = data_edge - 2;
    return x;
  endfunction

  // First AXI edge at least the given number of cycles ahead
  function automatic int axi_edge_ahead(int cycles);
    int edge_number;
    edge_number = cycle + cycles;
    if (edge_number % 2 != 0)
      edge_number++;
    return edge_number;
  endfunction

  function automatic void expect_handshake(axi_transfer x, int edge_number, bit [1:0] resp);
    if (x.addr_edge != edge_number)
      fail($sformatf("AXI handshake at edge %0d, expected edge %0d", x.addr_edge, edge_number));
    if (x.resp != resp)
      fail($sformatf("AXI response %0d at edge %0d, expected %0d", x.resp, edge_number, resp));
  endfunction

  // ------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    int window;
    int figure;
    watchdog_cycles = 4000;
    power_on();
    setup_constants();
    generator_workload = 1;
    generator_slots = 4;
    generator_percent_send = 100;
    generator_percent_gap = 0;
    generator_percent_load = 0;
    generator_percent_dependent = 70;
    generator_percent_dest_invalid = 3;
    generator_percent_prio = 20;
    generator_on = 1;
    $display("workload started at cycle %0d", cycle);
    ticks(150);
    window = 2000;
    window_words = 0;
    window_open = 1;
    ticks(window);
    window_open = 0;
    figure = window_words * 1000 / window;
    $display("workload window of %0d cycles ends at cycle %0d with %0d results", window, cycle, window_words);
    $display("FIGURE uops_per_kcycle %0d", figure);
    if (figure < 3900)
      fail($sformatf("sustained rate %0d micro-ops per 1,000 cycles is below 3,900", figure));
    generator_on = 0;
  endtask

  // ------------------------------------------------------------------
  // Dependent chains and bypass distances

  task automatic test_chains();
    watchdog_cycles = 9000;
    power_on();
    setup_constants();
    set_tags(0, 32);

    // Chain four lanes in one bundle
    $display("chain through four lanes in one bundle");
    for (int rep = 0; rep < 4; rep++) begin
      int robs[$];
      bit [19:0] imm[4];
      bit [63:0] value;
      bit [287:0] bundle;
      int base;
      int sent;
      base = $urandom % 32;
      bundle = 0;
      for (int s = 0; s < 4; s++) begin
        int r;
        r = new_rob();
        robs.push_back(r);
        imm[s] = $urandom;
        bundle[72*s +: 72] = uop(op_add_imm(), 1, 40 + s, (s == 0) ? base : 39 + s, s == 0, $urandom, 1,
                                 imm[s], r);
      end
      send(bundle);
      wait_sent();
      sent = rob_sent_cycle[robs[0]];
      wait_done(robs);
      value = known[base];
      for (int s = 0; s < 4; s++) begin
        value = value + sign20(imm[s]);
        expect_value($sformatf("chain link %0d result cycle", s), rob_done_cycle[robs[s]], sent + 9 + s);
        expect_value($sformatf("chain link %0d lane", s), rob_lane[robs[s]], s);
        expect_data($sformatf("chain link %0d data", s), rob_data[robs[s]], value);
      end
    end

    // Place consumers one to seven cycles behind, for every pair of producer and consumer lanes
    $display("consumers one to seven cycles behind their producer");
    for (int p = 0; p < 16; p++) begin
      int producer_lane;
      int consumer_lane;
      producer_lane = p % 4;
      consumer_lane = (p + p / 4) % 4;
      for (int distance = 1; distance <= 7; distance++) begin
        int robs[$];
        int producer;
        int consumer;
        int start;
        int x;
        int y;
        bit [19:0] imm_p;
        bit [19:0] imm_c;
        bit via_src2;
        bit [63:0] produced;
        bit [63:0] want;
        bit [71:0] slot;
        x = $urandom % 32;
        y = $urandom % 32;
        imm_p = $urandom;
        imm_c = $urandom;
        via_src2 = (distance + p) % 2;
        producer = new_rob();
        consumer = new_rob();
        robs.push_back(producer);
        robs.push_back(consumer);
        start = cycle + 2;
        slot = uop(op_add_imm(), 1, 50, x, 1, $urandom, 1, imm_p, producer);
        send(place(slot, producer_lane, robs), start);
        if (via_src2)
          slot = uop(op_plain(0), 1, 51, y, 1, 50, 0, $urandom, consumer);
        else
          slot = uop(op_add_imm(), 1, 51, 50, 0, $urandom, 1, imm_c, consumer);
        send(place(slot, consumer_lane, robs), start + distance);
        wait_sent();
        expect_value("producer send cycle", rob_sent_cycle[producer], start);
        expect_value("consumer send cycle", rob_sent_cycle[consumer], start + distance);
        wait_done(robs);
        produced = known[x] + sign20(imm_p);
        want = via_src2 ? known[y] + produced : produced + sign20(imm_c);
        expect_value("producer result cycle", rob_done_cycle[producer], start + 9);
        expect_value($sformatf("consumer at distance %0d result cycle", distance), rob_done_cycle[consumer],
                     start + 9 + distance);
        expect_value("producer lane", rob_lane[producer], producer_lane);
        expect_value("consumer lane", rob_lane[consumer], consumer_lane);
        expect_data($sformatf("consumer at distance %0d data", distance), rob_data[consumer], want);
      end
    end

    // Feed one consumer from two producers at different distances
    $display("two producers at different distances");
    for (int rep = 0; rep < 12; rep++) begin
      int robs[$];
      int first;
      int second;
      int consumer;
      int start;
      int gap_first;
      int gap_second;
      bit [19:0] imm_a;
      bit [19:0] imm_b;
      first = new_rob();
      second = new_rob();
      consumer = new_rob();
      robs.push_back(first);
      robs.push_back(second);
      robs.push_back(consumer);
      gap_first = 2 + $urandom % 5;
      gap_second = 1 + $urandom % (gap_first - 1);
      imm_a = $urandom;
      imm_b = $urandom;
      start = cycle + 2;
      send(place(uop(op_add_imm(), 1, 52, rep, 1, 0, 1, imm_a, first), $urandom % 4, robs), start);
      send(place(uop(op_add_imm(), 1, 53, rep + 1, 1, 0, 1, imm_b, second), $urandom % 4, robs),
           start + gap_first - gap_second);
      send(place(uop(op_plain(0, 18'h08000), 1, 54, 52, 0, 53, 0, 0, consumer), $urandom % 4, robs),
           start + gap_first);
      wait_sent();
      wait_done(robs);
      expect_value("two-source consumer result cycle", rob_done_cycle[consumer], start + gap_first + 9);
      expect_data("two-source consumer data", rob_data[consumer],
                  (known[rep] + sign20(imm_a)) - (known[rep + 1] + sign20(imm_b)));
    end

    // Write every tag through every write port and read it back in every lane
    port_sweep();

    // Sweep every operation over corner values
    $display("operation sweep");
    operation_sweep();
  endtask

  // ------------------------------------------------------------------
  // Every tag through every write port

  // Results the bench computes for itself, checked as they arrive
  typedef struct {
    int        rob;
    bit [63:0] value;
  } value_check;

  value_check value_checks[$];

  function automatic void check_values();
    for (int i = value_checks.size() - 1; i >= 0; i--) begin
      if (rob_done[value_checks[i].rob]) begin
        expect_data($sformatf("result of reorder-buffer index %0d", value_checks[i].rob),
                    rob_data[value_checks[i].rob], value_checks[i].value);
        value_checks.delete(i);
      end
    end
  endfunction

  // Readers trail their producers by a number of bundles. Five bundles put each grant five cycles
  // after its producer's, the first to read the register-file macros. Twelve leave the live value
  // table entry standing for several cycles, while the copy of write port 0 still holds an older
  // value of the tag whenever its last write came through another port.
  localparam int SWEEP_LAG = 5;
  localparam int SWEEP_LATE_LAG = 12;
  localparam int SWEEP_STEPS = 256;

  // One bundle of the sweep. Step s of round s / 32 writes the tags of group s % 32 and lane w
  // writes through write port w. The rotation changes with the round, so that four rounds take
  // every tag through every port. Each lane reads two tags of the group written lag steps before,
  // and the last four rounds read the other two, so every lane reads every tag after every port.
  function automatic bit [287:0] port_sweep_step(int step, int lag);
    bit [287:0] bundle;
    bit [63:0] values[4];
    bit [6:0] dests[4];
    bit write;
    bundle = 0;
    write = step < SWEEP_STEPS;
    for (int lane = 0; lane < lane_count; lane++) begin
      bit [6:0] a;
      bit [6:0] b;
      int r;
      if (step < lag) begin
        a = 120 + lane;
        b = 124 + lane;
      end else begin
        int earlier;
        int half;
        earlier = step - lag;
        half = earlier / (SWEEP_STEPS / 2);
        a = 4 * (earlier % 32) + (lane + 2 * half) % 4;
        b = 4 * (earlier % 32) + (lane + 2 * half + 1) % 4;
      end
      dests[lane] = 4 * (step % 32) + (lane + 4 - (step / 32) % 4) % 4;
      values[lane] = known[a] + known[b];
      r = new_rob();
      value_checks.push_back('{r, values[lane]});
      bundle[72*lane +: 72] = uop(op_plain(0), write, write ? dests[lane] : 7'($urandom), a,
                                  tag_state[a] == TAG_FREE, b, tag_state[b] == TAG_FREE, $urandom, r,
                                  $urandom % 2);
    end
    if (write)
      for (int lane = 0; lane < lane_count; lane++)
        known[dests[lane]] = values[lane];
    return bundle;
  endfunction

  task automatic port_sweep();
    int lags[2];
    int waited;
    lags = '{SWEEP_LAG, SWEEP_LATE_LAG};
    foreach (lags[i]) begin
      drain();
      for (int step = 0; step < SWEEP_STEPS + lags[i]; step++) begin
        if (step % 32 == 0 && step < SWEEP_STEPS)
          $display("tag sweep round %0d of 8, readers %0d bundles behind", step / 32, lags[i]);
        check_values();
        send(port_sweep_step(step, lags[i]));
        wait_sent();
      end
      waited = 0;
      while (value_checks.size() > 0) begin
        tick();
        check_values();
        waited++;
        if (waited > 100)
          fail("tag sweep results missing");
      end
      $display("tag sweep done: every tag written through every port and read in every lane %0d bundles later",
               lags[i]);
    end
  endtask

  // Corner values and every operation field
  task automatic operation_sweep();
    int robs[$];
    bit [17:0] ops[$];
    bit [19:0] imms[8];
    bit [287:0] bundle;
    int slot_index;
    int dest;

    // Write corner values into tags 0 to 11
    robs.delete();
    send({uop(op_add_imm(1), 1, 3, 0, 1, 0, 1, 20'h7FFFF, new_rob()),
          uop(op_add_imm(1), 1, 2, 0, 1, 0, 1, 20'h00001, new_rob()),
          uop(op_add_imm(1), 1, 1, 0, 1, 0, 1, 20'hFFFFF, new_rob()),
          uop(op_add_imm(1), 1, 0, 0, 1, 0, 1, 20'h00000, new_rob())});
    send({uop(op_plain(1, 18'h02000), 1, 7, 1, 0, 0, 1, 20'h00000, new_rob()),
          uop(op_plain(2, 18'h02000), 1, 6, 1, 0, 0, 1, 20'h0003F, new_rob()),
          uop(op_add_imm(1) | 18'h01000, 1, 5, 0, 1, 0, 1, 20'h7FFFF, new_rob()),
          uop(op_add_imm(1) | 18'h01000, 1, 4, 0, 1, 0, 1, 20'h80000, new_rob())});
    send({uop(op_plain(1, 18'h04400), 1, 11, 4, 0, 5, 0, 20'h0, new_rob()),
          uop(op_plain(2, 18'h02000), 1, 10, 1, 0, 0, 1, 20'h00020, new_rob()),
          uop(op_add_imm() | 18'h00003, 1, 9, 1, 0, 0, 1, 20'h00000, new_rob()),
          uop(op_plain(2, 18'h02040), 1, 8, 1, 0, 0, 1, 20'h00001, new_rob())});
    wait_sent();
    drain();
    imms = '{20'h00000, 20'h00001, 20'h0001F, 20'h00020, 20'h0003F, 20'h80000, 20'hFFFFF, 20'h7FFFF};

    // List every field combination of each unit
    for (int sub = 0; sub < 2; sub++)
      for (int word = 0; word < 2; word++)
        for (int immediate = 0; immediate < 2; immediate++)
          for (int extend = 0; extend < 4; extend++)
            ops.push_back({2'd0, sub[0], word[0], immediate[0], 11'd0, extend[1:0]});
    for (int fn = 0; fn < 4; fn++)
      for (int invert = 0; invert < 2; invert++)
        for (int word = 0; word < 2; word++)
          for (int immediate = 0; immediate < 2; immediate++)
            for (int extend = 0; extend < 4; extend++)
              ops.push_back({2'd1, 1'b0, word[0], immediate[0], 2'd0, fn[1:0], invert[0], 6'd0, extend[1:0]});
    for (int fn = 0; fn < 4; fn++)
      for (int word = 0; word < 2; word++)
        for (int immediate = 0; immediate < 2; immediate++)
          for (int extend = 0; extend < 4; extend++)
            ops.push_back({2'd2, 1'b0, word[0], immediate[0], 5'd0, fn[1:0], 4'd0, extend[1:0]});
    for (int condition = 0; condition < 8; condition++)
      for (int word = 0; word < 2; word++)
        for (int immediate = 0; immediate < 2; immediate++)
          for (int branch = 0; branch < 2; branch++)
            ops.push_back({2'd3, 1'b0, word[0], immediate[0], 7'd0, condition[2:0], branch[0],
                           2'($urandom)});

    // Send them with random upper, zero-a and operand choices
    bundle = 0;
    slot_index = 0;
    foreach (ops[i]) begin
      bit [17:0] op;
      int r;
      op = ops[i];
      if (op[13] && ($urandom % 4) == 0)
        op[12] = 1;
      if (($urandom % 10) == 0)
        op[11] = 1;
      r = new_rob();
      dest = -1;
      if (($urandom % 4) == 0) begin
        dest = take_free_tag(128'hFFF);
        tags_taken++;
      end
      bundle[72*slot_index +: 72] = uop(op, dest >= 0, (dest >= 0) ? dest : $urandom, $urandom % 12, 1,
                                         $urandom % 12, 1, imms[$urandom % 8], r, $urandom % 2);
      slot_index++;
      if (slot_index == 4) begin
        send(bundle);
        bundle = 0;
        slot_index = 0;
        wait_sent();
        if (i % 32 == 31)
          drain();
      end
    end
    if (slot_index > 0)
      send(bundle);
    wait_sent();
    drain();
  endtask

  // ------------------------------------------------------------------
  // Loads with slot reservation

  task automatic test_loads();
    watchdog_cycles = 5000;
    power_on();
    setup_constants();
    set_tags(0, 32);

    // Load on one channel with consumers at every distance
    for (int channel = 0; channel < 2; channel++) begin
      for (int rep = 0; rep < 2; rep++) begin
        int robs[$];
        int consumers[7];
        bit [19:0] imm[7];
        int start;
        int announce_cycle;
        bit [63:0] data;
        bit [6:0] tag;
        $display("load on channel %0d with consumers at every distance", channel);
        tag = 60 + channel;
        data = {$urandom, $urandom};
        start = cycle + 2;
        announce_cycle = start + 3;
        for (int d = 0; d < 7; d++) begin
          consumers[d] = new_rob();
          robs.push_back(consumers[d]);
          imm[d] = $urandom;
        end

        // Distance 0 rides with the destination-only slot, in lane 2
        send({uop(op_add_imm(), 1, 70, tag, 0, 0, 1, imm[0], consumers[0]), filler(robs), filler(robs),
              dest_only(tag)}, start);
        for (int d = 1; d < 7; d++) begin
          int lane;
          lane = (d == 1) ? rep : (d + rep) % 4;
          send(place(uop(op_add_imm(), 1, 70 + d, tag, 0, 0, 1, imm[d], consumers[d]), lane, robs, lane + 1),
               announce_cycle + d - 2);
        end
        announce(channel, tag, data, announce_cycle);
        wait_sent();
        wait_done(robs);
        expect_value("load consumer in the renaming bundle, result cycle", rob_done_cycle[consumers[0]],
                     announce_cycle + 8);
        expect_data("load consumer data", rob_data[consumers[0]], data + sign20(imm[0]));
        for (int d = 1; d < 7; d++) begin
          expect_value($sformatf("load consumer at distance %0d, result cycle", d), rob_done_cycle[consumers[d]],
                       announce_cycle + 2 + d + 5);
          expect_data($sformatf("load consumer at distance %0d, data", d), rob_data[consumers[d]],
                      data + sign20(imm[d]));
        end
        drain();
      end
    end

    // Load on both channels at once, against ready micro-ops in lanes 2 and 3
    $display("loads on both channels in one cycle");
    for (int rep = 0; rep < 3; rep++) begin
      int robs[$];
      int joined;
      int blocked2;
      int blocked3;
      int start;
      int announce_cycle;
      bit [63:0] data0;
      bit [63:0] data1;
      data0 = {$urandom, $urandom};
      data1 = {$urandom, $urandom};
      start = cycle + 2;
      announce_cycle = start + 4;
      joined = new_rob();
      blocked2 = new_rob();
      blocked3 = new_rob();
      robs.push_back(joined);
      robs.push_back(blocked2);
      robs.push_back(blocked3);
      send({144'd0, dest_only(61), dest_only(60)}, start);
      send({uop(op_add_imm(), 1, 81, 3, 1, 0, 1, 20'h00011, blocked3),
            uop(op_add_imm(), 1, 80, 2, 1, 0, 1, 20'h00022, blocked2), filler(robs), filler(robs)},
           announce_cycle - 2);
      send({216'd0, uop(op_plain(0), 1, 82, 60, 0, 61, 0, 0, joined)}, announce_cycle - 1);
      announce(0, 60, data0, announce_cycle);
      announce(1, 61, data1, announce_cycle);
      wait_sent();
      wait_done(robs);
      expect_value("consumer of both loads, result cycle", rob_done_cycle[joined], announce_cycle + 8);
      expect_data("consumer of both loads, data", rob_data[joined], data0 + data1);
      expect_value("lane 2 micro-op behind a reservation, result cycle", rob_done_cycle[blocked2],
                   announce_cycle + 8);
      expect_value("lane 3 micro-op behind a reservation, result cycle", rob_done_cycle[blocked3],
                   announce_cycle + 8);
      expect_value("lane of the reserved micro-op", rob_lane[blocked2], 2);
      drain();
    end

    // Announce loads back to back on alternating channels
    $display("back-to-back loads");
    for (int rep = 0; rep < 2; rep++) begin
      int robs[$];
      int consumers[6];
      int start;
      bit [63:0] data[6];
      bit [287:0] bundle;
      start = cycle + 2;
      send({dest_only(65), dest_only(64), dest_only(63), dest_only(62)}, start);
      send({144'd0, dest_only(67), dest_only(66)}, start + 1);
      for (int i = 0; i < 6; i++) begin
        consumers[i] = new_rob();
        robs.push_back(consumers[i]);
        data[i] = {$urandom, $urandom};
        announce((i + rep) % 2, 62 + i, data[i], start + 3 + i / 2 * (1 + rep));
      end
      send({144'd0, uop(op_add_imm(), 1, 91, 63, 0, 0, 1, 20'h1, consumers[1]),
            uop(op_add_imm(), 1, 90, 62, 0, 0, 1, 20'h1, consumers[0])}, start + 2);
      send({144'd0, uop(op_add_imm(), 1, 93, 65, 0, 0, 1, 20'h1, consumers[3]),
            uop(op_add_imm(), 1, 92, 64, 0, 0, 1, 20'h1, consumers[2])}, start + 3);
      send({144'd0, uop(op_add_imm(), 1, 95, 67, 0, 0, 1, 20'h1, consumers[5]),
            uop(op_add_imm(), 1, 94, 66, 0, 0, 1, 20'h1, consumers[4])}, start + 4);
      wait_sent();
      wait_done(robs);
      for (int i = 0; i < 6; i++)
        expect_data("back-to-back load consumer data", rob_data[consumers[i]], data[i] + 1);
      drain();
    end

    // Reuse a tag written by an ALU micro-op for a load
    $display("tag reused from an ALU result for a load");
    for (int rep = 0; rep < 4; rep++) begin
      int robs[$];
      int consumer;
      int younger;
      int start;
      int announce_cycle;
      bit [63:0] data;
      bit [6:0] tag;
      tag = 96 + rep;
      robs.push_back(new_rob());
      send({216'd0, uop(op_add_imm(1), 1, tag, 0, 1, 0, 1, $urandom, robs[0])});
      wait_sent();
      wait_done(robs);
      ticks(2);
      consumer = new_rob();
      younger = new_rob();
      robs.push_back(consumer);
      robs.push_back(younger);
      data = {$urandom, $urandom};
      start = cycle + 2;
      announce_cycle = start + 4 + rep * 3;
      send({144'd0, uop(op_add_imm(), 1, 101, tag, 0, 0, 1, 20'h5, younger), dest_only(tag)}, start);
      send(place(uop(op_add_imm(), 1, 100, tag, 0, 0, 1, 20'h3, consumer), 1, robs, 2), start + 2);
      announce(rep % 2, tag, data, announce_cycle);
      wait_sent();
      wait_done(robs);
      expect_value("consumer of a reused load tag, result cycle", rob_done_cycle[consumer], announce_cycle + 8);
      expect_data("consumer of a reused load tag, data", rob_data[consumer], data + 3);
      expect_value("younger slot after a destination-only slot, result cycle", rob_done_cycle[younger],
                   announce_cycle + 8);
      expect_data("younger slot after a destination-only slot, data", rob_data[younger], data + 5);
      drain();
    end

    // Read a tag in a slot older than its destination-only slot
    $display("consumer older than the destination-only slot");
    for (int rep = 0; rep < 2; rep++) begin
      int robs[$];
      int older;
      int later;
      int start;
      bit [63:0] data;
      older = new_rob();
      robs.push_back(older);
      start = cycle + 2;
      send({144'd0, dest_only(20 + rep), uop(op_add_imm(), 1, 102, 20 + rep, 0, 0, 1, 20'h7, older)}, start, 1);
      wait_sent();
      wait_done(robs);
      expect_value("older consumer result cycle", rob_done_cycle[older], start + 9);
      expect_data("older consumer data", rob_data[older], known[20 + rep] + 7);
      data = {$urandom, $urandom};
      announce(rep, 20 + rep, data);
      ticks(9);
      later = new_rob();
      robs.push_back(later);
      send({216'd0, uop(op_add_imm(), 1, 103, 20 + rep, 1, 0, 1, 20'h9, later)});
      wait_sent();
      wait_done(robs);
      expect_data("consumer after the load data", rob_data[later], data + 9);
      known[20 + rep] = data;
      drain();
    end

    // Meet a broadcast and a clear of one tag in one cycle
    $display("broadcast and clear of one tag in one cycle");
    begin
      int robs[$];
      int reader;
      int late;
      int start;
      int announce_cycle;
      bit [63:0] first;
      bit [63:0] second;
      first = {$urandom, $urandom};
      second = {$urandom, $urandom};
      start = cycle + 2;
      announce_cycle = start + 2;
      send({216'd0, dest_only(110)}, start);
      announce(0, 110, first, announce_cycle);

      // Only a dispatcher that renames the tag before the first load is done can make the two
      // meet, so this bundle is sent as a deliberate break of the reuse rule.
      send({216'd0, dest_only(110)}, announce_cycle + 1, 1, 1);
      reader = new_rob();
      robs.push_back(reader);
      send({216'd0, uop(op_add_imm(), 1, 111, 110, 0, 0, 1, 20'h1, reader)}, announce_cycle + 3, 1);
      wait_sent();
      wait_done(robs);
      expect_value("reader after a meeting broadcast and clear, result cycle", rob_done_cycle[reader],
                   announce_cycle + 3 + 9);
      expect_data("reader after a meeting broadcast and clear, data", rob_data[reader], first + 1);
      announce(1, 110, second);
      ticks(9);
      late = new_rob();
      robs.push_back(late);
      send({216'd0, uop(op_add_imm(), 1, 112, 110, 1, 0, 1, 20'h2, late)});
      wait_sent();
      wait_done(robs);
      expect_data("reader of the second load", rob_data[late], second + 2);
      drain();
    end

    // Rename a load's tag again as soon as the first load is done and load it again, so that
    // consumers of the second read it from the bypass while the first is being written
    $display("second load of one tag right after the first is done");
    second_load_of_tag();

    // Run random traffic with loads on both channels
    $display("random traffic with loads");
    generator_percent_load = 25;
    generator_percent_dependent = 80;
    generator_load_delay = 8;
    lsu_random = 1;
    lsu_percent = 70;
    generator_on = 1;
    ticks(600);
    generator_on = 0;
  endtask

  // The first load is done six cycles after its announcement. The second destination-only slot
  // goes out gap - 1 cycles after that and the second load is announced gap cycles after it.
  // Consumers of the second load in one lane leave with that slot and in the two cycles after it.
  // With a gap of one the first load is written to the register file in the cycle of the second
  // announcement.
  task automatic second_load_of_tag();
    for (int scenario = 0; scenario < 24; scenario++) begin
      int robs[$];
      int consumers[3];
      int sent[3];
      int gap;
      int lane;
      bit via_src2;
      int first_announce;
      int second_announce;
      bit [6:0] tag;
      bit [6:0] other;
      bit [19:0] imm;
      bit [63:0] first;
      bit [63:0] second;
      gap = 1 + scenario % 3;
      lane = (scenario / 3) % 4;
      via_src2 = scenario >= 12;
      tag = 104 + scenario % 8;
      other = $urandom % 20;
      imm = $urandom;
      first = {$urandom, $urandom};
      second = {$urandom, $urandom};
      first_announce = cycle + 3;
      second_announce = first_announce + 6 + gap;
      send({216'd0, dest_only(tag)}, first_announce - 1);
      announce(scenario % 2, tag, first, first_announce);
      announce((scenario + gap) % 2, tag, second, second_announce);
      for (int k = 0; k < 3; k++) begin
        bit [71:0] slot;
        sent[k] = second_announce - 1 + k;

        // A consumer in lane 3 cannot share a bundle with the destination-only slot
        if (k == 0 && lane == 3) begin
          send({216'd0, dest_only(tag)}, sent[k], 1);
          consumers[k] = -1;
          continue;
        end
        consumers[k] = new_rob();
        robs.push_back(consumers[k]);
        if (via_src2)
          slot = uop(op_plain(0), 0, $urandom, other, 1, tag, 0, 0, consumers[k]);
        else
          slot = uop(op_add_imm(), 0, $urandom, tag, 0, $urandom, 1, imm, consumers[k]);
        if (k == 0) begin
          bit [287:0] bundle;
          bundle = 0;
          bundle[71:0] = dest_only(tag);
          for (int s = 0; s < lane; s++)
            bundle[72*(s+1) +: 72] = filler(robs);
          bundle[72*(lane+1) +: 72] = slot;
          send(bundle, sent[k], 1);
        end else begin
          send(place(slot, lane, robs, lane + 1), sent[k]);
        end
      end
      wait_sent();
      wait_done(robs);
      for (int k = 0; k < 3; k++) begin
        if (consumers[k] < 0)
          continue;
        expect_value($sformatf("consumer %0d of the second load, send cycle", k), rob_sent_cycle[consumers[k]],
                     sent[k]);
        expect_value($sformatf("consumer %0d of the second load, result cycle", k), rob_done_cycle[consumers[k]],
                     sent[k] + 9);
        expect_value($sformatf("consumer %0d of the second load, lane", k), rob_lane[consumers[k]], lane);
        expect_data($sformatf("consumer %0d of the second load, data", k), rob_data[consumers[k]],
                    via_src2 ? known[other] + second : second + sign20(imm));
      end
      drain();
    end
  endtask

  // Fill lane 0 with micro-ops that become ready together and check the grant order
  task automatic select_competition(bit policy, bit scramble, bit flip, int lane = 0);
    int robs[$];
    int competing[$];
    bit prio[$];
    int order[$];
    int announce_cycle;
    int count;
    write_register(ADDR_SELECT_POLICY, policy);
    write_register(ADDR_LANE_DISABLE, 4'hF & ~(4'h1 << lane));
    count = slice_model::QUEUE_ENTRIES;

    // Free a random set of entries first so that entry numbers no longer follow age
    if (scramble) begin
      int early[$];
      send({144'd0, dest_only(71), dest_only(70)});
      for (int i = 0; i < slice_model::QUEUE_ENTRIES; i++) begin
        int r;
        bit leave;
        r = new_rob();
        leave = $urandom % 2;
        if (leave) begin
          early.push_back(r);
          prio.push_back(0);
        end else begin
          competing.push_back(r);
          prio.push_back($urandom % 2);
        end
        send({216'd0, uop(op_add_imm(), 0, 0, leave ? 71 : 70, 0, 0, 1, i, r, prio[prio.size() - 1])});
        if (leave)
          void'(prio.pop_back());
      end
      count = early.size();
      wait_sent();
      announce(1, 71, {$urandom, $urandom});
      wait_done(early);
      send({216'd0, dest_only(72)});
    end else begin
      send({216'd0, dest_only(70)});
    end
    for (int i = 0; i < count; i++) begin
      int r;
      r = new_rob();
      competing.push_back(r);
      prio.push_back($urandom % 2);
      send({216'd0, uop(op_add_imm(), 0, 0, scramble ? 72 : 70, 0, 0, 1, 100 + i, r, prio[prio.size() - 1])});
    end
    wait_sent();
    ticks(6);
    announce_cycle = cycle;
    announce(0, 70, {$urandom, $urandom});
    if (scramble)
      announce(1, 72, {$urandom, $urandom});
    if (flip)
      void'(axi_write(ADDR_SELECT_POLICY, !policy));
    wait_done(competing, 1000);
    if (!flip) begin
      for (int pass = (policy ? 0 : 1); pass < 2; pass++)
        foreach (competing[i])
          if (!policy || prio[i] == (pass == 0))
            order.push_back(competing[i]);
      foreach (order[i])
        expect_value($sformatf("select order under policy %0d", policy), rob_done_cycle[order[i]],
                     announce_cycle + 8 + i);
    end
    write_register(ADDR_LANE_DISABLE, 0);
    drain();
    wait_axi_idle();
  endtask

  // ------------------------------------------------------------------
  // Every pair of queue entries adjacent in age

  // The entries of a lane are named by the order in which the empty lane takes them. While the lane
  // stays full, a refill steered in the cycle after a grant finds only the entry of that grant free,
  // so the bench knows which named entry holds each micro-op without looking inside. All four lanes
  // get the same micro-ops and grant in step, so one set of names serves them all.
  localparam int AGE_CLASSES = 4;
  localparam int AGE_ENTRIES = slice_model::QUEUE_ENTRIES;

  typedef struct {
    int rob;
    int cycle;
    int lane;
  } grant_check;

  // Loop bounds held in variables, so that the simulator keeps these loops as loops
  int         age_entries;
  int         age_classes;
  int         age_attempts;
  int         lane_count;

  grant_check grant_checks[$];
  int         age_order[AGE_ENTRIES];
  int         age_class[AGE_ENTRIES];
  int         age_next_class[AGE_ENTRIES];
  int         age_rob[4][AGE_ENTRIES];
  bit         age_adjacent[AGE_ENTRIES][AGE_ENTRIES];
  int         age_pairs;

  function automatic void check_grants();
    for (int i = grant_checks.size() - 1; i >= 0; i--) begin
      grant_check g;
      g = grant_checks[i];
      if (rob_done[g.rob]) begin
        expect_value("age sweep result cycle", rob_done_cycle[g.rob], g.cycle);
        expect_value("age sweep result lane", rob_lane[g.rob], g.lane);
        grant_checks.delete(i);
      end else if (cycle > g.cycle + 1) begin
        fail($sformatf("age sweep micro-op with reorder-buffer index %0d has no result in cycle %0d", g.rob,
                       g.cycle));
      end
    end
  endfunction

  function automatic int age_tag(int pass, int class_index);
    return 100 + AGE_CLASSES * (pass % 3) + class_index;
  endfunction

  function automatic bit age_lanes_full();
    for (int l = 0; l < lane_count; l++)
      if (model.queue[l].size() != AGE_ENTRIES)
        return 0;
    return 1;
  endfunction

  // Share the entries out among the classes of the next pass. Each entry, in age order, joins the
  // class whose latest entry it has not yet followed. The best of twenty random tries is kept and
  // the classes are released in a random order.
  function automatic void age_plan();
    int best;
    int order[AGE_CLASSES];
    best = -1;
    for (int attempt = 0; attempt < age_attempts; attempt++) begin
      int last[AGE_CLASSES];
      int chosen[AGE_ENTRIES];
      int score;
      score = 0;
      for (int c = 0; c < age_classes; c++)
        last[c] = -1;
      for (int i = 0; i < age_entries; i++) begin
        int e;
        int pick;
        int pick_weight;
        e = age_order[i];
        pick = 0;
        pick_weight = -1;
        for (int c = 0; c < age_classes; c++) begin
          int weight;
          if (last[c] < 0)
            weight = 50 + $urandom % 10;
          else if (!age_adjacent[last[c]][e])
            weight = 100 + $urandom % 90;
          else
            weight = $urandom % 90;
          if (weight > pick_weight) begin
            pick = c;
            pick_weight = weight;
          end
        end
        if (last[pick] >= 0 && !age_adjacent[last[pick]][e])
          score++;
        last[pick] = e;
        chosen[e] = pick;
      end
      if (score > best) begin
        best = score;
        age_next_class = chosen;
      end
    end
    for (int c = 0; c < age_classes; c++)
      order[c] = c;
    for (int c = age_classes - 1; c > 0; c--) begin
      int other;
      int held;
      other = $urandom % (c + 1);
      held = order[c];
      order[c] = order[other];
      order[other] = held;
    end
    for (int e = 0; e < age_entries; e++)
      age_next_class[e] = order[age_next_class[e]];
  endfunction

  // Queue the micro-ops of a pass behind the destination-only slots of its class tags. Refill k
  // takes the entry granted k-th, which is age_order[k] once the order has moved on.
  function automatic void age_send_generation(int pass, bit policy);
    bit [287:0] bundle;
    bit used[AGE_CLASSES];
    for (int c = 0; c < age_classes; c++)
      used[c] = 0;
    for (int e = 0; e < age_entries; e++)
      used[age_next_class[e]] = 1;
    bundle = 0;
    for (int c = 0; c < age_classes; c++)
      if (used[c])
        bundle[72*c +: 72] = dest_only(age_tag(pass, c));
    send(bundle);
    for (int k = 0; k < age_entries; k++) begin
      int e;
      e = age_order[k];
      bundle = 0;
      for (int l = 0; l < lane_count; l++) begin
        int r;
        r = new_rob();
        age_rob[l][e] = r;
        bundle[72*l +: 72] = uop(op_add_imm(), 0, $urandom, age_tag(pass, age_next_class[e]), 0, $urandom, 1,
                                 $urandom, r, policy ? 1'b1 : 1'($urandom));
      end
      send(bundle);
    end
  endfunction

  // Release the classes one after another, with an idle cycle between them for the load
  // reservation, and expect the grants of each class back to back in age order. The grant order
  // becomes the next age order, and the cycle of the last grant is returned.
  function automatic int age_release(int pass, int start);
    int next_order[$];
    int at;
    at = start;
    for (int c = 0; c < age_classes; c++) begin
      int members;
      int previous;
      members = 0;
      previous = -1;
      for (int i = 0; i < age_entries; i++) begin
        int e;
        e = age_order[i];
        if (age_class[e] != c)
          continue;
        for (int l = 0; l < lane_count; l++)
          grant_checks.push_back('{age_rob[l][e], at + 8 + members, l});
        if (previous >= 0 && !age_adjacent[previous][e]) begin
          age_adjacent[previous][e] = 1;
          age_pairs++;
        end
        previous = e;
        next_order.push_back(e);
        members++;
      end
      if (members > 0) begin
        announce(c % 2, age_tag(pass, c), {$urandom, $urandom}, at);
        at += members + 1;
      end
    end
    for (int i = 0; i < age_entries; i++)
      age_order[i] = next_order[i];
    return at + 1;
  endfunction

  // Fill every lane and release its micro-ops in passes until each entry has been granted right
  // after each other entry, with both requesting
  task automatic age_sweep(bit policy);
    int resume;
    int waited;
    write_register(ADDR_SELECT_POLICY, policy);
    drain();
    age_pairs = 0;
    for (int i = 0; i < age_entries; i++) begin
      age_order[i] = i;
      for (int j = 0; j < age_entries; j++)
        age_adjacent[i][j] = 0;
    end
    age_plan();
    age_class = age_next_class;
    age_send_generation(0, policy);
    resume = cycle;
    for (int pass = 0; ; pass++) begin
      int last_grant;
      while (cycle < resume || (pass == 0 && !age_lanes_full())) begin
        tick();
        check_grants();
      end
      last_grant = age_release(pass, cycle + 3);
      if (pass % 10 == 0)
        $display("age sweep under policy %0d, pass %0d, %0d of %0d ordered pairs adjacent", policy, pass, age_pairs,
                 AGE_ENTRIES * (AGE_ENTRIES - 1));
      if (age_pairs == AGE_ENTRIES * (AGE_ENTRIES - 1)) begin
        $display("age sweep under policy %0d complete after %0d passes", policy, pass + 1);
        break;
      end
      if (pass >= 150)
        fail("age sweep did not make every pair of entries adjacent");
      age_plan();
      age_send_generation(pass + 1, policy);
      age_class = age_next_class;
      resume = last_grant - 2;
    end
    waited = 0;
    while (grant_checks.size() > 0) begin
      tick();
      check_grants();
      waited++;
      if (waited > 100)
        fail("age sweep results missing");
    end
    drain();
  endtask

  // ------------------------------------------------------------------
  // Full lanes, entry reuse, destinations without dest valid, policies

  task automatic test_queue();
    watchdog_cycles = 12000;
    power_on();
    setup_constants();
    set_tags(0, 32);

    // Fill lane 0 behind four loads, then reuse each freed entry at once
    $display("lane 0 filled, freed entries reused at once");
    for (int rep = 0; rep < 2; rep++) begin
      int robs[$];
      int blocked[$];
      int next;
      bit [63:0] data[4];
      send({dest_only(63), dest_only(62), dest_only(61), dest_only(60)});
      for (int i = 0; i < slice_model::QUEUE_ENTRIES + 6; i++) begin
        bit [17:0] op;
        int r;
        r = new_rob();
        robs.push_back(r);
        blocked.push_back(r);
        op = random_op();
        op[13] = 1;
        op[11] = 0;
        if (op[17:16] == 1)
          op[10:9] = 0;
        send({216'd0, uop(op, 1, 64 + i, 60 + (i * 3 + rep) % 4, 0, 0, 1, $urandom, r, $urandom % 2)});
      end
      wait_sent();
      for (int c = 0; c < 4; c++)
        data[c] = {$urandom, $urandom};

      // Independent micro-ops keep arriving while the loads come back
      next = 0;
      for (int i = 0; i < 70; i++) begin
        int r;
        r = new_rob();
        robs.push_back(r);
        send({216'd0, uop(random_op() | 18'h02000, 0, $urandom, $urandom % 32, 1, 0, 1, $urandom, r,
                          $urandom % 2)});
        if (i == 4 || i == 20 || i == 28 || i == 45) begin
          announce(next % 2, 60 + (next + 2) % 4, data[next]);
          next++;
        end
        tick();
      end
      wait_sent();
      wait_done(robs);
      for (int i = 0; i < slice_model::QUEUE_ENTRIES; i++)
        expect_value("lane of a micro-op that filled lane 0", rob_lane[blocked[i]], 0);
      expect_value("lane of the first micro-op after lane 0 filled", rob_lane[blocked[slice_model::QUEUE_ENTRIES]], 1);
      drain();
      if (rep == 0) begin
        write_register(ADDR_SELECT_POLICY, 1);
      end else begin
        write_register(ADDR_SELECT_POLICY, 0);
      end
    end

    // Fill all four lanes and release their entries in scattered order
    $display("all lanes filled, entries released out of order");
    begin
      int robs[$];
      bit [63:0] data[8];
      send({dest_only(67), dest_only(66), dest_only(65), dest_only(64)});
      send({dest_only(71), dest_only(70), dest_only(69), dest_only(68)});
      for (int i = 0; i < slice_model::QUEUE_ENTRIES + 4; i++) begin
        bit [287:0] bundle;
        bundle = 0;
        for (int s = 0; s < 4; s++) begin
          bit [17:0] op;
          int r;
          r = new_rob();
          robs.push_back(r);
          op = random_op();
          op[13] = 1;
          op[11] = 0;
          if (op[17:16] == 1)
            op[10:9] = 0;
          bundle[72*s +: 72] = uop(op, 0, $urandom, 64 + ($urandom % 8), 0, 0, 1, $urandom, r, $urandom % 2);
        end
        send(bundle);
      end
      wait_sent();
      for (int i = 0; i < 8; i++)
        data[i] = {$urandom, $urandom};
      for (int i = 0; i < 8; i++) begin
        announce(i % 2, 64 + (i * 5) % 8, data[i]);
        for (int k = 0; k < 3 + $urandom % 8; k++) begin
          int r;
          r = new_rob();
          robs.push_back(r);
          send({216'd0, uop(random_op() | 18'h02000, 0, $urandom, $urandom % 32, 1, 0, 1, $urandom, r,
                            $urandom % 2)});
          tick();
        end
      end
      wait_sent();
      wait_done(robs, 1000);
      drain();
    end

    // Branch with dest valid 0 naming a register whose producer is in flight
    $display("destination field without dest valid");
    for (int rep = 0; rep < 3; rep++) begin
      int robs[$];
      int producer;
      int branch;
      int consumer;
      int reader;
      int extra;
      int announce_cycle;
      bit [17:0] compare;
      bit [63:0] data;
      data = {$urandom, $urandom};
      producer = new_rob();
      branch = new_rob();
      consumer = new_rob();
      robs.push_back(producer);
      robs.push_back(branch);
      robs.push_back(consumer);
      compare = {2'd3, 1'b0, 1'b0, 1'b0, 7'd0, 3'(rep), 1'b1, 2'd0};
      send({144'd0, uop(op_add_imm(), 1, 85, 66, 0, 0, 1, 20'h00042, producer), dest_only(66)});
      send({144'd0, uop(op_add_imm(), 1, 86, 85, 0, 0, 1, 20'h00001, consumer),
            uop(compare, 0, 85, rep, 1, rep + 1, 1, 0, branch)});
      wait_sent();
      ticks(12);
      announce_cycle = cycle;
      announce(rep % 2, 66, data);
      wait_done(robs);
      expect_value("branch completes before the live tag's producer", rob_done_cycle[branch] < announce_cycle, 1);
      expect_value("branch result dest valid", rob_word_dest_valid[branch], 0);
      expect_value("branch result dest tag", rob_word_dest[branch], 85);
      expect_value("producer of the live tag, result cycle", rob_done_cycle[producer], announce_cycle + 8);
      expect_value("consumer of the live tag, result cycle", rob_done_cycle[consumer], announce_cycle + 9);
      expect_data("consumer of the live tag, data", rob_data[consumer], data + 16'h0043);
      drain();

      // The live register keeps its value
      robs.delete();
      branch = new_rob();
      reader = new_rob();
      robs.push_back(branch);
      robs.push_back(reader);
      send({216'd0, uop({2'd3, 1'b0, 1'b0, 1'b1, 7'd0, 3'd6, 1'b1, 2'd0}, 0, 85, 0, 1, 0, 1, 0, branch)});
      extra = new_rob();
      robs.push_back(extra);
      send({216'd0, uop(op_add_imm(), 0, 85, 0, 1, 0, 1, 0, extra)});
      send({216'd0, uop(op_add_imm(), 1, 87, 85, 1, 0, 1, 0, reader)}, cycle + 12);
      wait_sent();
      wait_done(robs);
      expect_data("live register after micro-ops without dest valid", rob_data[reader], data + 16'h0042);
      drain();
    end

    // Priority select against oldest first, over a full lane
    $display("priority and oldest-first select");
    for (int rep = 0; rep < 5; rep++)
      select_competition(rep % 2, rep >= 2, rep == 4);
    for (int lane = 0; lane < 4; lane++)
      for (int policy = 0; policy < 2; policy++)
        select_competition(policy, 1, 0, lane);
    for (int policy = 0; policy < 2; policy++)
      age_sweep(policy);
    write_register(ADDR_SELECT_POLICY, 0);

    // Random traffic that keeps lanes full
    $display("random traffic with full lanes");
    generator_percent_load = 10;
    generator_percent_dependent = 90;
    generator_percent_prio = 30;
    generator_load_delay = 40;
    lsu_random = 1;
    lsu_percent = 10;
    generator_on = 1;
    write_register(ADDR_SELECT_POLICY, 1);
    ticks(500);
    write_register(ADDR_SELECT_POLICY, 0);
    ticks(100);
    generator_on = 0;
  endtask

  // ------------------------------------------------------------------
  // Lane disables and select policies through AXI

  // Steer single micro-ops while LANE_DISABLE changes, and check each lane
  task automatic disable_step(bit [3:0] from_mask, bit [3:0] to_mask);
    int robs[$];
    axi_transfer x;
    int first_lane_before;
    int first_lane_after;
    for (int l = 3; l >= 0; l--) begin
      if (!from_mask[l])
        first_lane_before = l;
      if (!to_mask[l])
        first_lane_after = l;
    end
    x = axi_write(ADDR_LANE_DISABLE, to_mask);
    for (int i = 0; i < 12; i++) begin
      int r;
      r = new_rob();
      robs.push_back(r);
      send({216'd0, uop(op_add_imm(1), 0, 0, 0, 1, 0, 1, i, r)});
      tick();
    end
    wait_sent();
    wait_axi(x);
    wait_done(robs);
    foreach (robs[i]) begin
      int steer;
      steer = rob_sent_cycle[robs[i]] + 2;
      expect_value($sformatf("lane of a micro-op steered %0d cycles after the write", steer - x.addr_edge),
                   rob_lane[robs[i]], (steer <= x.addr_edge) ? first_lane_before : first_lane_after);
    end
  endtask

  task automatic test_lanes();
    watchdog_cycles = 6000;
    power_on();
    setup_constants();
    set_tags(0, 32);

    // Exact cycle from which steering uses a new disable
    $display("lane disable timing");
    disable_step(4'h0, 4'h1);
    disable_step(4'h1, 4'h3);
    disable_step(4'h3, 4'h0);
    drain();

    // Mid-traffic disables
    generator_percent_load = 15;
    generator_percent_dependent = 60;
    generator_percent_prio = 30;
    generator_load_delay = 6;
    lsu_random = 1;
    lsu_percent = 60;
    generator_on = 1;
    ticks(60);
    $display("lane 1 disabled");
    write_register(ADDR_LANE_DISABLE, 32'h2);
    ticks(60);
    $display("lanes 2 and 3 disabled while loads return");
    generator_percent_load = 30;
    write_register(ADDR_LANE_DISABLE, 32'hC);
    ticks(80);
    $display("all lanes disabled");
    write_register(ADDR_LANE_DISABLE, 32'hF);
    ticks(40);
    read_counters();
    $display("all lanes enabled again");
    write_register(ADDR_LANE_DISABLE, 32'h0);
    ticks(60);
    $display("priority select under traffic");
    generator_percent_load = 15;
    write_register(ADDR_SELECT_POLICY, 32'h1);
    ticks(80);

    // Random configuration changes
    $display("random configuration changes");
    for (int i = 0; i < 24; i++) begin
      bit [3:0] mask;
      mask = ($urandom % 3 == 0) ? 4'h0 : 4'($urandom);
      void'(axi_write(ADDR_LANE_DISABLE, mask));
      if ($urandom % 2)
        void'(axi_write(ADDR_SELECT_POLICY, $urandom % 2));
      if ($urandom % 3 == 0)
        void'(axi_read(ADDR_ISSUE_COUNT + 4 * ($urandom % 8)));
      ticks(10 + $urandom % 40);
    end
    wait_axi_idle();
    write_register(ADDR_LANE_DISABLE, 0);
    write_register(ADDR_SELECT_POLICY, 0);
    ticks(40);
    generator_on = 0;
  endtask

  // ------------------------------------------------------------------
  // Select policy change in mid-traffic

  // Every lane holds rows of its own behind one load. Each bundle gives a lane either a row or a
  // ready filler that leaves at once, so the lanes differ in prio pattern, row count and the ages
  // of their rows. Released together, each lane grants one row a cycle. The rows are drawn again
  // until the two policies pick different rows in every lane in the cycles that begin at X, X+1
  // and X+2, and no two lanes grant their rows in the same order. A lane that selects by the wrong
  // policy in one of those cycles, or by another lane's rows or policy, then misses a result cycle.
  localparam int SWITCH_BUNDLES = 16;
  localparam int SWITCH_ATTEMPTS = 500;

  // Replay a lane's grants from the prio bits of its rows in age order, with the new policy from
  // grant new_from on. Mark each grant at which the two policies pick different rows.
  function automatic void switch_replay(bit row_prio[$], bit from_policy, int new_from, ref int order[$],
                                        ref bit differs[$]);
    int left[$];
    order.delete();
    differs.delete();
    foreach (row_prio[i])
      left.push_back(i);
    for (int g = 0; left.size() > 0; g++) begin
      int oldest_prio;
      int choice;
      bit policy;
      oldest_prio = -1;
      foreach (left[i])
        if (oldest_prio < 0 && row_prio[left[i]])
          oldest_prio = i;
      policy = (g >= new_from) ? !from_policy : from_policy;
      choice = (policy && oldest_prio >= 0) ? oldest_prio : 0;
      differs.push_back(oldest_prio > 0);
      order.push_back(left[choice]);
      left.delete(choice);
    end
  endfunction

  // Land a SELECT_POLICY write at edge X one or two cycles after the first grant, and check every
  // grant against the policy that the lanes use in its cycle: the old one up to the cycle that
  // begins at X+1 and the new one from X+2
  task automatic policy_switch(bit from_policy, int edge_offset);
    int robs[$];
    int row_of[SWITCH_BUNDLES][4];
    bit lane_prio[4][$];
    int lane_order[4][$];
    int row_robs[4][$];
    int new_from;
    int attempt;
    bit fits;
    int tag;
    int announce_cycle;
    int first_grant;
    int switch_edge;
    bit saved_lsu;
    axi_transfer w;

    // Start from the old policy with empty lanes, and keep the load for the bench alone
    write_register(ADDR_SELECT_POLICY, from_policy);
    drain();
    wait_axi_idle();
    saved_lsu = lsu_random;
    lsu_random = 0;

    // Draw the rows of every lane
    new_from = edge_offset + 2;
    attempt = 0;
    do begin
      attempt++;
      if (attempt > SWITCH_ATTEMPTS)
        fail("no draw of rows tells the policies apart in every lane");
      for (int lane = 0; lane < 4; lane++) begin
        int order[$];
        bit differs[$];
        lane_prio[lane].delete();
        for (int b = 0; b < SWITCH_BUNDLES; b++) begin
          row_of[b][lane] = -1;
          if ($urandom % 4 != 0) begin
            row_of[b][lane] = lane_prio[lane].size();
            lane_prio[lane].push_back($urandom % 2);
          end
        end

        // Keep prio off the rows that stay oldest around the change, without which the policies
        // rarely differ in all three cycles
        if (from_policy == 0) begin
          for (int row = new_from - 2; row <= new_from; row++)
            if (row < lane_prio[lane].size())
              lane_prio[lane][row] = 0;
        end else if (lane_prio[lane].size() > 0) begin
          lane_prio[lane][0] = 0;
        end
        switch_replay(lane_prio[lane], from_policy, new_from, order, differs);
        lane_order[lane] = order;
        fits = lane == 0 || fits;
        if (differs.size() <= new_from)
          fits = 0;
        else
          for (int g = new_from - 2; g <= new_from; g++)
            if (!differs[g])
              fits = 0;
      end

      // Compare the grant orders of every pair of lanes over the rows that both hold
      for (int first = 0; first < 4; first++)
        for (int second = first + 1; second < 4; second++) begin
          bit same;
          same = 1;
          for (int g = 0; g < lane_order[first].size() && g < lane_order[second].size(); g++)
            if (lane_order[first][g] != lane_order[second][g])
              same = 0;
          if (same)
            fits = 0;
        end
    end while (!fits);

    // Queue the rows behind a load
    tag = take_free_tag();
    if (tag < 0)
      fail("no free tag for the policy change");
    send({216'd0, dest_only(tag)});
    for (int lane = 0; lane < 4; lane++)
      row_robs[lane].delete();
    for (int b = 0; b < SWITCH_BUNDLES; b++) begin
      bit [287:0] bundle;
      for (int lane = 0; lane < 4; lane++) begin
        int row;
        row = row_of[b][lane];
        if (row < 0) begin
          bundle[72*lane +: 72] = filler(robs);
        end else begin
          int r;
          r = new_rob();
          robs.push_back(r);
          row_robs[lane].push_back(r);
          bundle[72*lane +: 72] = uop(op_add_imm(), 0, 0, tag, 0, 0, 1, 20'(64 * b + lane), r,
                                      lane_prio[lane][row]);
        end
      end
      send(bundle);
    end
    wait_sent();
    ticks(6);

    // Release the rows so that the write's edge, an AXI edge, falls the chosen cycles into the grants
    announce_cycle = cycle + 2;
    if ((announce_cycle + 3 + edge_offset) % 2 != 0)
      announce_cycle++;
    first_grant = announce_cycle + 3;
    switch_edge = first_grant + edge_offset;
    announce(0, tag, {$urandom, $urandom}, announce_cycle);
    w = axi_write_at(ADDR_SELECT_POLICY, !from_policy, switch_edge);
    wait_done(robs);
    wait_axi(w);
    expect_handshake(w, switch_edge, 0);

    // Check each lane's grants against its replay
    for (int lane = 0; lane < 4; lane++) begin
      string pattern;
      pattern = "";
      foreach (lane_prio[lane][row])
        pattern = {pattern, lane_prio[lane][row] ? "1" : "0"};
      $display("policy %0d to %0d at edge %0d, lane %0d: prio %s, rows %0d and %0d granted in cycles %0d and %0d",
               from_policy, !from_policy, switch_edge, lane, pattern, lane_order[lane][new_from - 1],
               lane_order[lane][new_from], switch_edge + 1, switch_edge + 2);
      foreach (lane_order[lane][g]) begin
        int r;
        r = row_robs[lane][lane_order[lane][g]];
        expect_value($sformatf("lane of row %0d", lane_order[lane][g]), rob_lane[r], lane);
        expect_value($sformatf("result cycle of row %0d in lane %0d, policy %0d to %0d at edge %0d",
                               lane_order[lane][g], lane, from_policy, !from_policy, switch_edge),
                     rob_done_cycle[r], first_grant + g + 5);
      end
    end
    lsu_random = saved_lsu;
  endtask

  // Both directions, with the write one and two cycles into the grants
  task automatic policy_changes();
    for (int from_policy = 0; from_policy < 2; from_policy++)
      for (int offset = 1; offset <= 2; offset++)
        policy_switch(from_policy, offset);
    write_register(ADDR_SELECT_POLICY, 0);
    drain();
  endtask

  // Select policy changes alone, for short runs and the bench's fault cases
  task automatic test_policy();
    watchdog_cycles = 3000;
    power_on();
    policy_changes();
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite registers

  task automatic test_axi();
    bit [31:0] data;
    bit [1:0] resp;
    bit [11:0] unmapped[8];
    axi_transfer w;
    axi_transfer r;
    watchdog_cycles = 6000;
    power_on();
    setup_constants();
    set_tags(0, 32);
    generator_percent_send = 50;
    generator_percent_load = 10;
    generator_percent_prio = 20;
    lsu_random = 1;
    lsu_percent = 50;
    generator_on = 1;

    $display("registers after reset");
    read_register(ADDR_LANE_DISABLE, data, resp);
    expect_value("LANE_DISABLE after reset", data, 0);
    read_register(ADDR_SELECT_POLICY, data, resp);
    expect_value("SELECT_POLICY after reset", data, 0);
    read_counters();

    $display("configuration registers");
    write_register(ADDR_LANE_DISABLE, 32'hFFFF_FFF5);
    read_register(ADDR_LANE_DISABLE, data, resp);
    expect_value("LANE_DISABLE after writing all ones above lane bits", data, 5);
    expect_value("LANE_DISABLE read response", resp, 0);
    write_register(ADDR_SELECT_POLICY, 32'hFFFF_FFFF);
    read_register(ADDR_SELECT_POLICY, data, resp);
    expect_value("SELECT_POLICY after writing all ones", data, 1);
    write_register(ADDR_SELECT_POLICY, 0);
    write_register(ADDR_LANE_DISABLE, 0);

    $display("byte strobes");
    w = axi_write(ADDR_LANE_DISABLE, 32'h3, 4'hE);
    wait_axi(w);
    read_register(ADDR_LANE_DISABLE, data, resp);
    expect_value("LANE_DISABLE after a write without byte 0", data, 0);
    w = axi_write(ADDR_LANE_DISABLE, 32'hFFFF_FF03, 4'h1);
    wait_axi(w);
    read_register(ADDR_LANE_DISABLE, data, resp);
    expect_value("LANE_DISABLE after a byte 0 write", data, 3);
    write_register(ADDR_LANE_DISABLE, 0);
    for (int i = 0; i < 8; i++) begin
      w = axi_write(ADDR_ISSUE_COUNT + 4 * i, {$urandom}, 4'($urandom));
      wait_axi(w);
      read_register(ADDR_ISSUE_COUNT + 4 * i, data, resp);
    end

    $display("byte strobes on every register");
    for (int i = 0; i < 10; i++) begin
      bit [11:0] addr;
      bit [3:0] strobes[10];
      strobes = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h6, 4'h9, 4'hE, 4'h7, 4'hF};
      addr = (i < 8) ? ADDR_ISSUE_COUNT + 4 * i : (i == 8) ? ADDR_LANE_DISABLE : ADDR_SELECT_POLICY;
      foreach (strobes[k]) begin
        w = axi_write(addr, $urandom, strobes[k]);
        wait_axi(w);
        expect_value("write response with byte strobes", w.resp, 0);
        read_register(addr, data, resp);
      end
    end
    write_register(ADDR_LANE_DISABLE, 0);
    write_register(ADDR_SELECT_POLICY, 0);

    $display("every counter written and read");
    for (int i = 0; i < 8; i++) begin
      write_register(ADDR_ISSUE_COUNT + 4 * i, 32'h1000 * i + ($urandom % 256));
      read_register(ADDR_ISSUE_COUNT + 4 * i, data, resp);
      expect_value("counter read response", resp, 0);
    end

    $display("unmapped addresses");
    unmapped = '{12'h008, 12'h00C, 12'h038, 12'h034, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, resp);
      expect_value($sformatf("read response at %h", unmapped[i]), resp, 2);
      expect_value($sformatf("read data at %h", unmapped[i]), data, 0);
      w = axi_write(unmapped[i], 32'hFFFF_FFFF);
      wait_axi(w);
      expect_value($sformatf("write response at %h", unmapped[i]), w.resp, 2);
      w = axi_write(unmapped[i] | (i % 4), 32'hFFFF_FFFF, 4'hF, 0, 1 + i % 3);
      wait_axi(w);
      expect_value($sformatf("write response at %h, address first", unmapped[i]), w.resp, 2);
      w = axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 1 + i % 3, 0);
      wait_axi(w);
      expect_value($sformatf("write response at %h, data first", unmapped[i]), w.resp, 2);
    end
    for (int i = 0; i < 12; i++) begin
      w = axi_write(12'h001 + 4 * i + (i % 3), 32'hFFFF_FFFF, 4'hF, i % 2, (i + 1) % 2 + i % 3);
      wait_axi(w);
      expect_value("write response at an unaligned address, split handshakes", w.resp, 2);
    end
    read_register(ADDR_LANE_DISABLE, data, resp);
    expect_value("LANE_DISABLE after unmapped writes", data, 0);
    read_register(ADDR_SELECT_POLICY, data, resp);
    expect_value("SELECT_POLICY after unmapped writes", data, 0);
    read_counters();

    $display("addresses with bits 1:0 set");
    write_register(ADDR_LANE_DISABLE, 32'h6);
    for (int low = 1; low < 4; low++) begin
      w = axi_write(ADDR_LANE_DISABLE + low, 32'h9);
      wait_axi(w);
      expect_value("write response with address bits 1:0 set", w.resp, 2);
      read_register(ADDR_LANE_DISABLE + low, data, resp);
      expect_value("read response with address bits 1:0 set", resp, 2);
      expect_value("read data with address bits 1:0 set", data, 0);
      w = axi_write(ADDR_CYCLE_COUNT + low, 32'h0);
      wait_axi(w);
      expect_value("counter write response with address bits 1:0 set", w.resp, 2);
    end
    read_register(ADDR_LANE_DISABLE, data, resp);
    expect_value("LANE_DISABLE after writes to unaligned addresses", data, 6);
    write_register(ADDR_LANE_DISABLE, 0);
    read_counters();

    $display("address before data and data before address");
    for (int delay = 1; delay <= 3; delay++) begin
      w = axi_write(ADDR_LANE_DISABLE, delay, 4'hF, 0, delay);
      wait_axi(w);
      read_register(ADDR_LANE_DISABLE, data, resp);
      expect_value("LANE_DISABLE after address before data", data, delay);
      w = axi_write(ADDR_LANE_DISABLE, 4 + delay, 4'hF, delay, 0);
      wait_axi(w);
      read_register(ADDR_LANE_DISABLE, data, resp);
      expect_value("LANE_DISABLE after data before address", data, 4 + delay);
      w = axi_write(ADDR_ISSUE_COUNT + 4 * delay, 32'h100, 4'hF, delay, 0);
      wait_axi(w);
      w = axi_write(ADDR_LOAD_COUNT, 32'h200, 4'hF, 0, delay);
      wait_axi(w);
      read_counters();
    end
    write_register(ADDR_LANE_DISABLE, 0);

    $display("read and write of one register at one edge");
    for (int i = 0; i < 6; i++) begin
      bit [11:0] addr;
      bit [31:0] old_value;
      addr = (i == 0) ? ADDR_LANE_DISABLE : (i == 1) ? ADDR_SELECT_POLICY :
             (i == 2) ? ADDR_CYCLE_COUNT : ADDR_ISSUE_COUNT + 4 * (i - 3);
      if (i < 2)
        read_register(addr, old_value, resp);
      wait_axi_idle();
      w = axi_write(addr, (i == 0) ? 32'h9 : 32'h1);
      r = axi_read(addr);
      wait_axi(w);
      wait_axi(r);
      expect_value("read and write at one edge", r.addr_edge, w.addr_edge);
      if (i < 2)
        expect_value("read at the write's edge returns the old value", r.read_data, old_value);
    end
    write_register(ADDR_LANE_DISABLE, 0);
    write_register(ADDR_SELECT_POLICY, 0);

    $display("counter write against an increment");
    generator_percent_send = 100;
    for (int i = 0; i < 8; i++) begin
      w = axi_write((i % 2) ? ADDR_CYCLE_COUNT : ADDR_ISSUE_COUNT + 4 * ($urandom % 4), 32'd100 * i);
      wait_axi(w);
      ticks($urandom % 6);
      r = axi_read((i % 2) ? ADDR_CYCLE_COUNT : ADDR_STALL_COUNT);
      wait_axi(r);
      if (i % 2)
        expect_value("CYCLE_COUNT after a write", r.read_data, 100 * i + r.addr_edge - w.addr_edge - 2);
    end
    read_counters();

    $display("back-pressure on BREADY and RREADY");
    for (int delay = 1; delay <= 6; delay++) begin
      void'(axi_write(ADDR_LANE_DISABLE, delay % 4, 4'hF, 0, 0, delay));
      void'(axi_write(ADDR_SELECT_POLICY, delay % 2, 4'hF, 0, 0, 6 - delay));
      void'(axi_read(ADDR_LANE_DISABLE, 0, delay));
      void'(axi_read(ADDR_CYCLE_COUNT, 0, 7 - delay));
      void'(axi_read(ADDR_SELECT_POLICY, 0, 0));
      wait_axi_idle();
    end
    write_register(ADDR_LANE_DISABLE, 0);
    write_register(ADDR_SELECT_POLICY, 0);

    $display("counter wrap");
    write_register(ADDR_CYCLE_COUNT, 32'hFFFF_FFF0);
    write_register(ADDR_ISSUE_COUNT, 32'hFFFF_FFFE);
    ticks(40);
    read_register(ADDR_CYCLE_COUNT, data, resp);
    if (data > 32'h100)
      fail($sformatf("CYCLE_COUNT did not wrap, reads %h", data));
    read_counters();

    $display("select policy change in mid-traffic");
    generator_on = 0;
    policy_changes();
  endtask

  // ------------------------------------------------------------------
  // BLOCK_ID

  // Name a layout revision by its letter
  function automatic string revision_text(int revision);
    if (revision == 10)
      return "A";
    if (revision == 11)
      return "B";
    if (revision == 12)
      return "C";
    return $sformatf("%0h (not A, B or C)", revision);
  endfunction

  function automatic string block_id_text(bit [31:0] value);
    return $sformatf("block code %h, revision %s, major %0d, minor %0d", value[31:16], revision_text(value[15:12]),
                     value[11:8], value[7:0]);
  endfunction

  function automatic void expect_block_id(string what, axi_transfer x);
    expect_value({what, ", response"}, x.resp, 0);
    expect_data(what, x.read_data, slice_model::BLOCK_ID);
  endfunction

  // Compare both configuration registers with the values last written
  task automatic expect_config(string what, bit [3:0] lane_disable, bit policy);
    bit [31:0] data;
    bit [1:0] resp;
    read_register(ADDR_LANE_DISABLE, data, resp);
    expect_value({"LANE_DISABLE ", what}, data, lane_disable);
    read_register(ADDR_SELECT_POLICY, data, resp);
    expect_value({"SELECT_POLICY ", what}, data, policy);
  endtask

  // Write BLOCK_ID so that the write takes effect at the given edge: both handshakes there, the
  // address four cycles ahead or the data four cycles ahead
  function automatic axi_transfer block_id_write_at(int edge_number, int split, bit [31:0] data, bit [3:0] strobe);
    if (split == 1)
      return axi_write_split(ADDR_BLOCK_ID, data, strobe, edge_number - 4, edge_number);
    if (split == 2)
      return axi_write_split(ADDR_BLOCK_ID, data, strobe, edge_number, edge_number - 4);
    return axi_write_at(ADDR_BLOCK_ID, data, edge_number, strobe);
  endfunction

  function automatic void expect_write_edge(axi_transfer x, int edge_number, int split);
    expect_value("write address handshake", x.addr_edge, (split == 1) ? edge_number - 4 : edge_number);
    expect_value("write data handshake", x.data_edge, (split == 2) ? edge_number - 4 : edge_number);
    expect_value("write response", x.resp, 0);
  endfunction

  task automatic test_block_id();
    bit [31:0] data;
    bit [1:0] resp;
    bit [31:0] values[8];
    bit [11:0] neighbours[12];
    bit [3:0] disable_value;
    bit policy_value;
    int release_edge;
    int low_edge;
    int edge_number;
    int start_cycle;
    axi_transfer w;
    axi_transfer r;
    axi_transfer reads[$];
    axi_transfer writes[$];
    watchdog_cycles = 9000;
    power_on();

    $display("BLOCK_ID after power-on, expecting %h for revision %s, minor %0d", slice_model::BLOCK_ID,
             revision_text(slice_model::REVISION), slice_model::MINOR);
    read_register(ADDR_BLOCK_ID, data, resp);
    $display("BLOCK_ID reads %h: %s", data, block_id_text(data));
    expect_value("BLOCK_ID after power-on, response", resp, 0);
    expect_data("BLOCK_ID after power-on", data, slice_model::BLOCK_ID);

    // Start the workload's traffic
    setup_constants();
    set_tags(0, 32);
    generator_workload = 1;
    generator_slots = 4;
    generator_percent_send = 100;
    generator_percent_gap = 0;
    generator_percent_load = 0;
    generator_percent_dependent = 70;
    generator_percent_dest_invalid = 3;
    generator_percent_prio = 20;
    generator_on = 1;
    ticks(150);

    $display("BLOCK_ID reads under the workload");
    window_words = 0;
    window_open = 1;
    start_cycle = cycle;
    for (int i = 0; i < 24; i++) begin
      r = axi_read(ADDR_BLOCK_ID, $urandom % 3, $urandom % 4);
      if (i % 3 == 0)
        void'(axi_read(ADDR_ISSUE_COUNT + 4 * ($urandom % 8)));
      wait_axi(r);
      expect_block_id("BLOCK_ID under the workload", r);
    end
    wait_axi_idle();
    window_open = 0;
    $display("%0d result words in the %0d cycles of the reads", window_words, cycle - start_cycle);

    // Go on with loads
    generator_workload = 0;
    generator_percent_gap = 10;
    generator_percent_load = 10;
    generator_percent_dependent = 60;
    lsu_random = 1;
    lsu_percent = 60;
    for (int i = 0; i < 8; i++) begin
      r = axi_read(ADDR_BLOCK_ID, 0, $urandom % 3);
      wait_axi(r);
      expect_block_id("BLOCK_ID during traffic with loads", r);
      ticks($urandom % 20);
    end

    // Check that writes leave BLOCK_ID, the configuration and the counters as they were. The
    // model checks every counter read.
    $display("BLOCK_ID writes with every data pattern and byte strobe");
    values = '{32'h0, 32'hFFFF_FFFF, ~slice_model::BLOCK_ID, slice_model::BLOCK_ID, 32'h0000_0009,
               32'h0000_0006, 32'hA5A5_5A5A, 32'h0};
    values[7] = $urandom;
    for (int round = 0; round < 2; round++) begin
      disable_value = round ? 4'h9 : 4'h6;
      policy_value = !round;
      write_register(ADDR_LANE_DISABLE, disable_value);
      write_register(ADDR_SELECT_POLICY, policy_value);
      foreach (values[k]) begin
        w = axi_write(ADDR_BLOCK_ID, values[k]);
        wait_axi(w);
        expect_value("BLOCK_ID write response, full strobes", w.resp, 0);
      end
      expect_config("after full BLOCK_ID writes", disable_value, policy_value);
      for (int strobe = 0; strobe < 16; strobe++) begin
        w = axi_write(ADDR_BLOCK_ID, values[(strobe + round) % 8], strobe, (strobe % 3 == 1) ? 2 : 0,
                      (strobe % 3 == 2) ? 2 : 0, strobe % 4);
        wait_axi(w);
        expect_value($sformatf("BLOCK_ID write response, strobes %h", strobe), w.resp, 0);
        r = axi_read(ADDR_BLOCK_ID);
        wait_axi(r);
        expect_block_id($sformatf("BLOCK_ID after a write with strobes %h", strobe), r);
        if (strobe % 4 == 3)
          expect_config("after partial BLOCK_ID writes", disable_value, policy_value);
      end
      read_counters();
    end

    $display("BLOCK_ID read and write at one edge");
    for (int i = 0; i < 6; i++) begin
      wait_axi_idle();
      edge_number = axi_edge_ahead(8);
      w = block_id_write_at(edge_number, i % 3, values[i], (i < 3) ? 4'hF : 4'($urandom));
      r = axi_read_at(ADDR_BLOCK_ID, edge_number);
      wait_axi_idle();
      expect_write_edge(w, edge_number, i % 3);
      expect_value("BLOCK_ID read at the write's edge, handshake", r.addr_edge, edge_number);
      expect_block_id("BLOCK_ID read at the write's edge", r);
    end

    $display("BLOCK_ID write against a read of another register at one edge");
    for (int i = 0; i < 12; i++) begin
      bit [11:0] addr;
      addr = (i % 4 == 0) ? ADDR_LANE_DISABLE : (i % 4 == 1) ? ADDR_SELECT_POLICY :
             (i % 4 == 2) ? ADDR_CYCLE_COUNT : ADDR_ISSUE_COUNT + 4 * ($urandom % 7);
      wait_axi_idle();
      edge_number = axi_edge_ahead(8);
      w = block_id_write_at(edge_number, i % 3, values[(i + 1) % 8], 4'hF);
      r = axi_read_at(addr, edge_number);
      wait_axi_idle();
      expect_write_edge(w, edge_number, i % 3);
      expect_handshake(r, edge_number, 0);
      if (i % 4 == 0)
        expect_value("LANE_DISABLE read at a BLOCK_ID write's edge", r.read_data, disable_value);
      if (i % 4 == 1)
        expect_value("SELECT_POLICY read at a BLOCK_ID write's edge", r.read_data, policy_value);
    end

    $display("BLOCK_ID read against a write of another register at one edge");

    // Start from the complement of BLOCK_ID's low bits, so that every write changes its register
    write_register(ADDR_LANE_DISABLE, ~slice_model::BLOCK_ID[3:0]);
    write_register(ADDR_SELECT_POLICY, !slice_model::BLOCK_ID[0]);
    for (int i = 0; i < 4; i++) begin
      bit [11:0] addr;
      addr = (i == 0) ? ADDR_LANE_DISABLE : (i == 1) ? ADDR_SELECT_POLICY : (i == 2) ? ADDR_CYCLE_COUNT :
             ADDR_STALL_COUNT;
      wait_axi_idle();
      edge_number = axi_edge_ahead(8);
      w = axi_write_at(addr, slice_model::BLOCK_ID, edge_number);
      r = axi_read_at(ADDR_BLOCK_ID, edge_number);
      wait_axi_idle();
      expect_handshake(w, edge_number, 0);
      expect_handshake(r, edge_number, 0);
      expect_block_id("BLOCK_ID read at another register's write", r);
    end
    disable_value = slice_model::BLOCK_ID[3:0];
    policy_value = slice_model::BLOCK_ID[0];
    expect_config("after writes of BLOCK_ID's value", disable_value, policy_value);

    $display("addresses around BLOCK_ID");
    neighbours = '{12'h031, 12'h032, 12'h033, 12'h034, 12'h038, 12'h03C, 12'h070, 12'h0B0, 12'h130, 12'h230,
                   12'h430, 12'h830};
    foreach (neighbours[i]) begin
      read_register(neighbours[i], data, resp);
      expect_value($sformatf("read response at %h", neighbours[i]), resp, 2);
      expect_value($sformatf("read data at %h", neighbours[i]), data, 0);
      w = axi_write(neighbours[i], 32'hFFFF_FFFF);
      wait_axi(w);
      expect_value($sformatf("write response at %h", neighbours[i]), w.resp, 2);
    end
    expect_config("after writes around BLOCK_ID", disable_value, policy_value);
    read_counters();

    $display("BLOCK_ID after an AXI reset");
    write_register(ADDR_LANE_DISABLE, 0);
    write_register(ADDR_SELECT_POLICY, 0);
    axi_reset(4, release_edge);
    r = axi_read_at(ADDR_BLOCK_ID, release_edge + 2);
    w = axi_write_at(ADDR_BLOCK_ID, 32'h0, release_edge + 2, 4'hF);
    wait_axi_idle();
    expect_handshake(r, release_edge + 4, 0);
    expect_handshake(w, release_edge + 4, 0);
    expect_block_id("BLOCK_ID at the first edge after an AXI reset", r);
    read_register(ADDR_BLOCK_ID, data, resp);
    expect_data("BLOCK_ID after a write at the first edge", data, slice_model::BLOCK_ID);

    // Read and write BLOCK_ID every four cycles from a core reset's assertion to past edge 8
    $display("BLOCK_ID through a core reset");
    wait_axi_idle();
    generator_on = 0;
    lsu_random = 0;
    while ((cycle + 1) % 2 != 0)
      tick();
    low_edge = cycle + 5;
    reads.delete();
    writes.delete();
    for (int k = 0; k < 9; k++) begin
      reads.push_back(axi_read_at(ADDR_BLOCK_ID, low_edge + 4 * k));
      writes.push_back(axi_write_at(ADDR_BLOCK_ID, values[k % 8], low_edge + 4 * k, 4'($urandom)));
    end
    ticks(4);
    if (cycle + 1 != low_edge)
      fail("bench reset timing");
    core_reset(12, 0);
    queue_tags(generator_constant_first, generator_constant_count);
    queue_tags(0, 32);
    wait_axi_idle();
    foreach (reads[k]) begin
      expect_handshake(reads[k], low_edge + 4 * k, 0);
      expect_block_id($sformatf("BLOCK_ID %0d cycles after the core reset's assertion", 4 * k), reads[k]);
      expect_handshake(writes[k], low_edge + 4 * k, 0);
    end
    wait_sent();
    drain();

    // Restart traffic after the reset
    lsu_random = 1;
    generator_on = 1;
    for (int i = 0; i < 8; i++) begin
      r = axi_read(ADDR_BLOCK_ID, 0, $urandom % 3);
      wait_axi(r);
      expect_block_id("BLOCK_ID during traffic after the core reset", r);
      ticks($urandom % 20);
    end
    read_counters();
    generator_on = 0;
  endtask

  // ------------------------------------------------------------------
  // Core reset alone

  // Queue constant writes without waiting for them
  function automatic void queue_tags(int first, int count);
    int t;
    t = first;
    while (t < first + count) begin
      bit [287:0] bundle;
      bundle = 0;
      for (int s = 0; s < 4 && t < first + count; s++) begin
        bit [19:0] value;
        value = $urandom;
        bundle[72*s +: 72] = uop(op_add_imm(1), 1, t, 0, 1, 0, 1, value, new_rob());
        known[t] = sign20(value);
        t++;
      end
      send(bundle, -1, 1);
    end
  endfunction

  // Assert the core reset in mid-traffic, with counter and configuration accesses around it
  task automatic core_reset_with_accesses(int low_cycles, int delay, int parity);
    int low_edge;
    int release_edge;
    int in_reset_edge;
    int late_edge;
    int normal_edge;
    int free_edge;
    int base;
    axi_transfer free_read;
    axi_transfer config_write;
    axi_transfer counter_read;
    axi_transfer counter_write;
    axi_transfer late_write;
    axi_transfer normal_read;
    wait_axi_idle();
    while ((cycle + 1) % 2 != parity)
      tick();
    low_edge = cycle + 1;
    release_edge = low_edge + low_cycles;
    in_reset_edge = low_edge + 4 + (low_edge % 2);
    late_edge = release_edge + 3 - ((release_edge + 3) % 2);
    free_edge = in_reset_edge + 4;
    normal_edge = release_edge + 8 + (release_edge % 2);
    if (normal_edge < free_edge + 4)
      normal_edge = free_edge + 4;
    counter_read = axi_read_at(ADDR_CYCLE_COUNT, in_reset_edge);
    if (late_edge - in_reset_edge >= 8) begin
      counter_write = axi_write_at(ADDR_ISSUE_COUNT + 4, 32'h5555, in_reset_edge);
      config_write = axi_write_at(ADDR_SELECT_POLICY, 32'h1, in_reset_edge + 4);
    end else begin
      config_write = axi_write_at(ADDR_SELECT_POLICY, 32'h1, in_reset_edge - 2);
    end
    late_write = axi_write_at(ADDR_STALL_COUNT, 32'h7777, late_edge);
    if (free_edge >= release_edge + 4)
      free_read = axi_read_at(ADDR_CYCLE_COUNT, free_edge);
    normal_read = axi_read_at(ADDR_CYCLE_COUNT, normal_edge);
    $display("core reset of %0d cycles from edge %0d, dispatcher %0d cycles late", low_cycles, low_edge, delay);
    generator_on = 0;
    lsu_random = 0;
    core_reset(low_cycles, delay);
    base = cycle + 1;
    if (base != release_edge)
      fail("bench reset timing");

    // C3 is ignored and C4 is taken
    send_forced({uop(op_add_imm(1), 1, 30, 0, 1, 0, 1, 1, 200), dest_only(29),
                 uop(op_add_imm(1), 1, 31, 0, 1, 0, 1, 2, 201), uop(op_add_imm(1), 1, 28, 0, 1, 0, 1, 3, 202)},
                base + 3, 1);
    send_forced({144'd0, dest_only(27), dest_only(26)}, base + 4, 0);
    announce(0, 27, 64'h0123_4567_89AB_CDEF, base + 3, 1);
    announce(1, 25, 64'hFEDC_BA98_7654_3210, base + 4, 0, 1);
    while (cycle < normal_edge + 4)
      tick();
    wait_axi_idle();
    expect_handshake(counter_read, in_reset_edge, 2);
    expect_value("counter read in reset, data", counter_read.read_data, 0);
    if (late_edge - in_reset_edge >= 8) begin
      expect_handshake(counter_write, in_reset_edge, 2);
      expect_handshake(config_write, in_reset_edge + 4, 0);
    end else begin
      expect_handshake(config_write, in_reset_edge - 2, 0);
    end
    expect_handshake(late_write, late_edge, 2);
    if (free_edge >= release_edge + 4)
      expect_value("free counter read handshake", free_read.addr_edge, free_edge);
    expect_handshake(normal_read, normal_edge, 0);
    expect_value("CYCLE_COUNT at the first normal read", normal_read.read_data, normal_edge - release_edge - 2);
  endtask

  // Check the first micro-ops after a reset against C3 and C4 inputs
  task automatic check_reset_edges(int base);
    int robs[$];
    int free_reader;
    int load_reader;
    int ignored_reader;
    int accepted_reader;
    int announce_cycle;
    free_reader = new_rob();
    load_reader = new_rob();
    ignored_reader = new_rob();
    robs.push_back(free_reader);
    robs.push_back(load_reader);
    robs.push_back(ignored_reader);

    // Tag 29 was renamed in C3, which is ignored, so its reader goes at once
    send({144'd0, uop(op_add_imm(), 1, 24, 26, 0, 0, 1, 20'h1, load_reader),
          uop({2'd3, 1'b0, 1'b0, 1'b1, 7'd0, 3'd6, 1'b0, 2'd0}, 1, 23, 29, 0, 0, 1, 0, free_reader)}, -1, 1);
    send({216'd0, uop(op_add_imm(), 1, 22, 27, 0, 0, 1, 20'h2, ignored_reader)});
    wait_sent();
    announce_cycle = cycle + 6;
    announce(0, 26, 64'h1111, announce_cycle);
    announce(1, 27, 64'h2222, announce_cycle + 1);
    ticks(12);
    accepted_reader = new_rob();
    robs.push_back(accepted_reader);
    send({216'd0, uop(op_add_imm(), 1, 21, 25, 1, 0, 1, 20'h3, accepted_reader)});
    wait_sent();
    wait_done(robs);
    expect_value("reader of a tag renamed in C3, result cycle", rob_done_cycle[free_reader],
                 rob_sent_cycle[free_reader] + 9);
    expect_value("reader of a tag renamed in C4, result cycle", rob_done_cycle[load_reader], announce_cycle + 8);
    expect_data("reader of a tag renamed in C4, data", rob_data[load_reader], 64'h1112);
    expect_value("reader of a load announced in C3, result cycle", rob_done_cycle[ignored_reader],
                 announce_cycle + 9);
    expect_data("reader of a load announced in C3, data", rob_data[ignored_reader], 64'h2224);
    expect_data("reader of a load announced in C4, data", rob_data[accepted_reader], 64'hFEDC_BA98_7654_3213);
    lsu_random = 1;
  endtask

  // A core reset pulse shorter than four cycles may be missed. Either outcome passes, but not a mix
  // of the two: every micro-op in flight completes, or the 16 initial credits come back and none
  // does. The pulse goes out with a bundle that gives every lane a micro-op, which is on its way
  // from steering to the lane's queue in the one cycle in which the synchronized reset is low.
  task automatic short_core_reset();
    int robs[4];
    bit [287:0] bundle;
    int credit_sum;
    int words;
    int pulse_cycle;
    bit saved_lsu;
    drain();
    saved_lsu = lsu_random;
    lsu_random = 0;
    wait_axi_idle();
    for (int lane = 0; lane < 4; lane++) begin
      robs[lane] = new_rob();
      bundle[72*lane +: 72] = uop(op_add_imm(1), 0, 0, 0, 1, 0, 1, 20'(lane + 1), robs[lane]);
    end

    // Drive the pin low for one cycle, with the bundle
    model.short_reset_allowed = 1;
    pulse_cycle = cycle;
    send_forced(bundle, pulse_cycle, 1);
    core_reset_drive = 0;
    tick();
    core_reset_drive = 1;
    $display("core reset pulse of one cycle at cycle %0d", pulse_cycle);

    // Count the credits and result words that follow
    credit_sum = 0;
    words = 0;
    for (int i = 0; i < 30; i++) begin
      tick();
      credit_sum += disp_credit;
      for (int k = 0; k < 4; k++) begin
        bit [81:0] word;
        word = res_bus[82*k +: 82];
        if (word[81] !== 1'b1)
          continue;
        words++;
        if (word[80:73] != robs[k] || word[64:1] != 64'(k + 1))
          fail($sformatf("after a one-cycle core reset, word %0d: %s", k, word_text(word)));
      end
    end
    if (credit_sum == 16 && words == 0)
      $display("one-cycle core reset taken: 16 initial credits and no result word");
    else if (credit_sum == 4 && words == 4)
      $display("one-cycle core reset missed: every micro-op completed");
    else
      fail($sformatf("one-cycle core reset neither missed nor taken whole: %0d credits and %0d of 4 result words",
                     credit_sum, words));

    // Reset again at full width, which the model follows
    core_reset(4, 0);
    model.short_reset_allowed = 0;
    queue_tags(generator_constant_first, generator_constant_count);
    queue_tags(0, 20);
    wait_sent();
    drain();
    lsu_random = saved_lsu;
  endtask

  task automatic test_core_reset();
    watchdog_cycles = 8000;
    power_on();
    setup_constants();
    set_tags(0, 20);
    generator_percent_load = 15;
    generator_percent_dependent = 60;
    generator_percent_prio = 20;
    lsu_random = 1;
    lsu_percent = 60;
    generator_on = 1;
    ticks(120);

    // Minimum-width core resets in mid-traffic, both AXI alignments
    for (int pass = 0; pass < 2; pass++) begin
      void'(axi_write(ADDR_SELECT_POLICY, pass));
      wait_axi_idle();
      core_reset_with_accesses(4, pass, pass);
      check_reset_edges(model.core_release_edge);
      queue_tags(generator_constant_first, generator_constant_count);
      queue_tags(0, 20);
      wait_sent();
      drain();
      read_counters();
      generator_on = 1;
      ticks(100);
    end

    // Dispatcher leaving reset 0, 1 and 2 cycles late
    for (int delay = 0; delay < 3; delay++) begin
      int base;
      int measured;
      generator_on = 0;
      wait_axi_idle();
      $display("core reset with the dispatcher %0d cycles late", delay);
      core_reset(4, delay);
      base = cycle + 1;
      queue_tags(generator_constant_first, generator_constant_count);
      generator_workload = 1;
      generator_percent_gap = 0;
      generator_percent_load = 0;
      generator_percent_send = 100;
      generator_on = 1;
      while (cycle < base + 20)
        tick();
      window_words = 0;
      window_open = 1;
      ticks(200);
      window_open = 0;
      measured = window_words;
      $display("%0d results in 200 cycles after the reset", measured);
      if (measured < 800)
        fail($sformatf("rate after reset with the dispatcher %0d cycles late is %0d per 200 cycles", delay, measured));
      generator_workload = 0;
      generator_percent_gap = 10;
      generator_percent_load = 15;
      ticks(50);
    end

    // Longer reset with accesses inside it
    generator_on = 0;
    core_reset_with_accesses(9, 2, 1);
    check_reset_edges(model.core_release_edge);
    queue_tags(generator_constant_first, generator_constant_count);
    queue_tags(0, 20);
    wait_sent();
    drain();
    generator_on = 1;
    ticks(150);
    generator_on = 0;

    // Pulse shorter than the minimum width
    short_core_reset();
    generator_on = 1;
    ticks(100);
    generator_on = 0;
  endtask

  // ------------------------------------------------------------------
  // AXI reset alone

  // Hold the AXI reset for a number of AXI cycles and return edge a0
  task automatic axi_reset(int low_cycles, output int release_edge);
    wait_axi_idle();
    while (cycle % 2 != 0)
      tick();
    axi_reset_drive = 0;
    ticks(2 * low_cycles);
    axi_reset_drive = 1;
    release_edge = cycle + 2;
    $display("AXI reset of %0d AXI cycles released at edge %0d", low_cycles, release_edge);
  endtask

  task automatic test_axi_reset();
    int release_edge;
    axi_transfer first_read;
    axi_transfer first_write;
    axi_transfer second_read;
    bit [31:0] data;
    bit [1:0] resp;
    watchdog_cycles = 6000;
    power_on();
    setup_constants();
    set_tags(0, 32);
    generator_percent_load = 20;
    generator_percent_dependent = 60;
    lsu_random = 1;
    lsu_percent = 60;
    generator_on = 1;
    ticks(100);

    // Configuration already at its reset values: traffic goes on untouched
    $display("AXI reset with the configuration at its reset values");
    for (int pass = 0; pass < 2; pass++) begin
      axi_reset(4 + pass * 3, release_edge);
      first_read = axi_read_at(ADDR_LANE_DISABLE, release_edge + 2);
      first_write = axi_write_at(ADDR_ISSUE_COUNT + 8, 32'h77, release_edge + 2);
      wait_axi_idle();
      expect_handshake(first_read, release_edge + 4, 0);
      expect_handshake(first_write, release_edge + 4, 0);
      expect_value("LANE_DISABLE at a2", first_read.read_data, 0);
      read_counters();
      ticks(60);
    end

    // Configuration away from its reset values: dispatch pauses over the reset
    for (int pass = 0; pass < 2; pass++) begin
      $display("AXI reset with lanes disabled and the priority policy");
      write_register(ADDR_LANE_DISABLE, pass ? 32'hC : 32'hA);
      write_register(ADDR_SELECT_POLICY, 1);
      generator_percent_prio = 30;
      ticks(80);
      generator_percent_prio = 0;
      lsu_percent = 100;
      generator_load_delay = 2;
      ticks(60);
      dispatcher_held = 1;
      while (model.buffer.size() > 0 || plan.size() > 0 || prio_waiting())
        tick();
      axi_reset(4, release_edge);
      first_read = axi_read_at(ADDR_LANE_DISABLE, release_edge + 2);
      second_read = axi_read_at(ADDR_SELECT_POLICY, release_edge + 6);
      wait_axi_idle();
      expect_handshake(first_read, release_edge + 4, 0);
      expect_value("LANE_DISABLE after the AXI reset", first_read.read_data, 0);
      expect_value("SELECT_POLICY after the AXI reset", second_read.read_data, 0);
      while (cycle < model.config_unsure_until)
        tick();
      dispatcher_held = 0;
      lsu_percent = 60;
      generator_load_delay = 6;
      ticks(100);
    end
    read_counters();
    generator_on = 0;
  endtask

  // Start over from both resets, as at power-on, with a new seed
  task automatic restart(int next_seed);
    generator_on = 0;
    drain();
    wait_axi_idle();
    lsu_random = 0;
    clear_lsu();
    clear_bookkeeping();
    credits = 0;
    while (cycle % 2 != 0)
      tick();
    void'($urandom(next_seed));
    $display("seed %0d from both resets at cycle %0d", next_seed, cycle);
    power_on();
  endtask

  // Several seeds may share one run
  task automatic test_random();
    int seeds;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 1;
    watchdog_cycles = 15000 * seeds;
    power_on();
    random_traffic();
    for (int k = 1; k < seeds; k++) begin
      restart(seed + k);
      random_traffic();
    end
  endtask

  // A micro-op with prio set is still waiting in a lane
  function automatic bit prio_waiting();
    for (int l = 0; l < 4; l++) begin
      foreach (model.queue[l][i])
        if (model.queue[l][i].prio)
          return 1;
      if (model.to_lane[l] != null && model.to_lane[l].prio)
        return 1;
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Random traffic with configuration changes and resets

  task automatic random_traffic();
    int steps;
    setup_constants();
    set_tags(0, 32);
    generator_slots = 1 + $urandom % 4;
    generator_percent_send = 50 + $urandom % 51;
    generator_percent_gap = $urandom % 30;
    generator_percent_load = $urandom % 25;
    generator_percent_dependent = 30 + $urandom % 61;
    generator_percent_dest_invalid = $urandom % 15;
    generator_percent_prio = $urandom % 40;
    generator_percent_ready_bit = $urandom % 101;
    generator_load_delay = 1 + $urandom % 10;
    lsu_random = 1;
    lsu_percent = 20 + $urandom % 81;
    generator_on = 1;
    $display("random traffic: %0d slots, send %0d%%, loads %0d%%, dependent %0d%%, prio %0d%%", generator_slots,
             generator_percent_send, generator_percent_load, generator_percent_dependent, generator_percent_prio);
    steps = 90;
    for (int i = 0; i < steps; i++) begin
      int action;
      ticks(20 + $urandom % 60);
      action = $urandom % 20;
      if (action < 7) begin
        void'(axi_write(ADDR_LANE_DISABLE, ($urandom % 2) ? 4'h0 : 4'($urandom)));
      end else if (action < 10) begin
        void'(axi_write(ADDR_SELECT_POLICY, $urandom % 2));
      end else if (action < 13) begin
        void'(axi_read(ADDR_ISSUE_COUNT + 4 * ($urandom % 8), 0, $urandom % 3));
      end else if (action < 15) begin
        void'(axi_write(ADDR_ISSUE_COUNT + 4 * ($urandom % 8), $urandom, 4'($urandom), $urandom % 3,
                        $urandom % 3, $urandom % 3));
      end else if (action < 16) begin
        void'(axi_read(12'h030 + 4 * ($urandom % 100)));
        void'(axi_write(($urandom % 2) ? 12'h030 + ($urandom % 400) : ($urandom % 48) | 12'h001, $urandom,
                        4'($urandom), $urandom % 3, $urandom % 3, $urandom % 3));
      end else if (action < 18) begin
        generator_slots = 1 + $urandom % 4;
        generator_percent_send = 50 + $urandom % 51;
        generator_percent_prio = $urandom % 40;
        generator_percent_load = $urandom % 25;
      end else if (action < 19) begin
        int release_edge;
        write_register(ADDR_LANE_DISABLE, 0);
        write_register(ADDR_SELECT_POLICY, 0);
        axi_reset(4 + $urandom % 3, release_edge);
      end else begin
        write_register(ADDR_LANE_DISABLE, $urandom % 15);
        wait_axi_idle();
        generator_on = 0;
        $display("core reset at cycle %0d", cycle);
        core_reset(4 + $urandom % 4, $urandom % 3);
        queue_tags(generator_constant_first, generator_constant_count);
        queue_tags(0, 32);
        wait_sent();
        drain();
        generator_on = 1;
      end
    end
    wait_axi_idle();
    write_register(ADDR_LANE_DISABLE, 0);
    write_register(ADDR_SELECT_POLICY, 0);
    generator_on = 0;
  endtask

  // ------------------------------------------------------------------
  // First bundles after a reset and registers never written

  localparam bit [6:0] BOOT_LOAD_TAG = 40;

  int        boot_consumer;
  int        boot_zeroed;
  int        boot_copied;
  bit [19:0] boot_imm;
  bit [63:0] boot_data;

  // Send an XOR of a register with itself and a copy of registers never written since the reset, both not ready
  // The XOR's two sources read two register-file copies, whose contents differ until the register is written.
  function automatic bit [287:0] never_written_pair(bit [6:0] zero_tag, bit [6:0] copy_tag, int zeroed, int copied);
    return {144'd0, uop(op_add_imm(), 0, 43, copy_tag, 0, $urandom, 1, 0, copied),
            uop(op_plain(1, 18'h00400), 1, 42, zero_tag, 0, zero_tag, 0, $urandom, zeroed)};
  endfunction

  // Queue the first bundles of a reset, the destination-only slot of a load first and its consumer
  // after it, beside micro-ops that read registers never written
  function automatic void queue_first_bundles(bit [6:0] zero_tag, bit [6:0] copy_tag);
    bit [287:0] pair;
    boot_consumer = new_rob();
    boot_zeroed = new_rob();
    boot_copied = new_rob();
    boot_imm = $urandom;
    boot_data = {$urandom, $urandom};
    send({216'd0, dest_only(BOOT_LOAD_TAG)}, -1, 1);
    pair = never_written_pair(zero_tag, copy_tag, boot_zeroed, boot_copied);
    send({pair[215:0], uop(op_add_imm(), 1, 41, BOOT_LOAD_TAG, 0, $urandom, 1, boot_imm, boot_consumer)}, -1, 1);
  endfunction

  // Check the words of the pair
  function automatic void check_never_written(string when, int zeroed, int copied);
    expect_value({"XOR of a register with itself ", when, ", result cycle"}, rob_done_cycle[zeroed],
                 rob_sent_cycle[zeroed] + 9);
    expect_value({"XOR of a register with itself ", when, ", dest valid"}, rob_word_dest_valid[zeroed], 1);
    expect_value({"XOR of a register with itself ", when, ", dest tag"}, rob_word_dest[zeroed], 42);
    expect_value({"copy ", when, ", result cycle"}, rob_done_cycle[copied], rob_sent_cycle[copied] + 9);
    expect_value({"copy ", when, ", dest valid"}, rob_word_dest_valid[copied], 0);
    expect_value({"copy ", when, ", dest tag"}, rob_word_dest[copied], 43);
    expect_value({"copy ", when, ", taken"}, rob_taken[copied], 0);
  endfunction

  task automatic check_first_bundles(string when);
    int robs[$];
    int announce_cycle;
    int waited;
    waited = 0;
    while (first_send_cycle < 0) begin
      tick();
      waited++;
      if (waited > 40)
        fail({"no bundle sent ", when});
    end
    expect_value({"first credit ", when}, first_credit_cycle, model.core_release_edge + 4);
    expect_value({"first bundle ", when}, first_send_cycle, first_credit_cycle + 1);
    wait_sent();
    announce_cycle = first_send_cycle + 20;
    announce($urandom % 2, BOOT_LOAD_TAG, boot_data, announce_cycle);
    robs = '{boot_consumer, boot_zeroed, boot_copied};
    wait_done(robs);
    if (rob_done_cycle[boot_consumer] < announce_cycle + 8)
      fail($sformatf("consumer of the first load %s granted before the load's broadcast", when));
    expect_value({"consumer of the first load ", when, ", result cycle"}, rob_done_cycle[boot_consumer],
                 announce_cycle + 8);
    expect_data({"consumer of the first load ", when, ", data"}, rob_data[boot_consumer],
                boot_data + sign20(boot_imm));
    check_never_written(when, boot_zeroed, boot_copied);
    $display("first credit in cycle %0d, first bundle in cycle %0d, load consumer's word in cycle %0d",
             first_credit_cycle, first_send_cycle, rob_done_cycle[boot_consumer]);
  endtask

  // Read registers never written since the reset, later on
  task automatic read_never_written(string when, bit [6:0] zero_tag, bit [6:0] copy_tag);
    int robs[$];
    int zeroed;
    int copied;
    zeroed = new_rob();
    copied = new_rob();
    robs = '{zeroed, copied};
    send(never_written_pair(zero_tag, copy_tag, zeroed, copied), -1, 1);
    wait_sent();
    wait_done(robs);
    check_never_written(when, zeroed, copied);
  endtask

  task automatic test_boot();
    int source;
    int waiting;
    watchdog_cycles = 3000;

    // Power-on reset
    $display("first bundles after the power-on reset");
    model.undefined_reads = 1;
    queue_first_bundles(5, 6);
    power_on();
    check_first_bundles("after power-on");
    read_never_written("after power-on, later", 7, 7);
    model.undefined_reads = 0;

    // Give the pair's destinations known values again, since the XOR's result is undefined
    set_tags(42, 2);

    // Traffic with loads
    $display("traffic before the core reset");
    setup_constants();
    set_tags(0, 32);
    generator_percent_load = 20;
    generator_percent_dependent = 60;
    generator_load_delay = 6;
    lsu_random = 1;
    lsu_percent = 60;
    generator_on = 1;
    ticks(300);

    // Leave a load that is never announced and a producer waiting on it
    $display("core reset with a load renamed and its consumer waiting");
    generator_on = 0;
    source = -1;
    waiting = -1;
    for (int waited = 0; waiting < 0; waited++) begin
      tick();
      if (source < 0)
        source = take_free_tag();
      if (source >= 0)
        waiting = take_free_tag(128'd1 << source);
      if (waited > 200)
        fail("no free tags before the core reset");
    end
    tag_announce_after[source] = 1 << 30;
    send({144'd0, uop(op_add_imm(), 1, waiting, source, 0, $urandom, 1, 1, new_rob()), dest_only(source)}, -1, 1);
    generator_on = 1;
    wait_sent();
    ticks(6);
    generator_on = 0;
    lsu_random = 0;
    core_reset(4 + $urandom % 4, 0);

    // The reset leaves every tag ready and every register undefined
    $display("first bundles after the core reset");
    model.undefined_reads = 1;
    queue_first_bundles(waiting, source);
    check_first_bundles("after a core reset");
    $display("registers written before the core reset");
    read_never_written("of a register written before the core reset", 121, 120);
    model.undefined_reads = 0;
    set_tags(42, 2);

    // Traffic again
    $display("traffic after the core reset");
    queue_tags(generator_constant_first, generator_constant_count);
    queue_tags(0, 32);
    wait_sent();
    drain();
    lsu_random = 1;
    generator_on = 1;
    ticks(200);
    generator_on = 0;
  endtask

  // ------------------------------------------------------------------
  // Squashed micro-ops and tag reuse

  localparam int REUSE_ROUNDS = 300;
  localparam int REUSE_FIRST_TAG = 32;
  localparam int REUSE_TAG_COUNT = 88;
  localparam int FLOOD_UOPS = 160;

  int reuses_with_word;
  int reuses_after_return;

  // Distinct tags for one round
  function automatic void pick_round_tags(ref bit [6:0] tags[$], input int count);
    bit [127:0] chosen;
    chosen = 0;
    tags.delete();
    while (tags.size() < count) begin
      bit [6:0] t;
      t = REUSE_FIRST_TAG + $urandom % REUSE_TAG_COUNT;
      if (!chosen[t]) begin
        chosen[t] = 1;
        tags.push_back(t);
      end
    end
  endfunction

  // Put slots in age order at random positions of a bundle, with fillers in some gaps
  function automatic bit [287:0] scatter(bit [71:0] slots[$], ref int robs[$]);
    bit [287:0] bundle;
    int next;
    bundle = 0;
    next = 0;
    for (int position = 0; position < 4; position++) begin
      if (next < slots.size() && (4 - position == slots.size() - next || $urandom % 2)) begin
        bundle[72*position +: 72] = slots[next];
        next++;
      end else if ($urandom % 3 == 0) begin
        bundle[72*position +: 72] = filler(robs);
      end
    end
    return bundle;
  endfunction

  function automatic bit [6:0] known_tag();
    return ($urandom % 4 == 0) ? 7'(generator_constant_first + $urandom % generator_constant_count) : 7'($urandom % 32);
  endfunction

  // One misprediction. The wrong path renames a load and a micro-op that waits on it, and the load
  // is cancelled but still announced and returned with junk. The right path gives the micro-op's
  // tag and reorder-buffer index to a new producer once the squashed word is out, and the load's
  // tag to a new producer once the load is done.
  task automatic reuse_round(int round, string rule_to_break);
    int robs[$];
    bit [6:0] tags[$];
    bit [71:0] slots[$];
    bit [6:0] load_tag;
    bit [6:0] dest;
    int channel;
    int announce_cycle;
    int squashed;
    int follower;
    int side_load;
    int replacement;
    int consumer;
    int load_reader;
    bit load_again;
    bit [63:0] junk;
    bit [63:0] squashed_value;
    bit [63:0] replacement_value;
    bit [63:0] load_value;
    bit [19:0] squashed_imm;
    bit [19:0] replacement_imm;
    bit [19:0] consumer_imm;
    bit [19:0] writer_imm;
    bit [19:0] reader_imm;
    bit [6:0] source;
    bit [71:0] replacement_slot;
    bit [71:0] consumer_slot;
    bit [71:0] load_slots[$];
    bit [287:0] load_bundle;
    int load_first;
    int reuse_at;

    pick_round_tags(tags, 7);
    load_tag = tags[0];
    dest = tags[1];
    channel = $urandom % 2;
    junk = {$urandom, $urandom};
    squashed_imm = $urandom;
    squashed_value = junk + sign20(squashed_imm);

    // Wrong path
    squashed = new_rob();
    rob_reserved[squashed] = 1;
    robs.push_back(squashed);
    slots.delete();
    slots.push_back(dest_only(load_tag));
    if ($urandom % 2) begin
      send(scatter(slots, robs), -1, 1);
      slots.delete();
    end
    slots.push_back(uop(op_add_imm(), 1, dest, load_tag, 0, $urandom, 1, squashed_imm, squashed, $urandom % 2));
    follower = -1;
    if ($urandom % 2) begin
      follower = new_rob();
      robs.push_back(follower);
      slots.push_back(uop(op_plain(0), $urandom % 2, tags[2], dest, 0, known_tag(), 1, $urandom, follower));
    end
    send(scatter(slots, robs), -1, 1);

    // A second squashed load on the other channel, read by a wrong-path micro-op
    side_load = -1;
    if ($urandom % 3 == 0) begin
      side_load = new_rob();
      robs.push_back(side_load);
      slots.delete();
      slots.push_back(dest_only(tags[3]));
      slots.push_back(uop(op_plain(0, 18'h08000), 0, $urandom, tags[3], 0, load_tag, 0, $urandom, side_load));
      send(scatter(slots, robs), -1, 1);
    end
    wait_sent();
    announce_cycle = cycle + $urandom % 6;
    announce(channel, load_tag, junk, announce_cycle);
    if (side_load >= 0)
      announce(!channel, tags[3], {$urandom, $urandom}, announce_cycle + $urandom % 3);

    // Right path, after the misprediction
    source = known_tag();
    replacement_imm = $urandom;
    replacement_value = known[source] + sign20(replacement_imm);
    consumer_imm = $urandom;
    consumer = new_rob();
    robs.push_back(consumer);
    consumer_slot = uop(op_add_imm(), 1, tags[4], dest, 0, $urandom, 1, consumer_imm, consumer, $urandom % 2);
    replacement_slot = uop(op_add_imm(), 1, dest, source, 1, $urandom, 1, replacement_imm, squashed, $urandom % 2);

    // Give the load's tag to a new load or a new micro-op, with a reader
    load_again = $urandom % 2;
    load_value = {$urandom, $urandom};
    reader_imm = $urandom;
    load_reader = new_rob();
    robs.push_back(load_reader);
    load_slots.delete();
    if (load_again) begin
      load_slots.push_back(dest_only(load_tag));
    end else begin
      int writer;
      bit [6:0] written;
      writer = new_rob();
      robs.push_back(writer);
      written = known_tag();
      writer_imm = $urandom;
      load_value = known[written] + sign20(writer_imm);
      load_slots.push_back(uop(op_add_imm(), 1, load_tag, written, 1, $urandom, 1, writer_imm, writer));
    end
    load_slots.push_back(uop(op_add_imm(), 1, tags[5], load_tag, 0, $urandom, 1, reader_imm, load_reader));
    load_bundle = scatter(load_slots, robs);
    reuse_at = announce_cycle + 6 + (($urandom % 3 == 0) ? $urandom % 3 : 0);
    load_first = $urandom % 2;

    // Break a rule on purpose in the first round
    if (rule_to_break == "tag_reuse") begin
      replacement = new_rob();
      robs.push_back(replacement);
      replacement_slot[7:0] = replacement;
      send({216'd0, replacement_slot}, announce_cycle + 1, 1);
    end else if (rule_to_break == "rob_reuse") begin
      replacement_slot[68:62] = tags[6];
      consumer_slot[60:54] = tags[6];
      send_after({216'd0, replacement_slot}, -1, 0, squashed, announce_cycle + 1);
    end

    if (load_first)
      send(load_bundle, reuse_at, 1);
    if (rule_to_break == "tag_reuse" || rule_to_break == "rob_reuse") begin
      send({216'd0, consumer_slot}, -1, 1);
    end else if ($urandom % 2) begin
      slots.delete();
      slots.push_back(replacement_slot);
      slots.push_back(consumer_slot);
      send_after(scatter(slots, robs), squashed, ($urandom % 4 == 0) ? $urandom % 4 : 0, squashed);
    end else begin
      send_after({216'd0, replacement_slot}, squashed, ($urandom % 4 == 0) ? $urandom % 4 : 0, squashed);
      slots.delete();
      slots.push_back(consumer_slot);
      send(scatter(slots, robs), -1, 1);
    end
    if (!load_first)
      send(load_bundle, reuse_at, 1);
    wait_sent();
    if (load_again)
      announce($urandom % 2, load_tag, load_value, cycle + $urandom % 4);

    // The squashed words come out and the reader of the reused tag sees the new producer
    wait_done(robs);
    if (rob_sent_cycle[squashed] == rob_previous_done[squashed])
      reuses_with_word++;
    if (rob_sent_cycle[load_reader] == announce_cycle + 6)
      reuses_after_return++;
    if (rob_data[consumer] == squashed_value + sign20(consumer_imm))
      fail($sformatf("round %0d: consumer of reused tag %0d got the squashed producer's value", round, dest));
    expect_data($sformatf("round %0d: consumer of reused tag %0d", round, dest), rob_data[consumer],
                replacement_value + sign20(consumer_imm));
    expect_data($sformatf("round %0d: reader of reused load tag %0d", round, load_tag), rob_data[load_reader],
                load_value + sign20(reader_imm));
  endtask

  // Send more micro-ops than the queues and the buffer hold, all behind one load, and count
  // those taken before the dispatcher runs out of credits
  task automatic flood();
    int robs[$];
    int start_total;
    int last_total;
    int steady;
    int waited;
    bit [6:0] tag;
    drain();
    expect_value("dispatch credits held before the flood", credits, slice_model::BUFFER_ENTRIES);
    tag = REUSE_FIRST_TAG + $urandom % REUSE_TAG_COUNT;
    send({216'd0, dest_only(tag)}, -1, 1);
    wait_sent();
    start_total = sent_valid_total;
    for (int i = 0; i < FLOOD_UOPS / 4; i++) begin
      bit [287:0] bundle;
      bundle = 0;
      for (int s = 0; s < 4; s++) begin
        bit [17:0] op;
        int r;
        r = new_rob();
        robs.push_back(r);
        op = random_op();
        op[13] = 1;
        op[11] = 0;
        if (op[17:16] == 1)
          op[10:9] = 0;
        bundle[72*s +: 72] = uop(op, 0, $urandom, tag, 0, 0, 1, $urandom, r, $urandom % 2);
      end
      send(bundle, -1, 1);
    end
    last_total = start_total;
    steady = 0;
    waited = 0;
    while (steady < 30) begin
      tick();
      steady = (sent_valid_total == last_total && plan.size() > 0) ? steady + 1 : 0;
      last_total = sent_valid_total;
      waited++;
      if (waited > 1000)
        fail("flood never filled the slice");
    end
    $display("flood: %0d micro-ops taken before the credits ran out", sent_valid_total - start_total);
    expect_value("micro-ops taken while the load is out", sent_valid_total - start_total,
                 4 * slice_model::QUEUE_ENTRIES + slice_model::BUFFER_ENTRIES);
    announce($urandom % 2, tag, {$urandom, $urandom});
    wait_sent();
    wait_done(robs, 2000);
    drain();
    expect_value("dispatch credits held after the flood", credits, slice_model::BUFFER_ENTRIES);
  endtask

  task automatic test_reuse();
    watchdog_cycles = 30000;
    power_on();
    setup_constants();
    set_tags(0, 32);
    reuses_with_word = 0;
    reuses_after_return = 0;
    for (int round = 0; round < REUSE_ROUNDS; round++) begin
      if (round % 50 == 0)
        $display("misprediction round %0d of %0d", round, REUSE_ROUNDS);
      reuse_round(round, (round == 0) ? violation : "");
    end

    // The rounds must reach the earliest reuse that the rules allow
    $display("%0d rounds renamed the squashed tag in the cycle of its word", reuses_with_word);
    $display("%0d rounds renamed the load's tag in the cycle after its return", reuses_after_return);
    if (reuses_with_word < REUSE_ROUNDS / 10 || reuses_after_return < REUSE_ROUNDS / 20)
      fail("too few rounds reuse a tag at the earliest cycle");
    $display("flood of %0d micro-ops behind one load", FLOOD_UOPS);
    flood();

    // A cancelled load that the load-store unit drops. The bench forgets it too, so that only the
    // monitor can notice.
    if (violation == "unannounced") begin
      bit [6:0] tag;
      tag = REUSE_FIRST_TAG + $urandom % REUSE_TAG_COUNT;
      send({216'd0, dest_only(tag)}, -1, 1);
      wait_sent();
      load_pending_tags.delete();
      tag_state[tag] = TAG_FREE;
    end
  endtask

  // ------------------------------------------------------------------
  // Mutants that no port can tell apart

  // A register-file copy whose read enable is stuck at 1 (regfile_copy, pin ren_in) also reads in
  // cycles without a grant, so its read data changes while rd_valid is 0. In the RA cycle of every
  // grant the enable is 1 either way, so the copy reads the same row at the same edge and gives the
  // same RD data, collisions included. The execution partition loads that data only through its
  // operand clock gate, which rd_valid enables. With scan_en at 1 the gate opens in idle cycles
  // too, but such an operand reaches only an R0 slot with valid and write valid at 0, which the
  // result bus masks and which neither the write ports nor the bypass take. No test is written
  // for it.

  // An H2 bypass that ignores R0 and H1 (operand_select, '~r0_any & ~h1_any' stuck at 1 in
  // h2_take) differs only when one tag is in H2 and in R0 or H1 in the same cycle, that is when
  // two producers of the tag finish within two cycles of each other. A micro-op granted at t is
  // in R0 at t+4, H1 at t+5 and H2 at t+6, and a load returned at A+5 is in H2 at A+8. The tag
  // may be sent again only after its producer is done (t+5, or A+6 for a load), and a new
  // producer must then be dispatched, steered and granted, or announced five cycles ahead of
  // its data, so it reaches R0 only after the old one has left H2. Every legal stimulus gives
  // the same operands, and the port monitor fails any run that reuses a tag earlier. No test
  // is written for it.

  // ------------------------------------------------------------------
  // Run selection

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "chains": test_chains();
      "loads": test_loads();
      "queue": test_queue();
      "lanes": test_lanes();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "random": test_random();
      "boot": test_boot();
      "reuse": test_reuse();
      "policy": test_policy();
      "block_id": test_block_id();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // ------------------------------------------------------------------
  // Watchdog

  initial begin
    watchdog_cycles = 20000;
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        $display("  outstanding %0d, plan %0d, loads waiting %0d, announcements %0d, buffer %0d, credits %0d",
                 outstanding, plan.size(), load_pending_tags.size(), announce_plan.size(), model.buffer.size(),
                 credits);
        fail("watchdog expired");
      end
    end
  end

  // ------------------------------------------------------------------
  // Start

  initial begin
    bench_running = 0;
    model = new;
    cycle = 0;
    core_reset_drive = 0;
    axi_reset_drive = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    disp_uop = 0;
    ld_wake = 0;
    ld_data = 0;
    s_axi_awaddr = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_araddr = 0;
    axi_clear();
    seen_awready = 0;
    seen_wready = 0;
    seen_bvalid = 0;
    seen_bresp = 0;
    seen_arready = 0;
    seen_rvalid = 0;
    seen_rdata = 0;
    seen_rresp = 0;
    axi_transfers_done = 0;
    for (int t = 0; t < 128; t++) begin
      tag_private[t] = 0;
      tag_announce_after[t] = 0;
    end
    clear_bookkeeping();
    clear_lsu();
    rob_next = 0;
    completed_total = 0;
    plan.delete();
    credits = 0;
    first_credit_cycle = -1;
    first_send_cycle = -1;
    dispatcher_delay = 0;
    deliberate_send = 0;
    dispatcher_held = 0;
    generator_on = 0;
    sent_valid_total = 0;
    last_send_cycle = 0;
    lsu_random = 0;
    lsu_percent = 0;
    loads_announced = 0;
    words_seen = 0;
    free_reads_error = 0;
    window_words = 0;
    window_open = 0;
    generator_slots = 4;
    generator_percent_send = 100;
    generator_percent_gap = 10;
    generator_percent_load = 0;
    generator_percent_dependent = 50;
    generator_percent_dest_invalid = 5;
    generator_percent_prio = 0;
    generator_percent_ready_bit = 50;
    generator_load_delay = 6;
    generator_same_bundle = 1;
    generator_workload = 0;
    generator_constant_first = 120;
    generator_constant_count = 8;
    age_entries = AGE_ENTRIES;
    age_classes = AGE_CLASSES;
    age_attempts = 20;
    lane_count = 4;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Broken rules that the monitor must catch
    if (!$value$plusargs("violate=%s", violation))
      violation = "";
    if (violation != "" && violation != "early_send" && violation != "tag_reuse" && violation != "rob_reuse" &&
        violation != "unannounced")
      fail($sformatf("unknown rule to break: %s", violation));
    monitor_clear();
    monitor_edge = -1;
    void'($urandom(seed));
    $display("test %s, seed %0d, core clock period %0.3f ns", test_name, seed, period_ns);

    // Stop a run whose bench defines name no layout
`ifndef EXPECTED_REVISION
    fail("the design description gives the bench no EXPECTED_REVISION");
`endif
`ifndef EXPECTED_MINOR
    fail("the design description gives the bench no EXPECTED_MINOR");
`endif
    if (!(slice_model::REVISION == 10 && slice_model::MINOR == 2) &&
        !(slice_model::REVISION == 11 && slice_model::MINOR == 2) &&
        !(slice_model::REVISION == 12 && slice_model::MINOR == 3))
      fail({$sformatf("expected layout revision %0d with minor %0d is none of A (10, 2), B (11, 2) or C (12, 3)",
                      slice_model::REVISION, slice_model::MINOR),
            ", see the bench's EXPECTED_REVISION and EXPECTED_MINOR"});
    if (violation != "")
      $display("the stimulus breaks the %s rule on purpose", violation);
    bench_running = 1;

    run_test();
  end

endmodule
