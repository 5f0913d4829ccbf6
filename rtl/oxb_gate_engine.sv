// ============================================================================
// oxb_gate_engine.sv : gate schedules of two ports on one list macro
// ============================================================================

module oxb_gate_engine (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_pre,
  input  logic             rst_cold,
  input  logic             scan_en,

  // ---------------------------------------------------------------- time
  input  logic [63:0]      time_now,
  input  logic             time_step,
  // Only the low 34 bits are used, as the step is taken off a difference
  // of a few ns
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      time_step_amount,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- configuration
  input  logic [1:0][63:0] admin_base,
  input  logic [1:0][31:0] admin_cycle,
  input  logic [1:0][6:0]  admin_length,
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
  localparam logic [63:0] LEAD_NS   = 64'd5;
  localparam logic [31:0] MIN_CYCLE = 32'd64;

  localparam logic [3:0] REG_GATE_CONTROL = 4'd4;
  localparam logic [3:0] REG_OPER_STATUS  = 4'd5;

  // ---------------------------------------------------------------- time input
  logic [63:0] now_sample;
  logic [33:0] now_previous;
  logic        step_sample;
  logic [33:0] step_amount_sample;
  logic [33:0] elapsed;
  logic [33:0] elapsed_base;

  always_ff @(posedge clk) begin
    now_sample         <= time_now;
    now_previous       <= now_sample[33:0];
    step_amount_sample <= time_step_amount[33:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_sample <= 1'b0;
    end else begin
      step_sample <= time_step;
    end
  end

  assign elapsed      = now_sample[33:0] - now_previous;
  assign elapsed_base = step_sample ? elapsed - step_amount_sample : elapsed;

  // ---------------------------------------------------------------- administrative values
  logic [1:0][31:0] admin_cycle_run;
  logic [1:0][5:0]  admin_last;

  for (genvar p = 0; p < 2; p++) begin : gen_admin
    assign admin_cycle_run[p] = (admin_cycle[p] < MIN_CYCLE) ? MIN_CYCLE : admin_cycle[p];

    always_comb begin
      if (admin_length[p] == 7'd0) begin
        admin_last[p] = 6'd0;
      end else if (admin_length[p] >= 7'd64) begin
        admin_last[p] = 6'd63;
      end else begin
        admin_last[p] = admin_length[p][5:0] - 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------- ports
  logic [1:0]       control_write;
  logic [1:0]       list_write;
  logic [1:0]       gate_enable;
  logic [1:0]       running;
  logic [1:0]       change_pending;
  logic [1:0]       step_pending;
  logic [1:0]       oper_bank;
  logic [1:0][5:0]  entry;
  logic [1:0]       search_request;
  logic [1:0]       search_restart;
  logic [1:0][63:0] search_base;
  logic [1:0][31:0] search_cycle;
  logic [1:0]       search_from_end;
  logic [1:0][33:0] search_entry_left;
  logic [1:0][31:0] search_cycle_left;
  logic [1:0]       search_cancel;
  logic [1:0]       search_done;
  logic [63:0]      search_time;
  logic [1:0]       fetch_request;
  logic [1:0][6:0]  fetch_address;
  logic [1:0]       fetch_grant;
  logic [1:0]       copy_start;
  logic [1:0]       copy_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      list_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < 2; p++) begin : gen_port
    oxb_gate_port u_port (
      .clk               (clk),
      .rst               (rst),
      .rst_cold          (rst_cold),
      .now               (now_sample),
      .elapsed_base      (elapsed_base),
      .step              (step_sample),
      .admin_base        (admin_base[p]),
      .admin_cycle       (admin_cycle_run[p]),
      .admin_last        (admin_last[p]),
      .hold_advance      (hold_advance),
      .release_advance   (release_advance),
      .control_write     (control_write[p]),
      .control_enable    (acc_wdata[0]),
      .control_change    (acc_wdata[1]),
      .list_write        (list_write[p]),
      .gate_enable       (gate_enable[p]),
      .running           (running[p]),
      .change_pending    (change_pending[p]),
      .step_pending      (step_pending[p]),
      .oper_bank         (oper_bank[p]),
      .entry             (entry[p]),
      .search_request    (search_request[p]),
      .search_restart    (search_restart[p]),
      .search_base       (search_base[p]),
      .search_cycle      (search_cycle[p]),
      .search_from_end   (search_from_end[p]),
      .search_entry_left (search_entry_left[p]),
      .search_cycle_left (search_cycle_left[p]),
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

  // A step moves the time a search is held to, so it starts over
  assign search_cancel = control_write | {2{step_sample}};

  oxb_gate_search #(.LEAD_NS(LEAD_NS)) u_search (
    .clk        (clk),
    .rst        (rst),
    .now        (now_sample),
    .request    (search_request),
    .restart    (search_restart),
    .cancel     (search_cancel),
    .base       (search_base),
    .cycle      (search_cycle),
    .from_end   (search_from_end),
    .entry_left (search_entry_left),
    .cycle_left (search_cycle_left),
    .done       (search_done),
    .result     (search_time)
  );

  // ---------------------------------------------------------------- register access
  logic        acc_list;
  logic        acc_states;
  logic [5:0]  acc_entry;
  logic [3:0]  acc_register;
  logic        acc_idle;
  logic        acc_list_ready;
  logic        acc_interval_write;
  logic        acc_macro;
  logic        acc_control;
  logic        acc_other;
  logic        acc_grant;
  logic [31:0] control_value;
  logic [31:0] status_value;

  logic [1:0][31:0] interval_hold;

  assign acc_list     = acc_offset[9];
  assign acc_entry    = acc_offset[8:3];
  assign acc_states   = acc_offset[2];
  assign acc_register = acc_offset[5:2];

  // acc_valid stays up in the cycle of acc_done, so that cycle starts nothing
  assign acc_idle           = acc_valid && !acc_done;
  assign acc_list_ready     = acc_idle && acc_list && !copy_pending[acc_port];
  assign acc_interval_write = acc_list_ready && acc_write && !acc_states;
  assign acc_macro          = acc_list_ready && !(acc_write && !acc_states);
  assign acc_control        = acc_idle && !acc_list && (acc_register == REG_GATE_CONTROL) &&
                              !(acc_write && acc_wdata[1] && copy_pending[acc_port]);
  assign acc_other          = acc_idle && !acc_list && (acc_register != REG_GATE_CONTROL);

  assign control_value = {29'd0, running[acc_port], change_pending[acc_port], gate_enable[acc_port]};
  assign status_value  = {21'd0, step_pending[acc_port], copy_pending[acc_port], oper_bank[acc_port],
                          2'd0, entry[acc_port]};

  for (genvar p = 0; p < 2; p++) begin : gen_access
    assign control_write[p] = acc_control && acc_write && (acc_port == 1'(p));
    assign list_write[p]    = acc_grant && acc_write && (acc_port == 1'(p));
  end

  // A list read is answered in the cycle its word leaves the macro, so
  // acc_done rises with it, a register access one cycle after it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= acc_interval_write || acc_control || acc_other || acc_grant;
    end
  end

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

  // INTERVAL is held until the STATES write of the same port
  always_ff @(posedge clk) begin
    if (rst) begin
      interval_hold <= '0;
    end else if (acc_interval_write) begin
      interval_hold[acc_port] <= acc_wdata;
    end
  end

  // ---------------------------------------------------------------- bank copy
  // The word read in one cycle is written in the next straight from the
  // macro output. A schedule read in that cycle wins, and the entry is
  // then read again.
  logic       copy_active;
  logic       copy_writing;
  logic       copy_owner;
  logic [5:0] copy_index;
  logic       copy_grant;
  logic       copy_last;

  assign copy_last    = copy_grant && copy_writing && (copy_index == 6'd63);
  assign copy_busy    = copy_pending;

  // Pending copies survive a core reset and restart from entry 0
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
      copy_active  <= 1'b0;
      copy_writing <= 1'b0;
      copy_owner   <= 1'b0;
      copy_index   <= 6'd0;
    end else if (!copy_active) begin
      if (|copy_pending) begin
        copy_active  <= 1'b1;
        copy_writing <= 1'b0;
        copy_owner   <= !copy_pending[0];
        copy_index   <= 6'd0;
      end
    end else begin
      copy_writing <= copy_grant && !copy_writing;
      if (copy_grant && copy_writing) begin
        copy_index  <= copy_index + 6'd1;
        copy_active <= !copy_last;
      end
    end
  end

  // ---------------------------------------------------------------- list macro
  // Schedule reads first, then the second half of a copy step, then APB,
  // then the copy. Nothing reaches the macro while rst_pre is up, from one
  // port cycle before a core reset to its end.
  logic        list_enable;
  logic        list_write_enable;
  logic [7:0]  list_address;
  logic [63:0] list_wdata;

  assign fetch_grant[0] = fetch_request[0] && !rst_pre;
  assign fetch_grant[1] = fetch_request[1] && !fetch_request[0] && !rst_pre;
  assign acc_grant      = acc_macro && !(|fetch_request) && !copy_writing && !rst_pre;
  assign copy_grant     = copy_active && !(|fetch_request) && (copy_writing || !acc_macro) && !rst_pre;
  assign list_enable    = ((|fetch_request) || acc_macro || copy_active) && !rst_pre;

  always_comb begin
    if (fetch_request[0]) begin
      list_write_enable = 1'b0;
      list_address      = {1'b0, fetch_address[0]};
      list_wdata        = '0;
    end else if (fetch_request[1]) begin
      list_write_enable = 1'b0;
      list_address      = {1'b1, fetch_address[1]};
      list_wdata        = '0;
    end else if (acc_macro && !copy_writing) begin
      list_write_enable = acc_write;
      list_address      = {acc_port, !oper_bank[acc_port], acc_entry};
      list_wdata        = {22'd0, acc_wdata[9:0], interval_hold[acc_port]};
    end else begin
      list_write_enable = copy_writing;
      list_address      = {copy_owner, copy_writing ^ oper_bank[copy_owner], copy_index};
      list_wdata        = {22'd0, list_rdata[41:0]};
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

endmodule
