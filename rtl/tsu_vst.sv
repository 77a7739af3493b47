// Version state table: four banks, each with its own row macro.
module tsu_vst
  import tsu_pkg::*;
#(
  parameter int VERSIONS = 1024
)
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // ops from the map banks
  input  logic [3:0]                   mop_valid,
  output logic [3:0]                   mop_ready,
  input  logic [3:0]                   mop_kind,
  input  logic [3:0][WIN_W-1:0]        mop_win,
  input  logic [3:0][1:0]              mop_op,
  input  logic [3:0][SLOT_W-1:0]       mop_slot,
  input  logic [3:0][1:0]              mop_mode,
  input  logic [3:0]                   mop_v_valid,
  input  logic [3:0][VER_W-1:0]        mop_v,
  input  logic [3:0]                   mop_n_valid,
  input  logic [3:0][VER_W-1:0]        mop_n,
  input  logic [3:0]                   mop_e_valid,
  input  logic [3:0][VER_W-1:0]        mop_e,
  input  logic [3:0][9:0]              mop_loc,
  input  logic [3:0]                   mop_cleared,

  // release lanes
  input  logic [1:0]                   rel_valid,
  output logic [1:0]                   rel_ready,
  input  logic [1:0][1:0]              rel_bank,
  input  logic [1:0][1:0]              rel_kind,
  input  logic [1:0][VER_W-1:0]        rel_version,
  input  logic [1:0]                   rel_rw,
  input  logic [1:0]                   rel_pred_valid,
  input  logic [1:0][VER_W-1:0]        rel_pred,

  // results and links to the rename window
  output logic [3:0]                   res_valid,
  output logic [3:0][WIN_W-1:0]        res_win,
  output logic [3:0][1:0]              res_op,
  output logic [3:0][ENTRY_W-1:0]      res_entry,
  output logic [3:0]                   res_pushed,
  output logic [3:0]                   link_valid,
  output logic [3:0][WIN_W-1:0]        link_win,
  output logic [3:0][1:0]              link_op,
  output logic [3:0][LINK_W-1:0]       link,

  // wake events
  output logic [3:0]                   wk_valid,
  input  logic [3:0]                   wk_ready,
  output logic [3:0][SLOT_W-1:0]       wk_slot,
  output logic [3:0][1:0]              wk_op,
  output logic [3:0]                   wk_next,

  // clears to the map
  output logic [3:0]                   clr_valid,
  input  logic [3:0]                   clr_ready,
  output logic [3:0][VER_W-1:0]        clr_version,
  output logic [3:0][9:0]              clr_loc,

  // frees to the allocator
  output logic [3:0][1:0]              free_valid,
  output logic [3:0][1:0][VER_W-1:0]   free_version,
  input  logic [3:0]                   free_ready,

  output logic [3:0][VERSIONS/4-1:0]   evictable,
  output logic [3:0][VERSIONS/4-1:0]   current,
  input  logic [3:0][7:0]              full_row,
  output logic [3:0]                   full,
  output logic [3:0]                   crowded,
  output logic [3:0]                   releasing
);

  localparam int VPB = VERSIONS / 4;

  // RELEASE LANE ACCEPT

  // A bank takes ops only while it has room for two, so both lanes may enter
  // one bank in the same cycle.
  logic [3:0] rel_room;

  assign rel_ready[0] = rel_room[rel_bank[0]];
  assign rel_ready[1] = rel_room[rel_bank[1]];

  // BANKS

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0]       rel_push;
    logic [1:0][7:0]  rel_row;
    logic [1:0][7:0]  rel_pred_row;
    logic             sram_ce;
    logic             sram_we;
    logic [7:0]       sram_addr;
    logic [31:0]      sram_wdata;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0]      sram_rdata;   // rows use the low half
    // verilator lint_on UNUSEDSIGNAL

    always_comb begin
      for (int l = 0; l < 2; l++) begin
        rel_push[l] = rel_valid[l] & rel_ready[l] & (rel_bank[l] == 2'(b));
        rel_row[l] = rel_version[l][9:2];
        rel_pred_row[l] = rel_pred[l][9:2];
      end
    end

    tsu_vst_bank #(
      .VPB  (VPB),
      .BANK (b)
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .mop_valid    (mop_valid[b]),
      .mop_ready    (mop_ready[b]),
      .mop_kind     (mop_kind[b]),
      .mop_win      (mop_win[b]),
      .mop_op       (mop_op[b]),
      .mop_slot     (mop_slot[b]),
      .mop_mode     (mop_mode[b]),
      .mop_v_valid  (mop_v_valid[b]),
      .mop_v_row    (mop_v[b][9:2]),
      .mop_n_valid  (mop_n_valid[b]),
      .mop_n_row    (mop_n[b][9:2]),
      .mop_e_valid  (mop_e_valid[b]),
      .mop_e_row    (mop_e[b][9:2]),
      .mop_loc      (mop_loc[b]),
      .mop_cleared  (mop_cleared[b]),
      .rel_push     (rel_push),
      .rel_kind     (rel_kind),
      .rel_row      (rel_row),
      .rel_rw       (rel_rw),
      .rel_pred_valid (rel_pred_valid),
      .rel_pred_row (rel_pred_row),
      .rel_room     (rel_room[b]),
      .res_valid    (res_valid[b]),
      .res_win      (res_win[b]),
      .res_op       (res_op[b]),
      .res_entry    (res_entry[b]),
      .res_pushed   (res_pushed[b]),
      .link_valid   (link_valid[b]),
      .link_win     (link_win[b]),
      .link_op      (link_op[b]),
      .link         (link[b]),
      .wk_valid     (wk_valid[b]),
      .wk_ready     (wk_ready[b]),
      .wk_slot      (wk_slot[b]),
      .wk_op        (wk_op[b]),
      .wk_next      (wk_next[b]),
      .clr_valid    (clr_valid[b]),
      .clr_ready    (clr_ready[b]),
      .clr_version  (clr_version[b]),
      .clr_loc      (clr_loc[b]),
      .free_valid   (free_valid[b]),
      .free_version (free_version[b]),
      .free_ready   (free_ready[b]),
      .evictable    (evictable[b]),
      .current      (current[b]),
      .full_row     (full_row[b]),
      .full         (full[b]),
      .crowded      (crowded[b]),
      .releasing    (releasing[b]),
      .sram_ce      (sram_ce),
      .sram_we      (sram_we),
      .sram_addr    (sram_addr),
      .sram_wdata   (sram_wdata),
      .sram_rdata   (sram_rdata[31:0])
    );

    tsu_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata ({32'b0, sram_wdata}),
      .rdata (sram_rdata)
    );
  end

endmodule
