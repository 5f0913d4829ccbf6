// ============================================================================
// oxb_ingress.sv : receive reassembly of one port
// ============================================================================

module oxb_ingress
  import oxb_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // ---------------------------------------------------------------- MAC receive
  input  logic            rx_valid,
  input  logic [31:0]     rx_data,
  input  logic            rx_start,
  input  logic            rx_cont,
  input  logic [1:0]      rx_frag,
  input  logic            rx_end,
  input  logic            rx_final,
  input  logic [1:0]      rx_bytes,
  input  logic            rx_express,
  input  logic            rx_error,
  input  logic            rx_enable,

  // ---------------------------------------------------------------- spare cells
  input  logic [1:0]      spare_valid,
  input  logic [1:0][9:0] spare_cell,
  output logic [1:0]      spare_take,
  input  logic [1:0]      place_ok,

  // ---------------------------------------------------------------- words
  output logic            word_valid,
  output logic [9:0]      word_cell,
  output logic [1:0]      word_index,
  output logic [127:0]    word_data,

  // ---------------------------------------------------------------- links
  output logic            link_valid,
  output logic [9:0]      link_cell,
  output logic [9:0]      link_next,

  // ---------------------------------------------------------------- frame reports
  output logic            done_valid,
  output logic            done_express,
  output logic [15:0]     done_seq,
  output logic [9:0]      done_head,
  output logic [11:0]     done_length,
  output logic [5:0]      done_cells,
  output logic            done_error,
  output logic            skip_valid,
  output logic [15:0]     skip_seq,

  // ---------------------------------------------------------------- counters
  output logic [31:0]     rx_frames,
  output logic [31:0]     rx_discards,
  output logic            discard_toggle,
  output logic            full_discard
);

  localparam logic [9:0] MAX_BEATS      = 10'(MAX_FRAME_BYTES / 4);
  localparam logic [9:0] MIN_LAST_INDEX = 10'(MIN_FRAME_BYTES / 4 - 1);
  localparam logic [3:0] MIN_FRAG_INDEX = 4'(MIN_FRAME_BYTES / 4 - 1);

  // ---------------------------------------------------------------- input registers
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_start;
  logic        in_cont;
  logic [1:0]  in_frag;
  logic        in_end;
  logic        in_final;
  logic [1:0]  in_bytes;
  logic        in_express;
  logic        in_error;
  logic        in_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data    <= rx_data;
    in_start   <= rx_start;
    in_cont    <= rx_cont;
    in_frag    <= rx_frag;
    in_end     <= rx_end;
    in_final   <= rx_final;
    in_bytes   <= rx_bytes;
    in_express <= rx_express;
    in_error   <= rx_error;
    in_enable  <= rx_enable;
  end

  // ---------------------------------------------------------------- assembly contexts
  // Only the preemptable context has fragments, so its fragment state
  // stands alone.
  logic [1:0]             ctx_open;
  logic [1:0]             ctx_err;
  logic [1:0][9:0]        ctx_beats;
  logic [1:0][9:0]        ctx_head;
  logic [1:0][9:0]        ctx_cur;
  logic [1:0][5:0]        ctx_cells;
  logic [1:0][3:0][31:0]  ctx_lanes;
  logic [1:0][15:0]       ctx_seq;
  logic                   frag_open;
  logic [1:0]             frag_expect;
  logic [3:0]             frag_beats;

  // ---------------------------------------------------------------- beat decode
  logic       cls;
  logic       sel_open;
  logic       sel_infrag;
  logic       beat_first;
  logic       beat_cont;
  logic       beat_body;
  logic       start_ok;
  logic       cont_ok;
  logic       replace;
  logic       accept;

  assign cls        = in_express;
  assign sel_open   = ctx_open[cls];
  assign sel_infrag = cls | frag_open;

  assign beat_first = in_valid & in_start & ~in_cont;
  assign beat_cont  = in_valid & in_start & in_cont;
  assign beat_body  = in_valid & ~in_start;

  assign start_ok = beat_first & in_enable;
  assign cont_ok  = beat_cont & ~cls & ctx_open[0] & ~frag_open & (in_frag == frag_expect);
  assign replace  = (beat_first | (beat_cont & ~cont_ok)) & sel_open;
  assign accept   = start_ok | cont_ok | (beat_body & sel_open & sel_infrag);

  // ---------------------------------------------------------------- frame checks
  logic [9:0] beats_eff;
  logic [5:0] cells_eff;
  logic       err_eff;
  logic [3:0] frag_eff;
  logic [1:0] lane;
  logic       frame_end;
  logic       err_now;
  logic       short_frame;
  logic       short_frag;
  logic       bad_end;
  logic       over;
  logic       word_done;
  logic       need_cell;
  logic       drop_new;
  logic       keep;
  logic       take;
  logic       good;
  logic       report_old;
  logic       report_new;
  logic       skip_old;
  logic       skip_new;
  logic       no_cell;
  logic [1:0] discards;

  assign beats_eff = start_ok ? 10'd0 : ctx_beats[cls];
  assign cells_eff = start_ok ? 6'd0 : ctx_cells[cls];
  assign err_eff   = ~start_ok & ctx_err[cls];
  assign frag_eff  = (start_ok | cont_ok) ? 4'd0 : frag_beats;
  assign lane      = beats_eff[1:0];

  assign frame_end   = in_end & in_final;
  assign err_now     = err_eff | in_error;
  assign short_frame = (beats_eff < MIN_LAST_INDEX) | ((beats_eff == MIN_LAST_INDEX) & (in_bytes != 2'd3));
  assign short_frag  = cls | (in_bytes != 2'd3) | (frag_eff < MIN_FRAG_INDEX);
  assign bad_end     = in_end & (err_now | (in_final ? short_frame : short_frag));
  assign over        = beats_eff == MAX_BEATS;

  // A cell is taken with the first word written into it, not with its first
  // beat, because the spare level shows a taken cell for one more port cycle.
  assign word_done = (lane == 2'd3) | frame_end;
  assign need_cell = word_done & (beats_eff[3:2] == 2'd0);
  assign drop_new  = over | bad_end | (need_cell & ~spare_valid[cls]);
  assign keep      = accept & ~drop_new;
  assign take      = keep & need_cell;
  assign good      = keep & frame_end;

  assign report_old = replace & (ctx_cells[cls] != 6'd0);
  assign report_new = accept & drop_new & (cells_eff != 6'd0);
  assign skip_old   = replace & (ctx_cells[cls] == 6'd0);
  assign skip_new   = accept & drop_new & (cells_eff == 6'd0);
  assign discards   = 2'(replace) + 2'(accept & drop_new);

  // A frame without a place for its first cell, or one that ends in error
  // or runs over, is not discarded for want of a cell.
  assign no_cell = accept & need_cell & ~spare_valid[cls] & place_ok[cls] & ~over & ~bad_end;

  // ---------------------------------------------------------------- context update
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_open <= 2'b00;
    end else if (replace | accept) begin
      ctx_open[cls] <= keep & ~frame_end;
    end
  end

  logic [15:0] seq_next;

  assign seq_next = ctx_seq[cls] + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_seq <= {2{16'hffff}};
    end else if (start_ok) begin
      ctx_seq[cls] <= seq_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      ctx_err[cls]         <= err_now & ~in_end;
      ctx_beats[cls]       <= beats_eff + 10'd1;
      ctx_cells[cls]       <= cells_eff + 6'(take);
      ctx_lanes[cls][lane] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ctx_cur[cls] <= spare_cell[cls];
    end
    if (take & (cells_eff == 6'd0)) begin
      ctx_head[cls] <= spare_cell[cls];
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~cls) begin
      frag_open  <= ~in_end;
      frag_beats <= (frag_eff == MIN_FRAG_INDEX) ? frag_eff : frag_eff + 4'd1;
    end
    if (start_ok & ~cls) begin
      frag_expect <= 2'd0;
    end else if (cont_ok) begin
      frag_expect <= frag_expect + 2'd1;
    end
  end

  // ---------------------------------------------------------------- cell take, words and links
  logic word_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_take <= 2'b00;
      word_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      spare_take <= {take & cls, take & ~cls};
      word_valid <= keep & word_done;
      link_valid <= take & (cells_eff != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    word_cell  <= take ? spare_cell[cls] : ctx_cur[cls];
    word_index <= beats_eff[3:2];
    word_class <= cls;
    link_cell  <= ctx_cur[cls];
    link_next  <= spare_cell[cls];
  end

  // The lanes of a context hold until its next beat, which comes no earlier
  // than the next port edge, so the word is read from them directly.
  assign word_data = ctx_lanes[word_class];

  // ---------------------------------------------------------------- frame reports
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= report_old | report_new | good;
    end
  end

  always_ff @(posedge clk) begin
    done_express <= cls;
    done_seq     <= ctx_seq[cls];
    done_head    <= ctx_head[cls];
    done_length  <= {beats_eff, in_bytes};
    done_cells   <= report_old ? ctx_cells[cls] : cells_eff + 6'(take);
    done_error   <= ~good;
  end

  // ---------------------------------------------------------------- frames discarded without a cell
  // Pairing needs the number of every frame discarded, so a frame that
  // took no cell is reported here and shares done_express. A start that
  // replaces an open frame can discard two such frames of one class in one
  // beat, and the newer number is the one sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      skip_valid <= 1'b0;
    end else begin
      skip_valid <= skip_old | skip_new;
    end
  end

  // A one-beat frame is always too short, so it is the discarded one
  always_ff @(posedge clk) begin
    skip_seq <= (start_ok & in_end) ? seq_next : ctx_seq[cls];
  end

  // ---------------------------------------------------------------- buffer full
  always_ff @(posedge clk) begin
    if (rst) begin
      full_discard <= 1'b0;
    end else begin
      full_discard <= no_cell;
    end
  end

  // ---------------------------------------------------------------- counters
  // Counted one cycle late, to keep the adders off the spare-level paths
  logic       count_good;
  logic [1:0] count_discards;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_good     <= 1'b0;
      count_discards <= 2'd0;
      rx_frames      <= 32'd0;
      rx_discards    <= 32'd0;
      discard_toggle <= 1'b0;
    end else begin
      count_good     <= good;
      count_discards <= discards;
      rx_frames      <= rx_frames + 32'(count_good);
      rx_discards    <= rx_discards + 32'(count_discards);
      discard_toggle <= discard_toggle ^ (count_discards != 2'd0);
    end
  end

  // ---------------------------------------------------------------- checks
  // One beat gives at most one report, and a class never takes cells in two
  // port cycles in a row, which the spare timing needs.
  assert property (@(posedge clk) disable iff (rst) !(report_old && (report_new || good)) && !(report_new && good));
  assert property (@(posedge clk) disable iff (rst) !(take && spare_take[cls]));
  assert property (@(posedge clk) disable iff (rst) !(good && cells_eff == 6'd0));
  assert property (@(posedge clk) disable iff (rst) !(start_ok && in_end && !skip_new));

endmodule
