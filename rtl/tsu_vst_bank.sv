// One bank of the version state table.
module tsu_vst_bank
  import tsu_pkg::*;
#(
  parameter int VPB = 256,
  parameter int BANK = 0
)
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // rename port
  input  logic                     mop_valid,
  output logic                     mop_ready,
  input  logic                     mop_kind,
  input  logic [WIN_W-1:0]         mop_win,
  input  logic [1:0]               mop_op,
  input  logic [SLOT_W-1:0]        mop_slot,
  input  logic [1:0]               mop_mode,
  input  logic                     mop_v_valid,
  input  logic [7:0]               mop_v_row,
  input  logic                     mop_n_valid,
  input  logic [7:0]               mop_n_row,
  input  logic                     mop_e_valid,
  input  logic [7:0]               mop_e_row,
  input  logic [9:0]               mop_loc,
  input  logic                     mop_cleared,

  // release queue writes, lane 0 first
  input  logic [1:0]               rel_push,
  input  logic [1:0][1:0]          rel_kind,
  input  logic [1:0][7:0]          rel_row,
  input  logic [1:0]               rel_rw,
  input  logic [1:0]               rel_pred_valid,
  input  logic [1:0][7:0]          rel_pred_row,
  output logic                     rel_room,

  // rename window
  output logic                     res_valid,
  output logic [WIN_W-1:0]         res_win,
  output logic [1:0]               res_op,
  output logic [ENTRY_W-1:0]       res_entry,
  output logic                     res_pushed,
  output logic                     link_valid,
  output logic [WIN_W-1:0]         link_win,
  output logic [1:0]               link_op,
  output logic [LINK_W-1:0]        link,

  // wake events
  output logic                     wk_valid,
  input  logic                     wk_ready,
  output logic [SLOT_W-1:0]        wk_slot,
  output logic [1:0]               wk_op,
  output logic                     wk_next,

  // map clears
  output logic                     clr_valid,
  input  logic                     clr_ready,
  output logic [VER_W-1:0]         clr_version,
  output logic [9:0]               clr_loc,

  // frees, release port on 0 and rename port on 1
  output logic [1:0]               free_valid,
  output logic [1:0][VER_W-1:0]    free_version,
  input  logic                     free_ready,

  output logic [VPB-1:0]           evictable,
  output logic [VPB-1:0]           current,
  input  logic [7:0]               full_row,
  output logic                     full,
  output logic                     crowded,
  output logic                     releasing,        // release work left in the bank

  // row macro
  output logic                     sram_ce,
  output logic                     sram_we,
  output logic [7:0]               sram_addr,
  output logic [31:0]              sram_wdata,
  input  logic [31:0]              sram_rdata
);

  localparam int GROUPS = VPB / 32;
  localparam int FIFO_DEPTH = 8;
  localparam int ROWS = 16;
  localparam int QUEUE_BITS = 20;   // kind, row, rw, pred valid, pred row
  localparam int CREDITS = 4;
  localparam logic [1:0] BANK_BITS = 2'(BANK);

  // Status word: life[7:6], ready[5], flag[4], count[3:0]. The allocated,
  // current and next-writer-done bits are the life states below, and the flag
  // holds the waiters bit while the version is not ready and the retiring bit
  // after. A free version's word is zero.
  localparam logic [1:0] LIFE_FREE = 2'd0;
  localparam logic [1:0] LIFE_CURRENT = 2'd1;
  localparam logic [1:0] LIFE_SUPERSEDED = 2'd2;
  localparam logic [1:0] LIFE_NEXT_DONE = 2'd3;
  localparam logic [7:0] STATUS_NEW = {LIFE_CURRENT, 6'b0};
  localparam logic [7:0] STATUS_FREE = {LIFE_FREE, 6'b0};

  // release kinds
  localparam logic [1:0] REL_R = 2'd0;
  localparam logic [1:0] REL_W = 2'd1;
  localparam logic [1:0] REL_NWD = 2'd2;

  // row ops
  localparam logic [1:0] OP_PUSH = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_FRESH = 2'd2;

  function automatic logic [15:0] decode(input logic [3:0] value);
    decode = 16'd1 << value;
  endfunction

  function automatic logic [ROWS-1:0] lowest(input logic [ROWS-1:0] value);
    logic below;
    below = 1'b0;
    for (int i = 0; i < ROWS; i++) begin
      lowest[i] = value[i] & !below;
      below = below | value[i];
    end
  endfunction

  function automatic logic [FIFO_DEPTH-1:0] rotate(input logic [FIFO_DEPTH-1:0] value, input int steps);
    rotate = value;
    for (int i = 0; i < steps; i++) begin
      rotate = {rotate[FIFO_DEPTH-2:0], rotate[FIFO_DEPTH-1]};
    end
  endfunction

  // PENDING STATUS WRITES

  // Each port's status write is held for one cycle in these registers and
  // reaches the flops from there. Both ports read through them, so a decision
  // always sees every earlier one.
  logic       pending_rename_valid;
  logic [7:0] pending_rename_row;
  logic [7:0] pending_rename_status;
  logic       pending_new_valid;
  logic [7:0] pending_new_row;
  logic       pending_release_valid;
  logic [7:0] pending_release_row;
  logic [7:0] pending_release_status;

  // STATUS FLOPS

  logic [VPB-1:0][7:0] status;
  logic [15:0]         write_rename_low;
  logic [15:0]         write_rename_high;
  logic [15:0]         write_new_low;
  logic [15:0]         write_new_high;
  logic [15:0]         write_release_low;
  logic [15:0]         write_release_high;
  logic [VPB-1:0]      write_rename;
  logic [VPB-1:0]      write_new;
  logic [VPB-1:0]      write_release;
  logic [VPB-1:0]      keep;
  logic [GROUPS-1:0]   group_enable;

  assign write_rename_low = decode(pending_rename_row[3:0]);
  assign write_rename_high = decode(pending_rename_row[7:4]) & {16{pending_rename_valid}};
  assign write_new_low = decode(pending_new_row[3:0]);
  assign write_new_high = decode(pending_new_row[7:4]) & {16{pending_new_valid}};
  assign write_release_low = decode(pending_release_row[3:0]);
  assign write_release_high = decode(pending_release_row[7:4]) & {16{pending_release_valid}};

  always_comb begin
    for (int v = 0; v < VPB; v++) begin
      write_rename[v] = write_rename_low[v % 16] & write_rename_high[v / 16];
      write_new[v] = write_new_low[v % 16] & write_new_high[v / 16];
      write_release[v] = write_release_low[v % 16] & write_release_high[v / 16];
      keep[v] = !rst & !write_rename[v] & !write_new[v] & !write_release[v];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = rst
                      | pending_rename_valid & (pending_rename_row[7:5] == 3'(g))
                      | pending_new_valid & (pending_new_row[7:5] == 3'(g))
                      | pending_release_valid & (pending_release_row[7:5] == 3'(g));
    end
  end

  // Each flop takes one AND-OR term per writer, and a group of 32 versions is
  // clocked only in a cycle that writes one of them. The pending registers are
  // invalid in reset, so every version clears.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clk;
    logic [31:0][7:0] group_status;

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < 32; i++) begin
        group_status[i] <= {8{write_new[g * 32 + i]}} & STATUS_NEW
                         | {8{write_rename[g * 32 + i]}} & pending_rename_status
                         | {8{write_release[g * 32 + i]}} & pending_release_status
                         | {8{keep[g * 32 + i]}} & group_status[i];
      end
    end

    assign status[g * 32 +: 32] = group_status;
  end

  // A supersede or eviction still in the pending register already counts,
  // so the map never clears an entry that a newer write has taken over.
  always_comb begin
    for (int v = 0; v < VPB; v++) begin
      evictable[v] = status[v][5];
      current[v] = (status[v][7:6] == LIFE_CURRENT)
                 & !(write_rename[v] & (pending_rename_status[7:6] != LIFE_CURRENT));
    end
  end

  // CAPACITY LOOKUP

  // Map M1 checks the consumer count. It asks only while the bank is
  // crowded, and then for the row that it names here. The lookup reads the
  // status flops, so a status write still pending is the map's to count.
  logic [15:0] full_low;
  logic [15:0] full_high;

  assign full_low = decode(full_row[3:0]);
  assign full_high = decode(full_row[7:4]);

  always_comb begin
    full = 1'b0;
    for (int v = 0; v < VPB; v++) begin
      full = full | full_low[v % 16] & full_high[v / 16] & (status[v][3:0] == 4'hf);
    end
  end

  // STATUS READS

  logic [7:0]  rename_row;
  logic [7:0]  release_row;
  logic [15:0] rename_low;
  logic [15:0] rename_high;
  logic [15:0] release_low;
  logic [15:0] release_high;
  logic [7:0]  rename_read;
  logic [7:0]  release_read;
  logic [7:0]  rename_old;
  logic [7:0]  release_old;

  assign rename_low = decode(rename_row[3:0]);
  assign rename_high = decode(rename_row[7:4]);

  always_comb begin
    rename_read = '0;
    release_read = '0;
    for (int v = 0; v < VPB; v++) begin
      rename_read = rename_read | {8{rename_low[v % 16] & rename_high[v / 16]}} & status[v];
      release_read = release_read | {8{release_low[v % 16] & release_high[v / 16]}} & status[v];
    end
  end

  // The two ports never write one version in one cycle, so at most one
  // pending write matches, and the selects settle before the read does.
  logic rename_sees_rename;
  logic rename_sees_new;
  logic rename_sees_release;
  logic release_sees_rename;
  logic release_sees_new;
  logic release_sees_release;

  assign rename_sees_rename = pending_rename_valid & (pending_rename_row == rename_row);
  assign rename_sees_new = pending_new_valid & (pending_new_row == rename_row);
  assign rename_sees_release = pending_release_valid & (pending_release_row == rename_row);
  assign release_sees_rename = pending_rename_valid & (pending_rename_row == release_row);
  assign release_sees_new = pending_new_valid & (pending_new_row == release_row);
  assign release_sees_release = pending_release_valid & (pending_release_row == release_row);

  assign rename_old = {8{rename_sees_rename}} & pending_rename_status
                    | {8{rename_sees_new}} & STATUS_NEW
                    | {8{rename_sees_release}} & pending_release_status
                    | {8{!rename_sees_rename & !rename_sees_new & !rename_sees_release}} & rename_read;
  assign release_old = {8{release_sees_rename}} & pending_rename_status
                     | {8{release_sees_new}} & STATUS_NEW
                     | {8{release_sees_release}} & pending_release_status
                     | {8{!release_sees_rename & !release_sees_new & !release_sees_release}} & release_read;

  // RELEASE QUEUE

  logic                        from_pred;
  logic                        from_queue;
  logic [1:0]                  queue_kind;         // entry 0
  logic [1:0][7:0]             queue_row;          // entries 0 and 1
  logic                        queue_rw;
  logic                        queue_pred_valid;
  logic [7:0]                  queue_pred_row;
  logic                        queue_pair;
  logic                        queue_split;
  logic [1:0][QUEUE_BITS-1:0]  rel_entry;
  logic [FIFO_DEPTH-1:0][QUEUE_BITS-1:0] queue_entry;
  logic [3:0]                  queue_count;
  logic [3:0]                  queue_count_next;
  logic [3:0]                  queue_count_plus;
  logic                        queue_busy;
  logic                        queue_pop;
  logic [FIFO_DEPTH:0]         queue_at_count;
  logic [FIFO_DEPTH-1:0][QUEUE_BITS-1:0] queue_entry_next;

  assign rel_room = queue_count <= 4'(FIFO_DEPTH - 2);
  assign queue_count_plus = queue_count + {3'b0, rel_push[0]} + {3'b0, rel_push[1]};
  assign queue_count_next = queue_count_plus - {3'b0, queue_pop};

  // A plain write and its predecessor's next-writer-done share one entry.
  // The port carries out the write first and then turns the entry into the
  // next-writer-done, which leaves at its own turn.
  assign queue_pair = (queue_kind == REL_W) & queue_pred_valid;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      rel_entry[l] = {rel_kind[l], rel_row[l], rel_rw[l], rel_pred_valid[l], rel_pred_row[l]};
    end
  end

  // Each entry's next value is prepared for both outcomes of this cycle's
  // release op, from the registered count, and the late pop picks one.
  logic [FIFO_DEPTH-1:0][QUEUE_BITS-1:0] queue_stay_next;
  logic [FIFO_DEPTH-1:0][QUEUE_BITS-1:0] queue_pop_next;
  logic [QUEUE_BITS-1:0]                 queue_split_entry;

  always_comb begin
    for (int i = 0; i <= FIFO_DEPTH; i++) begin
      queue_at_count[i] = queue_count == 4'(i);
    end
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      logic first_stay;
      logic second_stay;
      logic first_pop;
      logic second_pop;
      first_stay = rel_push[0] & queue_at_count[i];
      first_pop = rel_push[0] & queue_at_count[i + 1];
      if (i == 0) begin
        second_stay = rel_push[1] & !rel_push[0] & queue_at_count[0];
      end else begin
        second_stay = rel_push[1] & (rel_push[0] ? queue_at_count[i - 1] : queue_at_count[i]);
      end
      second_pop = rel_push[1] & (rel_push[0] ? queue_at_count[i] : queue_at_count[i + 1]);
      queue_stay_next[i] = first_stay ? rel_entry[0]
                         : second_stay ? rel_entry[1]
                         : queue_entry[i];
      queue_pop_next[i] = first_pop ? rel_entry[0]
                        : second_pop ? rel_entry[1]
                        : queue_entry[(i + 1) % FIFO_DEPTH];
      if (queue_pop) begin
        queue_entry_next[i] = queue_pop_next[i];
      end else if ((i == 0) & queue_split) begin
        queue_entry_next[i] = queue_split_entry;
      end else begin
        queue_entry_next[i] = queue_stay_next[i];
      end
    end
  end

  assign queue_split_entry = {REL_NWD, queue_pred_row, 1'b0, 1'b0, 8'b0};

  // The queue shifts toward entry 0, which feeds the release port. Its clock
  // runs on any push or possible pop, and the late pop only steers the data.
  logic                                  queue_clk;

  tsu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (from_queue | rel_push[0] | rel_push[1]),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_entry <= queue_entry_next;
  end

  assign {queue_kind, queue_row[0], queue_rw, queue_pred_valid, queue_pred_row} = queue_entry[0];
  assign queue_row[1] = queue_entry[1][17:10];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_busy <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_busy <= queue_pop ? (queue_count_plus > 4'd1) : (queue_count_plus != 4'd0);
    end
  end

  // PRED QUEUE

  logic [1:0][7:0] pred_row;
  logic [1:0]      pred_count;
  logic [1:0]      pred_base;
  logic [1:0]      pred_count_next;
  logic            pred_busy;
  logic            pred_push;
  logic [7:0]      pred_push_row;
  logic            pred_pop;

  assign pred_base = pred_count - {1'b0, pred_pop};
  assign pred_count_next = pred_base + {1'b0, pred_push};

  always_ff @(posedge clk) begin
    if (pred_pop) begin
      pred_row[0] <= pred_row[1];
    end
    if (pred_push) begin
      pred_row[pred_base[0]] <= pred_push_row;
    end
  end

  // An entry reaches the release port one cycle after its push, off the row
  // pipeline's path.
  always_ff @(posedge clk) begin
    if (rst) begin
      pred_count <= '0;
      pred_busy <= 1'b0;
    end else begin
      pred_count <= pred_count_next;
      pred_busy <= pred_base != 2'd0;
    end
  end

  // MACRO FIFO

  logic [FIFO_DEPTH-1:0][1:0]  fifo_kind;
  logic [FIFO_DEPTH-1:0][7:0]  fifo_row;
  logic [FIFO_DEPTH-1:0][18:0] fifo_data;
  logic [FIFO_DEPTH-1:0]       fifo_head;
  logic [FIFO_DEPTH-1:0]       fifo_tail;
  logic [3:0]                  fifo_count;
  logic                        fifo_empty;
  logic [3:0]                  fifo_used;
  logic                        fifo_room_one;
  logic                        fifo_room_two;
  logic                        fifo_room_three;
  logic                        fifo_pop;

  logic                        read_row_write;
  logic [7:0]                  read_row_row;
  logic [18:0]                 read_row_data;
  logic                        push_write;
  logic [18:0]                 push_data;
  logic                        fresh_write;
  logic [18:0]                 fresh_data;

  // The ports' ops of one cycle wait a cycle in these registers and join the
  // FIFO from there, release port's op first. The row pipeline takes its op
  // straight from them when the FIFO is empty.
  logic        new_read_valid;
  logic        new_push_valid;
  logic        new_fresh_valid;
  logic [28:0] new_read_op;
  logic [28:0] new_push_op;
  logic [28:0] new_fresh_op;
  logic        at_least_one;
  logic        at_least_two;
  logic        all_three;
  logic [28:0] first_op;
  logic [28:0] second_op;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_read_valid <= 1'b0;
      new_push_valid <= 1'b0;
      new_fresh_valid <= 1'b0;
    end else begin
      new_read_valid <= read_row_write;
      new_push_valid <= push_write;
      new_fresh_valid <= fresh_write;
    end
  end

  always_ff @(posedge clk) begin
    new_read_op <= {OP_READ, read_row_row, read_row_data};
    new_push_op <= {OP_PUSH, mop_v_row, push_data};
    new_fresh_op <= {OP_FRESH, mop_n_row, fresh_data};
  end

  assign at_least_one = new_read_valid | new_push_valid | new_fresh_valid;
  assign at_least_two = new_read_valid & new_push_valid | new_read_valid & new_fresh_valid
                      | new_push_valid & new_fresh_valid;
  assign all_three = new_read_valid & new_push_valid & new_fresh_valid;
  assign first_op = new_read_valid ? new_read_op : (new_push_valid ? new_push_op : new_fresh_op);
  assign second_op = (new_read_valid & new_push_valid) ? new_push_op : new_fresh_op;

  // A fresh row that goes straight into the row buffer takes no entry. It is
  // the last op of its cycle, so it is still written behind the others and
  // the tail steps back over it, and the entry enables do not wait for that
  // decision.
  logic                  fresh_direct;
  logic [FIFO_DEPTH-1:0] tail_moved;

  always_comb begin
    if (all_three) begin
      tail_moved = rotate(fifo_tail, 3);
    end else if (at_least_two) begin
      tail_moved = rotate(fifo_tail, 2);
    end else if (at_least_one) begin
      tail_moved = rotate(fifo_tail, 1);
    end else begin
      tail_moved = fifo_tail;
    end
  end

  // Room counts the ops still waiting to join.
  assign fifo_empty = fifo_count == 4'd0;
  assign fifo_used = fifo_count + {3'b0, new_read_valid} + {3'b0, new_push_valid} + {3'b0, new_fresh_valid};
  assign fifo_room_one = fifo_used <= 4'(FIFO_DEPTH - 1);
  assign fifo_room_two = fifo_used <= 4'(FIFO_DEPTH - 2);
  assign fifo_room_three = fifo_used <= 4'(FIFO_DEPTH - 3);

  // Head and tail are one-hot. An entry is written when it lies within this
  // cycle's ops counted from the tail.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_macro_entry
    logic        entry_clk;
    logic        first;
    logic        second;
    logic        third;
    logic [28:0] entry;

    assign first = fifo_tail[i];
    assign second = fifo_tail[(i + FIFO_DEPTH - 1) % FIFO_DEPTH];
    assign third = fifo_tail[(i + FIFO_DEPTH - 2) % FIFO_DEPTH];

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (first & at_least_one | second & at_least_two | third & all_three),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {29{first}} & first_op | {29{second}} & second_op | {29{third}} & new_fresh_op;
    end

    assign {fifo_kind[i], fifo_row[i], fifo_data[i]} = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= FIFO_DEPTH'(1);
      fifo_tail <= FIFO_DEPTH'(1);
      fifo_count <= '0;
    end else begin
      fifo_head <= fifo_pop ? rotate(fifo_head, 1) : fifo_head;
      fifo_count <= fifo_used - {3'b0, fifo_pop} - {3'b0, fresh_direct};
      fifo_tail <= fresh_direct ? rotate(tail_moved, FIFO_DEPTH - 1) : tail_moved;
    end
  end

  // RETIRE CREDITS

  // A retirement starts only with a free entry in the bank's clear queue, so
  // the row pipeline never waits on the map. Without a credit the release
  // port holds. The credits come back through map M0, which waits only for
  // the rename port, and the rename port never waits for this port, because
  // map M1 checks the consumer count.
  logic [2:0] retire_outstanding;
  logic       retire_credit;
  logic       retire_start;
  logic       clear_taken;

  assign retire_credit = retire_outstanding != 3'(CREDITS);
  assign clear_taken = clr_valid & clr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_outstanding <= '0;
    end else begin
      retire_outstanding <= retire_outstanding + {2'b0, retire_start} - {2'b0, clear_taken};
    end
  end

  // RELEASE PORT

  logic [1:0] release_kind;
  logic       release_rw;
  logic       release_active;
  logic       release_is_read;
  logic       release_is_write;
  logic       release_is_next_done;
  logic [1:0] release_life;
  logic       release_ready;
  logic       release_flag;
  logic [3:0] release_count;
  logic [1:0] release_new_life;
  logic       release_new_ready;
  logic       release_new_flag;
  logic [3:0] release_new_count;
  logic       release_walk;
  logic       release_idle;
  logic       release_free;
  logic       release_retire;
  logic       release_needs_read;
  logic       release_hold;
  logic       release_yield;
  logic       credit_wait;
  logic       release_done;
  logic [7:0] release_new;

  // The pred queue goes first, because the row pipeline fills it and must
  // never wait on a release that needs the macro FIFO.
  logic [1:0][7:0]  release_row_candidate;
  logic [1:0][15:0] release_low_candidate;
  logic [1:0][15:0] release_high_candidate;

  assign from_pred = pred_busy;
  assign from_queue = !pred_busy & queue_busy;

  // The next op's row and its decoded select lines are registered, so the
  // release port's read starts from flops. Both outcomes of this cycle's op
  // are prepared (candidate 1 if it is done), and the late decision picks one.
  // A pair's write leaves its entry in place as the next-writer-done.
  for (genvar c = 0; c < 2; c++) begin : g_candidate
    logic       take_pred;
    logic       take_queue;
    logic       split_queue;
    logic [1:0] pred_left;
    logic [3:0] queue_left;
    logic [7:0] pred_head;
    logic [7:0] queue_head;

    assign take_pred = (c == 1) & from_pred;
    assign split_queue = (c == 1) & from_queue & queue_pair;
    assign take_queue = (c == 1) & from_queue & !queue_pair;
    assign pred_left = pred_count - {1'b0, take_pred};
    assign queue_left = queue_count - {3'b0, take_queue};

    always_comb begin
      pred_head = take_pred ? pred_row[1] : pred_row[0];
      if (rel_push[0] & (queue_left == 4'd0)) begin
        queue_head = rel_row[0];
      end else if (rel_push[1] & (queue_left == 4'd0)) begin
        queue_head = rel_row[1];
      end else if (split_queue) begin
        queue_head = queue_pred_row;
      end else begin
        queue_head = take_queue ? queue_row[1] : queue_row[0];
      end
      if (pred_left != 2'd0) begin
        release_row_candidate[c] = pred_head;
      end else begin
        release_row_candidate[c] = queue_head;
      end
    end

    assign release_low_candidate[c] = decode(release_row_candidate[c][3:0]);
    assign release_high_candidate[c] = decode(release_row_candidate[c][7:4]);
  end

  always_ff @(posedge clk) begin
    release_row <= release_row_candidate[release_done];
    release_low <= release_low_candidate[release_done];
    release_high <= release_high_candidate[release_done];
  end

  assign release_kind = queue_kind;
  assign release_rw = from_queue & queue_rw;
  assign release_active = pred_busy | queue_busy;

  assign release_is_read = from_queue & (release_kind == REL_R);
  assign release_is_write = from_queue & (release_kind == REL_W);
  assign release_is_next_done = from_pred | from_queue & (release_kind == REL_NWD);

  assign release_life = release_old[7:6];
  assign release_ready = release_old[5];
  assign release_flag = release_old[4];
  assign release_count = release_old[3:0];

  // update
  assign release_new_count = release_count - {3'b0, release_is_read | from_pred};
  assign release_new_life = release_is_next_done ? LIFE_NEXT_DONE : release_life;
  assign release_new_ready = release_ready | release_is_write;
  assign release_new_flag = release_flag & !release_is_write;
  assign release_walk = release_is_write & release_flag;

  // free and retire tests
  assign release_idle = release_new_ready & !release_new_flag
                      & (release_count == ((release_is_read | from_pred) ? 4'd1 : 4'd0));
  assign release_free = release_idle & (release_new_life == LIFE_NEXT_DONE);
  assign release_retire = release_idle & (release_new_life == LIFE_CURRENT);

  assign release_needs_read = release_is_write & (release_walk | release_rw) | release_retire;
  assign release_hold = release_free & !free_ready
                      | release_needs_read & !fifo_room_one
                      | release_retire & !retire_credit
                      | release_yield;
  assign release_done = release_active & !release_hold;
  assign retire_start = release_done & release_retire;

  assign release_new = release_free ? STATUS_FREE
                     : {release_new_life, release_new_ready, release_new_flag | release_retire, release_new_count};

  assign read_row_write = release_done & release_needs_read;
  assign read_row_row = release_row;
  assign read_row_data = {16'b0, release_walk, release_retire, release_rw};

  // STATUS.IDLE waits for the release work left in the bank and for retirements still
  // holding a credit, so the pool is full soon after it.
  assign releasing = pred_busy | queue_busy | (retire_outstanding != 3'd0);

  assign queue_split = from_queue & queue_pair & release_done;
  assign queue_pop = from_queue & !queue_pair & release_done;
  assign pred_pop = from_pred & release_done;

  // RENAME PORT

  logic       rename_recheck;
  logic       rename_reads;
  logic       rename_writes;
  logic       rename_active;
  logic [1:0] rename_life;
  logic       rename_ready;
  logic       rename_flag;
  logic [3:0] rename_count;
  logic       rename_collide;
  logic       rename_push;
  logic [1:0] rename_new_life;
  logic       rename_new_flag;
  logic [3:0] rename_new_count;
  logic       rename_free;
  logic       rename_hold;
  logic       rename_done;
  logic [7:0] rename_new;

  assign rename_recheck = mop_kind;
  assign rename_reads = !mop_kind & mop_mode[0] & mop_v_valid;
  assign rename_writes = !mop_kind & mop_mode[1] & mop_n_valid;
  assign rename_active = mop_kind | mop_v_valid | mop_e_valid;
  assign rename_row = mop_v_valid ? mop_v_row : mop_e_row;

  assign rename_life = rename_old[7:6];
  assign rename_ready = rename_old[5];
  assign rename_flag = rename_old[4];
  assign rename_count = rename_old[3:0];

  // The release port goes first. When both ports name one version, the
  // rename port waits a cycle and then reads the release port's result. A
  // release port that held for a credit in the last cycle lets the rename
  // port go first instead, or the credit would never come back. The flag is
  // registered to keep the release port's decision off the map's ready.
  assign rename_collide = rename_active & release_active & !credit_wait & (rename_row == release_row);
  assign release_yield = credit_wait & mop_valid & rename_active & (rename_row == release_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_wait <= 1'b0;
    end else begin
      credit_wait <= release_active & release_retire & !retire_credit;
    end
  end

  // update
  assign rename_push = rename_reads & !rename_ready;
  assign rename_new_count = rename_count + {3'b0, rename_reads};
  assign rename_new_flag = !rename_recheck & (rename_flag | rename_push);
  always_comb begin
    if (rename_recheck & mop_cleared | rename_writes & mop_e_valid) begin
      rename_new_life = LIFE_NEXT_DONE;
    end else if (rename_writes & mop_v_valid) begin
      rename_new_life = LIFE_SUPERSEDED;
    end else begin
      rename_new_life = rename_life;
    end
  end

  // free test
  // A write that hits V reads and rewrites V's status here as well, so a free
  // on supersede (revision B) changes only this test.
  assign rename_free = rename_active & !rename_reads & rename_ready & !rename_new_flag & (rename_count == 4'd0)
                     & (rename_new_life == LIFE_NEXT_DONE);

  // The holds are judged from the op's kind alone, as if every read pushed
  // and every op freed, so the map's ready never waits for the status read.
  assign rename_hold = rename_collide
                     | !free_ready
                     | (rename_reads | rename_writes) & !fifo_room_two
                     | rename_reads & rename_writes & !fifo_room_three;
  assign rename_done = mop_valid & !rename_hold;
  assign mop_ready = !rename_hold;

  assign rename_new = rename_free ? STATUS_FREE : {rename_new_life, rename_ready, rename_new_flag, rename_new_count};

  assign push_write = rename_done & rename_push;
  assign push_data = {5'b0, mop_win, mop_slot, mop_op};
  assign fresh_write = rename_done & rename_writes;
  assign fresh_data = {mop_loc, mop_mode[0] & mop_v_valid, mop_v_row};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_rename_valid <= 1'b0;
      pending_new_valid <= 1'b0;
      pending_release_valid <= 1'b0;
    end else begin
      pending_rename_valid <= rename_done & rename_active;
      pending_new_valid <= rename_done & rename_writes;
      pending_release_valid <= release_done;
    end
  end

  always_ff @(posedge clk) begin
    pending_rename_row <= rename_row;
    pending_rename_status <= rename_new;
    pending_new_row <= mop_n_row;
    pending_release_row <= release_row;
    pending_release_status <= release_new;
  end

  // CROWDED VERSIONS

  // The bank counts its versions with ten or more consumers. The steps are
  // registered before the count takes them, to keep the status read off the
  // counter's adder. While the count is zero, the at most five reads that it
  // has not yet seen (one in the step register, one in this port, the rest in
  // the map's output queue and M1) cannot take a count past fifteen, so map
  // M1 needs no lookup.
  logic [7:0] crowded_count;
  logic       crowded_up;
  logic       crowded_down;
  logic       crowded_up_step;
  logic       crowded_down_step;

  assign crowded_up = rename_done & rename_reads & (rename_count == 4'd9);
  assign crowded_down = release_done & (release_is_read | from_pred) & (release_count == 4'd10);
  assign crowded = crowded_count != 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      crowded_up_step <= 1'b0;
      crowded_down_step <= 1'b0;
      crowded_count <= '0;
    end else begin
      crowded_up_step <= crowded_up;
      crowded_down_step <= crowded_down;
      crowded_count <= crowded_count + {7'b0, crowded_up_step} - {7'b0, crowded_down_step};
    end
  end

  // RESULTS

  logic [ENTRY_W-1:0] result_entry;

  always_comb begin
    case (mop_mode)
      2'd2: result_entry = {mop_n_row, BANK_BITS, mop_v_valid, mop_v_row, BANK_BITS, 3'b0};
      2'd3: result_entry = {mop_n_row, BANK_BITS, 14'b0};
      default: result_entry = mop_v_valid ? {1'b1, mop_v_row, BANK_BITS, 13'b0} : '0;
    endcase
  end

  // The result fields load in every cycle and count only with res_valid, so
  // the late decision drives no enable here.
  always_ff @(posedge clk) begin
    res_win <= mop_win;
    res_op <= mop_op;
    res_pushed <= rename_push;
    res_entry <= result_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= rename_done & !mop_kind;
    end
  end

  // FREES

  // Frees leave from registers. The allocator's ready already counts the two
  // that are on their way.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= '0;
    end else begin
      free_valid <= {rename_done & rename_free, release_done & release_free};
    end
  end

  always_ff @(posedge clk) begin
    free_version <= {{rename_row, BANK_BITS}, {release_row, BANK_BITS}};
  end

  // ROW BUFFER

  logic [ROWS-1:0]        buffer_valid;
  logic [ROWS-1:0]        buffer_dirty;
  logic [ROWS-1:0]        buffer_fresh;
  logic [ROWS-1:0][7:0]   buffer_index;
  logic [ROWS-1:0][31:0]  buffer_data;
  logic [ROWS-1:0]        buffer_pointer;
  logic                   fill;
  logic [ROWS-1:0]        fill_entry;

  logic [1:0]             head_kind;
  logic [7:0]             head_row;
  logic [18:0]            head_data;
  logic                   head_push;
  logic                   head_read;
  logic                   head_fresh;
  logic                   head_blocked;
  logic [ROWS-1:0]        match;
  logic                   hit;
  logic [31:0]            hit_data;
  logic [31:0]            writeback_data;
  logic                   push_missed;       // the head push missed and reads the macro next
  logic                   macro_read;        // the macro read a row in the last cycle
  logic [7:0]             macro_read_row;
  logic                   head_macro;
  logic                   early_read;
  logic [31:0]            row_data;
  logic                   have_row;
  logic [ROWS-1:0]        spare;
  logic [ROWS-1:0]        spare_ahead;
  logic [ROWS-1:0]        victim;
  logic                   victim_found;
  logic [ROWS-1:0]        target;
  logic                   allocate;
  logic                   read_issue;
  logic                   read_possible;
  logic                   bypass_issue;
  logic [ROWS-1:0]        dirty_rows;
  logic [ROWS-1:0]        settled_rows;
  logic [ROWS-1:0]        writeback;
  logic                   writeback_found;
  logic [7:0]             writeback_row;
  logic [ROWS-1:0]        now_ready;
  logic [31:0]            pushed_row;
  logic [31:0]            fresh_row;
  logic [7:0]             direct_row;
  logic [18:0]            direct_data;
  logic [ROWS-1:0]        direct_entry;
  logic                   wake_needed;
  logic                   pred_needed;
  logic                   clear_needed;
  logic                   wake_room;
  logic                   pred_room;
  logic                   step_done;
  logic                   head_finish;
  logic                   row_write;
  logic [31:0]            row_write_data;

  // READ STAGE

  // A row read that misses leaves the FIFO with its macro read and finishes
  // here in the next cycle, without a victim. When its wake or pred output
  // is full at the start of the cycle it reads the macro again, because the
  // macro data last only one cycle.
  logic                   stage_valid;
  logic [7:0]             stage_row;
  logic                   stage_walk;
  logic                   stage_retire;
  logic                   stage_rw;
  logic                   stage_reread;
  logic                   stage_wake;
  logic                   stage_pred;
  logic                   stage_done;
  logic [31:0]            event_data;
  logic [7:0]             event_row;

  assign wake_room = !wk_valid | wk_ready;
  assign pred_room = pred_count != 2'd2;

  assign stage_reread = stage_valid & (stage_walk & !wake_room | stage_rw & !pred_room);
  assign stage_wake = stage_walk & event_data[12];
  assign stage_pred = stage_rw & event_data[23];
  assign stage_done = stage_valid & (!stage_wake | wake_room) & (!stage_pred | pred_room);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= bypass_issue | stage_valid & !stage_done;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_issue) begin
      stage_row <= head_row;
      stage_walk <= head_data[2];
      stage_retire <= head_data[1];
      stage_rw <= head_data[0];
    end
  end

  // HEAD OP

  // head op, taken from the new ops when the FIFO is empty
  always_comb begin
    head_kind = '0;
    head_row = '0;
    head_data = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head_kind = head_kind | {2{fifo_head[i]}} & fifo_kind[i];
      head_row = head_row | {8{fifo_head[i]}} & fifo_row[i];
      head_data = head_data | {19{fifo_head[i]}} & fifo_data[i];
    end
    if (fifo_empty) begin
      {head_kind, head_row, head_data} = first_op;
    end
  end

  assign head_push = (!fifo_empty | at_least_one) & (head_kind == OP_PUSH);
  assign head_read = (!fifo_empty | at_least_one) & (head_kind == OP_READ);
  assign head_fresh = (!fifo_empty | at_least_one) & (head_kind == OP_FRESH);
  assign head_blocked = stage_valid & (stage_row == head_row);

  // lookup
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      match[i] = buffer_valid[i] & (buffer_index[i] == head_row);
    end
  end

  // A push that hits and a write-back share a cycle, so each has its own
  // select of the head link (bits 12:0), the only field a push reads. A row
  // read that finishes from the buffer also reads the macro and never meets
  // a write-back, so the location and predecessor take one select for both.
  logic [ROWS-1:0] upper_select;
  logic [18:0]     upper_read;
  logic [12:0]     hit_link;
  logic [12:0]     writeback_link;

  assign upper_select = writeback_found ? writeback : match;

  always_comb begin
    upper_read = '0;
    hit_link = '0;
    writeback_link = '0;
    for (int i = 0; i < ROWS; i++) begin
      upper_read = upper_read | ({19{upper_select[i]}} & buffer_data[i][31:13]);
      hit_link = hit_link | ({13{match[i]}} & buffer_data[i][12:0]);
      writeback_link = writeback_link | ({13{writeback[i]}} & buffer_data[i][12:0]);
    end
  end

  assign hit_data = {upper_read, hit_link};
  assign writeback_data = {upper_read, writeback_link};

  assign hit = match != '0;
  assign head_macro = macro_read & (macro_read_row == head_row);
  assign row_data = (fill | head_read & !hit & head_macro) ? sram_rdata : hit_data;
  assign have_row = hit | fill;

  // Victims are clean or empty rows, taken round robin after the last one.
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      spare_ahead[i] = 1'b0;
      for (int j = 0; j < ROWS; j++) begin
        spare_ahead[i] = spare_ahead[i] | buffer_pointer[j] & (i >= j);
      end
    end
  end

  assign spare = ~buffer_valid | ~buffer_dirty;
  assign victim = (spare & spare_ahead) != '0 ? lowest(spare & spare_ahead) : lowest(spare);
  assign victim_found = spare != '0;

  // step
  assign pushed_row = {row_data[31:13], 1'b1, head_data[10:2], head_data[1:0], row_data[12]};
  assign fresh_row = {head_data[7:0], head_data[8], head_data[18:9], 13'b0};
  assign wake_needed = head_data[2] & row_data[12];
  assign clear_needed = head_data[1];
  assign pred_needed = head_data[0] & row_data[23];

  // A row read at the head reads the macro whether it hits or not, so the
  // macro's inputs do not wait for the lookup. It needs no read when the
  // macro read its row in the last cycle, since a row outside the buffer is
  // clean and no write-back shares a cycle with a macro read. A push usually
  // hits, so it reads the macro only in the cycle after its lookup missed,
  // and leaves the macro to write-backs meanwhile. Only a push takes a
  // victim, and a row read that misses goes to the read stage.
  assign read_possible = !stage_reread & !fill & !head_blocked
                       & (head_push & push_missed & victim_found | head_read & !head_macro);

  always_comb begin
    step_done = 1'b0;
    head_finish = 1'b0;
    read_issue = 1'b0;
    bypass_issue = 1'b0;
    allocate = 1'b0;
    row_write = 1'b0;
    row_write_data = pushed_row;
    target = fill ? fill_entry : match;
    if (head_fresh) begin
      step_done = !head_blocked & (hit | victim_found);
      allocate = step_done & !hit;
      row_write = step_done;
      row_write_data = fresh_row;
      target = hit ? match : victim;
    end else if (head_push & !have_row) begin
      read_issue = read_possible;
      allocate = read_possible;
    end else if (head_push) begin
      step_done = !head_blocked;
      row_write = step_done;
    end else if (head_read & (hit | head_macro)) begin
      head_finish = !stage_valid & (!wake_needed | wake_room) & (!pred_needed | pred_room);
      step_done = head_finish;
    end else if (head_read) begin
      bypass_issue = read_possible;
      step_done = read_possible;
    end
  end

  assign fifo_pop = step_done;

  // FRESH ROWS BESIDE THE HEAD OP

  // A new fresh row goes straight into the row buffer, without a turn at the
  // head, in a cycle in which the head op cannot write the victim: a row
  // read, which writes no row, or a push that neither hit a clean row nor
  // missed in an earlier cycle. The fresh row joins the FIFO as before when
  // an op queued ahead of it names its row (the read of a read-write's freed
  // version), so the ops on one row stay in order. A read in the read stage
  // needs no such check, because it reads the macro, and no row is written
  // back while the stage still has to read again.
  logic [FIFO_DEPTH-1:0] fifo_occupied;
  logic                  fresh_behind;
  logic [ROWS-1:0]       direct_match;
  logic                  direct_hit;
  logic                  beside_push;

  assign direct_row = new_fresh_op[26:19];
  assign direct_data = {new_fresh_op[7:0], new_fresh_op[8], new_fresh_op[18:9]};

  always_comb begin
    fifo_occupied = '0;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      fifo_occupied = fifo_occupied | ({FIFO_DEPTH{4'(k) < fifo_count}} & rotate(fifo_head, k));
    end
    fresh_behind = 1'b0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fresh_behind = fresh_behind | fifo_occupied[i] & (fifo_row[i] == direct_row);
    end
    for (int i = 0; i < ROWS; i++) begin
      direct_match[i] = buffer_valid[i] & (buffer_index[i] == direct_row);
    end
  end

  assign direct_hit = direct_match != '0;
  assign beside_push = head_push & !fill & !push_missed & ((match & ~buffer_dirty) == '0);
  assign fresh_direct = new_fresh_valid & (head_read | beside_push) & !fresh_behind & (direct_hit | victim_found);
  assign direct_entry = {ROWS{fresh_direct}} & (direct_hit ? direct_match : victim);

  // A fresh row stays in the buffer until every other dirty row has gone
  // back and no row is left for a victim, and loses that rank once it has a
  // waiter or its version is ready. Written back earlier, it would be taken as
  // a victim before its push, which would then miss.
  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      now_ready[i] = pending_release_valid & pending_release_status[5] & buffer_valid[i]
                   & (buffer_index[i] == pending_release_row);
    end
  end

  assign dirty_rows = buffer_valid & buffer_dirty;
  assign settled_rows = dirty_rows & ~buffer_fresh;
  assign writeback = (settled_rows != '0) ? lowest(settled_rows)
                   : !victim_found ? lowest(dirty_rows) : '0;
  // A row read that needs no macro read leaves the macro to a write-back
  // only as a bare walk, which reads just the head link, because the other
  // fields share their select with the write-back.
  assign writeback_found = !stage_reread & !read_possible & (writeback != '0)
                         & !(head_read & head_macro & (head_data[1] | head_data[0]));

  // A push that hits rewrites only the head link of its row. The index,
  // location and predecessor of an entry therefore have one writer in any
  // cycle and take one select for the whole buffer. The head link keeps a
  // select per entry, because a push and a fresh row beside it write two
  // entries in one cycle.
  logic        upper_from_head;
  logic [7:0]  upper_index;
  logic [18:0] upper_data;

  assign upper_from_head = head_fresh | fill;
  assign upper_index = upper_from_head ? head_row : direct_row;
  assign upper_data = upper_from_head ? row_write_data[31:13] : direct_data;

  for (genvar i = 0; i < ROWS; i++) begin : g_row_entry
    logic        upper_clk;
    logic        lower_clk;
    logic [7:0]  entry_index;
    logic [18:0] entry_upper;
    logic [12:0] entry_lower;

    tsu_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (row_write & target[i] & upper_from_head | direct_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    tsu_clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (row_write & target[i] | direct_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (lower_clk)
    );

    always_ff @(posedge upper_clk) begin
      entry_index <= upper_index;
      entry_upper <= upper_data;
    end

    always_ff @(posedge lower_clk) begin
      entry_lower <= direct_entry[i] ? 13'b0 : row_write_data[12:0];
    end

    assign buffer_index[i] = entry_index;
    assign buffer_data[i] = {entry_upper, entry_lower};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      buffer_dirty <= '0;
      buffer_fresh <= '0;
      buffer_pointer <= ROWS'(1);
      fill <= 1'b0;
      fill_entry <= '0;
      push_missed <= 1'b0;
    end else begin
      for (int i = 0; i < ROWS; i++) begin
        if (row_write & target[i] | direct_entry[i]) begin
          buffer_valid[i] <= 1'b1;
          buffer_dirty[i] <= 1'b1;
          buffer_fresh[i] <= head_fresh | direct_entry[i];
        end else begin
          if (read_issue & victim[i]) begin
            buffer_valid[i] <= 1'b0;
          end else if (writeback_found & !early_read & writeback[i]) begin
            buffer_dirty[i] <= 1'b0;
          end
          if (now_ready[i]) begin
            buffer_fresh[i] <= 1'b0;
          end
        end
      end
      if (allocate | fresh_direct & !direct_hit) begin
        buffer_pointer <= {victim[ROWS-2:0], victim[ROWS-1]};
      end
      fill <= read_issue;
      fill_entry <= victim;
      push_missed <= head_push & !have_row & !read_issue;
    end
  end

  // ROW MACRO

  always_comb begin
    writeback_row = '0;
    for (int i = 0; i < ROWS; i++) begin
      writeback_row = writeback_row | {8{writeback[i]}} & buffer_index[i];
    end
  end

  // EARLY WALK READ

  // A walk that the release port queues while the FIFO and its inputs are
  // empty is the head op in the next cycle. Its row is read from the macro
  // now, ahead of any write-back, so that it finishes at the head like a hit
  // when the row has left the buffer. The wake then keeps its 9 cycles.
  assign early_read = release_walk & (fifo_used == 4'd0) & !stage_reread;

  assign sram_ce = stage_reread | read_possible | early_read | writeback_found;
  assign sram_we = !stage_reread & !read_possible & !early_read;
  assign sram_addr = stage_reread ? stage_row
                   : read_possible ? head_row
                   : early_read ? release_row : writeback_row;
  assign sram_wdata = writeback_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= sram_ce & !sram_we;
    end
  end

  always_ff @(posedge clk) begin
    macro_read_row <= sram_addr;
  end

  // LINKS AND WAKE EVENTS

  // The read stage and a row read at the head never finish in one cycle.
  logic        link_write;
  logic        wake_write;
  logic        clear_write;
  logic        wake_clk;
  assign event_data = stage_valid ? sram_rdata : row_data;
  assign event_row = stage_valid ? stage_row : head_row;

  assign link_write = step_done & head_push;
  assign wake_write = head_finish & wake_needed | stage_done & stage_wake;
  assign clear_write = head_finish & clear_needed | stage_done & stage_retire;
  assign pred_push = head_finish & pred_needed | stage_done & stage_pred;
  assign pred_push_row = event_data[31:24];

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
      wk_valid <= 1'b0;
    end else begin
      link_valid <= link_write;
      if (wake_write) begin
        wk_valid <= 1'b1;
      end else if (wk_ready) begin
        wk_valid <= 1'b0;
      end
    end
  end

  tsu_clock_gate u_wake_gate (
    .clk         (clk),
    .enable      (wake_write),
    .test_enable (scan_en),
    .gated_clk   (wake_clk)
  );

  always_ff @(posedge clk) begin
    link_win <= head_data[13:11];
    link_op <= head_data[1:0];
    link <= row_data[12:0];
  end

  always_ff @(posedge wake_clk) begin
    wk_slot <= event_data[11:3];
    wk_op <= event_data[2:1];
    wk_next <= event_data[0];
  end

  // CLEAR QUEUE

  // A clear waits a cycle in a staging register and joins the queue from
  // there. Credits cover the staged clear, so the queue always has room.
  logic                    clear_staged;
  logic [7:0]              clear_staged_row;
  logic [9:0]              clear_staged_loc;
  logic [CREDITS-1:0][7:0] clear_row;
  logic [CREDITS-1:0][9:0] clear_loc;
  logic [2:0]              clear_count;
  logic [2:0]              clear_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_staged <= 1'b0;
    end else begin
      clear_staged <= clear_write;
    end
  end

  always_ff @(posedge clk) begin
    clear_staged_row <= event_row;
    clear_staged_loc <= event_data[22:13];
  end

  assign clear_base = clear_count - {2'b0, clear_taken};

  // The queue shifts toward entry 0, which drives the clear outputs.
  for (genvar i = 0; i < CREDITS; i++) begin : g_clear_entry
    logic        entry_clk;
    logic        take;
    logic [17:0] entry;

    assign take = clear_staged & (clear_base == 3'(i));

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear_taken | take),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= take ? {clear_staged_row, clear_staged_loc}
                    : {clear_row[(i + 1) % CREDITS], clear_loc[(i + 1) % CREDITS]};
    end

    assign {clear_row[i], clear_loc[i]} = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
    end else begin
      clear_count <= clear_base + {2'b0, clear_staged};
    end
  end

  assign clr_valid = clear_count != 3'd0;
  assign clr_version = {clear_row[0], BANK_BITS};
  assign clr_loc = clear_loc[0];

  // CHECKS

  // A read-write's new version can be freed in the cycle that its row read is queued, when its
  // next writer completed first. The read still finds the row, because a free leaves the row
  // buffer alone, every later op on the row queues behind the read, and a dirty row is never
  // dropped before its write-back. A walk or retire read holds its version from being freed.
  function automatic logic held_read_queued(input logic [7:0] row);
    logic [FIFO_DEPTH-1:0] occupied;
    logic                  queued;
    occupied = '0;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      occupied = occupied | ({FIFO_DEPTH{4'(k) < fifo_count}} & rotate(fifo_head, k));
    end
    queued = read_row_write & (read_row_row == row) & (read_row_data[2:1] != 2'b00)
           | new_read_valid & (new_read_op[26:19] == row) & (new_read_op[2:1] != 2'b00);
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      queued = queued | occupied[i] & (fifo_kind[i] == OP_READ) & (fifo_row[i] == row)
             & (fifo_data[i][2:1] != 2'b00);
    end
    return queued;
  endfunction

  // A fresh row that goes straight into the buffer is not compared with the ops
  // that join the FIFO in its own cycle. Those are a release read and a push
  // of an allocated version, and a freed version takes several cycles to be
  // granted and renamed again, so neither names the new row.
  function automatic logic held_op_staged(input logic [7:0] row);
    return new_read_valid & (new_read_op[26:19] == row) | new_push_valid & (new_push_op[26:19] == row);
  endfunction

  logic [ROWS-1:0]      check_dirty;   // rows dirty in the last cycle
  logic [ROWS-1:0][7:0] check_index;
  logic                 check_early;   // a walk read early and queued

  always_ff @(posedge clk) begin
    check_dirty <= buffer_valid & buffer_dirty;
    check_index <= buffer_index;
    check_early <= !rst & early_read & release_done;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(release_done & release_free & held_read_queued(release_row)));
      assert (!(rename_done & rename_free & held_read_queued(rename_row)));
      assert (!(fresh_direct & held_op_staged(direct_row)));
      assert ((direct_entry & target & {ROWS{row_write}}) == '0);
      assert (!(fresh_direct & upper_from_head));
      assert (!(head_finish & writeback_found & (head_data[1] | head_data[0])));
      assert (!check_early | head_read & head_macro);
      for (int i = 0; i < ROWS; i++) begin
        assert (!check_dirty[i] | buffer_valid[i] & (buffer_index[i] == check_index[i]));
      end
    end
  end

endmodule
