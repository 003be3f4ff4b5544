diff --git a/tb/README.rst b/tb/README.rst
index 2cd729d..aa5d9e5 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,7 +20,8 @@ lane's ports (section 3). The parts are listed below.
    * - ``timc_tb_pkg.sv``
      - register map, reset values, sample arithmetic and the observation plant's formula
    * - ``timc_tb_source.sv``
-     - upconverter stand-in: random, tone, rail and recorded words, bursts and mutes
+     - upconverter stand-in: random, tone, rail and recorded words, bursts, mutes and pauses of an
+       exact length
    * - ``timc_tb_scoreboard.sv``
      - corrected-FIR reference, word-by-word check of ``dac_data`` and ``dac_frame``, latency,
        swap switch point and the mismatch measure
@@ -100,10 +101,46 @@ required to be 10. The runs are listed below.
      - rail inputs with coefficients of -1 and +1 driving the output to both rails, vector sets 3,
        4 and 5, and an update with ``MU`` 0 whose taps must hold in all phases and be counted in
        ``HOLD_COUNT``
+   * - ``held_swap``
+     - ``MODE`` bit 1 read back; commit and swap in one write in a burst, the swap waiting
+       (``STATUS`` bit 3, ``COMMAND`` bit 2) through a mute of nine cycles and taken by one of ten;
+       two swap requests in one burst, each with a capture that is ignored, giving one swap and no
+       second one in the next mute; a swap, and a commit and swap, requested in a mute, in force
+       on the first word of the burst started on the response; a capture that must keep the swap
+       waiting through a 40-cycle mute in its reference block and another in its replay, then the
+       mute after it, which clears the block (filled mask, accumulators and level, checked by a
+       sweep on zero taps that must leave them unchanged); ``SWAP_IN_MUTE`` cleared while a swap
+       waits with a commit held, whose switch must fall within the ``MODE`` write and clear the
+       sweep, and whose commit must then run; with the bit clear, a commit and swap that must leave
+       a partly filled sweep as it is
+   * - ``held_order``
+     - a swap held in continuous traffic with a commit and a load held behind it; a ``TAP_DATA``
+       write performed before the load is requested and refused with status 4 after it; a store
+       that completes in the burst; reads, writes and forwarded packets over 4,000 more cycles of
+       traffic; the mute then swaps in the set committed before the request, and the held load and
+       commit follow in that order, checked in the master taps and by a second swap; the stored bank
+       set holds the master taps of the burst; ``rst_dac_n`` with a swap and a commit held, a swap
+       request in the first ring cycle after it, and no swap left over in the next mute
+   * - ``held_adapt``
+     - the model's adaptation vectors with ``AUTO_COMMIT`` and ``SWAP_IN_MUTE``, one burst per
+       sweep. After the sweep's update the burst asks for two sweeps more, whose eight captures
+       must be ignored (``IGNORED_COUNT``) with ``UPDATE_COUNT`` and the mask unchanged. The taps
+       must equal the model's after each burst, and the mute that ends it must bring them into the
+       data path. In the second burst a swap is also requested during the last block and must merge
+       with the automatic one.
 
 The correction vectors are played through ``in_data`` and compared at ``dac_data`` 10 cycles later,
 on top of the bench's own reference. They are used only when their tap count equals ``CONFIG``.
 
+The three ``held_`` runs check the swap held to a muted slot (Wollongong-TIMC Specification, section
+4.6, and Interface and Register Map, sections 8 and 9). A muted slot follows ten cycles of
+``in_valid`` low, and a held swap must switch on the first valid word after the mute that takes it.
+While such a swap is open the scoreboard accepts the switch only on a word that follows ten muted
+words, so a switch inside a burst, or after a mute of nine cycles, fails on the word where it
+appears. The pauses are cut into a running burst by the source itself, so their length is exact.
+Every other run leaves ``SWAP_IN_MUTE`` clear and keeps its results from release 1.0, apart from
+``ID``, which reads 0x7C02, and the ``MODE`` bits of the ``ring`` run.
+
 3. Lane testbench
 =================
 
@@ -179,11 +216,21 @@ through 776 cycles with the gate closed and compared 109 reset cycles. The four-
 ``scan_out`` and the shift mode are not exercised in either testbench. The lane testbench holds
 the correlator's inputs idle, so ``acc_data`` is checked only through ``timc_tb``.
 ``ring_out_data`` is not judged while ``ring_out_valid`` is low, because the interface does not
-define it. The status 4 answer is reached only by tap writes sent back to back across the updates
-of the ``adapt`` run, and a load that is running or pending is not met. A write cut by
+define it. The status 4 answer is reached by tap writes sent back to back across the updates of the
+``adapt`` run and by a write while a load is held behind a swap (``held_order``). A load that is
+running or pending is not met. A write cut by
 ``rst_ring_n`` is accepted whether it was performed or lost, since either is allowed when the reset
 arrives before the handshake starts.
 
+Two cases of a held swap are not exercised, because each lasts only the few clk_qtr cycles in which
+a swap is pending and no ring access can be timed to meet them: ``SWAP_IN_MUTE`` set while a swap is
+pending, and the bit cleared while a swap is pending but not yet waiting. A clear-sweep command
+while a swap is held is not sent either. The ``coef_swap`` cycle after ``SWAP_IN_MUTE`` is cleared
+is checked only to lie within the ``MODE`` write's ring access, since the clk_qtr edge that
+performs the write is not seen at the ports. A held load is always met with ``BANK_SET`` back at the
+value it had when the load was requested, because the Interface and Register Map does not say which
+of the two values a held load takes.
+
 5. Mutants left alive
 =====================
 
@@ -241,3 +288,74 @@ written for them. They are listed below with the reason.
    * - lane shadow slots of word 2 written without ``coef_write``
      - the shadow clock gate opens only when ``coef_write`` is high or ``rst_qtr_n`` is low, and in
        reset the reset branch takes the slot. The lane testbench cannot show it either.
