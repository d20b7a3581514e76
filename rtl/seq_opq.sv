// ============================================================================
// seq_opq.sv : operation queue, four rings in one SRAM
// ============================================================================

module seq_opq
  import seq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic [31:0]      push_data,
  output logic             drop_pulse,

  output logic [3:0]       ring_ready,
  output logic             port_free,
  input  logic             pop_valid,
  input  logic [1:0]       pop_ring,
  output logic [31:0]      pop_data,

  output logic [3:0][6:0]  free_count,
  output logic [3:0][15:0] drop_count,
  input  logic [3:0]       drop_clear
);

  localparam logic [6:0] RING_ENTRIES = 7'(RING_DEPTH);

  logic [3:0][5:0] head;
  logic [3:0][5:0] tail;
  logic            write_pending;
  logic [7:0]      write_addr;
  logic [31:0]     write_data;
  logic            write_clk;

  logic [1:0]      push_ring;
  logic            push_accept;
  logic [3:0]      push_hit;
  logic [3:0]      pop_hit;
  logic [3:0]      drop_hit;
  logic [3:0]      drop_event;

  logic            sram_ce;
  logic [7:0]      sram_addr;

  // --------------------------------------------------------------------------
  // Push and pop decode
  // --------------------------------------------------------------------------

  assign push_ring = push_data[31:30];

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      pop_hit[p] = pop_valid && (pop_ring == 2'(p));
    end
  end

  assign push_accept = push_valid && (free_count[push_ring] != 7'd0);

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      push_hit[p] = push_accept && (push_ring == 2'(p));
      drop_hit[p] = push_valid && !push_accept && (push_ring == 2'(p));
    end
  end

  // --------------------------------------------------------------------------
  // Ring pointers and free counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      for (int p = 0; p < PLANES; p++) begin
        free_count[p] <= RING_ENTRIES;
      end
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        if (push_hit[p]) begin
          tail[p] <= tail[p] + 6'd1;
        end
        if (pop_hit[p]) begin
          head[p] <= head[p] + 6'd1;
        end
        if (push_hit[p]) begin
          free_count[p] <= free_count[p] - 7'd1;
        end else if (pop_hit[p]) begin
          free_count[p] <= free_count[p] + 7'd1;
        end
      end
    end
  end

  // Ring not empty, kept as a flag so that the round-robin starts from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_ready <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        if (push_hit[p]) begin
          ring_ready[p] <= 1'b1;
        end else if (pop_hit[p]) begin
          ring_ready[p] <= (free_count[p] != RING_ENTRIES - 7'd1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drop counts
  // --------------------------------------------------------------------------

  // The drop is registered before the count to keep the full test and the
  // 16-bit increment in separate cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= '0;
      drop_count <= '0;
    end else begin
      drop_event <= drop_hit;
      for (int p = 0; p < PLANES; p++) begin
        if (drop_clear[p]) begin
          drop_count[p] <= '0;
        end else if (drop_event[p] && (drop_count[p] != 16'hFFFF)) begin
          drop_count[p] <= drop_count[p] + 16'd1;
        end
      end
    end
  end

  assign drop_pulse = |drop_event;

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_addr    <= '0;
    end else begin
      write_pending <= push_accept;
      if (push_accept) begin
        write_addr <= {push_ring, tail[push_ring]};
      end
    end
  end

  seq_clkgate u_cg_write (
    .clk    (clk),
    .en     (push_valid),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= push_data;
  end

  // Reads wait in the push cycle and in the write cycle after it. The free
  // count then never sees a push and a pop of one ring together, which keeps
  // the round-robin out of the push path.
  assign port_free = !write_pending && !push_valid;

  // --------------------------------------------------------------------------
  // Queue SRAM
  // --------------------------------------------------------------------------

  assign sram_ce   = write_pending || pop_valid;
  assign sram_addr = write_pending ? write_addr : {pop_ring, head[pop_ring]};

  seq_sram_256x32 u_sram (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (write_pending),
    .addr (sram_addr),
    .wdata(write_data),
    .rdata(pop_data)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  for (genvar p = 0; p < PLANES; p++) begin : g_check
    a_free_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      free_count[p] <= RING_ENTRIES);
    a_ready_flag : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      ring_ready[p] == (free_count[p] != RING_ENTRIES));
    a_pop_not_empty : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      pop_hit[p] |-> ring_ready[p]);
  end

  a_push_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    push_valid |-> !pop_valid);

  a_pop_port_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop_valid |-> port_free);

endmodule
