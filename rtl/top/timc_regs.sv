// ============================================================================
// timc_regs.sv  Register file and clk_qtr side of the ring access
// ============================================================================

module timc_regs
  import timc_pkg::*;
(
  input  logic                 clk_qtr,
  input  logic                 qtr_reset_n,
  input  logic                 ring_link_reset_n_qtr,
  input  logic                 scan_en,

  input  logic                 request_toggle,
  input  logic [7:0]           request_command,
  input  logic [7:0]           request_address,
  input  logic [15:0]          request_data,
  output logic                 acknowledge_toggle,
  output logic [2:0]           response_status,
  output logic [15:0]          response_data,
  input  logic                 ring_error_toggle,

  input  logic                 capture_busy,
  input  logic                 replay_busy,
  input  logic [PHASES-1:0]    filled_mask,
  input  logic [2:0]           last_result,
  input  logic [3:0]           last_lag,
  input  logic [12:0]          last_excitation,
  input  logic [15:0]          last_level,
  input  logic                 freeze_toggle,
  input  logic                 level_toggle,
  input  logic                 repeat_toggle,
  input  logic                 discard_toggle,
  input  logic                 ignored_toggle,

  input  logic                 engine_busy,
  input  logic [4:0]           pending,
  input  logic                 tap_locked,
  input  logic                 update_pulse,
  input  logic                 hold_pulse,
  input  logic [COEF_BITS-1:0] tap_read_data,

  output logic [1:0]           phi,
  output logic [7:0]           delay,
  output logic [3:0]           mu,
  output logic [12:0]          exc_threshold,
  output logic [12:0]          exc_min,
  output logic [10:0]          lag_margin,
  output logic [2:0]           level_tol,
  output logic [5:0]           bank_set,
  output logic                 auto_commit,
  output logic [5:0]           tap_index,
  output logic                 tap_write,
  output logic [COEF_BITS-1:0] tap_write_data,
  output logic                 capture_toggle,
  output logic                 clear_toggle,
  output logic                 commit_toggle,
  output logic                 swap_toggle,
  output logic                 store_toggle,
  output logic                 load_toggle
);

  // ===========================================================================
  // Addresses, commands and statuses
  // ===========================================================================
  localparam logic [7:0]  ADDRESS_ID              = 8'h00;
  localparam logic [7:0]  ADDRESS_CONFIG          = 8'h01;
  localparam logic [7:0]  ADDRESS_COMMAND         = 8'h02;
  localparam logic [7:0]  ADDRESS_MODE            = 8'h03;
  localparam logic [7:0]  ADDRESS_STATUS          = 8'h04;
  localparam logic [7:0]  ADDRESS_PHI             = 8'h05;
  localparam logic [7:0]  ADDRESS_DELAY           = 8'h06;
  localparam logic [7:0]  ADDRESS_MU              = 8'h07;
  localparam logic [7:0]  ADDRESS_EXC_THRESHOLD   = 8'h08;
  localparam logic [7:0]  ADDRESS_EXC_MIN         = 8'h09;
  localparam logic [7:0]  ADDRESS_LAG_MARGIN      = 8'h0A;
  localparam logic [7:0]  ADDRESS_LEVEL_TOL       = 8'h0B;
  localparam logic [7:0]  ADDRESS_BANK_SET        = 8'h0C;
  localparam logic [7:0]  ADDRESS_LAST_RESULT     = 8'h0D;
  localparam logic [7:0]  ADDRESS_LAST_EXCITATION = 8'h0E;
  localparam logic [7:0]  ADDRESS_LAST_LEVEL      = 8'h0F;
  localparam logic [7:0]  ADDRESS_FIRST_COUNT     = 8'h10;
  localparam logic [7:0]  ADDRESS_LAST_COUNT      = 8'h17;
  localparam logic [7:0]  ADDRESS_TAP_INDEX       = 8'h18;
  localparam logic [7:0]  ADDRESS_TAP_DATA        = 8'h19;

  localparam logic [15:0] IDENTIFIER              = 16'h7C01;

  localparam logic [7:0]  COMMAND_WRITE           = 8'h01;
  localparam logic [7:0]  COMMAND_READ            = 8'h02;

  localparam logic [2:0]  STATUS_DONE             = 3'd0;
  localparam logic [2:0]  STATUS_UNKNOWN_ADDRESS  = 3'd1;
  localparam logic [2:0]  STATUS_UNKNOWN_COMMAND  = 3'd2;
  localparam logic [2:0]  STATUS_BUSY             = 3'd4;

  localparam int          COUNTERS                = 8;

  // ===========================================================================
  // Access handshake
  // ===========================================================================
  logic       request_synced;
  logic       request_seen;
  logic       ring_error_synced;
  logic       ring_error_seen;
  logic [1:0] link_age;
  logic       link_ready;

  timc_sync u_request_sync (
    .clock    (clk_qtr),
    .reset_n  (ring_link_reset_n_qtr),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  timc_sync u_ring_error_sync (
    .clock    (clk_qtr),
    .reset_n  (ring_link_reset_n_qtr),
    .data_in  (ring_error_toggle),
    .data_out (ring_error_synced)
  );

  // Two edges of grace after the link reset, so that the far side's reset
  // is never taken for a toggle. The reset input masks the strobes as well,
  // because it is asserted before any flop here sees an edge.
  assign link_ready = ring_link_reset_n_qtr && link_age == 2'd2;

  logic access;
  logic ring_error_event;

  assign access           = link_ready && (request_synced ^ request_seen);
  assign ring_error_event = link_ready && (ring_error_synced ^ ring_error_seen);

  always_ff @(posedge clk_qtr) begin
    if (!ring_link_reset_n_qtr) begin
      link_age        <= 2'd0;
      request_seen    <= 1'b0;
      ring_error_seen <= 1'b0;
    end
    else begin
      if (link_age != 2'd2) begin
        link_age <= link_age + 2'd1;
      end

      if (access) begin
        request_seen <= request_synced;
      end

      if (ring_error_event) begin
        ring_error_seen <= ring_error_synced;
      end
    end
  end

  // ===========================================================================
  // Access decode
  // ===========================================================================
  logic is_write;
  logic is_read;
  logic known_address;
  logic is_count;
  logic write_enable;
  logic tap_refused;

  assign is_write      = request_command == COMMAND_WRITE;
  assign is_read       = request_command == COMMAND_READ;
  assign is_count      = request_address >= ADDRESS_FIRST_COUNT && request_address <= ADDRESS_LAST_COUNT;
  assign known_address = request_address <= ADDRESS_TAP_DATA;
  assign tap_refused   = request_address == ADDRESS_TAP_DATA && tap_locked;
  assign write_enable  = access && is_write && known_address && !tap_refused;

  // ===========================================================================
  // Register gate
  // ===========================================================================

  // The control registers, command toggles and counters change only on an
  // access, a counted event or the fall of the tap_write strobe.
  logic [COUNTERS-1:0] count_event;
  logic                register_enable;
  logic                register_clock;

  assign register_enable = !qtr_reset_n | access | tap_write | (|count_event);

  timc_clock_gate u_register_gate (
    .clock       (clk_qtr),
    .enable      (register_enable),
    .test_enable (scan_en),
    .gated_clock (register_clock)
  );

  // ===========================================================================
  // Read data
  // ===========================================================================
  logic [15:0] count [COUNTERS];
  logic [15:0] read_value;
  logic        capture_running;

  // A capture stays pending until its replay and any update it set off end.
  assign capture_running = capture_busy | replay_busy | pending[0];

  always_comb begin
    read_value = '0;
    case (request_address)
      ADDRESS_ID              : read_value = IDENTIFIER;
      ADDRESS_CONFIG          : read_value = 16'(TAPS);
      ADDRESS_COMMAND         : read_value = {11'd0, pending[4:1], capture_running};
      ADDRESS_MODE            : read_value = {15'd0, auto_commit};
      ADDRESS_STATUS          : read_value = {filled_mask, 5'd0, engine_busy, replay_busy, capture_busy};
      ADDRESS_PHI             : read_value = {14'd0, phi};
      ADDRESS_DELAY           : read_value = {8'd0, delay};
      ADDRESS_MU              : read_value = {12'd0, mu};
      ADDRESS_EXC_THRESHOLD   : read_value = {3'd0, exc_threshold};
      ADDRESS_EXC_MIN         : read_value = {3'd0, exc_min};
      ADDRESS_LAG_MARGIN      : read_value = {5'd0, lag_margin};
      ADDRESS_LEVEL_TOL       : read_value = {13'd0, level_tol};
      ADDRESS_BANK_SET        : read_value = {10'd0, bank_set};
      ADDRESS_LAST_RESULT     : read_value = {8'd0, last_lag, 1'b0, last_result};
      ADDRESS_LAST_EXCITATION : read_value = {3'd0, last_excitation};
      ADDRESS_LAST_LEVEL      : read_value = last_level;
      ADDRESS_TAP_INDEX       : read_value = {10'd0, tap_index};
      ADDRESS_TAP_DATA        : read_value = tap_read_data;
      default                 : read_value = is_count ? count[request_address[2:0]] : 16'd0;
    endcase
  end

  // ===========================================================================
  // Response
  // ===========================================================================
  always_ff @(posedge clk_qtr) begin
    if (!ring_link_reset_n_qtr) begin
      acknowledge_toggle <= 1'b0;
      response_status    <= STATUS_DONE;
      response_data      <= '0;
    end
    else if (access) begin
      acknowledge_toggle <= !acknowledge_toggle;
      response_data      <= is_read ? read_value : request_data;

      if (!is_write && !is_read) begin
        response_status <= STATUS_UNKNOWN_COMMAND;
      end
      else if (!known_address) begin
        response_status <= STATUS_UNKNOWN_ADDRESS;
      end
      else if (is_write && tap_refused) begin
        response_status <= STATUS_BUSY;
      end
      else begin
        response_status <= STATUS_DONE;
      end
    end
  end

  // ===========================================================================
  // Control registers
  // ===========================================================================
  always_ff @(posedge register_clock) begin
    if (!qtr_reset_n) begin
      auto_commit    <= 1'b0;
      phi            <= 2'd0;
      delay          <= 8'd0;
      mu             <= 4'd12;
      exc_threshold  <= 13'd1024;
      exc_min        <= 13'd512;
      lag_margin     <= 11'd16;
      level_tol      <= 3'd4;
      bank_set       <= 6'd0;
      tap_index      <= 6'd0;
      tap_write      <= 1'b0;
      tap_write_data <= '0;
    end
    else begin
      tap_write <= write_enable && request_address == ADDRESS_TAP_DATA;

      if (write_enable) begin
        case (request_address)
          ADDRESS_MODE          : auto_commit    <= request_data[0];
          ADDRESS_PHI           : phi            <= request_data[1:0];
          ADDRESS_DELAY         : delay          <= request_data[7:0];
          ADDRESS_MU            : mu             <= request_data[3:0];
          ADDRESS_EXC_THRESHOLD : exc_threshold  <= request_data[12:0];
          ADDRESS_EXC_MIN       : exc_min        <= request_data[12:0];
          ADDRESS_LAG_MARGIN    : lag_margin     <= request_data[10:0];
          ADDRESS_LEVEL_TOL     : level_tol      <= request_data[2:0];
          ADDRESS_BANK_SET      : bank_set       <= request_data[5:0];
          ADDRESS_TAP_INDEX     : tap_index      <= request_data[5:0];
          ADDRESS_TAP_DATA      : tap_write_data <= request_data;
          default               : ;
        endcase
      end
    end
  end

  // Command toggles
  logic command_write;

  assign command_write = write_enable && request_address == ADDRESS_COMMAND;

  always_ff @(posedge register_clock) begin
    if (!qtr_reset_n) begin
      capture_toggle <= 1'b0;
      commit_toggle  <= 1'b0;
      swap_toggle    <= 1'b0;
      store_toggle   <= 1'b0;
      load_toggle    <= 1'b0;
      clear_toggle   <= 1'b0;
    end
    else if (command_write) begin
      capture_toggle <= capture_toggle ^ request_data[0];
      commit_toggle  <= commit_toggle ^ request_data[1];
      swap_toggle    <= swap_toggle ^ request_data[2];
      store_toggle   <= store_toggle ^ request_data[3];
      load_toggle    <= load_toggle ^ request_data[4];
      clear_toggle   <= clear_toggle ^ request_data[5];
    end
  end

  // ===========================================================================
  // Event counters
  // ===========================================================================
  logic freeze_seen;
  logic level_seen;
  logic repeat_seen;
  logic discard_seen;
  logic ignored_seen;

  always_ff @(posedge register_clock) begin
    if (!qtr_reset_n) begin
      freeze_seen  <= 1'b0;
      level_seen   <= 1'b0;
      repeat_seen  <= 1'b0;
      discard_seen <= 1'b0;
      ignored_seen <= 1'b0;
    end
    else begin
      freeze_seen  <= freeze_toggle;
      level_seen   <= level_toggle;
      repeat_seen  <= repeat_toggle;
      discard_seen <= discard_toggle;
      ignored_seen <= ignored_toggle;
    end
  end

  // Counter order follows the addresses from FREEZE_COUNT on
  assign count_event[0] = freeze_toggle ^ freeze_seen;
  assign count_event[1] = level_toggle ^ level_seen;
  assign count_event[2] = repeat_toggle ^ repeat_seen;
  assign count_event[3] = discard_toggle ^ discard_seen;
  assign count_event[4] = update_pulse;
  assign count_event[5] = hold_pulse;
  assign count_event[6] = ignored_toggle ^ ignored_seen;
  assign count_event[7] = ring_error_event;

  // A write clears a counter even if an event lands in the same cycle.
  always_ff @(posedge register_clock) begin
    if (!qtr_reset_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= '0;
      end
    end
    else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (write_enable && is_count && request_address[2:0] == 3'(i)) begin
          count[i] <= '0;
        end
        else if (count_event[i] && count[i] != 16'hFFFF) begin
          count[i] <= count[i] + 16'd1;
        end
      end
    end
  end

endmodule
