// ============================================================================
// seq_plane.sv : plane partition, placed four times
// ============================================================================

module seq_plane
  import seq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rate_lp,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [511:0] sense,
  output logic [95:0]  drive,
  input  logic         op_valid,
  input  logic [31:0]  op_data,
  output logic         op_credit,
  output logic         op_ready,
  output logic         st_busy,
  output logic         st_full,
  output logic         pump_req,
  output logic [7:0]   pump_phase,
  output logic [7:0]   pump_trim,
  input  logic         pump_grant,
  input  logic         pump_deny,
  input  logic         cfg_valid,
  input  logic         cfg_we,
  input  logic [1:0]   cfg_sel,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic         cfg_refused,
  output logic [31:0]  cfg_rdata
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic plane_rst_n;

  seq_rstsync u_rstsync (
    .clk       (clk),
    .arst_n    (rst_n),
    .release_n (1'b1),
    .test_mode (test_mode),
    .test_rst_n(rst_n),
    .rst_n     (plane_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // ==========================================================================
  // Internal links
  // ==========================================================================

  logic                                rate_lp_q;
  logic                                op_pending;
  logic [1:0]                          op_kind;
  logic [19:0]                         op_row;
  logic                                result_write;
  logic [3:0]                          result_status;
  logic [7:0]                          result_loop;
  logic                                result_full;
  logic                                cfg_access;
  logic                                cfg_target;
  logic                                cfg_write;
  logic [7:0]                          cfg_address;
  logic [31:0]                         cfg_data;
  logic [31:0]                         microcode_q;
  logic [15:0]                         trim_q;
  logic [DRIVE_GROUPS-1:0]             drive_write;
  logic [15:0]                         drive_data;
  logic                                drive_clear;
  logic                                sense_mode;
  logic                                slice_strobe;
  logic                                pump_raise;
  logic                                pump_drop;
  logic [7:0]                          pump_phase_next;
  logic [7:0]                          pump_level;
  logic                                pump_request;
  logic                                pump_granted;
  logic                                pump_denied;
  logic                                fbc_clear;
  logic                                fbc_start;
  logic [15:0]                         fbc_limit;
  logic                                fbc_done;
  logic                                fbc_pass;
  logic                                sense_capture;
  logic [SLICE_BITS-1:0]               sense_q;
  logic [SECTORS-1:0][SECTOR_BITS-1:0] totals;

  // ==========================================================================
  // Units
  // ==========================================================================

  seq_plane_if u_if (
    .clk            (clk),
    .rst_n          (plane_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rate_lp        (rate_lp),
    .sense          (sense),
    .drive          (drive),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .op_credit      (op_credit),
    .op_ready       (op_ready),
    .st_busy        (st_busy),
    .st_full        (st_full),
    .pump_req       (pump_req),
    .pump_phase     (pump_phase),
    .pump_trim      (pump_trim),
    .pump_grant     (pump_grant),
    .pump_deny      (pump_deny),
    .cfg_valid      (cfg_valid),
    .cfg_we         (cfg_we),
    .cfg_sel        (cfg_sel),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_refused    (cfg_refused),
    .cfg_rdata      (cfg_rdata),
    .rate_lp_q      (rate_lp_q),
    .op_pending     (op_pending),
    .op_kind        (op_kind),
    .op_row         (op_row),
    .result_write   (result_write),
    .result_status  (result_status),
    .result_loop    (result_loop),
    .result_full    (result_full),
    .cfg_access     (cfg_access),
    .cfg_target     (cfg_target),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_data       (cfg_data),
    .microcode_q    (microcode_q),
    .trim_q         (trim_q),
    .drive_write    (drive_write),
    .drive_data     (drive_data),
    .drive_clear    (drive_clear),
    .sense_mode     (sense_mode),
    .slice_strobe   (slice_strobe),
    .pump_raise     (pump_raise),
    .pump_drop      (pump_drop),
    .pump_phase_next(pump_phase_next),
    .pump_level     (pump_level),
    .pump_request   (pump_request),
    .pump_granted   (pump_granted),
    .pump_denied    (pump_denied),
    .sense_capture  (sense_capture),
    .sense_q        (sense_q),
    .totals         (totals)
  );

  seq_engine u_engine (
    .clk          (clk),
    .rst_n        (plane_rst_n),
    .scan_en      (scan_en),
    .rate_lp      (rate_lp_q),
    .op_pending   (op_pending),
    .op_kind      (op_kind),
    .op_row       (op_row),
    .result_full  (result_full),
    .result_write (result_write),
    .result_status(result_status),
    .result_loop  (result_loop),
    .cfg_access   (cfg_access),
    .cfg_target   (cfg_target),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_data),
    .microcode_q  (microcode_q),
    .trim_q       (trim_q),
    .drive_write  (drive_write),
    .drive_data   (drive_data),
    .drive_clear  (drive_clear),
    .sense_mode   (sense_mode),
    .slice_strobe (slice_strobe),
    .pump_request (pump_request),
    .pump_granted (pump_granted),
    .pump_denied  (pump_denied),
    .pump_raise   (pump_raise),
    .pump_drop    (pump_drop),
    .pump_phase   (pump_phase_next),
    .pump_level   (pump_level),
    .fbc_clear    (fbc_clear),
    .fbc_start    (fbc_start),
    .fbc_limit    (fbc_limit),
    .fbc_done     (fbc_done),
    .fbc_pass     (fbc_pass)
  );

  seq_fbc u_fbc (
    .clk    (clk),
    .rst_n  (plane_rst_n),
    .scan_en(scan_en),
    .clear  (fbc_clear),
    .start  (fbc_start),
    .limit  (fbc_limit),
    .strobe (slice_strobe),
    .capture(sense_capture),
    .sense_q(sense_q),
    .done   (fbc_done),
    .pass   (fbc_pass),
    .totals (totals)
  );

endmodule
