// Dispatch credits, task ID fetch and the flit register.
module tsu_dispatch
  import tsu_pkg::*;
#(
  parameter int DSP_CREDITS = 8
)
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 dispatch_en,

  // ready pick from wake
  input  logic                 pick_valid,
  input  logic [SLOT_W-1:0]    pick_slot,
  output logic                 pick_ready,

  // task loaded in this cycle, and its flit sent at once
  input  logic                 wake_load_valid,
  input  logic [2:0]           wake_load_count,
  input  logic [TASK_W-1:0]    wake_load_task_id,
  output logic                 load_take,

  // task ID read
  output logic                 tbl_tid_valid,
  output logic [SLOT_W-1:0]    tbl_tid_slot,
  input  logic                 tbl_tid_ready,
  input  logic                 tbl_tid_rdata_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]          tbl_tid_rdata,   // modes are not needed
  // verilator lint_on UNUSEDSIGNAL

  // taken slots whose flit has not gone out, and the flit of this cycle
  output logic [2:0]           unsent_valid,
  output logic [2:0][SLOT_W-1:0] unsent_slot,
  output logic                 dispatch_valid,
  output logic [SLOT_W-1:0]    dispatch_slot,

  // dispatch link
  output logic                 dsp_valid,
  output logic [TASK_W-1:0]    dsp_data,
  input  logic                 dsp_credit,
  output logic [3:0]           credits
);

  // TAKEN SLOTS
  // Entry 0 is the oldest. Every taken slot holds one credit until its
  // flit. The slot of a row read is kept every cycle, because it is only
  // used in the cycle after a read.

  logic [1:0]              queue_count;
  logic [1:0][SLOT_W-1:0]  queue_slot;
  logic [SLOT_W-1:0]       read_slot;

  // LOAD BYPASS
  // The last task loaded. Every load replaces it, so a slot that matches
  // still holds that task and its task ID needs no table read.

  logic                    bypass_valid;
  logic [TASK_W-1:0]       bypass_task;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_valid <= 1'b0;
    end else if (wake_load_valid) begin
      bypass_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wake_load_valid) begin
      bypass_task <= wake_load_task_id;
    end
  end

  // HEAD
  // The row read returns in the next cycle and goes out at once, so a
  // bypass flit waits in a cycle with row data.

  logic head_valid;
  logic head_bypass;
  logic head_read;
  logic bypass_flit;
  logic flit;
  logic pop;
  logic take;

  assign head_valid = queue_count != 2'd0;
  assign head_bypass = bypass_valid & (bypass_task[SLOT_W-1:0] == queue_slot[0]);

  assign tbl_tid_valid = dispatch_en & head_valid & !head_bypass;
  assign tbl_tid_slot = queue_slot[0];
  assign head_read = tbl_tid_valid & tbl_tid_ready;

  assign bypass_flit = dispatch_en & head_valid & head_bypass & !tbl_tid_rdata_valid;
  assign pop = head_read | bypass_flit;

  // LOAD FLIT
  // A task loaded with no waits is ready at once. When nothing else is
  // queued its flit goes out at the next edge and it never enters the pick.
  // A load whose waits all ended before the load is left to the pick, so
  // the early count compare in wake stays off this path. A pick taken in
  // the same cycle needs a second credit.

  logic load_room;

  assign load_room = !head_valid & !tbl_tid_rdata_valid & ((credits > 4'd1) | ((credits != 4'd0) & !pick_valid));
  assign load_take = dispatch_en & wake_load_valid & (wake_load_count == 3'd0) & load_room;
  assign flit = tbl_tid_rdata_valid | bypass_flit | load_take;

  assign dispatch_valid = flit;

  always_comb begin
    if (tbl_tid_rdata_valid) begin
      dispatch_slot = read_slot;
    end else if (load_take) begin
      dispatch_slot = wake_load_task_id[SLOT_W-1:0];
    end else begin
      dispatch_slot = queue_slot[0];
    end
  end

  assign unsent_valid[0] = head_valid;
  assign unsent_valid[1] = queue_count == 2'd2;
  assign unsent_valid[2] = tbl_tid_rdata_valid;
  assign unsent_slot[0] = queue_slot[0];
  assign unsent_slot[1] = queue_slot[1];
  assign unsent_slot[2] = read_slot;

  // CREDITS

  logic [2:0] held;

  assign held = 3'(queue_count) + 3'(tbl_tid_rdata_valid);
  assign pick_ready = dispatch_en & (queue_count != 2'd2) & (4'(held) < credits);
  assign take = pick_valid & pick_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'(DSP_CREDITS);
    end else begin
      credits <= credits + 4'(dsp_credit & (credits != 4'(DSP_CREDITS))) - 4'(flit);
    end
  end

  // QUEUE UPDATE

  logic [0:0] take_index;

  assign take_index = 1'(queue_count - 2'(pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(take) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_slot[0] <= queue_slot[1];
    end
    if (take) begin
      queue_slot[take_index] <= pick_slot;
    end
    read_slot <= queue_slot[0];
  end

  // FLIT

  // Cleared asynchronously by rst, to send no flit at the first edge of a core reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dsp_valid <= 1'b0;
    end else begin
      dsp_valid <= flit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_data <= '0;
    end else begin
      if (tbl_tid_rdata_valid) begin
        dsp_data <= {tbl_tid_rdata[TASK_W-SLOT_W-1:0], read_slot};
      end else if (bypass_flit) begin
        dsp_data <= bypass_task;
      end else if (load_take) begin
        dsp_data <= wake_load_task_id;
      end
    end
  end

endmodule
