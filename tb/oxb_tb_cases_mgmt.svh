// ============================================================================
// oxb_tb_cases_mgmt.svh : management writes and events around resets
// ============================================================================

  // ==================================================================== timing references
  localparam int  CAUGHT_PORT     = 2;       // shares its list macro with port 3
  localparam int  CAUGHT_ENTRY    = 2;
  localparam int  CAUGHT_PHASE_PS = 3100;    // access edge 0.1 ns ahead of a port edge
  localparam real CHANGE_LEAD_NS  = 40.0;    // change time after the access edge
  localparam real SETTLE_FALL_NS  = 40.0;    // APB side sees the end of a core reset
  localparam real SETTLE_RISE_NS  = 80.0;
  localparam real APB_RESET_NS    = 30.0;    // two clk_apb cycles after the APB side leaves reset

  realtime chip_port_edge = 0;
  realtime apb_fall = 0;

  // The chip's clk_port edge ends the core cycle in which port_event fires.
  always @(port_event) chip_port_edge = $realtime + period_ns / 2.0;
  always @(negedge clk_apb) apb_fall = $realtime;

  // First access edge at or after not_before that lies phase_ps after a clk_port edge. An access started at
  // once from a clk_apb negedge has its access edge 15 ns later, and the phases repeat every 80 ns.
  function automatic realtime aligned_edge(int phase_ps, realtime not_before);
    longint port_ps = longint'(period_ns * 4000.0);
    longint port_edge_ps = longint'(chip_port_edge * 1000.0);
    longint edge_ps = longint'(apb_fall * 1000.0) + 15000;
    longint gap;
    while (edge_ps < longint'(not_before * 1000.0)) edge_ps += 10000;
    repeat (16) begin
      gap = (edge_ps - port_edge_ps) % port_ps;
      if (gap < 0) gap += port_ps;
      if (gap == longint'(phase_ps)) return edge_ps / 1000.0;
      edge_ps += 10000;
    end
    return -1.0;
  endfunction

  task automatic align_access(realtime access_edge);
    if (access_edge < $realtime + 15.0) begin
      fail($sformatf("access edge at %0.1f ns is already past", access_edge));
      finish();
    end
    #(access_edge - 15.0 - $realtime);
  endtask

  // core reset from a given core edge after the access edge
  task automatic reset_after_edge(realtime access_edge, int core_edges, int hold, output realtime fall);
    #(access_edge - $realtime);
    repeat (core_edges) @(negedge clk_core);
    fall = $realtime;
    assert_core_reset();
    wait_port_cycles(hold);
    @(negedge clk_core);
    rst_core_n = 1;
    repeat (400) begin
      if (!core_in_reset) break;
      @(negedge clk_core);
    end
    if (core_in_reset) fail("core group did not leave reset");
  endtask

  // APB side has seen the end of the core reset
  task automatic wait_core_side_back();
    realtime back = fwd_reset_fall + SETTLE_FALL_NS;
    if (fwd_reset_rise + SETTLE_RISE_NS > back) back = fwd_reset_rise + SETTLE_RISE_NS;
    if (back > $realtime) #(back - $realtime);
    repeat (2) @(negedge clk_apb);
  endtask

  // ==================================================================== core-side writes caught by a core reset
  function automatic entry_t known_entry(int port, int index);
    entry_t entry;
    if (port == CAUGHT_PORT && index == CAUGHT_ENTRY) return '{32'd1200, 8'h33, 2'd2};
    entry.interval = 32'(1000 + 100 * index + 37 * port);
    entry.states = 8'(8'h81 >> index) ^ 8'(port);
    entry.operation = 2'(index % 3);
    return entry;
  endfunction

  task automatic write_known(int port, int index);
    entry_t entry = known_entry(port, index);
    write_entry(port, index, entry.interval, entry.states, entry.operation);
  endtask

  task automatic read_entry(int port, int index, output entry_t entry);
    logic [31:0] interval;
    logic [31:0] states;
    apb_read(list_reg(port, index, 0), interval);
    apb_read(list_reg(port, index, 1), states);
    entry = '{interval, states[7:0], states[9:8]};
  endtask

  // outcome against the table of section 2.7
  task automatic judge_caught(string what, bit error, logic [31:0] prdata, realtime access_edge, realtime fall,
                              realtime ready_edge, ref int counts[4]);
    int outcome = read_outcome(access_edge, ready_edge);
    $display("NOTE %s: rst_core_n fell %0.1f ns, fwd_reset rose %0.1f ns, PREADY %0.1f ns after the access edge, %s",
             what, fall - access_edge, fwd_reset_rise - access_edge, ready_edge - access_edge,
             error ? "PSLVERR" : "completed");
    counts[error ? 1 : 0]++;
    if (prdata !== 32'h0)
      fail($sformatf("%s: PRDATA %08h in a write, the datasheet (section 2.7) gives 0", what, prdata));
    if (outcome == 0 && !error)
      fail($sformatf("%s: completed, but fwd_reset rose %0.1f ns after the access edge, where section 2.7 gives PSLVERR",
                     what, fwd_reset_rise - access_edge));
    if (outcome == 2 && error)
      fail($sformatf("%s: PSLVERR, but fwd_reset rose %0.1f ns after the access edge and PREADY at %0.1f ns, where section 2.7 leaves the write untouched",
                     what, fwd_reset_rise - access_edge, ready_edge - access_edge));
  endtask

  // STATES writes with a core reset asserted from 26 to 46 ns after their access edge, which lies 0.1 ns ahead
  // of a port edge. A write that ends with PSLVERR must leave the entry as it was.
  task automatic caught_list_write(ref int counts[4]);
    entry_t      old_entry = known_entry(CAUGHT_PORT, CAUGHT_ENTRY);
    entry_t      new_entry = '{32'd5140, 8'h4D, 2'd0};
    entry_t      seen;
    logic [31:0] prdata;
    bit          error;
    realtime     access_edge;
    realtime     fall;
    realtime     ready_edge;
    bit          reset_done;
    string       what;

    for (int edges = 33; edges <= 59; edges += 2) begin
      what = $sformatf("STATES write, reset %0d core edges after the access edge", edges);
      apb_write(list_reg(CAUGHT_PORT, CAUGHT_ENTRY, 0), new_entry.interval);
      access_edge = aligned_edge(CAUGHT_PHASE_PS, $realtime + 20.0);
      align_access(access_edge);
      reset_done = 0;
      fork
        begin
          reset_after_edge(access_edge, edges, 3, fall);
          reset_done = 1;
        end
      join_none
      apb_do(1, list_reg(CAUGHT_PORT, CAUGHT_ENTRY, 1), {22'b0, new_entry.operation, new_entry.states}, 4'hF, prdata,
             error, 1);
      ready_edge = apb_ready_edge;
      wait (reset_done);
      wait_core_side_back();
      judge_caught(what, error, prdata, access_edge, fall, ready_edge, counts);

      read_entry(CAUGHT_PORT, CAUGHT_ENTRY, seen);
      $display("NOTE %s: entry %0d reads %0d / %03h", what, CAUGHT_ENTRY, seen.interval, {seen.operation, seen.states});
      if (error && seen !== old_entry) begin
        counts[2]++;
        fail($sformatf("%s: PSLVERR, yet entry %0d reads %0d / %03h instead of its old %0d / %03h (section 2.7, a write ending with PSLVERR has no effect)",
                       what, CAUGHT_ENTRY, seen.interval, {seen.operation, seen.states}, old_entry.interval,
                       {old_entry.operation, old_entry.states}));
      end
      if (!error && seen !== new_entry)
        fail($sformatf("%s: completed, yet entry %0d reads %0d / %03h instead of %0d / %03h (section 2.7, an answer that stands completes the write)",
                       what, CAUGHT_ENTRY, seen.interval, {seen.operation, seen.states}, new_entry.interval,
                       {new_entry.operation, new_entry.states}));

      // old value back for the next trial
      if (seen !== old_entry) write_known(CAUGHT_PORT, CAUGHT_ENTRY);
    end
  endtask

  // CONFIG_CHANGE writes whose change time falls 40 ns after their access edge, each caught by a core reset.
  // A write that completed may have swapped the banks before the reset. One that ended with PSLVERR must leave
  // the operational bank as it was, and after the reset no change is pending and the schedule is stopped.
  task automatic caught_config_change(ref int counts[4]);
    logic [31:0] prdata;
    logic [31:0] status;
    logic [31:0] control;
    logic        bank;
    bit          error;
    longint      base;
    realtime     access_edge;
    realtime     fall;
    realtime     ready_edge;
    bit          reset_done;
    string       what;

    apb_write(port_reg(CAUGHT_PORT, REG_ADMIN_CYCLE), 32'd100000);
    apb_write(port_reg(CAUGHT_PORT, REG_ADMIN_LENGTH), 32'd8);
    for (int edges = 35; edges <= 47; edges += 4) begin
      what = $sformatf("CONFIG_CHANGE write, reset %0d core edges after the access edge", edges);
      oper_status(CAUGHT_PORT, status);
      bank = status[8];

      // The bench advances time_ns by period_ps each core cycle. The base is written again when the writes
      // run past the access edge chosen for it.
      repeat (4) begin
        access_edge = aligned_edge(CAUGHT_PHASE_PS, $realtime + 300.0);
        base = time_now + longint'((access_edge + CHANGE_LEAD_NS - $realtime) / period_ns * real'(period_ps) / 1000.0);
        apb_write(port_reg(CAUGHT_PORT, REG_ADMIN_BASE_LO), base[31:0]);
        apb_write(port_reg(CAUGHT_PORT, REG_ADMIN_BASE_HI), base[63:32]);
        if (access_edge >= $realtime + 15.0) break;
      end
      align_access(access_edge);
      reset_done = 0;
      fork
        begin
          reset_after_edge(access_edge, edges, 3, fall);
          reset_done = 1;
        end
      join_none
      apb_do(1, port_reg(CAUGHT_PORT, REG_GATE_CONTROL), 32'h3, 4'hF, prdata, error, 1);
      ready_edge = apb_ready_edge;
      wait (reset_done);
      wait_core_side_back();
      judge_caught(what, error, prdata, access_edge, fall, ready_edge, counts);

      // The write completed after the reset had stopped the schedule it asked for.
      if (!error) begin
        model.gate[CAUGHT_PORT].core_reset();
        model.gate[CAUGHT_PORT].ambiguous_change = 0;
      end

      apb_read(port_reg(CAUGHT_PORT, REG_GATE_CONTROL), control);
      oper_status(CAUGHT_PORT, status);
      $display("NOTE %s: change time %0d ns after the access edge, GATE_CONTROL %0h, bank %0d to %0d", what,
               longint'(CHANGE_LEAD_NS), control[2:0], bank, status[8]);
      if (control[2:1] !== 2'b00)
        fail($sformatf("%s: GATE_CONTROL %0h after the reset, section 5.1 keeps schedules stopped with no change pending",
                       what, control[2:0]));
      if (error && status[8] !== bank) begin
        counts[3]++;
        fail($sformatf("%s: PSLVERR, yet the operational bank changed from %0d to %0d (section 2.7, a write ending with PSLVERR has no effect)",
                       what, bank, status[8]));
      end
      if (status[9]) wait_copy_done(CAUGHT_PORT);
    end
  endtask

  task automatic reset_catches_writes();
    int counts[4] = '{0, 0, 0, 0};
    int entries[$] = '{0, 1, 2, 3, 4, 5, 6, 7};

    // known lists on both ports of the macro
    for (int port = CAUGHT_PORT; port <= CAUGHT_PORT + 1; port++)
      for (int index = 0; index < 8; index++) write_known(port, index);

    caught_list_write(counts);
    caught_config_change(counts);

    // neighbours untouched, lists kept through the resets
    for (int port = CAUGHT_PORT; port <= CAUGHT_PORT + 1; port++) read_back(port, entries, "list after caught writes");
    $display("NOTE caught writes: %0d completed, %0d ended with PSLVERR, of those %0d list writes and %0d changes took effect",
             counts[0], counts[1], counts[2], counts[3]);
    if (counts[0] == 0 || counts[1] == 0) fail("caught writes did not reach both outcomes");
  endtask

  // ==================================================================== status events after an APB reset
  // A phase_sync pulse in the core cycle that ends at the first core edge at or after the given time. The
  // bench sets phase_sync at every core negedge, so the pulse is set just after one and lasts a single cycle.
  task automatic phase_pulse_at(realtime at, output realtime pulse_edge);
    forever begin
      @(negedge clk_core);
      #0.1;
      pulse_edge = $realtime - 0.1 + period_ns / 2.0;
      if (pulse_edge >= at && copy_phase != 3) break;
    end
    phase_sync = 1;
  endtask

  task automatic events_after_apb_reset();
    realtime     first_edge;
    realtime     event_edge;
    real         offsets[$] = '{20.0, 24.0, 28.0, 29.6, 31.2, 32.8, 34.4, 35.2, 36.0, 36.8, 37.6, 38.4, 40.0, 44.0, 48.0,
                                 52.0, 56.0, 60.0, 64.0};
    real         offset;
    logic [31:0] data;
    int          kept = 0;
    int          lost = 0;
    int          early = 0;

    for (int trial = 0; trial <= offsets.size(); trial++) begin
      repeat (1 + 3 * trial) @(negedge clk_core);
      rst_apb_n = 0;
      repeat (60 + trial % 13) @(negedge clk_core);
      rst_apb_n = 1;
      @(posedge clk_apb);
      first_edge = $realtime;

      // The last trial has no event, so a bit set without one would show.
      if (trial < offsets.size()) begin
        phase_pulse_at(first_edge + offsets[trial], event_edge);
        offset = event_edge - first_edge;
      end
      repeat (20) @(negedge clk_apb);
      model.config_defaults();
      apb_read(REG_IRQ_STATUS, data);
      if (trial == offsets.size()) begin
        $display("NOTE APB reset with no event: IRQ_STATUS %02h", data[4:0]);
        if (data[IRQ_PHASE_ERROR] !== 1'b0) fail("PHASE_ERROR set after an APB reset with no event");
        continue;
      end

      $display("NOTE phase error %0.1f ns after the first clk_apb edge of the release: IRQ_STATUS %02h", offset, data[4:0]);
      if (offset <= APB_RESET_NS) early++;
      else if (data[IRQ_PHASE_ERROR] === 1'b1) kept++;
      else begin
        lost++;
        fail($sformatf("phase error %0.1f ns after the first clk_apb edge of an APB release set no PHASE_ERROR bit (section 3.1 loses only events in the first %0.0f ns)",
                       offset, APB_RESET_NS));
      end
    end
    $display("NOTE events after APB resets: %0d kept, %0d lost, %0d within the first two clk_apb cycles", kept, lost, early);
  endtask
