// ============================================================================
// oxb_tb_cases_hold.svh : gate closes behind beats the MAC holds
// ============================================================================

  // ==================================================================== settings
  localparam int     HOLD_NONE           = 0;
  localparam int     HOLD_LAST           = 1;      // last beat of a frame
  localparam int     HOLD_CUT            = 2;      // cut beat, end 1 and final 0
  localparam int     HOLD_OTHER          = 0;

  localparam longint HOLD_CYCLE_NS       = 4000;
  localparam longint HOLD_OPEN_NS        = 2000;   // queue q open, then every gate closed
  localparam longint HOLD_PAST_CLOSE     = 203;    // last beat held until this long after the close
  localparam longint HOLD_SHORT_NS       = 1500;   // control: last beat held until this far into the window
  localparam int     HOLD_LONG_LENGTH    = 1000;
  localparam int     HOLD_SHORT_LENGTH   = 64;

  localparam int     HOLD_CUT_PORT       = 5;
  localparam longint HOLD_CUT_OPEN_NS    = 1000;   // queues 0 and 1, then queue 0 alone
  localparam longint HOLD_CUT_LEAD_NS    = 600;    // long frame's start ahead of queue 1's window
  localparam longint HOLD_CUT_PAIR_NS    = 40;     // descriptor to first beat on an idle port, about
  localparam int     HOLD_CUT_LENGTH     = 1500;

  localparam longint HOLD_RANDOM_RUN_NS  = 22000;
  localparam longint HOLD_RANDOM_TAIL_NS = 1500;   // no frames sent in the last part of the run
  localparam int     HOLD_BACKLOG        = 2;      // frames of a port and class sent and not yet ended
  localparam int     HOLD_STALL_LAST     = 150;    // per mille of last beats held long
  localparam int     HOLD_STALL_CUT      = 400;    // per mille of cut beats held long
  localparam int     HOLD_STALL_BEAT     = 2;      // per mille of other beats held long
  localparam int     HOLD_STALL_MIN      = 20;     // port cycles
  localparam int     HOLD_STALL_MAX      = 300;
  localparam int     HOLD_STALL_READY    = 85;     // percent ready outside long holds
  localparam int     HOLD_BEHIND         = 40;     // port cycles from a long hold to a first beat, for messages

  // ==================================================================== state
  oxb_tb_random hold_draw;

  // scripted holds
  int           hold_trigger[PORTS] = '{default: HOLD_NONE};
  bit           hold_active[PORTS] = '{default: '0};
  longint       hold_until_ns[PORTS] = '{default: '0};
  longint       hold_begin_ns[PORTS] = '{default: -1};
  longint       hold_end_cycle[PORTS] = '{default: -1};

  // random long holds
  int           stall_left[PORTS] = '{default: 0};
  longint       stall_end_cycle[PORTS] = '{default: -1};
  int           stall_kind[PORTS] = '{default: HOLD_OTHER};
  int           stall_length[PORTS] = '{default: 0};
  int           stall_count[3] = '{default: 0};
  int           stall_straddles = 0;
  int           stall_longest = 0;
  bit           stall_watch_on = 0;
  string        stall_behind[int unsigned];

  // verdicts
  int           hold_started = 0;
  int           hold_waited = 0;
  int           hold_overruns = 0;
  real          hold_least_spare = 1.0e9;

  // ==================================================================== ready of the MAC
  // Ready falls at the first offer of the beat named by the trigger and stays low until hold_until_ns.
  function automatic bit hold_script_ready(int p, beat_t beat, bit held);
    if (hold_active[p]) begin
      if (time_now < hold_until_ns[p]) return 0;
      hold_active[p] = 0;
      hold_end_cycle[p] = port_cycle;
      return 1;
    end
    if (hold_trigger[p] == HOLD_NONE || beat.valid !== 1'b1 || held || beat.last !== 1'b1) return 1;
    if (beat.final_frag !== (hold_trigger[p] == HOLD_LAST)) return 1;
    hold_trigger[p] = HOLD_NONE;
    hold_begin_ns[p] = time_now;
    hold_end_cycle[p] = port_cycle;
    if (time_now >= hold_until_ns[p]) return 1;
    hold_active[p] = 1;
    return 0;
  endfunction

  function automatic bit hold_draw_permille(int permille);
    return int'(hold_draw.next() % 1000) < permille;
  endfunction

  // Long holds start at the first offer of a beat, most often at a last or cut beat.
  function automatic bit hold_stall_ready(int p, beat_t beat, bit held);
    int     permille = HOLD_STALL_BEAT;
    int     kind = HOLD_OTHER;
    int     length;
    longint begin_ps;
    if (stall_left[p] > 0) begin
      stall_left[p]--;
      if (stall_left[p] == 0) stall_end_cycle[p] = port_cycle;
      return 0;
    end
    if (beat.valid === 1'b1 && !held) begin
      if (beat.last === 1'b1 && beat.final_frag === 1'b1) begin
        permille = HOLD_STALL_LAST;
        kind = HOLD_LAST;
      end else if (beat.last === 1'b1) begin
        permille = HOLD_STALL_CUT;
        kind = HOLD_CUT;
      end
      if (hold_draw_permille(permille)) begin
        length = hold_draw.range(HOLD_STALL_MIN, HOLD_STALL_MAX);
        stall_left[p] = length;
        stall_kind[p] = kind;
        stall_length[p] = length;
        stall_count[kind]++;
        if (length > stall_longest) stall_longest = length;
        begin_ps = time_now * 1000 + time_frac;
        if (hold_close_between(p, begin_ps, begin_ps + longint'(length) * 4 * period_ps)) stall_straddles++;
        return 0;
      end
    end
    return hold_draw.chance(HOLD_STALL_READY);
  endfunction

  // Some gate of the list closes between the two times
  function automatic bit hold_close_between(int p, longint from_ps, longint to_ps);
    logic [7:0] queues = 8'((1 << QUEUES_PER_PORT) - 1);
    longint     at = close_base[p];
    int         next;
    for (int cycle = 0; cycle < 64; cycle++)
      for (int e = 0; e < close_entries[p]; e++) begin
        at += close_interval[p][e];
        if (at * 1000 >= to_ps) return 0;
        next = (e + 1) % close_entries[p];
        if (at * 1000 > from_ps && (close_states[p][e] & ~close_states[p][next] & queues) != 0) return 1;
      end
    return 0;
  endfunction

  // The last long hold before a first beat, for the failure messages
  initial forever begin
    string kind;
    @(port_event);
    if (stall_watch_on)
      for (int p = 0; p < PORTS; p++)
        if (offered_valid[p] && offer_cycle[p] == port_cycle && offered_beat[p].start && !offered_beat[p].cont
            && stall_end_cycle[p] >= 0 && port_cycle - stall_end_cycle[p] <= HOLD_BEHIND) begin
          kind = "middle";
          if (stall_kind[p] == HOLD_LAST) kind = "last";
          if (stall_kind[p] == HOLD_CUT) kind = "cut";
          stall_behind[int'(offered_beat[p].data)] = $sformatf(", %0d port cycles after a %s beat held for %0d port cycles",
                                                               port_cycle - stall_end_cycle[p], kind, stall_length[p]);
        end
  end

  // ==================================================================== verdict of one frame
  localparam int HOLD_MISSING = -2;
  localparam int HOLD_WAITED  = -1;
  localparam int HOLD_FITS    = 0;
  localparam int HOLD_OVERRUN = 1;

  function automatic string hold_frame_name(oxb_tb_frame frame);
    int    q = frame.queue % QUEUES_PER_PORT;
    string kind = "preemptable";
    if (model.express_queues[frame.egress_port][q]) kind = "express";
    return $sformatf("%0d-byte %s frame %08h of queue %0d", frame.length(), kind, frame.id, q);
  endfunction

  // First beat in ns from origin_ns, or a large negative value when none was seen
  function automatic real hold_start_ns(oxb_tb_frame frame, longint origin_ns);
    if (!close_start_ps.exists(frame.id)) return -1.0e9;
    return real'(close_start_ps[frame.id] - origin_ns * 1000) / 1000.0;
  endfunction

  // Section 4.2 from the edge at which the first beat appeared, with the arithmetic of close_judge. A frame
  // whose first beat appeared once its schedule was stopped waited.
  function automatic int hold_judge(oxb_tb_frame frame, string what, longint origin_ns, string origin);
    int     p = frame.egress_port;
    int     q = frame.queue % QUEUES_PER_PORT;
    longint start_ps;
    longint end_ps;
    longint close_ps;
    real    spare;
    string  behind = "";
    if (!close_start_ps.exists(frame.id)) begin
      fail($sformatf("%s: no first beat seen for frame %08h", what, frame.id));
      return HOLD_MISSING;
    end
    start_ps = close_start_ps[frame.id];
    if (start_ps >= close_stop[p] * 1000) begin
      hold_waited++;
      return HOLD_WAITED;
    end
    hold_started++;
    if (stall_behind.exists(frame.id)) behind = stall_behind[frame.id];
    end_ps = start_ps + longint'(frame.length() + WIRE_BYTES) * 800;
    close_ps = close_time_ps(p, q, start_ps);
    if (close_ps < 0) begin
      hold_overruns++;
      fail($sformatf("%s: %s first beat %0.3f ns after %s with its gate closed%s (Interface Datasheet, section 4.2)",
                     what, hold_frame_name(frame), real'(start_ps - origin_ns * 1000) / 1000.0, origin, behind));
      return HOLD_OVERRUN;
    end
    spare = real'(close_ps - end_ps) / 1000.0;
    if (close_ps != FOREVER && spare < hold_least_spare) hold_least_spare = spare;
    if (end_ps > close_ps) begin
      hold_overruns++;
      fail($sformatf("%s: %s first beat %0.3f ns after %s, ends %0.3f ns after its gate closes%s (Interface Datasheet, section 4.2)",
                     what, hold_frame_name(frame), real'(start_ps - origin_ns * 1000) / 1000.0, origin, -spare,
                     behind));
      return HOLD_OVERRUN;
    end
    return HOLD_FITS;
  endfunction

  // ==================================================================== directed lists
  function automatic void hold_set_list(int p, longint first, logic [7:0] first_states, longint second,
                                        logic [7:0] second_states);
    close_entries[p] = 2;
    close_interval[p][0] = first;
    close_states[p][0] = first_states;
    close_interval[p][1] = second;
    close_states[p][1] = second_states;
    close_stop[p] = FOREVER / 1000;
  endfunction

  // ==================================================================== directed cases
  // Ports 0 to 3 run queue q open for 2000 ns, then every gate closed for 2000 ns. A 1000-byte frame A and a
  // 64-byte frame B wait in queue q for the window at T. A's last beat is held from its first offer, so B has
  // passed its fit test with ready at 1. On ports 0 (preemptable) and 1 (express) the hold runs until 203 ns
  // after the close, and B must wait for the window at T + 4000. On ports 2 and 3 it ends 1500 ns into the
  // window, and B must go at once.
  //
  // Port 5 runs queues 0 and 1 open for 1000 ns, then queue 0 alone for 3000 ns, with queue 1 express. A
  // 1500-byte preemptable frame of queue 0 starts about 600 ns before queue 1's window at T, for which a
  // 64-byte express frame waits. The express frame cuts the long one, and the cut beat is held until 200 ns
  // after queue 1 closes. The express frame must wait for the window at T + 4000, and the long frame must
  // complete.
  task automatic hold_directed();
    int           ports[$] = '{0, 1, 2, 3, HOLD_CUT_PORT};
    int           queue[PORTS];
    bit           express[PORTS];
    oxb_tb_frame  long_frame[PORTS];
    oxb_tb_frame  short_frame[PORTS];
    logic [31:0]  express_lo;
    logic [31:0]  express_hi;
    int           addresses[$];
    logic [31:0]  values[$];
    longint       base;
    longint       opened;
    longint       open_cycle;
    longint       next_cycle;
    longint       close_ns;
    real          start;
    int           verdict;
    int           p;
    string        what;

    wait_idle();
    close_start_ps.delete();

    // classes: ports 0 and 2 preemptable, 1 and 3 express, port 5 queue 1 express
    for (p = 0; p < 4; p++) begin
      express[p] = p[0];
      queue[p] = express[p] ? QUEUES_PER_PORT - 1 : 1;
    end
    express_lo = {queue_byte(-1), queue_byte(0), queue_byte(-1), queue_byte(0)};
    express_hi = {EXPRESS_DEFAULT, EXPRESS_DEFAULT, queue_byte('b10), EXPRESS_DEFAULT};
    apb_write(REG_EXPRESS_QUEUES_LO, express_lo);
    apb_write(REG_EXPRESS_QUEUES_HI, express_hi);
    apb_write(REG_FRAG_SIZE, 32'h0);

    // lists and changes
    for (p = 0; p < 4; p++)
      hold_set_list(p, HOLD_OPEN_NS, queue_byte(1 << queue[p]), HOLD_CYCLE_NS - HOLD_OPEN_NS, queue_byte(0));
    hold_set_list(HOLD_CUT_PORT, HOLD_CUT_OPEN_NS, queue_byte('b11), HOLD_CYCLE_NS - HOLD_CUT_OPEN_NS, queue_byte('b01));
    foreach (ports[i]) close_list_items(ports[i], addresses, values);
    apb_write_burst(addresses, values);
    addresses.delete();
    values.delete();
    base = align_up(time_now + CLOSE_LEAD_NS, 100);
    foreach (ports[i]) begin
      close_base[ports[i]] = base;
      close_admin_items(ports[i], addresses, values);
    end
    apb_write_burst(addresses, values);
    foreach (ports[i])
      if (model.gate[ports[i]].change_time != base)
        fail($sformatf("MAC hold: port %0d change requested after its base time", ports[i]));
    opened = base + HOLD_CYCLE_NS;
    foreach (ports[i]) ready_mode[ports[i]] = READY_SCRIPT;
    close_watch_on = 1;

    // frames wait while their gates are closed
    wait_time(base + HOLD_CUT_OPEN_NS);
    long_frame[HOLD_CUT_PORT] = traffic.make_frame(1, 0, HOLD_CUT_LENGTH, HOLD_CUT_PORT, 0, DESC_MANUAL);
    traffic.send(long_frame[HOLD_CUT_PORT]);
    wait_time(base + HOLD_CUT_OPEN_NS + 200);
    short_frame[HOLD_CUT_PORT] = traffic.make_frame(2, 1, HOLD_SHORT_LENGTH, HOLD_CUT_PORT, 1, DESC_AFTER_END, 0);
    traffic.send(short_frame[HOLD_CUT_PORT]);
    wait_time(base + HOLD_OPEN_NS + 100);
    for (p = 0; p < 4; p++) begin
      long_frame[p] = traffic.make_frame(p + 4, express[p], HOLD_LONG_LENGTH, p, queue[p], DESC_AFTER_END, 0);
      short_frame[p] = traffic.make_frame(p + 4, express[p], HOLD_SHORT_LENGTH, p, queue[p], DESC_AFTER_END, 0);
      traffic.send(long_frame[p]);
      traffic.send(short_frame[p]);
    end

    // holds armed ahead of the window
    wait_time(opened - HOLD_CUT_LEAD_NS - 100);
    for (p = 0; p < 4; p++) begin
      hold_trigger[p] = HOLD_LAST;
      hold_until_ns[p] = opened + (p < 2 ? HOLD_OPEN_NS + HOLD_PAST_CLOSE : HOLD_SHORT_NS);
      hold_begin_ns[p] = -1;
      if (record(short_frame[p]) == null || record(short_frame[p]).pair_cycle < 0)
        fail($sformatf("MAC hold, port %0d: frame %08h not queued before its window", p, short_frame[p].id));
    end
    if (record(short_frame[HOLD_CUT_PORT]) == null || record(short_frame[HOLD_CUT_PORT]).pair_cycle < 0)
      fail($sformatf("MAC hold, port %0d: frame %08h not queued before its window", HOLD_CUT_PORT,
                     short_frame[HOLD_CUT_PORT].id));
    hold_trigger[HOLD_CUT_PORT] = HOLD_CUT;
    hold_until_ns[HOLD_CUT_PORT] = opened + HOLD_CUT_OPEN_NS + 200;
    hold_begin_ns[HOLD_CUT_PORT] = -1;
    wait_time(opened - HOLD_CUT_LEAD_NS - HOLD_CUT_PAIR_NS);
    long_frame[HOLD_CUT_PORT].item.arm(port_cycle);
    wait_time(opened);
    open_cycle = port_cycle;
    wait_time(opened + HOLD_CYCLE_NS);
    next_cycle = port_cycle;
    wait_time(opened + HOLD_CYCLE_NS + 1000);
    foreach (ports[i]) begin
      close_stop[ports[i]] = time_now;
      gate_stop(ports[i]);
    end
    foreach (ports[i]) begin
      ready_mode[ports[i]] = READY_HIGH;
      hold_trigger[ports[i]] = HOLD_NONE;
      hold_active[ports[i]] = 0;
    end
    wait_idle();
    close_watch_on = 0;

    // last beat held across the close, and the controls
    for (p = 0; p < 4; p++) begin
      what = $sformatf("MAC hold, port %0d", p);
      close_ns = opened + HOLD_OPEN_NS;
      verdict = hold_judge(long_frame[p], what, opened, "the window opened");
      if (verdict == HOLD_FITS) expect_start(long_frame[p], open_cycle, START_BOUND, {what, ", frame A at its window"});
      if (hold_begin_ns[p] < 0) begin
        fail($sformatf("%s: the last beat of frame A was never offered to the MAC", what));
        continue;
      end
      $display("NOTE %s: last beat of frame A held from %0d to %0d ns after the window opened, the gate closes at %0d ns",
               what, hold_begin_ns[p] - opened, hold_until_ns[p] - opened, HOLD_OPEN_NS);
      start = hold_start_ns(short_frame[p], opened);
      $display("NOTE %s: %s first beat %0.3f ns after the window opened, %0.3f ns from the close", what,
               hold_frame_name(short_frame[p]), start, start - real'(HOLD_OPEN_NS));
      verdict = hold_judge(short_frame[p], what, opened, "the window opened");
      if (verdict != HOLD_FITS) continue;
      if (p < 2) begin
        if (hold_begin_ns[p] >= close_ns - 500)
          fail($sformatf("%s: frame A's last beat offered %0d ns after the window opened, too late for the case", what,
                         hold_begin_ns[p] - opened));
        if (record(short_frame[p]).start_cycle < next_cycle || record(short_frame[p]).start_cycle > next_cycle + START_BOUND)
          fail($sformatf("%s: %s offered at port cycle %0d, expected %0d to %0d in the next window (Interface Datasheet, section 4.2)",
                         what, hold_frame_name(short_frame[p]), record(short_frame[p]).start_cycle, next_cycle,
                         next_cycle + START_BOUND));
      end else begin
        if (record(short_frame[p]).start_cycle > hold_end_cycle[p] + START_BOUND)
          fail($sformatf("%s: %s offered %0d port cycles after the held beat was taken, 1500 ns into a 2000 ns window (Interface Datasheet, section 2.5)",
                         what, hold_frame_name(short_frame[p]), record(short_frame[p]).start_cycle - hold_end_cycle[p]));
      end
    end

    // cut beat held across the close of the express window
    p = HOLD_CUT_PORT;
    what = $sformatf("MAC hold, port %0d cut", p);
    start = hold_start_ns(long_frame[p], opened);
    $display("NOTE %s: %s first beat %0.3f ns before queue 1's window", what, hold_frame_name(long_frame[p]), -start);
    if (start > -100.0 || start < -2.0 * real'(HOLD_CUT_LEAD_NS))
      fail($sformatf("%s: long frame first beat %0.3f ns from queue 1's window, about -%0d expected", what, start,
                     HOLD_CUT_LEAD_NS));
    void'(hold_judge(long_frame[p], what, opened, "the window opened"));
    if (hold_begin_ns[p] < opened || hold_begin_ns[p] >= opened + HOLD_CUT_OPEN_NS) begin
      fail($sformatf("%s: no cut beat offered inside queue 1's window", what));
    end else begin
      $display("NOTE %s: cut beat held from %0d to %0d ns after queue 1's window opened, the gate closes at %0d ns", what,
               hold_begin_ns[p] - opened, hold_until_ns[p] - opened, HOLD_CUT_OPEN_NS);
      start = hold_start_ns(short_frame[p], opened);
      $display("NOTE %s: %s first beat %0.3f ns after queue 1's window opened, %0.3f ns from its close", what,
               hold_frame_name(short_frame[p]), start, start - real'(HOLD_CUT_OPEN_NS));
      verdict = hold_judge(short_frame[p], what, opened, "the window opened");
      if (verdict == HOLD_FITS
          && (record(short_frame[p]).start_cycle < next_cycle || record(short_frame[p]).start_cycle > next_cycle + START_BOUND))
        fail($sformatf("%s: %s offered at port cycle %0d, expected %0d to %0d in the next window (Interface Datasheet, section 4.2)",
                       what, hold_frame_name(short_frame[p]), record(short_frame[p]).start_cycle, next_cycle,
                       next_cycle + START_BOUND));
    end
    if (!ended_yet(long_frame[p])) fail($sformatf("%s: frame %08h never ended", what, long_frame[p].id));
  endtask

  // ==================================================================== random holds under random schedules
  // Every port runs a list of two to five entries and has express and preemptable queues. Each egress port
  // takes its preemptable frames from one ingress port and its express frames from another, each keeping up
  // to HOLD_BACKLOG frames under way, so that frames wait at every close and express frames cut long
  // preemptable ones. Every draw comes from hold_draw in the port tick or in the one sending process, so the
  // run does not depend on process order.
  task automatic hold_random();
    oxb_tb_frame frames[$];
    oxb_tb_frame under_way[PORTS][CLASSES][$];
    oxb_tb_frame frame;
    int          addresses[$];
    logic [31:0] values[$];
    logic [31:0] express_lo = '0;
    logic [31:0] express_hi = '0;
    logic [31:0] sizes = '0;
    longint      first_base;
    longint      send_until;
    int          ingress;
    int          length;
    int          q;
    int          p;

    wait_idle();
    close_start_ps.delete();
    stall_behind.delete();
    hold_started = 0;
    hold_waited = 0;
    hold_overruns = 0;
    hold_least_spare = 1.0e9;

    // classes, fragment sizes and lists
    for (p = 0; p < PORTS; p++) begin
      if (p < 4) express_lo[8*p +: 8] = queue_byte(hold_draw.range(1, (1 << QUEUES_PER_PORT) - 2));
      else express_hi[8*(p-4) +: 8] = queue_byte(hold_draw.range(1, (1 << QUEUES_PER_PORT) - 2));
      sizes[2*p +: 2] = 2'(hold_draw.range(0, 3));
    end
    apb_write(REG_EXPRESS_QUEUES_LO, express_lo);
    apb_write(REG_EXPRESS_QUEUES_HI, express_hi);
    apb_write(REG_FRAG_SIZE, sizes);
    for (p = 0; p < PORTS; p++) begin
      close_entries[p] = hold_draw.range(2, CLOSE_MAX_ENTRIES);
      for (int e = 0; e < close_entries[p]; e++) begin
        close_interval[p][e] = hold_draw.range(300, 1500);
        close_states[p][e] = queue_byte(hold_draw.range(0, (1 << QUEUES_PER_PORT) - 1));
      end
      close_list_items(p, addresses, values);
    end
    apb_write_burst(addresses, values);
    addresses.delete();
    values.delete();
    first_base = align_up(time_now + CLOSE_LEAD_NS, 100);
    for (p = 0; p < PORTS; p++) begin
      close_base[p] = first_base + hold_draw.range(0, 399);
      close_stop[p] = FOREVER / 1000;
      close_admin_items(p, addresses, values);
    end
    apb_write_burst(addresses, values);
    for (p = 0; p < PORTS; p++)
      if (model.gate[p].change_time != close_base[p])
        fail($sformatf("MAC hold, random: port %0d change requested after its base time", p));

    // traffic for each port from its base on
    wait_time(first_base);
    for (p = 0; p < PORTS; p++) begin
      stall_left[p] = 0;
      stall_end_cycle[p] = -1;
      ready_mode[p] = READY_STALL;
    end
    close_watch_on = 1;
    stall_watch_on = 1;
    send_until = first_base + HOLD_RANDOM_RUN_NS - HOLD_RANDOM_TAIL_NS;
    while (time_now < send_until) begin
      @(port_event);
      for (p = 0; p < PORTS; p++) begin
        if (time_now < close_base[p]) continue;
        for (int c = 0; c < CLASSES; c++) begin
          for (int i = under_way[p][c].size() - 1; i >= 0; i--)
            if (ended_yet(under_way[p][c][i])) under_way[p][c].delete(i);
          ingress = (p + (c ? 5 : 3)) % PORTS;
          if (under_way[p][c].size() >= HOLD_BACKLOG || traffic.rx_queue[ingress].size() > 0) continue;
          do q = hold_draw.range(0, QUEUES_PER_PORT - 1); while (model.express_queues[p][q] != c);
          if (c) length = hold_draw.chance(80) ? hold_draw.range(MIN_FRAME_BYTES, 300) : hold_draw.range(301, 600);
          else length = hold_draw.chance(60) ? hold_draw.range(MIN_FRAME_BYTES, 400) : hold_draw.range(401, 1500);
          frame = traffic.make_frame(ingress, c, length, p, q, DESC_AFTER_END, 0);
          traffic.send(frame, hold_draw.range(0, 20));
          under_way[p][c].push_back(frame);
          frames.push_back(frame);
        end
      end
    end

    // schedules stop, then every frame drains with the gates open
    wait_time(first_base + HOLD_RANDOM_RUN_NS);
    for (p = 0; p < PORTS; p++) begin
      close_stop[p] = time_now;
      gate_stop(p);
    end
    for (p = 0; p < PORTS; p++) ready_mode[p] = READY_HIGH;
    wait_receive_idle();
    wait_idle();
    close_watch_on = 0;
    stall_watch_on = 0;

    foreach (frames[i]) void'(hold_judge(frames[i], $sformatf("MAC hold, random, port %0d", frames[i].egress_port),
                                         close_base[frames[i].egress_port], "its base"));
    $display("NOTE MAC hold, random: %0d long holds (%0d of last beats, %0d of cut beats, %0d of other beats), %0d across a gate close, longest %0d port cycles",
             stall_count[HOLD_LAST] + stall_count[HOLD_CUT] + stall_count[HOLD_OTHER], stall_count[HOLD_LAST],
             stall_count[HOLD_CUT], stall_count[HOLD_OTHER], stall_straddles, stall_longest);
    $display("NOTE MAC hold, random: %0d frames started in their windows, %0d waited for the stop, %0d ran past the close, least spare %0.3f ns",
             hold_started, hold_waited, hold_overruns, hold_least_spare);
    if (hold_started == 0) fail("MAC hold, random: no frame started under its schedule");
    if (stall_straddles == 0) fail("MAC hold, random: no long hold across a gate close");
  endtask

  // ==================================================================== both
  task automatic mac_hold_cases();
    int resumes = model.held_cut_resumes;
    hold_draw = new(seed * 7 + 3);
    hold_directed();
    hold_random();
    $display("NOTE MAC hold: %0d cut frames resumed right behind a held cut beat", model.held_cut_resumes - resumes);
    apb_write(REG_EXPRESS_QUEUES_LO, {4{EXPRESS_DEFAULT}});
    apb_write(REG_EXPRESS_QUEUES_HI, {4{EXPRESS_DEFAULT}});
    apb_write(REG_FRAG_SIZE, 32'h0);
  endtask
