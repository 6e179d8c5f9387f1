// Four-state start of acl_top from power-up, run by scripts/fourstate.py
`timescale 1ns/1ps

module fourstate_bench;

  localparam int PARTS = 8;
  localparam int ENABLED_PART = 5;

  logic               clk = 1'b0;
  logic               cfg_clk = 1'b0;
  logic               rst_n;
  logic               cfg_rst_n;
  logic               rq_valid = 1'b0;
  logic [15:0]        rq_tag = '0;
  logic [143:0]       rq_key = '0;
  logic               rs_valid;
  logic [15:0]        rs_tag;
  logic               rs_hit;
  logic [13:0]        rs_rule_id;
  logic [639:0]       pt_in = '0;
  logic [639:0]       pt_out;
  logic               cfg_req = 1'b0;
  logic               cfg_write = 1'b0;
  logic [7:0]         cfg_addr = '0;
  logic [31:0]        cfg_wdata = '0;
  logic               cfg_ack;
  logic [31:0]        cfg_rdata;
  logic               scan_en = 1'b0;
  logic               test_mode = 1'b0;
  logic [87:0]        scan_in = '0;
  logic [87:0]        scan_out;

  acl_top dut (.*);

  always #0.476 clk = ~clk;
  always #2.0 cfg_clk = ~cfg_clk;

  // Watched signals
  // Outputs come first. The internal control registers follow, because an
  // unknown enable or valid flag can hide behind an if statement in RTL
  // simulation and never reach a port.
  localparam int RS_VALID = 0;
  localparam int RS_HIT = 1;
  localparam int RS_TAG = 2;
  localparam int RS_RULE_ID = 3;
  localparam int PT_OUT = 4;
  localparam int SCAN_OUT = 5;
  localparam int CFG_ACK = 6;
  localparam int CFG_RDATA = 7;
  localparam int LK_VALID = 8;
  localparam int LK_WRITE = 9;
  localparam int LINE_VALID = 10;
  localparam int CORE_READY = 11;
  localparam int PENDING = 12;
  localparam int INSERT = 13;
  localparam int TAKEN = 14;
  localparam int ACK = 15;
  localparam int APPLY_COUNT = 16;
  localparam int BUSY = 17;
  localparam int CMD_REQ = 18;
  localparam int CMD_SEQ = 19;
  localparam int SETTLE_COUNT = 20;
  localparam int CORE_RESET_SEEN = 21;
  localparam int TOP_SIGNALS = 22;

  localparam int CD_HIT = 0;
  localparam int CD_PRIORITY = 1;
  localparam int CD_RULE = 2;
  localparam int CD_PARITY_ERROR = 3;
  localparam int STAGE1_LOOKUP = 4;
  localparam int STAGE1_WRITE = 5;
  localparam int PARTITION_ENABLE = 6;
  localparam int WINDOW_SELECT = 7;
  localparam int MATCH_VALUE = 8;
  localparam int MATCH_MASK = 9;
  localparam int NODE0_READ = 10;
  localparam int NODE0_WRITE = 11;
  localparam int BOUNDARY_WRITE = 12;
  localparam int STAGE2_LOOKUP = 13;
  localparam int STAGE3_LOOKUP = 14;
  localparam int STAGE3_NODE1_WRITE = 15;
  localparam int STAGE4_LOOKUP = 16;
  localparam int STAGE5_LOOKUP = 17;
  localparam int STAGE5_BANK_WRITE = 18;
  localparam int STAGE6_LOOKUP = 19;
  localparam int STAGE7_LOOKUP = 20;
  localparam int STAGE7_CLEAR = 21;
  localparam int STAGE8_HIT = 22;
  localparam int PART_SIGNALS = 23;

  localparam int SIGNALS = TOP_SIGNALS + PART_SIGNALS * PARTS;

  string   names [SIGNALS];
  int      samples [SIGNALS];
  int      unknown [SIGNALS];
  int      ones [SIGNALS];
  realtime first_unknown [SIGNALS];
  bit      must_stay_low [SIGNALS];

  function automatic int part_signal(input int signal, input int part);
    return TOP_SIGNALS + signal * PARTS + part;
  endfunction

  initial begin
    names[RS_VALID] = "rs_valid";
    names[RS_HIT] = "rs_hit";
    names[RS_TAG] = "rs_tag";
    names[RS_RULE_ID] = "rs_rule_id";
    names[PT_OUT] = "pt_out";
    names[SCAN_OUT] = "scan_out";
    names[CFG_ACK] = "cfg_ack";
    names[CFG_RDATA] = "cfg_rdata";
    names[LK_VALID] = "lk_valid";
    names[LK_WRITE] = "lk_write";
    names[LINE_VALID] = "line_valid";
    names[CORE_READY] = "core_ready";
    names[PENDING] = "pending";
    names[INSERT] = "insert";
    names[TAKEN] = "u_cmd_sync.taken";
    names[ACK] = "u_cmd_sync.ack";
    names[APPLY_COUNT] = "u_cmd_sync.apply_count";
    names[BUSY] = "busy";
    names[CMD_REQ] = "u_cmd_sync.cmd_req";
    names[CMD_SEQ] = "u_cmd_sync.cmd_seq";
    names[SETTLE_COUNT] = "u_cmd_sync.settle_count";
    names[CORE_RESET_SEEN] = "u_cfg_port.core_reset_seen";
    must_stay_low[RS_HIT] = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      names[part_signal(CD_HIT, p)] = "cd_hit";
      names[part_signal(CD_PRIORITY, p)] = "cd_priority";
      names[part_signal(CD_RULE, p)] = "cd_rule";
      names[part_signal(CD_PARITY_ERROR, p)] = "cd_parity_error";
      names[part_signal(STAGE1_LOOKUP, p)] = "u_slot.stage1_lookup";
      names[part_signal(STAGE1_WRITE, p)] = "u_slot.stage1_write";
      names[part_signal(PARTITION_ENABLE, p)] = "u_slot.partition_enable";
      names[part_signal(WINDOW_SELECT, p)] = "u_slot.window_select";
      names[part_signal(MATCH_VALUE, p)] = "u_slot.match_value";
      names[part_signal(MATCH_MASK, p)] = "u_slot.match_mask";
      names[part_signal(NODE0_READ, p)] = "node0_read";
      names[part_signal(NODE0_WRITE, p)] = "node0_write";
      names[part_signal(BOUNDARY_WRITE, p)] = "boundary_write";
      names[part_signal(STAGE2_LOOKUP, p)] = "stage2_lookup";
      names[part_signal(STAGE3_LOOKUP, p)] = "stage3_lookup";
      names[part_signal(STAGE3_NODE1_WRITE, p)] = "stage3_node1_write";
      names[part_signal(STAGE4_LOOKUP, p)] = "stage4_lookup";
      names[part_signal(STAGE5_LOOKUP, p)] = "stage5_lookup";
      names[part_signal(STAGE5_BANK_WRITE, p)] = "stage5_bank_write";
      names[part_signal(STAGE6_LOOKUP, p)] = "stage6_lookup";
      names[part_signal(STAGE7_LOOKUP, p)] = "stage7_lookup";
      names[part_signal(STAGE7_CLEAR, p)] = "u_slot.stage7_clear";
      names[part_signal(STAGE8_HIT, p)] = "stage8_hit";
      must_stay_low[part_signal(CD_HIT, p)] = 1'b1;
      must_stay_low[part_signal(CD_PARITY_ERROR, p)] = 1'b1;
      must_stay_low[part_signal(STAGE8_HIT, p)] = 1'b1;
    end
    for (int s = 0; s < SIGNALS; s++) begin
      samples[s] = 0;
      unknown[s] = 0;
      ones[s] = 0;
    end
  end

  task automatic note(input int signal, input logic [639:0] value, input int width);
    logic [639:0] mask;
    mask = width == 640 ? '1 : (640'd1 << width) - 640'd1;
    samples[signal]++;
    if (^(value & mask) === 1'bx) begin
      if (unknown[signal] == 0)
        first_unknown[signal] = $realtime;
      unknown[signal]++;
    end else if ((value & mask) != '0) begin
      ones[signal]++;
    end
  endtask

  // Sampling, mid-cycle in each domain
  // Top core registers take their reset at edge 3 of the core reset and the
  // partitions at edge 4, and config registers at edge 3 of cfg_clk. The
  // header bus has no reset and is unknown for its first two cycles.
  int core_edges = 0;
  int config_edges = 0;

  int request_known_edge = 0;

  always @(posedge clk) core_edges++;

  always @(posedge cfg_clk) begin
    config_edges++;
    if (config_edges == 3)
      request_known_edge = core_edges + 3;
  end

  always @(negedge clk) begin
    if (core_edges >= 3) begin
      note(RS_VALID, rs_valid, 1);
      note(RS_HIT, rs_hit, 1);
      note(RS_TAG, rs_tag, 16);
      note(RS_RULE_ID, rs_rule_id, 14);
      note(PT_OUT, pt_out, 640);
      note(SCAN_OUT, scan_out, 88);
      note(LK_VALID, dut.lk_valid, 1);
      note(LK_WRITE, dut.lk_write, 8);
      note(LINE_VALID, dut.line_valid, 10);
      note(CORE_READY, dut.core_ready, 1);
      note(PENDING, dut.pending, 1);
      note(INSERT, dut.insert, 1);
      note(APPLY_COUNT, dut.u_cmd_sync.apply_count, 3);
    end
  end

  // A raised acknowledge outlasts a core reset until its request falls, so
  // from power-up the acknowledge and taken are known only once the request
  // that the config reset cleared at its edge 3 has passed the two-flop
  // synchronizer, three core edges later.
  always @(negedge clk) begin
    if (core_edges >= 3 && request_known_edge != 0 && core_edges >= request_known_edge) begin
      note(TAKEN, dut.u_cmd_sync.taken, 1);
      note(ACK, dut.u_cmd_sync.ack, 1);
    end
  end

  always @(negedge cfg_clk) begin
    if (config_edges >= 3) begin
      note(CFG_ACK, cfg_ack, 1);
      note(CFG_RDATA, cfg_rdata, 32);
      note(BUSY, dut.busy, 1);
      note(CMD_REQ, dut.u_cmd_sync.cmd_req, 1);
      note(CMD_SEQ, dut.u_cmd_sync.cmd_seq, 1);
      note(SETTLE_COUNT, dut.u_cmd_sync.settle_count, 3);
      note(CORE_RESET_SEEN, dut.u_cfg_port.core_reset_seen, 1);
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_watch
    always @(negedge clk) begin
      if (core_edges >= 4) begin
        note(part_signal(CD_HIT, p), dut.g_part[p].u_part.cd_hit, 1);
        note(part_signal(CD_PRIORITY, p), dut.g_part[p].u_part.cd_priority, 14);
        note(part_signal(CD_RULE, p), dut.g_part[p].u_part.cd_rule, 11);
        note(part_signal(CD_PARITY_ERROR, p), dut.g_part[p].u_part.cd_parity_error, 1);
        note(part_signal(STAGE1_LOOKUP, p), dut.g_part[p].u_part.u_slot.stage1_lookup, 1);
        note(part_signal(STAGE1_WRITE, p), dut.g_part[p].u_part.u_slot.stage1_write, 1);
        note(part_signal(PARTITION_ENABLE, p), dut.g_part[p].u_part.u_slot.partition_enable, 1);
        note(part_signal(WINDOW_SELECT, p), dut.g_part[p].u_part.u_slot.window_select, 4);
        note(part_signal(MATCH_VALUE, p), dut.g_part[p].u_part.u_slot.match_value, 34);
        note(part_signal(MATCH_MASK, p), dut.g_part[p].u_part.u_slot.match_mask, 34);
        note(part_signal(NODE0_READ, p), dut.g_part[p].u_part.node0_read, 1);
        note(part_signal(NODE0_WRITE, p), dut.g_part[p].u_part.node0_write, 1);
        note(part_signal(BOUNDARY_WRITE, p), dut.g_part[p].u_part.boundary_write, 1);
        note(part_signal(STAGE2_LOOKUP, p), dut.g_part[p].u_part.stage2_lookup, 1);
        note(part_signal(STAGE3_LOOKUP, p), dut.g_part[p].u_part.stage3_lookup, 1);
        note(part_signal(STAGE3_NODE1_WRITE, p), dut.g_part[p].u_part.stage3_node1_write, 1);
        note(part_signal(STAGE4_LOOKUP, p), dut.g_part[p].u_part.stage4_lookup, 1);
        note(part_signal(STAGE5_LOOKUP, p), dut.g_part[p].u_part.stage5_lookup, 1);
        note(part_signal(STAGE5_BANK_WRITE, p), dut.g_part[p].u_part.stage5_bank_write, 5);
        note(part_signal(STAGE6_LOOKUP, p), dut.g_part[p].u_part.stage6_lookup, 1);
        note(part_signal(STAGE7_LOOKUP, p), dut.g_part[p].u_part.stage7_lookup, 1);
        note(part_signal(STAGE7_CLEAR, p), dut.g_part[p].u_part.u_slot.stage7_clear, 1);
        note(part_signal(STAGE8_HIT, p), dut.g_part[p].u_part.stage8_hit, 5);
      end
    end
  end

  // Walks of the enabled partition
  int walks = 0;
  int empty_walks = 0;

  always @(negedge clk) begin
    if (dut.g_part[ENABLED_PART].u_part.stage3_lookup === 1'b1) begin
      walks++;
      if (dut.g_part[ENABLED_PART].u_part.stage3_found === 1'b0)
        empty_walks++;
    end
  end

  // Request traffic
  // In the last phase the window (destination port) keeps its upper byte at
  // 0 to 3, the only level-1 words written, since every level-1 word that a
  // walk can reach must be written before a partition is enabled.
  bit traffic = 1'b0;
  bit near_window = 1'b0;

  always @(negedge clk) begin
    if (traffic) begin
      rq_valid <= $urandom_range(1, 0);
      rq_tag <= $urandom;
      rq_key <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      if (near_window)
        rq_key[63:56] <= $urandom_range(3, 0);
    end else begin
      rq_valid <= 1'b0;
    end
  end

  // Config master, registered on cfg_clk
  int failures = 0;
  string first_failure = "";

  task automatic fail(input string text);
    $display("  %s", text);
    if (failures == 0)
      first_failure = text;
    failures++;
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #0.5;
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400);
    if (cfg_ack !== 1'b1)
      fail($sformatf("config access to 0x%02h not acknowledged in %0d cycles", address, waited));
    read_data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #0.5;
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 400);
  endtask

  task automatic status(input string when, output logic [31:0] value);
    access(1'b0, 8'h05, 32'h0, value);
    $display("STATUS %-28s %h  busy %b  core_reset_seen %b  parity %b", when, value, value[0], value[1],
             value[15:8]);
    if (^value === 1'bx)
      fail($sformatf("STATUS %s reads %h", when, value));
  endtask

  task automatic command(input logic [127:0] payload, input logic [3:0] target, input logic [7:0] index);
    logic [31:0] ignored;
    for (int word = 0; word < 4; word++)
      access(1'b1, 8'(word), payload[32 * word +: 32], ignored);
    access(1'b1, 8'h04, {17'b0, 3'(ENABLED_PART), target, index}, ignored);
  endtask

  // Memory starts unknown, as on silicon after power-up
  initial begin
    #0.1;
    if (dut.g_part[ENABLED_PART].u_part.u_trie.u_node1.u_macro.mem[0] !== 64'hx
        || dut.g_part[0].u_part.u_bucket.g_lane[0].u_bank.u_macro.mem[255] !== 128'hx)
      fail("SRAM model does not start unknown");
  end

  // The reset pins leave their unknown power-up level before the first clock edge
  initial begin
    #0.05;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  logic [31:0] value;

  initial begin
    $display("power-up: both resets asserted, clocks running, inputs known");
    repeat (10) @(posedge cfg_clk);
    #1.3 cfg_rst_n = 1'b1;
    status("config out of reset", value);
    repeat (4) @(posedge cfg_clk);
    status("core still in reset", value);
    if (value[1] !== 1'b1)
      fail("core_reset_seen is not set while the core is in reset");
    #0.7 rst_n = 1'b1;
    repeat (40) @(posedge clk);
    status("core out of reset", value);

    $display("requests with every partition disabled");
    traffic = 1'b1;
    repeat (400) @(posedge clk);
    status("after disabled lookups", value);

    $display("partition %0d enabled over unwritten memory, walks end with no bucket", ENABLED_PART);
    near_window = 1'b1;
    for (int index = 0; index < 4; index++)
      command(128'h0, 4'd0, 8'(index));
    command({55'b0, 1'b1, 4'd3, 68'b0}, 4'd9, 8'h00);
    value = 32'h1;
    for (int poll = 0; poll < 50 && value[0] !== 1'b0; poll++)
      access(1'b0, 8'h05, 32'h0, value);
    status("after the control write", value);
    if (value[0] !== 1'b0)
      fail("busy never cleared after the control write");
    repeat (400) @(posedge clk);
    status("after enabled lookups", value);
    if (value[15:8] !== 8'h00)
      fail("a parity flag is set after lookups over unwritten memory");
    traffic = 1'b0;
    repeat (20) @(posedge clk);

    // Per-signal results, the partitions' signals over all eight copies
    for (int s = 0; s < TOP_SIGNALS; s++)
      report(names[s], s, 1);
    for (int s = 0; s < PART_SIGNALS; s++)
      report({"g_part[*].", names[part_signal(s, 0)]}, part_signal(s, 0), PARTS);

    $display("partition %0d walked %0d lookups, %0d of them ended with no bucket", ENABLED_PART, walks, empty_walks);
    if (walks == 0 || empty_walks != walks)
      fail("the enabled partition did not walk its lookups to an empty bitmap");
    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %s (and %0d more)", first_failure, failures - 1);
    $finish;
  end

  task automatic report(input string name, input int first, input int copies);
    int total;
    int bad;
    int high;
    string where;
    realtime earliest;
    total = 0;
    bad = 0;
    high = 0;
    where = "";
    earliest = 0;
    for (int copy = 0; copy < copies; copy++) begin
      total += samples[first + copy];
      high += ones[first + copy];
      if (unknown[first + copy] != 0) begin
        if (bad == 0 || first_unknown[first + copy] < earliest)
          earliest = first_unknown[first + copy];
        bad += unknown[first + copy];
        where = {where, $sformatf(" %0d", copy)};
      end
    end
    if (total == 0) begin
      $display("%-34s never sampled", name);
      fail($sformatf("%s was never sampled", name));
    end else if (bad != 0) begin
      if (copies > 1)
        where = {", partitions", where};
      else
        where = "";
      $display("%-34s %6d samples  UNKNOWN in %0d, first at %0.3f ns%s", name, total, bad, earliest, where);
      fail($sformatf("%s unknown at %0.3f ns", name, earliest));
    end else if (must_stay_low[first] && high != 0) begin
      $display("%-34s %6d samples  known, but 1 in %0d", name, total, high);
      fail($sformatf("%s is 1 with no rule written", name));
    end else if (must_stay_low[first]) begin
      $display("%-34s %6d samples  known, always 0", name, total);
    end else begin
      $display("%-34s %6d samples  known", name, total);
    end
  endtask

  initial begin
    #20000;
    $display("FOURSTATE FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
