// ============================================================================
// oxb_gate_port.sv : gate schedule of one port
// ============================================================================

module oxb_gate_port #(
  parameter logic [15:0] LEAD_NS         = 16'd5,
  parameter int          QUEUES_PER_PORT = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_cold,

  // ---------------------------------------------------------------- time
  input  logic [63:0] now,
  input  logic [3:0]  elapsed,
  input  logic        step,

  // ---------------------------------------------------------------- configuration
  input  logic [31:0] admin_cycle,
  input  logic [5:0]  admin_last,
  input  logic [15:0] hold_advance,
  input  logic [15:0] release_advance,

  // ---------------------------------------------------------------- register access
  input  logic        control_write,
  input  logic        control_enable,
  input  logic        control_change,
  input  logic        admin_write,
  input  logic        admin_busy,
  output logic        gate_enable,
  output logic        running,
  output logic        change_pending,
  output logic        step_pending,
  output logic        oper_bank,
  output logic [5:0]  entry,

  // ---------------------------------------------------------------- start time search
  output logic        search_request,
  output logic        search_restart,
  output logic [31:0] search_cycle,
  output logic        search_from_end,
  output logic [33:0] search_entry_left,
  output logic [31:0] search_cycle_left,
  input  logic        search_done,
  input  logic [63:0] search_time,

  // ---------------------------------------------------------------- list fetch
  output logic        fetch_request,
  output logic [6:0]  fetch_address,
  input  logic        fetch_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  // Gate states of queues from QUEUES_PER_PORT up have no effect
  input  logic [41:0] fetch_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- bank copy
  input  logic        copy_busy,
  output logic        copy_start,

  // ---------------------------------------------------------------- gate state
  output logic [7:0]  gate_open,
  output logic [15:0] gate_bytes_left,
  output logic [7:0]  gate_next_open,
  output logic [15:0] gate_next_bytes,
  output logic        hold
);

  localparam logic [33:0] LEFT_MAX     = 34'h1_ffff_ffff;
  localparam logic [33:0] LEFT_MIN     = 34'h2_0000_0000;
  localparam logic [31:0] MIN_INTERVAL = 32'd32;

  localparam logic [1:0] OP_HOLD    = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;

  typedef enum logic [1:0] {
    CHANGE_NONE,
    CHANGE_SEARCH,
    CHANGE_READY,
    CHANGE_CUT
  } change_state_t;

  typedef enum logic [1:0] {
    CYCLE_RUN,
    CYCLE_SEARCH,
    CYCLE_WAIT
  } cycle_state_t;

  // Gate states, one bit a queue
  typedef logic [QUEUES_PER_PORT-1:0] states_t;

  // Difference of two times in ns, saturated to a signed 34-bit span
  function automatic logic [33:0] span_of(input logic [64:0] difference);
    logic [33:0] value;
    if (difference[64]) begin
      value = (&difference[63:33]) ? difference[33:0] : LEFT_MIN;
    end else begin
      value = (|difference[63:33]) ? LEFT_MAX : difference[33:0];
    end
    return value;
  endfunction

  // Byte times of a span in ns (1.25 per ns), saturated at 16 bits
  function automatic logic [15:0] byte_times(input logic [33:0] span);
    logic [17:0] scaled;
    logic [15:0] value;
    scaled = {2'b00, span[15:0]} + {4'b0000, span[15:2]};
    if (span[33]) begin
      value = 16'h0000;
    end else if ((|span[32:16]) || (|scaled[17:16])) begin
      value = 16'hffff;
    end else begin
      value = scaled[15:0];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------- state
  change_state_t change_state;
  cycle_state_t  cycle_state;
  logic          step_seen;
  logic          restart_wanted;
  logic          restart_ready;
  logic          change_parked;
  logic          change_first;
  logic [63:0]   target_time;
  logic [63:0]   change_time;
  logic [31:0]   oper_cycle;
  logic [5:0]    oper_last;
  logic [33:0]   remaining;
  logic [31:0]   cycle_left;
  logic [5:0]    entry_index;
  logic          entry_last;
  logic          next_valid;
  logic          next_last;
  states_t       next_states;
  logic [1:0]    next_op;
  logic [31:0]   next_length;
  logic          fetch_wait;
  logic [3:0]    cycle_age;
  states_t       prior_states;
  logic [5:0]    prior_index;

  // ---------------------------------------------------------------- time left
  logic [64:0] target_difference;
  logic [33:0] target_left;
  logic [33:0] entry_left;
  logic [33:0] boundary_left;
  logic        cut;
  logic        use_target;
  logic        reached;
  logic        change_near;

  // Change and restart times are held early by the lead of the search, so
  // they compare straight with the time input. A change that has to wait
  // behind a restart is parked in change_time meanwhile.
  assign target_difference = {1'b0, target_time} - {1'b0, now};
  assign target_left       = span_of(target_difference);

  // The running cycle counts down on the time base it started on, so a
  // time step reaches it only at its end. Change and restart times are
  // absolute.
  assign entry_left    = remaining - {30'd0, elapsed};
  assign cut           = (change_state == CHANGE_CUT);
  assign use_target    = cut || (cycle_state == CYCLE_WAIT);
  assign boundary_left = use_target ? target_left : entry_left;
  assign reached       = boundary_left[33] || (boundary_left == '0);
  assign change_near   = target_left[33] || (target_left[32:4] == '0);

  // ---------------------------------------------------------------- events
  logic stop;
  logic restart;
  logic redirect;
  logic flush;
  logic take_new;
  logic at_end;
  logic late_step;
  logic to_search;
  logic take_next;
  logic take_restart;
  logic take;
  logic new_cycle;
  logic step_applies;
  logic holding;
  logic active;
  logic change_done;
  logic restart_done;
  logic park_change;
  logic park_restart;
  logic drop_restart;
  logic unpark;

  assign stop    = control_write && control_change && !control_enable;
  assign restart = control_write && control_change && control_enable;

  // A change cuts the running entry once its time falls inside it. After
  // the last entry of a stepped cycle it waits for the restart search,
  // unless it falls due within 16 ns, the time to fetch the new entry 0.
  assign redirect = (change_state == CHANGE_READY) && !change_parked && !copy_busy && !control_write &&
                    (!running ||
                     ((cycle_state == CYCLE_RUN) ? ($signed(target_left) <= $signed(entry_left)) :
                                                   (!restart_wanted || change_near)));

  // A cycle start is taken LEAD_NS early, before a step that lands on it
  // can show. A step whose port cycle began before that start is moved
  // back to it: the new cycle is dropped, the last entry's states return
  // and the start is searched for again. A restart is treated the same.
  assign late_step = step && running && !cut && (cycle_state == CYCLE_RUN) && ({12'd0, cycle_age} < LEAD_NS);

  assign flush = stop || redirect || late_step || ((restart || admin_write) && cut);

  // A base time is written in two halves, so a change waits for both
  assign take_new     = cut && reached && next_valid && !copy_busy && !control_write && !admin_busy;
  assign at_end       = running && !cut && (cycle_state == CYCLE_RUN) && reached && !control_write && !redirect;
  assign to_search    = (at_end && entry_last && (step_seen || step)) || late_step;
  assign take_next    = at_end && !to_search && next_valid;
  assign take_restart = running && !cut && (cycle_state == CYCLE_WAIT) && reached && next_valid && !control_write && !step;
  assign take         = take_new || take_next || take_restart;
  assign new_cycle    = take_new || take_restart || (take_next && entry_last);
  assign step_applies = step && running && (cycle_state == CYCLE_RUN);

  assign holding      = running && !cut && (cycle_state == CYCLE_SEARCH);
  assign active       = running || cut;
  assign change_done  = search_done && (change_state == CHANGE_SEARCH);
  assign restart_done = search_done && (change_state != CHANGE_SEARCH) && !redirect;
  assign copy_start   = take_new;

  // With a change and a restart both pending, the restart holds
  // target_time and the change is parked. Their order is compared a cycle
  // later, off the time paths. A change that comes first drops the restart
  // and returns to target_time, as it does after a step or once the
  // restart is taken.
  assign park_change  = change_done && !take_restart && (restart_ready || (cycle_state == CYCLE_WAIT));
  assign park_restart = restart_done && (change_state == CHANGE_READY);
  assign drop_restart = change_parked && change_first;
  assign unpark       = change_parked && (take_restart || step || change_first);

  // ---------------------------------------------------------------- search requests
  // The restart after a step is searched as soon as the step arrives, from
  // the end of the running cycle carried over to the new time base, so it
  // is mostly known before that end is reached. A change whose time is
  // known does not hold it back.
  assign search_request    = (change_state == CHANGE_SEARCH) ||
                             (restart_wanted && running &&
                              ((change_state == CHANGE_NONE) || (change_state == CHANGE_READY)));
  assign search_restart    = (change_state != CHANGE_SEARCH);
  assign search_cycle      = search_restart ? oper_cycle : admin_cycle;
  assign search_from_end   = search_restart && (cycle_state == CYCLE_RUN);
  assign search_entry_left = entry_left;
  assign search_cycle_left = cycle_left;

  // ---------------------------------------------------------------- list fetch
  logic [5:0]  fetch_index;
  logic [31:0] interval;
  logic [31:0] interval_run;
  logic [31:0] available;
  logic [5:0]  last_index;
  logic        fetched_last;
  logic        capture;

  assign fetch_index   = (cut || entry_last) ? 6'd0 : entry_index + 6'd1;
  assign fetch_address = {cut ? !oper_bank : oper_bank, fetch_index};
  assign fetch_request = !next_valid && !fetch_wait && active;

  assign interval     = fetch_data[31:0];
  assign interval_run = (interval < MIN_INTERVAL) ? MIN_INTERVAL : interval;
  assign available    = cut ? admin_cycle : (entry_last ? oper_cycle : cycle_left);
  assign last_index   = cut ? admin_last : oper_last;
  assign fetched_last = (fetch_index == last_index) || (interval_run >= available);
  assign capture      = fetch_wait && !flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_wait <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      fetch_wait <= fetch_grant && !flush;
      if (flush || take) begin
        next_valid <= 1'b0;
      end else if (capture) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      next_states <= fetch_data[32 +: QUEUES_PER_PORT];
      next_op     <= fetch_data[41:40];
      next_last   <= fetched_last;
      next_length <= fetched_last ? available : interval_run;
    end
  end

  // ---------------------------------------------------------------- schedule
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_enable <= 1'b0;
    end else if (control_write) begin
      gate_enable <= control_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      running <= 1'b0;
    end else if (take_new) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      change_state <= CHANGE_NONE;
    end else if (restart) begin
      change_state <= CHANGE_SEARCH;
    end else if (take_new) begin
      change_state <= CHANGE_NONE;
    end else if (redirect) begin
      change_state <= CHANGE_CUT;
    end else if (change_done) begin
      change_state <= CHANGE_READY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop || take_new || take_restart) begin
      cycle_state <= CYCLE_RUN;
    end else if (to_search) begin
      cycle_state <= (((restart_ready && !drop_restart) || restart_done) && !step) ? CYCLE_WAIT : CYCLE_SEARCH;
    end else if (restart_done && (cycle_state == CYCLE_SEARCH)) begin
      cycle_state <= CYCLE_WAIT;
    end else if ((drop_restart || step) && (cycle_state == CYCLE_WAIT)) begin
      cycle_state <= CYCLE_SEARCH;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop || take_new) begin
      restart_wanted <= 1'b0;
    end else if (step && running) begin
      restart_wanted <= 1'b1;
    end else if (restart_done) begin
      restart_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop || take_new || take_restart || step || drop_restart) begin
      restart_ready <= 1'b0;
    end else if (restart_done && (cycle_state == CYCLE_RUN) && !to_search) begin
      restart_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop || take_new || to_search) begin
      step_seen <= 1'b0;
    end else if (step_applies) begin
      step_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      entry_index <= 6'd0;
    end else if (take) begin
      entry_index <= new_cycle ? 6'd0 : entry_index + 6'd1;
    end else if (late_step) begin
      entry_index <= prior_index;
    end
  end

  always_ff @(posedge clk) begin
    if (unpark) begin
      target_time <= change_time;
    end else if (restart_done || (change_done && !park_change)) begin
      target_time <= search_time;
    end
  end

  always_ff @(posedge clk) begin
    if (park_change) begin
      change_time <= search_time;
    end else if (park_restart) begin
      change_time <= target_time;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop || restart || take_new || unpark) begin
      change_parked <= 1'b0;
    end else if (park_change || park_restart) begin
      change_parked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    change_first <= change_parked && (change_time <= target_time);
  end

  always_ff @(posedge clk) begin
    if (take) begin
      remaining  <= boundary_left + {2'b00, next_length};
      cycle_left <= (new_cycle ? (take_new ? admin_cycle : oper_cycle) : cycle_left) - next_length;
    end else if (running && (cycle_state == CYCLE_RUN)) begin
      remaining <= entry_left;
    end
  end

  // A dropped cycle start leaves the last entry current, so entry 0 is
  // fetched again
  always_ff @(posedge clk) begin
    if (take) begin
      entry_last <= next_last;
    end else if (late_step) begin
      entry_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      prior_states <= open_states;
      prior_index  <= entry_index;
    end
  end

  // Time the running cycle has run, as of the last port cycle, saturating
  logic [3:0] start_age;
  logic [4:0] age_sum;

  assign start_age = !boundary_left[33] ? 4'd0 :
                     ((&boundary_left[32:4]) && (|boundary_left[3:0])) ? 4'd0 - boundary_left[3:0] : 4'd15;
  assign age_sum   = {1'b0, cycle_age} + {1'b0, elapsed};

  always_ff @(posedge clk) begin
    if (take) begin
      cycle_age <= (new_cycle && !take_new) ? start_age : 4'd15;
    end else if (running && (cycle_state == CYCLE_RUN)) begin
      cycle_age <= age_sum[4] ? 4'd15 : age_sum[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take_new) begin
      oper_cycle <= admin_cycle;
      oper_last  <= admin_last;
    end
  end

  // Kept through a core reset, so the lists keep their roles
  always_ff @(posedge clk) begin
    if (rst_cold) begin
      oper_bank <= 1'b0;
    end else if (take_new) begin
      oper_bank <= !oper_bank;
    end
  end

  // ---------------------------------------------------------------- hold and release
  logic [15:0] advance;
  logic        advance_due;

  assign advance     = (next_op == OP_HOLD) ? hold_advance : release_advance;
  assign advance_due = $signed(boundary_left) <= $signed({18'd0, advance});

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      hold <= 1'b0;
    end else if (take_new) begin
      hold <= (next_op == OP_HOLD);
    end else if (take) begin
      if (next_op == OP_HOLD) begin
        hold <= 1'b1;
      end else if (next_op == OP_RELEASE) begin
        hold <= 1'b0;
      end
    end else if (running && !holding && next_valid && !flush) begin
      if ((next_op == OP_HOLD) && advance_due) begin
        hold <= 1'b1;
      end else if ((next_op == OP_RELEASE) && advance_due) begin
        hold <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- pending change
  // A pending change ends every window at its change time, so once the cut
  // is armed the new list's entry 0 is not offered as the next entry.
  // change_after is how far that time lies past the end of the running
  // entry, or past the restart while the change is parked behind one.
  //
  // It is taken from last cycle's target_left and remaining, which both
  // fall by the same elapsed time, to keep the 64-bit difference off its
  // path. A step or a new time can leave it stale for two cycles, so it is
  // used only after two quiet cycles. After an entry is taken it is stale
  // for one cycle, while the next entry is still being fetched.
  logic [33:0] target_left_last;
  logic [64:0] park_difference;
  logic [33:0] change_after;
  logic        change_quiet;
  logic        change_settled;
  logic        change_after_valid;
  logic        restart_first;
  logic        change_inside;
  logic        window_closed;
  logic        next_closed;
  logic        next_capped;
  logic [33:0] next_span;

  assign park_difference = {1'b0, change_time} - {1'b0, target_time};
  assign change_quiet    = (change_state == CHANGE_READY) && !step && !park_restart && !unpark;

  always_ff @(posedge clk) begin
    target_left_last <= target_left;
  end

  always_ff @(posedge clk) begin
    if (change_parked) begin
      change_after <= span_of(park_difference);
    end else if (use_target) begin
      change_after <= '0;
    end else begin
      change_after <= target_left_last - remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      change_settled     <= 1'b0;
      change_after_valid <= 1'b0;
    end else begin
      change_settled     <= change_quiet;
      change_after_valid <= change_quiet && change_settled;
    end
  end

  // No frame starts while a change may fall inside any window: while its
  // time is searched for, while a parked change is not yet known to follow
  // its restart, and in the cycle before a schedule that is not running is
  // cut, when the windows would else read open
  assign restart_first = !change_after[33] && (change_after != '0);
  assign window_closed = (change_state == CHANGE_SEARCH) ||
                         ((change_state == CHANGE_READY) &&
                          (!running || (change_parked && !(change_after_valid && restart_first))));
  assign next_closed   = window_closed || cut || ((change_state == CHANGE_READY) && !change_after_valid);

  // A parked change follows the restart, so of the entries ahead it can
  // only cut entry 0 of the restarted cycle
  assign next_capped = (change_state == CHANGE_READY) &&
                       (!change_parked || (cycle_state != CYCLE_RUN) || entry_last);
  assign next_span   = (next_capped && ($signed(change_after) < $signed({2'b00, next_length}))) ?
                       change_after : {2'b00, next_length};

  // ---------------------------------------------------------------- gate outputs
  // All gates stay open while no schedule runs. Around a change of entry
  // the window reads empty for one cycle rather than stale. Only queues
  // below QUEUES_PER_PORT have gate registers, and the others read closed.
  logic [33:0] window_left;
  states_t     open_states;
  states_t     next_open_states;

  assign gate_open      = 8'(open_states);
  assign gate_next_open = 8'(next_open_states);

  // A change inside the running entry ends the window even in a cycle in
  // which its cut waits behind a register write
  assign change_inside = (change_state == CHANGE_READY) && !change_parked &&
                         ($signed(target_left) <= $signed(entry_left));
  assign window_left   = (use_target || change_inside) ? target_left : entry_left;

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      open_states      <= '1;
      gate_bytes_left  <= 16'hffff;
      next_open_states <= '1;
      gate_next_bytes  <= 16'hffff;
    end else begin
      if (take) begin
        open_states <= next_states;
      end else if (late_step) begin
        open_states <= prior_states;
      end

      if (window_closed) begin
        gate_bytes_left <= 16'h0000;
      end else if (!active) begin
        gate_bytes_left <= 16'hffff;
      end else if (holding || take || late_step) begin
        gate_bytes_left <= 16'h0000;
      end else begin
        gate_bytes_left <= byte_times(window_left);
      end

      if (next_closed) begin
        next_open_states <= '0;
        gate_next_bytes  <= 16'h0000;
      end else if (!active) begin
        next_open_states <= '1;
        gate_next_bytes  <= 16'hffff;
      end else if (holding || take || flush || !next_valid) begin
        next_open_states <= '0;
        gate_next_bytes  <= 16'h0000;
      end else begin
        next_open_states <= next_states;
        gate_next_bytes  <= byte_times(next_span);
      end
    end
  end

  // ---------------------------------------------------------------- status
  assign change_pending = (change_state != CHANGE_NONE);
  assign step_pending   = step_seen || (running && (cycle_state != CYCLE_RUN));
  assign entry          = entry_index;

endmodule
