// ----------------------------------------------------------------------------
// window.sv : six-row pixel window for gradient and filter
// ----------------------------------------------------------------------------
module window #(
  parameter int NUM_OFFSETS = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Pair stream
  input  logic             px_valid,
  input  logic             px_flush,
  input  logic             px_first,
  input  logic             px_last,
  input  logic [9:0]       px_col,
  input  logic [10:0]      px_row,
  input  logic [19:0]      px_cur,
  input  logic [10:0]      frame_height,

  // Stored rows from the line buffer
  input  logic             store_shift,
  input  logic [9:0]       store_col,
  input  logic [5:1][19:0] store_pair,

  // Incoming row r with rows r-1 and r-2 at the same column
  output logic             win_valid,
  output logic             win_first,
  output logic             win_last,
  output logic             win_grad,
  output logic [9:0]       win_col,
  output logic [10:0]      win_row,
  output logic [19:0]      win_in,
  output logic [19:0]      win_up1,
  output logic [19:0]      win_up2,

  // Stored rows at the head, two pairs ahead of the incoming pair
  output logic [9:0]       head_col,
  output logic [5:1][19:0] head_pair,

  // Output row r-4 at the head and three pairs behind it
  output logic [3:0][19:0] out_row
);

  // --------------------------------------------------------------------------
  // Incoming row
  // --------------------------------------------------------------------------

  logic             incoming_clk;
  logic [3:0][19:0] row_1;
  logic [3:0][19:0] row_2;
  logic [19:0]      row_3;
  logic [3:0][19:0] row_4;

  clock_gate u_gate_incoming (
    .clk         (clk),
    .enable      (px_valid),
    .test_enable (scan_en),
    .gated_clk   (incoming_clk)
  );

  // A flush line carries row H-1, which is always in slot 1 during flush lines
  always_ff @(posedge incoming_clk) begin
    win_in  <= px_flush ? row_1[2] : px_cur;
    win_col <= px_col;
    win_row <= px_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_last  <= 1'b0;
      win_grad  <= 1'b0;
    end else begin
      win_valid <= px_valid;
      win_first <= px_valid & px_first;
      win_last  <= px_valid & px_last;
      if (px_valid && px_first) begin
        win_grad <= (px_row != '0) && (!px_flush || (px_row == frame_height));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stored rows
  // --------------------------------------------------------------------------

  logic stored_clk;

  clock_gate u_gate_stored (
    .clk         (clk),
    .enable      (store_shift),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    row_1    <= {row_1[2:0], store_pair[1]};
    row_2    <= {row_2[2:0], store_pair[2]};
    row_3    <= store_pair[3];
    row_4    <= {row_4[2:0], store_pair[4]};
    head_col <= store_col;
  end

  // Row r-5 serves only the outermost offset
  generate
    if (NUM_OFFSETS >= 4) begin : gen_row_5
      logic [19:0] row_5;

      always_ff @(posedge stored_clk) begin
        row_5 <= store_pair[5];
      end

      assign head_pair[5] = row_5;
    end else begin : gen_no_row_5
      // Slot 5 is read for every macro in turn but has no use here
      // verilator lint_off UNUSEDSIGNAL
      logic [19:0] unused_row_5;
      // verilator lint_on UNUSEDSIGNAL

      assign unused_row_5 = store_pair[5];
      assign head_pair[5] = '0;
    end
  endgenerate

  assign head_pair[1] = row_1[0];
  assign head_pair[2] = row_2[0];
  assign head_pair[3] = row_3;
  assign head_pair[4] = row_4[0];
  assign out_row      = row_4;
  assign win_up1      = row_1[3];
  assign win_up2      = row_2[3];

endmodule
