// ============================================================================
// oxb_apb_regs.sv : APB registers and handshake into the core group
// ============================================================================

module oxb_apb_regs #(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic             clk_apb,
  input  logic             rst_apb,
  input  logic             clk_port,
  input  logic             rst_port,
  input  logic             fwd_reset,
  input  logic             clk_core,

  // ---------------------------------------------------------------- APB
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [15:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  input  logic [3:0]       apb_pstrb,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             apb_irq,

  // ---------------------------------------------------------------- configuration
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
  input  logic [7:0][31:0] late_drops,
  input  logic [9:0]       free_cells,

  // ---------------------------------------------------------------- events
  input  logic             phase_error,
  input  logic [7:0]       rx_discard_toggle,
  input  logic             buffer_full_toggle,
  input  logic             desc_error_toggle
);

  localparam logic [31:0] ID_VALUE = 32'h0b1f_0001;

  localparam logic [1:0] TARGET_STATUS  = 2'd0;
  localparam logic [1:0] TARGET_DESC    = 2'd1;
  localparam logic [1:0] TARGET_COUNTER = 2'd2;
  localparam logic [1:0] TARGET_GATE    = 2'd3;

  localparam logic [9:0] OFFSET_ADMIN_CLEAR = {1'b0, 3'd0, 4'd8, 2'b00};

  // ==========================================================================
  // Events
  // ==========================================================================

  // ---------------------------------------------------------------- event capture
  // Caught on clk_core, where phase_error lasts one cycle. The toggles and
  // event_seen clear together in a core reset, so the reset shows no change.
  logic [9:0] event_toggles;
  logic [9:0] event_seen;
  logic [9:0] event_changed;
  logic [3:0] event_hit;
  logic [3:0] event_pending;
  logic [3:0] event_request;
  logic [3:0] event_launch;
  logic [3:0] event_acknowledge;
  logic [3:0] event_acknowledge_sync;
  logic [3:0] event_request_sync;
  logic       apb_down;
  logic       reset_flag;
  logic       core_down;
  logic       acknowledge;
  logic       acknowledge_sync;

  assign event_toggles = {desc_error_toggle, buffer_full_toggle, rx_discard_toggle};
  assign event_changed = event_toggles ^ event_seen;
  assign event_hit     = {event_changed[9], event_changed[8], |event_changed[7:0], phase_error};

  oxb_sync #(.WIDTH(1), .RESET(1'b0)) u_apb_down_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (rst_apb),
    .q   (apb_down)
  );

  oxb_sync #(.WIDTH(4), .RESET(1'b1)) u_event_acknowledge_sync (
    .clk (clk_core),
    .rst (rst_port),
    .d   (event_acknowledge),
    .q   (event_acknowledge_sync)
  );

  // ---------------------------------------------------------------- event handshake
  // Events during a handshake wait for the next one. No request starts
  // while reset_flag is up, because an acknowledge from before a core reset
  // may still be on its way. Events in an APB reset are dropped.
  assign event_launch = event_pending & ~event_request & ~event_acknowledge_sync & {4{~reset_flag}};

  always_ff @(posedge clk_core) begin
    if (rst_port) begin
      event_seen    <= '0;
      event_pending <= '0;
      event_request <= '0;
    end else begin
      event_seen    <= event_toggles;
      event_pending <= ((event_pending & ~event_launch) | event_hit) & {4{~apb_down}};
      event_request <= event_launch | (event_request & ~event_acknowledge_sync);
    end
  end

  // ---------------------------------------------------------------- synchronizers
  oxb_sync #(.WIDTH(4), .RESET(1'b1)) u_event_request_sync (
    .clk (clk_apb),
    .rst (rst_apb),
    .d   (event_request),
    .q   (event_request_sync)
  );

  oxb_sync #(.WIDTH(1), .RESET(1'b1)) u_reset_flag_sync (
    .clk (clk_apb),
    .rst (rst_apb),
    .d   (reset_flag),
    .q   (core_down)
  );

  oxb_sync #(.WIDTH(1), .RESET(1'b1)) u_acknowledge_sync (
    .clk (clk_apb),
    .rst (rst_apb),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ---------------------------------------------------------------- settling
  // Transfers wait until settled after an APB reset. Events are judged
  // from refilled on, the first cycle in which the synchronizers show the
  // core side again. A request already up then is from before the reset,
  // so it is marked stale and acknowledged without setting its bit, and a
  // core reset already under way sets no CORE_RESET. The acknowledge is
  // held low while core_down is up, so that the core side meets none left
  // over from before its reset.
  logic [4:0] settle;
  logic       settled;
  logic       refilled;
  logic [3:0] event_stale;
  logic       core_down_seen;
  logic [4:0] irq_set;

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      settle            <= '0;
      event_stale       <= '1;
      core_down_seen    <= 1'b1;
      event_acknowledge <= '0;
    end else begin
      settle            <= {settle[3:0], 1'b1};
      event_stale       <= event_stale & (event_request_sync | {4{!refilled}});
      core_down_seen    <= core_down || !refilled;
      event_acknowledge <= event_request_sync & {4{~core_down}};
    end
  end

  assign settled  = settle[4];
  assign refilled = settle[1];

  assign irq_set[3:0] = event_request_sync & ~event_acknowledge & ~event_stale & {4{!core_down}};
  assign irq_set[4]   = core_down && !core_down_seen;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // ---------------------------------------------------------------- address decode
  logic        address_aligned;
  logic        in_global;
  logic        in_port;
  logic        in_list;
  logic [3:0]  word;
  logic [2:0]  port_index;
  logic        mapped;
  logic        local_register;
  logic        config_register;
  logic        core_register;
  logic [1:0]  core_target;
  logic [2:0]  core_port;
  logic [1:0]  core_select;
  logic [9:2]  core_offset;

  assign address_aligned = (apb_paddr[1:0] == 2'b00);
  assign in_global       = (apb_paddr[15:6] == '0);
  assign in_port         = (apb_paddr[15:10] == '0) && (apb_paddr[9] != apb_paddr[8]);
  assign in_list         = (apb_paddr[15:12] == 4'h1);
  assign word            = apb_paddr[5:2];
  assign port_index      = {apb_paddr[9], apb_paddr[7:6]};

  always_comb begin
    local_register  = 1'b0;
    config_register = 1'b0;
    core_register   = 1'b0;
    core_target     = TARGET_STATUS;
    core_port       = port_index;
    core_select     = word[1:0];
    core_offset     = {1'b0, 3'd0, word};
    if (in_list) begin
      core_register = 1'b1;
      core_target   = TARGET_GATE;
      core_port     = apb_paddr[11:9];
      core_offset   = {1'b1, apb_paddr[8:2]};
    end else if (in_port) begin
      case (word)
        4'd0, 4'd1, 4'd2, 4'd3: begin
          local_register  = 1'b1;
          config_register = 1'b1;
        end
        4'd4, 4'd5: begin
          core_register = 1'b1;
          core_target   = TARGET_GATE;
        end
        4'd6, 4'd7, 4'd8, 4'd9: begin
          core_register = 1'b1;
          core_target   = TARGET_COUNTER;
          core_select   = {word[3], word[0]};
        end
        // LATE_DROPS, a status read with select 3
        4'd11: begin
          core_register = 1'b1;
        end
        default: begin
        end
      endcase
    end else if (in_global) begin
      case (word)
        4'd0, 4'd2, 4'd3: begin
          local_register = 1'b1;
        end
        4'd1: begin
          core_register = 1'b1;
        end
        4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9: begin
          local_register  = 1'b1;
          config_register = 1'b1;
        end
        4'd12, 4'd13, 4'd14, 4'd15: begin
          core_register = 1'b1;
          core_target   = TARGET_DESC;
        end
        default: begin
        end
      endcase
    end
  end

  assign mapped = address_aligned && (local_register || core_register);

  // ---------------------------------------------------------------- configuration storage
  // Held stable while a request is up, so the core group can take it under
  // the synchronized request. Reset waits two cycles for a request cut by
  // the APB reset to drain out of the core-side synchronizer.
  logic             data_reset_delay;
  logic             data_reset;
  logic [4:0]       irq_status;
  logic [4:0]       irq_enable;
  logic [15:0]      port_control;
  logic [15:0]      frag_size;
  logic [63:0]      express_queues;
  logic [15:0]      hold_advance;
  logic [15:0]      release_advance;
  logic [7:0][31:0] admin_base_low;
  logic [7:0][31:0] admin_base_high;
  logic [7:0][31:0] admin_cycle;
  logic [7:0][6:0]  admin_length;
  logic             config_write;
  logic             local_write;

  always_ff @(posedge clk_apb) begin
    data_reset_delay <= rst_apb;
    data_reset       <= data_reset_delay;
  end

  always_ff @(posedge clk_apb) begin
    if (data_reset) begin
      port_control    <= 16'hffff;
      frag_size       <= '0;
      express_queues  <= '0;
      hold_advance    <= '0;
      release_advance <= '0;
      admin_base_low  <= '0;
      admin_base_high <= '0;
      admin_cycle     <= '0;
      admin_length    <= '0;
    end else if (config_write) begin
      if (in_port) begin
        case (word[1:0])
          2'd0:    admin_base_low[port_index]  <= apb_pwdata;
          2'd1:    admin_base_high[port_index] <= apb_pwdata;
          2'd2:    admin_cycle[port_index]     <= apb_pwdata;
          default: admin_length[port_index]    <= apb_pwdata[6:0];
        endcase
      end else begin
        case (word)
          4'd4:    port_control           <= apb_pwdata[15:0];
          4'd5:    frag_size              <= apb_pwdata[15:0];
          4'd6:    express_queues[31:0]   <= apb_pwdata;
          4'd7:    express_queues[63:32]  <= apb_pwdata;
          4'd8:    hold_advance           <= apb_pwdata[15:0];
          default: release_advance        <= apb_pwdata[15:0];
        endcase
      end
    end
  end

  // The gate engines take the administrative times as register writes, so
  // these outputs only show the APB-side values
  for (genvar p = 0; p < 8; p++) begin : gen_admin
    assign cfg_admin_base[p] = {admin_base_high[p], admin_base_low[p]};
  end

  assign cfg_admin_cycle  = admin_cycle;
  assign cfg_admin_length = admin_length;

  // IRQ_STATUS is write-one-to-clear, and a new event wins over the clear
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      irq_status <= '0;
      irq_enable <= '0;
      apb_irq    <= 1'b0;
    end else begin
      if (local_write && (word == 4'd2)) begin
        irq_status <= (irq_status & ~apb_pwdata[4:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      if (local_write && (word == 4'd3)) begin
        irq_enable <= apb_pwdata[4:0];
      end
      apb_irq <= |(irq_status & irq_enable);
    end
  end

  // ---------------------------------------------------------------- local read data
  // The administrative registers are also read to send them again, at an
  // index of their own whenever no transfer is being answered
  logic [2:0]  admin_read_port;
  logic [1:0]  admin_read_word;
  logic [31:0] admin_rdata;
  logic [31:0] local_rdata;
  logic [4:0]  resend_index;
  logic        transfer;

  assign admin_read_port = transfer ? port_index : resend_index[4:2];
  assign admin_read_word = transfer ? word[1:0] : resend_index[1:0];

  always_comb begin
    case (admin_read_word)
      2'd0:    admin_rdata = admin_base_low[admin_read_port];
      2'd1:    admin_rdata = admin_base_high[admin_read_port];
      2'd2:    admin_rdata = admin_cycle[admin_read_port];
      default: admin_rdata = {25'd0, admin_length[admin_read_port]};
    endcase
  end

  always_comb begin
    if (in_port) begin
      local_rdata = admin_rdata;
    end else begin
      case (word)
        4'd0:    local_rdata = ID_VALUE;
        4'd2:    local_rdata = {27'd0, irq_status};
        4'd3:    local_rdata = {27'd0, irq_enable};
        4'd4:    local_rdata = {16'd0, port_control};
        4'd5:    local_rdata = {16'd0, frag_size};
        4'd6:    local_rdata = express_queues[31:0];
        4'd7:    local_rdata = express_queues[63:32];
        4'd8:    local_rdata = {16'd0, hold_advance};
        default: local_rdata = {16'd0, release_advance};
      endcase
    end
  end

  // ==========================================================================
  // Transfers and handshake
  // ==========================================================================

  typedef enum logic [2:0] {
    XFER_IDLE,
    XFER_CONFIG,
    XFER_CONFIG_SYNC,
    XFER_CORE,
    XFER_CORE_SYNC
  } xfer_state_t;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_SETUP,
    HS_REQUEST,
    HS_RELEASE
  } hs_state_t;

  xfer_state_t xfer_state;
  hs_state_t   hs_state;
  logic        request;
  logic        reset_ack;
  logic        config_pending;
  logic        clear_pending;
  logic [31:0] resend_pending;
  logic        request_resend;
  logic        request_access;
  logic        request_write;
  logic        request_all;
  logic [1:0]  request_target;
  logic [2:0]  request_port;
  logic [1:0]  request_select;
  logic [9:2]  request_offset;
  logic [31:0] request_wdata;
  logic [31:0] response;

  logic refused;
  logic admin_register;
  logic hs_ready;
  logic hs_answered;
  logic hs_aborted;
  logic hs_start_resend;
  logic hs_start_config;
  logic hs_start_core;
  logic hs_start_snapshot;
  logic hs_start;
  logic config_at_once;

  // An access phase not yet answered
  assign transfer       = apb_psel && apb_penable && !apb_pready && (xfer_state == XFER_IDLE) && settled;
  assign refused        = !mapped || (apb_pwrite && (apb_pstrb != 4'hf));
  assign admin_register = in_port && config_register;

  assign hs_ready    = (hs_state == HS_IDLE) && !acknowledge_sync && !core_down && settled;
  assign hs_answered = (hs_state == HS_REQUEST) && acknowledge_sync;
  assign hs_aborted  = ((hs_state == HS_SETUP) || (hs_state == HS_REQUEST)) && core_down && !acknowledge_sync;

  // While the core group is in reset and no request is up, configuration
  // is written at once and sent after the release
  assign config_at_once    = (xfer_state == XFER_CONFIG) && core_down && !request && (hs_state != HS_SETUP);

  // The gate engines hold the administrative times, so times that have not
  // reached them go first: all of them after an APB reset, and those
  // written in a core reset or cut off by one
  assign hs_start_resend   = hs_ready && !transfer && (clear_pending || (|resend_pending));
  assign hs_start_config   = (xfer_state == XFER_CONFIG) && hs_ready && !hs_start_resend;
  assign hs_start_core     = (xfer_state == XFER_CORE) && hs_ready && !hs_start_resend;
  assign hs_start_snapshot = (xfer_state != XFER_CONFIG) && (xfer_state != XFER_CORE) && hs_ready &&
                             config_pending && !hs_start_resend;
  assign hs_start          = hs_start_resend || hs_start_config || hs_start_core || hs_start_snapshot;

  assign local_write  = transfer && !refused && local_register && !config_register && apb_pwrite;
  assign config_write = config_at_once || hs_start_config;

  // Lowest administrative register still to send, as {port, word}
  always_comb begin
    resend_index = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (resend_pending[i]) begin
        resend_index = 5'(i);
      end
    end
  end

  // ---------------------------------------------------------------- transfer sequence
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      xfer_state  <= XFER_IDLE;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      case (xfer_state)
        XFER_IDLE: begin
          if (transfer) begin
            if (refused) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (core_register) begin
              xfer_state <= XFER_CORE;
            end else if (config_register && apb_pwrite) begin
              xfer_state <= XFER_CONFIG;
            end else begin
              apb_pready <= 1'b1;
              apb_prdata <= apb_pwrite ? 32'd0 : local_rdata;
            end
          end
        end
        XFER_CONFIG: begin
          if (config_at_once) begin
            xfer_state <= XFER_IDLE;
            apb_pready <= 1'b1;
          end else if (hs_start_config) begin
            xfer_state <= XFER_CONFIG_SYNC;
          end
        end
        XFER_CONFIG_SYNC: begin
          if (hs_answered || hs_aborted) begin
            xfer_state <= XFER_IDLE;
            apb_pready <= 1'b1;
          end
        end
        XFER_CORE: begin
          if (core_down) begin
            xfer_state  <= XFER_IDLE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (hs_start_core) begin
            xfer_state <= XFER_CORE_SYNC;
          end
        end
        default: begin
          if (hs_answered) begin
            xfer_state <= XFER_IDLE;
            apb_pready <= 1'b1;
            apb_prdata <= request_write ? 32'd0 : response;
          end else if (hs_aborted) begin
            xfer_state  <= XFER_IDLE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- handshake
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      hs_state       <= HS_IDLE;
      request        <= 1'b0;
      reset_ack      <= 1'b0;
      config_pending <= 1'b1;
    end else begin
      case (hs_state)
        HS_IDLE: begin
          if (hs_start) begin
            hs_state <= HS_SETUP;
          end
        end
        HS_SETUP: begin
          if (core_down) begin
            hs_state <= HS_IDLE;
          end else begin
            hs_state <= HS_REQUEST;
            request  <= 1'b1;
          end
        end
        HS_REQUEST: begin
          if (acknowledge_sync || core_down) begin
            hs_state <= HS_RELEASE;
            request  <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            hs_state <= HS_IDLE;
          end
        end
      endcase

      // The request is down before the core side may clear its flag
      reset_ack <= core_down && !request && settled;

      if (core_down) begin
        config_pending <= 1'b1;
      end else if (hs_start) begin
        config_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- administrative times to send
  // A time is marked when it is written while the core group is in reset,
  // or when its request is cut off, and unmarked once a request sending it
  // is answered
  logic [4:0] config_index;
  logic [4:0] request_index;

  assign config_index  = {port_index, word[1:0]};
  assign request_index = {request_port, request_offset[3:2]};

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      clear_pending  <= 1'b1;
      resend_pending <= '0;
    end else begin
      if (hs_answered && request_resend && request_all) begin
        clear_pending <= 1'b0;
      end
      for (int i = 0; i < 32; i++) begin
        if ((config_at_once || (hs_aborted && (xfer_state == XFER_CONFIG_SYNC))) && admin_register &&
            (config_index == 5'(i))) begin
          resend_pending[i] <= 1'b1;
        end else if (hs_answered && request_resend && !request_all && (request_index == 5'(i))) begin
          resend_pending[i] <= 1'b0;
        end
      end
    end
  end

  // Loaded one cycle before the request rises. An administrative time goes
  // to its gate engine as a write of the register at its own port offset,
  // and a clear goes to every engine. Offsets are word-aligned, so their
  // two low bits are not held.
  always_ff @(posedge clk_apb) begin
    if (data_reset) begin
      request_resend <= 1'b0;
      request_access <= 1'b0;
      request_write  <= 1'b0;
      request_all    <= 1'b0;
      request_target <= TARGET_STATUS;
      request_port   <= '0;
      request_select <= '0;
      request_offset <= '0;
      request_wdata  <= '0;
    end else if (hs_start_resend) begin
      request_resend <= 1'b1;
      request_access <= 1'b1;
      request_write  <= 1'b1;
      request_all    <= clear_pending;
      request_target <= TARGET_GATE;
      request_port   <= resend_index[4:2];
      request_offset <= clear_pending ? OFFSET_ADMIN_CLEAR[9:2] : {1'b0, 3'd0, 2'd0, resend_index[1:0]};
      request_wdata  <= admin_rdata;
    end else if (hs_start_core || (hs_start_config && admin_register)) begin
      request_resend <= 1'b0;
      request_access <= 1'b1;
      request_write  <= apb_pwrite;
      request_all    <= 1'b0;
      request_target <= hs_start_core ? core_target : TARGET_GATE;
      request_port   <= core_port;
      request_select <= core_select;
      request_offset <= core_offset;
      request_wdata  <= apb_pwdata;
    end else if (hs_start_config || hs_start_snapshot) begin
      request_resend <= 1'b0;
      request_access <= 1'b0;
    end
  end

  // ==========================================================================
  // Core group side
  // ==========================================================================

  oxb_apb_port #(.QUEUES_PER_PORT(QUEUES_PER_PORT)) u_port (
    .clk                 (clk_port),
    .rst                 (rst_port),
    .fwd_reset           (fwd_reset),
    .request             (request),
    .reset_ack           (reset_ack),
    .apb_reset           (rst_apb),
    .acknowledge         (acknowledge),
    .reset_flag          (reset_flag),
    .response            (response),
    .request_access      (request_access),
    .request_write       (request_write),
    .request_all         (request_all),
    .request_target      (request_target),
    .request_port        (request_port),
    .request_select      (request_select),
    .request_offset      ({request_offset, 2'b00}),
    .request_wdata       (request_wdata),
    .port_control        (port_control),
    .frag_size           (frag_size),
    .express_queues      (express_queues),
    .hold_advance        (hold_advance),
    .release_advance     (release_advance),
    .cfg_rx_enable       (cfg_rx_enable),
    .cfg_tx_enable       (cfg_tx_enable),
    .cfg_frag_size       (cfg_frag_size),
    .cfg_express_queues  (cfg_express_queues),
    .cfg_hold_advance    (cfg_hold_advance),
    .cfg_release_advance (cfg_release_advance),
    .gate_acc_valid      (gate_acc_valid),
    .gate_acc_write      (gate_acc_write),
    .gate_acc_port       (gate_acc_port),
    .gate_acc_offset     (gate_acc_offset),
    .gate_acc_wdata      (gate_acc_wdata),
    .gate_acc_done       (gate_acc_done),
    .gate_acc_rdata      (gate_acc_rdata),
    .copy_busy           (copy_busy),
    .rx_frames           (rx_frames),
    .rx_discards         (rx_discards),
    .tx_frames           (tx_frames),
    .tx_preemptions      (tx_preemptions),
    .desc_drops          (desc_drops),
    .desc_missing        (desc_missing),
    .desc_stale          (desc_stale),
    .length_mismatch     (length_mismatch),
    .late_drops          (late_drops),
    .free_cells          (free_cells)
  );

endmodule
