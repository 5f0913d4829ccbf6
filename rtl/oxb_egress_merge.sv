// ============================================================================
// oxb_egress_merge.sv : egress merge engine for four ports in turn
// ============================================================================

module oxb_egress_merge
  import oxb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [1:0]                  core_phase,

  // ---------------------------------------------------------------- configuration and gates
  input  logic [3:0][1:0]             frag_size,
  input  logic [3:0]                  tx_enable,
  input  logic [3:0]                  hold,

  // ---------------------------------------------------------------- staging slots
  input  logic [3:0][1:0][3:0][127:0] staged_words,
  input  logic [3:0][1:0][2:0]        landed,
  input  logic [3:0][1:0]             eligible,
  input  logic [3:0][1:0]             slot_valid,
  input  logic [3:0][1:0]             slot_usable,
  input  logic [3:0][1:0][11:0]       slot_length,
  input  logic [3:0][1:0]             slot_epoch,
  output logic [3:0][1:0]             start_toggle,
  output logic [3:0][1:0]             discard_toggle,
  output logic [3:0][1:0][2:0]        consumed,

  // ---------------------------------------------------------------- prepared beats
  input  logic [3:0]                  beat_loaded,
  input  logic [3:0]                  beat_held,
  output logic [3:0]                  beat_block,
  output logic [3:0]                  beat_valid,
  output logic [3:0][31:0]            beat_data,
  output logic [3:0]                  beat_start,
  output logic [3:0]                  beat_cont,
  output logic [3:0][1:0]             beat_frag,
  output logic [3:0]                  beat_end,
  output logic [3:0]                  beat_final,
  output logic [3:0][1:0]             beat_bytes,
  output logic [3:0]                  beat_express,

  // ---------------------------------------------------------------- statistics
  output logic [3:0][31:0]            tx_frames,
  output logic [3:0][31:0]            tx_preemptions
);

  localparam logic [11:0] MIN_TAIL_REMAINING = 12'(MIN_FRAME_BYTES + 3);
  localparam logic [11:0] NEAR_BYTES         = 12'd80;

  // ---------------------------------------------------------------- turn
  // Port s decides in core_phase s. Its state and inputs are read into
  // registers in the cycle before, and its state is written back at the
  // end of the cycle after, two cycles before the next read. word_hot
  // repeats first_hot for the word multiplexer alone, which has a thousand
  // loads.
  logic [3:0] read_hot;
  logic [3:0] first_hot;
  logic [3:0] word_hot;
  logic [3:0] second_hot;
  logic       phase_zero;

  always_ff @(posedge clk) begin
    read_hot   <= 4'b0001 << (core_phase + 2'd2);
    first_hot  <= 4'b0001 << (core_phase + 2'd1);
    word_hot   <= 4'b0001 << (core_phase + 2'd1);
    second_hot <= first_hot;
  end

  assign phase_zero = first_hot[0];

  // ---------------------------------------------------------------- port state table
  logic [3:0][1:0]       st_active;
  logic [3:0][1:0][11:0] st_remaining;
  logic [3:0][1:0]       st_last;
  logic [3:0][1:0]       st_near;
  logic [3:0]            st_tail_ok;
  logic [3:0][1:0][1:0]  st_beat;
  logic [3:0][1:0]       st_epoch;
  logic [3:0][1:0]       st_seen;
  logic [3:0]            st_paused;
  logic [3:0][5:0]       st_frag_beats;
  logic [3:0][1:0]       st_frag_count;

  // free beat register of each port, defined with the beat registers
  logic [3:0] queue_room;

  // first beats on their way to the MAC, defined with the beat registers
  logic [3:0] first_late;
  logic [3:0] first_class;

  // ---------------------------------------------------------------- read
  // A frame starts only once two of its words are staged. Starting on one
  // word left the next reads 4 to 8 port cycles, which a busy read port
  // can exceed.
  logic [3:0][1:0] primed;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 2; c++) begin
        primed[s][c] = (landed[s][c] - consumed[s][c]) >= 3'd2;
      end
    end
  end

  logic [1:0][2:0]  mux_landed;
  logic [1:0]       mux_primed;
  logic [1:0]       mux_eligible;
  logic [1:0]       mux_slot_usable;
  logic [1:0]       mux_slot_valid;
  logic [1:0]       mux_slot_epoch;
  logic [1:0][11:0] mux_slot_length;
  logic             mux_late;
  logic             mux_late_class;
  logic             mux_hold;
  logic             mux_tx_enable;
  logic [1:0]       mux_frag_size;
  logic [1:0]       mux_active;
  logic [1:0]       mux_last;
  logic [1:0]       mux_near;
  logic             mux_moving;
  logic             mux_tail_ok;
  logic [1:0][1:0]  mux_beat;
  logic [1:0][2:0]  mux_consumed;
  logic [1:0]       mux_epoch;
  logic [1:0]       mux_seen;
  logic             mux_paused;
  logic [5:0]       mux_frag_beats;

  always_comb begin
    mux_landed      = '0;
    mux_primed      = '0;
    mux_eligible    = '0;
    mux_slot_usable = '0;
    mux_slot_valid  = '0;
    mux_slot_epoch  = '0;
    mux_slot_length = '0;
    mux_late        = 1'b0;
    mux_late_class  = 1'b0;
    mux_hold        = 1'b0;
    mux_tx_enable   = 1'b0;
    mux_frag_size   = '0;
    mux_active      = '0;
    mux_last        = '0;
    mux_near        = '0;
    mux_moving      = 1'b0;
    mux_tail_ok     = 1'b0;
    mux_beat        = '0;
    mux_consumed    = '0;
    mux_epoch       = '0;
    mux_seen        = '0;
    mux_paused      = 1'b0;
    mux_frag_beats  = '0;
    for (int s = 0; s < 4; s++) begin
      mux_landed      |= {6{read_hot[s]}} & landed[s];
      mux_primed      |= {2{read_hot[s]}} & primed[s];
      mux_eligible    |= {2{read_hot[s]}} & eligible[s];
      mux_slot_usable |= {2{read_hot[s]}} & slot_usable[s];
      mux_slot_valid  |= {2{read_hot[s]}} & slot_valid[s];
      mux_slot_epoch  |= {2{read_hot[s]}} & slot_epoch[s];
      mux_slot_length |= {24{read_hot[s]}} & slot_length[s];
      mux_late        |= read_hot[s] & first_late[s];
      mux_late_class  |= read_hot[s] & first_class[s];
      mux_hold        |= read_hot[s] & hold[s];
      mux_tx_enable   |= read_hot[s] & tx_enable[s];
      mux_frag_size   |= {2{read_hot[s]}} & frag_size[s];
      mux_active      |= {2{read_hot[s]}} & st_active[s];
      mux_last        |= {2{read_hot[s]}} & st_last[s];
      mux_near        |= {2{read_hot[s]}} & st_near[s];
      mux_moving      |= read_hot[s] & (beat_loaded[s] | ~beat_valid[s]) & ~beat_held[s];
      mux_tail_ok     |= read_hot[s] & st_tail_ok[s];
      mux_beat        |= {4{read_hot[s]}} & st_beat[s];
      mux_consumed    |= {6{read_hot[s]}} & consumed[s];
      mux_epoch       |= {2{read_hot[s]}} & st_epoch[s];
      mux_seen        |= {2{read_hot[s]}} & st_seen[s];
      mux_paused      |= read_hot[s] & st_paused[s];
      mux_frag_beats  |= {6{read_hot[s]}} & st_frag_beats[s];
    end
  end

  // ---------------------------------------------------------------- read: kept frames
  // Within NEAR_BYTES of the port being free for a class, the staged frame
  // of the class is kept while its own queue stays usable, even when a
  // higher queue has become the best. A refetch takes up to 15 port cycles
  // from the drop, so a drop there would leave the line idle. The frame is
  // not kept while the MAC holds a beat back, to avoid a long priority
  // inversion on a stalled port. A staged express frame and a paused
  // preemptable frame go ahead of a new preemptable one, so the
  // preemptable class is never near while either waits.
  logic [1:0] free_soon;
  logic [1:0] keep;
  logic [1:0] mux_go;

  assign free_soon[0] = ~(mux_slot_valid[1] & (mux_slot_epoch[1] != mux_epoch[1])) & (mux_active[0] ? ~mux_paused & mux_near[0] : ~mux_active[1] | mux_near[1]);
  assign free_soon[1] = mux_active[1] ? mux_near[1] : ~mux_active[0] | mux_paused | mux_near[0];

  assign keep[0] = mux_slot_usable[0] & free_soon[0] & mux_moving & mux_tx_enable & ~mux_hold;
  assign keep[1] = mux_slot_usable[1] & free_soon[1] & mux_moving & mux_tx_enable;

  assign mux_go = mux_eligible | keep;

  logic [1:0][2:0]  in_landed;
  logic [1:0]       in_primed;
  logic [1:0]       in_go;
  logic [1:0]       in_slot_valid;
  logic [1:0]       in_slot_epoch;
  logic [1:0][11:0] in_slot_length;
  logic             in_late;
  logic             in_late_class;
  logic             in_hold;
  logic             in_tx_enable;
  logic [1:0]       in_frag_size;
  logic [1:0]       cur_active;
  logic [1:0]       cur_last;
  logic             cur_tail_ok;
  logic [1:0][1:0]  cur_beat;
  logic [1:0][2:0]  cur_consumed;
  logic [1:0]       cur_epoch;
  logic [1:0]       cur_seen;
  logic             cur_paused;
  logic [5:1]       cur_frag_beats;

  always_ff @(posedge clk) begin
    in_landed      <= mux_landed;
    in_primed      <= mux_primed;
    in_go          <= mux_go;
    in_slot_valid  <= mux_slot_valid;
    in_slot_epoch  <= mux_slot_epoch;
    in_slot_length <= mux_slot_length;
    in_late        <= mux_late;
    in_late_class  <= mux_late_class;
    in_hold        <= mux_hold;
    in_tx_enable   <= mux_tx_enable;
    in_frag_size   <= mux_frag_size;
    cur_active     <= mux_active;
    cur_last       <= mux_last;
    cur_tail_ok    <= mux_tail_ok;
    cur_beat       <= mux_beat;
    cur_consumed   <= mux_consumed;
    cur_epoch      <= mux_epoch;
    cur_seen       <= mux_seen;
    cur_paused     <= mux_paused;
    cur_frag_beats <= mux_frag_beats[5:1];
  end

  // ---------------------------------------------------------------- first cycle: words and room
  logic [1:0][3:0][127:0] turn_words;

  always_comb begin
    turn_words = '0;
    for (int s = 0; s < 4; s++) begin
      turn_words |= {1024{word_hot[s]}} & staged_words[s];
    end
  end

  logic cur_room;

  assign cur_room = |(first_hot & queue_room);

  // ---------------------------------------------------------------- first cycle: decide
  logic [1:0]       avail;
  logic [1:0]       fresh;
  logic [1:0]       settled;
  logic [1:0]       decide;
  logic [1:0]       discard;
  logic [1:0][31:0] cur_data;
  logic             express_due;
  logic             start_preempt;
  logic             resume;
  logic             express_busy;
  logic             preempt_busy;
  logic             pick_express_next;
  logic             pick_preempt_next;
  logic             pick_express_start;
  logic             pick_resume;
  logic             pick_preempt_start;
  logic             push;
  logic [1:0]       start_last;
  logic             push_last;
  logic             cut_ok;

  // A staged frame is decided on only in a turn after the one that first
  // saw it, so that its eligible bit comes from a port edge after staging.
  // It starts only once no frame of its class is in progress, but unless
  // it is kept it is dropped as soon as it is no longer eligible, also
  // while a frame of its class is sent, so that the next best frame is
  // staged in time. The slot takes a dropped frame's words back out of the
  // landed count before the next frame appears, so consumed never skips.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      avail[c]    = in_landed[c] != cur_consumed[c];
      fresh[c]    = in_slot_valid[c] & (in_slot_epoch[c] != cur_epoch[c]);
      settled[c]  = fresh[c] & cur_seen[c];
      decide[c]   = settled[c] & ~cur_active[c];
      cur_data[c] = turn_words[c][cur_consumed[c][1:0]][32*cur_beat[c] +: 32];
    end
  end

  // A first beat that has waited too long is taken back in a turn of its
  // own. An express frame that no longer fits after its cut is dropped like
  // any other, and the cut frame resumes.
  assign discard[0] = settled[0] & ~in_go[0] & ~in_late;
  assign discard[1] = settled[1] & ~in_go[1] & ~in_late;

  assign express_due   = decide[1] & in_primed[1] & in_go[1] & in_tx_enable;
  assign start_preempt = decide[0] & in_go[0] & in_primed[0] & in_tx_enable & ~in_hold;
  assign resume        = cur_active[0] & cur_paused & avail[0] & ~in_hold;

  // beat choice
  assign express_busy = cur_active[1];
  assign preempt_busy = cur_active[0] & ~cur_paused;

  assign pick_express_next  = express_busy & avail[1];
  assign pick_preempt_next  = ~express_busy & preempt_busy & avail[0];
  assign pick_express_start = ~express_busy & ~preempt_busy & express_due;
  assign pick_resume        = ~express_busy & ~preempt_busy & ~express_due & resume;
  assign pick_preempt_start = ~express_busy & ~preempt_busy & ~express_due & start_preempt;

  assign push = cur_room & ~in_late & (pick_express_next | pick_preempt_next | pick_express_start | pick_resume | pick_preempt_start);

  // The last-beat flags of frames in progress come from the state table,
  // to keep the byte counts off this path.
  assign start_last[0] = in_slot_length[0][11:2] == 10'd0;
  assign start_last[1] = in_slot_length[1][11:2] == 10'd0;

  assign push_last = (pick_express_next & cur_last[1])
                   | (pick_express_start & start_last[1])
                   | (pick_preempt_start & start_last[0])
                   | ((pick_preempt_next | pick_resume) & cur_last[0]);

  // cut rule: 64 * (1 + addFragSize) - 4 bytes in the fragment with this
  // beat, and at least 60 bytes after it. The bound is even, so the count's
  // low bit is not held.
  assign cut_ok = (cur_frag_beats >= {in_frag_size, 3'h7}) & cur_tail_ok;

  // ---------------------------------------------------------------- turn pipeline
  logic             pipe_push;
  logic             pipe_class;
  logic             pipe_first;
  logic             pipe_resume;
  logic             pipe_cut;
  logic             pipe_withdraw;
  logic             pipe_withdraw_class;
  logic             pipe_last;
  logic [1:0][31:0] pipe_data;
  logic [1:0]       pipe_discard;
  logic [1:0]       pipe_fresh;
  logic [1:0]       pipe_slot_epoch;
  logic [1:0][11:0] pipe_slot_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_push     <= 1'b0;
      pipe_withdraw <= 1'b0;
      pipe_discard  <= '0;
      pipe_fresh    <= '0;
    end else begin
      pipe_push     <= push;
      pipe_withdraw <= in_late;
      pipe_discard  <= discard;
      pipe_fresh    <= fresh;
    end
  end

  always_ff @(posedge clk) begin
    pipe_class       <= pick_express_next | pick_express_start;
    pipe_first       <= pick_express_start | pick_preempt_start;
    pipe_resume      <= pick_resume;
    pipe_cut         <= pick_preempt_next & (express_due | in_hold) & cut_ok;
    pipe_withdraw_class <= in_late_class;
    pipe_last        <= push_last;
    pipe_data        <= cur_data;
    pipe_slot_epoch  <= in_slot_epoch;
    pipe_slot_length <= in_slot_length;
  end

  // ---------------------------------------------------------------- second cycle: state
  // The table is unchanged since the read, so it is selected again here
  // rather than carried.
  logic [1:0]       pipe_active;
  logic [1:0][11:0] pipe_remaining;
  logic [1:0][1:0]  pipe_beat;
  logic [1:0][2:0]  pipe_consumed;
  logic [1:0]       pipe_epoch;
  logic [1:0]       pipe_seen;
  logic [1:0]       pipe_discard_toggle;
  logic             pipe_paused;
  logic [5:0]       pipe_frag_beats;
  logic [1:0]       pipe_frag_count;

  always_comb begin
    pipe_active         = '0;
    pipe_remaining      = '0;
    pipe_beat           = '0;
    pipe_consumed       = '0;
    pipe_epoch          = '0;
    pipe_seen           = '0;
    pipe_discard_toggle = '0;
    pipe_paused         = 1'b0;
    pipe_frag_beats     = '0;
    pipe_frag_count     = '0;
    for (int s = 0; s < 4; s++) begin
      pipe_active         |= {2{second_hot[s]}} & st_active[s];
      pipe_remaining      |= {24{second_hot[s]}} & st_remaining[s];
      pipe_beat           |= {4{second_hot[s]}} & st_beat[s];
      pipe_consumed       |= {6{second_hot[s]}} & consumed[s];
      pipe_epoch          |= {2{second_hot[s]}} & st_epoch[s];
      pipe_seen           |= {2{second_hot[s]}} & st_seen[s];
      pipe_discard_toggle |= {2{second_hot[s]}} & discard_toggle[s];
      pipe_paused         |= second_hot[s] & st_paused[s];
      pipe_frag_beats     |= {6{second_hot[s]}} & st_frag_beats[s];
      pipe_frag_count     |= {2{second_hot[s]}} & st_frag_count[s];
    end
  end

  // ---------------------------------------------------------------- second cycle: update
  logic [1:0]       pushed;
  logic [1:0]       started;
  logic             word_done;
  logic [11:0]      push_remaining;
  logic [11:0]      nx_remaining;
  logic [1:0]       nx_active;
  logic [1:0][1:0]  nx_beat;
  logic [1:0][2:0]  nx_consumed;
  logic [1:0]       nx_epoch;
  logic [1:0]       nx_seen;
  logic [1:0]       withdrawn;
  logic [1:0]       nx_discard_toggle;
  logic             nx_paused;
  logic [5:0]       nx_frag_beats;
  logic [1:0]       nx_frag_count;

  assign word_done      = pipe_last | (pipe_beat[pipe_class] == 2'd3);
  assign push_remaining = pipe_first ? pipe_slot_length[pipe_class] : pipe_remaining[pipe_class];
  assign nx_remaining   = push_remaining - 12'd4;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pushed[c]    = pipe_push & (pipe_class == 1'(c));
      started[c]   = pushed[c] & pipe_first;
      withdrawn[c] = pipe_withdraw & (pipe_withdraw_class == 1'(c));

      nx_active[c] = pushed[c] ? ~pipe_last : pipe_active[c] & ~withdrawn[c];
      nx_beat[c]   = withdrawn[c] ? 2'd0 : pipe_beat[c];
      if (pushed[c]) begin
        nx_beat[c] = word_done ? 2'd0 : pipe_beat[c] + 2'd1;
      end

      nx_consumed[c] = pipe_consumed[c] + 3'(pushed[c] & word_done);

      // A withdrawn frame is fresh and settled again, since its slot still
      // holds it.
      nx_epoch[c]          = (started[c] | pipe_discard[c]) ? pipe_slot_epoch[c] : pipe_epoch[c] ^ withdrawn[c];
      nx_seen[c]           = withdrawn[c] | ~started[c] & ~pipe_discard[c] & (pipe_seen[c] | pipe_fresh[c]);
      nx_discard_toggle[c] = pipe_discard_toggle[c] ^ pipe_discard[c];
    end
  end

  always_comb begin
    nx_paused     = pipe_paused;
    nx_frag_beats = pipe_frag_beats;
    nx_frag_count = pipe_frag_count;
    if (pushed[0]) begin
      nx_paused = pipe_cut;
      if (pipe_first | pipe_resume) begin
        nx_frag_beats = 6'd1;
      end else if (pipe_frag_beats != 6'h3f) begin
        nx_frag_beats = pipe_frag_beats + 6'd1;
      end
      if (pipe_first) begin
        nx_frag_count = 2'd0;
      end else if (pipe_resume) begin
        nx_frag_count = pipe_frag_count + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- second cycle: write back
  always_ff @(posedge clk) begin
    if (rst) begin
      st_active      <= '0;
      st_beat        <= '0;
      consumed       <= '0;
      st_epoch       <= '0;
      st_seen        <= '0;
      discard_toggle <= '0;
      st_paused      <= '0;
      st_frag_beats  <= '0;
      st_frag_count  <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (second_hot[s]) begin
          st_active[s]      <= nx_active;
          st_beat[s]        <= nx_beat;
          consumed[s]       <= nx_consumed;
          st_epoch[s]       <= nx_epoch;
          st_seen[s]        <= nx_seen;
          discard_toggle[s] <= nx_discard_toggle;
          st_paused[s]      <= nx_paused;
          st_frag_beats[s]  <= nx_frag_beats;
          st_frag_count[s]  <= nx_frag_count;
        end
      end
    end
  end

  // Bytes left and their flags are read only while the class is active.
  // nx_remaining holds bytes left minus one.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 2; c++) begin
        if (second_hot[s] & pushed[c]) begin
          st_remaining[s][c] <= nx_remaining;
          st_last[s][c]      <= nx_remaining[11:2] == 10'd0;
          st_near[s][c]      <= nx_remaining < NEAR_BYTES;
        end
      end
      if (second_hot[s] & pushed[0]) begin
        st_tail_ok[s] <= nx_remaining >= MIN_TAIL_REMAINING;
      end
    end
  end

  // ---------------------------------------------------------------- prepared beat
  logic [31:0] x_data;
  logic        x_start;
  logic        x_cont;
  logic [1:0]  x_frag;
  logic        x_end;
  logic        x_final;
  logic [1:0]  x_bytes;
  logic        x_express;

  assign x_data    = pipe_data[pipe_class];
  assign x_start   = pipe_first | pipe_resume;
  assign x_cont    = pipe_resume;
  assign x_frag    = pipe_resume ? pipe_frag_count : 2'd0;
  assign x_end     = pipe_last | pipe_cut;
  assign x_final   = pipe_last;
  assign x_bytes   = pipe_last ? push_remaining[1:0] : 2'd3;
  assign x_express = pipe_class;

  // ---------------------------------------------------------------- beat registers
  // The head register advances at the end of core_phase 0, the first core
  // cycle that sees beat_loaded of the port cycle. Slots 0 and 1 write
  // their beat before the port edge, and only into an empty head register,
  // so that the queue drains again after the MAC held a beat back and a
  // cut is never decided more than two beats ahead. Slots 2 and 3 write
  // theirs at or after the edge, so they keep a second register behind
  // the head.
  logic [3:0] advance;
  logic [3:0] push_here;
  logic [3:0] withdraw_here;
  logic [3:0] head_first;

  for (genvar s = 0; s < 4; s++) begin : gen_beat
    logic        head_take_next;
    logic        head_take_push;
    logic [31:0] next_data;
    logic        next_start;
    logic        next_cont;
    logic [1:0]  next_frag;
    logic        next_end;
    logic        next_final;
    logic [1:0]  next_bytes;
    logic        next_express;

    assign advance[s]       = phase_zero & (beat_loaded[s] | ~beat_valid[s]);
    assign push_here[s]     = second_hot[s] & pipe_push;
    assign withdraw_here[s] = second_hot[s] & pipe_withdraw;
    assign head_first[s]    = beat_valid[s] & beat_start[s] & ~beat_cont[s];
    assign beat_block[s]    = first_late[s] & head_first[s];

    if (s < 2) begin : gen_single
      // Port 0 starts its turn in the cycle of the advance, so a loaded
      // head counts as free.
      if (s == 0) begin : gen_turn_zero
        assign queue_room[s] = beat_loaded[s] | ~beat_valid[s];
      end else begin : gen_turn_one
        assign queue_room[s] = ~beat_valid[s];
      end

      assign head_take_next = 1'b0;
      assign head_take_push = push_here[s];
      assign next_data      = '0;
      assign next_start     = 1'b0;
      assign next_cont      = 1'b0;
      assign next_frag      = '0;
      assign next_end       = 1'b0;
      assign next_final     = 1'b0;
      assign next_bytes     = '0;
      assign next_express   = 1'b0;

      assert property (@(posedge clk) disable iff (rst) !(push_here[s] && beat_valid[s]));
    end else begin : gen_double
      logic next_valid;
      logic next_take_push;

      assign queue_room[s]  = ~next_valid;
      assign head_take_next = advance[s] & next_valid & ~withdraw_here[s];
      assign head_take_push = push_here[s] & (advance[s] ? ~next_valid : ~beat_valid[s]);
      assign next_take_push = push_here[s] & ~head_take_push;

      always_ff @(posedge clk) begin
        if (rst) begin
          next_valid <= 1'b0;
        end else if (next_take_push) begin
          next_valid <= 1'b1;
        end else if (advance[s] | withdraw_here[s]) begin
          next_valid <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (next_take_push) begin
          next_data    <= x_data;
          next_start   <= x_start;
          next_cont    <= x_cont;
          next_frag    <= x_frag;
          next_end     <= x_end;
          next_final   <= x_final;
          next_bytes   <= x_bytes;
          next_express <= x_express;
        end
      end

      assert property (@(posedge clk) disable iff (rst) !(push_here[s] && next_valid));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        beat_valid[s] <= 1'b0;
      end else if (head_take_next | head_take_push) begin
        beat_valid[s] <= 1'b1;
      end else if (advance[s] | (withdraw_here[s] & head_first[s])) begin
        beat_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (head_take_next) begin
        beat_data[s]    <= next_data;
        beat_start[s]   <= next_start;
        beat_cont[s]    <= next_cont;
        beat_frag[s]    <= next_frag;
        beat_end[s]     <= next_end;
        beat_final[s]   <= next_final;
        beat_bytes[s]   <= next_bytes;
        beat_express[s] <= next_express;
      end else if (head_take_push) begin
        beat_data[s]    <= x_data;
        beat_start[s]   <= x_start;
        beat_cont[s]    <= x_cont;
        beat_frag[s]    <= x_frag;
        beat_end[s]     <= x_end;
        beat_final[s]   <= x_final;
        beat_bytes[s]   <= x_bytes;
        beat_express[s] <= x_express;
      end
    end
  end

  // ---------------------------------------------------------------- first beats
  // At every edge at which the MAC holds a beat back, a decided frame whose
  // first beat has not been taken must still be eligible, which tests its
  // fit again. Otherwise its first beat is blocked, and the port's next
  // turn takes the frame back while its slot still holds it. The slot
  // learns of a start only once the first beat is taken.
  logic [3:0]      first_wait;
  logic            first_decided;
  logic [3:0]      first_taken;
  logic [3:0]      first_stall;

  assign first_decided = push & (pick_express_start | pick_preempt_start);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      first_taken[s] = phase_zero & beat_loaded[s] & head_first[s];
      first_stall[s] = phase_zero & beat_held[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_wait   <= '0;
      first_late   <= '0;
      first_class  <= '0;
      start_toggle <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (withdraw_here[s]) begin
          first_wait[s] <= 1'b0;
          first_late[s] <= 1'b0;
        end else if (first_hot[s] & first_decided) begin
          first_wait[s]  <= 1'b1;
          first_class[s] <= pick_express_start;
        end else if (first_taken[s]) begin
          first_wait[s] <= 1'b0;
        end else if (first_wait[s] & first_stall[s] & ~eligible[s][first_class[s]]) begin
          first_late[s] <= 1'b1;
        end

        if (first_taken[s]) begin
          start_toggle[s][beat_express[s]] <= ~start_toggle[s][beat_express[s]];
        end
      end
    end
  end

  // ---------------------------------------------------------------- frame counters
  // A count arrives only at the end of core_phase 0. The lower halves count
  // at the end of core_phase 1 and the upper halves take their carry at the
  // end of core_phase 2, so both are settled at every clk_port edge, where
  // the counters are read.
  logic [3:0] count_frame;
  logic [3:0] count_cut;
  logic [3:0] carry_frame;
  logic [3:0] carry_cut;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_frame    <= '0;
      count_cut      <= '0;
      carry_frame    <= '0;
      carry_cut      <= '0;
      tx_frames      <= '0;
      tx_preemptions <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        count_frame[s]           <= phase_zero & beat_loaded[s] & beat_end[s] & beat_final[s];
        count_cut[s]             <= phase_zero & beat_loaded[s] & beat_end[s] & ~beat_final[s];
        carry_frame[s]           <= count_frame[s] & (tx_frames[s][15:0] == 16'hffff);
        carry_cut[s]             <= count_cut[s] & (tx_preemptions[s][15:0] == 16'hffff);
        tx_frames[s][15:0]       <= tx_frames[s][15:0] + 16'(count_frame[s]);
        tx_frames[s][31:16]      <= tx_frames[s][31:16] + 16'(carry_frame[s]);
        tx_preemptions[s][15:0]  <= tx_preemptions[s][15:0] + 16'(count_cut[s]);
        tx_preemptions[s][31:16] <= tx_preemptions[s][31:16] + 16'(carry_cut[s]);
      end
    end
  end

endmodule
