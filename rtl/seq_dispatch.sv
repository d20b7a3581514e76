// ============================================================================
// seq_dispatch.sv : round-robin dispatcher with per-plane credits
// ============================================================================

module seq_dispatch
  import seq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  ring_ready,
  input  logic        port_free,
  output logic        pop_valid,
  output logic [1:0]  pop_ring,
  input  logic [31:0] pop_data,

  input  logic [3:0]  op_credit,
  input  logic [3:0]  op_ready,
  output logic [3:0]  op_valid,
  output logic [31:0] op_data,
  output logic [3:0]  op_ready_q
);

  logic [3:0]      credit_return;
  logic [3:0][1:0] credit;
  logic [1:0]      last_ring;
  logic [3:0]      eligible;
  logic [3:0]      pop_hit;
  logic            read_valid;
  logic [1:0]      read_ring;
  logic            data_clk;

  // --------------------------------------------------------------------------
  // Plane link capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      op_ready_q    <= '0;
    end else begin
      credit_return <= op_credit;
      op_ready_q    <= op_ready;
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin select
  // --------------------------------------------------------------------------

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      eligible[p] = ring_ready[p] && (credit[p] != 2'd0) && op_ready_q[p] && port_free;
    end
  end

  always_comb begin
    logic [1:0] candidate;
    pop_valid = 1'b0;
    pop_ring  = last_ring;
    for (int step = 1; step <= PLANES; step++) begin
      candidate = last_ring + 2'(step);
      if (!pop_valid && eligible[candidate]) begin
        pop_valid = 1'b1;
        pop_ring  = candidate;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      pop_hit[p] = pop_valid && (pop_ring == 2'(p));
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_ring <= '0;
      for (int p = 0; p < PLANES; p++) begin
        credit[p] <= 2'd2;
      end
    end else begin
      if (pop_valid) begin
        last_ring <= pop_ring;
      end
      for (int p = 0; p < PLANES; p++) begin
        if (pop_hit[p] && !credit_return[p]) begin
          credit[p] <= credit[p] - 2'd1;
        end else if (credit_return[p] && !pop_hit[p]) begin
          credit[p] <= credit[p] + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation link
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_ring  <= '0;
      op_valid   <= '0;
    end else begin
      read_valid <= pop_valid;
      read_ring  <= pop_ring;
      for (int p = 0; p < PLANES; p++) begin
        op_valid[p] <= read_valid && (read_ring == 2'(p));
      end
    end
  end

  seq_clkgate u_cg_data (
    .clk    (clk),
    .en     (read_valid),
    .scan_en(scan_en),
    .gclk   (data_clk)
  );

  // SRAM read data, no logic ahead of the flop
  always_ff @(posedge data_clk) begin
    op_data <= pop_data;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PLANES; p++) begin : g_check
    a_credit_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      credit[p] <= 2'd2);
    a_credit_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      credit_return[p] |-> (credit[p] != 2'd2) || pop_hit[p]);
    a_send_with_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      pop_hit[p] |-> (credit[p] != 2'd0));
  end

endmodule
