// ============================================================================
// seq_engine.sv : microcoded operation engine of one plane
// ============================================================================

module seq_engine
  import seq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    rate_lp,

  input  logic                    op_pending,
  input  logic [1:0]              op_kind,
  input  logic [19:0]             op_row,
  input  logic                    result_full,
  output logic                    result_write,
  output logic [3:0]              result_status,
  output logic [7:0]              result_loop,

  input  logic                    cfg_access,
  input  logic                    cfg_target,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_address,
  input  logic [31:0]             cfg_data,
  output logic [31:0]             microcode_q,
  output logic [15:0]             trim_q,

  output logic [DRIVE_GROUPS-1:0] drive_write,
  output logic [15:0]             drive_data,
  output logic                    drive_clear,
  output logic                    sense_mode,
  output logic                    slice_strobe,

  input  logic                    pump_request,
  input  logic                    pump_granted,
  input  logic                    pump_denied,
  output logic                    pump_raise,
  output logic                    pump_drop,
  output logic [7:0]              pump_phase,
  output logic [7:0]              pump_level,

  output logic                    fbc_clear,
  output logic                    fbc_start,
  output logic [15:0]             fbc_limit,
  input  logic                    fbc_done,
  input  logic                    fbc_pass
);

  // ==========================================================================
  // Opcodes, conditions and states
  // ==========================================================================

  localparam logic [3:0] OP_NOP   = 4'd0;
  localparam logic [3:0] OP_DRV   = 4'd1;
  localparam logic [3:0] OP_DRVT  = 4'd2;
  localparam logic [3:0] OP_WAIT  = 4'd3;
  localparam logic [3:0] OP_PUMP  = 4'd4;
  localparam logic [3:0] OP_PREL  = 4'd5;
  localparam logic [3:0] OP_SENSE = 4'd6;
  localparam logic [3:0] OP_LOOP  = 4'd7;
  localparam logic [3:0] OP_JMP   = 4'd8;
  localparam logic [3:0] OP_END   = 4'd9;
  localparam logic [3:0] OP_ADDR  = 4'd10;

  localparam logic [3:0] JMP_ALWAYS    = 4'd0;
  localparam logic [3:0] JMP_PASS      = 4'd1;
  localparam logic [3:0] JMP_FAIL      = 4'd2;
  localparam logic [3:0] JMP_LOOP_LOW  = 4'd3;
  localparam logic [3:0] JMP_LOOP_HIGH = 4'd4;

  localparam logic [3:0] STATUS_PASS   = 4'd0;
  localparam logic [3:0] STATUS_FAIL   = 4'd1;
  localparam logic [3:0] STATUS_DENIED = 4'd2;
  localparam logic [3:0] STATUS_BAD    = 4'd3;

  localparam int PASSES    = SLICE_BITS / (FBC_LANES * LANE_BITS);
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;

  typedef enum logic [3:0] {
    S_IDLE,
    S_EXEC,
    S_OPERAND,
    S_WAIT_SETUP,
    S_WAIT_RUN,
    S_PUMP_RELEASE,
    S_PUMP_WAIT,
    S_SENSE_RUN,
    S_SENSE_WAIT,
    S_END_RELEASE,
    S_END_HOLD
  } state_t;

  typedef enum logic {
    AFTER_STEP,
    AFTER_RAISE
  } after_release_t;

  state_t         state_q;
  state_t         state_d;
  after_release_t after_release_q;
  after_release_t after_release_d;

  // ==========================================================================
  // Microcode and trim SRAMs
  // ==========================================================================

  logic        fetch_issue;
  logic [7:0]  fetch_address;
  logic        trim_issue;
  logic [7:0]  trim_address;
  logic        microcode_cfg;
  logic        trim_cfg;

  logic        microcode_enable_q;
  logic        microcode_write_q;
  logic [7:0]  microcode_address_q;
  logic [31:0] microcode_wdata_q;
  logic [31:0] microcode_rdata;
  logic        trim_enable_q;
  logic        trim_write_q;
  logic [7:0]  trim_address_q;
  logic [15:0] trim_wdata_q;
  logic [15:0] trim_rdata;

  assign microcode_cfg = cfg_access & ~cfg_target;
  assign trim_cfg      = cfg_access & cfg_target;

  // SRAM input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      microcode_enable_q  <= 1'b0;
      microcode_write_q   <= 1'b0;
      microcode_address_q <= '0;
      trim_enable_q       <= 1'b0;
      trim_write_q        <= 1'b0;
      trim_address_q      <= '0;
    end else begin
      microcode_enable_q <= microcode_cfg | fetch_issue;
      microcode_write_q  <= microcode_cfg & cfg_write;
      trim_enable_q      <= trim_cfg | trim_issue;
      trim_write_q       <= trim_cfg & cfg_write;
      if (microcode_cfg) begin
        microcode_address_q <= cfg_address;
      end else if (fetch_issue) begin
        microcode_address_q <= fetch_address;
      end
      if (trim_cfg) begin
        trim_address_q <= cfg_address;
      end else if (trim_issue) begin
        trim_address_q <= trim_address;
      end
    end
  end

  // Write data registers, clocked only for a configuration write. The
  // gates of the engine stay open in reset, so that the registers behind
  // them see clock edges there.
  logic microcode_wdata_clk;
  logic trim_wdata_clk;

  seq_clkgate u_microcode_wdata_gate (
    .clk    (clk),
    .en     ((microcode_cfg & cfg_write) | ~rst_n),
    .scan_en(scan_en),
    .gclk   (microcode_wdata_clk)
  );

  seq_clkgate u_trim_wdata_gate (
    .clk    (clk),
    .en     ((trim_cfg & cfg_write) | ~rst_n),
    .scan_en(scan_en),
    .gclk   (trim_wdata_clk)
  );

  always_ff @(posedge microcode_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      microcode_wdata_q <= '0;
    end else begin
      microcode_wdata_q <= cfg_data;
    end
  end

  always_ff @(posedge trim_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      trim_wdata_q <= '0;
    end else begin
      trim_wdata_q <= cfg_data[15:0];
    end
  end

  seq_sram_256x32 u_microcode (
    .clk  (clk),
    .ce   (microcode_enable_q),
    .we   (microcode_write_q),
    .addr (microcode_address_q),
    .wdata(microcode_wdata_q),
    .rdata(microcode_rdata)
  );

  seq_sram_256x16 u_trim (
    .clk  (clk),
    .ce   (trim_enable_q),
    .we   (trim_write_q),
    .addr (trim_address_q),
    .wdata(trim_wdata_q),
    .rdata(trim_rdata)
  );

  // SRAM output registers, loaded every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      microcode_q <= '0;
      trim_q      <= '0;
    end else begin
      microcode_q <= microcode_rdata;
      trim_q      <= trim_rdata;
    end
  end

  // ==========================================================================
  // Fetch tracking
  // ==========================================================================

  logic       fetch_stage1_q;
  logic       fetch_stage2_q;
  logic       instr_valid_q;
  logic [7:0] pc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage1_q <= 1'b0;
      fetch_stage2_q <= 1'b0;
      instr_valid_q  <= 1'b0;
      pc_q           <= '0;
    end else begin
      fetch_stage1_q <= fetch_issue;
      fetch_stage2_q <= fetch_stage1_q;
      if (fetch_issue) begin
        instr_valid_q <= 1'b0;
        pc_q          <= fetch_address;
      end else if (fetch_stage2_q) begin
        instr_valid_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Instruction fields
  // ==========================================================================

  logic [3:0]  opcode;
  logic [2:0]  group;
  logic [3:0]  condition;
  logic [3:0]  shift;
  logic [7:0]  phase;
  logic [7:0]  target;
  logic [15:0] immediate;
  logic        operand_pair;
  logic [7:0]  operand_address;
  logic        needs_operand;

  assign opcode    = microcode_q[31:28];
  assign condition = microcode_q[27:24];
  assign group     = microcode_q[26:24];
  assign shift     = microcode_q[23:20];
  assign phase     = microcode_q[23:16];
  assign immediate = microcode_q[15:0];
  assign target    = microcode_q[7:0];

  assign operand_pair    = microcode_q[8] & ((opcode == OP_DRVT) | (opcode == OP_PUMP));
  assign operand_address = (opcode == OP_JMP) ? microcode_q[15:8] : microcode_q[7:0];
  assign needs_operand   = (opcode == OP_DRVT)
                         | (opcode == OP_PUMP)
                         | (opcode == OP_SENSE)
                         | ((opcode == OP_WAIT) & microcode_q[27])
                         | ((opcode == OP_JMP) & ((condition == JMP_LOOP_LOW) | (condition == JMP_LOOP_HIGH)));

  // ==========================================================================
  // Trim operands
  // ==========================================================================

  logic [15:0]      base_q;
  logic [15:0]      trim_word;
  logic [7:0][23:0] product_row;
  logic [5:0][23:0] tree_sum;
  logic [5:0][23:0] tree_carry;
  logic [23:0]      product_sum_q;
  logic [23:0]      product_carry_q;
  logic [23:0]      base_sum;
  logic [23:0]      base_carry;
  logic [8:0]       low_sum;
  logic [8:0]       middle_sum;
  logic [8:0]       middle_sum_plus;
  logic [7:0]       high_sum;
  logic [7:0]       high_sum_plus;
  logic [7:0]       level_low_q;
  logic             level_low_carry_q;
  logic [8:0]       level_middle_q;
  logic [8:0]       level_middle_plus_q;
  logic [7:0]       level_high_q;
  logic [7:0]       level_high_plus_q;
  logic [8:0]       level_middle;
  logic [7:0]       level_high;
  logic [23:0]      level_sum;
  logic [15:0]      level16;
  logic [7:0]       level8;
  logic [7:0]       loop_q;
  logic             operand_go;
  logic [3:0]       operand_stage_q;
  logic             operand_started_q;
  logic             operand_ready_q;
  logic             base_arrival;
  logic             operand_pump_q;
  logic             operand_pair_q;

  // The first trim word arrives in trim_q three cycles after its issue, and
  // the second one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_stage_q   <= '0;
      operand_started_q <= 1'b0;
      operand_ready_q   <= 1'b0;
    end else begin
      operand_stage_q <= {operand_stage_q[2:0], operand_go};
      if (fetch_issue) begin
        operand_started_q <= 1'b0;
        operand_ready_q   <= 1'b0;
      end else if (operand_go) begin
        operand_started_q <= 1'b1;
        operand_ready_q   <= 1'b0;
      end else if ((operand_stage_q[2] && !operand_pair) || operand_stage_q[3]) begin
        operand_ready_q <= 1'b1;
      end
    end
  end

  // A pair reads its step (word A+1) ahead of its base (word A), so that the
  // loop x step product has a cycle of its own before the base arrives
  always_comb begin
    trim_issue   = operand_go || (operand_stage_q[0] && operand_pair);
    trim_address = (operand_pair && !operand_stage_q[0]) ? operand_address + 8'd1 : operand_address;
  end

  // Operand decode one cycle behind microcode_q, which holds still from
  // the decode of an instruction to its execution
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_pump_q <= 1'b0;
      operand_pair_q <= 1'b0;
    end else begin
      operand_pump_q <= (opcode == OP_PUMP);
      operand_pair_q <= operand_pair;
    end
  end

  // PUMP uses the low byte of both trim words
  assign trim_word    = operand_pump_q ? {8'h00, trim_q[7:0]} : trim_q;
  assign base_arrival = operand_pair_q ? operand_stage_q[3] : operand_stage_q[2];

  // Carry-save adder of three rows
  function automatic logic [47:0] carry_save(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum;
    logic [23:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Base + loop x step is kept in carry-save form until the base arrives.
  // Its carries are then resolved in three bytes, the upper two both with
  // and without a carry from below, and the execute cycle picks them.
  // Synthesis builds any adder as slowly as the clock allows, so only short
  // carry chains keep the margin that layout needs. Carries out of bit 23
  // are dropped, which is exact because the total fits in 24 bits.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      product_row[i] = loop_q[i] ? ({8'd0, trim_word} << i) : 24'd0;
    end
    {tree_carry[0], tree_sum[0]} = carry_save(product_row[0], product_row[1], product_row[2]);
    {tree_carry[1], tree_sum[1]} = carry_save(product_row[3], product_row[4], product_row[5]);
    {tree_carry[2], tree_sum[2]} = carry_save(tree_sum[0], tree_carry[0], tree_sum[1]);
    {tree_carry[3], tree_sum[3]} = carry_save(tree_carry[1], product_row[6], product_row[7]);
    {tree_carry[4], tree_sum[4]} = carry_save(tree_sum[2], tree_carry[2], tree_sum[3]);
    {tree_carry[5], tree_sum[5]} = carry_save(tree_sum[4], tree_carry[4], tree_carry[3]);
  end

  assign {base_carry, base_sum} = carry_save(product_sum_q, product_carry_q, {8'd0, trim_word});
  assign low_sum                = {1'b0, base_sum[7:0]} + {1'b0, base_carry[7:0]};
  assign middle_sum             = {1'b0, base_sum[15:8]} + {1'b0, base_carry[15:8]};
  assign middle_sum_plus        = {1'b0, base_sum[15:8]} + {1'b0, base_carry[15:8]} + 9'd1;
  assign high_sum               = base_sum[23:16] + base_carry[23:16];
  assign high_sum_plus          = base_sum[23:16] + base_carry[23:16] + 8'd1;

  // The product and the level are clocked only in the operand cycles that
  // load them
  logic product_clk;
  logic level_clk;

  seq_clkgate u_product_gate (
    .clk    (clk),
    .en     (operand_stage_q[1] | (operand_stage_q[2] & operand_pair_q) | ~rst_n),
    .scan_en(scan_en),
    .gclk   (product_clk)
  );

  seq_clkgate u_level_gate (
    .clk    (clk),
    .en     (base_arrival | ~rst_n),
    .scan_en(scan_en),
    .gclk   (level_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum_q   <= '0;
      product_carry_q <= '0;
    end else if (operand_stage_q[1]) begin
      product_sum_q   <= '0;
      product_carry_q <= '0;
    end else begin
      product_sum_q   <= tree_sum[5];
      product_carry_q <= tree_carry[5];
    end
  end

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q              <= '0;
      level_low_q         <= '0;
      level_low_carry_q   <= 1'b0;
      level_middle_q      <= '0;
      level_middle_plus_q <= '0;
      level_high_q        <= '0;
      level_high_plus_q   <= '0;
    end else begin
      base_q              <= trim_q;
      level_low_q         <= low_sum[7:0];
      level_low_carry_q   <= low_sum[8];
      level_middle_q      <= middle_sum;
      level_middle_plus_q <= middle_sum_plus;
      level_high_q        <= high_sum;
      level_high_plus_q   <= high_sum_plus;
    end
  end

  assign level_middle = level_low_carry_q ? level_middle_plus_q : level_middle_q;
  assign level_high   = level_middle[8] ? level_high_plus_q : level_high_q;
  assign level_sum    = {level_high, level_middle[7:0], level_low_q};

  // Sums of DRVT and PUMP saturate at all ones
  assign level16 = (|level_sum[23:16]) ? 16'hFFFF : level_sum[15:0];
  assign level8  = (|level_sum[23:8]) ? 8'hFF : level_sum[7:0];

  assign fbc_limit = base_q;

  // ==========================================================================
  // Time base
  // ==========================================================================

  logic [7:0]  tick;
  logic [12:0] elapsed_q;
  logic [13:0] elapsed_sum;
  logic        elapsed_clear;
  logic [33:0] wait_target_d;
  logic [33:0] wait_target_q;
  logic [15:0] setup_low;
  logic [15:0] run_low;
  logic [14:0] remaining_low_q;
  logic [18:0] remaining_high_q;
  logic        remaining_borrow_q;
  logic        remaining_negative_q;
  logic        high_zero;
  logic        wait_done;

  // Every count is in eighths of a tick, so that both rates are exact
  assign tick        = rate_lp ? 8'(EIGHTHS_LP) : 8'(EIGHTHS_FAST);
  assign elapsed_sum = {1'b0, elapsed_q} + {6'd0, tick};

  // WAIT counts from the end of the previous instruction, so that its own
  // fetch is part of the waited time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed_q <= '0;
    end else if (elapsed_clear) begin
      elapsed_q <= '0;
    end else if (elapsed_sum[13]) begin
      elapsed_q <= '1;
    end else begin
      elapsed_q <= elapsed_sum[12:0];
    end
  end

  assign wait_target_d = (microcode_q[27] ? {18'd0, base_q} : {18'd0, immediate}) << (shift + 5'(EIGHTHS_SHIFT));

  // The remaining count is 32768 x (remaining_high_q - remaining_borrow_q)
  // + remaining_low_q. A borrow out of the low part reaches the high part
  // one cycle late, so that no carry runs through all 34 bits in one cycle.
  assign setup_low = {1'b0, wait_target_q[14:0]} - {3'd0, elapsed_q} - {8'd0, tick};
  assign run_low   = {1'b0, remaining_low_q} - {8'd0, tick};
  assign high_zero = remaining_borrow_q ? (remaining_high_q == 19'd1) : (remaining_high_q == '0);

  // The remaining count is checked against the coming cycle's ticks, so that
  // the instruction after the WAIT acts at the edge where the count is reached
  assign wait_done = remaining_negative_q | (high_zero && (remaining_low_q <= {7'd0, tick}));

  // The target is taken every cycle and read only in S_WAIT_SETUP, which
  // always follows the WAIT's own execute cycle. A load enable would put the
  // wait_done decision in front of all 34 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_target_q        <= '0;
      remaining_low_q      <= '0;
      remaining_high_q     <= '0;
      remaining_borrow_q   <= 1'b0;
      remaining_negative_q <= 1'b0;
    end else begin
      wait_target_q <= wait_target_d;
      if (state_q == S_WAIT_SETUP) begin
        remaining_low_q      <= setup_low[14:0];
        remaining_high_q     <= wait_target_q[33:15];
        remaining_borrow_q   <= setup_low[15];
        remaining_negative_q <= setup_low[15] && (wait_target_q[33:15] == '0);
      end else if ((state_q == S_WAIT_RUN) && !wait_done) begin
        remaining_low_q    <= run_low[14:0];
        remaining_high_q   <= remaining_high_q - {18'd0, remaining_borrow_q};
        remaining_borrow_q <= run_low[15];
      end
    end
  end

  // ==========================================================================
  // Sense sequencing
  // ==========================================================================

  logic [7:0]           slice_q;
  logic [PASS_BITS-1:0] slice_pass_q;
  logic                 last_slice;
  logic                 last_pass;

  assign last_slice   = (slice_q == 8'(SLICES_PER_PAGE - 1));
  assign last_pass    = (slice_pass_q == PASS_BITS'(PASSES - 1));
  assign slice_strobe = (state_q == S_SENSE_RUN) && (slice_pass_q == '0);
  assign sense_mode   = (state_q == S_SENSE_RUN) || (state_q == S_SENSE_WAIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_q <= '0;
    end else if (state_q != S_SENSE_RUN) begin
      slice_q <= '0;
    end else if (last_pass) begin
      slice_q <= slice_q + 8'd1;
    end
  end

  // With fewer lanes a slice is counted over several cycles, and only the
  // first of them carries a strobe
  if (PASSES > 1) begin : g_slice_pass
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_pass_q <= '0;
      end else if ((state_q != S_SENSE_RUN) || last_pass) begin
        slice_pass_q <= '0;
      end else begin
        slice_pass_q <= slice_pass_q + PASS_BITS'(1);
      end
    end
  end else begin : g_single_pass
    assign slice_pass_q = '0;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        wait_release;
  logic        exec_plain;
  logic        exec_operand;
  logic        jump_taken;
  logic        op_begin;
  logic        end_operation;
  logic [3:0]  end_status;
  logic        drive_enable;
  logic        loop_update;
  logic        pass_update;
  logic        pass_flag_q;
  logic        sense_ran_q;
  logic [7:0]  level_q;
  logic        load_level;
  logic [3:0]  status_q;
  logic [15:0] row_field;

  // The instruction prefetched behind a WAIT runs in the cycle in which the
  // count is reached. Its trim operands are read while the WAIT runs.
  assign wait_release = (state_q == S_WAIT_RUN) && wait_done && instr_valid_q;
  assign exec_plain   = instr_valid_q && ((state_q == S_EXEC) || (wait_release && !needs_operand));
  assign exec_operand = operand_ready_q && ((state_q == S_OPERAND) || (wait_release && needs_operand));

  always_comb begin
    unique case (condition)
      JMP_ALWAYS:    jump_taken = 1'b1;
      JMP_PASS:      jump_taken = pass_flag_q;
      JMP_FAIL:      jump_taken = ~pass_flag_q;
      JMP_LOOP_LOW:  jump_taken = (loop_q < base_q[7:0]);
      JMP_LOOP_HIGH: jump_taken = (loop_q >= base_q[7:0]);
      default:       jump_taken = 1'b0;
    endcase
  end

  assign row_field = microcode_q[8] ? {12'd0, op_row[19:16]} : op_row[15:0];

  always_comb begin
    state_d          = state_q;
    after_release_d  = after_release_q;
    fetch_issue      = 1'b0;
    fetch_address    = jump_taken ? target : pc_q + 8'd1;
    operand_go       = 1'b0;
    load_level       = 1'b0;
    elapsed_clear    = wait_release;
    op_begin         = 1'b0;
    end_operation    = 1'b0;
    end_status       = STATUS_BAD;
    drive_enable     = 1'b0;
    loop_update      = 1'b0;
    pass_update      = 1'b0;
    pump_raise       = 1'b0;
    pump_drop        = 1'b0;
    fbc_start        = 1'b0;
    result_write     = 1'b0;

    // States
    unique case (state_q)
      S_IDLE: begin
        if (op_pending) begin
          op_begin      = 1'b1;
          elapsed_clear = 1'b1;
          fetch_issue   = 1'b1;
          fetch_address = {6'd0, op_kind};
          state_d       = S_EXEC;
        end
      end

      S_EXEC, S_OPERAND: begin
      end

      S_WAIT_SETUP: begin
        state_d = S_WAIT_RUN;
      end

      S_WAIT_RUN: begin
        if (instr_valid_q && needs_operand && !operand_started_q) begin
          operand_go = 1'b1;
        end
        if (wait_release && needs_operand && !operand_ready_q) begin
          state_d = S_OPERAND;
        end
      end

      // A held pump is released before a new request is raised, and a new
      // request waits until both answers are low
      S_PUMP_RELEASE: begin
        pump_drop = pump_request;
        if (!pump_request && !pump_granted && !pump_denied) begin
          if (after_release_q == AFTER_RAISE) begin
            pump_raise = 1'b1;
            state_d    = S_PUMP_WAIT;
          end else begin
            fetch_issue   = 1'b1;
            fetch_address = pc_q + 8'd1;
            elapsed_clear = 1'b1;
            state_d       = S_EXEC;
          end
        end
      end

      S_PUMP_WAIT: begin
        if (pump_granted) begin
          fetch_issue   = 1'b1;
          fetch_address = pc_q + 8'd1;
          elapsed_clear = 1'b1;
          state_d       = S_EXEC;
        end else if (pump_denied) begin
          end_operation = 1'b1;
          end_status    = STATUS_DENIED;
        end
      end

      S_SENSE_RUN: begin
        if (last_slice && last_pass) begin
          state_d = S_SENSE_WAIT;
        end
      end

      S_SENSE_WAIT: begin
        if (fbc_done) begin
          pass_update   = 1'b1;
          fetch_issue   = 1'b1;
          fetch_address = pc_q + 8'd1;
          elapsed_clear = 1'b1;
          state_d       = S_EXEC;
        end
      end

      S_END_RELEASE: begin
        pump_drop = pump_request;
        if (!pump_request && !pump_granted && !pump_denied) begin
          state_d = S_END_HOLD;
        end
      end

      S_END_HOLD: begin
        if (!result_full) begin
          result_write = 1'b1;
          state_d      = S_IDLE;
        end
      end
    endcase

    // Instructions without trim operands, and the start of the others
    if (exec_plain) begin
      unique case (opcode)
        OP_NOP, OP_DRV, OP_ADDR, OP_LOOP: begin
          drive_enable  = (opcode == OP_DRV) || (opcode == OP_ADDR);
          loop_update   = (opcode == OP_LOOP);
          fetch_issue   = 1'b1;
          fetch_address = pc_q + 8'd1;
          elapsed_clear = 1'b1;
          state_d       = S_EXEC;
        end
        OP_DRVT, OP_PUMP, OP_SENSE: begin
          operand_go = 1'b1;
          state_d    = S_OPERAND;
        end
        OP_WAIT: begin
          if (microcode_q[27]) begin
            operand_go = 1'b1;
            state_d    = S_OPERAND;
          end else begin
            fetch_issue   = 1'b1;
            fetch_address = pc_q + 8'd1;
            state_d       = S_WAIT_SETUP;
          end
        end
        OP_PREL: begin
          after_release_d = AFTER_STEP;
          state_d         = S_PUMP_RELEASE;
        end
        OP_JMP: begin
          if (needs_operand) begin
            operand_go = 1'b1;
            state_d    = S_OPERAND;
          end else begin
            fetch_issue   = 1'b1;
            elapsed_clear = 1'b1;
            state_d       = S_EXEC;
          end
        end
        OP_END: begin
          end_operation = 1'b1;
          if (microcode_q[3:0] != STATUS_PASS) begin
            end_status = microcode_q[3:0];
          end else if (pass_flag_q || !sense_ran_q) begin
            end_status = STATUS_PASS;
          end else begin
            end_status = STATUS_FAIL;
          end
        end
        default: begin
          end_operation = 1'b1;
          end_status    = STATUS_BAD;
        end
      endcase
    end

    // Instructions with their trim operands in base_q and level_sum
    if (exec_operand) begin
      unique case (opcode)
        OP_DRVT: begin
          drive_enable  = 1'b1;
          fetch_issue   = 1'b1;
          fetch_address = pc_q + 8'd1;
          elapsed_clear = 1'b1;
          state_d       = S_EXEC;
        end
        OP_WAIT: begin
          fetch_issue   = 1'b1;
          fetch_address = pc_q + 8'd1;
          state_d       = S_WAIT_SETUP;
        end
        OP_PUMP: begin
          load_level      = 1'b1;
          after_release_d = AFTER_RAISE;
          state_d         = S_PUMP_RELEASE;
        end
        OP_SENSE: begin
          fbc_start = 1'b1;
          state_d   = S_SENSE_RUN;
        end
        default: begin
          fetch_issue   = 1'b1;
          elapsed_clear = 1'b1;
          state_d       = S_EXEC;
        end
      endcase
    end

    if (end_operation) begin
      state_d = S_END_RELEASE;
    end
  end

  // ==========================================================================
  // Engine registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= S_IDLE;
      after_release_q <= AFTER_STEP;
      loop_q          <= '0;
      pass_flag_q     <= 1'b0;
      sense_ran_q     <= 1'b0;
      level_q         <= '0;
      status_q        <= '0;
    end else begin
      state_q         <= state_d;
      after_release_q <= after_release_d;
      if (op_begin) begin
        loop_q      <= '0;
        pass_flag_q <= 1'b0;
        sense_ran_q <= 1'b0;
      end else begin
        if (loop_update) begin
          if (microcode_q[8]) begin
            loop_q <= '0;
          end else if (loop_q != 8'hFF) begin
            loop_q <= loop_q + 8'd1;
          end
        end
        if (pass_update) begin
          pass_flag_q <= fbc_pass;
          sense_ran_q <= 1'b1;
        end
      end
      if (load_level) begin
        level_q <= level8;
      end
      if (end_operation) begin
        status_q <= end_status;
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int g = 0; g < DRIVE_GROUPS; g++) begin
      drive_write[g] = drive_enable && (group == 3'(g));
    end
  end

  // Drive data follows the opcode alone and is 0 for every opcode that
  // writes no group, so that the group registers also take it on a clear
  always_comb begin
    unique case (opcode)
      OP_DRV:  drive_data = immediate;
      OP_DRVT: drive_data = level16;
      OP_ADDR: drive_data = row_field;
      default: drive_data = '0;
    endcase
  end

  assign drive_clear   = end_operation;
  assign pump_phase    = phase;
  assign pump_level    = level_q;
  assign fbc_clear     = op_begin;
  assign result_status = status_q;
  assign result_loop   = loop_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_cfg_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    cfg_access |-> (state_q == S_IDLE) && !op_pending);

  a_raise_when_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pump_raise |-> !pump_request && !pump_granted && !pump_denied);

  a_fetch_or_trim_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(cfg_access && (fetch_issue || trim_issue)));

endmodule
