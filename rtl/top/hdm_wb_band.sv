// Write-buffer band: two banks that take one line write and one line read a cycle.
// A line is written into the bank that the drain does not read at the same edge, which
// we know from the drain's read register, or into the bank with more free lines when
// nothing is read. The read line is registered on the band clock for the egress, and its
// slot returns to the free list at that edge, a cycle after the read.
module hdm_wb_band
  import hdm_pkg::*;
#(
  parameter logic BAND = 1'b0
) (
  input  logic clk,
  input  logic band_clk,
  input  logic rst_n,

  input  logic write,
  input  logic [LINE_W-1:0] write_data,
  input  logic write_poison,
  input  logic [3:0] write_tag,
  output logic [WB_SLOT_W-1:0] write_slot,

  input  logic read_valid,
  input  logic read_bank,
  input  logic [5:0] read_index,
  output logic read_pending,
  output logic [LINE_W-1:0] line_data,
  output logic [WB_CHECK_W-1:0] line_check,

  output logic room,
  output logic [7:0] free_lines
);

  logic write_bank;
  logic [1:0] take;
  logic [1:0] free_valid;
  logic [1:0][5:0] next_index;
  logic [1:0][6:0] free_count;
  logic [1:0] bank_enable;
  logic [1:0][5:0] bank_address;
  logic [1:0][LINE_W-1:0] bank_data;
  logic [1:0][WB_CHECK_W-1:0] bank_check;
  logic [15:0] parity;
  logic [WB_CHECK_W-1:0] write_check;
  logic read_bank_late;
  logic read_bank_data;
  logic [5:0] read_index_late;
  logic bank1_roomier;

  // bank choice
  assign write_bank = read_valid ? ~read_bank : bank1_roomier;
  assign write_slot = {BAND, write_bank, next_index[write_bank]};

  always_comb begin
    for (int d = 0; d < 16; d++) begin
      parity[d] = ^write_data[d*32 +: 32];
    end
  end

  assign write_check = {write_tag, write_poison, parity};

  // banks and their free lists
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign take[b] = write & (write_bank == b[0]);
    assign free_valid[b] = read_pending & (read_bank_late == b[0]);
    assign bank_enable[b] = take[b] | (read_valid & (read_bank == b[0]));
    assign bank_address[b] = take[b] ? next_index[b] : read_index;

    hdm_free_list u_free_list (
      .clk(clk),
      .rst_n(rst_n),
      .take(take[b]),
      .free_valid(free_valid[b]),
      .free_index(read_index_late),
      .next_index(next_index[b]),
      .free_count(free_count[b])
    );

    hdm_wb_bank u_bank (
      .clk(band_clk),
      .enable(bank_enable[b]),
      .write(take[b]),
      .address(bank_address[b]),
      .write_data(write_data),
      .write_check(write_check),
      .read_data(bank_data[b]),
      .read_check(bank_check[b])
    );
  end

  // three lines can reach a bank before link_ready falls
  assign room = (free_count[0] >= 7'd3) & (free_count[1] >= 7'd3);
  assign free_lines = {1'b0, free_count[0]} + {1'b0, free_count[1]};

  // read line register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_bank_late <= 1'b0;
      read_index_late <= '0;
      bank1_roomier <= 1'b0;
    end else begin
      read_pending <= read_valid;
      read_bank_late <= read_bank;
      read_index_late <= read_index;
      bank1_roomier <= free_count[1] > free_count[0];
    end
  end

  // read bank select on the band clock
  always_ff @(posedge band_clk) begin
    read_bank_data <= read_bank;
    line_data <= bank_data[read_bank_data];
    line_check <= bank_check[read_bank_data];
  end

endmodule
