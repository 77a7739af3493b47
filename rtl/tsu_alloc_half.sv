// One allocator half: free bitmaps, free queues and grant buffers of two banks.
module tsu_alloc_half
  import tsu_pkg::*;
#(
  parameter int VPB = 256,
  parameter int HALF = 0
)
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // grants, bank 2*HALF on 0
  output logic [1:0]               grant_valid,
  output logic [1:0][VER_W-1:0]    grant_version,
  input  logic [1:0]               grant_take,

  // frees, two a bank per cycle, presented from registers
  input  logic [1:0][1:0]          free_valid,
  input  logic [1:0][1:0][7:0]     free_row,
  output logic [1:0]               free_ready
);

  localparam int WORDS = VPB / 32;
  localparam int QUEUE_DEPTH = 4;

  // Lowest set bit, found per nibble and then across nibbles, so the pick
  // stays a shallow tree.
  function automatic logic [31:0] lowest(input logic [31:0] value);
    logic [7:0] nibble_any;
    logic       nibble_below;
    logic       bit_below;
    for (int n = 0; n < 8; n++) begin
      nibble_any[n] = value[4 * n +: 4] != 4'd0;
    end
    for (int n = 0; n < 8; n++) begin
      nibble_below = 1'b0;
      for (int m = 0; m < n; m++) begin
        nibble_below = nibble_below | nibble_any[m];
      end
      for (int k = 0; k < 4; k++) begin
        bit_below = 1'b0;
        for (int j = 0; j < k; j++) begin
          bit_below = bit_below | value[4 * n + j];
        end
        lowest[4 * n + k] = value[4 * n + k] & !bit_below & !nibble_below;
      end
    end
  endfunction

  // Two or more bits set, in parallel with the lowest one.
  function automatic logic several(input logic [31:0] value);
    logic [7:0] nibble_any;
    logic       nibble_below;
    several = 1'b0;
    for (int n = 0; n < 8; n++) begin
      nibble_any[n] = value[4 * n +: 4] != 4'd0;
      several = several | (value[4 * n +: 4] & (value[4 * n +: 4] - 4'd1)) != 4'd0;
    end
    for (int n = 1; n < 8; n++) begin
      nibble_below = 1'b0;
      for (int m = 0; m < n; m++) begin
        nibble_below = nibble_below | nibble_any[m];
      end
      several = several | nibble_any[n] & nibble_below;
    end
  endfunction

  // FREE QUEUES

  logic [1:0][QUEUE_DEPTH-1:0][7:0] queue_row;
  logic [1:0][2:0]                  queue_count;
  logic [1:0][2:0]                  queue_base;
  logic [1:0]                       queue_pop;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      free_ready[k] = queue_count[k] + {2'b0, free_valid[k][0]} + {2'b0, free_valid[k][1]} <= 3'(QUEUE_DEPTH - 2);
      queue_base[k] = queue_count[k] - {2'b0, queue_pop[k]};
    end
  end

  // Each queue shifts toward entry 0, which is reclaimed.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_pop[k] & (i < QUEUE_DEPTH - 1)) begin
          queue_row[k][i] <= queue_row[k][(i + 1) % QUEUE_DEPTH];
        end
        if (free_valid[k][0] & (queue_base[k] == 3'(i))) begin
          queue_row[k][i] <= free_row[k][0];
        end
        if (free_valid[k][1] & (queue_base[k] + {2'b0, free_valid[k][0]} == 3'(i))) begin
          queue_row[k][i] <= free_row[k][1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst) begin
        queue_count[k] <= '0;
      end else begin
        queue_count[k] <= queue_base[k] + {2'b0, free_valid[k][0]} + {2'b0, free_valid[k][1]};
      end
    end
  end

  // RECLAIM

  logic       reclaim_last;
  logic [1:0] reclaim_want;
  logic       reclaim_valid;
  logic       reclaim_bank;
  logic [7:0] reclaim_row;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      reclaim_want[k] = queue_count[k] != 3'd0;
    end
  end

  assign reclaim_valid = reclaim_want != 2'b00;
  assign reclaim_bank = reclaim_want[1] & (!reclaim_want[0] | !reclaim_last);
  assign reclaim_row = queue_row[reclaim_bank][0];
  assign queue_pop = {reclaim_valid & reclaim_bank, reclaim_valid & !reclaim_bank};

  always_ff @(posedge clk) begin
    if (rst) begin
      reclaim_last <= 1'b0;
    end else if (reclaim_valid) begin
      reclaim_last <= reclaim_bank;
    end
  end

  // PICK

  // Both banks look for their lowest free version in parallel, and the
  // round robin only chooses between the two results.
  logic [1:0][WORDS-1:0]       summary;
  logic [1:0][WORDS-1:0][31:0] bits;
  logic [1:0][1:0]             grant_count;
  logic                        pick_last;
  logic [1:0]                  pick_want;
  logic                        pick_valid;
  logic                        pick_bank;
  logic [1:0][WORDS-1:0]       word_select;
  logic [1:0][31:0]            bit_select;
  logic [1:0]                  word_rest;
  logic [1:0][7:0]             bank_row;
  logic [7:0]                  pick_row;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [31:0] word;
      logic [2:0]  word_index;
      logic [4:0]  bit_index;
      pick_want[k] = (grant_count[k] != 2'd2) & (summary[k] != '0);
      word_select[k] = WORDS'(lowest(32'(summary[k])));
      word = '0;
      word_index = '0;
      for (int w = 0; w < WORDS; w++) begin
        word = word | {32{word_select[k][w]}} & bits[k][w];
        if (word_select[k][w]) begin
          word_index = 3'(w);
        end
      end
      bit_select[k] = lowest(word);
      word_rest[k] = several(word);
      bit_index = '0;
      for (int i = 0; i < 32; i++) begin
        if (bit_select[k][i]) begin
          bit_index = 5'(i);
        end
      end
      bank_row[k] = {word_index, bit_index};
    end
  end

  assign pick_valid = pick_want != 2'b00;
  assign pick_bank = pick_want[1] & (!pick_want[0] | !pick_last);
  assign pick_row = bank_row[pick_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_last <= 1'b0;
    end else if (pick_valid) begin
      pick_last <= pick_bank;
    end
  end

  // BITMAP

  logic [1:0][WORDS-1:0] pick_word;
  logic [1:0][WORDS-1:0] reclaim_word;
  logic [31:0]           reclaim_bit;

  assign reclaim_bit = 32'd1 << reclaim_row[4:0];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int w = 0; w < WORDS; w++) begin
        pick_word[k][w] = pick_valid & (pick_bank == 1'(k)) & word_select[k][w];
        reclaim_word[k][w] = reclaim_valid & (reclaim_bank == 1'(k)) & (reclaim_row[7:5] == 3'(w));
      end
    end
  end

  // A word's flops are clocked only when it is picked from, reclaimed into
  // or reset.
  for (genvar k = 0; k < 2; k++) begin : g_bank
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic        word_clk;
      logic [31:0] word_bits;

      tsu_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | pick_word[k][w] | reclaim_word[k][w]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (rst) begin
          word_bits <= '1;
        end else begin
          word_bits <= word_bits & ~({32{pick_word[k][w]}} & bit_select[k]) | {32{reclaim_word[k][w]}} & reclaim_bit;
        end
      end

      assign bits[k][w] = word_bits;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (rst) begin
          summary[k][w] <= 1'b1;
        end else if (pick_word[k][w]) begin
          summary[k][w] <= word_rest[k] | reclaim_word[k][w];
        end else if (reclaim_word[k][w]) begin
          summary[k][w] <= 1'b1;
        end
      end
    end
  end

  // GRANT BUFFERS

  logic [1:0][1:0][7:0] grant_row;
  logic [1:0][1:0]      grant_base;
  logic [1:0]           grant_pop;
  logic [1:0]           grant_push;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      grant_valid[k] = grant_count[k] != 2'd0;
      grant_pop[k] = grant_take[k] & grant_valid[k];
      grant_push[k] = pick_valid & (pick_bank == 1'(k));
      grant_base[k] = grant_count[k] - {1'b0, grant_pop[k]};
      grant_version[k] = {grant_row[k][0], 2'(2 * HALF + k)};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (grant_pop[k]) begin
        grant_row[k][0] <= grant_row[k][1];
      end
      if (grant_push[k]) begin
        grant_row[k][grant_base[k][0]] <= pick_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst) begin
        grant_count[k] <= '0;
      end else begin
        grant_count[k] <= grant_base[k] + {1'b0, grant_push[k]};
      end
    end
  end

endmodule
