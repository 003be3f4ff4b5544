// ============================================================================
// timc_ring.sv  Register ring node and clk_ring side of access
// ============================================================================

module timc_ring (
  input  logic        clk_ring_root,
  input  logic        ring_reset_n,
  input  logic        ring_link_reset_n_ring,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic        request_toggle,
  output logic [7:0]  request_command,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [2:0]  response_status,
  input  logic [15:0] response_data,
  output logic        ring_error_toggle
);

  localparam int         PACKET_BYTES   = 5;
  localparam logic [2:0] STATUS_ABORTED = 3'd3;

  // ===========================================================================
  // Input port registers
  // ===========================================================================
  logic [7:0] in_data;
  logic       in_valid;

  always_ff @(posedge clk_ring_root) begin
    if (!ring_reset_n) begin
      in_data  <= 8'd0;
      in_valid <= 1'b0;
    end
    else begin
      in_data  <= ring_in_data;
      in_valid <= ring_in_valid;
    end
  end

  // ===========================================================================
  // Run parser
  // ===========================================================================
  typedef enum logic [1:0] {
    RUN_FORWARD,
    RUN_CONSUME,
    RUN_DROP
  } run_mode_t;

  logic [2:0] run_length;
  run_mode_t  run_mode;
  run_mode_t  byte_mode;
  logic       first_byte;
  logic       run_end;
  logic       accept;
  logic       malformed;
  logic       dropped;
  logic       node_busy;
  logic       send_window;

  assign first_byte = in_valid && run_length == 3'd0;
  assign run_end    = !in_valid && run_length != 3'd0;

  // Mode of the byte in the input register
  always_comb begin
    if (!in_valid) begin
      byte_mode = run_mode;
    end
    else if (send_window) begin
      byte_mode = RUN_DROP;
    end
    else if (!first_byte) begin
      byte_mode = run_mode;
    end
    else if (in_data[7] || in_data[6:0] != 7'd0) begin
      byte_mode = RUN_FORWARD;
    end
    else if (node_busy) begin
      byte_mode = RUN_DROP;
    end
    else begin
      byte_mode = RUN_CONSUME;
    end
  end

  assign accept    = run_end && run_mode == RUN_CONSUME && run_length == 3'(PACKET_BYTES);
  assign malformed = run_end && run_mode == RUN_CONSUME && run_length != 3'(PACKET_BYTES);
  assign dropped   = in_valid && byte_mode == RUN_DROP;

  // Run length saturates one past a packet, which is enough to tell a long
  // run from a packet.
  always_ff @(posedge clk_ring_root) begin
    if (!ring_reset_n) begin
      run_length <= 3'd0;
      run_mode   <= RUN_FORWARD;
    end
    else begin
      run_mode <= byte_mode;

      if (!in_valid) begin
        run_length <= 3'd0;
      end
      else if (run_length != 3'(PACKET_BYTES + 1)) begin
        run_length <= run_length + 3'd1;
      end
    end
  end

  // Request bytes
  always_ff @(posedge clk_ring_root) begin
    if (!ring_reset_n) begin
      request_command <= 8'd0;
      request_address <= 8'd0;
      request_data    <= 16'd0;
    end
    else if (in_valid && byte_mode == RUN_CONSUME) begin
      case (run_length)
        3'd1    : request_command    <= in_data;
        3'd2    : request_address    <= in_data;
        3'd3    : request_data[15:8] <= in_data;
        3'd4    : request_data[7:0]  <= in_data;
        default : ;
      endcase
    end
  end

  // Error events
  always_ff @(posedge clk_ring_root) begin
    if (!ring_link_reset_n_ring) begin
      ring_error_toggle <= 1'b0;
    end
    else if (malformed || dropped) begin
      ring_error_toggle <= !ring_error_toggle;
    end
  end

  // ===========================================================================
  // Access handshake
  // ===========================================================================
  logic       acknowledge_synced;
  logic       acknowledge_seen;
  logic [1:0] link_age;
  logic       link_ready;
  logic       acknowledge;
  logic       waiting;

  timc_sync u_acknowledge_sync (
    .clock    (clk_ring_root),
    .reset_n  (ring_link_reset_n_ring),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synced)
  );

  // Two edges of grace after the link reset, as on the register side
  assign link_ready  = ring_link_reset_n_ring && link_age == 2'd2;
  assign acknowledge = link_ready && (acknowledge_synced ^ acknowledge_seen);

  always_ff @(posedge clk_ring_root) begin
    if (!ring_link_reset_n_ring) begin
      link_age         <= 2'd0;
      acknowledge_seen <= 1'b0;
      request_toggle   <= 1'b0;
    end
    else begin
      if (link_age != 2'd2) begin
        link_age <= link_age + 2'd1;
      end

      if (acknowledge) begin
        acknowledge_seen <= acknowledge_synced;
      end

      if (accept && link_ready) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // ===========================================================================
  // Response
  // ===========================================================================
  // A request taken while the link is down, or cut by its reset, is answered
  // as aborted here, since the register side never saw it or has forgotten it.
  logic        response_ready;
  logic [2:0]  send_count;
  logic [2:0]  send_status;
  logic [15:0] send_data;
  logic        send_start;

  assign node_busy   = waiting || response_ready || send_count != 3'd0;
  assign send_window = send_count != 3'd0;
  assign send_start  = response_ready && !in_valid;

  always_ff @(posedge clk_ring_root) begin
    if (!ring_reset_n) begin
      waiting        <= 1'b0;
      response_ready <= 1'b0;
      send_status    <= 3'd0;
      send_data      <= 16'd0;
    end
    else begin
      if (accept && link_ready) begin
        waiting <= 1'b1;
      end
      else if (accept) begin
        response_ready <= 1'b1;
        send_status    <= STATUS_ABORTED;
        send_data      <= request_data;
      end
      else if (waiting && !ring_link_reset_n_ring) begin
        waiting        <= 1'b0;
        response_ready <= 1'b1;
        send_status    <= STATUS_ABORTED;
        send_data      <= request_data;
      end
      else if (waiting && acknowledge) begin
        waiting        <= 1'b0;
        response_ready <= 1'b1;
        send_status    <= response_status;
        send_data      <= response_data;
      end
      else if (send_start) begin
        response_ready <= 1'b0;
      end
    end
  end

  // Send sequence
  // The start cycle leaves an idle byte ahead of the response, and count 6
  // an idle byte after it. Input bytes are dropped through counts 1 to 6.
  always_ff @(posedge clk_ring_root) begin
    if (!ring_reset_n) begin
      send_count <= 3'd0;
    end
    else if (send_start) begin
      send_count <= 3'd1;
    end
    else if (send_count == 3'(PACKET_BYTES + 1)) begin
      send_count <= 3'd0;
    end
    else if (send_count != 3'd0) begin
      send_count <= send_count + 3'd1;
    end
  end

  // ===========================================================================
  // Output port registers
  // ===========================================================================
  logic [7:0] response_byte;
  logic       response_slot;

  assign response_slot = send_count != 3'd0 && send_count != 3'(PACKET_BYTES + 1);

  always_comb begin
    case (send_count)
      3'd1    : response_byte = 8'h80;
      3'd2    : response_byte = {1'b1, send_status, request_command[3:0]};
      3'd3    : response_byte = request_address;
      3'd4    : response_byte = send_data[15:8];
      default : response_byte = send_data[7:0];
    endcase
  end

  always_ff @(posedge clk_ring_root) begin
    if (!ring_reset_n) begin
      ring_out_data  <= 8'd0;
      ring_out_valid <= 1'b0;
    end
    else if (response_slot) begin
      ring_out_data  <= response_byte;
      ring_out_valid <= 1'b1;
    end
    else if (in_valid && byte_mode == RUN_FORWARD) begin
      ring_out_data  <= (first_byte && !in_data[7]) ? in_data - 8'd1 : in_data;
      ring_out_valid <= 1'b1;
    end
    else begin
      ring_out_data  <= 8'd0;
      ring_out_valid <= 1'b0;
    end
  end

endmodule
