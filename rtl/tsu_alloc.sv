// Free version allocator: two halves of two banks each, and the pool count.
module tsu_alloc
  import tsu_pkg::*;
#(
  parameter int VERSIONS = 1024
)
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // grants to the map banks
  output logic [3:0]                  alloc_grant_valid,
  output logic [3:0][VER_W-1:0]       alloc_grant_version,
  input  logic [3:0]                  alloc_take,

  // frees from the VST banks
  input  logic [3:0][1:0]             free_valid,
  input  logic [3:0][1:0][VER_W-1:0]  free_version,
  output logic [3:0]                  free_ready,

  output logic [10:0]                 pool_free
);

  localparam int VPB = VERSIONS / 4;

  // HALVES

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [1:0][1:0][7:0] free_row;

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        for (int p = 0; p < 2; p++) begin
          free_row[k][p] = free_version[2 * h + k][p][9:2];
        end
      end
    end

    tsu_alloc_half #(
      .VPB  (VPB),
      .HALF (h)
    ) u_half (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .grant_valid   (alloc_grant_valid[2 * h +: 2]),
      .grant_version (alloc_grant_version[2 * h +: 2]),
      .grant_take    (alloc_take[2 * h +: 2]),
      .free_valid    (free_valid[2 * h +: 2]),
      .free_row      (free_row),
      .free_ready    (free_ready[2 * h +: 2])
    );
  end

  // POOL COUNT

  // Takes are counted a cycle late, off the map's grant path.
  logic [3:0] taken;
  logic [2:0] taken_count;
  logic [3:0] freed_count;

  assign taken_count = 3'(taken[0]) + 3'(taken[1]) + 3'(taken[2]) + 3'(taken[3]);
  assign freed_count = 4'(free_valid[0][0]) + 4'(free_valid[0][1]) + 4'(free_valid[1][0]) + 4'(free_valid[1][1])
                     + 4'(free_valid[2][0]) + 4'(free_valid[2][1]) + 4'(free_valid[3][0]) + 4'(free_valid[3][1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
      pool_free <= 11'(VERSIONS);
    end else begin
      taken <= alloc_take & alloc_grant_valid;
      pool_free <= pool_free + 11'(freed_count) - 11'(taken_count);
    end
  end

endmodule
