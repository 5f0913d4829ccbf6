// ============================================================================
// oxb_gate_engine.sv : gate schedules of two ports on one list macro
// ============================================================================

module oxb_gate_engine #(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_pre,
  input  logic             rst_cold,
  input  logic             scan_en,

  // ---------------------------------------------------------------- time
  input  logic [63:0]      time_now,
  input  logic             time_step,
  // Only the low bits are used, as the step is taken off a difference of
  // a few ns
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       time_step_amount,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- configuration
  // The administrative times arrive as register writes, so these inputs
  // are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][63:0] admin_base,
  input  logic [1:0][31:0] admin_cycle,
  input  logic [1:0][6:0]  admin_length,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]      hold_advance,
  input  logic [15:0]      release_advance,

  // ---------------------------------------------------------------- register access
  input  logic             acc_valid,
  input  logic             acc_write,
  input  logic             acc_port,
  // Bits [1:0] are byte lanes and always 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]       acc_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      acc_wdata,
  output logic             acc_done,
  output logic [31:0]      acc_rdata,

  // ---------------------------------------------------------------- gate state
  output logic [1:0][7:0]  gate_open,
  output logic [1:0][15:0] gate_bytes_left,
  output logic [1:0][7:0]  gate_next_open,
  output logic [1:0][15:0] gate_next_bytes,
  output logic [1:0]       hold,
  output logic [1:0]       copy_busy
);

  // The gate outputs change about one port cycle after time_now, which
  // itself trails time_ns, so the schedule runs this many ns ahead. The
  // search gives every start time this much early.
  localparam logic [15:0] LEAD_NS = 16'd5;

  localparam logic [31:0] MIN_CYCLE = 32'd64;

  localparam logic [3:0] REG_GATE_CONTROL = 4'd4;
  localparam logic [3:0] REG_OPER_STATUS  = 4'd5;
  localparam logic [3:0] REG_ADMIN_CLEAR  = 4'd8;

  // ---------------------------------------------------------------- time input
  // time_now moves once a port period, and the step published with it
  // holds all of that period's advance except 0 to 8 ns, so four bits
  // carry the advance on the old time base exactly.
  logic [63:0] now_sample;
  logic [3:0]  now_previous;
  logic        step_sample;
  logic [3:0]  step_amount_sample;
  logic [3:0]  elapsed;

  always_ff @(posedge clk) begin
    now_sample         <= time_now;
    now_previous       <= now_sample[3:0];
    step_amount_sample <= time_step_amount;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_sample <= 1'b0;
    end else begin
      step_sample <= time_step;
    end
  end

  assign elapsed = now_sample[3:0] - now_previous - (step_sample ? step_amount_sample : 4'd0);

  // ---------------------------------------------------------------- ports
  logic [1:0]       control_write;
  logic [1:0]       admin_write;
  logic [1:0]       admin_times_written;
  logic [1:0]       admin_busy;
  logic [1:0]       gate_enable;
  logic [1:0]       running;
  logic [1:0]       change_pending;
  logic [1:0]       step_pending;
  logic [1:0]       oper_bank;
  logic [1:0][5:0]  entry;
  logic [1:0]       search_request;
  logic [1:0]       search_restart;
  logic [1:0]       search_from_end;
  logic [1:0][33:0] search_entry_left;
  logic [1:0][31:0] search_cycle_left;
  logic [1:0][31:0] search_cycle;
  logic [1:0]       search_cancel;
  logic [1:0]       search_done;
  logic [63:0]      search_time;
  logic [1:0]       fetch_request;
  logic [1:0][6:0]  fetch_address;
  logic [1:0]       fetch_grant;
  logic [1:0][31:0] admin_cycle_run;
  logic [1:0][5:0]  admin_last;
  logic [1:0]       copy_start;
  logic [1:0]       copy_pending;
  logic [63:0]      list_rdata;

  for (genvar p = 0; p < 2; p++) begin : gen_port
    oxb_gate_port #(.LEAD_NS(LEAD_NS), .QUEUES_PER_PORT(QUEUES_PER_PORT)) u_port (
      .clk               (clk),
      .rst               (rst),
      .rst_cold          (rst_cold),
      .now               (now_sample),
      .elapsed           (elapsed),
      .step              (step_sample),
      .admin_cycle       (admin_cycle_run[p]),
      .admin_last        (admin_last[p]),
      .hold_advance      (hold_advance),
      .release_advance   (release_advance),
      .control_write     (control_write[p]),
      .control_enable    (acc_wdata[0]),
      .control_change    (acc_wdata[1]),
      .admin_write       (admin_write[p]),
      .admin_busy        (admin_busy[p]),
      .gate_enable       (gate_enable[p]),
      .running           (running[p]),
      .change_pending    (change_pending[p]),
      .step_pending      (step_pending[p]),
      .oper_bank         (oper_bank[p]),
      .entry             (entry[p]),
      .search_request    (search_request[p]),
      .search_restart    (search_restart[p]),
      .search_from_end   (search_from_end[p]),
      .search_entry_left (search_entry_left[p]),
      .search_cycle_left (search_cycle_left[p]),
      .search_cycle      (search_cycle[p]),
      .search_done       (search_done[p]),
      .search_time       (search_time),
      .fetch_request     (fetch_request[p]),
      .fetch_address     (fetch_address[p]),
      .fetch_grant       (fetch_grant[p]),
      .fetch_data        (list_rdata[41:0]),
      .copy_busy         (copy_pending[p]),
      .copy_start        (copy_start[p]),
      .gate_open         (gate_open[p]),
      .gate_bytes_left   (gate_bytes_left[p]),
      .gate_next_open    (gate_next_open[p]),
      .gate_next_bytes   (gate_next_bytes[p]),
      .hold              (hold[p])
    );
  end

  // ---------------------------------------------------------------- start time search
  logic       search_read_request;
  logic [7:0] search_read_address;
  logic       search_read_grant;

  // A step moves the time a search is held to, and new administrative
  // times change the answer of a change search, so either starts it over
  assign search_cancel = control_write | {2{step_sample}} | (admin_times_written & ~search_restart);

  oxb_gate_search #(.LEAD_NS(LEAD_NS)) u_search (
    .clk          (clk),
    .rst          (rst),
    .now          (now_sample),
    .request      (search_request),
    .restart      (search_restart),
    .cancel       (search_cancel),
    .oper_bank    (oper_bank),
    .from_end     (search_from_end),
    .entry_left   (search_entry_left),
    .cycle_left   (search_cycle_left),
    .cycle        (search_cycle),
    .read_request (search_read_request),
    .read_address (search_read_address),
    .read_grant   (search_read_grant),
    .read_data    (list_rdata[57:42]),
    .done         (search_done),
    .result       (search_time)
  );

  // ---------------------------------------------------------------- register access decode
  logic       acc_list;
  logic       acc_states;
  logic [5:0] acc_entry;
  logic [3:0] acc_register;
  logic       acc_idle;
  logic       acc_list_ready;
  logic       acc_interval_write;
  logic       acc_states_write;
  logic       acc_list_read;
  logic       acc_base;
  logic       acc_times;
  logic       acc_clear;
  logic       acc_admin;
  logic       acc_control;
  logic       acc_other;

  assign acc_list     = acc_offset[9];
  assign acc_entry    = acc_offset[8:3];
  assign acc_states   = acc_offset[2];
  assign acc_register = acc_offset[5:2];

  // acc_valid stays up in the cycle of acc_done, so that cycle starts nothing.
  // Accesses wait while rst_pre is up, so every write that takes effect is
  // answered before a core reset stops the request sequence.
  assign acc_idle           = acc_valid && !acc_done && !rst_pre;
  assign acc_list_ready     = acc_idle && acc_list && !copy_pending[acc_port];
  assign acc_interval_write = acc_list_ready && acc_write && !acc_states;
  assign acc_states_write   = acc_list_ready && acc_write && acc_states;
  assign acc_list_read      = acc_list_ready && !acc_write;
  assign acc_base           = !acc_list && acc_write && (acc_register[3:1] == 3'd0);
  assign acc_times          = !acc_list && acc_write && (acc_register[3:1] == 3'd1);
  assign acc_clear          = !acc_list && acc_write && (acc_register == REG_ADMIN_CLEAR);
  assign acc_admin          = acc_idle && (acc_base || acc_clear);
  assign acc_control        = acc_idle && !acc_list && (acc_register == REG_GATE_CONTROL) &&
                              !(acc_write && acc_wdata[1] && copy_pending[acc_port]);
  assign acc_other          = acc_idle && !acc_list && !acc_admin && (acc_register != REG_GATE_CONTROL);

  for (genvar p = 0; p < 2; p++) begin : gen_access
    assign control_write[p] = acc_control && acc_write && (acc_port == 1'(p));
  end

  // ---------------------------------------------------------------- administrative times
  // ADMIN_BASE_LO and ADMIN_BASE_HI of a port lie in bits [57:42] of words
  // 0 to 3 of its administrative bank, low half first, so the base swaps
  // and copies with the list. ADMIN_CYCLE and ADMIN_LENGTH are held here,
  // in the form the schedule uses. A clear returns all of them to their
  // reset values for both ports.
  logic [2:0]  admin_step;
  logic        admin_port;
  logic [1:0]  admin_word;
  logic [15:0] admin_chunk;
  logic        admin_last_step;

  assign admin_port      = acc_clear ? admin_step[2] : acc_port;
  assign admin_word      = acc_clear ? admin_step[1:0] : {acc_register[0], admin_step[0]};
  assign admin_chunk     = acc_clear ? 16'd0 : (admin_step[0] ? acc_wdata[31:16] : acc_wdata[15:0]);
  assign admin_last_step = acc_clear ? (admin_step == 3'd7) : admin_step[0];

  for (genvar p = 0; p < 2; p++) begin : gen_admin
    assign admin_busy[p] = acc_valid && (acc_clear || (acc_base && (acc_port == 1'(p))));

    always_ff @(posedge clk) begin
      if (acc_idle && acc_clear) begin
        admin_cycle_run[p] <= MIN_CYCLE;
        admin_last[p]      <= 6'd0;
      end else if (acc_idle && acc_times && (acc_port == 1'(p))) begin
        if (!acc_register[0]) begin
          admin_cycle_run[p] <= (acc_wdata < MIN_CYCLE) ? MIN_CYCLE : acc_wdata;
        end else if (acc_wdata[6:0] == 7'd0) begin
          admin_last[p] <= 6'd0;
        end else if (acc_wdata[6]) begin
          admin_last[p] <= 6'd63;
        end else begin
          admin_last[p] <= acc_wdata[5:0] - 6'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- bank copy
  // Pending copies survive a core reset and restart from entry 0
  logic       copy_active;
  logic       copy_owner;
  logic [5:0] copy_index;
  logic       copy_last;
  logic       copy_written;

  assign copy_busy = copy_pending;
  assign copy_last = copy_written && (copy_index == 6'd63);

  always_ff @(posedge clk) begin
    if (rst_cold) begin
      copy_pending <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (copy_start[p]) begin
          copy_pending[p] <= 1'b1;
        end else if (copy_last && (copy_owner == 1'(p))) begin
          copy_pending[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_active <= 1'b0;
      copy_owner  <= 1'b0;
      copy_index  <= 6'd0;
    end else if (!copy_active) begin
      if (|copy_pending) begin
        copy_active <= 1'b1;
        copy_owner  <= !copy_pending[0];
        copy_index  <= 6'd0;
      end
    end else if (copy_written) begin
      copy_index  <= copy_index + 6'd1;
      copy_active <= !copy_last;
    end
  end

  // The administrative times wait only for the copy of their own words
  logic admin_blocked;

  assign admin_blocked = copy_pending[admin_port] &&
                         !(copy_active && (copy_owner == admin_port) && (copy_index[5:2] != 4'd0));

  // ---------------------------------------------------------------- read-modify-write
  // A list word, half a base time and a copy step each rewrite part of a
  // word, so each is a read followed by a write of the word straight
  // from the macro output. A schedule read in the write cycle wins, and
  // the word is then read again.
  logic       rmw_acc;
  logic [7:0] rmw_address;
  logic       rmw_acc_read;
  logic       rmw_acc_writing;
  logic       rmw_copy_writing;
  logic       rmw_write;
  logic       rmw_write_grant;
  logic [7:0] copy_address;

  assign rmw_acc      = acc_states_write || (acc_admin && !admin_blocked);
  assign rmw_address  = acc_states_write ? {acc_port, !oper_bank[acc_port], acc_entry} :
                                           {admin_port, !oper_bank[admin_port], 4'd0, admin_word};
  assign copy_address = {copy_owner, rmw_copy_writing ^ oper_bank[copy_owner], copy_index};
  assign rmw_write    = (rmw_acc_writing && rmw_acc) || rmw_copy_writing;

  // ---------------------------------------------------------------- list macro
  // Schedule reads first, then the write of a read-modify-write, then APB,
  // the search and the copy. Nothing reaches the macro while rst_pre is up,
  // from one port cycle before a core reset to its end.
  logic        fetch_any;
  logic        acc_read_request;
  logic        acc_read_grant;
  logic        copy_read_request;
  logic        copy_read_grant;
  logic        list_enable;
  logic        list_write_enable;
  logic [7:0]  list_address;
  logic [63:0] list_wdata;

  assign fetch_any         = |fetch_request;
  assign acc_read_request  = acc_list_read || (rmw_acc && !rmw_acc_writing);
  assign copy_read_request = copy_active && !rmw_copy_writing;

  assign fetch_grant[0]    = fetch_request[0] && !rst_pre;
  assign fetch_grant[1]    = fetch_request[1] && !fetch_request[0] && !rst_pre;
  assign rmw_write_grant   = rmw_write && !fetch_any && !rst_pre;
  assign acc_read_grant    = acc_read_request && !fetch_any && !rmw_write && !rst_pre;
  assign search_read_grant = search_read_request && !fetch_any && !rmw_write && !acc_read_request && !rst_pre;
  assign copy_read_grant   = copy_read_request && !fetch_any && !rmw_write && !acc_read_request &&
                             !search_read_request && !rst_pre;
  assign rmw_acc_read      = acc_read_grant && !acc_list_read;
  assign copy_written      = rmw_copy_writing && rmw_write_grant;

  assign list_enable       = (fetch_any || rmw_write || acc_read_request || search_read_request ||
                              copy_read_request) && !rst_pre;
  assign list_write_enable = !fetch_any && rmw_write;

  always_comb begin
    if (fetch_request[0]) begin
      list_address = {1'b0, fetch_address[0]};
    end else if (fetch_request[1]) begin
      list_address = {1'b1, fetch_address[1]};
    end else if (rmw_write) begin
      list_address = rmw_copy_writing ? copy_address : rmw_address;
    end else if (acc_read_request) begin
      list_address = acc_list_read ? {acc_port, !oper_bank[acc_port], acc_entry} : rmw_address;
    end else if (search_read_request) begin
      list_address = search_read_address;
    end else begin
      list_address = copy_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_acc_writing  <= 1'b0;
      rmw_copy_writing <= 1'b0;
    end else begin
      rmw_acc_writing  <= rmw_acc_read;
      rmw_copy_writing <= copy_read_grant;
    end
  end

  // INTERVAL is held until the STATES write of the same port
  logic [1:0][31:0] interval_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      interval_hold <= '0;
    end else if (acc_interval_write) begin
      interval_hold[acc_port] <= acc_wdata;
    end
  end

  always_comb begin
    list_wdata = list_rdata;
    if (!rmw_copy_writing) begin
      if (acc_states_write) begin
        list_wdata[41:0] = {acc_wdata[9:0], interval_hold[acc_port]};
      end else begin
        list_wdata[63:42] = {6'd0, admin_chunk};
      end
    end
  end

  oxb_sram_256x64 u_list (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (list_enable),
    .write   (list_write_enable),
    .addr    (list_address),
    .wdata   (list_wdata),
    .rdata   (list_rdata)
  );

  // ---------------------------------------------------------------- access completion
  logic rmw_acc_written;
  logic states_written;
  logic admin_written;

  assign rmw_acc_written = rmw_acc_writing && rmw_acc && rmw_write_grant;
  assign states_written  = rmw_acc_written && acc_states_write;
  assign admin_written   = (rmw_acc_written && !acc_states_write && admin_last_step) || (acc_idle && acc_times);

  always_ff @(posedge clk) begin
    if (!acc_valid || acc_done) begin
      admin_step <= 3'd0;
    end else if (rmw_acc_written && !acc_states_write) begin
      admin_step <= admin_step + 3'd1;
    end
  end

  // A cut reading the administrative bank starts again after it changes
  for (genvar p = 0; p < 2; p++) begin : gen_write
    assign admin_times_written[p] = admin_written && (acc_clear || (acc_port == 1'(p)));
    assign admin_write[p]         = admin_times_written[p] || (states_written && (acc_port == 1'(p)));
  end

  // A list read is answered in the cycle its word leaves the macro, and a
  // write in the cycle after it reaches the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= acc_interval_write || acc_control || acc_other || states_written ||
                  (admin_written && !acc_times) || (acc_read_grant && acc_list_read);
    end
  end

  // ---------------------------------------------------------------- read data
  logic [31:0] control_value;
  logic [31:0] status_value;

  assign control_value = {29'd0, running[acc_port], change_pending[acc_port], gate_enable[acc_port]};
  assign status_value  = {21'd0, step_pending[acc_port], copy_pending[acc_port], oper_bank[acc_port],
                          2'd0, entry[acc_port]};

  always_comb begin
    if (acc_list) begin
      acc_rdata = acc_states ? {22'd0, list_rdata[41:32]} : list_rdata[31:0];
    end else if (acc_register == REG_GATE_CONTROL) begin
      acc_rdata = control_value;
    end else if (acc_register == REG_OPER_STATUS) begin
      acc_rdata = status_value;
    end else begin
      acc_rdata = 32'd0;
    end
  end

endmodule
