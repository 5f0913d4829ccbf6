// ============================================================================
// oxb_clock_reset.sv : clock roots, dividers and reset controller
// ============================================================================

module oxb_clock_reset (
  input  logic       clk_core,
  input  logic       clk_apb,
  input  logic       clk_scan,
  input  logic       scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       rst_core_n,
  input  logic       rst_apb_n,
  input  logic       phase_sync,
  output logic       clk_core_g,
  output logic       clk_buf_g,
  output logic       clk_port_g,
  output logic       clk_apb_g,
  output logic       rst_core,
  output logic       rst_buf,
  output logic       rst_port,
  output logic       rst_port_pre,
  output logic       fwd_reset,
  output logic       rst_apb,
  output logic [1:0] core_phase,
  output logic       buf_phase,
  output logic       phase_error
);

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------

  logic clk_root;

  oxb_clock_mux u_core_mux (
    .clk_a   (clk_core),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  oxb_clock_mux u_apb_mux (
    .clk_a   (clk_apb),
    .clk_b   (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_apb_g)
  );

  // --------------------------------------------------------------------------
  // Branch gates
  // --------------------------------------------------------------------------

  logic core_enable;
  logic buf_enable;
  logic port_enable;

  oxb_clock_gate u_core_gate (
    .clk_in      (clk_root),
    .enable      (core_enable),
    .test_enable (scan_mode),
    .clk_out     (clk_core_g)
  );

  oxb_clock_gate u_buf_gate (
    .clk_in      (clk_root),
    .enable      (buf_enable),
    .test_enable (scan_mode),
    .clk_out     (clk_buf_g)
  );

  oxb_clock_gate u_port_gate (
    .clk_in      (clk_root),
    .enable      (port_enable),
    .test_enable (scan_mode),
    .clk_out     (clk_port_g)
  );

  // --------------------------------------------------------------------------
  // Phase counter
  // --------------------------------------------------------------------------

  logic       phase_sync_q;
  logic       phase_load;
  logic [1:0] phase_count;
  logic [1:0] phase_next;
  logic       pre_next;
  logic       group_next;
  logic       in_reset;

  always_ff @(posedge clk_core_g) begin
    phase_sync_q <= phase_sync;
  end

  // phase_sync_q marks the first core cycle of a port period, so the
  // counter is loaded with the phase of the cycle after it. Loads are taken
  // while the reset input is asserted, or while the group is in reset and
  // stays so for the next cycle, so a divided period is never cut short at
  // or after the release. The first term also gives the counter a value at
  // power-up, which nothing else does.
  assign phase_load = phase_sync_q & (reset_request | (in_reset & group_next));
  assign phase_next = phase_load ? 2'd1 : phase_count + 2'd1;

  always_ff @(posedge clk_core_g) begin
    phase_count <= phase_next;
  end

  // The gate enables are registered at the root, ahead of the gates, from
  // the next phase, so each divider gate opens for the core cycle that ends
  // at its own edge. The core gate's enable is a register rather than a tie
  // because the timer passes no rising edge through a gate whose enable is
  // constant, and at the root it can never hold its own gate shut.
  always_ff @(posedge clk_root) begin
    core_enable <= 1'b1;
    buf_enable  <= phase_next[0];
    port_enable <= &phase_next;
  end

  assign core_phase = phase_count;

  always_ff @(posedge clk_buf_g) begin
    buf_phase <= ~phase_count[1];
  end

  always_ff @(posedge clk_core_g) begin
    phase_error <= phase_sync_q & ~in_reset & (phase_count != 2'd0);
  end

  // --------------------------------------------------------------------------
  // Core group reset
  // --------------------------------------------------------------------------

  logic core_reset_n_sync;
  logic reset_request;
  logic port_update;
  logic phase_loaded;
  logic phase_settled;
  logic release_ready;

  oxb_sync #(.WIDTH(1), .RESET(1'b0)) u_core_reset_sync (
    .clk (clk_core_g),
    .rst (1'b0),
    .d   (rst_core_n),
    .q   (core_reset_n_sync)
  );

  assign reset_request = ~core_reset_n_sync;

  // Load and settle flags, held clear while the reset input is asserted, so
  // only a load after its release counts. A pulse that agrees with a
  // counter already loaded does not restart the wait, so a steady
  // phase_sync still lets the group out.
  always_ff @(posedge clk_core_g) begin
    if (!in_reset || reset_request) begin
      phase_loaded  <= 1'b0;
      phase_settled <= 1'b0;
    end else if (phase_load && (!phase_loaded || phase_count != 2'd0)) begin
      phase_loaded  <= 1'b1;
      phase_settled <= 1'b0;
    end else if (port_update && phase_loaded) begin
      phase_settled <= 1'b1;
    end
  end

  // Controller state changes only at the end of phase 2, so every domain
  // register takes it first at the clk_port edge that ends phase 3. The
  // second phase 2 after a load closes one whole port period of the new
  // alignment.
  assign port_update   = (phase_count == 2'd2);
  assign release_ready = phase_loaded & phase_settled & ~phase_load;

  // pre_next is taken only at clk_port edges, so the reset input may set it
  // in any core cycle.
  always_ff @(posedge clk_core_g) begin
    if (reset_request) begin
      pre_next   <= 1'b1;
      group_next <= group_next | (port_update & pre_next);
    end else if (port_update) begin
      if (release_ready) begin
        pre_next   <= 1'b0;
        group_next <= 1'b0;
      end else begin
        pre_next   <= pre_next | group_next | reset_request;
        group_next <= group_next | pre_next;
      end
    end
  end

  // Domain reset registers. in_reset is the controller's own copy of
  // rst_core, which keeps the reset tree out of the controller's paths.
  always_ff @(posedge clk_core_g) begin
    in_reset <= group_next;
    rst_core <= group_next;
  end

  always_ff @(posedge clk_buf_g) begin
    rst_buf <= group_next;
  end

  always_ff @(posedge clk_port_g) begin
    rst_port     <= group_next;
    rst_port_pre <= pre_next;
    fwd_reset    <= group_next | pre_next;
  end

  // --------------------------------------------------------------------------
  // Management reset
  // --------------------------------------------------------------------------

  logic apb_reset_n_sync;

  oxb_sync #(.WIDTH(1), .RESET(1'b0)) u_apb_reset_sync (
    .clk (clk_apb_g),
    .rst (1'b0),
    .d   (rst_apb_n),
    .q   (apb_reset_n_sync)
  );

  assign rst_apb = ~apb_reset_n_sync;

endmodule
