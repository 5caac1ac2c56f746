// ----------------------------------------------------------------------------
// state_store.sv : block state macros, arbiter and clearing sweep
// ----------------------------------------------------------------------------
module state_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Boundary filter fetch
  input  logic        fetch_enable,
  input  logic        fetch_bank,
  input  logic [8:0]  fetch_address,
  output logic [63:0] fetch_data,

  output logic        sweep_done,

  // Classifier access
  input  logic        state_request,
  input  logic        state_write,
  input  logic        state_bank,
  input  logic [8:0]  state_address,
  input  logic [2:0]  state_lane,
  input  logic [7:0]  state_byte,
  output logic        state_grant,
  output logic [63:0] state_data
);

  localparam logic [8:0] LAST_WORD = 9'd509;

  // ==========================================================================
  // Clearing sweep
  // ==========================================================================

  logic [8:0] sweep_address;
  logic       sweep_step;

  // The filter keeps its priority during the sweep, so both macros pause
  // together and stay on one address counter.
  assign sweep_step = ~sweep_done & ~fetch_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= '0;
      sweep_done    <= 1'b0;
    end else if (sweep_step) begin
      sweep_address <= sweep_address + 9'd1;
      if (sweep_address == LAST_WORD) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic        classifier_blocked;
  logic [63:0] lane_mask;

  assign classifier_blocked = fetch_enable & (fetch_bank == state_bank);
  assign state_grant        = state_request & sweep_done & ~classifier_blocked;
  assign lane_mask          = 64'hFF << {state_lane, 3'b000};

  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [8:0]  ram_address [2];
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;
  logic [63:0] ram_read_data [2];

  assign ram_write_data = sweep_done ? {8{state_byte}} : 64'd0;
  assign ram_write_mask = sweep_done ? lane_mask : {64{1'b1}};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic fetch_here;
    logic state_here;

    assign fetch_here = fetch_enable & (fetch_bank == 1'(bank));
    assign state_here = state_grant & (state_bank == 1'(bank));

    assign ram_enable[bank] = fetch_here | state_here | sweep_step;
    assign ram_write[bank]  = ~fetch_here & (sweep_step | state_write);

    always_comb begin
      if (fetch_here) begin
        ram_address[bank] = fetch_address;
      end else if (sweep_done) begin
        ram_address[bank] = state_address;
      end else begin
        ram_address[bank] = sweep_address;
      end
    end
  end

  sram_512x64 u_ram_0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data),
    .write_mask (ram_write_mask),
    .scan_en    (scan_en),
    .read_data  (ram_read_data[0])
  );

  sram_512x64 u_ram_1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data),
    .write_mask (ram_write_mask),
    .scan_en    (scan_en),
    .read_data  (ram_read_data[1])
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic [1:0]  read_issued;
  logic [63:0] capture_0;
  logic [63:0] capture_1;
  logic [1:0]  fetch_bank_delay;
  logic [1:0]  state_bank_delay;
  logic        capture_0_clk;
  logic        capture_1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued      <= '0;
      fetch_bank_delay <= '0;
      state_bank_delay <= '0;
    end else begin
      read_issued      <= ram_enable & ~ram_write;
      fetch_bank_delay <= {fetch_bank_delay[0], fetch_bank};
      state_bank_delay <= {state_bank_delay[0], state_bank};
    end
  end

  // Each macro output goes straight into its own register, since the
  // clock-to-output leaves no room for a bank mux in front of it.
  clock_gate u_gate_capture_0 (
    .clk         (clk),
    .enable      (read_issued[0]),
    .test_enable (scan_en),
    .gated_clk   (capture_0_clk)
  );

  clock_gate u_gate_capture_1 (
    .clk         (clk),
    .enable      (read_issued[1]),
    .test_enable (scan_en),
    .gated_clk   (capture_1_clk)
  );

  always_ff @(posedge capture_0_clk) begin
    capture_0 <= ram_read_data[0];
  end

  always_ff @(posedge capture_1_clk) begin
    capture_1 <= ram_read_data[1];
  end

  assign fetch_data = fetch_bank_delay[1] ? capture_1 : capture_0;
  assign state_data = state_bank_delay[1] ? capture_1 : capture_0;

endmodule
