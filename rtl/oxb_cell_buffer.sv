// ============================================================================
// oxb_cell_buffer.sv : cell banks, bank arbitration and read landing
// ============================================================================

module oxb_cell_buffer
  import oxb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_pre,
  input  logic                        scan_en,
  input  logic                        buf_phase,

  // ---------------------------------------------------------------- bank writes
  input  logic [1:0]                  write_valid,
  input  logic [1:0][3:0]             write_bank,
  input  logic [1:0][7:0]             write_addr,
  input  logic [1:0][127:0]           write_data,
  input  logic                        write_urgent,
  output logic [1:0]                  write_grant,

  // ---------------------------------------------------------------- bank reads
  input  logic [1:0]                  read_valid,
  input  logic [1:0][3:0]             read_bank,
  input  logic [1:0][7:0]             read_addr,
  input  logic [1:0][2:0]             read_tag,
  output logic [1:0]                  read_grant,

  // ---------------------------------------------------------------- landing registers
  output logic [1:0][1:0]             land_valid,
  output logic [1:0][1:0][2:0]        land_tag,
  output logic [1:0][1:0][127:0]      land_data
);

  // ---------------------------------------------------------------- arbitration
  // Two reads or two writes never meet on one bank, so a bank sees at most
  // one read and one write. The read wins unless a write queue is nearly
  // full, and the loser is offered again.
  logic [1:0][1:0] conflict;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int w = 0; w < 2; w++) begin
        conflict[r][w] = read_valid[r] & write_valid[w] & (read_bank[r] == write_bank[w]);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      read_grant[r] = read_valid[r] & ~(write_urgent & (conflict[r][0] | conflict[r][1]));
    end
    for (int w = 0; w < 2; w++) begin
      write_grant[w] = write_valid[w] & ~(~write_urgent & (conflict[0][w] | conflict[1][w]));
    end
  end

  // ---------------------------------------------------------------- access registers
  // A granted request is registered and reaches its bank in the next cycle,
  // which keeps the arbitration off the macro input paths.
  logic [1:0][BANKS-1:0] access_read;
  logic [1:0][BANKS-1:0] access_write;
  logic [1:0][7:0]       access_read_addr;
  logic [1:0][2:0]       access_read_tag;
  logic [1:0][7:0]       access_write_addr;
  logic [1:0][127:0]     access_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_read  <= '0;
      access_write <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 2; k++) begin
          access_read[k][b]  <= read_grant[k] & (read_bank[k] == 4'(b));
          access_write[k][b] <= write_grant[k] & (write_bank[k] == 4'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    access_read_addr  <= read_addr;
    access_read_tag   <= read_tag;
    access_write_addr <= write_addr;
    access_write_data <= write_data;
  end

  // ---------------------------------------------------------------- banks
  logic [BANKS-1:0][127:0] bank_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic         bank_read;
    logic         bank_write;
    logic         bank_enable;
    logic [7:0]   bank_addr;
    logic [127:0] bank_wdata;
    logic [3:0]   bank_users;

    // Write enables drop as soon as rst_pre rises, a port cycle before the
    // writers themselves are reset.
    assign bank_read   = access_read[0][b] | access_read[1][b];
    assign bank_write  = (access_write[0][b] | access_write[1][b]) & ~rst_pre;
    assign bank_enable = bank_read | bank_write;
    assign bank_wdata  = access_write[1][b] ? access_write_data[1] : access_write_data[0];

    always_comb begin
      bank_addr = '0;
      for (int k = 0; k < 2; k++) begin
        bank_addr |= access_read[k][b] ? access_read_addr[k] : 8'd0;
        bank_addr |= access_write[k][b] ? access_write_addr[k] : 8'd0;
      end
    end

    oxb_sram_256x128 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (bank_enable),
      .write   (bank_write),
      .addr    (bank_addr),
      .wdata   (bank_wdata),
      .rdata   (bank_rdata[b])
    );

    // one access per bank and cycle
    assign bank_users = {access_read[0][b], access_read[1][b], access_write[0][b], access_write[1][b]};

    assert property (@(posedge clk) disable iff (rst) (bank_users & (bank_users - 4'd1)) == 4'd0);
  end

  // ---------------------------------------------------------------- read crossbar
  // Read data is valid in the cycle after the access and is not held, so
  // the bank of each read port is kept for one more cycle to select it.
  logic [1:0][BANKS-1:0] data_bank;
  logic [1:0][2:0]       data_tag;
  logic [1:0]            data_valid;
  logic [1:0][127:0]     data_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_bank <= '0;
    end else begin
      data_bank <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    data_tag <= access_read_tag;
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      data_valid[r] = |data_bank[r];
      data_word[r]  = '0;
      for (int b = 0; b < BANKS; b++) begin
        data_word[r] |= data_bank[r][b] ? bank_rdata[b] : 128'd0;
      end
    end
  end

  // ---------------------------------------------------------------- landing registers
  // A word lands in the register of the buf_phase in which its data is
  // valid and is taken at the next clk_port edge. The register of buf_phase
  // 0 is cleared at that edge. The register of buf_phase 1 is loaded at
  // every clk_port edge, with valid 0 when no word arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= '0;
      land_tag   <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        land_valid[r][0] <= ~buf_phase & data_valid[r];
        if (buf_phase) begin
          land_valid[r][1] <= data_valid[r];
        end
        for (int h = 0; h < 2; h++) begin
          if (data_valid[r] & (buf_phase == 1'(h))) begin
            land_tag[r][h] <= data_tag[r];
          end
        end
      end
    end
  end

  // Data loads in every cycle of its phase, so that it is 0 rather than
  // unknown while no word has landed yet.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int h = 0; h < 2; h++) begin
        if (buf_phase == 1'(h)) begin
          land_data[r][h] <= data_word[r];
        end
      end
    end
  end

  // ---------------------------------------------------------------- checks
  for (genvar k = 0; k < 2; k++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst) !(read_valid[k] && read_bank[k] >= 4'(BANKS)));
    assert property (@(posedge clk) disable iff (rst) !(write_valid[k] && write_bank[k] >= 4'(BANKS)));
  end

  assert property (@(posedge clk) disable iff (rst) !(read_valid[0] && read_valid[1] && read_bank[0] == read_bank[1]));
  assert property (@(posedge clk) disable iff (rst) !(write_valid[0] && write_valid[1] && write_bank[0] == write_bank[1]));

endmodule
