// ============================================================================
// oxb_gate_search.sv : cycle start search shared by two ports
// ============================================================================

module oxb_gate_search #(
  parameter logic [15:0] LEAD_NS = 16'd5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [63:0]      now,
  input  logic [1:0]       request,
  input  logic [1:0]       restart,
  input  logic [1:0]       cancel,
  input  logic [1:0]       oper_bank,
  input  logic [1:0]       from_end,
  input  logic [1:0][33:0] entry_left,
  input  logic [1:0][31:0] cycle_left,
  input  logic [1:0][31:0] cycle,

  // ---------------------------------------------------------------- list reads
  output logic             read_request,
  output logic [7:0]       read_address,
  input  logic             read_grant,
  input  logic [15:0]      read_data,

  output logic [1:0]       done,
  output logic [63:0]      result
);

  localparam int BITS_PER_CYCLE = 2;

  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_LOAD,
    SEARCH_DIVIDE,
    SEARCH_BASE
  } search_state_t;

  search_state_t state;
  logic [4:0]    count;
  logic          owner;
  logic          strict_after;
  logic          before_base;
  logic          first_owner;
  logic          wanted;
  logic [33:0]   offset;

  assign first_owner = !request[0];
  assign wanted      = request[owner] && (restart[owner] != strict_after) && !cancel[owner];

  // A restart searched while the old cycle runs starts from its end
  assign offset = from_end[first_owner] ? entry_left[first_owner] + {2'b00, cycle_left[first_owner]} : '0;

  // ---------------------------------------------------------------- base reads
  // Words 0 to 3 of a bank carry its base time, 16 bits each, low half
  // first. A change searches with the administrative bank, a restart with
  // the operational one. The first word of each pass is asked for in the
  // cycle before it, and reads may be refused, so the word whose data
  // arrives is the one before the next to ask for.
  logic [2:0] read_word;
  logic [1:0] data_word;
  logic       data_valid;
  logic       read_owner;
  logic       read_bank;
  logic       last_divide;
  logic       reading;
  logic       last_chunk;

  assign last_divide  = (state == SEARCH_DIVIDE) && (count == 5'd31);
  assign read_owner   = (state == SEARCH_IDLE) ? first_owner : owner;
  assign read_bank    = ((state == SEARCH_IDLE) ? restart[first_owner] : !strict_after) ?
                        oper_bank[read_owner] : !oper_bank[read_owner];
  assign reading      = (state == SEARCH_LOAD) || (state == SEARCH_BASE) ? !read_word[2] :
                        ((state == SEARCH_IDLE) && (|request)) || last_divide;
  assign read_request = reading && ((state == SEARCH_IDLE) || wanted);
  assign read_address = {read_owner, read_bank, 4'd0, (state == SEARCH_IDLE) ? 2'd0 : read_word[1:0]};
  assign data_word    = 2'(read_word - 3'd1);
  assign last_chunk   = data_valid && (data_word == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_grant;
    end
  end

  // ---------------------------------------------------------------- chunk arithmetic
  // Times are held LEAD_NS early, as the ports compare them with the time
  // input as it arrives. The base is moved early as it is read, so the
  // search works on early times throughout. With each base word, the
  // first pass forms t - base from the time input and the offset, and the
  // last pass forms base + distance + step up. Each is three operands, 16
  // bits a cycle, with a carry for each of the two additions.
  logic [63:0] dividend;
  logic [31:0] remainder;
  logic [1:0]  remainder_high;
  logic        carry_first;
  logic        carry_second;
  logic        lead_borrow;
  logic [16:0] base_early;
  logic [15:0] addend;
  logic [15:0] base_operand;
  logic [16:0] sum_first;
  logic [16:0] sum_second;
  logic        chunk_first;
  logic [31:0] step_up;
  logic        below_base;

  assign chunk_first = (data_word == 2'd0);
  assign base_early  = {1'b0, read_data} - (chunk_first ? {1'b0, LEAD_NS} : {16'd0, lead_borrow});

  // The offset comes from the remainder, whose upper bits extend its sign,
  // and the step up is formed from the remainder as it is added
  always_comb begin
    if (state == SEARCH_BASE) begin
      addend = data_word[1] ? 16'd0 : (data_word[0] ? step_up[31:16] : step_up[15:0]);
    end else if (!data_word[1]) begin
      addend = remainder[15:0];
    end else if (!data_word[0]) begin
      addend = {{14{remainder_high[1]}}, remainder_high};
    end else begin
      addend = {16{remainder_high[1]}};
    end
  end

  assign base_operand = (state == SEARCH_LOAD) ? ~base_early[15:0] : base_early[15:0];
  assign below_base   = !sum_second[16] && !base_early[16];
  assign sum_first    = {1'b0, dividend[15:0]} + {1'b0, addend} + {16'd0, !chunk_first && carry_first};
  assign sum_second   = {1'b0, sum_first[15:0]} + {1'b0, base_operand} +
                        {16'd0, chunk_first ? (state == SEARCH_LOAD) : carry_second};

  // ---------------------------------------------------------------- remainder
  // The first point base + N * cycle after a start time t is t + cycle less
  // the remainder of (t - base) / cycle. A restart may take t itself, and a
  // t before the base gives the base. The dividend turns once round while
  // it is divided, so it holds the distance again at the end. The cycle is
  // read from the owner throughout, and a write that changes it cancels
  // the search.
  logic [31:0] divisor;
  logic [31:0] partial [BITS_PER_CYCLE+1];
  logic [32:0] shifted [BITS_PER_CYCLE];

  assign divisor = cycle[owner];

  // A change time must lie after the start time, a restart may fall on it
  always_comb begin
    if (before_base || ((remainder == '0) && !strict_after)) begin
      step_up = 32'd0;
    end else begin
      step_up = divisor - remainder;
    end
  end

  always_comb begin
    partial[0] = remainder;
    for (int i = 0; i < BITS_PER_CYCLE; i++) begin
      shifted[i] = {partial[i], dividend[63-i]};
      if (shifted[i] >= {1'b0, divisor}) begin
        partial[i+1] = 32'(shifted[i] - {1'b0, divisor});
      end else begin
        partial[i+1] = shifted[i][31:0];
      end
    end
  end

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= SEARCH_IDLE;
      owner        <= 1'b0;
      strict_after <= 1'b0;
    end else if ((state != SEARCH_IDLE) && !wanted) begin
      state <= SEARCH_IDLE;
    end else begin
      case (state)
        SEARCH_IDLE: begin
          if (|request) begin
            state        <= SEARCH_LOAD;
            owner        <= first_owner;
            strict_after <= !restart[first_owner];
          end
        end
        SEARCH_LOAD: begin
          if (last_chunk) begin
            state <= below_base ? SEARCH_BASE : SEARCH_DIVIDE;
          end
        end
        SEARCH_DIVIDE: begin
          if (last_divide) begin
            state <= SEARCH_BASE;
          end
        end
        default: begin
          if (last_chunk) begin
            state <= SEARCH_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- datapath
  always_ff @(posedge clk) begin
    case (state)
      SEARCH_IDLE: begin
        dividend       <= now;
        remainder      <= offset[31:0];
        remainder_high <= offset[33:32];
        read_word      <= {2'd0, read_grant};
      end
      SEARCH_LOAD: begin
        count <= '0;
        if (read_grant) begin
          read_word <= read_word + 3'd1;
        end
        if (data_valid) begin
          dividend     <= {sum_second[15:0], dividend[63:16]};
          remainder    <= data_word[0] ? '0 : {remainder[15:0], remainder[31:16]};
          carry_first  <= sum_first[16];
          carry_second <= sum_second[16];
          lead_borrow  <= base_early[16];
          before_base  <= below_base;
        end
        // A start time before the base takes the base itself
        if (last_chunk && below_base) begin
          dividend  <= '0;
          read_word <= 3'd0;
        end
      end
      SEARCH_DIVIDE: begin
        dividend  <= {dividend[63-BITS_PER_CYCLE:0], dividend[63:64-BITS_PER_CYCLE]};
        remainder <= partial[BITS_PER_CYCLE];
        count     <= count + 5'd1;
        read_word <= {2'd0, read_grant};
      end
      default: begin
        if (read_grant) begin
          read_word <= read_word + 3'd1;
        end
        if (data_valid) begin
          dividend     <= {sum_second[15:0], dividend[63:16]};
          carry_first  <= sum_first[16];
          carry_second <= sum_second[16];
          lead_borrow  <= base_early[16];
        end
      end
    endcase
  end

  // ---------------------------------------------------------------- result
  // The result is taken with its last chunk
  assign result  = {sum_second[15:0], dividend[63:16]};
  assign done[0] = (state == SEARCH_BASE) && last_chunk && wanted && !owner;
  assign done[1] = (state == SEARCH_BASE) && last_chunk && wanted && owner;

endmodule
