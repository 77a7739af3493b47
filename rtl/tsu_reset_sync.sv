// Reset synchronizer with asynchronous assertion and synchronous release.
module tsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
      rst <= 1'b1;
    end else begin
      first <= 1'b0;
      rst <= first;
    end
  end

endmodule
