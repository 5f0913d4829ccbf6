// ============================================================================
// oxb_apb_port.sv : management requests taken in the core group
// ============================================================================

module oxb_apb_port (
  input  logic             clk,
  input  logic             rst,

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
  input  logic [1:0]       request_target,
  input  logic [2:0]       request_port,
  input  logic [1:0]       request_select,
  input  logic [9:0]       request_offset,
  input  logic [31:0]      request_wdata,

  // ---------------------------------------------------------------- configuration, held on clk_apb
  input  logic [15:0]      port_control,
  input  logic [15:0]      frag_size,
  input  logic [63:0]      express_queues,
  input  logic [15:0]      hold_advance,
  input  logic [15:0]      release_advance,
  input  logic [7:0][63:0] admin_base,
  input  logic [7:0][31:0] admin_cycle,
  input  logic [7:0][6:0]  admin_length,

  // ---------------------------------------------------------------- configuration in the core group
  output logic [7:0]       cfg_rx_enable,
  output logic [7:0]       cfg_tx_enable,
  output logic [7:0][1:0]  cfg_frag_size,
  output logic [7:0][7:0]  cfg_express_queues,
  output logic [15:0]      cfg_hold_advance,
  output logic [15:0]      cfg_release_advance,
  output logic [7:0][63:0] cfg_admin_base,
  output logic [7:0][31:0] cfg_admin_cycle,
  output logic [7:0][6:0]  cfg_admin_length,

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
  input  logic [9:0]       free_cells
);

  localparam logic [1:0] TARGET_STATUS  = 2'd0;
  localparam logic [1:0] TARGET_DESC    = 2'd1;
  localparam logic [1:0] TARGET_COUNTER = 2'd2;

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

  // Stays up after the core reset until clk_apb has seen it, so no reset
  // is missed there however short
  always_ff @(posedge clk) begin
    reset_flag <= rst || (reset_flag && !reset_ack_sync);
  end

  // ---------------------------------------------------------------- request capture
  port_state_t state;
  logic        start;
  logic        cancelled;
  logic        access;
  logic        write;
  logic [1:0]  target;
  logic [2:0]  port_index;
  logic [1:0]  select;
  logic [9:0]  offset;
  logic [31:0] wdata;

  assign start = (state == PORT_IDLE) && request_sync && !reset_flag && !rst;

  always_ff @(posedge clk) begin
    if (start) begin
      access     <= request_access;
      write      <= request_write;
      target     <= request_target;
      port_index <= request_port;
      select     <= request_select;
      offset     <= request_offset;
      wdata      <= request_wdata;
    end
  end

  // Every request carries a snapshot of the whole configuration
  always_ff @(posedge clk) begin
    if (cold) begin
      cfg_rx_enable       <= 8'hff;
      cfg_tx_enable       <= 8'hff;
      cfg_frag_size       <= '0;
      cfg_express_queues  <= '0;
      cfg_hold_advance    <= '0;
      cfg_release_advance <= '0;
      cfg_admin_base      <= '0;
      cfg_admin_cycle     <= '0;
      cfg_admin_length    <= '0;
    end else if (start) begin
      cfg_rx_enable       <= port_control[7:0];
      cfg_tx_enable       <= port_control[15:8];
      cfg_frag_size       <= frag_size;
      cfg_express_queues  <= express_queues;
      cfg_hold_advance    <= hold_advance;
      cfg_release_advance <= release_advance;
      cfg_admin_base      <= admin_base;
      cfg_admin_cycle     <= admin_cycle;
      cfg_admin_length    <= admin_length;
    end
  end

  // ---------------------------------------------------------------- sequence
  logic gate_finished;

  assign gate_finished = |(gate_acc_done & gate_acc_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= PORT_IDLE;
      acknowledge <= 1'b0;
      cancelled   <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          cancelled <= 1'b0;
          if (start) begin
            state <= PORT_DECODE;
          end
        end
        PORT_DECODE: begin
          if (!access) begin
            state <= PORT_ANSWER;
          end else if (target == 2'd3) begin
            state <= PORT_GATE;
          end else begin
            state <= PORT_GATHER;
          end
        end
        PORT_GATE: begin
          if (gate_finished) begin
            state <= PORT_ANSWER;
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
  always_ff @(posedge clk) begin
    if (rst) begin
      gate_acc_valid <= 4'd0;
    end else if ((state == PORT_DECODE) && access && (target == 2'd3)) begin
      gate_acc_valid <= 4'd1 << port_index[2:1];
    end else begin
      gate_acc_valid <= gate_acc_valid & ~gate_acc_done;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PORT_DECODE) begin
      gate_acc_write  <= write;
      gate_acc_port   <= port_index[0];
      gate_acc_offset <= offset;
      gate_acc_wdata  <= wdata;
    end
  end

  // ---------------------------------------------------------------- read data
  // Sources on clk_core and clk_buf reach the gather register through one
  // AND-OR level under selects registered in the decode cycle
  logic [7:0]  select_rx_frames;
  logic [7:0]  select_rx_discards;
  logic [7:0]  select_tx_frames;
  logic [7:0]  select_tx_preemptions;
  logic [3:0]  select_desc;
  logic        select_status;
  logic [31:0] gathered;
  logic [3:0]  gate_selected;

  always_ff @(posedge clk) begin
    if (state == PORT_DECODE) begin
      select_rx_frames      <= '0;
      select_rx_discards    <= '0;
      select_tx_frames      <= '0;
      select_tx_preemptions <= '0;
      select_desc           <= '0;
      select_status         <= (target == TARGET_STATUS);
      if (target == TARGET_DESC) begin
        select_desc[select] <= 1'b1;
      end
      if (target == TARGET_COUNTER) begin
        case (select)
          2'd0:    select_rx_frames[port_index]      <= 1'b1;
          2'd1:    select_rx_discards[port_index]    <= 1'b1;
          2'd2:    select_tx_frames[port_index]      <= 1'b1;
          default: select_tx_preemptions[port_index] <= 1'b1;
        endcase
      end
    end
  end

  always_comb begin
    gathered = '0;
    for (int p = 0; p < 8; p++) begin
      gathered = gathered | (rx_frames[p] & {32{select_rx_frames[p]}});
      gathered = gathered | (rx_discards[p] & {32{select_rx_discards[p]}});
      gathered = gathered | (tx_frames[p] & {32{select_tx_frames[p]}});
      gathered = gathered | (tx_preemptions[p] & {32{select_tx_preemptions[p]}});
    end
    gathered = gathered | (desc_drops & {32{select_desc[0]}});
    gathered = gathered | (desc_missing & {32{select_desc[1]}});
    gathered = gathered | (desc_stale & {32{select_desc[2]}});
    gathered = gathered | (length_mismatch & {32{select_desc[3]}});
    gathered = gathered | ({6'd0, free_cells, copy_busy, 8'd0} & {32{select_status}});
  end

  assign gate_selected = gate_acc_done & gate_acc_valid;

  // Loaded a cycle before acknowledge rises and held while it is up
  always_ff @(posedge clk) begin
    if (state == PORT_GATHER) begin
      response <= gathered;
    end else if ((state == PORT_GATE) && gate_finished) begin
      response <= gate_acc_rdata[0] & {32{gate_selected[0]}} |
                  gate_acc_rdata[1] & {32{gate_selected[1]}} |
                  gate_acc_rdata[2] & {32{gate_selected[2]}} |
                  gate_acc_rdata[3] & {32{gate_selected[3]}};
    end
  end

endmodule
