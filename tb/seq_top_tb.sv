// ============================================================================
// seq_top_tb.sv : self-checking testbench of the sequencer top
// ============================================================================

`timescale 1ns/1ps

module seq_top_tb;
  import seq_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real PERIOD_LP   = 40.0;
  localparam real PERIOD_DCLK = 10.0;
  localparam real PERIOD_SCAN = 40.0;
  localparam real TICK_NS     = 1000.0 / 700.0;

  // Drive groups and values written by the case microcode
  localparam logic [15:0] PROGRAM_PULSE = 16'h8001;
  localparam logic [15:0] ERASE_PULSE   = 16'h4002;
  localparam logic [15:0] MARK_PUMP     = 16'h0001;
  localparam logic [15:0] MARK_VERDICT  = 16'h0002;
  localparam logic [15:0] SPARE_FIRST   = 16'h8005;
  localparam logic [15:0] SPARE_SECOND  = 16'h8006;
  localparam logic [15:0] SPARE_THIRD   = 16'h8007;

  // Spacing of the spare values: a JMP without a trim read and a DRV, then
  // a JMP with one and a DRV. The trim read adds four cycles, as in the
  // shortest WAIT holds of the interface document (6 and 10 cycles).
  localparam int SPARE_SECOND_CYCLES = 6;
  localparam int SPARE_THIRD_CYCLES  = 10;

  // Registers
  localparam logic [7:0] A_ID       = 8'h00;
  localparam logic [7:0] A_DSTAT    = 8'h01;
  localparam logic [7:0] A_CLKSTAT  = 8'h02;
  localparam logic [7:0] A_ERR      = 8'h03;
  localparam logic [7:0] A_OPLO     = 8'h04;
  localparam logic [7:0] A_OPHI     = 8'h05;
  localparam logic [7:0] A_PLSTAT   = 8'h06;
  localparam logic [7:0] A_RFREE    = 8'h08;
  localparam logic [7:0] A_RDROP    = 8'h0C;
  localparam logic [7:0] A_BUDGET   = 8'h10;
  localparam logic [7:0] A_TOTAL    = 8'h11;
  localparam logic [7:0] A_PUMPSTAT = 8'h12;
  localparam logic [7:0] A_RAMPSTAT = 8'h13;
  localparam logic [7:0] A_LDCTL    = 8'h14;
  localparam logic [7:0] A_LDADDR   = 8'h15;
  localparam logic [7:0] A_LDD0     = 8'h16;
  localparam logic [7:0] A_LDD1     = 8'h17;
  localparam logic [7:0] A_LDD2     = 8'h18;
  localparam logic [7:0] A_RESULT   = 8'h40;

  localparam logic [15:0] ERR_HALF    = 16'h0001;
  localparam logic [15:0] ERR_REFUSED = 16'h0002;
  localparam logic [15:0] ERR_DENIED  = 16'h0004;
  localparam logic [15:0] ERR_DROPPED = 16'h0008;

  localparam int TARGET_MICROCODE = 0;
  localparam int TARGET_TRIM      = 1;
  localparam int TARGET_PROFILE   = 2;

  // Case files
  localparam int EXPECT_STRIDE = 20;
  localparam int FLAG_NONE      = 0;
  localparam int FLAG_MANDATORY = 1;
  localparam int FLAG_OPTIONAL  = 2;
  localparam int FLAG_NEVER     = 3;

  localparam int P_FLAGS         = 0;
  localparam int P_BUDGET        = 1;
  localparam int P_PROGRAM_TICKS = 2;
  localparam int P_ERASE_TICKS   = 3;
  localparam int P_R2_BOUND      = 4;
  localparam int P_RING_FREE     = 6;
  localparam int P_RING_DROPS    = 7;
  localparam int P_TRACE_EPOCH   = 8;
  localparam int P_TRACE_PLANES  = 9;
  localparam int P_SCENARIOS     = 10;
  localparam int P_SCENARIO_BASE = 16;

  localparam int UPDATE_UNDER_TRAFFIC = 8'hFF;

  localparam int MODE_PAIR     = 1;
  localparam int MODE_DISTINCT = 2;
  localparam int MODE_SHARE    = 3;

  localparam int EVENT_SNAPSHOT = 1;
  localparam int EVENT_GRANT    = 2;

  // Pin ramp of the pump model per resource, in ns
  localparam real PIN_RAMP_NS = 250.0;
  localparam int  PIN_RAMP_RESOURCES = 4;

  // A pulse that spans a switch may move by one lp cycle, the restart and the
  // 46-tick rate lag, plus one sample of the pulse monitor.
  localparam real SWITCH_TOLERANCE_NS = PERIOD_LP + 160.0 + 46.0 * TICK_NS + 8.0;

  // Drive outputs at 0 after rst_n falls: four periods of the running
  // oscillator, or one osc_lp period inside a switch at the osc_fast rate,
  // plus the slow-corner path to the drive ports
  localparam real DRIVE_RESET_FAST_NS = 38.0;
  localparam real DRIVE_RESET_LP_NS = 169.0;
  localparam real SWITCH_RESET_NS = 49.0;

  localparam int R10_BOUND_CYCLES = 12;
  localparam int R4_START_BOUND_CYCLES = 40;
  localparam int R19_GRANT_BOUND_CYCLES = 20;

  // Pair phases of the arbiter run: plane p's own pump is resource p, and
  // both share the pass regulator at its fixed level
  localparam logic [7:0] T_PAIR_PUMP = 8'h1A;
  localparam int REGULATOR = 4;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          osc_fast = 1'b0;
  logic          osc_lp = 1'b0;
  logic          osc_sel_lp = 1'b0;
  logic          rst_n = 1'b1;
  logic          scan_clk = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          dclk = 1'b0;
  logic          dclk_rst_n = 1'b1;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [15:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [15:0]   reg_rdata;
  logic [63:0]   bus_in_data = '0;
  logic [7:0]    bus_in_ctl = '0;
  logic [63:0]   bus_out_data;
  logic [7:0]    bus_out_ctl;
  logic [511:0]  sense [4];
  logic [95:0]   drive [4];
  logic [7:0]    pump_en;
  logic [31:0]   pump_route;
  logic [63:0]   pump_trim;
  logic [7:0]    pump_ramp;
  logic [7:0]    pump_ok;

  seq_top dut (
    .osc_fast     (osc_fast),
    .osc_lp       (osc_lp),
    .osc_sel_lp   (osc_sel_lp),
    .rst_n        (rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dclk         (dclk),
    .dclk_rst_n   (dclk_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bus_in_data  (bus_in_data),
    .bus_in_ctl   (bus_in_ctl),
    .bus_out_data (bus_out_data),
    .bus_out_ctl  (bus_out_ctl),
    .pl0_sense    (sense[0]),
    .pl1_sense    (sense[1]),
    .pl2_sense    (sense[2]),
    .pl3_sense    (sense[3]),
    .pl0_drive    (drive[0]),
    .pl1_drive    (drive[1]),
    .pl2_drive    (drive[2]),
    .pl3_drive    (drive[3]),
    .pump_en      (pump_en),
    .pump_route   (pump_route),
    .pump_trim    (pump_trim),
    .pump_ramp    (pump_ramp),
    .pump_ok      (pump_ok)
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string test_name = "workload";
  real   period_fast = 7.142;
  int    errors = 0;
  bit    armed = 1'b0;          // outputs are judged once reset has acted
  bit    array_lp = 1'b0;       // the oscillator that the bench takes as core clock
  int    switch_count = 0;
  bit    switch_active = 1'b0;
  int    reset_count = 0;       // core resets after the first
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns %s: %s", $realtime, test_name, message);
  endtask

  task automatic fail_now(input string message);
    fail(message);
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic real core_period();
    return array_lp ? PERIOD_LP : period_fast;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [43:0] ucode_list   [0:511];
  logic [27:0] trim_list    [0:511];
  logic [55:0] profile_list [0:255];
  logic [71:0] update_list  [0:255];
  logic [31:0] sense_desc   [0:1023];
  logic [39:0] ops_list     [0:511];
  logic [15:0] expect_mem   [0:5119];
  logic [31:0] params       [0:31];
  logic [55:0] trace_list   [0:2047];

  // Arrays start at all ones, which no case file holds at the checked
  // entries, so that a missing or short file stops the run.
  task automatic load_cases();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    ucode_list[0] = '1;
    trim_list[0] = '1;
    profile_list[0] = '1;
    update_list[0] = '1;
    sense_desc[1023] = '1;
    ops_list[0] = '1;
    expect_mem[5119] = '1;
    params[7] = '1;
    params[P_TRACE_PLANES] = '1;
    trace_list[0] = '1;
    $readmemh({folder, "ucode.hex"}, ucode_list);
    $readmemh({folder, "trim.hex"}, trim_list);
    $readmemh({folder, "profile.hex"}, profile_list);
    $readmemh({folder, "updates.hex"}, update_list);
    $readmemh({folder, "sense.hex"}, sense_desc);
    $readmemh({folder, "ops.hex"}, ops_list);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "trace.hex"}, trace_list);
    if (ucode_list[0] > 511 || trim_list[0] > 511 || profile_list[0] > 255 || update_list[0] > 255 ||
        ops_list[0] > 511 || sense_desc[1023] === '1 || expect_mem[5119] === '1 || params[7] === '1 ||
        params[P_TRACE_PLANES] > 15 || trace_list[0] > 2047 ||
        $isunknown({ucode_list[0], trim_list[0], ops_list[0], params[7], params[P_TRACE_PLANES], trace_list[0]}))
      fail_now({"case files missing or incomplete in ", folder});
    trace_index();
  endtask

  function automatic int expect_flag(input int tag);
    return int'(expect_mem[tag * EXPECT_STRIDE]);
  endfunction

  function automatic logic [15:0] expect_word(input int tag, input int word);
    return expect_mem[tag * EXPECT_STRIDE + 2 + word];
  endfunction

  function automatic logic [1:0] expect_kind(input int tag);
    logic [15:0] word;
    word = expect_mem[tag * EXPECT_STRIDE + 2];
    return word[5:4];
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if ($value$plusargs("period_ns=%f", period_fast) == 0)
      period_fast = 7.142;
    #(1.3);
    forever #(period_fast / 2.0) osc_fast = ~osc_fast;
  end

  initial begin
    #(17.9);
    forever #(PERIOD_LP / 2.0) osc_lp = ~osc_lp;
  end

  initial begin
    #(2.6);
    forever #(PERIOD_DCLK / 2.0) dclk = ~dclk;
  end

  initial begin
    #(9.1);
    forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Array model: sense slices from descriptors
  // ==========================================================================

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [511:0] make_slice(input logic [31:0] desc, input int index);
    logic [511:0] bits;
    logic [23:0]  seed;
    int           density;
    logic [31:0]  hash;
    seed = desc[31:8];
    density = int'(desc[7:0]);
    bits = '0;
    if (density == 255) begin
      bits = '1;
    end else if (density == 253) begin
      if (index >= SLICES_PER_PAGE - SLICES_PER_PAGE / SECTORS)
        bits = '1;
    end else if (density == 254) begin
      for (int word = 0; word < 16; word++)
        bits[word * 32 +: 32] = mix32({8'h00, seed} ^ mix32(32'h10000 | (index << 4) | word));
    end else begin
      for (int j = 0; j < density; j++) begin
        hash = mix32({8'h00, seed} ^ mix32((index << 8) | j));
        bits[hash[8:0]] = 1'b1;
      end
    end
    return bits;
  endfunction

  bit     constant_sense = 1'b0;
  logic [3:0] strobe_history [4];
  bit     debug = 1'b0;
  int     slice_count [4];
  int     present_count [4];
  int     idle_cycles [4];
  int     present_page [4];
  int     sense_number [4];
  longint page_first [4];
  longint page_last [4];
  int     page_switch [4];
  int     page_interval [4];
  int     pages_measured = 0;
  longint verdict_from [4];
  bit     verdict_wait [4];
  int     verdict_latency [4];
  int     expected_interval;

  initial begin
    for (int p = 0; p < 4; p++) begin
      sense[p] = '0;
      strobe_history[p] = '0;
      slice_count[p] = 0;
      sense_number[p] = 0;
      present_count[p] = 0;
      present_page[p] = 0;
      idle_cycles[p] = 0;
      page_first[p] = 0;
      page_last[p] = 0;
      page_switch[p] = 0;
      page_interval[p] = -1;
      verdict_from[p] = 0;
      verdict_wait[p] = 1'b0;
      verdict_latency[p] = -1;
    end
    expected_interval = SLICES_PER_PAGE * 8 / FBC_LANES;
  end

  task automatic array_restart();
    for (int p = 0; p < 4; p++) begin
      strobe_history[p] = '0;
      slice_count[p] = 0;
      sense_number[p] = 64 * reset_count;
      present_count[p] = 0;
      present_page[p] = 64 * reset_count;
      verdict_wait[p] = 1'b0;
    end
  endtask

  task automatic array_step(input int p);
    logic strobe;
    // Bit 95 is the strobe only while group 5 holds no spare value
    strobe = drive[p][95] & (drive[p][94:80] == 15'd0);

    // The bench may sample on the wrong oscillator while a switch runs
    if (switch_active) begin
      strobe_history[p] = '0;
      idle_cycles[p] = 0;
      return;
    end

    // A run of strobes that starts before the page is complete
    if (strobe === 1'b1 && slice_count[p] != 0 && idle_cycles[p] >= 3) begin
      if (page_switch[p] == switch_count)
        fail($sformatf("plane %0d page ended after %0d slices", p, slice_count[p]));
      slice_count[p] = 0;
      sense_number[p]++;
      present_count[p] = 0;
      present_page[p] = sense_number[p];
    end
    if (debug && strobe !== strobe_history[p][0])
      $display("debug %0.1f plane %0d strobe %0b cycle %0d count %0d", $realtime, p, strobe, cycle, slice_count[p]);
    idle_cycles[p] = (strobe === 1'b1) ? 0 : idle_cycles[p] + 1;

    // Slice of the strobe two cycles back; the strobe counter runs ahead
    if (strobe_history[p][1] === 1'b1) begin
      if (!constant_sense)
        sense[p] = make_slice(sense_desc[p * 256 + (present_page[p] % 256)], present_count[p]);
      present_count[p]++;
      if (present_count[p] == SLICES_PER_PAGE) begin
        present_count[p] = 0;
        present_page[p]++;
      end
    end
    if (strobe === 1'b1) begin
      if (slice_count[p] == 0) begin
        page_first[p] = cycle;
        page_switch[p] = switch_count;
        verdict_wait[p] = 1'b0;
      end
      page_last[p] = cycle;
      slice_count[p]++;
      if (slice_count[p] == SLICES_PER_PAGE) begin
        // Slice interval of one page, from the strobe spacing
        if (page_switch[p] == switch_count && !switch_active) begin
          int interval;
          interval = int'((page_last[p] - page_first[p]) * SLICES_PER_PAGE / (SLICES_PER_PAGE - 1));
          if (interval != expected_interval)
            fail($sformatf("plane %0d page slice interval %0d cycles, expected %0d", p, interval, expected_interval));
          page_interval[p] = interval;
          pages_measured++;
        end
        slice_count[p] = 0;
        if (debug)
          $display("debug %0.1f plane %0d page %0d desc %08h done", $realtime, p, sense_number[p],
                   sense_desc[p * 256 + (sense_number[p] % 256)]);
        sense_number[p]++;
        verdict_from[p] = cycle;
        verdict_wait[p] = drive[p][79:64] !== MARK_VERDICT;
      end
    end
    if (debug && strobe !== 1'b1 && slice_count[p] > 0)
      $display("debug %0.1f plane %0d strobe gap after slice %0d, drive %024h", $realtime, p, slice_count[p], drive[p]);
    strobe_history[p] = {strobe_history[p][2:0], strobe};

    // Verdict marker after the first page of a read
    if (verdict_wait[p] && drive[p][79:64] === MARK_VERDICT) begin
      verdict_latency[p] = int'(cycle - verdict_from[p]);
      verdict_wait[p] = 1'b0;
    end
  endtask

  task automatic constant_array();
    for (int p = 0; p < 4; p++)
      sense[p] = make_slice(sense_desc[p * 256], 0);
  endtask

  // ==========================================================================
  // Pump model and monitor
  // ==========================================================================

  logic [7:0] ramp_pin = '0;
  bit         status_override = 1'b0;
  logic [7:0] ramp_override = '0;
  logic [7:0] ok_override = '0;

  assign pump_ramp = status_override ? ramp_override : ramp_pin;
  assign pump_ok   = status_override ? ok_override : (pump_en & ~ramp_pin);

  for (genvar r = 0; r < PIN_RAMP_RESOURCES; r++) begin : g_ramp
    always @(posedge pump_en[r]) begin
      if (armed) begin
        ramp_pin[r] = 1'b1;
        #(PIN_RAMP_NS);
        ramp_pin[r] = 1'b0;
      end
    end
  end

  // Demand and ramp of a plane's held resource mask, lowest and highest value
  int demand_low [256];
  int demand_high [256];
  int ramp_low [256];

  int  budget_now = 0;
  bit  budget_lowered = 1'b0;
  int  held_low = 0;
  int  held_high = 0;
  int  window_low = 0;
  int  window_high = 0;
  bit  window_open = 1'b0;

  logic [7:0] pump_en_last = '0;
  real last_turn_on = -1.0e9;
  real last_ramp_ns = 0.0;
  int  last_turn_on_switch = 0;
  int  turn_ons_checked = 0;
  int  budget_checks = 0;

  // Grant latency from the MARK_PUMP marker to the plane's first route bit
  longint mark_cycle [4];
  bit     mark_wait [4];
  logic [15:0] mark_last [4];
  int     grant_latency [4];
  int     max_resource_seen [8];

  // Trim sharing
  bit  distinct_trim_mode = 1'b0;
  bit  share_mode = 1'b0;
  bit  shared_seen = 1'b0;
  int  distinct_holds [2];
  logic [7:0] trim_of_plane [4];
  logic [7:0] fixed_of_mask [256];
  logic [31:0] route_last = '0;
  logic [63:0] trim_last = '0;

  // Pair phases beside the fixed-level regulator
  bit  pair_mode = 1'b0;
  bit  pair_exclusive_mode = 1'b0;
  int  pair_together = 0;
  int  read_waits = 0;
  int  pair_alone [2];
  logic [7:0] pair_trim [2];

  // Budget lowered below the total
  bit  headroom_watch = 1'b0;

  // One resource in a fixed-level case: its holders, the requests that the
  // model lets share it and those that it has wait
  bit         scenario_on = 1'b0;
  int         scenario_resource = 0;
  logic [3:0] scenario_holders = '0;
  logic [3:0] scenario_sharers = '0;
  logic [3:0] scenario_waiters = '0;
  logic [7:0] scenario_level = '0;
  int         scenario_shared [4];
  int         scenario_waited [4];
  int         scenario_held [4];

  initial begin
    for (int m = 0; m < 256; m++) begin
      demand_low[m] = -1;
      demand_high[m] = -1;
      ramp_low[m] = 0;
      fixed_of_mask[m] = '0;
    end
    for (int p = 0; p < 4; p++) begin
      mark_wait[p] = 1'b0;
      mark_last[p] = '0;
      mark_cycle[p] = 0;
      grant_latency[p] = -1;
      trim_of_plane[p] = '0;
    end
    for (int r = 0; r < 8; r++)
      max_resource_seen[r] = 0;
    distinct_holds[0] = 0;
    distinct_holds[1] = 0;
    pair_alone[0] = 0;
    pair_alone[1] = 0;
    pair_trim[0] = '0;
    pair_trim[1] = '0;
  end

  function automatic logic [3:0] route_of(input int r);
    return pump_route[4 * r +: 4];
  endfunction

  function automatic bit routed(input int r, input int p);
    return pump_route[4 * r + p];
  endfunction

  function automatic logic [7:0] held_mask(input int p);
    logic [7:0] mask;
    mask = '0;
    for (int r = 0; r < 8; r++)
      mask[r] = pump_route[4 * r + p];
    return mask;
  endfunction

  // Trim that resource r shows for a holder of a resource mask at a level
  function automatic logic [7:0] effective_trim(input logic [7:0] mask, input int r, input logic [7:0] level);
    return fixed_of_mask[mask][r] ? 8'h00 : level;
  endfunction

  task automatic note_profile(input logic [7:0] phase, input logic [47:0] word);
    int mask;
    int demand;
    int ramp;
    mask = int'(word[23:16]);
    demand = int'(word[15:0]);
    ramp = int'(word[39:24]);
    if (mask == 0)
      return;
    if (demand_low[mask] < 0 || demand < demand_low[mask])
      demand_low[mask] = demand;
    if (demand_high[mask] < 0 || demand > demand_high[mask])
      demand_high[mask] = demand;
    if (ramp_low[mask] == 0 || ramp < ramp_low[mask])
      ramp_low[mask] = ramp;
  endtask

  task automatic pump_step();
    int low;
    int high;
    logic [7:0] turned_on;
    logic [7:0] mask;
    bit  any_turn_on;
    real needed;

    if ($isunknown({pump_en, pump_route, pump_trim})) begin
      fail("pump outputs unknown");
      return;
    end

    // Enable follows the route mask
    for (int r = 0; r < 8; r++) begin
      if (pump_en[r] != (route_of(r) != 0))
        fail($sformatf("pump_en[%0d]=%0b but route 0x%0h", r, pump_en[r], route_of(r)));
      if (pump_en[r])
        max_resource_seen[r]++;
    end

    // Held demand against the budget
    low = 0;
    high = 0;
    for (int p = 0; p < 4; p++) begin
      mask = held_mask(p);
      if (mask != 0) begin
        if (demand_low[mask] < 0) begin
          fail($sformatf("plane %0d holds resources 0x%02h that no phase names", p, mask));
        end else begin
          low += demand_low[mask];
          high += demand_high[mask];
        end
      end
    end
    held_low = low;
    held_high = high;
    if (window_open) begin
      if (low < window_low) window_low = low;
      if (high > window_high) window_high = high;
    end
    if (budget_lowered && low <= budget_now)
      budget_lowered = 1'b0;
    if (!budget_lowered) begin
      budget_checks++;
      if (low > budget_now)
        fail($sformatf("granted demand %0d exceeds BUDGET %0d", low, budget_now));
    end

    // No turn-on while a ramp runs
    turned_on = pump_en & ~pump_en_last;
    any_turn_on = 1'b0;
    needed = 0.0;
    if (turned_on != 0) begin
      if (last_turn_on_switch == switch_count && !switch_active) begin
        if ($realtime - last_turn_on < last_ramp_ns - core_period() - 0.5)
          fail($sformatf("resources 0x%02h turned on %0.1f ns after the last turn-on, ramp needs %0.1f ns",
                         turned_on, $realtime - last_turn_on, last_ramp_ns));
        turn_ons_checked++;
      end
      for (int p = 0; p < 4; p++) begin
        mask = held_mask(p);
        if ((mask & turned_on) != 0 && demand_low[mask] >= 0)
          if (ramp_low[mask] * TICK_NS > needed)
            needed = ramp_low[mask] * TICK_NS;
      end
      if ((turned_on & ((1 << PIN_RAMP_RESOURCES) - 1)) != 0 && PIN_RAMP_NS > needed)
        needed = PIN_RAMP_NS;
      last_turn_on = $realtime;
      last_ramp_ns = needed;
      last_turn_on_switch = switch_count;
    end
    pump_en_last = pump_en;

    // Grant latency and trim sharing
    for (int p = 0; p < 4; p++) begin
      if (drive[p][79:64] === MARK_PUMP && mark_last[p] !== MARK_PUMP) begin
        mark_wait[p] = 1'b1;
        mark_cycle[p] = cycle;
        grant_latency[p] = -2;
      end
      mark_last[p] = drive[p][79:64];
      if (mark_wait[p] && held_mask(p) != 0) begin
        grant_latency[p] = int'(cycle - mark_cycle[p]);
        mark_wait[p] = 1'b0;
        if (debug)
          $display("debug %0.1f plane %0d granted %0d cycles after its marker", $realtime, p, grant_latency[p]);
      end
      if (mark_wait[p] && drive[p][79:64] !== MARK_PUMP) begin
        if (debug)
          $display("debug %0.1f plane %0d marker gone without a grant, drive %024h", $realtime, p, drive[p]);
        mark_wait[p] = 1'b0;
        grant_latency[p] = -3;
      end
    end

    for (int r = 0; r < 2; r++) begin
      if (distinct_trim_mode) begin
        if ((routed(r, 0) && routed(r, 1)))
          fail($sformatf("resource %0d shared by planes 0 and 1 at different trims", r));
        if (routed(r, 0) && pump_trim[8 * r +: 8] != effective_trim(held_mask(0), r, trim_of_plane[0]))
          fail($sformatf("resource %0d trim 0x%02h while plane 0 holds it at 0x%02h",
                         r, pump_trim[8 * r +: 8], effective_trim(held_mask(0), r, trim_of_plane[0])));
        if (routed(r, 1) && pump_trim[8 * r +: 8] != effective_trim(held_mask(1), r, trim_of_plane[1]))
          fail($sformatf("resource %0d trim 0x%02h while plane 1 holds it at 0x%02h",
                         r, pump_trim[8 * r +: 8], effective_trim(held_mask(1), r, trim_of_plane[1])));
        if (route_of(r) == 4'b0001) distinct_holds[0]++;
        if (route_of(r) == 4'b0010) distinct_holds[1]++;
      end
      if (share_mode && (routed(r, 0) && routed(r, 1))) begin
        shared_seen = 1'b1;
        if (pump_trim[8 * r +: 8] != effective_trim(held_mask(0), r, trim_of_plane[0]))
          fail($sformatf("shared resource %0d at trim 0x%02h", r, pump_trim[8 * r +: 8]));
      end
    end

    // Planes 0 and 1 on their own pumps with the regulator at trim 0, and a
    // read that asks for the regulator at its own trim
    if (pair_mode) begin
      if (routed(REGULATOR, 0) && routed(REGULATOR, 1)) begin
        pair_together++;
        if (pump_trim[8 * REGULATOR +: 8] != 8'h00)
          fail($sformatf("regulator at trim 0x%02h while planes 0 and 1 hold it at its fixed level",
                         pump_trim[8 * REGULATOR +: 8]));
        for (int p = 0; p < 2; p++)
          if (!routed(p, p) || pump_trim[8 * p +: 8] != pair_trim[p])
            fail($sformatf("plane %0d pump route 0x%0h trim 0x%02h beside the shared regulator, expected trim 0x%02h",
                           p, route_of(p), pump_trim[8 * p +: 8], pair_trim[p]));
      end
      if (routed(REGULATOR, 3) && (routed(REGULATOR, 0) || routed(REGULATOR, 1)))
        fail($sformatf("plane 3 shares the regulator at trim 0x%02h with its fixed-level holders",
                       pump_trim[8 * REGULATOR +: 8]));
      if (mark_wait[3] && (routed(REGULATOR, 0) || routed(REGULATOR, 1)))
        read_waits++;
    end

    // The same pair without the fixed bit: one holder at a time
    if (pair_exclusive_mode) begin
      if (routed(REGULATOR, 0) && routed(REGULATOR, 1))
        fail($sformatf("planes 0 and 1 share the regulator at trim 0x%02h without the fixed bit",
                       pump_trim[8 * REGULATOR +: 8]));
      for (int p = 0; p < 2; p++) begin
        if (route_of(REGULATOR) == 4'(1 << p)) begin
          pair_alone[p]++;
          if (pump_trim[8 * REGULATOR +: 8] != pair_trim[p])
            fail($sformatf("regulator at trim 0x%02h while plane %0d holds it at 0x%02h",
                           pump_trim[8 * REGULATOR +: 8], p, pair_trim[p]));
        end
      end
    end

    // A holder keeps its effective trim for as long as it holds
    for (int r = 0; r < 8; r++)
      if ((route_of(r) & route_last[4 * r +: 4]) != 0 && pump_trim[8 * r +: 8] != trim_last[8 * r +: 8])
        fail($sformatf("resource %0d trim went from 0x%02h to 0x%02h while planes 0x%0h held it",
                       r, trim_last[8 * r +: 8], pump_trim[8 * r +: 8], route_of(r) & route_last[4 * r +: 4]));
    route_last = pump_route;
    trim_last = pump_trim;

    if (headroom_watch && routed(6, 0) && routed(6, 1) && routed(7, 2))
      fail("plane 2 granted while planes 0 and 1 hold more than the lowered BUDGET");
  endtask

  task automatic scenario_step();
    logic [3:0] route;
    logic [7:0] level;
    bit         holding;
    if (!scenario_on)
      return;
    route = route_of(scenario_resource);
    level = pump_trim[8 * scenario_resource +: 8];
    holding = (route & scenario_holders) != 0;
    if (holding && level != scenario_level)
      fail($sformatf("resource %0d at trim 0x%02h while planes 0x%0h hold it, the model gives 0x%02h",
                     scenario_resource, level, route, scenario_level));
    for (int p = 0; p < 4; p++) begin
      if (route[p])
        scenario_held[p]++;
      if (scenario_sharers[p] && route[p] && holding)
        scenario_shared[p]++;
      if (scenario_waiters[p]) begin
        if (route[p] && (route & ~scenario_waiters) != 0)
          fail($sformatf("plane %0d holds resource %0d beside planes 0x%0h, the model has it wait",
                         p, scenario_resource, route & ~scenario_waiters));
        if (!route[p] && holding && drive[p][79:64] === MARK_PUMP)
          scenario_waited[p]++;
      end
    end
  endtask

  // ==========================================================================
  // Drive monitor: pulse widths in time
  // ==========================================================================

  real  pulse_rise [4];
  logic [15:0] pulse_value [4];
  int   pulse_switch [4];
  int   pulse_reset [4];
  bit   pulse_spoilt [4];
  int   pulses_checked = 0;
  real  worst_pulse_error = 0.0;
  real  worst_switch_error = 0.0;
  int   pulses_across_switch = 0;
  int   program_ticks = 0;
  int   erase_ticks = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      pulse_rise[p] = 0.0;
      pulse_value[p] = '0;
      pulse_switch[p] = 0;
      pulse_reset[p] = 0;
      pulse_spoilt[p] = 1'b1;
    end
  end

  task automatic pulse_event(input int p);
    logic [15:0] value;
    real width;
    real expected;
    real tolerance;
    value = drive[p][63:48];
    if (!armed || test_mode || !rst_n || $isunknown(value)) begin
      pulse_spoilt[p] = 1'b1;
      pulse_value[p] = '0;
      return;
    end
    if (debug)
      $display("debug %0.1f plane %0d pulse group 0x%04h", $realtime, p, value);
    if (pulse_value[p] == 0 && value != 0) begin
      pulse_rise[p] = $realtime;
      pulse_value[p] = value;
      pulse_switch[p] = switch_count;
      pulse_reset[p] = reset_count;
      pulse_spoilt[p] = 1'b0;
      if (value != PROGRAM_PULSE && value != ERASE_PULSE)
        fail($sformatf("plane %0d pulse group took 0x%04h", p, value));
    end else if (pulse_value[p] != 0 && value == 0) begin
      if (!pulse_spoilt[p] && pulse_reset[p] == reset_count) begin
        width = $realtime - pulse_rise[p];
        expected = (pulse_value[p] == PROGRAM_PULSE ? program_ticks : erase_ticks) * TICK_NS;
        if (pulse_switch[p] != switch_count) begin
          tolerance = SWITCH_TOLERANCE_NS;
          pulses_across_switch++;
        end else begin
          tolerance = core_period() + 0.01;
        end
        if (pulse_switch[p] != switch_count) begin
          if ((width - expected) > worst_switch_error) worst_switch_error = width - expected;
          if ((expected - width) > worst_switch_error) worst_switch_error = expected - width;
        end else begin
          if ((width - expected) > worst_pulse_error) worst_pulse_error = width - expected;
          if ((expected - width) > worst_pulse_error) worst_pulse_error = expected - width;
        end
        if (width < expected - tolerance || width > expected + tolerance)
          fail($sformatf("plane %0d pulse 0x%04h lasted %0.1f ns, expected %0.1f ns within %0.1f ns",
                         p, pulse_value[p], width, expected, tolerance));
        pulses_checked++;
      end
      pulse_value[p] = '0;
    end else if (value != pulse_value[p]) begin
      fail($sformatf("plane %0d pulse group changed from 0x%04h to 0x%04h", p, pulse_value[p], value));
      pulse_value[p] = value;
    end
  endtask

  always @(drive[0][63:48]) pulse_event(0);
  always @(drive[1][63:48]) pulse_event(1);
  always @(drive[2][63:48]) pulse_event(2);
  always @(drive[3][63:48]) pulse_event(3);

  // ==========================================================================
  // Pin events against the model
  // ==========================================================================

  int  trace_slot [4][1024];
  int  trace_count [4];
  int  trace_next [4];
  bit  trace_broken [4];
  int  trace_checked = 0;
  logic [7:0] grant_mask_last [4];

  task automatic trace_index();
    int p;
    for (int q = 0; q < 4; q++) begin
      trace_count[q] = 0;
      trace_next[q] = 0;
      trace_broken[q] = 1'b0;
      grant_mask_last[q] = '0;
    end
    for (int i = 1; i <= int'(trace_list[0]); i++) begin
      p = int'(trace_list[i][53:52]);
      if (trace_count[p] == 1024)
        fail_now("more than 1024 pin events for one plane");
      trace_slot[p][trace_count[p]] = i;
      trace_count[p]++;
    end
  endtask

  // Events are followed from the reset that the case names, on the planes
  // whose operations from then on all complete
  function automatic bit trace_on(input int p);
    return armed && reset_count == int'(params[P_TRACE_EPOCH]) && params[P_TRACE_PLANES][p] && !trace_broken[p];
  endfunction

  task automatic trace_event(input int p, input int kind, input logic [47:0] value);
    logic [55:0] entry;
    if (!trace_on(p))
      return;
    if (trace_next[p] >= trace_count[p]) begin
      fail($sformatf("plane %0d pin event %0d (kind %0d, 0x%012h) beyond the %0d that the model gives",
                     p, trace_next[p], kind, value, trace_count[p]));
      trace_broken[p] = 1'b1;
      return;
    end
    entry = trace_list[trace_slot[p][trace_next[p]]];
    if (int'(entry[51:48]) != kind || entry[47:0] !== value) begin
      fail($sformatf("plane %0d pin event %0d is kind %0d 0x%012h, the model gives kind %0d 0x%012h",
                     p, trace_next[p], kind, value, entry[51:48], entry[47:0]));
      trace_broken[p] = 1'b1;
    end
    trace_next[p]++;
    trace_checked++;
  endtask

  // A grant shows as the first route bit of a plane. Its resources at trim
  // 0 are those at their fixed level, and all others run at one trim level.
  task automatic grant_step();
    logic [7:0] mask;
    logic [7:0] zero;
    logic [7:0] level;
    logic [7:0] trim;
    for (int p = 0; p < 4; p++) begin
      mask = held_mask(p);
      if (grant_mask_last[p] == 0 && mask != 0) begin
        // The case microcode writes MARK_PUMP just before every PUMP, and
        // the grant reaches the pins before the next instruction runs
        if (drive[p][79:64] !== MARK_PUMP)
          fail($sformatf("plane %0d granted resources 0x%02h with marker 0x%04h, not at a pump request",
                         p, mask, drive[p][79:64]));
        zero = '0;
        level = '0;
        for (int r = 0; r < 8; r++) begin
          trim = pump_trim[8 * r +: 8];
          if (mask[r] && trim == 8'h00)
            zero[r] = 1'b1;
          else if (mask[r] && level == 8'h00)
            level = trim;
          else if (mask[r] && trim != level)
            fail($sformatf("plane %0d holds resources 0x%02h at different trims", p, mask));
        end
        trace_event(p, EVENT_GRANT, {24'd0, zero, mask, level});
      end
      grant_mask_last[p] = mask;
    end
  endtask

  // ==========================================================================
  // Drive and pump pins between clock edges
  // ==========================================================================

  // Outputs come from flops of the core clock, so every change falls on a
  // rising edge of the running oscillator. Changes from the resets, test
  // mode and clock switches are left out.
  real test_mode_changed = -1.0e9;
  int  edge_checked = 0;
  always @(test_mode) test_mode_changed = $realtime;

  function automatic bit edge_judged();
    return armed && rst_n && !test_mode && !switch_active && $realtime - test_mode_changed > 1.0;
  endfunction

  task automatic edge_check(input string what);
    if (!edge_judged())
      return;
    edge_checked++;
    if ((array_lp ? osc_lp : osc_fast) !== 1'b1)
      fail($sformatf("%s changed while %s is low", what, array_lp ? "osc_lp" : "osc_fast"));
  endtask

  logic [15:0] spare_last [4];
  logic [15:0] mark_seen [4];
  logic [15:0] pulse_seen [4];
  longint      spare_cycle [4];
  int          spare_switch [4];
  int          spare_checked = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      spare_last[p] = '0;
      mark_seen[p] = '0;
      pulse_seen[p] = '0;
      spare_cycle[p] = 0;
      spare_switch[p] = 0;
    end
  end

  // Group 5 bit 15 shows on bit 95 outside SENSE, in the same cycle as the
  // other bits of the group
  task automatic spare_step(input int p);
    logic [15:0] value;
    int expected;
    value = drive[p][95:80];
    if (value[14:0] == spare_last[p][14:0])
      return;
    if (value[14:0] == SPARE_FIRST[14:0] || value[14:0] == SPARE_SECOND[14:0] || value[14:0] == SPARE_THIRD[14:0]) begin
      spare_checked++;
      if (value[15] !== 1'b1)
        fail($sformatf("plane %0d drive bit 95 is %b while group 5 takes 0x%04h", p, value[15], value[14:0] | 16'h8000));
      expected = (value[14:0] == SPARE_SECOND[14:0]) ? SPARE_SECOND_CYCLES :
                 (value[14:0] == SPARE_THIRD[14:0]) ? SPARE_THIRD_CYCLES : 0;
      if (expected != 0 && spare_switch[p] == switch_count && !switch_active && cycle - spare_cycle[p] != expected)
        fail($sformatf("plane %0d group 5 took 0x%04h %0d cycles after the previous value, expected %0d",
                       p, value, cycle - spare_cycle[p], expected));
    end
    spare_last[p] = value;
    spare_cycle[p] = cycle;
    spare_switch[p] = switch_count;
  endtask

  // Groups 0 to 2 as the marker group takes a new value or a pulse starts
  task automatic drive_step(input int p);
    logic [15:0] mark;
    logic [15:0] pulse;
    if ($isunknown(drive[p]))
      return;
    edge_check($sformatf("plane %0d drive", p));
    if (!armed || !rst_n || test_mode) begin
      mark_seen[p] = '0;
      pulse_seen[p] = '0;
      spare_last[p] = '0;
      return;
    end
    spare_step(p);
    mark = drive[p][79:64];
    pulse = drive[p][63:48];
    if ((mark != 0 && mark != mark_seen[p]) || (pulse_seen[p] == 0 && pulse != 0))
      trace_event(p, EVENT_SNAPSHOT, drive[p][47:0]);
    mark_seen[p] = mark;
    pulse_seen[p] = pulse;
  endtask

  // Judged a little after the change, when the group flops behind their
  // clock gates have settled in the same edge
  always @(drive[0]) begin #(0.1); drive_step(0); end
  always @(drive[1]) begin #(0.1); drive_step(1); end
  always @(drive[2]) begin #(0.1); drive_step(2); end
  always @(drive[3]) begin #(0.1); drive_step(3); end
  always @(pump_en or pump_route or pump_trim) begin #(0.1); edge_check("pump outputs"); end

  // ==========================================================================
  // Core-cycle sampling
  // ==========================================================================

  task automatic core_sample();
    cycle++;
    if (!armed || test_mode || !rst_n) begin
      for (int p = 0; p < 4; p++)
        grant_mask_last[p] = '0;
      route_last = '0;
      return;
    end
    for (int p = 0; p < 4; p++)
      array_step(p);
    pump_step();
    scenario_step();
    grant_step();
  endtask

  always @(posedge osc_fast) begin
    if (!array_lp) begin
      #(0.5);
      core_sample();
    end
  end

  always @(posedge osc_lp) begin
    if (array_lp) begin
      #(0.5);
      core_sample();
    end
  end

  // ==========================================================================
  // Bus pipeline monitor
  // ==========================================================================

  bit          bus_on_scan = 1'b0;
  int          bus_settle = 8;
  logic [63:0] bus_data_history [4];
  logic [7:0]  bus_ctl_history [4];
  bit          bus_reset_history [4];
  int          bus_checked = 0;
  int          bus_ctl_cleared = 0;

  initial begin
    for (int i = 0; i < 4; i++) begin
      bus_data_history[i] = '0;
      bus_ctl_history[i] = '0;
      bus_reset_history[i] = 1'b1;
    end
  end

  // The control stages clear as the reset is asserted, not at the next edge
  bit dclk_reset_seen = 1'b1;
  int bus_ctl_at_reset = 0;
  always @(negedge dclk_rst_n) begin
    dclk_reset_seen = 1'b1;
    #(0.2);
    if (armed) begin
      bus_ctl_at_reset++;
      if (bus_out_ctl !== 8'h00)
        fail($sformatf("bus_out_ctl %02h just after dclk_rst_n fell", bus_out_ctl));
    end
  end

  task automatic bus_edge();
    bit reset_now;
    #(0.5);
    reset_now = dclk_reset_seen || !dclk_rst_n;
    dclk_reset_seen = !dclk_rst_n;
    for (int i = 3; i > 0; i--)
      bus_reset_history[i] = bus_reset_history[i - 1];
    bus_reset_history[0] = reset_now;
    // In a scanned netlist the two bus stages shift with scan_en, so the
    // word at the output is valid again two edges after the shift
    if (scan_en)
      bus_settle = 2;
    if (bus_settle > 0) begin
      bus_settle--;
    end else begin
      // Two register stages: the word launched two edges ago
      if (bus_out_data !== bus_data_history[1])
        fail($sformatf("bus_out_data %016h, expected %016h", bus_out_data, bus_data_history[1]));
      // The stages stay cleared until the reset synchronizer has released,
      // two edges after the pin, so control words of those edges are dropped
      if (bus_reset_history[0] || bus_reset_history[1] || bus_reset_history[2]) begin
        if (bus_out_ctl !== 8'h00)
          fail($sformatf("bus_out_ctl %02h during or just after the dclk reset", bus_out_ctl));
        if (bus_reset_history[0])
          bus_ctl_cleared++;
      end else if (bus_out_ctl !== bus_ctl_history[1]) begin
        fail($sformatf("bus_out_ctl %02h, expected %02h", bus_out_ctl, bus_ctl_history[1]));
      end
      bus_checked++;
    end
    #(0.5);
    for (int i = 3; i > 0; i--) begin
      bus_data_history[i] = bus_data_history[i - 1];
      bus_ctl_history[i] = bus_ctl_history[i - 1];
    end
    bus_in_data = {$urandom, $urandom};
    bus_in_ctl = 8'($urandom);
    bus_data_history[0] = bus_in_data;
    bus_ctl_history[0] = bus_in_ctl;
  endtask

  always @(posedge dclk) if (!bus_on_scan) bus_edge();
  always @(posedge scan_clk) if (bus_on_scan) bus_edge();

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic [15:0] rdata_held = '0;
  bit          ack_last = 1'b0;
  int          port_timeout = 20000;

  // Handshake rules seen from the I/O block
  always @(posedge dclk) begin
    #(0.5);
    if (armed && !bus_on_scan && !$isunknown(reg_ack)) begin
      if (reg_ack && !ack_last && !reg_req)
        fail("reg_ack rose without a request");
      if (reg_ack && ack_last && reg_rdata !== rdata_held)
        fail("reg_rdata changed while reg_ack is high");
      if (!dclk_rst_n && reg_ack)
        fail("reg_ack high during the dclk reset");
      ack_last = reg_ack;
      rdata_held = reg_rdata;
    end
  end

  task automatic dclk_cycle();
    @(posedge dclk);
    #(1.0);
  endtask

  // One four-phase access; the request rises at the first dclk edge after
  // the call. A single process performs every access, which keeps the
  // simulator's code small where many call sites would otherwise copy it.
  bit          port_pending = 1'b0;
  bit          port_we = 1'b0;
  logic [7:0]  port_addr = '0;
  logic [15:0] port_wdata = '0;
  logic [15:0] port_rdata = '0;

  initial begin
    forever begin
      int waited;
      wait (port_pending);
      dclk_cycle();
      reg_we = port_we;
      reg_addr = port_addr;
      reg_wdata = port_wdata;
      reg_req = 1'b1;
      waited = 0;
      do begin
        dclk_cycle();
        waited++;
        if (waited > port_timeout)
          fail_now($sformatf("no acknowledge for %s of 0x%02h", port_we ? "write" : "read", port_addr));
      end while (reg_ack !== 1'b1);
      port_rdata = reg_rdata;
      reg_req = 1'b0;
      waited = 0;
      do begin
        dclk_cycle();
        waited++;
        if (waited > port_timeout)
          fail_now($sformatf("reg_ack stuck high after access to 0x%02h", port_addr));
      end while (reg_ack !== 1'b0);
      port_pending = 1'b0;
    end
  end

  bit          port_lock = 1'b0;

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [15:0] wdata,
                            output logic [15:0] rdata);
    wait (!port_lock);
    port_lock = 1'b1;
    port_we = we;
    port_addr = addr;
    port_wdata = wdata;
    port_pending = 1'b1;
    wait (!port_pending);
    rdata = port_rdata;
    port_lock = 1'b0;
    // Every partition leaves its reset at the same edge
    if (!we && addr == A_PLSTAT && armed && rdata[11:8] != 4'h0 && rdata[11:8] != 4'hF)
      fail($sformatf("PLSTAT 0x%04h: some planes ready before others", rdata));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    reg_access(1'b0, addr, 16'h0000, data);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [15:0] expected,
                            input logic [15:0] mask, input string what);
    logic [15:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h read 0x%04h, expected 0x%04h (mask 0x%04h)",
                     what, addr, data, expected, mask));
  endtask

  task automatic write_budget(input int value);
    if (value >= budget_now) begin
      budget_now = value;
      reg_write(A_BUDGET, 16'(value));
    end else begin
      budget_lowered = 1'b1;
      budget_now = value;
      reg_write(A_BUDGET, 16'(value));
    end
  endtask

  task automatic read_total_checked(input string what);
    logic [15:0] total;
    window_low = held_low;
    window_high = held_high;
    window_open = 1'b1;
    reg_read(A_TOTAL, total);
    window_open = 1'b0;
    if (int'(total) < window_low || int'(total) > window_high)
      fail($sformatf("%s: TOTAL %0d outside the held demand %0d..%0d", what, total, window_low, window_high));
  endtask

  // ==========================================================================
  // Images through the load window
  // ==========================================================================

  task automatic load_microcode();
    int count;
    logic [3:0]  mask;
    logic [3:0]  current_mask;
    logic [7:0]  address;
    logic [8:0]  next_address;
    logic [31:0] word;
    logic [15:0] low_half;
    bit          low_valid;
    count = int'(ucode_list[0]);
    current_mask = 4'h0;
    next_address = 9'h100;
    low_valid = 1'b0;
    for (int i = 1; i <= count; i++) begin
      {mask, address, word} = ucode_list[i];
      if (mask != current_mask) begin
        reg_write(A_LDCTL, {8'h00, mask, 4'(TARGET_MICROCODE)});
        current_mask = mask;
      end
      if ({1'b0, address} != next_address)
        reg_write(A_LDADDR, {8'h00, address});
      // A repeated low half needs only the high half written again
      if (!low_valid || word[15:0] != low_half)
        reg_write(A_LDD0, word[15:0]);
      low_half = word[15:0];
      low_valid = 1'b1;
      reg_write(A_LDD1, word[31:16]);
      next_address = {1'b0, address + 8'd1};
    end
  endtask

  // Pump trims of planes 0 and 1 that the sharing checks expect
  task automatic note_trim(input logic [3:0] mask, input logic [7:0] address, input logic [15:0] value);
    if (mask[0] && address == 8'h01) trim_of_plane[0] = value[7:0];
    if (mask[1] && address == 8'h01) trim_of_plane[1] = value[7:0];
    if (mask[0] && address == T_PAIR_PUMP) pair_trim[0] = value[7:0];
    if (mask[1] && address == T_PAIR_PUMP) pair_trim[1] = value[7:0];
  endtask

  task automatic load_trim();
    int count;
    logic [3:0]  mask;
    logic [3:0]  current_mask;
    logic [7:0]  address;
    logic [8:0]  next_address;
    logic [15:0] value;
    count = int'(trim_list[0]);
    current_mask = 4'h0;
    next_address = 9'h100;
    for (int i = 1; i <= count; i++) begin
      {mask, address, value} = trim_list[i];
      if (mask != current_mask) begin
        reg_write(A_LDCTL, {8'h00, mask, 4'(TARGET_TRIM)});
        current_mask = mask;
      end
      if ({1'b0, address} != next_address)
        reg_write(A_LDADDR, {8'h00, address});
      reg_write(A_LDD0, value);
      next_address = {1'b0, address + 8'd1};
      note_trim(mask, address, value);
    end
  endtask

  task automatic write_profile(input logic [7:0] phase, input logic [47:0] word);
    reg_write(A_LDCTL, 16'(TARGET_PROFILE));
    reg_write(A_LDADDR, {8'h00, phase});
    reg_write(A_LDD0, word[15:0]);
    reg_write(A_LDD1, word[31:16]);
    reg_write(A_LDD2, word[47:32]);
    note_profile(phase, word);
    fixed_of_mask[word[23:16]] = word[47:40] & word[23:16];
  endtask

  task automatic load_profile();
    int count;
    count = int'(profile_list[0]);
    for (int i = 1; i <= count; i++)
      write_profile(profile_list[i][55:48], profile_list[i][47:0]);
    // Later profile words widen the demand range of their masks
    for (int i = 1; i <= int'(update_list[0]); i++)
      if (update_list[i][63:60] == 4'(TARGET_PROFILE))
        note_profile(update_list[i][55:48], update_list[i][47:0]);
  endtask

  // Trim and profile words that the case writes before pushing a group
  task automatic apply_updates(input int group);
    logic [7:0]  when;
    logic [3:0]  target;
    logic [3:0]  mask;
    logic [7:0]  address;
    logic [47:0] word;
    for (int i = 1; i <= int'(update_list[0]); i++) begin
      {when, target, mask, address, word} = update_list[i];
      if (int'(when) != group)
        continue;
      if (target == 4'(TARGET_TRIM)) begin
        reg_write(A_LDCTL, {8'h00, mask, 4'(TARGET_TRIM)});
        reg_write(A_LDADDR, {8'h00, address});
        reg_write(A_LDD0, word[15:0]);
        note_trim(mask, address, word[15:0]);
      end else begin
        write_profile(address, word);
      end
    end
  endtask

  task automatic read_window(input int target, input logic [3:0] mask, input logic [7:0] address,
                             output logic [47:0] word);
    logic [15:0] part;
    reg_write(A_LDCTL, {8'h00, mask, 4'(target)});
    reg_write(A_LDADDR, {8'h00, address});
    reg_read(A_LDD0, part);
    word[15:0] = part;
    reg_read(A_LDD1, part);
    word[31:16] = part;
    reg_read(A_LDD2, part);
    word[47:32] = part;
  endtask

  task automatic check_loaded();
    logic [47:0] word;
    logic [3:0]  mask;
    logic [7:0]  address;
    logic [31:0] value;
    // First and last microcode entries on the lowest and highest plane
    for (int i = 1; i <= int'(ucode_list[0]); i += int'(ucode_list[0]) - 1) begin
      {mask, address, value} = ucode_list[i];
      if (mask == 4'hF) begin
        read_window(TARGET_MICROCODE, 4'h8, address, word);
        if (word[31:0] !== value)
          fail($sformatf("microcode 0x%02h on plane 3 reads 0x%08h, expected 0x%08h", address, word[31:0], value));
        read_window(TARGET_MICROCODE, 4'h1, address, word);
        if (word[31:0] !== value)
          fail($sformatf("microcode 0x%02h on plane 0 reads 0x%08h, expected 0x%08h", address, word[31:0], value));
      end
    end
    read_window(TARGET_PROFILE, 4'h0, profile_list[1][55:48], word);
    if (word !== profile_list[1][47:0])
      fail($sformatf("profile 0x%02h reads 0x%012h, expected 0x%012h",
                     profile_list[1][55:48], word, profile_list[1][47:0]));
  endtask

  task automatic load_images();
    load_microcode();
    load_trim();
    load_profile();
    check_loaded();
  endtask

  // ==========================================================================
  // Operations and results
  // ==========================================================================

  int seen [256];
  bit pushed [256];
  int last_order [4];
  int results_checked = 0;

  initial begin
    for (int t = 0; t < 256; t++) begin
      seen[t] = 0;
      pushed[t] = 1'b0;
    end
    for (int p = 0; p < 4; p++)
      last_order[p] = -1;
  end

  function automatic logic [31:0] op_of(input int index);
    return ops_list[1 + index][31:0];
  endfunction

  function automatic int group_of(input int index);
    return int'(ops_list[1 + index][39:32]);
  endfunction

  function automatic int op_count();
    return int'(ops_list[0]);
  endfunction

  task automatic push_op(input logic [31:0] op);
    pushed[op[27:20]] = 1'b1;
    reg_write(A_OPLO, op[15:0]);
    reg_write(A_OPHI, op[31:16]);
  endtask

  task automatic push_group(input int group);
    for (int i = 0; i < op_count(); i++)
      if (group_of(i) == group)
        push_op(op_of(i));
  endtask

  function automatic int find_op(input int group, input int nth);
    int found;
    found = 0;
    for (int i = 0; i < op_count(); i++) begin
      if (group_of(i) == group) begin
        if (found == nth)
          return i;
        found++;
      end
    end
    return -1;
  endfunction

  // Reads one result; a short read takes words 0, 1 and 17 only
  task automatic read_result(input int p, input bit full);
    logic [15:0] words [18];
    logic [15:0] data;
    int tag;
    int flag;
    int order;
    reg_read(A_RESULT + 8'(32 * p), words[0]);
    reg_read(A_RESULT + 8'(32 * p + 1), words[1]);
    tag = int'(words[1][7:0]);
    flag = expect_flag(tag);
    order = int'(expect_mem[tag * EXPECT_STRIDE + 1]);
    if (expect_kind(tag) == 2'd3 && flag != FLAG_NONE && !full) begin
      reg_read(A_RESULT + 8'(32 * p + 17), words[17]);
    end else begin
      for (int w = 2; w < 18; w++)
        reg_read(A_RESULT + 8'(32 * p + w), words[w]);
    end

    if (words[1][9:8] != 2'(p))
      fail($sformatf("plane %0d result names plane %0d (tag %0d)", p, words[1][9:8], tag));
    if (flag == FLAG_NONE || flag == FLAG_NEVER) begin
      fail($sformatf("plane %0d result with tag %0d, which no executed operation carries", p, tag));
      return;
    end
    seen[tag]++;
    if (seen[tag] > 1)
      fail($sformatf("plane %0d result of tag %0d seen %0d times", p, tag, seen[tag]));
    if (order <= last_order[p])
      fail($sformatf("plane %0d result of tag %0d out of order", p, tag));
    last_order[p] = order;
    if (debug)
      for (int w = 0; w < 18; w++)
        $display("debug plane %0d tag %0d word %0d got %04h expected %04h", p, tag, w, words[w], expect_word(tag, w));
    for (int w = 0; w < 18; w++) begin
      if (w >= 2 && w < 17 && expect_kind(tag) == 2'd3 && !full)
        continue;
      if (words[w] !== expect_word(tag, w))
        fail($sformatf("plane %0d tag %0d result word %0d is 0x%04h, expected 0x%04h",
                       p, tag, w, words[w], expect_word(tag, w)));
    end
    results_checked++;
  endtask

  function automatic int mandatory_left();
    int left;
    left = 0;
    for (int t = 0; t < 256; t++)
      if (expect_flag(t) == FLAG_MANDATORY && seen[t] == 0 && pushed[t])
        left++;
    return left;
  endfunction

  // Reads every full result buffer once
  task automatic service_results(input bit full, output int taken);
    logic [15:0] status;
    taken = 0;
    reg_read(A_PLSTAT, status);
    for (int p = 0; p < 4; p++) begin
      if (status[4 + p]) begin
        read_result(p, full);
        taken++;
      end
    end
  endtask

  // Results are read by a second process while the run waits on the ports
  bit serving = 1'b0;

  task automatic start_serving();
    serving = 1'b1;
    fork
      begin
        int taken;
        while (serving) begin
          service_results(1'b1, taken);
          repeat (10) dclk_cycle();
        end
      end
    join_none
  endtask

  task automatic drain(input bit full, input real limit_us);
    int taken;
    real start;
    logic [15:0] status;
    start = $realtime;
    forever begin
      service_results(full, taken);
      reg_read(A_PLSTAT, status);
      if (mandatory_left() == 0 && status[7:0] == 8'h00)
        break;
      if ($realtime - start > limit_us * 1000.0)
        fail_now($sformatf("%0d results still missing after %0.0f us, PLSTAT 0x%04h",
                           mandatory_left(), limit_us, status));
      if (taken == 0)
        repeat (20) dclk_cycle();
    end
  endtask

  task automatic wait_any_pulse(input real limit_us);
    real start;
    int  taken;
    start = $realtime;
    while (drive[0][63:48] === 16'h0000 && drive[1][63:48] === 16'h0000 &&
           drive[2][63:48] === 16'h0000 && drive[3][63:48] === 16'h0000) begin
      if ($realtime - start > limit_us * 1000.0)
        fail_now("no plane started a pulse");
      service_results(1'b1, taken);
    end
  endtask

  task automatic wait_plane_pulse(input int p, input real limit_us, input bit serve);
    real start;
    int  taken;
    start = $realtime;
    while (drive[p][63:48] === 16'h0000) begin
      if ($realtime - start > limit_us * 1000.0)
        fail_now($sformatf("plane %0d never started a pulse", p));
      if (serve)
        service_results(1'b1, taken);
      else
        dclk_cycle();
    end
  endtask

  task automatic wait_planes_busy(input real limit_us);
    logic [15:0] status;
    real start;
    start = $realtime;
    do begin
      reg_read(A_PLSTAT, status);
      if ($realtime - start > limit_us * 1000.0)
        fail_now($sformatf("not every plane busy, PLSTAT 0x%04h", status));
    end while (status[3:0] != 4'hF);
  endtask

  task automatic wait_planes_idle(input real limit_us);
    logic [15:0] status;
    real start;
    start = $realtime;
    do begin
      repeat (20) dclk_cycle();
      reg_read(A_PLSTAT, status);
      if ($realtime - start > limit_us * 1000.0)
        fail_now($sformatf("planes still busy, PLSTAT 0x%04h", status));
    end while (status[7:0] != 8'h00);
  endtask

  task automatic check_idle(input string what);
    logic [15:0] data;
    expect_reg(A_PLSTAT, 16'h0F00, 16'h0FFF, {what, " PLSTAT"});
    expect_reg(A_ERR, 16'h0000, 16'hFFFF, {what, " ERR"});
    for (int p = 0; p < 4; p++)
      expect_reg(A_RFREE + 8'(p), 16'd64, 16'hFFFF, {what, " RFREE"});
    expect_reg(A_TOTAL, 16'h0000, 16'hFFFF, {what, " TOTAL"});
    for (int p = 0; p < 4; p++)
      if (drive[p] !== '0)
        fail($sformatf("%s: plane %0d drive 0x%024h while idle", what, p, drive[p]));
    if ({pump_en, pump_route} !== '0)
      fail($sformatf("%s: pump outputs on while idle", what));
  endtask

  task automatic final_checks();
    for (int t = 0; t < 256; t++) begin
      case (expect_flag(t))
        FLAG_MANDATORY: if (seen[t] != 1 || !pushed[t]) fail($sformatf("tag %0d completed %0d times, expected once", t, seen[t]));
        FLAG_OPTIONAL:  if (seen[t] > 1) fail($sformatf("tag %0d completed %0d times, expected at most once", t, seen[t]));
        default: ;
      endcase
    end
    if (bus_checked < 100)
      fail($sformatf("only %0d bus words checked", bus_checked));
    if (results_checked == 0)
      fail("no result checked");
    for (int p = 0; p < 4; p++)
      if (params[P_TRACE_PLANES][p] && !trace_broken[p] && trace_next[p] != trace_count[p])
        fail($sformatf("plane %0d showed %0d of the %0d pin events that the model gives",
                       p, trace_next[p], trace_count[p]));
  endtask

  task automatic finish_run();
    final_checks();
    $display("%s: %0d results, %0d pulses (%0d across a switch), %0d turn-ons, %0d budget samples, %0d bus words, %0d pages checked",
             test_name, results_checked, pulses_checked, pulses_across_switch, turn_ons_checked,
             budget_checks, bus_checked, pages_measured);
    $display("%s: %0d pin events, %0d spare values, %0d output changes at a clock edge, %0d bus resets",
             test_name, trace_checked, spare_checked, edge_checked, bus_ctl_at_reset);
    if (pulses_checked > 0)
      $display("%s: largest pulse error %0.1f ns, %0.1f ns across a switch", test_name,
               worst_pulse_error, worst_switch_error);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Resets and clock switching
  // ==========================================================================

  task automatic wait_ready();
    logic [15:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(A_PLSTAT, status);
      tries++;
      if (tries > 200)
        fail_now($sformatf("planes not ready, PLSTAT 0x%04h", status));
    end while (status[11:8] != 4'hF);
  endtask

  task automatic start_run();
    load_cases();
    constant_sense = params[P_FLAGS][0];
    osc_sel_lp = params[P_FLAGS][1];
    array_lp = params[P_FLAGS][1];
    program_ticks = int'(params[P_PROGRAM_TICKS]);
    erase_ticks = int'(params[P_ERASE_TICKS]);
    if (constant_sense)
      constant_array();

    // Both resets fall before the first clock edge, so their asynchronous
    // assertion acts on whatever state the flops powered up in
    #(0.5);
    rst_n = 1'b0;
    dclk_rst_n = 1'b0;
    #(299.5);
    if ({pump_en, pump_route, pump_trim} !== '0)
      fail("pump outputs not 0 in the first reset");
    for (int p = 0; p < 4; p++)
      if (drive[p] !== '0)
        fail($sformatf("plane %0d drive not 0 in the first reset", p));
    #(3.7);
    dclk_rst_n = 1'b1;
    #(41.3);
    rst_n = 1'b1;
    $asserton(0, dut);
    array_restart();
    budget_now = 0;
    armed = 1'b1;

    wait_ready();
    expect_reg(A_ID, ID_VALUE, 16'hFFFF, "ID");
    expect_reg(A_CLKSTAT, {13'd0, 1'b0, osc_sel_lp, osc_sel_lp}, 16'h0007, "CLKSTAT after reset");
  endtask

  // Core reset alone. The drive outputs are checked at four periods, which
  // the RTL meets without gate delays, and watched up to the bound of the
  // rate, which holds the gate path as well. The watch runs on after the
  // task returns, so that the caller's timing is that of the plain check.
  task automatic assert_core_reset(input bit expect_drive = 1'b0);
    real limit;
    real bound;
    real fall;
    int  busy;
    string rate;
    limit = array_lp ? 160.0 : 29.0;
    bound = array_lp ? DRIVE_RESET_LP_NS : DRIVE_RESET_FAST_NS;
    if (array_lp) rate = "osc_lp";
    else rate = "osc_fast";
    busy = 0;
    for (int p = 0; p < 4; p++)
      if (drive[p] !== '0)
        busy++;
    if (expect_drive && busy == 0)
      fail("no plane drives an output when rst_n falls; the drive check is void");
    rst_n = 1'b0;
    fall = $realtime;
    reset_count++;
    budget_now = 0;
    budget_lowered = 1'b0;

    // Drive outputs 0 by the bound, with the time from which they stay 0
    fork
      begin
        real settled;
        settled = -1.0;
        while ($realtime - fall < bound - 0.05) begin
          if ({drive[0], drive[1], drive[2], drive[3]} !== '0)
            settled = -1.0;
          else if (settled < 0.0)
            settled = $realtime - fall;
          #(0.1);
        end
        if ({drive[0], drive[1], drive[2], drive[3]} === '0 && settled < 0.0)
          settled = $realtime - fall;
        for (int p = 0; p < 4; p++)
          if (drive[p] !== '0)
            fail($sformatf("plane %0d drive 0x%024h %0.0f ns after rst_n fell at %s",
                           p, drive[p], bound, rate));
        if ({drive[0], drive[1], drive[2], drive[3]} === '0)
          $display("core reset: %0d planes driving, drive outputs 0 after %0.1f ns at %s, bound %0.0f ns",
                   busy, settled, rate, bound);
      end
    join_none

    #(0.5);
    if ({pump_en, pump_route, pump_trim} !== '0)
      fail("pump outputs not cleared at once by rst_n");
    #(limit - 0.5);
    for (int p = 0; p < 4; p++)
      if (drive[p] !== '0)
        fail($sformatf("plane %0d drive 0x%024h %0.0f ns after rst_n fell", p, drive[p], limit));
  endtask

  task automatic hold_core_reset(input real duration);
    real start;
    start = $realtime;
    while ($realtime - start < duration) begin
      #(10.0);
      if ({pump_en, pump_route, pump_trim} !== '0 || drive[0] !== '0 || drive[1] !== '0 ||
          drive[2] !== '0 || drive[3] !== '0)
        fail("outputs not 0 during the core reset");
    end
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    array_restart();
  endtask

  // The bench follows the new oscillator once the stated restart time and
  // the two-cycle rate lag have passed, then reads CLKSTAT for completion.
  real switch_started = 0.0;

  task automatic begin_switch(input bit to_lp);
    switch_active = 1'b1;
    switch_count++;
    switch_started = $realtime;
    osc_sel_lp = to_lp;
  endtask

  task automatic end_switch(input bit to_lp);
    logic [15:0] status;
    int tries;
    while ($realtime - switch_started < 160.0 + 2.0 * PERIOD_LP)
      #(1.0);
    array_lp = to_lp;
    switch_active = 1'b0;
    tries = 0;
    do begin
      reg_read(A_CLKSTAT, status);
      tries++;
      if (tries > 100)
        fail_now($sformatf("clock switch not complete, CLKSTAT 0x%04h", status));
    end while (status[2] || status[0] != to_lp || status[1] != to_lp);
  endtask

  task automatic switch_clock(input bit to_lp);
    begin_switch(to_lp);
    end_switch(to_lp);
  endtask

  // Core reset that falls inside a switch, once the second falling edge of
  // the old oscillator has stopped the core clock and before the new one
  // has started it. No oscillator then runs the core, so the reset must
  // reach the core through the mux and not through core clock edges.
  task automatic reset_in_switch(input bit to_lp);
    real fall;
    int  busy;

    begin_switch(to_lp);
    repeat (2) begin
      if (array_lp)
        @(negedge osc_lp);
      else
        @(negedge osc_fast);
    end
    #(0.1);

    busy = 0;
    for (int p = 0; p < 4; p++)
      if (drive[p] !== '0)
        busy++;
    if (busy == 0)
      fail("no plane drives an output when rst_n falls in the switch; the check is void");
    rst_n = 1'b0;
    fall = $realtime;
    reset_count++;
    budget_now = 0;
    budget_lowered = 1'b0;
    $display("switch: rst_n falls %0.1f ns into a switch to osc_lp %0d, %0d planes driving",
             fall - switch_started, to_lp, busy);

    #(0.5);
    if ({pump_en, pump_route, pump_trim} !== '0)
      fail("pump outputs not cleared at once by rst_n in a switch");

    // Drive outputs at 0 within the bound, with the time they took
    while ({drive[0], drive[1], drive[2], drive[3]} !== '0 && $realtime - fall < SWITCH_RESET_NS - 0.05)
      #(0.1);
    if ({drive[0], drive[1], drive[2], drive[3]} === '0)
      $display("switch: drive outputs 0 after %0.1f ns", $realtime - fall);
    for (int p = 0; p < 4; p++)
      if (drive[p] !== '0)
        fail($sformatf("plane %0d drive 0x%024h %0.0f ns after rst_n fell in a switch",
                       p, drive[p], SWITCH_RESET_NS));

    hold_core_reset(60.0);
    fork
      expect_reg(A_DSTAT, 16'h0001, 16'h0001, "DSTAT in a reset during a switch");
      hold_core_reset(300.0 - ($realtime - fall));
    join
    release_core_reset();
    end_switch(to_lp);
    wait_ready();
  endtask

  // Registers that the core reset clears, read after a reset in a switch
  task automatic check_cleared(input string what);
    expect_reg(A_PLSTAT, 16'h0F00, 16'h0FFF, {what, " PLSTAT"});
    for (int p = 0; p < 4; p++)
      expect_reg(A_RFREE + 8'(p), 16'd64, 16'hFFFF, {what, " RFREE"});
    expect_reg(A_BUDGET, 16'h0000, 16'hFFFF, {what, " BUDGET"});
    expect_reg(A_TOTAL, 16'h0000, 16'hFFFF, {what, " TOTAL"});
    expect_reg(A_LDCTL, 16'h0000, 16'hFFFF, {what, " LDCTL"});
    expect_reg(A_LDADDR, 16'h0000, 16'h00FF, {what, " LDADDR"});
    expect_reg(A_LDD1, 16'h0000, 16'hFFFF, {what, " LDD1"});
    expect_reg(A_LDD2, 16'h0000, 16'hFFFF, {what, " LDD2"});
    expect_reg(A_ERR, 16'h0000, 16'hFFFF, {what, " ERR"});
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    start_run();
    load_images();
    write_budget(int'(params[P_BUDGET]));
    push_group(0);
    expect_reg(A_PLSTAT, 16'h000F, 16'h000F, "every plane busy with its queue");
    drain(1'b1, 1500.0);
    check_idle("workload end");

    if (pages_measured == 0 || page_interval[0] < 0)
      fail("no page interval measured");
    for (int p = 1; p < 4; p++)
      if (page_interval[p] != page_interval[0])
        fail($sformatf("plane %0d page interval %0d differs from plane 0", p, page_interval[p]));
    for (int p = 0; p < 4; p++)
      if (verdict_latency[p] < 0)
        fail($sformatf("plane %0d verdict latency not measured", p));
      else if (verdict_latency[p] != verdict_latency[0])
        fail($sformatf("plane %0d verdict latency %0d differs from plane 0", p, verdict_latency[p]));
    if (pulses_checked == 0 || turn_ons_checked == 0)
      fail("no pulse or pump turn-on checked");
    $display("FIGURE page_verify_cycles %0d", page_interval[0]);
    $display("FIGURE verify_latency_cycles %0d", verdict_latency[0]);
    finish_run();
  endtask

  // Core reset in mid-traffic, at either rate, with the first-half case
  task automatic run_reset();
    logic [15:0] data;
    logic [15:0] status;
    logic [31:0] half_op;
    real released;
    real completed;

    start_run();
    load_images();
    write_budget(int'(params[P_BUDGET]));
    push_group(0);
    wait_any_pulse(400.0);
    repeat (7) dclk_cycle();

    // Only DSTAT answers while the core is in reset
    assert_core_reset(1'b1);
    hold_core_reset(100.0);
    expect_reg(A_DSTAT, 16'h0001, 16'h0001, "DSTAT in reset");
    fork
      begin
        reg_read(A_PLSTAT, status);
        completed = $realtime;
        $display("reset: PLSTAT 0x%04h read in the first cycles after the release", status);
        reg_read(A_ID, data);
      end
      begin
        hold_core_reset(array_lp ? 1500.0 : 600.0);
        released = $realtime;
        release_core_reset();
      end
    join
    if (data !== ID_VALUE)
      fail($sformatf("ID read after the reset returned 0x%04h", data));
    if (completed < released)
      fail("register read acknowledged while the core was in reset");

    // Cleared state; SRAMs keep their contents
    wait_ready();
    expect_reg(A_ERR, 16'h0000, 16'hFFFF, "ERR after reset");
    expect_reg(A_BUDGET, 16'h0000, 16'hFFFF, "BUDGET after reset");
    for (int p = 0; p < 4; p++)
      expect_reg(A_RFREE + 8'(p), 16'd64, 16'hFFFF, "RFREE after reset");
    expect_reg(A_PLSTAT, 16'h0F00, 16'h0FFF, "PLSTAT after reset");

    write_budget(int'(params[P_BUDGET]));
    push_group(1);
    wait_any_pulse(400.0);

    // First half written, reset, then the second half alone
    half_op = op_of(find_op(2, 0));
    reg_write(A_OPLO, half_op[15:0]);
    repeat (3) dclk_cycle();
    assert_core_reset(1'b1);
    hold_core_reset(array_lp ? 900.0 : 300.0);
    release_core_reset();
    reg_write(A_OPHI, half_op[31:16]);

    expect_reg(A_ERR, ERR_HALF, 16'hFFFF, "ERR after a lone second half");
    for (int p = 0; p < 4; p++) begin
      expect_reg(A_RFREE + 8'(p), 16'd64, 16'hFFFF, "RFREE after a lone second half");
      expect_reg(A_RDROP + 8'(p), 16'd0, 16'hFFFF, "RDROP after reset");
    end
    expect_reg(A_PLSTAT, 16'h0F00, 16'h0FFF, "PLSTAT after a lone second half");
    expect_reg(A_BUDGET, 16'h0000, 16'hFFFF, "BUDGET after reset");
    expect_reg(A_TOTAL, 16'h0000, 16'hFFFF, "TOTAL after reset");
    for (int p = 0; p < 4; p++)
      for (int w = 0; w < 18; w++)
        expect_reg(A_RESULT + 8'(32 * p + w), 16'h0000, 16'hFFFF, "result buffer after reset");
    reg_write(A_ERR, ERR_HALF);
    expect_reg(A_ERR, 16'h0000, 16'hFFFF, "ERR after clearing");

    // BUDGET is 0 again, so a pump request is denied
    push_group(3);
    drain(1'b1, 400.0);
    expect_reg(A_ERR, ERR_DENIED, 16'hFFFF, "ERR after a denied request");
    reg_write(A_ERR, 16'h000F);

    // The old microcode runs after the reset
    write_budget(int'(params[P_BUDGET]));
    push_group(4);
    drain(1'b1, 1500.0);
    check_idle("after reset");
    if (pulses_checked == 0)
      fail("no pulse checked");
    finish_run();
  endtask

  // A request seen by the core when the dclk reset hits; the next access
  // is raised in the first dclk cycle after the reset ends.
  task automatic dclk_reset_hit(input bit stale_we, input logic [7:0] stale_addr,
                                input logic [15:0] stale_data, input int delay_cycles);
    dclk_cycle();
    reg_we = stale_we;
    reg_addr = stale_addr;
    reg_wdata = stale_data;
    reg_req = 1'b1;
    repeat (delay_cycles) dclk_cycle();
    #(2.3);
    dclk_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) begin
      dclk_cycle();
      if (reg_ack !== 1'b0)
        fail("reg_ack not low during the dclk reset");
    end
    #(3.1);
    dclk_rst_n = 1'b1;
    ack_last = 1'b0;
  endtask

  task automatic run_dclk_reset();
    logic [15:0] data;
    logic [31:0] stale_op;
    logic [31:0] fresh_op;

    start_run();
    load_images();
    write_budget(int'(params[P_BUDGET]));
    push_group(0);
    repeat (200) dclk_cycle();

    // Stale read, then a write that must land
    dclk_reset_hit(1'b0, A_PLSTAT, 16'h0000, 11);
    reg_write(A_BUDGET, 16'd321);
    budget_now = 321;
    expect_reg(A_BUDGET, 16'd321, 16'hFFFF, "BUDGET written after the dclk reset");

    // A result read keeps the core busy for about nine cycles, longer than
    // the flush takes, so the next write must wait for the core
    for (int delay = 9; delay <= 19; delay += 2) begin
      dclk_reset_hit(1'b0, A_RESULT, 16'h0000, delay);
      reg_write(A_LDADDR, 16'(delay));
      expect_reg(A_LDADDR, 16'(delay), 16'h00FF, "LDADDR written after a stale result read");
    end

    // Stale push, then a push in the first cycle
    for (int group = 1; group <= 4; group++) begin
      stale_op = op_of(find_op(group, 0));
      fresh_op = op_of(find_op(group, 1));
      reg_write(A_OPLO, stale_op[15:0]);
      if (group == 2)
        begin_switch(1'b0);
      if (group == 3)
        begin_switch(1'b1);
      dclk_reset_hit(1'b1, A_OPHI, stale_op[31:16], 9 + 2 * group);
      push_op(fresh_op);
      if (group == 2 || group == 3)
        end_switch(osc_sel_lp);
    end
    expect_reg(A_BUDGET, 16'd321, 16'hFFFF, "BUDGET after dclk resets");
    push_group(5);
    drain(1'b1, 2500.0);
    check_idle("after dclk resets");
    if (bus_ctl_cleared == 0)
      fail("bus control never checked during a dclk reset");
    finish_run();
  endtask

  task automatic run_arbiter();
    logic [15:0] data;
    real release_time;
    longint release_cycle;

    start_run();

    // Pump status registers
    status_override = 1'b1;
    ramp_override = 8'hA5;
    ok_override = 8'h5A;
    repeat (4) dclk_cycle();
    expect_reg(A_RAMPSTAT, 16'h00A5, 16'h01FF, "RAMPSTAT");
    expect_reg(A_PUMPSTAT, 16'h5A00, 16'hFFFF, "PUMPSTAT");
    status_override = 1'b0;
    repeat (4) dclk_cycle();

    load_images();
    write_budget(int'(params[P_BUDGET]));

    // Grant latency without contention
    push_group(0);
    drain(1'b1, 200.0);
    push_group(1);
    drain(1'b1, 200.0);
    $display("arbiter: grant seen at pump_en %0d and %0d cycles after the request marker",
             grant_latency[0], grant_latency[3]);
    if (grant_latency[0] < 0 || grant_latency[0] > R10_BOUND_CYCLES)
      fail($sformatf("plane 0 grant latency %0d cycles, bound %0d", grant_latency[0], R10_BOUND_CYCLES));
    if (grant_latency[3] != grant_latency[0])
      fail($sformatf("plane 3 grant latency %0d differs from plane 0", grant_latency[3]));

    // Demand above the whole budget
    push_group(2);
    drain(1'b1, 200.0);
    expect_reg(A_ERR, ERR_DENIED, 16'hFFFF, "ERR after denial");
    reg_write(A_ERR, ERR_DENIED);
    if (max_resource_seen[5] != 0)
      fail("resource 5 turned on for a denied request");

    // One resource, different trims
    distinct_trim_mode = 1'b1;
    push_group(3);
    drain(1'b1, 600.0);
    distinct_trim_mode = 1'b0;
    if (distinct_holds[0] == 0 || distinct_holds[1] == 0)
      fail("planes 0 and 1 did not both hold the program resources");

    // Same trim: sharing is allowed
    apply_updates(4);
    if (trim_of_plane[1] != trim_of_plane[0])
      fail_now("the case gives plane 1 another program trim than plane 0");
    share_mode = 1'b1;
    push_group(4);
    drain(1'b1, 600.0);
    share_mode = 1'b0;
    if (!shared_seen)
      fail("planes 0 and 1 never shared a resource at the same trim");

    // BUDGET lowered below TOTAL
    write_budget(200);
    push_group(5);
    begin
      real start;
      start = $realtime;
      while (!(routed(6, 0) && routed(6, 1))) begin
        dclk_cycle();
        if ($realtime - start > 20000.0)
          fail_now("planes 0 and 1 never held resource 6 together");
      end
    end
    write_budget(100);
    expect_reg(A_TOTAL, 16'd120, 16'hFFFF, "TOTAL with two holders");
    headroom_watch = 1'b1;
    push_group(6);
    begin
      real start;
      start = $realtime;
      while (routed(6, 0)) begin
        dclk_cycle();
        if ($realtime - start > 20000.0)
          fail_now("plane 0 never released resource 6");
      end
      release_cycle = cycle;
      while (!routed(7, 2)) begin
        @(posedge osc_fast);
        if ($realtime - start > 30000.0)
          fail_now("plane 2 never granted after the release");
      end
      if (cycle - release_cycle > R19_GRANT_BOUND_CYCLES)
        fail($sformatf("plane 2 granted %0d cycles after the release", cycle - release_cycle));
    end
    headroom_watch = 1'b0;
    drain(1'b1, 400.0);
    expect_reg(A_TOTAL, 16'h0000, 16'hFFFF, "TOTAL after R19");

    // Budget 100: three program planes and one erase
    write_budget(100);
    push_group(7);
    repeat (600) dclk_cycle();
    push_group(8);
    drain(1'b1, 1500.0);
    $display("arbiter: erase waited %0d cycles for its grant, bound %0d", grant_latency[3], params[P_R2_BOUND]);
    if (grant_latency[3] < 0 || grant_latency[3] > int'(params[P_R2_BOUND]))
      fail($sformatf("erase waited %0d cycles, bound %0d", grant_latency[3], params[P_R2_BOUND]));

    // Own pumps at different trims beside the regulator at its fixed level.
    // Both holds end within 12 us, so the wait sees any overlap.
    pair_mode = 1'b1;
    push_group(9);
    begin
      real start;
      start = $realtime;
      while (pair_together == 0 && $realtime - start < 12000.0)
        dclk_cycle();
    end
    if (pair_together == 0)
      fail("planes 0 and 1 never held the fixed-level regulator together");

    // A read then asks for the regulator at its own trim
    push_group(10);
    drain(1'b1, 600.0);
    pair_mode = 1'b0;
    $display("arbiter: planes 0 and 1 shared the fixed-level regulator for %0d cycles, the read waited %0d cycles for it",
             pair_together, read_waits);
    if (read_waits == 0)
      fail("the read never met the fixed-level holders of the regulator");

    // The same pair with the fixed bit cleared
    apply_updates(11);
    pair_exclusive_mode = 1'b1;
    push_group(11);
    drain(1'b1, 600.0);
    pair_exclusive_mode = 1'b0;
    if (pair_alone[0] == 0 || pair_alone[1] == 0)
      fail("planes 0 and 1 did not both hold the regulator without the fixed bit");
    check_idle("arbiter end");
    finish_run();
  endtask

  // Each case pushes its holders as group 2s and waits for their grant,
  // writes the case's updates, then pushes the requests as group 2s+1.
  task automatic run_fixed_level();
    logic [31:0] word;
    int          mode;
    real         start;

    start_run();
    load_images();
    write_budget(int'(params[P_BUDGET]));
    if (params[P_SCENARIOS] == 0)
      fail_now("no fixed-level cases in the case files");

    for (int s = 0; s < int'(params[P_SCENARIOS]); s++) begin
      word = params[P_SCENARIO_BASE + s];
      scenario_resource = int'(word[2:0]);
      scenario_holders = word[7:4];
      scenario_sharers = word[11:8];
      scenario_waiters = word[15:12];
      scenario_level = word[23:16];
      mode = int'(word[27:24]);
      for (int p = 0; p < 4; p++) begin
        scenario_shared[p] = 0;
        scenario_waited[p] = 0;
        scenario_held[p] = 0;
      end
      pair_mode = (mode == MODE_PAIR);
      distinct_trim_mode = (mode == MODE_DISTINCT);
      share_mode = (mode == MODE_SHARE);

      // Holders first
      apply_updates(2 * s);
      push_group(2 * s);
      start = $realtime;
      while ((route_of(scenario_resource) & scenario_holders) != scenario_holders) begin
        dclk_cycle();
        if ($realtime - start > 100000.0)
          fail_now($sformatf("case %0d: planes 0x%0h never held resource %0d together",
                             s, scenario_holders, scenario_resource));
      end
      scenario_on = 1'b1;

      // Then the requests, while the holders still hold
      apply_updates(2 * s + 1);
      if ((route_of(scenario_resource) & scenario_holders) != scenario_holders)
        fail($sformatf("case %0d: the holders released before the requests; the case is void", s));
      push_group(2 * s + 1);
      drain(1'b1, 400.0);
      scenario_on = 1'b0;
      pair_mode = 1'b0;
      distinct_trim_mode = 1'b0;
      share_mode = 1'b0;

      for (int p = 0; p < 4; p++) begin
        if (scenario_sharers[p] && scenario_shared[p] == 0)
          fail($sformatf("case %0d: plane %0d never held resource %0d beside its holders, the model has it share",
                         s, p, scenario_resource));
        if (scenario_waiters[p] && scenario_waited[p] == 0)
          fail($sformatf("case %0d: plane %0d never waited for the holders of resource %0d; the case is void",
                         s, p, scenario_resource));
        if ((scenario_sharers[p] || scenario_waiters[p]) && scenario_held[p] == 0)
          fail($sformatf("case %0d: plane %0d never held resource %0d", s, p, scenario_resource));
      end
      $display("fixed_level: case %0d, resource %0d at trim 0x%02h: planes 0x%0h shared %0d cycles, planes 0x%0h waited %0d cycles",
               s, scenario_resource, scenario_level, scenario_sharers,
               scenario_shared[0] + scenario_shared[1] + scenario_shared[2] + scenario_shared[3],
               scenario_waiters, scenario_waited[0] + scenario_waited[1] + scenario_waited[2] + scenario_waited[3]);
    end

    // Mode checks that need the whole run
    if (pair_together == 0 || read_waits == 0)
      fail("the fixed pair never shared the regulator or the read never waited for it");
    if (distinct_holds[0] == 0 || distinct_holds[1] == 0)
      fail("planes 0 and 1 did not both hold the program pumps at different trims");
    if (!shared_seen)
      fail("planes 0 and 1 never shared the program pumps at the same trim");
    check_idle("fixed_level end");
    finish_run();
  endtask

  task automatic run_rings();
    logic [15:0] data;
    longint start_cycle;
    int plane;
    int previous_free;
    int taken;

    start_run();
    load_images();
    write_budget(int'(params[P_BUDGET]));

    // Long erase plus one buffered operation
    push_group(0);
    wait_plane_pulse(0, 100.0, 1'b0);
    push_group(1);
    expect_reg(A_RFREE, 16'(params[P_RING_FREE]), 16'hFFFF, "RFREE0 with 64 queued");
    for (int p = 1; p < 4; p++)
      expect_reg(A_RFREE + 8'(p), 16'd64, 16'hFFFF, "RFREE of empty rings");
    push_group(2);
    expect_reg(A_RDROP, 16'(params[P_RING_DROPS]), 16'hFFFF, "RDROP0 after the drops");
    expect_reg(A_RFREE, 16'(params[P_RING_FREE]), 16'hFFFF, "RFREE0 after the drops");
    expect_reg(A_ERR, ERR_DROPPED, 16'hFFFF, "ERR after drops");
    if (drive[0][63:48] !== ERASE_PULSE)
      fail("the long erase ended before the ring was full; the drop test is void");

    // Other planes start while ring 0 is full
    for (int i = 0; i < 3; i++) begin
      logic [31:0] op;
      op = op_of(find_op(3, i));
      plane = int'(op[31:30]);
      push_op(op);
      start_cycle = cycle;
      while (drive[plane] === '0) begin
        @(posedge osc_fast);
        if (cycle - start_cycle > 1000)
          fail_now($sformatf("plane %0d never started", plane));
      end
      if (cycle - start_cycle > R4_START_BOUND_CYCLES)
        fail($sformatf("plane %0d started %0d cycles after its push", plane, cycle - start_cycle));
      $display("rings: plane %0d started %0d cycles after the push was acknowledged", plane, cycle - start_cycle);
    end

    reg_write(A_RDROP, 16'h1234);
    expect_reg(A_RDROP, 16'd0, 16'hFFFF, "RDROP0 after a write");
    reg_write(A_ERR, ERR_DROPPED);
    expect_reg(A_ERR, 16'h0000, 16'hFFFF, "ERR after clearing");

    // Drain with the free count never falling
    previous_free = 0;
    while (mandatory_left() != 0) begin
      service_results(1'b0, taken);
      reg_read(A_RFREE, data);
      if (int'(data) < previous_free)
        fail($sformatf("RFREE0 fell from %0d to %0d while draining", previous_free, data));
      previous_free = int'(data);
      if (taken == 0)
        repeat (10) dclk_cycle();
      if ($realtime > 3.0e6)
        fail_now("ring 0 not drained");
    end
    drain(1'b0, 200.0);

    // Rings 1 to 3 full behind an unread result, one drop each
    for (int p = 1; p < 4; p++) begin
      logic [31:0] filler;
      filler = op_of(find_op(3 + p, 0));
      for (int i = 0; i < RING_DEPTH + 4; i++)
        push_op(filler);
      expect_reg(A_RFREE + 8'(p), 16'd0, 16'hFFFF, $sformatf("RFREE%0d when full", p));
      expect_reg(A_RDROP + 8'(p), 16'd1, 16'hFFFF, $sformatf("RDROP%0d after a drop", p));
      expect_reg(A_ERR, ERR_DROPPED, 16'hFFFF, $sformatf("ERR after a drop at ring %0d", p));
      reg_write(A_ERR, ERR_DROPPED);
    end
    expect_reg(A_PLSTAT, 16'h00EE, 16'h00FF, "planes 1 to 3 busy and full");

    // A core reset empties the rings; none of their operations is read
    assert_core_reset();
    hold_core_reset(300.0);
    release_core_reset();
    wait_ready();
    for (int p = 0; p < 4; p++) begin
      expect_reg(A_RFREE + 8'(p), 16'd64, 16'hFFFF, "RFREE after the reset");
      expect_reg(A_RDROP + 8'(p), 16'd0, 16'hFFFF, "RDROP after the reset");
    end
    check_idle("rings end");
    finish_run();
  endtask

  task automatic run_readout();
    logic [15:0] status;
    logic [15:0] again;
    logic [15:0] words [18];
    logic [31:0] last_op;
    real start;
    int left;

    start_run();
    load_images();
    write_budget(int'(params[P_BUDGET]));
    push_group(0);

    // Every plane completes before any result is read
    start = $realtime;
    do begin
      repeat (50) dclk_cycle();
      reg_read(A_PLSTAT, status);
      if ($realtime - start > 200000.0)
        fail_now($sformatf("not every plane completed, PLSTAT 0x%04h", status));
    end while (status[7:4] != 4'hF);

    // Slow reads; the buffered completion must not show through
    left = 12;
    while (left > 0) begin
      reg_read(A_PLSTAT, status);
      for (int p = 0; p < 4; p++) begin
        if (status[4 + p]) begin
          int tag;
          for (int w = 0; w < 17; w++) begin
            reg_read(A_RESULT + 8'(32 * p + w), words[w]);
            repeat (30) dclk_cycle();
          end
          reg_read(A_RESULT + 8'(32 * p + 1), again);
          if (again !== words[1])
            fail($sformatf("plane %0d result tag changed during readout, 0x%04h then 0x%04h", p, words[1], again));
          reg_read(A_RESULT + 8'(32 * p), again);
          if (again !== words[0])
            fail($sformatf("plane %0d result word 0 changed during readout", p));
          reg_read(A_RESULT + 8'(32 * p + 17), words[17]);
          tag = int'(words[1][7:0]);
          if (expect_flag(tag) != FLAG_MANDATORY || words[1][9:8] != 2'(p)) begin
            fail($sformatf("plane %0d result with unexpected tag word 0x%04h", p, words[1]));
          end else begin
            seen[tag]++;
            if (int'(expect_mem[tag * EXPECT_STRIDE + 1]) <= last_order[p])
              fail($sformatf("plane %0d tag %0d out of order", p, tag));
            last_order[p] = int'(expect_mem[tag * EXPECT_STRIDE + 1]);
            for (int w = 0; w < 18; w++)
              if (words[w] !== expect_word(tag, w))
                fail($sformatf("plane %0d tag %0d word %0d is 0x%04h, expected 0x%04h",
                               p, tag, w, words[w], expect_word(tag, w)));
            results_checked++;
          end
          left--;
        end
      end
      if ($realtime - start > 2.0e6)
        fail_now("results not all read");
    end

    // The buffer keeps the last result after its flag is cleared
    expect_reg(A_PLSTAT, 16'h0000, 16'h00FF, "PLSTAT after readout");
    last_op = op_of(find_op(0, 8));
    expect_reg(A_RESULT + 8'd1, {8'h00, last_op[27:20]}, 16'hFFFF, "plane 0 last tag");
    check_idle("readout end");
    finish_run();
  endtask

  // ==========================================================================
  // WAIT holds after an instruction with a trim read
  // ==========================================================================

  // A routine at 0xC0, reached through vector 3, writes group 2 four times:
  // a DRVT value held by a WAIT, then a DRV value held by a JMP with a trim
  // read and a WAIT. Each WAIT counts from the end of the instruction
  // before it.
  localparam logic [7:0]  HOLD_BASE        = 8'hC0;
  localparam int          HOLD_WORDS       = 9;
  localparam int          HOLD_TICKS       = 700;
  localparam int          TRIM_READ_CYCLES = 7;
  localparam logic [15:0] HOLD_FIRST       = 16'h00A1;
  localparam logic [15:0] HOLD_LAST        = 16'h00A4;

  function automatic logic [31:0] hold_word(input int index);
    case (index)
      0:       return 32'h1200_00A1;    // DRV   group 2
      1:       return 32'h2200_00C0;    // DRVT  group 2, trim 0xC0
      2:       return 32'h3000_02BC;    // WAIT  700 ticks
      3:       return 32'h1200_00A3;    // DRV   group 2
      4:       return 32'h8300_C1C5;    // JMP   0xC5 while loop < trim 0xC1
      5:       return 32'h3000_02BC;    // WAIT  700 ticks
      6:       return 32'h1200_00A4;    // DRV   group 2
      7:       return 32'h1200_0000;    // DRV   group 2
      default: return 32'h9000_0000;    // END   0
    endcase
  endfunction

  real hold_mark [4][4];

  // Read 0.1 ns after the change, as the drive monitor does, and dated back
  task automatic hold_step(input int p);
    logic [15:0] value;
    value = drive[p][47:32];
    if (!$isunknown(value) && value >= HOLD_FIRST && value <= HOLD_LAST)
      hold_mark[p][int'(value - HOLD_FIRST)] = $realtime - 0.1;
  endtask

  always @(drive[0][47:32]) begin #(0.1); hold_step(0); end
  always @(drive[1][47:32]) begin #(0.1); hold_step(1); end
  always @(drive[2][47:32]) begin #(0.1); hold_step(2); end
  always @(drive[3][47:32]) begin #(0.1); hold_step(3); end

  task automatic load_hold_routine();
    logic [31:0] word;

    // DRVT value and loop limit
    reg_write(A_LDCTL, {8'h00, 4'hF, 4'(TARGET_TRIM)});
    reg_write(A_LDADDR, {8'h00, HOLD_BASE});
    reg_write(A_LDD0, HOLD_FIRST + 16'd1);
    reg_write(A_LDD0, 16'h0001);

    // Routine, then vector 3 as a JMP to it
    reg_write(A_LDCTL, {8'h00, 4'hF, 4'(TARGET_MICROCODE)});
    reg_write(A_LDADDR, {8'h00, HOLD_BASE});
    for (int i = 0; i < HOLD_WORDS; i++) begin
      word = hold_word(i);
      reg_write(A_LDD0, word[15:0]);
      reg_write(A_LDD1, word[31:16]);
    end
    reg_write(A_LDADDR, 16'h0003);
    reg_write(A_LDD0, {8'h00, HOLD_BASE});
    reg_write(A_LDD1, 16'h8000);
  endtask

  // One kind 3 operation per plane, with tags that no case uses
  task automatic check_wait_holds();
    logic [15:0] status;
    logic [15:0] data;
    real start;
    real expected_trim;
    real expected_jump;
    real tolerance;
    real after_trim;
    real after_jump;
    string rate;

    rate = array_lp ? "osc_lp" : "osc_fast";
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++)
        hold_mark[p][i] = -1.0;
    for (int p = 0; p < 4; p++)
      push_op({2'(p), 2'd3, 8'hF0 + 8'(p), 20'h00000});

    start = $realtime;
    do begin
      repeat (20) dclk_cycle();
      reg_read(A_PLSTAT, status);
      if ($realtime - start > 50000.0)
        fail_now($sformatf("WAIT hold routine not complete, PLSTAT 0x%04h", status));
    end while (status[7:0] != 8'hF0);

    expected_trim = HOLD_TICKS * TICK_NS;
    expected_jump = TRIM_READ_CYCLES * core_period() + HOLD_TICKS * TICK_NS;
    tolerance = core_period() + 0.01;
    for (int p = 0; p < 4; p++) begin
      if (hold_mark[p][0] < 0.0 || hold_mark[p][1] < 0.0 || hold_mark[p][2] < 0.0 || hold_mark[p][3] < 0.0) begin
        fail($sformatf("plane %0d group 2 missed a value of the WAIT hold routine", p));
      end else begin
        after_trim = hold_mark[p][2] - hold_mark[p][1];
        after_jump = hold_mark[p][3] - hold_mark[p][2];
        $display("spacing: plane %0d WAIT holds at %s, %0.1f ns after DRVT and %0.1f ns after JMP, expected %0.1f and %0.1f ns",
                 p, rate, after_trim, after_jump, expected_trim, expected_jump);
        if (after_trim < expected_trim - tolerance || after_trim > expected_trim + tolerance)
          fail($sformatf("plane %0d held a DRVT value for %0.1f ns through a WAIT of %0.1f ns",
                         p, after_trim, expected_trim));
        if (after_jump < expected_jump - tolerance || after_jump > expected_jump + tolerance)
          fail($sformatf("plane %0d held a value for %0.1f ns through a JMP with a trim read and a WAIT, expected %0.1f ns",
                         p, after_jump, expected_jump));
      end
      reg_read(A_RESULT + 8'(32 * p), data);
      if (data !== 16'h0030)
        fail($sformatf("plane %0d WAIT hold routine result word 0 is 0x%04h", p, data));
      reg_read(A_RESULT + 8'(32 * p + 1), data);
      if (data !== {6'd0, 2'(p), 8'hF0 + 8'(p)})
        fail($sformatf("plane %0d WAIT hold routine result word 1 is 0x%04h", p, data));
      reg_read(A_RESULT + 8'(32 * p + 17), data);
    end
  endtask

  task automatic run_spacing();
    int taken;
    int pushed;
    int total;

    start_run();
    load_images();
    write_budget(int'(params[P_BUDGET]));
    for (int group = 0; group < 2; group++) begin
      if (group == 1)
        switch_clock(1'b0);
      // A burst fills the rings, then pushes interleave with readout
      pushed = 0;
      total = 0;
      for (int i = 0; i < op_count(); i++)
        if (group_of(i) == group) total++;
      while (pushed < total) begin
        push_op(op_of(find_op(group, pushed)));
        pushed++;
        if (pushed > 8)
          service_results(1'b0, taken);
      end
      drain(1'b0, 500.0);
    end
    check_idle("spacing end");

    // WAIT holds at both rates
    load_hold_routine();
    check_wait_holds();
    switch_clock(1'b1);
    check_wait_holds();
    check_idle("spacing end after the WAIT holds");
    finish_run();
  endtask

  task automatic run_profile();
    logic [15:0] data;
    logic [47:0] word;
    logic [47:0] last_update [256];
    bit          updated [256];
    logic [31:0] refusal_op;
    int          next_update;
    int          taken;
    real         start;

    start_run();
    refusal_op = op_of(find_op(1, 0));

    // Register map basics
    reg_write(A_ID, 16'h1234);
    expect_reg(A_ID, ID_VALUE, 16'hFFFF, "ID after a write");
    expect_reg(8'h07, 16'h0000, 16'hFFFF, "unlisted 0x07");
    reg_write(8'h1F, 16'hFFFF);
    expect_reg(8'h1F, 16'h0000, 16'hFFFF, "unlisted 0x1F");
    expect_reg(8'h52, 16'h0000, 16'hFFFF, "unlisted 0x52");
    expect_reg(8'hFF, 16'h0000, 16'hFFFF, "unlisted 0xFF");
    reg_write(A_TOTAL, 16'h0055);
    expect_reg(A_TOTAL, 16'h0000, 16'hFFFF, "TOTAL after a write");
    reg_write(A_LDCTL, 16'h00A2);
    expect_reg(A_LDCTL, 16'h00A2, 16'hFFFF, "LDCTL");
    reg_write(A_LDD1, 16'hBEEF);
    expect_reg(A_LDD1, 16'hBEEF, 16'hFFFF, "LDD1");
    reg_write(A_LDD2, 16'h7531);
    expect_reg(A_LDD2, 16'h7531, 16'hFFFF, "LDD2");

    load_images();

    // Known words where the refusals will aim, and the LDADDR wrap
    reg_write(A_LDCTL, {8'h00, 4'hF, 4'(TARGET_MICROCODE)});
    reg_write(A_LDADDR, 16'h00F0);
    for (int a = 0; a < 4; a++) begin
      reg_write(A_LDD0, 16'h00F0 + 16'(a));
      reg_write(A_LDD1, 16'h0BAD);
    end
    reg_write(A_LDCTL, {8'h00, 4'hF, 4'(TARGET_TRIM)});
    reg_write(A_LDADDR, 16'h00F0);
    reg_write(A_LDD0, 16'h1111);
    reg_write(A_LDADDR, 16'h00FF);
    reg_write(A_LDD0, 16'h2222);
    expect_reg(A_LDADDR, 16'h0000, 16'h00FF, "LDADDR wraps after 0xFF");

    write_budget(int'(params[P_BUDGET]));
    for (int a = 0; a < 256; a++) updated[a] = 1'b0;

    // Profile writes under four-plane traffic
    push_group(0);
    next_update = 1;
    start = $realtime;
    while (mandatory_left() > 1 || next_update <= int'(update_list[0])) begin
      if (next_update <= int'(update_list[0]) && update_list[next_update][71:64] != 8'(UPDATE_UNDER_TRAFFIC))
        fail_now("the profile run's updates are not all written under traffic");
      if (next_update <= int'(update_list[0])) begin
        write_profile(update_list[next_update][55:48], update_list[next_update][47:0]);
        last_update[update_list[next_update][55:48]] = update_list[next_update][47:0];
        updated[update_list[next_update][55:48]] = 1'b1;
        next_update++;
      end
      read_total_checked("TOTAL under traffic");
      service_results(1'b1, taken);
      if ($realtime - start > 2.0e6)
        fail_now("profile traffic did not complete");
    end
    if (seen[int'(refusal_op[27:20])] != 0)
      fail("the refusal operation ran before it was pushed");
    wait_planes_idle(200.0);
    expect_reg(A_TOTAL, 16'h0000, 16'hFFFF, "TOTAL after profile traffic");
    for (int a = 0; a < 256; a++) begin
      if (updated[a]) begin
        read_window(TARGET_PROFILE, 4'h0, 8'(a), word);
        if (word !== last_update[a])
          fail($sformatf("profile 0x%02h reads 0x%012h, last written 0x%012h", a, word, last_update[a]));
      end
    end

    // Refusals by a busy plane
    for (int i = 0; i < op_count(); i++)
      if (group_of(i) == 1) push_op(op_of(i));
    wait_plane_pulse(1, 100.0, 1'b0);
    reg_write(A_LDCTL, {8'h00, 4'h2, 4'(TARGET_MICROCODE)});
    reg_write(A_LDADDR, 16'h00F0);
    reg_write(A_LDD0, 16'h1234);
    reg_write(A_LDD1, 16'h5678);
    expect_reg(A_ERR, ERR_REFUSED, 16'hFFFF, "ERR after a refused microcode write");
    expect_reg(A_LDADDR, 16'h00F1, 16'h00FF, "LDADDR after a refused commit");
    reg_write(A_ERR, ERR_REFUSED);
    reg_write(A_LDCTL, {8'h00, 4'h2, 4'(TARGET_TRIM)});
    reg_write(A_LDADDR, 16'h00F0);
    reg_write(A_LDD0, 16'h3333);
    expect_reg(A_ERR, ERR_REFUSED, 16'hFFFF, "ERR after a refused trim write");
    reg_write(A_ERR, ERR_REFUSED);
    reg_write(A_LDCTL, {8'h00, 4'hF, 4'(TARGET_MICROCODE)});
    reg_write(A_LDADDR, 16'h00F2);
    reg_write(A_LDD0, 16'hCAFE);
    reg_write(A_LDD1, 16'h0123);
    expect_reg(A_ERR, ERR_REFUSED, 16'hFFFF, "ERR after a broadcast with one busy plane");
    expect_reg(A_LDADDR, 16'h00F3, 16'h00FF, "LDADDR after a partly refused broadcast");
    reg_write(A_ERR, ERR_REFUSED);
    reg_write(A_LDCTL, {8'h00, 4'h2, 4'(TARGET_MICROCODE)});
    reg_write(A_LDADDR, 16'h00F2);
    expect_reg(A_LDD0, 16'h0000, 16'hFFFF, "refused window read");
    expect_reg(A_ERR, ERR_REFUSED, 16'hFFFF, "ERR after a refused read");
    expect_reg(A_LDADDR, 16'h00F2, 16'h00FF, "LDADDR after a read");
    reg_write(A_ERR, ERR_REFUSED);
    expect_reg(A_PLSTAT, 16'h0002, 16'h0002, "plane 1 busy through the refusals");
    drain(1'b1, 500.0);

    // Refused words left the old contents; accepted planes took the new
    read_window(TARGET_MICROCODE, 4'h2, 8'hF0, word);
    if (word[31:0] !== 32'h0BAD00F0) fail($sformatf("plane 1 microcode 0xF0 reads 0x%08h after a refusal", word[31:0]));
    read_window(TARGET_MICROCODE, 4'h2, 8'hF2, word);
    if (word[31:0] !== 32'h0BAD00F2) fail($sformatf("plane 1 microcode 0xF2 reads 0x%08h after a refusal", word[31:0]));
    read_window(TARGET_MICROCODE, 4'h1, 8'hF2, word);
    if (word[31:0] !== 32'h0123CAFE) fail($sformatf("plane 0 microcode 0xF2 reads 0x%08h after a broadcast", word[31:0]));
    read_window(TARGET_MICROCODE, 4'h8, 8'hF2, word);
    if (word[31:0] !== 32'h0123CAFE) fail($sformatf("plane 3 microcode 0xF2 reads 0x%08h after a broadcast", word[31:0]));
    read_window(TARGET_TRIM, 4'h2, 8'hF0, word);
    if (word[15:0] !== 16'h1111) fail($sformatf("plane 1 trim 0xF0 reads 0x%04h after a refusal", word[15:0]));
    expect_reg(A_ERR, 16'h0000, 16'hFFFF, "ERR after reading idle planes");

    // Refusals by each busy plane, aimed at known words
    reg_write(A_LDCTL, {8'h00, 4'hF, 4'(TARGET_MICROCODE)});
    reg_write(A_LDADDR, 16'h00F4);
    reg_write(A_LDD0, 16'h00F4);
    reg_write(A_LDD1, 16'h0BAD);
    reg_write(A_LDCTL, {8'h00, 4'hF, 4'(TARGET_TRIM)});
    reg_write(A_LDADDR, 16'h00F4);
    reg_write(A_LDD0, 16'h4321);
    push_group(2);
    wait_planes_busy(200.0);
    for (int p = 0; p < 4; p++) begin
      reg_write(A_LDCTL, {8'h00, 4'(1 << p), 4'(TARGET_MICROCODE)});
      reg_write(A_LDADDR, 16'h00F4);
      reg_write(A_LDD0, 16'h1234);
      reg_write(A_LDD1, 16'h5678);
      expect_reg(A_ERR, ERR_REFUSED, 16'hFFFF, $sformatf("ERR after a microcode write to busy plane %0d", p));
      reg_write(A_ERR, ERR_REFUSED);
      reg_write(A_LDCTL, {8'h00, 4'(1 << p), 4'(TARGET_TRIM)});
      reg_write(A_LDADDR, 16'h00F4);
      reg_write(A_LDD0, 16'h3333);
      expect_reg(A_ERR, ERR_REFUSED, 16'hFFFF, $sformatf("ERR after a trim write to busy plane %0d", p));
      reg_write(A_ERR, ERR_REFUSED);
    end
    expect_reg(A_PLSTAT, 16'h000F, 16'h000F, "every plane busy through the refusals");
    drain(1'b1, 500.0);
    for (int p = 0; p < 4; p++) begin
      read_window(TARGET_MICROCODE, 4'(1 << p), 8'hF4, word);
      if (word[31:0] !== 32'h0BAD00F4)
        fail($sformatf("plane %0d microcode 0xF4 reads 0x%08h after a refusal", p, word[31:0]));
      read_window(TARGET_TRIM, 4'(1 << p), 8'hF4, word);
      if (word[15:0] !== 16'h4321)
        fail($sformatf("plane %0d trim 0xF4 reads 0x%04h after a refusal", p, word[15:0]));
    end

    // Profile commits while every plane requests a pump every few cycles.
    // Each commit must wait for a cycle without a lookup.
    push_group(3);
    reg_write(A_LDCTL, 16'(TARGET_PROFILE));
    reg_write(A_LDADDR, 16'h0080);
    reg_write(A_LDD0, 16'h7000);
    reg_write(A_LDD1, 16'h3C00);
    for (int i = 0; i < 64; i++)
      reg_write(A_LDD2, 16'hA500 + 16'(i));
    expect_reg(A_PLSTAT, 16'h000F, 16'h000F, "every plane still requesting after the commits");
    drain(1'b1, 500.0);
    for (int i = 0; i < 64; i++) begin
      reg_write(A_LDADDR, 16'h0080 + 16'(i));
      expect_reg(A_LDD0, 16'h7000, 16'hFFFF, $sformatf("profile 0x%02h demand", 8'h80 + 8'(i)));
      expect_reg(A_LDD2, 16'hA500 + 16'(i), 16'hFFFF, $sformatf("profile 0x%02h bits 47..32", 8'h80 + 8'(i)));
    end
    check_idle("profile end");
    finish_run();
  endtask

  task automatic run_switch();
    int taken;
    logic [31:0] half_op;
    start_run();
    load_images();

    // Resets inside a switch each way, with every plane busy and the
    // load window, BUDGET and the first-half flag set
    write_budget(int'(params[P_BUDGET]));
    push_group(0);
    half_op = op_of(find_op(1, 0));
    reg_write(A_LDCTL, {8'h00, 4'hF, 4'(TARGET_TRIM)});
    reg_write(A_LDADDR, 16'h0042);
    reg_write(A_LDD1, 16'hBEEF);
    reg_write(A_LDD2, 16'h7531);
    reg_write(A_OPLO, half_op[15:0]);
    wait_any_pulse(400.0);
    reset_in_switch(1'b1);
    check_cleared("after a reset in a switch to osc_lp");
    reg_write(A_OPHI, half_op[31:16]);
    expect_reg(A_ERR, ERR_HALF, 16'hFFFF, "ERR after a second half alone");
    for (int p = 0; p < 4; p++)
      expect_reg(A_RFREE + 8'(p), 16'd64, 16'hFFFF, "RFREE after a second half alone");
    reg_write(A_ERR, ERR_HALF);

    write_budget(int'(params[P_BUDGET]));
    push_group(2);
    reg_write(A_LDCTL, {8'h00, 4'hF, 4'(TARGET_MICROCODE)});
    reg_write(A_LDADDR, 16'h0077);
    reg_write(A_LDD2, 16'h1357);
    wait_any_pulse(400.0);
    reset_in_switch(1'b0);
    check_cleared("after a reset in a switch to osc_fast");

    write_budget(int'(params[P_BUDGET]));
    push_group(3);
    start_serving();
    for (int k = 0; k < 4; k++) begin
      int p;
      real start;
      // Switch about 3 us into a program pulse of whichever plane starts one
      p = -1;
      start = $realtime;
      while (p < 0) begin
        for (int q = 0; q < 4; q++)
          if (p < 0 && drive[q][63:48] === PROGRAM_PULSE && $realtime - pulse_rise[q] < 3000.0 &&
              pulse_switch[q] == switch_count)
            p = q;
        if (p < 0) begin
          #(100.0);
          if ($realtime - start > 400000.0)
            fail_now("no program pulse to switch in");
        end
      end
      while ($realtime - pulse_rise[p] < 3000.0)
        #(10.0);
      $display("switch: at %0.1f ns, %0.1f ns into a pulse of plane %0d, to osc_lp %0d", $realtime, $realtime - pulse_rise[p], p, k % 2 == 0);
      switch_clock(k % 2 == 0);
      expect_reg(A_CLKSTAT, {13'd0, 1'b0, array_lp, array_lp}, 16'h0007, "CLKSTAT after the switch");
    end
    serving = 1'b0;
    wait (!port_lock);
    drain(1'b1, 3000.0);
    check_idle("switch end");
    if (pulses_across_switch < 2)
      fail($sformatf("only %0d pulses spanned a switch", pulses_across_switch));
    finish_run();
  endtask

  task automatic safe_outputs_for(input real duration);
    real start;
    start = $realtime;
    while ($realtime - start < duration) begin
      #(5.0);
      if ({pump_en, pump_route, pump_trim} !== '0)
        fail("pump outputs not 0 while test_mode is 1");
      for (int p = 0; p < 4; p++)
        if (drive[p] !== '0)
          fail($sformatf("plane %0d drive not 0 while test_mode is 1", p));
    end
  endtask

  task automatic run_testmode();
    logic [15:0] status;
    start_run();
    load_images();
    write_budget(int'(params[P_BUDGET]));
    push_group(0);
    wait_plane_pulse(0, 400.0, 1'b0);
    if (pump_en === 8'h00)
      fail("no pump on when test_mode rises; the check is void");

    // Capture mode: the bus runs on scan_clk
    #(3.3);
    test_mode = 1'b1;
    #(0.5);
    bus_settle = 4;
    bus_on_scan = 1'b1;
    safe_outputs_for(3000.0);

    // Both sides of the register port run on scan_clk
    port_timeout = 400;
    fork
      expect_reg(A_ID, ID_VALUE, 16'hFFFF, "ID read in test mode");
      safe_outputs_for(1000.0);
    join
    port_timeout = 20000;

    // Shift. A scanned netlist loads arbitrary values into every register,
    // so the design's assertions stay off until the resets have acted.
    $assertoff(0, dut);
    scan_en = 1'b1;
    fork
      begin
        repeat (60) begin
          @(posedge scan_clk);
          #(2.0);
          scan_in = 8'($urandom);
        end
      end
      safe_outputs_for(2400.0);
    join
    scan_en = 1'b0;
    safe_outputs_for(400.0);

    // Both resets are asserted before test mode ends, so that the state
    // left by the shift never reaches an output. A PLSTAT read raised in
    // the core reset lands in the first cycles after it.
    dclk_rst_n = 1'b0;
    assert_core_reset();
    test_mode = 1'b0;
    bus_settle = 4;
    bus_on_scan = 1'b0;
    repeat (3) dclk_cycle();
    #(2.3);
    dclk_rst_n = 1'b1;
    ack_last = 1'b0;
    fork
      begin
        reg_read(A_PLSTAT, status);
        $display("testmode: PLSTAT 0x%04h read in the first cycles after the release", status);
      end
      begin
        hold_core_reset(300.0);
        release_core_reset();
        $asserton(0, dut);
      end
    join
    wait_ready();
    load_images();
    write_budget(int'(params[P_BUDGET]));
    push_group(1);
    drain(1'b1, 600.0);
    check_idle("after test mode");
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  real watchdog_ns = 6.0e6;

  // The design's assertions start once the first reset has acted. Until the
  // ordered core reset asserts, the clock mux can pass a few core edges to
  // registers that still hold their power-up state.
  initial $assertoff(0, dut);

  initial begin
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    debug = $test$plusargs("debug");
    case (test_name)
      "workload", "reset", "reset_lp", "dclk_reset", "arbiter", "rings",
      "readout", "spacing", "profile", "switch", "testmode", "fixed_level": ;
      default: fail_now({"unknown test ", test_name});
    endcase
  end

  // One process per run keeps each compiled process small
  initial begin #(0.1); if (test_name == "workload") run_workload(); end
  initial begin #(0.1); if (test_name == "reset" || test_name == "reset_lp") run_reset(); end
  initial begin #(0.1); if (test_name == "dclk_reset") run_dclk_reset(); end
  initial begin #(0.1); if (test_name == "arbiter") run_arbiter(); end
  initial begin #(0.1); if (test_name == "rings") run_rings(); end
  initial begin #(0.1); if (test_name == "readout") run_readout(); end
  initial begin #(0.1); if (test_name == "spacing") run_spacing(); end
  initial begin #(0.1); if (test_name == "profile") run_profile(); end
  initial begin #(0.1); if (test_name == "switch") run_switch(); end
  initial begin #(0.1); if (test_name == "testmode") run_testmode(); end
  initial begin #(0.1); if (test_name == "fixed_level") run_fixed_level(); end

  initial begin
    #(watchdog_ns);
    fail_now("watchdog");
  end

endmodule
