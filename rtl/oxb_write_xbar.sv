// ============================================================================
// oxb_write_xbar.sv : per-port write queues and bank write selection
// ============================================================================

module oxb_write_xbar
  import oxb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    buf_phase,

  // ---------------------------------------------------------------- ingress words
  input  logic [PORTS-1:0]        word_valid,
  input  logic [PORTS-1:0][9:0]   word_cell,
  input  logic [PORTS-1:0][1:0]   word_index,
  input  logic [PORTS-1:0][127:0] word_data,

  // ---------------------------------------------------------------- bank writes
  output logic [1:0]              write_valid,
  output logic [1:0][3:0]         write_bank,
  output logic [1:0][7:0]         write_addr,
  output logic [1:0][127:0]       write_data,
  output logic                    write_urgent,
  input  logic [1:0]              write_grant
);

  localparam int DEPTH = 4;

  // Lowest set bit of mask at or after the one-hot start position, wrapping
  function automatic logic [PORTS-1:0] first_from(input logic [PORTS-1:0] mask,
                                                   input logic [PORTS-1:0] start);
    logic [PORTS-1:0] at_or_after;
    logic [PORTS-1:0] upper;
    logic [PORTS-1:0] search;

    at_or_after[0] = start[0];
    for (int i = 1; i < PORTS; i++) begin
      at_or_after[i] = at_or_after[i-1] | start[i];
    end
    upper  = mask & at_or_after;
    search = (upper != '0) ? upper : mask;
    return search & (~search + PORTS'(1));
  endfunction

  // Full queues go first, then those with room for fewer than two words
  function automatic logic [PORTS-1:0] choose(input logic [PORTS-1:0] full,
                                               input logic [PORTS-1:0] pressed,
                                               input logic [PORTS-1:0] mask,
                                               input logic [PORTS-1:0] start);
    logic [PORTS-1:0] search;

    if (full != '0) begin
      search = full;
    end else if (pressed != '0) begin
      search = pressed;
    end else begin
      search = mask;
    end
    return first_from(search, start);
  endfunction

  function automatic logic [3:0] bank_of(input logic [PORTS-1:0]      pick,
                                         input logic [PORTS-1:0][3:0] bank);
    logic [3:0] result;

    result = '0;
    for (int p = 0; p < PORTS; p++) begin
      result |= pick[p] ? bank[p] : 4'd0;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------- queues
  // Each entry holds address, bank and data. The bank of word w of a cell of
  // group g is 4g + w, which is the group and the word index side by side.
  logic [PORTS-1:0][DEPTH-1:0][7:0]   entry_addr;
  logic [PORTS-1:0][DEPTH-1:0][3:0]   entry_bank;
  logic [PORTS-1:0][DEPTH-1:0][127:0] entry_data;
  logic [PORTS-1:0][1:0]              write_ptr;
  logic [PORTS-1:0][1:0]              read_ptr;
  logic [PORTS-1:0][2:0]              count;
  logic [PORTS-1:0][2:0]              count_next;
  logic [PORTS-1:0]                   push;
  logic [PORTS-1:0]                   pop;

  logic [PORTS-1:0][7:0]              head_addr;
  logic [PORTS-1:0][3:0]              head_bank;
  logic [PORTS-1:0][127:0]            head_data;

  logic [1:0][PORTS-1:0]              slot_port;

  // word_valid is a clk_port register, so it is taken in buf_phase 0 only
  for (genvar p = 0; p < PORTS; p++) begin : gen_queue
    assign push[p] = word_valid[p] & ~buf_phase;
    assign pop[p]  = (slot_port[0][p] & write_grant[0]) | (slot_port[1][p] & write_grant[1]);

    assign count_next[p] = count[p] + 3'(push[p]) - 3'(pop[p]);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr[p] <= '0;
        read_ptr[p]  <= '0;
        count[p]     <= '0;
      end else begin
        write_ptr[p] <= write_ptr[p] + 2'(push[p]);
        read_ptr[p]  <= read_ptr[p] + 2'(pop[p]);
        count[p]     <= count_next[p];
      end
    end

    always_ff @(posedge clk) begin
      if (push[p]) begin
        entry_addr[p][write_ptr[p]] <= word_cell[p][7:0];
        entry_bank[p][write_ptr[p]] <= {word_cell[p][9:8], word_index[p]};
        entry_data[p][write_ptr[p]] <= word_data[p];
      end
    end

    assign head_addr[p] = entry_addr[p][read_ptr[p]];
    assign head_data[p] = entry_data[p][read_ptr[p]];

    // The head bank has a register of its own, because the choice of the
    // next writes starts from it and would else wait for the entry mux.
    always_ff @(posedge clk) begin
      if (push[p] & (count[p] == 3'(pop[p]))) begin
        head_bank[p] <= {word_cell[p][9:8], word_index[p]};
      end else if (pop[p]) begin
        head_bank[p] <= entry_bank[p][read_ptr[p] + 2'd1];
      end
    end

    // A word pushed into a full queue would overwrite its head. The urgent
    // flag and the order of choice below keep the queues from filling at
    // the specified rates, and this check catches traffic that beats them.
    assert property (@(posedge clk) disable iff (rst) !(push[p] && !pop[p] && count[p] == 3'(DEPTH)));
  end

  // ---------------------------------------------------------------- urgent flag
  logic urgent_next;

  always_comb begin
    urgent_next = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      urgent_next |= count_next[p] >= 3'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_urgent <= 1'b0;
    end else begin
      write_urgent <= urgent_next;
    end
  end

  // ---------------------------------------------------------------- write slots
  // Two slots each hold one port's head word until it is granted. The slot
  // port is one-hot and zero while the slot is empty.
  logic [1:0][3:0]  slot_bank;
  logic [PORTS-1:0] turn;
  logic [PORTS-1:0] candidate;
  logic [PORTS-1:0] pressed;
  logic [PORTS-1:0] full;
  logic [1:0]       hold;

  for (genvar k = 0; k < 2; k++) begin : gen_slot
    assign write_valid[k] = |slot_port[k];
    assign write_bank[k]  = slot_bank[k];
    assign hold[k]        = write_valid[k] & ~write_grant[k];

    always_comb begin
      write_addr[k] = '0;
      write_data[k] = '0;
      for (int p = 0; p < PORTS; p++) begin
        write_addr[k] |= slot_port[k][p] ? head_addr[p] : '0;
        write_data[k] |= slot_port[k][p] ? head_data[p] : '0;
      end
    end
  end

  // ---------------------------------------------------------------- candidate choice
  // Candidates are non-empty queues not held in a slot, so their heads stay
  // put in this cycle. Every choice is made ahead of the grants, which
  // arrive late in the cycle and only select among the choices.
  logic [PORTS-1:0][PORTS-1:0] same_bank;
  logic [PORTS-1:0]            other_bank_0;
  logic [PORTS-1:0]            other_bank_1;
  logic [PORTS-1:0]            other_bank_first;
  logic [PORTS-1:0]            second_mask;
  logic [PORTS-1:0]            first_pick;
  logic [PORTS-1:0]            second_pick;
  logic [PORTS-1:0]            beside_0;
  logic [PORTS-1:0]            beside_1;
  logic [3:0]                  first_bank;
  logic [3:0]                  second_bank;
  logic [3:0]                  beside_0_bank;
  logic [3:0]                  beside_1_bank;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      candidate[p]    = (count[p] != '0) & ~slot_port[0][p] & ~slot_port[1][p];
      pressed[p]      = candidate[p] & (count[p] >= 3'(DEPTH - 1));
      full[p]         = candidate[p] & (count[p] == 3'(DEPTH));
      other_bank_0[p] = head_bank[p] != slot_bank[0];
      other_bank_1[p] = head_bank[p] != slot_bank[1];
      for (int q = 0; q < PORTS; q++) begin
        same_bank[p][q] = head_bank[p] == head_bank[q];
      end
    end
  end

  // both slots free
  assign first_pick = choose(full, pressed, candidate, turn);
  assign first_bank = bank_of(first_pick, head_bank);

  // The bank matches of every pair of heads are ready before the first
  // pick is known, which keeps the second pick one step behind it.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      other_bank_first[p] = (same_bank[p] & first_pick) == '0;
    end
  end

  assign second_mask = candidate & ~first_pick & other_bank_first;
  assign second_pick = choose(full & second_mask, pressed & second_mask, second_mask, turn);
  assign second_bank = bank_of(second_pick, head_bank);

  // one slot free beside a held one
  assign beside_1      = choose(full & other_bank_1, pressed & other_bank_1, candidate & other_bank_1, turn);
  assign beside_1_bank = bank_of(beside_1, head_bank);
  assign beside_0      = choose(full & other_bank_0, pressed & other_bank_0, candidate & other_bank_0, turn);
  assign beside_0_bank = bank_of(beside_0, head_bank);

  // ---------------------------------------------------------------- slot update
  logic [1:0][PORTS-1:0] slot_port_next;
  logic [1:0][3:0]       slot_bank_next;
  logic [PORTS-1:0]      last_pick;

  always_comb begin
    slot_port_next = slot_port;
    slot_bank_next = slot_bank;
    last_pick      = '0;
    case (hold)
      2'b00: begin
        slot_port_next[0] = first_pick;
        slot_bank_next[0] = first_bank;
        slot_port_next[1] = second_pick;
        slot_bank_next[1] = second_bank;
        last_pick         = first_pick;
      end
      2'b01: begin
        slot_port_next[1] = beside_0;
        slot_bank_next[1] = beside_0_bank;
        last_pick         = beside_0;
      end
      2'b10: begin
        slot_port_next[0] = beside_1;
        slot_bank_next[0] = beside_1_bank;
        last_pick         = beside_1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_port <= '0;
      slot_bank <= '0;
      turn      <= PORTS'(1);
    end else begin
      slot_port <= slot_port_next;
      slot_bank <= slot_bank_next;
      if (last_pick != '0) begin
        turn <= {last_pick[PORTS-2:0], last_pick[PORTS-1]};
      end
    end
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (rst) !(write_valid[0] && write_valid[1] && write_bank[0] == write_bank[1]));
  assert property (@(posedge clk) disable iff (rst) (slot_port[0] & slot_port[1]) == '0);

endmodule
