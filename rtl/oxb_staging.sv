// ============================================================================
// oxb_staging.sv : staging slots, queue selection and transmit registers
// ============================================================================

module oxb_staging
  import oxb_pkg::*;
#(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_pre,
  input  logic [1:0]             port_local,

  // ---------------------------------------------------------------- landing
  input  logic [1:0]             land_valid,
  input  logic [1:0][2:0]        land_tag,
  input  logic [1:0][127:0]      land_data,

  // ---------------------------------------------------------------- configuration and gates
  input  logic                   tx_enable,
  input  logic [7:0]             express_queues,
  input  logic [7:0]             gate_open,
  input  logic [15:0]            gate_bytes_left,
  input  logic [7:0]             gate_next_open,
  input  logic [15:0]            gate_next_bytes,

  // ---------------------------------------------------------------- queues and slots
  input  logic [7:0]             queue_nonempty,
  input  logic [7:0][11:0]       queue_head_length,
  input  logic [7:0]             queue_staged,
  input  logic [1:0]             slot_valid,
  input  logic [1:0][2:0]        slot_queue,
  input  logic [1:0]             slot_rewind,
  input  logic [1:0][2:0]        slot_base,
  output logic [1:0]             sel_valid,
  output logic [1:0][2:0]        sel_queue,
  output logic [1:0]             eligible,
  output logic [1:0]             slot_usable,
  output logic [1:0][2:0]        landed,
  output logic [1:0][3:0][127:0] staged_words,

  // ---------------------------------------------------------------- prepared beat
  input  logic                   beat_valid,
  input  logic [31:0]            beat_data,
  input  logic                   beat_start,
  input  logic                   beat_cont,
  input  logic [1:0]             beat_frag,
  input  logic                   beat_end,
  input  logic                   beat_final,
  input  logic [1:0]             beat_bytes,
  input  logic                   beat_express,
  input  logic                   beat_block,
  output logic                   beat_loaded,
  output logic                   beat_held,

  // ---------------------------------------------------------------- MAC transmit
  input  logic                   tx_ready,
  output logic                   tx_valid,
  output logic [31:0]            tx_data,
  output logic                   tx_start,
  output logic                   tx_cont,
  output logic [1:0]             tx_frag,
  output logic                   tx_end,
  output logic                   tx_final,
  output logic [1:0]             tx_bytes,
  output logic                   tx_express
);

  // A frame counts length + 24 bytes on the line, and head lengths are
  // held less one. When it is checked here, gate_bytes_left trails
  // time_ns by less than 4.8 ns: 3 core cycles in the time input and 2
  // port cycles in the gate engine, less its 5 ns lead, and up to 1 ns
  // for whole ns. The first beat reaches mac_tx 3 port cycles after the
  // check, or after the last edge at which the MAC held the beat ahead of
  // it, where the engine reads eligible again. The margin covers
  // 4.8 + 12.8 ns, a port cycle more than a start takes.
  localparam logic [16:0] LINE_OVERHEAD = 17'd24;
  localparam logic [16:0] START_MARGIN  = 17'd22;

  // ---------------------------------------------------------------- landing
  // The landing register of buf_phase 1 was written at the last port edge
  // and that of buf_phase 0 in the middle of this port cycle, so when both
  // hold a word for one slot, the word of buf_phase 1 is the older one.
  logic [1:0] land_mine;
  logic [1:0] land_older;
  logic [1:0] land_newer;

  assign land_mine[0] = land_valid[0] & (land_tag[0][2:1] == port_local);
  assign land_mine[1] = land_valid[1] & (land_tag[1][2:1] == port_local);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      land_older[c] = land_mine[1] & (land_tag[1][0] == 1'(c));
      land_newer[c] = land_mine[0] & (land_tag[0][0] == 1'(c));
    end
  end

  // The slot gives back the places of a dropped frame's words, once all
  // of them have landed, by setting the count to the frame's base.
  always_ff @(posedge clk) begin
    if (rst) begin
      landed <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (slot_rewind[c]) begin
          landed[c] <= slot_base[c];
        end else begin
          landed[c] <= landed[c] + 3'(land_older[c]) + 3'(land_newer[c]);
        end
      end
    end
  end

  logic [1:0][1:0] older_index;
  logic [1:0][1:0] newer_index;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      older_index[c] = landed[c][1:0];
      newer_index[c] = landed[c][1:0] + 2'(land_older[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int w = 0; w < 4; w++) begin
        if (land_older[c] & (older_index[c] == 2'(w))) begin
          staged_words[c][w] <= land_data[1];
        end else if (land_newer[c] & (newer_index[c] == 2'(w))) begin
          staged_words[c][w] <= land_data[0];
        end
      end
    end
  end

  // ---------------------------------------------------------------- fit and gates
  logic [16:0] window_now;
  logic [16:0] window_next;
  logic [7:0]  usable;

  assign window_now  = {1'b0, gate_bytes_left};
  assign window_next = {1'b0, gate_bytes_left} + {1'b0, gate_next_bytes};

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      logic [16:0] need;
      logic        fits;
      need      = {5'd0, queue_head_length[q]} + 17'd1 + LINE_OVERHEAD + START_MARGIN;
      fits      = (need <= window_now) | (gate_next_open[q] & (need <= window_next));
      usable[q] = (q < QUEUES_PER_PORT) & gate_open[q] & queue_nonempty[q] & fits;
    end
  end

  // ---------------------------------------------------------------- queue selection
  // best: highest usable queue of the class; free: the same among queues
  // whose head frame is not staged
  logic [1:0]      best_valid;
  logic [1:0][2:0] best_queue;
  logic [1:0]      free_valid;
  logic [1:0][2:0] free_queue;
  logic [1:0][7:0] own_queue;

  // A queue whose head frame is held by a slot counts only for the class
  // of that slot's staged frame. After an EXPRESS_QUEUES write the head
  // frame may be under way in the other class, and counting its queue
  // there would leave that class a best queue that it can never fetch.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      own_queue[c] = slot_valid[c] ? 8'd1 << slot_queue[c] : 8'd0;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      best_valid[c] = 1'b0;
      best_queue[c] = '0;
      free_valid[c] = 1'b0;
      free_queue[c] = '0;
      for (int q = 0; q < 8; q++) begin
        if (usable[q] & (express_queues[q] == 1'(c)) & (~queue_staged[q] | own_queue[c][q])) begin
          best_valid[c] = 1'b1;
          best_queue[c] = 3'(q);
          if (~queue_staged[q]) begin
            free_valid[c] = 1'b1;
            free_queue[c] = 3'(q);
          end
        end
      end
    end
  end

  // slot_usable takes the same usable bits as eligible, so a kept frame
  // meets the same gate and fit rule
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid   <= '0;
      sel_queue   <= '0;
      eligible    <= '0;
      slot_usable <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        sel_valid[c]   <= free_valid[c] & tx_enable & (free_queue[c] == best_queue[c]);
        sel_queue[c]   <= free_queue[c];
        eligible[c]    <= slot_valid[c] & best_valid[c] & (slot_queue[c] == best_queue[c]);
        slot_usable[c] <= slot_valid[c] & usable[slot_queue[c]] & (express_queues[slot_queue[c]] == 1'(c));
      end
    end
  end

  // ---------------------------------------------------------------- transmit registers
  // mac_tx_ready is the hold enable of these registers, with nothing but
  // the valid bits in its way, so a refused beat holds at the same edge.
  // beat_block keeps back a first beat that has waited too long to fit.
  logic load;
  logic take;

  assign load = tx_ready | ~tx_valid;
  assign take = load & beat_valid & ~beat_block;

  always_ff @(posedge clk or posedge rst_pre) begin
    if (rst_pre) begin
      tx_valid <= 1'b0;
    end else if (load) begin
      tx_valid <= beat_valid & ~beat_block;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_loaded <= 1'b0;
      beat_held   <= 1'b0;
    end else begin
      beat_loaded <= take;
      beat_held   <= tx_valid & ~tx_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data    <= '0;
      tx_start   <= 1'b0;
      tx_cont    <= 1'b0;
      tx_frag    <= '0;
      tx_end     <= 1'b0;
      tx_final   <= 1'b0;
      tx_bytes   <= '0;
      tx_express <= 1'b0;
    end else if (take) begin
      tx_data    <= beat_data;
      tx_start   <= beat_start;
      tx_cont    <= beat_cont;
      tx_frag    <= beat_frag;
      tx_end     <= beat_end;
      tx_final   <= beat_final;
      tx_bytes   <= beat_bytes;
      tx_express <= beat_express;
    end
  end

endmodule
