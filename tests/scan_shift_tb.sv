// ============================================================================
// scan_shift_tb.sv : shift patterns through every stitched scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Chains and patterns
  // ==========================================================================

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif

  localparam real PERIOD_SCAN = 40.0;
  localparam int  MAX_LENGTH  = 8192;

  // Sent after the alternating bits, so that a chain that drops or repeats
  // a bit near the end of the pattern is caught as well
  localparam logic [7:0] MARKER = 8'b1101_0011;

  int length [CHAINS];
  int shift_cycles = 0;

  // Each chain gets its own stream, laid out by its own length L: L zeros
  // to flush it, a walking one followed by L-1 zeros, L alternating bits
  // starting with 0, the marker, and zeros until the marker has left it.
  function automatic logic stimulus(input int chain, input int cycle);
    int size;
    size = length[chain];
    if (cycle < size) begin
      return 1'b0;
    end
    if (cycle == size) begin
      return 1'b1;
    end
    if (cycle < 2 * size) begin
      return 1'b0;
    end
    if (cycle < 3 * size) begin
      return 1'((cycle - 2 * size) % 2);
    end
    if (cycle < 3 * size + 8) begin
      return MARKER[7 - (cycle - 3 * size)];
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic shifting = 1'b0;

`ifdef SCAN_TOP

  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         reg_ack;
  logic [15:0]  reg_rdata;
  logic [63:0]  bus_out_data;
  logic [7:0]   bus_out_ctl;
  logic [95:0]  drive [4];
  logic [7:0]   pump_en;
  logic [31:0]  pump_route;
  logic [63:0]  pump_trim;

  // The oscillators and dclk stay low, because test_mode selects scan_clk
  // on both trees
  seq_top dut (
    .osc_fast    (1'b0),
    .osc_lp      (1'b0),
    .osc_sel_lp  (1'b0),
    .rst_n       (1'b1),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .dclk        (1'b0),
    .dclk_rst_n  (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'h00),
    .reg_wdata   (16'h0000),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .bus_in_data (64'h0),
    .bus_in_ctl  (8'h00),
    .bus_out_data(bus_out_data),
    .bus_out_ctl (bus_out_ctl),
    .pl0_sense   (512'h0),
    .pl1_sense   (512'h0),
    .pl2_sense   (512'h0),
    .pl3_sense   (512'h0),
    .pl0_drive   (drive[0]),
    .pl1_drive   (drive[1]),
    .pl2_drive   (drive[2]),
    .pl3_drive   (drive[3]),
    .pump_en     (pump_en),
    .pump_route  (pump_route),
    .pump_trim   (pump_trim),
    .pump_ramp   (8'h00),
    .pump_ok     (8'h00)
  );

  wire [4*96+8+32+64-1:0] held = {drive[0], drive[1], drive[2], drive[3], pump_en, pump_route, pump_trim};

`else

  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [95:0]  drive;
  logic         op_credit;
  logic         op_ready;
  logic         st_busy;
  logic         st_full;
  logic         pump_req;
  logic [7:0]   pump_phase;
  logic [7:0]   pump_trim;
  logic         cfg_done;
  logic         cfg_refused;
  logic [31:0]  cfg_rdata;

  seq_plane dut (
    .clk        (scan_clk),
    .rst_n      (1'b1),
    .rate_lp    (1'b0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .sense      (512'h0),
    .drive      (drive),
    .op_valid   (1'b0),
    .op_data    (32'h0),
    .op_credit  (op_credit),
    .op_ready   (op_ready),
    .st_busy    (st_busy),
    .st_full    (st_full),
    .pump_req   (pump_req),
    .pump_phase (pump_phase),
    .pump_trim  (pump_trim),
    .pump_grant (1'b0),
    .pump_deny  (1'b0),
    .cfg_valid  (1'b0),
    .cfg_we     (1'b0),
    .cfg_sel    (2'd0),
    .cfg_addr   (8'h00),
    .cfg_wdata  (32'h0),
    .cfg_done   (cfg_done),
    .cfg_refused(cfg_refused),
    .cfg_rdata  (cfg_rdata)
  );

  wire [95:0] held = drive;

`endif

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int reported = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < 40) begin
      $display("SCAN FAIL %t: %s", $realtime, message);
      reported++;
    end
  endtask

  // Drive and pump outputs must not move at all while the chains shift
  always @(held) begin
    if (shifting && held !== '0) begin
      fail($sformatf("held outputs left 0: %h", held));
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  int found_at [CHAINS];
  int mismatches [CHAINS];

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "length of chain %0d out of range: %0d", chain, length[chain]);
      end
      shift_cycles = (4 * length[chain] + 8 > shift_cycles) ? 4 * length[chain] + 8 : shift_cycles;
      found_at[chain] = -1;
      mismatches[chain] = 0;
    end
    $display("scan shift: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, shift_cycles, PERIOD_SCAN);

    // Both test inputs are set a full cycle before the first edge
    #(PERIOD_SCAN / 2.0);
    shifting = 1'b1;
    if (held !== '0) begin
      fail($sformatf("held outputs are not 0 in test mode: %h", held));
    end

    // Sampled and driven at the falling edge, so before every rising edge
    // scan_out shows the bit that entered the chain L edges earlier
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int size;
        size = length[chain];
        if (cycle >= size) begin
          if (scan_out[chain] !== stimulus(chain, cycle - size)) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              fail($sformatf("chain %0d, cycle %0d: scan_out %b, expected %b",
                             chain, cycle, scan_out[chain], stimulus(chain, cycle - size)));
            end
          end
        end
        if (found_at[chain] < 0 && cycle > size && scan_out[chain] === 1'b1) begin
          found_at[chain] = cycle;
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(PERIOD_SCAN / 2.0);
      scan_clk = 1'b1;
      #(PERIOD_SCAN / 2.0);
      scan_clk = 1'b0;
    end
    shifting = 1'b0;

    // The walking one enters at cycle L and is first seen L cycles later
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = (found_at[chain] < 0) ? -1 : found_at[chain] - length[chain];
      if (measured != length[chain]) begin
        fail($sformatf("chain %0d: length measured %0d, chain order file %0d",
                       chain, measured, length[chain]));
      end
      $display("chain %0d: length %0d measured, %0d in the order file, %0d bit mismatches",
               chain, measured, length[chain], mismatches[chain]);
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
