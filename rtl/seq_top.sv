// ============================================================================
// seq_top.sv : sequencer top with four plane partitions
// ============================================================================

module seq_top
  import seq_pkg::*;
(
  input  logic         osc_fast,
  input  logic         osc_lp,
  input  logic         osc_sel_lp,
  input  logic         rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         dclk,
  input  logic         dclk_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,
  input  logic [63:0]  bus_in_data,
  input  logic [7:0]   bus_in_ctl,
  output logic [63:0]  bus_out_data,
  output logic [7:0]   bus_out_ctl,
  input  logic [511:0] pl0_sense,
  input  logic [511:0] pl1_sense,
  input  logic [511:0] pl2_sense,
  input  logic [511:0] pl3_sense,
  output logic [95:0]  pl0_drive,
  output logic [95:0]  pl1_drive,
  output logic [95:0]  pl2_drive,
  output logic [95:0]  pl3_drive,
  output logic [7:0]   pump_en,
  output logic [31:0]  pump_route,
  output logic [63:0]  pump_trim,
  input  logic [7:0]   pump_ramp,
  input  logic [7:0]   pump_ok
);

  // Clocks and resets
  logic             mux_clk;
  logic             core_arst_n;
  logic             lp_enabled;
  logic             core_clk;
  logic             core_rst_n;
  logic             io_clk;
  logic             io_rst_n;
  logic             rate_lp;
  logic             sel_lp_seen;

  // Register port
  logic             acc_start;
  logic             acc_we;
  logic [7:0]       acc_addr;
  logic [15:0]      acc_wdata;
  logic             acc_finish;
  logic             acc_take;
  logic [15:0]      acc_rdata;

  // Queue and dispatch
  logic             push_valid;
  logic [31:0]      push_data;
  logic             drop_pulse;
  logic [3:0][6:0]  free_count;
  logic [3:0][15:0] drop_count;
  logic [3:0]       drop_clear;
  logic [3:0]       ring_ready;
  logic             port_free;
  logic             pop_valid;
  logic [1:0]       pop_ring;
  logic [31:0]      pop_data;

  // Pump arbiter
  logic             budget_we;
  logic [15:0]      budget_wdata;
  logic [15:0]      budget;
  logic [15:0]      total;
  logic             ramp_running;
  logic             deny_pulse;
  logic             prof_req;
  logic             prof_we;
  logic [7:0]       prof_addr;
  logic [47:0]      prof_wdata;
  logic             prof_done;
  logic             prof_write;
  logic [47:0]      prof_rdata;
  logic [7:0]       pump_ramp_q;
  logic [7:0]       pump_ok_q;
  logic [7:0]       pump_en_q;
  logic [31:0]      pump_route_q;
  logic [63:0]      pump_trim_q;

  // Plane links
  logic [3:0]       op_valid;
  logic [31:0]      op_data;
  logic [3:0]       op_credit;
  logic [3:0]       op_ready;
  logic [3:0]       op_ready_q;
  logic [3:0]       st_busy;
  logic [3:0]       st_full;
  logic [3:0]       pump_req;
  logic [31:0]      pump_phase;
  logic [31:0]      pump_req_trim;
  logic [3:0]       pump_grant;
  logic [3:0]       pump_deny;
  logic [3:0]       cfg_valid;
  logic             cfg_we;
  logic [1:0]       cfg_sel;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_done;
  logic [3:0]       cfg_refused;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       chain_in [PLANES];
  logic [3:0]       chain_out [PLANES];

  // --------------------------------------------------------------------------
  // Core clock and reset
  // --------------------------------------------------------------------------

  seq_clkmux u_clkmux (
    .osc_fast   (osc_fast),
    .osc_lp     (osc_lp),
    .sel_lp     (osc_sel_lp),
    .rst_n      (rst_n),
    .clk_out    (mux_clk),
    .core_arst_n(core_arst_n),
    .lp_enabled (lp_enabled)
  );

  seq_ckmux2 u_core_testmux (
    .clk0(mux_clk),
    .clk1(scan_clk),
    .sel (test_mode),
    .clk (core_clk)
  );

  // The mux can let its reset output rise again while rst_n is low, when
  // rst_n falls just as a clock switch starts the new side. The release
  // therefore also waits for rst_n itself, and the reset still asserts
  // through the mux alone, once the clock has stopped.
  seq_rstsync #(.HOLD_RELEASE(1'b1)) u_core_rstsync (
    .clk       (core_clk),
    .arst_n    (core_arst_n),
    .release_n (rst_n),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n     (core_rst_n)
  );

  // The synchronizer output is the rate bit itself, so the time base follows
  // a switch within two core cycles of the restart.
  seq_sync #(.RESET_VALUE(1'b0)) u_sync_rate (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (lp_enabled),
    .q    (rate_lp)
  );

  seq_sync #(.RESET_VALUE(1'b0)) u_sync_sel_lp (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (osc_sel_lp),
    .q    (sel_lp_seen)
  );

  // --------------------------------------------------------------------------
  // dclk clock and reset
  // --------------------------------------------------------------------------

  seq_ckmux2 u_dclk_testmux (
    .clk0(dclk),
    .clk1(scan_clk),
    .sel (test_mode),
    .clk (io_clk)
  );

  seq_rstsync u_dclk_rstsync (
    .clk       (io_clk),
    .arst_n    (dclk_rst_n),
    .release_n (1'b1),
    .test_mode (test_mode),
    .test_rst_n(dclk_rst_n),
    .rst_n     (io_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  seq_regport u_regport (
    .dclk      (io_clk),
    .dclk_rst_n(io_rst_n),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .acc_start (acc_start),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_finish(acc_finish),
    .acc_take  (acc_take),
    .acc_rdata (acc_rdata)
  );

  seq_regfile u_regfile (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .acc_start   (acc_start),
    .acc_we      (acc_we),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_finish  (acc_finish),
    .acc_take    (acc_take),
    .acc_rdata   (acc_rdata),
    .rate_lp     (rate_lp),
    .sel_lp_seen (sel_lp_seen),
    .push_valid  (push_valid),
    .push_data   (push_data),
    .drop_pulse  (drop_pulse),
    .free_count  (free_count),
    .drop_count  (drop_count),
    .drop_clear  (drop_clear),
    .op_ready_q  (op_ready_q),
    .st_busy     (st_busy),
    .st_full     (st_full),
    .cfg_valid   (cfg_valid),
    .cfg_we      (cfg_we),
    .cfg_sel     (cfg_sel),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_refused (cfg_refused),
    .cfg_rdata   (cfg_rdata),
    .budget_we   (budget_we),
    .budget_wdata(budget_wdata),
    .budget      (budget),
    .total       (total),
    .ramp_running(ramp_running),
    .deny_pulse  (deny_pulse),
    .prof_req    (prof_req),
    .prof_we     (prof_we),
    .prof_addr   (prof_addr),
    .prof_wdata  (prof_wdata),
    .prof_done   (prof_done),
    .prof_write  (prof_write),
    .prof_rdata  (prof_rdata),
    .pump_en_q   (pump_en_q),
    .pump_ok_q   (pump_ok_q),
    .pump_ramp_q (pump_ramp_q)
  );

  // --------------------------------------------------------------------------
  // Operation queue and dispatcher
  // --------------------------------------------------------------------------

  seq_opq u_opq (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push_valid(push_valid),
    .push_data (push_data),
    .drop_pulse(drop_pulse),
    .ring_ready(ring_ready),
    .port_free (port_free),
    .pop_valid (pop_valid),
    .pop_ring  (pop_ring),
    .pop_data  (pop_data),
    .free_count(free_count),
    .drop_count(drop_count),
    .drop_clear(drop_clear)
  );

  seq_dispatch u_dispatch (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .ring_ready(ring_ready),
    .port_free (port_free),
    .pop_valid (pop_valid),
    .pop_ring  (pop_ring),
    .pop_data  (pop_data),
    .op_credit (op_credit),
    .op_ready  (op_ready),
    .op_valid  (op_valid),
    .op_data   (op_data),
    .op_ready_q(op_ready_q)
  );

  // --------------------------------------------------------------------------
  // Pump arbiter and pump pins
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pump_ramp_q <= '0;
      pump_ok_q   <= '0;
    end else begin
      pump_ramp_q <= pump_ramp;
      pump_ok_q   <= pump_ok;
    end
  end

  // Requests come straight from the planes' output flops to keep the
  // four-cycle grant latency.
  seq_pumparb u_pumparb (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .pin_rst_n    (rst_n),
    .rate_lp      (rate_lp),
    .req          (pump_req),
    .phase        (pump_phase),
    .trim         (pump_req_trim),
    .grant        (pump_grant),
    .deny         (pump_deny),
    .budget_we    (budget_we),
    .budget_wdata (budget_wdata),
    .budget       (budget),
    .total        (total),
    .ramp_running (ramp_running),
    .deny_pulse   (deny_pulse),
    .prof_req     (prof_req),
    .prof_we      (prof_we),
    .prof_addr    (prof_addr),
    .prof_wdata   (prof_wdata),
    .prof_done    (prof_done),
    .prof_write   (prof_write),
    .prof_rdata   (prof_rdata),
    .pump_ramp_q  (pump_ramp_q),
    .pump_en_q    (pump_en_q),
    .pump_route_q (pump_route_q),
    .pump_trim_q  (pump_trim_q)
  );

  // Safe pump outputs in test mode
  assign pump_en    = pump_en_q & {8{!test_mode}};
  assign pump_route = pump_route_q & {32{!test_mode}};
  assign pump_trim  = pump_trim_q & {64{!test_mode}};

  // --------------------------------------------------------------------------
  // Pass-through bus
  // --------------------------------------------------------------------------

  seq_buspipe u_buspipe (
    .clk     (io_clk),
    .rst_n   (io_rst_n),
    .in_data (bus_in_data),
    .in_ctl  (bus_in_ctl),
    .out_data(bus_out_data),
    .out_ctl (bus_out_ctl)
  );

  // --------------------------------------------------------------------------
  // Scan chains
  // --------------------------------------------------------------------------

  // Chains 0 to 3 run through the planes in order. The top's own chains are
  // stitched after placement.
  assign chain_in[0] = scan_in[3:0];
  assign chain_in[1] = chain_out[0];
  assign chain_in[2] = chain_out[1];
  assign chain_in[3] = chain_out[2];
  assign scan_out    = {4'd0, chain_out[3]};

  // --------------------------------------------------------------------------
  // Planes
  // --------------------------------------------------------------------------

  seq_plane u_plane0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rate_lp    (rate_lp),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain_in[0]),
    .scan_out   (chain_out[0]),
    .sense      (pl0_sense),
    .drive      (pl0_drive),
    .op_valid   (op_valid[0]),
    .op_data    (op_data),
    .op_credit  (op_credit[0]),
    .op_ready   (op_ready[0]),
    .st_busy    (st_busy[0]),
    .st_full    (st_full[0]),
    .pump_req   (pump_req[0]),
    .pump_phase (pump_phase[7:0]),
    .pump_trim  (pump_req_trim[7:0]),
    .pump_grant (pump_grant[0]),
    .pump_deny  (pump_deny[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_we     (cfg_we),
    .cfg_sel    (cfg_sel),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done[0]),
    .cfg_refused(cfg_refused[0]),
    .cfg_rdata  (cfg_rdata[0])
  );

  seq_plane u_plane1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rate_lp    (rate_lp),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain_in[1]),
    .scan_out   (chain_out[1]),
    .sense      (pl1_sense),
    .drive      (pl1_drive),
    .op_valid   (op_valid[1]),
    .op_data    (op_data),
    .op_credit  (op_credit[1]),
    .op_ready   (op_ready[1]),
    .st_busy    (st_busy[1]),
    .st_full    (st_full[1]),
    .pump_req   (pump_req[1]),
    .pump_phase (pump_phase[15:8]),
    .pump_trim  (pump_req_trim[15:8]),
    .pump_grant (pump_grant[1]),
    .pump_deny  (pump_deny[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_we     (cfg_we),
    .cfg_sel    (cfg_sel),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done[1]),
    .cfg_refused(cfg_refused[1]),
    .cfg_rdata  (cfg_rdata[1])
  );

  seq_plane u_plane2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rate_lp    (rate_lp),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain_in[2]),
    .scan_out   (chain_out[2]),
    .sense      (pl2_sense),
    .drive      (pl2_drive),
    .op_valid   (op_valid[2]),
    .op_data    (op_data),
    .op_credit  (op_credit[2]),
    .op_ready   (op_ready[2]),
    .st_busy    (st_busy[2]),
    .st_full    (st_full[2]),
    .pump_req   (pump_req[2]),
    .pump_phase (pump_phase[23:16]),
    .pump_trim  (pump_req_trim[23:16]),
    .pump_grant (pump_grant[2]),
    .pump_deny  (pump_deny[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_we     (cfg_we),
    .cfg_sel    (cfg_sel),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done[2]),
    .cfg_refused(cfg_refused[2]),
    .cfg_rdata  (cfg_rdata[2])
  );

  seq_plane u_plane3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rate_lp    (rate_lp),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain_in[3]),
    .scan_out   (chain_out[3]),
    .sense      (pl3_sense),
    .drive      (pl3_drive),
    .op_valid   (op_valid[3]),
    .op_data    (op_data),
    .op_credit  (op_credit[3]),
    .op_ready   (op_ready[3]),
    .st_busy    (st_busy[3]),
    .st_full    (st_full[3]),
    .pump_req   (pump_req[3]),
    .pump_phase (pump_phase[31:24]),
    .pump_trim  (pump_req_trim[31:24]),
    .pump_grant (pump_grant[3]),
    .pump_deny  (pump_deny[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_we     (cfg_we),
    .cfg_sel    (cfg_sel),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done[3]),
    .cfg_refused(cfg_refused[3]),
    .cfg_rdata  (cfg_rdata[3])
  );

endmodule
