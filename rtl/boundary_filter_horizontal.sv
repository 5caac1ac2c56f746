// ----------------------------------------------------------------------------
// boundary_filter_horizontal.sv : segment edge sums and row offsets
// ----------------------------------------------------------------------------
module boundary_filter_horizontal #(
  parameter int NUM_OFFSETS = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Stored rows r-1 to r-5 at the window head
  input  logic              store_shift,
  input  logic [2:0]        head_phase,
  input  logic [5:1][19:0]  head_pair,

  // Incoming row r and row r-1 at the same column
  input  logic              win_valid,
  input  logic [2:0]        win_phase,
  input  logic [19:0]       win_in,
  input  logic [19:0]       win_up1,

  // Segment timing and line role
  input  logic              segment_end,
  input  logic              segment_start,
  input  logic              decide,
  input  logic              rotate,
  input  logic [6:0]        last_segment,

  // Offset of the look-up segment's boundary
  output logic signed [2:0] offset
);

  typedef struct packed {
    logic [13:0]        strength;
    logic signed [2:0]  offset;
  } candidate_t;

  // Both subtractions run side by side and the borrow picks the positive one
  function automatic logic [9:0] distance(input logic [9:0] first, input logic [9:0] second);
    logic [10:0] forward;
    logic [9:0]  backward;
    forward  = {1'b0, first} - {1'b0, second};
    backward = second - first;
    return forward[10] ? backward : forward[9:0];
  endfunction

  // A later offset wins only when it is strictly stronger
  function automatic candidate_t prefer(input candidate_t earlier, input candidate_t later);
    return (later.strength > earlier.strength) ? later : earlier;
  endfunction

  // --------------------------------------------------------------------------
  // Stored-row edges, offsets -2 to +1
  // --------------------------------------------------------------------------

  // Index 0 to 3 holds offsets -2 to +1: rows y-1/y, y/y+1, y+1/y+2, y+2/y+3
  localparam int FIRST_INDEX = (NUM_OFFSETS >= 4) ? 0 : 1;

  logic        stored_clk;
  logic        edge_first;
  logic [13:0] segment_sum [4];

  clock_gate u_gate_stored (
    .clk         (clk),
    .enable      (store_shift),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    edge_first <= (head_phase == 3'd0);
  end

  generate
    for (genvar index = 0; index < 4; index++) begin : gen_offset
      if (index >= FIRST_INDEX) begin : gen_sum
        logic signed [10:0] edge_even;
        logic signed [10:0] edge_odd;
        logic [13:0]        segment_base;

        // The edge stage only subtracts, and the accumulator takes the magnitude
        // as an inversion plus a carry, so both stages stay short.
        always_ff @(posedge stored_clk) begin
          edge_even <= $signed({1'b0, head_pair[5 - index][9:0]}) - $signed({1'b0, head_pair[4 - index][9:0]});
          edge_odd  <= $signed({1'b0, head_pair[5 - index][19:10]}) - $signed({1'b0, head_pair[4 - index][19:10]});
        end

        assign segment_base = edge_first ? 14'd0 : segment_sum[index];

        always_ff @(posedge stored_clk) begin
          segment_sum[index] <= segment_base +
                                14'(edge_even[9:0] ^ {10{edge_even[10]}}) + 14'(edge_even[10]) +
                                14'(edge_odd[9:0] ^ {10{edge_odd[10]}}) + 14'(edge_odd[10]);
        end
      end else begin : gen_no_sum
        // verilator lint_off UNUSEDSIGNAL
        logic [19:0] unused_row_5;
        // verilator lint_on UNUSEDSIGNAL

        assign unused_row_5       = head_pair[5];
        assign segment_sum[index] = '0;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Preference order 0, -1, +1, -2
  // --------------------------------------------------------------------------

  logic       pair_clk;
  logic       best_clk;
  logic       pair_valid;
  candidate_t pair_first;
  candidate_t pair_second;
  // The winning strength is used only by the +2 offset
  // verilator lint_off UNUSEDSIGNAL
  candidate_t pair_best;
  // verilator lint_on UNUSEDSIGNAL
  candidate_t second_next;
  logic signed [2:0] best_offset;

  always_comb begin
    second_next = '{strength: segment_sum[3], offset: 3'sd1};
    if (NUM_OFFSETS >= 4) begin
      second_next = prefer(second_next, '{strength: segment_sum[0], offset: -3'sd2});
    end
  end

  clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (segment_end & decide),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_first  <= prefer('{strength: segment_sum[2], offset: 3'sd0},
                          '{strength: segment_sum[1], offset: -3'sd1});
    pair_second <= second_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= segment_end & decide;
    end
  end

  clock_gate u_gate_best (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  assign pair_best = prefer(pair_first, pair_second);

  always_ff @(posedge best_clk) begin
    best_offset <= pair_best.offset;
  end

  // --------------------------------------------------------------------------
  // Incoming-row edge, offset +2
  // --------------------------------------------------------------------------

  logic signed [2:0] decision;

  generate
    if (NUM_OFFSETS == 5) begin : gen_plus_two
      logic        near_clk;
      logic        total_clk;
      logic        near_valid;
      logic [2:0]  near_phase;
      logic [9:0]  near_even;
      logic [9:0]  near_odd;
      logic [13:0] near_total;
      logic [13:0] best_strength;

      always_ff @(posedge best_clk) begin
        best_strength <= pair_best.strength;
      end

      clock_gate u_gate_near (
        .clk         (clk),
        .enable      (win_valid & decide),
        .test_enable (scan_en),
        .gated_clk   (near_clk)
      );

      always_ff @(posedge near_clk) begin
        near_even  <= distance(win_up1[9:0], win_in[9:0]);
        near_odd   <= distance(win_up1[19:10], win_in[19:10]);
        near_phase <= win_phase;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          near_valid <= 1'b0;
        end else begin
          near_valid <= win_valid & decide;
        end
      end

      clock_gate u_gate_total (
        .clk         (clk),
        .enable      (near_valid),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
      );

      always_ff @(posedge total_clk) begin
        if (near_phase == 3'd0) begin
          near_total <= 14'(near_even) + 14'(near_odd);
        end else begin
          near_total <= near_total + 14'(near_even) + 14'(near_odd);
        end
      end

      // The segment's last incoming pair joins the sum in the same clock as
      // the comparison, to keep the mask latency at twelve clocks.
      assign decision = ({1'b0, near_total} + 15'(near_even) + 15'(near_odd) > {1'b0, best_strength}) ?
                        3'sd2 : best_offset;

      // verilator lint_off SYNCASYNCNET
      assert property (@(posedge clk) disable iff (!rst_n)
                       !(segment_start && decide) || (near_valid && (near_phase == 3'd7)))
        else $error("row offset decided without the segment's last incoming pair");
      // verilator lint_on SYNCASYNCNET
    end else begin : gen_no_plus_two
      // verilator lint_off UNUSEDSIGNAL
      logic unused_near;
      // verilator lint_on UNUSEDSIGNAL

      assign unused_near = win_valid ^ (^win_phase) ^ (^win_in) ^ (^win_up1);
      assign decision    = best_offset;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Decisions of the boundary, one per segment
  // --------------------------------------------------------------------------

  // Decisions are taken on row B-2 and rotate through the chain on rows B-1
  // to B+1, so the chain's tap at the last segment always holds the next one.
  logic                    chain_clk;
  logic signed [2:0]       offset_next;
  logic [119:0][2:0]       chain;
  logic [127:0][2:0]       chain_padded;

  // Padded to the index's 128 values, so that no read passes the end of the
  // chain; last_segment never exceeds 119.
  assign chain_padded = {24'(0), chain};
  assign offset_next  = decide ? decision : $signed(chain_padded[last_segment]);

  clock_gate u_gate_chain (
    .clk         (clk),
    .enable      (segment_start & (decide | rotate)),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain <= {chain[118:0], offset_next};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (segment_start) begin
      offset <= offset_next;
    end
  end

endmodule
