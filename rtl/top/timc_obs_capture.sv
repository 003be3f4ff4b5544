// ============================================================================
// timc_obs_capture.sv  Observation port and block store on clk_obs
// ============================================================================

module timc_obs_capture
  import timc_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  link_reset_n,
  input  logic                  scan_en,
  input  logic [4*OBS_BITS-1:0] obs_data,
  input  logic                  obs_valid,
  input  logic                  trigger_toggle,
  output logic                  done_toggle,
  output logic                  done_discarded,
  output logic [1:0]            ram_write_enable,
  output logic [6:0]            ram_write_address,
  output logic [4*OBS_BITS-1:0] ram_write_data
);

  localparam int TIMEOUT_CYCLES = 512;

  typedef enum logic [1:0] {
    OBS_IDLE,
    OBS_OPEN,
    OBS_WAIT,
    OBS_STORE
  } obs_state_t;

  obs_state_t            state;
  logic [8:0]            count;
  logic                  valid_port;
  logic [4*OBS_BITS-1:0] data_port;
  logic                  data_clock;
  logic                  trigger_synced;
  logic                  trigger_seen;
  logic [1:0]            link_ready;
  logic                  trigger_event;
  logic                  store_word;
  logic [7:0]            word_index;
  logic                  finish_full;
  logic                  finish_gap;
  logic                  finish_timeout;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_port <= 1'b0;
    end
    else begin
      valid_port <= obs_valid;
    end
  end

  // The data register is clocked only while a block is armed or stored. The
  // gate opens one cycle before the first qualified word, so that word and its
  // valid bit are captured on the same edge.
  timc_clock_gate u_data_gate (
    .clock       (clock),
    .enable      ((state != OBS_IDLE) || !link_reset_n),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_port <= obs_data;
  end

  // ==========================================================================
  // Trigger from clk_half
  // ==========================================================================
  timc_sync u_trigger_sync (
    .clock    (clock),
    .reset_n  (link_reset_n),
    .data_in  (trigger_toggle),
    .data_out (trigger_synced)
  );

  // A toggle is taken only two edges after the link reset ends, and never
  // while it is asserted, so a reset of either side is not seen as a trigger.
  always_ff @(posedge clock) begin
    if (!link_reset_n) begin
      link_ready <= 2'b00;
    end
    else begin
      link_ready <= {link_ready[0], 1'b1};
    end
  end

  assign trigger_event = link_reset_n && link_ready[1] && (trigger_synced != trigger_seen);

  always_ff @(posedge clock) begin
    if (!link_reset_n) begin
      trigger_seen <= 1'b0;
    end
    else if (trigger_event) begin
      trigger_seen <= trigger_synced;
    end
  end

  // ==========================================================================
  // Block store
  // ==========================================================================
  // Word qualification
  assign store_word     = ((state == OBS_WAIT) || (state == OBS_STORE)) && valid_port;
  assign word_index     = (state == OBS_STORE) ? count[7:0] : 8'd0;
  assign finish_full    = (state == OBS_STORE) && valid_port && (count == 9'(OBS_WORDS - 1));
  assign finish_gap     = (state == OBS_STORE) && !valid_port;
  assign finish_timeout = (state == OBS_WAIT) && !valid_port && (count == 9'(TIMEOUT_CYCLES - 1));

  // Arm, wait, store, report
  always_ff @(posedge clock) begin
    if (!link_reset_n) begin
      state          <= OBS_IDLE;
      count          <= '0;
      done_toggle    <= 1'b0;
      done_discarded <= 1'b0;
    end
    else begin
      case (state)
        OBS_IDLE: begin
          if (trigger_event) begin
            state <= OBS_OPEN;
            count <= '0;
          end
        end

        OBS_OPEN: begin
          state <= OBS_WAIT;
          count <= count + 9'd1;
        end

        OBS_WAIT: begin
          if (valid_port) begin
            state <= OBS_STORE;
            count <= 9'd1;
          end
          else if (finish_timeout) begin
            state          <= OBS_IDLE;
            done_toggle    <= !done_toggle;
            done_discarded <= 1'b1;
          end
          else begin
            count <= count + 9'd1;
          end
        end

        OBS_STORE: begin
          if (finish_full || finish_gap) begin
            state          <= OBS_IDLE;
            done_toggle    <= !done_toggle;
            done_discarded <= finish_gap;
          end
          else begin
            count <= count + 9'd1;
          end
        end

        default: begin
          state <= OBS_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Register file write port
  // ==========================================================================
  assign ram_write_enable[0] = store_word && !word_index[0];
  assign ram_write_enable[1] = store_word && word_index[0];
  assign ram_write_address   = word_index[7:1];
  assign ram_write_data      = data_port;

endmodule
