// ============================================================================
// seq_pumparb.sv : pump and regulator arbiter with profile SRAM
// ============================================================================

module seq_pumparb
  import seq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         rate_lp,
  input  logic [3:0]   req,
  input  logic [31:0]  phase,
  input  logic [31:0]  trim,
  output logic [3:0]   grant,
  output logic [3:0]   deny,
  input  logic         budget_we,
  input  logic [15:0]  budget_wdata,
  output logic [15:0]  budget,
  output logic [15:0]  total,
  output logic         ramp_running,
  output logic         deny_pulse,
  input  logic         prof_req,
  input  logic         prof_we,
  input  logic [7:0]   prof_addr,
  input  logic [47:0]  prof_wdata,
  output logic         prof_done,
  output logic         prof_write,
  output logic [47:0]  prof_rdata,
  input  logic [7:0]   pump_ramp_q,
  output logic [7:0]   pump_en_q,
  output logic [31:0]  pump_route_q,
  output logic [63:0]  pump_trim_q
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // One-hot of the first set bit after position last, in rotating order
  function automatic logic [3:0] first_after(input logic [3:0] candidates,
                                             input logic [1:0] last);
    logic [3:0] pick;
    logic [1:0] index;
    pick = 4'b0000;
    for (int step = PLANES; step >= 1; step--) begin
      index = last + 2'(step);
      if (candidates[index]) begin
        pick = 4'b0001 << index;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] index_of(input logic [3:0] onehot);
    logic [1:0] index;
    index = 2'd0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (onehot[plane]) begin
        index = 2'(plane);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // Request tracking
  logic [3:0]  looked_up;
  logic [3:0]  lookup_sent;
  logic [3:0]  fresh;
  logic [3:0]  pending;
  logic [3:0]  granted;
  logic [3:0]  denied;
  logic [1:0]  seen [PLANES];
  logic [1:0]  lookup_last;
  logic [1:0]  grant_last;

  // Profile capture and per-plane copies
  logic [47:0] profile_q;
  logic [15:0] held_demand    [PLANES];
  logic [7:0]  held_resources [PLANES];
  logic [15:0] held_ramp      [PLANES];
  logic [7:0]  held_trim      [PLANES];
  logic [7:0]  held_fixed     [PLANES];

  // Budget bookkeeping
  logic signed [16:0] headroom;
  logic [15:0] release_q;
  logic        budget_stage_we;
  logic [15:0] budget_stage;
  logic [18:0] ramp_timer;

  // Profile window
  logic        window_read_wait;

  // ==========================================================================
  // Profile lookup
  // ==========================================================================

  logic [3:0]  lookup_new;
  logic [3:0]  lookup_pick;
  logic        lookup_any;
  logic [7:0]  lookup_phase;

  assign lookup_new = req & ~looked_up;
  assign lookup_any = |lookup_new;

  always_comb begin
    lookup_pick  = first_after(lookup_new, lookup_last);
    lookup_phase = 8'h00;
    for (int plane = 0; plane < PLANES; plane++) begin
      lookup_phase = lookup_phase | ({8{lookup_pick[plane]}} & phase[8*plane +: 8]);
    end
  end

  // Window access in a cycle with no lookup
  logic        window_go;
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [47:0] sram_rdata;

  assign window_go = prof_req & ~prof_done & ~window_read_wait & ~lookup_any;
  assign sram_ce   = lookup_any | window_go;
  assign sram_we   = window_go & prof_we;
  assign prof_write = sram_we;
  assign sram_addr = lookup_any ? lookup_phase : prof_addr;

  seq_sram_256x48 u_profile (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(prof_wdata),
    .rdata(sram_rdata)
  );

  // Loaded every cycle without an enable, so that nothing sits between
  // the SRAM output and the flop. The SRAM holds its last read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      profile_q <= 48'h0;
    end else begin
      profile_q <= sram_rdata;
    end
  end

  assign prof_rdata = profile_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      looked_up        <= 4'b0000;
      lookup_sent      <= 4'b0000;
      fresh            <= 4'b0000;
      lookup_last      <= 2'd0;
      window_read_wait <= 1'b0;
      prof_done        <= 1'b0;
    end else begin
      looked_up        <= req & (looked_up | lookup_pick);
      lookup_sent      <= lookup_pick;
      fresh            <= lookup_sent;
      window_read_wait <= window_go & ~prof_we;
      prof_done        <= (window_go & prof_we) | window_read_wait;
      if (lookup_any) begin
        lookup_last <= index_of(lookup_pick);
      end
    end
  end

  // ==========================================================================
  // Per-plane request copies
  // ==========================================================================

  // Trim is stable from the rise of req, so it is taken with the lookup.
  // The profile fields are taken from the capture register one cycle after
  // it loads, and stay until the plane's next lookup.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        held_demand[plane]    <= 16'h0;
        held_resources[plane] <= 8'h00;
        held_ramp[plane]      <= 16'h0;
        held_trim[plane]      <= 8'h00;
        held_fixed[plane]     <= 8'h00;
      end
    end else begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if (lookup_pick[plane]) begin
          held_trim[plane] <= trim[8*plane +: 8];
        end
        if (fresh[plane]) begin
          held_demand[plane]    <= profile_q[15:0];
          held_resources[plane] <= profile_q[23:16];
          held_ramp[plane]      <= profile_q[39:24];
          held_fixed[plane]     <= profile_q[47:40];
        end
      end
    end
  end

  // ==========================================================================
  // Grant decision
  // ==========================================================================

  logic [15:0] candidate_demand    [PLANES];
  logic [7:0]  candidate_resources [PLANES];
  logic [15:0] candidate_ramp      [PLANES];
  logic [7:0]  candidate_fixed     [PLANES];
  logic [7:0]  stepping_resources  [PLANES];
  logic [7:0]  fixed_resources     [PLANES];
  logic [3:0]  trim_zero;
  logic [3:0]  conflict            [PLANES];
  logic [7:0]  resources_on;
  logic        ramp_idle;
  logic [3:0]  fits;
  logic [3:0]  over_budget;
  logic [3:0]  turns_on;
  logic [3:0]  shares_ok;
  logic [3:0]  eligible;
  logic [3:0]  urgent;
  logic [3:0]  deny_now;
  logic [3:0]  grant_now;
  logic        grant_any;
  logic [15:0] grant_demand;
  logic [15:0] grant_ramp;
  logic        grant_turns_on;

  // A request read in the previous cycle is still in the capture register
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      candidate_demand[plane]    = fresh[plane] ? profile_q[15:0]  : held_demand[plane];
      candidate_resources[plane] = fresh[plane] ? profile_q[23:16] : held_resources[plane];
      candidate_ramp[plane]      = fresh[plane] ? profile_q[39:24] : held_ramp[plane];
      candidate_fixed[plane]     = fresh[plane] ? profile_q[47:40] : held_fixed[plane];
    end
  end

  always_comb begin
    resources_on = 8'h00;
    for (int plane = 0; plane < PLANES; plane++) begin
      resources_on = resources_on | ({8{granted[plane]}} & held_resources[plane]);
    end
  end

  assign ramp_idle = (ramp_timer == 19'h0) & (pump_ramp_q == 8'h00);

  // Resources split by level kind
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      stepping_resources[plane] = candidate_resources[plane] & ~candidate_fixed[plane];
      fixed_resources[plane]    = candidate_resources[plane] & candidate_fixed[plane];
      trim_zero[plane]          = held_trim[plane] == 8'h00;
    end
  end

  // Trim conflicts per pair of planes. A holder is never fresh, so its
  // candidate copy is its held copy and one check serves both directions.
  // The effective trim of a fixed resource is 0, so a fixed side matches a
  // stepping side only when that side's trim is 0.
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      conflict[plane] = 4'b0000;
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int other = plane + 1; other < PLANES; other++) begin
        conflict[plane][other] = (|(stepping_resources[plane] & stepping_resources[other])
                                  && held_trim[plane] != held_trim[other])
                              || (|(stepping_resources[plane] & fixed_resources[other]) && !trim_zero[plane])
                              || (|(fixed_resources[plane] & stepping_resources[other]) && !trim_zero[other]);
        conflict[other][plane] = conflict[plane][other];
      end
    end
  end

  // Checks per pending request
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      fits[plane]        = headroom >= $signed({1'b0, candidate_demand[plane]});
      over_budget[plane] = candidate_demand[plane] > budget;
      turns_on[plane]    = |(candidate_resources[plane] & ~resources_on);
      shares_ok[plane]   = ~|(conflict[plane] & granted);
    end
  end

  assign deny_now = pending & over_budget;
  assign eligible = pending & ~over_budget & fits & (~turns_on | {4{ramp_idle}}) & shares_ok;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      urgent[plane] = pending[plane] & ~over_budget[plane] & (seen[plane] == 2'(STARVE_LIMIT));
    end
  end

  // Rotating select; only the first urgent request may take a grant
  always_comb begin
    if (|urgent) begin
      grant_now = first_after(urgent, grant_last) & eligible;
    end else begin
      grant_now = first_after(eligible, grant_last);
    end
  end

  assign grant_any = |grant_now;

  always_comb begin
    grant_demand   = 16'h0;
    grant_ramp     = 16'h0;
    grant_turns_on = 1'b0;
    for (int plane = 0; plane < PLANES; plane++) begin
      grant_demand   = grant_demand | ({16{grant_now[plane]}} & candidate_demand[plane]);
      grant_ramp     = grant_ramp   | ({16{grant_now[plane]}} & candidate_ramp[plane]);
      grant_turns_on = grant_turns_on | (grant_now[plane] & turns_on[plane]);
    end
  end

  // Grant, deny and wait state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 4'b0000;
      granted    <= 4'b0000;
      denied     <= 4'b0000;
      grant_last <= 2'd0;
      deny_pulse <= 1'b0;
      for (int plane = 0; plane < PLANES; plane++) begin
        seen[plane] <= 2'd0;
      end
    end else begin
      pending    <= req & (lookup_sent | (pending & ~grant_now & ~deny_now));
      granted    <= grant_now | (granted & req);
      denied     <= deny_now | (denied & req);
      deny_pulse <= |deny_now;
      if (grant_any) begin
        grant_last <= index_of(grant_now);
      end
      for (int plane = 0; plane < PLANES; plane++) begin
        if (!pending[plane] || grant_now[plane] || deny_now[plane]) begin
          seen[plane] <= 2'd0;
        end else if (grant_any && seen[plane] != 2'(STARVE_LIMIT)) begin
          seen[plane] <= seen[plane] + 2'd1;
        end
      end
    end
  end

  assign grant = granted;
  assign deny  = denied;

  // ==========================================================================
  // Headroom, total and budget
  // ==========================================================================

  // The sum of released demands is part of TOTAL, which never exceeds
  // 16 bits because every grant fits the budget.
  logic [15:0] release_sum;

  always_comb begin
    release_sum = 16'h0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (granted[plane] && !req[plane]) begin
        release_sum = release_sum + held_demand[plane];
      end
    end
  end

  logic signed [18:0] budget_change;
  logic signed [18:0] headroom_base;
  logic signed [18:0] headroom_next;

  assign budget_change = budget_stage_we ? $signed({3'b000, budget_stage}) - $signed({3'b000, budget})
                                         : 19'sd0;
  assign headroom_base = $signed({{2{headroom[16]}}, headroom})
                       + $signed({3'b000, release_q})
                       + budget_change;
  assign headroom_next = headroom_base - $signed({3'b000, grant_demand});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      headroom        <= 17'sd0;
      total           <= 16'h0;
      budget          <= 16'h0;
      release_q       <= 16'h0;
      budget_stage_we <= 1'b0;
      budget_stage    <= 16'h0;
    end else begin
      headroom        <= headroom_next[16:0];
      total           <= total - release_q + grant_demand;
      release_q       <= release_sum;
      budget_stage_we <= budget_we;
      if (budget_we) begin
        budget_stage <= budget_wdata;
      end
      if (budget_stage_we) begin
        budget <= budget_stage;
      end
    end
  end

  // ==========================================================================
  // Ramp timer
  // ==========================================================================

  // The timer counts eighths of a tick, as the engine's time base does
  logic [18:0] ramp_step;

  assign ramp_step = rate_lp ? 19'(EIGHTHS_LP) : 19'(EIGHTHS_FAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_timer <= 19'h0;
    end else if (grant_any && grant_turns_on) begin
      ramp_timer <= 19'(grant_ramp) << EIGHTHS_SHIFT;
    end else if (ramp_timer > ramp_step) begin
      ramp_timer <= ramp_timer - ramp_step;
    end else begin
      ramp_timer <= 19'h0;
    end
  end

  assign ramp_running = |ramp_timer;

  // ==========================================================================
  // Pump outputs
  // ==========================================================================

  // The raw pin reset clears the pump outputs at once, before the core
  // reset arrives. Release always follows the synchronized core reset.
  logic        pump_rst_n;
  logic [31:0] route_next;
  logic [7:0]  enable_next;
  logic [63:0] trim_next;
  logic [63:0] effective_trim [PLANES];

  assign pump_rst_n = rst_n & pin_rst_n;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int resource = 0; resource < RESOURCES; resource++) begin
        effective_trim[plane][8*resource +: 8] = {8{~held_fixed[plane][resource]}} & held_trim[plane];
      end
    end
  end

  always_comb begin
    trim_next = 64'h0;
    for (int resource = 0; resource < RESOURCES; resource++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        route_next[4*resource + plane] = granted[plane] & held_resources[plane][resource];
        trim_next[8*resource +: 8] = trim_next[8*resource +: 8]
                                   | ({8{route_next[4*resource + plane]}}
                                      & effective_trim[plane][8*resource +: 8]);
      end
      enable_next[resource] = |route_next[4*resource +: 4];
    end
  end

  always_ff @(posedge clk or negedge pump_rst_n) begin
    if (!pump_rst_n) begin
      pump_en_q    <= 8'h00;
      pump_route_q <= 32'h0;
      pump_trim_q  <= 64'h0;
    end else begin
      pump_en_q    <= enable_next;
      pump_route_q <= route_next;
      pump_trim_q  <= trim_next;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Lint reads disable iff on the core reset as a synchronous use of it
  // verilator lint_off SYNCASYNCNET

  // Other grants seen by each pending request, for the wait bound only
  logic [2:0] wait_grants [PLANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        wait_grants[plane] <= 3'd0;
      end
    end else begin
      for (int plane = 0; plane < PLANES; plane++) begin
        if (!pending[plane] || grant_now[plane] || deny_now[plane]) begin
          wait_grants[plane] <= 3'd0;
        end else if (grant_any && wait_grants[plane] != 3'd7) begin
          wait_grants[plane] <= wait_grants[plane] + 3'd1;
        end
      end
    end
  end

  logic [17:0] held_total;

  always_comb begin
    held_total = 18'(release_q);
    for (int plane = 0; plane < PLANES; plane++) begin
      if (granted[plane]) begin
        held_total = held_total + 18'(held_demand[plane]);
      end
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_check

    // Grant register at edge 3 for a lone request that nothing blocks
    grant_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(!req[plane], 3)
      && $past(lookup_new == (4'b0001 << plane) && lookup_sent == 4'b0000 && pending == 4'b0000, 2)
      && !over_budget[plane] && fits[plane] && shares_ok[plane]
      && (!turns_on[plane] || ramp_idle)
      |=> granted[plane]);

    // Two grants make a request urgent and at most three more urgent
    // requests lie ahead of it in rotating order, so five is the bound.
    grant_wait_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      wait_grants[plane] <= 3'd5);

    // The pairwise trim check reads a holder's candidate copy
    holder_not_fresh: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      granted[plane] |-> !fresh[plane]);

    // grant_now reads pending alone, which follows req one cycle late, so
    // this holds only while a plane drops req after its answer
    grant_needs_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      grant_now[plane] |-> req[plane]);

    for (genvar other = plane + 1; other < PLANES; other++) begin : g_pair
      for (genvar resource = 0; resource < RESOURCES; resource++) begin : g_resource
        shared_trim: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          granted[plane] && granted[other]
          && held_resources[plane][resource] && held_resources[other][resource]
          |-> effective_trim[plane][8*resource +: 8] == effective_trim[other][8*resource +: 8]);
      end
    end

  end

  // A resource whose every holder runs it at its fixed level shows trim 0
  for (genvar resource = 0; resource < RESOURCES; resource++) begin : g_fixed
    logic [3:0] fixed_route;

    always_comb begin
      for (int plane = 0; plane < PLANES; plane++) begin
        fixed_route[plane] = route_next[4*resource + plane] & held_fixed[plane][resource];
      end
    end

    fixed_trim_zero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      enable_next[resource] && fixed_route == route_next[4*resource +: 4]
      |=> pump_trim_q[8*resource +: 8] == 8'h00);
  end

  total_sum: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    held_total == 18'(total));

  headroom_sum: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $signed({headroom[16], headroom}) == $signed({2'b00, budget}) - $signed({2'b00, total}));

  headroom_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    headroom_next[18:16] == 3'b000 || headroom_next[18:16] == 3'b111);

  total_in_budget: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    grant_any |=> total <= $past(budget));

  ramp_no_overlap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    grant_any && grant_turns_on |-> ramp_idle);

  // verilator lint_on SYNCASYNCNET

endmodule
