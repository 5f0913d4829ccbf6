// ============================================================================
// oxb_qm_slot.sv : read scheduler state of one staging slot
// ============================================================================

module oxb_qm_slot (
  input  logic            clk,
  input  logic            rst,
  input  logic            buf_phase,

  // ---------------------------------------------------------------- staging and engine
  input  logic            sel_valid,
  input  logic [2:0]      sel_queue,
  input  logic            start_toggle,
  input  logic            discard_toggle,
  input  logic [2:0]      consumed,
  output logic            slot_valid,
  output logic [2:0]      slot_queue,
  output logic [11:0]     slot_length,
  output logic            slot_epoch,
  output logic            rewind,
  output logic [2:0]      rewind_count,

  // ---------------------------------------------------------------- queue table
  output logic            op_req,
  output logic            op_deq,
  output logic [2:0]      op_queue,
  input  logic            op_ack,
  input  logic            result_hit,
  input  logic            result_ok,
  input  logic [9:0]      result_head,
  input  logic [11:0]     result_length,
  output logic [9:0]      next_cell,
  output logic [11:0]     next_length,
  output logic            drain_clear,

  // ---------------------------------------------------------------- enqueue link writes
  input  logic            forward_valid,
  input  logic [9:0]      forward_cell,
  input  logic [9:0]      forward_next,
  input  logic [11:0]     forward_length,

  // ---------------------------------------------------------------- link reads
  output logic            link_need,
  output logic [9:0]      link_cell,
  input  logic            link_pick,
  input  logic            link_return,
  input  logic            link_stale,
  input  logic [21:0]     link_data,

  // ---------------------------------------------------------------- bank reads
  output logic            word_ready,
  output logic [3:0]      word_bank,
  output logic [7:0]      word_addr,
  input  logic            word_pick,
  input  logic            word_held,

  // ---------------------------------------------------------------- frees
  output logic            free_req,
  output logic [9:0]      free_cell,
  input  logic            free_ack
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    STAGED,
    STARTED,
    DRAIN
  } state_t;

  state_t      state;
  state_t      state_next;

  // ---------------------------------------------------------------- engine levels
  // The engine's registers are clk_core levels, registered here once
  // before any decision.
  logic [2:0] consumed_seen;
  logic       start_level;
  logic       start_seen;
  logic       discard_level;
  logic       discard_seen;
  logic       start_event;
  logic       discard_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      consumed_seen <= '0;
      start_level   <= 1'b0;
      discard_level <= 1'b0;
    end else begin
      consumed_seen <= consumed;
      start_level   <= start_toggle;
      discard_level <= discard_toggle;
    end
  end

  assign start_event   = (state == STAGED) & (start_level != start_seen);
  assign discard_event = (state == STAGED) & (discard_level != discard_seen);

  // ---------------------------------------------------------------- walk
  // cur is the cell of the next word to issue and word its index. After
  // the last word cur stays on the last cell, whose link entry gives the
  // next frame of the queue for the dequeue.
  logic [9:0]  cur;
  logic [1:0]  word;
  logic [5:0]  cells_left;
  logic        all_issued;
  logic        next_ok;
  logic        link_busy;
  logic [9:0]  pending_cell;
  logic        pending_valid;
  logic        deq_wait;
  logic        deq_done;
  logic [2:0]  issued;
  logic        issued_now;
  logic        sel_hold;
  logic        active;
  logic        cur_last;
  logic        last_word;
  logic        cell_change;
  logic [2:0]  credit_used;
  logic        forward_hit;
  logic        rewind_armed;

  assign active        = (state == STAGED) | (state == STARTED);
  assign cur_last      = cells_left == 6'd0;
  assign last_word     = cur_last & (word == slot_length[5:4]);
  assign cell_change   = (word == 2'd3) & ~last_word;
  assign credit_used   = issued - consumed_seen;
  assign forward_hit   = forward_valid & active & (forward_cell == cur);

  logic first_now;

  // The first word of a frame is offered in the cycle its fetch returns.
  // That cycle ends at a port edge, and a read offered before the edge
  // lands a port cycle sooner than one offered after it.
  assign first_now  = (state == FETCH) & result_hit & result_ok & (credit_used < 3'd4);
  assign word_ready = first_now
                    | (active & ~all_issued & ~issued_now & (credit_used < 3'd4) & ~discard_event
                       & (~cell_change | (next_ok & ~pending_valid)));
  assign word_bank  = first_now ? {result_head[9:8], 2'd0} : {cur[9:8], word};
  assign word_addr  = first_now ? result_head[7:0] : cur[7:0];

  assign link_need  = active & ~next_ok & ~link_busy;
  assign link_cell  = cur;

  // ---------------------------------------------------------------- table operations
  logic fetch_req;
  logic fetch_go;
  logic deq_req;

  assign fetch_req = ((state == IDLE) | drain_clear) & buf_phase & ~sel_hold & sel_valid;
  assign fetch_go  = fetch_req & op_ack;
  assign deq_req   = (state == STARTED) & cur_last & next_ok & ~deq_wait & ~deq_done;
  assign op_req    = fetch_req | deq_req;
  assign op_deq    = deq_req;
  assign op_queue  = fetch_req ? sel_queue : slot_queue;

  // ---------------------------------------------------------------- frees
  // A cell is freed once the frame has started and no read of the slot
  // is waiting. The last cell waits for the dequeue, because until then
  // it is the tail that an enqueue may link to.
  logic free_pending;
  logic free_last;

  assign free_pending = (state == STARTED) & pending_valid & ~word_held;
  assign free_last    = (state == STARTED) & all_issued & deq_done & ~pending_valid & ~word_held & ~link_busy;
  assign free_req     = free_pending | free_last;
  assign free_cell    = pending_valid ? pending_cell : cur;

  // A dropped frame leaves the slot once its last read has been granted,
  // without waiting for the engine, which may still be sending the frame
  // before it, and the next fetch may go out in the same cycle. Its words
  // give their places back: issued returns to the frame's base at once,
  // and the staging's landed count follows at the second port edge from
  // drain_clear. A word granted in cycle g lands at the port edge ending
  // cycle g + 3 (g with buf_phase 0) or g + 4 (buf_phase 1), so the
  // dropped frame's last word has landed by then. The next frame is staged
  // at that edge at the earliest, and its first word lands two port edges
  // later.
  assign drain_clear  = ((state == DRAIN) | discard_event) & ~word_held & ~link_busy;

  // ---------------------------------------------------------------- state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (fetch_go) begin
          state_next = FETCH;
        end
      end
      FETCH: begin
        if (result_hit) begin
          state_next = result_ok ? STAGED : IDLE;
        end
      end
      STAGED: begin
        if (start_event) begin
          state_next = STARTED;
        end else if (fetch_go) begin
          state_next = FETCH;
        end else if (drain_clear) begin
          state_next = IDLE;
        end else if (discard_event) begin
          state_next = DRAIN;
        end
      end
      STARTED: begin
        if (free_last & free_ack) begin
          state_next = IDLE;
        end
      end
      DRAIN: begin
        if (fetch_go) begin
          state_next = FETCH;
        end else if (drain_clear) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      start_seen   <= 1'b0;
      discard_seen <= 1'b0;
      sel_hold     <= 1'b0;
      slot_valid   <= 1'b0;
      slot_queue   <= '0;
      slot_length  <= '0;
      slot_epoch   <= 1'b0;
      rewind_armed <= 1'b0;
      rewind       <= 1'b0;
    end else begin
      state <= state_next;

      if (start_event) begin
        start_seen <= start_level;
      end
      if (discard_event) begin
        discard_seen <= discard_level;
      end

      // Staging's selection is registered at the port edge, so it shows a
      // change of this slot's queue only from the second port edge on. A
      // drain needs no wait: while the dropped frame is still marked staged,
      // the selection is valid only for another queue that is the best of
      // its class, and a dropped frame whose queue is still the best is
      // fetched again once the selection shows its queue free.
      if ((result_hit & ~result_ok) | ((state == STARTED) & deq_wait & result_hit)) begin
        sel_hold <= 1'b1;
      end else if (buf_phase) begin
        sel_hold <= 1'b0;
      end

      // Outputs change only at port-aligned edges. slot_valid is written
      // from the staged state alone, to keep it off the free acknowledge.
      if (buf_phase) begin
        slot_valid <= ((state == FETCH) & result_hit & result_ok)
                    | ((state == STAGED) & ~start_event & ~discard_event);
      end
      if (fetch_go) begin
        slot_queue <= sel_queue;
      end
      if ((state == FETCH) & result_hit & result_ok) begin
        slot_length <= result_length;
        slot_epoch  <= ~slot_epoch;
      end

      // rewind is read at port edges only
      rewind_armed <= drain_clear & ~buf_phase;
      if (buf_phase) begin
        rewind <= drain_clear | rewind_armed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == FETCH) & result_hit & result_ok) begin
      rewind_count <= issued;
    end
  end

  // ---------------------------------------------------------------- walk update
  always_ff @(posedge clk) begin
    if (rst) begin
      all_issued    <= 1'b0;
      next_ok       <= 1'b0;
      link_busy     <= 1'b0;
      pending_valid <= 1'b0;
      deq_wait      <= 1'b0;
      deq_done      <= 1'b0;
      issued        <= '0;
      issued_now    <= 1'b0;
    end else begin
      if ((state == FETCH) & result_hit) begin
        all_issued    <= 1'b0;
        next_ok       <= 1'b0;
        pending_valid <= 1'b0;
        deq_wait      <= 1'b0;
        deq_done      <= 1'b0;
      end else begin
        if (word_pick & last_word) begin
          all_issued <= 1'b1;
        end

        if (word_pick & cell_change) begin
          next_ok <= 1'b0;
        end else if (forward_hit | (link_return & ~link_stale & active)) begin
          next_ok <= 1'b1;
        end

        if (word_pick & cell_change) begin
          pending_valid <= 1'b1;
        end else if ((pending_valid & free_ack) | drain_clear) begin
          pending_valid <= 1'b0;
        end

        if (deq_req & op_ack) begin
          deq_wait <= 1'b1;
        end else if (result_hit) begin
          deq_wait <= 1'b0;
          deq_done <= 1'b1;
        end
      end

      if (link_pick) begin
        link_busy <= 1'b1;
      end else if (link_return) begin
        link_busy <= 1'b0;
      end

      if (drain_clear) begin
        issued <= rewind_count;
      end else if (word_pick) begin
        issued <= issued + 3'd1;
      end

      if (buf_phase) begin
        issued_now <= 1'b0;
      end else if (word_pick) begin
        issued_now <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == FETCH) & result_hit) begin
      cur        <= result_head;
      word       <= 2'(word_pick);
      cells_left <= result_length[11:6];
    end else if (word_pick) begin
      if (cell_change) begin
        cur        <= next_cell;
        cells_left <= cells_left - 6'd1;
      end
      word <= word + 2'd1;
    end

    if (word_pick & cell_change) begin
      pending_cell <= cur;
    end

    // A read that returns after the enqueue forwarding carries the old
    // entry and is dropped, and so is one made while an enqueue link
    // write to the cell was still pending; the slot then reads again.
    if (forward_hit) begin
      next_cell   <= forward_next;
      next_length <= forward_length;
    end else if (link_return & ~link_stale & active & ~next_ok) begin
      next_cell   <= link_data[9:0];
      next_length <= link_data[21:10];
    end
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (rst) !((start_level != start_seen) && (state != STAGED)));
  assert property (@(posedge clk) disable iff (rst) !((discard_level != discard_seen) && (state != STAGED)));
  assert property (@(posedge clk) disable iff (rst) !(word_pick && !word_ready));
  assert property (@(posedge clk) disable iff (rst) !(word_pick && drain_clear));
  assert property (@(posedge clk) disable iff (rst) !(result_hit && (state != FETCH) && !(state == STARTED && deq_wait)));

endmodule
