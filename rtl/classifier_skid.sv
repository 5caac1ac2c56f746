// ----------------------------------------------------------------------------
// classifier_skid.sv : two-entry result buffer with registered ready
// ----------------------------------------------------------------------------
module classifier_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [35:0] in_data,
  output logic        in_ready,

  // Frame close marks every entry already held as stale
  input  logic        close,
  input  logic        pop,

  output logic        head_valid,
  output logic        head_stale,
  output logic [35:0] head_data
);

  logic        tail_valid;
  logic        tail_stale;
  logic [35:0] tail_data;
  logic        push;

  assign push = in_valid & in_ready;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic head_from_tail;
  logic head_from_input;
  logic tail_from_input;
  logic head_valid_next;
  logic tail_valid_next;

  assign head_from_tail  = pop & tail_valid;
  assign head_from_input = push & (~head_valid | (pop & ~tail_valid));
  assign tail_from_input = push & ~head_from_input;

  always_comb begin
    head_valid_next = head_valid;
    tail_valid_next = tail_valid;
    if (pop) begin
      head_valid_next = tail_valid;
      tail_valid_next = 1'b0;
    end
    if (head_from_input) begin
      head_valid_next = 1'b1;
    end
    if (tail_from_input) begin
      tail_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_stale <= 1'b0;
      tail_stale <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      in_ready   <= ~(head_valid_next & tail_valid_next);

      if (head_from_input) begin
        head_stale <= 1'b0;
      end else if (head_from_tail) begin
        head_stale <= tail_stale | close;
      end else begin
        head_stale <= head_valid & ~pop & (head_stale | close);
      end

      if (tail_from_input) begin
        tail_stale <= 1'b0;
      end else begin
        tail_stale <= tail_valid & ~pop & (tail_stale | close);
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic head_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = head_from_input | head_from_tail;

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (tail_from_input),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_from_tail ? tail_data : in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= in_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid))
    else $error("classifier_skid: pop from an empty buffer");

  assert property (@(posedge clk) disable iff (!rst_n) !(tail_valid && !head_valid))
    else $error("classifier_skid: tail entry without a head entry");

endmodule
