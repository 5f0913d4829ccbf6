// ============================================================================
// oxb_tb_cases_buffer.svh : full buffer, BUFFER_FULL and discarded descriptors
// ============================================================================

  // ==================================================================== sizes
  localparam int HELD_CELLS     = 2 * 2 * PORTS;                 // spare and reserve of every receive class
  localparam int FRAME_CELLS    = MAX_FRAME_BYTES / CELL_BYTES;
  localparam int FILL_FRAMES    = (CELLS - HELD_CELLS) / FRAME_CELLS;
  localparam int REFUSED_PORT   = 7;
  localparam int REFUSED_FRAMES = 3;
  localparam int LINK_LEAD      = 64;                            // core cycles
  localparam int LINK_STALL     = 1000;                          // port cycles
  localparam int SEND_TIMEOUT   = 6000;                          // port cycles

  // ==================================================================== helpers
  task automatic free_cells(output int count);
    logic [31:0] data;
    apb_read(REG_STATUS, data);
    count = int'(data[25:16]);
  endtask

  task automatic irq_status(output logic [4:0] bits);
    logic [31:0] data;
    apb_read(REG_IRQ_STATUS, data);
    bits = data[4:0];
  endtask

  // 2,048-byte frames of both classes on every port, which wait for their descriptors and leave only the
  // spare and reserve cells free
  task automatic buffer_fill(ref oxb_tb_frame held[$]);
    oxb_tb_frame frame;
    bit          express;
    int          first = held.size();

    for (int i = 0; i < FILL_FRAMES; i++) begin
      express = (i / PORTS) % 2 == 1;
      frame = traffic.make_frame(i % PORTS, express, MAX_FRAME_BYTES, (i + 1 + i / PORTS) % PORTS,
                                 express ? EXPRESS_FIELD : 0, DESC_MANUAL);
      traffic.send(frame, 2);
      held.push_back(frame);
    end
    for (int i = first; i < held.size(); i++) wait_received(held[i]);
    wait_port_cycles(40);
  endtask

  // Watches the link until every descriptor is taken, and stops with the one that stays offered for
  // LINK_STALL port cycles
  task automatic link_watch(output int longest, output oxb_tb_fwd_item stuck);
    oxb_tb_fwd_item offered = null;
    int             stalled = 0;

    longest = 0;
    stuck = null;
    while (!forwarding_idle()) begin
      @(port_event);
      if (fwd_current != offered) begin
        offered = fwd_current;
        stalled = 0;
      end else if (offered != null) begin
        stalled++;
      end
      if (stalled > longest) longest = stalled;
      if (stalled >= LINK_STALL) begin
        stuck = offered;
        return;
      end
    end
  endtask

  function automatic int frames_sent(oxb_tb_frame frames[$]);
    int count = 0;
    foreach (frames[i]) if (ended_yet(frames[i])) count++;
    return count;
  endfunction

  // ==================================================================== BUFFER_FULL at the discard
  // A 128-byte express frame on port 6 takes the last two cells of its class and is kept. A 64-byte express
  // frame after it finds no cell and is discarded.
  task automatic buffer_full_interrupt();
    oxb_tb_frame held[$];
    oxb_tb_frame kept;
    oxb_tb_frame refused;
    logic [31:0] discards_before;
    logic [31:0] discards;
    logic [4:0]  status;
    int          cells;

    apb_write(REG_IRQ_STATUS, 32'h1F);
    free_cells(cells);
    if (cells != CELLS) fail($sformatf("buffer full interrupt: FREE_CELLS %0d at the start, not %0d", cells, CELLS));
    apb_read(port_reg(6, REG_RX_DISCARDS), discards_before);

    // buffer filled up to the held cells
    buffer_fill(held);
    free_cells(cells);
    irq_status(status);
    $display("NOTE buffer full interrupt: %0d frames of %0d bytes wait, FREE_CELLS %0d, IRQ_STATUS %02h", held.size(),
             MAX_FRAME_BYTES, cells, status);
    if (cells != HELD_CELLS)
      fail($sformatf("buffer full interrupt: FREE_CELLS %0d with %0d frames waiting, the case needs %0d", cells,
                     held.size(), HELD_CELLS));
    if (status[IRQ_BUFFER_FULL] || status[IRQ_RX_DISCARD])
      fail($sformatf("buffer full interrupt: IRQ_STATUS %02h before any frame was discarded", status));

    // frame kept on the last cells
    kept = traffic.make_frame(6, 1, 128, 2, EXPRESS_FIELD, DESC_MANUAL);
    traffic.send(kept, 4);
    wait_received(kept);
    wait_port_cycles(40);
    apb_read(port_reg(6, REG_RX_DISCARDS), discards);
    irq_status(status);
    $display("NOTE buffer full interrupt: 128-byte frame kept, RX_DISCARDS rose by %0d, IRQ_STATUS %02h",
             discards - discards_before, status);
    if (discards != discards_before)
      fail($sformatf("buffer full interrupt: port 6 RX_DISCARDS rose by %0d for a frame that found its cells",
                     discards - discards_before));
    if (status[IRQ_BUFFER_FULL])
      fail($sformatf("buffer full interrupt: IRQ_STATUS %02h, BUFFER_FULL set with no frame discarded (datasheet 2.2: only a frame that finds no free cell sets it)",
                     status));

    // frame that finds no cell
    apb_write(REG_IRQ_STATUS, 32'h1F);
    apb_expect(REG_IRQ_STATUS, 32'h0, 32'h1F, "buffer full interrupt: cleared");
    refused = traffic.make_frame(6, 1, 64, 2, EXPRESS_FIELD, DESC_MANUAL);
    model.no_cell_ids[refused.id] = 1;
    traffic.send(refused, 4);
    wait_receive_idle();
    wait_port_cycles(40);
    apb_read(port_reg(6, REG_RX_DISCARDS), discards);
    irq_status(status);
    $display("NOTE buffer full interrupt: 64-byte frame with no free cell, RX_DISCARDS rose by %0d, IRQ_STATUS %02h",
             discards - discards_before, status);
    if (discards - discards_before != 1)
      fail($sformatf("buffer full interrupt: port 6 RX_DISCARDS rose by %0d, expected 1 for the frame with no free cell",
                     discards - discards_before));
    if (!status[IRQ_RX_DISCARD])
      fail($sformatf("buffer full interrupt: IRQ_STATUS %02h, RX_DISCARD not set by the discard (datasheet 3.1)", status));
    if (!status[IRQ_BUFFER_FULL])
      fail($sformatf("buffer full interrupt: IRQ_STATUS %02h, BUFFER_FULL not set by a frame discarded with no free cell (datasheet 2.2)",
                     status));

    // The discarded frame's descriptor is offered as well. A later express frame of port 6 pairs as usual.
    foreach (held[i]) held[i].item.arm(port_cycle);
    kept.item.arm(port_cycle);
    refused.item.arm(port_cycle);
    wait_idle();
    void'(traffic.send_good(6, 1));
    wait_receive_idle();
    wait_idle();
    if (frames_sent(held) != held.size() || !ended_yet(kept))
      fail($sformatf("buffer full interrupt: %0d of %0d waiting frames sent", frames_sent(held) + ended_yet(kept),
                     held.size() + 1));
    apb_write(REG_IRQ_STATUS, 32'h1F);
    free_cells(cells);
    if (cells != CELLS) fail($sformatf("buffer full interrupt: FREE_CELLS %0d after the drain, not %0d", cells, CELLS));
  endtask

  // ==================================================================== descriptors of discarded frames
  // The buffer is filled to FREE_CELLS 0 with frames that wait for their descriptors, 128-byte frames of every
  // port and class taking the held cells last. Three 64-byte preemptable frames of port 7 then find no cell.
  // The forwarding engine sees them end and offers their descriptors right after those of the frames of their
  // class that wait, and the descriptors of every other waiting frame after them. The waiting frames of port 7
  // go first because a class's descriptors come in sequence order, and a later descriptor ahead of them would
  // free them as DESC_MISSING.
  task automatic buffer_full_link();
    oxb_tb_frame    waiting[$];
    oxb_tb_frame    refused[$];
    oxb_tb_frame    frame;
    oxb_tb_fwd_item stuck;
    string          stuck_class;
    logic [31:0]    stale_before;
    logic [31:0]    stale;
    logic [31:0]    missing_before;
    logic [31:0]    missing;
    logic [31:0]    discards_before;
    logic [31:0]    discards;
    longint         link_start;
    int             longest;
    int             cells;
    int             sent;

    apb_write(REG_IRQ_STATUS, 32'h1F);
    free_cells(cells);
    if (cells != CELLS) fail($sformatf("buffer full link: FREE_CELLS %0d at the start, not %0d", cells, CELLS));
    apb_read(REG_DESC_STALE, stale_before);
    apb_read(REG_DESC_MISSING, missing_before);
    apb_read(port_reg(REFUSED_PORT, REG_RX_DISCARDS), discards_before);

    // buffer filled, the held cells last
    buffer_fill(waiting);
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CLASSES; c++) begin
        frame = traffic.make_frame(p, c[0], 128, (p + 3 + c) % PORTS, c[0] ? EXPRESS_FIELD : 0, DESC_MANUAL);
        traffic.send(frame, 2);
        waiting.push_back(frame);
      end
    foreach (waiting[i]) wait_received(waiting[i]);
    wait_port_cycles(40);
    free_cells(cells);
    $display("NOTE buffer full link: %0d frames wait for descriptors, FREE_CELLS %0d", waiting.size(), cells);
    if (cells != 0)
      fail($sformatf("buffer full link: FREE_CELLS %0d with %0d frames waiting, the case needs 0", cells, waiting.size()));

    // frames with no free cell
    for (int i = 0; i < REFUSED_FRAMES; i++) begin
      frame = traffic.make_frame(REFUSED_PORT, 0, 64, 0, 0, DESC_MANUAL);
      model.no_cell_ids[frame.id] = 1;
      traffic.send(frame, 2);
      refused.push_back(frame);
    end
    wait_receive_idle();
    wait_port_cycles(40);
    apb_read(port_reg(REFUSED_PORT, REG_RX_DISCARDS), discards);
    $display("NOTE buffer full link: port %0d RX_DISCARDS rose by %0d", REFUSED_PORT, discards - discards_before);
    if (discards - discards_before != REFUSED_FRAMES)
      fail($sformatf("buffer full link: port %0d RX_DISCARDS rose by %0d for %0d frames with no free cell", REFUSED_PORT,
                     discards - discards_before, REFUSED_FRAMES));

    // descriptors, port 7 preemptable first
    foreach (waiting[i]) begin
      if (waiting[i].port != REFUSED_PORT || waiting[i].express) waiting[i].item.release_core = core_cycle + LINK_LEAD;
      waiting[i].item.arm(port_cycle);
    end
    foreach (refused[i]) refused[i].item.arm(port_cycle);
    link_start = port_cycle;
    link_watch(longest, stuck);
    $display("NOTE buffer full link: descriptors offered for %0d port cycles, longest wait for one %0d port cycles",
             port_cycle - link_start, longest);
    if (stuck != null) begin
      stuck_class = stuck.desc.ingress_express ? "express" : "preemptable";
      fail($sformatf("buffer full link: fwd_ready 0 for %0d port cycles with port %0d %s seq %0d offered after %0d descriptors of discarded frames (datasheet 2.4: those end as DESC_STALE and hold no pair of queues)",
                     LINK_STALL, stuck.desc.ingress_port, stuck_class, stuck.desc.seq, REFUSED_FRAMES));
    end

    // every waiting frame sent
    while (frames_sent(waiting) != waiting.size() && port_cycle < link_start + SEND_TIMEOUT) @(port_event);
    sent = frames_sent(waiting);
    $display("NOTE buffer full link: %0d of %0d waiting frames sent", sent, waiting.size());
    if (sent != waiting.size())
      fail($sformatf("buffer full link: %0d of %0d waiting frames sent within %0d port cycles", sent, waiting.size(),
                     SEND_TIMEOUT));
    if (stuck != null) return;

    // counters
    wait_idle();
    apb_read(REG_DESC_STALE, stale);
    apb_read(REG_DESC_MISSING, missing);
    $display("NOTE buffer full link: DESC_STALE rose by %0d, DESC_MISSING by %0d", stale - stale_before,
             missing - missing_before);
    if (stale - stale_before != REFUSED_FRAMES)
      fail($sformatf("buffer full link: DESC_STALE rose by %0d for %0d descriptors of discarded frames (datasheet 2.4)",
                     stale - stale_before, REFUSED_FRAMES));
    if (missing != missing_before)
      fail($sformatf("buffer full link: DESC_MISSING rose by %0d, every waiting frame had its descriptor",
                     missing - missing_before));
    check_counters();
    apb_write(REG_IRQ_STATUS, 32'h1F);
    free_cells(cells);
    if (cells != CELLS) fail($sformatf("buffer full link: FREE_CELLS %0d after the drain, not %0d", cells, CELLS));
  endtask
