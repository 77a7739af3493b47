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

  // slot counted down in wake
  input  logic                 count_valid,
  input  logic [SLOT_W-1:0]    count_slot,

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

  // TASK ID FETCH
  // The slot counted down at the last edge can be picked in this cycle, so
  // its task ID is read now, while no head needs the table. The row comes
  // back as that slot reaches the head, as fast as the load bypass.

  logic                    fetch_valid;
  logic [SLOT_W-1:0]       fetch_slot;
  logic                    read_fetch;
  logic                    fetch_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= count_slot;
  end

  assign fetch_data = tbl_tid_rdata_valid & read_fetch;

  // LOAD BYPASS
  // The last task loaded or fetched. Every load replaces it, so a slot
  // that matches still holds that task and its task ID needs no table
  // read. A fetch may read a slot before its load and get the old task,
  // so the load wins when both arrive together.

  logic                    bypass_valid;
  logic [TASK_W-1:0]       bypass_task;

  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_valid <= 1'b0;
    end else if (wake_load_valid | fetch_data) begin
      bypass_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wake_load_valid) begin
      bypass_task <= wake_load_task_id;
    end else if (fetch_data) begin
      bypass_task <= {tbl_tid_rdata[TASK_W-SLOT_W-1:0], read_slot};
    end
  end

  // HEAD
  // The row read returns in the next cycle and goes out at once, so a
  // bypass flit waits in a cycle with row data for an earlier head.

  logic head_valid;
  logic head_bypass;
  logic head_fetched;
  logic head_want;
  logic head_read;
  logic row_flit;
  logic fetch_flit;
  logic bypass_flit;
  logic flit;
  logic pop;
  logic take;

  assign head_valid = queue_count != 2'd0;
  assign head_bypass = bypass_valid & (bypass_task[SLOT_W-1:0] == queue_slot[0]);
  assign head_fetched = fetch_data & (read_slot == queue_slot[0]);

  assign head_want = dispatch_en & head_valid & !head_bypass & !head_fetched;
  assign tbl_tid_valid = head_want | fetch_valid;
  assign tbl_tid_slot = head_want ? queue_slot[0] : fetch_slot;
  assign head_read = head_want & tbl_tid_ready;

  assign row_flit = tbl_tid_rdata_valid & !read_fetch;
  assign fetch_flit = dispatch_en & head_valid & head_fetched;
  assign bypass_flit = dispatch_en & head_valid & head_bypass & !row_flit & !head_fetched;
  assign pop = head_read | fetch_flit | bypass_flit;

  // LOAD FLIT
  // A task loaded with no waits is ready at once. When nothing else is
  // queued its flit goes out at the next edge and it never enters the pick.
  // A load whose waits all ended before the load is left to the pick, so
  // the early count compare in wake stays off this path. A pick taken in
  // the same cycle needs a second credit.

  logic load_room;

  assign load_room = !head_valid & !row_flit & ((credits > 4'd1) | ((credits != 4'd0) & !pick_valid));
  assign load_take = dispatch_en & wake_load_valid & (wake_load_count == 3'd0) & load_room;
  assign flit = row_flit | fetch_flit | bypass_flit | load_take;

  assign dispatch_valid = flit;

  always_comb begin
    if (row_flit) begin
      dispatch_slot = read_slot;
    end else if (load_take) begin
      dispatch_slot = wake_load_task_id[SLOT_W-1:0];
    end else begin
      dispatch_slot = queue_slot[0];
    end
  end

  assign unsent_valid[0] = head_valid;
  assign unsent_valid[1] = queue_count == 2'd2;
  assign unsent_valid[2] = row_flit;
  assign unsent_slot[0] = queue_slot[0];
  assign unsent_slot[1] = queue_slot[1];
  assign unsent_slot[2] = read_slot;

  // CREDITS

  logic [2:0] held;

  assign held = 3'(queue_count) + 3'(row_flit);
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
    read_slot <= tbl_tid_slot;
    read_fetch <= !head_want;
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
      if (row_flit | fetch_flit) begin
        dsp_data <= {tbl_tid_rdata[TASK_W-SLOT_W-1:0], read_slot};
      end else if (bypass_flit) begin
        dsp_data <= bypass_task;
      end else if (load_take) begin
        dsp_data <= wake_load_task_id;
      end
    end
  end

endmodule
