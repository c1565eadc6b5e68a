// Issue slice reference model

typedef enum int {
  CHECK_NONE,
  CHECK_EXACT,
  CHECK_ZERO_OR_MODEL
} slice_check_mode;

typedef enum int {
  ACCESS_NORMAL,
  ACCESS_ERROR,
  ACCESS_FREE,
  ACCESS_UNSURE
} slice_access_state;

class slice_uop;
  int       age;
  bit       prio;
  bit       dest_valid;
  bit [6:0] dest;
  bit       src1_ready;
  bit [6:0] src1;
  bit       src2_ready;
  bit [6:0] src2;
  bit [17:0] op;
  bit [19:0] imm;
  bit [7:0] rob;
  int       lane;
  int       steer_cycle;
  int       grant_cycle;
  bit [63:0] result;
  bit       taken;
  bit       result_undefined;
  bit       taken_undefined;
endclass

class slice_load;
  int       channel;
  bit [6:0] tag;
  int       announce_cycle;
endclass

class slice_model;

  // Sizes
  localparam int LANES = 4;
  localparam int BUFFER_ENTRIES = 16;
  localparam int QUEUE_ENTRIES = 28;
  localparam int COUNTERS = 8;
  localparam int COUNTER_STALL = 4;
  localparam int COUNTER_LOAD = 5;
  localparam int COUNTER_CYCLE = 7;

  // BLOCK_ID
  // The layout revision and the minor release come from the bench's own defines, not from the RTL's
  // SLICE_REVISION and SLICE_MINOR, so that RTL built with a wrong field fails. The bench stops any run
  // without both defines or with a pair that names no layout.
`ifdef EXPECTED_REVISION
  localparam int REVISION = `EXPECTED_REVISION;
`else
  localparam int REVISION = 0;
`endif
`ifdef EXPECTED_MINOR
  localparam int MINOR = `EXPECTED_MINOR;