+
+6. Release 1.1
+==============
+
+The twelve runs pass in the sign-off bench check of level ``timc_eco1`` (run eco-tb/so-bench), in
+32.9 s of Verilator run time together (25.7 s to 38.5 s in earlier runs, with the machine's load),
+and they also pass in the four-state simulator (seed 1). On the release 1.0 RTL the three
+``held_`` runs fail at ``ID`` and again at their first held swap, which switches inside the burst.
+
+The sign-off coverage and mutant checks were run on level ``timc_eco1``, whose sources are those of
+release 1.0 with the RTL and testbench patches of release 1.1 applied (run eco-tb/so-cov-mut). The
+results are listed below.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Check
+     - Result
+     - Bar
+   * - lines
+     - 98.5 % (928 of 942)
+     - 90 %
+   * - branches
+     - 98.1 % (354 of 361)
+     - 90 %
+   * - mutants, all modules
+     - 28 of 30
+     - 26 of 30
+   * - mutants, control logic
+     - 19 of 20
+     - 14 of 20
+
+Every line and branch left uncovered is release 1.0 logic, and the three survivors are those of
+section 5. The draw placed four mutants in the new logic (the muted-slot flag, the ``MODE`` write,
+the capture refusal and the pending swap), and all four were caught.
+
+A draw of 50 reaches the held swap only a few times, so 38 faults were also put by hand, one at a
+time, into a copy of the patched RTL: the terms of the mute counter, of the ready and fire
+conditions, of the held commit and load, of the ``COMMAND`` and ``STATUS`` bits, of the capture
+refusal and of the sweep clear. Each copy ran ``held_swap``, ``held_order``, ``held_adapt``,
+``swap``, ``sweep``, ``adapt`` and ``resets`` in the four-state simulator up to the first failure.
+28 were caught, each by one of the three ``held_`` runs, which ran first. The ten that survived are
+listed below. None of them changes a port in any sequence that ring accesses can produce, so no
+test is written for them.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Change
+     - Why no port shows it
+   * - mute counter reset to zero instead of full
+     - ``MODE`` returns to zero with ``rst_dac_n``, and ``SWAP_IN_MUTE`` is set again only by a ring
+       access, long after the counter has reached the same value either way
+   * - running or requested update left out of the ready condition (two faults)
+     - the swap can then fire during the update. Commits are held, so it loads the same shadow set,
+       and the capture merges its sweep clear with the update's own. With ``AUTO_COMMIT`` the
+       commit's swap merges and fires again in the same mute.
+   * - pending or running commit, or a further pending swap, left out of the ready condition
+       (three faults)
+     - an early pulse loads the shadow set before a commit of four clk_qtr cycles has ended, and
+       the swap queued with that commit fires again in the same mute
+   * - commit left out of the release when ``SWAP_IN_MUTE`` is cleared
+     - a commit is pending or running for about five clk_qtr cycles, and no ``MODE`` write can be
+       timed to meet one
+   * - ready flag kept for one clk_qtr cycle after the swap fired
+     - a second pulse in the same mute loads the unchanged shadow set again
+   * - a second swap request made pending while a swap waits
+     - the engine takes it at once and merges it, unless the waiting swap fires in that one
+       clk_qtr cycle
+   * - a swap that is pending but not yet taken by the engine not counted as held
+     - the state lasts one or two clk_qtr cycles after the request
diff --git a/tb/timc_tb.sv b/tb/timc_tb.sv
index 0b2bcfa..513ba9d 100644
--- a/tb/timc_tb.sv
+++ b/tb/timc_tb.sv
@@ -267,15 +267,18 @@ module timc_tb;
       fail($sformatf("%s: register %h reads %h, expected %h", context_text, address, data, value));
   endtask
 
+  // Requests that may stay pending behind a held swap
+  logic [15:0] pending_allowed = 16'h0000;
+
   // Waits until COMMAND reads no pending request
   task automatic wait_commands();
     logic [15:0] pending;
     for (int i = 0; i < 200; i++) begin
       read_register(REG_COMMAND, pending);
-      if (pending == 16'h0000)
+      if ((pending & ~pending_allowed) == 16'h0000)
         return;
     end
-    fail("COMMAND requests still pending after 200 reads");
+    fail($sformatf("COMMAND requests still pending after 200 reads: %h", pending));
   endtask
 
   task automatic write_tap(int phase, int tap, int value);
@@ -371,8 +374,8 @@ module timc_tb;
   task automatic read_identity();
     logic [15:0] data;
     read_register(REG_ID, data);
-    if (data !== 16'h7C01)
-      fail($sformatf("ID reads %h", data));
+    if (data !== 16'h7C02)
+      fail($sformatf("ID reads %h, expected 7c02", data));
     read_register(REG_CONFIG, data);
     taps = int'(data[2:0]);
     if (taps < 4 || taps > 7) begin
@@ -762,13 +765,15 @@ module timc_tb;
     end
   endtask
 
-  // Waits until capture, replay and engine are idle with no request pending
+  // Waits until capture, replay and engine are idle with no request pending,
+  // apart from a swap waiting for a mute where the run allows one
   task automatic wait_idle();
     logic [15:0] status;
     ring_cycles(120);
     for (int i = 0; i < 400; i++) begin
       read_register(REG_STATUS, status);
-      if (status[2:0] == 3'b000) begin
+      if (status[1:0] == 2'b00 &&
+          (!status[STATUS_ENGINE] || (status[STATUS_WAITING] && pending_allowed != 0))) begin
         wait_commands();
         return;
       end
@@ -1431,8 +1436,11 @@ module timc_tb;
       expect_register(8'(address), ~value & mask, "read after write of the complement");
       write_register(8'(address), 16'(reset_value(address, taps)));
     end
+    write_register(REG_MODE, 16'hFFFC);
+    expect_register(REG_MODE, 16'h0000, "MODE bits above 1");
     write_register(REG_MODE, 16'hFFFE);
-    expect_register(REG_MODE, 16'h0000, "MODE bits above 0");
+    expect_register(REG_MODE, SWAP_IN_MUTE, "MODE bit 1");
+    write_register(REG_MODE, 16'h0000);
 
     // Read-only registers ignore writes
     foreach (unknown_addresses[i])
@@ -1511,7 +1519,7 @@ module timc_tb;
     ring.send_run(bytes, 2, start);
     ring.next_run(slot, 100);
     if (slot < 0 || ring.run_length[slot] != 5 || ring.run_bytes[slot][0] != 8'h80 ||
-        {ring.run_bytes[slot][3], ring.run_bytes[slot][4]} != 16'h7C01)
+        {ring.run_bytes[slot][3], ring.run_bytes[slot][4]} != 16'h7C02)
       fail("response disturbed by bytes that arrived while it was sent");
     ring.expect_silence(20, "bytes during a response");
     read_register(REG_RING_ERROR, data);
@@ -1521,6 +1529,553 @@ module timc_tb;
 
   endtask
 
+  // ===========================================================================
+  // Held swaps
+  // ===========================================================================
+  localparam int ZERO_SET   = 1;
+  localparam int LOADED_SET = 3;
+  localparam int STORED_SET = 7;
+
+  // Checks STATUS bit 3, and that a waiting swap reads as pending and busy
+  task automatic expect_waiting(bit waiting, string context_text);
+    logic [15:0] status;
+    logic [15:0] pending;
+    read_register(REG_STATUS, status);
+    read_register(REG_COMMAND, pending);
+    if (status[STATUS_WAITING] !== waiting)
+      fail($sformatf("%s: STATUS reads %h, expected bit 3 at %b", context_text, status, waiting));
+    else if (waiting && (!pending[2] || !status[STATUS_ENGINE]))
+      fail($sformatf("%s: a waiting swap reads COMMAND %h and STATUS %h", context_text, pending, status));
+  endtask
+
+  task automatic expect_held_swap(int values [0:7][0:7]);
+    for (int p = 0; p < PHASES; p++)
+      for (int t = 0; t < TAP_SLOTS; t++)
+        scoreboard.set_coefficient(1, p, t, t < taps ? values[p][t] : 0);
+    scoreboard.open_held_swap();
+  endtask
+
+  // Requests a swap of the given set and checks that it waits
+  task automatic hold_swap(int values [0:7][0:7], logic [15:0] command, string context_text);
+    expect_held_swap(values);
+    write_register(REG_COMMAND, command);
+    expect_waiting(1, context_text);
+  endtask
+
+  // Mutes the running burst for the given number of cycles. An open swap
+  // must switch on the first word after the mute, or not at all.
+  task automatic mute_for(int cycles, bit swap_expected, string context_text);
+    source.pause(cycles);
+    wait (source.resume_word >= 0);
+    dac_cycles(LATENCY + 2);
+    if (!scoreboard.swap_open)
+      return;
+    if (scoreboard.swap_seen != swap_expected)
+      fail($sformatf("%s: a mute of %0d cycles before word %0d gave %0s swap", context_text, cycles,
+                     source.resume_word, swap_expected ? "no" : "a"));
+    else if (swap_expected && scoreboard.swap_word != source.resume_word)
+      fail($sformatf("%s: the new set began at word %0d, not at word %0d after the mute", context_text,
+                     scoreboard.swap_word, source.resume_word));
+    if (swap_expected)
+      scoreboard.close_swap();
+  endtask
+
+  // Requests a swap in a mute and starts a burst as soon as it is answered,
+  // whose first word must carry the new set
+  task automatic swap_in_mute(int values [0:7][0:7], logic [15:0] command, string context_text);
+    int request_cycle;
+    expect_held_swap(values);
+    write_register(REG_COMMAND, command);
+    source.valid_mode = source.VALID_ON;
+    request_cycle = scoreboard.cycle;
+    dac_cycles(LATENCY + 2);
+    if (!scoreboard.swap_seen)
+      fail($sformatf("%s: the burst from cycle %0d began on the old set", context_text, request_cycle));
+    scoreboard.close_swap();
+    expect_waiting(0, context_text);
+  endtask
+
+  task automatic expect_taps(int values [0:7][0:7], string context_text);
+    int read_back [0:7][0:7];
+    read_all_taps(read_back);
+    for (int p = 0; p < PHASES; p++)
+      for (int t = 0; t < taps; t++)
+        if (read_back[p][t] != values[p][t])
+          fail($sformatf("%s: tap %0d of phase %0d reads %0d, expected %0d", context_text, t, p,
+                         read_back[p][t], values[p][t]));
+  endtask
+
+  task automatic write_taps(int values [0:7][0:7]);
+    for (int p = 0; p < PHASES; p++)
+      for (int t = 0; t < taps; t++)
+        write_tap(p, t, values[p][t]);
+  endtask
+
+  // Moves the centre tap of every phase, so that each word shows the change
+  task automatic move_centres(inout int values [0:7][0:7]);
+    for (int p = 0; p < PHASES; p++) begin
+      values[p][taps / 2] = values[p][taps / 2] + (values[p][taps / 2] < 0 ? 9000 : -9000);
+      write_tap(p, taps / 2, values[p][taps / 2]);
+    end
+  endtask
+
+  task automatic commit_only();
+    write_register(REG_COMMAND, DO_COMMIT);
+    wait_commands();
+  endtask
+
+  // ===========================================================================
+  // Test held_swap
+  // ===========================================================================
+  task automatic test_held_swap();
+    int          zero    [0:7][0:7];
+    int          settled [0:7][0:7];
+    int          moved   [0:7][0:7];
+    int          gain    [0:7];
+    int          slope   [0:7];
+    int          request_cycle;
+    int          answer_cycle;
+    logic [15:0] data;
+    logic [15:0] status;
+
+    watchdog_ns = 300000.0;
+
+    // MODE bit 1 and the idle status
+    write_register(REG_MODE, 16'hFFFF);
+    expect_register(REG_MODE, AUTO_COMMIT | SWAP_IN_MUTE, "MODE written with ones");
+    write_register(REG_MODE, SWAP_IN_MUTE);
+    expect_register(REG_MODE, SWAP_IN_MUTE, "SWAP_IN_MUTE alone");
+    expect_waiting(0, "no swap requested");
+    write_register(REG_MODE, 16'h0000);
+
+    // Zero taps in a bank set, a random set in the data path
+    for (int p = 0; p < PHASES; p++)
+      for (int t = 0; t < TAP_SLOTS; t++)
+        zero[p][t] = 0;
+    bank_command(ZERO_SET, DO_STORE);
+    random_set(3000, wanted);
+    load_set(wanted, 0);
+    write_register(REG_MODE, SWAP_IN_MUTE);
+    source.kind       = source.KIND_UNIFORM;
+    source.amplitude  = 6000;
+    source.valid_mode = source.VALID_ON;
+    dac_cycles(100);
+
+    // Commit and swap in one write: the commit runs, the swap waits
+    pending_allowed = DO_SWAP;
+    move_centres(wanted);
+    hold_swap(wanted, DO_COMMIT | DO_SWAP, "commit and swap in a burst");
+    dac_cycles(300);
+    mute_for(MUTE_CYCLES - 1, 0, "mute one cycle short of a muted slot");
+    dac_cycles(200);
+    expect_waiting(1, "after a mute one cycle short");
+    mute_for(MUTE_CYCLES, 1, "mute of exactly one muted slot");
+    expect_waiting(0, "after the held swap");
+    pending_allowed = 16'h0000;
+    wait_commands();
+
+    // Two requests in one burst merge. A capture requested with either is
+    // ignored, in the first because it comes in the same write as the swap.
+    move_centres(wanted);
+    commit_only();
+    pending_allowed = DO_SWAP;
+    read_register(REG_LAST_RESULT, data);
+    hold_swap(wanted, DO_SWAP | DO_CAPTURE, "first of two swap requests");
+    expect_register(REG_IGNORED_COUNT, 16'd1, "capture requested with a swap");
+    dac_cycles(100);
+    write_register(REG_COMMAND, DO_SWAP | DO_CAPTURE);
+    expect_waiting(1, "second of two swap requests");
+    expect_register(REG_IGNORED_COUNT, 16'd2, "capture requested with a held swap");
+    expect_register(REG_LAST_RESULT, data, "captures requested with a held swap");
+    dac_cycles(100);
+    mute_for(3 * MUTE_CYCLES, 1, "two swap requests in one burst");
+    expect_waiting(0, "after two swap requests");
+    pending_allowed = 16'h0000;
+    wait_commands();
+
+    // No second swap: the next commit stays in the shadow set through a mute
+    move_centres(wanted);
+    commit_only();
+    dac_cycles(200);
+    mute_for(3 * MUTE_CYCLES, 0, "mute after a merged swap");
+    dac_cycles(100);
+
+    // A swap requested in a mute takes effect before the next burst
+    source.valid_mode = source.VALID_OFF;
+    dac_cycles(100);
+    swap_in_mute(wanted, DO_SWAP, "swap requested in a mute");
+    wait_commands();
+
+    // Commit and swap in one write in a mute: the swap waits for the commit
+    source.valid_mode = source.VALID_OFF;
+    dac_cycles(100);
+    move_centres(wanted);
+    swap_in_mute(wanted, DO_COMMIT | DO_SWAP, "commit and swap in a mute");
+    wait_commands();
+
+    // A capture in flight keeps the swap through a mute in its reference
+    // block and one in its replay, and the mute after it clears its block
+    set_capture();
+    for (int p = 0; p < PHASES; p++) begin
+      gain[p]  = (p < 4) ? 16 : -16;
+      slope[p] = 0;
+    end
+    set_plant(gain, slope);
+    bank_command(ZERO_SET, DO_LOAD);
+    commit_only();
+    write_register(REG_PHI, 16'd0);
+    plant.phi = 0;
+    pending_allowed = DO_SWAP;
+    request_cycle = scoreboard.cycle;
+    write_register(REG_COMMAND, DO_CAPTURE);
+    expect_held_swap(zero);
+    write_register(REG_COMMAND, DO_SWAP);
+    mute_for(4 * MUTE_CYCLES, 0, "mute in the reference block");
+    if (source.resume_word > request_cycle + 500)
+      fail($sformatf("the mute ended in cycle %0d, after the reference block from cycle %0d",
+                     source.resume_word, request_cycle));
+    else
+      note($sformatf("mute ended %0d cycles after the capture request", source.resume_word - request_cycle));
+    expect_waiting(1, "swap requested during a capture");
+    dac_cycles(400);
+    mute_for(4 * MUTE_CYCLES, 0, "mute in the replay");
+    read_register(REG_STATUS, status);
+    if (status[1:0] == 2'b00)
+      fail($sformatf("the capture had ended by the end of the mute (STATUS %h), so the mute proved nothing",
+                     status));
+    else
+      note($sformatf("STATUS %h after the mute in the replay", status));
+    wait_idle();
+    read_register(REG_LAST_RESULT, data);
+    if (data[2:0] != 3'(RESULT_ACCEPTED))
+      fail($sformatf("block captured while a swap waits gave outcome %0d", data[2:0]));
+    expect_filled(8'h11, "block captured while a swap waits");
+    expect_waiting(1, "after the capture");
+    mute_for(MUTE_CYCLES, 1, "mute after the capture");
+    expect_filled(8'h00, "after the held swap");
+    expect_waiting(0, "after the held swap");
+    pending_allowed = 16'h0000;
+    wait_commands();
+
+    // Accumulators and level start afresh. On zero taps with a clean plant
+    // every residual is zero, so the sweep must leave the taps where they are.
+    clear_plant();
+    read_all_taps(settled);
+    source.amplitude = 4000;
+    dac_cycles(600);
+    sweep(4000, "sweep after a held swap");
+    expect_register(REG_UPDATE_COUNT, 16'd1, "sweep after a held swap");
+    expect_taps(settled, "update after a held swap");
+
+    // Clearing the bit releases a waiting swap at once, clears the sweep and
+    // lets a held commit run
+    set_plant(gain, slope);
+    source.amplitude = 6000;
+    dac_cycles(600);
+    expect_block(1, RESULT_ACCEPTED, "block before the release");
+    expect_filled(8'h22, "block before the release");
+    wanted = settled;
+    move_centres(wanted);
+    commit_only();
+    pending_allowed = DO_SWAP | DO_COMMIT;
+    hold_swap(wanted, DO_SWAP, "swap before the release");
+    moved = wanted;
+    for (int p = 0; p < PHASES; p++) begin
+      moved[p][0] = moved[p][0] + 5000;
+      write_tap(p, 0, moved[p][0]);
+    end
+    write_register(REG_COMMAND, DO_COMMIT);
+    expect_register(REG_COMMAND, DO_SWAP | DO_COMMIT, "commit held before the release");
+    dac_cycles(200);
+    scoreboard.swap_held = 0;
+    request_cycle = scoreboard.cycle;
+    write_register(REG_MODE, 16'h0000);
+    answer_cycle = scoreboard.cycle;
+    dac_cycles(2 * LATENCY);
+    if (!scoreboard.swap_seen)
+      fail($sformatf("clearing SWAP_IN_MUTE in cycles %0d to %0d released no swap", request_cycle,
+                     answer_cycle));
+    else if (scoreboard.swap_word + 3 <= request_cycle || scoreboard.swap_word + 3 > answer_cycle)
+      fail($sformatf("clearing SWAP_IN_MUTE in cycles %0d to %0d gave coef_swap in cycle %0d", request_cycle,
+                     answer_cycle, scoreboard.swap_word + 3));
+    else
+      note($sformatf("SWAP_IN_MUTE cleared in cycles %0d to %0d, coef_swap in cycle %0d", request_cycle,
+                     answer_cycle, scoreboard.swap_word + 3));
+    scoreboard.close_swap();
+    expect_filled(8'h00, "after the release");
+    expect_waiting(0, "after the release");
+    pending_allowed = 16'h0000;
+    wait_commands();
+    source.valid_mode = source.VALID_OFF;
+    dac_cycles(100);
+    swap_in_mute(moved, DO_SWAP, "swap of the commit held until the release");
+
+    // With the bit clear a swap leaves the sweep as it is
+    dac_cycles(600);
+    expect_block(2, RESULT_ACCEPTED, "block before a swap with SWAP_IN_MUTE clear");
+    move_centres(moved);
+    swap_to(moved);
+    if (!scoreboard.swap_seen)
+      fail("commit and swap with SWAP_IN_MUTE clear showed no switch point");
+    expect_filled(8'h44, "after a swap with SWAP_IN_MUTE clear");
+    expect_waiting(0, "swap with SWAP_IN_MUTE clear");
+    mute(3 * LATENCY);
+  endtask
+
+  // ===========================================================================
+  // Test held_order
+  // ===========================================================================
+  task automatic test_held_order();
+    int          committed [0:7][0:7];
+    int          stored    [0:7][0:7];
+    int          master    [0:7][0:7];
+    int          status;
+    int          value;
+    int          delay;
+    int          stores;
+    bit          answered;
+    logic [15:0] data;
+    logic [7:0]  bytes [0:15];
+
+    watchdog_ns = 300000.0;
+
+    // One set in the data path, one in a bank set, one in the shadow set
+    random_set(3000, wanted);
+    load_set(wanted, 0);
+    random_set(3000, stored);
+    write_taps(stored);
+    bank_command(LOADED_SET, DO_STORE);
+    random_set(3000, committed);
+    write_taps(committed);
+    commit_only();
+    write_register(REG_MODE, SWAP_IN_MUTE);
+    source.kind       = source.KIND_UNIFORM;
+    source.amplitude  = SAMPLE_MAX;
+    source.valid_mode = source.VALID_ON;
+    dac_cycles(100);
+
+    // The swap waits, and a TAP_DATA write changes the master taps only
+    pending_allowed = DO_SWAP | DO_COMMIT | DO_LOAD;
+    hold_swap(committed, DO_SWAP, "swap in a burst");
+    master = committed;
+    move_centres(master);
+    read_tap(3, taps / 2, value);
+    if (value != master[3][taps / 2])
+      fail($sformatf("TAP_DATA write with a swap held: tap reads %0d, expected %0d", value,
+                     master[3][taps / 2]));
+
+    // Commit and load are held behind the swap
+    write_register(REG_COMMAND, DO_COMMIT);
+    dac_cycles(200);
+    expect_register(REG_COMMAND, DO_SWAP | DO_COMMIT, "commit held behind a swap");
+    write_register(REG_BANK_SET, 16'(LOADED_SET));
+    write_register(REG_COMMAND, DO_LOAD);
+    dac_cycles(200);
+    expect_register(REG_COMMAND, DO_SWAP | DO_COMMIT | DO_LOAD, "load held behind a swap");
+
+    // TAP_DATA writes are refused while the load is held
+    write_register(REG_TAP_INDEX, 16'(2 * 8 + 1));
+    ring.access(COMMAND_WRITE, REG_TAP_DATA, 16'(master[2][1] + 1000), status, data, answered);
+    if (!answered || status != STATUS_BUSY)
+      fail($sformatf("TAP_DATA write with a load held answered %0d with status %0d, expected 4", answered,
+                     status));
+    read_tap(2, 1, value);
+    if (value != master[2][1])
+      fail($sformatf("refused TAP_DATA write: tap reads %0d, expected %0d", value, master[2][1]));
+
+    // A store runs in the burst past the held commit and load
+    write_register(REG_BANK_SET, 16'(STORED_SET));
+    write_register(REG_COMMAND, DO_STORE);
+    stores = 0;
+    for (int i = 0; i < 50; i++) begin
+      read_register(REG_COMMAND, data);
+      stores++;
+      if (!data[3])
+        break;
+    end
+    if (data !== (DO_SWAP | DO_COMMIT | DO_LOAD))
+      fail($sformatf("store behind a held commit and load: COMMAND reads %h after %0d reads", data, stores));
+    write_register(REG_BANK_SET, 16'(LOADED_SET));
+
+    // Reads, writes and the ring carry on through a burst that never mutes
+    for (int i = 0; i < 16; i++)
+      bytes[i] = 8'($urandom);
+    for (int i = 0; i < 8; i++) begin
+      bytes[0] = 8'(1 + i);
+      expect_forward(bytes, 5, -1, delay);
+      write_register(REG_PHI, 16'(i % 4));
+      expect_register(REG_PHI, 16'(i % 4), "register access while a swap waits");
+      dac_cycles(500);
+    end
+    expect_waiting(1, "after a burst of 4000 cycles");
+    expect_register(REG_COMMAND, DO_SWAP | DO_COMMIT | DO_LOAD, "after a burst of 4000 cycles");
+
+    // The mute brings in the set committed before the request, then the
+    // held load and commit run in their order. The taps are read in a mute,
+    // which the simulator runs faster.
+    mute_for(MUTE_CYCLES, 1, "mute after the held requests");
+    source.valid_mode = source.VALID_OFF;
+    pending_allowed = 16'h0000;
+    wait_commands();
+    expect_taps(stored, "master taps after the held load");
+    swap_in_mute(stored, DO_SWAP, "swap of the held commit");
+    source.valid_mode = source.VALID_OFF;
+    dac_cycles(3 * LATENCY);
+
+    // The store wrote the master taps of the burst
+    bank_command(STORED_SET, DO_LOAD);
+    expect_taps(master, "bank set stored while a swap waits");
+
+    // rst_dac_n drops a held swap and a held commit
+    write_taps(committed);
+    commit_only();
+    source.valid_mode = source.VALID_ON;
+    dac_cycles(100);
+    pending_allowed = DO_SWAP | DO_COMMIT;
+    hold_swap(committed, DO_SWAP, "swap before rst_dac_n");
+    write_register(REG_COMMAND, DO_COMMIT);
+    expect_register(REG_COMMAND, DO_SWAP | DO_COMMIT, "commit before rst_dac_n");
+    dac_reset_pulse(20);
+    @(negedge clk_ring);
+    dac_reset_release();
+    ring.access(COMMAND_WRITE, REG_COMMAND, DO_SWAP, status, data, answered);
+    note($sformatf("swap requested in the first ring cycle after rst_dac_n: status %0d", status));
+    if (!answered || (status != STATUS_DONE && status != STATUS_ABORTED))
+      fail($sformatf("swap request after rst_dac_n answered %0d with status %0d", answered, status));
+    pending_allowed = 16'h0000;
+    ring_cycles(20);
+    check_reset_registers("after rst_dac_n with a swap held");
+    wait_commands();
+
+    // Nothing held survives the reset. The traffic has not stopped since, so
+    // a swap left over would take the new commit in the next mute.
+    write_register(REG_MODE, SWAP_IN_MUTE);
+    for (int p = 0; p < PHASES; p++)
+      for (int t = 0; t < TAP_SLOTS; t++)
+        wanted[p][t] = 0;
+    move_centres(wanted);
+    commit_only();
+    mute_for(3 * MUTE_CYCLES, 0, "mute after rst_dac_n");
+    dac_cycles(200);
+    pending_allowed = DO_SWAP;
+    hold_swap(wanted, DO_SWAP, "swap after rst_dac_n");
+    mute_for(MUTE_CYCLES, 1, "swap after rst_dac_n");
+    expect_waiting(0, "swap after rst_dac_n");
+    pending_allowed = 16'h0000;
+    wait_commands();
+    mute(3 * LATENCY);
+  endtask
+
+  // ===========================================================================
+  // Test held_adapt
+  // ===========================================================================
+  // The model's adaptation vectors with AUTO_COMMIT and SWAP_IN_MUTE. Each
+  // burst runs a sweep, then asks for two more, which must be ignored while
+  // the swap waits, and the mute that ends it brings in the new taps.
+  task automatic test_held_adapt();
+    int          gain  [0:7];
+    int          slope [0:7];
+    int          sweeps;
+    int          expected [0:7][0:7];
+    int          holds_before;
+    int          ignored;
+    logic [15:0] data;
+
+    watchdog_ns = 600000.0;
+    if (taps != vector_taps) begin
+      fail($sformatf("the adaptation vectors are for %0d taps, and CONFIG gives %0d", vector_taps, taps));
+      return;
+    end
+    set_capture();
+    for (int p = 0; p < PHASES; p++) begin
+      gain[p]  = coefficient_of(adapt_plant[p]);
+      slope[p] = coefficient_of(adapt_plant[8 + p]);
+    end
+    set_plant(gain, slope);
+    for (int w = 0; w < adapt_length; w++)
+      source.repeated[w] = adapt_words[w];
+    source.repeat_length = adapt_length;
+    source.play_next     = 0;
+    source.valid_mode    = source.VALID_REPEAT;
+    write_register(REG_MODE, AUTO_COMMIT | SWAP_IN_MUTE);
+    pending_allowed = DO_SWAP;
+    dac_cycles(100);
+
+    ignored = 0;
+    sweeps  = int'(adapt_expected[2]);
+    for (int s = 0; s < sweeps; s++) begin
+      int base;
+      base = 3 + 66 * s;
+      for (int p = 0; p < PHASES; p++)
+        for (int t = 0; t < TAP_SLOTS; t++)
+          expected[p][t] = coefficient_of(adapt_expected[base + 2 + 8 * p + t]);
+      write_register(REG_MU, adapt_expected[base]);
+      read_register(REG_HOLD_COUNT, data);
+      holds_before = int'(data);
+      for (int phi = 0; phi < 4; phi++) begin
+        if (phi == 3) begin
+          for (int p = 0; p < PHASES; p++)
+            for (int t = 0; t < TAP_SLOTS; t++)
+              scoreboard.set_coefficient(1, p, t, expected[p][t]);
+          scoreboard.open_held_swap();
+        end
+        // In the second burst a swap is also requested while the last block
+        // is captured. It waits for the block and its update, and merges
+        // with the automatic swap, so the same set comes in.
+        if (phi == 3 && s == 1) begin
+          write_register(REG_PHI, 16'd3);
+          plant.phi = 3;
+          write_register(REG_COMMAND, DO_CAPTURE);
+          write_register(REG_COMMAND, DO_SWAP);
+          wait_idle();
+          read_register(REG_LAST_RESULT, data);
+          if (data[2:0] != 3'(RESULT_ACCEPTED))
+            fail($sformatf("burst %0d: block at PHI 3 with a swap requested gave outcome %0d", s, data[2:0]));
+        end else begin
+          expect_block(phi, RESULT_ACCEPTED, $sformatf("burst %0d", s));
+        end
+        expect_register(REG_LAST_EXCITATION, adapt_expected[0], "vector block excitation");
+        expect_register(REG_LAST_LEVEL, adapt_expected[1], "vector block level");
+      end
+      expect_register(REG_UPDATE_COUNT, 16'(s + 1), "update of the burst's sweep");
+      read_register(REG_HOLD_COUNT, data);
+      if (int'(data) - holds_before != int'(adapt_expected[base + 1]))
+        fail($sformatf("burst %0d held %0d taps, expected %0d", s, int'(data) - holds_before,
+                       adapt_expected[base + 1]));
+      expect_waiting(1, $sformatf("burst %0d after its update", s));
+
+      // Two more sweeps' worth of captures in the same burst
+      for (int i = 0; i < 8; i++) begin
+        write_register(REG_PHI, 16'(i % 4));
+        write_register(REG_COMMAND, DO_CAPTURE);
+        ignored++;
+        dac_cycles(400);
+        expect_register(REG_COMMAND, DO_SWAP, $sformatf("burst %0d, capture %0d with the swap held", s, i));
+      end
+      expect_register(REG_IGNORED_COUNT, 16'(ignored), $sformatf("burst %0d captures ignored", s));
+      expect_register(REG_UPDATE_COUNT, 16'(s + 1), $sformatf("burst %0d after its ignored captures", s));
+      expect_filled(8'h00, $sformatf("burst %0d after its ignored captures", s));
+      if (s == 0 || s == sweeps - 1) begin
+        expect_taps(expected, $sformatf("burst %0d", s));
+      end else begin
+        for (int p = 0; p < PHASES; p++) begin
+          int value;
+          read_tap(p, taps / 2, value);
+          if (value != expected[p][taps / 2])
+            fail($sformatf("burst %0d: centre tap of phase %0d reads %0d, expected %0d", s, p, value,
+                           expected[p][taps / 2]));
+        end
+      end
+
+      mute_for(2 * MUTE_CYCLES, 1, $sformatf("mute after burst %0d", s));
+      expect_waiting(0, $sformatf("mute after burst %0d", s));
+      dac_cycles(100);
+    end
+    write_register(REG_MODE, 16'h0000);
+    pending_allowed = 16'h0000;
+    wait_commands();
+    note($sformatf("%0d bursts of one step each, %0d captures ignored", sweeps, ignored));
+  endtask
 
   // ===========================================================================
   // Run selection
@@ -1535,16 +2090,19 @@ module timc_tb;
 
     power_up();
     case (test_name)
-      "workload": test_workload();
-      "mute":     test_mute();
-      "bursts":   test_bursts();
-      "saturate": test_saturate();
-      "swap":     test_swap();
-      "sweep":    test_sweep();
-      "adapt":    test_adapt();
-      "resets":   test_resets();
-      "ring":     test_ring();
-      default:    fail($sformatf("no test named %s", test_name));
+      "workload":   test_workload();
+      "mute":       test_mute();
+      "bursts":     test_bursts();
+      "saturate":   test_saturate();
+      "swap":       test_swap();
+      "sweep":      test_sweep();
+      "adapt":      test_adapt();
+      "resets":     test_resets();
+      "ring":       test_ring();
+      "held_swap":  test_held_swap();
+      "held_order": test_held_order();
+      "held_adapt": test_held_adapt();
+      default:      fail($sformatf("no test named %s", test_name));
     endcase
     finish_run();
   end
diff --git a/tb/timc_tb_pkg.sv b/tb/timc_tb_pkg.sv
index f0e3984..a8cbf53 100644
--- a/tb/timc_tb_pkg.sv
+++ b/tb/timc_tb_pkg.sv
@@ -14,6 +14,7 @@ package timc_tb_pkg;
   localparam int SAMPLE_MAX   = 8191;
   localparam int SAMPLE_MIN   = -8192;
   localparam int LATENCY      = 10;
+  localparam int MUTE_CYCLES  = 10;
 
   // ---------------------------------------------------------------------------
   // Ring commands and statuses
@@ -68,6 +69,15 @@ package timc_tb_pkg;
   localparam logic [15:0] DO_LOAD    = 16'h0010;
   localparam logic [15:0] DO_CLEAR   = 16'h0020;
 
+  // ---------------------------------------------------------------------------
+  // Mode and status bits
+  // ---------------------------------------------------------------------------
+  localparam logic [15:0] AUTO_COMMIT  = 16'h0001;
+  localparam logic [15:0] SWAP_IN_MUTE = 16'h0002;
+
+  localparam int STATUS_ENGINE  = 2;
+  localparam int STATUS_WAITING = 3;
+
   // ---------------------------------------------------------------------------
   // Block outcomes
   // ---------------------------------------------------------------------------
@@ -103,7 +113,7 @@ package timc_tb_pkg;
   // ---------------------------------------------------------------------------
   function automatic int reset_value(int address, int taps);
     case (address)
-      'h00:    return 'h7C01;
+      'h00:    return 'h7C02;
       'h01:    return taps;
       'h07:    return 12;
       'h08:    return 1024;
diff --git a/tb/timc_tb_scoreboard.sv b/tb/timc_tb_scoreboard.sv
index a598237..71c41dc 100644
--- a/tb/timc_tb_scoreboard.sv
+++ b/tb/timc_tb_scoreboard.sv
@@ -34,6 +34,9 @@ module timc_tb_scoreboard
   bit swap_seen   = 0;
   bit swap_first  = 0;
   bit swap_last   = 0;
+  bit swap_held   = 0;
+  int swap_word   = -1;
+  int swap_gap    = 0;
 
   // ---------------------------------------------------------------------------
   // Checking state
@@ -105,6 +108,16 @@ module timc_tb_scoreboard
     return valid_history[word % DEPTH];
   endfunction
 
+  // Muted words right before a word, counted up to the muted slot
+  function automatic int muted_before(int word);
+    int count;
+    count = 0;
+    while (count < MUTE_CYCLES && word - count - 1 >= 0 && word - count - 1 > cycle - DEPTH &&
+           !valid_history[(word - count - 1) % DEPTH])
+      count++;
+    return count;
+  endfunction
+
   function automatic int input_sample(int index);
     int word;
     word = index >>> 3;
@@ -201,8 +214,12 @@ module timc_tb_scoreboard
         swap_seen  = 1;
         swap_first = !word_valid(word - 1);
         swap_last  = !valid_history[(word + 1) % DEPTH];
+        swap_word  = word;
+        swap_gap   = muted_before(word);
         take_new_set();
         expected = alternative;
+        if (swap_held && swap_gap < MUTE_CYCLES)
+          fail($sformatf("word %0d is the first with the new set after only %0d muted words", word, swap_gap));
       end
     end
 
@@ -285,11 +302,21 @@ module timc_tb_scoreboard
     swap_seen  = 0;
     swap_first = 0;
     swap_last  = 0;
+    swap_held  = 0;
+    swap_word  = -1;
+    swap_gap   = 0;
+  endtask
+
+  // A held swap may switch only on a word that follows a muted slot
+  task automatic open_held_swap();
+    open_swap();
+    swap_held = 1;
   endtask
 
   // Ends the window with the new set in force, whether or not a word showed it
   task automatic close_swap();
     swap_open = 0;
+    swap_held = 0;
     take_new_set();
   endtask
 
@@ -297,6 +324,7 @@ module timc_tb_scoreboard
     recovering  = 1;
     reset_cycle = cycle;
     swap_open   = 0;
+    swap_held   = 0;
     rise_head   = rise_tail;
     for (int s = 0; s < 2; s++)
       for (int p = 0; p < PHASES; p++)
diff --git a/tb/timc_tb_source.sv b/tb/timc_tb_source.sv
index 5951fb7..1e66694 100644
--- a/tb/timc_tb_source.sv
+++ b/tb/timc_tb_source.sv
@@ -58,6 +58,11 @@ module timc_tb_source
   bit  in_burst      = 0;
   real tone_phase    = 0.0;
 
+  // A pause mutes a running burst for an exact number of cycles
+  int  pause_left    = 0;
+  bit  pause_ending  = 0;
+  int  resume_word   = -1;
+
   initial begin
     in_data  = '0;
     in_valid = 1'b0;
@@ -99,7 +104,22 @@ module timc_tb_source
   // ---------------------------------------------------------------------------
   // Burst schedule
   // ---------------------------------------------------------------------------
+  function automatic bit paused();
+    if (pause_left > 0) begin
+      pause_left--;
+      pause_ending = (pause_left == 0);
+      return 1'b1;
+    end
+    if (pause_ending) begin
+      pause_ending = 0;
+      resume_word  = cycle;
+    end
+    return 1'b0;
+  endfunction
+
   function automatic bit next_valid();
+    if (valid_mode == VALID_ON && paused())
+      return 1'b0;
     case (valid_mode)
       VALID_ON:  return 1'b1;
       VALID_OFF: return 1'b0;
@@ -154,6 +174,11 @@ module timc_tb_source
   endtask
 
   task automatic drive_repeat();
+    if (paused()) begin
+      in_data  = 112'($urandom);
+      in_valid = 1'b0;
+      return;
+    end
     in_data   = repeated[play_next % repeat_length];
     in_valid  = 1'b1;
     play_next = (play_next + 1) % repeat_length;
@@ -185,6 +210,11 @@ module timc_tb_source
     valid_mode = VALID_PLAYBACK;
   endtask
 
+  task automatic pause(int cycles);
+    resume_word = -1;
+    pause_left  = cycles;
+  endtask
+
   task automatic set_bursts(int burst_low, int burst_high, int gap_low, int gap_high);
     burst_minimum = burst_low;
     burst_maximum = burst_high;
