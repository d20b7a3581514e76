// ============================================================================
// regport_reset_tb.sv : core reset across a load window commit
// ============================================================================

`timescale 1ns/1ps

module regport_reset_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real PERIOD_FAST = 6.25;
  localparam real PERIOD_LP   = 40.0;
  localparam real PERIOD_DCLK = 10.0;
  localparam real PERIOD_SCAN = 40.0;

  // Every commit starts on a grid of 200 ns, the common period of the three
  // clocks, so that the sweep points differ only in the fall of rst_n
  localparam int GRID_CYCLES = 20;

  localparam real RESET_HOLD_NS      = 300.0;
  localparam int  DCLK_RESET_CYCLES  = 3;
  localparam real DCLK_RESET_RISE_NS = 3.1;
  localparam int  QUIET_CYCLES       = 20;
  localparam int  ACK_TIMEOUT        = 5000;
  localparam int  READY_TRIES        = 200;
  localparam real READY_WAIT_FAST_NS = 400.0;
  localparam real READY_WAIT_LP_NS   = 1000.0;
  localparam real POINT_LIMIT_NS     = 100000.0;

  // Registers
  localparam logic [7:0] A_ID     = 8'h00;
  localparam logic [7:0] A_PLSTAT = 8'h06;
  localparam logic [7:0] A_LDCTL  = 8'h14;
  localparam logic [7:0] A_LDADDR = 8'h15;
  localparam logic [7:0] A_LDD0   = 8'h16;
  localparam logic [7:0] A_LDD1   = 8'h17;

  localparam logic [15:0] ID_VALUE       = 16'h5EC4;
  localparam logic [15:0] LDCTL_PLANE0   = 16'h0010;
  localparam int          ADDRESS_BASE   = 8'h40;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          osc_fast = 1'b0;
  logic          osc_lp = 1'b0;
  logic          osc_sel_lp = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_clk = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          dclk = 1'b0;
  logic          dclk_rst_n = 1'b0;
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
  logic [7:0]    pump_ramp = '0;
  logic [7:0]    pump_ok = '0;

  initial for (int plane = 0; plane < 4; plane++) sense[plane] = '0;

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
  // Options
  // ==========================================================================

  string rate_name = "fast";
  string case_name = "commit";
  real   step_ns = 1.0;
  real   from_ns = 0.0;
  real   to_ns = 1.0e9;
  int    part_index = 0;
  int    part_count = 1;
  int    phase = 0;
  int    lead = 0;
  bit    rate_lp;
  bit    after_dclk_reset;
  string mode_name;

  initial begin
    string part_text;
    void'($value$plusargs("rate=%s", rate_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("lead=%d", lead));
    if ($value$plusargs("part=%s", part_text))
      void'($sscanf(part_text, "%d/%d", part_index, part_count));
    rate_lp = (rate_name == "lp");
    after_dclk_reset = (case_name == "dclk");
    mode_name = after_dclk_reset ? {rate_name, "/dclk"} : rate_name;
    if (!(rate_name inside {"fast", "lp"}) || !(case_name inside {"commit", "dclk"}) ||
        step_ns <= 0.0 || step_ns > 2.0 || part_count < 1 || part_index < 0 ||
        part_index >= part_count || phase < 0 || phase >= GRID_CYCLES || lead < 0) begin
      $display("BENCH FAIL bad options: rate %s case %s step %0.3f part %0d/%0d phase %0d lead %0d",
               rate_name, case_name, step_ns, part_index, part_count, phase, lead);
      $fatal(1, "bad options");
    end
    osc_sel_lp = rate_lp;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #(0.7);
    forever #(PERIOD_FAST / 2.0) osc_fast = ~osc_fast;
  end

  initial begin
    #(13.1);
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

  longint dclk_edges = 0;
  always @(posedge dclk) dclk_edges++;

  task automatic dclk_cycle();
    @(posedge dclk);
    #(1.0);
  endtask

  // The I/O block changes its outputs 1 ns after a dclk edge. Resets and
  // commits start at the edge that lies phase cycles into the grid.
  task automatic grid_cycle();
    do @(posedge dclk);
    while (dclk_edges % GRID_CYCLES != phase);
    #(1.0);
  endtask

  // ==========================================================================
  // Faults of the current sweep point
  // ==========================================================================

  bit    armed = 1'b0;
  string fault = "";
  int    ack_rises = 0;
  real   ack_rise_at = 0.0;

  task automatic note_fault(input string message);
    if (fault == "")
      fault = message;
  endtask

  // Handshake rules seen from the I/O block
  always @(posedge reg_ack) begin
    ack_rises++;
    ack_rise_at = $realtime;
    if (armed && !reg_req)
      note_fault($sformatf("reg_ack rose without a request at %0.1f ns", $realtime));
    if (armed && !dclk_rst_n)
      note_fault($sformatf("reg_ack rose in the dclk reset at %0.1f ns", $realtime));
  end

  logic [15:0] rdata_held = '0;
  bit          ack_held = 1'b0;

  always @(posedge dclk) begin
    #(0.5);
    if (armed) begin
      if ($isunknown(reg_ack))
        note_fault($sformatf("reg_ack unknown at %0.1f ns", $realtime));
      if (reg_ack === 1'b1 && ack_held && reg_rdata !== rdata_held)
        note_fault($sformatf("reg_rdata changed while reg_ack was high at %0.1f ns", $realtime));
    end
    ack_held = (reg_ack === 1'b1);
    rdata_held = reg_rdata;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // One four-phase access from the current time, which is 1 ns after a dclk
  // edge. ok is 0 after a missing, doubled or stuck acknowledge.
  task automatic handshake(input bit write, input logic [7:0] address, input logic [15:0] wdata,
                           output logic [15:0] rdata, output bit ok);
    int waited;
    int rises_before;
    rises_before = ack_rises;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    ok = 1'b1;
    rdata = 'x;
    waited = 0;
    do begin
      dclk_cycle();
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      note_fault($sformatf("no acknowledge of the %s of 0x%02h in %0d dclk cycles",
                           write ? "write" : "read", address, ACK_TIMEOUT));
      reg_req = 1'b0;
      ok = 1'b0;
      return;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      dclk_cycle();
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      note_fault($sformatf("reg_ack stuck high after the access to 0x%02h", address));
      ok = 1'b0;
    end
    if (ack_rises - rises_before != 1) begin
      note_fault($sformatf("%0d acknowledges of the access to 0x%02h", ack_rises - rises_before, address));
      ok = 1'b0;
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] wdata,
                        output logic [15:0] rdata, output bit ok);
    dclk_cycle();
    handshake(write, address, wdata, rdata, ok);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value, inout bit ok);
    logic [15:0] unused;
    bit          done;
    if (!ok) return;
    access(1'b1, address, value, unused, done);
    ok = done;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [15:0] value, inout bit ok);
    bit done;
    value = 'x;
    if (!ok) return;
    access(1'b0, address, 16'h0000, value, done);
    ok = done;
  endtask

  task automatic wait_ready(inout bit ok);
    logic [15:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(A_PLSTAT, status, ok);
      tries++;
    end while (ok && status[11:8] !== 4'hF && tries < READY_TRIES);
    if (ok && status[11:8] !== 4'hF) begin
      note_fault($sformatf("planes not ready, PLSTAT 0x%04h", status));
      ok = 1'b0;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both domains reset on the grid and released, then a fixed wait that
  // covers the restart of the core clock and the release of the planes,
  // and one PLSTAT read. Polling would make the number of accesses since
  // the reset depend on the timing.
  task automatic reset_both(inout bit ok);
    logic [15:0] status;
    reg_req = 1'b0;
    grid_cycle();
    rst_n = 1'b0;
    dclk_rst_n = 1'b0;
    #(RESET_HOLD_NS);
    dclk_rst_n = 1'b1;
    #(40.0);
    rst_n = 1'b1;
    #(rate_lp ? READY_WAIT_LP_NS : READY_WAIT_FAST_NS);
    $asserton(0, dut);
    armed = 1'b1;
    read_register(A_PLSTAT, status, ok);
    if (ok && status !== 16'h0F00) begin
      note_fault($sformatf("PLSTAT 0x%04h after the reset of both domains", status));
      ok = 1'b0;
    end
  endtask

  // dclk reset of three cycles, released mid-cycle; the request may rise in
  // the first cycle after it (*Array Operation Sequencer: Interfaces*,
  // section 6.2)
  task automatic pulse_dclk_reset(output real released);
    grid_cycle();
    dclk_rst_n = 1'b0;
    repeat (DCLK_RESET_CYCLES) dclk_cycle();
    #(DCLK_RESET_RISE_NS);
    dclk_rst_n = 1'b1;
    released = $realtime;
  endtask

  // ==========================================================================
  // Sweep point
  // ==========================================================================

  typedef struct {
    bit          ok;
    real         ack_time;
    int          acks;
    logic [15:0] ldaddr;
    logic [15:0] ldctl;
    logic [31:0] word;
  } point_result_t;

  function automatic logic [7:0] point_address(input int index);
    return 8'(ADDRESS_BASE + index);
  endfunction

  function automatic logic [31:0] old_word(input int index);
    return {16'hC000 | 16'(index), 16'h3000 | 16'(index)};
  endfunction

  function automatic logic [31:0] new_word(input int index);
    return {16'h9000 | 16'(index), 16'h6000 | 16'(index)};
  endfunction

  // Both domains are reset and lead ID reads made, so that every point
  // starts from the same state with the same count of accesses. The port's
  // outcome was seen to depend on the accesses before it. The old word is
  // committed at the point's address, LDADDR and LDD0 are set up for the
  // new one, and the LDD1 commit is raised on the grid or in the first
  // cycle after a dclk reset. rst_n falls offset ns after the start (the
  // request, or the release of the dclk reset) unless offset is negative.
  // Then LDADDR, LDCTL and the word are read back.
  task automatic run_point(input int index, input real offset, output point_result_t result);
    logic [7:0]  address;
    logic [31:0] previous;
    logic [31:0] fresh;
    logic [15:0] unused;
    logic [15:0] part;
    real         start;
    int          rises_before;
    bit          ok;
    bit          commit_ok;

    address = point_address(index);
    previous = old_word(index);
    fresh = new_word(index);
    result.ok = 1'b0;
    result.ack_time = -1.0;
    result.acks = 0;
    result.ldaddr = 'x;
    result.ldctl = 'x;
    result.word = 'x;

    // Known state
    ok = 1'b1;
    reset_both(ok);
    for (int count = 0; count < lead; count++) begin
      read_register(A_ID, part, ok);
      if (ok && part !== ID_VALUE) begin
        note_fault($sformatf("ID read 0x%04h", part));
        ok = 1'b0;
      end
    end

    // Old word, then the low half of the new one
    write_register(A_LDCTL, LDCTL_PLANE0, ok);
    write_register(A_LDADDR, {8'h00, address}, ok);
    write_register(A_LDD0, previous[15:0], ok);
    write_register(A_LDD1, previous[31:16], ok);
    write_register(A_LDADDR, {8'h00, address}, ok);
    write_register(A_LDD0, fresh[15:0], ok);
    if (!ok) return;

    // Commit with the reset
    rises_before = ack_rises;
    commit_ok = 1'b0;
    if (after_dclk_reset)
      pulse_dclk_reset(start);
    else begin
      grid_cycle();
      start = $realtime;
    end
    fork
      begin
        if (after_dclk_reset)
          dclk_cycle();
        handshake(1'b1, A_LDD1, fresh[31:16], unused, commit_ok);
        if (ack_rises > rises_before)
          result.ack_time = ack_rise_at - start;
      end
      begin
        if (offset >= 0.0) begin
          #(offset);
          rst_n = 1'b0;
          #(RESET_HOLD_NS);
          rst_n = 1'b1;
        end
      end
    join

    // A second acknowledge would show within these cycles
    repeat (QUIET_CYCLES) dclk_cycle();
    result.acks = ack_rises - rises_before;

    // Read back
    ok = 1'b1;
    read_register(A_LDADDR, result.ldaddr, ok);
    read_register(A_LDCTL, result.ldctl, ok);
    wait_ready(ok);
    write_register(A_LDCTL, LDCTL_PLANE0, ok);
    write_register(A_LDADDR, {8'h00, address}, ok);
    read_register(A_LDD0, part, ok);
    result.word[15:0] = part;
    read_register(A_LDD1, part, ok);
    result.word[31:16] = part;
    result.ok = ok && commit_ok;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int count_a = 0;
  int count_b = 0;
  int count_fail = 0;

  task automatic finish_bench(input string reason);
    string note;
    string counts;
    note = reason;
    counts = $sformatf("rate %s case %s phase %0d lead %0d part %0d/%0d: A %0d, B %0d, failures %0d",
                       rate_name, case_name, phase, lead, part_index, part_count, count_a, count_b, count_fail);
    if (count_a + count_b + count_fail == 0 && note == "")
      note = ", no point run";
    if (count_fail == 0 && note == "") begin
      $display("BENCH PASS %s", counts);
      $finish;
    end
    $display("BENCH FAIL %s%s", counts, note);
    $fatal(1, "register port reset sweep failed");
  endtask

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // Outcome of one point: A, B, or FAIL with its reason
  task automatic judge_point(input int index, input real offset, input point_result_t result,
                             output string outcome, output string reason);
    outcome = "FAIL";
    reason = fault;
    if (reason == "" && !result.ok)
      reason = "access not completed";
    if (reason == "" && result.acks != 1)
      reason = $sformatf("%0d acknowledges of the commit", result.acks);
    if (reason == "" && result.ldctl !== 16'h0000)
      reason = $sformatf("LDCTL 0x%04h after the reset", result.ldctl);
    if (reason != "")
      return;

    if (result.word === new_word(index) && result.ldaddr === 16'h0000)
      outcome = "A";
    else if (result.word === old_word(index) && result.ldaddr === 16'h0001)
      outcome = "B";
    else if (result.word === new_word(index) && result.ldaddr === 16'h0001)
      reason = "both effects: word committed and LDADDR stepped after the reset";
    else if (result.word === old_word(index) && result.ldaddr === 16'h0000)
      reason = "neither effect: commit lost";
    else
      reason = "wrong word or LDADDR";

    // An access performed after the reset waits with reg_ack low until the
    // core reset has been released, which is after rst_n rises
    if (outcome == "B" && result.ack_time < offset + RESET_HOLD_NS) begin
      outcome = "FAIL";
      reason = "performed after the reset but acknowledged before rst_n rose";
    end
  endtask

  initial $assertoff(0, dut);

  initial begin
    point_result_t result;
    real           ack_time;
    real           offset;
    int            points;
    int            first;
    int            last;
    string         outcome;
    string         reason;

    $timeformat(-9, 1, " ns", 0);

    // Acknowledge time of the commit without a reset
    fault = "";
    run_point(0, -1.0, result);
    ack_time = result.ack_time;
    if (!result.ok || fault != "" || result.acks != 1 || result.word !== new_word(0) ||
        result.ldaddr !== {8'h00, point_address(0) + 8'd1} || result.ldctl !== LDCTL_PLANE0 || ack_time <= 0.0) begin
      $display("SETUP FAIL commit without reset: ack %0.1f ns, %0d acks, LDADDR 0x%04h, LDCTL 0x%04h, word 0x%08h %s",
               ack_time, result.acks, result.ldaddr, result.ldctl, result.word, fault);
      finish_bench(", no sweep");
    end
    $display("ACK %s phase %0d lead %0d: %0.1f ns from the %s to reg_ack", mode_name, phase, lead, ack_time,
             after_dclk_reset ? "release of dclk_rst_n" : "request");

    // Points 0 .. the acknowledge, this part of them
    points = int'($ceil(ack_time / step_ns)) + 1;
    first = part_index * points / part_count;
    last = (part_index + 1) * points / part_count - 1;
    $display("SWEEP %s phase %0d lead %0d: %0d points, step %0.3f ns, part %0d/%0d runs points %0d to %0d",
             mode_name, phase, lead, points, step_ns, part_index, part_count, first, last);

    for (int index = first; index <= last; index++) begin
      offset = index * step_ns;
      if (offset > ack_time)
        offset = ack_time;
      if (offset < from_ns - 1.0e-6 || offset > to_ns + 1.0e-6)
        continue;
      fault = "";
      fork : watch
        run_point(index, offset, result);
        begin
          #(POINT_LIMIT_NS);
          note_fault($sformatf("point took over %0.0f ns", POINT_LIMIT_NS));
        end
      join_any
      disable watch;

      judge_point(index, offset, result, outcome, reason);
      if (outcome == "A")
        count_a++;
      else if (outcome == "B")
        count_b++;
      else
        count_fail++;
      if (reason != "")
        reason = {"  ", reason};
      $display("POINT %s phase %0d lead %0d point %4d offset %6.1f ns  %s LDADDR 0x%04h word 0x%08h acks %0d ack %6.1f ns%s",
               padded(mode_name, 7), phase, lead, index, offset, padded(outcome, 4), result.ldaddr, result.word,
               result.acks, result.ack_time, reason);
    end
    finish_bench("");
  end

endmodule
