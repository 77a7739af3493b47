// Slot states, waiter-chain walk and the ready pick.
module tsu_wake
  import tsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // slot start and load from rename
  input  logic                          wake_start_valid,
  input  logic [SLOT_W-1:0]             wake_start_slot,
  input  logic                          wake_load_valid,
  input  logic [SLOT_W-1:0]             wake_load_slot,
  input  logic [2:0]                    wake_load_count,
  input  logic                          load_take,        // dispatch sends the loaded task at once

  // wake events from the VST banks
  input  logic [3:0]                    wk_valid,
  output logic [3:0]                    wk_ready,
  input  logic [3:0][SLOT_W-1:0]        wk_slot,
  input  logic [3:0][1:0]               wk_op,
  input  logic [3:0]                    wk_next,

  // link lookup in the rename window
  output logic                          lk_valid,
  output logic [SLOT_W-1:0]             lk_slot,
  output logic [1:0]                    lk_op,
  input  logic                          lk_hit,
  input  logic [LINK_W-1:0]             lk_link,

  // link read from the table
  output logic                          tbl_link_valid,
  output logic [SLOT_W-1:0]             tbl_link_slot,
  input  logic                          tbl_link_ready,
  input  logic                          tbl_link_rdata_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [159:0]                  tbl_link_rdata,   // only modes and entries are needed
  // verilator lint_on UNUSEDSIGNAL

  // slot free from release
  input  logic                          wake_free_valid,
  input  logic [SLOT_W-1:0]             wake_free_slot,

  // ready pick to dispatch
  output logic                          pick_valid,
  output logic [SLOT_W-1:0]             pick_slot,
  input  logic                          pick_ready,

  // slot counted down by port 0, for the task ID fetch
  output logic                          count_valid,
  output logic [SLOT_W-1:0]             count_slot,

  // slot status
  output logic [(1<<SLOT_W)-1:0]        slot_busy,
  output logic [(1<<SLOT_W)-1:0]        slot_taken,
  output logic [SLOT_W:0]               in_flight,
  output logic                          idle
);

  localparam int SLOTS = 1 << SLOT_W;
  localparam int WORDS = SLOTS / 32;
  localparam int WORD_W = SLOT_W - 5;

  // A walk step names a waiter and says whether the waiter has a successor.
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [1:0]        op;
    logic              next;
  } step_t;

  // BANK QUEUES
  // Entry 0 is the head, so the head comes straight from flops.

  step_t [3:0][3:0] queue_step;
  logic  [3:0][2:0] queue_count;
  logic  [3:0]      queued;
  step_t [3:0]      head;
  step_t [3:0]      arriving;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queued[b] = queue_count[b] != 3'd0;
      head[b] = queue_step[b][0];
      arriving[b].slot = wk_slot[b];
      arriving[b].op = wk_op[b];
      arriving[b].next = wk_next[b];
      wk_ready[b] = queue_count[b] != 3'd4;
    end
  end

  // CANDIDATES
  // A bank offers its head, or an arriving event that needs no link when
  // its queue is empty. The bank order rotates every cycle, and ahead[b]
  // marks the banks before bank b in this cycle's order.

  logic [1:0]       turn;
  logic [3:0][3:0]  ahead;
  logic [3:0]       plain;
  logic [3:0]       linked;
  logic [3:0]       plain_first;
  logic [3:0]       plain_last;
  logic [3:0]       linked_first;
  logic             linked_found;
  logic [3:0][SLOT_W-1:0] offer_slot;
  step_t            linked_head;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        ahead[b][c] = (2'(c) - turn) < (2'(b) - turn);
      end
    end

    for (int b = 0; b < 4; b++) begin
      plain[b] = queued[b] ? !head[b].next : (wk_valid[b] & !wk_next[b]);
      linked[b] = queued[b] & head[b].next;
      offer_slot[b] = queued[b] ? head[b].slot : wk_slot[b];
    end

    for (int b = 0; b < 4; b++) begin
      plain_first[b] = plain[b] & ((plain & ahead[b]) == 4'd0);
      plain_last[b] = plain[b] & ((plain & ~ahead[b] & ~(4'd1 << b)) == 4'd0);
      linked_first[b] = linked[b] & ((linked & ahead[b]) == 4'd0);
    end
    linked_found = linked != 4'd0;

    linked_head = '0;
    for (int b = 0; b < 4; b++) begin
      linked_head = linked_head | (linked_first[b] ? head[b] : '0);
    end
  end

  // LINK STEPS
  // The chain register holds a step with a successor, from a queue head or
  // from a link. Its link is read from the rename window or else from the
  // table, and the step is counted down from the pending register in the
  // next cycle. This reads the link before the waiter can complete and lose
  // its row. Lookups start only from the chain register, so the window
  // lookup begins at flops and stays off the path to the slot counters.

  logic              chain_valid;
  step_t             chain;
  logic              chain_table;
  logic              pending_valid;
  logic [SLOT_W-1:0] pending_slot;
  logic              replay_valid;
  logic [SLOT_W-1:0] replay_slot;

  logic              pending_free;
  logic              chain_lookup;
  logic              head_move;
  logic              table_read;
  logic              table_granted;

  // Without a replay the pending step always gets port 0.
  assign pending_free = !pending_valid | !replay_valid;

  assign chain_lookup = pending_free & chain_valid & chain.next & !chain_table;
  assign table_read = pending_free & chain_valid & chain.next & chain_table;

  // A table read in flight fills the chain register at the next edge.
  assign head_move = !chain_valid & !tbl_link_rdata_valid & linked_found;

  assign lk_valid = chain_lookup;
  assign lk_slot = chain.slot;
  assign lk_op = chain.op;

  assign tbl_link_valid = table_read;
  assign tbl_link_slot = chain.slot;
  assign table_granted = table_read & tbl_link_ready;

  // DECREMENT PORTS
  // Steps that need no link are served in this order: replay, pending,
  // the chain, then the banks. Port 1 takes the second. When both ports
  // name one slot it counts down twice, except at its load, where port 1
  // keeps its step because the replay carries a single count.

  logic              chain_plain;
  logic [2:0]        special;
  logic [2:0]        special_first;
  logic [2:0]        special_second;
  logic [2:0][SLOT_W-1:0] special_slot;
  logic              port0_found;
  logic [SLOT_W-1:0] port0_slot;
  logic              port1_found;
  logic [SLOT_W-1:0] port1_slot;
  logic              port1_go;
  logic [3:0]        port0_bank;
  logic [3:0]        port1_bank;
  logic [SLOT_W-1:0] first_slot;
  logic [SLOT_W-1:0] last_slot;

  assign chain_plain = chain_valid & !chain.next;

  always_comb begin
    special = {chain_plain, pending_valid, replay_valid};
    special_slot[0] = replay_slot;
    special_slot[1] = pending_slot;
    special_slot[2] = chain.slot;
    special_first = special & ~{special[1:0], 1'b0} & ~{special[0], 2'b0};
    special_second = special & ~special_first & ~{(special & ~special_first) << 1} & ~{(special & ~special_first) << 2};

    first_slot = '0;
    last_slot = '0;
    for (int b = 0; b < 4; b++) begin
      first_slot = first_slot | (plain_first[b] ? offer_slot[b] : '0);
      last_slot = last_slot | (plain_last[b] ? offer_slot[b] : '0);
    end

    port0_bank = 4'd0;
    port1_bank = 4'd0;
    if (special_second != 3'd0) begin
      port0_found = 1'b1;
      port0_slot = special_slot[0];
      port1_found = 1'b1;
      port1_slot = special_slot[1];
      for (int i = 0; i < 3; i++) begin
        if (special_first[i]) begin
          port0_slot = special_slot[i];
        end
        if (special_second[i]) begin
          port1_slot = special_slot[i];
        end
      end
    end else if (special_first != 3'd0) begin
      port0_found = 1'b1;
      port0_slot = special_slot[0];
      for (int i = 0; i < 3; i++) begin
        if (special_first[i]) begin
          port0_slot = special_slot[i];
        end
      end
      port1_found = plain != 4'd0;
      port1_slot = first_slot;
      port1_bank = plain_first;
    end else begin
      port0_found = plain != 4'd0;
      port0_slot = first_slot;
      port0_bank = plain_first;
      port1_found = (plain_last & ~plain_first) != 4'd0;
      port1_slot = last_slot;
      port1_bank = plain_last & ~plain_first;
    end
  end

  assign port1_go = port1_found & ((port1_slot != port0_slot) | !wake_load_valid | (port0_slot != wake_load_slot));

  assign count_valid = port0_found;
  assign count_slot = port0_slot;

  // CONSUMED STEPS

  logic [2:1] special_used;   // a replay always goes out on port 0
  logic [3:0] used;
  logic [3:0] pop;
  logic [3:0] push;

  assign special_used = special_first[2:1] | (port1_go ? special_second[2:1] : 2'd0);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      used[b] = port0_bank[b] | (port1_go & port1_bank[b]) | (head_move & linked_first[b]);
      pop[b] = queued[b] & used[b];
      push[b] = wk_valid[b] & wk_ready[b] & (queued[b] | !used[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
      for (int b = 0; b < 4; b++) begin
        queue_count[b] <= queue_count[b] + 3'(push[b]) - 3'(pop[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] tail;
      tail = 2'(queue_count[b] - 3'(pop[b]));
      if (pop[b]) begin
        for (int i = 0; i < 3; i++) begin
          queue_step[b][i] <= queue_step[b][i+1];
        end
      end
      if (push[b]) begin
        queue_step[b][tail] <= arriving[b];
      end
    end
  end

  // CHAIN AND PENDING UPDATE

  step_t             window_step;
  step_t             table_step;
  logic              table_rw;
  logic [13:0]       table_entry;
  logic [LINK_W-1:0] table_link;

  assign window_step = lk_link[LINK_W-2:0];

  // A read keeps its link in entry bits 12:0, a read-write in bits 13:1.
  assign table_rw = tbl_link_rdata[40 + 2*chain.op];
  assign table_entry = tbl_link_rdata[64 + ENTRY_W*chain.op +: 14];
  assign table_link = table_rw ? table_entry[13:1] : table_entry[12:0];
  assign table_step = table_link[LINK_W-2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (tbl_link_rdata_valid) begin
        chain_valid <= table_link[LINK_W-1];
      end else if (lk_valid & lk_hit) begin
        chain_valid <= lk_link[LINK_W-1];
      end else if (head_move | table_granted | special_used[2]) begin
        chain_valid <= head_move;
      end

      if ((lk_valid & lk_hit) | table_granted) begin
        pending_valid <= 1'b1;
      end else if (special_used[1]) begin
        pending_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_link_rdata_valid) begin
      chain <= table_step;
      chain_table <= 1'b0;
    end else if (lk_valid & lk_hit) begin
      chain <= window_step;
      chain_table <= 1'b0;
    end else if (lk_valid) begin
      chain_table <= 1'b1;
    end else if (head_move) begin
      chain <= linked_head;
      chain_table <= 1'b0;
    end

    if (lk_valid | table_granted) begin
      pending_slot <= chain.slot;
    end
  end

  // EARLY COUNT TABLE
  // A slot between start and load is a task in the rename window, so this
  // table has one entry per window entry and is never full at a start. The
  // count downs of such a slot are kept here and subtracted at load. A
  // count down that meets the load of its slot is counted again in the next
  // cycle as a replay, against the loaded slot.

  logic [WIN-1:0]              early_valid;
  logic [WIN-1:0][SLOT_W-1:0]  early_slot;
  logic [WIN-1:0][2:0]         early_count;
  logic [WIN-1:0]              early_step;
  logic [WIN-1:0]              early_second;
  logic [WIN-1:0]              early_load;
  logic [WIN_W-1:0]            free_entry;
  logic [2:0]                  load_early;
  logic [2:0]                  load_waits;
  logic                        early_start;

  always_comb begin
    free_entry = '0;
    load_early = 3'd0;
    for (int e = WIN - 1; e >= 0; e--) begin
      if (!early_valid[e]) begin
        free_entry = WIN_W'(e);
      end
    end
    for (int e = 0; e < WIN; e++) begin
      early_step[e] = early_valid[e] & (((early_slot[e] == port0_slot) & port0_found) | ((early_slot[e] == port1_slot) & port1_go));
      early_second[e] = early_valid[e] & (early_slot[e] == port0_slot) & port0_found & (early_slot[e] == port1_slot) & port1_go;
      early_load[e] = wake_load_valid & early_valid[e] & (early_slot[e] == wake_load_slot);
      if (early_load[e]) begin
        load_early = load_early | early_count[e];
      end
    end
  end

  assign load_waits = wake_load_count - load_early;

  // The start comes one cycle after the place, so a task without operands
  // can be loaded in the cycle of its start. It then takes no entry.
  assign early_start = wake_start_valid & !(wake_load_valid & (wake_load_slot == wake_start_slot));

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= |(early_step & early_load);
    end
  end

  always_ff @(posedge clk) begin
    replay_slot <= wake_load_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      early_valid <= '0;
    end else begin
      for (int e = 0; e < WIN; e++) begin
        if (early_load[e]) begin
          early_valid[e] <= 1'b0;
        end else if (early_start & (free_entry == WIN_W'(e))) begin
          early_valid[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WIN; e++) begin
      if (early_start & (free_entry == WIN_W'(e))) begin
        early_slot[e] <= wake_start_slot;
        early_count[e] <= 3'd0;
      end else if (early_step[e]) begin
        early_count[e] <= early_count[e] + 3'd1 + 3'(early_second[e]);
      end
    end
  end

  // READY PICK
  // Words of 32 slots are served round robin after the word of the last
  // pick, and the lowest ready slot of the word is taken.

  logic [SLOTS-1:0]              ready;
  logic [WORDS-1:0][31:0]        ready_word;
  logic [WORDS-1:0]              word_ready;
  logic [WORDS-1:0][31:0]        word_lowest;
  logic [WORDS-1:0][4:0]         word_index;
  logic [WORDS-1:0]              after_last;
  logic [WORDS-1:0]              later_ready;
  logic [WORDS-1:0]              pick_word_hit;
  logic [WORD_W-1:0]             pick_word;
  logic [WORD_W-1:0]             last_word;
  logic                          take;

  assign ready_word = ready;

  // The lowest set bit and its index, both built as trees, so the pick
  // stays shallow.
  function automatic logic [31:0] lowest(input logic [31:0] bits);
    logic [31:0] below;
    below = bits << 1;
    for (int d = 1; d < 32; d = d * 2) begin
      below = below | (below << d);
    end
    return bits & ~below;
  endfunction

  function automatic logic [4:0] lowest_index(input logic [31:0] bits);
    logic [31:0]      any;
    logic [31:0][4:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int g = 0; g < (32 >> (level + 1)); g++) begin
        logic       low_any;
        logic [4:0] low_index;
        logic [4:0] high_index;
        low_any = any[2*g];
        low_index = index[2*g];
        high_index = index[2*g+1];
        high_index[level] = 1'b1;
        index[g] = low_any ? low_index : high_index;
        any[g] = low_any | any[2*g+1];
      end
    end
    return index[0];
  endfunction

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      word_ready[w] = |ready_word[w];
      word_lowest[w] = lowest(ready_word[w]);
      word_index[w] = lowest_index(ready_word[w]);
      after_last[w] = WORD_W'(w) > last_word;
    end

    later_ready = word_ready & after_last;
    pick_word_hit = (later_ready != '0) ? WORDS'(lowest(32'(later_ready))) : WORDS'(lowest(32'(word_ready)));

    pick_word = '0;
    pick_slot = '0;
    for (int w = 0; w < WORDS; w++) begin
      pick_word = pick_word | (pick_word_hit[w] ? WORD_W'(w) : '0);
      pick_slot = pick_slot | (pick_word_hit[w] ? {WORD_W'(w), word_index[w]} : '0);
    end
  end

  assign pick_valid = word_ready != '0;
  assign take = pick_valid & pick_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_word <= '0;
    end else if (take) begin
      last_word <= pick_word;
    end
  end

  // SLOT DECODE
  // Each event is decoded in two levels, word and bit, so a slot's hit is
  // one gate.

  function automatic logic [SLOTS-1:0] decode(input logic valid, input logic [SLOT_W-1:0] slot);
    logic [WORDS-1:0] word;
    logic [31:0]      position;
    logic [SLOTS-1:0] hit;
    word = valid ? (WORDS'(1) << slot[SLOT_W-1:5]) : '0;
    position = 32'(1) << slot[4:0];
    for (int w = 0; w < WORDS; w++) begin
      for (int i = 0; i < 32; i++) begin
        hit[32*w + i] = word[w] & position[i];
      end
    end
    return hit;
  endfunction

  logic [SLOTS-1:0] start_hit;
  logic [SLOTS-1:0] free_hit;
  logic [SLOTS-1:0] load_hit;
  logic [SLOTS-1:0] count_hit;
  logic [SLOTS-1:0] count_twice;
  logic [SLOTS-1:0] take_hit;

  assign start_hit = decode(wake_start_valid, wake_start_slot);
  assign free_hit = decode(wake_free_valid, wake_free_slot);
  assign load_hit = decode(wake_load_valid, wake_load_slot);
  // Both ports on one slot count twice. At the load of that slot port 1
  // keeps its step, but the load then overrides the count, so port1_go
  // stays off this path.
  assign count_hit = decode(port0_found, port0_slot) | decode(port1_found, port1_slot);
  assign count_twice = decode(port0_found, port0_slot) & decode(port1_found, port1_slot);

  // The pick hits a word only when a slot is ready, so the take needs no
  // term of its own here.
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      take_hit[32*w +: 32] = (pick_ready & pick_word_hit[w]) ? word_lowest[w] : 32'd0;
    end
  end

  // SLOT STATE
  // A busy slot holds a task from start to free. Taken marks a task that
  // the pick, or dispatch straight at its load, has passed to dispatch, and
  // it is cleared at the next start.
  // The per-slot counter holds the open waits less one, from load on. A
  // count down before load also reaches the counter, which load then
  // overwrites, so only the ready bit needs the loaded bit.

  logic [SLOTS-1:0]      loaded;
  logic [SLOTS-1:0][1:0] waits;
  logic                  load_zero;
  logic [1:0]            load_value;

  assign load_zero = load_waits == 3'd0;
  assign load_value = 2'(load_waits - 3'd1);

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (load_hit[s]) begin
        waits[s] <= load_value;
      end else if (count_hit[s]) begin
        waits[s] <= waits[s] - 2'd1 - 2'(count_twice[s]);
      end

      if (take_hit[s] | (load_hit[s] & load_take)) begin
        slot_taken[s] <= 1'b1;
      end else if (start_hit[s]) begin
        slot_taken[s] <= 1'b0;
      end

      if (load_hit[s]) begin
        loaded[s] <= 1'b1;
      end else if (start_hit[s]) begin
        loaded[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        ready[s] <= 1'b0;
        slot_busy[s] <= 1'b0;
      end else begin
        if (load_hit[s]) begin
          ready[s] <= load_zero & !load_take;
        end else if (count_hit[s] & loaded[s]) begin
          ready[s] <= waits[s] == 2'(count_twice[s]);
        end else if (take_hit[s]) begin
          ready[s] <= 1'b0;
        end

        if (start_hit[s]) begin
          slot_busy[s] <= 1'b1;
        end else if (free_hit[s]) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end
  end

  // SLOTS IN FLIGHT

  logic [SLOT_W:0] in_flight_next;

  assign in_flight_next = in_flight + (SLOT_W+1)'(wake_start_valid) - (SLOT_W+1)'(wake_free_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      idle <= 1'b1;
    end else begin
      in_flight <= in_flight_next;
      idle <= in_flight_next == '0;
    end
  end

endmodule
