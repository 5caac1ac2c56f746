// ----------------------------------------------------------------------------
// line_buffer.sv : five rotating line memories and read-ahead
// ----------------------------------------------------------------------------
module line_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Pair stream
  input  logic             px_valid,
  input  logic             px_flush,
  input  logic             px_first,
  input  logic             px_last,
  input  logic [10:0]      px_row,
  input  logic [19:0]      px_cur,
  input  logic             frame_start,
  input  logic             frame_abort,
  // Only the low bits are used, because the flush rows lie within five of H
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]      frame_height,
  // verilator lint_on UNUSEDSIGNAL

  // Stored rows r-1 (slot 1) to r-5 (slot 5), one pair each per shift
  output logic             store_shift,
  output logic [9:0]       store_col,
  output logic [5:1][19:0] store_pair
);

  typedef enum logic [2:0] {
    STREAM,
    READ_FIRST,
    CAPTURE_FIRST,
    SHIFT_FIRST,
    READ_SECOND,
    CAPTURE_SECOND,
    READY
  } fetch_t;

  fetch_t fetch_state;

  // --------------------------------------------------------------------------
  // Pair phase within a word
  // --------------------------------------------------------------------------

  logic [1:0] phase_q;
  logic [1:0] phase;

  assign phase = px_first ? 2'd0 : phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (px_valid) begin
      phase_q <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Write path
  // --------------------------------------------------------------------------

  logic        hold0_clk;
  logic        hold1_clk;
  logic [19:0] hold0;
  logic [19:0] hold1;
  logic        write_now;
  logic [59:0] write_word;
  logic [8:0]  write_address;
  logic [2:0]  write_macro;

  clock_gate u_gate_hold0 (
    .clk         (clk),
    .enable      (px_valid & (phase == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (hold0_clk)
  );

  clock_gate u_gate_hold1 (
    .clk         (clk),
    .enable      (px_valid & (phase == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (hold1_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0 <= px_cur;
  end

  always_ff @(posedge hold1_clk) begin
    hold1 <= px_cur;
  end

  // A word is written with its third pair, or with the last pair of the line
  assign write_now  = px_valid & ~px_flush & ((phase == 2'd2) | px_last);
  assign write_word = {px_cur,
                       (phase == 2'd1) ? px_cur : hold1,
                       (phase == 2'd0) ? px_cur : hold0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (px_valid && px_first) begin
      write_address <= '0;
    end else if (write_now) begin
      write_address <= write_address + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read-ahead sequencing
  // --------------------------------------------------------------------------

  // The first two words of every stored row are read in the blanking, so the
  // window head holds pair p+2 from the clock the pixel input holds pair 0.
  logic       read_now;
  logic       capture_now;
  logic [1:0] pair_select;
  logic [8:0] read_address;

  assign read_now    = (fetch_state == READ_FIRST) | (fetch_state == READ_SECOND) |
                       (px_valid & (phase == 2'd1) & ~px_last);
  assign capture_now = (fetch_state == CAPTURE_FIRST) | (fetch_state == CAPTURE_SECOND) |
                       (px_valid & (phase == 2'd2));
  assign store_shift = (fetch_state == SHIFT_FIRST) | (fetch_state == READ_SECOND) |
                       (fetch_state == CAPTURE_SECOND) | px_valid;

  // The pair select runs one clock ahead, so the slot multiplexers are driven
  // from a register. It equals the incoming pair's phase on every line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_select <= '0;
    end else if (fetch_state == CAPTURE_FIRST) begin
      pair_select <= '0;
    end else if (store_shift) begin
      pair_select <= (pair_select == 2'd2) ? 2'd0 : pair_select + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= STREAM;
    end else if (frame_abort) begin
      fetch_state <= STREAM;
    end else if (px_valid) begin
      fetch_state <= px_last ? READ_FIRST : STREAM;
    end else begin
      case (fetch_state)
        READ_FIRST:     fetch_state <= CAPTURE_FIRST;
        CAPTURE_FIRST:  fetch_state <= SHIFT_FIRST;
        SHIFT_FIRST:    fetch_state <= READ_SECOND;
        READ_SECOND:    fetch_state <= CAPTURE_SECOND;
        CAPTURE_SECOND: fetch_state <= READY;
        default:        fetch_state <= fetch_state;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (px_valid && px_last) begin
      read_address <= '0;
    end else if (read_now) begin
      read_address <= read_address + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_col <= '0;
    end else if (fetch_state == CAPTURE_FIRST) begin
      store_col <= '0;
    end else if (store_shift) begin
      store_col <= store_col + 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Row rotation
  // --------------------------------------------------------------------------

  // Row r lies in macro r mod 5. Slots above row 0 or below row H-1 are pointed
  // at the macro of the edge row, which gives the clamped rows of the window.
  logic [2:0]      next_macro;
  logic [2:0]      flush_gap;
  logic [2:0]      flush_depth;
  logic [5:1][2:0] next_slot;
  logic [5:1][2:0] slot_macro;

  assign next_macro  = (write_macro == 3'd4) ? 3'd0 : write_macro + 3'd1;
  // Flush line f is row H-1+f, so the next line needs slots up to f+1 clamped
  assign flush_gap   = px_row[2:0] + 3'd2 - frame_height[2:0];
  assign flush_depth = px_flush ? flush_gap : 3'd0;

  always_comb begin
    for (int slot = 1; slot <= 5; slot++) begin
      logic [2:0] depth;
      logic [3:0] rotated;
      depth   = (flush_depth > 3'(slot)) ? flush_depth : 3'(slot);
      rotated = {1'b0, next_macro} + 4'd5 - {1'b0, depth};
      if (!px_flush && ((px_row + 11'd1) < 11'(slot))) begin
        next_slot[slot] = 3'd0;
      end else if (rotated >= 4'd5) begin
        next_slot[slot] = 3'(rotated - 4'd5);
      end else begin
        next_slot[slot] = rotated[2:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_macro <= '0;
    end else if (frame_start) begin
      write_macro <= '0;
    end else if (px_valid && px_last) begin
      write_macro <= next_macro;
    end
  end

  logic slot_clk;

  clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (px_valid & px_last),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_macro <= '0;
    end else begin
      slot_macro <= next_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Macros and capture registers
  // --------------------------------------------------------------------------

  logic [4:0]       macro_enable;
  logic [4:0]       macro_write;
  logic [4:0][8:0]  macro_address;
  // Bits [63:60] are written as zero and never read back
  // verilator lint_off UNUSEDSIGNAL
  logic [4:0][63:0] read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]       capture_clk;
  logic [59:0]      capture_0;
  logic [59:0]      capture_1;
  logic [59:0]      capture_2;
  logic [59:0]      capture_3;
  logic [59:0]      capture_4;
  logic [4:0][59:0] capture;

  always_comb begin
    for (int macro = 0; macro < 5; macro++) begin
      macro_write[macro]   = write_now & (write_macro == 3'(macro));
      macro_enable[macro]  = read_now | macro_write[macro];
      macro_address[macro] = macro_write[macro] ? write_address : read_address;
    end
  end

  sram_512x64 u_ram_0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data ({4'd0, write_word}),
    .write_mask ('1),
    .scan_en    (scan_en),
    .read_data  (read_data[0])
  );

  sram_512x64 u_ram_1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data ({4'd0, write_word}),
    .write_mask ('1),
    .scan_en    (scan_en),
    .read_data  (read_data[1])
  );

  sram_512x64 u_ram_2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data ({4'd0, write_word}),
    .write_mask ('1),
    .scan_en    (scan_en),
    .read_data  (read_data[2])
  );

  sram_512x64 u_ram_3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data ({4'd0, write_word}),
    .write_mask ('1),
    .scan_en    (scan_en),
    .read_data  (read_data[3])
  );

  sram_512x64 u_ram_4 (
    .clk        (clk),
    .enable     (macro_enable[4]),
    .write      (macro_write[4]),
    .address    (macro_address[4]),
    .write_data ({4'd0, write_word}),
    .write_mask ('1),
    .scan_en    (scan_en),
    .read_data  (read_data[4])
  );

  // One gate per macro keeps each capture register beside its macro's pins
  clock_gate u_gate_capture_0 (.clk(clk), .enable(capture_now), .test_enable(scan_en), .gated_clk(capture_clk[0]));
  clock_gate u_gate_capture_1 (.clk(clk), .enable(capture_now), .test_enable(scan_en), .gated_clk(capture_clk[1]));
  clock_gate u_gate_capture_2 (.clk(clk), .enable(capture_now), .test_enable(scan_en), .gated_clk(capture_clk[2]));
  clock_gate u_gate_capture_3 (.clk(clk), .enable(capture_now), .test_enable(scan_en), .gated_clk(capture_clk[3]));
  clock_gate u_gate_capture_4 (.clk(clk), .enable(capture_now), .test_enable(scan_en), .gated_clk(capture_clk[4]));

  always_ff @(posedge capture_clk[0]) begin
    capture_0 <= read_data[0][59:0];
  end

  always_ff @(posedge capture_clk[1]) begin
    capture_1 <= read_data[1][59:0];
  end

  always_ff @(posedge capture_clk[2]) begin
    capture_2 <= read_data[2][59:0];
  end

  always_ff @(posedge capture_clk[3]) begin
    capture_3 <= read_data[3][59:0];
  end

  always_ff @(posedge capture_clk[4]) begin
    capture_4 <= read_data[4][59:0];
  end

  assign capture = {capture_4, capture_3, capture_2, capture_1, capture_0};

  // --------------------------------------------------------------------------
  // Slot selection
  // --------------------------------------------------------------------------

  // The pair is picked in each macro's word first, which halves the rotation
  logic [4:0][19:0] macro_pair;

  always_comb begin
    for (int macro = 0; macro < 5; macro++) begin
      case (pair_select)
        2'd1:    macro_pair[macro] = capture[macro][39:20];
        2'd2:    macro_pair[macro] = capture[macro][59:40];
        default: macro_pair[macro] = capture[macro][19:0];
      endcase
    end
  end

  // Padded to the index's eight values, so that no read passes the end of
  // the array; slot_macro only ever holds 0 to 4.
  logic [7:0][19:0] macro_pair_padded;

  assign macro_pair_padded = {60'(0), macro_pair};

  always_comb begin
    for (int slot = 1; slot <= 5; slot++) begin
      store_pair[slot] = macro_pair_padded[slot_macro[slot]];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(px_valid && px_first && (px_row != '0) && (fetch_state != READY)))
    else $error("line started before its stored rows were read ahead");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(px_valid && (px_row != '0)) || (pair_select == phase))
    else $error("pair select out of step with the incoming pair");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(read_now && write_now))
    else $error("line memory read and write in one clock");
  // verilator lint_on SYNCASYNCNET

endmodule
