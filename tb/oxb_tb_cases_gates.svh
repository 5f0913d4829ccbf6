// ============================================================================
// oxb_tb_cases_gates.svh : gate windows, pending changes and exact closes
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

  // ==================================================================== gate close, exact
  // Window lengths past a frame's transmission time. The design's fit margin lies near these, so a frame may
  // start or wait, and only an overrun fails.
  localparam int     CLOSE_ONE_BEYOND   = 33;     // ns, one entry opens the queue
  localparam int     CLOSE_TWO_LOW      = 40;     // ns, two entries open the queue
  localparam int     CLOSE_TWO_HIGH     = 42;
  localparam int     CLOSE_SWEEP_LOW    = 34;     // ns, one entry, swept across the margin
  localparam int     CLOSE_SWEEP_HIGH   = 60;
  localparam longint CLOSE_BEFORE_NS    = 1200;   // every gate closed, ahead of the window
  localparam longint CLOSE_AFTER_NS     = 1500;   // every gate closed, after it
  localparam longint CLOSE_QUEUED_LEAD  = 300;    // frame queued this long before its window at least
  localparam longint CLOSE_LEAD_NS      = 4000;   // change requests to the earliest base
  localparam longint CLOSE_STOP_AFTER   = 1000;   // window close to the stop
  localparam longint CLOSE_LIST_RUN     = 3000;   // five-entry list running time
  localparam int     CLOSE_LIST_FRAMES  = 6;      // frames per port of a five-entry list
  localparam int     CLOSE_MAX_LENGTH   = 376;    // bytes, frames of one- and two-entry windows
  localparam int     CLOSE_ROUNDS       = 10;
  localparam int     CLOSE_MAX_ENTRIES  = 5;

  localparam int     CLOSE_ONE_ENTRY    = 0;
  localparam int     CLOSE_SWEPT        = 1;
  localparam int     CLOSE_TWO_ENTRIES  = 2;
  localparam int     CLOSE_FIVE_ENTRIES = 3;
  localparam int     CLOSE_KINDS        = 4;

  // ---------------------------------------------------------------- first beats in design time
  // The first beat seen at a port tick appeared at the port edge after the tick before, which saw time_ns
  // as it stood then. Time is kept in ps with the bench's fraction, so no rounding enters the check.
  bit     close_watch_on = 0;
  longint close_tick_ps = 0;
  longint close_start_ps[int unsigned];

  initial forever begin
    @(port_event);
    if (close_watch_on)
      for (int p = 0; p < PORTS; p++)
        if (offered_valid[p] && offer_cycle[p] == port_cycle && offered_beat[p].start && !offered_beat[p].cont
            && !close_start_ps.exists(int'(offered_beat[p].data)))
          close_start_ps[int'(offered_beat[p].data)] = close_tick_ps;
    close_tick_ps = time_now * 1000 + time_frac;
  end

  // ---------------------------------------------------------------- schedule of each port
  int          close_kind[PORTS];
  int          close_entries[PORTS];
  longint      close_interval[PORTS][CLOSE_MAX_ENTRIES];
  logic [7:0]  close_states[PORTS][CLOSE_MAX_ENTRIES];
  longint      close_base[PORTS];
  longint      close_stop[PORTS];
  int          close_sends[PORTS];
  longint      close_send_at[PORTS][CLOSE_LIST_FRAMES];
  int          close_send_length[PORTS][CLOSE_LIST_FRAMES];
  int          close_send_queue[PORTS][CLOSE_LIST_FRAMES];
  oxb_tb_frame close_frames[$];
  int          close_senders = 0;
  int          close_started[CLOSE_KINDS] = '{default: 0};
  int          close_waited[CLOSE_KINDS] = '{default: 0};
  int          close_overruns[CLOSE_KINDS] = '{default: 0};
  real         close_least_started[CLOSE_KINDS] = '{default: 1.0e9};   // ns of window past the frame
  real         close_most_waited[CLOSE_KINDS] = '{default: -1.0e9};

  function automatic longint close_cycle(int p);
    longint cycle = 0;
    for (int e = 0; e < close_entries[p]; e++) cycle += close_interval[p][e];
    return cycle;
  endfunction

  // time for which queue q is open in a one- or two-entry window
  function automatic longint close_window(int p);
    return close_cycle(p) - CLOSE_BEFORE_NS - CLOSE_AFTER_NS;
  endfunction

  // Time in ps at which the gate of queue q closes for a frame starting at start_ps, or -1 when the gate is
  // closed then. A gate that the list never closes stays open for good.
  function automatic longint close_time_ps(int p, int q, longint start_ps);
    longint from = close_base[p];
    longint to;
    bit     opened = 0;
    if (start_ps < from * 1000) return -1;
    for (int cycle = 0; cycle < 64; cycle++)
      for (int e = 0; e < close_entries[p]; e++) begin
        to = from + close_interval[p][e];
        if (to * 1000 > start_ps) begin
          if (!close_states[p][e][q]) return opened ? from * 1000 : -1;
          opened = 1;
        end
        from = to;
      end
    return FOREVER;
  endfunction

  // ---------------------------------------------------------------- lists
  // The frame of a one- or two-entry window arrives in entry 0 and is queued at least CLOSE_QUEUED_LEAD ns
  // before its window. Frames of a five-entry list arrive at random times while it runs. Every draw is made
  // here, ahead of the processes that send, so that the run does not depend on their order.
  function automatic void close_plan(int p, int kind);
    int     length = random.range(MIN_FRAME_BYTES, CLOSE_MAX_LENGTH);
    int     q = random.range(0, QUEUES_PER_PORT - 1);
    longint transmit_x5 = longint'(length + WIRE_BYTES) * 4;   // transmission time in ns, times 5
    longint window;
    longint first;
    longint at;
    close_kind[p] = kind;
    close_sends[p] = 1;
    close_send_at[p][0] = random.range(0, 400);
    close_send_length[p][0] = length;
    close_send_queue[p][0] = q;
    case (kind)
      CLOSE_ONE_ENTRY, CLOSE_SWEPT: begin
        if (kind == CLOSE_ONE_ENTRY) window = (transmit_x5 + 5 * CLOSE_ONE_BEYOND + 4) / 5;
        else window = (transmit_x5 + 5 * random.range(CLOSE_SWEEP_LOW, CLOSE_SWEEP_HIGH) + 4) / 5;
        close_entries[p] = 3;
        close_interval[p][0] = CLOSE_BEFORE_NS;
        close_states[p][0] = queue_byte(0);
        close_interval[p][1] = window;
        close_states[p][1] = queue_byte(1 << q);
        close_interval[p][2] = CLOSE_AFTER_NS;
        close_states[p][2] = queue_byte(0);
      end
      CLOSE_TWO_ENTRIES: begin
        window = (transmit_x5 + 5 * CLOSE_TWO_LOW + 4) / 5 + random.range(0, CLOSE_TWO_HIGH - CLOSE_TWO_LOW - 1);
        first = random.range(MIN_INTERVAL_NS, int'(window) - MIN_INTERVAL_NS);
        close_entries[p] = 4;
        close_interval[p][0] = CLOSE_BEFORE_NS;
        close_states[p][0] = queue_byte(0);
        close_interval[p][1] = first;
        close_states[p][1] = queue_byte(1 << q);
        close_interval[p][2] = window - first;
        close_states[p][2] = queue_byte((1 << q) | random.range(0, (1 << QUEUES_PER_PORT) - 1));
        close_interval[p][3] = CLOSE_AFTER_NS;
        close_states[p][3] = queue_byte(0);
      end
      default: begin
        close_entries[p] = CLOSE_MAX_ENTRIES;
        for (int e = 0; e < CLOSE_MAX_ENTRIES; e++) begin
          close_interval[p][e] = random.range(60, 260);
          close_states[p][e] = queue_byte(random.range(0, (1 << QUEUES_PER_PORT) - 1));
        end
        close_sends[p] = CLOSE_LIST_FRAMES;
        for (int i = 0; i < CLOSE_LIST_FRAMES; i++) begin
          close_send_at[p][i] = random.range(0, CLOSE_LIST_RUN - 600);
          close_send_length[p][i] = random.chance(50) ? 61 : 75;
          close_send_queue[p][i] = random.range(0, QUEUES_PER_PORT - 1);
        end
        for (int i = 1; i < CLOSE_LIST_FRAMES; i++)
          for (int j = i; j > 0 && close_send_at[p][j - 1] > close_send_at[p][j]; j--) begin
            at = close_send_at[p][j];
            close_send_at[p][j] = close_send_at[p][j - 1];
            close_send_at[p][j - 1] = at;
          end
      end
    endcase
  endfunction

  function automatic void close_list_items(int p, ref int addresses[$], ref logic [31:0] values[$]);
    for (int e = 0; e < close_entries[p]; e++) begin
      addresses.push_back(list_reg(p, e, 0));
      values.push_back(32'(close_interval[p][e]));
      addresses.push_back(list_reg(p, e, 1));
      values.push_back({22'b0, 2'(OP_SET), close_states[p][e]});
    end
  endfunction

  function automatic void close_admin_items(int p, ref int addresses[$], ref logic [31:0] values[$]);
    addresses.push_back(port_reg(p, REG_ADMIN_BASE_LO));
    values.push_back(close_base[p][31:0]);
    if (model.gate[p].admin_base[63:32] != close_base[p][63:32]) begin
      addresses.push_back(port_reg(p, REG_ADMIN_BASE_HI));
      values.push_back(close_base[p][63:32]);
    end
    addresses.push_back(port_reg(p, REG_ADMIN_CYCLE));
    values.push_back(32'(close_cycle(p)));
    addresses.push_back(port_reg(p, REG_ADMIN_LENGTH));
    values.push_back(close_entries[p]);
    addresses.push_back(port_reg(p, REG_GATE_CONTROL));
    values.push_back(32'h3);
  endfunction

  // ---------------------------------------------------------------- frames of one port
  // Each egress port takes its frames from an ingress port of its own.
  task automatic close_send(int p, int ingress);
    oxb_tb_frame frame;
    int          q;
    for (int i = 0; i < close_sends[p]; i++) begin
      wait_time(close_base[p] + close_send_at[p][i]);
      q = close_send_queue[p][i];
      frame = traffic.make_frame(ingress, model.express_queues[p][q], close_send_length[p][i], p, q,
                                 DESC_AFTER_END, 0);
      traffic.send(frame);
      close_frames.push_back(frame);
    end
    if (close_kind[p] != CLOSE_FIVE_ENTRIES) begin
      wait_time(close_base[p] + CLOSE_BEFORE_NS - CLOSE_QUEUED_LEAD);
      if (record(frame) == null || record(frame).pair_cycle < 0)
        fail($sformatf("gate close, port %0d: frame %08h not queued %0d ns before its window", p, frame.id,
                       CLOSE_QUEUED_LEAD));
    end
    close_senders--;
  endtask

  // ---------------------------------------------------------------- one frame against its schedule
  // A frame that starts once its schedule is stopped waited, and the open gates let it go.
  function automatic void close_judge(oxb_tb_frame frame);
    int     p = frame.egress_port;
    int     q = frame.queue % QUEUES_PER_PORT;
    int     kind = close_kind[p];
    longint base_ps = close_base[p] * 1000;
    longint start_ps;
    longint end_ps;
    longint close_ps;
    real    excess;
    string  what;
    if (!close_start_ps.exists(frame.id)) begin
      fail($sformatf("gate close, port %0d: no first beat seen for frame %08h", p, frame.id));
      return;
    end
    start_ps = close_start_ps[frame.id];
    excess = real'(close_window(p)) - real'(frame.length() + WIRE_BYTES) * 0.8;
    if (start_ps >= close_stop[p] * 1000) begin
      close_waited[kind]++;
      if (kind != CLOSE_FIVE_ENTRIES && excess > close_most_waited[kind]) close_most_waited[kind] = excess;
      return;
    end
    close_started[kind]++;
    if (kind != CLOSE_FIVE_ENTRIES && excess < close_least_started[kind]) close_least_started[kind] = excess;

    end_ps = start_ps + longint'(frame.length() + WIRE_BYTES) * 800;
    close_ps = close_time_ps(p, q, start_ps);
    if (model.express_queues[p][q]) what = "express";
    else what = "preemptable";
    what = $sformatf("gate close, port %0d: %0d-byte %s frame %08h of queue %0d", p, frame.length(), what, frame.id, q);
    if (kind != CLOSE_FIVE_ENTRIES)
      $display("NOTE %s starts %0.3f ns after its base, %0.3f ns from its end to the close (window %0d ns, %0.1f ns past the frame)",
               what, real'(start_ps - base_ps) / 1000.0, real'(close_ps - end_ps) / 1000.0, close_window(p), excess);
    if (close_ps < 0) begin
      close_overruns[kind]++;
      fail($sformatf("%s starts %0.3f ns after its base with its gate closed (Interface Datasheet, section 4.2)", what,
                     real'(start_ps - base_ps) / 1000.0));
    end else if (end_ps > close_ps) begin
      close_overruns[kind]++;
      fail($sformatf("%s starts %0.3f ns after its base and ends %0.3f ns after its gate closes (Interface Datasheet, section 4.2)",
                     what, real'(start_ps - base_ps) / 1000.0, real'(end_ps - close_ps) / 1000.0));
    end
  endfunction

  // ---------------------------------------------------------------- rounds
  task automatic gates_close_round(int round);
    int          addresses[$];
    logic [31:0] values[$];
    logic [31:0] express_lo = '0;
    logic [31:0] express_hi = '0;
    int          kind;
    int          order[$];
    longint      first_base;
    int          slot;
    int          p;

    wait_idle();
    close_frames.delete();

    // classes: each port draws its express queues
    for (p = 0; p < PORTS; p++) begin
      if (p < 4) express_lo[8*p +: 8] = queue_byte(random.range(0, (1 << QUEUES_PER_PORT) - 1));
      else express_hi[8*(p-4) +: 8] = queue_byte(random.range(0, (1 << QUEUES_PER_PORT) - 1));
    end
    apb_write(REG_EXPRESS_QUEUES_LO, express_lo);
    apb_write(REG_EXPRESS_QUEUES_HI, express_hi);

    // three one-entry windows, one swept, two two-entry windows and two five-entry lists, moved round the ports
    for (p = 0; p < PORTS; p++) begin
      case ((p + round) % PORTS)
        0, 1, 2: kind = CLOSE_ONE_ENTRY;
        3:       kind = CLOSE_SWEPT;
        4, 5:    kind = CLOSE_TWO_ENTRIES;
        default: kind = CLOSE_FIVE_ENTRIES;
      endcase
      close_plan(p, kind);
      close_list_items(p, addresses, values);
    end
    apb_write_burst(addresses, values);

    addresses.delete();
    values.delete();
    first_base = align_up(time_now + CLOSE_LEAD_NS, 100);
    for (p = 0; p < PORTS; p++) begin
      close_base[p] = first_base + random.range(0, 399);
      close_stop[p] = (close_kind[p] == CLOSE_FIVE_ENTRIES) ? close_base[p] + CLOSE_LIST_RUN
                                                            : close_base[p] + close_cycle(p) - CLOSE_AFTER_NS
                                                              + CLOSE_STOP_AFTER;
      close_admin_items(p, addresses, values);
    end
    apb_write_burst(addresses, values);
    for (p = 0; p < PORTS; p++)
      if (model.gate[p].change_time != close_base[p])
        fail($sformatf("gate close: port %0d change requested after its base time", p));

    // frames, then each schedule stops in the order of its stop time
    close_senders = PORTS;
    for (p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        close_send(port, (port + 1 + round) % PORTS);
      join_none
    end
    for (p = 0; p < PORTS; p++) begin
      slot = 0;
      while (slot < order.size() && close_stop[order[slot]] <= close_stop[p]) slot++;
      order.insert(slot, p);
    end
    foreach (order[i]) begin
      wait_time(close_stop[order[i]]);
      close_stop[order[i]] = time_now;
      gate_stop(order[i]);
    end
    while (close_senders > 0) @(port_event);
    wait_receive_idle();
    wait_idle();

    foreach (close_frames[i]) close_judge(close_frames[i]);
  endtask

  task automatic gates_close();
    string names[CLOSE_KINDS] = '{"one-entry windows", "swept windows", "two-entry windows", "five-entry lists"};
    string text;

    setup_defaults();
    close_watch_on = 1;
    for (int round = 0; round < CLOSE_ROUNDS; round++) gates_close_round(round);
    close_watch_on = 0;

    for (int kind = 0; kind < CLOSE_KINDS; kind++) begin
      text = "";
      if (kind != CLOSE_FIVE_ENTRIES && close_started[kind] > 0)
        text = {text, $sformatf(", least window past a frame that started %0.1f ns", close_least_started[kind])};
      if (kind != CLOSE_FIVE_ENTRIES && close_waited[kind] > 0)
        text = {text, $sformatf(", most past a frame that waited %0.1f ns", close_most_waited[kind])};
      $display("NOTE gate close, %s: %0d frames started in their windows, %0d waited for the stop, %0d ran past the close%s",
               names[kind], close_started[kind], close_waited[kind], close_overruns[kind], text);
    end
    if (close_started[CLOSE_ONE_ENTRY] + close_started[CLOSE_SWEPT] + close_started[CLOSE_TWO_ENTRIES]
        + close_started[CLOSE_FIVE_ENTRIES] == 0)
      fail("gate close: no frame started under its schedule");
  endtask
