// ============================================================================
// oxb_qm_pairing.sv : frame reports, descriptor pairing and counters
// ============================================================================

module oxb_qm_pairing
  import oxb_pkg::*;
#(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          buf_phase,

  // ---------------------------------------------------------------- frame reports
  input  logic [PORTS-1:0]              done_valid,
  input  logic [PORTS-1:0]              done_express,
  input  logic [PORTS-1:0][15:0]        done_seq,
  input  logic [PORTS-1:0][9:0]         done_head,
  input  logic [PORTS-1:0][11:0]        done_length,
  input  logic [PORTS-1:0][5:0]         done_cells,
  input  logic [PORTS-1:0]              done_error,
  input  logic [PORTS-1:0]              skip_valid,
  input  logic [PORTS-1:0][15:0]        skip_seq,
  input  logic [PORTS-1:0][1:0]         spare_take,
  input  logic [PORTS-1:0][1:0][9:0]    spare_cell,
  input  logic [PORTS-1:0]              link_idle,

  // ---------------------------------------------------------------- descriptors
  input  logic [15:0]                   desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // ingress port and class are given by the queue index
  input  logic [15:0][39:0]             desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                   desc_pop,

  // ---------------------------------------------------------------- enqueue
  output logic                          enq_valid,
  output logic [5:0]                    enq_queue,
  output logic [9:0]                    enq_head,
  output logic [9:0]                    enq_last,
  output logic [11:0]                   enq_length,
  input  logic                          enq_ack,

  // ---------------------------------------------------------------- frees
  output logic                          walk_start,
  output logic [9:0]                    walk_head,
  output logic [5:0]                    walk_cells,
  input  logic                          walk_idle,

  // ---------------------------------------------------------------- counters
  output logic [31:0]                   desc_drops,
  output logic [31:0]                   desc_missing,
  output logic [31:0]                   desc_stale,
  output logic [31:0]                   length_mismatch,
  output logic [PORTS-1:0][31:0]        late_drops,
  output logic                          desc_error_toggle,

  // ---------------------------------------------------------------- places
  output logic [PORTS-1:0][1:0]         place_ok
);

  localparam int ENTRIES = 6;

  // One subtraction in four bits, since QUEUES_PER_PORT is 4 to 8. The
  // same modulo written in int was miscompiled by Verilator 5.046, and in
  // three bits it divides by zero with eight queues.
  function automatic logic [2:0] queue_of(input logic [2:0] field);
    logic [3:0] wrapped;

    wrapped = {1'b0, field};
    if (wrapped >= 4'(QUEUES_PER_PORT)) begin
      wrapped = wrapped - 4'(QUEUES_PER_PORT);
    end
    return wrapped[2:0];
  endfunction

  // ---------------------------------------------------------------- last cell of each class
  // The ingress takes a cell with the first word written into it, so a
  // take in the port cycle of a good report is that frame's last cell.
  logic [PORTS-1:0][1:0]      take_now;
  logic [PORTS-1:0][1:0][9:0] take_last;

  assign take_now = spare_take & {(2 * PORTS){~buf_phase}};

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        if (take_now[p][c]) begin
          take_last[p][c] <= spare_cell[p][c];
        end
      end
    end
  end

  // ---------------------------------------------------------------- report pool
  // Each port keeps its reports, good or discarded, in a small pool.
  // older[p][i][j] tells that entry j came before entry i.
  logic [PORTS-1:0][ENTRIES-1:0]              pool_valid;
  logic [PORTS-1:0][ENTRIES-1:0]              pool_failed;
  logic [PORTS-1:0][ENTRIES-1:0]              pool_express;
  logic [PORTS-1:0][ENTRIES-1:0][15:0]        pool_seq;
  logic [PORTS-1:0][ENTRIES-1:0][9:0]         pool_head;
  logic [PORTS-1:0][ENTRIES-1:0][9:0]         pool_last;
  logic [PORTS-1:0][ENTRIES-1:0][11:0]        pool_length;
  logic [PORTS-1:0][ENTRIES-1:0][ENTRIES-1:0] older;

  logic [PORTS-1:0]              insert;
  logic [PORTS-1:0][ENTRIES-1:0] insert_at;
  logic [PORTS-1:0]              late_drop;
  logic [PORTS-1:0]              insert_failed;
  logic [PORTS-1:0][2:0]         free_count;

  // A completed frame takes a place only while another stays free for a
  // frame to be freed, otherwise it is dropped and freed at once
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      free_count[p] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (~pool_valid[p][i]) begin
          free_count[p] = free_count[p] + 3'd1;
        end
      end
      insert[p]        = done_valid[p] & ~buf_phase;
      late_drop[p]     = insert[p] & ~done_error[p] & (free_count[p] < 3'd2);
      insert_failed[p] = done_error[p] | late_drop[p];
      insert_at[p]     = '0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (~pool_valid[p][i]) begin
          insert_at[p]    = '0;
          insert_at[p][i] = insert[p];
        end
      end
    end
  end

  // ---------------------------------------------------------------- places held by open frames
  // Takes and reports land only while buf_phase is 0, so the ingress
  // samples place_ok after it has settled. place_ok is registered from the
  // next holding state and the places that stay free after this cycle's
  // report. A place given up counts as free one cycle later, which keeps
  // the pairing compare and the walk out of this path. A take beside a
  // report is that frame's last cell, so the report wins.
  logic [PORTS-1:0][1:0] holding;
  logic [PORTS-1:0][1:0] holding_next;
  logic [PORTS-1:0][2:0] free_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        holding_next[p][c] = (holding[p][c] | take_now[p][c]) & ~(insert[p] & (done_express[p] == 1'(c)));
      end
      free_next[p] = free_count[p] - 3'(insert[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holding  <= '0;
      place_ok <= '1;
    end else begin
      holding <= holding_next;
      for (int p = 0; p < PORTS; p++) begin
        for (int c = 0; c < 2; c++) begin
          place_ok[p][c] <= holding_next[p][c] | (free_next[p] > 3'(holding_next[p][1-c]));
        end
      end
    end
  end

  // ---------------------------------------------------------------- last frame reported
  // After a frame is discarded or dropped, and until a completed frame of
  // the pair is kept again, a descriptor not newer than the last frame
  // reported for its port and class is discarded without waiting for a
  // frame, since no frame will come for it. Its sequence number is
  // registered before the compare, because it comes from a clk_core
  // register, so the result is one cycle behind desc_ready.
  logic [PORTS-1:0][1:0][15:0] last_seq;
  logic [15:0]                 drop_seen;
  logic [15:0][15:0]           desc_seq;
  logic [15:0][15:0]           behind_by;
  logic [15:0]                 desc_behind;

  // A skip is never beside a kept frame and is newer than any report
  // beside it, so it takes precedence. It is held for a port period and is
  // taken in both clk_buf cycles, which writes the same values twice and
  // keeps buf_phase off these enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_seq  <= {(2 * PORTS){16'hffff}};
      drop_seen <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (skip_valid[p]) begin
          last_seq[p][done_express[p]] <= skip_seq[p];
        end else if (insert[p]) begin
          last_seq[p][done_express[p]] <= done_seq[p];
        end
        if (skip_valid[p] | insert[p]) begin
          drop_seen[2*p + int'(done_express[p])] <= skip_valid[p] | insert_failed[p];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      behind_by[i] = desc_seq[i] - last_seq[i/2][i%2];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      desc_seq[i]    <= desc_data[i][35:20];
      desc_behind[i] <= (behind_by[i] == 16'd0) | behind_by[i][15];
    end
  end

  // oldest good frame of each port and class
  logic [PORTS-1:0][1:0][ENTRIES-1:0] oldest;
  logic [15:0]                        frame_ready;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < 2; c++) begin
        logic [ENTRIES-1:0] good;

        for (int i = 0; i < ENTRIES; i++) begin
          good[i] = pool_valid[p][i] & ~pool_failed[p][i] & (pool_express[p][i] == 1'(c));
        end
        for (int i = 0; i < ENTRIES; i++) begin
          oldest[p][c][i] = good[i] & ((older[p][i] & good) == '0);
        end
        frame_ready[2*p+c] = good != '0;
      end
    end
  end

  // ---------------------------------------------------------------- descriptor levels
  logic [15:0] desc_ready;
  logic [15:0] desc_settled;

  // desc_behind describes the descriptor only from its second cycle, and
  // not in the cycle after a pop, which may bring up the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready   <= '0;
      desc_settled <= '0;
    end else begin
      desc_ready   <= desc_valid;
      desc_settled <= desc_ready & desc_valid & ~desc_pop;
    end
  end

  // ---------------------------------------------------------------- select
  // frame_ready is registered, so a pair is held back for one more cycle
  // after it was compared, until the pool shows the result. It is not
  // chosen again until its descriptor pop has been seen either.
  logic [15:0]        frame_waiting;
  logic [15:0]        stale_request;
  logic [15:0]        pair_request;
  logic [15:0]        pair_grant;
  logic               sel_valid;
  logic [15:0]        sel_pair;
  logic [ENTRIES-1:0] sel_entry;
  logic               sel_no_frame;
  logic               cmp_valid;
  logic [15:0]        cmp_pair;
  logic [15:0]        done_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_waiting <= '0;
      done_pair     <= '0;
    end else begin
      frame_waiting <= frame_ready;
      done_pair     <= cmp_valid ? cmp_pair : '0;
    end
  end

  // frame_ready is checked as well as frame_waiting, since desc_behind
  // already shows a frame in the cycle it enters the pool
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stale_request[i] = drop_seen[i] & desc_ready[i] & desc_settled[i] & desc_behind[i]
                       & ~frame_waiting[i] & ~frame_ready[i];
      pair_request[i]  = ((frame_waiting[i] & desc_ready[i]) | stale_request[i]) & link_idle[i/2]
                       & ~(sel_valid & sel_pair[i]) & ~(cmp_valid & cmp_pair[i]) & ~done_pair[i] & ~desc_pop[i];
    end
  end

  oxb_qm_arbiter #(.WIDTH(16)) u_pair_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (pair_request),
    .advance (1'b1),
    .grant   (pair_grant)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= pair_request != '0;
    end
  end

  always_ff @(posedge clk) begin
    sel_pair     <= pair_grant;
    sel_no_frame <= (pair_grant & stale_request) != '0;
    sel_entry    <= '0;
    for (int i = 0; i < 16; i++) begin
      if (pair_grant[i] & ~stale_request[i]) begin
        sel_entry <= oldest[i/2][i%2];
      end
    end
  end

  // ---------------------------------------------------------------- read
  // The descriptor fields come from clk_core registers through one
  // multiplexer and are registered here, so the path stays short.
  logic [15:0]        cmp_desc_seq;
  logic [2:0]         cmp_desc_port;
  logic [2:0]         cmp_desc_queue;
  logic               cmp_desc_drop;
  logic [12:0]        cmp_desc_length;
  logic [ENTRIES-1:0] cmp_entry;
  logic               cmp_no_frame;
  logic [2:0]         cmp_port;
  logic [15:0]        cmp_seq;
  logic [9:0]         cmp_head;
  logic [9:0]         cmp_last;
  logic [11:0]        cmp_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= sel_valid;
    end
  end

  logic [39:0] read_desc;
  logic [2:0]  read_port;
  logic [15:0] read_seq;
  logic [9:0]  read_head;
  logic [9:0]  read_last;
  logic [11:0] read_length;

  always_comb begin
    read_desc   = '0;
    read_port   = '0;
    read_seq    = '0;
    read_head   = '0;
    read_last   = '0;
    read_length = '0;
    for (int i = 0; i < 16; i++) begin
      if (sel_pair[i]) begin
        read_desc = read_desc | desc_data[i];
        read_port = read_port | 3'(i / 2);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if ((read_port == 3'(p)) && sel_entry[e]) begin
          read_seq    = read_seq | pool_seq[p][e];
          read_head   = read_head | pool_head[p][e];
          read_last   = read_last | pool_last[p][e];
          read_length = read_length | pool_length[p][e];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cmp_pair        <= sel_pair;
    cmp_entry       <= sel_entry;
    cmp_no_frame    <= sel_no_frame;
    cmp_port        <= read_port;
    cmp_desc_seq    <= read_desc[35:20];
    cmp_desc_port   <= read_desc[19:17];
    cmp_desc_queue  <= queue_of(read_desc[16:14]);
    cmp_desc_drop   <= read_desc[13];
    cmp_desc_length <= read_desc[12:0];
    cmp_seq         <= read_seq;
    cmp_head        <= read_head;
    cmp_last        <= read_last;
    cmp_length      <= read_length;
  end

  // ---------------------------------------------------------------- compare and act
  logic [15:0] seq_diff;
  logic        same;
  logic        length_ok;
  logic        is_stale;
  logic        is_missing;
  logic        is_drop;
  logic        is_mismatch;
  logic        is_enqueue;
  logic        act;
  logic        pop_now;
  logic        convert;
  logic        remove;

  assign seq_diff    = cmp_desc_seq - cmp_seq;
  assign same        = seq_diff == 16'd0;
  assign length_ok   = cmp_desc_length == 13'(cmp_length) + 13'd1;
  assign is_stale    = cmp_no_frame | (~same & seq_diff[15]);
  assign is_missing  = ~cmp_no_frame & ~same & ~seq_diff[15];
  assign is_drop     = ~cmp_no_frame & same & cmp_desc_drop;
  assign is_mismatch = ~cmp_no_frame & same & ~cmp_desc_drop & ~length_ok;
  assign is_enqueue  = ~cmp_no_frame & same & ~cmp_desc_drop & length_ok;

  // an enqueue waits for the enqueue register and is tried again later
  assign act     = cmp_valid & (~is_enqueue | ~enq_valid | enq_ack);
  assign pop_now = act & ~is_missing;
  assign convert = act & (is_missing | is_drop | is_mismatch);
  assign remove  = act & is_enqueue;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_pop <= '0;
    end else begin
      desc_pop <= pop_now ? cmp_pair : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid <= 1'b0;
    end else if (remove) begin
      enq_valid <= 1'b1;
    end else if (enq_ack) begin
      enq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (remove) begin
      enq_queue  <= {cmp_desc_port, cmp_desc_queue};
      enq_head   <= cmp_head;
      enq_last   <= cmp_last;
      enq_length <= cmp_length;
    end
  end

  // ---------------------------------------------------------------- walk start
  // Discarded frames and frames freed by pairing are walked once the
  // port has no link write left to do.
  logic [PORTS-1:0]              walk_port_request;
  logic [PORTS-1:0]              walk_port;
  logic [PORTS-1:0][ENTRIES-1:0] walk_first;
  logic [PORTS-1:0][ENTRIES-1:0] walk_take;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      walk_first[p] = '0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (pool_valid[p][i] & pool_failed[p][i]) begin
          walk_first[p]    = '0;
          walk_first[p][i] = 1'b1;
        end
      end
      walk_port_request[p] = (walk_first[p] != '0) & link_idle[p];
    end
  end

  oxb_qm_arbiter #(.WIDTH(PORTS)) u_walk_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (walk_port_request),
    .advance (walk_idle),
    .grant   (walk_port)
  );

  assign walk_start = walk_idle & (walk_port != '0);

  always_comb begin
    walk_head  = '0;
    walk_cells = '0;
    for (int p = 0; p < PORTS; p++) begin
      walk_take[p] = (walk_start & walk_port[p]) ? walk_first[p] : '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (walk_take[p][i]) begin
          walk_head  = pool_head[p][i];
          walk_cells = pool_length[p][i][5:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------- pool update
  always_ff @(posedge clk) begin
    if (rst) begin
      pool_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (insert_at[p][i]) begin
            pool_valid[p][i]  <= 1'b1;
            pool_failed[p][i] <= insert_failed[p];
          end else if ((remove & (cmp_port == 3'(p)) & cmp_entry[i]) | walk_take[p][i]) begin
            pool_valid[p][i]  <= 1'b0;
          end else if (convert & (cmp_port == 3'(p)) & cmp_entry[i]) begin
            pool_failed[p][i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (insert_at[p][i]) begin
          pool_express[p][i] <= done_express[p];
          pool_seq[p][i]     <= done_seq[p];
          pool_head[p][i]    <= done_head[p];
          pool_last[p][i]    <= take_now[p][done_express[p]] ? spare_cell[p][done_express[p]]
                                                             : take_last[p][done_express[p]];
          pool_length[p][i]  <= insert_failed[p] ? {6'd0, done_cells[p]} : done_length[p];
          for (int j = 0; j < ENTRIES; j++) begin
            older[p][i][j] <= pool_valid[p][j] & (j != i);
          end
        end else if (convert & (cmp_port == 3'(p)) & cmp_entry[i]) begin
          pool_length[p][i] <= {6'd0, 6'(pool_length[p][i][11:6]) + 6'd1};
        end
        for (int j = 0; j < ENTRIES; j++) begin
          if (insert_at[p][j]) begin
            older[p][i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- counters
  // Counted one cycle late, to keep the adders off the enqueue handshake
  logic [3:0]       count_event;
  logic [PORTS-1:0] late_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_event       <= '0;
      late_event        <= '0;
      desc_drops        <= '0;
      desc_missing      <= '0;
      desc_stale        <= '0;
      length_mismatch   <= '0;
      late_drops        <= '0;
      desc_error_toggle <= 1'b0;
    end else begin
      count_event       <= {4{act}} & {is_mismatch, is_stale, is_missing, is_drop};
      late_event        <= late_drop;
      desc_drops        <= desc_drops + 32'(count_event[0]);
      desc_missing      <= desc_missing + 32'(count_event[1]);
      desc_stale        <= desc_stale + 32'(count_event[2]);
      length_mismatch   <= length_mismatch + 32'(count_event[3]);
      for (int p = 0; p < PORTS; p++) begin
        late_drops[p]   <= late_drops[p] + 32'(late_event[p]);
      end
      desc_error_toggle <= desc_error_toggle ^ ((count_event != '0) | (late_event != '0));
    end
  end

  // ---------------------------------------------------------------- checks
  for (genvar p = 0; p < PORTS; p++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst) !(insert[p] && pool_valid[p] == '1));
    assert property (@(posedge clk) disable iff (rst) !(insert[p] && !holding[p][done_express[p]]));
    assert property (@(posedge clk) disable iff (rst) 3'(holding[p][0]) + 3'(holding[p][1]) <= free_count[p]);
    assert property (@(posedge clk) disable iff (rst) !(skip_valid[p] && insert[p] && !insert_failed[p]));
  end

endmodule
