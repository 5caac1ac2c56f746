// ----------------------------------------------------------------------------
// pixel_in.sv : pixel port registers, frame timing and checks
// ----------------------------------------------------------------------------
module pixel_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pixel port
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic [19:0] pix_cur,
  input  logic [19:0] pix_prv,
  input  logic        sweep_done,

  // Pair stream
  output logic        px_valid,
  output logic        px_flush,
  output logic        px_first,
  output logic        px_last,
  output logic [9:0]  px_col,
  output logic [10:0] px_row,
  output logic [19:0] px_cur,
  output logic [19:0] px_prv,

  // Frame events and geometry
  output logic        frame_start,
  output logic        frame_abort,
  output logic        frame_end,
  output logic [10:0] frame_height,
  output logic [9:0]  width_pairs,
  output logic [15:0] line_period,

  // Counter events
  output logic        ev_frame_done,
  output logic        ev_malformed,
  output logic        ev_short_blanking
);

  localparam int MIN_PAIRS    = 32;
  localparam int MAX_PAIRS    = logo_pkg::MAX_PAIRS;
  localparam int MIN_LINES    = 32;
  localparam int MAX_LINES    = logo_pkg::MAX_LINES;
  localparam int MIN_BLANKING = 16;

  typedef enum logic [1:0] {
    IDLE,
    LINE,
    GAP,
    FLUSH
  } state_t;

  state_t      state;
  logic [15:0] since;
  logic        period_end;
  logic [4:0]  blank;
  logic [2:0]  period;
  logic        flush_on;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    px_cur <= pix_cur;
    px_prv <= pix_prv;
  end

  // --------------------------------------------------------------------------
  // Checks on the register side
  // --------------------------------------------------------------------------

  logic        sof_in;
  logic        line_in;
  logic [9:0]  col_next;
  logic [9:0]  col_limit;
  logic        at_limit;
  logic        next_is_last;
  logic [9:0]  first_width;
  logic        width_ok;
  logic        blank_ok;
  logic        five_periods;

  assign sof_in  = pix_valid & pix_sof;
  assign line_in = pix_valid & ~pix_sof;

  assign col_next     = px_col + 10'd1;
  assign col_limit    = (px_row == '0) ? 10'(MAX_PAIRS - 1) : width_pairs - 10'd1;
  assign at_limit     = (px_col == col_limit);
  assign next_is_last = (col_next == width_pairs - 10'd1);

  // Row 0 can reach at most 960 pairs, so its width fits in ten bits
  assign first_width = px_col + 10'd2;
  assign width_ok    = (first_width[2:0] == 3'd0) && (first_width >= 10'(MIN_PAIRS));

  assign blank_ok     = (blank == 5'(MIN_BLANKING));
  assign five_periods = (period == 3'd5) || ((period == 3'd4) && period_end);

  // --------------------------------------------------------------------------
  // Frame sequencing
  // --------------------------------------------------------------------------

  logic take_pair;
  logic take_first;
  logic start_frame;
  logic bad_frame;
  logic short_frame;
  logic end_frame;
  logic flush_first;
  logic flush_more;
  logic frame_good;

  always_comb begin
    take_pair   = 1'b0;
    take_first  = 1'b0;
    start_frame = 1'b0;
    bad_frame   = 1'b0;
    short_frame = 1'b0;
    end_frame   = 1'b0;
    flush_first = 1'b0;
    flush_more  = 1'b0;

    // A pix_sof always opens a frame, and one that comes less than 5P after
    // the last line start also cuts the frame before it short.
    if (sof_in) begin
      short_frame = (state == LINE) || (state == GAP) || ((state == FLUSH) && !five_periods);
      if (sweep_done) begin
        if (pix_eol) begin
          bad_frame = 1'b1;
        end else begin
          start_frame = 1'b1;
        end
      end
    end else begin
      case (state)
        LINE: begin
          if (at_limit || !pix_valid) begin
            bad_frame = 1'b1;
          end else if (pix_eol && ((px_row == '0) ? !width_ok : !next_is_last)) begin
            bad_frame = 1'b1;
          end else begin
            take_pair = 1'b1;
          end
        end

        GAP: begin
          if (line_in) begin
            if (!blank_ok || (px_row == 11'(MAX_LINES - 1)) || pix_eol) begin
              bad_frame = 1'b1;
            end else begin
              take_pair  = 1'b1;
              take_first = 1'b1;
            end
          end else if (period_end) begin
            if (px_row < 11'(MIN_LINES - 1)) begin
              bad_frame = 1'b1;
            end else begin
              end_frame   = 1'b1;
              flush_first = 1'b1;
            end
          end
        end

        FLUSH: begin
          if (line_in) begin
            bad_frame = 1'b1;
          end else if (period_end && (period < 3'd4)) begin
            flush_first = 1'b1;
          end else if (flush_on) begin
            flush_more = 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pair stream and frame state
  // --------------------------------------------------------------------------

  logic line_starts;
  logic flush_last;
  logic since_reset;
  logic period_due;

  // A frame counts as done once 5P have passed without a malformed condition
  assign frame_good  = (state == FLUSH) & period_end & (period == 3'd4) & ~line_in;
  assign line_starts = start_frame | take_first | flush_first;
  assign flush_last  = flush_more & next_is_last;
  assign since_reset = line_starts | ((state == FLUSH) & period_end & (period < 3'd5));

  // period_end is registered and marks the clock at which since is P-1. Before
  // line 1 the period is unknown, so row 0 waits for the counter to saturate.
  assign period_due = (px_row == '0) ? (since == 16'hfffe) : (since + 16'd2 == line_period);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      px_valid          <= 1'b0;
      px_flush          <= 1'b0;
      px_first          <= 1'b0;
      px_last           <= 1'b0;
      px_col            <= '0;
      px_row            <= '0;
      since             <= '0;
      period_end        <= 1'b0;
      blank             <= '0;
      period            <= '0;
      flush_on          <= 1'b0;
      frame_start       <= 1'b0;
      frame_abort       <= 1'b0;
      frame_end         <= 1'b0;
      ev_frame_done     <= 1'b0;
      ev_malformed      <= 1'b0;
      ev_short_blanking <= 1'b0;
    end else begin
      px_valid <= start_frame | take_pair | flush_first | flush_more;
      px_flush <= flush_first | flush_more;
      px_first <= line_starts;
      px_last  <= (take_pair & pix_eol) | flush_last;

      if (line_starts) begin
        px_col <= '0;
      end else if (take_pair || flush_more) begin
        px_col <= col_next;
      end

      if (start_frame) begin
        px_row <= '0;
      end else if (take_first || flush_first) begin
        px_row <= px_row + 11'd1;
      end

      if (start_frame || take_first) begin
        state <= LINE;
      end else if (take_pair && pix_eol) begin
        state <= GAP;
      end else if (end_frame) begin
        state <= FLUSH;
      end else if (bad_frame || short_frame) begin
        state <= IDLE;
      end

      if (since_reset) begin
        since <= '0;
      end else if (since != 16'hffff) begin
        since <= since + 16'd1;
      end
      period_end <= !since_reset && period_due;

      if (take_pair && pix_eol) begin
        blank <= '0;
      end else if (!blank_ok) begin
        blank <= blank + 5'd1;
      end

      if (end_frame) begin
        period <= 3'd1;
      end else if ((state == FLUSH) && period_end && (period < 3'd5)) begin
        period <= period + 3'd1;
      end

      if (flush_first) begin
        flush_on <= 1'b1;
      end else if (flush_last || !flush_more) begin
        flush_on <= 1'b0;
      end

      frame_start       <= start_frame;
      frame_abort       <= bad_frame | short_frame;
      frame_end         <= end_frame;
      ev_frame_done     <= frame_good;
      ev_malformed      <= bad_frame;
      ev_short_blanking <= short_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Geometry
  // --------------------------------------------------------------------------

  logic width_load;
  logic period_load;
  logic width_clk;
  logic period_clk;
  logic height_clk;

  assign width_load  = take_pair & pix_eol & (px_row == '0);
  assign period_load = take_first & (px_row == '0);

  clock_gate u_gate_width (
    .clk         (clk),
    .enable      (width_load),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  clock_gate u_gate_period (
    .clk         (clk),
    .enable      (period_load),
    .test_enable (scan_en),
    .gated_clk   (period_clk)
  );

  clock_gate u_gate_height (
    .clk         (clk),
    .enable      (end_frame),
    .test_enable (scan_en),
    .gated_clk   (height_clk)
  );

  always_ff @(posedge width_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_pairs <= '0;
    end else begin
      width_pairs <= first_width;
    end
  end

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_period <= '0;
    end else begin
      line_period <= since + 16'd1;
    end
  end

  always_ff @(posedge height_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_height <= '0;
    end else begin
      frame_height <= px_row + 11'd1;
    end
  end

endmodule
