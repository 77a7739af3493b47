// Operand and task ID table, split into two halves by slot bit 0.
module tsu_optable
  import tsu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // row write from the rename window
  input  logic                 tbl_wr_valid,
  input  logic [SLOT_W-1:0]    tbl_wr_slot,
  input  logic [159:0]         tbl_wr_row,

  // completion read, whole row
  input  logic                 tbl_cpl_valid,
  input  logic [SLOT_W-1:0]    tbl_cpl_slot,
  output logic                 tbl_cpl_ready,
  output logic                 tbl_cpl_rdata_valid,
  output logic [159:0]         tbl_cpl_rdata,

  // link read, whole row because the link position follows the mode
  input  logic                 tbl_link_valid,
  input  logic [SLOT_W-1:0]    tbl_link_slot,
  output logic                 tbl_link_ready,
  output logic                 tbl_link_rdata_valid,
  output logic [159:0]         tbl_link_rdata,

  // task ID read, columns 0 and 1
  input  logic                 tbl_tid_valid,
  input  logic [SLOT_W-1:0]    tbl_tid_slot,
  output logic                 tbl_tid_ready,
  output logic                 tbl_tid_rdata_valid,
  output logic [63:0]          tbl_tid_rdata
);

  // ARBITRATION
  // Write, completion read, link read, task ID read, in that order, for
  // each half.

  logic cpl_grant;
  logic link_grant;
  logic tid_grant;

  assign tbl_cpl_ready = !(tbl_wr_valid & (tbl_wr_slot[0] == tbl_cpl_slot[0]));

  assign tbl_link_ready = !(tbl_wr_valid & (tbl_wr_slot[0] == tbl_link_slot[0]))
                        & !(tbl_cpl_valid & (tbl_cpl_slot[0] == tbl_link_slot[0]));

  assign tbl_tid_ready = !(tbl_wr_valid & (tbl_wr_slot[0] == tbl_tid_slot[0]))
                       & !(tbl_cpl_valid & (tbl_cpl_slot[0] == tbl_tid_slot[0]))
                       & !(tbl_link_valid & (tbl_link_slot[0] == tbl_tid_slot[0]));

  assign cpl_grant = tbl_cpl_valid & tbl_cpl_ready;
  assign link_grant = tbl_link_valid & tbl_link_ready;
  assign tid_grant = tbl_tid_valid & tbl_tid_ready;

  // HALVES

  logic [1:0][159:0] half_rdata;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       write;
    logic       cpl_read;
    logic       link_read;
    logic       tid_read;
    logic       id_enable;
    logic       operand_enable;
    logic [7:0] row;

    assign write = tbl_wr_valid & (tbl_wr_slot[0] == 1'(h));
    assign cpl_read = cpl_grant & (tbl_cpl_slot[0] == 1'(h));
    assign link_read = link_grant & (tbl_link_slot[0] == 1'(h));
    assign tid_read = tid_grant & (tbl_tid_slot[0] == 1'(h));

    assign operand_enable = write | cpl_read | link_read;
    assign id_enable = operand_enable | tid_read;

    always_comb begin
      if (write) begin
        row = tbl_wr_slot[SLOT_W-1:1];
      end else if (cpl_read) begin
        row = tbl_cpl_slot[SLOT_W-1:1];
      end else if (link_read) begin
        row = tbl_link_slot[SLOT_W-1:1];
      end else begin
        row = tbl_tid_slot[SLOT_W-1:1];
      end
    end

    // Columns 0 and 1 hold the task ID and modes, columns 2 to 4 the
    // operand entries.
    for (genvar c = 0; c < 5; c++) begin : g_column
      tsu_sram_256x32 u_sram (
        .clk   (clk),
        .ce    ((c < 2) ? id_enable : operand_enable),
        .we    (write),
        .addr  (row),
        .wdata (tbl_wr_row[32*c +: 32]),
        .rdata (half_rdata[h][32*c +: 32])
      );
    end
  end

  // READ DATA

  logic cpl_half;
  logic link_half;
  logic tid_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_cpl_rdata_valid <= 1'b0;
      tbl_link_rdata_valid <= 1'b0;
      tbl_tid_rdata_valid <= 1'b0;
    end else begin
      tbl_cpl_rdata_valid <= cpl_grant;
      tbl_link_rdata_valid <= link_grant;
      tbl_tid_rdata_valid <= tid_grant;
    end
  end

  // The half is taken every cycle, because it is only used after a grant.
  always_ff @(posedge clk) begin
    cpl_half <= tbl_cpl_slot[0];
    link_half <= tbl_link_slot[0];
    tid_half <= tbl_tid_slot[0];
  end

  assign tbl_cpl_rdata = half_rdata[cpl_half];
  assign tbl_link_rdata = half_rdata[link_half];
  assign tbl_tid_rdata = half_rdata[tid_half][63:0];

endmodule
