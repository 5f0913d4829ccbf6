// ============================================================================
// oxb_tb_cases_transmit.svh : express cut and line-rate cases
// ============================================================================

  // ==================================================================== transmit watch
  localparam int CUT_BOUND    = 8;      // port cycles
  localparam int HOLD_LEAD    = 40;     // port cycles from the long frame's start to the hold
  localparam int HOLD_WATCH   = 400;    // port cycles
  localparam int RATE_BACKLOG = 40;     // frames per port before ready rises
  localparam int RATE_QUEUED  = 39;     // frames per port throughout the window
  localparam int RATE_WINDOW  = 1280;   // port cycles
  localparam int RATE_MIXES   = 3;

  bit     watch_on = 0;
  bit     watch_open[PORTS] = '{default: '0};
  int     watch_gaps[PORTS] = '{default: '0};
  longint watch_first_gap[PORTS] = '{default: '0};
  int     watch_length[PORTS] = '{default: '0};
  int     watch_frame_bytes[PORTS] = '{default: '0};
  int     watch_fragment_bytes[PORTS] = '{default: '0};
  longint watch_allowed[PORTS] = '{default: '0};
  longint watch_cut[PORTS] = '{default: '0};
  longint watch_cut_allowed[PORTS] = '{default: '0};

  task automatic watch_clear();
    for (int p = 0; p < PORTS; p++) begin
      watch_gaps[p] = 0;
      watch_first_gap[p] = -1;
      watch_allowed[p] = -1;
      watch_cut[p] = -1;
      watch_cut_allowed[p] = -1;
    end
  endtask

  // Fragment state of every port from the beats it offered and the MAC took
  task automatic watch_port(int p);
    beat_t beat = offered_beat[p];
    int    count;
    if (!offered_valid[p]) begin
      if (watch_open[p]) begin
        if (watch_gaps[p] == 0) watch_first_gap[p] = port_cycle;
        watch_gaps[p]++;
      end
      return;
    end
    if (!offered_ready[p]) return;

    count = beat.last ? int'(beat.bytes) + 1 : 4;
    watch_open[p] = !beat.last;
    if (beat.express) return;

    // preemptable fragment and the first beat that may carry a cut
    if (beat.start && !beat.cont) begin
      watch_frame_bytes[p] = 0;
      watch_length[p] = model.by_id.exists(beat.data) ? model.by_id[beat.data].length() : 0;
    end
    if (beat.start) begin
      watch_fragment_bytes[p] = 0;
      watch_allowed[p] = -1;
    end
    watch_frame_bytes[p] += count;
    watch_fragment_bytes[p] += count;
    if (!beat.last && watch_allowed[p] < 0 && watch_fragment_bytes[p] >= min_fragment(model.frag_size[p])
        && watch_length[p] - watch_frame_bytes[p] >= MIN_FRAME_BYTES)
      watch_allowed[p] = port_cycle;
    if (beat.last && !beat.final_frag) begin
      watch_cut[p] = port_cycle;
      watch_cut_allowed[p] = watch_allowed[p];
    end
  endtask

  initial forever begin
    @(port_event);
    if (watch_on)
      for (int p = 0; p < PORTS; p++) watch_port(p);
  end

  // ==================================================================== express queues changed mid-frame
  task automatic transmit_express_class_change();
    if (model.stage_latency < 0) begin
      fail("express class change: staging latency not measured");
      return;
    end
    transmit_class_change(0);
    transmit_class_change(1);
    apb_write(REG_EXPRESS_QUEUES_LO, {4{EXPRESS_DEFAULT}});
    apb_write(REG_EXPRESS_QUEUES_HI, {4{EXPRESS_DEFAULT}});
  endtask

  // A 2048-byte frame of queue 3 starts as preemptable, queue 3 then turns express, and a 64-byte frame of
  // express queue 0 or 1 follows. With hold, a Set-And-Hold-MAC entry has paused the long frame first.
  task automatic transmit_class_change(bit hold);
    int           port = 5;
    int           queue = random.range(0, 1);
    string        what = hold ? "express frame under hold" : "express cut after a class change";
    oxb_tb_frame  long_frame;
    oxb_tb_frame  express_frame;
    oxb_ref_frame seen;
    longint       base;
    longint       start;
    longint       changed;
    longint       eligible;
    longint       allowed;
    longint       reference;
    longint       limit;
    longint       beats;
    int           latency;
    int           bound;
    bit           cut;

    wait_idle();
    apb_write(REG_FRAG_SIZE, 32'h0);
    apb_write(REG_EXPRESS_QUEUES_LO, {4{queue_byte('b0011)}});
    apb_write(REG_EXPRESS_QUEUES_HI, {4{queue_byte('b0011)}});

    // both frames wait in the buffer for their descriptors
    long_frame = traffic.make_frame(4, 0, 2048, port, 3, DESC_MANUAL);
    traffic.send(long_frame);
    express_frame = traffic.make_frame(3, 1, 64, port, queue, DESC_MANUAL);
    traffic.send(express_frame);
    wait_received(long_frame);
    wait_received(express_frame);
    watch_clear();
    watch_on = 1;

    // hold from the end of entry 0, about HOLD_LEAD beats into the long frame
    if (hold) begin
      apb_write(REG_HOLD_ADVANCE, 0);
      apb_write(REG_RELEASE_ADVANCE, 0);
      write_entry(port, 0, 1000, 8'hFF, OP_SET);
      write_entry(port, 1, 4000, 8'hFF, OP_HOLD);
      write_entry(port, 2, 1000, 8'hFF, OP_RELEASE);
      start_schedule(port, align_up(time_now + 3000, 1000), 6000, 3, base);
      wait_time(base + 1000 - longint'(real'(model.stage_latency + 1 + HOLD_LEAD) * 4.0 * period_ns));
    end

    long_frame.item.arm(port_cycle);
    wait_started(long_frame);
    if (!started_yet(long_frame)) begin
      watch_on = 0;
      return;
    end
    start = record(long_frame).start_cycle;

    // queue 3 turns express while its frame is under way
    wait_cycle(start + random.range(60, 100));
    if (hold) begin
      limit = port_cycle + PROBE_TIMEOUT;
      while (watch_cut[port] < 0 && port_cycle < limit) @(port_event);
      if (watch_cut[port] < 0) fail($sformatf("%s: the hold did not cut frame %08h", what, long_frame.id));
    end
    apb_write(REG_EXPRESS_QUEUES_LO, {4{queue_byte('b1011)}});
    apb_write(REG_EXPRESS_QUEUES_HI, {4{queue_byte('b1011)}});
    changed = port_cycle;

    wait_port_cycles(random.range(40, 80));
    beats = port_beats[port];
    express_frame.item.arm(port_cycle);

    // paused frame: the express frame starts as on an idle port
    if (hold) begin
      limit = port_cycle + HOLD_WATCH;
      while (!started_yet(express_frame) && port_cycle < limit) @(port_event);
      seen = record(express_frame);
      bound = model.stage_latency + 1 + model.eligible_margin;
      $display("NOTE %s: long frame started at cycle %0d, cut at %0d, queue 3 express from %0d, queue %0d frame paired at %0d",
               what, start, watch_cut[port], changed, queue, seen.pair_cycle);
      if (started_yet(express_frame)) begin
        latency = int'(seen.start_cycle - seen.pair_cycle);
        $display("NOTE %s: started %0d port cycles after pairing, bound %0d", what, latency, bound);
        if (latency > bound)
          fail($sformatf("%s: frame %08h started %0d port cycles after pairing while hold paused the long frame, bound %0d (Interface Datasheet, section 4.3)",
                         what, express_frame.id, latency, bound));
      end else begin
        $display("NOTE %s: not started %0d port cycles after pairing, port sent %0d beats meanwhile", what,
                 port_cycle - seen.pair_cycle, port_beats[port] - beats);
        fail($sformatf("%s: frame %08h not started %0d port cycles after pairing while hold paused the long frame, bound %0d (Interface Datasheet, section 4.3)",
                       what, express_frame.id, port_cycle - seen.pair_cycle, bound));
      end
      gate_stop(port);
      wait_ended(express_frame);
      wait_ended(long_frame);
      watch_on = 0;
      return;
    end

    // The cut is timed from the later of the first allowed beat and the latest believable eligibility.
    wait_ended(express_frame);
    wait_ended(long_frame);
    watch_on = 0;
    seen = record(express_frame);
    if (seen == null || seen.start_cycle < 0) return;
    eligible = seen.pair_cycle + model.stage_latency + model.eligible_margin;
    cut = watch_cut[port] >= seen.pair_cycle && watch_cut[port] < seen.start_cycle;
    allowed = cut ? watch_cut_allowed[port] : watch_allowed[port];
    reference = allowed > eligible ? allowed : eligible;
    latency = int'((cut ? watch_cut[port] : seen.start_cycle - 1) - reference);
    if (latency < 0) latency = 0;
    $display("NOTE %s: %s at cycle %0d, allowed from %0d, express eligible by %0d, latency %0d", what,
             cut ? "cut" : "no cut, frame end", cut ? watch_cut[port] : seen.start_cycle - 1, allowed, eligible, latency);
    if (latency > CUT_BOUND)
      fail($sformatf("%s: port %0d took %0d port cycles from the first allowed cut to the end of the fragment, bound %0d (Interface Datasheet, section 5.2)",
                     what, port, latency, CUT_BOUND));
  endtask

  // ==================================================================== sustained line rate, several queues
  localparam int RATE_ROTATE       = -1;    // frame i of port p goes to port (p + i) mod 8
  localparam int RATE_IN_TURN      = 0;
  localparam int RATE_RANDOM_FIELD = 1;
  localparam int RATE_CLASS_TURN   = 2;
  localparam int RATE_RANDOM_QUEUE = 3;

  typedef struct {
    string      name;
    int         shift;        // egress port p + shift, or RATE_ROTATE
    int         choice;
    logic [7:0] express;      // EXPRESS_QUEUES of every port
    int         desc_delay;   // port cycles after the first beat
  } rate_plan_t;

  function automatic string rate_mix_name(int mix);
    case (mix)
      0:       return "queue i mod 4";
      1:       return "random queues";
      default: return "express and preemptable in turn";
    endcase
  endfunction

  function automatic int rate_queue(int choice, int index);
    case (choice)
      RATE_IN_TURN:      return index % QUEUES_PER_PORT;
      RATE_RANDOM_FIELD: return random.range(0, QUEUE_FIELDS - 1);
      RATE_RANDOM_QUEUE: return random.range(0, QUEUES_PER_PORT - 1);
      default:           return (index % 2) ? 2 + (index / 2) % 2 : (index / 2) % 2;
    endcase
  endfunction

  // Frames arrive on every port back to back, one per 16 port cycles.
  task automatic rate_frames(rate_plan_t plan, int first, int count);
    int queue;
    int egress;
    for (int i = first; i < first + count; i++)
      for (int p = 0; p < PORTS; p++) begin
        queue = rate_queue(plan.choice, i);
        egress = (plan.shift == RATE_ROTATE) ? (p + i) % PORTS : (p + plan.shift) % PORTS;
        traffic.send(traffic.make_frame(p, plan.express[queue % QUEUES_PER_PORT], 64, egress, queue,
                                        DESC_AFTER_START, plan.desc_delay));
      end
  endtask

  task automatic transmit_line_rate();
    real lowest;
    wait_idle();
    setup_defaults();
    for (int mix = 0; mix < RATE_MIXES; mix++)
      transmit_rate_mix('{rate_mix_name(mix), RATE_ROTATE, mix, EXPRESS_DEFAULT, 1}, lowest);
  endtask

  task automatic transmit_rate_mix(input rate_plan_t plan, output real lowest);
    string  name = plan.name;
    string  text = "";
    longint beats[PORTS];
    int     cycles[PORTS];
    int     fewest[PORTS];
    longint limit;
    bit     ahead;
    real    rate;

    // backlog with transmit held
    lowest = 1.0;
    for (int p = 0; p < PORTS; p++) ready_mode[p] = READY_LOW;
    rate_frames(plan, 0, RATE_BACKLOG);
    wait_receive_idle();
    wait_paired();
    for (int p = 0; p < PORTS; p++)
      if (model.backlog(p) != RATE_BACKLOG)
        fail($sformatf("line rate, %s: port %0d holds %0d frames before ready rises, expected %0d", name, p,
                       model.backlog(p), RATE_BACKLOG));

    // arrivals at line rate, ready once one more frame is queued everywhere
    rate_frames(plan, RATE_BACKLOG, RATE_WINDOW / 16 + 4);
    limit = port_cycle + PROBE_TIMEOUT;
    do begin
      @(port_event);
      ahead = 1;
      for (int p = 0; p < PORTS; p++) if (model.backlog(p) <= RATE_BACKLOG) ahead = 0;
    end while (!ahead && port_cycle < limit);
    if (!ahead) fail($sformatf("line rate, %s: arrivals never reached every port", name));

    // window
    watch_clear();
    for (int p = 0; p < PORTS; p++) begin
      watch_open[p] = 0;
      beats[p] = port_beats[p];
      cycles[p] = 0;
      fewest[p] = model.backlog(p);
      ready_mode[p] = READY_HIGH;
    end
    watch_on = 1;
    repeat (RATE_WINDOW) begin
      @(port_event);
      for (int p = 0; p < PORTS; p++) begin
        if (offered_ready[p]) cycles[p]++;
        if (model.backlog(p) < fewest[p]) fewest[p] = model.backlog(p);
      end
    end
    watch_on = 0;

    for (int p = 0; p < PORTS; p++) begin
      rate = cycles[p] > 0 ? real'(port_beats[p] - beats[p]) / real'(cycles[p]) : 0.0;
      text = {text, $sformatf(" %0d:%0.4f", p, rate)};
      if (rate < lowest) lowest = rate;
      if (fewest[p] < RATE_QUEUED)
        fail($sformatf("line rate, %s: port %0d fell to %0d queued frames, the window needs %0d", name, p, fewest[p],
                       RATE_QUEUED));
      if (rate < 0.99)
        fail($sformatf("line rate, %s: port %0d sent %0d beats in %0d cycles, rate %0.4f under 0.99 (Interface Datasheet, section 6)",
                       name, p, port_beats[p] - beats[p], cycles[p], rate));
      if (watch_gaps[p] > 0)
        fail($sformatf("line rate, %s: port %0d mac_tx_valid fell inside a fragment in %0d cycles, first at cycle %0d (Interface Datasheet, section 6)",
                       name, p, watch_gaps[p], watch_first_gap[p]));
    end
    $display("NOTE line rate, %s, over %0d port cycles, port:rate%s", name, RATE_WINDOW, text);
    text = "";
    for (int p = 0; p < PORTS; p++) text = {text, $sformatf(" %0d", fewest[p])};
    $display("NOTE line rate, %s, fewest frames queued per port:%s", name, text);

    wait_receive_idle();
    wait_idle();
  endtask

  // ==================================================================== line rate, one egress port per ingress port
  localparam int RATE_CLASS_SETTINGS = 3;

  function automatic logic [7:0] rate_class_byte(int setting);
    case (setting)
      0:       return 8'h00;
      1:       return 8'hFF;
      default: return EXPRESS_DEFAULT;
    endcase
  endfunction

  function automatic string rate_class_name(int setting);
    case (setting)
      0:       return "preemptable";
      1:       return "express";
      default: return "both classes";
    endcase
  endfunction

  // Port p sends every frame to port p + k, so each transmit port is fed by one receive port alone. Each k
  // runs every class setting once, two of them with random queues and one with queues in turn.
  task automatic transmit_fixed_egress();
    rate_plan_t plan;
    real        lowest;
    real        worst = 1.0;
    string      worst_name = "none";
    int         passes = 0;
    int         short_passes = 0;

    wait_idle();
    setup_defaults(8'h00);
    for (int k = 1; k < PORTS; k++)
      for (int pass = 0; pass < RATE_CLASS_SETTINGS; pass++) begin
        plan.shift = k;
        plan.choice = (pass < 2) ? RATE_RANDOM_QUEUE : RATE_IN_TURN;
        plan.express = rate_class_byte((k + pass) % RATE_CLASS_SETTINGS);
        plan.desc_delay = 0;
        if (pass < 2) plan.name = "random queues";
        else plan.name = "queues in turn";
        plan.name = $sformatf("k %0d, %s, %s", k, plan.name, rate_class_name((k + pass) % RATE_CLASS_SETTINGS));
        apb_write(REG_EXPRESS_QUEUES_LO, {4{plan.express}});
        apb_write(REG_EXPRESS_QUEUES_HI, {4{plan.express}});
        transmit_rate_mix(plan, lowest);
        passes++;
        if (lowest < 0.99) short_passes++;
        if (lowest < worst) begin
          worst = lowest;
          worst_name = plan.name;
        end
      end
    $display("NOTE line rate, fixed egress: %0d of %0d passes had a port under 0.99, lowest rate %0.4f (%s)",
             short_passes, passes, worst, worst_name);
  endtask
