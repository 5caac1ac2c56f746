// ----------------------------------------------------------------------------
// logo_pkg.sv : shared types and sizes
// ----------------------------------------------------------------------------
package logo_pkg;

  // Frame limits
  localparam int MAX_PAIRS         = 960;
  localparam int MAX_LINES         = 1080;
  localparam int MAX_BLOCK_COLUMNS = 120;
  localparam int MAX_BLOCK_ROWS    = 68;

  // Applied detection settings, moved as one bundle from clk_cfg
  typedef struct packed {
    logic [12:0] grad_threshold;
    logic [17:0] sad_margin;
    logic [8:0]  edge_min;
    logic [3:0]  dominance;
    logic [5:0]  conf_inc;
    logic [5:0]  conf_dec;
    logic [5:0]  cand_level;
    logic [5:0]  overlay_level;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    grad_threshold : 13'd256,
    sad_margin     : 18'd512,
    edge_min       : 9'd16,
    dominance      : 4'd3,
    conf_inc       : 6'd4,
    conf_dec       : 6'd2,
    cand_level     : 6'd16,
    overlay_level  : 6'd40
  };

  // Counter events and values, clk_core side
  typedef struct packed {
    logic [31:0] frames;
    logic [31:0] geometry;
    logic [31:0] line_period;
    logic [31:0] malformed;
    logic [31:0] short_blanking;
    logic [31:0] late_results;
    logic [31:0] dropped_results;
    logic [31:0] classified;
  } counters_t;

endpackage
