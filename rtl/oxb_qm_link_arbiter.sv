// ============================================================================
// oxb_qm_link_arbiter.sv : link memory access order and link write buffers
// ============================================================================

module oxb_qm_link_arbiter
  import oxb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_pre,
  input  logic                          buf_phase,

  // ---------------------------------------------------------------- ingress link writes
  input  logic [PORTS-1:0]              link_valid,
  input  logic [PORTS-1:0][9:0]         link_cell,
  input  logic [PORTS-1:0][9:0]         link_next,
  output logic [PORTS-1:0]              link_idle,

  // ---------------------------------------------------------------- read scheduler
  input  logic [GROUPS-1:0]             sched_read,
  input  logic [GROUPS-1:0][7:0]        sched_addr,

  // ---------------------------------------------------------------- enqueue link writes
  input  logic                          enq_push,
  input  logic [9:0]                    enq_push_cell,
  input  logic [9:0]                    enq_push_next,
  input  logic [11:0]                   enq_push_length,
  output logic [1:0]                    enq_pending_valid,
  output logic [1:0][9:0]               enq_pending_cell,

  // ---------------------------------------------------------------- frees and pops
  input  logic [GROUPS-1:0]             list_write_req,
  input  logic [GROUPS-1:0][7:0]        list_write_addr,
  input  logic [GROUPS-1:0][9:0]        list_write_next,
  output logic [GROUPS-1:0]             list_write_grant,
  input  logic                          walk_read,
  input  logic [9:0]                    walk_cell,
  output logic                          walk_grant,
  input  logic [GROUPS-1:0]             pop_req,
  input  logic [GROUPS-1:0][7:0]        pop_addr,
  output logic [GROUPS-1:0]             pop_grant,

  // ---------------------------------------------------------------- link memories
  output logic [GROUPS-1:0]             mem_enable,
  output logic [GROUPS-1:0]             mem_write,
  output logic [GROUPS-1:0][7:0]        mem_addr,
  output logic [GROUPS-1:0][31:0]       mem_wdata
);

  // ---------------------------------------------------------------- ingress buffers
  // Two entries per port: one port can write a link in consecutive port
  // cycles, once for each class.
  logic [PORTS-1:0][1:0]      in_valid;
  logic [PORTS-1:0][1:0][9:0] in_cell;
  logic [PORTS-1:0][1:0][9:0] in_next;
  logic [PORTS-1:0]           in_push;
  logic [PORTS-1:0]           in_pop;

  assign in_push = link_valid & {PORTS{~buf_phase}};

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      link_idle[p] = ~in_valid[p][0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (in_pop[p]) begin
          in_valid[p][0] <= in_valid[p][1] | in_push[p];
          in_valid[p][1] <= in_valid[p][1] & in_push[p];
        end else if (in_push[p]) begin
          in_valid[p][0] <= 1'b1;
          in_valid[p][1] <= in_valid[p][0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (in_pop[p]) begin
        in_cell[p][0] <= in_valid[p][1] ? in_cell[p][1] : link_cell[p];
        in_next[p][0] <= in_valid[p][1] ? in_next[p][1] : link_next[p];
      end else if (in_push[p] & ~in_valid[p][0]) begin
        in_cell[p][0] <= link_cell[p];
        in_next[p][0] <= link_next[p];
      end
      if (in_push[p] & (in_pop[p] ? in_valid[p][1] : in_valid[p][0])) begin
        in_cell[p][1] <= link_cell[p];
        in_next[p][1] <= link_next[p];
      end
    end
  end

  // ---------------------------------------------------------------- enqueue buffer
  logic [1:0]       enq_valid;
  logic [1:0][9:0]  enq_cell;
  logic [1:0][9:0]  enq_next;
  logic [1:0][11:0] enq_length;
  logic             enq_pop;

  assign enq_pending_valid = enq_valid;
  assign enq_pending_cell  = enq_cell;

  always_ff @(posedge clk) begin
    if (rst) begin
      enq_valid <= '0;
    end else if (enq_pop) begin
      enq_valid[0] <= enq_valid[1] | enq_push;
      enq_valid[1] <= enq_valid[1] & enq_push;
    end else if (enq_push) begin
      enq_valid[0] <= 1'b1;
      enq_valid[1] <= enq_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (enq_pop) begin
      enq_cell[0]   <= enq_valid[1] ? enq_cell[1] : enq_push_cell;
      enq_next[0]   <= enq_valid[1] ? enq_next[1] : enq_push_next;
      enq_length[0] <= enq_valid[1] ? enq_length[1] : enq_push_length;
    end else if (enq_push & ~enq_valid[0]) begin
      enq_cell[0]   <= enq_push_cell;
      enq_next[0]   <= enq_push_next;
      enq_length[0] <= enq_push_length;
    end
    if (enq_push & (enq_pop ? enq_valid[1] : enq_valid[0])) begin
      enq_cell[1]   <= enq_push_cell;
      enq_next[1]   <= enq_push_next;
      enq_length[1] <= enq_push_length;
    end
  end

  // ---------------------------------------------------------------- access order
  // Per link memory and cycle: read scheduler, ingress link writes,
  // enqueue link writes, frees to the list, chain walks, list pops.
  logic [GROUPS-1:0][PORTS-1:0] in_request;
  logic [GROUPS-1:0][PORTS-1:0] in_grant;
  logic [GROUPS-1:0]            in_win;
  logic [GROUPS-1:0]            enq_win;
  logic [GROUPS-1:0]            list_win;
  logic [GROUPS-1:0]            walk_win;
  logic [GROUPS-1:0]            pop_win;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic [PORTS-1:0] port_pick;
    logic [9:0]       in_cell_pick;
    logic [9:0]       in_next_pick;
    logic             enq_here;
    logic             walk_here;

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        in_request[g][p] = in_valid[p][0] & (in_cell[p][0][9:8] == 2'(g));
      end
    end

    oxb_qm_arbiter #(.WIDTH(PORTS)) u_port_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (in_request[g]),
      .advance (in_win[g]),
      .grant   (port_pick)
    );

    assign enq_here  = enq_valid[0] & (enq_cell[0][9:8] == 2'(g));
    assign walk_here = walk_read & (walk_cell[9:8] == 2'(g));

    assign in_win[g]   = ~sched_read[g] & (in_request[g] != '0);
    assign enq_win[g]  = ~sched_read[g] & ~in_win[g] & enq_here;
    assign list_win[g] = ~sched_read[g] & ~in_win[g] & ~enq_here & list_write_req[g];
    assign walk_win[g] = ~sched_read[g] & ~in_win[g] & ~enq_here & ~list_write_req[g] & walk_here;
    assign pop_win[g]  = ~sched_read[g] & ~in_win[g] & ~enq_here & ~list_write_req[g] & ~walk_here & pop_req[g];

    assign in_grant[g] = in_win[g] ? port_pick : '0;

    always_comb begin
      in_cell_pick = '0;
      in_next_pick = '0;
      for (int p = 0; p < PORTS; p++) begin
        in_cell_pick |= port_pick[p] ? in_cell[p][0] : 10'd0;
        in_next_pick |= port_pick[p] ? in_next[p][0] : 10'd0;
      end
    end

    // Write enables drop while rst_pre is 1, a port cycle before the
    // requesters are reset.
    assign mem_enable[g] = sched_read[g] | in_win[g] | enq_win[g] | list_win[g] | walk_win[g] | pop_win[g];
    assign mem_write[g]  = (in_win[g] | enq_win[g] | list_win[g]) & ~rst_pre;

    always_comb begin
      if (sched_read[g]) begin
        mem_addr[g]  = sched_addr[g];
        mem_wdata[g] = '0;
      end else if (in_win[g]) begin
        mem_addr[g]  = in_cell_pick[7:0];
        mem_wdata[g] = {22'd0, in_next_pick};
      end else if (enq_here) begin
        mem_addr[g]  = enq_cell[0][7:0];
        mem_wdata[g] = {10'd0, enq_length[0], enq_next[0]};
      end else if (list_write_req[g]) begin
        mem_addr[g]  = list_write_addr[g];
        mem_wdata[g] = {22'd0, list_write_next[g]};
      end else if (walk_here) begin
        mem_addr[g]  = walk_cell[7:0];
        mem_wdata[g] = '0;
      end else begin
        mem_addr[g]  = pop_addr[g];
        mem_wdata[g] = '0;
      end
    end
  end

  always_comb begin
    in_pop = '0;
    for (int g = 0; g < GROUPS; g++) begin
      in_pop |= in_grant[g];
    end
  end

  assign enq_pop          = enq_win != '0;
  assign list_write_grant = list_win;
  assign walk_grant       = walk_win != '0;
  assign pop_grant        = pop_win;

  // ---------------------------------------------------------------- checks
  for (genvar p = 0; p < PORTS; p++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst) !(in_push[p] && in_valid[p][1] && !in_pop[p]));
  end

  assert property (@(posedge clk) disable iff (rst) !(enq_push && enq_valid[1] && !enq_pop));

endmodule
