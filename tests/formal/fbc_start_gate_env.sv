// ============================================================================
// fbc_start_gate_env.sv : environment and lemmas of the start gate proof
// ============================================================================

module fbc_start_gate_env (
  input logic         clk,
  input logic         rst_n,
  input logic         rate_lp,
  input logic         test_mode,
  input logic         scan_en,
  input logic [3:0]   scan_in,
  input logic [511:0] sense,
  input logic         op_valid,
  input logic [31:0]  op_data,
  input logic         pump_grant,
  input logic         pump_deny,
  input logic         cfg_valid,
  input logic         cfg_we,
  input logic [1:0]   cfg_sel,
  input logic [7:0]   cfg_addr,
  input logic [31:0]  cfg_wdata,
  input logic [31:0]  code_rdata,
  input logic [15:0]  trim_rdata
);

  // ==========================================================================
  // Both partitions
  // ==========================================================================

  // The miter asserts that every port, SRAM pin and register is the same in
  // both partitions at every step, unit_q and first_unit_q included
  logic       trigger;
  logic [3:0] state_q;
  logic [7:0] slice_q;
  logic [2:0] strobe_delay_q;
  logic       pass_valid_q;
  logic       valid1_q;
  logic       valid2_q;
  logic       valid3_q;
  logic       start_q;
  logic [7:0] unit_q;
  logic       first_unit_q;
  logic [3:0] sector_q;
  logic       sector_done_q;
  logic       done_q;

  plane_miter u_miter (
    .in_clk                       (clk),
    .in_rst_n                     (rst_n),
    .in_rate_lp                   (rate_lp),
    .in_test_mode                 (test_mode),
    .in_scan_en                   (scan_en),
    .in_scan_in                   (scan_in),
    .in_sense                     (sense),
    .in_op_valid                  (op_valid),
    .in_op_data                   (op_data),
    .in_pump_grant                (pump_grant),
    .in_pump_deny                 (pump_deny),
    .in_cfg_valid                 (cfg_valid),
    .in_cfg_we                    (cfg_we),
    .in_cfg_sel                   (cfg_sel),
    .in_cfg_addr                  (cfg_addr),
    .in_cfg_wdata                 (cfg_wdata),
    .in_code_rdata                (code_rdata),
    .in_trim_rdata                (trim_rdata),
    .trigger                      (trigger),
    .original_state_q             (state_q),
    .original_slice_q             (slice_q),
    .original_strobe_delay_q      (strobe_delay_q),
    .original_pass_valid_q        (pass_valid_q),
    .original_valid1_q            (valid1_q),
    .original_valid2_q            (valid2_q),
    .original_valid3_q            (valid3_q),
    .original_start_q             (start_q),
    .original_unit_q              (unit_q),
    .original_first_unit_q        (first_unit_q),
    .original_sector_q            (sector_q),
    .original_sector_done_q       (sector_done_q),
    .original_done_q              (done_q)
  );

  // ==========================================================================
  // Environment
  // ==========================================================================

  // Power-on with rst_n low
  initial assume (!rst_n);

`ifndef FREE_SCAN_EN
  // Functional modes only
  always @* begin
    assume (!scan_en);
  end
`endif

`ifdef REGULAR_CLOCK
  // A clock edge every second step, to shorten the search for a failure
  logic clk_past;

  always @($global_clock) begin
    clk_past <= clk;
  end

  always @* begin
    assume (clk != clk_past);
  end
`endif

  // ==========================================================================
  // Lemmas
  // ==========================================================================

  localparam logic [3:0] S_SENSE_RUN  = 4'd7;
  localparam logic [3:0] S_SENSE_WAIT = 4'd8;

  // The partition has one pass a slice and 256 slices a page, so that seven
  // stages separate a strobe from its unit and unit_q wraps at every page
  // end. Strobes in flight are listed newest first, in bit 0.
  logic [6:0] pipe;
  logic [2:0] in_flight;
  logic [2:0] filled;

  assign pipe   = {valid3_q, valid2_q, valid1_q, pass_valid_q, strobe_delay_q[2:0]};
  assign filled = (slice_q < 8'd7) ? slice_q[2:0] : 3'd7;

  always @* begin
    in_flight = '0;
    for (int i = 0; i < 7; i++) begin
      in_flight = in_flight + {2'd0, pipe[i]};
    end
  end

`ifndef NO_LEMMAS
  always @* begin
    assert (first_unit_q == (unit_q[3:0] == 4'd0));
    if (sector_done_q) assert (sector_q == unit_q[7:4] - 4'd1);

    // A page runs one strobe a cycle and counts what left the pipeline
    if (state_q == S_SENSE_RUN) begin
      assert (pipe == ~(7'h7F << filled));
      assert (unit_q == slice_q - {5'd0, filled});
      assert (start_q == (slice_q == 8'd0));
      assert (sector_done_q == ((slice_q >= 8'd8) && (unit_q[3:0] == 4'd0)));
      assert (!done_q);

    // The last strobes drain, then the last sector completes the page
    end else if (state_q == S_SENSE_WAIT) begin
      assert (pipe == (7'h7F & ~(7'h7F >> in_flight)));
      assert (unit_q == 8'd0 - {5'd0, in_flight});
      assert (slice_q == 8'd0);
      assert (!start_q);
      if (in_flight != 3'd0) begin
        assert (!sector_done_q && !done_q);
      end else begin
        assert (sector_done_q != done_q);
      end

    // Between pages the pipeline is empty and the count at the first unit
    end else begin
      assert (pipe == 7'd0);
      assert (unit_q == 8'd0);
      assert (slice_q == 8'd0);
      assert (!start_q && !sector_done_q && !done_q);
    end
  end
`endif

endmodule
