// Table command crossing from the config clock to the core clock.
// An accepted COMMAND write loads the holding registers, toggles cmd_seq and
// raises cmd_req. The core captures the held command once the synchronized
// request is seen, keeps its own copy until a free slot takes it, and then
// returns the sequence number; busy clears only when that number matches.
module acl_cmd_sync (
  // config side
  input  logic         cfg_clk,
  input  logic         cfg_reset_n,
  input  logic         command_write,
  input  logic [127:0] command_payload,
  input  logic [14:0]  command_word,
  output logic         busy,
  input  logic         scan_en,

  // core side
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         insert,
  output logic         pending,
  output logic [127:0] pending_payload,
  output logic [7:0]   pending_index,
  output logic [3:0]   pending_target,
  output logic [2:0]   pending_partition
);

  logic         cmd_seq;
  logic         cmd_req;
  logic         ack_sync;
  logic         ack_seq_sync;
  logic [127:0] hold_payload;
  logic [7:0]   hold_index;
  logic [3:0]   hold_target;
  logic [2:0]   hold_partition;
  logic         hold_seq;

  logic req_sync;
  logic taken;
  logic capture;
  logic pend_live;
  logic pend_seq;
  logic ack;
  logic ack_seq;
  logic [2:0] apply_count;

  // Request and sequence number
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      cmd_seq <= 1'b0;
      cmd_req <= 1'b0;
    end else if (command_write) begin
      cmd_seq <= !cmd_seq;
      cmd_req <= 1'b1;
    end else if (ack_sync && ack_seq_sync == cmd_seq) begin
      cmd_req <= 1'b0;
    end
  end

  // Holding registers
  // They take no reset: a config reset must not change a command that the
  // core may still be capturing.
  logic hold_clk;

  acl_clock_gate u_hold_gate (
    .enable      (command_write),
    .test_enable (scan_en),
    .clk         (cfg_clk),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_payload <= command_payload;
    hold_index <= command_word[7:0];
    hold_target <= command_word[11:8];
    hold_partition <= command_word[14:12];
    hold_seq <= !cmd_seq;
  end

  // Settling after a config reset
  // An acknowledge raised just before the reset can still be on its way
  // through the synchronizer. Busy stays set for four cycles after the reset
  // ends, so a new command can never take that acknowledge for its own.
  logic [2:0] settle_count;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      settle_count <= 3'd4;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign busy = cmd_req || ack_sync || settle_count != 3'd0;

  acl_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (cfg_clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  acl_sync #(.WIDTH(1)) u_ack_seq_sync (
    .clk      (cfg_clk),
    .async_in (ack_seq),
    .sync_out (ack_seq_sync)
  );

  // Core side
  acl_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .async_in (cmd_req),
    .sync_out (req_sync)
  );

  assign capture = req_sync && !taken && !pending && apply_count == 3'd0;

  // A command stays live while its request is up, which is exactly when
  // taken is set. A command withdrawn by a config reset is still applied but
  // never acknowledged.
  assign pend_live = taken;

  // An acknowledge already raised survives a core reset until its request
  // falls. The config side then always sees it as a level, and taken keeps
  // the core from capturing the served request a second time.
  logic ack_held;

  assign ack_held = ack && req_sync;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      taken <= ack_held;
      pending <= 1'b0;
      ack <= ack_held;
      ack_seq <= ack_held && ack_seq;
      apply_count <= 3'd0;
    end else begin
      if (capture) begin
        taken <= 1'b1;
      end else if (!req_sync) begin
        taken <= 1'b0;
      end

      if (capture) begin
        pending <= 1'b1;
      end else if (insert) begin
        pending <= 1'b0;
      end

      // The acknowledge waits seven cycles after insertion. A core reset that
      // could still stop the write inside a partition also clears the count,
      // and the command is then captured and applied again.
      if (insert) begin
        apply_count <= 3'd7;
      end else if (apply_count != 3'd0) begin
        apply_count <= apply_count - 3'd1;
      end

      if (apply_count == 3'd1 && pend_live) begin
        ack <= 1'b1;
        ack_seq <= pend_seq;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Pending command copy
  // The holding registers are stable from cmd_req rising until busy clears,
  // so capture, qualified by req_sync, reads them safely.
  logic pending_clk;

  acl_clock_gate u_pending_gate (
    .enable      (capture),
    .test_enable (scan_en),
    .clk         (clk),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_payload <= hold_payload;
    pending_index <= hold_index;
    pending_target <= hold_target;
    pending_partition <= hold_partition;
    pend_seq <= hold_seq;
  end

endmodule
