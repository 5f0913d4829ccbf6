// ============================================================================
// oxb_qm_walker.sv : chain walk that frees unsent frames
// ============================================================================

module oxb_qm_walker
  import oxb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // ---------------------------------------------------------------- frames to free
  input  logic                    start,
  input  logic [9:0]              head,
  input  logic [5:0]              cells,
  output logic                    idle,

  // ---------------------------------------------------------------- link reads
  output logic                    read_req,
  output logic [9:0]              read_cell,
  input  logic                    read_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  // a walk uses only the next-cell field
  input  logic [GROUPS-1:0][31:0] link_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------- frees
  output logic                    free_req,
  output logic [9:0]              free_cell,
  input  logic                    free_ack
);

  logic       busy;
  logic [9:0] cur;
  logic [5:0] left;
  logic [9:0] next;
  logic       next_ok;
  logic       reading;
  logic [1:0] read_group;

  // The next cell is read before the current one is freed, because a
  // free onto the list overwrites the link entry.
  assign read_req  = busy & (left != 6'd1) & ~next_ok & ~reading;
  assign read_cell = cur;
  assign free_req  = busy & ((left == 6'd1) | next_ok);
  assign free_cell = cur;
  assign idle      = ~busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy    <= 1'b0;
      next_ok <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (start) begin
        busy    <= 1'b1;
        next_ok <= 1'b0;
      end else if (free_ack) begin
        busy    <= left != 6'd1;
        next_ok <= 1'b0;
      end else if (reading) begin
        next_ok <= 1'b1;
      end
      reading <= read_req & read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur  <= head;
      left <= cells;
    end else if (free_ack) begin
      cur  <= next;
      left <= left - 6'd1;
    end
    if (read_req & read_grant) begin
      read_group <= cur[9:8];
    end
    if (reading) begin
      next <= link_rdata[read_group][9:0];
    end
  end

  // ---------------------------------------------------------------- checks
  assert property (@(posedge clk) disable iff (rst) !(start && (busy || cells == 6'd0)));

endmodule
