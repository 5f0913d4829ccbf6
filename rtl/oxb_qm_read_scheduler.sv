// ============================================================================
// oxb_qm_read_scheduler.sv : staging slots, bank reads and link reads
// ============================================================================

module oxb_qm_read_scheduler
  import oxb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          buf_phase,

  // ---------------------------------------------------------------- staging and engines
  input  logic [PORTS-1:0][1:0]         sel_valid,
  input  logic [PORTS-1:0][1:0][2:0]    sel_queue,
  input  logic [PORTS-1:0][1:0]         start_toggle,
  input  logic [PORTS-1:0][1:0]         discard_toggle,
  input  logic [PORTS-1:0][1:0][2:0]    consumed,
  output logic [PORTS-1:0][1:0]         slot_valid,
  output logic [PORTS-1:0][1:0][2:0]    slot_queue,
  output logic [PORTS-1:0][1:0][11:0]   slot_length,
  output logic [PORTS-1:0][1:0]         slot_epoch,
  output logic [PORTS-1:0][1:0]         slot_rewind,
  output logic [PORTS-1:0][1:0][2:0]    slot_base,

  // ---------------------------------------------------------------- queue table
  output logic [15:0]                   op_req,
  output logic [15:0]                   op_deq,
  output logic [15:0][2:0]              op_queue,
  input  logic [15:0]                   op_ack,
  input  logic                          result_valid,
  input  logic [3:0]                    result_slot,
  input  logic                          result_ok,
  input  logic [9:0]                    result_head,
  input  logic [11:0]                   result_length,
  output logic [15:0][9:0]              next_cell,
  output logic [15:0][11:0]             next_length,
  output logic [15:0]                   drain_clear,

  // ---------------------------------------------------------------- enqueue link writes
  input  logic                          forward_valid,
  input  logic [9:0]                    forward_cell,
  input  logic [9:0]                    forward_next,
  input  logic [11:0]                   forward_length,
  input  logic [1:0]                    enq_pending_valid,
  input  logic [1:0][9:0]               enq_pending_cell,

  // ---------------------------------------------------------------- link reads
  output logic [GROUPS-1:0]             link_read,
  output logic [GROUPS-1:0][7:0]        link_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits [31:22] of a link entry are always 0
  input  logic [GROUPS-1:0][31:0]       link_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- bank reads
  output logic [1:0]                    read_valid,
  output logic [1:0][3:0]               read_bank,
  output logic [1:0][7:0]               read_addr,
  output logic [1:0][2:0]               read_tag,
  input  logic [1:0]                    read_grant,

  // ---------------------------------------------------------------- frees
  output logic [15:0]                   free_req,
  output logic [15:0][9:0]              free_cell,
  input  logic [15:0]                   free_ack
);

  localparam int SLOTS = 2 * PORTS;

  // ---------------------------------------------------------------- slots
  // Slot s serves port s/2 and class s%2, and read port s/8.
  logic [SLOTS-1:0]      link_need;
  logic [SLOTS-1:0][9:0] link_cell;
  logic [SLOTS-1:0]      link_pick;
  logic [SLOTS-1:0]      link_return;
  logic [SLOTS-1:0]      word_ready;
  logic [SLOTS-1:0][3:0] word_bank;
  logic [SLOTS-1:0][7:0] word_addr;
  logic [SLOTS-1:0]      word_pick;
  logic [SLOTS-1:0]      word_held;
  logic [GROUPS-1:0]     return_valid;
  logic [GROUPS-1:0]     return_stale;
  logic [GROUPS-1:0][3:0] return_slot;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic [21:0] return_data;
    logic        return_stale_hit;

    always_comb begin
      return_data      = '0;
      return_stale_hit = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        if (return_valid[g] & (return_slot[g] == 4'(s))) begin
          return_data      = link_rdata[g][21:0];
          return_stale_hit = return_stale[g];
        end
      end
    end

    oxb_qm_slot u_slot (
      .clk               (clk),
      .rst               (rst),
      .buf_phase         (buf_phase),
      .sel_valid         (sel_valid[s/2][s%2]),
      .sel_queue         (sel_queue[s/2][s%2]),
      .start_toggle      (start_toggle[s/2][s%2]),
      .discard_toggle    (discard_toggle[s/2][s%2]),
      .consumed          (consumed[s/2][s%2]),
      .slot_valid        (slot_valid[s/2][s%2]),
      .slot_queue        (slot_queue[s/2][s%2]),
      .slot_length       (slot_length[s/2][s%2]),
      .slot_epoch        (slot_epoch[s/2][s%2]),
      .rewind            (slot_rewind[s/2][s%2]),
      .rewind_count      (slot_base[s/2][s%2]),
      .op_req            (op_req[s]),
      .op_deq            (op_deq[s]),
      .op_queue          (op_queue[s]),
      .op_ack            (op_ack[s]),
      .result_hit        (result_valid & (result_slot == 4'(s))),
      .result_ok         (result_ok),
      .result_head       (result_head),
      .result_length     (result_length),
      .next_cell         (next_cell[s]),
      .next_length       (next_length[s]),
      .drain_clear       (drain_clear[s]),
      .forward_valid     (forward_valid),
      .forward_cell      (forward_cell),
      .forward_next      (forward_next),
      .forward_length    (forward_length),
      .link_need         (link_need[s]),
      .link_cell         (link_cell[s]),
      .link_pick         (link_pick[s]),
      .link_return       (link_return[s]),
      .link_stale        (return_stale_hit),
      .link_data         (return_data),
      .word_ready        (word_ready[s]),
      .word_bank         (word_bank[s]),
      .word_addr         (word_addr[s]),
      .word_pick         (word_pick[s]),
      .word_held         (word_held[s]),
      .free_req          (free_req[s]),
      .free_cell         (free_cell[s]),
      .free_ack          (free_ack[s])
    );
  end

  // ---------------------------------------------------------------- turns
  // Reads and link reads take their slots in turn, from the one above the
  // last winner, so that a waiting slot is passed by each other slot at
  // most once. oxb_qm_arbiter is not used here, because its search starts
  // below the last winner and starves the upper slots of a busy read port.
  function automatic logic [15:0] above_lowest(input logic [15:0] bits);
    logic [15:0] spread;

    spread = bits << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  function automatic logic [15:0] in_turn(input logic [15:0] request, input logic [15:0] after);
    logic [15:0] search;

    search = ((request & after) != '0) ? request & after : request;
    return search & ~above_lowest(search);
  endfunction

  // ---------------------------------------------------------------- bank reads
  // A read holds until it is granted. Read port 1 chooses after read port
  // 0 and never takes the bank that port 0 will offer, and port 0 never
  // takes the bank of a read that port 1 holds.
  logic [1:0][7:0] read_after;
  logic [1:0]      held;
  logic [1:0][2:0] req_slot;
  logic [7:0]      ready_0;
  logic [7:0]      ready_1;
  logic [7:0]      pick_0;
  logic [7:0]      pick_1;
  logic [1:0]      choose;
  logic [3:0]      bank_0;
  logic [3:0]      bank_1;
  logic [7:0]      addr_0;
  logic [7:0]      addr_1;
  logic [2:0]      slot_0;
  logic [2:0]      slot_1;
  logic            next0_valid;
  logic [3:0]      next0_bank;

  assign held = read_valid & ~read_grant;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ready_0[i] = word_ready[i] & ~(held[1] & (word_bank[i] == read_bank[1]));
    end
  end

  assign pick_0 = 8'(in_turn(16'(ready_0), 16'(read_after[0])));

  always_comb begin
    bank_0 = '0;
    addr_0 = '0;
    slot_0 = '0;
    for (int i = 0; i < 8; i++) begin
      if (pick_0[i]) begin
        bank_0 = word_bank[i];
        addr_0 = word_addr[i];
        slot_0 = 3'(i);
      end
    end
  end

  assign choose[0]   = ~held[0] & (ready_0 != '0);
  assign next0_valid = held[0] | choose[0];
  assign next0_bank  = held[0] ? read_bank[0] : bank_0;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      ready_1[i] = word_ready[8+i] & ~(next0_valid & (word_bank[8+i] == next0_bank));
    end
  end

  assign pick_1 = 8'(in_turn(16'(ready_1), 16'(read_after[1])));

  always_comb begin
    bank_1 = '0;
    addr_1 = '0;
    slot_1 = '0;
    for (int i = 0; i < 8; i++) begin
      if (pick_1[i]) begin
        bank_1 = word_bank[8+i];
        addr_1 = word_addr[8+i];
        slot_1 = 3'(i);
      end
    end
  end

  assign choose[1] = ~held[1] & (ready_1 != '0);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_pick[i]   = choose[0] & pick_0[i];
      word_pick[8+i] = choose[1] & pick_1[i];
      word_held[i]   = read_valid[0] & (req_slot[0] == 3'(i));
      word_held[8+i] = read_valid[1] & (req_slot[1] == 3'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      read_after <= '1;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (~held[k]) begin
          read_valid[k] <= choose[k];
        end
      end
      if (choose[0]) begin
        read_after[0] <= 8'(above_lowest(16'(pick_0)));
      end
      if (choose[1]) begin
        read_after[1] <= 8'(above_lowest(16'(pick_1)));
      end
    end
  end

  // the tag is the slot within the read port: {port [2:1], class [0]}
  always_ff @(posedge clk) begin
    if (~held[0]) begin
      read_bank[0] <= bank_0;
      read_addr[0] <= addr_0;
      req_slot[0]  <= slot_0;
    end
    if (~held[1]) begin
      read_bank[1] <= bank_1;
      read_addr[1] <= addr_1;
      req_slot[1]  <= slot_1;
    end
  end

  assign read_tag = req_slot;

  // ---------------------------------------------------------------- link reads
  // The read scheduler goes first at every link memory, so a chosen read
  // is made in the next cycle and its data returns in the one after.
  logic [GROUPS-1:0][SLOTS-1:0] link_request;
  logic [GROUPS-1:0][SLOTS-1:0] link_grant;
  logic [GROUPS-1:0][3:0]       pick_slot;
  logic [GROUPS-1:0][7:0]       pick_addr;
  logic [GROUPS-1:0][3:0]       link_read_slot;
  logic [GROUPS-1:0][SLOTS-1:0] link_after;

  // A cell with an enqueue link write pending is not read, because the
  // read would return the old entry and only delay the write, which waits
  // behind the read scheduler.
  logic [SLOTS-1:0] link_pending;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      link_pending[s] = (enq_pending_valid[0] & (enq_pending_cell[0] == link_cell[s]))
                      | (enq_pending_valid[1] & (enq_pending_cell[1] == link_cell[s]));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : gen_link
    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        link_request[g][s] = link_need[s] & ~link_pending[s] & (link_cell[s][9:8] == 2'(g));
      end
    end

    assign link_grant[g] = in_turn(link_request[g], link_after[g]);

    always_ff @(posedge clk) begin
      if (rst) begin
        link_after[g] <= '1;
      end else if (link_request[g] != '0) begin
        link_after[g] <= above_lowest(link_grant[g]);
      end
    end

    // A read made while an enqueue link write to its cell is pending
    // returns the old entry, which the slot drops.
    always_ff @(posedge clk) begin
      if (rst) begin
        link_read[g]    <= 1'b0;
        return_valid[g] <= 1'b0;
        return_stale[g] <= 1'b0;
      end else begin
        link_read[g]    <= link_request[g] != '0;
        return_valid[g] <= link_read[g];
        return_stale[g] <= (enq_pending_valid[0] & (enq_pending_cell[0] == {2'(g), link_addr[g]}))
                         | (enq_pending_valid[1] & (enq_pending_cell[1] == {2'(g), link_addr[g]}));
      end
    end

    always_comb begin
      pick_slot[g] = '0;
      pick_addr[g] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (link_grant[g][s]) begin
          pick_slot[g] = 4'(s);
          pick_addr[g] = link_cell[s][7:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      link_addr[g]      <= pick_addr[g];
      link_read_slot[g] <= pick_slot[g];
      return_slot[g]    <= link_read_slot[g];
    end
  end

  always_comb begin
    link_pick   = '0;
    link_return = '0;
    for (int g = 0; g < GROUPS; g++) begin
      link_pick = link_pick | link_grant[g];
      for (int s = 0; s < SLOTS; s++) begin
        if (return_valid[g] & (return_slot[g] == 4'(s))) begin
          link_return[s] = 1'b1;
        end
      end
    end
  end

endmodule
