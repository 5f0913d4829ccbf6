// ============================================================================
// oxb_apb_port.sv : management requests taken in the core group
// ============================================================================

module oxb_apb_port #(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             fwd_reset,

  // ---------------------------------------------------------------- handshake with clk_apb
  input  logic             request,
  input  logic             reset_ack,
  input  logic             apb_reset,
  output logic             acknowledge,
  output logic             reset_flag,
  output logic [31:0]      response,

  // ---------------------------------------------------------------- request, held on clk_apb
  input  logic             request_access,
  input  logic             request_write,
  input  logic             request_all,
  input  logic [1:0]       request_target,
  input  logic [2:0]       request_port,
  input  logic [1:0]       request_select,
  /* verilator lint_off UNUSEDSIGNAL */
  // Word-aligned, so the two low bits are always 0
  input  logic [9:0]       request_offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      request_wdata,

  // ---------------------------------------------------------------- configuration, held on clk_apb
  input  logic [15:0]      port_control,
  input  logic [15:0]      frag_size,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits of queues from QUEUES_PER_PORT up have no effect
  input  logic [63:0]      express_queues,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]      hold_advance,
  input  logic [15:0]      release_advance,

  // ---------------------------------------------------------------- configuration in the core group
  output logic [7:0]       cfg_rx_enable,
  output logic [7:0]       cfg_tx_enable,
  output logic [7:0][1:0]  cfg_frag_size,
  output logic [7:0][7:0]  cfg_express_queues,
  output logic [15:0]      cfg_hold_advance,
  output logic [15:0]      cfg_release_advance,

  // ---------------------------------------------------------------- gate engines
  output logic [3:0]       gate_acc_valid,
  output logic             gate_acc_write,
  output logic             gate_acc_port,
  output logic [9:0]       gate_acc_offset,
  output logic [31:0]      gate_acc_wdata,
  input  logic [3:0]       gate_acc_done,
  input  logic [3:0][31:0] gate_acc_rdata,

  // ---------------------------------------------------------------- status and counters
  input  logic [7:0]       copy_busy,
  input  logic [7:0][31:0] rx_frames,
  input  logic [7:0][31:0] rx_discards,
  input  logic [7:0][31:0] tx_frames,
  input  logic [7:0][31:0] tx_preemptions,
  input  logic [31:0]      desc_drops,
  input  logic [31:0]      desc_missing,
  input  logic [31:0]      desc_stale,
  input  logic [31:0]      length_mismatch,
  input  logic [7:0][31:0] late_drops,
  input  logic [9:0]       free_cells
);

  localparam logic [1:0] TARGET_STATUS  = 2'd0;
  localparam logic [1:0] TARGET_DESC    = 2'd1;
  localparam logic [1:0] TARGET_COUNTER = 2'd2;
  localparam logic [1:0] TARGET_GATE    = 2'd3;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_GATE,
    PORT_GATHER,
    PORT_ANSWER,
    PORT_HELD
  } port_state_t;

  // ---------------------------------------------------------------- synchronizers
  logic request_sync;
  logic reset_ack_sync;
  logic apb_reset_sync;
  logic cold;

  oxb_sync #(.WIDTH(1), .RESET(1'b1)) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_sync)
  );

  oxb_sync #(.WIDTH(1), .RESET(1'b1)) u_reset_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (reset_ack),
    .q   (reset_ack_sync)
  );

  // The shadows are reset only while both sides are, so a core reset alone
  // keeps the last configuration until the next snapshot arrives
  oxb_sync #(.WIDTH(1), .RESET(1'b0)) u_apb_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (apb_reset),
    .q   (apb_reset_sync)
  );

  assign cold = rst && apb_reset_sync;

  // The sequence stops one port cycle after fwd_reset rises, which rst may
  // rise with, so an answer at the edge after fwd_reset still stands
  logic halted;

  always_ff @(posedge clk) begin
    halted <= fwd_reset;
  end

  // Stays up after the core reset until clk_apb has seen it, so no reset
  // is missed there however short. It rises a port cycle after the last
  // answer can, so clk_apb never sees it ahead of that answer.
  always_ff @(posedge clk) begin
    reset_flag <= halted || (reset_flag && !reset_ack_sync);
  end

  // ---------------------------------------------------------------- request capture
  port_state_t state;
  logic        start;
  logic        cancelled;
  logic        access;
  logic        all;
  logic [1:0]  target;
  logic [2:0]  port_index;
  logic [1:0]  select;
  logic [9:2]  acc_word;

  assign start           = (state == PORT_IDLE) && request_sync && !reset_flag && !acknowledge && !rst;
  assign gate_acc_offset = {acc_word, 2'b00};

  always_ff @(posedge clk) begin
    if (start) begin
      access          <= request_access;
      gate_acc_write  <= request_write;
      all             <= request_all;
      target          <= request_target;
      port_index      <= request_port;
      select          <= request_select;
      acc_word        <= request_offset[9:2];
      gate_acc_wdata  <= request_wdata;
    end
  end

  // Every request carries a snapshot of the global configuration. The
  // administrative times go to the gate engines as register writes. Only
  // the express bits of queues below QUEUES_PER_PORT are held, and those of
  // the others read 0.
  logic [7:0][QUEUES_PER_PORT-1:0] express_held;

  always_ff @(posedge clk) begin
    if (cold) begin
      cfg_rx_enable       <= 8'hff;
      cfg_tx_enable       <= 8'hff;
      cfg_frag_size       <= '0;
      express_held        <= '0;
      cfg_hold_advance    <= '0;
      cfg_release_advance <= '0;
    end else if (start) begin
      cfg_rx_enable       <= port_control[7:0];
      cfg_tx_enable       <= port_control[15:8];
      cfg_frag_size       <= frag_size;
      for (int p = 0; p < 8; p++) begin
        express_held[p]   <= express_queues[8*p +: QUEUES_PER_PORT];
      end
      cfg_hold_advance    <= hold_advance;
      cfg_release_advance <= release_advance;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      cfg_express_queues[p] = 8'(express_held[p]);
    end
  end

  // ---------------------------------------------------------------- sequence
  logic [3:0] gate_waiting;
  logic       gate_finished;

  assign gate_waiting  = gate_acc_valid & ~gate_acc_done;
  assign gate_finished = (gate_waiting == 4'd0);

  // An answer given before a core reset stays up through it, so clk_apb
  // sees it whatever the reset's length. It falls once the request is
  // withdrawn and reset_flag has cleared, which needs the request down.
  always_ff @(posedge clk) begin
    if (halted) begin
      state     <= PORT_IDLE;
      cancelled <= 1'b0;
      if (cold) begin
        acknowledge <= 1'b0;
      end
    end else begin
      case (state)
        PORT_IDLE: begin
          cancelled <= 1'b0;
          if (!request_sync && !reset_flag) begin
            acknowledge <= 1'b0;
          end
          if (start) begin
            state <= PORT_DECODE;
          end
        end
        PORT_DECODE: begin
          if (!access) begin
            state <= PORT_ANSWER;
          end else if (target == TARGET_GATE) begin
            state <= PORT_GATE;
          end else begin
            state <= PORT_GATHER;
          end
        end
        // A gate write has taken effect once its engines are done, so it is
        // answered in the next cycle. The engines take no access while
        // rst_pre is up, so every write is answered before the sequence stops.
        PORT_GATE: begin
          if (gate_finished) begin
            if (!gate_acc_write) begin
              state <= PORT_ANSWER;
            end else if (cancelled || !request_sync) begin
              state <= PORT_IDLE;
            end else begin
              state       <= PORT_HELD;
              acknowledge <= 1'b1;
            end
          end
        end
        PORT_GATHER: begin
          state <= PORT_ANSWER;
        end
        PORT_ANSWER: begin
          if (cancelled || !request_sync) begin
            state <= PORT_IDLE;
          end else begin
            state       <= PORT_HELD;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state       <= PORT_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase

      // A request withdrawn by an APB reset is finished but not answered
      if ((state != PORT_IDLE) && (state != PORT_HELD) && !request_sync) begin
        cancelled <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- gate engine access
  // A clear of the administrative times goes to every engine
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_acc_valid <= 4'd0;
    end else if ((state == PORT_DECODE) && access && (target == TARGET_GATE)) begin
      gate_acc_valid <= all ? 4'hf : 4'd1 << port_index[2:1];
    end else begin
      gate_acc_valid <= gate_waiting;
    end
  end

  assign gate_acc_port = port_index[0];

  // ---------------------------------------------------------------- read data
  // Sources on clk_core and clk_buf reach the gather register through one
  // AND-OR level under selects decoded from the captured request
  logic [7:0]  select_rx_frames;
  logic [7:0]  select_rx_discards;
  logic [7:0]  select_tx_frames;
  logic [7:0]  select_tx_preemptions;
  logic [3:0]  select_desc;
  logic        select_status;
  logic [7:0]  select_late_drops;
  logic [7:0]  select_port;
  logic        select_counter;
  logic [31:0] gathered;
  logic [3:0]  gate_selected;

  assign select_port           = 8'd1 << port_index;
  assign select_counter        = (target == TARGET_COUNTER);
  assign select_rx_frames      = select_port & {8{select_counter && (select == 2'd0)}};
  assign select_rx_discards    = select_port & {8{select_counter && (select == 2'd1)}};
  assign select_tx_frames      = select_port & {8{select_counter && (select == 2'd2)}};
  assign select_tx_preemptions = select_port & {8{select_counter && (select == 2'd3)}};
  assign select_desc           = (4'd1 << select) & {4{target == TARGET_DESC}};
  assign select_status         = (target == TARGET_STATUS) && (select != 2'd3);
  assign select_late_drops     = select_port & {8{(target == TARGET_STATUS) && (select == 2'd3)}};

  always_comb begin
    gathered = '0;
    for (int p = 0; p < 8; p++) begin
      gathered = gathered | (rx_frames[p] & {32{select_rx_frames[p]}});
      gathered = gathered | (rx_discards[p] & {32{select_rx_discards[p]}});
      gathered = gathered | (tx_frames[p] & {32{select_tx_frames[p]}});
      gathered = gathered | (tx_preemptions[p] & {32{select_tx_preemptions[p]}});
      gathered = gathered | (late_drops[p] & {32{select_late_drops[p]}});
    end
    gathered = gathered | (desc_drops & {32{select_desc[0]}});
    gathered = gathered | (desc_missing & {32{select_desc[1]}});
    gathered = gathered | (desc_stale & {32{select_desc[2]}});
    gathered = gathered | (length_mismatch & {32{select_desc[3]}});
    gathered = gathered | ({6'd0, free_cells, copy_busy, 8'd0} & {32{select_status}});
  end

  assign gate_selected = gate_acc_done & gate_acc_valid;

  // Loaded a cycle before acknowledge rises and held while it is up. A gate
  // write answers without data, so it leaves the word as it is.
  always_ff @(posedge clk) begin
    if (state == PORT_GATHER) begin
      response <= gathered;
    end else if ((state == PORT_GATE) && (|gate_selected) && !gate_acc_write) begin
      response <= gate_acc_rdata[0] & {32{gate_selected[0]}} |
                  gate_acc_rdata[1] & {32{gate_selected[1]}} |
                  gate_acc_rdata[2] & {32{gate_selected[2]}} |
                  gate_acc_rdata[3] & {32{gate_selected[3]}};
    end
  end

endmodule
