// ============================================================================
// seq_fbc.sv : fail-bit counter with sector totals
// ============================================================================

module seq_fbc
  import seq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                clear,
  input  logic                                start,
  input  logic [15:0]                         limit,
  input  logic                                strobe,
  output logic                                capture,
  input  logic [SLICE_BITS-1:0]               sense_q,

  output logic                                done,
  output logic                                pass,
  output logic [SECTORS-1:0][SECTOR_BITS-1:0] totals
);

  localparam int PASSES           = SLICE_BITS / (FBC_LANES * LANE_BITS);
  localparam int PASS_WIDTH       = FBC_LANES * LANE_BITS;
  localparam int GROUP_BITS       = 16;
  localparam int GROUPS           = LANE_BITS / GROUP_BITS;
  localparam int GROUP_COUNT_BITS = $clog2(GROUP_BITS + 1);
  localparam int LANE_COUNT_BITS  = $clog2(LANE_BITS + 1);
  localparam int PASS_COUNT_BITS  = $clog2(PASS_WIDTH + 1);
  localparam int TREE_LEVELS      = $clog2(FBC_LANES);
  localparam int UNITS            = SLICES_PER_PAGE * PASSES;
  localparam int UNIT_BITS        = $clog2(UNITS);
  localparam int SECTOR_INDEX     = $clog2(SECTORS);
  localparam int OFFSET_BITS      = UNIT_BITS - SECTOR_INDEX;

  // ==========================================================================
  // Strobe to capture
  // ==========================================================================

  // The engine's strobe is at the pin one cycle later, and the array presents
  // the slice two cycles after that. The sense flops take it at the end of
  // that cycle and hold it for every pass.
  logic [2:0]        strobe_delay_q;
  logic [PASSES-1:0] pass_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay_q <= '0;
    end else begin
      strobe_delay_q <= {strobe_delay_q[1:0], strobe};
    end
  end

  assign capture = strobe_delay_q[2];

  // ==========================================================================
  // Lane popcount
  // ==========================================================================

  function automatic logic [GROUP_COUNT_BITS-1:0] popcount16(input logic [GROUP_BITS-1:0] bits);
    logic [7:0][1:0] level1;
    logic [3:0][2:0] level2;
    logic [1:0][3:0] level3;
    for (int i = 0; i < 8; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    return {1'b0, level3[0]} + {1'b0, level3[1]};
  endfunction

  logic [FBC_LANES-1:0][LANE_BITS-1:0] lane_data;

  if (PASSES == 1) begin : g_one_pass
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_valid_q <= 1'b0;
      end else begin
        pass_valid_q <= capture;
      end
    end

    assign lane_data = sense_q;
  end else begin : g_passes
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass_valid_q <= '0;
      end else begin
        pass_valid_q <= {pass_valid_q[PASSES-2:0], capture};
      end
    end

    always_comb begin
      lane_data = '0;
      for (int p = 0; p < PASSES; p++) begin
        if (pass_valid_q[p]) begin
          lane_data = sense_q[p*PASS_WIDTH +: PASS_WIDTH];
        end
      end
    end
  end

  logic [FBC_LANES-1:0][GROUPS-1:0][GROUP_COUNT_BITS-1:0] group_count_q;
  logic [FBC_LANES-1:0][LANE_COUNT_BITS-1:0]              lane_count_q;
  logic [PASS_COUNT_BITS-1:0]                             pass_count_q;
  logic                                                   valid1_q;
  logic                                                   valid2_q;
  logic                                                   valid3_q;

  // Stages 1 to 3 load only for a pass in flight. Their clocks are gated by
  // the valid bit that travels beside the data, so an idle counter draws no
  // clock power. What they hold between passes is never read.
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  seq_clkgate u_stage1_gate (
    .clk    (clk),
    .en     (|pass_valid_q),
    .scan_en(scan_en),
    .gclk   (stage1_clk)
  );

  seq_clkgate u_stage2_gate (
    .clk    (clk),
    .en     (valid1_q),
    .scan_en(scan_en),
    .gclk   (stage2_clk)
  );

  seq_clkgate u_stage3_gate (
    .clk    (clk),
    .en     (valid2_q),
    .scan_en(scan_en),
    .gclk   (stage3_clk)
  );

  // Stage 1: 16-bit groups
  always_ff @(posedge stage1_clk) begin
    for (int l = 0; l < FBC_LANES; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_count_q[l][g] <= popcount16(lane_data[l][g*GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  // Stage 2: lane sums
  always_ff @(posedge stage2_clk) begin
    for (int l = 0; l < FBC_LANES; l++) begin
      lane_count_q[l] <= (LANE_COUNT_BITS'(group_count_q[l][0]) + LANE_COUNT_BITS'(group_count_q[l][1]))
                       + (LANE_COUNT_BITS'(group_count_q[l][2]) + LANE_COUNT_BITS'(group_count_q[l][3]));
    end
  end

  // Stage 3: sum over the lanes
  logic [TREE_LEVELS:0][FBC_LANES-1:0][PASS_COUNT_BITS-1:0] lane_tree;

  always_comb begin
    lane_tree = '0;
    for (int l = 0; l < FBC_LANES; l++) begin
      lane_tree[0][l] = PASS_COUNT_BITS'(lane_count_q[l]);
    end
    for (int level = 0; level < TREE_LEVELS; level++) begin
      for (int i = 0; i < (FBC_LANES >> (level + 1)); i++) begin
        lane_tree[level+1][i] = lane_tree[level][2*i] + lane_tree[level][2*i+1];
      end
    end
  end

  always_ff @(posedge stage3_clk) begin
    pass_count_q <= lane_tree[TREE_LEVELS][0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
    end else begin
      valid1_q <= |pass_valid_q;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
    end
  end

  // ==========================================================================
  // Sector accumulate
  // ==========================================================================

  logic                    start_q;
  logic                    reset_q;
  logic [UNIT_BITS-1:0]    unit_q;
  logic [SECTOR_BITS-1:0]  accumulator_q;
  logic [SECTOR_INDEX-1:0] sector_q;
  logic                    sector_done_q;
  logic                    first_unit_q;
  logic                    last_unit;

  assign last_unit = (unit_q[OFFSET_BITS-1:0] == '1);

  // Clear and start reach the counter and the totals one cycle late, to keep
  // the engine's decode off their wide fan-out. The first count of a page
  // arrives eight cycles after start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      reset_q <= 1'b0;
    end else begin
      start_q <= start;
      reset_q <= clear | start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_done_q <= 1'b0;
    end else begin
      sector_done_q <= valid3_q && last_unit;
    end
  end

  // The unit count and the accumulator move only at a start or a count, so
  // their clock runs for those cycles alone. Like every gate in front of
  // registers with a reset, it stays open while the reset is asserted, so
  // that they see clock edges in reset as the free-running registers do
  // (a simulation that starts with the reset already low gives them no
  // reset edge).
  logic accumulate_clk;

  seq_clkgate u_accumulate_gate (
    .clk    (clk),
    .en     (start_q | valid3_q | ~rst_n),
    .scan_en(scan_en),
    .gclk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_q        <= '0;
      first_unit_q  <= 1'b1;
      accumulator_q <= '0;
      sector_q      <= '0;
    end else if (start_q) begin
      unit_q       <= '0;
      first_unit_q <= 1'b1;
    end else begin
      unit_q        <= unit_q + UNIT_BITS'(1);
      first_unit_q  <= last_unit;
      sector_q      <= unit_q[UNIT_BITS-1 -: SECTOR_INDEX];
      accumulator_q <= (first_unit_q ? '0 : accumulator_q) + SECTOR_BITS'(pass_count_q);
    end
  end

  // ==========================================================================
  // Sector totals and verdict
  // ==========================================================================

  logic [15:0]              limit_q;
  logic                     over_q;
  logic                     done_q;
  logic [SECTORS-1:0]       total_load;
  logic [SECTORS-1:0]       total_clk;
  logic [SECTOR_BITS-1:0]   total_value;

  assign total_value = reset_q ? '0 : accumulator_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_q <= '0;
      over_q  <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      done_q <= sector_done_q && (sector_q == SECTOR_INDEX'(SECTORS - 1));
      if (start) begin
        limit_q <= limit;
      end
      if (reset_q) begin
        over_q <= 1'b0;
      end else if (sector_done_q && ({2'b00, accumulator_q} > limit_q)) begin
        over_q <= 1'b1;
      end
    end
  end

  for (genvar s = 0; s < SECTORS; s++) begin : g_total
    assign total_load[s] = reset_q | (sector_done_q && (sector_q == SECTOR_INDEX'(s)));

    seq_clkgate u_gate (
      .clk    (clk),
      .en     (total_load[s]),
      .scan_en(scan_en),
      .gclk   (total_clk[s])
    );

    logic [SECTOR_BITS-1:0] total_q;

    always_ff @(posedge total_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        total_q <= '0;
      end else begin
        total_q <= total_value;
      end
    end

    assign totals[s] = total_q;
  end

  assign done = done_q;
  assign pass = ~over_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_first_unit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    first_unit_q == (unit_q[OFFSET_BITS-1:0] == '0));

  a_start_when_drained: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> !(|strobe_delay_q) && !(|pass_valid_q) && !valid1_q && !valid2_q && !valid3_q && !sector_done_q);

endmodule
