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
  localparam logic [7:0] A_ERR    = 8'h03;
  localparam logic [7:0] A_PLSTAT = 8'h06;
  localparam logic [7:0] A_LDCTL  = 8'h14;
  localparam logic [7:0] A_LDADDR = 8'h15;
  localparam logic [7:0] A_LDD0   = 8'h16;
  localparam logic [7:0] A_LDD1   = 8'h17;
  localparam logic [7:0] A_LDD2   = 8'h18;

  localparam logic [15:0] ID_VALUE       = 16'h5EC4;
  localparam logic [15:0] LDCTL_PLANE0   = 16'h0010;
  localparam logic [15:0] LDCTL_TRIM0    = 16'h0011;
  localparam logic [15:0] LDCTL_PROFILE  = 16'h0002;
  localparam int          ADDRESS_BASE   = 8'h40;

  // Accesses under the reset
  localparam int ACCESS_MICROCODE = 0;
  localparam int ACCESS_TRIM      = 1;
  localparam int ACCESS_PROFILE   = 2;

  // Expected states of a point
  localparam int STATE_NO_RESET = 0;
  localparam int STATE_BEFORE   = 1;
  localparam int STATE_AFTER    = 2;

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
  string access_name = "microcode";
  real   step_ns = 1.0;
  real   from_ns = 0.0;
  real   to_ns = 1.0e9;
  int    part_index = 0;
  int    part_count = 1;
  int    phase = 0;
  int    lead = 0;
  bit    rate_lp;
  bit    after_dclk_reset;
  int    access_kind;
  string mode_name;

  initial begin
    string part_text;
    void'($value$plusargs("rate=%s", rate_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("access=%s", access_name));
    void'($value$plusargs("step_ns=%f", step_ns));
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("lead=%d", lead));
    if ($value$plusargs("part=%s", part_text))
      void'($sscanf(part_text, "%d/%d", part_index, part_count));
    rate_lp = (rate_name == "lp");
    after_dclk_reset = (case_name == "dclk");
    access_kind = (access_name == "trim")    ? ACCESS_TRIM :
                  (access_name == "profile") ? ACCESS_PROFILE : ACCESS_MICROCODE;
    mode_name = after_dclk_reset ? {rate_name, "/dclk"} : rate_name;
    if (access_kind != ACCESS_MICROCODE)
      mode_name = {rate_name, "/", access_name};

    // The dclk reset case is kept to the microcode commit
    if (!(rate_name inside {"fast", "lp"}) || !(case_name inside {"commit", "dclk"}) ||
        !(access_name inside {"microcode", "trim", "profile"}) ||
        (after_dclk_reset && access_kind != ACCESS_MICROCODE) ||
        step_ns <= 0.0 || step_ns > 2.0 || part_count < 1 || part_index < 0 ||
        part_index >= part_count || phase < 0 || phase >= GRID_CYCLES || lead < 0) begin
      $display("BENCH FAIL bad options: rate %s case %s access %s step %0.3f part %0d/%0d phase %0d lead %0d",
               rate_name, case_name, access_name, step_ns, part_index, part_count, phase, lead);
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
    bit                ok;
    real               ack_time;
    int                acks;
    logic [15:0]       ldaddr;
    logic [15:0]       ldctl;
    logic [15:0]       err;
    logic [2:0][15:0]  data;
    logic [47:0]       word;
  } point_result_t;

  function automatic logic [7:0] point_address(input int index);
    return 8'(ADDRESS_BASE + index);
  endfunction

  function automatic logic [47:0] word_mask();
    case (access_kind)
      ACCESS_TRIM:    return 48'h0000_0000_FFFF;
      ACCESS_PROFILE: return 48'hFFFF_FFFF_FFFF;
      default:        return 48'h0000_FFFF_FFFF;
    endcase
  endfunction

  function automatic logic [47:0] old_word(input int index);
    return {16'hE000 | 16'(index), 16'hC000 | 16'(index), 16'h3000 | 16'(index)} & word_mask();
  endfunction

  function automatic logic [47:0] new_word(input int index);
    return {16'hB000 | 16'(index), 16'h9000 | 16'(index), 16'h6000 | 16'(index)} & word_mask();
  endfunction

  function automatic logic [15:0] probe_high(input int index);
    return 16'h7000 | 16'(index);
  endfunction

  function automatic logic [15:0] target_ldctl();
    case (access_kind)
      ACCESS_TRIM:    return LDCTL_TRIM0;
      ACCESS_PROFILE: return LDCTL_PROFILE;
      default:        return LDCTL_PLANE0;
    endcase
  endfunction

  // The committing register is the target's highest data word
  function automatic int commit_slot();
    case (access_kind)
      ACCESS_TRIM:    return 0;
      ACCESS_PROFILE: return 2;
      default:        return 1;
    endcase
  endfunction

  // Data registers read back after the commit. The trim mode shows the
  // clearing of LDD0 and the profile mode that of LDD1 and LDD2.
  function automatic bit [2:0] read_slots();
    case (access_kind)
      ACCESS_TRIM:    return 3'b001;
      ACCESS_PROFILE: return 3'b110;
      default:        return 3'b000;
    endcase
  endfunction

  // Registers of a point that is not reset, completed before the reset, or
  // performed after it on the cleared registers
  function automatic point_result_t expected_result(input int index, input int state);
    point_result_t expected;
    logic [47:0]   fresh;
    fresh = new_word(index);
    expected.ok = 1'b1;
    expected.ack_time = 0.0;
    expected.acks = 1;
    expected.err = 16'h0000;
    expected.data = '0;
    expected.word = (state == STATE_AFTER) ? old_word(index) : fresh;
    expected.ldctl = (state == STATE_NO_RESET) ? target_ldctl() : 16'h0000;
    expected.ldaddr = (state == STATE_NO_RESET) ? {8'h00, point_address(index) + 8'd1} : 16'h0000;
    case (access_kind)
      ACCESS_MICROCODE:
        if (state == STATE_AFTER)
          expected.ldaddr = 16'h0001;
      ACCESS_TRIM:
        if (state != STATE_BEFORE)
          expected.data[0] = fresh[15:0];
      ACCESS_PROFILE:
        if (state == STATE_NO_RESET)
          expected.data = fresh;
        else if (state == STATE_AFTER)
          expected.data[2] = fresh[47:32];
    endcase
    return expected;
  endfunction

  // Completion before the reset and performance after it differ in LDADDR
  // for a microcode commit and in the written data register for the others
  function automatic logic [15:0] telltale(input point_result_t result);
    return (access_kind == ACCESS_MICROCODE) ? result.ldaddr : result.data[commit_slot()];
  endfunction

  function automatic string telltale_name();
    return (access_kind == ACCESS_MICROCODE) ? "LDADDR" : $sformatf("LDD%0d", commit_slot());
  endfunction

  function automatic bit same_result(input point_result_t result, input point_result_t expected);
    if (result.word !== expected.word || result.ldaddr !== expected.ldaddr || result.ldctl !== expected.ldctl)
      return 1'b0;
    if (access_kind == ACCESS_MICROCODE)
      return 1'b1;
    if (result.err !== expected.err)
      return 1'b0;
    for (int slot = 0; slot < 3; slot++)
      if (read_slots()[slot] && result.data[slot] !== expected.data[slot])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string word_text(input logic [47:0] word);
    case (access_kind)
      ACCESS_TRIM:    return $sformatf("0x%04h", word[15:0]);
      ACCESS_PROFILE: return $sformatf("0x%012h", word);
      default:        return $sformatf("0x%08h", word[31:0]);
    endcase
  endfunction

  function automatic string data_text(input point_result_t result);
    string text;
    text = "";
    for (int slot = 0; slot < 3; slot++)
      if (read_slots()[slot])
        text = {text, $sformatf(" LDD%0d 0x%04h", slot, result.data[slot])};
    return text;
  endfunction

  // Old word of the point at its address, and the data registers of the
  // new word below the committing one
  task automatic set_up_words(input int index, inout bit ok);
    logic [7:0]  address;
    logic [47:0] previous;
    logic [47:0] fresh;
    address = point_address(index);
    previous = old_word(index);
    fresh = new_word(index);
    write_register(A_LDCTL, target_ldctl(), ok);
    write_register(A_LDADDR, {8'h00, address}, ok);
    case (access_kind)
      ACCESS_MICROCODE: begin
        write_register(A_LDD0, previous[15:0], ok);
        write_register(A_LDD1, previous[31:16], ok);
        write_register(A_LDADDR, {8'h00, address}, ok);
        write_register(A_LDD0, fresh[15:0], ok);
      end
      ACCESS_TRIM: begin
        write_register(A_LDD0, previous[15:0], ok);
        write_register(A_LDADDR, {8'h00, address}, ok);
      end
      ACCESS_PROFILE: begin
        write_register(A_LDD0, previous[15:0], ok);
        write_register(A_LDD1, previous[31:16], ok);
        write_register(A_LDD2, previous[47:32], ok);
        write_register(A_LDADDR, {8'h00, address}, ok);
        write_register(A_LDD0, fresh[15:0], ok);
        write_register(A_LDD1, fresh[31:16], ok);
      end
    endcase
  endtask

  // Registers and word after the commit. LDD1 and LDD2 are read as
  // registers before any LDD0 read, which would load them from an SRAM.
  // The LDD0 register cannot be read, so the trim mode commits a microcode
  // word at the point's address in plane 0 with a known LDD1 and reads its
  // low half back through LDD0. The target's word is read last.
  task automatic read_back(input int index, inout point_result_t result, inout bit ok);
    logic [7:0]  address;
    logic [15:0] part;
    address = point_address(index);
    read_register(A_LDADDR, result.ldaddr, ok);
    read_register(A_LDCTL, result.ldctl, ok);
    if (access_kind != ACCESS_MICROCODE)
      read_register(A_ERR, result.err, ok);
    if (read_slots()[1])
      read_register(A_LDD1, result.data[1], ok);
    if (read_slots()[2])
      read_register(A_LDD2, result.data[2], ok);
    wait_ready(ok);

    // LDD0 register
    if (read_slots()[0]) begin
      write_register(A_LDCTL, LDCTL_PLANE0, ok);
      write_register(A_LDADDR, {8'h00, address}, ok);
      write_register(A_LDD1, probe_high(index), ok);
      write_register(A_LDADDR, {8'h00, address}, ok);
      read_register(A_LDD0, result.data[0], ok);
      read_register(A_LDD1, part, ok);
      if (ok && part !== probe_high(index)) begin
        note_fault($sformatf("LDD0 probe word read back with high half 0x%04h, not 0x%04h",
                             part, probe_high(index)));
        ok = 1'b0;
      end
    end

    // Target word
    result.word = '0;
    write_register(A_LDCTL, target_ldctl(), ok);
    if (!read_slots()[0])
      write_register(A_LDADDR, {8'h00, address}, ok);
    read_register(A_LDD0, part, ok);
    result.word[15:0] = part;
    if (access_kind != ACCESS_TRIM) begin
      read_register(A_LDD1, part, ok);
      result.word[31:16] = part;
    end
    if (access_kind == ACCESS_PROFILE) begin
      read_register(A_LDD2, part, ok);
      result.word[47:32] = part;
    end
  endtask

  // Both domains are reset and lead ID reads made, so that every point
  // starts from the same state with the same count of accesses. The port's
  // outcome was seen to depend on the accesses before it. The commit is
  // raised on the grid or in the first cycle after a dclk reset, and rst_n
  // falls offset ns after the start (the request, or the release of the
  // dclk reset) unless offset is negative.
  task automatic run_point(input int index, input real offset, output point_result_t result);
    logic [47:0] fresh;
    logic [15:0] unused;
    logic [15:0] part;
    real         start;
    int          rises_before;
    bit          ok;
    bit          commit_ok;

    fresh = new_word(index);
    result.ok = 1'b0;
    result.ack_time = -1.0;
    result.acks = 0;
    result.ldaddr = 'x;
    result.ldctl = 'x;
    result.err = 'x;
    result.data = 'x;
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

    set_up_words(index, ok);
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
        handshake(1'b1, A_LDD0 + 8'(commit_slot()), fresh[16 * commit_slot() +: 16], unused, commit_ok);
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

    ok = 1'b1;
    read_back(index, result, ok);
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
    counts = $sformatf("rate %s case %s access %s phase %0d lead %0d part %0d/%0d: A %0d, B %0d, failures %0d",
                       rate_name, case_name, access_name, phase, lead, part_index, part_count, count_a, count_b,
                       count_fail);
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
    point_result_t completed;
    point_result_t performed;
    outcome = "FAIL";
    reason = fault;
    if (reason == "" && !result.ok)
      reason = "access not completed";
    if (reason == "" && result.acks != 1)
      reason = $sformatf("%0d acknowledges of the commit", result.acks);
    if (reason == "" && result.ldctl !== 16'h0000)
      reason = $sformatf("LDCTL 0x%04h after the reset", result.ldctl);

    // Registers that read 0 after the reset whichever way it went
    if (access_kind != ACCESS_MICROCODE) begin
      if (reason == "" && result.err !== 16'h0000)
        reason = $sformatf("ERR 0x%04h after the reset", result.err);
      if (reason == "" && result.ldaddr !== 16'h0000)
        reason = $sformatf("LDADDR 0x%04h after the reset", result.ldaddr);
      for (int slot = 0; slot < 3; slot++)
        if (reason == "" && read_slots()[slot] && slot != commit_slot() && result.data[slot] !== 16'h0000)
          reason = $sformatf("LDD%0d 0x%04h after the reset", slot, result.data[slot]);
    end
    if (reason != "")
      return;

    completed = expected_result(index, STATE_BEFORE);
    performed = expected_result(index, STATE_AFTER);
    if (same_result(result, completed))
      outcome = "A";
    else if (same_result(result, performed))
      outcome = "B";
    else if (result.word === completed.word && telltale(result) === telltale(performed) &&
             access_kind == ACCESS_MICROCODE)
      reason = "both effects: word committed and LDADDR stepped after the reset";
    else if (result.word === completed.word && telltale(result) === telltale(performed))
      reason = {"both effects: word committed and ", telltale_name(), " written after the reset"};
    else if (result.word === performed.word && telltale(result) === telltale(completed))
      reason = "neither effect: commit lost";
    else
      reason = {"wrong word or ", telltale_name()};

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
    if (!result.ok || fault != "" || result.acks != 1 || ack_time <= 0.0 ||
        !same_result(result, expected_result(0, STATE_NO_RESET))) begin
      $display("SETUP FAIL commit without reset: ack %0.1f ns, %0d acks, LDADDR 0x%04h, LDCTL 0x%04h, ERR 0x%04h, word %s%s %s",
               ack_time, result.acks, result.ldaddr, result.ldctl, result.err, word_text(result.word),
               data_text(result), fault);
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
      $display("POINT %s phase %0d lead %0d point %4d offset %6.1f ns  %s LDADDR 0x%04h word %s%s acks %0d ack %6.1f ns%s",
               padded(mode_name, 7), phase, lead, index, offset, padded(outcome, 4), result.ldaddr,
               word_text(result.word), data_text(result), result.acks, result.ack_time, reason);
    end
    finish_bench("");
  end

endmodule
