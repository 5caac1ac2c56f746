// ----------------------------------------------------------------------------
// logo_model.sv : reference model of the logo and caption detector
// ----------------------------------------------------------------------------
package logo_model;

  // ==========================================================================
  // Frame limits
  // ==========================================================================
  localparam int MIN_WIDTH        = 64;
  localparam int MAX_WIDTH        = 1920;
  localparam int MIN_HEIGHT       = 32;
  localparam int MAX_HEIGHT       = 1080;
  localparam int BLOCK            = 16;
  localparam int STORE_COLUMNS    = 120;
  localparam int STORE_ROWS       = 68;
  localparam int FLUSH_LINES      = 4;
  localparam int BLANKING_PERIODS = 5;
  localparam int MAX_CONFIDENCE   = 63;
  localparam int MAX_PERIOD       = 65535;
  localparam int MIN_HBLANK       = 16;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam int ADDR_ID              = 'h00;
  localparam int ADDR_GRAD_THRESHOLD  = 'h02;
  localparam int ADDR_SAD_MARGIN      = 'h03;
  localparam int ADDR_EDGE_MIN        = 'h04;
  localparam int ADDR_DOMINANCE       = 'h05;
  localparam int ADDR_CONFIDENCE_STEP = 'h06;
  localparam int ADDR_CLASS_LEVELS    = 'h07;
  localparam int ADDR_STATUS          = 'h08;
  localparam int ADDR_SNAPSHOT        = 'h09;
  localparam int ADDR_FRAMES          = 'h10;
  localparam int ADDR_GEOMETRY        = 'h11;
  localparam int ADDR_LINE_PERIOD     = 'h12;
  localparam int ADDR_MALFORMED       = 'h13;
  localparam int ADDR_SHORT_BLANKING  = 'h14;
  localparam int ADDR_LATE_RESULTS    = 'h15;
  localparam int ADDR_DROPPED_RESULTS = 'h16;
  localparam int ADDR_CLASSIFIED      = 'h17;

  localparam bit [31:0] ID_VALUE = 32'h574C_4731;

  localparam int STATUS_CONFIG_PENDING  = 0;
  localparam int STATUS_SNAPSHOT_BUSY   = 1;
  localparam int STATUS_SNAPSHOT_ERROR  = 2;
  localparam int STATUS_SNAPSHOT_VALID  = 3;
  localparam int STATUS_CORE_IN_RESET   = 4;

  typedef enum int {REG_UNLISTED, REG_CONFIG, REG_READ_ONLY, REG_WRITE_ONLY, REG_COUNTER} register_kind_t;

  function automatic register_kind_t register_kind(int address);
    case (address)
      ADDR_ID, ADDR_STATUS:                           return REG_READ_ONLY;
      ADDR_GRAD_THRESHOLD, ADDR_SAD_MARGIN, ADDR_EDGE_MIN, ADDR_DOMINANCE,
      ADDR_CONFIDENCE_STEP, ADDR_CLASS_LEVELS:        return REG_CONFIG;
      ADDR_SNAPSHOT:                                  return REG_WRITE_ONLY;
      default: begin
        if (address >= ADDR_FRAMES && address <= ADDR_CLASSIFIED) return REG_COUNTER;
        return REG_UNLISTED;
      end
    endcase
  endfunction

  // Unlisted bits of a configuration register are not stored and read as zero
  function automatic bit [31:0] register_fields(int address);
    case (address)
      ADDR_GRAD_THRESHOLD:  return 32'h0000_1FFF;
      ADDR_SAD_MARGIN:      return 32'h0003_FFFF;
      ADDR_EDGE_MIN:        return 32'h0000_01FF;
      ADDR_DOMINANCE:       return 32'h0000_000F;
      ADDR_CONFIDENCE_STEP: return 32'h0000_3F3F;
      ADDR_CLASS_LEVELS:    return 32'h0000_3F3F;
      default:              return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit [31:0] register_default(int address);
    case (address)
      ADDR_ID:              return ID_VALUE;
      ADDR_GRAD_THRESHOLD:  return 32'd256;
      ADDR_SAD_MARGIN:      return 32'd512;
      ADDR_EDGE_MIN:        return 32'd16;
      ADDR_DOMINANCE:       return 32'd3;
      ADDR_CONFIDENCE_STEP: return 32'h0000_0204;
      ADDR_CLASS_LEVELS:    return 32'h0000_2810;
      default:              return 32'h0000_0000;
    endcase
  endfunction

  // ==========================================================================
  // Detection settings
  // ==========================================================================
  typedef struct {
    int grad_threshold;
    int sad_margin;
    int edge_min;
    int dominance;
    int conf_inc;
    int conf_dec;
    int cand_level;
    int overlay_level;
  } settings_t;

  class register_file;
    bit [31:0] value [8];

    function new();
      reset();
    endfunction

    function void reset();
      for (int address = 0; address < 8; address++)
        value[address] = register_default(address);
    endfunction

    function void write(int address, bit [31:0] data);
      if (register_kind(address) == REG_CONFIG)
        value[address] = data & register_fields(address);
    endfunction

    function settings_t settings();
      settings_t s;
      s.grad_threshold = int'(value[ADDR_GRAD_THRESHOLD][12:0]);
      s.sad_margin     = int'(value[ADDR_SAD_MARGIN][17:0]);
      s.edge_min       = int'(value[ADDR_EDGE_MIN][8:0]);
      s.dominance      = int'(value[ADDR_DOMINANCE][3:0]);
      s.conf_inc       = int'(value[ADDR_CONFIDENCE_STEP][5:0]);
      s.conf_dec       = int'(value[ADDR_CONFIDENCE_STEP][13:8]);
      s.cand_level     = int'(value[ADDR_CLASS_LEVELS][5:0]);
      s.overlay_level  = int'(value[ADDR_CLASS_LEVELS][13:8]);
      return s;
    endfunction
  endclass

  function automatic settings_t default_settings();
    register_file registers = new();
    return registers.settings();
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================
  typedef struct {
    bit [31:0] frames;
    bit [31:0] geometry;
    bit [31:0] line_period;
    bit [31:0] malformed;
    bit [31:0] short_blanking;
    bit [31:0] late_results;
    bit [31:0] dropped_results;
    bit [31:0] classified;
  } counters_t;

  function automatic bit [31:0] counter_value(counters_t counters, int address);
    case (address)
      ADDR_FRAMES:          return counters.frames;
      ADDR_GEOMETRY:        return counters.geometry;
      ADDR_LINE_PERIOD:     return counters.line_period;
      ADDR_MALFORMED:       return counters.malformed;
      ADDR_SHORT_BLANKING:  return counters.short_blanking;
      ADDR_LATE_RESULTS:    return counters.late_results;
      ADDR_DROPPED_RESULTS: return counters.dropped_results;
      ADDR_CLASSIFIED:      return counters.classified;
      default:              return 32'd0;
    endcase
  endfunction

  // ==========================================================================
  // Frame samples
  // ==========================================================================
  class frame_image;
    int width;
    int height;
    int current [];
    int previous [];

    function new(int width, int height);
      this.width    = width;
      this.height   = height;
      this.current  = new[width * height];
      this.previous = new[width * height];
      foreach (current[i]) begin
        current[i]  = 0;
        previous[i] = 0;
      end
    endfunction

    function void set(int x, int y, int current_value, int previous_value);
      current[y * width + x]  = current_value & 10'h3FF;
      previous[y * width + x] = previous_value & 10'h3FF;
    endfunction

    // Clamped access
    function int sample(int x, int y);
      if (x < 0) x = 0;
      if (x >= width) x = width - 1;
      if (y < 0) y = 0;
      if (y >= height) y = height - 1;
      return current[y * width + x];
    endfunction

    function int pair_current(int p, int y);
      return (current[y * width + 2 * p + 1] << 10) | current[y * width + 2 * p];
    endfunction

    function int pair_previous(int p, int y);
      return (previous[y * width + 2 * p + 1] << 10) | previous[y * width + 2 * p];
    endfunction
  endclass

  // ==========================================================================
  // Gradient
  // ==========================================================================
  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint later_of(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic int orientation_bin(int gx_in, int gy_in);
    int gx = gx_in;
    int gy = gy_in;
    int ax;
    int ay;
    if (gy < 0 || (gy == 0 && gx < 0)) begin
      gx = -gx;
      gy = -gy;
    end
    ax = absolute(gx);
    ay = gy;
    if (256 * ay < 106 * ax) return gx >= 0 ? 0 : 7;
    if (ay < ax)             return gx >= 0 ? 1 : 6;
    if (106 * ay < 256 * ax) return gx >= 0 ? 2 : 5;
    return gx >= 0 ? 3 : 4;
  endfunction

  // Returns -1 for a pixel that is not an edge pixel
  function automatic int edge_bin(frame_image image, int x, int r, int threshold);
    int gx;
    int gy;
    gx = image.sample(x + 1, r - 1) + 2 * image.sample(x + 1, r) + image.sample(x + 1, r + 1)
       - image.sample(x - 1, r - 1) - 2 * image.sample(x - 1, r) - image.sample(x - 1, r + 1);
    gy = image.sample(x - 1, r + 1) + 2 * image.sample(x, r + 1) + image.sample(x + 1, r + 1)
       - image.sample(x - 1, r - 1) - 2 * image.sample(x, r - 1) - image.sample(x + 1, r - 1);
    if (absolute(gx) + absolute(gy) > threshold) return orientation_bin(gx, gy);
    return -1;
  endfunction

  // ==========================================================================
  // Block statistics
  // ==========================================================================
  class block_stats;
    int block_columns;
    int block_rows;
    int zero_sad [];
    int count [];

    function new(frame_image image, int threshold);
      int block;
      int bin;
      block_columns = image.width / BLOCK;
      block_rows    = (image.height + BLOCK - 1) / BLOCK;
      zero_sad = new[block_columns * block_rows];
      count    = new[block_columns * block_rows * 8];
      foreach (zero_sad[i]) zero_sad[i] = 0;
      foreach (count[i]) count[i] = 0;
      for (int y = 0; y < image.height; y++) begin
        for (int x = 0; x < block_columns * BLOCK; x++) begin
          block = (y / BLOCK) * block_columns + x / BLOCK;
          zero_sad[block] += absolute(image.current[y * image.width + x] - image.previous[y * image.width + x]);
          bin = edge_bin(image, x, y, threshold);
          if (bin >= 0) count[block * 8 + bin]++;
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Classification of one block
  // ==========================================================================
  function automatic int class_of(int confidence, int dominant, settings_t s);
    if (confidence < s.cand_level)    return 0;
    if (confidence < s.overlay_level) return 1;
    if (dominant == 0 || dominant == 3 || dominant == 4 || dominant == 7) return 3;
    return 2;
  endfunction

  function automatic void classify_block(input settings_t s, input block_stats stats, input int block,
                                         input bit [35:0] result, inout int confidence, output int class_value);
    int total = 0;
    int peak = 0;
    int dominant = 0;
    bit is_static;
    bit is_edged;
    longint candidate;
    for (int b = 0; b < 8; b++) begin
      total += stats.count[block * 8 + b];
      if (stats.count[block * 8 + b] > peak) begin
        peak = stats.count[block * 8 + b];
        dominant = b;
      end
    end
    candidate = longint'(result[17:0]) + longint'(s.sad_margin);
    is_static = (result[34:27] == 0 && result[26:18] == 0) || (longint'(stats.zero_sad[block]) <= candidate);
    is_edged  = (total >= s.edge_min) && (8 * peak >= s.dominance * total);
    if (is_static && is_edged) confidence = confidence + s.conf_inc > MAX_CONFIDENCE ? MAX_CONFIDENCE : confidence + s.conf_inc;
    else                       confidence = confidence - s.conf_dec < 0 ? 0 : confidence - s.conf_dec;
    class_value = class_of(confidence, dominant, s);
  endfunction

  // ==========================================================================
  // Boundary filter and mask
  // ==========================================================================
  class frame_mask;
    int width;
    int height;
    int block_columns;
    int block_rows;
    int offsets [$];
    int shift_h [];     // [k * block_columns + c], boundary rows 16k
    int shift_v [];     // [k * height + y], boundary columns 16k
    int classes [];     // state store classes [row * STORE_COLUMNS + column]

    function new(frame_image image, int num_offsets, int store_classes []);
      int preference [5] = '{0, -1, 1, -2, 2};
      width         = image.width;
      height        = image.height;
      block_columns = width / BLOCK;
      block_rows    = (height + BLOCK - 1) / BLOCK;
      for (int i = 0; i < num_offsets; i++) offsets.push_back(preference[i]);
      classes = new[STORE_ROWS * STORE_COLUMNS];
      foreach (classes[i]) classes[i] = store_classes[i];
      shift_h = new[block_columns * (block_rows > 0 ? block_rows : 1)];
      shift_v = new[block_columns * height];
      foreach (shift_h[i]) shift_h[i] = 0;
      foreach (shift_v[i]) shift_v[i] = 0;
      for (int k = 1; k < block_rows; k++)
        for (int c = 0; c < block_columns; c++)
          shift_h[k * block_columns + c] = horizontal_shift(image, k, c);
      for (int k = 1; k < block_columns; k++)
        for (int y = 0; y < height; y++)
          shift_v[k * height + y] = vertical_shift(image, k, y);
    endfunction

    function int horizontal_shift(frame_image image, int k, int c);
      int best = 0;
      int best_strength = -1;
      foreach (offsets[j]) begin
        int strength = 0;
        for (int x = BLOCK * c; x < BLOCK * c + BLOCK; x++)
          strength += absolute(image.sample(x, BLOCK * k + offsets[j]) - image.sample(x, BLOCK * k + offsets[j] - 1));
        if (strength > best_strength) begin
          best = offsets[j];
          best_strength = strength;
        end
      end
      return best;
    endfunction

    function int vertical_shift(frame_image image, int k, int y);
      int best = 0;
      int best_strength = -1;
      foreach (offsets[j]) begin
        int strength = absolute(image.sample(BLOCK * k + offsets[j], y) - image.sample(BLOCK * k + offsets[j] - 1, y));
        if (strength > best_strength) begin
          best = offsets[j];
          best_strength = strength;
        end
      end
      return best;
    endfunction

    function int pixel_class(int x, int y);
      int c0 = x / BLOCK;
      int r0 = y / BLOCK;
      int r = r0;
      int c = c0;
      int d;
      if (r0 >= 1) begin
        d = shift_h[r0 * block_columns + c0];
        if (d > 0 && y < BLOCK * r0 + d) r = r0 - 1;
      end
      if (r0 + 1 < block_rows) begin
        d = shift_h[(r0 + 1) * block_columns + c0];
        if (d < 0 && y >= BLOCK * (r0 + 1) + d) r = r0 + 1;
      end
      if (c0 >= 1) begin
        d = shift_v[c0 * height + y];
        if (d > 0 && x < BLOCK * c0 + d) c = c0 - 1;
      end
      if (c0 + 1 < block_columns) begin
        d = shift_v[(c0 + 1) * height + y];
        if (d < 0 && x >= BLOCK * (c0 + 1) + d) c = c0 + 1;
      end
      return classes[r * STORE_COLUMNS + c];
    endfunction

    function bit [3:0] pair_classes(int p, int y);
      return {2'(pixel_class(2 * p + 1, y)), 2'(pixel_class(2 * p, y))};
    endfunction
  endclass

  // ==========================================================================
  // Frame format
  // ==========================================================================
  // One line of the pixel stream: its first pair at start, pairs valid on every
  // clock up to the last one except for gap_length clocks before pair gap_at.
  typedef struct {
    longint start;
    int     pairs;
    bit     sof;
    bit     eol;
    int     gap_at;
    int     gap_length;
  } line_t;

  typedef enum int {
    FRAME_GOOD,
    FRAME_BAD_WIDTH,
    FRAME_LINE_LENGTH,
    FRAME_LINE_GAP,
    FRAME_SHORT_HBLANK,
    FRAME_NO_SECOND_LINE,
    FRAME_TOO_MANY_LINES,
    FRAME_STRAY_LINE,
    FRAME_TOO_FEW_LINES,
    FRAME_SHORT_BLANKING
  } frame_condition_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  class frame_timeline;
    line_t  lines [$];
    longint next_sof;
    int     width;
    int     height;
    int     period;
    int     block_columns;
    int     block_rows;
    frame_condition_t condition;
    longint detect_first;       // earliest clock that shows the condition
    longint detect_last;        // latest clock at which it can be seen
    longint blanking;           // P after the start of the last line
    longint settled;            // 5P after the start of the last line
    longint row_complete [];
    longint row_expire [];

    int     margin;
    string  ambiguity;

    function new(line_t lines [$], longint next_sof, int margin);
      this.lines     = lines;
      this.next_sof  = next_sof;
      this.margin    = margin;
      this.ambiguity = "";
      analyze();
    endfunction

    function longint line_end(int l);
      return lines[l].start + lines[l].pairs - 1 + (lines[l].gap_at >= 0 ? lines[l].gap_length : 0);
    endfunction

    // The condition seen first is the one that counts
    function void flag(frame_condition_t c, longint first, longint last);
      if (condition != FRAME_GOOD && first >= detect_first) return;
      condition    = c;
      detect_first = first;
      detect_last  = last;
    endfunction

    // Input time of pair p of input row r, flush rows included
    function longint pair_time(int p, int r);
      if (r < height) return lines[r].start + p + ((lines[r].gap_at >= 0 && p >= lines[r].gap_at) ? lines[r].gap_length : 0);
      return lines[height - 1].start + longint'(r - height + 1) * period + p;
    endfunction

    function void analyze();
      int pairs;
      condition    = FRAME_GOOD;
      detect_first = NEVER;
      detect_last  = NEVER;
      pairs  = lines[0].pairs;
      width  = 2 * pairs;
      period = lines.size() > 1 ? int'(lines[1].start - lines[0].start) : 0;
      height = 1;
      if (lines.size() < 2 || period > MAX_PERIOD) begin
        period = 0;
        flag(FRAME_NO_SECOND_LINE, lines[0].start + MAX_PERIOD, lines[0].start + MAX_PERIOD + 2);
      end else begin
        for (int l = 1; l < lines.size(); l++) begin
          if (lines[l].start - lines[l - 1].start > period) break;
          height++;
        end
      end
      block_columns = width / BLOCK;
      block_rows    = (height + BLOCK - 1) / BLOCK;
      blanking = period > 0 ? lines[height - 1].start + period : NEVER;
      settled  = period > 0 ? lines[height - 1].start + BLANKING_PERIODS * period : NEVER;

      // First line
      if (pairs > MAX_WIDTH / 2)
        flag(FRAME_BAD_WIDTH, lines[0].start + MAX_WIDTH / 2, line_end(0));
      else if (width % BLOCK != 0 || width < MIN_WIDTH)
        flag(FRAME_BAD_WIDTH, line_end(0), line_end(0));
      else if (lines[0].gap_at >= 0)
        flag(FRAME_BAD_WIDTH, lines[0].start + lines[0].gap_at, lines[0].start + lines[0].gap_at + lines[0].gap_length);

      // Later lines
      for (int l = 1; l < height; l++) begin
        if (lines[l].start - line_end(l - 1) - 1 < MIN_HBLANK)
          flag(FRAME_SHORT_HBLANK, lines[l].start, lines[l].start);
        else if (l == MAX_HEIGHT)
          flag(FRAME_TOO_MANY_LINES, lines[l].start, lines[l].start);
        else if (lines[l].gap_at >= 0 && lines[l].gap_at < lines[l].pairs)
          flag(FRAME_LINE_GAP, lines[l].start + lines[l].gap_at, lines[l].start + lines[l].gap_at + lines[l].gap_length);
        else if (lines[l].pairs < pairs)
          flag(FRAME_LINE_LENGTH, line_end(l), line_end(l));
        else if (lines[l].pairs > pairs)
          flag(FRAME_LINE_LENGTH, lines[l].start + pairs - 1, line_end(l));
      end

      // After the last line
      if (period > 0) begin
        if (height < MIN_HEIGHT)
          flag(FRAME_TOO_FEW_LINES, blanking, blanking);
        if (height < lines.size())
          flag(FRAME_STRAY_LINE, lines[height].start, lines[height].start);
        if (next_sof < settled)
          flag(FRAME_SHORT_BLANKING, next_sof, next_sof);
      end

      // Completion and expiry of block rows
      row_complete = new[block_rows > 0 ? block_rows : 1];
      row_expire   = new[block_rows > 0 ? block_rows : 1];
      for (int k = 0; k < block_rows; k++) begin
        longint sad_done;
        longint count_done;
        sad_done   = line_end((BLOCK * k + BLOCK - 1) < height - 1 ? BLOCK * k + BLOCK - 1 : height - 1);
        if (BLOCK * k + BLOCK <= height - 1) count_done = line_end(BLOCK * k + BLOCK);
        else count_done = blanking == NEVER ? NEVER : blanking + pairs - 1;
        row_complete[k] = sad_done > count_done ? sad_done : count_done;
        row_expire[k]   = (BLOCK * k + 2 * BLOCK <= height - 1) ? lines[BLOCK * k + 2 * BLOCK].start : NEVER;
        if (near_detection(row_complete[k]) || near_detection(row_expire[k]))
          ambiguity = $sformatf("block row %0d completes or expires next to the condition at %0d", k, detect_first);
        if (row_complete[k] >= detect_first) row_complete[k] = NEVER;
        if (row_expire[k] >= detect_first) row_expire[k] = NEVER;
      end
    endfunction

    // A completion or expiry this close to the condition has no defined outcome
    function bit near_detection(longint t);
      if (detect_first == NEVER || t == NEVER) return 0;
      return t > detect_first - margin && t < detect_last + margin;
    endfunction

    // The block learns the frame's block rows when blanking begins
    function bit geometry_known();
      return blanking < detect_first && height >= MIN_HEIGHT;
    endfunction
  endclass

  // ==========================================================================
  // Classifier, result sequencing and counters
  // ==========================================================================
  typedef enum int {SEQ_IDLE, SEQ_WAITING, SEQ_ACTIVE} sequence_state_t;

  typedef struct {
    bit [35:0] result;
    longint    transferred;
  } pending_result_t;

  localparam longint LONG_AGO = -64'd1_000_000_000;

  class detector_model;
    int              num_offsets;
    int              margin;
    int              confidence [];
    int              classes [];
    counters_t       counters;
    longint          counters_changed;
    sequence_state_t state;
    int              index;
    bit              head_started;
    int              frame_blocks;
    int              block_columns;
    settings_t       settings;
    block_stats      stats;
    longint          complete_at [];
    longint          expire_at [];
    longint          classified_at [];
    bit              classified_exact [];
    longint          last_close;
    longint          last_processed;
    longint          busy_until;
    pending_result_t pending [$];
    string           ambiguity [$];
    bit              tracing;
    string           trace [$];

    function new(int num_offsets, int margin);
      this.num_offsets = num_offsets;
      this.margin      = margin;
      tracing     = 0;
      confidence  = new[STORE_ROWS * STORE_COLUMNS];
      classes     = new[STORE_ROWS * STORE_COLUMNS];
      complete_at = new[STORE_ROWS];
      expire_at   = new[STORE_ROWS];
      classified_at = new[STORE_ROWS];
      classified_exact = new[STORE_ROWS];
      core_reset(0);
    endfunction

    function void note(string text);
      if (tracing) trace.push_back(text);
    endfunction

    function void note_ambiguity(string text);
      ambiguity.push_back(text);
    endfunction

    function void counter_event(longint now);
      counters_changed = now;
    endfunction

    // Core reset: pipeline, counters and applied settings cleared, state swept
    function void core_reset(longint now);
      foreach (confidence[i]) begin
        confidence[i] = 0;
        classes[i]    = 0;
      end
      counters         = '{default: 0};
      counters_changed = now;
      state            = SEQ_IDLE;
      index            = 0;
      head_started     = 0;
      frame_blocks     = -1;
      block_columns    = 0;
      settings         = default_settings();
      stats            = null;
      last_close       = LONG_AGO;
      last_processed   = LONG_AGO;
      busy_until       = now;
      pending.delete();
      foreach (complete_at[k]) begin
        complete_at[k]   = NEVER;
        expire_at[k]     = NEVER;
        classified_at[k] = LONG_AGO;
        classified_exact[k] = 0;
      end
    endfunction

    // pix_sof of a frame that is taken: close the previous frame, open this one
    // A result still offered at the close, not yet transferred, counts as held
    // when the core would have kept it waiting.
    function frame_mask open_frame(longint now, frame_image image, settings_t applied, bit width_valid,
                                   bit offered_held);
      frame_mask mask;
      if (offered_held) begin
        counters.late_results++;
        counter_event(now);
        note($sformatf("%0d: offered result %0d held at the close, late", now, index));
      end
      if (last_processed > now - margin && busy_until > now)
        note_ambiguity($sformatf("result handled at %0d, close at %0d", last_processed, now));

      // Every result transferred and not yet judged is held by the block
      while (pending.size() > 0) begin
        if (pending[0].transferred > now - margin)
          note_ambiguity($sformatf("result transferred at %0d, close at %0d", pending[0].transferred, now));
        counters.late_results++;
        counter_event(now);
        busy_until = later_of(busy_until, now) + 2;
        note($sformatf("%0d: result held at the close, late", now));
        void'(pending.pop_front());
      end
      head_started    = 0;
      last_close      = now;
      state           = SEQ_WAITING;
      settings     = applied;
      frame_blocks = -1;
      index        = 0;
      foreach (complete_at[k]) begin
        complete_at[k]   = NEVER;
        expire_at[k]     = NEVER;
        classified_at[k] = LONG_AGO;
        classified_exact[k] = 0;
      end
      if (width_valid) begin
        stats         = new(image, settings.grad_threshold);
        block_columns = stats.block_columns;
        mask          = new(image, num_offsets, classes);
      end else begin
        stats         = null;
        block_columns = 0;
        mask          = null;
      end
      return mask;
    endfunction

    function void frame_rows_known(int block_rows);
      frame_blocks = block_columns * block_rows;
    endfunction

    function void row_complete(longint now, int k);
      if (k < STORE_ROWS) complete_at[k] = now;
    endfunction

    function void row_expired(longint now, int k);
      if (k >= STORE_ROWS) return;
      expire_at[k] = now;
      if (classified_at[k] > now - margin && !(classified_exact[k] && classified_at[k] <= now))
        note_ambiguity($sformatf("block row %0d classified at %0d, expired at %0d", k, classified_at[k], now));
    endfunction

    // A result transferred at the edge that samples pix_sof belongs to the
    // frame being closed, so it is held at the close and late.
    function void result_transferred(longint now, bit [35:0] result);
      pending_result_t entry;
      if (now == last_close) begin
        counters.late_results++;
        counter_event(now);
        last_processed = now;
        busy_until     = later_of(busy_until, now) + 2;
        note($sformatf("%0d: result transferred at the close, late", now));
        return;
      end
      entry.result      = result;
      entry.transferred = now;
      pending.push_back(entry);
    endfunction

    // Block that the head result stands for, or -1 when it is dropped at once
    function int head_block();
      bit [35:0] result = pending[0].result;
      if (state == SEQ_IDLE) return -1;
      if (state == SEQ_WAITING) return result[35] ? 0 : -1;
      if (head_started) return index;
      if (result[35]) return -1;
      if (frame_blocks >= 0 && index >= frame_blocks) return -1;
      return index;
    endfunction

    // True when a result transferred now would wait for its block
    function bit would_wait(bit [35:0] result);
      int block;
      int k;
      if (pending.size() > 0) return 1;
      if (state == SEQ_IDLE) return 0;
      if (state == SEQ_WAITING) begin
        if (!result[35]) return 0;
        block = 0;
      end else begin
        if (result[35]) return 0;
        if (frame_blocks >= 0 && index >= frame_blocks) return 0;
        block = index;
      end
      if (block_columns == 0) return 1;
      k = block / block_columns;
      if (k >= STORE_ROWS) return 1;
      return complete_at[k] == NEVER && expire_at[k] == NEVER;
    endfunction

    function bit presented_is_held(bit [35:0] result);
      return state == SEQ_ACTIVE && pending.size() == 0 && would_wait(result);
    endfunction

    // A result handled in its own transfer clock while the block is idle is
    // taken up exactly one clock later. Only such a result is judged at the
    // expiry and close points themselves. A classification may start up to a
    // margin late, while its block completes, and is taken to last a margin.
    // A drop lasts one clock.
    function void step(longint now);
      while (pending.size() > 0) begin
        bit [35:0] result = pending[0].result;
        int block = head_block();
        bit exact = pending[0].transferred == now && busy_until <= now;
        if (block < 0) begin
          counters.dropped_results++;
          note($sformatf("%0d: result dropped (state %s, first %0d, index %0d)", now, state.name(), result[35], index));
          if (state == SEQ_ACTIVE && !result[35]) index++;
          busy_until = later_of(busy_until, now) + 1;
        end else begin
          int k;
          int c;
          if (state == SEQ_WAITING) begin
            state = SEQ_ACTIVE;
            index = 0;
            exact = 0;
          end
          head_started = 1;
          if (block_columns == 0) break;
          k = block / block_columns;
          c = block % block_columns;
          if (k >= STORE_ROWS) break;
          // A result transferred at the first pair of row 16k + 32 still
          // finds block row k
          if (expire_at[k] != NEVER && !(exact && expire_at[k] == now)) begin
            if (!exact && complete_at[k] != NEVER && now - expire_at[k] < margin)
              note_ambiguity($sformatf("result %0d at %0d, block row %0d expired at %0d", block, now, k, expire_at[k]));
            counters.late_results++;
            busy_until = later_of(busy_until, now) + 1;
            note($sformatf("%0d: result %0d late", now, block));
          end else if (complete_at[k] != NEVER) begin
            int slot = k * STORE_COLUMNS + c;
            int class_value;
            classify_block(settings, stats, block, result, confidence[slot], class_value);
            classes[slot] = class_value;
            classified_at[k]    = now;
            classified_exact[k] = exact;
            busy_until          = later_of(busy_until, now + margin) + margin;
            counters.classified++;
            note($sformatf("%0d: block %0d (%0d, %0d) confidence %0d class %0d", now, block, c, k,
                           confidence[slot], class_value));
          end else begin
            break;
          end
          index++;
          head_started = 0;
        end
        counter_event(now);
        last_processed = now;
        void'(pending.pop_front());
      end
    endfunction

    function void frame_good(longint now, int width, int height, int period);
      counters.frames++;
      counters.geometry    = (32'(height) << 16) | 32'(width);
      counters.line_period = 32'(period) & 32'h0000_FFFF;
      counter_event(now);
    endfunction

    function void frame_malformed(longint now);
      counters.malformed++;
      counter_event(now);
    endfunction

    function void frame_short(longint now);
      counters.short_blanking++;
      counter_event(now);
    endfunction
  endclass

endpackage
