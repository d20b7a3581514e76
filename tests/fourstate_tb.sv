// ============================================================================
// fourstate_tb.sv : unknown values at the top's outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real PERIOD_FAST = 7.142;
  localparam real PERIOD_LP   = 40.0;
  localparam real PERIOD_DCLK = 10.0;
  localparam real PERIOD_SCAN = 40.0;

  // The reset pins start at X and fall at 1 ns. Outputs cleared by the pins
  // are judged 1 ns later, the drive outputs from 400 ns on, well past the
  // 162 ns that the core reset takes to act at osc_lp. Both resets are held
  // for 2 us.
  localparam real RESET_ASSERT_NS = 1.0;
  localparam real PIN_ARM_NS      = 2.0;
  localparam real ARM_NS          = 400.0;
  localparam real RESET_HOLD_NS   = 2000.0;

  localparam int IDLE_CYCLES   = 400;
  localparam int SETTLE_CYCLES = 200;
  localparam int ACK_TIMEOUT   = 4000;
  localparam real RUN_LIMIT_NS = 200000.0;

  // Registers
  localparam logic [7:0] A_ID       = 8'h00;
  localparam logic [7:0] A_DSTAT    = 8'h01;
  localparam logic [7:0] A_CLKSTAT  = 8'h02;
  localparam logic [7:0] A_ERR      = 8'h03;
  localparam logic [7:0] A_PLSTAT   = 8'h06;
  localparam logic [7:0] A_RFREE    = 8'h08;
  localparam logic [7:0] A_RDROP    = 8'h0C;
  localparam logic [7:0] A_BUDGET   = 8'h10;
  localparam logic [7:0] A_TOTAL    = 8'h11;
  localparam logic [7:0] A_PUMPSTAT = 8'h12;
  localparam logic [7:0] A_RAMPSTAT = 8'h13;
  localparam logic [7:0] A_LDCTL    = 8'h14;
  localparam logic [7:0] A_LDADDR   = 8'h15;

  localparam logic [7:0] PUMP_OK_PATTERN = 8'h5A;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          osc_fast = 1'b0;
  logic          osc_lp = 1'b0;
  logic          osc_sel_lp;
  logic          rst_n;
  logic          scan_clk = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          dclk = 1'b0;
  logic          dclk_rst_n;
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
  logic [7:0]    pump_ok = PUMP_OK_PATTERN;

  seq_top dut (
    .osc_fast    (osc_fast),
    .osc_lp      (osc_lp),
    .osc_sel_lp  (osc_sel_lp),
    .rst_n       (rst_n),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .dclk        (dclk),
    .dclk_rst_n  (dclk_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .bus_in_data (bus_in_data),
    .bus_in_ctl  (bus_in_ctl),
    .bus_out_data(bus_out_data),
    .bus_out_ctl (bus_out_ctl),
    .pl0_sense   (sense[0]),
    .pl1_sense   (sense[1]),
    .pl2_sense   (sense[2]),
    .pl3_sense   (sense[3]),
    .pl0_drive   (drive[0]),
    .pl1_drive   (drive[1]),
    .pl2_drive   (drive[2]),
    .pl3_drive   (drive[3]),
    .pump_en     (pump_en),
    .pump_route  (pump_route),
    .pump_trim   (pump_trim),
    .pump_ramp   (pump_ramp),
    .pump_ok     (pump_ok)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock starts at a random phase of the run's seed, after the reset
  // pins have fallen. An earlier edge would find the reset synchronizers at
  // X, and an if on an X reset takes its else branch in RTL, which can clear
  // a register that has lost its reset.
  bit  rate_low = $test$plusargs("lp");
  real phase_fast = ($urandom % 7000) / 1000.0;
  real phase_lp = ($urandom % 40000) / 1000.0;
  real phase_dclk = ($urandom % 10000) / 1000.0;

  assign osc_sel_lp = rate_low;

  initial begin
    #(RESET_ASSERT_NS + phase_fast);
    forever #(PERIOD_FAST / 2.0) osc_fast = ~osc_fast;
  end

  initial begin
    #(RESET_ASSERT_NS + phase_lp);
    forever #(PERIOD_LP / 2.0) osc_lp = ~osc_lp;
  end

  initial begin
    #(RESET_ASSERT_NS + phase_dclk);
    forever #(PERIOD_DCLK / 2.0) dclk = ~dclk;
  end

  initial begin
    forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
  end

  // The core clock itself is not a port, so idle time is counted in cycles
  // of the oscillator that the mux selects
  task automatic core_cycles(input int count);
    repeat (count) begin
      if (rate_low) begin
        @(posedge osc_lp);
      end else begin
        @(posedge osc_fast);
      end
    end
  endtask

  // Sense slices change every few core cycles to show that input data
  // reach no control output while the planes are idle
  initial begin
    for (int plane = 0; plane < 4; plane++) begin
      sense[plane] = '0;
    end
    forever begin
      core_cycles(3);
      for (int plane = 0; plane < 4; plane++) begin
        for (int word = 0; word < 16; word++) begin
          sense[plane][word*32 +: 32] = $urandom;
        end
      end
      bus_in_data = {$urandom, $urandom};
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int errors = 0;
  int reported = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < 40) begin
      $display("FOURSTATE FAIL %t: %s", $realtime, message);
      reported++;
    end
  endtask

  // Outputs cleared straight from the reset pins, and the drive outputs,
  // which wait for the core reset behind the stopped clock mux
  localparam int PIN_GROUP_BITS   = 1 + 16 + 8 + 8 + 32 + 64 + 8;
  localparam int DRIVE_GROUP_BITS = 4 * 96;

  wire [PIN_GROUP_BITS-1:0]   pin_group = {reg_ack, reg_rdata, bus_out_ctl, pump_en, pump_route,
                                           pump_trim, scan_out};
  wire [DRIVE_GROUP_BITS-1:0] drive_group = {drive[0], drive[1], drive[2], drive[3]};

  bit  pin_armed = 1'b0;
  bit  drive_armed = 1'b0;
  real pin_known_at = -1.0;
  real drive_known_at = -1.0;

  task automatic check_pin_group(input string where);
    if ($isunknown(reg_ack))      fail($sformatf("%s: reg_ack = %b", where, reg_ack));
    if ($isunknown(reg_rdata))    fail($sformatf("%s: reg_rdata = %h", where, reg_rdata));
    if ($isunknown(bus_out_ctl))  fail($sformatf("%s: bus_out_ctl = %b", where, bus_out_ctl));
    if ($isunknown(pump_en))      fail($sformatf("%s: pump_en = %b", where, pump_en));
    if ($isunknown(pump_route))   fail($sformatf("%s: pump_route = %h", where, pump_route));
    if ($isunknown(pump_trim))    fail($sformatf("%s: pump_trim = %h", where, pump_trim));
    if ($isunknown(scan_out))     fail($sformatf("%s: scan_out = %b", where, scan_out));
  endtask

  task automatic check_drive_group(input string where);
    for (int plane = 0; plane < 4; plane++) begin
      if ($isunknown(drive[plane])) begin
        fail($sformatf("%s: pl%0d_drive = %h", where, plane, drive[plane]));
      end
    end
  endtask

  // Every change of a watched output is judged once its group is armed.
  // Before that, the time at which the group last became known is kept.
  always @(pin_group) begin
    if (pin_armed) begin
      check_pin_group("output change");
    end else if ($isunknown(pin_group)) begin
      pin_known_at = -1.0;
    end else if (pin_known_at < 0.0) begin
      pin_known_at = $realtime;
    end
  end

  always @(drive_group) begin
    if (drive_armed) begin
      check_drive_group("output change");
    end else if ($isunknown(drive_group)) begin
      drive_known_at = -1.0;
    end else if (drive_known_at < 0.0) begin
      drive_known_at = $realtime;
    end
  end

  always @(posedge osc_fast or posedge osc_lp or posedge dclk) begin
    if (pin_armed) begin
      check_pin_group("clock edge");
    end
    if (drive_armed) begin
      check_drive_group("clock edge");
    end
  end

  // Values defined by the interface while the resets are asserted
  task automatic check_dclk_reset_values();
    if (reg_ack !== 1'b0)     fail($sformatf("in reset: reg_ack = %b", reg_ack));
    if (reg_rdata !== '0)     fail($sformatf("in reset: reg_rdata = %h", reg_rdata));
    if (bus_out_ctl !== '0)   fail($sformatf("in reset: bus_out_ctl = %b", bus_out_ctl));
  endtask

  task automatic check_pump_reset_values();
    if (pump_en !== '0)       fail($sformatf("in reset: pump_en = %b", pump_en));
    if (pump_route !== '0)    fail($sformatf("in reset: pump_route = %h", pump_route));
    if (pump_trim !== '0)     fail($sformatf("in reset: pump_trim = %h", pump_trim));
  endtask

  task automatic check_drive_reset_values();
    for (int plane = 0; plane < 4; plane++) begin
      if (drive[plane] !== '0) begin
        fail($sformatf("in reset: pl%0d_drive = %h", plane, drive[plane]));
      end
    end
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic access(input logic write, input logic [7:0] address,
                        input logic [15:0] wdata, output logic [15:0] rdata);
    int waited;
    @(negedge dclk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    waited = 0;
    do begin
      @(posedge dclk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h in %0d dclk cycles (reg_ack = %b)",
                     address, ACK_TIMEOUT, reg_ack));
    end
    rdata = reg_rdata;
    @(negedge dclk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge dclk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays %b after the request for %h fell", reg_ack, address));
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [15:0] expected,
                             input string name);
    logic [15:0] value;
    access(1'b0, address, 16'h0000, value);
    if (value !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
    end else begin
      $display("ok: %s = %h", name, value);
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] value);
    logic [15:0] unused;
    access(1'b1, address, value, unused);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Assertions judge X before reset has acted, so they wait until then
    $assertoff(0);
    $display("fourstate: rate %s, osc_fast phase %0.3f ns, osc_lp phase %0.3f ns, dclk phase %0.3f ns",
             rate_low ? "lp" : "fast", phase_fast, phase_lp, phase_dclk);

    // Both reset pins leave X for 0 together
    #(RESET_ASSERT_NS);
    rst_n = 1'b0;
    dclk_rst_n = 1'b0;

    #(PIN_ARM_NS - RESET_ASSERT_NS);
    check_dclk_reset_values();
    check_pump_reset_values();
    check_pin_group("pin resets acted");
    pin_armed = 1'b1;

    #(ARM_NS - PIN_ARM_NS);
    check_drive_reset_values();
    check_drive_group("core reset acted");
    drive_armed = 1'b1;
    $asserton(0);
    $display("fourstate: pin-reset outputs known from %0.3f ns, drive outputs from %0.3f ns",
             pin_known_at, drive_known_at);

    // dclk side first, so DSTAT can be read while the core is in reset
    #(RESET_HOLD_NS - ARM_NS);
    @(negedge dclk);
    dclk_rst_n = 1'b1;
    repeat (20) @(posedge dclk);
    read_expect(A_DSTAT, 16'h0003, "DSTAT, core in reset");

    rst_n = 1'b1;
    core_cycles(IDLE_CYCLES);

    read_expect(A_DSTAT, 16'h0000, "DSTAT");
    read_expect(A_ID, 16'h5EC4, "ID");
    read_expect(A_CLKSTAT, rate_low ? 16'h0003 : 16'h0000, "CLKSTAT");
    read_expect(A_ERR, 16'h0000, "ERR");
    read_expect(A_PLSTAT, 16'h0F00, "PLSTAT");
    for (int ring = 0; ring < 4; ring++) begin
      read_expect(A_RFREE + 8'(ring), 16'h0040, $sformatf("RFREE%0d", ring));
      read_expect(A_RDROP + 8'(ring), 16'h0000, $sformatf("RDROP%0d", ring));
    end
    read_expect(A_TOTAL, 16'h0000, "TOTAL");
    read_expect(A_PUMPSTAT, {PUMP_OK_PATTERN, 8'h00}, "PUMPSTAT");
    read_expect(A_RAMPSTAT, 16'h0000, "RAMPSTAT");

    write(A_BUDGET, 16'h1234);
    read_expect(A_BUDGET, 16'h1234, "BUDGET");
    write(A_LDCTL, 16'h00F1);
    read_expect(A_LDCTL, 16'h00F1, "LDCTL");
    write(A_LDADDR, 16'h00A7);
    read_expect(A_LDADDR, 16'h00A7, "LDADDR");

    core_cycles(SETTLE_CYCLES);

    // A second core reset, alone and in idle, must not bring X either
    rst_n = 1'b0;
    #(PIN_ARM_NS - RESET_ASSERT_NS);
    check_pump_reset_values();
    #(RESET_HOLD_NS / 2.0);
    check_drive_reset_values();
    rst_n = 1'b1;
    core_cycles(SETTLE_CYCLES);
    read_expect(A_ID, 16'h5EC4, "ID after core reset");
    read_expect(A_BUDGET, 16'h0000, "BUDGET after core reset");
    read_expect(A_LDCTL, 16'h0000, "LDCTL after core reset");

    core_cycles(SETTLE_CYCLES);
    check_pin_group("end of run");
    check_drive_group("end of run");

    if (errors == 0) begin
      $display("FOURSTATE PASS rate %s", rate_low ? "lp" : "fast");
    end else begin
      $display("FOURSTATE FAIL %0d errors", errors);
      $fatal(1, "unknown or wrong values at the outputs");
    end
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS);
    $display("FOURSTATE FAIL run limit of %0.0f ns reached", RUN_LIMIT_NS);
    $fatal(1, "run limit");
  end

endmodule
