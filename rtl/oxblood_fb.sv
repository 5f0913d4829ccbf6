// ============================================================================
// oxblood_fb.sv : TSN frame buffer with frame preemption, top level
// ============================================================================

module oxblood_fb
  import oxb_pkg::*;
#(
  parameter int QUEUES_PER_PORT = 4
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         phase_sync,
  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         clk_scan,

  // ---------------------------------------------------------------- MAC receive
  input  logic [7:0]   mac_rx_valid,
  input  logic [255:0] mac_rx_data,
  input  logic [7:0]   mac_rx_start,
  input  logic [7:0]   mac_rx_cont,
  input  logic [15:0]  mac_rx_frag,
  input  logic [7:0]   mac_rx_end,
  input  logic [7:0]   mac_rx_final,
  input  logic [15:0]  mac_rx_bytes,
  input  logic [7:0]   mac_rx_express,
  input  logic [7:0]   mac_rx_error,

  // ---------------------------------------------------------------- MAC transmit
  output logic [7:0]   mac_tx_valid,
  input  logic [7:0]   mac_tx_ready,
  output logic [255:0] mac_tx_data,
  output logic [7:0]   mac_tx_start,
  output logic [7:0]   mac_tx_cont,
  output logic [15:0]  mac_tx_frag,
  output logic [7:0]   mac_tx_end,
  output logic [7:0]   mac_tx_final,
  output logic [15:0]  mac_tx_bytes,
  output logic [7:0]   mac_tx_express,

  // ---------------------------------------------------------------- forwarding link
  input  logic         fwd_valid,
  output logic         fwd_ready,
  input  logic [39:0]  fwd_desc,
  output logic         fwd_reset,

  // ---------------------------------------------------------------- 802.1AS time
  input  logic [63:0]  time_ns,

  // ---------------------------------------------------------------- management
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // ---------------------------------------------------------------- test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------- clocks and resets
  logic       clk_core_g;
  logic       clk_buf_g;
  logic       clk_port_g;
  logic       clk_apb_g;
  logic       rst_core;
  logic       rst_buf;
  logic       rst_port;
  logic       rst_port_pre;
  logic       rst_apb;
  logic       rst_cold;
  logic [1:0] core_phase;
  logic       buf_phase;
  logic       phase_error;
  logic       apb_reset_seen;

  oxb_clock_reset u_clock_reset (
    .clk_core     (clk_core),
    .clk_apb      (clk_apb),
    .clk_scan     (clk_scan),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .rst_core_n   (rst_core_n),
    .rst_apb_n    (rst_apb_n),
    .phase_sync   (phase_sync),
    .clk_core_g   (clk_core_g),
    .clk_buf_g    (clk_buf_g),
    .clk_port_g   (clk_port_g),
    .clk_apb_g    (clk_apb_g),
    .rst_core     (rst_core),
    .rst_buf      (rst_buf),
    .rst_port     (rst_port),
    .rst_port_pre (rst_port_pre),
    .fwd_reset    (fwd_reset),
    .rst_apb      (rst_apb),
    .core_phase   (core_phase),
    .buf_phase    (buf_phase),
    .phase_error  (phase_error)
  );

  // Retained gate-list state is reset only while both resets are asserted
  oxb_sync #(.WIDTH(1), .RESET(0)) u_cold_sync (
    .clk (clk_port_g),
    .rst (1'b0),
    .d   (rst_apb),
    .q   (apb_reset_seen)
  );

  assign rst_cold = rst_port & apb_reset_seen;

  // ---------------------------------------------------------------- configuration
  logic [7:0]             cfg_rx_enable;
  logic [7:0]             cfg_tx_enable;
  logic [7:0][1:0]        cfg_frag_size;
  logic [7:0][7:0]        cfg_express_queues;
  logic [15:0]            cfg_hold_advance;
  logic [15:0]            cfg_release_advance;
  logic [7:0][63:0]       cfg_admin_base;
  logic [7:0][31:0]       cfg_admin_cycle;
  logic [7:0][6:0]        cfg_admin_length;

  // gate-list and gate-control access from APB
  logic [3:0]             gate_acc_valid;
  logic                   gate_acc_write;
  logic                   gate_acc_port;
  logic [9:0]             gate_acc_offset;
  logic [31:0]            gate_acc_wdata;
  logic [3:0]             gate_acc_done;
  logic [3:0][31:0]       gate_acc_rdata;

  // counters and events
  logic [7:0][31:0]       rx_frames;
  logic [7:0][31:0]       rx_discards;
  logic [7:0]             rx_discard_toggle;
  logic [7:0][31:0]       tx_frames;
  logic [7:0][31:0]       tx_preemptions;
  logic [31:0]            desc_drops;
  logic [31:0]            desc_missing;
  logic [31:0]            desc_stale;
  logic [31:0]            length_mismatch;
  logic [7:0][31:0]       late_drops;
  logic [9:0]             free_cells;
  logic                   buffer_full_toggle;
  logic                   desc_error_toggle;

  // ---------------------------------------------------------------- ingress to buffer
  logic [7:0]             word_valid;
  logic [7:0][9:0]        word_cell;
  logic [7:0][1:0]        word_index;
  logic [7:0][127:0]      word_data;

  logic [7:0][1:0]        spare_valid;
  logic [7:0][1:0][9:0]   spare_cell;
  logic [7:0][1:0]        spare_take;
  logic [7:0][1:0]        place_ok;

  logic [7:0]             link_valid;
  logic [7:0][9:0]        link_cell;
  logic [7:0][9:0]        link_next;

  logic [7:0]             done_valid;
  logic [7:0]             done_express;
  logic [7:0][15:0]       done_seq;
  logic [7:0][9:0]        done_head;
  logic [7:0][11:0]       done_length;
  logic [7:0][5:0]        done_cells;
  logic [7:0]             done_error;
  logic [7:0]             skip_valid;
  logic [7:0][15:0]       skip_seq;
  logic [7:0]             full_discard;

  // ---------------------------------------------------------------- descriptors
  logic [15:0]            desc_valid;
  logic [15:0][39:0]      desc_data;
  logic [15:0]            desc_pop;

  // ---------------------------------------------------------------- bank requests
  logic [1:0]             write_valid;
  logic [1:0][3:0]        write_bank;
  logic [1:0][7:0]        write_addr;
  logic [1:0][127:0]      write_data;
  logic                   write_urgent;
  logic [1:0]             write_grant;

  logic [1:0]             read_valid;
  logic [1:0][3:0]        read_bank;
  logic [1:0][7:0]        read_addr;
  logic [1:0][2:0]        read_tag;
  logic [1:0]             read_grant;

  logic [1:0][1:0]        land_valid;
  logic [1:0][1:0][2:0]   land_tag;
  logic [1:0][1:0][127:0] land_data;

  // ---------------------------------------------------------------- queue status and slots
  logic [63:0]            queue_nonempty;
  logic [63:0][11:0]      queue_head_length;
  logic [63:0]            queue_staged;

  logic [7:0][1:0]        sel_valid;
  logic [7:0][1:0][2:0]   sel_queue;
  logic [7:0][1:0]        eligible;
  logic [7:0][1:0]        slot_usable;
  logic [7:0][1:0][2:0]   landed;
  logic [7:0][1:0][3:0][127:0] staged_words;

  logic [7:0][1:0]        slot_valid;
  logic [7:0][1:0][2:0]   slot_queue;
  logic [7:0][1:0][11:0]  slot_length;
  logic [7:0][1:0]        slot_epoch;
  logic [7:0][1:0]        slot_rewind;
  logic [7:0][1:0][2:0]   slot_base;

  logic [7:0][1:0]        start_toggle;
  logic [7:0][1:0]        discard_toggle;
  logic [7:0][1:0][2:0]   consumed;

  // ---------------------------------------------------------------- next beats
  logic [7:0]             beat_valid;
  logic [7:0][31:0]       beat_data;
  logic [7:0]             beat_start;
  logic [7:0]             beat_cont;
  logic [7:0][1:0]        beat_frag;
  logic [7:0]             beat_end;
  logic [7:0]             beat_final;
  logic [7:0][1:0]        beat_bytes;
  logic [7:0]             beat_express;
  logic [7:0]             beat_loaded;
  logic [7:0]             beat_block;
  logic [7:0]             beat_held;

  // ---------------------------------------------------------------- gate states
  logic [7:0][7:0]        gate_open;
  logic [7:0][15:0]       gate_bytes_left;
  logic [7:0][7:0]        gate_next_open;
  logic [7:0][15:0]       gate_next_bytes;
  logic [7:0]             gate_hold;
  logic [7:0]             copy_busy;

  // ---------------------------------------------------------------- time
  logic [63:0]            time_now;
  logic                   time_step;
  logic [3:0]             time_step_amount;

  // ---------------------------------------------------------------- per-port units
  for (genvar p = 0; p < PORTS; p++) begin : gen_port

    oxb_ingress u_ingress (
      .clk          (clk_port_g),
      .rst          (rst_port),
      .rx_valid     (mac_rx_valid[p]),
      .rx_data      (mac_rx_data[32*p +: 32]),
      .rx_start     (mac_rx_start[p]),
      .rx_cont      (mac_rx_cont[p]),
      .rx_frag      (mac_rx_frag[2*p +: 2]),
      .rx_end       (mac_rx_end[p]),
      .rx_final     (mac_rx_final[p]),
      .rx_bytes     (mac_rx_bytes[2*p +: 2]),
      .rx_express   (mac_rx_express[p]),
      .rx_error     (mac_rx_error[p]),
      .rx_enable    (cfg_rx_enable[p]),
      .spare_valid  (spare_valid[p]),
      .spare_cell   (spare_cell[p]),
      .spare_take   (spare_take[p]),
      .place_ok     (place_ok[p]),
      .word_valid   (word_valid[p]),
      .word_cell    (word_cell[p]),
      .word_index   (word_index[p]),
      .word_data    (word_data[p]),
      .link_valid   (link_valid[p]),
      .link_cell    (link_cell[p]),
      .link_next    (link_next[p]),
      .done_valid   (done_valid[p]),
      .done_express (done_express[p]),
      .done_seq     (done_seq[p]),
      .done_head    (done_head[p]),
      .done_length  (done_length[p]),
      .done_cells   (done_cells[p]),
      .done_error   (done_error[p]),
      .skip_valid   (skip_valid[p]),
      .skip_seq     (skip_seq[p]),
      .rx_frames    (rx_frames[p]),
      .rx_discards  (rx_discards[p]),
      .discard_toggle (rx_discard_toggle[p]),
      .full_discard (full_discard[p])
    );

    oxb_staging #(.QUEUES_PER_PORT(QUEUES_PER_PORT)) u_staging (
      .clk               (clk_port_g),
      .rst               (rst_port),
      .rst_pre           (rst_port_pre),
      .port_local        (2'(p % 4)),
      .land_valid        (land_valid[p / 4]),
      .land_tag          (land_tag[p / 4]),
      .land_data         (land_data[p / 4]),
      .tx_enable         (cfg_tx_enable[p]),
      .express_queues    (cfg_express_queues[p]),
      .gate_open         (gate_open[p]),
      .gate_bytes_left   (gate_bytes_left[p]),
      .gate_next_open    (gate_next_open[p]),
      .gate_next_bytes   (gate_next_bytes[p]),
      .queue_nonempty    (queue_nonempty[8*p +: 8]),
      .queue_head_length (queue_head_length[8*p +: 8]),
      .queue_staged      (queue_staged[8*p +: 8]),
      .slot_valid        (slot_valid[p]),
      .slot_queue        (slot_queue[p]),
      .slot_rewind       (slot_rewind[p]),
      .slot_base         (slot_base[p]),
      .sel_valid         (sel_valid[p]),
      .sel_queue         (sel_queue[p]),
      .eligible          (eligible[p]),
      .slot_usable       (slot_usable[p]),
      .landed            (landed[p]),
      .staged_words      (staged_words[p]),
      .beat_valid        (beat_valid[p]),
      .beat_data         (beat_data[p]),
      .beat_start        (beat_start[p]),
      .beat_cont         (beat_cont[p]),
      .beat_frag         (beat_frag[p]),
      .beat_end          (beat_end[p]),
      .beat_final        (beat_final[p]),
      .beat_bytes        (beat_bytes[p]),
      .beat_express      (beat_express[p]),
      .beat_block        (beat_block[p]),
      .beat_loaded       (beat_loaded[p]),
      .beat_held         (beat_held[p]),
      .tx_ready          (mac_tx_ready[p]),
      .tx_valid          (mac_tx_valid[p]),
      .tx_data           (mac_tx_data[32*p +: 32]),
      .tx_start          (mac_tx_start[p]),
      .tx_cont           (mac_tx_cont[p]),
      .tx_frag           (mac_tx_frag[2*p +: 2]),
      .tx_end            (mac_tx_end[p]),
      .tx_final          (mac_tx_final[p]),
      .tx_bytes          (mac_tx_bytes[2*p +: 2]),
      .tx_express        (mac_tx_express[p])
    );

  end

  // ---------------------------------------------------------------- buffer
  oxb_write_xbar u_write_xbar (
    .clk          (clk_buf_g),
    .rst          (rst_buf),
    .buf_phase    (buf_phase),
    .word_valid   (word_valid),
    .word_cell    (word_cell),
    .word_index   (word_index),
    .word_data    (word_data),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_urgent (write_urgent),
    .write_grant  (write_grant)
  );

  oxb_cell_buffer u_cell_buffer (
    .clk          (clk_buf_g),
    .rst          (rst_buf),
    .rst_pre      (rst_port_pre),
    .scan_en      (scan_en),
    .buf_phase    (buf_phase),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_urgent (write_urgent),
    .write_grant  (write_grant),
    .read_valid   (read_valid),
    .read_bank    (read_bank),
    .read_addr    (read_addr),
    .read_tag     (read_tag),
    .read_grant   (read_grant),
    .land_valid   (land_valid),
    .land_tag     (land_tag),
    .land_data    (land_data)
  );

  oxb_queue_manager #(.QUEUES_PER_PORT(QUEUES_PER_PORT)) u_queue_manager (
    .clk                (clk_buf_g),
    .rst                (rst_buf),
    .rst_pre            (rst_port_pre),
    .scan_en            (scan_en),
    .buf_phase          (buf_phase),
    .spare_valid        (spare_valid),
    .spare_cell         (spare_cell),
    .spare_take         (spare_take),
    .place_ok           (place_ok),
    .link_valid         (link_valid),
    .link_cell          (link_cell),
    .link_next          (link_next),
    .done_valid         (done_valid),
    .done_express       (done_express),
    .done_seq           (done_seq),
    .done_head          (done_head),
    .done_length        (done_length),
    .done_cells         (done_cells),
    .done_error         (done_error),
    .skip_valid         (skip_valid),
    .skip_seq           (skip_seq),
    .full_discard       (full_discard),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_pop           (desc_pop),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_addr          (read_addr),
    .read_tag           (read_tag),
    .read_grant         (read_grant),
    .queue_nonempty     (queue_nonempty),
    .queue_head_length  (queue_head_length),
    .queue_staged       (queue_staged),
    .sel_valid          (sel_valid),
    .sel_queue          (sel_queue),
    .slot_valid         (slot_valid),
    .slot_queue         (slot_queue),
    .slot_length        (slot_length),
    .slot_epoch         (slot_epoch),
    .slot_rewind        (slot_rewind),
    .slot_base          (slot_base),
    .start_toggle       (start_toggle),
    .discard_toggle     (discard_toggle),
    .consumed           (consumed),
    .desc_drops         (desc_drops),
    .desc_missing       (desc_missing),
    .desc_stale         (desc_stale),
    .length_mismatch    (length_mismatch),
    .late_drops         (late_drops),
    .free_cells         (free_cells),
    .buffer_full_toggle (buffer_full_toggle),
    .desc_error_toggle  (desc_error_toggle)
  );

  // ---------------------------------------------------------------- egress merge
  for (genvar e = 0; e < MERGE_ENGINES; e++) begin : gen_merge
    oxb_egress_merge u_merge (
      .clk            (clk_core_g),
      .rst            (rst_core),
      .core_phase     (core_phase),
      .frag_size      (cfg_frag_size[4*e +: 4]),
      .tx_enable      (cfg_tx_enable[4*e +: 4]),
      .hold           (gate_hold[4*e +: 4]),
      .staged_words   (staged_words[4*e +: 4]),
      .landed         (landed[4*e +: 4]),
      .eligible       (eligible[4*e +: 4]),
      .slot_usable    (slot_usable[4*e +: 4]),
      .slot_valid     (slot_valid[4*e +: 4]),
      .slot_length    (slot_length[4*e +: 4]),
      .slot_epoch     (slot_epoch[4*e +: 4]),
      .start_toggle   (start_toggle[4*e +: 4]),
      .discard_toggle (discard_toggle[4*e +: 4]),
      .consumed       (consumed[4*e +: 4]),
      .beat_loaded    (beat_loaded[4*e +: 4]),
      .beat_held      (beat_held[4*e +: 4]),
      .beat_block     (beat_block[4*e +: 4]),
      .beat_valid     (beat_valid[4*e +: 4]),
      .beat_data      (beat_data[4*e +: 4]),
      .beat_start     (beat_start[4*e +: 4]),
      .beat_cont      (beat_cont[4*e +: 4]),
      .beat_frag      (beat_frag[4*e +: 4]),
      .beat_end       (beat_end[4*e +: 4]),
      .beat_final     (beat_final[4*e +: 4]),
      .beat_bytes     (beat_bytes[4*e +: 4]),
      .beat_express   (beat_express[4*e +: 4]),
      .tx_frames      (tx_frames[4*e +: 4]),
      .tx_preemptions (tx_preemptions[4*e +: 4])
    );
  end

  // ---------------------------------------------------------------- gate engines
  for (genvar k = 0; k < GATE_ENGINES; k++) begin : gen_gate
    oxb_gate_engine #(.QUEUES_PER_PORT(QUEUES_PER_PORT)) u_gate (
      .clk              (clk_port_g),
      .rst              (rst_port),
      .rst_pre          (rst_port_pre),
      .rst_cold         (rst_cold),
      .scan_en          (scan_en),
      .time_now         (time_now),
      .time_step        (time_step),
      .time_step_amount (time_step_amount),
      .admin_base       (cfg_admin_base[2*k +: 2]),
      .admin_cycle      (cfg_admin_cycle[2*k +: 2]),
      .admin_length     (cfg_admin_length[2*k +: 2]),
      .hold_advance     (cfg_hold_advance),
      .release_advance  (cfg_release_advance),
      .acc_valid        (gate_acc_valid[k]),
      .acc_write        (gate_acc_write),
      .acc_port         (gate_acc_port),
      .acc_offset       (gate_acc_offset),
      .acc_wdata        (gate_acc_wdata),
      .acc_done         (gate_acc_done[k]),
      .acc_rdata        (gate_acc_rdata[k]),
      .gate_open        (gate_open[2*k +: 2]),
      .gate_bytes_left  (gate_bytes_left[2*k +: 2]),
      .gate_next_open   (gate_next_open[2*k +: 2]),
      .gate_next_bytes  (gate_next_bytes[2*k +: 2]),
      .hold             (gate_hold[2*k +: 2]),
      .copy_busy        (copy_busy[2*k +: 2])
    );
  end

  // ---------------------------------------------------------------- forwarding and time
  oxb_fwd_input #(.QUEUES_PER_PORT(QUEUES_PER_PORT)) u_fwd_input (
    .clk        (clk_core_g),
    .rst        (rst_core),
    .rst_pre    (rst_port_pre),
    .core_phase (core_phase),
    .fwd_valid  (fwd_valid),
    .fwd_ready  (fwd_ready),
    .fwd_desc   (fwd_desc),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_pop   (desc_pop)
  );

  oxb_time_input u_time_input (
    .clk         (clk_core_g),
    .rst         (rst_core),
    .core_phase  (core_phase),
    .time_ns     (time_ns),
    .time_now    (time_now),
    .step        (time_step),
    .step_amount (time_step_amount)
  );

  // ---------------------------------------------------------------- management
  oxb_apb_regs #(.QUEUES_PER_PORT(QUEUES_PER_PORT)) u_apb_regs (
    .clk_apb             (clk_apb_g),
    .rst_apb             (rst_apb),
    .clk_port            (clk_port_g),
    .rst_port            (rst_port),
    .fwd_reset           (fwd_reset),
    .clk_core            (clk_core_g),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_irq             (apb_irq),
    .cfg_rx_enable       (cfg_rx_enable),
    .cfg_tx_enable       (cfg_tx_enable),
    .cfg_frag_size       (cfg_frag_size),
    .cfg_express_queues  (cfg_express_queues),
    .cfg_hold_advance    (cfg_hold_advance),
    .cfg_release_advance (cfg_release_advance),
    .cfg_admin_base      (cfg_admin_base),
    .cfg_admin_cycle     (cfg_admin_cycle),
    .cfg_admin_length    (cfg_admin_length),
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
    .free_cells          (free_cells),
    .phase_error         (phase_error),
    .rx_discard_toggle   (rx_discard_toggle),
    .buffer_full_toggle  (buffer_full_toggle),
    .desc_error_toggle   (desc_error_toggle)
  );

  // ---------------------------------------------------------------- scan
  // Chains are stitched after placement; the outputs stay low until then
  assign scan_out = '0;

endmodule
