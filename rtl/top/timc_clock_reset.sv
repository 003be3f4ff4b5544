// ============================================================================
// timc_clock_reset.sv  Clock roots, dividers and reset synchronizers
// ============================================================================

module timc_clock_reset (
  input  logic clk_dac,
  input  logic clk_obs,
  input  logic clk_ring,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_dac_n,
  input  logic rst_obs_n,
  input  logic rst_ring_n,
  output logic clk_dac_free,
  output logic clk_half,
  output logic clk_qtr,
  output logic clk_obs_root,
  output logic clk_ring_root,
  output logic dac_reset_n,
  output logic half_reset_n,
  output logic qtr_reset_n,
  output logic obs_reset_n,
  output logic ring_reset_n,
  output logic obs_link_reset_n_obs,
  output logic obs_link_reset_n_half,
  output logic ring_link_reset_n_ring,
  output logic ring_link_reset_n_qtr
);

  // ==========================================================================
  // Test clock muxes
  // ==========================================================================
  logic dac_root;

  timc_clock_mux u_dac_mux (
    .clock0 (clk_dac),
    .clock1 (scan_clk),
    .select (scan_mode),
    .clock  (dac_root)
  );

  timc_clock_mux u_obs_mux (
    .clock0 (clk_obs),
    .clock1 (scan_clk),
    .select (scan_mode),
    .clock  (clk_obs_root)
  );

  timc_clock_mux u_ring_mux (
    .clock0 (clk_ring),
    .clock1 (scan_clk),
    .select (scan_mode),
    .clock  (clk_ring_root)
  );

  // ==========================================================================
  // Root gates
  // ==========================================================================

  // The free-running branch has a gate of its own to match the dividers'
  // delay. Its enable is a register rather than a tie, because static timing
  // passes no edge through the kit's gate with a constant enable, so
  // synthesis must keep it. It is clocked from the root so that it can
  // never stop its own clock.
  logic dac_gate_enable;

  always_ff @(posedge dac_root) begin
    dac_gate_enable <= 1'b1;
  end

  timc_clock_gate u_dac_gate (
    .clock       (dac_root),
    .enable      (dac_gate_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_dac_free)
  );

  logic half_enable;
  logic qtr_enable;

  timc_clock_gate u_half_gate (
    .clock       (dac_root),
    .enable      (half_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_half)
  );

  timc_clock_gate u_qtr_gate (
    .clock       (dac_root),
    .enable      (qtr_enable),
    .test_enable (scan_mode),
    .gated_clock (clk_qtr)
  );

  // ==========================================================================
  // Dividers
  // ==========================================================================
  logic       divider_reset_n;
  logic [1:0] divider_count;

  timc_reset_sync u_divider_reset_sync (
    .clock       (clk_dac_free),
    .reset_n_in  (rst_dac_n),
    .reset_n_out (divider_reset_n)
  );

  // An enable opens its gate for the edge after the one that loads it.
  // Both gates pass every edge while the divider is in reset, so the divided
  // domains see their resets at once. The count is held at 3 so that the
  // first divided edges after release keep the free-running phase.
  always_ff @(posedge clk_dac_free) begin
    if (!divider_reset_n) begin
      divider_count <= 2'd3;
      half_enable   <= 1'b1;
      qtr_enable    <= 1'b1;
    end
    else begin
      divider_count <= divider_count + 2'd1;
      half_enable   <= !divider_count[0];
      qtr_enable    <= (divider_count == 2'd2);
    end
  end

  // ==========================================================================
  // Release sequence
  // ==========================================================================
  localparam logic [3:0] RELEASE_QTR  = 4'd4;
  localparam logic [3:0] RELEASE_HALF = 4'd8;
  localparam logic [3:0] RELEASE_DAC  = 4'd10;

  logic [3:0] release_count;
  logic       release_qtr;
  logic       release_half;
  logic       release_dac;

  // Each release is raised two of its own clock cycles ahead of the twelfth
  // clk_dac edge after the divider starts, which is a clk_qtr edge, so all
  // three synchronizers release together after two divided clk_qtr edges.
  always_ff @(posedge clk_dac_free) begin
    if (!divider_reset_n) begin
      release_count <= '0;
      release_qtr   <= 1'b0;
      release_half  <= 1'b0;
      release_dac   <= 1'b0;
    end
    else begin
      if (release_count != RELEASE_DAC) begin
        release_count <= release_count + 4'd1;
      end
      release_qtr  <= (release_count >= RELEASE_QTR);
      release_half <= (release_count >= RELEASE_HALF);
      release_dac  <= (release_count == RELEASE_DAC);
    end
  end

  // ==========================================================================
  // Synchronous domain resets
  // ==========================================================================

  // The raw reset asserts each synchronizer at once. A release register
  // only rises while rst_dac_n is high and falls after it, so the AND
  // cannot glitch.
  logic dac_release_n;
  logic half_release_n;
  logic qtr_release_n;

  assign dac_release_n  = rst_dac_n & release_dac;
  assign half_release_n = rst_dac_n & release_half;
  assign qtr_release_n  = rst_dac_n & release_qtr;

  timc_reset_sync u_dac_reset_sync (
    .clock       (clk_dac_free),
    .reset_n_in  (dac_release_n),
    .reset_n_out (dac_reset_n)
  );

  timc_reset_sync u_half_reset_sync (
    .clock       (clk_half),
    .reset_n_in  (half_release_n),
    .reset_n_out (half_reset_n)
  );

  timc_reset_sync u_qtr_reset_sync (
    .clock       (clk_qtr),
    .reset_n_in  (qtr_release_n),
    .reset_n_out (qtr_reset_n)
  );

  // ==========================================================================
  // Asynchronous domain resets
  // ==========================================================================
  timc_reset_sync u_obs_reset_sync (
    .clock       (clk_obs_root),
    .reset_n_in  (rst_obs_n),
    .reset_n_out (obs_reset_n)
  );

  timc_reset_sync u_ring_reset_sync (
    .clock       (clk_ring_root),
    .reset_n_in  (rst_ring_n),
    .reset_n_out (ring_reset_n)
  );

  // ==========================================================================
  // Handshake resets
  // ==========================================================================

  // Each handshake is held by either side's reset. The clk_half and clk_qtr
  // sides are also held until their own domain is released.
  logic obs_link_obs_n;
  logic obs_link_half_n;
  logic ring_link_ring_n;
  logic ring_link_qtr_n;

  assign obs_link_obs_n   = rst_obs_n & rst_dac_n;
  assign obs_link_half_n  = rst_obs_n & half_release_n;
  assign ring_link_ring_n = rst_ring_n & rst_dac_n;
  assign ring_link_qtr_n  = rst_ring_n & qtr_release_n;

  timc_reset_sync u_obs_link_obs_sync (
    .clock       (clk_obs_root),
    .reset_n_in  (obs_link_obs_n),
    .reset_n_out (obs_link_reset_n_obs)
  );

  timc_reset_sync u_obs_link_half_sync (
    .clock       (clk_half),
    .reset_n_in  (obs_link_half_n),
    .reset_n_out (obs_link_reset_n_half)
  );

  timc_reset_sync u_ring_link_ring_sync (
    .clock       (clk_ring_root),
    .reset_n_in  (ring_link_ring_n),
    .reset_n_out (ring_link_reset_n_ring)
  );

  timc_reset_sync u_ring_link_qtr_sync (
    .clock       (clk_qtr),
    .reset_n_in  (ring_link_qtr_n),
    .reset_n_out (ring_link_reset_n_qtr)
  );

endmodule