`else
  localparam int MINOR = 0;
`endif
  localparam bit [15:0] BLOCK_CODE = 16'h5351;
  localparam bit [3:0] MAJOR = 4'd1;
  localparam bit [31:0] BLOCK_ID = {BLOCK_CODE, 4'(REVISION), MAJOR, 8'(MINOR)};
  localparam int BLOCK_ID_WORD = 12;

  // Core reset tracking
  int  cycle;
  bit  started;
  bit  core_low;
  int  core_low_edges;
  int  core_low_edge;
  int  core_release_edge;
  bit  core_in_reset;
  bit  core_was_running;

  // A core reset pulse shorter than four cycles may be missed, so a test that sends one on purpose
  // leaves the core outputs unchecked until the next core reset clears the model
  bit  short_reset_allowed;
  bit  core_unsure;

  // Dispatch and issue state
  bit [287:0] db_bundle;
  bit         db_present;
  slice_uop   buffer[$];
  slice_uop   to_lane[LANES];
  slice_uop   queue[LANES][$];
  slice_uop   in_flight[$];
  int         lane_credit[LANES];
  bit [127:0] ready_table;
  int         uncredited[LANES];
  int         next_age;
  int         credit_next;
  slice_load  loads[$];
  bit [63:0]  value[128];
  bit         value_known[128];

  // Expected outputs of the current cycle
  // Bits of expected_res_care that are 0 carry a value read from a never-written register.
  bit [327:0] expected_res_bus;
  bit [327:0] expected_res_care;
  bit [2:0]   expected_credit;
  slice_check_mode core_check;
  bit         undefined_reads;

  // Event counters
  bit [31:0]  counter[COUNTERS];
  int         event_next[COUNTERS];
  int         event_later[COUNTERS];
  bit         counter_write_due;
  int         counter_write_index;
  bit [31:0]  counter_write_data;
  bit [3:0]   counter_write_strobe;
  bit         pending_counter_write;
  int         pending_counter_index;
  bit [31:0]  pending_counter_data;
  bit [3:0]   pending_counter_strobe;

  // Configuration registers and the values used by the core
  bit [3:0]   lane_disable;
  bit         select_policy;
  bit [3:0]   disable_history[8];
  bit         policy_history[8];
  int         config_unsure_until;

  // AXI port state
  bit         axi_started;
  int         axi_low_edges;
  int         axi_low_edge;
  int         axi_release_edge;
  bit         axi_active;
  bit         axi_outputs_unsure;
  bit         aw_held;
  bit [11:0]  aw_addr;
  bit         w_held;
  bit [31:0]  w_data;
  bit [3:0]   w_strobe;
  bit         b_pending;
  bit [1:0]   b_resp;
  bit         r_pending;
  bit [31:0]  r_data;
  bit [1:0]   r_resp;
  bit         r_free;
  bit         axi_check;

  // Expected AXI outputs of the current AXI cycle
  bit         expected_awready;
  bit         expected_wready;
  bit         expected_arready;
  bit         expected_bvalid;
  bit [1:0]   expected_bresp;
  bit         expected_rvalid;
  bit [31:0]  expected_rdata;
  bit [1:0]   expected_rresp;
  bit         expected_rfree;

  // Statistics and discipline
  string      bench_error;
  int         stall_cycles;

  function new();
    cycle = 0;
    started = 0;
    core_low = 0;
    core_low_edges = 0;
    core_low_edge = -100;
    core_release_edge = -100;
    core_in_reset = 0;
    core_was_running = 0;
    core_check = CHECK_NONE;
    short_reset_allowed = 0;
    core_unsure = 0;
    next_age = 0;
    bench_error = "";
    stall_cycles = 0;
    undefined_reads = 0;
    axi_started = 0;
    axi_low_edges = 0;
    axi_low_edge = -100;
    axi_release_edge = -100;
    axi_active = 0;
    axi_outputs_unsure = 1;
    axi_check = 0;
    config_unsure_until = -1;
    pending_counter_write = 0;
    lane_disable = 0;
    select_policy = 0;
    for (int i = 0; i < 8; i++) begin
      disable_history[i] = 0;
      policy_history[i] = 0;
    end
    clear_core();
    clear_axi();
  endfunction

  // Helpers for slot fields
  static function bit [71:0] slot_of(bit [287:0] bundle, int k);
    return bundle[72*k +: 72];
  endfunction

  static function slice_uop decode_slot(bit [71:0] slot);
    slice_uop u = new;
    u.prio = slot[70];
    u.dest_valid = slot[69];
    u.dest = slot[68:62];
    u.src1_ready = slot[61];
    u.src1 = slot[60:54];
    u.src2_ready = slot[53];
    u.src2 = slot[52:46];
    u.op = slot[45:28];
    u.imm = slot[27:8];
    u.rob = slot[7:0];
    u.lane = -1;
    u.grant_cycle = -1;
    u.steer_cycle = -1;
    return u;
  endfunction

  // Source use follows the operation fields
  static function bit reads_src1(bit [17:0] op);
    if (op[11])
      return 0;
    if (op[17:16] == 2'd1 && op[10:9] == 2'd3)
      return 0;
    return 1;
  endfunction

  static function bit reads_src2(bit [17:0] op);
    return !op[13];
  endfunction

  static function bit [63:0] sign_word(bit [63:0] x);
    return {{32{x[31]}}, x[31:0]};
  endfunction

  // Execute one ALU operation
  static function void execute(bit [17:0] op, bit [63:0] src1_value, bit [63:0] src2_value,
                               bit [19:0] imm, output bit [63:0] result, output bit taken);
    bit [1:0]  unit;
    bit [63:0] a;
    bit [63:0] b;
    bit [63:0] immediate;
    bit [63:0] r;
    bit [5:0]  amount;
    bit [31:0] a32;
    bit [31:0] r32;
    bit        holds;
    unit = op[17:16];
    immediate = {{44{imm[19]}}, imm};
    if (op[12])
      immediate = immediate << 12;
    a = op[11] ? 64'd0 : src1_value;
    b = op[13] ? immediate : src2_value;
    taken = 0;
    r = 0;
    case (unit)
      2'd0: r = op[15] ? a - b : a + b;
      2'd1: begin
        bit [63:0] operand;
        operand = op[8] ? ~b : b;
        case (op[10:9])
          2'd0: r = a & operand;
          2'd1: r = a | operand;
          2'd2: r = a ^ operand;
          default: r = operand;
        endcase
      end
      2'd2: begin
        if (op[14]) begin
          amount = {1'b0, b[4:0]};
          a32 = a[31:0];
          case (op[7:6])
            2'd0: r32 = a32 << amount;
            2'd1: r32 = a32 >> amount;
            2'd2: r32 = $unsigned($signed(a32) >>> amount);
            default: r32 = (a32 >> amount) | (a32 << ((32 - amount) % 32));
          endcase
          r = {32'd0, r32};
        end else begin
          amount = b[5:0];
          case (op[7:6])
            2'd0: r = a << amount;
            2'd1: r = a >> amount;
            2'd2: r = $unsigned($signed(a) >>> amount);
            default: r = (a >> amount) | (a << ((64 - amount) % 64));
          endcase
        end
      end
      default: begin
        bit [63:0] x;
        bit [63:0] y;
        x = op[14] ? sign_word(a) : a;
        y = op[14] ? sign_word(b) : b;
        case (op[5:3])
          3'd0: holds = (x == y);
          3'd1: holds = (x != y);
          3'd2: holds = ($signed(x) < $signed(y));
          3'd3: holds = ($signed(x) >= $signed(y));
          3'd4: holds = (x < y);
          3'd5: holds = (x >= y);
          3'd6: holds = 1;
          default: holds = 0;
        endcase
        r = {63'd0, holds};
        taken = op[2] & holds;
      end
    endcase
    if (op[14])
      r = sign_word(r);
    case (op[1:0])
      2'd1: r = {56'd0, r[7:0]};
      2'd2: r = {48'd0, r[15:0]};
      2'd3: r = {32'd0, r[31:0]};
      default: ;
    endcase
    result = r;
  endfunction

  // Clear every core-domain structure
  function void clear_core();
    db_bundle = 0;
    db_present = 0;
    buffer.delete();
    in_flight.delete();
    loads.delete();
    for (int l = 0; l < LANES; l++) begin
      to_lane[l] = null;
      queue[l].delete();
      lane_credit[l] = 0;
    end
    ready_table = '1;
    for (int t = 0; t < 128; t++) begin
      value_known[t] = 0;
      value[t] = 0;
    end
    for (int l = 0; l < LANES; l++)
      uncredited[l] = QUEUE_ENTRIES;
    credit_next = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter[i] = 0;
      event_next[i] = 0;
      event_later[i] = 0;
    end
    counter_write_due = 0;
    expected_res_bus = 0;
    expected_res_care = '1;
    expected_credit = 0;
  endfunction

  function void clear_axi();
    aw_held = 0;
    w_held = 0;
    b_pending = 0;
    b_resp = 0;
    r_pending = 0;
    r_data = 0;
    r_resp = 0;
    r_free = 0;
  endfunction

  function void note_error(string text);
    if (bench_error == "")
      bench_error = text;
  endfunction

  // Position of the current cycle relative to the last core release
  function int core_cycle_index(int n);
    return n - core_release_edge;
  endfunction

  // Core state as the AXI port sees it at a handshake edge
  function slice_access_state counter_access(int edge_number);
    if (!started)
      return ACCESS_UNSURE;
    if (edge_number >= core_low_edge && edge_number < core_low_edge + 4)
      return ACCESS_UNSURE;
    if (core_low || core_in_reset)
      return ACCESS_ERROR;
    if (edge_number < core_release_edge + 4)
      return ACCESS_ERROR;
    if (edge_number < core_release_edge + 8)
      return ACCESS_FREE;
    return ACCESS_NORMAL;
  endfunction

  // Register map
  function int counter_index(bit [11:0] addr);
    int word;
    word = addr[11:2];
    if (word >= 4 && word <= 11)
      return word - 4;
    return -1;
  endfunction

  function bit mapped(bit [11:0] addr);
    int word;
    word = addr[11:2];
    if (addr[1:0] != 0)
      return 0;
    return word == 0 || word == 1 || (word >= 4 && word <= 11) || word == BLOCK_ID_WORD;
  endfunction

  static function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] r;
    r = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        r[8*i +: 8] = data[8*i +: 8];
    return r;
  endfunction

  // Select one requesting entry of a lane
  function int pick(int l, bit policy);
    int oldest;
    int oldest_prio;
    oldest = -1;
    oldest_prio = -1;
    foreach (queue[l][i]) begin
      if (queue[l][i].src1_ready && queue[l][i].src2_ready) begin
        if (oldest < 0)
          oldest = i;
        if (oldest_prio < 0 && queue[l][i].prio)
          oldest_prio = i;
      end
    end
    if (policy && oldest_prio >= 0)
      return oldest_prio;
    return oldest;
  endfunction

  function void apply_wake(slice_uop u, bit [127:0] hit);
    if (u == null)
      return;
    if (hit[u.src1])
      u.src1_ready = 1;
    if (hit[u.src2])
      u.src2_ready = 1;
  endfunction

  // Advance by one core cycle; inputs are those sampled at its closing edge
  function void step(bit core_rst_n, bit [287:0] disp_uop, bit [15:0] ld_wake, bit [141:0] ld_data,
                     bit axi_rst_n, bit awvalid, bit [11:0] awaddr, bit wvalid, bit [31:0] wdata,
                     bit [3:0] wstrb, bit bready, bit arvalid, bit [11:0] araddr, bit rready);
    int n;
    int edge_number;
    int k;
    bit accept;
    bit [127:0] hit;
    bit reserved[LANES];
    bit [6:0] reserved_tag[LANES];
    slice_uop granted[LANES];
    slice_uop steered[LANES];
    bit [3:0] disable_used;
    bit policy_used;
    bit config_unsure;
    int moved;
    int occupancy;
    int eligible_count;
    bit [327:0] next_res;
    bit [327:0] next_care;

    n = cycle;
    edge_number = n + 1;
    hit = 0;

    // Track the core reset pin
    if (!core_rst_n) begin
      if (!core_low) begin
        core_low = 1;
        core_low_edge = edge_number;
        core_low_edges = 0;
        core_was_running = started && !core_in_reset;
      end
      core_low_edges++;
    end

    // Configuration in use this cycle
    disable_used = disable_history[(n + 7) % 8];
    policy_used = policy_history[(n + 6) % 8];
    config_unsure = (n <= config_unsure_until);

    // Grants and load reservations
    for (int l = 0; l < LANES; l++) begin
      reserved[l] = 0;
      granted[l] = null;
    end
    foreach (loads[i]) begin
      if (loads[i].announce_cycle + 2 == n) begin
        reserved[2 + loads[i].channel] = 1;
        reserved_tag[2 + loads[i].channel] = loads[i].tag;
      end
    end
    if (!core_in_reset) begin
      for (int l = 0; l < LANES; l++) begin
        int choice;
        if (reserved[l]) begin
          hit[reserved_tag[l]] = 1;
          continue;
        end
        choice = pick(l, policy_used);
        if (config_unsure && choice != pick(l, !policy_used))
          note_error($sformatf("select policy mattered in lane %0d at cycle %0d while the configuration was unsure", l, n));
        if (choice >= 0) begin
          granted[l] = queue[l][choice];
          queue[l].delete(choice);
          granted[l].grant_cycle = n;
          if (granted[l].dest_valid)
            hit[granted[l].dest] = 1;
          in_flight.push_back(granted[l]);
          event_later[l]++;
        end
      end
    end

    // Execute micro-ops granted three cycles ago
    begin
      slice_uop done[$];
      foreach (in_flight[i]) begin
        slice_uop u;
        bit [63:0] a;
        bit [63:0] b;
        u = in_flight[i];
        if (u.grant_cycle + 3 == n) begin
          bit unknown1;
          bit unknown2;
          unknown1 = reads_src1(u.op) && !value_known[u.src1];
          unknown2 = reads_src2(u.op) && !value_known[u.src2];
          a = unknown1 ? 64'd0 : value[u.src1];
          b = unknown2 ? 64'd0 : value[u.src2];
          execute(u.op, a, b, u.imm, u.result, u.taken);

          // A never-written source is allowed only where the result cannot depend on it,
          // unless the test reads undefined registers on purpose
          u.result_undefined = 0;
          u.taken_undefined = 0;
          if (unknown1 || unknown2) begin
            bit [63:0] other;
            bit other_taken;
            // Each source reads its own register-file copy, so two unknown sources differ
            execute(u.op, unknown1 ? '1 : a, unknown2 ? 64'h5555_5555_5555_5555 : b, u.imm, other, other_taken);
            if (undefined_reads) begin
              u.result_undefined = other != u.result;
              u.taken_undefined = other_taken != u.taken;
            end else if (other != u.result || other_taken != u.taken) begin
              note_error($sformatf("rob %0d reads a tag before any value was written", u.rob));
            end
          end
          done.push_back(u);
        end
      end
      foreach (done[i]) begin
        if (done[i].dest_valid) begin
          value[done[i].dest] = done[i].result;
          value_known[done[i].dest] = !done[i].result_undefined;
        end
      end
    end

    // Load returns sampled at the end of A+5
    for (int i = loads.size() - 1; i >= 0; i--) begin
      if (loads[i].announce_cycle + 5 == n) begin
        bit [70:0] channel_data;
        channel_data = ld_data[71*loads[i].channel +: 71];
        value[loads[i].tag] = channel_data[63:0];
        value_known[loads[i].tag] = 1;
        loads.delete(i);
      end
    end

    // Inputs are taken from C4 on
    k = core_cycle_index(n);
    accept = started && !core_low && !core_in_reset && !(core_release_edge >= 0 && k < 4);
    if (core_low)
      accept = 0;

    // Dispatch buffer stage
    begin
      slice_uop arrivals[$];
      if (db_present && !core_in_reset) begin
        bit [127:0] older_dest;
        older_dest = 0;
        for (int s = 0; s < 4; s++) begin
          bit [71:0] slot;
          slot = slot_of(db_bundle, s);
          if (slot[71]) begin
            slice_uop u;
            u = decode_slot(slot);
            u.age = next_age++;
            u.src1_ready = u.src1_ready || hit[u.src1] || (ready_table[u.src1] && !older_dest[u.src1]);
            u.src2_ready = u.src2_ready || hit[u.src2] || (ready_table[u.src2] && !older_dest[u.src2]);
            arrivals.push_back(u);
          end
          if (slot[69])
            older_dest[slot[68:62]] = 1;
        end
        for (int s = 0; s < 4; s++) begin
          bit [71:0] slot;
          slot = slot_of(db_bundle, s);
          if (slot[69])
            ready_table[slot[68:62]] = 0;
        end
      end
      ready_table |= hit;

      // Steer the oldest buffered micro-ops
      for (int l = 0; l < LANES; l++)
        steered[l] = null;
      moved = 0;
      occupancy = buffer.size();
      eligible_count = 0;
      if (!core_in_reset) begin
        for (int l = 0; l < LANES; l++) begin
          if (!disable_used[l] && lane_credit[l] > 0) begin
            eligible_count++;
            if (buffer.size() > 0) begin
              steered[l] = buffer.pop_front();
              steered[l].lane = l;
              steered[l].steer_cycle = n;
              lane_credit[l]--;
              moved++;
            end
          end
        end
        if (config_unsure && occupancy > 0)
          note_error($sformatf("steering at cycle %0d while the lane configuration was unsure", n));
        if (moved < ((occupancy < 4) ? occupancy : 4)) begin
          event_later[COUNTER_STALL]++;
          stall_cycles++;
        end
      end
      foreach (arrivals[i])
        buffer.push_back(arrivals[i]);
      if (buffer.size() > BUFFER_ENTRIES)
        note_error($sformatf("dispatch buffer overflow at cycle %0d", n));
    end

    // Allocate micro-ops steered last cycle
    for (int l = 0; l < LANES; l++) begin
      if (to_lane[l] != null) begin
        queue[l].push_back(to_lane[l]);
        if (queue[l].size() > QUEUE_ENTRIES)
          note_error($sformatf("lane %0d queue overflow at cycle %0d", l, n));
      end
      to_lane[l] = steered[l];
    end

    // Broadcasts reach every micro-op inside the slice
    if (hit != 0) begin
      foreach (buffer[i])
        apply_wake(buffer[i], hit);
      for (int l = 0; l < LANES; l++) begin
        apply_wake(to_lane[l], hit);
        foreach (queue[l][i])
          apply_wake(queue[l][i], hit);
      end
    end

    // Lane credits, one pulse a cycle at most
    if (!core_in_reset && core_release_edge >= 0 && k >= 3) begin
      for (int l = 0; l < LANES; l++) begin
        if (granted[l] != null) begin
          lane_credit[l]++;
        end else if (uncredited[l] > 0) begin
          lane_credit[l]++;
          uncredited[l]--;
        end
      end
    end

    // Load announcements sampled at the end of this cycle
    if (accept) begin
      for (int c = 0; c < 2; c++) begin
        bit [7:0] channel_wake;
        channel_wake = ld_wake[8*c +: 8];
        if (channel_wake[7]) begin
          slice_load x = new;
          x.channel = c;
          x.tag = channel_wake[6:0];
          x.announce_cycle = n;
          loads.push_back(x);
          event_later[COUNTER_LOAD + c]++;
        end
      end
    end

    // Sample the dispatch slots
    db_present = accept;
    db_bundle = disp_uop;

    // Result words and credits of the next cycle
    next_res = 0;
    next_care = '1;
    for (int i = in_flight.size() - 1; i >= 0; i--) begin
      slice_uop u;
      u = in_flight[i];
      if (u.grant_cycle + 4 == n) begin
        next_res[82*u.lane +: 82] = {1'b1, u.rob, u.dest_valid, u.dest, u.result, u.taken};
        if (u.result_undefined)
          next_care[82*u.lane + 1 +: 64] = 0;
        if (u.taken_undefined)
          next_care[82*u.lane] = 0;
        in_flight.delete(i);
      end
    end
    credit_next = moved;
    if (!core_in_reset && core_release_edge >= 0 && k + 1 >= 4 && k + 1 <= 7)
      credit_next += 4;

    // AXI edge
    if (edge_number % 2 == 0)
      axi_edge(edge_number, axi_rst_n, awvalid, awaddr, wvalid, wdata, wstrb, bready, arvalid, araddr, rready);

    // Counters at the closing edge
    begin
      int relative;
      relative = edge_number - core_release_edge;
      for (int i = 0; i < COUNTERS; i++) begin
        if (counter_write_due && counter_write_index == i)
          counter[i] = merge(counter[i], counter_write_data, counter_write_strobe);
        else if (!core_in_reset)
          counter[i] += event_next[i];
        event_next[i] = event_later[i];
        event_later[i] = 0;
      end
      if (!(counter_write_due && counter_write_index == COUNTER_CYCLE) && !core_in_reset &&
          !core_low && core_release_edge >= 0 && relative >= 2)
        counter[COUNTER_CYCLE] += 1;
      counter_write_due = 0;
      if (pending_counter_write) begin
        counter_write_due = 1;
        counter_write_index = pending_counter_index;
        counter_write_data = pending_counter_data;
        counter_write_strobe = pending_counter_strobe;
        pending_counter_write = 0;
      end
    end

    // Reset takes effect three edges after the pin is first seen low
    if (core_low && edge_number == core_low_edge + 3) begin
      clear_core();
      core_in_reset = 1;
      core_unsure = 0;
      started = 1;
    end
    if (core_rst_n && core_low) begin
      if (core_low_edges < 4 && short_reset_allowed)
        core_unsure = 1;
      else if (core_low_edges < 4)
        note_error($sformatf("core reset shorter than four cycles at edge %0d", edge_number));
      core_low = 0;
      core_release_edge = edge_number;
      core_in_reset = 0;
    end

    // Record the configuration after this edge
    disable_history[(n + 1) % 8] = lane_disable;
    policy_history[(n + 1) % 8] = select_policy;

    // Outputs of the next cycle and their check mode
    cycle = n + 1;
    expected_res_bus = next_res;
    expected_res_care = next_care;
    expected_credit = credit_next;
    if (!started) begin
      core_check = core_low && core_was_running ? CHECK_ZERO_OR_MODEL : CHECK_NONE;
    end else if (core_in_reset) begin
      core_check = CHECK_EXACT;
      expected_res_bus = 0;
      expected_res_care = '1;
      expected_credit = 0;
    end else if (core_low) begin
      core_check = core_was_running ? CHECK_ZERO_OR_MODEL : CHECK_EXACT;
    end else begin
      core_check = CHECK_EXACT;
    end
    if (core_unsure)
      core_check = CHECK_NONE;
  endfunction

  // One AXI edge
  function void axi_edge(int edge_number, bit axi_rst_n, bit awvalid, bit [11:0] awaddr, bit wvalid,
                         bit [31:0] wdata, bit [3:0] wstrb, bit bready, bit arvalid, bit [11:0] araddr,
                         bit rready);
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;

    // Track the AXI reset pin
    if (!axi_rst_n) begin
      if (axi_low_edges == 0) begin
        axi_low_edge = edge_number;
        clear_axi();
        if (lane_disable != 0 || select_policy != 0 || !axi_started)
          config_unsure_until = 1 << 30;
        lane_disable = 0;
        select_policy = 0;
      end
      axi_low_edges++;
      axi_started = 1;
      axi_active = 0;
      axi_check = 1;
      axi_outputs_unsure = (edge_number < axi_low_edge + 4);
      expected_awready = 0;
      expected_wready = 0;
      expected_arready = 0;
      expected_bvalid = 0;
      expected_rvalid = 0;
      expected_rdata = 0;
      return;
    end
    if (axi_low_edges > 0) begin
      if (axi_low_edges < 4)
        note_error($sformatf("AXI reset shorter than four cycles at edge %0d", edge_number));
      axi_low_edges = 0;
      axi_release_edge = edge_number;
      if (config_unsure_until == 1 << 30)
        config_unsure_until = edge_number + 4 + 4;
      axi_outputs_unsure = 0;
      axi_active = 0;
      expected_awready = 0;
      expected_wready = 0;
      expected_arready = 0;
      expected_bvalid = 0;
      expected_rvalid = 0;
      expected_rdata = 0;
      return;
    end
    if (!axi_started)
      return;

    // Handshakes at this edge
    aw_handshake = awvalid && expected_awready;
    w_handshake = wvalid && expected_wready;
    ar_handshake = arvalid && expected_arready;
    if (!axi_active) begin
      aw_handshake = 0;
      w_handshake = 0;
      ar_handshake = 0;
    end
    if (expected_bvalid && bready)
      b_pending = 0;
    if (expected_rvalid && rready)
      r_pending = 0;

    // Read data captured at the address handshake
    if (ar_handshake) begin
      int index;
      index = counter_index(araddr);
      r_pending = 1;
      r_resp = 0;
      r_data = 0;
      r_free = 0;
      if (!mapped(araddr)) begin
        r_resp = 2;
      end else if (index >= 0) begin
        slice_access_state state;
        state = counter_access(edge_number);
        if (state == ACCESS_UNSURE)
          note_error($sformatf("counter read at edge %0d while the core reset state was unsure", edge_number));
        if (state == ACCESS_NORMAL || state == ACCESS_FREE)
          r_data = counter[index];
        else
          r_resp = 2;
        r_free = (state == ACCESS_FREE);
      end else if (araddr[11:2] == BLOCK_ID_WORD) begin
        r_data = BLOCK_ID;
      end else if (araddr[11:2] == 0) begin
        r_data = {28'd0, lane_disable};
      end else begin
        r_data = {31'd0, select_policy};
      end
    end

    // Write takes effect when both halves are in
    if (aw_handshake) begin
      aw_held = 1;
      aw_addr = awaddr;
    end
    if (w_handshake) begin
      w_held = 1;
      w_data = wdata;
      w_strobe = wstrb;
    end
    if (aw_held && w_held) begin
      int index;
      index = counter_index(aw_addr);
      aw_held = 0;
      w_held = 0;
      b_pending = 1;
      b_resp = 0;
      if (!mapped(aw_addr)) begin
        b_resp = 2;
      end else if (index >= 0) begin
        slice_access_state state;
        state = counter_access(edge_number);
        if (state == ACCESS_UNSURE || state == ACCESS_FREE)
          note_error($sformatf("counter write at edge %0d while the core reset state was unsure", edge_number));
        if (state == ACCESS_NORMAL) begin
          pending_counter_write = 1;
          pending_counter_index = index;
          pending_counter_data = w_data;
          pending_counter_strobe = w_strobe;
        end else begin
          b_resp = 2;
        end
      end else if (aw_addr[11:2] == 0) begin
        if (w_strobe[0])
          lane_disable = w_data[3:0];
      end else if (aw_addr[11:2] == 1) begin
        if (w_strobe[0])
          select_policy = w_data[0];
      end
    end

    // Outputs of the AXI cycle that begins here
    axi_active = 1;
    axi_check = 1;
    expected_awready = !aw_held && !b_pending;
    expected_wready = !w_held && !b_pending;
    expected_arready = !r_pending;
    expected_bvalid = b_pending;
    expected_bresp = b_resp;
    expected_rvalid = r_pending;
    expected_rdata = r_pending ? r_data : 32'd0;
    expected_rresp = r_resp;
    expected_rfree = r_pending && r_free;
  endfunction

endclass
