// ----------------------------------------------------------------------------
// wiarton_logo_tb.sv : self-checking testbench of the logo detector
// ----------------------------------------------------------------------------
module wiarton_logo_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import logo_model::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================
  // The specification fixes the clock at which a frame close and a block row's
  // expiry act on a result taken up at once, and the mask latency. It bounds
  // no other internal delay of the core, so other outcomes that depend on when
  // the core sees an event are only tested this many clocks away from it.
  localparam int  MARGIN        = 24;
  localparam int  DETECT_SLACK  = 12;
  localparam int  MAX_LATENCY   = 12;
  localparam int  SWEEP_CLOCKS  = 510;
  localparam int  SWEEP_DONE    = 800;
  localparam int  CONFIG_DELAY  = 400;
  localparam int  ME_PATIENCE   = 64;
  localparam int  ME_AHEAD      = 4;
  localparam int  CFG_TIMEOUT   = 400;
  localparam int  MAX_ERRORS    = 30;
  localparam real CFG_PERIOD    = 37.037;

  // ==========================================================================
  // Ports
  // ==========================================================================
  // The resets start high and fall at time 0, so that every asynchronous
  // reset acts at once whatever state the flops start in.
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_cfg = 1'b0;
  logic         rst_cfg_n = 1'b1;
  logic         pix_valid;
  logic         pix_sof;
  logic         pix_eol;
  logic [19:0]  pix_cur;
  logic [19:0]  pix_prv;
  logic         mask_valid;
  logic         mask_sof;
  logic         mask_eol;
  logic [3:0]   mask_class;
  logic         me_valid;
  logic [35:0]  me_result;
  logic         me_ready;
  logic [287:0] fmb_in;
  logic [287:0] fmb_out;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  wiarton_logo dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_cur    (pix_cur),
    .pix_prv    (pix_prv),
    .mask_valid (mask_valid),
    .mask_sof   (mask_sof),
    .mask_eol   (mask_eol),
    .mask_class (mask_class),
    .me_valid   (me_valid),
    .me_result  (me_result),
    .me_ready   (me_ready),
    .fmb_in     (fmb_in),
    .fmb_out    (fmb_out),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Random source
  // ==========================================================================
  // A generator of its own keeps the stimulus fixed for a seed whatever the
  // simulator does to $urandom.
  class random_source;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // ==========================================================================
  // Stimulus plans
  // ==========================================================================
  localparam int AT_SOF      = 0;
  localparam int AT_COMPLETE = 1;
  localparam int AT_EXPIRE   = 2;
  localparam int AT_NEXT_SOF = 3;
  localparam int AT_DETECT   = 4;

  typedef struct {
    bit [35:0] result;
    int        anchor;
    int        row;
    int        offset;
  } planned_result_t;

  class frame_plan;
    string           name;
    frame_image      image;
    line_t           lines [$];
    int              blank;
    longint          start_at;
    planned_result_t results [$];

    function new(string name, frame_image image, int period, int blank);
      this.name     = name;
      this.image    = image;
      this.blank    = blank;
      this.start_at = -1;
      for (int l = 0; l < image.height; l++)
        lines.push_back('{start: longint'(l) * period, pairs: image.width / 2, sof: l == 0, eol: 1,
                          gap_at: -1, gap_length: 0});
    endfunction

    function void add_result(bit [35:0] result, int anchor, int row, int offset);
      results.push_back('{result: result, anchor: anchor, row: row, offset: offset});
    endfunction
  endclass

  class frame_run;
    int            serial;
    frame_plan     plan;
    line_t         lines [$];
    frame_timeline timeline;
    longint        start;
    longint        next_sof;
    bit            taken;
    int            epoch;
  endclass

  typedef struct {
    longint input_time;
    bit [3:0] classes;
    bit     sof;
    bit     eol;
    int     frame;
    int     p;
    int     y;
    longint cut_from;
    longint cut_end;
  } mask_pair_t;

  typedef enum int {EV_COMPLETE, EV_EXPIRE, EV_ROWS_KNOWN, EV_GOOD, EV_MALFORMED, EV_SHORT} event_kind_t;

  typedef struct {
    longint      time_at;
    event_kind_t kind;
    int          epoch;
    int          value;
    int          width;
    int          height;
    int          period;
  } core_event_t;

  typedef struct {
    bit [35:0] result;
    longint    earliest;
    int        frame;
    int        index;
  } me_item_t;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string          test_name;
  int             seed;
  real            core_period;
  int             num_offsets;
  random_source   rng;
  detector_model  model;
  int             errors;
  bit             idle_noise;
  event           core_tick;

  // Set once every bench object exists. Gate-level runs start the bench's
  // variables at random values, so the clock ticks wait for it.
  bit             started = 1'b0;

  longint         now;
  longint         core_edges;
  longint         last_observed;
  bit             checks_on;
  bit             core_reset_low;
  longint         core_release_at;
  int             epoch;

  frame_plan      frame_queue [$];
  frame_run       driving;
  int             line_index;
  longint         next_frame_time;
  int             frame_serial;
  frame_run       last_run;
  frame_run       runs [$];

  core_event_t    events [$];
  mask_pair_t     mask_expected [$];
  bit             frame_cut [int];
  int             mask_latency;
  longint         mask_pairs_seen;
  longint         class_seen [4];
  longint         offset_seen [5];
  longint         input_pairs_taken;

  me_item_t       me_queue [$];
  bit             me_presenting;
  me_item_t       me_current;
  longint         me_since;
  bit             me_consumed;
  int             me_stall;
  longint         me_transfers;

  logic [287:0]   fmb_history [3];
  int             fmb_driven;

  register_file   host_registers;
  settings_t      core_pending;
  longint         core_pending_since;
  bit             core_pending_unknown;

  longint         cfg_now;
  bit             cfg_req_kept;
  logic           cfg_req_seen [2];
  logic           cfg_we_seen;
  logic           cfg_ack_seen [2];
  bit             cfg_reset_low;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL [%s] clock %0d: %s", test_name, now, text);
    if (errors >= MAX_ERRORS) $fatal(1, "too many errors");
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.4175;
    #(core_period / 4.0);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_cfg = 1'b0;
    #(CFG_PERIOD / 3.0);
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
    core_reset_low <= !rst_core_n;
  end

  always @(posedge clk_cfg) cfg_reset_low <= !rst_cfg_n;

  // ==========================================================================
  // Configuration as the core should hold it
  // ==========================================================================
  function automatic void config_written(int address, bit [31:0] data);
    host_registers.write(address, data);
    if (register_kind(address) == REG_CONFIG) begin
      core_pending         = host_registers.settings();
      core_pending_since   = now;
      core_pending_unknown = 0;
    end
  endfunction

  function automatic settings_t applied_at_close();
    if (core_pending_unknown) fail("bench: frame opened while the core's configuration is undetermined");
    if (core_pending_since > now - CONFIG_DELAY)
      fail($sformatf("bench: configuration written at %0d is too close to the frame start", core_pending_since));
    return core_pending;
  endfunction

  // ==========================================================================
  // Core reset
  // ==========================================================================
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    model.core_reset(now);
    epoch++;
    events.delete();
    foreach (mask_expected[i]) begin
      if (mask_expected[i].cut_from > last_observed)    mask_expected[i].cut_from = last_observed;
      if (mask_expected[i].cut_end > last_observed + 2) mask_expected[i].cut_end  = last_observed + 2;
    end
    core_pending       = default_settings();
    core_pending_since = now;
  endtask

  task automatic core_reset_release();
    rst_core_n         = 1'b1;
    core_release_at    = core_edges + 1;
    core_pending       = host_registers.settings();
    core_pending_since = core_release_at;
  endtask

  task automatic core_reset_pulse(real width_ns);
    core_reset_assert();
    #(width_ns);
    core_reset_release();
  endtask

  function automatic bit core_settling();
    return rst_core_n !== 1'b1 || core_edges + 1 < core_release_at + SWEEP_DONE;
  endfunction

  // ==========================================================================
  // Pixel driver
  // ==========================================================================
  function automatic longint anchor_time(frame_run run, planned_result_t planned);
    frame_timeline timeline = run.timeline;
    longint base;
    case (planned.anchor)
      AT_SOF:      base = run.start;
      AT_COMPLETE: base = (planned.row < timeline.block_rows && timeline.row_complete[planned.row] != NEVER)
                          ? timeline.row_complete[planned.row] : later(timeline.detect_first, run.start);
      AT_EXPIRE:   base = timeline.row_expire[planned.row];
      AT_NEXT_SOF: base = run.next_sof;
      AT_DETECT:   base = timeline.detect_first;
      default:     base = run.start;
    endcase
    if (base == NEVER) begin
      fail($sformatf("bench: result anchor %0d of %s has no time", planned.anchor, run.plan.name));
      base = run.start;
    end
    return base + planned.offset;
  endfunction

  function automatic frame_image cropped_image(frame_image source, int width, int height);
    frame_image image = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        if (x < source.width && y < source.height)
          image.set(x, y, source.current[y * source.width + x], source.previous[y * source.width + x]);
    return image;
  endfunction

  function automatic void schedule(longint time_at, event_kind_t kind, int value, int width, int height, int period);
    core_event_t entry;
    int position;
    if (time_at == NEVER) return;
    entry = '{time_at: time_at, kind: kind, epoch: epoch, value: value, width: width, height: height, period: period};
    position = events.size();
    while (position > 0 && events[position - 1].time_at > time_at) position--;
    events.insert(position, entry);
  endfunction

  task automatic start_frame(frame_plan plan);
    frame_run run = new();
    frame_timeline timeline;
    frame_mask mask;
    longint last_start;
    bit held;
    run.serial = frame_serial++;
    run.plan   = plan;
    run.start  = now;
    run.epoch  = epoch;
    foreach (plan.lines[l]) begin
      line_t line = plan.lines[l];
      line.start = line.start + now;
      run.lines.push_back(line);
    end
    last_start   = run.lines[run.lines.size() - 1].start;
    run.next_sof = last_start + plan.blank;
    if (frame_queue.size() > 0 && frame_queue[0].start_at > run.next_sof) run.next_sof = frame_queue[0].start_at;
    timeline = new(run.lines, run.next_sof, MARGIN);
    run.timeline = timeline;
    if (timeline.ambiguity != "") fail({"bench: ", plan.name, ": ", timeline.ambiguity});

    // Taken, or ignored during a core reset and its sweep
    if (rst_core_n !== 1'b1 || now < core_release_at + SWEEP_CLOCKS) run.taken = 0;
    else if (now < core_release_at + SWEEP_DONE) begin
      fail($sformatf("bench: %s starts %0d clocks after a core reset", plan.name, now - core_release_at));
      run.taken = 0;
    end else run.taken = 1;

    if (run.taken) begin
      settings_t applied = applied_at_close();
      bit width_valid = timeline.condition != FRAME_BAD_WIDTH;
      frame_image image = plan.image;
      if (width_valid) image = cropped_image(plan.image, timeline.width, timeline.height);
      held = me_presenting && !me_consumed && model.presented_is_held(me_current.result);
      if (held && me_since > now - MARGIN) fail("bench: a result was presented just before the close");
      mask = model.open_frame(now, image, applied, width_valid, held);
      if (held) me_consumed = 1;
      if (mask != null) push_mask(run, mask);
      if (timeline.geometry_known()) schedule(timeline.blanking, EV_ROWS_KNOWN, timeline.block_rows, 0, 0, 0);
      for (int k = 0; k < timeline.block_rows; k++) begin
        schedule(timeline.row_complete[k], EV_COMPLETE, k, 0, 0, 0);
        schedule(timeline.row_expire[k], EV_EXPIRE, k, 0, 0, 0);
      end
      case (timeline.condition)
        FRAME_GOOD:           schedule(timeline.settled, EV_GOOD, 0, timeline.width, timeline.height, timeline.period);
        FRAME_SHORT_BLANKING: schedule(timeline.detect_first, EV_SHORT, 0, 0, 0, 0);
        default:              schedule(timeline.detect_first, EV_MALFORMED, 0, 0, 0, 0);
      endcase
    end

    // The estimator sends its results whether or not the core takes the frame
    foreach (plan.results[i])
      me_queue.push_back('{result: plan.results[i].result, earliest: anchor_time(run, plan.results[i]),
                           frame: run.serial, index: i});
    driving    = run;
    last_run   = run;
    runs.push_back(run);
    line_index = 0;
  endtask

  function automatic void push_mask(frame_run run, frame_mask mask);
    frame_timeline timeline = run.timeline;
    longint cut_from = NEVER;
    longint cut_end  = NEVER;
    for (int k = 1; k < mask.block_rows; k++)
      for (int c = 0; c < mask.block_columns; c++) offset_seen[mask.shift_h[k * mask.block_columns + c] + 2]++;
    for (int k = 1; k < mask.block_columns; k++)
      for (int y = 0; y < mask.height; y++) offset_seen[mask.shift_v[k * mask.height + y] + 2]++;
    if (timeline.period == 0) return;
    if (timeline.condition != FRAME_GOOD) begin
      cut_from = timeline.detect_first;
      cut_end  = timeline.detect_last + DETECT_SLACK;
    end
    for (int y = 0; y < timeline.height; y++) begin
      for (int p = 0; p < timeline.width / 2; p++) begin
        mask_pair_t entry;
        entry.input_time = timeline.pair_time(p, y + FLUSH_LINES);
        if (entry.input_time >= cut_end) return;
        entry.classes  = mask.pair_classes(p, y);
        entry.sof      = p == 0 && y == 0;
        entry.eol      = p == timeline.width / 2 - 1;
        entry.frame    = run.serial;
        entry.p        = p;
        entry.y        = y;
        entry.cut_from = cut_from;
        entry.cut_end  = cut_end;
        mask_expected.push_back(entry);
      end
    end
  endfunction

  task automatic drive_pixels();
    bit         valid = 0;
    bit         sof   = 0;
    bit         eol   = 0;
    logic [19:0] current  = 20'(rng.next());
    logic [19:0] previous = 20'(rng.next());

    if (driving == null && frame_queue.size() > 0 && now >= later(next_frame_time, frame_queue[0].start_at))
      start_frame(frame_queue.pop_front());

    if (driving != null) begin
      line_t line = driving.lines[line_index];
      longint offset = now - line.start;
      if (offset >= 0) begin
        longint pair = offset;
        if (line.gap_at >= 0 && offset >= line.gap_at)
          pair = offset < line.gap_at + line.gap_length ? -1 : offset - line.gap_length;
        if (pair >= 0 && pair < line.pairs) begin
          frame_image image = driving.plan.image;
          valid = 1;
          sof   = line.sof && pair == 0;
          eol   = line.eol && pair == line.pairs - 1;
          if (line_index < image.height && pair < image.width / 2) begin
            current  = 20'(image.pair_current(int'(pair), line_index));
            previous = 20'(image.pair_previous(int'(pair), line_index));
          end
          if (driving.taken && driving.epoch == epoch) input_pairs_taken++;
        end
        if (pair == line.pairs - 1) begin
          line_index++;
          if (line_index == driving.lines.size()) begin
            next_frame_time = driving.next_sof;
            driving = null;
          end
        end
      end
    end

    if (!valid && idle_noise) begin
      sof = rng.below(7) == 0;
      eol = rng.below(7) == 0;
    end
    pix_valid = valid;
    pix_sof   = sof;
    pix_eol   = eol;
    pix_cur   = current;
    pix_prv   = previous;
  endtask

  function automatic void fire_events();
    while (events.size() > 0 && events[0].time_at <= now) begin
      core_event_t entry = events.pop_front();
      if (entry.epoch != epoch) continue;
      case (entry.kind)
        EV_COMPLETE:   model.row_complete(now, entry.value);
        EV_EXPIRE:     model.row_expired(now, entry.value);
        EV_ROWS_KNOWN: model.frame_rows_known(entry.value);
        EV_GOOD:       model.frame_good(now, entry.width, entry.height, entry.period);
        EV_MALFORMED:  model.frame_malformed(now);
        EV_SHORT:      model.frame_short(now);
        default: ;
      endcase
    end
  endfunction

  // ==========================================================================
  // Estimator
  // ==========================================================================
  task automatic drive_estimator();
    if (!me_presenting && me_queue.size() > 0 && me_queue[0].earliest <= now) begin
      me_current    = me_queue.pop_front();
      me_presenting = 1;
      me_since      = now;
      me_consumed   = 0;
      me_stall      = 0;
    end
    me_valid  = me_presenting;
    me_result = me_presenting ? me_current.result : {4'(rng.next()), rng.next()};
  endtask

  task automatic observe_estimator();
    if (!checks_on) return;
    if ($isunknown(me_ready)) begin
      fail("me_ready is unknown");
      return;
    end
    if (me_presenting && me_ready) begin
      me_transfers++;
      if (!me_consumed) model.result_transferred(now, me_current.result);
      me_presenting = 0;
    end
    model.step(now);
    if (model.pending.size() > ME_AHEAD)
      fail($sformatf("the link took %0d results ahead of their blocks", model.pending.size()));
    if (me_presenting && !me_ready && !core_settling() && (me_consumed || !model.would_wait(me_current.result))) begin
      me_stall++;
      if (me_stall == ME_PATIENCE)
        fail($sformatf("me_ready held low for %0d clocks on result %0d of frame %0d, which needs no wait",
                       ME_PATIENCE, me_current.index, me_current.frame));
    end else begin
      me_stall = 0;
    end
  endtask

  // ==========================================================================
  // Mask checker
  // ==========================================================================
  // A mask pair seen at this tick was sent on the previous rising edge, and
  // its latency and cut windows count to that edge.
  task automatic check_mask();
    if (!checks_on) return;
    if ($isunknown({mask_valid, mask_sof, mask_eol, mask_class})) begin
      fail("mask control is unknown");
      return;
    end

    // Pairs whose time has passed
    while (mask_expected.size() > 0) begin
      mask_pair_t entry = mask_expected[0];
      longint due = entry.input_time + 1 + (mask_latency > 0 ? mask_latency : MAX_LATENCY);
      if (frame_cut.exists(entry.frame)) begin
        void'(mask_expected.pop_front());
        continue;
      end
      if (due >= now) break;
      if (due - 1 >= entry.cut_from) frame_cut[entry.frame] = 1;
      else fail($sformatf("mask pair %0d of row %0d of frame %0d missing", entry.p, entry.y, entry.frame));
      void'(mask_expected.pop_front());
    end

    if (mask_valid) begin
      mask_pairs_seen++;
      if (mask_expected.size() == 0) begin
        fail("mask pair sent where none is expected");
      end else begin
        mask_pair_t entry = mask_expected.pop_front();
        longint latency = now - 1 - entry.input_time;
        if (mask_latency == 0) begin
          mask_latency = int'(latency);
          $display("mask latency %0d clocks", latency);
        end
        assert (latency == mask_latency && latency >= 1 && latency <= MAX_LATENCY)
          else fail($sformatf("mask pair %0d of row %0d of frame %0d came after %0d clocks, not %0d",
                              entry.p, entry.y, entry.frame, latency, mask_latency));
        if (now - 1 >= entry.cut_end)
          fail($sformatf("mask pair %0d of row %0d of frame %0d sent after the frame was cut", entry.p, entry.y, entry.frame));
        class_seen[entry.classes[1:0]]++;
        class_seen[entry.classes[3:2]]++;
        if (mask_class !== entry.classes || mask_sof !== entry.sof || mask_eol !== entry.eol)
          fail($sformatf("mask pair %0d of row %0d of frame %0d: class %b sof %b eol %b, expected %b %b %b",
                         entry.p, entry.y, entry.frame, mask_class, mask_sof, mask_eol,
                         entry.classes, entry.sof, entry.eol));
      end
    end else if (mask_sof || mask_eol || mask_class != 0) begin
      fail("mask_sof, mask_eol or mask_class set without mask_valid");
    end
  endtask

  // ==========================================================================
  // Through bus and reset outputs
  // ==========================================================================
  function automatic void drive_through_bus();
    logic [287:0] value;
    for (int word = 0; word < 9; word++) value[32 * word +: 32] = rng.next();
    fmb_history[2] = fmb_history[1];
    fmb_history[1] = fmb_history[0];
    fmb_history[0] = value;
    fmb_in = value;
    fmb_driven++;
  endfunction

  function automatic void check_through_bus();
    if (fmb_driven > 2 && fmb_out !== fmb_history[2])
      fail($sformatf("fmb_out is not fmb_in of two clocks before (bits %h)", fmb_out ^ fmb_history[2]));
  endfunction

  function automatic void check_reset_outputs();
    if (core_reset_low && !rst_core_n) begin
      if (me_ready !== 1'b0)   fail("me_ready high during a core reset");
      if (mask_valid !== 1'b0) fail("mask_valid high during a core reset");
    end
  endfunction

  // ==========================================================================
  // Core clock tick
  // ==========================================================================
  always @(negedge clk_core) if (started) core_clock_tick();

  task automatic core_clock_tick();
    now = core_edges + 1;
    drive_pixels();
    fire_events();
    drive_estimator();
    drive_through_bus();
    scan_in = 16'(rng.next());
    #0.1;
    observe_estimator();
    while (model.trace.size() > 0) $display("model %s", model.trace.pop_front());
    check_mask();
    check_through_bus();
    if (checks_on) check_reset_outputs();
    last_observed = now;
    -> core_tick;
  endtask

  task automatic wait_clocks(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_until(longint clock);
    while (now < clock) @(core_tick);
  endtask

  // Wait until the pixel driver has started every queued frame and finished it
  task automatic wait_frames_done();
    while (frame_queue.size() > 0 || driving != null) @(core_tick);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  always @(negedge clk_cfg) if (started) cfg_clock_tick();

  task automatic cfg_clock_tick();
    #0.1;
    cfg_now++;
    if (checks_on) begin
      if ($isunknown(cfg_ack)) fail("cfg_ack is unknown");
      if (cfg_reset_low && !rst_cfg_n) begin
        if (cfg_ack !== 1'b0) fail("cfg_ack high during a cfg reset");
      end
      // The acknowledge is registered from an edge that sampled the request,
      // and the request sampled in its clock belongs to the same transfer.
      if (cfg_ack === 1'b1) begin
        if (cfg_req_seen[0] !== 1'b1) fail("cfg_ack without a request");
        if (cfg_ack_seen[0] === 1'b1) fail("cfg_ack high for two clocks");
        if (cfg_we_seen === 1'b1 && cfg_rdata !== 32'd0) fail("cfg_rdata not zero on a write");
      end else if (cfg_rdata !== 32'd0) begin
        fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
      end
    end
    cfg_ack_seen[1] = cfg_ack_seen[0];
    cfg_ack_seen[0] = cfg_ack;
    cfg_req_seen[1] = cfg_req_seen[0];
    cfg_req_seen[0] = cfg_req;
    cfg_we_seen     = cfg_we;
  endtask

  // One transfer. The request is driven just after a falling clk_cfg edge and
  // held through the rising edge that samples the acknowledge.
  task automatic cfg_access(input bit write, input int address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit acked, input bit keep = 0,
                            input bit start_now = 0);
    acked     = 0;
    read_data = 0;
    if (!cfg_req_kept && !start_now) @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = 8'(address);
    cfg_wdata = data;
    -> cfg_request_driven;
    for (int waited = 0; waited < CFG_TIMEOUT; waited++) begin
      @(negedge clk_cfg);
      if (rst_cfg_n !== 1'b1) break;
      if (cfg_ack === 1'b1) begin
        read_data = cfg_rdata;
        acked     = 1;
        break;
      end
    end
    if (acked && write) config_written(address, data);
    if (!acked && rst_cfg_n === 1'b1) fail($sformatf("no cfg_ack for address %h", address));
    if (acked) @(negedge clk_cfg);
    cfg_req_kept = acked && keep;
    if (!cfg_req_kept) begin
      cfg_req   = 1'b0;
      cfg_we    = 1'(rng.next());
      cfg_addr  = 8'(rng.next());
      cfg_wdata = rng.next();
    end
  endtask

  task automatic cfg_write(int address, bit [31:0] data, bit keep = 0);
    bit [31:0] unused;
    bit acked;
    cfg_access(1, address, data, unused, acked, keep);
  endtask

  task automatic cfg_read(int address, output bit [31:0] data, input bit keep = 0);
    bit acked;
    cfg_access(0, address, 0, data, acked, keep);
  endtask

  task automatic expect_register(int address, bit [31:0] expected, string label);
    bit [31:0] value;
    cfg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
  endtask

  task automatic expect_status(bit [4:0] expected, bit [4:0] care, string label);
    bit [31:0] value;
    cfg_read(ADDR_STATUS, value);
    if (value[31:5] !== 0 || ((value[4:0] ^ expected) & care) !== 0)
      fail($sformatf("%s: STATUS %b, expected %b under %b", label, value[4:0], expected, care));
  endtask

  task automatic wait_config_taken(string label);
    bit [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      cfg_read(ADDR_STATUS, value);
      if (!value[STATUS_CONFIG_PENDING]) return;
    end
    fail({label, ": config_pending never clears"});
  endtask

  task automatic write_settings(settings_t s);
    cfg_write(ADDR_GRAD_THRESHOLD,  32'(s.grad_threshold));
    cfg_write(ADDR_SAD_MARGIN,      32'(s.sad_margin));
    cfg_write(ADDR_EDGE_MIN,        32'(s.edge_min));
    cfg_write(ADDR_DOMINANCE,       32'(s.dominance));
    cfg_write(ADDR_CONFIDENCE_STEP, (32'(s.conf_dec) << 8) | 32'(s.conf_inc));
    cfg_write(ADDR_CLASS_LEVELS,    (32'(s.overlay_level) << 8) | 32'(s.cand_level));
  endtask

  task automatic expect_counters(string label);
    for (int address = ADDR_FRAMES; address <= ADDR_CLASSIFIED; address++)
      expect_register(address, counter_value(model.counters, address), label);
  endtask

  task automatic expect_counters_zero(string label);
    for (int address = ADDR_FRAMES; address <= ADDR_CLASSIFIED; address++)
      expect_register(address, 0, label);
  endtask

  // Snapshot while nothing counts, then a counter read that stalls behind it
  task automatic snapshot(string label);
    longint requested = now;
    bit [31:0] value;
    if (model.counters_changed > now - 4 * MARGIN) fail({"bench: ", label, ": snapshot while counters move"});
    cfg_write(ADDR_SNAPSHOT, rng.next());
    cfg_read(ADDR_FRAMES, value);
    if (value !== model.counters.frames)
      fail($sformatf("%s: FRAMES read behind the snapshot %0d, expected %0d", label, value, model.counters.frames));
    expect_status(5'b01000, 5'b01110, label);
    expect_counters(label);
    if (model.counters_changed >= requested) fail({"bench: ", label, ": counters moved during the snapshot"});
  endtask

  // ==========================================================================
  // Scenes
  // ==========================================================================
  function automatic int hash(int x, int y, int salt);
    bit [31:0] h = 32'(x) * 32'h9E37_79B1 ^ 32'(y) * 32'h85EB_CA77 ^ 32'(salt) * 32'hC2B2_AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    return int'(h & 32'h7FFF_FFFF);
  endfunction

  // Moving texture with a static logo (diagonal stripes) and a caption
  // (vertical strokes), for frame number n
  function automatic int overlay_sample(int x, int y, int n, int salt, int logo_x, int logo_y, int logo_w, int logo_h,
                                        int caption_x, int caption_y, int caption_w, int caption_h);
    if (x >= logo_x && x < logo_x + logo_w && y >= logo_y && y < logo_y + logo_h)
      return ((x + y) % 8) < 4 ? 860 : 140;
    if (x >= caption_x && x < caption_x + caption_w && y >= caption_y && y < caption_y + caption_h)
      return ((x / 2) % 3 == 0) ? 900 : 90;
    return 200 + hash(x + 3 * n, y + n, salt) % 600;
  endfunction

  function automatic frame_image overlay_scene(int width, int height, int n, int salt,
                                               int logo_x, int logo_y, int logo_w, int logo_h,
                                               int caption_x, int caption_y, int caption_w, int caption_h);
    frame_image image = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        image.set(x, y, overlay_sample(x, y, n, salt, logo_x, logo_y, logo_w, logo_h, caption_x, caption_y, caption_w, caption_h),
                        overlay_sample(x, y, n - 1, salt, logo_x, logo_y, logo_w, logo_h, caption_x, caption_y, caption_w, caption_h));
    return image;
  endfunction

  function automatic frame_image noise_scene(int width, int height, int salt, int amplitude);
    frame_image image = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        image.set(x, y, 512 + hash(x, y, salt) % amplitude - amplitude / 2, 512 + hash(x, y, salt + 1) % amplitude - amplitude / 2);
    return image;
  endfunction

  function automatic bit [35:0] estimate(bit first, int mv_x, int mv_y, int sad);
    return {first, 8'(mv_y), 9'(mv_x), 18'(sad)};
  endfunction

  // One result per block in raster order, each sent a little after its block
  // row completes; blocks flagged static get the zero vector.
  function automatic void add_block_results(frame_plan plan, bit is_static [], int jitter);
    int columns = plan.image.width / BLOCK;
    int rows = (plan.image.height + BLOCK - 1) / BLOCK;
    for (int i = 0; i < columns * rows; i++) begin
      bit still = i < is_static.size() ? is_static[i] : 0;
      plan.add_result(estimate(i == 0, still ? 0 : -3, still ? 0 : -1, still ? rng.range(0, 200) : rng.range(0, 3000)),
                      AT_COMPLETE, i / columns, rng.range(1, 1 + jitter));
    end
  endfunction

  // Static where at least half of the block lies inside either rectangle
  function automatic void mark_static(ref bit is_static [], input int width, input int height,
                                      input int x0, input int y0, input int w, input int h);
    int columns = width / BLOCK;
    int rows = (height + BLOCK - 1) / BLOCK;
    if (is_static.size() != columns * rows) begin
      is_static = new[columns * rows];
      foreach (is_static[i]) is_static[i] = 0;
    end
    for (int k = 0; k < rows; k++)
      for (int c = 0; c < columns; c++) begin
        int covered = 0;
        for (int y = BLOCK * k; y < BLOCK * k + BLOCK; y++)
          for (int x = BLOCK * c; x < BLOCK * c + BLOCK; x++)
            if (x >= x0 && x < x0 + w && y >= y0 && y < y0 + h) covered++;
        if (covered >= BLOCK * BLOCK / 2) is_static[k * columns + c] = 1;
      end
  endfunction

  // ==========================================================================
  // Run set-up and close
  // ==========================================================================
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    #(5 * CFG_PERIOD);
    checks_on = 1;
    @(negedge clk_cfg);
    #0.05;
    rst_cfg_n = 1'b1;
    @(core_tick);
    #1;
    core_reset_release();
    wait_until(core_release_at + SWEEP_DONE);
  endtask

  task automatic finish_run();
    wait_frames_done();
    if (last_run != null) wait_until(last_run.timeline.settled + 4 * MARGIN + MAX_LATENCY);
    while (me_presenting || me_queue.size() > 0) @(core_tick);
    wait_clocks(4 * MARGIN + MAX_LATENCY);
    foreach (mask_expected[i])
      if (!frame_cut.exists(mask_expected[i].frame)) begin
        fail($sformatf("mask pair %0d of row %0d of frame %0d and %0d more never sent", mask_expected[i].p,
                       mask_expected[i].y, mask_expected[i].frame, mask_expected.size() - i - 1));
        break;
      end
    foreach (model.ambiguity[i]) fail({"bench: outcome depends on internal delays: ", model.ambiguity[i]});
    $display("checked %0d mask pairs (pixels of class 0 to 3: %0d %0d %0d %0d; boundary offsets -2 to +2: %0d %0d %0d %0d %0d), %0d results, counters %p",
             mask_pairs_seen, class_seen[0], class_seen[1], class_seen[2], class_seen[3],
             offset_seen[0], offset_seen[1], offset_seen[2], offset_seen[3], offset_seen[4], me_transfers, model.counters);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    int width  = 320;
    int height = 96;
    int period = width / 2 + 16;
    int frames = 6;
    bit is_static [];
    settings_t s = default_settings();
    s.conf_inc = 16;
    s.conf_dec = 8;
    idle_noise = 1;
    write_settings(s);
    wait_config_taken("workload");
    wait_clocks(CONFIG_DELAY);
    mark_static(is_static, width, height, 37, 19, 90, 42);
    mark_static(is_static, width, height, 16, 70, 240, 18);
    for (int n = 0; n < frames; n++) begin
      frame_image image = overlay_scene(width, height, n, seed, 37, 19, 90, 42, 16, 70, 240, 18);
      frame_plan plan = new($sformatf("workload %0d", n), image, period, BLANKING_PERIODS * period);
      add_block_results(plan, is_static, 4);
      frame_queue.push_back(plan);
    end
    finish_run();
    $display("FIGURE pixels_per_clock %0.3f", input_pairs_taken == 0 ? 0.0 : 2.0 * real'(mask_pairs_seen) / real'(input_pairs_taken));
    snapshot("workload");
  endtask

  // ==========================================================================
  // Common stimulus
  // ==========================================================================
  // Block textures: 0 flat, 1 vertical strokes, 2 diagonal stripes, 3 noise,
  // 4 horizontal strokes
  function automatic int texture(int kind, int x, int y, int amplitude, int salt);
    case (kind)
      1:       return 512 + (((x / 2) % 3 == 0) ? amplitude : -amplitude);
      2:       return 512 + ((((x + y) % 8) < 4) ? amplitude : -amplitude);
      3:       return 512 + hash(x, y, salt) % (2 * amplitude + 1) - amplitude;
      4:       return 512 + (((y / 2) % 3 == 0) ? amplitude : -amplitude);
      default: return 512;
    endcase
  endfunction

  task automatic settle_config(string label);
    wait_config_taken(label);
    wait_clocks(CONFIG_DELAY);
  endtask

  task automatic wait_frame_started(int serial);
    while (frame_serial <= serial) @(core_tick);
  endtask

  // Until the frame's counters and results have settled
  task automatic wait_frame_settled(int serial);
    wait_frame_started(serial);
    wait_until(runs[serial].timeline.settled + 4 * MARGIN + 8);
  endtask

  task automatic cfg_reset_assert();
    rst_cfg_n = 1'b0;
    host_registers.reset();
  endtask

  event cfg_request_driven;

  // ==========================================================================
  // Run: full_width
  // ==========================================================================
  task automatic run_full_width();
    int width  = MAX_WIDTH;
    int height = MIN_HEIGHT;
    int period = width / 2 + 16;
    bit is_static [];
    settings_t s = default_settings();
    s.conf_inc = 40;
    s.conf_dec = 10;
    write_settings(s);
    settle_config("full_width");
    mark_static(is_static, width, height, 1850, 3, 70, 26);
    mark_static(is_static, width, height, 0, 18, 200, 14);
    for (int n = 0; n < 3; n++) begin
      frame_image image = overlay_scene(width, height, n, seed, 1850, 3, 70, 26, 0, 18, 200, 14);
      frame_plan plan = new($sformatf("full_width %0d", n), image, period, BLANKING_PERIODS * period);
      add_block_results(plan, is_static, 4);
      frame_queue.push_back(plan);
    end
    finish_run();
    snapshot("full_width");
  endtask

  // ==========================================================================
  // Run: full_height
  // ==========================================================================
  task automatic run_full_height();
    int width  = MIN_WIDTH;
    int height = MAX_HEIGHT;
    int period = width / 2 + 16;
    bit is_static [];
    settings_t s = default_settings();
    s.conf_inc = 40;
    s.conf_dec = 10;
    write_settings(s);
    settle_config("full_height");
    mark_static(is_static, width, height, 40, 1060, 24, 20);
    mark_static(is_static, width, height, 0, 500, 40, 31);
    for (int n = 0; n < 2; n++) begin
      frame_image image = overlay_scene(width, height, n, seed, 40, 1060, 24, 20, 0, 500, 40, 31);
      frame_plan plan = new($sformatf("full_height %0d", n), image, period, BLANKING_PERIODS * period);
      add_block_results(plan, is_static, 4);
      frame_queue.push_back(plan);
    end
    finish_run();
    snapshot("full_height");
  endtask

  // ==========================================================================
  // Run: me_backpressure
  // ==========================================================================
  // Block row 1 of the left half has its edges only on its last row (31),
  // whose Sobel row is computed while input row 32 arrives. The last block
  // row of the right half has edges only on its last two rows (62 and 63),
  // and row 63's Sobel row is computed during the first flush line.
  function automatic frame_image last_row_edge_scene(int width, int height);
    frame_image image = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int value = (x < width / 2 && y >= 32) ? 700 : 300;
        if (x >= width / 2 && y < 16) value = texture(2, x, y, 300, 0);
        if (x >= width / 2 && y == height - 1) value = 800;
        image.set(x, y, value, value);
      end
    return image;
  endfunction

  task automatic run_me_backpressure();
    int width  = 128;
    int height = 64;
    int period = width / 2 + 16;
    int columns = width / BLOCK;
    int blocks = columns * ((height + BLOCK - 1) / BLOCK);
    settings_t s = default_settings();
    s.conf_inc = 20;
    s.conf_dec = 5;
    write_settings(s);
    settle_config("me_backpressure");
    for (int n = 0; n < 10; n++) begin
      frame_image image = last_row_edge_scene(width, height);
      frame_plan plan = new($sformatf("me_backpressure %0d", n), image, period, BLANKING_PERIODS * period + (n == 4 ? 600 : 0));
      for (int i = 0; i < blocks; i++) begin
        bit [35:0] result = estimate(i == 0, 0, 0, rng.range(0, 300));
        int row = i / columns;
        int probe = 3 + 2 * row;
        case (n)
          // Everything offered at the frame start, waiting under back-pressure
          0, 1, 5, 6: plan.add_result(result, AT_SOF, 0, MARGIN + 1 + rng.below(3));
          // Block row 0 offered after it expired
          2: if (row == 0) plan.add_result(result, AT_EXPIRE, 0, MARGIN + 2 + i);
             else plan.add_result(result, AT_COMPLETE, row, 1 + rng.below(4));
          // Last block row just before the next pix_sof
          3: if (row == 3) plan.add_result(result, AT_NEXT_SOF, 0, -140 + 2 * (i % columns));
             else plan.add_result(result, AT_COMPLETE, row, 1 + rng.below(4));
          // Last block row just after the next pix_sof
          4: if (row == 3) plan.add_result(result, AT_NEXT_SOF, 0, MARGIN + 2 + i % columns);
             else plan.add_result(result, AT_COMPLETE, row, 1 + rng.below(4));
          // One result of block rows 0 and 1 at the first pair of the row that
          // expires them, or one clock to either side, with the block idle.
          // Frame 8 puts them at 0 and -1 clocks, frame 9 at +1 and 0.
          8, 9: if (row < 2 && i % columns == probe)
                  plan.add_result(result, AT_EXPIRE, row, (n == 8) ? -row : 1 - row);
                else if (row < 2 && i % columns > probe)
                  plan.add_result(result, AT_EXPIRE, row, MARGIN + 2 + i % columns);
                else
                  plan.add_result(result, AT_COMPLETE, row, 1 + rng.below(4));
          default: plan.add_result(result, AT_COMPLETE, row, 1 + rng.below(6));
        endcase
      end
      frame_queue.push_back(plan);
    end

    // From frame 5 an edge minimum of 17 needs both of the last two rows
    wait_frame_started(4);
    wait_until(runs[4].lines[height - 1].start + 10);
    cfg_write(ADDR_EDGE_MIN, 17);
    finish_run();
    snapshot("me_backpressure");
  endtask

  // ==========================================================================
  // Run: me_sequencing
  // ==========================================================================
  // Blocks in odd columns differ from the previous frame, so they are static
  // only under the zero vector. Both column-0 blocks are static and edged, so
  // their confidences pass through the levels in both state macros.
  function automatic frame_image sequencing_scene(int width, int height);
    frame_image image = new(width, height);
    int kinds [8] = '{1, 3, 2, 0, 2, 1, 0, 3};
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int kind = kinds[((y / BLOCK) * (width / BLOCK) + x / BLOCK) % 8];
        int value = texture(kind, x, y, 250, 7);
        bit moving = ((x / BLOCK) % 2) == 1;
        image.set(x, y, value, moving ? value + 60 : value);
      end
    return image;
  endfunction

  function automatic bit [35:0] sequencing_result(int block, int columns, bit first);
    bit moving = ((block % columns) % 2) == 1;
    return moving ? estimate(first, 1, 0, 50) : estimate(first, 0, 0, 100);
  endfunction

  // A frame of the close cases. The frame's last result moves to last_offset
  // clocks from the next pix_sof, and block 0 of the next frame is sent at
  // first_offset from it, each when asked for.
  function automatic frame_plan close_plan(string name, bit own_first, bit move_last, int last_offset,
                                           bit send_next_first, int first_offset);
    int width = 64;
    int height = 32;
    int period = width / 2 + 16;
    int columns = width / BLOCK;
    int blocks = columns * (height / BLOCK);
    frame_image image = sequencing_scene(width, height);
    frame_plan plan = new(name, image, period, BLANKING_PERIODS * period);
    for (int i = own_first ? 0 : 1; i < blocks; i++)
      if (move_last && i == blocks - 1) plan.add_result(sequencing_result(i, columns, 0), AT_NEXT_SOF, 0, last_offset);
      else plan.add_result(sequencing_result(i, columns, i == 0), AT_COMPLETE, i / columns, 1 + rng.below(4));
    if (send_next_first) plan.add_result(sequencing_result(0, columns, 1), AT_NEXT_SOF, 0, first_offset);
    return plan;
  endfunction

  task automatic run_me_sequencing();
    int width  = 64;
    int height = 32;
    int period = width / 2 + 16;
    int columns = width / BLOCK;
    int blocks = columns * (height / BLOCK);
    int long_blank = BLANKING_PERIODS * period + 2000;
    settings_t s = default_settings();
    // Confidences land one below the levels, so a confidence off by one
    // either way crosses them
    s.conf_inc      = 16;
    s.conf_dec      = 9;
    s.cand_level    = 17;
    s.overlay_level = 33;
    write_settings(s);
    settle_config("me_sequencing");
    for (int n = 0; n < 8; n++) begin
      frame_image image = sequencing_scene(width, height);
      frame_plan plan = new($sformatf("me_sequencing %0d", n), image, period, (n == 4 || n == 5) ? long_blank : BLANKING_PERIODS * period);
      for (int i = 0; i < blocks; i++) begin
        int row = i / columns;
        bit [35:0] result = sequencing_result(i, columns, i == 0);
        if (n == 2 && i == 5) continue;
        plan.add_result(result, AT_COMPLETE, row, 1 + rng.below(4));
        if (n == 1 && i == 3) plan.add_result(result, AT_COMPLETE, row, 2);
        if (n == 3 && i == 2) plan.add_result(sequencing_result(0, columns, 1), AT_COMPLETE, row, 2);
      end
      if (n == 3)
        for (int extra = 0; extra < 3; extra++)
          plan.add_result(sequencing_result(extra, columns, 0), AT_COMPLETE, 1, 3);
      frame_queue.push_back(plan);
    end

    // Counters before the core reset
    wait_frame_settled(4);
    snapshot("me_sequencing before the reset");

    // Core reset in mid-frame while the estimator keeps sending
    wait_frame_started(5);
    wait_until(runs[5].start + 20 * period);
    core_reset_pulse(100.0);
    finish_run();
    snapshot("me_sequencing");

    // Results at the close, with the block idle: the closing frame's last
    // result, then block 0 of the next frame, each transferred at the edge
    // that samples pix_sof or one clock to either side
    frame_queue.push_back(close_plan("close 0, last result at the pix_sof", 1, 1, 0, 0, 0));
    frame_queue.push_back(close_plan("close 1, last result one clock after", 1, 1, 1, 0, 0));
    frame_queue.push_back(close_plan("close 2, next block 0 one clock before", 1, 0, 0, 1, -1));
    frame_queue.push_back(close_plan("close 3, next block 0 at the pix_sof", 0, 0, 0, 1, 0));
    frame_queue.push_back(close_plan("close 4, next block 0 one clock after", 0, 0, 0, 1, 1));
    frame_queue.push_back(close_plan("close 5", 0, 0, 0, 0, 0));
    frame_queue.push_back(close_plan("close 6", 1, 0, 0, 0, 0));
    finish_run();
    snapshot("me_sequencing close");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] frozen [int];
    int read_only [10] = '{ADDR_ID, 1, ADDR_STATUS, 'h0A, 'h0F, ADDR_FRAMES, ADDR_CLASSIFIED, 'h18, 'h80, 'hFF};
    int width  = 64;
    int height = 32;
    int period = width / 2 + 16;
    int columns = width / BLOCK;
    bit is_static [];

    // Every address after power-up, mostly back to back
    for (int address = 0; address < 256; address++) begin
      bit [31:0] expected = 0;
      if (register_kind(address) == REG_CONFIG || address == ADDR_ID) expected = register_default(address);
      cfg_read(address, value, address % 4 != 3 && address != 255);
      if (value !== expected) fail($sformatf("register %h reads %h after power-up, expected %h", address, value, expected));
    end

    // Read-only, write-only and unlisted addresses ignore writes
    foreach (read_only[i]) begin
      int address = read_only[i];
      cfg_write(address, rng.next() | 32'h8000_0001, 1);
      expect_register(address, address == ADDR_ID ? ID_VALUE : 0, "write to a read-only or unlisted address");
    end
    expect_status(5'b00000, 5'b11111, "after writes to read-only addresses");
    expect_register(ADDR_SNAPSHOT, 0, "SNAPSHOT read");

    // Every configuration bit both ways, write then read back to back
    for (int address = ADDR_GRAD_THRESHOLD; address <= ADDR_CLASS_LEVELS; address++) begin
      bit [31:0] fields = register_fields(address);
      cfg_write(address, 32'hFFFF_FFFF, 1);
      expect_register(address, fields, "all ones");
      cfg_write(address, 32'h0000_0000, 1);
      expect_register(address, 0, "all zeros");
      value = rng.next();
      cfg_write(address, value, 1);
      expect_register(address, value & fields, "random value");
      cfg_write(address, 32'h5555_5555, 1);
      expect_register(address, 32'h5555_5555 & fields, "alternating bits");
      cfg_write(address, 32'hAAAA_AAAA, 1);
      expect_register(address, 32'hAAAA_AAAA & fields, "alternating bits");
    end
    for (int address = ADDR_GRAD_THRESHOLD; address <= ADDR_CLASS_LEVELS; address++)
      cfg_write(address, register_default(address), address != ADDR_CLASS_LEVELS);
    for (int address = ADDR_GRAD_THRESHOLD; address <= ADDR_CLASS_LEVELS; address++)
      expect_register(address, register_default(address), "default restored");
    settle_config("registers");
    expect_status(5'b00000, 5'b11111, "idle");

    // Frames that move every counter
    mark_static(is_static, width, height, 0, 0, 32, 32);
    for (int n = 0; n < 5; n++) begin
      frame_image image = overlay_scene(width, height, n, seed, 0, 0, 32, 32, 32, 16, 32, 16);
      frame_plan plan = new($sformatf("registers %0d", n), image, period, n == 3 ? BLANKING_PERIODS * period - 1 : BLANKING_PERIODS * period + 600);
      if (n == 1) begin
        // Line 20 short: block row 1 never completes, its first result is held
        plan.lines[20].pairs = width / 2 - 1;
        for (int i = 0; i < 8; i++) begin
          bit [35:0] result = estimate(i == 0, 0, 0, 10);
          if (i < 4)       plan.add_result(result, AT_COMPLETE, 0, 1 + i);
          else if (i == 4) plan.add_result(result, AT_DETECT, 0, 10);
          else             plan.add_result(result, AT_NEXT_SOF, 0, MARGIN + 2 + i);
        end
      end else begin
        add_block_results(plan, is_static, 3);
        if (n == 2) plan.add_result(estimate(0, 0, 0, 0), AT_COMPLETE, 1, 8);
      end
      frame_queue.push_back(plan);
    end
    wait_frame_settled(4);
    snapshot("registers");
    expect_register(ADDR_GEOMETRY, (32'(height) << 16) | 32'(width), "GEOMETRY");
    expect_register(ADDR_LINE_PERIOD, 32'(period), "LINE_PERIOD");
    for (int address = ADDR_FRAMES; address <= ADDR_CLASSIFIED; address++)
      frozen[address] = counter_value(model.counters, address);

    // The held copy does not follow the counters, and writes to it are ignored
    begin
      frame_image image = overlay_scene(width, height, 5, seed, 0, 0, 32, 32, 32, 16, 32, 16);
      frame_plan plan = new("registers 5", image, period, BLANKING_PERIODS * period + 600);
      add_block_results(plan, is_static, 3);
      frame_queue.push_back(plan);
    end
    wait_frame_settled(5);
    cfg_write(ADDR_FRAMES, 32'hFFFF_FFFF);
    for (int address = ADDR_FRAMES; address <= ADDR_CLASSIFIED; address++)
      expect_register(address, frozen[address], "held snapshot");

    // A second SNAPSHOT while one is open has no further effect
    cfg_write(ADDR_SNAPSHOT, 0, 1);
    cfg_write(ADDR_SNAPSHOT, 0, 1);
    expect_counters("double snapshot");
    expect_status(5'b01000, 5'b01110, "double snapshot");
    snapshot("registers after the double snapshot");

    // Short frames back to back, so that FRAMES passes 64
    begin
      int last = frame_serial + 63;
      for (int n = 6; n < 70; n++) begin
        frame_image image = overlay_scene(width, height, n, seed, 0, 0, 32, 32, 32, 16, 32, 16);
        frame_plan plan = new($sformatf("registers %0d", n), image, period, BLANKING_PERIODS * period);
        add_block_results(plan, is_static, 3);
        frame_queue.push_back(plan);
      end
      wait_frame_settled(last);
    end
    snapshot("registers final");
    finish_run();
  endtask

  // ==========================================================================
  // Runs: reset_core and reset_cfg
  // ==========================================================================
  // Weak strokes (Sobel magnitude 160) are edges only under a threshold
  // below the default of 256.
  function automatic frame_image weak_edge_scene(int width, int height, int n);
    frame_image image = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int c = x / BLOCK;
        int k = y / BLOCK;
        int value;
        int earlier;
        if ((c + k) % 3 == 0)      value = texture(1, x, y, 20, 0);
        else if ((c + k) % 3 == 1) value = texture(2, x, y, 20, 0);
        else                       value = 512 + hash(x + n, y, 5) % 7;
        earlier = ((c + k) % 3 == 2) ? 512 + hash(x + n - 1, y, 5) % 7 : value;
        image.set(x, y, value, earlier);
      end
    return image;
  endfunction

  function automatic frame_plan weak_plan(string name, int n, int blank);
    int width = 128;
    int height = 48;
    int period = width / 2 + 16;
    frame_image image = weak_edge_scene(width, height, n);
    frame_plan plan = new(name, image, period, blank);
    for (int i = 0; i < (width / BLOCK) * (height / BLOCK); i++)
      plan.add_result(estimate(i == 0, (i % 3 == 2) ? 1 : 0, 0, 40), AT_COMPLETE, i / (width / BLOCK), 1 + rng.below(4));
    return plan;
  endfunction

  function automatic settings_t host_settings();
    settings_t s = default_settings();
    s.grad_threshold = 120;
    s.edge_min       = 12;
    s.conf_inc       = 24;
    s.conf_dec       = 6;
    s.sad_margin     = 300;
    return s;
  endfunction

  task automatic queue_weak(string label, int count, int blank);
    for (int n = 0; n < count; n++) begin
      frame_plan plan = weak_plan($sformatf("%s %0d", label, n), n, blank);
      frame_queue.push_back(plan);
    end
  endtask

  task automatic run_reset_core();
    int period = 80;
    int blank = BLANKING_PERIODS * period;
    int long_blank = blank + 1600;
    int serial;
    bit [31:0] value;

    write_settings(host_settings());
    settle_config("reset_core");
    queue_weak("before", 2, blank);
    queue_weak("cut", 1, long_blank);
    queue_weak("after", 2, blank);

    // Counters under the host's settings
    wait_frame_settled(1);
    snapshot("reset_core before");

    // A 12 ns core reset in mid-frame, while a counter read waits behind an
    // open snapshot
    wait_frame_started(2);
    wait_until(runs[2].start + 20 * period);
    fork
      begin
        cfg_write(ADDR_SNAPSHOT, 0, 1);
        cfg_read(ADDR_FRAMES, value);
        if (value !== 0) fail($sformatf("counter read across a core reset returned %h", value));
      end
      begin
        @(cfg_request_driven);
        @(cfg_request_driven);
        #2;
        core_reset_pulse(12.0);
      end
    join
    expect_status(5'b00100, 5'b01110, "snapshot closed by a core reset");
    expect_counters_zero("after a core reset");

    // The reload gives the host's settings back, seen in the classes of the
    // second frame after the reset
    wait_frame_settled(4);
    for (int address = ADDR_GRAD_THRESHOLD; address <= ADDR_CLASS_LEVELS; address++)
      expect_register(address, host_registers.value[address], "registers after a core reset");
    expect_status(5'b00100, 5'b11111, "settled after a core reset");
    snapshot("reset_core after the reload");

    // Held in reset: a write stays pending, a snapshot fails at once
    @(core_tick);
    #1;
    core_reset_assert();
    #(4 * CFG_PERIOD);
    expect_status(5'b10000, 5'b10000, "core in reset");
    cfg_write(ADDR_EDGE_MIN, 10);
    expect_status(5'b10001, 5'b10001, "write while the core is in reset");
    cfg_write(ADDR_SNAPSHOT, 0);
    expect_status(5'b10101, 5'b11111, "snapshot while the core is in reset");
    expect_counters_zero("snapshot while the core is in reset");
    #(20 * CFG_PERIOD);
    expect_status(5'b10001, 5'b10001, "still pending in reset");

    // Release with a status read in the first clk_cfg cycle
    @(negedge clk_cfg);
    #0.05;
    core_reset_release();
    begin
      bit acked;
      cfg_access(0, ADDR_STATUS, 0, value, acked, 0, 1);
      if (!value[STATUS_CORE_IN_RESET]) fail("core_in_reset clear in the first clk_cfg cycle after a core reset");
    end
    for (int tries = 0; tries < 100; tries++) begin
      cfg_read(ADDR_STATUS, value);
      if (value[STATUS_CONFIG_PENDING] == 0 && value[STATUS_CORE_IN_RESET] == 0) break;
    end
    if (value[STATUS_CONFIG_PENDING] || value[STATUS_CORE_IN_RESET]) fail("core never settles after a reset");

    // Snapshots at several distances after a core reset: either an error, or
    // a valid snapshot of the cleared counters
    for (int distance = 1; distance <= 21; distance += 5) begin
      @(core_tick);
      #1;
      core_reset_assert();
      #(3 * CFG_PERIOD);
      @(negedge clk_cfg);
      #0.05;
      core_reset_release();
      repeat (distance - 1) @(negedge clk_cfg);
      begin
        bit acked;
        cfg_access(1, ADDR_SNAPSHOT, 0, value, acked, 0, distance == 1);
      end
      for (int tries = 0; tries < 50; tries++) begin
        cfg_read(ADDR_STATUS, value);
        if (!value[STATUS_SNAPSHOT_BUSY]) break;
      end
      if (distance == 1 && !value[STATUS_SNAPSHOT_ERROR]) fail("snapshot in the first cycle after a core reset without an error");
      if (value[STATUS_SNAPSHOT_ERROR] == value[STATUS_SNAPSHOT_VALID])
        fail($sformatf("snapshot %0d cycles after a core reset: STATUS %b", distance, value[4:0]));
      if (value[STATUS_SNAPSHOT_VALID]) expect_counters($sformatf("snapshot %0d cycles after a core reset", distance));
      else expect_counters_zero($sformatf("failed snapshot %0d cycles after a core reset", distance));
    end
    wait_clocks(SWEEP_DONE);

    // A core reset in blanking, released just before the first pair of a
    // frame and an estimator result: both fall into the sweep
    queue_weak("blanking", 1, blank + 600);
    wait_frame_started(5);
    wait_until(runs[5].next_sof - 300);
    #1;
    core_reset_assert();
    begin
      frame_plan ignored = weak_plan("ignored", 0, blank);
      frame_plan first = weak_plan("first after the reset", 1, blank);
      frame_plan second = weak_plan("second after the reset", 2, blank);
      ignored.start_at = runs[5].next_sof;
      ignored.results.delete();
      for (int i = 0; i < 24; i++) ignored.add_result(estimate(i == 0, 0, 0, 9), AT_SOF, 0, i);
      frame_queue.push_back(ignored);
      frame_queue.push_back(first);
      frame_queue.push_back(second);
    end
    wait_until(runs[5].next_sof);
    #0.5;
    core_reset_release();

    // A 3 ns core reset at the acknowledge of a snapshot, in mid-frame
    wait_frame_started(8);
    wait_until(runs[8].start + 10 * period);
    fork
      cfg_write(ADDR_SNAPSHOT, 0);
      begin
        @(cfg_request_driven);
        while (cfg_ack !== 1'b1) @(negedge clk_cfg);
        #1;
        core_reset_pulse(3.0);
      end
    join
    expect_status(5'b00100, 5'b01110, "snapshot closed by a 3 ns core reset");
    expect_counters_zero("after a 3 ns core reset");
    queue_weak("after the short reset", 2, blank);
    wait_frame_settled(10);
    snapshot("reset_core final");
    finish_run();
  endtask

  task automatic run_reset_cfg();
    int period = 80;
    int blank = BLANKING_PERIODS * period;
    int long_blank = blank + 1500;
    bit [31:0] value;
    settings_t second;

    write_settings(host_settings());
    settle_config("reset_cfg");
    queue_weak("before", 2, blank);
    queue_weak("cut", 1, long_blank);
    queue_weak("after", 3, long_blank);

    // A cfg reset in mid-frame while a counter read waits behind a snapshot;
    // a write in the first clk_cfg cycle after it
    wait_frame_started(2);
    wait_until(runs[2].start + 10 * period);
    fork
      begin
        cfg_write(ADDR_SNAPSHOT, 0, 1);
        cfg_read(ADDR_FRAMES, value);
      end
      begin
        bit [31:0] unused;
        bit acked;
        @(cfg_request_driven);
        @(cfg_request_driven);
        #2;
        cfg_reset_assert();
        #200;
        @(negedge clk_cfg);
        #0.05;
        rst_cfg_n = 1'b1;
        cfg_access(1, ADDR_GRAD_THRESHOLD, 150, unused, acked, 0, 1);
        if (!acked) fail("write in the first cycle after a cfg reset not acknowledged");
      end
    join
    for (int address = 0; address < 8; address++)
      expect_register(address, host_registers.value[address], "registers after a cfg reset");
    expect_status(5'b00000, 5'b01110, "snapshot state after a cfg reset");
    expect_counters_zero("counters without a snapshot after a cfg reset");

    // The core kept its counters
    wait_frame_settled(3);
    snapshot("reset_cfg counters kept");

    // 5 ns cfg resets in mid-frame with a read in the first cycle after each.
    // One configuration transfer lies between the two, so the toggles meet
    // both resets with both parities.
    wait_frame_started(4);
    wait_until(runs[4].start + 12 * period);
    for (int pulse = 0; pulse < 2; pulse++) begin
      cfg_write(ADDR_DOMINANCE, 2 + pulse);
      settle_config("before a short cfg reset");
      @(negedge clk_cfg);
      #0.05;
      cfg_reset_assert();
      #5;
      rst_cfg_n = 1'b1;
      begin
        bit acked;
        cfg_access(0, ADDR_DOMINANCE, 0, value, acked, 0, 1);
        if (value !== register_default(ADDR_DOMINANCE)) fail($sformatf("DOMINANCE %h after a 5 ns cfg reset", value));
      end

      // Nothing was written, so nothing is pending while the crossing settles
      for (int tries = 0; tries < 8; tries++)
        expect_status(5'b00000, 5'b01111, "after a cfg reset without a write");
    end

    // A write cut by a cfg reset leaves the core's settings open until the
    // next full write
    wait_frame_settled(4);
    fork
      cfg_write(ADDR_SAD_MARGIN, 1000);
      begin
        @(cfg_request_driven);
        while (cfg_ack !== 1'b1) @(negedge clk_cfg);
        #1;
        cfg_reset_assert();
        core_pending_unknown = 1;
        #100;
        rst_cfg_n = 1'b1;
      end
    join
    second = host_settings();
    second.grad_threshold = 100;
    second.conf_inc       = 30;
    second.cand_level     = 20;
    write_settings(second);
    settle_config("after the cut write");
    wait_frame_settled(5);
    snapshot("reset_cfg after the cut write");

    // Transfers cut by a cfg reset 2 ns after the clk_cfg edge that follows
    // the write's acknowledge, the edge at which the bundle takes the new
    // value. No clk_core edge can pass the request through both
    // synchronizer flops in that time, and the core captures nothing while it
    // sees the cfg reset, so its pending configuration stays as it was. The
    // reset leaves the request at its reset value, and one transfer between
    // the two cuts makes one of them meet a request that falls back.
    begin
      settings_t kept = core_pending;
      settings_t stepped = default_settings();
      stepped.conf_inc = 40;
      stepped.conf_dec = 63;
      for (int cut = 0; cut < 2; cut++) begin
        if (cut == 1) begin
          cfg_write(ADDR_CONFIDENCE_STEP, (32'(stepped.conf_dec) << 8) | 32'(stepped.conf_inc));
          settle_config("between the cut transfers");
          kept = core_pending;
        end
        fork
          cfg_write(ADDR_GRAD_THRESHOLD, 100);
          begin
            @(cfg_request_driven);
            while (cfg_ack !== 1'b1) @(negedge clk_cfg);
            @(posedge clk_cfg);
            #2;
            cfg_reset_assert();
            #100;
            rst_cfg_n = 1'b1;
          end
        join
        core_pending       = kept;
        core_pending_since = now;
        wait_clocks(CONFIG_DELAY);
      end

      // The kept steps clear every block under the default threshold, while
      // a threshold of 100 would keep the stroke blocks above CAND_LEVEL
      if (kept.grad_threshold != stepped.grad_threshold || kept.conf_inc != stepped.conf_inc || kept.conf_dec != stepped.conf_dec)
        fail("bench: settings before the last cut transfer");
      queue_weak("after the cut transfers", 2, blank);
      wait_frame_settled(7);
    end

    // A cfg reset 2 ns after the next clk_cfg edge finds the transfer done,
    // since the core takes the bundle within four clk_core periods of the
    // toggle. The steps written then raise the stroke blocks, under a
    // threshold of 100, to OVERLAY_LEVEL in one frame, while the steps before
    // it leave them at class 0.
    cfg_write(ADDR_GRAD_THRESHOLD, 100);
    settle_config("before the late cut");
    fork
      cfg_write(ADDR_CONFIDENCE_STEP, (32'd3 << 8) | 32'd40);
      begin
        @(cfg_request_driven);
        while (cfg_ack !== 1'b1) @(negedge clk_cfg);
        @(posedge clk_cfg);
        @(posedge clk_cfg);
        #2;
        cfg_reset_assert();
        #100;
        rst_cfg_n = 1'b1;
      end
    join
    core_pending_since = now;
    wait_clocks(CONFIG_DELAY);
    queue_weak("after the late cut", 2, blank);
    wait_frame_settled(9);
    snapshot("reset_cfg final");
    finish_run();
  endtask

  // ==========================================================================
  // Run: malformed
  // ==========================================================================
  // Noise with a static block of strokes in columns 16 to 47
  function automatic frame_plan malformed_plan(string name, int width, int height, int period, int blank);
    frame_image image = noise_scene(width, height, frame_serial + 11, 600);
    frame_plan plan;
    for (int y = 0; y < height; y++)
      for (int x = 16; x < 48 && x < width; x++) begin
        int value = texture((y / BLOCK) % 2 ? 2 : 1, x, y, 250, 0);
        image.set(x, y, value, value);
      end
    plan = new(name, image, period, blank);
    return plan;
  endfunction

  // Results for the blocks that complete, then held results, then the rest
  // after the next pix_sof. Every result that the link takes before the
  // close is held there.
  function automatic void add_cut_results(frame_plan plan, int complete_rows, int columns, int rows, int held = 1);
    for (int i = 0; i < columns * rows; i++) begin
      bit [35:0] result = estimate(i == 0, 0, 0, 20);
      if (i < complete_rows * columns) plan.add_result(result, AT_COMPLETE, i / columns, 2);
      else if (i < complete_rows * columns + held) plan.add_result(result, AT_DETECT, 0, 10 + i);
      else plan.add_result(result, AT_NEXT_SOF, 0, MARGIN + 2 + i);
    end
  endfunction

  task automatic run_malformed();
    int period = 48;
    int blank = BLANKING_PERIODS * period + 100;
    frame_plan plan;
    bit is_static [];
    settings_t s = default_settings();
    s.conf_inc = 40;
    s.conf_dec = 20;
    write_settings(s);
    settle_config("malformed");

    // Widths: not a multiple of 16, below 64, above 1,920
    plan = malformed_plan("width 72", 72, 32, 52, 5 * 52 + 100);
    plan.add_result(estimate(1, 0, 0, 0), AT_DETECT, 0, 10);
    frame_queue.push_back(plan);
    plan = malformed_plan("width 48", 48, 32, 40, 5 * 40 + 100);
    plan.add_result(estimate(1, 0, 0, 0), AT_DETECT, 0, 10);
    frame_queue.push_back(plan);
    plan = malformed_plan("width 1936", 1936, 2, 984, 5 * 984);
    frame_queue.push_back(plan);

    // A good frame
    plan = malformed_plan("good 0", 64, 32, period, blank);
    add_block_results(plan, is_static, 3);
    frame_queue.push_back(plan);

    // Short and long later lines, and a gap in pix_valid
    plan = malformed_plan("short line", 64, 48, period, blank);
    plan.lines[20].pairs = 31;
    add_cut_results(plan, 1, 4, 3, 6);
    frame_queue.push_back(plan);
    plan = malformed_plan("long line", 64, 48, period, blank);
    plan.lines[9].pairs = 33;
    add_cut_results(plan, 0, 4, 3);
    frame_queue.push_back(plan);
    plan = malformed_plan("gap", 64, 48, period, blank);
    plan.lines[12].gap_at = 10;
    plan.lines[12].gap_length = 3;
    add_cut_results(plan, 0, 4, 3);
    frame_queue.push_back(plan);

    // A line after 8 idle clocks, and one after 15. Every line of the other
    // frames of this run starts after exactly 16 (P = W/2 + 16).
    plan = malformed_plan("short horizontal blanking", 64, 48, period, blank);
    plan.lines[15].start = plan.lines[14].start + 32 + 8;
    add_cut_results(plan, 0, 4, 3);
    frame_queue.push_back(plan);
    plan = malformed_plan("15 idle clocks", 64, 48, period, blank);
    plan.lines[15].start = plan.lines[14].start + 32 + 15;
    add_cut_results(plan, 0, 4, 3);
    frame_queue.push_back(plan);

    // No second line within 65,535 clocks
    plan = malformed_plan("one line", 64, 1, period, MAX_PERIOD + 200);
    plan.add_result(estimate(1, 0, 0, 0), AT_DETECT, 0, 10);
    frame_queue.push_back(plan);

    // Too few lines
    plan = malformed_plan("31 lines", 64, 31, period, blank);
    add_cut_results(plan, 1, 4, 2);
    frame_queue.push_back(plan);

    // Lines after the flush lines began: just after the first, and in the third
    plan = malformed_plan("stray line 1", 64, 32, period, blank);
    plan.lines.push_back('{start: 31 * period + period + 1, pairs: 32, sof: 0, eol: 1, gap_at: -1, gap_length: 0});
    add_cut_results(plan, 1, 4, 2);
    frame_queue.push_back(plan);
    plan = malformed_plan("stray line 3", 64, 32, period, blank - 3 * period - 5);
    plan.lines.push_back('{start: 31 * period + 3 * period + 5, pairs: 32, sof: 0, eol: 1, gap_at: -1, gap_length: 0});
    add_block_results(plan, is_static, 2);
    frame_queue.push_back(plan);

    // Blanking one clock short, then exactly 5P
    plan = malformed_plan("short blanking", 64, 32, period, BLANKING_PERIODS * period - 1);
    add_block_results(plan, is_static, 2);
    frame_queue.push_back(plan);
    plan = malformed_plan("least blanking", 64, 32, period, BLANKING_PERIODS * period);
    add_block_results(plan, is_static, 2);
    frame_queue.push_back(plan);
    plan = malformed_plan("good 1", 64, 32, period, blank);
    add_block_results(plan, is_static, 2);
    frame_queue.push_back(plan);

    // A 1,081st line
    plan = malformed_plan("1081 lines", 64, 1081, period, blank);
    add_cut_results(plan, 67, 4, 68);
    frame_queue.push_back(plan);

    // And a good frame after it
    plan = malformed_plan("good 2", 64, 32, period, blank);
    add_block_results(plan, is_static, 2);
    frame_queue.push_back(plan);
    wait_frame_settled(17);
    snapshot("malformed");
    finish_run();
  endtask

  // ==========================================================================
  // Run: threshold_change
  // ==========================================================================
  // Blocks of graded stroke strength and orientation, some moving
  function automatic frame_image graded_scene(int width, int height, int n);
    frame_image image = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int c = x / BLOCK;
        int k = y / BLOCK;
        int amplitude = 10 + 12 * ((c * 5 + k * 3) % 9);
        int kind = 1 + (c + k) % 3;
        int value = texture(kind, x + ((c + k) % 4 == 3 ? n : 0), y, amplitude, 3);
        int earlier = texture(kind, x + ((c + k) % 4 == 3 ? n - 1 : 0), y, amplitude, 3);
        image.set(x, y, value, earlier);
      end
    return image;
  endfunction

  function automatic frame_plan graded_plan(string name, int n, int blank, int last_row_offset);
    int width = 128;
    int height = 64;
    int period = width / 2 + 16;
    int columns = width / BLOCK;
    frame_image image = graded_scene(width, height, n);
    frame_plan plan = new(name, image, period, blank);
    for (int i = 0; i < columns * (height / BLOCK); i++) begin
      int c = i % columns;
      int k = i / columns;
      bit moving = (c + k) % 4 == 3;
      plan.add_result(estimate(i == 0, moving ? 2 : 0, 0, 200 + 150 * ((c + 2 * k) % 5)), AT_COMPLETE, k,
                      k == 3 ? last_row_offset + c : 1 + rng.below(3));
    end
    return plan;
  endfunction

  // Block (1, 0) holds two ramps, of bins 0 and 1, which meet at raster
  // position split of the block. All other blocks are flat.
  function automatic frame_image tie_scene(int split);
    frame_image image = new(64, 32);
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 64; x++) begin
        int value = 512;
        if (x >= BLOCK && x < 2 * BLOCK && y < BLOCK)
          value = 512 + 40 * (x - 24) + ((BLOCK * y + x - BLOCK < split) ? 10 : 25) * (y - 8);
        image.set(x, y, value, value);
      end
    return image;
  endfunction

  // The split at which bins 0 and 1 tie at the peak. The specification takes
  // the lower bin, a caption bin. A mirror of the bins (b to 7 - b) makes the
  // tie one of bins 6 and 7 and gives a logo bin, and no histogram without a
  // tie between a logo bin and a caption bin can show such a mirror.
  function automatic frame_image tie_image(int threshold);
    for (int split = 4 * BLOCK; split < 12 * BLOCK; split++) begin
      frame_image image = tie_scene(split);
      block_stats stats = new(image, threshold);
      int peak = 0;
      for (int b = 0; b < 8; b++) if (stats.count[8 + b] > peak) peak = stats.count[8 + b];
      if (stats.count[8] == peak && stats.count[9] == peak) return image;
    end
    fail("bench: no split ties bins 0 and 1");
    return tie_scene(0);
  endfunction

  task automatic run_threshold_change();
    int period = 80;
    int blank = BLANKING_PERIODS * period;
    settings_t s = default_settings();
    frame_plan plan;
    frame_image image;
    s.conf_inc = 16;
    s.conf_dec = 8;
    write_settings(s);
    settle_config("threshold_change");
    plan = graded_plan("thresholds 0", 0, blank, 2);
    frame_queue.push_back(plan);
    plan = graded_plan("thresholds 1", 1, blank + 700, 300);
    frame_queue.push_back(plan);
    for (int n = 2; n < 9; n++) begin
      plan = graded_plan($sformatf("thresholds %0d", n), n, blank + 700, 2);
      frame_queue.push_back(plan);
    end

    // Mid-frame change: frame 0 keeps its settings, frame 1 takes the new ones
    wait_frame_started(0);
    wait_until(runs[0].start + 10 * period);
    cfg_write(ADDR_GRAD_THRESHOLD, 150);
    cfg_write(ADDR_EDGE_MIN, 8);

    // Change at the start of blanking, before the last block row's results
    wait_frame_started(1);
    wait_until(runs[1].lines[63].start + 10);
    cfg_write(ADDR_CONFIDENCE_STEP, (32'd3 << 8) | 32'd30);
    cfg_write(ADDR_DOMINANCE, 2);

    // Two writes to one register: the later wins
    wait_frame_started(2);
    wait_until(runs[2].start + 30 * period);
    cfg_write(ADDR_GRAD_THRESHOLD, 90, 1);
    cfg_write(ADDR_GRAD_THRESHOLD, 300);

    // All six at once
    wait_frame_started(3);
    wait_until(runs[3].start + 5 * period);
    cfg_write(ADDR_GRAD_THRESHOLD, 200, 1);
    cfg_write(ADDR_SAD_MARGIN, 40, 1);
    cfg_write(ADDR_EDGE_MIN, 20, 1);
    cfg_write(ADDR_DOMINANCE, 4, 1);
    cfg_write(ADDR_CONFIDENCE_STEP, (32'd12 << 8) | 32'd22, 1);
    cfg_write(ADDR_CLASS_LEVELS, (32'd30 << 8) | 32'd10);

    // Levels only
    wait_frame_started(5);
    wait_until(runs[5].start + 20 * period);
    cfg_write(ADDR_CLASS_LEVELS, (32'd50 << 8) | 32'd25);

    // Odd steps and levels, so that confidences land next to the levels
    wait_frame_started(6);
    wait_until(runs[6].start + 20 * period);
    cfg_write(ADDR_CONFIDENCE_STEP, (32'd3 << 8) | 32'd7, 1);
    cfg_write(ADDR_CLASS_LEVELS, (32'd33 << 8) | 32'd19, 1);
    cfg_write(ADDR_GRAD_THRESHOLD, 150);
    finish_run();
    snapshot("threshold_change");

    // A tie of a caption bin and a logo bin at the peak, in a block that
    // rises to full confidence in one frame
    s = default_settings();
    s.conf_inc = MAX_CONFIDENCE;
    s.conf_dec = MAX_CONFIDENCE;
    write_settings(s);
    settle_config("orientation tie");
    image = tie_image(s.grad_threshold);
    for (int n = 0; n < 2; n++) begin
      frame_plan tie = new($sformatf("orientation tie %0d", n), image, 48, BLANKING_PERIODS * 48);
      for (int i = 0; i < 8; i++) tie.add_result(estimate(i == 0, 0, 0, 0), AT_COMPLETE, i / 4, 1 + rng.below(3));
      frame_queue.push_back(tie);
    end
    finish_run();
    snapshot("threshold_change tie");
  endtask

  // ==========================================================================
  // Run: bottom_edge
  // ==========================================================================
  // The last block row holds caption strokes of odd samples that differ from
  // the previous frame by 20, so its zero-vector SAD is 320 per real row.
  function automatic frame_image bottom_scene(int width, int height);
    frame_image image = new(width, height);
    int last_row = ((height - 1) / BLOCK) * BLOCK;
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int value;
        if (y >= last_row) begin
          value = texture(1, x, y, 201, 0);
          image.set(x, y, value, value + 20);
        end else begin
          value = texture(((x / BLOCK) % 2) ? 2 : 0, x, y, 150, 0);
          image.set(x, y, value, value);
        end
      end
    return image;
  endfunction

  // The estimator's SAD over the real rows only, exactly at the margin, so
  // that either SAD off by one changes the verdict
  function automatic frame_plan bottom_plan(string name, int height, int sad_margin);
    int width = 128;
    int period = width / 2 + 16;
    int columns = width / BLOCK;
    int rows = (height + BLOCK - 1) / BLOCK;
    int real_rows = height - (rows - 1) * BLOCK;
    frame_image image = bottom_scene(width, height);
    frame_plan plan = new(name, image, period, BLANKING_PERIODS * period);
    for (int i = 0; i < columns * rows; i++) begin
      int k = i / columns;
      int sad = (k == rows - 1) ? 20 * BLOCK * real_rows - sad_margin : 30;
      plan.add_result(estimate(i == 0, k == rows - 1 ? 1 : 0, 0, sad), AT_COMPLETE, k, 1 + rng.below(3));
    end
    return plan;
  endfunction

  task automatic run_bottom_edge();
    int heights [4] = '{40, 47, 33, 40};
    settings_t s = default_settings();
    s.conf_inc   = 20;
    s.conf_dec   = 10;
    s.sad_margin = 101;
    s.edge_min   = 2;
    write_settings(s);
    settle_config("bottom_edge");
    foreach (heights[h]) begin
      // The last pair counts edges against a minimum one above what the real
      // rows of the last block row give
      if (h == 3) begin
        frame_image image = bottom_scene(128, heights[h]);
        block_stats stats = new(image, s.grad_threshold);
        int most = 0;
        for (int c = 0; c < stats.block_columns; c++) begin
          int total = 0;
          for (int b = 0; b < 8; b++) total += stats.count[((stats.block_rows - 1) * stats.block_columns + c) * 8 + b];
          if (total > most) most = total;
        end
        wait_frame_settled(frame_serial + frame_queue.size() - 1);
        s.edge_min = most + 1;
        cfg_write(ADDR_EDGE_MIN, 32'(s.edge_min));
        settle_config("bottom_edge edge minimum");
      end
      for (int n = 0; n < 2; n++) begin
        frame_plan plan = bottom_plan($sformatf("height %0d frame %0d", heights[h], n), heights[h], s.sad_margin);
        frame_queue.push_back(plan);
      end
    end
    finish_run();
    snapshot("bottom_edge");
  endtask

  // ==========================================================================
  // Run: boundary_filter
  // ==========================================================================
  // Block textures that classify into every class, and from the third frame
  // on a luma step next to every boundary at a random offset from -3 to +3
  // (+3 lies outside every candidate set). Some boundaries get no step.
  function automatic frame_image boundary_scene(int width, int height, int salt, int phase);
    frame_image image = new(width, height);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++) begin
        int c = x / BLOCK;
        int k = y / BLOCK;
        int kind = hash(c, k, salt) % 4;
        int value;
        if (kind == 3) kind = 4;
        value = texture(kind, x, y, 60, 0);
        if (phase >= 2) begin
          int near_column = (x + BLOCK / 2) / BLOCK;
          int near_row = (y + BLOCK / 2) / BLOCK;
          int shift_x = hash(near_column, y, salt + phase) % 9 - 3;
          int shift_y = hash(near_row, c, salt + 7 * phase) % 9 - 3;
          if (shift_x <= 3 && near_column > 0 && x >= BLOCK * near_column + shift_x && x < BLOCK * near_column + BLOCK / 2)
            value += 100 + 25 * (y % 4);
          if (shift_y <= 3 && near_row > 0 && y >= BLOCK * near_row + shift_y && y < BLOCK * near_row + BLOCK / 2)
            value += 140;
          value += hash(x, y, salt + phase) % 5;
        end
        image.set(x, y, value, value);
      end
    return image;
  endfunction

  task automatic run_boundary_filter();
    int width  = 192;
    int height = 64;
    int period = width / 2 + 24;
    int columns = width / BLOCK;
    settings_t s = default_settings();
    // Confidences land exactly on the levels after one and two frames
    s.conf_inc      = 17;
    s.conf_dec      = 9;
    s.cand_level    = 17;
    s.overlay_level = 34;
    s.dominance     = 2;
    idle_noise = 1;
    write_settings(s);
    settle_config("boundary_filter");
    for (int n = 0; n < 5; n++) begin
      frame_image image = boundary_scene(width, height, seed + 3, n);
      frame_plan plan = new($sformatf("boundary_filter %0d", n), image, period, BLANKING_PERIODS * period + 40);
      // Later lines may start up to six clocks early
      for (int l = 2; l < height; l++)
        plan.lines[l].start = plan.lines[l - 1].start + ((l % 5 == 0) ? period - 6 : period);
      for (int i = 0; i < columns * (height / BLOCK); i++)
        plan.add_result(estimate(i == 0, 0, 0, 50), AT_COMPLETE, i / columns, 1 + rng.below(5));
      frame_queue.push_back(plan);
    end
    finish_run();
    snapshot("boundary_filter");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("offsets=%d", num_offsets)) num_offsets = 5;
    rng            = new(seed);
    model          = new(num_offsets, MARGIN);
    model.tracing  = $test$plusargs("trace");
    host_registers = new();
    errors         = 0;
    idle_noise     = 0;
    now            = 0;
    core_edges     = 0;
    last_observed  = 0;
    checks_on      = 0;
    core_reset_low = 0;
    cfg_reset_low  = 0;
    core_release_at = 0;
    epoch          = 0;
    driving        = null;
    last_run       = null;
    line_index     = 0;
    next_frame_time = 0;
    frame_serial   = 0;
    mask_latency   = 0;
    mask_pairs_seen = 0;
    input_pairs_taken = 0;
    me_presenting  = 0;
    me_consumed    = 0;
    me_stall       = 0;
    me_since       = 0;
    me_transfers   = 0;
    fmb_driven     = 0;
    foreach (fmb_history[i]) fmb_history[i] = '0;
    foreach (class_seen[i]) class_seen[i] = 0;
    foreach (offset_seen[i]) offset_seen[i] = 0;
    core_pending   = default_settings();
    core_pending_since = 0;
    core_pending_unknown = 0;
    cfg_now        = 0;
    cfg_req_kept   = 0;
    cfg_req_seen[0] = 0;
    cfg_req_seen[1] = 0;
    cfg_we_seen    = 0;
    cfg_ack_seen[0] = 0;
    cfg_ack_seen[1] = 0;
    rst_core_n     = 1'b0;
    rst_cfg_n      = 1'b0;
    pix_valid      = 0;
    pix_sof        = 0;
    pix_eol        = 0;
    pix_cur        = 0;
    pix_prv        = 0;
    me_valid       = 0;
    me_result      = 0;
    fmb_in         = 0;
    cfg_req        = 0;
    cfg_we         = 0;
    cfg_addr       = 0;
    cfg_wdata      = 0;
    scan_en        = 0;
    test_mode      = 0;
    scan_in        = 0;

    started        = 1;
    case (test_name)
      "full_height", "malformed": limit_ns = 3.0e6;
      default:                    limit_ns = 1.5e6;
    endcase
    fork
      begin
        #(limit_ns);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL watchdog");
        $fatal(1, "watchdog");
      end
    join_none

    power_up();
    case (test_name)
      "workload":         run_workload();
      "full_width":       run_full_width();
      "full_height":      run_full_height();
      "me_backpressure":  run_me_backpressure();
      "me_sequencing":    run_me_sequencing();
      "registers":        run_registers();
      "reset_core":       run_reset_core();
      "reset_cfg":        run_reset_cfg();
      "malformed":        run_malformed();
      "threshold_change": run_threshold_change();
      "bottom_edge":      run_bottom_edge();
      "boundary_filter":  run_boundary_filter();
      default:            fail({"unknown test ", test_name});
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
