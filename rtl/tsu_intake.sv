// Descriptor intake with the slot check, operand merge and address hash.
module tsu_intake
  import tsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // descriptor link
  input  logic                       in_valid,
  input  logic [223:0]               in_desc,
  output logic                       in_ready,

  // control and slot state
  input  logic                       intake_en,
  input  logic                       clearing,
  input  logic [511:0]               slot_busy,
  input  logic                       start_valid,      // slot start on its way to wake
  input  logic [SLOT_W-1:0]          start_slot,

  // task to rename
  output logic                       task_valid,
  input  logic                       task_ready,
  output logic [SLOT_W-1:0]          task_slot,
  output logic [TASK_W-1:0]          task_id,
  output logic [3:0][1:0]            task_mode,
  output logic [3:0][1:0]            task_bank,
  output logic [3:0][SET_W-1:0]      task_set,
  output logic [3:0][TAG_W-1:0]      task_tag,

  // counter pulses
  output logic                       intake_taken,
  output logic [1:0]                 merged_count
);

  // DESCRIPTOR FIFO

  logic [1:0]        fifo_count;
  logic [223:0]      fifo_head;
  logic [223:0]      fifo_tail;
  logic              push;
  logic              pop;
  logic [1:0]        fifo_count_next;

  assign push = in_valid & in_ready;

  always_comb begin
    fifo_count_next = fifo_count;
    if (push & !pop) begin
      fifo_count_next = fifo_count + 2'd1;
    end
    if (pop & !push) begin
      fifo_count_next = fifo_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count_next;
    end
  end

  // The head is always entry 0, so the head stage works straight from flops.
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = pop | (push & (fifo_count_next == 2'd1));
  assign tail_load = push & (fifo_count_next == 2'd2);

  tsu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tsu_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    fifo_head <= (fifo_count == 2'd2) ? fifo_tail : in_desc;
  end

  always_ff @(posedge tail_clk) begin
    fifo_tail <= in_desc;
  end

  // Cleared asynchronously by rst, to take no descriptor at the first edge of a core reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= intake_en & !clearing & (fifo_count_next != 2'd2);
    end
  end

  // HEAD FIELDS

  logic              head_valid;
  logic [TASK_W-1:0] head_id;
  logic [SLOT_W-1:0] head_slot;
  logic [1:0]        head_mode [4];
  logic [ADDR_W-1:0] head_addr [4];

  assign head_valid = fifo_count != 2'd0;
  assign head_id = fifo_head[223:176];
  assign head_slot = head_id[SLOT_W-1:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_addr[k] = fifo_head[44*k +: ADDR_W];
      head_mode[k] = fifo_head[44*k+ADDR_W +: 2];
    end
  end

  // SLOT CHECK

  // The task ahead and a start still on its way to wake have not yet marked
  // their slots busy, so they are compared here.
  logic slot_held;

  assign slot_held = slot_busy[head_slot] | (task_valid & (task_slot == head_slot)) | (start_valid & (start_slot == head_slot));

  // OPERAND MERGE

  logic [3:0]      used;
  logic [3:0]      same [4];
  logic [3:0]      duplicate;
  logic [3:0][1:0] merged_mode;
  logic [1:0]      removed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      used[k] = head_mode[k] != 2'd0;
    end

    // same[i][j] is set only for i below j
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        same[i][j] = (j > i) & used[i] & used[j] & (head_addr[i] == head_addr[j]);
      end
    end

    for (int j = 0; j < 4; j++) begin
      duplicate[j] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        duplicate[j] = duplicate[j] | same[i][j];
      end
    end

    for (int i = 0; i < 4; i++) begin
      merged_mode[i] = head_mode[i];
      for (int j = 0; j < 4; j++) begin
        if (same[i][j]) begin
          merged_mode[i] = merged_mode[i] | head_mode[j];
        end
      end
      if (duplicate[i]) begin
        merged_mode[i] = 2'd0;
      end
    end

    removed = 2'd0;
    for (int j = 1; j < 4; j++) begin
      removed = removed + {1'b0, duplicate[j]};
    end
  end

  // ADDRESS HASH

  logic [9:0]             index [4];
  logic [3:0][1:0]        hash_bank;
  logic [3:0][SET_W-1:0]  hash_set;
  logic [3:0][TAG_W-1:0]  hash_tag;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      index[k] = head_addr[k][15:6] ^ head_addr[k][25:16] ^ head_addr[k][35:26] ^ {4'b0, head_addr[k][41:36]};
      hash_bank[k] = index[k][1:0];
      hash_set[k] = index[k][9:2];
      hash_tag[k] = {head_addr[k][41:16], head_addr[k][5:0]};
    end
  end

  // TASK REGISTER

  logic output_free;

  assign output_free = !task_valid | task_ready;
  assign pop = head_valid & !slot_held & output_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      task_valid <= 1'b0;
    end else if (output_free) begin
      task_valid <= pop;
    end
  end

  logic task_clk;

  tsu_clock_gate u_task_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (task_clk)
  );

  always_ff @(posedge task_clk) begin
    task_id <= head_id;
    task_mode <= merged_mode;
    task_bank <= hash_bank;
    task_set <= hash_set;
    task_tag <= hash_tag;
  end

  assign task_slot = task_id[SLOT_W-1:0];

  // COUNTER PULSES

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_taken <= 1'b0;
      merged_count <= 2'd0;
    end else begin
      intake_taken <= push;
      merged_count <= pop ? removed : 2'd0;
    end
  end

endmodule
