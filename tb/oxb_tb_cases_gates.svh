// ============================================================================
// oxb_tb_cases_gates.svh : gate window ended by a pending change
// ============================================================================

  // ==================================================================== lists of the pending change
  localparam int     PENDING_TRIALS      = 5;
  localparam int     PENDING_WRAP_PORT   = 4;
  localparam int     PENDING_QUEUE       = 1;
  localparam int     PENDING_LENGTH      = 955;
  localparam longint PENDING_STAGGER     = 600;   // between the changes of two ports
  localparam longint PENDING_INTO_ENTRY5 = 315;   // change time inside list A's entry 5

  localparam int     PENDING_A_ENTRIES = 7;
  localparam longint PENDING_A_INTERVAL[PENDING_A_ENTRIES] = '{1923, 1967, 1897, 307, 498, 2200, 1396};
  localparam int     PENDING_A_STATES[PENDING_A_ENTRIES]   = '{'h0a3, 'h005, 'h0ee, 'h037, 'h072, 'h06b, 'h0ff};
  localparam longint PENDING_A_ENTRY4  = PENDING_A_INTERVAL[0] + PENDING_A_INTERVAL[1] + PENDING_A_INTERVAL[2]
                                         + PENDING_A_INTERVAL[3];

  localparam int     PENDING_B_ENTRIES = 5;
  localparam longint PENDING_B_CYCLE   = 6704;
  localparam longint PENDING_B_INTERVAL[PENDING_B_ENTRIES] = '{2200, 375, 1329, 556, 1000};
  localparam int     PENDING_B_STATES[PENDING_B_ENTRIES]   = '{'h0c9, 'h008, 'h0fb, 'h096, 'h0ff};
  localparam longint PENDING_B_ENTRY2  = PENDING_B_INTERVAL[0] + PENDING_B_INTERVAL[1];

  typedef struct {
    longint     start;
    longint     stop;
    logic [7:0] states;
  } pending_span_t;

  // The wrap port runs list A's first five entries, in a cycle of their sum.
  function automatic int pending_a_entries(int port);
    return (port == PENDING_WRAP_PORT) ? 5 : PENDING_A_ENTRIES;
  endfunction

  function automatic longint pending_a_cycle(int port);
    longint cycle = 0;
    for (int e = 0; e < pending_a_entries(port); e++) cycle += PENDING_A_INTERVAL[e];
    return cycle;
  endfunction

  // Gate states from list A's base on, list B from the change until horizon. List B ends before its cycle
  // does, so its last entry holds to the cycle end.
  function automatic void pending_spans(input int port, input longint base, input longint change,
                                        input longint horizon, ref pending_span_t spans[$]);
    longint start = base;
    longint stop;
    int     e = 0;
    spans.delete();
    while (start < change) begin
      stop = start + PENDING_A_INTERVAL[e];
      if (stop > change) stop = change;
      spans.push_back('{start, stop, 8'(PENDING_A_STATES[e])});
      start = stop;
      e = (e + 1) % pending_a_entries(port);
    end
    for (longint cycle = change; cycle < horizon; cycle += PENDING_B_CYCLE) begin
      start = cycle;
      for (e = 0; e < PENDING_B_ENTRIES; e++) begin
        stop = (e == PENDING_B_ENTRIES - 1) ? cycle + PENDING_B_CYCLE : start + PENDING_B_INTERVAL[e];
        spans.push_back('{start, stop, 8'(PENDING_B_STATES[e])});
        start = stop;
      end
    end
  endfunction

  // Time at which the gate of queue q closes, for a frame starting at time at; at itself when it is closed then
  function automatic real pending_close(ref pending_span_t spans[$], input int q, input real at);
    real close = at;
    foreach (spans[i]) begin
      if (real'(spans[i].stop) <= at) continue;
      if (!spans[i].states[q]) break;
      close = real'(spans[i].stop);
    end
    return close;
  endfunction

  // Burst items of a list, and of its administrative values with the change request
  function automatic void pending_list(input int port, input bit list_b, ref int addresses[$],
                                       ref logic [31:0] values[$]);
    int entries = list_b ? PENDING_B_ENTRIES : pending_a_entries(port);
    for (int e = 0; e < entries; e++) begin
      addresses.push_back(list_reg(port, e, 0));
      values.push_back(32'(list_b ? PENDING_B_INTERVAL[e] : PENDING_A_INTERVAL[e]));
      addresses.push_back(list_reg(port, e, 1));
      values.push_back(32'(list_b ? PENDING_B_STATES[e] : PENDING_A_STATES[e]));
    end
  endfunction

  function automatic void pending_admin(input int port, input bit list_b, input longint base, ref int addresses[$],
                                        ref logic [31:0] values[$]);
    addresses.push_back(port_reg(port, REG_ADMIN_BASE_LO));
    values.push_back(base[31:0]);
    if (model.gate[port].admin_base[63:32] != base[63:32]) begin
      addresses.push_back(port_reg(port, REG_ADMIN_BASE_HI));
      values.push_back(base[63:32]);
    end
    addresses.push_back(port_reg(port, REG_ADMIN_CYCLE));
    values.push_back(32'(list_b ? PENDING_B_CYCLE : pending_a_cycle(port)));
    addresses.push_back(port_reg(port, REG_ADMIN_LENGTH));
    values.push_back(list_b ? PENDING_B_ENTRIES : pending_a_entries(port));
    addresses.push_back(port_reg(port, REG_GATE_CONTROL));
    values.push_back(32'h3);
  endfunction

  // Start of a frame in ns, from a port cycle and time taken together, and whether it ran past its gate
  function automatic bit pending_overrun(input int port, input oxb_tb_frame item, input longint base,
                                         input longint change, input longint queued_ns, input longint queued_cycle,
                                         output real start_ns);
    pending_span_t spans[$];
    real           end_ns;
    real           close_ns;
    start_ns = real'(queued_ns) + real'(record(item).start_cycle - queued_cycle) * 4.0 * period_ns;
    end_ns = start_ns + real'(item.length() + WIRE_BYTES) * period_ns;
    pending_spans(port, base, change, change + 2 * PENDING_B_CYCLE, spans);
    close_ns = pending_close(spans, PENDING_QUEUE, start_ns);
    $display("%s%s", $sformatf("NOTE pending change, port %0d: %0d-byte frame %08h queued %0d ns into entry 4, ", port,
                               item.length(), item.id, queued_ns - base - PENDING_A_ENTRY4),
             $sformatf("from the change it starts at %0.1f ns and ends at %0.1f ns, and queue %0d closes at %0.1f ns",
                       start_ns - real'(change), end_ns - real'(change), PENDING_QUEUE, close_ns - real'(change)));
    if (end_ns <= close_ns) return 0;
    fail({$sformatf("pending change, port %0d: frame %08h ends %0.1f ns after queue %0d's gate closes, %0.1f ns after the change",
                    port, item.id, end_ns - close_ns, PENDING_QUEUE, close_ns - real'(change)),
          " (Interface Datasheet, section 4.2: a frame ends before its gate closes)"});
    return 1;
  endfunction

  // ==================================================================== pending change inside the lookahead
  // Each port runs list A and has a change to list B pending, due 315 ns into A's entry 5. A 955-byte frame of
  // queue 1 is queued 40 to 220 ns into A's entry 4, so it fits only with entry 5, which the change cuts, and
  // list B closes queue 1 in its entries 0 and 1. The frame must wait for B's entry 2. Odd trials give the
  // queue through its alias. From port 2 on, a 64-byte frame, which fits before the change, is queued just
  // ahead of it and must not wait. On the wrap port entry 4 is the last, and the change falls at the same time
  // inside entry 0 of the next cycle.
  task automatic gates_pending_change();
    oxb_tb_frame   frame[PORTS];
    oxb_tb_frame   lead[PORTS];
    longint        base[PORTS];
    longint        change[PORTS];
    longint        due[PORTS];
    longint        queued_ns[PORTS];
    longint        queued_cycle[PORTS];
    longint        first_base;
    int            addresses[$];
    logic [31:0]   values[$];
    real           port_ns = 4.0 * period_ns;
    real           start_ns;
    real           lag_ns;
    longint        limit;
    int            overruns = 0;
    int            frames = 0;

    wait_idle();
    wait_changes();
    for (int port = 0; port < PENDING_TRIALS; port++) wait_copy_done(port);

    // frames wait at ingress for their descriptors
    for (int port = 0; port < PENDING_TRIALS; port++) begin
      if (port >= 2) begin
        lead[port] = traffic.make_frame((port + 2) % PORTS, 0, 64, port, PENDING_QUEUE, DESC_MANUAL);
        traffic.send(lead[port]);
        frames++;
      end
      frame[port] = traffic.make_frame((port + 2) % PORTS, 0, PENDING_LENGTH, port,
                                       port[0] ? alias_queue(PENDING_QUEUE) : PENDING_QUEUE, DESC_MANUAL);
      traffic.send(frame[port]);
      frames++;
    end

    // list A on every port
    for (int port = 0; port < PENDING_TRIALS; port++) pending_list(port, 0, addresses, values);
    apb_write_burst(addresses, values);
    addresses.delete();
    values.delete();
    first_base = align_up(time_now + 1000, 100);
    for (int port = 0; port < PENDING_TRIALS; port++) begin
      base[port] = first_base + port * PENDING_STAGGER;
      change[port] = base[port] + PENDING_A_ENTRY4 + PENDING_A_INTERVAL[4] + PENDING_INTO_ENTRY5;
      due[port] = base[port] + PENDING_A_ENTRY4 + 40 + 60 * port;
      pending_admin(port, 0, base[port], addresses, values);
    end
    apb_write_burst(addresses, values);
    for (int port = 0; port < PENDING_TRIALS; port++)
      if (model.gate[port].change_time != base[port])
        fail($sformatf("pending change: port %0d change to list A requested after its base time", port));

    // descriptors inside entry 4
    for (int port = 0; port < PENDING_TRIALS; port++) begin
      fork
        automatic int trial = port;
        begin
          wait_time(due[trial]);
          if (!model.gate[trial].change_pending || model.gate[trial].change_time != change[trial])
            fail($sformatf("pending change: port %0d has no change to list B pending when its frame is queued", trial));
          queued_ns[trial] = time_now;
          queued_cycle[trial] = port_cycle;
          if (lead[trial] != null) lead[trial].item.arm(port_cycle);
          frame[trial].item.arm(port_cycle);
        end
      join_none
    end

    // list B behind each copy of list A
    for (int p = 0; p < PENDING_TRIALS; p++) begin
      wait_time(base[p] + 5);
      wait_copy_done(p);
      addresses.delete();
      values.delete();
      pending_list(p, 1, addresses, values);
      pending_admin(p, 1, change[p], addresses, values);
      apb_write_burst(addresses, values);
      if (model.gate[p].change_time != change[p])
        fail($sformatf("pending change: port %0d change time %0d, expected %0d", p, model.gate[p].change_time, change[p]));
      if (time_now >= due[p])
        fail($sformatf("pending change: port %0d change to list B requested after its frame was due", p));
    end

    // every frame ends before its gate closes, the short ones at once and the long ones from list B's entry 2
    for (int p = 0; p < PENDING_TRIALS; p++) begin
      wait_time(change[p] + PENDING_B_ENTRY2);
      limit = port_cycle + START_BOUND;
      while (!started_yet(frame[p]) && port_cycle < limit) @(port_event);
      if (lead[p] != null) begin
        if (!started_yet(lead[p]) || record(lead[p]).start_cycle > queued_cycle[p] + START_BOUND)
          fail({$sformatf("pending change, port %0d: frame %08h, which fits before the change, did not start within %0d",
                          p, lead[p].id, START_BOUND), " port cycles of its descriptor (Interface Datasheet, section 4.2)"});
        else overruns += pending_overrun(p, lead[p], base[p], change[p], queued_ns[p], queued_cycle[p], start_ns);
      end
      if (!started_yet(frame[p])) begin
        fail({$sformatf("pending change, port %0d: frame %08h did not start within %0d port cycles of list B's entry 2",
                        p, frame[p].id, START_BOUND),
              $sformatf(" opening queue %0d (Interface Datasheet, section 4.2: it waits for the first window it fits)",
                        PENDING_QUEUE)});
        continue;
      end
      if (pending_overrun(p, frame[p], base[p], change[p], queued_ns[p], queued_cycle[p], start_ns)) begin
        overruns++;
        continue;
      end
      lag_ns = start_ns - real'(change[p] + PENDING_B_ENTRY2);
      if (lag_ns < 0.0 || lag_ns > real'(START_BOUND) * port_ns)
        fail({$sformatf("pending change, port %0d: frame %08h started %0.1f ns after list B's entry 2 opened queue %0d,",
                        p, frame[p].id, lag_ns, PENDING_QUEUE),
              $sformatf(" expected 0 to %0.1f (Interface Datasheet, section 4.2: it waits for the first window it fits)",
                        real'(START_BOUND) * port_ns)});
    end
    $display("NOTE pending change: %0d of %0d frames ran into a closed gate", overruns, frames);

    for (int port = 0; port < PENDING_TRIALS; port++) gate_stop(port);
  endtask
