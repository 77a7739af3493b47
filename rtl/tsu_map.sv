// Rename map: four independent banks of two way macros each.
module tsu_map
  import tsu_pkg::*;
#(
  parameter int VERSIONS = 1024
)
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // rename lanes
  input  logic [1:0]                 ren_valid,
  output logic [1:0]                 ren_ready,
  input  logic [1:0][1:0]            ren_bank,
  input  logic [1:0][WIN_W-1:0]      ren_win,
  input  logic [1:0][1:0]            ren_op,
  input  logic [1:0][SLOT_W-1:0]     ren_slot,
  input  logic [1:0][1:0]            ren_mode,
  input  logic [1:0][SET_W-1:0]      ren_set,
  input  logic [1:0][TAG_W-1:0]      ren_tag,

  // clear ops from the VST banks
  input  logic [3:0]                 clr_valid,
  input  logic [3:0][VER_W-1:0]      clr_version,
  input  logic [3:0][9:0]            clr_loc,
  output logic [3:0]                 clr_ready,

  // version grants and eviction state
  input  logic [3:0]                 alloc_grant_valid,
  input  logic [3:0][VER_W-1:0]      alloc_grant_version,
  output logic [3:0]                 alloc_take,
  input  logic [3:0][VERSIONS/4-1:0] evictable,
  input  logic [3:0][VERSIONS/4-1:0] current,
  output logic [3:0][7:0]            full_row,
  input  logic [3:0]                 full,
  input  logic [3:0]                 crowded,

  // ops to the VST rename ports
  output logic [3:0]                 mop_valid,
  input  logic [3:0]                 mop_ready,
  output logic [3:0]                 mop_kind,
  output logic [3:0][WIN_W-1:0]      mop_win,
  output logic [3:0][1:0]            mop_op,
  output logic [3:0][SLOT_W-1:0]     mop_slot,
  output logic [3:0][1:0]            mop_mode,
  output logic [3:0]                 mop_v_valid,
  output logic [3:0][VER_W-1:0]      mop_v,
  output logic [3:0]                 mop_n_valid,
  output logic [3:0][VER_W-1:0]      mop_n,
  output logic [3:0]                 mop_e_valid,
  output logic [3:0][VER_W-1:0]      mop_e,
  output logic [3:0][9:0]            mop_loc,
  output logic [3:0]                 mop_cleared,

  // status and counter pulses
  output logic                       clearing,
  output logic [3:0]                 evictions
);

  localparam int VPB = VERSIONS / 4;

  // CLEAR AFTER RESET

  logic [SET_W-1:0] clear_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_set <= '0;
      clearing <= 1'b1;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      clearing <= clear_set != 8'hff;
    end
  end

  // LANE ACCEPT

  // Both lanes are taken together, and two lanes into one bank need room for two.
  logic [3:0] room_one;
  logic [3:0] room_two;
  logic       same_bank;
  logic       lane0_room;
  logic       lane1_room;
  logic       accept;

  assign same_bank = ren_valid[0] & ren_valid[1] & (ren_bank[0] == ren_bank[1]);
  assign lane0_room = same_bank ? room_two[ren_bank[0]] : room_one[ren_bank[0]];
  assign lane1_room = same_bank ? room_two[ren_bank[1]] : room_one[ren_bank[1]];
  assign accept = (!ren_valid[0] | lane0_room) & (!ren_valid[1] | lane1_room);
  assign ren_ready = {accept, accept};

  // BANKS

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0]             push_valid;
    logic [1:0]             way_ce;
    logic [1:0]             way_we;
    logic [1:0][SET_W-1:0]  way_addr;
    logic [1:0][42:0]       way_wdata;
    logic [1:0][42:0]       way_rdata;
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0]            macro_rdata [2];   // bits 63:43 of a map entry are zero
    // verilator lint_on UNUSEDSIGNAL

    always_comb begin
      for (int l = 0; l < 2; l++) begin
        push_valid[l] = ren_valid[l] & accept & (ren_bank[l] == 2'(b));
        way_rdata[l] = macro_rdata[l][42:0];
      end
    end

    tsu_map_bank #(
      .VPB (VPB)
    ) u_bank (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .clearing      (clearing),
      .clear_set     (clear_set),
      .push_valid    (push_valid),
      .push_win      (ren_win),
      .push_op       (ren_op),
      .push_slot     (ren_slot),
      .push_mode     (ren_mode),
      .push_set      (ren_set),
      .push_tag      (ren_tag),
      .room_one      (room_one[b]),
      .room_two      (room_two[b]),
      .clr_valid     (clr_valid[b]),
      .clr_version   (clr_version[b]),
      .clr_loc       (clr_loc[b]),
      .clr_ready     (clr_ready[b]),
      .grant_valid   (alloc_grant_valid[b]),
      .grant_version (alloc_grant_version[b]),
      .alloc_take    (alloc_take[b]),
      .evictable     (evictable[b]),
      .current       (current[b]),
      .full_row      (full_row[b]),
      .full          (full[b]),
      .crowded       (crowded[b]),
      .way_ce        (way_ce),
      .way_we        (way_we),
      .way_addr      (way_addr),
      .way_wdata     (way_wdata),
      .way_rdata     (way_rdata),
      .mop_valid     (mop_valid[b]),
      .mop_ready     (mop_ready[b]),
      .mop_kind      (mop_kind[b]),
      .mop_win       (mop_win[b]),
      .mop_op        (mop_op[b]),
      .mop_slot      (mop_slot[b]),
      .mop_mode      (mop_mode[b]),
      .mop_v_valid   (mop_v_valid[b]),
      .mop_v         (mop_v[b]),
      .mop_n_valid   (mop_n_valid[b]),
      .mop_n         (mop_n[b]),
      .mop_e_valid   (mop_e_valid[b]),
      .mop_e         (mop_e[b]),
      .mop_loc       (mop_loc[b]),
      .mop_cleared   (mop_cleared[b]),
      .eviction      (evictions[b])
    );

    tsu_sram_256x64 u_way0 (
      .clk   (clk),
      .ce    (way_ce[0]),
      .we    (way_we[0]),
      .addr  (way_addr[0]),
      .wdata ({21'b0, way_wdata[0]}),
      .rdata (macro_rdata[0])
    );

    tsu_sram_256x64 u_way1 (
      .clk   (clk),
      .ce    (way_ce[1]),
      .we    (way_we[1]),
      .addr  (way_addr[1]),
      .wdata ({21'b0, way_wdata[1]}),
      .rdata (macro_rdata[1])
    );
  end

endmodule
