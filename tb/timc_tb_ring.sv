// ============================================================================
// timc_tb_ring.sv  Register ring controller and ring output monitor
// ============================================================================

`timescale 1ns/1ps

module timc_tb_ring
  import timc_tb_pkg::*;
(
  input  logic       clock,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  // ---------------------------------------------------------------------------
  // Cycle count
  // ---------------------------------------------------------------------------
  int cycle = 0;

  always @(posedge clock)
    cycle++;

  initial begin
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  localparam int RUNS      = 64;
  localparam int RUN_BYTES = 16;

  logic [7:0] run_bytes  [0:RUNS-1][0:RUN_BYTES-1];
  int         run_length [0:RUNS-1];
  int         run_start  [0:RUNS-1];
  int         runs_in    = 0;
  int         runs_out   = 0;

  logic [7:0] current [0:RUN_BYTES-1];
  int         current_length = 0;
  int         current_start  = 0;

  bit         monitoring = 0;
  int         errors     = 0;
  int         timeout_cycles = 400;
  int         handshakes     = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL ring cycle %0d at %0.1f ns: %s", cycle, $realtime, message);
  endtask

  always @(negedge clock) begin
    if (monitoring) begin
      if (ring_out_valid === 1'b1) begin
        if (current_length == 0)
          current_start = cycle;
        if (current_length < RUN_BYTES)
          current[current_length] = ring_out_data;
        current_length++;
      end else begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b", ring_out_valid));
        if (current_length > 0)
          push_run();
      end
    end else begin
      current_length = 0;
    end
  end

  // Output timing
  // ring_out_* may change only just after a rising edge, so a quarter period
  // after each falling edge they must still hold what they held a quarter
  // period after the rising edge before it.
  real        period_ns  = 10.0;
  logic       valid_high = 1'b0;
  logic [7:0] data_high  = '0;

  always @(posedge clock) begin
    #(period_ns / 4.0);
    valid_high = ring_out_valid;
    data_high  = ring_out_data;
  end

  always @(negedge clock) begin
    #(period_ns / 4.0);
    if (monitoring && ring_out_valid !== valid_high)
      fail($sformatf("ring_out_valid went from %b to %b in the low half of the cycle", valid_high,
                     ring_out_valid));
    else if (monitoring && valid_high === 1'b1 && ring_out_data !== data_high)
      fail($sformatf("ring_out_data went from %h to %h in the low half of the cycle", data_high,
                     ring_out_data));
  end

  task automatic push_run();
    int slot;
    if (runs_in - runs_out >= RUNS) begin
      fail("ring output queue overflow");
      current_length = 0;
      return;
    end
    slot = runs_in % RUNS;
    for (int i = 0; i < RUN_BYTES; i++)
      run_bytes[slot][i] = current[i];
    run_length[slot] = current_length;
    run_start[slot]  = current_start;
    runs_in++;
    current_length = 0;
  endtask

  // Waits for the next run at ring_out; slot is -1 after the time-out
  task automatic next_run(output int slot, input int limit);
    int waited;
    waited = 0;
    while (runs_in == runs_out && waited < limit) begin
      @(negedge clock);
      waited++;
    end
    if (runs_in == runs_out) begin
      slot = -1;
      return;
    end
    slot = runs_out % RUNS;
    runs_out++;
  endtask

  task automatic expect_silence(int cycles, string context_text);
    repeat (cycles)
      @(negedge clock);
    while (runs_in != runs_out) begin
      int slot;
      slot = runs_out % RUNS;
      fail($sformatf("%s: unexpected run of %0d bytes from cycle %0d, byte 0 %h", context_text,
                     run_length[slot], run_start[slot], run_bytes[slot][0]));
      runs_out++;
    end
    if (current_length > 0)
      fail($sformatf("%s: ring output still busy", context_text));
  endtask

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------
  // Bytes change on the falling edge, so a byte driven in cycle n is taken at
  // the end of cycle n. Idle cycles carry random data, which must be ignored.
  task automatic send_run(input logic [7:0] bytes [0:RUN_BYTES-1], input int length, output int start);
    for (int i = 0; i < length; i++) begin
      @(negedge clock);
      if (i == 0)
        start = cycle;
      ring_in_data  = bytes[i];
      ring_in_valid = 1'b1;
    end
    @(negedge clock);
    ring_in_data  = 8'($urandom);
    ring_in_valid = 1'b0;
  endtask

  task automatic send_packet(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                             input logic [7:0] byte3, input logic [7:0] byte4, output int start);
    logic [7:0] bytes [0:RUN_BYTES-1];
    for (int i = 0; i < RUN_BYTES; i++)
      bytes[i] = 8'($urandom);
    bytes[0] = byte0;
    bytes[1] = byte1;
    bytes[2] = byte2;
    bytes[3] = byte3;
    bytes[4] = byte4;
    send_run(bytes, 5, start);
  endtask

  // ---------------------------------------------------------------------------
  // Register access to this node
  // ---------------------------------------------------------------------------
  // Accesses are served by one process. Callers only pass the request over,
  // because the bench compiler inlines tasks, and a full access at every call
  // site made the test sequence one function of 150,000 lines.
  logic [7:0]  request_command;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  bit          request_pending = 0;
  int          reply_status;
  logic [15:0] reply_data;
  bit          reply_answered;

  initial begin
    forever begin
      wait (request_pending);
      serve(request_command, request_address, request_data, reply_status, reply_data, reply_answered);
      request_pending = 0;
    end
  end

  task automatic access(input logic [7:0] command, input logic [7:0] address, input logic [15:0] data,
                        output int status, output logic [15:0] read_data, output bit answered);
    wait (!request_pending);
    request_command = command;
    request_address = address;
    request_data    = data;
    request_pending = 1;
    wait (!request_pending);
    status    = reply_status;
    read_data = reply_data;
    answered  = reply_answered;
  endtask

  task automatic serve(input logic [7:0] command, input logic [7:0] address, input logic [15:0] data,
                        output int status, output logic [15:0] read_data, output bit answered);
    int start;
    int slot;
    int last;

    if (runs_in != runs_out)
      expect_silence(0, "before an access");
    send_packet(8'h00, command, address, data[15:8], data[7:0], start);
    last = start + 4;
    next_run(slot, timeout_cycles);
    answered  = (slot >= 0);
    status    = -1;
    read_data = 'x;
    if (!answered)
      return;

    status    = int'(run_bytes[slot][1][6:4]);
    if (status != STATUS_ABORTED)
      handshakes++;
    read_data = {run_bytes[slot][3], run_bytes[slot][4]};
    if (run_length[slot] != 5)
      fail($sformatf("response of %0d bytes to command %h at %h", run_length[slot], command, address));
    if (run_bytes[slot][0] !== 8'h80)
      fail($sformatf("response byte 0 is %h", run_bytes[slot][0]));
    if (run_bytes[slot][1][7] !== 1'b1 || run_bytes[slot][1][3:0] !== command[3:0])
      fail($sformatf("response byte 1 is %h for command %h", run_bytes[slot][1], command));
    if (run_bytes[slot][2] !== address)
      fail($sformatf("response address %h for %h", run_bytes[slot][2], address));
    if (run_start[slot] - last < 2)
      fail($sformatf("response starts %0d cycles after the request", run_start[slot] - last));
    if (command == COMMAND_WRITE && status == STATUS_DONE && read_data !== data)
      fail($sformatf("write response at %h echoes %h, not %h", address, read_data, data));
  endtask

endmodule
