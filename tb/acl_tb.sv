// Self-checking top-level testbench of acl_top
`timescale 1ns/1ps

// Reference model and scoreboard. It lives in a class because Verilator inlines module
// functions at every call, which made the generated C++ too large to compile.
class acl_reference;

  localparam int PARTS = 8;
  localparam int LANES = 5;
  localparam int LATENCY = 12;
  localparam int RING = 64;
  localparam int WMAX = 16;
  localparam int UMAX = 4;
  localparam int CMAX = 16;
  localparam int SLOTS = 65536;
  localparam int POOL_MAX = 64;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam int OP_LOOKUP = 2;

  localparam int TR_OFF = 0;
  localparam int TR_SCRIPT = 1;
  localparam int TR_RANDOM = 2;
  localparam int TR_FULL = 3;
  localparam int TR_AUDIT = 4;
  localparam int TR_PROBE = 5;
  localparam int AUDIT_MAX = 2048;
  localparam int PROBE_MAX = 64;

  localparam int T_NODE0 = 0;
  localparam int T_NODE1 = 1;
  localparam int T_BANK0 = 2;
  localparam int T_BOUNDARY = 8;
  localparam int T_CONTROL = 9;
  localparam int T_CLEAR = 10;
  localparam int T_RESET = 16;

  localparam int CORE = 0;
  localparam int SEQ = 1;
  localparam int PT = 2;

  longint cyc;
  longint ccyc;
  int     errors;
  bit     trace;

  logic [63:0] rng [3];

  // Table state. Entries never written are marked: the memories power up unknown, so a
  // lookup that counts may not read them.
  logic [63:0]  node0 [PARTS][256];
  bit           node0_w [PARTS][256];
  logic [63:0]  node1 [PARTS][256];
  bit           node1_w [PARTS][256];
  logic [127:0] bank [PARTS][LANES][256];
  bit           bank_w [PARTS][LANES][256];
  logic [15:0]  bound [PARTS][2][32];
  bit           bound_w [PARTS][2][32];
  logic [72:0]  control [PARTS];

  // Partitions whose unwritten records hold power-up data on purpose. Such a record is
  // taken as never hitting, and its parity, so the partition's flag, is left open.
  bit           power_up_records [PARTS];
  bit           flag_open [PARTS];

  // Writes whose slot is not settled yet, oldest first. A core reset is an entry too.
  int           w_count;
  int           w_next_id;
  int           w_id [WMAX];
  int           w_part [WMAX];
  int           w_target [WMAX];
  int           w_index [WMAX];
  logic [127:0] w_payload [WMAX];
  longint       w_added [WMAX];
  longint       w_accepted [WMAX];
  bit           w_known [WMAX];
  longint       w_known_by [WMAX];
  bit           w_orphan [WMAX];
  bit           w_optional [WMAX];
  bit           w_lossy [WMAX];
  longint       w_lo [WMAX];
  longint       w_hi [WMAX];

  // Writes whose switch slot a test checks
  int           watch_id [2];
  bit           watch_done [2];
  longint       watch_lo [2];
  longint       watch_hi [2];

  // 1 where the request register had no request and the core was running
  bit           slot_free [SLOTS];

  // Parity flags: slot of the last failing lookup, and the slots the last clear may have had
  longint       pf_last [PARTS];
  longint       pf_maybe [PARTS];
  longint       pf_clear_lo [PARTS];
  longint       pf_clear_hi [PARTS];

  // Lookups in flight, by sample edge
  bit           lk_valid [RING];
  longint       lk_edge [RING];
  logic [15:0]  lk_tag [RING];
  logic [143:0] lk_key [RING];
  int           lk_count [RING];
  logic [WMAX-1:0] lk_view [RING][CMAX];
  bit           lk_hit [RING][CMAX];
  logic [13:0]  lk_rule [RING][CMAX];
  logic [7:0]   lk_perr [RING][CMAX];
  int           lk_uncertain [RING];
  int           lk_write_id [RING][UMAX];
  int           lk_write_bit [RING][UMAX];
  int           outstanding;

  longint       lk_drop_from;
  longint       slot_down_from;
  longint       accept_from;
  longint       lossy_check_at;
  longint       fall_edge;

  longint       latency_min;
  longint       latency_max;
  longint       results_checked;
  longint       ranged_hits;
  longint       hits_seen;
  bit           measure_on;
  longint       measure_count;
  longint       measure_first;
  longint       measure_last;
  longint       check_from;

  // Request source
  int           traffic;
  int           load_percent;
  longint       force_idle [4];
  logic [143:0] focus_key [4];
  int           focus_count;
  int           focus_percent;
  longint       focus_switch_at;
  logic [143:0] focus_after [4];
  int           focus_after_count;
  bit           traffic_done;
  logic [15:0]  random_tag;

  logic [143:0] pool [POOL_MAX];
  int           pool_count;

  // Keys that walk every reachable level-2 word, and keys that hit in each partition
  logic [143:0] audit [AUDIT_MAX];
  int           audit_count;
  int           audit_next;

  // Keys run back to back, and keys for a control word of only the enable bit
  logic [143:0] probe [PROBE_MAX];
  int           probe_count;
  int           probe_next;
  logic [143:0] bare [2 * PARTS];
  int           bare_count;

  function new();
    cyc = 0;
    ccyc = 0;
    errors = 0;
    trace = 1'b0;
    rng[CORE] = 64'h9E37_79B9_7F4A_7C15;
    rng[SEQ] = 64'hD1B5_4A32_D192_ED03;
    rng[PT] = 64'h8CB9_2BA7_2F3D_8DD7;
    for (int p = 0; p < PARTS; p++) begin
      for (int a = 0; a < 256; a++) begin
        node0[p][a] = '0;
        node0_w[p][a] = 1'b0;
        node1[p][a] = '0;
        node1_w[p][a] = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          bank[p][l][a] = '0;
          bank_w[p][l][a] = 1'b0;
        end
      end
      for (int f = 0; f < 2; f++) begin
        for (int n = 0; n < 32; n++) begin
          bound[p][f][n] = '0;
          bound_w[p][f][n] = 1'b0;
        end
      end
      control[p] = '0;
      power_up_records[p] = 1'b0;
      flag_open[p] = 1'b0;
      pf_last[p] = -1;
      pf_maybe[p] = -1;
      pf_clear_lo[p] = 0;
      pf_clear_hi[p] = 0;
    end
    w_count = 0;
    w_next_id = 1;
    for (int i = 0; i < 2; i++) begin
      watch_id[i] = 0;
      watch_done[i] = 1'b0;
      watch_lo[i] = 0;
      watch_hi[i] = 0;
    end
    for (int s = 0; s < SLOTS; s++)
      slot_free[s] = 1'b0;
    for (int i = 0; i < RING; i++)
      lk_valid[i] = 1'b0;
    outstanding = 0;
    lk_drop_from = 0;
    slot_down_from = 0;
    accept_from = NEVER;
    lossy_check_at = -1;
    fall_edge = 0;
    latency_min = NEVER;
    latency_max = 0;
    results_checked = 0;
    ranged_hits = 0;
    hits_seen = 0;
    measure_on = 1'b0;
    measure_count = 0;
    measure_first = 0;
    measure_last = 0;
    check_from = 4;
    traffic = TR_OFF;
    load_percent = 0;
    for (int i = 0; i < 4; i++) begin
      force_idle[i] = -1;
      focus_key[i] = '0;
      focus_after[i] = '0;
    end
    focus_count = 0;
    focus_percent = 0;
    focus_switch_at = -1;
    focus_after_count = 0;
    traffic_done = 1'b0;
    random_tag = 16'h8000;
    pool_count = 0;
    audit_count = 0;
    audit_next = 0;
    probe_count = 0;
    probe_next = 0;
    bare_count = 0;
  endfunction

  function void fail(input string message);
    errors++;
    $display("ERROR at %0t ns, core edge %0d, cfg edge %0d: %s", $realtime, cyc, ccyc, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // Random numbers, xorshift, one stream per process
  function logic [63:0] next(input int stream);
    logic [63:0] state;
    state = rng[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    rng[stream] = state;
    return state;
  endfunction

  function int below(input int stream, input int limit);
    logic [63:0] value;
    value = next(stream);
    return int'(value[62:32] % 31'(limit));
  endfunction

  // ---------------------------------------------------------------------------
  // Tables and lookup

  function void base_apply(input int p, input int target, input int index, input logic [127:0] payload);
    if (target == T_NODE0) begin
      node0[p][index] = payload[63:0];
      node0_w[p][index] = 1'b1;
    end else if (target == T_NODE1) begin
      node1[p][index] = payload[63:0];
      node1_w[p][index] = 1'b1;
    end else if (target >= T_BANK0 && target < T_BANK0 + LANES) begin
      bank[p][target - T_BANK0][index] = payload;
      bank_w[p][target - T_BANK0][index] = 1'b1;
    end else if (target == T_BOUNDARY) begin
      bound[p][(index >> 5) & 1][index & 31] = payload[15:0];
      bound_w[p][(index >> 5) & 1][index & 31] = 1'b1;
    end else if (target == T_CONTROL) begin
      control[p] = payload[72:0];
    end
  endfunction

  function bit same_word(input int target, input int index_a, input int index_b);
    if (target == T_CONTROL || target == T_CLEAR)
      return 1'b1;
    if (target == T_BOUNDARY)
      return (index_a & 63) == (index_b & 63);
    return index_a == index_b;
  endfunction

  // Reads through the writes that a view counts as applied, oldest first
  function logic [127:0] table_read(input int p, input int target, input int index,
                                    input logic [WMAX-1:0] view, output bit written);
    logic [127:0] value;
    value = '0;
    written = 1'b0;
    if (target == T_NODE0) begin
      value[63:0] = node0[p][index];
      written = node0_w[p][index];
    end else if (target == T_NODE1) begin
      value[63:0] = node1[p][index];
      written = node1_w[p][index];
    end else if (target >= T_BANK0 && target < T_BANK0 + LANES) begin
      value = bank[p][target - T_BANK0][index];
      written = bank_w[p][target - T_BANK0][index];
    end else if (target == T_BOUNDARY) begin
      value[15:0] = bound[p][(index >> 5) & 1][index & 31];
      written = bound_w[p][(index >> 5) & 1][index & 31];
    end else if (target == T_CONTROL) begin
      value[72:0] = control[p];
      written = 1'b1;
    end
    for (int i = 0; i < w_count; i++) begin
      if (!view[i])
        continue;
      if (w_target[i] == T_RESET) begin
        if (target == T_CONTROL)
          value = '0;
      end else if (w_part[i] == p && w_target[i] == target && same_word(target, w_index[i], index)) begin
        value = w_payload[i];
        written = 1'b1;
      end
    end
    if (target == T_NODE0 || target == T_NODE1)
      value[127:64] = '0;
    else if (target == T_BOUNDARY)
      value[127:16] = '0;
    else if (target == T_CONTROL)
      value[127:73] = '0;
    return value;
  endfunction

  function bit prefix_match(input logic [32:0] code, input logic [31:0] address);
    bit care;
    care = 1'b0;
    for (int j = 0; j < 32; j++) begin
      if (code[j])
        care = 1'b1;
      if (care && address[j] != code[j + 1])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function bit class_ok(input int p, input int field, input logic [15:0] mask, input logic [15:0] port,
                        input logic [WMAX-1:0] view, inout bit bad);
    logic [127:0] low;
    logic [127:0] high;
    bit written_low;
    bit written_high;
    if (mask == 16'h0)
      return 1'b1;
    for (int r = 0; r < 16; r++) begin
      if (mask[r]) begin
        low = table_read(p, T_BOUNDARY, field * 32 + 2 * r, view, written_low);
        high = table_read(p, T_BOUNDARY, field * 32 + 2 * r + 1, view, written_high);
        if (!written_low || !written_high)
          bad = 1'b1;
        if (low[15:0] <= port && port <= high[15:0])
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function logic [15:0] window_of(input logic [143:0] key, input int select);
    if (select > 8)
      return 16'h0;
    return key[16 * select +: 16];
  endfunction

  function int select_of(input int p, input logic [WMAX-1:0] view);
    logic [127:0] word;
    bit written;
    word = table_read(p, T_CONTROL, 0, view, written);
    return int'(word[71:68]);
  endfunction

  // Bucket that partition p's trie gives a key, or -1
  function int bucket_of(input int p, input logic [143:0] key, input logic [WMAX-1:0] view, inout bit bad);
    logic [127:0] level1;
    logic [127:0] level2;
    logic [15:0] window;
    logic [31:0] bitmap;
    logic [4:0] group;
    logic [7:0] address;
    bit written;
    window = window_of(key, select_of(p, view));
    level1 = table_read(p, T_NODE0, int'(window[15:8]), view, written);
    if (!written)
      bad = 1'b1;
    if (level1[48])
      return int'(level1[47:40]);
    bitmap = level1[39:8];
    group = window[7:3];
    if (!bitmap[group])
      return -1;
    address = level1[7:0] + 8'($countones(bitmap & ((32'h1 << group) - 32'h1)));
    level2 = table_read(p, T_NODE1, int'(address), view, written);
    if (!written)
      bad = 1'b1;
    return int'(level2[8 * window[2:0] +: 8]);
  endfunction

  function bit part_enabled(input int p, input logic [143:0] key, input logic [WMAX-1:0] view);
    logic [127:0] word;
    bit written;
    word = table_read(p, T_CONTROL, 0, view, written);
    return word[72] && (((key[39:6] ^ word[33:0]) & word[67:34]) == 34'h0);
  endfunction

  function void evaluate(input logic [143:0] key, input logic [WMAX-1:0] view,
                         output bit hit, output logic [13:0] rule, output logic [7:0] perr,
                         output bit ranged, output bit bad);
    bit best_valid;
    logic [13:0] best_priority;
    logic [13:0] best_rule;
    hit = 1'b0;
    rule = '0;
    perr = '0;
    ranged = 1'b0;
    bad = 1'b0;
    best_valid = 1'b0;
    best_priority = '0;
    best_rule = '0;
    for (int p = 0; p < PARTS; p++) begin
      int bucket;
      bit lane_valid;
      logic [13:0] lane_priority;
      int lane_best;
      bit lane_ranged;
      logic [127:0] record;
      bit written;
      logic [13:0] this_rule;
      if (!part_enabled(p, key, view))
        continue;
      bucket = bucket_of(p, key, view, bad);
      if (bucket < 0)
        continue;
      lane_valid = 1'b0;
      lane_priority = '0;
      lane_best = 0;
      lane_ranged = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        record = table_read(p, T_BANK0 + l, bucket, view, written);
        if (!written && power_up_records[p])
          continue;
        if (!written)
          bad = 1'b1;
        if (^record) begin
          perr[p] = 1'b1;
          continue;
        end
        if (!record[127])
          continue;
        if (!prefix_match(record[126:94], key[143:112]))
          continue;
        if (!prefix_match(record[93:61], key[111:80]))
          continue;
        if (record[60:53] != 8'h0 && record[60:53] != key[47:40])
          continue;
        if (!class_ok(p, 0, record[52:37], key[79:64], view, bad))
          continue;
        if (!class_ok(p, 1, record[36:21], key[63:48], view, bad))
          continue;
        if (!lane_valid || record[20:7] < lane_priority) begin
          lane_valid = 1'b1;
          lane_priority = record[20:7];
          lane_best = l;
          lane_ranged = (record[52:37] != 16'h0) || (record[36:21] != 16'h0);
        end
      end
      if (!lane_valid)
        continue;
      this_rule = {3'(p), 8'(bucket), 3'(lane_best)};
      if (!best_valid || lane_priority < best_priority || (lane_priority == best_priority && this_rule < best_rule)) begin
        best_valid = 1'b1;
        best_priority = lane_priority;
        best_rule = this_rule;
        ranged = lane_ranged;
      end
    end
    hit = best_valid;
    rule = best_valid ? best_rule : 14'h0;
  endfunction

  // ---------------------------------------------------------------------------
  // Write list

  function int add_write(input int p, input int target, input int index, input logic [127:0] payload);
    if (w_count == WMAX) begin
      fail("testbench write list full");
      return 0;
    end
    w_id[w_count] = w_next_id;
    w_part[w_count] = p;
    w_target[w_count] = target;
    w_index[w_count] = index;
    w_payload[w_count] = payload;
    w_added[w_count] = cyc;
    w_accepted[w_count] = -NEVER;
    w_known[w_count] = 1'b0;
    w_known_by[w_count] = NEVER;
    w_orphan[w_count] = 1'b0;
    w_optional[w_count] = 1'b0;
    w_lossy[w_count] = 1'b0;
    w_lo[w_count] = -1;
    w_hi[w_count] = NEVER;
    w_count++;
    w_next_id++;
    return w_next_id - 1;
  endfunction

  function void remove_write(input int position);
    if (position < 0)
      return;
    for (int i = position; i < w_count - 1; i++) begin
      w_id[i] = w_id[i + 1];
      w_part[i] = w_part[i + 1];
      w_target[i] = w_target[i + 1];
      w_index[i] = w_index[i + 1];
      w_payload[i] = w_payload[i + 1];
      w_added[i] = w_added[i + 1];
      w_accepted[i] = w_accepted[i + 1];
      w_known[i] = w_known[i + 1];
      w_known_by[i] = w_known_by[i + 1];
      w_orphan[i] = w_orphan[i + 1];
      w_optional[i] = w_optional[i + 1];
      w_lossy[i] = w_lossy[i + 1];
      w_lo[i] = w_lo[i + 1];
      w_hi[i] = w_hi[i + 1];
    end
    w_count--;
  endfunction

  function int write_position(input int id);
    for (int i = 0; i < w_count; i++)
      if (w_id[i] == id)
        return i;
    return -1;
  endfunction

  // Busy was seen clear, so every command that the port still tracks is applied
  function void mark_known(input int upto);
    for (int i = 0; i < upto && i < w_count; i++) begin
      if (!w_known[i] && !w_orphan[i] && w_target[i] != T_RESET) begin
        w_known[i] = 1'b1;
        w_known_by[i] = cyc + 1;
        if (trace)
          $display("write %0d known applied from edge %0d", w_id[i], cyc + 1);
      end
    end
  endfunction

  function void mark_accepted(input int id);
    int position;
    position = write_position(id);
    if (position >= 0)
      w_accepted[position] = ccyc;
  endfunction

  function bit same_entry(input int i, input int j);
    if (w_target[i] == T_RESET || w_target[j] == T_RESET)
      return 1'b0;
    return w_part[i] == w_part[j] && w_target[i] == w_target[j] && same_word(w_target[i], w_index[i], w_index[j]);
  endfunction

  // Applied for certain in a lookup sampled at edge k
  function bit write_certain(input int i, input longint k);
    if (w_target[i] == T_RESET)
      return 1'b1;
    if (w_known[i] && w_known_by[i] <= k && !w_lossy[i])
      return 1'b1;
    if (w_orphan[i] && !w_optional[i]) begin
      for (int j = i + 1; j < w_count; j++)
        if (w_known[j] && w_known_by[j] <= k)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function bit write_may_skip(input int i);
    return w_optional[i] || w_lossy[i];
  endfunction

  // Idle slots strictly between low and high
  function bit free_slot_between(input longint low, input longint high, output longint first, output longint last);
    first = NEVER;
    last = -1;
    if (high - low > SLOTS - 16)
      low = high - (SLOTS - 16);
    for (longint s = low + 1; s < high; s++) begin
      if (slot_free[int'(s % SLOTS)]) begin
        if (first == NEVER)
          first = s;
        last = s;
      end
    end
    return first != NEVER;
  endfunction

  // Settle the oldest write once every lookup that could tell its slot has returned
  function void settle_writes();
    forever begin
      longint settle_by;
      bit applied;
      longint first;
      longint last;
      longint low;
      longint high;
      if (w_count == 0)
        return;
      settle_by = NEVER;
      applied = 1'b0;
      if (w_target[0] == T_RESET || (w_known[0] && !w_lossy[0])) begin
        settle_by = w_known_by[0];
        applied = 1'b1;
      end else if (w_orphan[0] && !w_optional[0]) begin
        for (int j = 1; j < w_count; j++)
          if (w_known[j] && settle_by == NEVER)
            settle_by = w_known_by[j];
        applied = 1'b1;
      end else if (write_may_skip(0)) begin
        if (w_hi[0] != NEVER && (w_known[0] || w_orphan[0])) begin
          // Seen applied by a lookup
          for (int j = 1; j < w_count; j++)
            if (w_known[j] && settle_by == NEVER)
              settle_by = w_known_by[j];
          if (w_known[0])
            settle_by = w_known_by[0];
          applied = 1'b1;
        end else begin
          // Never seen applied: dropped once a later write of the same word is certain
          for (int j = 1; j < w_count; j++)
            if (w_known[j] && !w_lossy[j] && same_entry(0, j) && settle_by == NEVER)
              settle_by = w_known_by[j];
        end
      end
      if (settle_by == NEVER || cyc <= settle_by + LATENCY + 2)
        return;
      if (w_target[0] == T_RESET) begin
        for (int p = 0; p < PARTS; p++)
          control[p] = '0;
      end else if (applied) begin
        low = w_lo[0] > w_added[0] ? w_lo[0] : w_added[0];
        high = w_hi[0] < settle_by ? w_hi[0] : settle_by;
        if (!free_slot_between(low, high, first, last))
          fail($sformatf("write %0d (partition %0d target %0d index %0d): no idle slot between edges %0d and %0d where it could have been applied (old data seen at %0d, new data at %0d)",
                         w_id[0], w_part[0], w_target[0], w_index[0], low, high, w_lo[0], w_hi[0]));
        if (w_target[0] == T_CLEAR) begin
          pf_clear_lo[w_part[0]] = first;
          pf_clear_hi[w_part[0]] = last;
        end
        base_apply(w_part[0], w_target[0], w_index[0], w_payload[0]);
      end
      if (trace)
        $display("settled write %0d at core edge %0d: applied %0d, old data to edge %0d, new data from %0d, known from %0d",
                 w_id[0], cyc, applied, w_lo[0], w_hi[0], settle_by);
      for (int i = 0; i < 2; i++) begin
        if (w_id[0] == watch_id[i]) begin
          watch_lo[i] = w_lo[0];
          watch_hi[i] = w_hi[0];
          watch_done[i] = 1'b1;
        end
      end
      remove_write(0);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard

  function void issue_lookup(input longint k, input logic [15:0] tag, input logic [143:0] key,
                             input bit from_file, input bit file_hit, input logic [13:0] file_rule,
                             input logic [7:0] file_perr);
    int idx;
    int positions [UMAX];
    int count;
    logic [WMAX-1:0] certain;
    idx = int'(k % RING);
    if (lk_valid[idx]) begin
      fail($sformatf("testbench lookup ring overrun at edge %0d", k));
      return;
    end
    certain = '0;
    count = 0;
    for (int i = 0; i < w_count; i++) begin
      if (write_certain(i, k)) begin
        certain[i] = 1'b1;
      end else if (count < UMAX) begin
        positions[count] = i;
        count++;
      end else begin
        fail("testbench: too many unsettled writes");
      end
    end
    lk_valid[idx] = 1'b1;
    lk_edge[idx] = k;
    lk_tag[idx] = tag;
    lk_key[idx] = key;
    lk_count[idx] = 0;
    lk_uncertain[idx] = count;
    for (int u = 0; u < count; u++) begin
      lk_write_id[idx][u] = w_id[positions[u]];
      lk_write_bit[idx][u] = positions[u];
    end
    for (int subset = 0; subset < (1 << count); subset++) begin
      bit consistent;
      logic [WMAX-1:0] view;
      bit hit;
      logic [13:0] rule;
      logic [7:0] perr;
      bit ranged;
      bit bad;
      consistent = 1'b1;
      view = certain;
      for (int b = 0; b < count; b++) begin
        if (subset[b])
          view[positions[b]] = 1'b1;
        for (int a = 0; a < b; a++)
          if (subset[b] && !subset[a] && !write_may_skip(positions[a]))
            consistent = 1'b0;
      end
      if (!consistent)
        continue;
      evaluate(key, view, hit, rule, perr, ranged, bad);
      if (bad)
        fail($sformatf("testbench: lookup %h reads a table word that was never written", key));
      lk_view[idx][lk_count[idx]] = view;
      lk_hit[idx][lk_count[idx]] = hit;
      lk_rule[idx][lk_count[idx]] = rule;
      lk_perr[idx][lk_count[idx]] = perr;
      lk_count[idx]++;
      if (count == 0 && ranged && hit)
        ranged_hits++;
    end
    if (from_file) begin
      if (lk_count[idx] != 1 || lk_hit[idx][0] != file_hit || lk_rule[idx][0] != file_rule || lk_perr[idx][0] != file_perr)
        fail($sformatf("testbench model and script disagree on key %h: script hit %0d rule %h perr %h, model hit %0d rule %h perr %h (%0d views)",
                       key, file_hit, file_rule, file_perr, lk_hit[idx][0], lk_rule[idx][0], lk_perr[idx][0], lk_count[idx]));
    end
    outstanding++;
  endfunction

  function void check_result(input longint e, input bit valid, input logic [15:0] tag, input bit hit,
                             input logic [13:0] rule);
    int found;
    int due;
    found = -1;
    if (e < check_from)
      return;
    if (valid) begin
      for (int i = 0; i < RING; i++)
        if (lk_valid[i] && lk_tag[i] == tag && (found < 0 || lk_edge[i] < lk_edge[found]))
          found = i;
      if (found < 0)
        fail($sformatf("result with tag %h, hit %0d, rule %h that no accepted request is waiting for", tag, hit, rule));
      else
        match_result(found, e, tag, hit, rule);
    end else if (tag != 16'h0 || hit || rule != 14'h0) begin
      fail($sformatf("rs_tag %h, rs_hit %0d, rs_rule_id %h while rs_valid = 0", tag, hit, rule));
    end
    due = int'((e - LATENCY) % RING);
    if (e >= LATENCY && lk_valid[due] && lk_edge[due] == e - LATENCY) begin
      fail($sformatf("no result for tag %h key %h sampled at edge %0d", lk_tag[due], lk_key[due], lk_edge[due]));
      lk_valid[due] = 1'b0;
      outstanding--;
    end
  endfunction

  function void match_result(input int found, input longint e, input logic [15:0] tag, input bit hit,
                             input logic [13:0] rule);
    longint latency;
    int match_count;
    bit all_applied [UMAX];
    bit none_applied [UMAX];
    bit perr_same;
    logic [7:0] perr_value;
    latency = e - lk_edge[found];
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("tag %h returned after %0d cycles, expected %0d", tag, latency, LATENCY));
    if (!hit && rule != 14'h0)
      fail($sformatf("tag %h: rs_rule_id %h with rs_hit = 0", tag, rule));
    match_count = 0;
    perr_same = 1'b1;
    perr_value = '0;
    for (int u = 0; u < UMAX; u++) begin
      all_applied[u] = 1'b1;
      none_applied[u] = 1'b1;
    end
    for (int c = 0; c < lk_count[found]; c++) begin
      if (lk_hit[found][c] == hit && lk_rule[found][c] == rule) begin
        if (match_count > 0 && lk_perr[found][c] != perr_value)
          perr_same = 1'b0;
        perr_value = lk_perr[found][c];
        match_count++;
        for (int u = 0; u < lk_uncertain[found]; u++) begin
          if (lk_view[found][c][lk_write_bit[found][u]])
            none_applied[u] = 1'b0;
          else
            all_applied[u] = 1'b0;
        end
      end
    end
    if (match_count == 0) begin
      string expected;
      expected = "";
      for (int c = 0; c < lk_count[found]; c++)
        expected = {expected, $sformatf(" (hit %0d rule %h)", lk_hit[found][c], lk_rule[found][c])};
      fail($sformatf("tag %h key %h sampled at edge %0d: got hit %0d rule %h, expected%s",
                     tag, lk_key[found], lk_edge[found], hit, rule, expected));
    end else begin
      for (int u = 0; u < lk_uncertain[found]; u++) begin
        int position;
        position = write_position(lk_write_id[found][u]);
        if (position < 0)
          continue;
        if (all_applied[u] && lk_edge[found] < w_hi[position])
          w_hi[position] = lk_edge[found];
        if (none_applied[u] && lk_edge[found] > w_lo[position])
          w_lo[position] = lk_edge[found];
        if ((all_applied[u] || none_applied[u]) && w_lo[position] > w_hi[position])
          fail($sformatf("write %0d (partition %0d target %0d index %0d) has no single switch slot: new data seen at edge %0d, old data at edge %0d",
                         w_id[position], w_part[position], w_target[position], w_index[position], w_hi[position], w_lo[position]));
      end
      for (int p = 0; p < PARTS; p++) begin
        if (perr_same && perr_value[p])
          pf_last[p] = lk_edge[found];
        else if (!perr_same)
          pf_maybe[p] = lk_edge[found];
      end
    end
    results_checked++;
    if (hit)
      hits_seen++;
    if (measure_on) begin
      if (measure_count == 0)
        measure_first = e;
      measure_last = e;
      measure_count++;
    end
    lk_valid[found] = 1'b0;
    outstanding--;
  endfunction

  function void cancel_lookups(input longint from_edge);
    for (int i = 0; i < RING; i++) begin
      if (lk_valid[i] && lk_edge[i] >= from_edge) begin
        lk_valid[i] = 1'b0;
        outstanding--;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  // rst_n fell after edge m: results registered at edges m+1 and m+2 still appear
  function void core_fall(input longint m);
    fall_edge = m;
    cancel_lookups(m - 8);
    lk_drop_from = m - 8;
    slot_down_from = m + 3;
    accept_from = NEVER;
    lossy_check_at = m + 2;
    for (int p = 0; p < PARTS; p++) begin
      pf_clear_lo[p] = m;
      pf_clear_hi[p] = m;
    end
    for (int i = 0; i < w_count; i++)
      if (w_target[i] == T_CONTROL && !w_known[i])
        fail("testbench: a control write is pending at a core reset, which this bench does not model");
    void'(add_write(0, T_RESET, 0, '0));
    w_known[w_count - 1] = 1'b1;
    w_known_by[w_count - 1] = m - 8;
  endfunction

  function void core_rise(input longint r);
    accept_from = r + 5;
  endfunction

  // Node memory 1 and bank writes that a core reset can stop after their acknowledge:
  // those whose slot may lie from one cycle before edge 1 of the fall to two after it
  function void mark_lossy();
    longint m;
    m = fall_edge;
    for (int i = 0; i < w_count; i++) begin
      longint first;
      longint last;
      longint low;
      if (w_known[i] || w_target[i] == T_RESET)
        continue;
      if (w_target[i] == T_NODE1 || (w_target[i] >= T_BANK0 && w_target[i] < T_BANK0 + LANES)) begin
        low = (m - 2 > w_added[i]) ? m - 2 : w_added[i];
        if (free_slot_between(low, m + 3, first, last))
          w_lossy[i] = 1'b1;
      end
    end
  endfunction

  // cfg_rst_n fell after cfg edge f: the port forgets every command it had
  function void cfg_fall(input longint f);
    for (int i = 0; i < w_count; i++) begin
      if (w_known[i] || w_target[i] == T_RESET)
        continue;
      w_orphan[i] = 1'b1;
      if (f - w_accepted[i] < 2)
        w_optional[i] = 1'b1;
      for (int j = 0; j < i; j++)
        if (w_orphan[j] && !w_known[j] && w_target[j] != T_RESET)
          w_optional[i] = 1'b1;
    end
  endfunction

  // Parity flag as expected: 0, 1, or 2 when the slot order leaves it open
  function int flag_expected(input int p);
    if (flag_open[p])
      return 2;
    if (pf_last[p] > pf_clear_hi[p])
      return 1;
    if (pf_last[p] >= 0 && pf_last[p] >= pf_clear_lo[p])
      return 2;
    if (pf_maybe[p] >= pf_clear_lo[p])
      return 2;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Request source

  function logic [143:0] pool_key(input int stream);
    logic [143:0] key;
    logic [143:0] source;
    logic [63:0] noise;
    key = '0;
    if (pool_count == 0)
      return {next(stream), next(stream), next(stream)};
    for (int f = 0; f < 9; f++) begin
      source = pool[below(stream, pool_count)];
      key[16 * f +: 16] = source[16 * f +: 16];
      noise = next(stream);
      if (noise[0])
        key[16 * f +: 8] = noise[15:8];
    end
    return key;
  endfunction

  function bit is_forced_idle(input longint k);
    for (int i = 0; i < 4; i++)
      if (force_idle[i] == k)
        return 1'b1;
    return 1'b0;
  endfunction

  function logic [143:0] traffic_key(input longint k);
    if (focus_switch_at >= 0 && k > focus_switch_at && focus_after_count > 0)
      return focus_after[below(CORE, focus_after_count)];
    if (focus_count > 0 && below(CORE, 100) < focus_percent)
      return focus_key[below(CORE, focus_count)];
    return pool_key(CORE);
  endfunction

  // The request for the slot sampled at edge cyc + 1. line is the next script line.
  function void next_request(input logic [187:0] line, output bit valid, output logic [15:0] tag,
                             output logic [143:0] key, output bit used_line);
    longint k;
    bit from_file;
    logic [63:0] noise;
    k = cyc + 1;
    valid = 1'b0;
    from_file = 1'b0;
    used_line = 1'b0;
    noise = next(CORE);
    tag = noise[15:0];
    key = {noise, next(CORE), noise[15:0]};
    case (traffic)
      TR_SCRIPT: begin
        if (int'(line[187:184]) == OP_LOOKUP) begin
          valid = 1'b1;
          from_file = 1'b1;
          used_line = 1'b1;
          key = line[143:0];
          tag = line[159:144];
        end else begin
          traffic = TR_OFF;
          traffic_done = 1'b1;
        end
      end
      TR_RANDOM: begin
        if (!is_forced_idle(k) && below(CORE, 100) < load_percent) begin
          valid = 1'b1;
          key = traffic_key(k);
        end
      end
      TR_FULL: begin
        if (!is_forced_idle(k)) begin
          valid = 1'b1;
          key = traffic_key(k);
        end
      end
      TR_AUDIT: begin
        if (audit_next < audit_count) begin
          valid = 1'b1;
          key = audit[audit_next];
          audit_next++;
        end else begin
          traffic = TR_OFF;
          traffic_done = 1'b1;
        end
      end
      TR_PROBE: begin
        if (probe_next < probe_count) begin
          valid = 1'b1;
          key = probe[probe_next];
          probe_next++;
        end else begin
          traffic = TR_OFF;
          traffic_done = 1'b1;
        end
      end
      default: ;
    endcase
    if (valid && !from_file) begin
      tag = random_tag;
      random_tag = (random_tag == 16'hFFFF) ? 16'h8000 : random_tag + 16'h1;
    end
    slot_free[int'(k % SLOTS)] = !valid && (k < slot_down_from || k >= accept_from);
    if (valid && (k < lk_drop_from || k >= accept_from)) begin
      if (from_file)
        issue_lookup(k, tag, key, 1'b1, line[174], line[173:160], line[182:175]);
      else
        issue_lookup(k, tag, key, 1'b0, 1'b0, 14'h0, 8'h0);
    end
    if (cyc == lossy_check_at)
      mark_lossy();
  endfunction

  // ---------------------------------------------------------------------------
  // Payloads that tests build

  function logic [127:0] with_parity(input logic [127:0] record);
    record[6] = 1'b0;
    record[6] = ^record;
    return record;
  endfunction

  function logic [32:0] prefix_code(input logic [31:0] address, input int length);
    logic [32:0] code;
    code = '0;
    if (length > 0)
      code = {address, 1'b1} & ~((33'h1 << (33 - length)) - 33'h1);
    code[32 - length] = 1'b1;
    return code;
  endfunction

  // A record around a key; exact gives one that the key itself matches
  function logic [127:0] record_for(input logic [143:0] key, input logic [13:0] priority_value,
                                    input int p, input bit exact);
    logic [127:0] record;
    int lengths [8];
    logic [15:0] src_held;
    logic [15:0] dst_held;
    lengths = '{0, 0, 4, 8, 16, 24, 32, 32};
    record = '0;
    record[127] = exact ? 1'b1 : (below(SEQ, 100) < 95);
    record[126:94] = prefix_code(key[143:112], exact ? 8 : lengths[below(SEQ, 8)]);
    record[93:61] = prefix_code(key[111:80], exact ? 0 : lengths[below(SEQ, 8)]);
    record[60:53] = (exact || below(SEQ, 2) == 0) ? key[47:40] : 8'h0;
    src_held = '0;
    dst_held = '0;
    for (int r = 0; r < 8; r++) begin
      if (bound_w[p][0][2 * r] && bound_w[p][0][2 * r + 1] &&
          bound[p][0][2 * r] <= key[79:64] && key[79:64] <= bound[p][0][2 * r + 1])
        src_held[r] = 1'b1;
      if (bound_w[p][1][2 * r] && bound_w[p][1][2 * r + 1] &&
          bound[p][1][2 * r] <= key[63:48] && key[63:48] <= bound[p][1][2 * r + 1])
        dst_held[r] = 1'b1;
    end
    if (!exact && below(SEQ, 3) == 0)
      record[52:37] = (src_held != 0) ? src_held : 16'(1 << below(SEQ, 8));
    if (!exact && below(SEQ, 3) == 0)
      record[36:21] = (dst_held != 0) ? dst_held : 16'(1 << below(SEQ, 8));
    record[20:7] = priority_value;
    record[5:0] = 6'(below(SEQ, 64));
    return with_parity(record);
  endfunction

  // A bucket of partition p whose four lanes are written
  function int ready_bucket(input int p);
    for (int tries = 0; tries < 1024; tries++) begin
      int b;
      bit ok;
      b = below(SEQ, 256);
      ok = 1'b1;
      for (int l = 0; l < LANES; l++)
        if (!bank_w[p][l][b])
          ok = 1'b0;
      if (ok)
        return b;
    end
    fail("testbench: no bucket with all lanes written");
    return 0;
  endfunction

  // Level-1 word that reaches only written level-2 words and buckets
  function logic [63:0] level1_for(input int p);
    logic [63:0] word;
    logic [63:0] noise;
    int ones;
    word = '0;
    if (below(SEQ, 4) == 0) begin
      noise = next(SEQ);
      word[39:0] = noise[39:0];
      word[47:40] = 8'(ready_bucket(p));
      word[48] = 1'b1;
      return word;
    end
    word[7:0] = 8'(below(SEQ, 8));
    ones = 1 + below(SEQ, 8);
    for (int i = 0; i < ones; i++)
      word[8 + below(SEQ, 32)] = 1'b1;
    for (int a = 0; a < 16; a++)
      if (!node1_w[p][a])
        word[39:8] = '0;
    return word;
  endfunction

  function logic [63:0] level2_for(input int p);
    logic [63:0] word;
    for (int i = 0; i < 8; i++)
      word[8 * i +: 8] = 8'(ready_bucket(p));
    return word;
  endfunction

  // A level-1 address that pool keys reach in partition p
  function int level1_address_for(input int p);
    logic [143:0] key;
    logic [15:0] window;
    key = pool[below(SEQ, pool_count)];
    window = window_of(key, int'(control[p][71:68]));
    return int'(window[15:8]);
  endfunction

  function void random_write(output int p, output int target, output int index, output logic [127:0] payload);
    int choice;
    logic [63:0] noise;
    p = below(SEQ, PARTS);
    choice = below(SEQ, 100);
    payload = {next(SEQ), next(SEQ)};
    if (choice < 15) begin
      target = T_NODE0;
      index = level1_address_for(p);
      payload = {64'h0, level1_for(p)};
    end else if (choice < 30) begin
      target = T_NODE1;
      index = below(SEQ, 16);
      payload = {64'h0, level2_for(p)};
    end else if (choice < 65) begin
      target = T_BANK0 + below(SEQ, LANES);
      index = ready_bucket(p);
      payload = record_for(pool_key(SEQ), 14'(below(SEQ, 16384)), p, 1'b0);
    end else if (choice < 77) begin
      logic [143:0] key;
      key = pool_key(SEQ);
      target = T_BOUNDARY;
      index = (below(SEQ, 2) << 5) | below(SEQ, 16);
      payload = '0;
      payload[15:0] = ((index >> 5) != 0) ? key[63:48] : key[79:64];
      payload[15:0] = payload[15:0] + 16'(below(SEQ, 5)) - 16'd2;
      if (below(SEQ, 4) == 0)
        payload[15:0] = next(SEQ);
    end else if (choice < 87) begin
      logic [72:0] word;
      target = T_CONTROL;
      index = below(SEQ, 256);
      word = control[p];
      word[72] = below(SEQ, 10) != 0;
      word[67:34] = '0;
      if (below(SEQ, 2) == 0)
        word[34 + below(SEQ, 34)] = 1'b1;
      noise = next(SEQ);
      word[33:0] = noise[33:0];
      payload = {55'h0, word};
    end else if (choice < 92) begin
      target = T_CLEAR;
      index = below(SEQ, 256);
    end else begin
      int picks [8];
      picks = '{6, 7, 11, 12, 13, 14, 15, 6};
      target = picks[below(SEQ, 8)];
      index = ready_bucket(p);
    end
  endfunction

  // A write that changes the result of a pool key, and that key
  function bit changing_write(input int kind, input int attempts, output int p, output int target, output int index,
                              output logic [127:0] payload, output logic [143:0] key, input int only = -1);
    logic [WMAX-1:0] none;
    none = '0;
    for (int tries = 0; tries < attempts; tries++) begin
      int bucket;
      bit bad;
      bit hit_old;
      bit hit_new;
      logic [13:0] rule_old;
      logic [13:0] rule_new;
      logic [7:0] perr;
      bit ranged;
      logic [127:0] saved;
      bit saved_written;
      logic [15:0] window;
      key = pool_key(SEQ);
      p = only < 0 ? below(SEQ, PARTS) : only;
      if (only >= 0 && tries % 2 == 1)
        key = steer_key(only, key);
      if (!part_enabled(p, key, none))
        continue;
      bad = 1'b0;
      bucket = bucket_of(p, key, none, bad);
      if (bad)
        continue;
      window = window_of(key, int'(control[p][71:68]));
      index = 0;
      payload = '0;
      case (kind)
        0: begin
          target = T_NODE0;
          index = int'(window[15:8]);
          payload = {64'h0, level1_for(p)};
        end
        1: begin
          logic [63:0] level1;
          if (bucket < 0)
            continue;
          level1 = node0[p][window[15:8]];
          if (level1[48])
            continue;
          target = T_NODE1;
          index = int'(level1[7:0] + 8'($countones(level1[39:8] & ((32'h1 << window[7:3]) - 32'h1))));
          payload = {64'h0, node1[p][index]};
          payload[8 * window[2:0] +: 8] = 8'(ready_bucket(p));
        end
        2: begin
          if (bucket < 0)
            continue;
          target = T_BANK0 + below(SEQ, LANES);
          index = bucket;
          payload = record_for(key, 14'(below(SEQ, 4)), p, 1'b1);
        end
        3: begin
          target = T_BOUNDARY;
          index = (below(SEQ, 2) << 5) | below(SEQ, 16);
          payload[15:0] = ((index >> 5) != 0) ? key[63:48] : key[79:64];
          if (below(SEQ, 2) == 0)
            payload[15:0] = payload[15:0] + 16'h1;
        end
        default: begin
          target = T_CONTROL;
          payload = {55'h0, control[p]};
          payload[72] = ~payload[72];
        end
      endcase
      evaluate(key, none, hit_old, rule_old, perr, ranged, bad);
      if (bad)
        continue;
      // Try the write on the base tables, then put the old word back
      saved = table_read(p, target, index, none, saved_written);
      if (!saved_written)
        continue;
      base_apply(p, target, index, payload);
      evaluate(key, none, hit_new, rule_new, perr, ranged, bad);
      base_apply(p, target, index, saved);
      if (!bad && (hit_old != hit_new || rule_old != rule_new))
        return 1'b1;
    end
    if (attempts >= 4000)
      fail($sformatf("testbench found no write of kind %0d that changes a result", kind));
    return 1'b0;
  endfunction

  // A key moved onto a level-2 walk of partition p, with p's match kept and the other
  // partitions' matches broken where their masks allow
  function logic [143:0] steer_key(input int p, input logic [143:0] key);
    int select;
    int walks [$];
    int a;
    int g;
    select = int'(control[p][71:68]);
    for (int w = 0; w < 256; w++)
      if (node0_w[p][w] && !node0[p][w][48] && (select <= 8 || w == 0))
        for (int b = 0; b < 32; b++)
          if (node0[p][w][8 + b] && (select <= 8 || b == 0))
            walks.push_back(32 * w + b);
    if (walks.size() == 0)
      return key;
    a = walks[below(SEQ, walks.size())];
    g = a % 32;
    a = a / 32;
    if (select <= 8)
      key[16 * select +: 16] = {8'(a), 5'(g), 3'(below(SEQ, 8))};
    for (int q = 0; q < PARTS; q++) begin
      for (int m = 0; m < 34; m++) begin
        if (q != p && control[q][34 + m]) begin
          key[6 + m] = ~control[q][m];
          break;
        end
      end
    end
    for (int m = 0; m < 34; m++)
      if (control[p][34 + m])
        key[6 + m] = control[p][m];
    return key;
  endfunction

  // Pool keys whose result a write changes, as focus keys for the request source
  function void focus_on_write(input int p, input int target, input int index, input logic [127:0] payload);
    logic [WMAX-1:0] none;
    logic [127:0] saved;
    bit saved_written;
    none = '0;
    focus_count = 0;
    saved = table_read(p, target, index, none, saved_written);
    if (!saved_written || target == T_CLEAR || target > T_CONTROL)
      return;
    for (int tries = 0; tries < 48 && focus_count < 4; tries++) begin
      logic [143:0] key;
      bit hit_old;
      bit hit_new;
      logic [13:0] rule_old;
      logic [13:0] rule_new;
      logic [7:0] perr;
      bit ranged;
      bit bad;
      key = pool_key(SEQ);
      evaluate(key, none, hit_old, rule_old, perr, ranged, bad);
      base_apply(p, target, index, payload);
      evaluate(key, none, hit_new, rule_new, perr, ranged, bad);
      base_apply(p, target, index, saved);
      if (!bad && (hit_old != hit_new || rule_old != rule_new)) begin
        focus_key[focus_count] = key;
        focus_count++;
      end
    end
  endfunction

  function logic [143:0] audit_key(input int select, input logic [15:0] window);
    logic [143:0] key;
    key = pool_key(SEQ);
    if (select <= 8)
      key[16 * select +: 16] = window;
    return key;
  endfunction

  function void build_audit();
    logic [WMAX-1:0] none;
    bit seen [256];
    none = '0;
    audit_count = 0;
    for (int p = 0; p < PARTS; p++) begin
      int select;
      int found;
      select = int'(control[p][71:68]);
      for (int a = 0; a < 256; a++)
        seen[a] = 1'b0;
      for (int k = 0; k < pool_count; k++) begin
        logic [15:0] window;
        window = window_of(pool[k], select);
        seen[window[15:8]] = 1'b1;
      end
      for (int a = 0; a < 256; a++) begin
        logic [63:0] level1;
        if (!seen[a] || !node0_w[p][a])
          continue;
        level1 = node0[p][a];
        if (level1[48]) begin
          if (audit_count < AUDIT_MAX)
            audit[audit_count++] = audit_key(select, {8'(a), 8'(below(SEQ, 256))});
        end else begin
          // Every index of the words that level-1 word 0 reaches, since a write whose
          // address was cleared lands at word 0
          for (int g = 0; g < 32; g++)
            for (int i = 0; i < 8; i++)
              if (level1[8 + g] && (a == 0 || i == 0) && audit_count < AUDIT_MAX)
                audit[audit_count++] = audit_key(select, {8'(a), 5'(g), a == 0 ? 3'(i) : 3'(below(SEQ, 8))});
        end
      end
      found = 0;
      for (int tries = 0; tries < 400 && found < 2; tries++) begin
        logic [143:0] key;
        bit hit;
        logic [13:0] rule;
        logic [7:0] perr;
        bit ranged;
        bit bad;
        key = pool_key(SEQ);
        evaluate(key, none, hit, rule, perr, ranged, bad);
        if (!bad && hit && int'(rule[13:11]) == p && audit_count < AUDIT_MAX) begin
          audit[audit_count++] = key;
          found++;
        end
      end
    end
  endfunction

  function void probe_add(input logic [143:0] key);
    if (probe_count < PROBE_MAX)
      probe[probe_count++] = key;
    else
      fail("testbench probe list full");
  endfunction

  // An address inside a prefix, keeping the other bits
  function logic [31:0] address_in(input logic [32:0] code, input logic [31:0] address);
    bit care;
    care = 1'b0;
    for (int j = 0; j < 32; j++) begin
      if (code[j])
        care = 1'b1;
      if (care)
        address[j] = code[j + 1];
    end
    return address;
  endfunction

  // A port inside one of the ranges of a class mask
  function bit port_in(input int p, input int field, input logic [15:0] mask, inout logic [15:0] port);
    if (mask == 16'h0)
      return 1'b1;
    for (int r = 0; r < 16; r++) begin
      if (mask[r] && bound_w[p][field][2 * r] && bound_w[p][field][2 * r + 1] &&
          bound[p][field][2 * r] <= bound[p][field][2 * r + 1]) begin
        port = bound[p][field][2 * r];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A key that a record of partition p matches
  function bit key_matching(input int p, input logic [127:0] record, output logic [143:0] key);
    logic [15:0] port;
    key = pool_key(SEQ);
    key[143:112] = address_in(record[126:94], key[143:112]);
    key[111:80] = address_in(record[93:61], key[111:80]);
    if (record[60:53] != 8'h0)
      key[47:40] = record[60:53];
    port = key[79:64];
    if (!port_in(p, 0, record[52:37], port))
      return 1'b0;
    key[79:64] = port;
    port = key[63:48];
    if (!port_in(p, 1, record[36:21], port))
      return 1'b0;
    key[63:48] = port;
    return 1'b1;
  endfunction

  // Two keys per partition that hit there if its control word kept only the enable bit,
  // which walks key bits [15:0] with no match. After a core reset they hit nowhere.
  function void build_bare_keys();
    logic [WMAX-1:0] none;
    logic [72:0] saved [PARTS];
    none = '0;
    bare_count = 0;
    for (int p = 0; p < PARTS; p++)
      saved[p] = control[p];
    for (int p = 0; p < PARTS; p++) begin
      int found;
      found = 0;
      for (int q = 0; q < PARTS; q++)
        control[q] = '0;
      control[p][72] = 1'b1;
      for (int tries = 0; tries < 2000 && found < 2; tries++) begin
        int a;
        logic [63:0] level1;
        logic [15:0] window;
        int bucket;
        int lane;
        logic [127:0] record;
        logic [143:0] key;
        bit hit;
        logic [13:0] rule;
        logic [7:0] perr;
        bit ranged;
        bit bad;
        a = below(SEQ, 256);
        if (!node0_w[p][a])
          continue;
        level1 = node0[p][a];
        window = {8'(a), 8'(below(SEQ, 256))};
        if (!level1[48]) begin
          int g;
          g = below(SEQ, 32);
          if (!level1[8 + g])
            continue;
          window[7:3] = 5'(g);
        end
        bad = 1'b0;
        bucket = bucket_of(p, {128'h0, window}, none, bad);
        if (bucket < 0 || bad)
          continue;
        lane = below(SEQ, LANES);
        if (!bank_w[p][lane][bucket])
          continue;
        record = bank[p][lane][bucket];
        if (!record[127] || ^record || !key_matching(p, record, key))
          continue;
        key[15:0] = window;
        evaluate(key, none, hit, rule, perr, ranged, bad);
        if (bad || !hit || int'(rule[13:11]) != p)
          continue;
        bare[bare_count++] = key;
        found++;
      end
      if (found == 0)
        fail($sformatf("testbench found no key that hits in partition %0d with only its enable bit set", p));
    end
    for (int p = 0; p < PARTS; p++)
      control[p] = saved[p];
  endfunction

  // Two bank writes for partition p before a core reset, and a key to check node memory 1
  // after it. A priority-0 record that matches every key goes into a bucket reached
  // through level-2 word X. Then a cleared record goes to bank address X, so the last
  // slot of the partition holds X and a payload unlike word X in every byte.
  function bit stale_plan(input int p, output logic [143:0] key, output int bucket, output int word,
                          output int catch_lane, output logic [127:0] catch_record,
                          output int stale_lane, output logic [127:0] stale_record);
    logic [WMAX-1:0] none;
    int select;
    int walks [$];
    none = '0;
    select = int'(control[p][71:68]);
    for (int a = 0; a < 256; a++)
      if (node0_w[p][a] && !node0[p][a][48] && (select <= 8 || a == 0))
        for (int g = 0; g < 32; g++)
          if (node0[p][a][8 + g] && (select <= 8 || g == 0))
            walks.push_back(32 * a + g);
    key = '0;
    bucket = 0;
    word = 0;
    catch_lane = 0;
    stale_lane = 0;
    catch_record = '0;
    stale_record = '0;
    for (int tries = 0; tries < 400 && walks.size() > 0; tries++) begin
      int a;
      int g;
      int entry;
      logic [63:0] level1;
      logic [63:0] level2;
      logic [15:0] window;
      logic [127:0] saved_catch;
      bit written;
      bit lanes_written;
      bit hit;
      logic [13:0] rule;
      logic [7:0] perr;
      bit ranged;
      bit bad;
      a = walks[below(SEQ, walks.size())];
      g = a % 32;
      a = a / 32;
      entry = select > 8 ? 0 : below(SEQ, 8);
      level1 = node0[p][a];
      word = int'(level1[7:0] + 8'($countones(level1[39:8] & ((32'h1 << g) - 32'h1))));
      if (!node1_w[p][word])
        continue;
      level2 = node1[p][word];
      bucket = int'(level2[8 * entry +: 8]);
      lanes_written = 1'b1;
      for (int l = 0; l < LANES; l++)
        if (!bank_w[p][l][bucket])
          lanes_written = 1'b0;
      if (!lanes_written)
        continue;
      catch_lane = below(SEQ, LANES);
      stale_lane = below(SEQ, LANES);
      if (bucket == word && stale_lane == catch_lane)
        stale_lane = (catch_lane + 1) % LANES;
      catch_record = with_parity({1'b1, 33'h1_0000_0000, 33'h1_0000_0000, 8'h0, 16'h0, 16'h0, 14'h0, 1'b0, 6'(below(SEQ, 64))});
      stale_record = {64'h0, ~level2};
      stale_record[64] = ^stale_record;
      // others off where their match allows, then p's window and match
      window = {8'(a), 5'(g), 3'(entry)};
      key = pool_key(SEQ);
      for (int q = 0; q < PARTS; q++) begin
        for (int m = 0; m < 34; m++) begin
          if (q != p && control[q][34 + m]) begin
            key[6 + m] = ~control[q][m];
            break;
          end
        end
      end
      if (select <= 8)
        key[16 * select +: 16] = window;
      for (int m = 0; m < 34; m++)
        if (control[p][34 + m])
          key[6 + m] = control[p][m];
      // Try the record on the base tables, then put the old word back. The cleared
      // record is left out, since it can take no hit from the bucket.
      saved_catch = table_read(p, T_BANK0 + catch_lane, bucket, none, written);
      base_apply(p, T_BANK0 + catch_lane, bucket, catch_record);
      evaluate(key, none, hit, rule, perr, ranged, bad);
      base_apply(p, T_BANK0 + catch_lane, bucket, saved_catch);
      if (!bad && hit && rule[13:3] == {3'(p), 8'(bucket)})
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A pool key that reaches bucket b of partition p, with p enabled for it
  function bit key_reaching(input int p, input int b, output logic [143:0] key);
    logic [WMAX-1:0] none;
    bit bad;
    none = '0;
    for (int tries = 0; tries < 4000; tries++) begin
      key = pool_key(SEQ);
      bad = 1'b0;
      if (part_enabled(p, key, none) && bucket_of(p, key, none, bad) == b && !bad)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A pool key that does not read bucket b of partition p
  function logic [143:0] key_avoiding(input int p, input int b);
    logic [WMAX-1:0] none;
    logic [143:0] key;
    bit bad;
    none = '0;
    key = '0;
    for (int tries = 0; tries < 4000; tries++) begin
      key = pool_key(SEQ);
      bad = 1'b0;
      if (!part_enabled(p, key, none) || bucket_of(p, key, none, bad) != b)
        return key;
    end
    fail("testbench found no key that avoids the bucket");
    return key;
  endfunction

endclass


module acl_tb;

  localparam int LANES = 5;
  localparam int LATENCY = 12;
  localparam int SCRIPT_WORDS = 24576;
  localparam real CFG_PERIOD = 4.0;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam int OP_END = 0;
  localparam int OP_COMMAND = 1;
  localparam int OP_LOOKUP = 2;
  localparam int OP_SYNC = 3;
  localparam int OP_STATUS = 4;
  localparam int OP_POOL = 5;
  localparam int OP_PHASE = 6;

  localparam int TR_OFF = 0;
  localparam int TR_SCRIPT = 1;
  localparam int TR_RANDOM = 2;
  localparam int TR_FULL = 3;

  localparam int T_NODE0 = 0;
  localparam int T_BANK0 = 2;
  localparam int T_CONTROL = 9;
  localparam int T_CLEAR = 10;

  localparam logic [7:0] A_STAGE0 = 8'h00;
  localparam logic [7:0] A_COMMAND = 8'h04;
  localparam logic [7:0] A_STATUS = 8'h05;

  // Ports
  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         rq_valid;
  logic [15:0]  rq_tag;
  logic [143:0] rq_key;
  logic         rs_valid;
  logic [15:0]  rs_tag;
  logic         rs_hit;
  logic [13:0]  rs_rule_id;
  logic [639:0] pt_in;
  logic [639:0] pt_out;
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [87:0]  scan_in;
  logic [87:0]  scan_out;

  acl_top dut (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .rq_valid   (rq_valid),
    .rq_tag     (rq_tag),
    .rq_key     (rq_key),
    .rs_valid   (rs_valid),
    .rs_tag     (rs_tag),
    .rs_hit     (rs_hit),
    .rs_rule_id (rs_rule_id),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  acl_reference model;

  string   test_name;
  real     period_ns;
  bit      trace;
  bit      clocks_on;
  longint  cyc;
  longint  ccyc;

  function automatic void fail(input string message);
    model.fail(message);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    wait (clocks_on);
    #1.3;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------------------
  // Core side: result and pass-through checks, then the next request

  logic [187:0] script [SCRIPT_WORDS];
  int           script_lookup;
  logic [639:0] pt_sent [4];
  longint       pt_check_from;

  always @(posedge clk) begin
    logic [639:0] data;
    bit valid;
    logic [15:0] tag;
    logic [143:0] key;
    bit used_line;
    cyc = cyc + 1;
    model.cyc = cyc;
    model.check_result(cyc, rs_valid, rs_tag, rs_hit, rs_rule_id);
    if (cyc >= pt_check_from && pt_out != pt_sent[int'((cyc - 3) % 4)])
      fail("pt_out is not the pt_in of two cycles before");
    model.next_request(script[script_lookup], valid, tag, key, used_line);
    if (used_line)
      script_lookup++;
    rq_valid <= valid;
    rq_tag <= tag;
    rq_key <= key;
    for (int w = 0; w < 10; w++)
      data[64 * w +: 64] = model.next(model.PT);
    pt_in <= data;
    pt_sent[int'(cyc % 4)] = data;
    model.settle_writes();
  end

  // ---------------------------------------------------------------------------
  // Config port monitor

  bit      cfg_prev_ack;
  bit      cfg_prev_req;
  longint  cfg_fall_edge;
  longint  cfg_rise_edge;
  longint  cfg_check_from;
  bit      cfg_in_reset;

  always @(posedge cfg_clk) begin
    bit quiet;
    ccyc = ccyc + 1;
    model.ccyc = ccyc;
    if (trace && cfg_rise_edge != NEVER && ccyc <= cfg_rise_edge + 8)
      $display("cfg edge %0d: cfg_rst_n %0d, sampled cfg_req %0d, cfg_ack %0d before the edge", ccyc, cfg_rst_n, cfg_req, cfg_ack);
    if (ccyc >= cfg_check_from) begin
      quiet = (ccyc >= cfg_fall_edge + 4) && (cfg_in_reset || ccyc <= cfg_rise_edge + 5);
      if (quiet && cfg_ack)
        fail("cfg_ack is 1 while the config logic is in reset");
      if (!cfg_ack && cfg_rdata != 32'h0)
        fail($sformatf("cfg_rdata %h while cfg_ack = 0", cfg_rdata));
      // The edge that takes the reset values may drop cfg_ack under a request
      if (ccyc != cfg_fall_edge + 4) begin
        if (!cfg_prev_req && cfg_ack)
          fail("cfg_ack is 1 after an edge that sampled cfg_req = 0");
        if (cfg_prev_ack && cfg_prev_req && !cfg_ack)
          fail("cfg_ack dropped while cfg_req was still 1");
      end
    end
    cfg_prev_ack = cfg_ack;
    cfg_prev_req = cfg_req;
  end

  // ---------------------------------------------------------------------------
  // Config master. Its outputs change at the falling edge of cfg_clk, so an access takes
  // two cycles when the port answers at once.

  realtime     cfg_last_end;
  logic [31:0] stage_shadow [4];
  bit          stage_known [4];
  bit          cfg_abort_on_reset;

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int waited, output bit aborted);
    logic [63:0] noise;
    if ($realtime != cfg_last_end)
      @(negedge cfg_clk);
    noise = model.next(model.SEQ);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : noise[31:0];
    waited = 0;
    aborted = 1'b0;
    read_data = '0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack)
        break;
      if (cfg_abort_on_reset && !cfg_rst_n) begin
        aborted = 1'b1;
        break;
      end
      waited++;
      if (waited > 5000) begin
        fail($sformatf("config access to %h not acknowledged in %0d cycles", address, waited));
        $display("BENCH FAIL: config port hangs");
        $finish;
      end
    end
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = noise[40];
    cfg_addr = noise[55:48];
    while (cfg_ack) begin
      @(negedge cfg_clk);
      if (cfg_abort_on_reset && !cfg_rst_n)
        break;
    end
    cfg_last_end = $realtime;
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    bit aborted;
    cfg_access(1'b0, address, 32'h0, data, waited, aborted);
    if (!aborted && waited != 0)
      fail($sformatf("read of %h waited %0d cycles", address, waited));
  endtask

  task automatic status_read(output logic [31:0] status);
    cfg_read(A_STATUS, status);
    if (status[31:16] != 16'h0 || status[7:2] != 6'h0)
      fail($sformatf("STATUS %h has bits set that read as 0", status));
    if (!status[0])
      model.mark_known(model.w_count);
  endtask

  task automatic cfg_write_once(input logic [7:0] address, input logic [31:0] data, output int waited, output bit aborted);
    logic [31:0] read_data;
    cfg_access(1'b1, address, data, read_data, waited, aborted);
    if (!aborted && read_data != 32'h0)
      fail($sformatf("cfg_rdata %h with the acknowledge of a write", read_data));
  endtask

  // Staging words that already hold the payload are not written again
  task automatic send_command(input int p, input int target, input int index, input logic [127:0] payload, output int id);
    int waited;
    bit aborted;
    id = 0;
    for (int w = 0; w < 4; w++) begin
      if (!stage_known[w] || stage_shadow[w] != payload[32 * w +: 32]) begin
        cfg_write_once(A_STAGE0 + 8'(w), payload[32 * w +: 32], waited, aborted);
        if (aborted)
          return;
        stage_shadow[w] = payload[32 * w +: 32];
        stage_known[w] = 1'b1;
        model.mark_known(model.w_count);
      end
    end
    id = model.add_write(p, target, index, payload);
    if (trace)
      $display("command %0d at core edge %0d: partition %0d target %0d index %0d payload %h", id, cyc, p, target, index, payload);
    cfg_write_once(A_COMMAND, {17'h0, 3'(p), 4'(target), 8'(index)}, waited, aborted);
    if (aborted) begin
      model.remove_write(model.write_position(id));
      id = 0;
      return;
    end
    model.mark_known(model.write_position(id));
    model.mark_accepted(id);
  endtask

  task automatic sync_commands();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      status_read(status);
      if (!status[0])
        break;
      polls++;
      if (polls > 2000) begin
        fail("busy never cleared");
        $display("BENCH FAIL: command never applied");
        $finish;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_cfg_cycles(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (model.outstanding != 0 || model.w_count != 0) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("testbench could not settle: %0d lookups and %0d writes open", model.outstanding, model.w_count));
        $display("BENCH FAIL: drain");
        $finish;
      end
    end
    wait_cycles(LATENCY + 4);
  endtask

  task automatic check_status_quiet(input bit use_file, input logic [7:0] file_flags);
    logic [31:0] status;
    drain();
    wait_cfg_cycles(6);
    status_read(status);
    if (status[0])
      fail("busy is set with no command outstanding");
    for (int p = 0; p < 8; p++) begin
      int expected;
      expected = model.flag_expected(p);
      if (use_file && expected != 2 && expected != int'(file_flags[p]))
        fail($sformatf("testbench model and script disagree on the parity flag of partition %0d", p));
      if (expected != 2 && int'(status[8 + p]) != expected)
        fail($sformatf("parity flag of partition %0d reads %0d, expected %0d", p, status[8 + p], expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets, driven away from the clock edges

  task automatic core_reset_fall();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    model.core_fall(cyc);
  endtask

  task automatic core_reset_rise();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.core_rise(cyc);
  endtask

  // A reset shorter than one cycle, between two edges
  task automatic core_reset_pulse();
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    model.core_fall(cyc);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    model.core_rise(cyc);
  endtask

  task automatic cfg_reset_fall();
    @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b0;
    cfg_fall_edge = ccyc;
    cfg_in_reset = 1'b1;
    model.cfg_fall(ccyc);
  endtask

  task automatic cfg_reset_rise();
    @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b1;
    cfg_rise_edge = ccyc;
    cfg_in_reset = 1'b0;
  endtask

  // A config reset shorter than one cfg_clk cycle, with the master idle
  task automatic cfg_reset_pulse();
    @(posedge cfg_clk);
    #0.5;
    cfg_rst_n = 1'b0;
    cfg_fall_edge = ccyc;
    cfg_in_reset = 1'b1;
    model.cfg_fall(ccyc);
    #1.0;
    cfg_rst_n = 1'b1;
    cfg_rise_edge = ccyc;
    cfg_in_reset = 1'b0;
  endtask

  // The request is raised while the port is still in reset. A read must be performed
  // exactly at edge 5 of the rise. Busy reads 1 for four cycles after the port leaves
  // reset, so a staging or COMMAND write is performed exactly at edge 9.
  task automatic cfg_first_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data);
    int expected_edge;
    expected_edge = (write && address <= A_COMMAND) ? 9 : 5;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack)
        break;
      if (ccyc > cfg_rise_edge + expected_edge + 1) begin
        fail($sformatf("first config access after the reset was not performed at edge %0d", expected_edge));
        break;
      end
    end
    if (cfg_ack && ccyc != cfg_rise_edge + expected_edge)
      fail($sformatf("first config access after the reset performed at edge %0d of the rise, expected %0d", ccyc - cfg_rise_edge, expected_edge));
    read_data = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack)
      @(negedge cfg_clk);
    cfg_last_end = $realtime;
  endtask

  task automatic start_up();
    clocks_on = 1'b1;
    wait_cfg_cycles(4);
    core_reset_rise();
    wait_cycles(3);
    cfg_reset_rise();
    wait_cfg_cycles(6);
    while (cyc < model.accept_from)
      @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Scripts written by the reference model

  bit workload_measured;

  task automatic report_throughput();
    real rate;
    if (model.measure_count == 0) begin
      fail("throughput: no results measured");
      return;
    end
    rate = real'(model.measure_count) / real'(model.measure_last - model.measure_first + 1);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("%0d lookups measured over %0d cycles", model.measure_count, model.measure_last - model.measure_first + 1);
    if (rate != 1.0)
      fail("fewer than one lookup per cycle");
    workload_measured = 1'b1;
  endtask

  task automatic run_script(input string name, input bit measure);
    string path;
    logic [187:0] line;
    int line_number;
    int id;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    $readmemh(path, script);
    if (int'(script[0][187:184]) == OP_END) begin
      fail($sformatf("script %s is missing or empty", path));
      return;
    end
    line_number = 0;
    forever begin
      line = script[line_number];
      case (int'(line[187:184]))
        OP_END: return;
        OP_COMMAND: begin
          send_command(int'(line[142:140]), int'(line[139:136]), int'(line[135:128]), line[127:0], id);
          line_number++;
        end
        OP_SYNC: begin
          sync_commands();
          line_number++;
        end
        OP_LOOKUP: begin
          drain();
          @(negedge clk);
          script_lookup = line_number;
          model.traffic_done = 1'b0;
          if (measure) begin
            model.measure_count = 0;
            model.measure_on = 1'b1;
          end
          model.traffic = TR_SCRIPT;
          while (!model.traffic_done)
            @(negedge clk);
          line_number = script_lookup;
          drain();
          if (measure) begin
            model.measure_on = 1'b0;
            report_throughput();
          end
        end
        OP_STATUS: begin
          check_status_quiet(1'b1, line[7:0]);
          line_number++;
        end
        OP_POOL: begin
          if (model.pool_count < model.POOL_MAX) begin
            model.pool[model.pool_count] = line[143:0];
            model.pool_count++;
          end
          line_number++;
        end
        OP_PHASE: begin
          $display("script %s phase %0d at core edge %0d", name, line[31:0], cyc);
          line_number++;
        end
        default: begin
          fail($sformatf("script %s line %0d has unknown op %0d", name, line_number, line[187:184]));
          return;
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  localparam int TR_AUDIT = 4;
  localparam int TR_PROBE = 5;

  // Lookups over the audit keys, back to back
  task automatic run_audit();
    int mode;
    mode = model.traffic;
    @(negedge clk);
    model.audit_next = 0;
    model.traffic_done = 1'b0;
    model.traffic = TR_AUDIT;
    while (!model.traffic_done)
      @(negedge clk);
    model.traffic = mode;
  endtask

  task automatic run_probe();
    int mode;
    mode = model.traffic;
    @(negedge clk);
    model.probe_next = 0;
    model.traffic_done = 1'b0;
    model.traffic = TR_PROBE;
    while (!model.traffic_done)
      @(negedge clk);
    model.traffic = mode;
  endtask

  // After a core reset, and before control is written again, no key may hit
  task automatic run_bare_keys();
    model.probe_count = 0;
    for (int i = 0; i < model.bare_count; i++)
      model.probe_add(model.bare[i]);
    run_probe();
  endtask

  task automatic run_random_writes();
    int p;
    int target;
    int index;
    logic [127:0] payload;
    int id;
    run_script("dynamic", 1'b0);
    model.load_percent = 85;
    model.traffic = TR_RANDOM;
    model.focus_percent = 50;
    for (int n = 0; n < 160; n++) begin
      logic [143:0] key;
      // Mostly writes that change some key's result, so that lookups show their slot
      if (model.below(model.SEQ, 10) < 7 && model.changing_write(model.below(model.SEQ, 5), 300, p, target, index, payload, key)) begin
        model.focus_on_write(p, target, index, payload);
        model.focus_key[0] = key;
        if (model.focus_count == 0)
          model.focus_count = 1;
      end else begin
        model.random_write(p, target, index, payload);
        model.focus_on_write(p, target, index, payload);
      end
      if (trace)
        $display("random write: %0d focus keys", model.focus_count);
      send_command(p, target, index, payload, id);
      if (n % 2 == 0)
        sync_commands();
      wait_cycles(model.below(model.SEQ, 24));
      if (n % 40 == 39) begin
        sync_commands();
        if (n == 79) begin
          model.traffic = TR_OFF;
          check_status_quiet(1'b0, 8'h0);
          model.load_percent = 60;
          model.traffic = TR_RANDOM;
        end
      end
    end
    sync_commands();
    model.traffic = TR_OFF;
    drain();
    model.build_audit();
    run_audit();
    check_status_quiet(1'b0, 8'h0);
  endtask

  // With every slot taken the command waits; it must take the one idle slot left
  task automatic run_full_load();
    int p;
    int target;
    int index;
    logic [127:0] payload;
    logic [143:0] key;
    int id;
    logic [31:0] status;
    int waited;
    bit aborted;
    bit stage_done;
    longint slot;
    run_script("dynamic", 1'b0);
    for (int kind = 0; kind < 5; kind++) begin
      if (!model.changing_write(kind, 4000, p, target, index, payload, key))
        continue;
      model.focus_key[0] = key;
      model.focus_count = 1;
      model.focus_percent = 50;
      model.traffic = TR_FULL;
      wait_cycles(4);
      send_command(p, target, index, payload, id);
      model.watch_id[0] = id;
      model.watch_done[0] = 1'b0;
      for (int n = 0; n < 12; n++) begin
        status_read(status);
        if (!status[0])
          fail("busy reads 0 while the command waits at full load");
      end
      // Only bit 1 of a STATUS write has an effect
      cfg_write_once(A_STATUS, 32'hFFFF_FFFD, waited, aborted);
      if (waited != 0)
        fail("STATUS write waited while busy");
      status_read(status);
      if (!status[0])
        fail("a STATUS write cleared busy");
      stage_done = 1'b0;
      fork
        begin
          int stage_waited;
          bit stage_aborted;
          cfg_write_once(A_STAGE0, stage_shadow[0], stage_waited, stage_aborted);
          stage_done = 1'b1;
        end
      join_none
      wait_cycles(80);
      if (stage_done)
        fail("staging write completed while busy was set");
      slot = cyc + 12;
      model.focus_percent = 100;
      model.force_idle[0] = slot;
      wait (stage_done);
      model.mark_known(model.w_count);
      wait_cycles(30);
      model.focus_percent = 50;
      model.force_idle[0] = -1;
      model.traffic = TR_OFF;
      drain();
      if (!model.watch_done[0])
        fail("full load write never settled");
      else if (model.watch_lo[0] != slot - 1 || model.watch_hi[0] != slot + 1)
        fail($sformatf("command of kind %0d: old data up to edge %0d and new data from %0d, expected %0d and %0d around the idle slot",
                       kind, model.watch_lo[0], model.watch_hi[0], slot - 1, slot + 1));
      else
        $display("full load: command of kind %0d applied in idle slot %0d", kind, slot);
    end
    model.focus_count = 0;
    check_status_quiet(1'b0, 8'h0);
  endtask

  task automatic run_parity();
    logic [31:0] status;
    logic [143:0] bad_key;
    logic [143:0] good_key;
    logic [127:0] record;
    logic [15:0] none;
    int id;
    int p;
    int q;
    int bucket;
    bit bad;
    longint slot;
    none = '0;

    // Disabled partitions over unwritten memory
    model.pool[0] = {model.next(model.SEQ), model.next(model.SEQ), model.next(model.SEQ)};
    model.pool_count = 1;
    model.load_percent = 90;
    model.traffic = TR_RANDOM;
    wait_cycles(200);
    model.traffic = TR_OFF;
    check_status_quiet(1'b0, 8'h0);

    // Partition 6 enabled over an empty level-1 word: no bucket, so no record is read
    send_command(6, T_NODE0, 0, '0, id);
    send_command(6, T_CONTROL, 0, {55'h0, 1'b1, 4'd12, 68'h0}, id);
    sync_commands();
    model.traffic = TR_RANDOM;
    wait_cycles(200);
    model.traffic = TR_OFF;
    check_status_quiet(1'b0, 8'h0);
    model.pool_count = 0;

    run_script("dynamic", 1'b0);

    // Bad parity in a bucket that lookups reach
    bucket = -1;
    p = 0;
    for (int tries = 0; tries < 200 && bucket < 0; tries++) begin
      good_key = model.pool_key(model.SEQ);
      p = tries < 100 ? 2 : model.below(model.SEQ, 8);
      bad = 1'b0;
      if (model.part_enabled(p, good_key, none))
        bucket = model.bucket_of(p, good_key, none, bad);
    end
    if (bucket < 0 || !model.key_reaching(p, bucket, bad_key)) begin
      fail("testbench found no bucket for the parity test");
      return;
    end
    $display("parity: bad record in partition %0d, bucket %0d", p, bucket);
    record = model.bank[p][1][bucket];
    record[6] = ~record[6];
    send_command(p, T_BANK0 + 1, bucket, record, id);

    // A disabled partition with bad records, valid bit clear, in every bucket of lane 2
    q = (p + 3) % 8;
    send_command(q, T_CONTROL, 0, {55'h0, 1'b0, model.control[q][71:0]}, id);
    sync_commands();
    drain();
    for (int b = 0; b < 256; b++) begin
      if (model.bank_w[q][2][b]) begin
        record = model.bank[q][2][b];
        record[127] = 1'b0;
        record[6] = ~(^record[127:7] ^ ^record[5:0]);
        send_command(q, T_BANK0 + 2, b, record, id);
      end
    end
    sync_commands();
    model.focus_key[0] = bad_key;
    model.focus_count = 1;
    model.focus_percent = 30;
    model.load_percent = 80;
    model.traffic = TR_RANDOM;
    wait_cycles(300);
    model.traffic = TR_OFF;
    check_status_quiet(1'b0, 8'h0);
    status_read(status);
    if (!status[8 + p])
      fail("parity flag not set by a record with bad parity");
    if (status[8 + q])
      fail("parity flag set in a disabled partition");

    // Clear command
    send_command(p, T_CLEAR, 0, '0, id);
    sync_commands();
    check_status_quiet(1'b0, 8'h0);

    // Failing lookups at full load, the clear in the one idle slot, then good or failing ones
    for (int variant = 0; variant < 2; variant++) begin
      good_key = model.key_avoiding(p, bucket);
      model.focus_key[0] = bad_key;
      model.focus_count = 1;
      model.focus_percent = 100;
      model.focus_after[0] = variant == 0 ? good_key : bad_key;
      model.focus_after_count = 1;
      model.traffic = TR_FULL;
      wait_cycles(20);
      send_command(p, T_CLEAR, 0, '0, id);
      wait_cycles(40);
      slot = cyc + 10;
      model.force_idle[0] = slot;
      model.focus_switch_at = slot;
      wait_cycles(40);
      sync_commands();
      wait_cycles(20);
      model.traffic = TR_OFF;
      model.force_idle[0] = -1;
      model.focus_switch_at = -1;
      check_status_quiet(1'b0, 8'h0);
      status_read(status);
      if (status[8 + p] != (variant == 1))
        fail($sformatf("parity flag %0d after a clear between failing lookups and %s", status[8 + p],
                       variant == 0 ? "good ones" : "more failing ones"));
    end

    test_mode_reset_case();

    // A core reset clears the flags
    model.focus_after_count = 0;
    model.focus_percent = 50;
    model.traffic = TR_RANDOM;
    wait_cycles(50);
    core_reset_fall();
    wait_cycles(6);
    core_reset_rise();
    wait_cycles(40);
    model.traffic = TR_OFF;
    check_status_quiet(1'b0, 8'h0);
    status_read(status);
    if (status[15:8] != 8'h0)
      fail("parity flags survive a core reset");
    model.focus_count = 0;
  endtask

  // Control words to restore after a core reset, as software does
  logic [72:0] saved_control [8];

  task automatic restore_control();
    int id;
    for (int p = 0; p < 8; p++)
      send_command(p, T_CONTROL, 0, {55'h0, saved_control[p]}, id);
  endtask

  // In test mode the reset pin drives the reset tree directly, so a pin held low across one
  // clk edge resets each partition for exactly one cycle. A key that reads a bad record in
  // every partition that it reaches runs in every slot up to the reset and in none after.
  // The reset stops the lookups still in the pipeline, so every flag must read 0 after it.
  task automatic test_mode_reset_case();
    logic [143:0] key;
    logic [31:0] status;
    logic [7:0] reached;
    logic [15:0] none;
    logic [127:0] record;
    int best;
    int id;
    int waited;
    bit aborted;
    none = '0;
    for (int p = 0; p < 8; p++)
      saved_control[p] = model.control[p];

    // A key that reaches a bucket in as many partitions as it can, partition 7 among them
    best = 0;
    key = '0;
    reached = '0;
    for (int tries = 0; tries < 400; tries++) begin
      logic [143:0] candidate;
      logic [7:0] found;
      candidate = model.pool_key(model.SEQ);
      found = '0;
      for (int p = 0; p < 8; p++) begin
        bit bad;
        bad = 1'b0;
        if (model.part_enabled(p, candidate, none) && model.bucket_of(p, candidate, none, bad) >= 0 && !bad)
          found[p] = 1'b1;
      end
      if (found[7] && $countones(found) > best) begin
        best = $countones(found);
        key = candidate;
        reached = found;
      end
    end
    if (best == 0) begin
      fail("testbench found no key that reaches a bucket in partition 7");
      return;
    end
    for (int p = 0; p < 8; p++) begin
      if (reached[p]) begin
        bit bad;
        int bucket;
        bucket = model.bucket_of(p, key, none, bad);
        record = model.bank[p][0][bucket];
        record[6] = ~record[6];
        send_command(p, T_BANK0, bucket, record, id);
      end
    end
    sync_commands();
    $display("test-mode reset: failing key reaches partitions %b", reached);

    // Failing lookups in every slot, then the reset pin low across one edge
    test_mode = 1'b1;
    model.focus_key[0] = key;
    model.focus_count = 1;
    model.focus_percent = 100;
    model.traffic = TR_FULL;
    wait_cycles(30);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    model.core_fall(cyc);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    model.core_rise(cyc);
    // Without the synchronizer the request register takes requests from edge 3 of the rise
    model.accept_from = cyc + 3;
    model.traffic = TR_OFF;
    wait_cycles(10);
    test_mode = 1'b0;
    wait_cycles(40);
    check_status_quiet(1'b0, 8'h0);
    status_read(status);
    if ((status[15:8] & reached) != 8'h0)
      fail($sformatf("parity flags %b after a one-cycle reset in test mode, set by lookups that the reset should have stopped", status[15:8]));
    if (!status[1])
      fail("core_reset_seen not set by a one-cycle reset in test mode");
    cfg_write_once(A_STATUS, 32'h2, waited, aborted);
    restore_control();
    sync_commands();
  endtask

  // Core reset with a bank write at one phase. phase 0: just accepted; 1: held by the core;
  // 2: in the idle slot at offset from the last edge before the fall; 5: written during
  // the reset.
  task automatic core_reset_case(input int phase, input int offset, input int hold);
    int p;
    int target;
    int index;
    logic [127:0] payload;
    logic [127:0] second;
    logic [143:0] key;
    int id;
    longint fall;
    logic [31:0] status;
    int waited;
    bit aborted;
    if (!model.changing_write(2, 4000, p, target, index, payload, key))
      return;
    if (trace)
      $display("core reset case: phase %0d, idle slot offset %0d, reset held %0d cycles", phase, offset, hold);
    model.focus_key[0] = key;
    model.focus_count = 1;
    model.focus_percent = 40;
    model.traffic = TR_FULL;
    wait_cycles(4);
    if (phase == 5) begin
      core_reset_fall();
      wait_cycles(2);
      send_command(p, target, index, payload, id);
      wait_cycles(hold);
      core_reset_rise();
    end else begin
      send_command(p, target, index, payload, id);
      if (phase != 0) begin
        wait_cycles(30);
        fall = cyc + 60;
        if (phase == 2)
          model.force_idle[0] = fall + offset;
        while (cyc < fall - 1)
          @(negedge clk);
      end
      if (hold == 0) begin
        core_reset_pulse();
      end else begin
        core_reset_fall();
        status_read(status);
        wait_cycles(hold);
        core_reset_rise();
      end
    end
    model.force_idle[0] = -1;
    wait_cycles(30);
    status_read(status);
    if (!status[1])
      fail($sformatf("core_reset_seen not set by the core reset that fell after core edge %0d and was held %0d cycles",
                     model.fall_edge, hold));
    // Every partition must now be disabled, whatever the keys would hit
    run_audit();
    run_bare_keys();
    model.load_percent = 80;
    model.traffic = TR_RANDOM;
    sync_commands();
    restore_control();
    sync_commands();
    // Tables and boundaries kept over the reset
    run_audit();
    // Second command to the same word: the rule is made invalid, which changes the result
    second = payload;
    second[127] = 1'b0;
    second = model.with_parity(second);
    send_command(p, target, index, second, id);
    sync_commands();
    wait_cycles(60);
    cfg_write_once(A_STATUS, 32'h2, waited, aborted);
    status_read(status);
    if (status[1])
      fail("core_reset_seen still set after W1C with the core running");
  endtask

  // Both resets together with a node memory 1 write in the pipeline, in mid-traffic. The
  // write takes the idle slot at offset from the last edge before the fall, and the config
  // reset drops the command's request, so the core never captures it again. Partition
  // registers take their reset values at edge 4 of the fall, so a write that is at edge 2
  // of its slot by edge 3 of the fall (offset 1 or more) is lost, and one that reaches
  // edge 4 of its slot by edge 2 of the fall (offset -2 or less) is applied. The table
  // is read once control is back and before software repeats the command.
  task automatic both_resets_case(input int offset, input int only);
    int p;
    int target;
    int index;
    logic [127:0] payload;
    logic [143:0] key;
    int id;
    int position;
    longint fall;
    longint slot;
    logic [31:0] status;
    int waited;
    bit aborted;
    if (!model.changing_write(1, 4000, p, target, index, payload, key, only)) begin
      fail($sformatf("testbench found no node memory 1 write that changes a result in partition %0d", only));
      return;
    end
    $display("both resets: node memory 1 word %0d of partition %0d, idle slot at offset %0d, core edge %0d",
             index, p, offset, cyc);
    model.focus_key[0] = key;
    model.focus_count = 1;
    model.focus_percent = 40;
    model.traffic = TR_FULL;
    wait_cycles(4);
    send_command(p, target, index, payload, id);
    wait_cycles(30);
    fall = cyc + 30;
    slot = fall + offset;
    model.force_idle[0] = slot;
    while (cyc < fall - 1)
      @(negedge clk);

    // Both fall at once
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    model.core_fall(cyc);
    cfg_fall_edge = ccyc;
    cfg_in_reset = 1'b1;
    model.cfg_fall(ccyc);
    position = model.write_position(id);
    if (offset > 0) begin
      model.remove_write(position);
    end else begin
      model.w_known[position] = 1'b1;
      model.w_known_by[position] = slot + 1;
      model.w_orphan[position] = 1'b0;
      model.w_optional[position] = 1'b0;
    end

    // Config logic out first, so core_reset_seen must read 1 after its settling cycles
    wait_cfg_cycles(6);
    cfg_reset_rise();
    cfg_first_access(1'b0, A_STATUS, 32'h0, status);
    if (!status[0])
      fail("busy reads 0 at edge 5 of the config reset, inside its four settling cycles");
    wait_cfg_cycles(4);
    status_read(status);
    if (status[1:0] != 2'b10)
      fail($sformatf("STATUS %h with the core still in reset after both resets, expected busy 0 and core_reset_seen 1", status));
    model.force_idle[0] = -1;

    // Requests in every slot from edge 5 of the rise, all missing while control is clear
    core_reset_rise();
    wait_cycles(30);
    for (int n = 0; n < 4; n++) begin
      status_read(status);
      if (status[0])
        fail("busy set after both resets, with no command written since");
    end
    run_bare_keys();
    model.traffic = TR_OFF;
    restore_control();
    sync_commands();

    // Old word if the write was lost, new if applied, then the command repeated
    model.probe_count = 0;
    for (int n = 0; n < 4; n++)
      model.probe_add(key);
    run_probe();
    drain();
    send_command(p, target, index, payload, id);
    sync_commands();
    run_probe();
    drain();
    cfg_write_once(A_STATUS, 32'h2, waited, aborted);
    status_read(status);
    if (status[1])
      fail("core_reset_seen still set after W1C with the core running");
  endtask

  task automatic run_core_reset();
    int offsets [9];
    longint ranged_before;
    run_script("dynamic", 1'b0);
    for (int p = 0; p < 8; p++)
      saved_control[p] = model.control[p];
    drain();
    model.build_audit();
    model.build_bare_keys();
    offsets = '{-40, -12, -6, -3, -2, -1, 0, 1, 2};
    core_reset_case(0, 0, 5);
    core_reset_case(1, 0, 0);
    for (int n = 0; n < 9; n++)
      core_reset_case(2, offsets[n], (n % 4 == 1) ? 0 : 3 + n % 3);
    core_reset_case(5, 0, 8);
    for (int p = 0; p < 8; p++)
      both_resets_case(1, p);
    both_resets_case(2, -1);
    both_resets_case(-2, -1);
    model.focus_count = 0;
    model.load_percent = 50;
    model.traffic = TR_RANDOM;
    for (int n = 0; n < 16; n++)
      ready_window_case(0.25 * n);
    seen_clear_case();
    restore_control();
    sync_commands();
    ranged_before = model.ranged_hits;
    model.load_percent = 90;
    model.traffic = TR_RANDOM;
    wait_cycles(1500);
    model.traffic = TR_OFF;
    if (model.ranged_hits == ranged_before)
      fail("no hit on a range rule after the core resets");
    $display("core reset: %0d hits on range rules after the resets", model.ranged_hits - ranged_before);
    check_status_quiet(1'b0, 8'h0);
    core_reset_stale_case(0);
    core_reset_stale_case(4);
    check_status_quiet(1'b0, 8'h0);
  endtask

  // W1C of core_reset_seen while a core reset is held in mid-traffic. The bit must stay
  // set through the reset and clear only by a W1C with the core running.
  task automatic seen_clear_case();
    logic [31:0] status;
    int waited;
    bit aborted;
    status_read(status);
    if (status[1])
      fail("core_reset_seen set before the reset");
    core_reset_fall();
    wait_cycles(40);
    cfg_write_once(A_STATUS, 32'h2, waited, aborted);
    status_read(status);
    if (!status[1])
      fail("core_reset_seen cleared by a W1C while the core is in reset");
    core_reset_rise();
    wait_cycles(40);
    status_read(status);
    if (!status[1])
      fail("core_reset_seen lost when the core reset ended, after a W1C during the reset");
    cfg_write_once(A_STATUS, 32'h2, waited, aborted);
    status_read(status);
    if (status[1])
      fail("core_reset_seen still set after W1C with the core running");
  endtask

  // Short core reset at a phase set by delay. The core is ready after edge 20 of the
  // rise at the earliest, and the config logic sees that through two flops on cfg_clk.
  // So a W1C of core_reset_seen must leave the bit set when it is performed at the last
  // cfg_clk edge whose first-flop sample, two edges earlier, falls before edge 18.
  task automatic ready_window_case(input real delay);
    logic [31:0] status;
    realtime edge_1;
    realtime sample_limit;
    realtime clear_edge;
    int waited;
    bit aborted;
    status_read(status);
    if (status[1])
      fail("core_reset_seen set before the reset pulse");
    @(posedge cfg_clk);
    #(delay);
    core_reset_pulse();
    @(posedge clk);
    edge_1 = $realtime;
    sample_limit = edge_1 + 17.0 * period_ns;
    forever begin
      @(negedge cfg_clk);
      if ($realtime + CFG_PERIOD / 2.0 - CFG_PERIOD >= sample_limit)
        break;
    end
    clear_edge = $realtime + CFG_PERIOD / 2.0;
    cfg_last_end = $realtime;
    cfg_write_once(A_STATUS, 32'h2, waited, aborted);
    if (waited != 0)
      fail("STATUS write waited");
    status_read(status);
    if (!status[1])
      fail($sformatf("core_reset_seen cleared by a W1C at %0.3f ns, whose synchronizer sample was taken %0.2f cycles after edge 1 of the rise, before the core is ready",
                     clear_edge, (clear_edge - 2.0 * CFG_PERIOD - edge_1) / period_ns));
    wait_cycles(40);
    run_bare_keys();
    cfg_write_once(A_STATUS, 32'h2, waited, aborted);
    status_read(status);
    if (status[1])
      fail("core_reset_seen still set after W1C with the core running");
  endtask

  // Core reset with a bank write as the last slot of every partition, at the address of
  // a node memory 1 word in use. The reset keeps the SRAMs, so the keys through those
  // words must hit as before.
  task automatic core_reset_stale_case(input int hold);
    logic [31:0] status;
    logic [143:0] keys [8];
    int waited;
    bit aborted;
    model.traffic = TR_OFF;
    drain();
    for (int p = 0; p < 8; p++) begin
      int bucket;
      int word;
      int catch_lane;
      int stale_lane;
      logic [127:0] catch_record;
      logic [127:0] stale_record;
      int id;
      if (!model.stale_plan(p, keys[p], bucket, word, catch_lane, catch_record, stale_lane, stale_record)) begin
        fail($sformatf("testbench found no level-2 word to check in partition %0d", p));
        keys[p] = '0;
        continue;
      end
      if (trace)
        $display("stale slot: partition %0d word %0d bucket %0d", p, word, bucket);
      send_command(p, T_BANK0 + catch_lane, bucket, catch_record, id);
      send_command(p, T_BANK0 + stale_lane, word, stale_record, id);
    end
    sync_commands();
    drain();
    if (hold == 0) begin
      core_reset_pulse();
    end else begin
      core_reset_fall();
      wait_cycles(hold);
      core_reset_rise();
    end
    wait_cycles(30);
    run_bare_keys();
    restore_control();
    sync_commands();
    model.probe_count = 0;
    for (int p = 0; p < 8; p++)
      model.probe_add(keys[p]);
    run_probe();
    run_audit();
    drain();
    cfg_write_once(A_STATUS, 32'h2, waited, aborted);
    status_read(status);
    if (status[1])
      fail("core_reset_seen still set after W1C with the core running");
  endtask

  // Config reset with a bank write at one phase. phase 0: just accepted; 1: held by the
  // core; 2: applied, acknowledge on its way; 3: finished; 4: a staging write waiting on
  // busy when the reset comes.
  task automatic cfg_reset_case(input int phase, input bit pulse);
    int p;
    int target;
    int index;
    int other_target;
    logic [127:0] payload;
    logic [127:0] second;
    logic [143:0] key;
    int id;
    logic [31:0] status;
    logic [31:0] read_data;
    longint slot;
    bit stage_done;
    if (!model.changing_write(2, 4000, p, target, index, payload, key))
      return;
    model.focus_key[0] = key;
    model.focus_count = 1;
    model.focus_percent = 40;
    model.traffic = TR_FULL;
    wait_cycles(4);
    send_command(p, target, index, payload, id);
    stage_done = 1'b1;
    case (phase)
      0: ;
      1: wait_cycles(40);
      2: begin
        wait_cycles(40);
        slot = cyc + 4;
        model.force_idle[0] = slot;
        wait_cycles(8);
      end
      3: begin
        model.load_percent = 70;
        model.traffic = TR_RANDOM;
        sync_commands();
        model.traffic = TR_FULL;
      end
      default: begin
        wait_cycles(20);
        stage_done = 1'b0;
        fork
          begin
            int stage_waited;
            bit stage_aborted;
            cfg_write_once(A_STAGE0 + 8'd1, ~stage_shadow[1], stage_waited, stage_aborted);
            if (!stage_aborted)
              fail("staging write completed while busy was set");
            stage_done = 1'b1;
          end
        join_none
        wait_cfg_cycles(6);
      end
    endcase
    if (pulse) begin
      cfg_reset_pulse();
    end else begin
      cfg_abort_on_reset = 1'b1;
      cfg_reset_fall();
      wait (stage_done);
      wait_cfg_cycles(3 + phase % 3);
      cfg_reset_rise();
      cfg_abort_on_reset = 1'b0;
    end
    model.force_idle[0] = -1;
    if (phase == 4) begin
      cfg_first_access(1'b0, A_STATUS, 32'h0, status);
      if (!status[0])
        fail("busy reads 0 at edge 5 of a config reset, inside its four settling cycles");
      if (status[1])
        fail("core_reset_seen reads 1 after a config reset alone");
      wait_cfg_cycles(4);
      cfg_read(A_STATUS, status);
      if (status[0])
        fail("busy still reads 1 after the four settling cycles of a config reset");
    end else begin
      // COMMAND in the first cycle, with the staged payload from before the reset, into
      // another lane of the same bucket
      other_target = (target == T_BANK0 + LANES - 1) ? T_BANK0 : target + 1;
      id = model.add_write(p, other_target, index, {stage_shadow[3], stage_shadow[2], stage_shadow[1], stage_shadow[0]});
      cfg_first_access(1'b1, A_COMMAND, {17'h0, 3'(p), 4'(other_target), 8'(index)}, read_data);
      model.mark_accepted(id);
      status_read(status);
      if (!status[0])
        fail("busy reads 0 after a COMMAND write at full load");
      if (status[1])
        fail("core_reset_seen reads 1 after a config reset alone");
      // The held command takes the first idle slot and the new one a later slot
      wait_cycles(30);
      slot = cyc + 5;
      model.force_idle[0] = slot;
      wait_cycles(30);
      status_read(status);
      if (phase == 1 && !status[0])
        fail("busy cleared before the first command after the config reset was applied");
      model.force_idle[1] = cyc + 10;
      wait_cycles(20);
      model.force_idle[0] = -1;
      model.force_idle[1] = -1;
    end
    model.load_percent = 70;
    model.traffic = TR_RANDOM;
    sync_commands();
    // Second command to the same word
    second = payload;
    second[127] = 1'b0;
    second[5:0] = second[5:0] ^ 6'h2a;
    second = model.with_parity(second);
    send_command(p, target, index, second, id);
    sync_commands();
    wait_cycles(40);
  endtask

  task automatic run_cfg_reset();
    run_script("dynamic", 1'b0);
    drain();
    model.build_audit();
    for (int phase = 0; phase < 5; phase++)
      cfg_reset_case(phase, 1'b0);
    cfg_reset_case(1, 1'b1);
    cfg_reset_case(2, 1'b1);
    run_audit();
    model.traffic = TR_OFF;
    model.focus_count = 0;
    check_status_quiet(1'b0, 8'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Every boundary of every partition, with lookups on both sides of each range edge.
  // Each field gets 16 ranges in increasing order with at least two ports between them,
  // so a port just outside a range lies in no range, and a boundary that kept any other
  // value moves one of the four edges. Window select 9 reads only level-1 word 0, a leaf
  // to bucket 1, and the control match on key bits [8:6] enables one partition per key.

  task automatic run_boundary_edges();
    logic [15:0] bounds [8][2][32];
    logic [15:0] src_masks [5];
    logic [15:0] dst_masks [5];
    logic [127:0] record;
    logic [143:0] key;
    longint hits_before;
    int id;
    int point;
    model.traffic = TR_OFF;
    drain();

    // Boundaries, leaf, records, then control
    src_masks = '{16'h0, 16'h0, 16'h5555, 16'hAAAA, 16'h0};
    dst_masks = '{16'h5555, 16'hAAAA, 16'h0, 16'h0, 16'h0};
    for (int p = 0; p < 8; p++) begin
      for (int f = 0; f < 2; f++) begin
        point = 0;
        for (int n = 0; n < 32; n++) begin
          point += (n % 2 == 0 ? 2 : 0) + model.below(model.SEQ, 2000);
          bounds[p][f][n] = 16'(point);
          send_command(p, 8, 32 * f + n, 128'(bounds[p][f][n]), id);
        end
      end
      send_command(p, T_NODE0, 0, {64'h0, 64'h0001_0100_0000_0000}, id);
      for (int l = 0; l < LANES; l++) begin
        record = '0;
        if (l < 4)
          record = model.with_parity({1'b1, 33'h0, 33'h0, 8'h0, src_masks[l], dst_masks[l], 14'(l + 1), 1'b0, 6'(p)});
        send_command(p, T_BANK0 + l, 1, record, id);
      end
      send_command(p, T_CONTROL, 0, {55'h0, 1'b1, 4'd9, 34'h7, 34'(p)}, id);
    end
    sync_commands();

    // Ports low - 1, low, high and high + 1 of every range, the other field at port 0
    hits_before = model.hits_seen;
    for (int p = 0; p < 8; p++) begin
      for (int f = 0; f < 2; f++) begin
        model.probe_count = 0;
        for (int r = 0; r < 16; r++) begin
          for (int e = 0; e < 4; e++) begin
            logic [15:0] port;
            port = (e < 2) ? bounds[p][f][2 * r] + 16'(e) - 16'd1 : bounds[p][f][2 * r + 1] + 16'(e) - 16'd2;
            key = {model.next(model.SEQ), model.next(model.SEQ), model.next(model.SEQ)};
            key[8:6] = 3'(p);
            key[79:64] = f == 0 ? port : 16'h0;
            key[63:48] = f == 1 ? port : 16'h0;
            model.probe_add(key);
          end
        end
        run_probe();
      end
    end
    drain();
    if (model.hits_seen - hits_before != 512)
      fail($sformatf("%0d hits over the range edges, expected 512 (two inside each of the 16 ranges of both fields in 8 partitions)",
                     model.hits_seen - hits_before));
    $display("boundary edges: 1024 lookups, %0d hits", model.hits_seen - hits_before);
  endtask

  // ---------------------------------------------------------------------------
  // Command numbers across resets. The number is one bit, and a config reset sets it back,
  // so the first command after every config reset carries 1.

  // A bank write that changes a pool key's result, outside two partitions
  task automatic pick_write(input int avoid_a, input int avoid_b, output int p, output int target, output int index,
                            output logic [127:0] payload, output logic [143:0] key);
    for (int tries = 0; tries < 50; tries++)
      if (model.changing_write(2, 4000, p, target, index, payload, key) && p != avoid_a && p != avoid_b)
        return;
    fail("testbench found no bank write outside the partitions in use");
  endtask

  // With nothing outstanding, a config reset makes the next command carry 1
  task automatic restart_numbering();
    model.traffic = TR_OFF;
    drain();
    cfg_reset_pulse();
    wait_cfg_cycles(10);
  endtask

  // Command A carries 1 and is held by the core at full load. After one or two config
  // resets, command B is the first after a reset and carries 1 too. With between set, a
  // command C is written between the two resets and never reaches the core. The held A
  // must take the first idle slot, busy must stay set while B has no slot, and B must
  // take the second idle slot.
  task automatic number_cfg_case(input int resets, input bit between);
    int pa;
    int ta;
    int ia;
    int pb;
    int tb;
    int ib;
    int pc;
    int tc;
    int ic;
    logic [127:0] payload_a;
    logic [127:0] payload_b;
    logic [127:0] payload_c;
    logic [143:0] key_a;
    logic [143:0] key_b;
    logic [143:0] key_c;
    int id_a;
    int id_b;
    int id_c;
    logic [31:0] status;
    longint slot_a;
    longint slot_b;

    restart_numbering();
    pick_write(-1, -1, pa, ta, ia, payload_a, key_a);
    pick_write(pa, -1, pb, tb, ib, payload_b, key_b);
    pc = -1;
    if (between)
      pick_write(pa, pb, pc, tc, ic, payload_c, key_c);
    $display("number case: %0d config resets, %0d commands between them, A in partition %0d, B in partition %0d, core edge %0d",
             resets, between, pa, pb, cyc);

    // A, held by the core
    model.focus_key[0] = key_a;
    model.focus_key[1] = key_b;
    model.focus_count = 2;
    model.focus_percent = 50;
    model.traffic = TR_FULL;
    wait_cycles(4);
    send_command(pa, ta, ia, payload_a, id_a);
    wait_cycles(40);

    // Config resets while A waits
    for (int r = 0; r < resets; r++) begin
      cfg_reset_fall();
      wait_cfg_cycles(2 + r);
      cfg_reset_rise();
      if (between && r == 0) begin
        send_command(pc, tc, ic, payload_c, id_c);
        wait_cycles(40);
      end
    end

    // B, the first command after the last reset
    send_command(pb, tb, ib, payload_b, id_b);
    for (int n = 0; n < 4; n++) begin
      status_read(status);
      if (!status[0])
        fail("busy reads 0 while B waits at full load");
    end

    // One idle slot, for A. Its number comes back soon after, and B still has no slot.
    slot_a = cyc + 12;
    model.watch_id[0] = id_a;
    model.watch_done[0] = 1'b0;
    model.watch_id[1] = id_b;
    model.watch_done[1] = 1'b0;
    model.focus_key[0] = key_a;
    model.focus_count = 1;
    model.focus_percent = 100;
    model.focus_after[0] = key_b;
    model.focus_after_count = 1;
    model.focus_switch_at = slot_a + 1;
    model.force_idle[0] = slot_a;
    while (cyc < slot_a + 2)
      @(negedge clk);
    for (int n = 0; n < 20; n++) begin
      status_read(status);
      if (!status[0]) begin
        fail($sformatf("busy cleared at core edge %0d, after A took idle slot %0d and before B had a slot", cyc, slot_a));
        break;
      end
    end

    // A second idle slot, for B
    slot_b = cyc + 12;
    model.force_idle[1] = slot_b;
    sync_commands();
    wait_cycles(20);
    model.force_idle[0] = -1;
    model.force_idle[1] = -1;
    model.focus_switch_at = -1;
    model.focus_after_count = 0;
    model.load_percent = 70;
    model.traffic = TR_RANDOM;

    // C may be lost, as any command that the core never captured, so software repeats it.
    // Here its word is written with its old contents, which settles it either way.
    if (between) begin
      send_command(pc, tc, ic, model.bank[pc][tc - T_BANK0][ic], id_c);
      sync_commands();
    end
    model.traffic = TR_OFF;
    drain();
    if (!model.watch_done[0] || !model.watch_done[1]) begin
      fail("testbench: command A or B never settled");
    end else begin
      if (model.watch_lo[0] != slot_a - 1 || model.watch_hi[0] != slot_a + 1)
        fail($sformatf("command A: old data up to edge %0d and new data from %0d, expected %0d and %0d around the first idle slot",
                       model.watch_lo[0], model.watch_hi[0], slot_a - 1, slot_a + 1));
      if (model.watch_lo[1] != slot_b - 1 || model.watch_hi[1] != slot_b + 1)
        fail($sformatf("command B: old data up to edge %0d and new data from %0d, expected %0d and %0d around the second idle slot",
                       model.watch_lo[1], model.watch_hi[1], slot_b - 1, slot_b + 1));
    end
    model.watch_id[0] = 0;
    model.watch_id[1] = 0;
  endtask

  // A rewrite carries 1, so the next command carries 0, which is also the value that a
  // core reset leaves on the returned number. The core reset comes while that command is
  // held by the core, or one cycle after it took its slot, before its number came back.
  // After the reset the load stays full, so busy must stay set until a slot is left idle.
  task automatic number_core_case(input bit inserted);
    int p;
    int target;
    int index;
    int bucket;
    int id;
    logic [127:0] payload;
    logic [143:0] key;
    logic [31:0] status;
    longint fall;
    longint slot;
    int waited;
    bit aborted;

    restart_numbering();
    bucket = model.ready_bucket(0);
    send_command(0, T_BANK0, bucket, model.bank[0][0][bucket], id);
    sync_commands();

    pick_write(-1, -1, p, target, index, payload, key);
    $display("number case: core reset with the command numbered 0 held (0) or in its slot (1): %0d, partition %0d, core edge %0d",
             inserted, p, cyc);
    model.focus_key[0] = key;
    model.focus_count = 1;
    model.focus_percent = 40;
    model.traffic = TR_FULL;
    wait_cycles(4);
    send_command(p, target, index, payload, id);
    wait_cycles(30);
    fall = cyc + 20;
    if (inserted)
      model.force_idle[0] = fall - 1;
    while (cyc < fall - 1)
      @(negedge clk);
    core_reset_fall();
    wait_cycles(12);
    core_reset_rise();
    model.force_idle[0] = -1;
    wait_cycles(30);
    for (int n = 0; n < 16; n++) begin
      status_read(status);
      if (n == 0 && !status[1])
        fail("core_reset_seen not set by the core reset");
      if (!status[0]) begin
        fail($sformatf("busy cleared at core edge %0d, after a core reset with the command numbered 0 outstanding and no idle slot since", cyc));
        break;
      end
    end

    // The idle slot, then control back and the tables compared
    slot = cyc + 12;
    model.force_idle[0] = slot;
    sync_commands();
    model.force_idle[0] = -1;
    model.load_percent = 70;
    model.traffic = TR_RANDOM;
    restore_control();
    sync_commands();
    model.traffic = TR_OFF;
    drain();
    run_audit();
    drain();
    cfg_write_once(A_STATUS, 32'h2, waited, aborted);
    status_read(status);
    if (status[1])
      fail("core_reset_seen still set after W1C with the core running");
  endtask

  task automatic run_stale_ack();
    run_script("dynamic", 1'b0);
    for (int p = 0; p < 8; p++)
      saved_control[p] = model.control[p];
    drain();
    model.build_audit();
    number_cfg_case(1, 1'b0);
    number_cfg_case(2, 1'b0);
    number_cfg_case(2, 1'b1);
    number_core_case(1'b0);
    number_core_case(1'b1);
    model.focus_count = 0;
    model.traffic = TR_OFF;
    drain();
    run_audit();
    check_status_quiet(1'b0, 8'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset around the acknowledge of a control write. Every partition holds a rule
  // that matches every key and stays disabled until a case enables it. The command takes
  // the idle slot S at full load, and the core raises its acknowledge at edge S + 7. A
  // reset whose edge 3 comes later leaves the command done and the partition disabled.
  // One whose edge 3 comes no later stops the acknowledge, and the command must be
  // applied again in the next idle slot.

  localparam int CATCH_BUCKET = 8'h40;
  localparam logic [127:0] CONTROL_ON = {55'h0, 1'b1, 4'd9, 68'h0};
  localparam logic [127:0] CONTROL_OFF = {55'h0, 1'b0, 4'd9, 68'h0};

  // Lookups sampled from no_hit_from to no_hit_to must miss
  longint no_hit_from = NEVER;
  longint no_hit_to = NEVER;
  string  no_hit_reason;

  // At a falling edge rs_* belong to the lookup sampled eleven edges before
  always @(negedge clk) begin
    longint sampled;
    sampled = cyc - (LATENCY - 1);
    if (rs_valid && rs_hit && sampled >= no_hit_from && sampled <= no_hit_to) begin
      fail($sformatf("%s: hit on rule %h for the lookup sampled at edge %0d", no_hit_reason, rs_rule_id, sampled));
      no_hit_from = NEVER;
    end
  end

  realtime cfg_rise_time;

  always @(posedge cfg_clk)
    cfg_rise_time = $realtime;

  // Time from core edge e to the next cfg_clk rising edge, at a falling edge of clk
  function automatic real cfg_lead(input longint e);
    real since;
    since = $realtime - period_ns / 2.0 + real'(e - cyc) * period_ns - cfg_rise_time;
    since = since - CFG_PERIOD * $floor(since / CFG_PERIOD);
    return CFG_PERIOD - since;
  endfunction

  // STATUS reads every few cfg_clk cycles while a case runs. Busy must read 1 up to core
  // edge busy_due_to.
  bit     poll_on;
  bit     poll_done;
  longint busy_due_to;
  longint busy_clear_at;

  task automatic poll_status();
    logic [31:0] status;
    while (poll_on) begin
      status_read(status);
      if (!status[0] && cyc <= busy_due_to) begin
        fail($sformatf("%s: busy reads 0 at core edge %0d, with the command still to be applied", no_hit_reason, cyc));
        busy_due_to = -1;
      end
      if (!status[0] && busy_clear_at == NEVER)
        busy_clear_at = cyc;
      wait_cfg_cycles(1 + model.below(model.SEQ, 3));
    end
    poll_done = 1'b1;
  endtask

  // Closed boundaries, level-1 word 0 a leaf to the bucket, the rule in lane 0, enable 0
  task automatic load_catch_all();
    logic [127:0] rule;
    int id;
    for (int p = 0; p < 8; p++)
      for (int n = 0; n < 64; n += 2)
        send_command(p, 8, n, 128'h1, id);
    for (int p = 0; p < 8; p++)
      for (int n = 1; n < 64; n += 2)
        send_command(p, 8, n, 128'h0, id);
    for (int p = 0; p < 8; p++) begin
      send_command(p, T_NODE0, 0, {64'h0, 15'h0, 1'b1, 8'(CATCH_BUCKET + p), 40'h0}, id);
      rule = model.with_parity({1'b1, 33'h1_0000_0000, 33'h1_0000_0000, 8'h0, 16'h0, 16'h0, 14'(100 + p), 1'b0, 6'h0});
      send_command(p, T_BANK0, CATCH_BUCKET + p, rule, id);
      for (int l = 1; l < LANES; l++)
        send_command(p, T_BANK0 + l, CATCH_BUCKET + p, 128'h0, id);
      send_command(p, T_CONTROL, 0, CONTROL_OFF, id);
    end
    sync_commands();
  endtask

  // after_ack: edge 3 of the fall at S + 7 + after_ack. lead: ns from edge S + 7 to the
  // next cfg_clk edge, as near as the slot choice allows. hold: edges that sample rst_n
  // low, 0 for a pulse between two edges.
  task automatic ack_reset_case(input int p, input int after_ack, input real lead, input int hold);
    int id;
    int again;
    int position;
    bit stopped;
    longint slot;
    longint fall;
    longint second_slot;
    real miss;

    stopped = after_ack <= 0;
    no_hit_reason = $sformatf("partition %0d, before its idle slot", p);
    model.traffic = TR_FULL;
    wait_cycles(4);
    send_command(p, T_CONTROL, 0, CONTROL_ON, id);
    busy_due_to = NEVER;
    busy_clear_at = NEVER;
    poll_on = 1'b1;
    poll_done = 1'b0;
    fork
      poll_status();
    join_none
    wait_cycles(30);

    // Idle slot S by the phase of its acknowledge edge
    slot = cyc + 16;
    miss = CFG_PERIOD;
    for (longint s = cyc + 16; s < cyc + 40; s++) begin
      real distance;
      distance = cfg_lead(s + 7) - lead;
      if (distance < 0.0)
        distance = -distance;
      if (distance < miss) begin
        miss = distance;
        slot = s;
      end
    end
    lead = cfg_lead(slot + 7);
    fall = slot + 4 + after_ack;
    no_hit_reason = $sformatf("partition %0d, slot S = %0d, edge 3 of the fall at S + %0d, reset over %0d edges, acknowledge %0.2f ns before cfg_clk",
                              p, slot, 7 + after_ack, hold, lead);
    $display("core reset ack: %s", no_hit_reason);
    model.force_idle[0] = slot;
    if (!stopped)
      busy_due_to = slot + 7;
    while (cyc < fall - 1)
      @(negedge clk);
    if (cyc != fall - 1)
      fail($sformatf("testbench passed edge %0d, where the reset was due", fall - 1));

    // The write took slot S, and the reset clears every control register after it
    position = model.write_position(id);
    if (position >= 0) begin
      model.w_known[position] = 1'b1;
      model.w_known_by[position] = slot + 1;
    end
    if (hold == 0) begin
      core_reset_pulse();
    end else begin
      core_reset_fall();
      wait_cycles(hold);
      core_reset_rise();
    end
    if (stopped) begin
      again = model.add_write(p, T_CONTROL, 0, CONTROL_ON);
      model.watch_id[0] = again;
      model.watch_done[0] = 1'b0;
    end
    no_hit_from = model.accept_from;
    no_hit_to = NEVER;

    // Full load, then the idle slot where a repeated command would land
    while (cyc < model.accept_from + 120)
      @(negedge clk);
    second_slot = cyc + 12;
    if (stopped) begin
      busy_due_to = second_slot + 7;
      no_hit_to = second_slot - 1;
    end else if (busy_clear_at == NEVER) begin
      fail($sformatf("%s: busy still reads 1 at core edge %0d, although the acknowledge rose before the reset", no_hit_reason, cyc));
    end
    model.force_idle[0] = second_slot;
    wait_cycles(60);
    poll_on = 1'b0;
    wait (poll_done);
    model.force_idle[0] = -1;

    // Control written again only where the acknowledge stood
    model.load_percent = 80;
    model.traffic = TR_RANDOM;
    sync_commands();
    if (!stopped) begin
      no_hit_to = cyc;
      send_command(p, T_CONTROL, 0, CONTROL_ON, id);
      sync_commands();
      wait_cycles(40);
    end
    no_hit_from = NEVER;
    send_command(p, T_CONTROL, 0, CONTROL_OFF, id);
    sync_commands();
    model.traffic = TR_OFF;
    drain();
    if (stopped) begin
      if (!model.watch_done[0])
        fail($sformatf("%s: the repeated command never settled", no_hit_reason));
      else if (model.watch_lo[0] != second_slot - 1 || model.watch_hi[0] != second_slot + 1)
        fail($sformatf("%s: partition disabled up to edge %0d and enabled from %0d, expected %0d and %0d around the idle slot after the reset",
                       no_hit_reason, model.watch_lo[0], model.watch_hi[0], second_slot - 1, second_slot + 1));
      model.watch_id[0] = 0;
    end
  endtask

  // Edge 3 of the fall from S + 6 to S + 19, each at four cfg_clk phases and four reset
  // lengths
  task automatic run_core_reset_ack();
    real leads [4];
    int holds [4];
    int count;
    load_catch_all();
    leads = '{0.4, 1.4, 2.4, 3.4};
    holds = '{0, 1, 3, 16};
    count = 0;
    for (int after_ack = -1; after_ack <= 12; after_ack++) begin
      for (int i = 0; i < 4; i++) begin
        ack_reset_case(count % 8, after_ack, leads[i], holds[(i + after_ack + 1) % 4]);
        count++;
      end
    end
    check_status_quiet(1'b0, 8'h0);
  endtask

  // Never written, so it starts as the memories do: zeros, ones or random data
  logic [127:0] start_sample;

  // A key on a destination port, with random addresses and protocol
  function automatic logic [143:0] port_key(input logic [15:0] port);
    logic [143:0] key;
    key = {model.next(model.SEQ), model.next(model.SEQ), model.next(model.SEQ)};
    key[63:48] = port;
    return key;
  endfunction

  // Rules loaded over power-up contents. Partition 2 walks the destination port. Level-1
  // word 0 sends ports 80 to 87 through level-2 word 0x20 to bucket 5, whose five lanes are
  // all written, and the other 255 level-1 words are empty. Their base and leaf bucket
  // fields point at words that were never written, so a walk that reads on after an empty
  // entry would meet power-up data. Then ports 88 to 95 are linked through level-2 word
  // 0x21 to eight buckets with only lane 0 written.
  task automatic power_up_unwritten_lanes();
    logic [31:0] status;
    logic [127:0] rule;
    logic [63:0] empty_word;
    int id;
    bit random_start;
    longint hits_before;

    random_start = start_sample != '0 && start_sample != '1;
    if (random_start)
      $display("power-up contents are random");
    else
      $display("power-up contents are all %0d", start_sample[0]);

    // Partition 3 off, so every hit comes from partition 2
    send_command(3, T_CONTROL, 0, '0, id);

    // Every boundary closed, every level-1 word, the level-2 word, all lanes of bucket 5
    for (int n = 0; n < 64; n += 2)
      send_command(2, 8, n, 128'h1, id);
    for (int n = 1; n < 64; n += 2)
      send_command(2, 8, n, 128'h0, id);
    empty_word = 64'h0000_C800_0000_0080;
    for (int a = 1; a < 256; a++)
      send_command(2, T_NODE0, a, {64'h0, empty_word}, id);
    send_command(2, T_NODE0, 0, {64'h0, 64'h0000_0000_0004_0020}, id);
    send_command(2, 1, 8'h20, {64'h0, {8{8'h05}}}, id);
    rule = model.with_parity({1'b1, 33'h1_0000_0000, 33'h1_0000_0000, 8'h0, 16'h0, 16'h0, 14'd11, 1'b0, 6'h0});
    send_command(2, T_BANK0, 5, rule, id);
    for (int l = 1; l < LANES; l++)
      send_command(2, T_BANK0 + l, 5, 128'h0, id);
    send_command(2, T_CONTROL, 0, {55'h0, 1'b1, 4'd3, 68'h0}, id);
    sync_commands();

    // Walks that end on bucket 5, with no bucket through word 0, and through empty words
    hits_before = model.hits_seen;
    model.probe_count = 0;
    for (int i = 0; i < 16; i++)
      model.probe_add(port_key(16'(80 + i % 8)));
    for (int i = 0; i < 24; i++)
      model.probe_add(port_key({8'h00, 8'(model.below(model.SEQ, 256))}));
    for (int i = 0; i < 24; i++)
      model.probe_add(port_key(16'(model.next(model.SEQ))));
    run_probe();
    check_status_quiet(1'b0, 8'h0);
    if (model.hits_seen - hits_before < 16)
      fail($sformatf("%0d hits on the rule in bucket 5 of partition 2, expected 16", model.hits_seen - hits_before));

    // Eight buckets with lanes 1 to 4 never written
    model.power_up_records[2] = 1'b1;
    model.flag_open[2] = 1'b1;
    send_command(2, 1, 8'h21, {64'h0, 64'h4746_4544_4342_4140}, id);
    for (int b = 8'h40; b < 8'h48; b++)
      send_command(2, T_BANK0, b, rule, id);
    send_command(2, T_NODE0, 0, {64'h0, 64'h0000_0000_000C_0020}, id);
    sync_commands();
    model.probe_count = 0;
    for (int i = 0; i < 32; i++)
      model.probe_add(port_key(16'(88 + i % 8)));
    run_probe();
    check_status_quiet(1'b0, 8'h0);
    status_read(status);
    if (random_start && !status[10])
      fail("no parity flag in partition 2 after lookups read 32 records that were never written over random power-up data");
    if (!random_start && status[10])
      fail("parity flag in partition 2 from records that power up as all zeros or all ones, which have good parity");
  endtask

  // Both resets from power-up, the config logic leaving reset first
  task automatic run_power_up();
    logic [31:0] status;
    logic [31:0] data;
    int waited;
    bit aborted;
    int id;
    logic [127:0] record;
    model.pool[0] = {model.next(model.SEQ), model.next(model.SEQ), model.next(model.SEQ)};
    model.pool[1] = {model.next(model.SEQ), model.next(model.SEQ), model.next(model.SEQ)};
    model.pool_count = 2;
    model.traffic = TR_FULL;
    clocks_on = 1'b1;
    wait_cfg_cycles(4);
    cfg_reset_rise();
    // The read at edge 5 may still see the value from before the flag is set again,
    // and busy reads 1 in the four settling cycles after the config reset
    cfg_first_access(1'b0, A_STATUS, 32'h0, status);
    if ((status & ~32'h2) != 32'h1)
      fail($sformatf("STATUS %h with the core in reset, expected 3 or 1", status));
    wait_cfg_cycles(4);
    status_read(status);
    if (status != 32'h2)
      fail($sformatf("STATUS %h with the core in reset, expected 2", status));
    cfg_write_once(A_STATUS, 32'h2, waited, aborted);
    status_read(status);
    if (!status[1])
      fail("core_reset_seen cleared while the core is in reset");
    core_reset_rise();
    wait_cycles(300);
    model.traffic = TR_RANDOM;
    model.load_percent = 50;
    wait_cycles(100);
    status_read(status);
    if (status != 32'h2)
      fail($sformatf("STATUS %h after power-up, expected 2", status));
    cfg_write_once(A_STATUS, 32'hFFFF_FFFF, waited, aborted);
    status_read(status);
    if (status != 32'h0)
      fail($sformatf("STATUS %h after W1C, expected 0", status));
    // Register map
    for (int a = 0; a < 8; a++) begin
      cfg_read(8'(a), data);
      if (data != 32'h0 && a != 5)
        fail($sformatf("register %h reads %h, expected 0", a, data));
    end
    cfg_read(8'hFF, data);
    if (data != 32'h0)
      fail("register ff reads nonzero");
    cfg_write_once(8'h77, 32'hFFFF_FFFF, waited, aborted);
    if (waited != 0)
      fail("write to an unused register waited");
    // One partition loaded from nothing: a leaf to bucket 7
    record = model.with_parity({1'b1, 33'h1_0000_0000, 33'h1_0000_0000, 8'h0, 16'h0, 16'h0, 14'd9, 1'b0, 6'h0});
    send_command(3, T_NODE0, 0, {64'h0, 64'h0001_0700_0000_0000}, id);
    for (int l = 0; l < LANES; l++)
      send_command(3, T_BANK0 + l, 7, l == 2 ? record : 128'h0, id);
    send_command(3, T_CONTROL, 0, {55'h0, 1'b1, 4'd9, 68'h0}, id);
    sync_commands();
    wait_cycles(200);
    model.traffic = TR_OFF;
    check_status_quiet(1'b0, 8'h0);
    if (model.hits_seen == 0)
      fail("no hit from the partition loaded after power-up");
    power_up_unwritten_lanes();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    model = new();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    trace = $test$plusargs("trace");
    model.trace = trace;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    cyc = 0;
    ccyc = 0;
    clocks_on = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rq_valid = 1'b0;
    rq_tag = '0;
    rq_key = '0;
    pt_in = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    script_lookup = 0;
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    for (int i = 0; i < 4; i++)
      pt_sent[i] = '0;
    pt_check_from = 4;
    cfg_prev_ack = 1'b0;
    cfg_prev_req = 1'b0;
    cfg_fall_edge = 0;
    cfg_rise_edge = NEVER;
    cfg_check_from = 4;
    cfg_in_reset = 1'b1;
    cfg_last_end = -1.0;
    cfg_abort_on_reset = 1'b0;
    for (int w = 0; w < 4; w++) begin
      stage_shadow[w] = '0;
      stage_known[w] = 1'b0;
    end
    workload_measured = 1'b0;

    if (test_name == "power_up") begin
      run_power_up();
    end else begin
      start_up();
      case (test_name)
        "workload": run_script("workload", 1'b1);
        "trie_random": run_script("trie_random", 1'b0);
        "ports_80_88": begin
          run_script("ports_80_88", 1'b0);
          run_boundary_edges();
        end
        "priorities": run_script("priorities", 1'b0);
        "random_writes": run_random_writes();
        "full_load": run_full_load();
        "parity": run_parity();
        "core_reset": run_core_reset();
        "cfg_reset": run_cfg_reset();
        "stale_ack": run_stale_ack();
        "core_reset_ack": run_core_reset_ack();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end

    model.traffic = TR_OFF;
    drain();
    if (test_name == "workload" && !workload_measured)
      fail("workload throughput was not measured");
    if (model.results_checked == 0)
      fail("no result was checked");
    else
      $display("FIGURE latency_cycles %0d", model.latency_max);
    $display("%0d results checked, %0d hits, latency %0d to %0d cycles, %0d core cycles",
             model.results_checked, model.hits_seen, model.latency_min, model.latency_max, cyc);
    if (model.errors != 0)
      $display("BENCH FAIL: %0d errors", model.errors);
    else
      $display("BENCH PASS");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Partition outputs over a core reset, at the ports of a partition of the bench's own.
  // The top passes cd_priority and cd_rule on only with cd_hit, so its ports cannot
  // show them, and the bench never reaches inside dut. This copy has its own clock,
  // which stops once the sequence is done.

  logic         view_clk;
  logic         view_rst_n;
  logic         view_valid;
  logic [143:0] view_data;
  logic         view_hit;
  logic [13:0]  view_priority;
  logic [10:0]  view_rule;
  logic         view_parity_error;
  logic [9:0]   view_scan_out;
  logic [63:0]  view_noise;
  int           view_edge;

  acl_part u_view (
    .clk             (view_clk),
    .rst_n           (view_rst_n),
    .lk_valid        (view_valid),
    .lk_write        (1'b0),
    .lk_data         (view_data),
    .cd_hit          (view_hit),
    .cd_priority     (view_priority),
    .cd_rule         (view_rule),
    .cd_parity_error (view_parity_error),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (10'b0),
    .scan_out        (view_scan_out)
  );

  // One edge of the partition's clock, inputs set half a period ahead
  task automatic view_cycle(input bit reset, input bit lookup, input bit check, input string phase);
    view_rst_n = !reset;
    view_valid = lookup;
    view_noise = view_noise ^ (view_noise << 13);
    view_noise = view_noise ^ (view_noise >> 7);
    view_noise = view_noise ^ (view_noise << 17);
    view_data = {view_noise[15:0], view_noise, ~view_noise};
    #(period_ns / 2.0);
    view_clk = 1'b1;
    view_edge++;
    #(period_ns / 2.0);
    view_clk = 1'b0;
    if (check && (view_hit || view_priority != '0 || view_rule != '0 || view_parity_error))
      fail($sformatf("partition outputs after edge %0d of the %s: cd_hit %0d, cd_priority %h, cd_rule %h, cd_parity_error %0d, expected all 0",
                     view_edge, phase, view_hit, view_priority, view_rule, view_parity_error));
  endtask

  // The partition registers rst_n once more, so its outputs are judged from the second
  // edge that samples rst_n low. It stays disabled after the reset, so lookups keep them 0.
  initial begin
    view_clk = 1'b0;
    view_rst_n = 1'b0;
    view_valid = 1'b0;
    view_data = '0;
    view_noise = 64'h9e37_79b9_7f4a_7c15;
    view_edge = 0;
    wait (clocks_on);
    for (int n = 1; n <= 6; n++)
      view_cycle(1'b1, 1'b0, n >= 2, "power-up reset");
    view_edge = 0;
    for (int n = 1; n <= 24; n++)
      view_cycle(1'b0, 1'b1, 1'b1, "rise, lookups in every slot");
    view_edge = 0;
    for (int n = 1; n <= 4; n++)
      view_cycle(1'b1, 1'b1, n >= 2, "reset in mid-traffic");
    view_edge = 0;
    for (int n = 1; n <= 16; n++)
      view_cycle(1'b0, 1'b1, 1'b1, "second rise");
  end

  // Watchdog
  initial begin
    #3_000_000;
    $display("ERROR: watchdog expired at %0t ns", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
