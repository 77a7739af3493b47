// One bank of the rename map: queues, lookup pipeline and install choice.
module tsu_map_bank
  import tsu_pkg::*;
#(
  parameter int VPB = 256
)
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // clear after reset
  input  logic                       clearing,
  input  logic [SET_W-1:0]           clear_set,

  // rename queue writes, lane 0 first when both are used
  input  logic [1:0]                 push_valid,
  input  logic [1:0][WIN_W-1:0]      push_win,
  input  logic [1:0][1:0]            push_op,
  input  logic [1:0][SLOT_W-1:0]     push_slot,
  input  logic [1:0][1:0]            push_mode,
  input  logic [1:0][SET_W-1:0]      push_set,
  input  logic [1:0][TAG_W-1:0]      push_tag,
  output logic                       room_one,         // registered
  output logic                       room_two,         // registered

  // clear ops from the VST bank
  input  logic                       clr_valid,
  input  logic [VER_W-1:0]           clr_version,
  input  logic [9:0]                 clr_loc,
  output logic                       clr_ready,

  // version grant and eviction state
  input  logic                       grant_valid,
  input  logic [VER_W-1:0]           grant_version,
  output logic                       alloc_take,
  input  logic [VPB-1:0]             evictable,
  input  logic [VPB-1:0]             current,
  output logic [7:0]                 full_row,
  input  logic                       full,
  input  logic                       crowded,

  // way macros
  output logic [1:0]                 way_ce,
  output logic [1:0]                 way_we,
  output logic [1:0][SET_W-1:0]      way_addr,
  output logic [1:0][42:0]           way_wdata,
  input  logic [1:0][42:0]           way_rdata,

  // ops to the VST rename port
  output logic                       mop_valid,
  input  logic                       mop_ready,
  output logic                       mop_kind,
  output logic [WIN_W-1:0]           mop_win,
  output logic [1:0]                 mop_op,
  output logic [SLOT_W-1:0]          mop_slot,
  output logic [1:0]                 mop_mode,
  output logic                       mop_v_valid,
  output logic [VER_W-1:0]           mop_v,
  output logic                       mop_n_valid,
  output logic [VER_W-1:0]           mop_n,
  output logic                       mop_e_valid,
  output logic [VER_W-1:0]           mop_e,
  output logic [9:0]                 mop_loc,
  output logic                       mop_cleared,

  // counter pulse
  output logic                       eviction
);

  localparam int RQ_DEPTH = 8;
  localparam int CQ_DEPTH = 4;
  localparam int PWB_DEPTH = 4;
  localparam int OUT_DEPTH = 3;
  localparam int ENTRY_BITS = 43;   // valid, tag, version

  // RENAME QUEUE

  logic [RQ_DEPTH-1:0][WIN_W-1:0]   rq_win;
  logic [RQ_DEPTH-1:0][1:0]         rq_op;
  logic [RQ_DEPTH-1:0][SLOT_W-1:0]  rq_slot;
  logic [RQ_DEPTH-1:0][1:0]         rq_mode;
  logic [RQ_DEPTH-1:0][SET_W-1:0]   rq_set;
  logic [RQ_DEPTH-1:0][TAG_W-1:0]   rq_tag;
  logic [2:0]                       rq_head;
  logic [2:0]                       rq_tail;
  logic [2:0]                       rq_tail_next;
  logic [3:0]                       rq_count;
  logic                             first_lane;
  logic                             rename_done;

  assign first_lane = !push_valid[0];
  assign rq_tail_next = rq_tail + 3'd1;

  // Two writes in one cycle land on entries of opposite parity, so each
  // parity needs one data select rather than one per entry.
  logic [1:0][WIN_W-1:0]  parity_win;
  logic [1:0][1:0]        parity_op;
  logic [1:0][SLOT_W-1:0] parity_slot;
  logic [1:0][1:0]        parity_mode;
  logic [1:0][SET_W-1:0]  parity_set;
  logic [1:0][TAG_W-1:0]  parity_tag;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic lane;
      lane = (rq_tail[0] == 1'(p)) ? first_lane : 1'b1;
      parity_win[p] = push_win[lane];
      parity_op[p] = push_op[lane];
      parity_slot[p] = push_slot[lane];
      parity_mode[p] = push_mode[lane];
      parity_set[p] = push_set[lane];
      parity_tag[p] = push_tag[lane];
    end
  end

  for (genvar i = 0; i < RQ_DEPTH; i++) begin : g_rename_entry
    logic first_fill;
    logic second_fill;
    logic entry_clk;

    assign first_fill = (push_valid[0] | push_valid[1]) & (rq_tail == 3'(i));
    assign second_fill = push_valid[0] & push_valid[1] & (rq_tail_next == 3'(i));

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_fill | second_fill),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      rq_win[i] <= parity_win[i % 2];
      rq_op[i] <= parity_op[i % 2];
      rq_slot[i] <= parity_slot[i % 2];
      rq_mode[i] <= parity_mode[i % 2];
      rq_set[i] <= parity_set[i % 2];
      rq_tag[i] <= parity_tag[i % 2];
    end
  end

  // rename_done comes late from the macro read path, so it only selects
  logic [3:0] rq_count_pushed;

  assign rq_count_pushed = rq_count + {3'b0, push_valid[0]} + {3'b0, push_valid[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_head <= 3'd0;
      rq_tail <= 3'd0;
      rq_count <= 4'd0;
    end else begin
      rq_head <= rename_done ? rq_head + 3'd1 : rq_head;
      rq_tail <= rq_tail + {2'b0, push_valid[0]} + {2'b0, push_valid[1]};
      rq_count <= rename_done ? rq_count_pushed - 4'd1 : rq_count_pushed;
    end
  end

  // The room flags already count this cycle's pushes and pop, so the lane
  // accept starts at flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      room_one <= rename_done | (rq_count_pushed <= 4'd7);
      room_two <= rename_done ? (rq_count_pushed <= 4'd7) : (rq_count_pushed <= 4'd6);
    end
  end

  // CLEAR QUEUE

  logic [CQ_DEPTH-1:0][VER_W-1:0]   cq_version;
  logic [CQ_DEPTH-1:0][9:0]         cq_loc;
  logic [CQ_DEPTH-1:0][SET_W-1:0]   cq_set;
  logic [CQ_DEPTH-1:0]              cq_overflow;
  logic [1:0]                       cq_head;
  logic [1:0]                       cq_tail;
  logic [2:0]                       cq_count;
  logic                             cq_push;
  logic                             m1_clear;

  assign clr_ready = cq_count != 3'd4;
  assign cq_push = clr_valid & clr_ready;

  for (genvar i = 0; i < CQ_DEPTH; i++) begin : g_clear_entry
    logic entry_clk;

    assign cq_set[i] = cq_loc[i][9:2];
    assign cq_overflow[i] = cq_loc[i][1];

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (cq_push & (cq_tail == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      cq_version[i] <= clr_version;
      cq_loc[i] <= clr_loc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_head <= 2'd0;
      cq_tail <= 2'd0;
      cq_count <= 3'd0;
    end else begin
      cq_head <= cq_head + {1'b0, m1_clear};
      cq_tail <= cq_tail + {1'b0, cq_push};
      cq_count <= cq_count + {2'b0, cq_push} - {2'b0, m1_clear};
    end
  end

  // M0 PICK

  // Both queues keep an op until it leaves M1, and M1 reads most of it at
  // the queue head. The next op is issued while one is in M1, so a rename op
  // issued behind a stalling rename op is squashed and issued again. Only
  // rename ops read the way macros.
  logic                      m1_rename;
  logic                      m1_may_add;
  logic                      rename_stall;
  logic [PWB_DEPTH-1:0]      pwb_valid;
  logic [2:0]                pwb_count;
  logic [1:0]                out_count;
  logic                      buffer_room;
  logic                      rename_room;
  logic                      queue_room;
  logic                      pick_clear;
  logic                      pick_rename;
  logic [1:0]                cq_index;
  logic [2:0]                rq_index;
  logic [SET_W-1:0]          issue_clear_set;
  logic                      issue_overflow;
  logic [1:0]                issue_mode;
  logic [SET_W-1:0]          issue_set;
  logic [1:0]                m0_read;
  logic [SET_W-1:0]          m0_set;

  always_comb begin
    pwb_count = 3'd0;
    for (int i = 0; i < PWB_DEPTH; i++) begin
      pwb_count = pwb_count + {2'b0, pwb_valid[i]};
    end
  end

  // Room for what M1 and this op may still add to the buffer and the queue.
  // Only a write may add to the buffer. A clear op never waits for room,
  // because it reads no macro, so a way with a buffered write drains in the
  // clear's M0 cycle. Counting M1's posted write, the buffer then holds at
  // most four entries, and at least one of them leaves.
  assign buffer_room = {1'b0, pwb_count} + {3'b0, m1_may_add} <= 4'd3;
  assign rename_room = !issue_mode[1] | buffer_room;
  assign queue_room = {1'b0, out_count} + {2'b0, m1_clear | m1_rename} <= 3'd2;
  assign pick_clear = !clearing & queue_room & (cq_count > {2'b0, m1_clear});
  assign pick_rename = !clearing & queue_room & rename_room & (cq_count == {2'b0, m1_clear}) & (rq_count > {3'b0, m1_rename});
  assign cq_index = cq_head + {1'b0, m1_clear};
  assign rq_index = rq_head + {2'b0, m1_rename};
  assign issue_clear_set = cq_set[cq_index];
  assign issue_overflow = cq_overflow[cq_index];
  // Elements picked by a variable are copied whole before bits are taken,
  // because Icarus cannot select bits of such an element directly.
  assign issue_mode = rq_mode[rq_index];
  assign issue_set = rq_set[rq_index];
  assign m0_set = pick_clear ? issue_clear_set : issue_set;
  assign m0_read = {2{pick_rename}};

  // M1 OP

  logic [SET_W-1:0]   m1_set;
  logic [WIN_W-1:0]   m1_win;
  logic [1:0]         m1_op;
  logic [SLOT_W-1:0]  m1_slot;
  logic [1:0]         m1_mode;
  logic [TAG_W-1:0]   m1_tag;
  logic [VER_W-1:0]   m1_version;
  logic [1:0]         m1_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_clear <= 1'b0;
      m1_rename <= 1'b0;
      m1_may_add <= 1'b0;
    end else begin
      m1_clear <= pick_clear;
      m1_rename <= pick_rename & !rename_stall;
      m1_may_add <= pick_clear ? !issue_overflow : (pick_rename & !rename_stall & issue_mode[1]);
    end
  end

  // set, tag and mode feed the compares, so they come straight from flops
  always_ff @(posedge clk) begin
    m1_set <= m0_set;
    m1_tag <= rq_tag[rq_index];
    m1_mode <= issue_mode;
  end

  always_comb begin
    m1_win = '0;
    m1_op = '0;
    m1_slot = '0;
    for (int i = 0; i < RQ_DEPTH; i++) begin
      logic at_head;
      at_head = rq_head == 3'(i);
      m1_win = m1_win | ({WIN_W{at_head}} & rq_win[i]);
      m1_op = m1_op | ({2{at_head}} & rq_op[i]);
      m1_slot = m1_slot | ({SLOT_W{at_head}} & rq_slot[i]);
    end
  end

  assign m1_version = cq_version[cq_head];
  assign m1_sel = 2'(cq_loc[cq_head]);

  // POSTED WRITES

  logic [PWB_DEPTH-1:0][SET_W-1:0]       pwb_set;
  logic [PWB_DEPTH-1:0]                  pwb_way;
  logic [PWB_DEPTH-1:0][ENTRY_BITS-1:0]  pwb_data;
  logic [1:0]             drain;
  logic [1:0][1:0]        drain_index;
  logic [PWB_DEPTH-1:0]   draining;

  // Each way macro takes the lowest buffered write of its own in any cycle
  // in which M0 does not read it.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      drain[w] = 1'b0;
      drain_index[w] = 2'd0;
      for (int i = PWB_DEPTH - 1; i >= 0; i--) begin
        if (pwb_valid[i] & (pwb_way[i] == 1'(w))) begin
          drain[w] = !m0_read[w] & !clearing;
          drain_index[w] = 2'(i);
        end
      end
    end
    for (int i = 0; i < PWB_DEPTH; i++) begin
      draining[i] = pwb_valid[i] & drain[pwb_way[i]] & (drain_index[pwb_way[i]] == 2'(i));
    end
  end

  // WAY MACRO PORTS

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_ce[w] = clearing | m0_read[w] | drain[w];
      way_we[w] = clearing | drain[w];
      if (clearing) begin
        way_addr[w] = clear_set;
      end else if (m0_read[w]) begin
        way_addr[w] = issue_set;
      end else begin
        way_addr[w] = pwb_set[drain_index[w]];
      end
      way_wdata[w] = clearing ? '0 : pwb_data[drain_index[w]];
    end
  end

  // M1 ENTRIES

  // Location order is way 0, way 1, overflow 0, overflow 1, as in loc[1:0].
  logic [1:0][PWB_DEPTH-1:0]  pwb_match;
  logic [ENTRY_BITS-1:0]      way_entry [2];
  logic [1:0]                 ovf_valid;
  logic [1:0][SET_W-1:0]      ovf_set;
  logic [1:0][TAG_W-1:0]      ovf_tag;
  logic [1:0][VER_W-1:0]      ovf_version;
  logic [1:0]                 ovf_evictable;
  logic [3:0]                 loc_valid;
  logic [VER_W-1:0]           loc_version [4];
  logic [3:0]                 loc_hit;
  logic [3:0]                 loc_evictable;
  logic [255:0]               evictable_row;
  logic [1:0]                 known_evictable;
  logic                       known_valid;
  logic [7:0]                 known_row;
  logic                       known_full;
  logic [OUT_DEPTH-1:0]       out_reads_known;
  logic                       popped_read;
  logic [7:0]                 popped_row;

  assign evictable_row = 256'(evictable);

  // The buffer match for the op in M1 is found in M0, against the buffer as it
  // will be after this cycle's write. A rename op reads both ways in M0, so
  // no slot drains meanwhile. A clear op reads neither, and its merge below
  // checks the valid bit. The tag is compared on the macro data and on the
  // buffered entry side by side, which keeps the compare ahead of the select
  // on the macro read path.
  logic [PWB_DEPTH-1:0]       match_next [2];
  logic [PWB_DEPTH-1:0]       written;
  logic                       same_set;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      pwb_match[w] <= match_next[w];
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [ENTRY_BITS-1:0] posted;
      logic [ENTRY_BITS-1:0] macro_entry;
      logic [PWB_DEPTH-1:0]  match;
      logic                  posted_hit;
      logic                  macro_hit;
      macro_entry = way_rdata[w];
      match = pwb_match[w];
      posted = '0;
      for (int i = 0; i < PWB_DEPTH; i++) begin
        posted = posted | ({ENTRY_BITS{match[i]}} & pwb_data[i]);
      end
      way_entry[w] = (match != '0) ? posted : macro_entry;
      posted_hit = posted[42] & (posted[41:10] == m1_tag);
      macro_hit = macro_entry[42] & (macro_entry[41:10] == m1_tag);
      loc_valid[w] = way_entry[w][42];
      loc_version[w] = way_entry[w][VER_W-1:0];
      loc_hit[w] = (match != '0) ? posted_hit : macro_hit;
      loc_evictable[w] = loc_valid[w] & known_valid & known_evictable[w];
    end
    for (int i = 0; i < 2; i++) begin
      loc_valid[2+i] = ovf_valid[i];
      loc_version[2+i] = ovf_version[i];
      loc_hit[2+i] = ovf_valid[i] & (ovf_set[i] == m1_set) & (ovf_tag[i] == m1_tag);
      loc_evictable[2+i] = ovf_valid[i] & ovf_evictable[i];
    end
  end

  // WAY EVICTABLE LOOKUP

  // A write that misses in a set with both ways valid stalls once, and its
  // replay uses the evictable bits looked up here. This keeps the 256-entry
  // lookup off the macro read path. Only clear ops pass a stalled op, so on
  // the replay each way holds the same version or is invalid.
  always_ff @(posedge clk) begin
    if (m1_rename) begin
      for (int w = 0; w < 2; w++) begin
        known_evictable[w] <= evictable_row[loc_version[w][9:2]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      known_valid <= 1'b0;
    end else if (m1_rename) begin
      known_valid <= rename_stall;
    end
  end

  // LOOKUP AND INSTALL CHOICE

  logic             hit;
  logic [1:0]       hit_sel;
  logic [VER_W-1:0] hit_version;
  logic             miss_found;
  logic [1:0]       miss_sel;
  logic             miss_evicts;
  logic [1:0]       target_sel;
  logic             write_mode;
  logic             need_lookup;
  logic             install;
  logic             evict;
  logic             cleared;
  logic             prefer_way1;
  logic             over_capacity;

  always_comb begin
    hit = loc_hit != 4'd0;
    hit_sel = 2'd0;
    hit_version = '0;
    for (int l = 0; l < 4; l++) begin
      if (loc_hit[l]) begin
        hit_sel = 2'(l);
        hit_version = loc_version[l];
      end
    end

    // invalid way, evictable way, invalid overflow, evictable overflow
    miss_found = 1'b1;
    miss_evicts = 1'b0;
    if (!loc_valid[0] & !loc_valid[1]) begin
      miss_sel = {1'b0, prefer_way1};
    end else if (!loc_valid[0]) begin
      miss_sel = 2'd0;
    end else if (!loc_valid[1]) begin
      miss_sel = 2'd1;
    end else if (loc_evictable[0]) begin
      miss_sel = 2'd0;
      miss_evicts = 1'b1;
    end else if (loc_evictable[1]) begin
      miss_sel = 2'd1;
      miss_evicts = 1'b1;
    end else if (!loc_valid[2]) begin
      miss_sel = 2'd2;
    end else if (!loc_valid[3]) begin
      miss_sel = 2'd3;
    end else if (loc_evictable[2]) begin
      miss_sel = 2'd2;
      miss_evicts = 1'b1;
    end else begin
      miss_sel = 2'd3;
      miss_evicts = loc_evictable[3];
      miss_found = loc_evictable[3];
    end

    target_sel = hit ? hit_sel : miss_sel;
    write_mode = m1_mode[1];
    need_lookup = !hit & loc_valid[0] & loc_valid[1] & !known_valid;
    over_capacity = m1_mode[0] & hit & crowded & (!known_valid | known_full);
    rename_stall = m1_rename & (write_mode & (!grant_valid | need_lookup | !(hit | miss_found)) | over_capacity);
    rename_done = m1_rename & !rename_stall;
    install = rename_done & write_mode;
    evict = install & !hit & miss_evicts;
  end

  // A miss into a set with both ways free takes the way not taken by the last
  // such miss. Taking way 0 first would send nearly every posted write to one
  // macro. The choice comes from a flop to keep it off the macro read path.
  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_way1 <= 1'b0;
    end else if (install & !hit & !loc_valid[0] & !loc_valid[1]) begin
      prefer_way1 <= !prefer_way1;
    end
  end

  assign alloc_take = install;

  // CAPACITY LOOKUP

  // While the VST bank is crowded, a read that hits is replayed once, and
  // its replay goes on only if the version had fewer than fifteen consumers
  // and no read of it was on its way to the VST. The VST looks up the
  // registered hit row, off the macro read path, in every cycle until the
  // replay reaches M1. Its status flops miss the op it took in the last
  // cycle, which is counted here instead.
  assign full_row = known_row;

  always_ff @(posedge clk) begin
    if (m1_rename) begin
      known_row <= hit_version[9:2];
    end
  end

  always_ff @(posedge clk) begin
    known_full <= full | (out_reads_known != '0) | popped_read & (popped_row == known_row);
  end

  // LOCATION WRITE

  logic                  place;
  logic [1:0]            place_sel;
  logic [ENTRY_BITS-1:0] place_entry;
  logic [PWB_DEPTH-1:0]  merge;
  logic                  append;
  logic [1:0]            free_index;

  assign place = install | cleared;
  assign place_sel = m1_clear ? m1_sel : target_sel;
  assign place_entry = install ? {1'b1, m1_tag, grant_version} : '0;

  // A write to a location already in the buffer replaces that entry, unless
  // the entry goes to the macro in this cycle. The issue rule leaves a free
  // slot for every write that reaches M1. A clear op's match may name a slot
  // that drained in its M0 cycle, which only the valid bit shows.
  always_comb begin
    logic [PWB_DEPTH-1:0] place_match;
    place_match = pwb_match[place_sel[0]];
    for (int i = 0; i < PWB_DEPTH; i++) begin
      merge[i] = place & !place_sel[1] & place_match[i] & pwb_valid[i] & !draining[i];
    end
    append = place & !place_sel[1] & (merge == '0);
    free_index = 2'd0;
    for (int i = PWB_DEPTH - 1; i >= 0; i--) begin
      if (!pwb_valid[i]) begin
        free_index = 2'(i);
      end
    end
  end

  for (genvar i = 0; i < PWB_DEPTH; i++) begin : g_posted_entry
    logic entry_clk;

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (written[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pwb_set[i] <= m1_set;
      pwb_way[i] <= place_sel[0];
      pwb_data[i] <= place_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pwb_valid <= '0;
    end else begin
      for (int i = 0; i < PWB_DEPTH; i++) begin
        pwb_valid[i] <= (pwb_valid[i] & !draining[i]) | (append & (free_index == 2'(i)));
      end
    end
  end

  // buffer match for the op now in M0
  assign same_set = m1_set == m0_set;

  always_comb begin
    for (int i = 0; i < PWB_DEPTH; i++) begin
      written[i] = merge[i] | (append & (free_index == 2'(i)));
      for (int w = 0; w < 2; w++) begin
        if (written[i]) begin
          match_next[w][i] = same_set & (place_sel[0] == 1'(w));
        end else begin
          match_next[w][i] = pwb_valid[i] & (pwb_set[i] == m0_set) & (pwb_way[i] == 1'(w));
        end
      end
    end
  end

  // OVERFLOW ENTRIES

  // The overflow entries share one evictable lookup and take turns, so each
  // bit may be two cycles old. A mapped version only ever becomes evictable,
  // so an old bit is safe, and it starts at zero for a new version.
  logic ovf_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      ovf_valid <= 2'b0;
      ovf_turn <= 1'b0;
    end else begin
      ovf_turn <= !ovf_turn;
      for (int i = 0; i < 2; i++) begin
        if (place & (place_sel == 2'(2 + i))) begin
          ovf_valid[i] <= install;
        end
      end
    end
  end

  logic [9:2] ovf_row;
  logic       ovf_row_evictable;

  assign ovf_row = 8'(ovf_version[ovf_turn] >> 2);
  assign ovf_row_evictable = evictable_row[ovf_row];

  for (genvar i = 0; i < 2; i++) begin : g_overflow_entry
    logic fill;
    logic entry_clk;

    assign fill = install & (place_sel == 2'(2 + i));

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ovf_set[i] <= m1_set;
      ovf_tag[i] <= m1_tag;
      ovf_version[i] <= grant_version;
    end

    always_ff @(posedge clk) begin
      if (fill) begin
        ovf_evictable[i] <= 1'b0;
      end else if (ovf_turn == 1'(i)) begin
        ovf_evictable[i] <= ovf_row_evictable;
      end
    end
  end

  // OUTPUT QUEUE

  // One version field carries V or E, which never occur together.
  logic                             out_push;
  logic                             out_pop;
  logic [OUT_DEPTH-1:0]             out_kind;
  logic [OUT_DEPTH-1:0][WIN_W-1:0]  out_win;
  logic [OUT_DEPTH-1:0][1:0]        out_op;
  logic [OUT_DEPTH-1:0][SLOT_W-1:0] out_slot;
  logic [OUT_DEPTH-1:0][1:0]        out_mode;
  logic [OUT_DEPTH-1:0]             out_v_valid;
  logic [OUT_DEPTH-1:0]             out_e_valid;
  logic [OUT_DEPTH-1:0][VER_W-1:0]  out_version;
  logic [OUT_DEPTH-1:0][VER_W-1:0]  out_n;
  logic [OUT_DEPTH-1:0][9:0]        out_loc;
  logic [OUT_DEPTH-1:0]             out_cleared;
  logic [WIN_W-1:0]                 push_task_win;
  logic [1:0]                       push_task_op;
  logic [SLOT_W-1:0]                push_task_slot;
  logic [1:0]                       push_task_mode;
  logic [VER_W-1:0]                 push_version;

  assign out_push = rename_done | m1_clear;
  assign out_pop = mop_valid & mop_ready;

  // rechecks carry no task fields
  assign push_task_win = m1_clear ? '0 : m1_win;
  assign push_task_op = m1_clear ? 2'd0 : m1_op;
  assign push_task_slot = m1_clear ? '0 : m1_slot;
  assign push_task_mode = m1_clear ? 2'd0 : m1_mode;
  assign push_version = m1_clear ? m1_version : (hit ? hit_version : loc_version[miss_sel]);

  // The queue is a ring, so the VST's accept moves only the head pointer.
  // A shifting queue put that accept in front of every entry's load and
  // missed the period by 0.14 ns after placement. The head pointer is one-hot
  // so the op to the VST is an AND-OR of flops, because the VST's ready
  // comes back from that op within the same cycle.
  logic [OUT_DEPTH-1:0] out_first;
  logic [1:0]           out_tail;
  logic [OUT_DEPTH-1:0] out_valid;
  logic [1:0]           out_count_pushed;

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return (index == 2'(OUT_DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out_entry
    logic take;
    logic entry_clk;

    assign take = out_push & (out_tail == 2'(i));

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      out_kind[i] <= m1_clear;
      out_win[i] <= push_task_win;
      out_op[i] <= push_task_op;
      out_slot[i] <= push_task_slot;
      out_mode[i] <= push_task_mode;
      out_v_valid[i] <= m1_clear | hit;
      out_e_valid[i] <= evict;
      out_version[i] <= push_version;
      out_n[i] <= grant_version;
      out_loc[i] <= {m1_set, place_sel};
      out_cleared[i] <= cleared;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid[i] <= 1'b0;
      end else begin
        out_valid[i] <= take | (out_valid[i] & !(out_pop & out_first[i]));
      end
    end
  end

  // the late pop only selects
  assign out_count_pushed = out_count + {1'b0, out_push};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= 2'd0;
      out_first <= OUT_DEPTH'(1);
      out_tail <= 2'd0;
    end else begin
      out_count <= out_pop ? out_count_pushed - 2'd1 : out_count_pushed;
      if (out_pop) begin
        out_first <= {out_first[OUT_DEPTH-2:0], out_first[OUT_DEPTH-1]};
      end
      if (out_push) begin
        out_tail <= ring_next(out_tail);
      end
    end
  end

  // HEAD OP

  always_comb begin
    mop_kind = 1'b0;
    mop_win = '0;
    mop_op = '0;
    mop_slot = '0;
    mop_mode = '0;
    mop_v_valid = 1'b0;
    mop_v = '0;
    mop_e_valid = 1'b0;
    mop_n = '0;
    mop_loc = '0;
    mop_cleared = 1'b0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      mop_kind = mop_kind | (out_first[i] & out_kind[i]);
      mop_win = mop_win | ({WIN_W{out_first[i]}} & out_win[i]);
      mop_op = mop_op | ({2{out_first[i]}} & out_op[i]);
      mop_slot = mop_slot | ({SLOT_W{out_first[i]}} & out_slot[i]);
      mop_mode = mop_mode | ({2{out_first[i]}} & out_mode[i]);
      mop_v_valid = mop_v_valid | (out_first[i] & out_v_valid[i]);
      mop_v = mop_v | ({VER_W{out_first[i]}} & out_version[i]);
      mop_e_valid = mop_e_valid | (out_first[i] & out_e_valid[i]);
      mop_n = mop_n | ({VER_W{out_first[i]}} & out_n[i]);
      mop_loc = mop_loc | ({10{out_first[i]}} & out_loc[i]);
      mop_cleared = mop_cleared | (out_first[i] & out_cleared[i]);
    end
  end

  assign mop_valid = out_count != 2'd0;
  assign mop_n_valid = !mop_kind & mop_mode[1];
  assign mop_e = mop_v;

  // CLEAR DECISION

  // A clear op reads no macro. Its version still sits at its location when
  // the VST shows it current and no rename op in the output queue replaced
  // it. The VST counts an op it took in the last cycle already.
  logic [255:0]         current_row;
  logic [OUT_DEPTH-1:0] out_replaces;
  logic                 replaced;

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out_replaces
    assign out_replaces[i] = !out_kind[i] & (out_mode[i][1] & out_v_valid[i] | out_e_valid[i]);
    assign out_reads_known[i] = out_valid[i] & !out_kind[i] & out_mode[i][0] & out_v_valid[i]
                              & (out_version[i][9:2] == known_row);
  end

  // the read that the VST took in the last cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      popped_read <= 1'b0;
    end else begin
      popped_read <= out_pop & !mop_kind & mop_mode[0] & mop_v_valid;
    end
  end

  always_ff @(posedge clk) begin
    popped_row <= mop_v[9:2];
  end

  always_comb begin
    replaced = 1'b0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      replaced = replaced | (out_valid[i] & out_replaces[i] & (out_version[i] == m1_version));
    end
  end

  assign current_row = 256'(current);
  assign cleared = m1_clear & current_row[m1_version[9:2]] & !replaced;

  // EVICTION PULSE

  always_ff @(posedge clk) begin
    if (rst) begin
      eviction <= 1'b0;
    end else begin
      eviction <= evict;
    end
  end

endmodule
