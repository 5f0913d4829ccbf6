// ============================================================================
// oxb_qm_table.sv : queue table pipeline and queue status
// ============================================================================

module oxb_qm_table
  import oxb_pkg::*;
#(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_pre,
  input  logic                   buf_phase,

  // ---------------------------------------------------------------- enqueue
  input  logic                   enq_valid,
  input  logic [5:0]             enq_queue,
  input  logic [9:0]             enq_head,
  input  logic [9:0]             enq_last,
  input  logic [11:0]            enq_length,
  output logic                   enq_ack,
  input  logic [1:0]             enq_pending_valid,

  // ---------------------------------------------------------------- tail link write
  output logic                   link_push,
  output logic [9:0]             link_push_cell,
  output logic [9:0]             link_push_next,
  output logic [11:0]            link_push_length,

  // ---------------------------------------------------------------- slot operations
  input  logic [15:0]            op_req,
  input  logic [15:0]            op_deq,
  input  logic [15:0][2:0]       op_queue,
  output logic [15:0]            op_ack,
  input  logic [15:0][9:0]       slot_next,
  input  logic [15:0][11:0]      slot_next_length,
  input  logic [15:0]            drain_clear,
  input  logic [15:0][2:0]       drain_queue,

  // ---------------------------------------------------------------- results
  output logic                   result_valid,
  output logic [3:0]             result_slot,
  output logic                   result_ok,
  output logic [9:0]             result_head,
  output logic [11:0]            result_length,

  // ---------------------------------------------------------------- queue table
  output logic                   table_read,
  output logic [5:0]             table_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits [63:42] of an entry are always 0
  input  logic [63:0]            table_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   table_write,
  output logic [5:0]             table_waddr,
  output logic [63:0]            table_wdata,

  // ---------------------------------------------------------------- queue status
  output logic [63:0]            queue_nonempty,
  output logic [63:0][11:0]      queue_head_length,
  output logic [63:0]            queue_staged
);

  typedef enum logic [1:0] {
    OP_ENQUEUE,
    OP_FETCH,
    OP_DEQUEUE
  } op_kind_t;

  localparam int SOURCES = 17;

  // ---------------------------------------------------------------- issue
  // One operation enters stage A per cycle. A fetch enters only at a port
  // edge, so its result is written into the slot at the next port edge.
  // At most two enqueue link writes are pending or on their way.
  logic                 a_valid;
  op_kind_t             a_kind;
  logic [5:0]           a_queue;
  logic [3:0]           a_slot;
  logic [9:0]           a_head;
  logic [9:0]           a_last;
  logic [11:0]          a_length;
  logic                 b_valid;
  op_kind_t             b_kind;
  logic [5:0]           b_queue;
  logic [3:0]           b_slot;
  logic [9:0]           b_head;
  logic [9:0]           b_last;
  logic [11:0]          b_length;

  logic [1:0]           enq_in_flight;
  logic                 enq_allowed;
  logic [SOURCES-1:0]   request;
  logic [SOURCES-1:0]   grant;

  assign enq_in_flight = 2'(enq_pending_valid[0]) + 2'(enq_pending_valid[1])
                       + 2'(a_valid & (a_kind == OP_ENQUEUE)) + 2'(b_valid & (b_kind == OP_ENQUEUE));
  assign enq_allowed   = enq_valid & (enq_in_flight < 2'd2);

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      request[s] = op_req[s] & (op_deq[s] | buf_phase);
    end
    request[16] = enq_allowed;
  end

  // An enqueue goes first in cycles with buf_phase 0, and the slots go
  // first in cycles with buf_phase 1, the only ones in which a fetch can
  // be granted. Slots take their turn from the one above the last slot
  // granted in such a cycle. oxb_qm_arbiter is not used, because its
  // search starts below the last winner and starves the upper slots.
  function automatic logic [15:0] above_lowest(input logic [15:0] bits);
    logic [15:0] spread;

    spread = bits << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  logic [15:0] slot_after;
  logic [15:0] slot_search;
  logic [15:0] slot_grant;
  logic        enq_first;

  assign slot_search = ((request[15:0] & slot_after) != '0) ? request[15:0] & slot_after : request[15:0];
  assign slot_grant  = slot_search & ~above_lowest(slot_search);
  assign enq_first   = request[16] & (~buf_phase | (request[15:0] == '0));
  assign grant       = enq_first ? {1'b1, 16'd0} : {1'b0, slot_grant};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_after <= '1;
    end else if (buf_phase & (request[15:0] != '0)) begin
      slot_after <= above_lowest(slot_grant);
    end
  end

  assign op_ack  = grant[15:0];
  assign enq_ack = grant[16];

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= grant != '0;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_kind   <= OP_ENQUEUE;
    a_queue  <= enq_queue;
    a_slot   <= '0;
    a_head   <= enq_head;
    a_last   <= enq_last;
    a_length <= enq_length;
    for (int s = 0; s < 16; s++) begin
      if (grant[s]) begin
        a_kind  <= op_deq[s] ? OP_DEQUEUE : OP_FETCH;
        a_queue <= {3'(s / 2), op_queue[s]};
        a_slot  <= 4'(s);
      end
    end

    b_kind   <= a_kind;
    b_queue  <= a_queue;
    b_slot   <= a_slot;
    b_head   <= a_head;
    b_last   <= a_last;
    b_length <= a_length;
  end

  assign table_read  = a_valid;
  assign table_raddr = a_queue;

  // ---------------------------------------------------------------- execute
  // The table read of stage B missed the write of the operation ahead of
  // it, which is taken from the last write instead.
  logic        last_valid;
  logic [5:0]  last_queue;
  logic [41:0] last_data;
  logic [41:0] entry;
  logic [9:0]  entry_head;
  logic [11:0] entry_length;
  logic [9:0]  entry_tail;
  logic [9:0]  entry_count;
  logic [9:0]  count_less;
  logic        b_nonempty;
  logic        b_staged;
  logic        b_enqueue;
  logic        b_fetch;
  logic        b_dequeue;
  logic        fetch_ok;
  logic        write_now;
  logic [41:0] write_data;

  assign entry        = (last_valid & (last_queue == b_queue)) ? last_data : table_rdata[41:0];
  assign entry_head   = entry[9:0];
  assign entry_length = entry[21:10];
  assign entry_tail   = entry[31:22];
  assign entry_count  = entry[41:32];
  assign count_less   = entry_count - 10'd1;

  assign b_nonempty = queue_nonempty[b_queue];
  assign b_staged   = queue_staged[b_queue];
  assign b_enqueue  = b_valid & (b_kind == OP_ENQUEUE);
  assign b_fetch    = b_valid & (b_kind == OP_FETCH);
  assign b_dequeue  = b_valid & (b_kind == OP_DEQUEUE);
  assign fetch_ok   = b_nonempty & ~b_staged;
  assign write_now  = b_enqueue | b_dequeue;

  always_comb begin
    if (b_enqueue & ~b_nonempty) begin
      write_data = {10'd1, b_last, b_length, b_head};
    end else if (b_enqueue) begin
      write_data = {entry_count + 10'd1, b_last, entry_length, entry_head};
    end else if (count_less == 10'd0) begin
      write_data = '0;
    end else begin
      write_data = {count_less, entry_tail, slot_next_length[b_slot], slot_next[b_slot]};
    end
  end

  assign table_write = write_now & ~rst_pre;
  assign table_waddr = b_queue;
  assign table_wdata = {22'd0, write_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    last_queue <= b_queue;
    last_data  <= write_data;
  end

  // An enqueue on a non-empty queue links the old tail frame to the new
  // frame. The same values go to the slots, whose copy of that link entry
  // may have been read before the write.
  assign link_push        = b_enqueue & b_nonempty;
  assign link_push_cell   = entry_tail;
  assign link_push_next   = b_head;
  assign link_push_length = b_length;

  assign result_valid  = b_fetch | b_dequeue;
  assign result_slot   = b_slot;
  assign result_ok     = b_fetch & fetch_ok;
  assign result_head   = entry_head;
  assign result_length = entry_length;

  // ---------------------------------------------------------------- queue status
  // Only queues below QUEUES_PER_PORT have registers. The status bits of
  // the others are 0.
  logic [PORTS-1:0][QUEUES_PER_PORT-1:0]       status_nonempty;
  logic [PORTS-1:0][QUEUES_PER_PORT-1:0][11:0] status_length;
  logic [PORTS-1:0][QUEUES_PER_PORT-1:0]       status_staged;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_nonempty <= '0;
      status_length   <= '0;
      status_staged   <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int q = 0; q < QUEUES_PER_PORT; q++) begin
          logic here;
          logic cleared;

          here    = b_queue == 6'(8 * p + q);
          cleared = 1'b0;
          for (int c = 0; c < 2; c++) begin
            cleared = cleared | (drain_clear[2*p+c] & (drain_queue[2*p+c] == 3'(q)));
          end

          if (here & b_enqueue & ~b_nonempty) begin
            status_nonempty[p][q] <= 1'b1;
            status_length[p][q]   <= b_length;
          end else if (here & b_dequeue & (count_less == 10'd0)) begin
            status_nonempty[p][q] <= 1'b0;
          end else if (here & b_dequeue) begin
            status_length[p][q]   <= slot_next_length[b_slot];
          end

          if (here & b_fetch & fetch_ok) begin
            status_staged[p][q] <= 1'b1;
          end else if ((here & b_dequeue) | cleared) begin
            status_staged[p][q] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    queue_nonempty    = '0;
    queue_head_length = '0;
    queue_staged      = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        queue_nonempty[8*p+q]    = status_nonempty[p][q];
        queue_head_length[8*p+q] = status_length[p][q];
        queue_staged[8*p+q]      = status_staged[p][q];
      end
    end
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (rst) !(b_dequeue && !b_nonempty));
  assert property (@(posedge clk) disable iff (rst) !(b_fetch && !buf_phase));

endmodule
