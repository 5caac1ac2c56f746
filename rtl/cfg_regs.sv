// ----------------------------------------------------------------------------
// cfg_regs.sv : register port and configuration registers
// ----------------------------------------------------------------------------
module cfg_regs
  import logo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  // Writes ignore the bits above the widest field, bits [31:18]
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Crossing
  output config_t     config_registers,
  output logic        config_written,
  output logic        snapshot_requested,
  input  logic        config_pending,
  input  logic        snapshot_busy,
  input  logic        snapshot_error,
  input  logic        snapshot_valid,
  input  logic        core_in_reset,
  input  counters_t   snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h574C_4731;

  // Register map
  localparam logic [7:0] ADDRESS_ID              = 8'h00;
  localparam logic [7:0] ADDRESS_GRAD_THRESHOLD  = 8'h02;
  localparam logic [7:0] ADDRESS_SAD_MARGIN      = 8'h03;
  localparam logic [7:0] ADDRESS_EDGE_MIN        = 8'h04;
  localparam logic [7:0] ADDRESS_DOMINANCE       = 8'h05;
  localparam logic [7:0] ADDRESS_CONFIDENCE_STEP = 8'h06;
  localparam logic [7:0] ADDRESS_CLASS_LEVELS    = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS          = 8'h08;
  localparam logic [7:0] ADDRESS_SNAPSHOT        = 8'h09;
  localparam logic [4:0] COUNTER_PAGE            = 5'b00010;

  logic        counter_address;
  logic        stall;
  logic        accept;
  logic        write;
  logic        write_grad_threshold;
  logic        write_sad_margin;
  logic        write_edge_min;
  logic        write_dominance;
  logic        write_confidence_step;
  logic        write_class_levels;
  logic        grad_threshold_clk;
  logic        sad_margin_clk;
  logic        edge_min_clk;
  logic        confidence_step_clk;
  logic        class_levels_clk;
  logic [12:0] grad_threshold;
  logic [17:0] sad_margin;
  logic [8:0]  edge_min;
  logic [3:0]  dominance;
  logic [5:0]  conf_inc;
  logic [5:0]  conf_dec;
  logic [5:0]  cand_level;
  logic [5:0]  overlay_level;
  logic [31:0] counter_value;
  logic [31:0] read_value;

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  // A counter read waits for an open snapshot. The clock of an acknowledge
  // takes no request, since the host changes it only after that clock.
  assign counter_address = (cfg_addr[7:3] == COUNTER_PAGE);
  assign stall           = counter_address & ~cfg_we & snapshot_busy;
  assign accept          = cfg_req & ~cfg_ack & ~stall;
  assign write           = accept & cfg_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= accept;
      cfg_rdata <= (accept && !cfg_we) ? read_value : '0;
    end
  end

  // Write strobes
  assign write_grad_threshold  = write & (cfg_addr == ADDRESS_GRAD_THRESHOLD);
  assign write_sad_margin      = write & (cfg_addr == ADDRESS_SAD_MARGIN);
  assign write_edge_min        = write & (cfg_addr == ADDRESS_EDGE_MIN);
  assign write_dominance       = write & (cfg_addr == ADDRESS_DOMINANCE);
  assign write_confidence_step = write & (cfg_addr == ADDRESS_CONFIDENCE_STEP);
  assign write_class_levels    = write & (cfg_addr == ADDRESS_CLASS_LEVELS);

  assign config_written     = write_grad_threshold | write_sad_margin | write_edge_min
                            | write_dominance | write_confidence_step | write_class_levels;
  assign snapshot_requested = write & (cfg_addr == ADDRESS_SNAPSHOT);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  // The clock gates also open during reset. A simulation that starts with the
  // reset already low gives no falling edge, and the reset values then load
  // on the gated clock instead.

  // GRAD_THRESHOLD
  clock_gate u_gate_grad_threshold (
    .clk         (clk),
    .enable      (write_grad_threshold | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (grad_threshold_clk)
  );

  always_ff @(posedge grad_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_threshold <= CONFIG_DEFAULT.grad_threshold;
    end else begin
      grad_threshold <= cfg_wdata[12:0];
    end
  end

  // SAD_MARGIN
  clock_gate u_gate_sad_margin (
    .clk         (clk),
    .enable      (write_sad_margin | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sad_margin_clk)
  );

  always_ff @(posedge sad_margin_clk or negedge rst_n) begin
    if (!rst_n) begin
      sad_margin <= CONFIG_DEFAULT.sad_margin;
    end else begin
      sad_margin <= cfg_wdata[17:0];
    end
  end

  // EDGE_MIN
  clock_gate u_gate_edge_min (
    .clk         (clk),
    .enable      (write_edge_min | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (edge_min_clk)
  );

  always_ff @(posedge edge_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_min <= CONFIG_DEFAULT.edge_min;
    end else begin
      edge_min <= cfg_wdata[8:0];
    end
  end

  // DOMINANCE, too narrow for a clock gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dominance <= CONFIG_DEFAULT.dominance;
    end else if (write_dominance) begin
      dominance <= cfg_wdata[3:0];
    end
  end

  // CONFIDENCE_STEP
  clock_gate u_gate_confidence_step (
    .clk         (clk),
    .enable      (write_confidence_step | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (confidence_step_clk)
  );

  always_ff @(posedge confidence_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      conf_inc <= CONFIG_DEFAULT.conf_inc;
      conf_dec <= CONFIG_DEFAULT.conf_dec;
    end else begin
      conf_inc <= cfg_wdata[5:0];
      conf_dec <= cfg_wdata[13:8];
    end
  end

  // CLASS_LEVELS
  clock_gate u_gate_class_levels (
    .clk         (clk),
    .enable      (write_class_levels | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (class_levels_clk)
  );

  always_ff @(posedge class_levels_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_level    <= CONFIG_DEFAULT.cand_level;
      overlay_level <= CONFIG_DEFAULT.overlay_level;
    end else begin
      cand_level    <= cfg_wdata[5:0];
      overlay_level <= cfg_wdata[13:8];
    end
  end

  assign config_registers.grad_threshold = grad_threshold;
  assign config_registers.sad_margin     = sad_margin;
  assign config_registers.edge_min       = edge_min;
  assign config_registers.dominance      = dominance;
  assign config_registers.conf_inc       = conf_inc;
  assign config_registers.conf_dec       = conf_dec;
  assign config_registers.cand_level     = cand_level;
  assign config_registers.overlay_level  = overlay_level;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The held counters belong to clk_core. They are selected only while
  // snapshot_valid is set, when the core no longer writes them.
  always_comb begin
    case (cfg_addr[2:0])
      3'd0:    counter_value = snapshot.frames;
      3'd1:    counter_value = snapshot.geometry;
      3'd2:    counter_value = snapshot.line_period;
      3'd3:    counter_value = snapshot.malformed;
      3'd4:    counter_value = snapshot.short_blanking;
      3'd5:    counter_value = snapshot.late_results;
      3'd6:    counter_value = snapshot.dropped_results;
      default: counter_value = snapshot.classified;
    endcase
  end

  always_comb begin
    read_value = '0;
    if (counter_address) begin
      if (snapshot_valid) begin
        read_value = counter_value;
      end
    end else begin
      case (cfg_addr)
        ADDRESS_ID:              read_value = ID_VALUE;
        ADDRESS_GRAD_THRESHOLD:  read_value[12:0] = grad_threshold;
        ADDRESS_SAD_MARGIN:      read_value[17:0] = sad_margin;
        ADDRESS_EDGE_MIN:        read_value[8:0] = edge_min;
        ADDRESS_DOMINANCE:       read_value[3:0] = dominance;
        ADDRESS_CONFIDENCE_STEP: read_value = {18'd0, conf_dec, 2'd0, conf_inc};
        ADDRESS_CLASS_LEVELS:    read_value = {18'd0, overlay_level, 2'd0, cand_level};
        ADDRESS_STATUS:          read_value = {27'd0, core_in_reset, snapshot_valid,
                                               snapshot_error, snapshot_busy, config_pending};
        default:                 read_value = '0;
      endcase
    end
  end

endmodule
