`timescale 1ps/1ps
module xprop_tb;
  localparam int CLK_PERIOD = 1176;
  localparam int HCLK_PERIOD = 2000;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 700;
  localparam int TASKS = 12;
  // Two synchronizer stages and the output register.
  localparam int RELEASE_EDGES = 3;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic in_valid = 0;
  logic [223:0] in_desc = '0;
  logic cpl_valid = 0;
  logic [11:0] cpl_tag = '0;
  logic dsp_credit = 0;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  wire hready;
  wire in_ready;
  wire cpl_ready;
  wire dsp_valid;
  wire [47:0] dsp_data;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [15:0] scan_out;

  tsu dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .in_valid(in_valid), .in_desc(in_desc), .in_ready(in_ready),
    .cpl_valid(cpl_valid), .cpl_tag(cpl_tag), .cpl_ready(cpl_ready),
    .dsp_valid(dsp_valid), .dsp_data(dsp_data), .dsp_credit(dsp_credit),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hready(hready), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // The bus has one subordinate, so its ready is the TSU's own, kept known for the stimulus.
  assign hready = (hreadyout === 1'b1);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // CONTROL OUTPUT MONITOR
  int clk_edges = -1;
  int hclk_edges = -1;
  int clk_checks = 0;
  int hclk_checks = 0;
  int unknown [5];
  int first_unknown [5];
  string names [5] = '{"in_ready", "cpl_ready", "dsp_valid", "hreadyout", "hresp"};

  initial
    for (int index = 0; index < 5; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end

  task automatic sample(input int index, input logic value, input int edge_count);
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = edge_count;
      unknown[index]++;
    end
  endtask

  always @(posedge clk) begin
    if (clk_edges >= 0)
      clk_edges++;
    if (clk_edges >= RELEASE_EDGES) begin
      #(CLK_PERIOD / 4);
      sample(0, in_ready, clk_edges);
      sample(1, cpl_ready, clk_edges);
      sample(2, dsp_valid, clk_edges);
      clk_checks++;
    end
  end

  always @(posedge hclk) begin
    if (hclk_edges >= 0)
      hclk_edges++;
    if (hclk_edges >= RELEASE_EDGES) begin
      #(HCLK_PERIOD / 4);
      sample(3, hreadyout, hclk_edges);
      sample(4, hresp, hclk_edges);
      hclk_checks++;
    end
  end

  // RESETS
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    clk_edges = 0;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge hclk);
    hresetn = 1;
    hclk_edges = 0;
  end

  // INTAKE
  int taken = 0;

  function automatic logic [43:0] operand(input logic [1:0] mode, input int address);
    return {mode, 42'(address)};
  endfunction

  initial begin
    wait (rst_n);
    for (int task_id = 0; task_id < TASKS; task_id++) begin
      @(negedge clk);
      in_valid = 1;
      in_desc = {48'(task_id), operand(2'd0, 0), operand(2'd1, 'h340 + task_id % 3),
                 operand(2'd1, 'h200 + (task_id + 1) % 4), operand(2'd2, 'h200 + task_id % 4)};
      do @(posedge clk); while (in_ready !== 1'b1);
      taken++;
      @(negedge clk);
      in_valid = 0;
      in_desc = '0;
      repeat (3) @(negedge clk);
    end
  end

  // DISPATCHER AND COMPLETIONS
  int flits = 0;
  int completions = 0;
  logic [11:0] pending [$];

  always @(posedge clk)
    if (rst_n && dsp_valid === 1'b1) begin
      flits++;
      pending.push_back(dsp_data[11:0]);
    end

  initial begin
    wait (rst_n);
    forever begin
      @(negedge clk);
      dsp_credit = 0;
      if (pending.size() > 0) begin
        repeat (4) @(negedge clk);
        dsp_credit = 1;
        cpl_valid = 1;
        cpl_tag = pending.pop_front();
        do @(posedge clk); while (cpl_ready !== 1'b1);
        completions++;
        @(negedge clk);
        dsp_credit = 0;
        cpl_valid = 0;
        cpl_tag = '0;
      end
    end
  end

  // AHB-LITE MANAGER
  int transfers = 0;
  int errors = 0;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    do @(posedge hclk); while (hready !== 1'b1);
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    haddr = '0;
    hsize = '0;
    hwdata = write ? data : '0;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    if (hresp === 1'b1)
      errors++;
    transfers++;
    @(negedge hclk);
    hwdata = '0;
  endtask

  initial begin
    wait (hclk_edges >= RELEASE_EDGES);
    transfer(1, 12'h004, 32'h3, 3'd2);
    transfer(0, 12'h000, 0, 3'd2);
    transfer(0, 12'h008, 0, 3'd2);
    repeat (200) @(negedge hclk);
    transfer(0, 12'h010, 0, 3'd2);
    transfer(0, 12'h006, 0, 3'd2);
    transfer(0, 12'h014, 0, 3'd1);
    transfer(1, 12'h02C, 32'h0, 3'd2);
    transfer(0, 12'h030, 0, 3'd2);
  end

  // SUMMARY
  initial begin
    wait (rst_n);
    wait (clk_edges >= RUN_CYCLES);
    $display("XPROP checks clk %0d hclk %0d", clk_checks, hclk_checks);
    for (int index = 0; index < 5; index++)
      $display("XPROP unknown %s %0d first %0d", names[index], unknown[index], first_unknown[index]);
    $display("XPROP traffic taken %0d flits %0d completions %0d ahb %0d errors %0d", taken, flits, completions,
             transfers, errors);
    $finish;
  end
endmodule
