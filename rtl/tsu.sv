// Salmon-TSU task scheduler top.
module tsu
  import tsu_pkg::*;
#(
  parameter int VERSIONS = 768,
  parameter int DSP_CREDITS = 8
)
(
  input  logic         clk,
  input  logic         rst_n,

  // INTAKE
  input  logic         in_valid,
  input  logic [223:0] in_desc,
  output logic         in_ready,

  // COMPLETION
  input  logic         cpl_valid,
  input  logic [11:0]  cpl_tag,
  output logic         cpl_ready,

  // DISPATCH
  output logic         dsp_valid,
  output logic [47:0]  dsp_data,
  input  logic         dsp_credit,

  // AHB-LITE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,     // for the scan flow only
  input  logic [15:0]  scan_in,       // for the scan flow only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int VPB = VERSIONS / 4;
  localparam int SLOTS = 1 << SLOT_W;

  // RESETS
  logic rst;
  logic fabric_rst;
  logic core_rst_hclk;

  tsu_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  tsu_reset_sync u_fabric_reset (
    .clk   (hclk),
    .rst_n (hresetn),
    .rst   (fabric_rst)
  );

  tsu_reset_sync u_core_reset_hclk (
    .clk   (hclk),
    .rst_n (rst_n),
    .rst   (core_rst_hclk)
  );

  // CONTROL AND STATUS
  logic                        intake_en;
  logic                        dispatch_en;
  logic                        clearing;
  logic                        idle;
  logic                        status_idle;
  logic [3:0]                  releasing;
  logic [SLOT_W:0]             in_flight;
  logic [3:0]                  credits;
  logic [10:0]                 pool_free;
  logic                        intake_taken;
  logic [1:0]                  merged_count;
  logic                        tasks_done;
  logic                        drop_valid;
  logic [1:0]                  drop_reason;
  logic [11:0]                 drop_tag;
  logic [3:0]                  evictions;

  // INTAKE TO RENAME
  logic                        task_valid;
  logic                        task_ready;
  logic [SLOT_W-1:0]           task_slot;
  logic [TASK_W-1:0]           task_id;
  logic [3:0][1:0]             task_mode;
  logic [3:0][1:0]             task_bank;
  logic [3:0][SET_W-1:0]       task_set;
  logic [3:0][TAG_W-1:0]       task_tag;

  // RENAME LANES
  logic [1:0]                  ren_valid;
  logic [1:0]                  ren_ready;
  logic [1:0][1:0]             ren_bank;
  logic [1:0][WIN_W-1:0]       ren_win;
  logic [1:0][1:0]             ren_op;
  logic [1:0][SLOT_W-1:0]      ren_slot;
  logic [1:0][1:0]             ren_mode;
  logic [1:0][SET_W-1:0]       ren_set;
  logic [1:0][TAG_W-1:0]       ren_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        lane_stall;  // no register counts lane stalls
  /* verilator lint_on UNUSEDSIGNAL */

  // MAP TO VST
  logic [3:0]                  mop_valid;
  logic [3:0]                  mop_ready;
  logic [3:0]                  mop_kind;
  logic [3:0][WIN_W-1:0]       mop_win;
  logic [3:0][1:0]             mop_op;
  logic [3:0][SLOT_W-1:0]      mop_slot;
  logic [3:0][1:0]             mop_mode;
  logic [3:0]                  mop_v_valid;
  logic [3:0][VER_W-1:0]       mop_v;
  logic [3:0]                  mop_n_valid;
  logic [3:0][VER_W-1:0]       mop_n;
  logic [3:0]                  mop_e_valid;
  logic [3:0][VER_W-1:0]       mop_e;
  logic [3:0][9:0]             mop_loc;
  logic [3:0]                  mop_cleared;

  // VST TO MAP
  logic [3:0]                  clr_valid;
  logic [3:0]                  clr_ready;
  logic [3:0][VER_W-1:0]       clr_version;
  logic [3:0][9:0]             clr_loc;
  logic [3:0][VPB-1:0]         evictable;
  logic [3:0][VPB-1:0]         current;
  logic [3:0][7:0]             full_row;
  logic [3:0]                  full;
  logic [3:0]                  crowded;

  // VST TO RENAME WINDOW
  logic [3:0]                  res_valid;
  logic [3:0][WIN_W-1:0]       res_win;
  logic [3:0][1:0]             res_op;
  logic [3:0][ENTRY_W-1:0]     res_entry;
  logic [3:0]                  res_pushed;
  logic [3:0]                  link_valid;
  logic [3:0][WIN_W-1:0]       link_win;
  logic [3:0][1:0]             link_op;
  logic [3:0][LINK_W-1:0]      link;

  // ALLOCATOR
  logic [3:0]                  alloc_grant_valid;
  logic [3:0][VER_W-1:0]       alloc_grant_version;
  logic [3:0]                  alloc_take;
  logic [3:0][1:0]             free_valid;
  logic [3:0][1:0][VER_W-1:0]  free_version;
  logic [3:0]                  free_ready;

  // WAKE EVENTS AND LINKS
  logic [3:0]                  wk_valid;
  logic [3:0]                  wk_ready;
  logic [3:0][SLOT_W-1:0]      wk_slot;
  logic [3:0][1:0]             wk_op;
  logic [3:0]                  wk_next;
  logic                        lk_valid;
  logic [SLOT_W-1:0]           lk_slot;
  logic [1:0]                  lk_op;
  logic                        lk_hit;
  logic [LINK_W-1:0]           lk_link;

  // SLOT STATE
  logic                        wake_start_valid;
  logic [SLOT_W-1:0]           wake_start_slot;
  logic                        wake_load_valid;
  logic [SLOT_W-1:0]           wake_load_slot;
  logic [2:0]                  wake_load_count;
  logic [TASK_W-1:0]           wake_load_task_id;
  logic                        wake_free_valid;
  logic [SLOT_W-1:0]           wake_free_slot;
  logic [SLOTS-1:0]            slot_busy;
  logic [SLOTS-1:0]            slot_taken;

  // READY PICK AND FLIT
  logic                        load_take;
  logic                        pick_valid;
  logic                        pick_ready;
  logic [SLOT_W-1:0]           pick_slot;
  logic                        count_valid;
  logic [SLOT_W-1:0]           count_slot;
  logic                        dispatch_valid;
  logic [SLOT_W-1:0]           dispatch_slot;
  logic [2:0]                  unsent_valid;
  logic [2:0][SLOT_W-1:0]      unsent_slot;

  // RELEASE LANES
  logic [1:0]                  rel_valid;
  logic [1:0]                  rel_ready;
  logic [1:0][1:0]             rel_bank;
  logic [1:0][1:0]             rel_kind;
  logic [1:0][VER_W-1:0]       rel_version;
  logic [1:0]                  rel_rw;
  logic [1:0]                  rel_pred_valid;
  logic [1:0][VER_W-1:0]       rel_pred;

  // TABLE PORTS
  logic                        tbl_wr_valid;
  logic [SLOT_W-1:0]           tbl_wr_slot;
  logic [159:0]                tbl_wr_row;
  logic                        tbl_cpl_valid;
  logic [SLOT_W-1:0]           tbl_cpl_slot;
  logic                        tbl_cpl_ready;
  logic                        tbl_cpl_rdata_valid;
  logic [159:0]                tbl_cpl_rdata;
  logic                        tbl_link_valid;
  logic [SLOT_W-1:0]           tbl_link_slot;
  logic                        tbl_link_ready;
  logic                        tbl_link_rdata_valid;
  logic [159:0]                tbl_link_rdata;
  logic                        tbl_tid_valid;
  logic [SLOT_W-1:0]           tbl_tid_slot;
  logic                        tbl_tid_ready;
  logic                        tbl_tid_rdata_valid;
  logic [63:0]                 tbl_tid_rdata;

  // REGISTER CROSSING
  logic                        core_link_rst;
  logic                        fabric_link_rst;
  logic                        req;
  logic                        req_write;
  logic [9:0]                  req_offset;
  logic [1:0]                  req_wdata;
  logic                        ack;
  logic [31:0]                 ack_rdata;

  // INTAKE
  tsu_intake u_intake (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_desc       (in_desc),
    .in_ready      (in_ready),
    .intake_en     (intake_en),
    .clearing      (clearing),
    .slot_busy     (slot_busy),
    .start_valid   (wake_start_valid),
    .start_slot    (wake_start_slot),
    .task_valid    (task_valid),
    .task_ready    (task_ready),
    .task_slot     (task_slot),
    .task_id       (task_id),
    .task_mode     (task_mode),
    .task_bank     (task_bank),
    .task_set      (task_set),
    .task_tag      (task_tag),
    .intake_taken  (intake_taken),
    .merged_count  (merged_count)
  );

  // RENAME
  tsu_rename u_rename (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .task_valid         (task_valid),
    .task_ready         (task_ready),
    .task_slot          (task_slot),
    .task_id            (task_id),
    .task_mode          (task_mode),
    .task_bank          (task_bank),
    .task_set           (task_set),
    .task_tag           (task_tag),
    .ren_valid          (ren_valid),
    .ren_ready          (ren_ready),
    .ren_bank           (ren_bank),
    .ren_win            (ren_win),
    .ren_op             (ren_op),
    .ren_slot           (ren_slot),
    .ren_mode           (ren_mode),
    .ren_set            (ren_set),
    .ren_tag            (ren_tag),
    .res_valid          (res_valid),
    .res_win            (res_win),
    .res_op             (res_op),
    .res_entry          (res_entry),
    .res_pushed         (res_pushed),
    .link_valid         (link_valid),
    .link_win           (link_win),
    .link_op            (link_op),
    .link               (link),
    .wake_start_valid   (wake_start_valid),
    .wake_start_slot    (wake_start_slot),
    .wake_load_valid    (wake_load_valid),
    .wake_load_slot     (wake_load_slot),
    .wake_load_count    (wake_load_count),
    .wake_load_task_id  (wake_load_task_id),
    .tbl_wr_valid       (tbl_wr_valid),
    .tbl_wr_slot        (tbl_wr_slot),
    .tbl_wr_row         (tbl_wr_row),
    .lk_valid           (lk_valid),
    .lk_slot            (lk_slot),
    .lk_op              (lk_op),
    .lk_hit             (lk_hit),
    .lk_link            (lk_link),
    .lane_stall         (lane_stall)
  );

  // MAP
  tsu_map #(
    .VERSIONS (VERSIONS)
  ) u_map (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .ren_valid            (ren_valid),
    .ren_ready            (ren_ready),
    .ren_bank             (ren_bank),
    .ren_win              (ren_win),
    .ren_op               (ren_op),
    .ren_slot             (ren_slot),
    .ren_mode             (ren_mode),
    .ren_set              (ren_set),
    .ren_tag              (ren_tag),
    .clr_valid            (clr_valid),
    .clr_version          (clr_version),
    .clr_loc              (clr_loc),
    .clr_ready            (clr_ready),
    .alloc_grant_valid    (alloc_grant_valid),
    .alloc_grant_version  (alloc_grant_version),
    .alloc_take           (alloc_take),
    .evictable            (evictable),
    .current              (current),
    .full_row             (full_row),
    .full                 (full),
    .crowded              (crowded),
    .mop_valid            (mop_valid),
    .mop_ready            (mop_ready),
    .mop_kind             (mop_kind),
    .mop_win              (mop_win),
    .mop_op               (mop_op),
    .mop_slot             (mop_slot),
    .mop_mode             (mop_mode),
    .mop_v_valid          (mop_v_valid),
    .mop_v                (mop_v),
    .mop_n_valid          (mop_n_valid),
    .mop_n                (mop_n),
    .mop_e_valid          (mop_e_valid),
    .mop_e                (mop_e),
    .mop_loc              (mop_loc),
    .mop_cleared          (mop_cleared),
    .clearing             (clearing),
    .evictions            (evictions)
  );

  // VERSION STATE
  tsu_vst #(
    .VERSIONS (VERSIONS)
  ) u_vst (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .mop_valid     (mop_valid),
    .mop_ready     (mop_ready),
    .mop_kind      (mop_kind),
    .mop_win       (mop_win),
    .mop_op        (mop_op),
    .mop_slot      (mop_slot),
    .mop_mode      (mop_mode),
    .mop_v_valid   (mop_v_valid),
    .mop_v         (mop_v),
    .mop_n_valid   (mop_n_valid),
    .mop_n         (mop_n),
    .mop_e_valid   (mop_e_valid),
    .mop_e         (mop_e),
    .mop_loc       (mop_loc),
    .mop_cleared   (mop_cleared),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_bank      (rel_bank),
    .rel_kind      (rel_kind),
    .rel_version   (rel_version),
    .rel_rw        (rel_rw),
    .rel_pred_valid (rel_pred_valid),
    .rel_pred      (rel_pred),
    .res_valid     (res_valid),
    .res_win       (res_win),
    .res_op        (res_op),
    .res_entry     (res_entry),
    .res_pushed    (res_pushed),
    .link_valid    (link_valid),
    .link_win      (link_win),
    .link_op       (link_op),
    .link          (link),
    .wk_valid      (wk_valid),
    .wk_ready      (wk_ready),
    .wk_slot       (wk_slot),
    .wk_op         (wk_op),
    .wk_next       (wk_next),
    .clr_valid     (clr_valid),
    .clr_ready     (clr_ready),
    .clr_version   (clr_version),
    .clr_loc       (clr_loc),
    .free_valid    (free_valid),
    .free_version  (free_version),
    .free_ready    (free_ready),
    .evictable     (evictable),
    .current       (current),
    .full_row      (full_row),
    .full          (full),
    .crowded       (crowded),
    .releasing     (releasing)
  );

  // STATUS.IDLE also waits for the release work left in the VST banks, so that the pool is full
  // within 64 cycles of it.
  assign status_idle = idle & (releasing == 4'b0);

  // ALLOCATOR
  tsu_alloc #(
    .VERSIONS (VERSIONS)
  ) u_alloc (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .alloc_grant_valid    (alloc_grant_valid),
    .alloc_grant_version  (alloc_grant_version),
    .alloc_take           (alloc_take),
    .free_valid           (free_valid),
    .free_version         (free_version),
    .free_ready           (free_ready),
    .pool_free            (pool_free)
  );

  // RELEASE
  tsu_release u_release (
    .clk                  (clk),
    .rst                  (rst),
    .clearing             (clearing),
    .cpl_valid            (cpl_valid),
    .cpl_tag              (cpl_tag),
    .cpl_ready            (cpl_ready),
    .slot_busy            (slot_busy),
    .slot_taken           (slot_taken),
    .wake_start_valid     (wake_start_valid),
    .wake_start_slot      (wake_start_slot),
    .unsent_valid         (unsent_valid),
    .unsent_slot          (unsent_slot),
    .dispatch_valid       (dispatch_valid),
    .dispatch_slot        (dispatch_slot),
    .wake_free_valid      (wake_free_valid),
    .wake_free_slot       (wake_free_slot),
    .tbl_cpl_valid        (tbl_cpl_valid),
    .tbl_cpl_slot         (tbl_cpl_slot),
    .tbl_cpl_ready        (tbl_cpl_ready),
    .tbl_cpl_rdata_valid  (tbl_cpl_rdata_valid),
    .tbl_cpl_rdata        (tbl_cpl_rdata),
    .rel_valid            (rel_valid),
    .rel_ready            (rel_ready),
    .rel_bank             (rel_bank),
    .rel_kind             (rel_kind),
    .rel_version          (rel_version),
    .rel_rw               (rel_rw),
    .rel_pred_valid       (rel_pred_valid),
    .rel_pred             (rel_pred),
    .tasks_done           (tasks_done),
    .drop_valid           (drop_valid),
    .drop_reason          (drop_reason),
    .drop_tag             (drop_tag)
  );

  // WAKE
  tsu_wake u_wake (
    .clk                   (clk),
    .rst                   (rst),
    .wake_start_valid      (wake_start_valid),
    .wake_start_slot       (wake_start_slot),
    .wake_load_valid       (wake_load_valid),
    .wake_load_slot        (wake_load_slot),
    .wake_load_count       (wake_load_count),
    .load_take             (load_take),
    .wk_valid              (wk_valid),
    .wk_ready              (wk_ready),
    .wk_slot               (wk_slot),
    .wk_op                 (wk_op),
    .wk_next               (wk_next),
    .lk_valid              (lk_valid),
    .lk_slot               (lk_slot),
    .lk_op                 (lk_op),
    .lk_hit                (lk_hit),
    .lk_link               (lk_link),
    .tbl_link_valid        (tbl_link_valid),
    .tbl_link_slot         (tbl_link_slot),
    .tbl_link_ready        (tbl_link_ready),
    .tbl_link_rdata_valid  (tbl_link_rdata_valid),
    .tbl_link_rdata        (tbl_link_rdata),
    .wake_free_valid       (wake_free_valid),
    .wake_free_slot        (wake_free_slot),
    .pick_valid            (pick_valid),
    .pick_slot             (pick_slot),
    .pick_ready            (pick_ready),
    .count_valid           (count_valid),
    .count_slot            (count_slot),
    .slot_busy             (slot_busy),
    .slot_taken            (slot_taken),
    .in_flight             (in_flight),
    .idle                  (idle)
  );

  // TABLE
  tsu_optable u_optable (
    .clk                   (clk),
    .rst                   (rst),
    .tbl_wr_valid          (tbl_wr_valid),
    .tbl_wr_slot           (tbl_wr_slot),
    .tbl_wr_row            (tbl_wr_row),
    .tbl_cpl_valid         (tbl_cpl_valid),
    .tbl_cpl_slot          (tbl_cpl_slot),
    .tbl_cpl_ready         (tbl_cpl_ready),
    .tbl_cpl_rdata_valid   (tbl_cpl_rdata_valid),
    .tbl_cpl_rdata         (tbl_cpl_rdata),
    .tbl_link_valid        (tbl_link_valid),
    .tbl_link_slot         (tbl_link_slot),
    .tbl_link_ready        (tbl_link_ready),
    .tbl_link_rdata_valid  (tbl_link_rdata_valid),
    .tbl_link_rdata        (tbl_link_rdata),
    .tbl_tid_valid         (tbl_tid_valid),
    .tbl_tid_slot          (tbl_tid_slot),
    .tbl_tid_ready         (tbl_tid_ready),
    .tbl_tid_rdata_valid   (tbl_tid_rdata_valid),
    .tbl_tid_rdata         (tbl_tid_rdata)
  );

  // DISPATCH
  tsu_dispatch #(
    .DSP_CREDITS (DSP_CREDITS)
  ) u_dispatch (
    .clk                  (clk),
    .rst                  (rst),
    .dispatch_en          (dispatch_en),
    .pick_valid           (pick_valid),
    .pick_slot            (pick_slot),
    .pick_ready           (pick_ready),
    .count_valid          (count_valid),
    .count_slot           (count_slot),
    .wake_load_valid      (wake_load_valid),
    .wake_load_count      (wake_load_count),
    .wake_load_task_id    (wake_load_task_id),
    .load_take            (load_take),
    .tbl_tid_valid        (tbl_tid_valid),
    .tbl_tid_slot         (tbl_tid_slot),
    .tbl_tid_ready        (tbl_tid_ready),
    .tbl_tid_rdata_valid  (tbl_tid_rdata_valid),
    .tbl_tid_rdata        (tbl_tid_rdata),
    .unsent_valid         (unsent_valid),
    .unsent_slot          (unsent_slot),
    .dispatch_valid       (dispatch_valid),
    .dispatch_slot        (dispatch_slot),
    .dsp_valid            (dsp_valid),
    .dsp_data             (dsp_data),
    .dsp_credit           (dsp_credit),
    .credits              (credits)
  );

  // AHB-LITE PORT
  tsu_ahb u_ahb (
    .hclk             (hclk),
    .rst              (fabric_rst),
    .core_rst         (core_rst_hclk),
    .core_link_rst    (core_link_rst),
    .fabric_link_rst  (fabric_link_rst),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .req              (req),
    .req_write        (req_write),
    .req_offset       (req_offset),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata)
  );

  // REGISTERS
  tsu_csr #(
    .VERSIONS (VERSIONS)
  ) u_csr (
    .clk              (clk),
    .rst              (rst),
    .fabric_link_rst  (fabric_link_rst),
    .core_link_rst    (core_link_rst),
    .req              (req),
    .req_write        (req_write),
    .req_offset       (req_offset),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .intake_en        (intake_en),
    .dispatch_en      (dispatch_en),
    .clearing         (clearing),
    .idle             (status_idle),
    .in_flight        (in_flight),
    .credits          (credits),
    .pool_free        (pool_free),
    .intake_taken     (intake_taken),
    .merged_count     (merged_count),
    .dsp_sent         (dsp_valid),
    .tasks_done       (tasks_done),
    .drop_valid       (drop_valid),
    .drop_reason      (drop_reason),
    .drop_tag         (drop_tag),
    .evictions        (evictions)
  );

  // SCAN
  // The chains are stitched in the layout flow, which drives these outputs.
  assign scan_out = '0;

endmodule
