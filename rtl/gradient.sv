// ----------------------------------------------------------------------------
// gradient.sv : Sobel gradient, edge test and orientation bins
// ----------------------------------------------------------------------------
module gradient (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Window
  input  logic        win_valid,
  input  logic        win_first,
  input  logic        win_last,
  input  logic        win_grad,
  input  logic [10:0] win_row,
  input  logic [19:0] win_in,
  input  logic [19:0] win_up1,
  input  logic [19:0] win_up2,
  input  logic        frame_abort,
  input  logic [12:0] grad_threshold,

  // Gradient of Sobel row r-1, one pair per clock
  output logic        gr_valid,
  output logic        gr_first,
  output logic        gr_last,
  output logic [9:0]  gr_col,
  output logic [10:0] gr_row,
  output logic [1:0]  gr_edge,
  output logic [2:0]  gr_bin0,
  output logic [2:0]  gr_bin1
);

  typedef struct packed {
    logic [11:0]        sum;
    logic signed [10:0] diff;
  } column_t;

  logic       take;
  logic       col_valid;
  logic       col_first;
  logic       col_last;
  logic       centre_valid;
  logic       centre_first;
  logic       centre_last;
  logic       sobel_valid;
  logic       sobel_first;
  logic       sobel_last;
  logic       polar_valid;
  logic       polar_first;
  logic       polar_last;

  assign take = win_valid & win_grad & ~frame_abort;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid    <= 1'b0;
      col_first    <= 1'b0;
      col_last     <= 1'b0;
      centre_valid <= 1'b0;
      centre_first <= 1'b0;
      centre_last  <= 1'b0;
      sobel_valid  <= 1'b0;
      sobel_first  <= 1'b0;
      sobel_last   <= 1'b0;
      polar_valid  <= 1'b0;
      polar_first  <= 1'b0;
      polar_last   <= 1'b0;
      gr_valid     <= 1'b0;
      gr_first     <= 1'b0;
      gr_last      <= 1'b0;
      gr_col       <= '0;
    end else begin
      col_valid    <= take;
      col_first    <= take & win_first;
      col_last     <= take & win_last;
      centre_valid <= col_valid & ~frame_abort;
      sobel_valid  <= centre_valid & ~frame_abort;
      sobel_first  <= centre_valid & centre_first;
      sobel_last   <= centre_valid & centre_last;
      polar_valid  <= sobel_valid & ~frame_abort;
      polar_first  <= sobel_valid & sobel_first;
      polar_last   <= sobel_valid & sobel_last;
      gr_valid     <= polar_valid & ~frame_abort;
      gr_first     <= polar_valid & polar_first;
      gr_last      <= polar_valid & polar_last;

      if (col_valid) begin
        centre_first <= col_first;
        centre_last  <= col_last;
      end

      if (polar_valid) begin
        gr_col <= polar_first ? 10'd0 : gr_col + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Column sums
  // --------------------------------------------------------------------------

  logic          column_clk;
  logic          row_clk;
  column_t [1:0] column_next;
  column_t [1:0] column;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic [9:0] top;
      logic [9:0] middle;
      logic [9:0] bottom;
      top    = win_up2[10 * pixel +: 10];
      middle = win_up1[10 * pixel +: 10];
      bottom = win_in[10 * pixel +: 10];
      column_next[pixel].sum  = {2'b00, top} + {1'b0, middle, 1'b0} + {2'b00, bottom};
      column_next[pixel].diff = $signed({1'b0, bottom}) - $signed({1'b0, top});
    end
  end

  clock_gate u_gate_column (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= column_next;
  end

  clock_gate u_gate_row (
    .clk         (clk),
    .enable      (take & win_first),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    gr_row <= win_row - 11'd1;
  end

  // --------------------------------------------------------------------------
  // Centre pair and left neighbour
  // --------------------------------------------------------------------------

  logic          centre_clk;
  column_t [1:0] centre;
  column_t       left;

  clock_gate u_gate_centre (
    .clk         (clk),
    .enable      (col_valid),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre <= column;
    left   <= centre[1];
  end

  // --------------------------------------------------------------------------
  // Sobel sums
  // --------------------------------------------------------------------------

  // Columns -1 and W are clamped to the pair's own outer column
  column_t            outer_left;
  column_t            outer_right;
  logic               sobel_clk;
  logic signed [12:0] gx_next [2];
  logic signed [12:0] gy_next [2];
  logic signed [12:0] gx [2];
  logic signed [12:0] gy [2];

  assign outer_left  = centre_first ? centre[0] : left;
  assign outer_right = centre_last ? centre[1] : column[0];

  always_comb begin
    gx_next[0] = $signed({1'b0, centre[1].sum}) - $signed({1'b0, outer_left.sum});
    gy_next[0] = 13'(outer_left.diff) + (13'(centre[0].diff) <<< 1) + 13'(centre[1].diff);
    gx_next[1] = $signed({1'b0, outer_right.sum}) - $signed({1'b0, centre[0].sum});
    gy_next[1] = 13'(centre[0].diff) + (13'(centre[1].diff) <<< 1) + 13'(outer_right.diff);
  end

  clock_gate u_gate_sobel (
    .clk         (clk),
    .enable      (centre_valid),
    .test_enable (scan_en),
    .gated_clk   (sobel_clk)
  );

  always_ff @(posedge sobel_clk) begin
    gx <= gx_next;
    gy <= gy_next;
  end

  // --------------------------------------------------------------------------
  // Magnitude and folded sign
  // --------------------------------------------------------------------------

  logic        polar_clk;
  logic [11:0] ax [2];
  logic [11:0] ay [2];
  logic [12:0] magnitude [2];
  logic [1:0]  negative;

  clock_gate u_gate_polar (
    .clk         (clk),
    .enable      (sobel_valid),
    .test_enable (scan_en),
    .gated_clk   (polar_clk)
  );

  // Folding into the upper half plane leaves gx negative exactly when Gx and
  // Gy have strictly opposite signs.
  always_ff @(posedge polar_clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic [12:0] abs_x;
      logic [12:0] abs_y;
      abs_x = (gx[pixel] < 0) ? 13'(-gx[pixel]) : 13'(gx[pixel]);
      abs_y = (gy[pixel] < 0) ? 13'(-gy[pixel]) : 13'(gy[pixel]);
      ax[pixel]        <= abs_x[11:0];
      ay[pixel]        <= abs_y[11:0];
      magnitude[pixel] <= abs_x + abs_y;
      negative[pixel]  <= ((gx[pixel] > 0) && (gy[pixel] < 0)) || ((gx[pixel] < 0) && (gy[pixel] > 0));
    end
  end

  // --------------------------------------------------------------------------
  // Edge test and bins
  // --------------------------------------------------------------------------

  logic       bin_clk;
  logic [2:0] bin_next [2];
  logic [1:0] edge_next;

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic [19:0] x_scaled;
      logic [19:0] y_scaled;
      logic [19:0] x_tan;
      logic [19:0] y_tan;
      logic [2:0]  sector;
      x_scaled = {ax[pixel], 8'd0};
      y_scaled = {ay[pixel], 8'd0};
      x_tan    = 20'(ax[pixel]) * 20'd106;
      y_tan    = 20'(ay[pixel]) * 20'd106;
      if (y_scaled < x_tan) begin
        sector = 3'd0;
      end else if (ay[pixel] < ax[pixel]) begin
        sector = 3'd1;
      end else if (y_tan < x_scaled) begin
        sector = 3'd2;
      end else begin
        sector = 3'd3;
      end
      bin_next[pixel]  = negative[pixel] ? 3'd7 - sector : sector;
      edge_next[pixel] = (magnitude[pixel] > grad_threshold);
    end
  end

  clock_gate u_gate_bin (
    .clk         (clk),
    .enable      (polar_valid),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    gr_edge <= edge_next;
    gr_bin0 <= bin_next[0];
    gr_bin1 <= bin_next[1];
  end

endmodule
