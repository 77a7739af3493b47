`timescale 1ns/1ps

module tsu_tb;

  localparam int DSP_CREDITS = 8;
  localparam int SLOTS = 512;
  localparam int CORES = 16;
  localparam int MAX_TASKS = 8192;
  localparam int SCRIPT_BASE = 'h2000;
  localparam int SUMMARY = 'h3FFF;
  localparam real HCLK_NS = 2.0;
  localparam real WATCHDOG_NS = 150000.0;
  localparam int NONE = 'hFFFF;
  localparam real SKEW = 0.1;  // ns after each edge, so that no flop sees an input change at its own edge

  // Revision B's case files carry the pool counts of its own release rule.
`ifdef TSU_REVISION_B
  localparam string CASES = "tests/cases/revb/";
`else
  localparam string CASES = "tests/cases/";
`endif

  // task states
  localparam int OFFERED = 0;
  localparam int TAKEN = 1;
  localparam int SENT = 2;
  localparam int DONE = 3;
  localparam int SKIPPED = 4;
  localparam int DROPPED = 5;

  // completion outcomes
  localparam int VALID = 0;
  localparam int STALE = 1;
  localparam int EARLY = 2;
  localparam int DUPLICATE = 3;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CREDITS = 12'h00C;
  localparam logic [11:0] REG_TASKS_IN = 12'h010;
  localparam logic [11:0] REG_TASKS_OUT = 12'h014;
  localparam logic [11:0] REG_TASKS_DONE = 12'h018;
  localparam logic [11:0] REG_OPS_MERGED = 12'h01C;
  localparam logic [11:0] REG_CPL_STALE = 12'h020;
  localparam logic [11:0] REG_CPL_EARLY = 12'h024;
  localparam logic [11:0] REG_CPL_DUP = 12'h028;
  localparam logic [11:0] REG_ERR_LOG = 12'h02C;
  localparam logic [11:0] REG_POOL_FREE = 12'h030;
  localparam logic [11:0] REG_VERSIONS = 12'h034;
  localparam logic [11:0] REG_IN_FLIGHT = 12'h038;
  localparam logic [11:0] REG_EVICTIONS = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h5453_5541;

  // script operations, as model/gen_cases.py writes them
  localparam int OP_END = 0;
  localparam int OP_OFFER = 1;
  localparam int OP_WAIT_TAKEN = 2;
  localparam int OP_WAIT_DSP = 3;
  localparam int OP_WAIT_HELD = 4;
  localparam int OP_CYCLES = 5;
  localparam int OP_QUIET = 6;
  localparam int OP_OPEN = 7;
  localparam int OP_CLOSE = 8;
  localparam int OP_PUSH = 9;
  localparam int OP_CREDITS = 10;
  localparam int OP_CPL = 11;
  localparam int OP_READ = 12;
  localparam int OP_WRITE = 13;
  localparam int OP_DRAIN = 14;
  localparam int OP_CHECK_COUNTS = 15;
  localparam int OP_NOT_DSP = 16;
  localparam int OP_RATE = 17;
  localparam int OP_INTAKE_MODE = 18;
  localparam int OP_CPL_MODE = 19;
  localparam int OP_PAIR = 20;
  localparam int OP_LATENCY = 21;
  localparam int OP_RESET_CORE = 22;
  localparam int OP_RESET_FABRIC = 23;
  localparam int OP_POLL = 24;
  localparam int OP_AHB_SUITE = 25;
  localparam int OP_NO_TAKE = 26;
  localparam int OP_NO_DSP = 27;
  localparam int OP_CREDIT_PULSE = 28;
  localparam int OP_SWEEP_CHECK = 29;
  localparam int OP_FILL = 30;
  localparam int OP_PACE = 31;
  localparam int OP_CREDIT_CPL = 32;
  localparam int OP_PUSH_CPL = 33;
  localparam int OP_TAKE_CPL = 34;
  localparam int OP_IDLE_POOL = 35;

  // READ flags
  localparam int POOL_RELATIVE = 1;
  localparam int POOL_EMPTY = 2;
  localparam int SINCE_MARK = 4;  // value less the one read at the last MARK step
  localparam int MARK = 8;

  // PORTS
  logic clk;
  logic rst_n;
  logic in_valid;
  logic [223:0] in_desc;
  wire in_ready;
  logic cpl_valid;
  logic [11:0] cpl_tag;
  wire cpl_ready;
  wire dsp_valid;
  wire [47:0] dsp_data;
  logic dsp_credit;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic hready_low;  // another subordinate holds the bus
  assign hready = hreadyout & ~hready_low;

  tsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_desc(in_desc),
    .in_ready(in_ready),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .cpl_ready(cpl_ready),
    .dsp_valid(dsp_valid),
    .dsp_data(dsp_data),
    .dsp_credit(dsp_credit),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETUP
  string test_name;
  real clk_ns;
  real clk_pause_ns;  // added once to a low phase of clk
  logic [319:0] cases [0:16383];
  int task_count;
  int merged_total;
  int versions;
  int index_of [logic [47:0]];
  logic [31:0] marked [int];

  // SCOREBOARD
  int state [MAX_TASKS];
  longint take_cycle [MAX_TASKS];
  longint cpl_cycle [MAX_TASKS];
  bit held_flag [MAX_TASKS];
  int slot_task [SLOTS];  // oldest task holding the slot, or the last one to hold it
  int slot_next [SLOTS];  // descriptor taken while the slot was held
  int slot_busy [SLOTS];
  int slots_in_flight;
  int slot_waiters [$];  // descriptors taken while their slot was held
  int slot_waiter_holder [$];
  int slot_waiter_mark [$];

  longint cycle;
  longint last_event;
  int reset_low;
  int since_release;
  bit judge_clk;
  int in_ready_rise;
  int cpl_ready_rise;

  int n_taken;
  int n_sent;
  int n_done;
  int n_merged;
  int n_stale;
  int n_early;
  int n_dup;
  logic [31:0] err_log_expected;
  int outstanding;
  logic [1:0] ctrl_now;
  bit ctrl_changing;
  int core_resets;

  // counter history for reads of moving counters
  int history [5][16];

  // latency and rate
  bit latency_on;
  int intake_latency_max;
  int wake_latency_max;
  int intake_samples;
  int wake_samples;
  int intake_worst;
  int wake_worst;
  bit sweep_seen [int];
  real rate_lowest;
  int rate_samples;

  // INTAKE DRIVER
  int in_limit;
  int in_next;
  int in_current;
  int skip_from;
  int skip_to;
  int in_bubble;

  // CLUSTER MODEL
  int dispatch_queue [$];
  int done_queue [$];
  int held_queue [$];
  int core_task [CORES];
  int core_left [CORES];
  bit credit_hold;
  int extra_credits;
  bit group_open [16];
  bit push_request;
  int push_index;
  int cpl_bubble;
  int cpl_current;
  bit inject_request;
  bit inject_after_reset;
  logic [11:0] inject_tag;
  int inject_class;

  // AHB STATE
  bit ahb_lock;
  bit poll_on;
  bit poll_busy;
  bit judge_hclk;
  int hreset_low;
  bit data_phase;
  bit data_write;
  bit data_supported;
  logic [11:0] data_addr;
  int data_cycles;
  int data_waits;

  // FAILURE
  bit failed;

  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s: %s (time %0.3f ns, clk cycle %0d)", test_name, message, $realtime, cycle);
    failed = 1;
    $finish;
  endtask

  // RECORD FIELDS
  function automatic logic [223:0] descriptor_of(input int index);
    return cases[index][223:0];
  endfunction

  function automatic logic [47:0] id_of(input int index);
    return cases[index][223:176];
  endfunction

  function automatic int producer_of(input int index, input int position);
    return int'(cases[index][224 + 16 * position +: 16]);
  endfunction

  function automatic int previous_of(input int index);
    return int'(cases[index][303:288]);
  endfunction

  function automatic int exec_of(input int index);
    return int'(cases[index][311:304]);
  endfunction

  function automatic int group_of(input int index);
    return int'(cases[index][315:312]);
  endfunction

  function automatic int merged_of(input int index);
    return int'(cases[index][317:316]);
  endfunction

  function automatic logic [319:0] step_of(input int pc);
    return cases[SCRIPT_BASE + pc];
  endfunction

  // SLOT VIEW
  function automatic int classify(input logic [11:0] tag);
    int owner;
    logic [47:0] id;
    owner = slot_task[tag[8:0]];
    if (owner < 0 || state[owner] == DONE || state[owner] == DROPPED) return DUPLICATE;
    if (state[owner] == TAKEN) return EARLY;
    id = id_of(owner);
    if (id[11:9] != tag[11:9]) return STALE;
    return VALID;
  endfunction

  function automatic int quiet_cluster();
    int busy;
    busy = done_queue.size() + (cpl_valid ? 1 : 0) + (push_request ? 1 : 0) + (inject_request ? 1 : 0);
    for (int core = 0; core < CORES; core++) busy += core_task[core] >= 0 ? 1 : 0;
    if (!credit_hold) busy += dispatch_queue.size();
    return busy;
  endfunction

  // CORE RESET OF THE BENCH STATE
  task automatic drop_core_state();
    for (int index = 0; index < MAX_TASKS; index++) begin
      if (state[index] == TAKEN || state[index] == SENT) state[index] = DROPPED;
      held_flag[index] = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_task[slot] = -1;
      slot_next[slot] = -1;
      slot_busy[slot] = 0;
    end
    slots_in_flight = 0;
    slot_waiters.delete();
    slot_waiter_holder.delete();
    slot_waiter_mark.delete();
    dispatch_queue.delete();
    done_queue.delete();
    held_queue.delete();
    for (int core = 0; core < CORES; core++) begin
      core_task[core] = -1;
      core_left[core] = 0;
    end
    n_taken = 0;
    n_sent = 0;
    n_done = 0;
    n_merged = 0;
    n_stale = 0;
    n_early = 0;
    n_dup = 0;
    err_log_expected = 0;
    outstanding = 0;
    ctrl_now = 2'b11;
    cpl_current = -1;
    push_request = 0;
  endtask

  // CLK DOMAIN MONITORS
  task automatic slot_release(input int index);
    int slot;
    slot = int'(id_of(index) & 48'h1FF);
    slot_busy[slot]--;
    if (slot_busy[slot] == 0) slots_in_flight--;
    if (slot_next[slot] >= 0) begin
      slot_task[slot] = slot_next[slot];
      slot_next[slot] = -1;
    end
  endtask

  task automatic on_take();
    int index;
    int slot;
    index = in_current;
    if (index < 0) fail("in_valid high with no descriptor offered");
    if (!ctrl_changing && !ctrl_now[0]) fail($sformatf("task %0d taken while CTRL.INTAKE_EN is 0", index));
    slot = int'(id_of(index) & 48'h1FF);
    // The two-entry intake FIFO takes one more descriptor behind one that waits for its slot.
    while (slot_waiters.size() > 0 && state[slot_waiter_holder[0]] == DONE) begin
      void'(slot_waiters.pop_front());
      void'(slot_waiter_holder.pop_front());
      void'(slot_waiter_mark.pop_front());
    end
    if (slot_waiters.size() > 0 && n_taken - slot_waiter_mark[0] >= 1)
      fail($sformatf("task %0d taken while task %0d waits for task %0d to leave its slot and the intake FIFO is full",
                     index, slot_waiters[0], slot_waiter_holder[0]));
    if (slot_busy[slot] > 0) begin
      slot_waiters.push_back(index);
      slot_waiter_holder.push_back(slot_task[slot]);
      slot_waiter_mark.push_back(n_taken + 1);
    end
    state[index] = TAKEN;
    take_cycle[index] = cycle;
    if (slot_busy[slot] == 0) slot_task[slot] = index;
    else slot_next[slot] = index;
    if (slot_busy[slot] == 0) slots_in_flight++;
    slot_busy[slot]++;
    n_taken++;
    n_merged += merged_of(index);
    in_current = -1;
    last_event = cycle;
  endtask

  task automatic on_flit();
    int index;
    int producer;
    int previous;
    longint last_input;
    if (!index_of.exists(dsp_data)) fail($sformatf("flit %h is no task of this run", dsp_data));
    index = index_of[dsp_data];
    if (state[index] != TAKEN)
      fail($sformatf("task %0d (id %h) dispatched in state %0d, expected taken and not yet dispatched",
                     index, dsp_data, state[index]));
    if (outstanding >= DSP_CREDITS) fail($sformatf("flit for task %0d sent with no credit left", index));
    if (!ctrl_changing && !ctrl_now[1]) fail($sformatf("task %0d dispatched while CTRL.DISPATCH_EN is 0", index));
    last_input = -1;
    for (int position = 0; position < 4; position++) begin
      producer = producer_of(index, position);
      if (producer != NONE) begin
        if (state[producer] != DONE || cpl_cycle[producer] >= cycle)
          fail($sformatf("task %0d dispatched before the completion of its producer %0d (operand %0d)",
                         index, producer, position));
        if (cpl_cycle[producer] > last_input) last_input = cpl_cycle[producer];
      end
    end
    previous = previous_of(index);
    if (previous != NONE && state[previous] != SKIPPED && state[previous] != DROPPED && state[previous] != DONE)
      fail($sformatf("task %0d dispatched while task %0d still holds slot %0d", index, previous,
                     int'(dsp_data[8:0])));
    state[index] = SENT;
    n_sent++;
    outstanding++;
    dispatch_queue.push_back(index);
    last_event = cycle;
    if (latency_on) begin
      if (last_input < take_cycle[index]) begin
        $display("latency: task %0d offered %0d cycles after its intake", index, cycle - take_cycle[index]);
        intake_samples++;
        if (cycle - take_cycle[index] > intake_latency_max) begin
          intake_latency_max = int'(cycle - take_cycle[index]);
          intake_worst = index;
        end
      end else begin
        $display("latency: task %0d offered %0d cycles after its last input completed", index, cycle - last_input);
        wake_samples++;
        if (cycle - last_input > wake_latency_max) begin
          wake_latency_max = int'(cycle - last_input);
          wake_worst = index;
        end
      end
    end
  endtask

  task automatic on_completion();
    int outcome;
    int index;
    if (cpl_current >= 0) begin
      index = cpl_current;
      if (state[index] != SENT) fail($sformatf("bench completed task %0d in state %0d", index, state[index]));
      if (classify(cpl_tag) != VALID) fail($sformatf("completion of task %0d would not be valid", index));
      state[index] = DONE;
      cpl_cycle[index] = cycle;
      n_done++;
      slot_release(index);
      cpl_current = -1;
    end else begin
      outcome = classify(cpl_tag);
      if (outcome == VALID) fail($sformatf("injected completion %h would complete its task", cpl_tag));
      if (inject_class < 0)
        $display("completion %h taken %0d cycles after the last flit (%h), class %0d", cpl_tag, cycle - flit_cycle,
                 history_flit, outcome);
      if (inject_class >= 0 && outcome != inject_class)
        fail($sformatf("injected completion %h is %0d on the bench's slot view, the case file says %0d",
                       cpl_tag, outcome, inject_class));
      case (outcome)
        STALE: n_stale++;
        EARLY: n_early++;
        default: n_dup++;
      endcase
      if (!err_log_expected[31]) err_log_expected = {1'b1, 13'd0, 2'(outcome), 4'd0, cpl_tag};
      inject_request = 0;
      inject_after_reset = 0;
      inject_cycle = cycle;
    end
    last_event = cycle;
  endtask

  // CLUSTER STEP
  task automatic cluster_step();
    int index;
    int group;
    bit credit;

    if (push_request) begin
      for (int position = 0; position < held_queue.size(); position++) begin
        if (held_queue[position] == push_index) begin
          held_queue.delete(position);
          done_queue.push_front(push_index);
          push_request = 0;
          break;
        end
      end
    end
    for (int position = held_queue.size() - 1; position >= 0; position--) begin
      group = group_of(held_queue[position]);
      if (group_open[group]) begin
        done_queue.push_back(held_queue[position]);
        held_queue.delete(position);
      end
    end

    for (int core = 0; core < CORES; core++) begin
      if (core_task[core] >= 0) begin
        core_left[core]--;
        if (core_left[core] <= 0) begin
          index = core_task[core];
          core_task[core] = -1;
          held_flag[index] = 1;
          if (group_open[group_of(index)]) done_queue.push_back(index);
          else held_queue.push_back(index);
        end
      end
    end

    credit = 0;
    if (!credit_hold && dispatch_queue.size() > 0) begin
      for (int core = 0; core < CORES; core++) begin
        if (core_task[core] < 0) begin
          core_task[core] = dispatch_queue.pop_front();
          core_left[core] = exec_of(core_task[core]);
          credit = 1;
          break;
        end
      end
    end
    if (!credit && extra_credits > 0) begin
      credit = 1;
      extra_credits--;
    end
    dsp_credit <= #(SKEW) credit;
  endtask

  task automatic drive_completion(input bit taken);
    if (!rst_n) begin
      cpl_valid <= #(SKEW) 0;
      cpl_tag <= #(SKEW) 12'($urandom);
      return;
    end
    if (cpl_valid && !taken) return;
    if (rst_n && inject_request && (!inject_after_reset || since_release >= 1)) begin
      cpl_valid <= #(SKEW) 1;
      cpl_tag <= #(SKEW) inject_tag;
      cpl_current = -1;
    end else if (rst_n && done_queue.size() > 0 && $urandom_range(99) >= cpl_bubble) begin
      cpl_current = done_queue.pop_front();
      cpl_valid <= #(SKEW) 1;
      cpl_tag <= #(SKEW) 12'(id_of(cpl_current));
    end else begin
      cpl_valid <= #(SKEW) 0;
      cpl_tag <= #(SKEW) 12'($urandom);
    end
  endtask

  task automatic drive_intake(input bit taken);
    if (in_valid && !taken && in_current >= 0) return;
    while (in_next == skip_from && skip_from < skip_to) begin
      for (int index = skip_from; index < skip_to; index++) state[index] = SKIPPED;
      in_next = skip_to;
    end
    if (in_next < in_limit && in_next < task_count && $urandom_range(99) >= in_bubble) begin
      in_current = in_next;
      in_next++;
      in_valid <= #(SKEW) 1;
      in_desc <= #(SKEW) descriptor_of(in_current);
    end else begin
      in_valid <= #(SKEW) 0;
      in_desc <= #(SKEW) {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  logic [47:0] history_flit;
  longint flit_cycle;
  longint inject_cycle;

  always @(posedge clk) begin : clk_side
    bit took;
    bit completed;
    cycle++;
    took = 0;
    completed = 0;

    // reset and map clear
    if (!rst_n) begin
      if (reset_low < 1000) reset_low++;
      if (reset_low >= 3) judge_clk = 1;
      since_release = 0;
      in_ready_rise = 0;
      cpl_ready_rise = 0;
      drop_core_state();
    end else begin
      reset_low = 0;
      if (since_release < 1000000) since_release++;
    end

    if (judge_clk) begin
      if (!rst_n) begin
        if (in_ready) fail($sformatf("in_ready high at clk edge %0d of the core reset", reset_low));
        if (cpl_ready) fail($sformatf("cpl_ready high at clk edge %0d of the core reset", reset_low));
        if (dsp_valid) fail($sformatf("dsp_valid high at clk edge %0d of the core reset", reset_low));
      end else if (since_release <= 256) begin
        if (in_ready) fail($sformatf("in_ready high %0d cycles after rst_n was released", since_release));
        if (cpl_ready) fail($sformatf("cpl_ready high %0d cycles after rst_n was released", since_release));
        if (dsp_valid) fail("dsp_valid high during the map clear");
      end
      if (rst_n && in_ready && in_ready_rise == 0) in_ready_rise = since_release;
      if (rst_n && cpl_ready && cpl_ready_rise == 0) cpl_ready_rise = since_release;
      if (rst_n && since_release == 300 && (in_ready_rise == 0 || cpl_ready_rise == 0))
        fail("in_ready or cpl_ready still low 300 cycles after rst_n was released");
      if (rst_n && since_release == 257 && dsp_data != 0) fail($sformatf("dsp_data %h after reset", dsp_data));
    end

    if (rst_n && judge_clk) begin
      if (in_valid && in_ready) begin
        on_take();
        took = 1;
      end
      if (dsp_valid) on_flit();
      else if (dsp_data != history_flit) fail($sformatf("dsp_data moved from %h to %h between flits", history_flit, dsp_data));
      if (dsp_valid) begin
        history_flit = dsp_data;
        flit_cycle = cycle;
      end
      if (dsp_credit) begin
        if (outstanding > 0) outstanding--;
        last_event = cycle;
      end
      if (cpl_valid && cpl_ready) begin
        on_completion();
        completed = 1;
      end
    end
    if (!rst_n) history_flit = 0;

    if (rst_n) cluster_step();
    else dsp_credit <= #(SKEW) 0;
    drive_completion(completed);
    drive_intake(took);

    history[0][cycle % 16] = n_taken;
    history[1][cycle % 16] = n_sent;
    history[2][cycle % 16] = n_done;
    history[3][cycle % 16] = n_merged;
    history[4][cycle % 16] = n_dup;
  end

  // HCLK DOMAIN MONITOR
  always @(posedge hclk) begin : hclk_side
    if (!hresetn) begin
      if (hreset_low < 1000) hreset_low++;
      if (hreset_low >= 3) judge_hclk = 1;
      data_phase = 0;
    end else begin
      hreset_low = 0;
      if (judge_hclk) begin
        if (hrdata != 0 && !(data_phase && !data_write && data_supported && hreadyout && !hresp))
          fail($sformatf("hrdata %h outside a completing read", hrdata));
        if (!data_phase && (!hreadyout || hresp))
          fail($sformatf("hreadyout %0d hresp %0d with no transfer in its data phase", hreadyout, hresp));
        if (data_phase) begin
          data_cycles++;
          if (!data_supported) begin
            if (data_cycles == 1 && !(hresp && !hreadyout)) fail("first ERROR cycle is not hresp 1 with hreadyout 0");
            if (data_cycles == 2 && !(hresp && hreadyout)) fail("second ERROR cycle is not hresp 1 with hreadyout 1");
          end else begin
            if (hresp) fail($sformatf("ERROR response to a word transfer at %h", data_addr));
            if (rst_n) data_waits++;
            if (data_waits > 64) fail($sformatf("transfer at %h waits over 64 hclk cycles", data_addr));
          end
        end
      end
      if (hready) begin
        data_phase = hsel && htrans[1];
        data_write = hwrite;
        data_addr = haddr;
        data_supported = hsize == 3'd2 && haddr[1:0] == 2'd0;
        data_cycles = 0;
        data_waits = 0;
      end
    end
  end

  // AHB MANAGER
  logic [11:0] burst_addr [8];
  logic [31:0] burst_data [8];
  logic [2:0] burst_size [8];
  bit burst_write [8];
  logic [31:0] burst_rdata [8];
  bit burst_error [8];
  bit burst_aborted;

  task automatic drive_address(input int op);
    hsel <= #(SKEW) 1;
    htrans <= #(SKEW) 2'b10;
    haddr <= #(SKEW) burst_addr[op];
    hwrite <= #(SKEW) burst_write[op];
    hsize <= #(SKEW) burst_size[op];
  endtask

  task automatic drive_idle();
    hsel <= #(SKEW) 0;
    htrans <= #(SKEW) 2'b00;
    haddr <= #(SKEW) 12'($urandom);
    hwrite <= #(SKEW) 1'($urandom);
    hsize <= #(SKEW) 3'($urandom);
  endtask

  // Caller is just past an hclk edge when aligned is set.
  task automatic ahb_burst(input int count, input bit aligned);
    int next;
    int presented;
    int active;
    burst_aborted = 0;
    if (!aligned) @(posedge hclk);
    if (!hresetn) begin
      burst_aborted = 1;
      return;
    end
    drive_address(0);
    presented = 0;
    next = 1;
    active = -1;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        drive_idle();
        burst_aborted = 1;
        return;
      end
      if (hready) begin
        if (active >= 0) begin
          burst_rdata[active] = hrdata;
          burst_error[active] = hresp;
        end
        active = presented;
        if (active >= 0 && burst_write[active]) hwdata <= #(SKEW) burst_data[active];
        else hwdata <= #(SKEW) $urandom;
        if (next < count) begin
          drive_address(next);
          presented = next;
          next++;
        end else begin
          drive_idle();
          presented = -1;
        end
        if (active < 0) return;
      end
    end
  endtask

  task automatic ahb_acquire();
    while (ahb_lock) @(posedge hclk);
    ahb_lock = 1;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_acquire();
    burst_addr[0] = addr;
    burst_write[0] = 0;
    burst_size[0] = 3'd2;
    ahb_burst(1, 0);
    if (burst_aborted) fail($sformatf("read of %h cut by hresetn", addr));
    if (burst_error[0]) fail($sformatf("ERROR response to a read of %h", addr));
    data = burst_rdata[0];
    ahb_lock = 0;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_acquire();
    burst_addr[0] = addr;
    burst_write[0] = 1;
    burst_data[0] = data;
    burst_size[0] = 3'd2;
    if (addr == REG_CTRL) ctrl_changing = 1;
    ahb_burst(1, 0);
    if (burst_aborted) fail($sformatf("write of %h cut by hresetn", addr));
    if (burst_error[0]) fail($sformatf("ERROR response to a write of %h", addr));
    if (addr == REG_CTRL) begin
      ctrl_now = data[1:0];
      ctrl_changing = 0;
    end
    if (addr == REG_ERR_LOG) err_log_expected = 0;
    ahb_lock = 0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] low, input logic [31:0] high,
                             input string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value < low || value > high)
      fail($sformatf("%s: register %h read %0d (%h), expected %0d to %0d", what, addr, value, value, low, high));
  endtask

  task automatic expect_equal(input logic [11:0] addr, input logic [31:0] value, input string what);
    expect_read(addr, value, value, what);
  endtask

  // REGISTER POLLER
  task automatic poll_once();
    logic [11:0] addr;
    int low;
    int high;
    int epoch;
    int pick;
    pick = $urandom_range(9);
    addr = pick < 5 ? 12'h010 + 12'(4 * pick) : (pick == 5 ? REG_ID : (pick == 6 ? REG_VERSIONS :
           (pick == 7 ? REG_CREDITS : (pick == 8 ? REG_CTRL : REG_POOL_FREE))));
    if (pick == 4) addr = REG_CPL_DUP;
    epoch = core_resets;
    low = pick < 5 ? history[pick][(cycle - 8) % 16] : 0;
    burst_addr[0] = addr;
    burst_write[0] = 0;
    burst_size[0] = 3'd2;
    ahb_burst(1, 0);
    if (burst_aborted || epoch != core_resets || !rst_n || since_release < 300) return;
    case (pick)
      0: high = n_taken;
      1: high = n_sent;
      2: high = n_done;
      3: high = n_merged;
      4: high = n_dup;
      5: begin
        low = ID_VALUE;
        high = ID_VALUE;
      end
      6: begin
        low = versions;
        high = versions;
      end
      7: begin
        low = 0;
        high = DSP_CREDITS;
      end
      8: begin
        low = ctrl_now;
        high = ctrl_now;
      end
      default: begin
        low = 0;
        high = versions;
      end
    endcase
    if (burst_error[0] || burst_rdata[0] < low || burst_rdata[0] > high)
      fail($sformatf("register %h read %0d while it moved, expected %0d to %0d", addr, burst_rdata[0], low, high));
  endtask

  initial begin : poller
    @(posedge judge_hclk);
    forever begin
      @(posedge hclk);
      if (poll_on && hresetn && !ahb_lock) begin
        ahb_lock = 1;
        poll_busy = 1;
        poll_once();
        poll_busy = 0;
        ahb_lock = 0;
        repeat ($urandom_range(4)) @(posedge hclk);
      end
    end
  end

  // SEQUENCER HELPERS
  task automatic step_clk();
    @(negedge clk);
  endtask

  task automatic wait_taken(input int index);
    int waited = 0;
    while (state[index] == OFFERED) begin
      step_clk();
      if (++waited > 20000) fail($sformatf("task %0d not taken within 20000 cycles", index));
    end
  endtask

  task automatic wait_sent(input int index, input int limit);
    int waited = 0;
    while (state[index] != SENT && state[index] != DONE) begin
      step_clk();
      if (++waited > limit) fail($sformatf("task %0d not dispatched within %0d cycles (state %0d)", index, limit, state[index]));
    end
  endtask

  task automatic wait_held(input int index);
    int waited = 0;
    while (!held_flag[index]) begin
      step_clk();
      if (++waited > 20000) fail($sformatf("task %0d never ran to its held completion", index));
    end
  endtask

  task automatic wait_quiet(input int cycles);
    int waited = 0;
    while (cycle - last_event < cycles || quiet_cluster() != 0) begin
      step_clk();
      if (++waited > 40000) fail("no quiet period within 40000 cycles");
    end
  endtask

  task automatic check_counts(input string what);
    expect_equal(REG_TASKS_IN, n_taken, {what, " TASKS_IN"});
    expect_equal(REG_TASKS_OUT, n_sent, {what, " TASKS_OUT"});
    expect_equal(REG_TASKS_DONE, n_done, {what, " TASKS_DONE"});
    expect_equal(REG_OPS_MERGED, n_merged, {what, " OPS_MERGED"});
    expect_equal(REG_CPL_STALE, n_stale, {what, " CPL_STALE"});
    expect_equal(REG_CPL_EARLY, n_early, {what, " CPL_EARLY"});
    expect_equal(REG_CPL_DUP, n_dup, {what, " CPL_DUP"});
    expect_equal(REG_ERR_LOG, err_log_expected, {what, " ERR_LOG"});
    expect_equal(REG_CREDITS, DSP_CREDITS - outstanding, {what, " CREDITS"});
    expect_equal(REG_IN_FLIGHT, slots_in_flight, {what, " IN_FLIGHT"});
  endtask

  task automatic drain();
    int waited;
    logic [31:0] value;
    waited = 0;
    forever begin
      bit busy;
      busy = in_valid || in_current >= 0 || quiet_cluster() != 0 || held_queue.size() != 0;
      for (int index = 0; index < in_limit && index < task_count && !busy; index++)
        busy = state[index] == OFFERED || state[index] == TAKEN || state[index] == SENT;
      if (!busy) break;
      step_clk();
      if (++waited > 40000) begin
        for (int index = 0; index < in_limit && index < task_count; index++)
          if (state[index] == TAKEN || state[index] == SENT || state[index] == OFFERED)
            $display("task %0d left in state %0d", index, state[index]);
        fail("tasks still in flight 40000 cycles into the drain");
      end
    end
    waited = 0;
    do begin
      ahb_read(REG_STATUS, value);
      if (++waited > 200) fail($sformatf("STATUS %h never shows IDLE after the drain", value));
    end while (value != 32'h2);
    repeat (80) step_clk();
    expect_equal(REG_STATUS, 32'h2, "drained STATUS");
    check_counts("drained");
    expect_equal(REG_POOL_FREE, versions, "drained POOL_FREE");
    ahb_read(REG_EVICTIONS, value);
    $display("drained after %0d tasks, %0d evictions", n_taken, value);
  endtask

  // RESETS
  // Modes: 0 a read that starts in the reset, 1 a read cut at its data phase, 2 rst_n during a flit,
  // 3 as 0 with the first clk edge 12 ns after rst_n rises, so the hclk side leaves reset first,
  // 10 + k a CTRL write and 20 + k a CPL_DUP read whose address phase is k clk cycles before rst_n falls.
  task automatic core_reset(input int low_cycles, input int next_task, input logic [11:0] tag, input int mode);
    logic [31:0] value;
    int release_cycle;
    int waited;
    bit pending_done;
    bit answered;
    bit ctrl_write;
    realtime address_time;
    string what;
    poll_on = 0;
    while (poll_busy) @(posedge hclk);
    ctrl_write = mode >= 10 && mode < 20;
    answered = 0;
    pending_done = 0;
    if (mode == 1 || mode >= 10) begin
      ahb_acquire();
      burst_addr[0] = mode == 1 ? REG_TASKS_DONE : (ctrl_write ? REG_CTRL : REG_CPL_DUP);
      burst_write[0] = ctrl_write;
      burst_data[0] = 32'h1;
      burst_size[0] = 3'd2;
      if (ctrl_write) ctrl_changing = 1;
      pending_done = 0;
      fork
        begin
          ahb_burst(1, 0);
          pending_done = 1;
        end
      join_none
      while (!(data_phase && hsel == 0)) @(negedge hclk);
      if (mode == 1) begin
        #0.3;
      end else begin
        address_time = $realtime - HCLK_NS / 2.0;
        while ($realtime - address_time < (real'(mode % 10) - 0.5) * clk_ns) @(negedge clk);
        #0.2;
        answered = pending_done || hreadyout;
        what = ctrl_write ? "CTRL write" : "CPL_DUP read";
        if (answered) what = {what, " (answered)"};
        $display("core reset: %s in flight, rst_n falls %0.2f ns after its address phase", what,
                 $realtime - address_time);
      end
    end else if (mode == 2) begin
      waited = 0;
      do begin
        @(negedge clk);
        if (++waited > 5000) fail("no flit to cut with rst_n");
      end while (!(dsp_valid && in_ready && cpl_ready));
      #0.2;
    end else begin
      @(negedge clk);
      #0.2;
    end

    rst_n = 0;
    core_resets++;
    for (int index = 0; index < next_task; index++) if (state[index] == OFFERED) state[index] = SKIPPED;
    in_limit = next_task + 1;
    in_next = next_task;
    in_current = -1;
    skip_from = 0;
    skip_to = 0;
    inject_tag = tag;
    inject_class = DUPLICATE;
    inject_request = 1;
    inject_after_reset = 1;

    if (mode == 0 || mode == 3) begin
      repeat (4) @(negedge clk);
      ahb_acquire();
      burst_addr[0] = REG_TASKS_IN;
      burst_write[0] = 0;
      burst_size[0] = 3'd2;
      pending_done = 0;
      fork
        begin
          ahb_burst(1, 0);
          pending_done = 1;
        end
      join_none
    end
    repeat (low_cycles) begin
      @(negedge clk);
      if (pending_done && !answered && mode != 2) fail("AHB transfer finished while rst_n was low");
    end
    extra_credits = 2;
    rst_n = 1;
    if (mode == 3) clk_pause_ns = 12.0;
    release_cycle = int'(cycle);

    if (mode != 2) begin
      while (!pending_done) @(negedge clk);
      if (burst_aborted || burst_error[0]) fail("AHB transfer held over the core reset failed");
      if (!answered && burst_rdata[0] > (mode == 0 || mode == 3 ? n_taken : (mode == 1 ? n_done : n_dup)))
        fail($sformatf("read held over the core reset returned %0d, not the value after it", burst_rdata[0]));
      ahb_lock = 0;
    end

    repeat (20) @(negedge clk);
    ahb_read(REG_STATUS, value);
    if (value != 32'h3) fail($sformatf("STATUS %h during the map clear, expected CLEARING and IDLE", value));

    while (state[next_task] == OFFERED) begin
      @(negedge clk);
      if (cycle - release_cycle > 400) fail("first descriptor after the core reset not taken");
    end
    if (take_cycle[next_task] != release_cycle + in_ready_rise)
      fail($sformatf("first descriptor taken at cycle %0d, in_ready rose at %0d", take_cycle[next_task],
                     release_cycle + in_ready_rise));
    while (inject_request) @(negedge clk);
    if (inject_cycle != release_cycle + cpl_ready_rise)
      fail($sformatf("first completion taken at cycle %0d, cpl_ready rose at %0d", inject_cycle,
                     release_cycle + cpl_ready_rise));
    $display("core reset: in_ready rose %0d cycles and cpl_ready %0d cycles after release", in_ready_rise, cpl_ready_rise);

    // A write answered before rst_n fell is undone by the reset.
    if (ctrl_write) begin
      ahb_read(REG_CTRL, value);
      if (value != (answered ? 32'h3 : 32'h1))
        fail($sformatf("CTRL %h after a write held over the core reset, expected %h", value, answered ? 3 : 1));
      ahb_write(REG_CTRL, 32'h3);
    end
  endtask

  task automatic fabric_reset(input int low_cycles, input int mode);
    logic [31:0] value;
    if (mode == 0) begin
      int waited = 0;
      if (!poll_on) fail("fabric reset case needs the poller running");
      while (!(poll_busy && data_phase && hsel == 0)) begin
        @(negedge hclk);
        if (++waited > 10000) fail("no AHB read to cut");
      end
    end else begin
      poll_on = 0;
      while (poll_busy) @(posedge hclk);
      ahb_acquire();
      burst_addr[0] = REG_CTRL;
      burst_write[0] = 1;
      burst_data[0] = 32'h3;
      burst_size[0] = 3'd2;
      fork
        ahb_burst(1, 0);
      join_none
      while (!(data_phase && hsel == 0)) @(negedge hclk);
    end
    #0.7;
    hresetn = 0;
    repeat (low_cycles) @(negedge hclk);
    while (poll_busy) @(negedge hclk);
    poll_on = 0;

    // first transfer in the first cycle after the fabric reset ends,
    // two hclk edges after the release
    ahb_lock = 1;
    hresetn = 1;
    repeat (2) @(posedge hclk);
    #(SKEW);
    hsel = 1;
    htrans = 2'b10;
    haddr = REG_VERSIONS;
    hwrite = 0;
    hsize = 3'd2;
    @(posedge hclk);
    if (!hready) fail("hready low in the first cycle after hresetn was released");
    hsel <= #(SKEW) 0;
    htrans <= #(SKEW) 2'b00;
    do @(posedge hclk); while (!hready);
    if (hresp || hrdata != versions) fail($sformatf("first read after hresetn returned %h", hrdata));
    ahb_lock = 0;
    ahb_read(REG_CTRL, value);
    if (value != 32'h3) fail($sformatf("CTRL %h after the fabric reset", value));
    poll_on = 1;
  endtask

  // AHB SUITE
  task automatic ahb_suite();
    logic [31:0] value;
    logic [11:0] readonly [13];
    int bad_size [4];

    // reset values
    expect_equal(REG_ID, ID_VALUE, "ID");
    expect_equal(REG_CTRL, 32'h3, "CTRL reset");
    expect_equal(REG_STATUS, 32'h2, "STATUS reset");
    expect_equal(REG_CREDITS, DSP_CREDITS, "CREDITS reset");
    for (int offset = 'h10; offset <= 'h2C; offset += 4) expect_equal(12'(offset), 0, "counter reset");
    expect_equal(REG_POOL_FREE, versions, "POOL_FREE reset");
    expect_equal(REG_IN_FLIGHT, 0, "IN_FLIGHT reset");
    expect_equal(REG_EVICTIONS, 0, "EVICTIONS reset");

    // unused offsets
    for (int offset = 'h40; offset < 'h100; offset += 4) expect_equal(12'(offset), 0, "unused offset");
    for (int n = 0; n < 24; n++) begin
      int offset;
      offset = 'h100 + 4 * $urandom_range('h3BF);
      expect_equal(12'(offset), 0, "unused offset");
    end
    expect_equal(12'hFFC, 0, "unused offset");

    // read-only registers keep their value
    readonly = '{REG_ID, REG_STATUS, REG_CREDITS, REG_TASKS_IN, REG_TASKS_OUT, REG_TASKS_DONE, REG_OPS_MERGED,
                 REG_CPL_STALE, REG_CPL_EARLY, REG_CPL_DUP, REG_POOL_FREE, REG_VERSIONS, REG_IN_FLIGHT};
    foreach (readonly[n]) ahb_write(readonly[n], 32'hFFFF_FFFF);
    ahb_write(REG_EVICTIONS, 32'hFFFF_FFFF);
    ahb_write(12'h040, 32'hFFFF_FFFF);
    ahb_write(12'h804, 32'h0);
    expect_equal(REG_ID, ID_VALUE, "ID after write");
    expect_equal(REG_STATUS, 32'h2, "STATUS after write");
    expect_equal(REG_CREDITS, DSP_CREDITS, "CREDITS after write");
    for (int offset = 'h10; offset <= 'h2C; offset += 4) expect_equal(12'(offset), 0, "counter after write");
    expect_equal(REG_POOL_FREE, versions, "POOL_FREE after write");
    expect_equal(REG_VERSIONS, versions, "VERSIONS after write");
    expect_equal(REG_IN_FLIGHT, 0, "IN_FLIGHT after write");
    expect_equal(REG_EVICTIONS, 0, "EVICTIONS after write");
    expect_equal(12'h040, 0, "unused offset after write");
    expect_equal(REG_CTRL, 32'h3, "CTRL after unused writes");

    // control bits
    for (int data = 0; data < 4; data++) begin
      ahb_write(REG_CTRL, data);
      expect_equal(REG_CTRL, data, "CTRL write");
    end
    ahb_write(REG_CTRL, 32'h3);

    // ERROR for other sizes and misaligned words, with no effect
    bad_size = '{0, 1, 3, 5};
    ahb_acquire();
    foreach (bad_size[n]) begin
      burst_addr[0] = REG_CTRL;
      burst_write[0] = 1;
      burst_data[0] = 0;
      burst_size[0] = 3'(bad_size[n]);
      ctrl_changing = 0;
      ahb_burst(1, 0);
      if (!burst_error[0]) fail($sformatf("write with hsize %0d not refused", bad_size[n]));
      burst_write[0] = 0;
      ahb_burst(1, 0);
      if (!burst_error[0]) fail($sformatf("read with hsize %0d not refused", bad_size[n]));
    end
    for (int offset = 1; offset < 4; offset++) begin
      burst_addr[0] = REG_CTRL + 12'(offset);
      burst_write[0] = 1;
      burst_data[0] = 0;
      burst_size[0] = 3'd2;
      ahb_burst(1, 0);
      if (!burst_error[0]) fail($sformatf("write to %h not refused", REG_CTRL + offset));
      burst_addr[0] = REG_ID + 12'(offset);
      burst_write[0] = 0;
      ahb_burst(1, 0);
      if (!burst_error[0]) fail($sformatf("read of %h not refused", REG_ID + offset));
    end
    ahb_lock = 0;
    expect_equal(REG_CTRL, 32'h3, "CTRL after refused writes");

    // IDLE, BUSY, hready low and hsel low start nothing
    ahb_acquire();
    @(posedge hclk);
    hsel <= #(SKEW) 1;
    htrans <= #(SKEW) 2'b00;
    haddr <= #(SKEW) REG_CTRL;
    hwrite <= #(SKEW) 1;
    hsize <= #(SKEW) 3'd2;
    @(posedge hclk);
    hwdata <= #(SKEW) 0;
    htrans <= #(SKEW) 2'b01;
    @(posedge hclk);
    htrans <= #(SKEW) 2'b10;
    hready_low <= #(SKEW) 1;
    @(posedge hclk);
    hready_low <= #(SKEW) 0;
    hsel <= #(SKEW) 0;
    @(posedge hclk);
    hsel <= #(SKEW) 0;
    htrans <= #(SKEW) 2'b10;
    @(posedge hclk);
    drive_idle();
    @(posedge hclk);
    hwdata <= #(SKEW) 0;
    @(posedge hclk);
    ahb_lock = 0;
    expect_equal(REG_CTRL, 32'h3, "CTRL after IDLE, BUSY and deselected transfers");

    // pipelined transfers
    ahb_acquire();
    burst_addr = '{REG_CTRL, REG_CTRL, REG_ID, REG_CTRL, REG_VERSIONS, REG_CTRL, REG_CREDITS, REG_CTRL};
    burst_write = '{1, 0, 0, 1, 0, 0, 0, 1};
    burst_data = '{32'h1, 0, 0, 32'h2, 0, 0, 0, 32'h3};
    burst_size = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2};
    ctrl_changing = 1;
    ahb_burst(8, 0);
    ctrl_now = 2'b11;
    ctrl_changing = 0;
    if (burst_aborted || burst_error.or() != 0) fail("pipelined transfers failed");
    if (burst_rdata[1] != 1 || burst_rdata[2] != ID_VALUE || burst_rdata[4] != versions || burst_rdata[5] != 2
        || burst_rdata[6] != DSP_CREDITS)
      fail($sformatf("pipelined reads returned %h %h %h %h %h", burst_rdata[1], burst_rdata[2], burst_rdata[4],
                     burst_rdata[5], burst_rdata[6]));
    ahb_lock = 0;
    expect_equal(REG_CTRL, 32'h3, "CTRL after pipelined writes");
  endtask

  // SCRIPT
  task automatic run_script();
    logic [319:0] step;
    int op;
    int a;
    int b;
    int c;
    int d;
    logic [31:0] value;
    for (int pc = 0; pc < 'h1FFF; pc++) begin
      step = step_of(pc);
      op = int'(step[7:0]);
      a = int'(step[47:16]);
      b = int'(step[79:48]);
      c = int'(step[111:80]);
      d = int'(step[143:112]);
      @(negedge clk);
      last_event = cycle;
      case (op)
        OP_END: return;
        OP_OFFER: in_limit = a;
        OP_WAIT_TAKEN: wait_taken(a);
        OP_WAIT_DSP: wait_sent(a, b > 0 ? b : 20000);
        OP_WAIT_HELD: wait_held(a);
        OP_CYCLES: repeat (a) step_clk();
        OP_QUIET: wait_quiet(a);
        OP_OPEN: group_open[a] = 1;
        OP_CLOSE: group_open[a] = 0;
        OP_PUSH: begin
          if (!held_flag[a]) fail($sformatf("task %0d pushed before it ran", a));
          push_index = a;
          push_request = 1;
          while (push_request) step_clk();
        end
        OP_CREDITS: credit_hold = a == 0;
        OP_CPL: begin
          while (inject_request) step_clk();
          inject_tag = 12'(a);
          inject_class = b;
          inject_after_reset = 0;
          inject_request = 1;
          while (inject_request) step_clk();
        end
        OP_READ: begin
          int settle = 0;
          logic [31:0] seen;
          string kind;
          // Releases may still be draining at a quiet point with tasks held, so a read is repeated
          // for a while. The drain keeps the interface's bound of 64 idle cycles.
          forever begin
            ahb_read(12'(a), value);
            seen = (d & SINCE_MARK) != 0 ? value - marked[a] : value;
            if ((d & MARK) != 0) begin
              marked[a] = value;
              break;
            end
            if ((d & POOL_EMPTY) != 0 ? seen == 0 :
                (d & POOL_RELATIVE) != 0 ? seen + b <= versions && seen + c >= versions :
                seen >= b && seen <= c) break;
            if (settle >= 1000) begin
              kind = (d & POOL_EMPTY) != 0 ? " (empty pool)" : (d & POOL_RELATIVE) != 0 ? " live versions" :
                     (d & SINCE_MARK) != 0 ? " since the mark" : "";
              fail($sformatf("step %0d: register %h reads %0d, the model expects %0d to %0d%s", pc, a, value, b, c, kind));
            end
            repeat (50) step_clk();
            settle += 50;
          end
          if (settle > 0) $display("step %0d: register %h settled %0d cycles after the quiet point", pc, a, settle);
        end
        OP_WRITE: ahb_write(12'(a), b);
        OP_DRAIN: drain();
        OP_CHECK_COUNTS: check_counts($sformatf("step %0d", pc));
        OP_NOT_DSP: if (state[a] == SENT || state[a] == DONE) fail($sformatf("task %0d dispatched early", a));
        OP_RATE: begin
          real rate;
          wait_taken(b);
          wait_taken(a);
          rate = real'(b - a) / real'(take_cycle[b] - take_cycle[a]) / clk_ns * 1000.0;
          $display("intake of tasks %0d to %0d took %0d cycles, %0.2f M tasks/s", a, b,
                   take_cycle[b] - take_cycle[a], rate);
          if (rate_samples == 0 || rate < rate_lowest) rate_lowest = rate;
          rate_samples++;
        end
        OP_INTAKE_MODE: in_bubble = a;
        OP_CPL_MODE: cpl_bubble = a;
        OP_PAIR: pair(a, b, c);
        OP_LATENCY: latency_on = a != 0;
        OP_RESET_CORE: core_reset(a, b, 12'(c), d);
        OP_RESET_FABRIC: fabric_reset(a, b);
        OP_POLL: begin
          poll_on = a != 0;
          if (!poll_on) while (poll_busy) @(posedge hclk);
        end
        OP_AHB_SUITE: ahb_suite();
        OP_NO_TAKE: begin
          int taken_before = n_taken;
          repeat (a) begin
            step_clk();
            if (!in_valid) fail("NO_TAKE step with nothing offered");
          end
          if (n_taken != taken_before) fail("descriptor taken while intake is disabled");
        end
        OP_NO_DSP: begin
          int sent_before = n_sent;
          repeat (a) step_clk();
          if (n_sent != sent_before) fail("flit sent while dispatch is disabled");
        end
        OP_CREDIT_PULSE: begin
          extra_credits = a;
          while (extra_credits > 0) step_clk();
        end
        OP_SWEEP_CHECK: begin
          for (int offset = a; offset <= b; offset++)
            if (!sweep_seen.exists(offset)) fail($sformatf("completion-to-rename offset %0d never reached", offset));
        end
        OP_FILL: begin
          int count;
          count = (versions - d) / c;
          if (count > b) fail("FILL needs more tasks than the case file holds");
          skip_from = a + count;
          skip_to = a + b;
          in_limit = a + b;
        end
        OP_PACE: begin
          wait_taken(b);
          $display("step %0d: tasks %0d to %0d taken in %0d cycles", pc, a, b, take_cycle[b] - take_cycle[a]);
          if (take_cycle[b] - take_cycle[a] > c)
            fail($sformatf("step %0d: tasks %0d to %0d taken in %0d cycles, at most %0d expected", pc, a, b,
                           take_cycle[b] - take_cycle[a], c));
        end
        OP_CREDIT_CPL: begin
          // One credit frees one flit, and a completion follows it at a set offset. The class is the
          // bench's own, from the slot state at the edge that takes the completion.
          while (inject_request) step_clk();
          extra_credits = 1;
          repeat (b) step_clk();
          inject_tag = 12'(a);
          inject_class = -1;
          inject_after_reset = 0;
          inject_request = 1;
          while (inject_request || extra_credits > 0) step_clk();
        end
        OP_PUSH_CPL: begin
          // Offer the repeat in the cycle after the first completion is taken, the closest that the
          // link allows, to meet the first one still in flight.
          if (!held_flag[a]) fail($sformatf("task %0d pushed before it ran", a));
          while (inject_request) step_clk();
          push_index = a;
          push_request = 1;
          while (push_request || cpl_current != a) step_clk();
          inject_tag = 12'(b);
          inject_class = c;
          inject_after_reset = 0;
          inject_request = 1;
          while (inject_request) step_clk();
        end
        OP_TAKE_CPL: begin
          while (inject_request) step_clk();
          in_limit = a + 1;
          while (state[a] == OFFERED) step_clk();
          repeat (b) step_clk();
          inject_tag = 12'(c);
          inject_class = d;
          inject_after_reset = 0;
          inject_request = 1;
          while (inject_request) step_clk();
        end
        OP_IDLE_POOL: begin
          // The interface promises a full pool once STATUS.IDLE has been 1 for 64 cycles. The count
          // starts at the read that first shows IDLE, which can only be later than the rise. A case
          // whose last release work is only frees in the banks' release queues asks for 0 cycles,
          // because IDLE waits for those queues and POOL_FREE counts a free as its bank sends it.
          int waited = 0;
          longint seen_idle;
          do begin
            ahb_read(REG_STATUS, value);
            if (++waited > 2000) fail($sformatf("step %0d: STATUS %h never shows IDLE", pc, value));
          end while (value[1] != 1'b1);
          seen_idle = cycle;
          while (cycle < seen_idle + a) step_clk();
          ahb_read(REG_POOL_FREE, value);
          if (value != versions)
            fail($sformatf("step %0d: POOL_FREE reads %0d %0d cycles after STATUS.IDLE was seen, expected %0d",
                           pc, value, a, versions));
        end
        default: fail($sformatf("unknown script step %0d at %0d", op, pc));
      endcase
    end
  endtask

  task automatic pair(input int producer, input int dependent, input int offset);
    if (!held_flag[producer]) fail($sformatf("pair producer %0d has not run", producer));
    if (offset >= 0) begin
      push_index = producer;
      push_request = 1;
      repeat (offset) step_clk();
      in_limit = dependent + 1;
    end else begin
      in_limit = dependent + 1;
      repeat (-offset) step_clk();
      push_index = producer;
      push_request = 1;
    end
    while (state[dependent] == OFFERED || state[producer] != DONE) step_clk();
    sweep_seen[int'(take_cycle[dependent] - cpl_cycle[producer])] = 1;
  endtask

  // CLOCKS
  initial begin : clocks
    clk = 0;
    hclk = 0;
    clk_pause_ns = 0;
    if (!$value$plusargs("period_ns=%f", clk_ns)) clk_ns = 1.176;
    fork
      forever begin
        #(clk_ns / 2.0);
        if (!clk && clk_pause_ns > 0) begin
          #(clk_pause_ns);
          clk_pause_ns = 0;
        end
        clk = ~clk;
      end
      forever #(HCLK_NS / 2.0) hclk = ~hclk;
    join_none
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog");
  end

  // MAIN
  initial begin : main
    logic [319:0] summary;
    logic [31:0] value;
    string path;

    rst_n = 0;
    hresetn = 0;
    in_valid = 0;
    in_desc = 0;
    cpl_valid = 0;
    cpl_tag = 0;
    dsp_credit = 0;
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 0;
    hwdata = 0;
    hready_low = 0;
    failed = 0;
    intake_worst = -1;
    wake_worst = -1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    cycle = 0;
    last_event = 0;
    reset_low = 0;
    since_release = 0;
    judge_clk = 0;
    judge_hclk = 0;
    hreset_low = 0;
    data_phase = 0;
    data_cycles = 0;
    data_waits = 0;
    in_ready_rise = 0;
    cpl_ready_rise = 0;
    latency_on = 0;
    intake_latency_max = 0;
    wake_latency_max = 0;
    intake_samples = 0;
    wake_samples = 0;
    rate_samples = 0;
    in_limit = 0;
    in_next = 0;
    in_current = -1;
    skip_from = 0;
    skip_to = 0;
    in_bubble = 0;
    credit_hold = 0;
    extra_credits = 0;
    push_request = 0;
    cpl_bubble = 0;
    cpl_current = -1;
    inject_request = 0;
    inject_after_reset = 0;
    ahb_lock = 0;
    poll_on = 0;
    poll_busy = 0;
    core_resets = 0;
    ctrl_changing = 0;
    history_flit = 0;
    foreach (group_open[g]) group_open[g] = g == 0;
    foreach (history[n, m]) history[n][m] = 0;
    for (int index = 0; index < MAX_TASKS; index++) begin
      state[index] = OFFERED;
      take_cycle[index] = 0;
      cpl_cycle[index] = 0;
    end
    drop_core_state();

    // case file
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    path = {CASES, test_name, ".hex"};
    for (int n = 0; n < 16384; n++) cases[n] = '0;
    $readmemh(path, cases);
    summary = cases[SUMMARY];
    if (summary[127:96] != 32'h5453_4331) fail({"no case file at ", path});
    task_count = int'(summary[15:0]);
    merged_total = int'(summary[31:16]);
    if (int'(summary[79:64]) != DSP_CREDITS) fail("case file made for another DSP_CREDITS");
    for (int index = 0; index < task_count; index++) index_of[id_of(index)] = index;

    // both resets
    repeat (12) @(negedge clk);
    hresetn = 1;
    @(negedge clk);
    rst_n = 1;
    while (since_release < 300) @(negedge clk);
    ahb_read(REG_VERSIONS, value);
    versions = int'(value);
    if (versions < 768 || versions > 1024 || versions % 128 != 0) fail($sformatf("VERSIONS reads %0d", versions));
    expect_equal(REG_POOL_FREE, versions, "POOL_FREE after reset");

    run_script();

    if ((summary[80] || latency_on) && test_name == "latency") begin
      if (intake_samples == 0 || wake_samples == 0) fail("latency run took no samples");
      $display("FIGURE intake_latency_cycles %0d", intake_latency_max);
      $display("FIGURE wake_latency_cycles %0d", wake_latency_max);
      $display("latency samples: %0d intake, worst task %0d; %0d wake, worst task %0d", intake_samples,
               intake_worst, wake_samples, wake_worst);
      if (intake_latency_max > 10) fail($sformatf("intake latency %0d cycles, limit 10", intake_latency_max));
      if (wake_latency_max > 9) fail($sformatf("wake latency %0d cycles, limit 9", wake_latency_max));
    end
    // sustained rate
    // Every measured window must reach the target. The workload run alone prints the figure, which is the
    // lower of its two patterns.
    if (rate_samples > 0) begin
      if (test_name == "workload") $display("FIGURE mtasks_per_s %0.2f", rate_lowest);
      if (rate_lowest < 425.0) fail($sformatf("sustained rate %0.2f M tasks/s, target 425.0", rate_lowest));
    end
    if (n_merged != merged_total && core_resets == 0 && skip_to == 0)
      fail($sformatf("%0d operands merged, the case file holds %0d", n_merged, merged_total));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
