// ============================================================================
// oxb_gate_search.sv : cycle start search shared by two ports
// ============================================================================

module oxb_gate_search #(
  parameter logic [63:0] LEAD_NS = 64'd5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [63:0]      now,
  input  logic [1:0]       request,
  input  logic [1:0]       restart,
  input  logic [1:0]       cancel,
  input  logic [1:0][63:0] base,
  input  logic [1:0][31:0] cycle,
  input  logic [1:0]       from_end,
  input  logic [1:0][33:0] entry_left,
  input  logic [1:0][31:0] cycle_left,
  output logic [1:0]       done,
  output logic [63:0]      result
);

  localparam int BITS_PER_CYCLE = 2;

  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_SETUP,
    SEARCH_DIVIDE,
    SEARCH_FINISH
  } search_state_t;

  search_state_t state;
  logic          owner;
  logic          strict_after;
  logic          before_base;
  logic [4:0]    count;
  logic [63:0]   reference;
  logic [63:0]   dividend;
  logic [31:0]   divisor;
  logic [31:0]   remainder;
  logic          first_owner;
  logic          wanted;
  logic [64:0]   distance;
  logic [33:0]   offset;

  assign first_owner = !request[0];
  assign wanted      = request[owner] && (restart[owner] != strict_after) && !cancel[owner];

  // ---------------------------------------------------------------- control
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= SEARCH_IDLE;
      owner        <= 1'b0;
      strict_after <= 1'b0;
    end else begin
      case (state)
        SEARCH_IDLE: begin
          if (|request) begin
            state        <= SEARCH_SETUP;
            owner        <= first_owner;
            strict_after <= !restart[first_owner];
          end
        end
        SEARCH_SETUP: begin
          state <= wanted ? SEARCH_DIVIDE : SEARCH_IDLE;
        end
        SEARCH_DIVIDE: begin
          if (!wanted) begin
            state <= SEARCH_IDLE;
          end else if (count == 5'd31) begin
            state <= SEARCH_FINISH;
          end
        end
        default: begin
          state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- remainder
  // The first point base + N * cycle after a start time t is t + cycle less
  // the remainder of (t - base) / cycle. A restart may take t itself, and a
  // t before the base gives the base. The cycle is read from the owner
  // throughout, so an ADMIN_CYCLE write that lands during a change search
  // spoils that change time, as it spoils the change itself.
  logic [31:0] partial [BITS_PER_CYCLE+1];
  logic [32:0] shifted [BITS_PER_CYCLE];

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

  // A restart searched while the old cycle runs starts from its end
  assign offset   = from_end[first_owner] ? entry_left[first_owner] + {2'b00, cycle_left[first_owner]} : '0;
  assign divisor  = cycle[owner];
  assign distance = {1'b0, reference} - {1'b0, base[owner]};

  always_ff @(posedge clk) begin
    case (state)
      SEARCH_IDLE: begin
        reference <= now + {{30{offset[33]}}, offset} + LEAD_NS;
      end
      SEARCH_SETUP: begin
        before_base <= distance[64];
        dividend    <= distance[63:0];
        remainder   <= '0;
        count       <= '0;
        if (distance[64]) begin
          reference <= base[owner];
        end
      end
      SEARCH_DIVIDE: begin
        dividend  <= dividend << BITS_PER_CYCLE;
        remainder <= partial[BITS_PER_CYCLE];
        count     <= count + 5'd1;
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------- result
  // A change time must lie after the start time, a restart may fall on it.
  // The ports compare with the time input as it arrives, so the result is
  // given LEAD_NS early.
  logic [31:0] step_up;

  always_comb begin
    if (before_base || ((remainder == '0) && !strict_after)) begin
      step_up = 32'd0;
    end else begin
      step_up = divisor - remainder;
    end
  end

  assign result  = reference + {32'd0, step_up} - LEAD_NS;
  assign done[0] = (state == SEARCH_FINISH) && wanted && !owner;
  assign done[1] = (state == SEARCH_FINISH) && wanted && owner;

endmodule
