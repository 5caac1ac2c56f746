// ----------------------------------------------------------------------------
// boundary_filter_classes.sv : class fetch, three-row store, neighbourhood
// ----------------------------------------------------------------------------
module boundary_filter_classes (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Fetch requests from the line sequencing
  input  logic                 fetch_begin,
  input  logic [6:0]           fetch_row,
  input  logic [1:0]           fetch_slot,
  input  logic                 fetch_pair,
  input  logic                 frame_abort,

  // State store fetch port
  output logic                 fetch_enable,
  output logic                 fetch_bank,
  output logic [8:0]           fetch_address,
  // Confidence bits belong to the classifier
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]          fetch_data,
  // verilator lint_on UNUSEDSIGNAL

  // Neighbourhood of the look-up segment
  input  logic [1:0]           row_slot,
  input  logic                 line_start,
  input  logic                 advance,
  output logic [2:0][2:0][1:0] neighbourhood
);

  localparam int WORDS = logo_pkg::MAX_BLOCK_COLUMNS / 8;

  // --------------------------------------------------------------------------
  // Request sequencing
  // --------------------------------------------------------------------------

  logic       busy;
  logic       second;
  logic [6:0] row;
  logic [1:0] slot;
  logic [3:0] word;
  logic [8:0] row_base;

  // Block row k starts at word (k div 2) x 15 of macro k mod 2
  assign row_base = 9'({row[6:1], 4'd0} - {4'd0, row[6:1]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      second        <= 1'b0;
      row           <= '0;
      slot          <= '0;
      word          <= '0;
      fetch_enable  <= 1'b0;
      fetch_bank    <= 1'b0;
      fetch_address <= '0;
    end else begin
      fetch_enable  <= busy & ~frame_abort;
      fetch_bank    <= row[0];
      fetch_address <= row_base + 9'(word);

      if (frame_abort) begin
        busy <= 1'b0;
      end else if (fetch_begin) begin
        busy   <= 1'b1;
        second <= fetch_pair;
        row    <= fetch_row;
        slot   <= fetch_slot;
        word   <= '0;
      end else if (busy) begin
        if (word != 4'(WORDS - 1)) begin
          word <= word + 4'd1;
        end else if (second) begin
          // Only block rows 0 and 1 are fetched as a pair, into slots 0 and 1
          second <= 1'b0;
          row    <= row + 7'd1;
          slot   <= slot + 2'd1;
          word   <= '0;
        end else begin
          busy <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Returned words
  // --------------------------------------------------------------------------

  logic [1:0] request_slot;
  logic [1:0] waiting_slot;
  logic [1:0] arrived_slot;
  logic [1:0] captured_slot;
  logic       waiting;
  logic       arrived;
  logic       captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_slot  <= '0;
      waiting_slot  <= '0;
      arrived_slot  <= '0;
      captured_slot <= '0;
      waiting       <= 1'b0;
      arrived       <= 1'b0;
      captured      <= 1'b0;
    end else begin
      request_slot  <= slot;
      waiting_slot  <= request_slot;
      arrived_slot  <= waiting_slot;
      captured_slot <= arrived_slot;
      waiting       <= fetch_enable;
      arrived       <= waiting;
      captured      <= arrived;
    end
  end

  // The state store's read data goes straight into this register
  logic        capture_clk;
  logic [15:0] capture;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (arrived),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int column = 0; column < 8; column++) begin
      capture[2 * column +: 2] <= fetch_data[8 * column + 6 +: 2];
    end
  end

  // --------------------------------------------------------------------------
  // Class store, block rows k-1 to k+1
  // --------------------------------------------------------------------------

  // Each slot shifts in its fifteen words in order, so word w ends at index w.
  logic [2:0]                   store_clk;
  logic [WORDS-1:0][15:0]       store_0;
  logic [WORDS-1:0][15:0]       store_1;
  logic [WORDS-1:0][15:0]       store_2;

  clock_gate u_gate_store_0 (
    .clk         (clk),
    .enable      (captured & (captured_slot == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (store_clk[0])
  );

  clock_gate u_gate_store_1 (
    .clk         (clk),
    .enable      (captured & (captured_slot == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (store_clk[1])
  );

  clock_gate u_gate_store_2 (
    .clk         (clk),
    .enable      (captured & (captured_slot == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (store_clk[2])
  );

  always_ff @(posedge store_clk[0]) begin
    store_0 <= {capture, store_0[WORDS-1:1]};
  end

  always_ff @(posedge store_clk[1]) begin
    store_1 <= {capture, store_1[WORDS-1:1]};
  end

  always_ff @(posedge store_clk[2]) begin
    store_2 <= {capture, store_2[WORDS-1:1]};
  end

  // --------------------------------------------------------------------------
  // Neighbourhood
  // --------------------------------------------------------------------------

  logic [6:0]      column;
  logic [3:0][1:0] slot_class;
  logic [2:0][1:0] role_class;
  logic [2:0][1:0] role_slot;

  // The stores and the slots are padded to their indices' full range, so that
  // no read passes the end of an array. The padding reads as class 0, as does
  // a column beyond the last word.
  logic [15:0][15:0] store_0_padded;
  logic [15:0][15:0] store_1_padded;
  logic [15:0][15:0] store_2_padded;

  assign store_0_padded = {{(16 - WORDS){16'h0000}}, store_0};
  assign store_1_padded = {{(16 - WORDS){16'h0000}}, store_1};
  assign store_2_padded = {{(16 - WORDS){16'h0000}}, store_2};

  always_comb begin
    slot_class[3] = '0;
    if (column < 7'(8 * WORDS)) begin
      slot_class[0] = store_0_padded[column[6:3]][2 * column[2:0] +: 2];
      slot_class[1] = store_1_padded[column[6:3]][2 * column[2:0] +: 2];
      slot_class[2] = store_2_padded[column[6:3]][2 * column[2:0] +: 2];
    end else begin
      slot_class[2:0] = '0;
    end
  end

  // Roles 0, 1 and 2 are block rows r0-1, r0 and r0+1
  assign role_slot[1] = row_slot;
  assign role_slot[2] = (row_slot == 2'd2) ? 2'd0 : row_slot + 2'd1;
  assign role_slot[0] = (row_slot == 2'd0) ? 2'd2 : row_slot - 2'd1;

  always_comb begin
    for (int role = 0; role < 3; role++) begin
      role_class[role] = slot_class[role_slot[role]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
    end else if (line_start) begin
      column <= '0;
    end else if (advance) begin
      column <= column + 7'd1;
    end
  end

  logic neighbourhood_clk;

  clock_gate u_gate_neighbourhood (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (neighbourhood_clk)
  );

  always_ff @(posedge neighbourhood_clk) begin
    for (int role = 0; role < 3; role++) begin
      neighbourhood[role] <= {role_class[role], neighbourhood[role][2:1]};
    end
  end

endmodule
