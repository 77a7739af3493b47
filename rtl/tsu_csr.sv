// Control, status and counter registers in the core clock domain.
module tsu_csr #(
  parameter int VERSIONS = 1024
) (
  input  logic        clk,
  input  logic        rst,

  // CROSSING
  input  logic        fabric_link_rst,  // fabric side of the crossing in reset, hclk domain
  output logic        core_link_rst,    // core side of the crossing in reset
  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_offset,
  input  logic [1:0]  req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,

  // CONTROL
  output logic        intake_en,
  output logic        dispatch_en,

  // STATUS
  input  logic        clearing,
  input  logic        idle,
  input  logic [9:0]  in_flight,
  input  logic [3:0]  credits,
  input  logic [10:0] pool_free,

  // EVENTS
  input  logic        intake_taken,
  input  logic [1:0]  merged_count,
  input  logic        dsp_sent,
  input  logic        tasks_done,
  input  logic        drop_valid,
  input  logic [1:0]  drop_reason,
  input  logic [11:0] drop_tag,
  input  logic [3:0]  evictions
);

  localparam logic [31:0] ID_VALUE = 32'h5453_5541;

  logic        fabric_in_reset;
  logic        link_clear;
  logic        req_seen;
  logic        access;
  logic        write;
  logic [31:0] read_data;

  logic        taken_q;
  logic [1:0]  merged_q;
  logic        sent_q;
  logic        done_q;
  logic        drop_q;
  logic [1:0]  reason_q;
  logic [11:0] tag_q;
  logic [2:0]  evicted_q;

  logic [31:0] tasks_in;
  logic [31:0] tasks_out;
  logic [31:0] tasks_completed;
  logic [31:0] ops_merged;
  logic [31:0] cpl_stale;
  logic [31:0] cpl_early;
  logic [31:0] cpl_dup;
  logic [31:0] evicted;
  logic        log_valid;
  logic [1:0]  log_reason;
  logic [11:0] log_tag;

  // CROSSING RESET
  // The core side holds its own crossing reset until the fabric side has
  // answered it, so a short rst_n pulse still reaches the hclk side and no
  // request from before the reset is served after it.
  tsu_sync u_fabric_link_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (fabric_link_rst),
    .q   (fabric_in_reset)
  );

  always_ff @(posedge clk) begin
    core_link_rst <= rst | (core_link_rst & !fabric_in_reset);
  end

  assign link_clear = rst | core_link_rst | fabric_in_reset;

  // REQUEST SYNCHRONIZER
  tsu_sync u_req_sync (
    .clk (clk),
    .rst (link_clear),
    .d   (req),
    .q   (req_seen)
  );

  // HANDSHAKE
  assign access = req_seen & !ack & !link_clear;
  assign write = access & req_write;

  always_ff @(posedge clk) begin
    if (link_clear) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= read_data;
    end
  end

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_q <= 1'b0;
      merged_q <= '0;
      sent_q <= 1'b0;
      done_q <= 1'b0;
      drop_q <= 1'b0;
      evicted_q <= '0;
    end else begin
      taken_q <= intake_taken;
      merged_q <= merged_count;
      sent_q <= dsp_sent;
      done_q <= tasks_done;
      drop_q <= drop_valid;
      evicted_q <= 3'(evictions[0]) + 3'(evictions[1]) + 3'(evictions[2]) + 3'(evictions[3]);
    end
  end

  always_ff @(posedge clk) begin
    reason_q <= drop_reason;
    tag_q <= drop_tag;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tasks_in <= '0;
      tasks_out <= '0;
      tasks_completed <= '0;
      ops_merged <= '0;
      cpl_stale <= '0;
      cpl_early <= '0;
      cpl_dup <= '0;
      evicted <= '0;
    end else begin
      tasks_in <= tasks_in + 32'(taken_q);
      tasks_out <= tasks_out + 32'(sent_q);
      tasks_completed <= tasks_completed + 32'(done_q);
      ops_merged <= ops_merged + 32'(merged_q);
      cpl_stale <= cpl_stale + 32'(drop_q & (reason_q == 2'd1));
      cpl_early <= cpl_early + 32'(drop_q & (reason_q == 2'd2));
      cpl_dup <= cpl_dup + 32'(drop_q & (reason_q == 2'd3));
      evicted <= evicted + 32'(evicted_q);
    end
  end

  // CONTROL AND ERROR LOG
  // A drop in the cycle of the clearing write is logged, because it came
  // after the write took effect.
  always_ff @(posedge clk) begin
    if (rst) begin
      intake_en <= 1'b1;
      dispatch_en <= 1'b1;
      log_valid <= 1'b0;
      log_reason <= '0;
      log_tag <= '0;
    end else begin
      if (write & (req_offset == 10'h001)) begin
        intake_en <= req_wdata[0];
        dispatch_en <= req_wdata[1];
      end

      if (drop_q & (!log_valid | (write & (req_offset == 10'h00b)))) begin
        log_valid <= 1'b1;
        log_reason <= reason_q;
        log_tag <= tag_q;
      end else if (write & (req_offset == 10'h00b)) begin
        log_valid <= 1'b0;
        log_reason <= '0;
        log_tag <= '0;
      end
    end
  end

  // READ SELECT
  always_comb begin
    case (req_offset)
      10'h000: read_data = ID_VALUE;
      10'h001: read_data = {30'b0, dispatch_en, intake_en};
      10'h002: read_data = {30'b0, idle, clearing};
      10'h003: read_data = {28'b0, credits};
      10'h004: read_data = tasks_in;
      10'h005: read_data = tasks_out;
      10'h006: read_data = tasks_completed;
      10'h007: read_data = ops_merged;
      10'h008: read_data = cpl_stale;
      10'h009: read_data = cpl_early;
      10'h00a: read_data = cpl_dup;
      10'h00b: read_data = {log_valid, 13'b0, log_reason, 4'b0, log_tag};
      10'h00c: read_data = {21'b0, pool_free};
      10'h00d: read_data = 32'(VERSIONS);
      10'h00e: read_data = {22'b0, in_flight};
      10'h00f: read_data = evicted;
      default: read_data = '0;
    endcase
  end

endmodule
