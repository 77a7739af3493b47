// Completion check and the two release lanes.
module tsu_release
  import tsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          clearing,

  // completion link
  input  logic                          cpl_valid,
  input  logic [11:0]                   cpl_tag,
  output logic                          cpl_ready,

  // slot status, and the changes that the last edge made
  input  logic [(1<<SLOT_W)-1:0]        slot_busy,
  input  logic [(1<<SLOT_W)-1:0]        slot_taken,
  input  logic                          wake_start_valid,
  input  logic [SLOT_W-1:0]             wake_start_slot,
  input  logic [2:0]                    unsent_valid,
  input  logic [2:0][SLOT_W-1:0]        unsent_slot,
  input  logic                          dispatch_valid,
  input  logic [SLOT_W-1:0]             dispatch_slot,

  // slot free
  output logic                          wake_free_valid,
  output logic [SLOT_W-1:0]             wake_free_slot,

  // table read
  output logic                          tbl_cpl_valid,
  output logic [SLOT_W-1:0]             tbl_cpl_slot,
  input  logic                          tbl_cpl_ready,
  input  logic                          tbl_cpl_rdata_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [159:0]                  tbl_cpl_rdata,   // task ID bits above 11 are not needed
  // verilator lint_on UNUSEDSIGNAL

  // release lanes to the VST release queues
  output logic [1:0]                    rel_valid,
  input  logic [1:0]                    rel_ready,
  output logic [1:0][1:0]               rel_bank,
  output logic [1:0][1:0]               rel_kind,
  output logic [1:0][VER_W-1:0]         rel_version,
  output logic [1:0]                    rel_rw,
  output logic [1:0]                    rel_pred_valid,
  output logic [1:0][VER_W-1:0]         rel_pred,

  // counter pulses
  output logic                          tasks_done,
  output logic                          drop_valid,
  output logic [1:0]                    drop_reason,
  output logic [11:0]                   drop_tag
);

  // The class of a completion is the drop reason it would get, with 0 for
  // one that still needs the task ID check.
  localparam logic [1:0] CHECK = 2'd0;
  localparam logic [1:0] STALE = 2'd1;
  localparam logic [1:0] EARLY = 2'd2;
  localparam logic [1:0] DUPLICATE = 2'd3;

  localparam logic [1:0] REL_R = 2'd0;
  localparam logic [1:0] REL_W = 2'd1;

  // WAITING COMPLETIONS
  // Entry 0 is the oldest. A fresh entry was taken at the last edge and
  // gets its class in this cycle.

  logic [1:0]        wait_count;
  logic [1:0][11:0]  wait_tag;
  logic [1:0][1:0]   wait_class;
  logic [1:0]        wait_fresh;

  // READ STAGE
  // The completion whose row arrives in this cycle.

  logic [11:0]       stage_tag;
  logic [1:0]        stage_class;

  // DRAIN QUEUE
  // Completed tasks whose release ops have not all gone out.

  localparam int DRAIN_DEPTH = 3;

  logic [1:0]                             drain_count;
  logic [DRAIN_DEPTH-1:0][SLOT_W-1:0]     drain_slot;
  logic [DRAIN_DEPTH-1:0][3:0]            drain_op_valid;
  logic [DRAIN_DEPTH-1:0][3:0][1:0]       drain_op_kind;
  logic [DRAIN_DEPTH-1:0][3:0][VER_W-1:0] drain_op_version;
  logic [DRAIN_DEPTH-1:0][3:0]            drain_op_rw;
  logic [DRAIN_DEPTH-1:0][3:0]            drain_op_pred_valid;
  logic [DRAIN_DEPTH-1:0][3:0][VER_W-1:0] drain_op_pred;
  logic [DRAIN_DEPTH-1:0][3:0]            drain_sent;

  // EDGE EVENTS

  logic              start_seen;
  logic [SLOT_W-1:0] start_seen_slot;
  logic              dispatch_seen;
  logic [SLOT_W-1:0] dispatch_seen_slot;

  always_ff @(posedge clk) begin
    start_seen <= wake_start_valid;
    start_seen_slot <= wake_start_slot;
    dispatch_seen <= dispatch_valid;
    dispatch_seen_slot <= dispatch_slot;
  end

  // FRESH CLASS
  // The class comes from the slot state at the edge that took the
  // completion. The slot bits already hold that edge's changes, so a start
  // at that edge is undone here, and a task that was taken but whose flit
  // had not gone out by that edge is still pending. A task in the drain
  // queue or in the free register has completed. A completion that
  // completed at that edge came first, so its effect stays. The slot is
  // taken from the link at every edge, because it is only used in the
  // cycle after a take.

  logic [SLOT_W-1:0] fresh_slot;
  logic              fresh_unsent;
  logic              fresh_done;
  logic [1:0]        fresh_class;

  always_ff @(posedge clk) begin
    fresh_slot <= cpl_tag[SLOT_W-1:0];
  end

  always_comb begin
    fresh_unsent = dispatch_seen & (dispatch_seen_slot == fresh_slot);
    for (int i = 0; i < 3; i++) begin
      fresh_unsent = fresh_unsent | (unsent_valid[i] & (unsent_slot[i] == fresh_slot));
    end

    fresh_done = wake_free_valid & (wake_free_slot == fresh_slot);
    for (int i = 0; i < DRAIN_DEPTH; i++) begin
      fresh_done = fresh_done | ((drain_count > 2'(i)) & (drain_slot[i] == fresh_slot));
    end

    if (!slot_busy[fresh_slot] | (start_seen & (start_seen_slot == fresh_slot))) begin
      fresh_class = DUPLICATE;
    end else if (!slot_taken[fresh_slot] | fresh_unsent) begin
      fresh_class = EARLY;
    end else if (fresh_done) begin
      fresh_class = DUPLICATE;
    end else begin
      fresh_class = CHECK;
    end
  end

  // TASK ID CHECK

  logic complete;

  assign complete = tbl_cpl_rdata_valid & (stage_class == CHECK) & (tbl_cpl_rdata[2:0] == stage_tag[11:9]);

  assign tasks_done = complete;
  assign drop_valid = tbl_cpl_rdata_valid & !complete;
  assign drop_reason = (stage_class == CHECK) ? STALE : stage_class;
  assign drop_tag = stage_tag;

  // A completion of the same slot behind one that completes now finds the
  // task already completed.
  function automatic logic [1:0] settle(input logic [1:0] class_now, input logic [SLOT_W-1:0] slot);
    if (complete & (class_now == CHECK) & (slot == stage_tag[SLOT_W-1:0])) begin
      return DUPLICATE;
    end
    return class_now;
  endfunction

  logic [1:0][1:0] wait_class_now;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      wait_class_now[i] = settle(wait_fresh[i] ? fresh_class : wait_class[i], wait_tag[i][SLOT_W-1:0]);
    end
  end

  // TABLE READ
  // The row is read in every case, and a read is only started when the
  // drain queue will have room for its row.

  logic take;
  logic room;
  logic dequeue;

  assign take = cpl_valid & cpl_ready;
  assign room = (3'(drain_count) + 3'(tbl_cpl_rdata_valid)) <= 3'(DRAIN_DEPTH - 1);

  assign tbl_cpl_valid = room & (wait_count != 2'd0);
  assign tbl_cpl_slot = wait_tag[0][SLOT_W-1:0];
  assign dequeue = tbl_cpl_valid & tbl_cpl_ready;

  always_ff @(posedge clk) begin
    if (dequeue) begin
      stage_tag <= wait_tag[0];
      stage_class <= wait_class_now[0];
    end
  end

  // WAIT QUEUE UPDATE

  logic [1:0] wait_count_next;
  logic [0:0] enqueue_index;

  assign wait_count_next = wait_count + 2'(take) - 2'(dequeue);
  assign enqueue_index = 1'(wait_count - 2'(dequeue));

  // Cleared asynchronously by rst, to take no completion at the first edge of a core reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= !clearing & (wait_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 2'd0;
      wait_fresh <= 2'b00;
    end else begin
      wait_count <= wait_count_next;

      wait_fresh <= 2'b00;
      if (take) begin
        wait_fresh[enqueue_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dequeue) begin
      wait_tag[0] <= wait_tag[1];
      wait_class[0] <= wait_class_now[1];
    end else begin
      wait_class[0] <= wait_class_now[0];
    end
    wait_class[1] <= wait_class_now[1];

    if (take) begin
      wait_tag[enqueue_index] <= cpl_tag;
    end
  end

  // RELEASE OPS
  // Operand k gives op k, its read or write. A plain write carries its
  // predecessor's next-writer-done in the same op, because the lanes are
  // full at the rate. The ops are decoded from the table row on its way
  // into the drain queue, so the lane pick starts from flops.

  logic [3:0]            row_op_valid;
  logic [3:0][1:0]       row_op_kind;
  logic [3:0][VER_W-1:0] row_op_version;
  logic [3:0]            row_op_rw;
  logic [3:0]            row_op_pred_valid;
  logic [3:0][VER_W-1:0] row_op_pred;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0]         mode;
      logic [ENTRY_W-1:3] entry;   // the low bits hold links, which release does not use

      mode = tbl_cpl_rdata[39 + 2*k +: 2];
      entry = tbl_cpl_rdata[64 + ENTRY_W*k + 3 +: ENTRY_W-3];

      row_op_valid[k] = ((mode == 2'd1) & entry[23]) | mode[1];
      row_op_kind[k] = (mode == 2'd1) ? REL_R : REL_W;
      row_op_version[k] = (mode == 2'd1) ? entry[22:13] : entry[23:14];
      row_op_rw[k] = mode == 2'd3;
      row_op_pred_valid[k] = (mode == 2'd2) & entry[13];
      row_op_pred[k] = entry[12:3];
    end
  end

  // OP SOURCE
  // Every completing row waits one cycle in the drain queue. Releasing it
  // straight from the table data put the macro read, the lane pick and the
  // VST's room check on one path, which missed the period by 0.38 ns.

  logic                  from_drain;
  logic                  source_valid;
  logic [SLOT_W-1:0]     source_slot;
  logic [3:0]            source_sent;
  logic [3:0]            op_valid;
  logic [3:0][1:0]       op_kind;
  logic [3:0][VER_W-1:0] op_version;
  logic [3:0]            op_rw;
  logic [3:0]            op_pred_valid;
  logic [3:0][VER_W-1:0] op_pred;

  assign from_drain = drain_count != 2'd0;
  assign source_valid = from_drain;
  assign source_slot = drain_slot[0];
  assign source_sent = drain_sent[0];
  assign op_valid = drain_op_valid[0];
  assign op_kind = drain_op_kind[0];
  assign op_version = drain_op_version[0];
  assign op_rw = drain_op_rw[0];
  assign op_pred_valid = drain_op_pred_valid[0];
  assign op_pred = drain_op_pred[0];

  // LANE PICK

  // Writes go out ahead of reads, lowest operand first. A read sent first
  // reaches its VST bank's release queue ahead of a write of the same bank,
  // and the write's walk then waits behind it and behind its retire row read.
  logic [3:0]      remaining;
  logic [3:0]      op_write;
  logic [7:0]      pick_order;       // writes 0 to 3, then reads 0 to 3
  logic [1:0]      lane_found;
  logic [1:0][1:0] lane_op;
  logic [3:0]      lane_sent;
  logic            finish;

  assign remaining = op_valid & ~source_sent;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      op_write[k] = op_kind[k] != REL_R;
    end
  end

  assign pick_order = {remaining & ~op_write, remaining & op_write};

  always_comb begin
    lane_found = 2'b00;
    lane_op[0] = 2'd0;
    lane_op[1] = 2'd0;
    for (int i = 7; i >= 0; i--) begin
      if (pick_order[i]) begin
        lane_found[1] = lane_found[0];
        lane_op[1] = lane_op[0];
        lane_found[0] = 1'b1;
        lane_op[0] = 2'(i % 4);
      end
    end
  end

  always_comb begin
    lane_sent = 4'd0;
    for (int l = 0; l < 2; l++) begin
      rel_valid[l] = source_valid & lane_found[l];
      rel_kind[l] = op_kind[lane_op[l]];
      rel_version[l] = op_version[lane_op[l]];
      rel_bank[l] = op_version[lane_op[l]][1:0];
      rel_rw[l] = op_rw[lane_op[l]];
      rel_pred_valid[l] = op_pred_valid[lane_op[l]];
      rel_pred[l] = op_pred[lane_op[l]];
      if (rel_valid[l] & rel_ready[l]) begin
        lane_sent[lane_op[l]] = 1'b1;
      end
    end
  end

  assign finish = source_valid & ((remaining & ~lane_sent) == 4'd0);

  // The free is registered, so every op of the task is in a release queue
  // before its slot can take a new task. Until the free reaches the slot
  // bits, the fresh class counts it as completed.
  always_ff @(posedge clk) begin
    if (rst) begin
      wake_free_valid <= 1'b0;
    end else begin
      wake_free_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    wake_free_slot <= source_slot;
  end

  // DRAIN QUEUE UPDATE

  logic       drain_pop;
  logic       drain_push;
  logic [1:0] push_index;

  assign drain_pop = from_drain & finish;
  assign drain_push = complete;
  assign push_index = drain_count - 2'(drain_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 2'd0;
    end else begin
      drain_count <= drain_count + 2'(drain_push) - 2'(drain_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_pop) begin
      for (int i = 0; i < DRAIN_DEPTH - 1; i++) begin
        drain_slot[i] <= drain_slot[i + 1];
        drain_op_valid[i] <= drain_op_valid[i + 1];
        drain_op_kind[i] <= drain_op_kind[i + 1];
        drain_op_version[i] <= drain_op_version[i + 1];
        drain_op_rw[i] <= drain_op_rw[i + 1];
        drain_op_pred_valid[i] <= drain_op_pred_valid[i + 1];
        drain_op_pred[i] <= drain_op_pred[i + 1];
        drain_sent[i] <= drain_sent[i + 1];
      end
    end else if (from_drain) begin
      drain_sent[0] <= source_sent | lane_sent;
    end

    if (drain_push) begin
      drain_slot[push_index] <= stage_tag[SLOT_W-1:0];
      drain_op_valid[push_index] <= row_op_valid;
      drain_op_kind[push_index] <= row_op_kind;
      drain_op_version[push_index] <= row_op_version;
      drain_op_rw[push_index] <= row_op_rw;
      drain_op_pred_valid[push_index] <= row_op_pred_valid;
      drain_op_pred[push_index] <= row_op_pred;
      drain_sent[push_index] <= 4'd0;
    end

    // The op valid bits of an empty entry are cleared at reset. The lane
    // pick reads them while the queue is empty, and after synthesis their
    // unknown value reaches drain_count through terms that cancel, which a
    // four-state simulation cannot resolve.
    if (rst) begin
      drain_op_valid <= '0;
    end
  end

endmodule
