// AHB-Lite register port in the fabric clock domain.
module tsu_ahb (
  input  logic        hclk,
  input  logic        rst,
  input  logic        core_rst,         // core reset, asserted asynchronously on hclk
  input  logic        core_link_rst,    // core side of the crossing in reset, clk domain
  output logic        fabric_link_rst,  // fabric side of the crossing in reset
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,           // SEQ and NONSEQ are treated alike
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,           // only CTRL takes write data
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_offset,
  output logic [1:0]  req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  logic core_in_reset;
  logic link_clear;
  logic ack_seen;
  logic start;
  logic word;
  logic pending;       // word transfer in its data phase
  logic error_second;  // second cycle of an ERROR response
  logic done;

  // CROSSING RESET
  tsu_sync u_core_link_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_link_rst),
    .q   (core_in_reset)
  );

  assign link_clear = rst | core_rst | core_in_reset;

  always_ff @(posedge hclk) begin
    fabric_link_rst <= link_clear;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  tsu_sync u_ack_sync (
    .clk (hclk),
    .rst (fabric_link_rst),
    .d   (ack),
    .q   (ack_seen)
  );

  // ADDRESS PHASE
  assign start = hsel & hready & htrans[1];
  assign word = (hsize == 3'd2) & (haddr[1:0] == 2'b00);

  // core_rst holds done from the moment rst_n falls, because the core reset undoes an access whose
  // acknowledge is still in the synchronizer. The transfer is made again after the reset.
  assign done = req & ack_seen & !core_rst;

  always_ff @(posedge hclk) begin
    if (start & word & !pending) begin
      req_write <= hwrite;
      req_offset <= haddr[11:2];
    end
  end

  // RESPONSE
  always_ff @(posedge hclk) begin
    if (rst) begin
      pending <= 1'b0;
      error_second <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hrdata <= '0;
      if (error_second) begin
        error_second <= 1'b0;
        hreadyout <= 1'b1;
      end else if (pending) begin
        if (done) begin
          pending <= 1'b0;
          hreadyout <= 1'b1;
          hrdata <= req_write ? '0 : ack_rdata;
        end
      end else if (start & word) begin
        pending <= 1'b1;
        hreadyout <= 1'b0;
        hresp <= 1'b0;
      end else if (start) begin
        error_second <= 1'b1;
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  // REQUEST
  // The request is dropped in the same edge that either reset reaches this
  // side and raised again only after the registered crossing reset has
  // fallen, so the core side never sees a request from before a reset.
  always_ff @(posedge hclk) begin
    if (link_clear) begin
      req <= 1'b0;
    end else if (done) begin
      req <= 1'b0;
    end else if (pending & !req & !ack_seen & !fabric_link_rst) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (pending & !req) begin
      req_wdata <= hwdata[1:0];
    end
  end

endmodule
