// ============================================================================
// oxb_qm_allocator.sv : spare cells, free-cell caches and free lists
// ============================================================================

module oxb_qm_allocator
  import oxb_pkg::*;
#(
  parameter int FREERS = 17
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           buf_phase,

  // ---------------------------------------------------------------- spare cells
  output logic [PORTS-1:0][1:0]          spare_valid,
  output logic [PORTS-1:0][1:0][9:0]     spare_cell,
  input  logic [PORTS-1:0][1:0]          spare_take,
  input  logic [PORTS-1:0]               full_discard,

  // ---------------------------------------------------------------- frees
  input  logic [FREERS-1:0]              free_req,
  input  logic [FREERS-1:0][9:0]         free_cell,
  output logic [FREERS-1:0]              free_ack,
  input  logic [1:0]                     enq_pending_valid,
  input  logic [1:0][9:0]                enq_pending_cell,

  // ---------------------------------------------------------------- link memories
  output logic [GROUPS-1:0]              list_write_req,
  output logic [GROUPS-1:0][7:0]         list_write_addr,
  output logic [GROUPS-1:0][9:0]         list_write_next,
  input  logic [GROUPS-1:0]              list_write_grant,
  output logic [GROUPS-1:0]              pop_req,
  output logic [GROUPS-1:0][7:0]         pop_addr,
  input  logic [GROUPS-1:0]              pop_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  // a pop uses only the index of the next list cell
  input  logic [GROUPS-1:0][31:0]        link_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- status
  output logic [9:0]                     free_cells,
  output logic                           buffer_full_toggle
);

  localparam int HOLDERS    = 2 * PORTS;
  localparam int CACHE      = 8;
  localparam int POP_BELOW  = 4;

  // The spares leave reset holding the first cells of the counters, holder
  // h the cell h/3 of group h%3, because a frame that starts in the first
  // port cycle after reset needs its first cell four port cycles later.
  function automatic logic [8:0] reset_counter(input int g);
    return 9'((HOLDERS - g + GROUPS - 1) / GROUPS);
  endfunction

  function automatic logic [9:0] reset_cell(input int h);
    return {2'(h % GROUPS), 8'(h / GROUPS)};
  endfunction

  // ---------------------------------------------------------------- group state
  // counter[8] is set once every cell of the group has been handed out
  logic [GROUPS-1:0][8:0]            counter;
  logic [GROUPS-1:0][CACHE-1:0][7:0] cache;
  logic [GROUPS-1:0][3:0]            cache_count;
  logic [GROUPS-1:0][7:0]            list_head;
  logic [GROUPS-1:0][7:0]            list_count;
  logic [GROUPS-1:0][8:0]            free_count;
  logic [GROUPS-1:0]                 pop_return;

  // ---------------------------------------------------------------- holders
  logic [HOLDERS-1:0]      holder_spare;
  logic [HOLDERS-1:0][9:0] holder_spare_cell;
  logic [HOLDERS-1:0]      holder_reserve;
  logic [HOLDERS-1:0][9:0] holder_reserve_cell;
  logic [HOLDERS-1:0]      holder_taken;
  logic [HOLDERS-1:0]      take_now;

  always_comb begin
    for (int h = 0; h < HOLDERS; h++) begin
      spare_valid[h/2][h%2] = holder_spare[h];
      spare_cell[h/2][h%2]  = holder_spare_cell[h];
      take_now[h]           = spare_take[h/2][h%2] & ~buf_phase;
    end
  end

  // ---------------------------------------------------------------- group choice
  logic [GROUPS-1:0] ready;
  logic [GROUPS-1:0] best;
  logic [GROUPS-1:0] pick_group;
  logic [1:0]        group_ptr;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      ready[g] = (cache_count[g] != 4'd0) | ~counter[g][8];
    end
    for (int g = 0; g < GROUPS; g++) begin
      best[g] = ready[g];
      for (int h = 0; h < GROUPS; h++) begin
        if ((h != g) && ready[h] && (free_count[h] > free_count[g])) begin
          best[g] = 1'b0;
        end
      end
    end
  end

  // equal groups are taken in turn from group_ptr on
  always_comb begin
    pick_group = '0;
    for (int i = GROUPS - 1; i >= 0; i--) begin
      for (int g = 0; g < GROUPS; g++) begin
        if ((g == (int'(group_ptr) + i) % GROUPS) && best[g]) begin
          pick_group = '0;
          pick_group[g] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- holder choice
  // A holder whose spare is gone or taken goes first, since its port
  // may need a cell within two port cycles.
  logic [HOLDERS-1:0] need;
  logic [HOLDERS-1:0] urgent;
  logic [HOLDERS-1:0] holder_grant;
  logic               alloc;

  always_comb begin
    for (int h = 0; h < HOLDERS; h++) begin
      need[h]   = ~holder_reserve[h];
      urgent[h] = need[h] & (~holder_spare[h] | holder_taken[h]);
    end
  end

  oxb_qm_arbiter #(.WIDTH(HOLDERS)) u_holder_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request ((urgent != '0) ? urgent : need),
    .advance (alloc),
    .grant   (holder_grant)
  );

  assign alloc = (pick_group != '0) & (need != '0);

  // ---------------------------------------------------------------- allocated cell
  logic [1:0]        alloc_group;
  logic              alloc_cached;
  logic [9:0]        alloc_cell;
  logic [GROUPS-1:0] alloc_take;

  always_comb begin
    alloc_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (pick_group[g]) begin
        alloc_group = 2'(g);
      end
    end
  end

  assign alloc_cached = cache_count[alloc_group] != 4'd0;
  assign alloc_cell   = alloc_cached ? {alloc_group, cache[alloc_group][cache_count[alloc_group] - 4'd1]}
                                     : {alloc_group, counter[alloc_group][7:0]};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      alloc_take[g] = alloc & pick_group[g] & alloc_cached;
    end
  end

  // ---------------------------------------------------------------- free port
  // A freed cell waits at the head of this two-entry queue until its
  // group takes it into the cache or onto the list. It also waits while
  // an enqueue link write to it is pending, so that the write cannot land
  // in a free cell. A free is accepted whenever the second entry is empty,
  // which keeps the cache and link outcome off the freers' paths.
  logic              freeing_valid;
  logic [9:0]        freeing_cell;
  logic              waiting_valid;
  logic [9:0]        waiting_cell;
  logic [1:0]        freeing_group;
  logic              freeing_blocked;
  logic              to_cache;
  logic              to_list;
  logic              freeing_done;
  logic              head_free;
  logic              accepted;
  logic [9:0]        accepted_cell;
  logic [FREERS-1:0] freer_grant;

  assign freeing_group   = freeing_cell[9:8];
  assign freeing_blocked = (enq_pending_valid[0] & (enq_pending_cell[0] == freeing_cell))
                         | (enq_pending_valid[1] & (enq_pending_cell[1] == freeing_cell));

  assign to_cache     = freeing_valid & ~freeing_blocked & (cache_count[freeing_group] != 4'(CACHE))
                      & ~pop_return[freeing_group];
  assign to_list      = freeing_valid & ~freeing_blocked & (cache_count[freeing_group] == 4'(CACHE));
  assign freeing_done = to_cache | (to_list & list_write_grant[freeing_group]);
  assign head_free    = ~freeing_valid | freeing_done;

  oxb_qm_arbiter #(.WIDTH(FREERS)) u_freer_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (free_req),
    .advance (~waiting_valid),
    .grant   (freer_grant)
  );

  assign free_ack = waiting_valid ? '0 : freer_grant;
  assign accepted = ~waiting_valid & (free_req != '0);

  always_comb begin
    accepted_cell = '0;
    for (int i = 0; i < FREERS; i++) begin
      accepted_cell |= freer_grant[i] ? free_cell[i] : 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      freeing_valid <= 1'b0;
      waiting_valid <= 1'b0;
    end else if (head_free) begin
      freeing_valid <= waiting_valid | accepted;
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= waiting_valid | accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      freeing_cell <= waiting_valid ? waiting_cell : accepted_cell;
    end else if (accepted) begin
      waiting_cell <= accepted_cell;
    end
  end

  // ---------------------------------------------------------------- list requests
  // Pops start only below POP_BELOW cached cells, so a pop never meets a
  // full cache and a free never has to go to the list while a pop is in
  // flight. In the return cycle of a pop the next head is taken straight
  // from the link memory, so that pops can follow in every cycle when one
  // group holds all free cells.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      list_write_req[g]  = to_list & (freeing_group == 2'(g));
      list_write_addr[g] = freeing_cell[7:0];
      list_write_next[g] = {2'(g), list_head[g]};
      pop_req[g]         = counter[g][8] & (list_count[g] > 8'(pop_return[g]))
                         & (cache_count[g] + 4'(pop_return[g]) < 4'(POP_BELOW));
      pop_addr[g]        = pop_return[g] ? link_rdata[g][7:0] : list_head[g];
    end
  end

  // ---------------------------------------------------------------- group update
  always_ff @(posedge clk) begin
    if (rst) begin
      cache_count <= '0;
      list_count  <= '0;
      list_head   <= '0;
      pop_return  <= '0;
      group_ptr   <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        counter[g]    <= reset_counter(g);
        free_count[g] <= 9'(CELLS_PER_GROUP) - reset_counter(g);
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic push;
        logic list_push;

        push      = (to_cache & (freeing_group == 2'(g))) | pop_return[g];
        list_push = to_list & list_write_grant[g] & (freeing_group == 2'(g));

        if (alloc & pick_group[g] & ~alloc_cached) begin
          counter[g] <= counter[g] + 9'd1;
        end
        cache_count[g] <= cache_count[g] - 4'(alloc_take[g]) + 4'(push);
        free_count[g]  <= free_count[g] - 9'(alloc & pick_group[g]) + 9'(freeing_done & (freeing_group == 2'(g)));
        pop_return[g]  <= pop_req[g] & pop_grant[g];

        if (pop_return[g]) begin
          list_head[g]  <= link_rdata[g][7:0];
          list_count[g] <= list_count[g] - 8'd1;
        end else if (list_push) begin
          list_head[g]  <= freeing_cell[7:0];
          list_count[g] <= list_count[g] + 8'd1;
        end
      end

      if (alloc) begin
        group_ptr <= (alloc_group == 2'(GROUPS - 1)) ? 2'd0 : alloc_group + 2'd1;
      end
    end
  end

  // A push lands on the place of a cell taken in the same cycle.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] slot;

      slot = 3'(cache_count[g] - 4'(alloc_take[g]));
      if (to_cache & (freeing_group == 2'(g))) begin
        cache[g][slot] <= freeing_cell[7:0];
      end else if (pop_return[g]) begin
        cache[g][slot] <= list_head[g];
      end
    end
  end

  // ---------------------------------------------------------------- holder update
  // The spare shown to the ingress changes only at the end of a buf_phase
  // 1 cycle, so it is stable over the port period. A taken spare is
  // replaced by the reserve, or by a cell allocated in that very cycle.
  logic [HOLDERS-1:0] move;

  always_comb begin
    for (int h = 0; h < HOLDERS; h++) begin
      move[h] = buf_phase & (holder_taken[h] | ~holder_spare[h]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holder_spare   <= '1;
      holder_reserve <= '0;
      holder_taken   <= '0;
    end else begin
      for (int h = 0; h < HOLDERS; h++) begin
        if (buf_phase) begin
          holder_taken[h] <= 1'b0;
        end else if (take_now[h]) begin
          holder_taken[h] <= 1'b1;
        end

        if (move[h]) begin
          holder_spare[h]   <= holder_reserve[h] | (alloc & holder_grant[h]);
          holder_reserve[h] <= 1'b0;
        end else if (alloc & holder_grant[h]) begin
          holder_reserve[h] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HOLDERS; h++) begin
      if (rst) begin
        holder_spare_cell[h] <= reset_cell(h);
      end else if (move[h]) begin
        holder_spare_cell[h] <= holder_reserve[h] ? holder_reserve_cell[h] : alloc_cell;
      end
      if (alloc & holder_grant[h] & ~move[h]) begin
        holder_reserve_cell[h] <= alloc_cell;
      end
    end
  end

  // ---------------------------------------------------------------- status
  logic [4:0] takes;

  always_comb begin
    takes = '0;
    for (int h = 0; h < HOLDERS; h++) begin
      takes = takes + 5'(take_now[h]);
    end
  end

  // BUFFER_FULL follows the ingress discards for want of a cell. Each is
  // held for a port period and is taken in its first clk_buf cycle only,
  // as the takes are.
  logic full_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_cells         <= 10'(CELLS);
      full_event         <= 1'b0;
      buffer_full_toggle <= 1'b0;
    end else begin
      free_cells         <= free_cells + 10'(freeing_done) - 10'(takes);
      full_event         <= (full_discard != '0) & ~buf_phase;
      buffer_full_toggle <= buffer_full_toggle ^ full_event;
    end
  end

  // ---------------------------------------------------------------- checks
  for (genvar h = 0; h < HOLDERS; h++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst) !(take_now[h] && !holder_spare[h]));
  end

endmodule
