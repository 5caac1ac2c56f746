// ----------------------------------------------------------------------------
// boundary_filter.sv : boundary refinement, class look-up and mask output
// ----------------------------------------------------------------------------
module boundary_filter #(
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
  input  logic             frame_abort,
  input  logic [10:0]      frame_height,
  // The width is a multiple of 16 pixels, so only the segment count is used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]       width_pairs,
  // verilator lint_on UNUSEDSIGNAL

  // Window
  input  logic             store_shift,
  input  logic [9:0]       head_col,
  input  logic [5:1][19:0] head_pair,
  input  logic [3:0][19:0] out_row,
  input  logic             win_valid,
  // Only the position within the segment is used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]       win_col,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [19:0]      win_in,
  input  logic [19:0]      win_up1,

  // State store fetch port
  output logic             fetch_enable,
  output logic             fetch_bank,
  output logic [8:0]       fetch_address,
  input  logic [63:0]      fetch_data,

  // Mask
  output logic             mask_valid,
  output logic             mask_sof,
  output logic             mask_eol,
  output logic [3:0]       mask_class
);

  localparam int LOOKUP_STAGE = 10;

  // --------------------------------------------------------------------------
  // Line roles
  // --------------------------------------------------------------------------

  // Mask row y = r - 4 of input row r, in block row r0 with offset ymod
  logic        line_start;
  logic        line_started;
  logic        line_mask;
  logic        line_top;
  logic        line_decide;
  logic        line_rotate;
  logic        line_above;
  logic        line_row_one;
  logic        boundary_ok;
  logic [3:0]  line_ymod;
  logic [6:0]  line_block;
  logic [1:0]  line_slot;
  logic [10:0] mask_row;
  logic [3:0]  next_ymod;
  logic [6:0]  next_block;
  logic [10:0] lower_row;
  logic [6:0]  last_segment;

  assign line_start   = px_valid & px_first;
  assign mask_row     = px_row - 11'd4;
  assign next_ymod    = mask_row[3:0];
  assign next_block   = mask_row[10:4];
  assign lower_row    = px_row - 11'd2;
  assign last_segment = width_pairs[9:3] - 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_started <= 1'b0;
      line_mask    <= 1'b0;
      line_top     <= 1'b0;
      line_decide  <= 1'b0;
      line_rotate  <= 1'b0;
      line_above   <= 1'b0;
      line_row_one <= 1'b0;
      boundary_ok  <= 1'b0;
      line_ymod    <= '0;
      line_block   <= '0;
      line_slot    <= '0;
    end else begin
      line_started <= line_start;
      if (line_start) begin
        line_mask    <= (px_row >= 11'd4);
        line_top     <= (px_row == 11'd4);
        line_decide  <= (px_row >= 11'd18) && (next_ymod == 4'd14);
        line_rotate  <= (px_row >= 11'd4) && ((next_ymod == 4'd15) || (next_ymod <= 4'd1));
        line_above   <= (px_row >= 11'd20);
        line_row_one <= (px_row == 11'd1) && !px_flush;
        line_ymod    <= next_ymod;
        line_block   <= next_block;
        line_slot    <= 2'(next_block % 7'd3);
      end
      // Row B = y + 2 lies inside the frame unless a late flush line stands for it
      if (line_start && (px_row >= 11'd18) && (next_ymod == 4'd14)) begin
        boundary_ok <= !px_flush || (lower_row < frame_height);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair timing up to the look-up stage
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic start;
    logic stop;
    logic leftmost;
    logic rightmost;
  } timing_t;

  timing_t timing [1:LOOKUP_STAGE];
  timing_t lookup;
  logic    segment_end;
  logic    segment_start;
  logic    preload;

  assign segment_end   = px_valid & (px_col[2:0] == 3'd7);
  assign segment_start = timing[LOOKUP_STAGE - 1].valid & timing[LOOKUP_STAGE - 1].start;
  assign preload       = timing[2].valid & timing[2].first;
  assign lookup        = timing[LOOKUP_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LOOKUP_STAGE; stage++) begin
        timing[stage] <= '0;
      end
    end else begin
      timing[1] <= '{valid:     px_valid,
                     first:     px_first,
                     last:      px_last,
                     start:     (px_col[2:0] == 3'd0),
                     stop:      (px_col[2:0] == 3'd7),
                     leftmost:  (px_col[9:3] == 7'd0),
                     rightmost: (px_col[9:3] == last_segment)};
      for (int stage = 2; stage <= LOOKUP_STAGE; stage++) begin
        timing[stage] <= timing[stage - 1];
      end
      // The pair entering stage 1 with an abort can only be a new frame's first
      if (frame_abort) begin
        for (int stage = 2; stage <= LOOKUP_STAGE; stage++) begin
          timing[stage].valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row and column offsets, classes
  // --------------------------------------------------------------------------

  logic signed [2:0]    row_offset;
  logic signed [2:0]    left_offset;
  logic signed [2:0]    right_offset;
  logic [2:0][2:0][1:0] neighbourhood;
  logic                 fetch_begin;
  logic [6:0]           fetch_row;
  logic [1:0]           fetch_slot;

  boundary_filter_horizontal #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_horizontal (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .store_shift   (store_shift),
    .head_phase    (head_col[2:0]),
    .head_pair     (head_pair),
    .win_valid     (win_valid),
    .win_phase     (win_col[2:0]),
    .win_in        (win_in),
    .win_up1       (win_up1),
    .segment_end   (segment_end),
    .segment_start (segment_start),
    .decide        (line_decide),
    .rotate        (line_rotate),
    .last_segment  (last_segment),
    .offset        (row_offset)
  );

  boundary_filter_vertical #(
    .NUM_OFFSETS (NUM_OFFSETS)
  ) u_vertical (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .out_row       (out_row),
    .enable        (line_mask),
    .segment_end   (segment_end),
    .segment_start (segment_start),
    .offset_left   (left_offset),
    .offset_right  (right_offset)
  );

  // Block rows 0 and 1 are fetched on input row 1, well after the previous
  // frame's last classifier write. Block row k+1 is fetched on mask row 16k.
  always_comb begin
    fetch_begin = 1'b0;
    fetch_row   = 7'd0;
    fetch_slot  = 2'd0;
    if (line_started && line_row_one) begin
      fetch_begin = 1'b1;
    end else if (line_started && line_mask && (line_ymod == 4'd0) && (line_block != 7'd0) &&
                 (line_block < 7'(logo_pkg::MAX_BLOCK_ROWS - 1))) begin
      fetch_begin = 1'b1;
      fetch_row   = line_block + 7'd1;
      fetch_slot  = (line_slot == 2'd2) ? 2'd0 : line_slot + 2'd1;
    end
  end

  boundary_filter_classes u_classes (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fetch_begin   (fetch_begin),
    .fetch_row     (fetch_row),
    .fetch_slot    (fetch_slot),
    .fetch_pair    (line_row_one),
    .frame_abort   (frame_abort),
    .fetch_enable  (fetch_enable),
    .fetch_bank    (fetch_bank),
    .fetch_address (fetch_address),
    .fetch_data    (fetch_data),
    .row_slot      (line_slot),
    .line_start    (line_start),
    .advance       (preload | segment_start),
    .neighbourhood (neighbourhood)
  );

  // --------------------------------------------------------------------------
  // Class look-up
  // --------------------------------------------------------------------------

  logic       move_up;
  logic       move_down;
  logic [1:0] row_role;
  logic [1:0] move_left;
  logic [1:0] move_right;
  logic [3:0] class_next;

  assign move_up   = line_above && (((line_ymod == 4'd0) && (row_offset > 0)) ||
                                    ((line_ymod == 4'd1) && (row_offset == 3'sd2)));
  assign move_down = boundary_ok && (((line_ymod == 4'd14) && (row_offset == -3'sd2)) ||
                                     ((line_ymod == 4'd15) && (row_offset < 0)));
  assign row_role  = move_up ? 2'd0 : (move_down ? 2'd2 : 2'd1);

  assign move_left[0]  = lookup.start && !lookup.leftmost && (left_offset > 0);
  assign move_left[1]  = lookup.start && !lookup.leftmost && (left_offset == 3'sd2);
  assign move_right[0] = lookup.stop && !lookup.rightmost && (right_offset == -3'sd2);
  assign move_right[1] = lookup.stop && !lookup.rightmost && (right_offset < 0);

  // Roles are picked by case, so that no read passes the end of the
  // neighbourhood; a role is never 3.
  logic [2:0][1:0] role_row;

  always_comb begin
    case (row_role)
      2'd0:    role_row = neighbourhood[0];
      2'd2:    role_row = neighbourhood[2];
      default: role_row = neighbourhood[1];
    endcase
  end

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      if (move_left[pixel]) begin
        class_next[2 * pixel +: 2] = role_row[0];
      end else if (move_right[pixel]) begin
        class_next[2 * pixel +: 2] = role_row[2];
      end else begin
        class_next[2 * pixel +: 2] = role_row[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Look-up and output registers
  // --------------------------------------------------------------------------

  logic       found_valid;
  logic       found_sof;
  logic       found_eol;
  logic [3:0] found_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      found_sof   <= 1'b0;
      found_eol   <= 1'b0;
      found_class <= '0;
      mask_valid  <= 1'b0;
      mask_sof    <= 1'b0;
      mask_eol    <= 1'b0;
      mask_class  <= '0;
    end else begin
      found_valid <= lookup.valid & line_mask & ~frame_abort;
      found_sof   <= lookup.first & line_top;
      found_eol   <= lookup.last;
      found_class <= class_next;
      mask_valid  <= found_valid & ~frame_abort;
      mask_sof    <= found_valid & found_sof & ~frame_abort;
      mask_eol    <= found_valid & found_eol & ~frame_abort;
      mask_class  <= (found_valid && !frame_abort) ? found_class : 4'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(px_valid && (px_row != '0)) || (head_col == px_col + 10'd2))
    else $error("stored rows out of step with the incoming pair");
  // verilator lint_on SYNCASYNCNET

endmodule
