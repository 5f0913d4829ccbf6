// ============================================================================
// oxb_queue_manager.sv : cell allocation, pairing, queues and read scheduling
// ============================================================================

module oxb_queue_manager
  import oxb_pkg::*;
#(
  parameter int QUEUES_PER_PORT = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_pre,
  input  logic                        scan_en,
  input  logic                        buf_phase,

  // ---------------------------------------------------------------- spare cells
  output logic [PORTS-1:0][1:0]       spare_valid,
  output logic [PORTS-1:0][1:0][9:0]  spare_cell,
  input  logic [PORTS-1:0][1:0]       spare_take,
  output logic [PORTS-1:0][1:0]       place_ok,

  // ---------------------------------------------------------------- ingress links and reports
  input  logic [PORTS-1:0]            link_valid,
  input  logic [PORTS-1:0][9:0]       link_cell,
  input  logic [PORTS-1:0][9:0]       link_next,
  input  logic [PORTS-1:0]            done_valid,
  input  logic [PORTS-1:0]            done_express,
  input  logic [PORTS-1:0][15:0]      done_seq,
  input  logic [PORTS-1:0][9:0]       done_head,
  input  logic [PORTS-1:0][11:0]      done_length,
  input  logic [PORTS-1:0][5:0]       done_cells,
  input  logic [PORTS-1:0]            done_error,
  input  logic [PORTS-1:0]            skip_valid,
  input  logic [PORTS-1:0][15:0]      skip_seq,
  input  logic [PORTS-1:0]            full_discard,

  // ---------------------------------------------------------------- descriptors
  input  logic [15:0]                 desc_valid,
  input  logic [15:0][39:0]           desc_data,
  output logic [15:0]                 desc_pop,

  // ---------------------------------------------------------------- bank reads
  output logic [1:0]                  read_valid,
  output logic [1:0][3:0]             read_bank,
  output logic [1:0][7:0]             read_addr,
  output logic [1:0][2:0]             read_tag,
  input  logic [1:0]                  read_grant,

  // ---------------------------------------------------------------- queue status and slots
  output logic [63:0]                 queue_nonempty,
  output logic [63:0][11:0]           queue_head_length,
  output logic [63:0]                 queue_staged,
  input  logic [PORTS-1:0][1:0]       sel_valid,
  input  logic [PORTS-1:0][1:0][2:0]  sel_queue,
  output logic [PORTS-1:0][1:0]       slot_valid,
  output logic [PORTS-1:0][1:0][2:0]  slot_queue,
  output logic [PORTS-1:0][1:0][11:0] slot_length,
  output logic [PORTS-1:0][1:0]       slot_epoch,
  output logic [PORTS-1:0][1:0]       slot_rewind,
  output logic [PORTS-1:0][1:0][2:0]  slot_base,
  input  logic [PORTS-1:0][1:0]       start_toggle,
  input  logic [PORTS-1:0][1:0]       discard_toggle,
  input  logic [PORTS-1:0][1:0][2:0]  consumed,

  // ---------------------------------------------------------------- counters and events
  output logic [31:0]                 desc_drops,
  output logic [31:0]                 desc_missing,
  output logic [31:0]                 desc_stale,
  output logic [31:0]                 length_mismatch,
  output logic [PORTS-1:0][31:0]      late_drops,
  output logic [9:0]                  free_cells,
  output logic                        buffer_full_toggle,
  output logic                        desc_error_toggle
);

  localparam int SLOTS  = 2 * PORTS;
  localparam int FREERS = SLOTS + 1;

  // ---------------------------------------------------------------- internal signals
  logic [GROUPS-1:0]        mem_enable;
  logic [GROUPS-1:0]        mem_write;
  logic [GROUPS-1:0][7:0]   mem_addr;
  logic [GROUPS-1:0][31:0]  mem_wdata;
  logic [GROUPS-1:0][31:0]  link_rdata;

  logic [PORTS-1:0]         link_idle;
  logic [GROUPS-1:0]        sched_read;
  logic [GROUPS-1:0][7:0]   sched_addr;
  logic [GROUPS-1:0]        list_write_req;
  logic [GROUPS-1:0][7:0]   list_write_addr;
  logic [GROUPS-1:0][9:0]   list_write_next;
  logic [GROUPS-1:0]        list_write_grant;
  logic [GROUPS-1:0]        pop_req;
  logic [GROUPS-1:0][7:0]   pop_addr;
  logic [GROUPS-1:0]        pop_grant;

  logic                     link_push;
  logic [9:0]               link_push_cell;
  logic [9:0]               link_push_next;
  logic [11:0]              link_push_length;
  logic [1:0]               enq_pending_valid;
  logic [1:0][9:0]          enq_pending_cell;

  logic                     enq_valid;
  logic [5:0]               enq_queue;
  logic [9:0]               enq_head;
  logic [9:0]               enq_last;
  logic [11:0]              enq_length;
  logic                     enq_ack;

  logic                     walk_start;
  logic [9:0]               walk_head;
  logic [5:0]               walk_cells;
  logic                     walk_idle;
  logic                     walk_read;
  logic [9:0]               walk_cell;
  logic                     walk_grant;

  logic [FREERS-1:0]        free_req;
  logic [FREERS-1:0][9:0]   free_cell;
  logic [FREERS-1:0]        free_ack;

  logic [SLOTS-1:0]         op_req;
  logic [SLOTS-1:0]         op_deq;
  logic [SLOTS-1:0][2:0]    op_queue;
  logic [SLOTS-1:0]         op_ack;
  logic                     result_valid;
  logic [3:0]               result_slot;
  logic                     result_ok;
  logic [9:0]               result_head;
  logic [11:0]              result_length;
  logic [SLOTS-1:0][9:0]    next_cell;
  logic [SLOTS-1:0][11:0]   next_length;
  logic [SLOTS-1:0]         drain_clear;

  logic [PORTS-1:0][1:0]    spare_ready;

  logic                     table_read;
  logic [5:0]               table_raddr;
  logic [63:0]              table_rdata;
  logic                     table_write;
  logic [5:0]               table_waddr;
  logic [63:0]              table_wdata;

  // ---------------------------------------------------------------- link memories
  for (genvar g = 0; g < GROUPS; g++) begin : gen_link
    oxb_sram_256x32 u_link (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (mem_enable[g]),
      .write   (mem_write[g]),
      .addr    (mem_addr[g]),
      .wdata   (mem_wdata[g]),
      .rdata   (link_rdata[g])
    );
  end

  // ---------------------------------------------------------------- queue table
  oxb_regfile_64x64 u_queue_table (
    .scan_en (scan_en),
    .rclk    (clk),
    .ren     (table_read),
    .raddr   (table_raddr),
    .rdata   (table_rdata),
    .wclk    (clk),
    .wen     (table_write),
    .waddr   (table_waddr),
    .wdata   (table_wdata)
  );

  // ---------------------------------------------------------------- allocator
  oxb_qm_allocator #(.FREERS(FREERS)) u_allocator (
    .clk                (clk),
    .rst                (rst),
    .buf_phase          (buf_phase),
    .spare_valid        (spare_ready),
    .spare_cell         (spare_cell),
    .spare_take         (spare_take),
    .full_discard       (full_discard),
    .free_req           (free_req),
    .free_cell          (free_cell),
    .free_ack           (free_ack),
    .enq_pending_valid  (enq_pending_valid),
    .enq_pending_cell   (enq_pending_cell),
    .list_write_req     (list_write_req),
    .list_write_addr    (list_write_addr),
    .list_write_next    (list_write_next),
    .list_write_grant   (list_write_grant),
    .pop_req            (pop_req),
    .pop_addr           (pop_addr),
    .pop_grant          (pop_grant),
    .link_rdata         (link_rdata),
    .free_cells         (free_cells),
    .buffer_full_toggle (buffer_full_toggle)
  );

  // ---------------------------------------------------------------- link memory access
  oxb_qm_link_arbiter u_link_arbiter (
    .clk               (clk),
    .rst               (rst),
    .rst_pre           (rst_pre),
    .buf_phase         (buf_phase),
    .link_valid        (link_valid),
    .link_cell         (link_cell),
    .link_next         (link_next),
    .link_idle         (link_idle),
    .sched_read        (sched_read),
    .sched_addr        (sched_addr),
    .enq_push          (link_push),
    .enq_push_cell     (link_push_cell),
    .enq_push_next     (link_push_next),
    .enq_push_length   (link_push_length),
    .enq_pending_valid (enq_pending_valid),
    .enq_pending_cell  (enq_pending_cell),
    .list_write_req    (list_write_req),
    .list_write_addr   (list_write_addr),
    .list_write_next   (list_write_next),
    .list_write_grant  (list_write_grant),
    .walk_read         (walk_read),
    .walk_cell         (walk_cell),
    .walk_grant        (walk_grant),
    .pop_req           (pop_req),
    .pop_addr          (pop_addr),
    .pop_grant         (pop_grant),
    .mem_enable        (mem_enable),
    .mem_write         (mem_write),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata)
  );

  // ---------------------------------------------------------------- pairing
  oxb_qm_pairing #(.QUEUES_PER_PORT(QUEUES_PER_PORT)) u_pairing (
    .clk               (clk),
    .rst               (rst),
    .buf_phase         (buf_phase),
    .done_valid        (done_valid),
    .done_express      (done_express),
    .done_seq          (done_seq),
    .done_head         (done_head),
    .done_length       (done_length),
    .done_cells        (done_cells),
    .done_error        (done_error),
    .skip_valid        (skip_valid),
    .skip_seq          (skip_seq),
    .spare_take        (spare_take),
    .spare_cell        (spare_cell),
    .link_idle         (link_idle),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_pop          (desc_pop),
    .enq_valid         (enq_valid),
    .enq_queue         (enq_queue),
    .enq_head          (enq_head),
    .enq_last          (enq_last),
    .enq_length        (enq_length),
    .enq_ack           (enq_ack),
    .walk_start        (walk_start),
    .walk_head         (walk_head),
    .walk_cells        (walk_cells),
    .walk_idle         (walk_idle),
    .desc_drops        (desc_drops),
    .desc_missing      (desc_missing),
    .desc_stale        (desc_stale),
    .length_mismatch   (length_mismatch),
    .late_drops        (late_drops),
    .desc_error_toggle (desc_error_toggle),
    .place_ok          (place_ok)
  );

  // A frame takes its first cell only where its report will find a place
  assign spare_valid = spare_ready & place_ok;

  oxb_qm_walker u_walker (
    .clk        (clk),
    .rst        (rst),
    .start      (walk_start),
    .head       (walk_head),
    .cells      (walk_cells),
    .idle       (walk_idle),
    .read_req   (walk_read),
    .read_cell  (walk_cell),
    .read_grant (walk_grant),
    .link_rdata (link_rdata),
    .free_req   (free_req[SLOTS]),
    .free_cell  (free_cell[SLOTS]),
    .free_ack   (free_ack[SLOTS])
  );

  // ---------------------------------------------------------------- queue table pipeline
  oxb_qm_table #(.QUEUES_PER_PORT(QUEUES_PER_PORT)) u_table (
    .clk               (clk),
    .rst               (rst),
    .rst_pre           (rst_pre),
    .buf_phase         (buf_phase),
    .enq_valid         (enq_valid),
    .enq_queue         (enq_queue),
    .enq_head          (enq_head),
    .enq_last          (enq_last),
    .enq_length        (enq_length),
    .enq_ack           (enq_ack),
    .enq_pending_valid (enq_pending_valid),
    .link_push         (link_push),
    .link_push_cell    (link_push_cell),
    .link_push_next    (link_push_next),
    .link_push_length  (link_push_length),
    .op_req            (op_req),
    .op_deq            (op_deq),
    .op_queue          (op_queue),
    .op_ack            (op_ack),
    .slot_next         (next_cell),
    .slot_next_length  (next_length),
    .drain_clear       (drain_clear),
    .drain_queue       (slot_queue),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_ok         (result_ok),
    .result_head       (result_head),
    .result_length     (result_length),
    .table_read        (table_read),
    .table_raddr       (table_raddr),
    .table_rdata       (table_rdata),
    .table_write       (table_write),
    .table_waddr       (table_waddr),
    .table_wdata       (table_wdata),
    .queue_nonempty    (queue_nonempty),
    .queue_head_length (queue_head_length),
    .queue_staged      (queue_staged)
  );

  // ---------------------------------------------------------------- read scheduler
  oxb_qm_read_scheduler u_read_scheduler (
    .clk               (clk),
    .rst               (rst),
    .buf_phase         (buf_phase),
    .sel_valid         (sel_valid),
    .sel_queue         (sel_queue),
    .start_toggle      (start_toggle),
    .discard_toggle    (discard_toggle),
    .consumed          (consumed),
    .slot_valid        (slot_valid),
    .slot_queue        (slot_queue),
    .slot_length       (slot_length),
    .slot_epoch        (slot_epoch),
    .slot_rewind       (slot_rewind),
    .slot_base         (slot_base),
    .op_req            (op_req),
    .op_deq            (op_deq),
    .op_queue          (op_queue),
    .op_ack            (op_ack),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_ok         (result_ok),
    .result_head       (result_head),
    .result_length     (result_length),
    .next_cell         (next_cell),
    .next_length       (next_length),
    .drain_clear       (drain_clear),
    .forward_valid     (link_push),
    .forward_cell      (link_push_cell),
    .forward_next      (link_push_next),
    .forward_length    (link_push_length),
    .enq_pending_valid (enq_pending_valid),
    .enq_pending_cell  (enq_pending_cell),
    .link_read         (sched_read),
    .link_addr         (sched_addr),
    .link_rdata        (link_rdata),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_addr         (read_addr),
    .read_tag          (read_tag),
    .read_grant        (read_grant),
    .free_req          (free_req[SLOTS-1:0]),
    .free_cell         (free_cell[SLOTS-1:0]),
    .free_ack          (free_ack[SLOTS-1:0])
  );

endmodule
