// ----------------------------------------------------------------------------
// boundary_filter_vertical.sv : column offsets of the output row
// ----------------------------------------------------------------------------
module boundary_filter_vertical #(
  parameter int NUM_OFFSETS = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Output row, pairs 8c+9 (index 0) down to 8c+6 (index 3)
  input  logic [3:0][19:0]  out_row,

  // Segment timing
  input  logic              enable,
  input  logic              segment_end,
  input  logic              segment_start,

  // Offsets of the look-up segment's left and right boundaries
  output logic signed [2:0] offset_left,
  output logic signed [2:0] offset_right
);

  typedef struct packed {
    logic [9:0]         strength;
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
  // Edge strengths around boundary B = 16(c+1)
  // --------------------------------------------------------------------------

  // Columns B-3 to B+2 are the odd sample of pair 8c+6 up to the even sample of
  // 8c+9. Fewer offsets leave the outer columns unused.
  // verilator lint_off UNUSEDSIGNAL
  logic [5:0][9:0] sample;
  // verilator lint_on UNUSEDSIGNAL

  assign sample = {out_row[0][9:0],
                   out_row[1][19:10], out_row[1][9:0],
                   out_row[2][19:10], out_row[2][9:0],
                   out_row[3][19:10]};

  logic       edge_clk;
  logic       edge_valid;
  logic [9:0] strength [5];

  clock_gate u_gate_edge (
    .clk         (clk),
    .enable      (segment_end & enable),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  // Index 0 to 4 holds offsets -2 to +2
  generate
    for (genvar index = 0; index < 5; index++) begin : gen_offset
      if ((NUM_OFFSETS >= 4 || index > 0) && (NUM_OFFSETS == 5 || index < 4)) begin : gen_strength
        always_ff @(posedge edge_clk) begin
          strength[index] <= distance(sample[index + 1], sample[index]);
        end
      end else begin : gen_no_strength
        assign strength[index] = '0;
      end
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= segment_end & enable;
    end
  end

  // --------------------------------------------------------------------------
  // Preference order 0, -1, +1, -2, +2
  // --------------------------------------------------------------------------

  logic       pair_clk;
  candidate_t pair_first;
  candidate_t pair_second;
  candidate_t second_next;

  always_comb begin
    second_next = '{strength: strength[3], offset: 3'sd1};
    if (NUM_OFFSETS >= 4) begin
      second_next = prefer(second_next, '{strength: strength[0], offset: -3'sd2});
    end
  end

  clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (edge_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_first  <= prefer('{strength: strength[2], offset: 3'sd0},
                          '{strength: strength[1], offset: -3'sd1});
    pair_second <= second_next;
  end

  // The three comparisons of the last step run side by side
  logic signed [2:0] decision;

  generate
    if (NUM_OFFSETS == 5) begin : gen_plus_two
      logic [9:0] plus_two;

      always_ff @(posedge pair_clk) begin
        plus_two <= strength[4];
      end

      always_comb begin
        if (pair_second.strength > pair_first.strength) begin
          decision = (plus_two > pair_second.strength) ? 3'sd2 : pair_second.offset;
        end else begin
          decision = (plus_two > pair_first.strength) ? 3'sd2 : pair_first.offset;
        end
      end
    end else begin : gen_no_plus_two
      assign decision = (pair_second.strength > pair_first.strength) ? pair_second.offset : pair_first.offset;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Offsets of the look-up segment
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_left  <= '0;
      offset_right <= '0;
    end else if (segment_start) begin
      offset_left  <= offset_right;
      offset_right <= decision;
    end
  end

endmodule
