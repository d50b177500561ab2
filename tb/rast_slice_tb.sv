// Self-checking top-level testbench of the rasterizer slice
`timescale 1ns/1ps

module rast_slice_tb;

  import rast_ref_pkg::*;

  // Register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] DROP_COUNT = 12'h010;
  localparam logic [11:0] SAT_COUNT = 12'h014;
  localparam logic [11:0] FRAME = 12'h018;

  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0001;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0F71;

  // Bench timing
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_FIRST_EDGE = 11.5;
  localparam real DRIVE = 1.0;
  localparam real MIN_RESET = 80.0;
  localparam int CLEAR_EDGES = 514;
  localparam int ASSERT_EDGES = 3;
  localparam int CTRL_SETTLE = 40;
  localparam int MIRROR_SETTLE = 30;
  localparam int MAX_GOLD_RUNS = 512;

  // Fill values that show a missing or short case file
  localparam logic [255:0] GOLD_FILL = {4{64'h0123_4567_89AB_CDEF}};
  localparam logic [47:0] RUN_FILL = 48'h0123_4567_89AB;

  // Ports
  logic clk_rast;
  logic rst_rast_n;
  logic run_valid;
  logic run_ready;
  logic [47:0] run_data;
  logic hclk;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic map_valid;
  logic map_last;
  logic map_ready;
  logic [255:0] map_data;
  logic frame_req;
  logic irq;

  rast_slice dut (
    .clk_rast   (clk_rast),
    .rst_rast_n (rst_rast_n),
    .run_valid  (run_valid),
    .run_ready  (run_ready),
    .run_data   (run_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .map_valid  (map_valid),
    .map_last   (map_last),
    .map_ready  (map_ready),
    .map_data   (map_data),
    .frame_req  (frame_req),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  real rast_period;
  string period_text;
  string test_name;
  int test_id = -1;
  localparam string TEST_NAMES [10] = '{"registers", "golden", "deposit", "decay", "stalls", "workload",
                                        "reset_rast", "reset_hclk", "reset_sweep", "eco"};
  int seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", rast_period))
      rast_period = 12.0;
    clk_rast = 1'b0;
    forever begin
      #(rast_period / 2.0);
      clk_rast = ~clk_rast;
    end
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_FIRST_EDGE - HCLK_PERIOD / 2.0);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  longint rast_edges = 0;

  always @(posedge clk_rast)
    rast_edges = rast_edges + 1;

  // ------------------------------------------------------------------
  // Reporting and scoreboard counts
  // ------------------------------------------------------------------

  int errors = 0;
  longint beats_checked = 0;
  longint beats_matched = 0;
  longint beats_mismatched = 0;
  longint beats_dropped = 0;
  longint runs_taken = 0;
  longint runs_deposited = 0;
  longint runs_dropped = 0;
  longint runs_discarded = 0;
  longint gold_checked = 0;
  longint gold_matched = 0;
  longint gold_mismatched = 0;
  longint xref_checked = 0;
  longint xref_mismatched = 0;
  longint reads_checked = 0;
  longint reads_failed = 0;
  int frames_checked = 0;
  int mismatch_prints = 0;

  function automatic void fail(string what);
    errors = errors + 1;
    if (errors <= 80)
      $display("[%0.1f ns] ERROR %s", $realtime, what);
    else if (errors == 81)
      $display("[%0.1f ns] ERROR further errors not printed", $realtime);
  endfunction

  function automatic void note(string what);
    $display("[%0.1f ns] %s", $realtime, what);
  endfunction

  // Random numbers, one stream for the sequence and one for the run source
  logic [31:0] rng_main;
  logic [31:0] rng_stream;

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int rnd(int low, int high);
    logic [31:0] value;
    value = xorshift(rng_main);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function automatic int srnd(int low, int high);
    logic [31:0] value;
    value = xorshift(rng_stream);
    return low + int'(value % 32'(high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // Reference state
  // ------------------------------------------------------------------

  // Control copy that the decoder uses, and the CTRL register contents
  bit m_dep_en;
  logic [2:0] m_slice;
  logic [3:0] m_decay;
  logic [31:0] ctrl_reg;

  // Map and deposit groups accepted but not yet applied to it
  logic [15:0] ref_map [CELLS] = '{default: 16'd0};
  logic [15:0] obs_map [CELLS];
  logic [51:0] pend_q [$];
  longint groups_base = 0;
  longint groups_total = 0;

  // Earliest edge at which the decoder can issue each pending group. It takes
  // one group or dropped run a cycle, and a run no earlier than the edge that
  // accepts it.
  longint pend_edge_q [$];
  longint decode_free = 0;
  int unsigned ref_drops = 0;
  int unsigned ref_sats = 0;
  logic [15:0] ref_frames = 16'd0;

  // Decoder cycles of every run accepted since the last clk_rast reset
  int run_cycles_q [$];
  longint last_accept_edge = 0;
  longint last_frame_edge = 0;

  // Frame requests of the compositor. An exact request follows a drain, so
  // every group accepted before it must be in the frame.
  typedef struct packed {
    logic exact;
    logic tight;
    logic decay_known;
    logic [3:0] decay;
    logic [63:0] low;
  } frame_request_t;

  frame_request_t req_q [$];

  // First edge that samples frame_req high for the head request with no frame
  // open, which is the frame's start edge once the clear is done
  longint head_start = -1;
  localparam int CLEAR_SETTLED = CLEAR_EDGES + 40;

  // First edge after the clk_rast reset with run_ready high. The clear is done by
  // then, so a frame requested earlier has started at this edge or before it.
  longint ready_edge = -1;

  // Frame being received
  bit frame_open = 1'b0;
  int beat_no = 0;
  logic [255:0] beats [BEATS];
  logic [255:0] expected_beats [BEATS];
  bit interleaved = 1'b0;

  // A group issued in the cycle that begins at edge e is written by edge e + 13,
  // so a sweep read that sees it gives a beat taken at edge e + 17 or later.
  localparam int ECO_LANDING = 17;

  // ECO turns of 13 cycles with four deposit grants and four sweep reads, so
  // a frame with map_ready high takes at most 128 turns from its first beat
  // to its last, and its beats are at most 10 cycles apart
  localparam int ECO_TURN = 13;
  localparam int ECO_BURST = 4;
  localparam int ECO_FRAME_MAX = ECO_TURN * BEATS / ECO_BURST;
  localparam int ECO_BEAT_GAP = 10;

  // Groups beyond the required ones that the last frame held, and cuts that
  // the map could not settle because a deposit hit only cells at 65535
  longint last_cut = 0;
  int ambiguous_cuts = 0;

  // Pops of the input FIFO seen by the deposit meter
  bit pop_logging = 1'b0;
  longint pop_log [$];
  real beat_time [BEATS];
  longint beat_edge [BEATS];
  frame_request_t cur_req;
  longint cur_start = 0;
  longint cur_high = 0;
  longint first_beat_edge = 0;
  longint last_beat_edge = 0;
  longint frame_cycles_last = 0;
  int gold_arm = 0;
  logic [255:0] gold_map [BEATS];
  logic [255:0] gold_map2 [BEATS];

  // Reset windows on clk_rast edges
  longint rst_fall_edge = 0;
  longint first_reset_edge = -1;
  longint hresetn_fall_edge = 0;
  longint rst_rise_edge = 64'h3FFF_FFFF_FFFF_FFFF;
  bit rast_xcheck = 1'b0;
  bit hclk_xcheck = 1'b0;

  // Map stream control
  int ready_mode = 0;
  int stall_pct = 0;
  int hold_low = 0;
  longint beats_total = 0;
  longint stalled_key = -1;
  bit [BEATS-1:0] stall_seen = '0;
  bit prev_stalled = 1'b0;
  logic [255:0] prev_data = '0;
  logic prev_last = 1'b0;

  // Run source
  logic [47:0] src_q [$];
  int src_gap_q [$];
  int src_pre_gap = -1;
  bit src_busy = 1'b0;
  bit src_taken = 1'b0;
  bit src_stream = 1'b0;
  int stream_kind = 0;
  int stream_gap = 0;
  logic [2:0] stream_slice = 3'd0;
  int stream_emax = 1000;

  // Deposit rate meter
  bit meter_on = 1'b0;
  bit meter_primed = 1'b0;
  int meter_occ = 0;
  bit meter_push = 1'b0;
  longint meter_pops = 0;
  longint meter_start_edge = -1;
  longint meter_allowed = 0;
  longint meter_taken = 0;
  longint meter_window = 0;
  bit meter_done = 1'b0;

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------

  function automatic void model_clear_map();
    for (int i = 0; i < CELLS; i++)
      ref_map[i] = 16'd0;
  endfunction

  function automatic void model_accept(logic [47:0] run, longint edge_no);
    bit dropped;
    longint issue_edge;
    runs_taken = runs_taken + 1;
    dropped = run_dropped(run, m_dep_en, m_slice);
    run_cycles_q.push_back(decode_cycles(run, dropped));
    issue_edge = (edge_no > decode_free) ? edge_no : decode_free;
    decode_free = issue_edge + decode_cycles(run, dropped);
    if (dropped) begin
      ref_drops = ref_drops + 1;
      runs_dropped = runs_dropped + 1;
    end else begin
      runs_deposited = runs_deposited + 1;
      for (int g = first_group(run); g <= last_group(run); g++) begin
        pend_q.push_back({run, 4'(g)});
        pend_edge_q.push_back(issue_edge + g - first_group(run));
        groups_total = groups_total + 1;
      end
    end
  endfunction

  // Apply the oldest pending group. With tracking on it returns the change in
  // the number of cells that differ from the observed map.
  function automatic int model_apply_front(bit track);
    logic [51:0] entry;
    logic [47:0] run;
    logic [33:0] weight;
    int group;
    int column;
    int index;
    int change;
    bit any_sat;
    bit sat;
    logic [15:0] old_level;
    entry = pend_q.pop_front();
    void'(pend_edge_q.pop_front());
    groups_base = groups_base + 1;
    run = entry[51:4];
    group = int'(entry[3:0]);
    column = int'(run_column(run)[4:0]);
    weight = run_weight(run_start(run), run_end(run), run_energy(run));
    any_sat = 1'b0;
    change = 0;
    for (int i = 0; i < 16; i++) begin
      index = cell_index(column, 16 * group + i);
      old_level = ref_map[index];
      ref_map[index] = cell_add(old_level, row_deposit(weight, run_start(run), run_end(run), 16 * group + i), sat);
      any_sat = any_sat | sat;
      if (track) begin
        if (old_level != obs_map[index] && ref_map[index] == obs_map[index])
          change = change - 1;
        if (old_level == obs_map[index] && ref_map[index] != obs_map[index])
          change = change + 1;
      end
    end
    if (any_sat)
      ref_sats = ref_sats + 1;
    return change;
  endfunction

  function automatic void model_flush();
    int unused;
    while (pend_q.size() > 0)
      unused = model_apply_front(1'b0);
  endfunction

  function automatic logic [255:0] model_beat(int n);
    logic [15:0][15:0] cells;
    int column;
    int group;
    column = n & 31;
    group = n >> 5;
    for (int i = 0; i < 16; i++)
      cells[i] = ref_map[cell_index(column, 16 * group + i)];
    return pack_beat(cells);
  endfunction

  // The clk_rast reset loses the map, counters, FIFO and any partial frame
  function automatic void model_rast_reset();
    groups_base = groups_total;
    pend_q.delete();
    pend_edge_q.delete();
    decode_free = 0;
    head_start = -1;
    ready_edge = -1;
    run_cycles_q.delete();
    model_clear_map();
    ref_drops = 0;
    ref_sats = 0;
    ref_frames = 16'd0;
    meter_on = 1'b0;
    if (frame_open) begin
      beats_dropped = beats_dropped + beat_no;
      note($sformatf("partial frame of %0d beats discarded by the clk_rast reset", beat_no));
      frame_open = 1'b0;
      req_q.push_front('{exact: 1'b0, tight: 1'b0, decay_known: 1'b0, decay: 4'd0, low: 64'd0});
    end
    for (int i = 0; i < req_q.size(); i++) begin
      req_q[i].exact = 1'b0;
      req_q[i].tight = 1'b0;
      req_q[i].decay_known = 1'b0;
    end
    rst_fall_edge = rast_edges;
    rst_rise_edge = 64'h3FFF_FFFF_FFFF_FFFF;
    if (first_reset_edge < 0)
      first_reset_edge = rast_edges;
  endfunction

  function automatic void model_hclk_reset();
    ctrl_reg = CTRL_DEFAULT;
    m_dep_en = 1'b1;
    m_slice = 3'd0;
    m_decay = 4'd0;
  endfunction

  function automatic bit in_quiet(longint edge_no);
    if (edge_no < rst_fall_edge + ASSERT_EDGES + 1)
      return 1'b0;
    return edge_no <= rst_rise_edge + CLEAR_EDGES;
  endfunction

  // ------------------------------------------------------------------
  // Frame check
  // ------------------------------------------------------------------

  // The oldest pending group goes to the word of beat b and saturates cells at
  // 65535 only, so the beat cannot tell whether it landed before the read
  function automatic bit group_hidden(int b);
    logic [47:0] run;
    logic [33:0] weight;
    logic [16:0] deposit;
    int group;
    int index;
    bit saturates;
    run = pend_q[0][51:4];
    group = int'(pend_q[0][3:0]);
    if (((group << 5) | int'(run_column(run)[4:0])) != b)
      return 1'b0;
    weight = run_weight(run_start(run), run_end(run), run_energy(run));
    saturates = 1'b0;
    for (int i = 0; i < 16; i++) begin
      index = cell_index(b & 31, 16 * group + i);
      deposit = row_deposit(weight, run_start(run), run_end(run), 16 * group + i);
      if (deposit != 17'd0 && ref_map[index] != 16'hFFFF)
        return 1'b0;
      saturates = saturates | (deposit != 17'd0);
    end
    return saturates;
  endfunction

  function automatic void frame_start(longint edge_no);
    longint low;
    if (req_q.size() == 0) begin
      fail("frame started without frame_req");
      cur_req = '{exact: 1'b0, tight: 1'b0, decay_known: 1'b0, decay: 4'd0, low: 64'd0};
    end else begin
      cur_req = req_q.pop_front();
    end
    if (!cur_req.decay_known)
      cur_req.decay = m_decay;
    low = cur_req.exact ? longint'(cur_req.low) : groups_base;
    if (low < groups_base)
      low = groups_base;
    cur_req.low = 64'(low);

    // Start edge, or an edge after it. A request raised before the clear ended has started
    // by the first edge with run_ready high, and the first beat stands in while that is unknown.
    if (head_start >= 0 && head_start > rst_rise_edge + CLEAR_SETTLED)
      cur_start = head_start;
    else if (head_start >= 0 && ready_edge >= 0)
      cur_start = (head_start > ready_edge) ? head_start : ready_edge;
    else
      cur_start = edge_no;
    head_start = -1;

    // The decoder issues its last group for the frame in the cycle that begins at the start edge
    cur_high = groups_base;
    foreach (pend_edge_q[i]) begin
      if (pend_edge_q[i] > cur_start)
        break;
      cur_high = cur_high + 1;
    end
    frame_open = 1'b1;
    beat_no = 0;
    first_beat_edge = edge_no;
  endfunction

  function automatic void frame_finish(longint edge_no);
    int diff;
    int column;
    int group;
    int printed;
    int index;
    logic [255:0] expected;
    string detail;

    last_beat_edge = edge_no;
    frame_cycles_last = last_beat_edge - first_beat_edge + 1;

    // Observed cells
    for (int b = 0; b < BEATS; b++)
      for (int i = 0; i < 16; i++)
        obs_map[cell_index(b & 31, 16 * (b >> 5) + i)] = beat_cell(beats[b], i);

    // Groups that must be in the frame
    while (groups_base < longint'(cur_req.low) && pend_q.size() > 0)
      diff = model_apply_front(1'b0);

    // A tight frame has at most one run queued, and the ECO revision then cuts it as
    // the base revision does
    diff = 0;
    if (!interleaved || cur_req.tight) begin
      // Earliest later split that explains the whole frame
      for (int i = 0; i < CELLS; i++)
        if (ref_map[i] != obs_map[i])
          diff = diff + 1;
      while (diff != 0 && groups_base < cur_high && pend_q.size() > 0)
        diff = diff + model_apply_front(1'b1);
      if (cur_req.tight) begin
        note($sformatf("frame %0d holds %0d groups accepted after the request, the decoder issued %0d by the start",
                       frames_checked, groups_base - longint'(cur_req.low), cur_high - longint'(cur_req.low)));
        if (diff == 0 && groups_base != cur_high)
          fail($sformatf("frame %0d cut the groups after %0d of %0d pending, not at its start edge", frames_checked,
                         groups_base - longint'(cur_req.low), cur_high - longint'(cur_req.low)));
      end
      for (int b = 0; b < BEATS; b++)
        expected_beats[b] = model_beat(b);
      for (int i = 0; i < CELLS; i++)
        ref_map[i] = cell_decay(ref_map[i], cur_req.decay);
    end else begin
      // Deposits may land between sweep reads, so each word takes the earliest
      // later split, in address order, and is decayed once read.
      for (int b = 0; b < BEATS; b++) begin
        while (model_beat(b) !== beats[b] && pend_q.size() > 0 && pend_edge_q[0] + ECO_LANDING <= beat_edge[b])
          diff = model_apply_front(1'b0);
        if (pend_q.size() > 0 && pend_edge_q[0] + ECO_LANDING <= beat_edge[b] && group_hidden(b)) begin
          ambiguous_cuts = ambiguous_cuts + 1;
          note($sformatf("frame %0d beat %0d: the next group changes no cell of the word, the cut is a guess",
                         frames_checked, b));
        end
        expected_beats[b] = model_beat(b);
        for (int i = 0; i < 16; i++) begin
          index = cell_index(b & 31, 16 * (b >> 5) + i);
          ref_map[index] = cell_decay(ref_map[index], cur_req.decay);
        end
      end
      diff = 0;
    end

    // Beat by beat
    printed = 0;
    for (int b = 0; b < BEATS; b++) begin
      expected = expected_beats[b];
      if (expected !== beats[b])
        diff = diff + 1;
      beats_checked = beats_checked + 1;
      if (expected === beats[b]) begin
        beats_matched = beats_matched + 1;
      end else begin
        beats_mismatched = beats_mismatched + 1;
        if (printed < 4 && mismatch_prints < 24) begin
          printed = printed + 1;
          mismatch_prints = mismatch_prints + 1;
          column = b & 31;
          group = b >> 5;
          detail = "";
          for (int i = 0; i < 16; i++)
            if (beat_cell(expected, i) !== beat_cell(beats[b], i))
              detail = {detail, $sformatf(" row %0d exp %0d seen %0d;", 16 * group + i,
                                          beat_cell(expected, i), beat_cell(beats[b], i))};
          fail($sformatf("frame %0d beat %0d (column %0d, group %0d) at %0.1f ns:%s", frames_checked, b,
                         column, group, beat_time[b], detail));
        end
      end
    end
    if (diff != 0)
      note($sformatf("frame %0d: no split of the %0d groups pending explains it", frames_checked,
                     cur_high - longint'(cur_req.low)));
    last_cut = groups_base - longint'(cur_req.low);
    if (interleaved && groups_base > cur_high)
      note($sformatf("frame %0d holds %0d groups issued after its start", frames_checked, groups_base - cur_high));

    // Golden case files
    if (gold_arm != 0) begin
      for (int b = 0; b < BEATS; b++) begin
        expected = (gold_arm == 1) ? gold_map[b] : gold_map2[b];
        gold_checked = gold_checked + 1;
        if (expected === beats[b])
          gold_matched = gold_matched + 1;
        else begin
          gold_mismatched = gold_mismatched + 1;
          if (gold_mismatched <= 4)
            fail($sformatf("golden frame %0d beat %0d: file %h seen %h", gold_arm, b, expected, beats[b]));
        end
        xref_checked = xref_checked + 1;
        if (expected !== expected_beats[b]) begin
          xref_mismatched = xref_mismatched + 1;
          if (xref_mismatched <= 4)
            fail($sformatf("bench reference and golden file differ, frame %0d beat %0d", gold_arm, b));
        end
      end
      gold_arm = 0;
    end

    ref_frames = ref_frames + 16'd1;
    frames_checked = frames_checked + 1;
    frame_open = 1'b0;
    last_frame_edge = edge_no;
  endfunction

  // ------------------------------------------------------------------
  // clk_rast monitor, sampling in the middle of each cycle
  // ------------------------------------------------------------------

  function automatic void rast_sample(longint edge_no);
    bit run_take;
    bit map_take;
    bit occ_full;
    int occ_now;
    int pops;
    int pop_index;

    if (rast_xcheck) begin
      if ($isunknown({run_ready, map_valid}))
        fail($sformatf("unknown control output: run_ready %b map_valid %b", run_ready, map_valid));
      if (map_valid === 1'b1 && $isunknown({map_last, map_data}))
        fail("unknown map_last or map_data with map_valid high");
    end

    if (in_quiet(edge_no)) begin
      if (run_ready !== 1'b0)
        fail($sformatf("run_ready %b during the clk_rast reset or the clear", run_ready));
      if (map_valid !== 1'b0)
        fail($sformatf("map_valid %b during the clk_rast reset or the clear", map_valid));
    end

    // hresetn sends the clk_rast copy of CTRL back to its default, and no control
    // word lands while it is low
    if (hresetn === 1'b0 && edge_no >= hresetn_fall_edge + ASSERT_EDGES + 1 && run_ready !== 1'b0)
      fail($sformatf("run_ready %b during hresetn", run_ready));
    if (ready_edge < 0 && rst_rast_n === 1'b1 && edge_no > rst_rise_edge && run_ready === 1'b1)
      ready_edge = edge_no;

    // Runs
    run_take = (run_valid === 1'b1 && run_ready === 1'b1);
    src_taken = run_take;
    if (run_take) begin
      last_accept_edge = edge_no;
      if (rst_rast_n !== 1'b1)
        runs_discarded = runs_discarded + 1;
      else
        model_accept(run_data, edge_no);
    end

    // Frame start once the previous frame has ended
    if (!frame_open && head_start < 0 && req_q.size() > 0 && frame_req === 1'b1)
      head_start = edge_no;

    // Map stream
    map_take = (map_valid === 1'b1 && map_ready === 1'b1);
    if (prev_stalled && rst_rast_n === 1'b1) begin
      if (map_valid !== 1'b1)
        fail("map_valid fell while map_ready was low");
      else if (map_data !== prev_data || map_last !== prev_last)
        fail("map beat changed while map_ready was low");
    end
    prev_stalled = (map_valid === 1'b1 && map_ready === 1'b0);
    prev_data = map_data;
    prev_last = map_last;
    if (prev_stalled)
      stall_seen[frame_open ? beat_no : 0] = 1'b1;
    if (map_take) begin
      if (rst_rast_n !== 1'b1) begin
        beats_dropped = beats_dropped + 1;
      end else begin
        if (!frame_open)
          frame_start(edge_no);
        beats[beat_no] = map_data;
        beat_time[beat_no] = $realtime;
        beat_edge[beat_no] = edge_no;
        if (map_last !== (beat_no == BEATS - 1))
          fail($sformatf("map_last %b on beat %0d", map_last, beat_no));
        beat_no = beat_no + 1;
        beats_total = beats_total + 1;
        if (beat_no == BEATS)
          frame_finish(edge_no);
      end
    end

    // With run_valid held high the FIFO holds 16 runs when run_ready is low
    // and 15 otherwise, so the deposit-rate meter sees every pop
    if (meter_on) begin
      occ_full = (run_ready === 1'b0);
      occ_now = occ_full ? 16 : 15;
      if (!meter_primed) begin
        if (occ_full) begin
          meter_primed = 1'b1;
          meter_pops = longint'(run_cycles_q.size()) - 16;
          meter_start_edge = -1;
          meter_allowed = 0;
        end
      end else begin
        pops = meter_occ + (meter_push ? 1 : 0) - occ_now;
        if (pops < 0 || pops > 1) begin
          fail($sformatf("deposit meter lost the FIFO count (%0d pops in one cycle)", pops));
          meter_on = 1'b0;
        end else if (pops == 1) begin
          if (pop_logging)
            pop_log.push_back(edge_no - 1);
          if (meter_start_edge < 0) begin
            meter_start_edge = edge_no - 1;
          end else if (!meter_done) begin
            pop_index = int'(meter_pops);
            meter_allowed = meter_allowed + longint'(run_cycles_q[pop_index]);
            if (edge_no - 1 - meter_start_edge >= meter_window) begin
              meter_taken = edge_no - 1 - meter_start_edge;
              meter_done = 1'b1;
            end
          end
          meter_pops = meter_pops + 1;
        end
      end
      meter_occ = occ_now;
      meter_push = run_take;
    end
  endfunction

  always @(negedge hresetn)
    hresetn_fall_edge = rast_edges;

  always @(negedge clk_rast) begin
    // Outputs mean nothing until the first reset has acted
    if (first_reset_edge < 0 || rast_edges + 1 < first_reset_edge + ASSERT_EDGES + 1) begin
      src_taken = 1'b0;
      prev_stalled = 1'b0;
    end else begin
      rast_sample(rast_edges + 1);
    end
  end

  // ------------------------------------------------------------------
  // hclk monitor
  // ------------------------------------------------------------------

  always @(negedge hclk) begin
    if (hclk_xcheck) begin
      if ($isunknown({hreadyout, hresp, irq}))
        fail($sformatf("unknown AHB output: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      if (hresetn === 1'b1 && hreadyout !== 1'b1)
        fail("hreadyout low");
      if (hresetn === 1'b1 && hresp !== 1'b0)
        fail("hresp not OKAY");
    end
  end

  // ------------------------------------------------------------------
  // Run source
  // ------------------------------------------------------------------

  function automatic logic [47:0] stream_run();
    int group;
    int span;
    int first;
    int last;
    int low;
    int high;
    int pick;
    logic [2:0] slice;
    logic [15:0] energy;
    pick = (stream_kind == 2) ? 0 : srnd(0, 99);
    if (pick < 60) begin
      group = srnd(0, 15);
      low = srnd(0, 255);
      high = srnd(low, 255);
      first = 256 * group + low;
      last = 256 * group + high;
    end else if (pick < 85) begin
      span = srnd(1, 3);
      group = srnd(0, 15 - span);
      first = 256 * group + srnd(0, 255);
      last = 256 * (group + span) + srnd(0, 255);
    end else begin
      first = srnd(0, 4095);
      last = srnd(first, 4095);
    end
    slice = stream_slice;
    if (stream_kind == 1) begin
      pick = srnd(0, 99);
      if (pick < 8) begin
        low = first;
        first = last;
        last = low;
        if (first == last)
          first = (last == 4095) ? 0 : last + 1;
      end else if (pick < 16) begin
        slice = 3'(srnd(0, 7));
      end
    end
    energy = 16'(srnd(0, stream_emax));
    return make_run({slice, 5'(srnd(0, 31))}, 12'(first), 12'(last), energy);
  endfunction

  always @(posedge clk_rast) begin
    #(DRIVE);
    if (src_busy && src_taken)
      src_busy = 1'b0;
    if (!src_busy) begin
      if (src_q.size() > 0) begin
        if (src_pre_gap < 0)
          src_pre_gap = src_gap_q.pop_front();
        if (src_pre_gap > 0) begin
          src_pre_gap = src_pre_gap - 1;
          run_valid = 1'b0;
          run_data = {xorshift(rng_stream), 16'(xorshift(rng_stream))};
        end else begin
          src_pre_gap = -1;
          run_data = src_q.pop_front();
          run_valid = 1'b1;
          src_busy = 1'b1;
        end
      end else if (src_stream) begin
        if (src_pre_gap < 0)
          src_pre_gap = (stream_gap > 0) ? srnd(0, stream_gap) : 0;
        if (src_pre_gap > 0) begin
          src_pre_gap = src_pre_gap - 1;
          run_valid = 1'b0;
        end else begin
          src_pre_gap = -1;
          run_data = stream_run();
          run_valid = 1'b1;
          src_busy = 1'b1;
        end
      end else begin
        run_valid = 1'b0;
        run_data = {xorshift(rng_stream), 16'(xorshift(rng_stream))};
      end
    end
  end

  // ------------------------------------------------------------------
  // Compositor, holding frame_req until beat 0 is taken
  // ------------------------------------------------------------------

  always @(posedge clk_rast) begin
    #(DRIVE);
    frame_req = (req_q.size() > 0);
    case (ready_mode)
      1: begin
        if (map_valid === 1'b1 && stalled_key != beats_total) begin
          map_ready = 1'b0;
          stalled_key = beats_total;
        end else begin
          map_ready = 1'b1;
        end
      end
      2: begin
        if (hold_low > 0) begin
          hold_low = hold_low - 1;
          map_ready = 1'b0;
        end else if (srnd(0, 199) == 0) begin
          hold_low = srnd(8, 40);
          map_ready = 1'b0;
        end else begin
          map_ready = (srnd(0, 99) >= stall_pct);
        end
      end
      3: map_ready = 1'b0;
      default: map_ready = 1'b1;
    endcase
  end

  // ------------------------------------------------------------------
  // Waits and stops
  // ------------------------------------------------------------------

  bit bench_stop = 1'b0;

  task automatic rast_wait(int cycles);
    repeat (cycles) @(posedge clk_rast);
    #(DRIVE);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(posedge hclk);
    #(DRIVE);
  endtask

  task automatic finish_bench();
    $display("");
    $display("Scoreboard (%s)", test_name);
    $display("  map beats    checked %0d  matched %0d  mismatched %0d  dropped %0d", beats_checked, beats_matched,
             beats_mismatched, beats_dropped);
    $display("  frames       checked %0d", frames_checked);
    $display("  runs         taken %0d  deposited %0d  dropped %0d  lost to reset %0d", runs_taken,
             runs_deposited, runs_dropped, runs_discarded);
    $display("  golden beats checked %0d  matched %0d  mismatched %0d  reference against files %0d/%0d",
             gold_checked, gold_matched, gold_mismatched, xref_checked - xref_mismatched, xref_checked);
    $display("  register reads checked %0d  failed %0d", reads_checked, reads_failed);
    $display("  errors %0d", errors);
    if (errors == 0 && beats_checked + reads_checked > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  initial begin
    wait (bench_stop);
    finish_bench();
  end

  task automatic stop_on_timeout(string what);
    fail($sformatf("timed out waiting for %s", what));
    bench_stop = 1'b1;
    wait (bench_stop == 1'b0);
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hready = 1'b1;
    haddr = 12'(xorshift(rng_main));
  endtask

  task automatic ahb_address(logic [11:0] addr, bit write, logic [2:0] size = 3'b010,
                             logic [1:0] trans = 2'b10, bit select = 1'b1, bit bus_ready = 1'b1);
    hsel = select;
    htrans = trans;
    hwrite = write;
    hsize = size;
    haddr = addr;
    hready = bus_ready;
  endtask

  task automatic do_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size);
    hclk_wait(1);
    ahb_address(addr, 1'b1, size);
    hclk_wait(1);
    ahb_idle();
    hwdata = data;
    hclk_wait(1);
    hwdata = xorshift(rng_main);
  endtask

  task automatic do_read(logic [11:0] addr, output logic [31:0] data);
    hclk_wait(1);
    ahb_address(addr, 1'b0);
    hclk_wait(1);
    ahb_idle();
    @(negedge hclk);
    data = hrdata;
    if ($isunknown(hrdata))
      fail($sformatf("unknown hrdata %h reading 0x%03h", hrdata, addr));
    hclk_wait(1);
  endtask

  task automatic do_expect(logic [11:0] addr, logic [31:0] expected, string what, logic [31:0] mask);
    logic [31:0] value;
    do_read(addr, value);
    reads_checked = reads_checked + 1;
    if ((value & mask) !== (expected & mask)) begin
      reads_failed = reads_failed + 1;
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h (mask 0x%08h)", what, value, addr, expected,
                     mask));
    end
  endtask

  // ------------------------------------------------------------------
  // Traffic tasks
  // ------------------------------------------------------------------

  task automatic send(logic [47:0] run, int gap = 0);
    src_q.push_back(run);
    src_gap_q.push_back(gap);
  endtask

  task automatic wait_source_idle();
    longint limit;
    limit = rast_edges + 100000;
    while (src_q.size() > 0 || src_busy) begin
      rast_wait(1);
      if (rast_edges > limit)
        stop_on_timeout("the run source to empty");
    end
  endtask

  task automatic wait_frames_done();
    longint limit;
    limit = rast_edges + 40000;
    while (req_q.size() > 0 || frame_open) begin
      rast_wait(1);
      if (rast_edges > limit)
        stop_on_timeout("a frame to complete");
    end
  endtask

  task automatic wait_beat(int count);
    longint limit;
    limit = rast_edges + 40000;
    while (!(frame_open && beat_no >= count)) begin
      rast_wait(1);
      if (rast_edges > limit)
        stop_on_timeout($sformatf("beat %0d of a frame", count));
    end
  endtask

  task automatic wait_run_ready();
    longint limit;
    limit = rast_edges + 4 * CLEAR_EDGES;
    while (run_ready !== 1'b1) begin
      rast_wait(1);
      if (rast_edges > limit)
        stop_on_timeout("run_ready after the clear");
    end
  endtask

  // Everything offered has left the FIFO and landed in the banks
  task automatic do_drain();
    longint bound;
    longint since;
    int count;
    wait_source_idle();
    wait_frames_done();
    bound = 40;
    count = 0;
    for (int i = run_cycles_q.size() - 1; i >= 0 && count < 18; i--) begin
      bound = bound + run_cycles_q[i];
      count = count + 1;
    end
    since = (last_accept_edge > last_frame_edge) ? last_accept_edge : last_frame_edge;
    while (rast_edges < since + bound)
      rast_wait(1);
  endtask

  function automatic void request_frame(bit exact);
    bit known;
    known = (rst_rast_n === 1'b1) && (rast_edges > rst_rise_edge + CLEAR_EDGES + 20);
    req_q.push_back('{exact: exact, tight: 1'b0, decay_known: known, decay: m_decay, low: 64'(groups_total)});
  endfunction

  task automatic do_frame(bit exact);
    if (exact)
      do_drain();
    request_frame(exact);
    wait_frames_done();
  endtask

  // A frame that starts d cycles after a run is accepted into the idle input.
  // The decoder issues group k of that run in the cycle that begins k edges after
  // its acceptance, so the frame must hold exactly groups 0 to d (none for d < 0).
  task automatic split_frame(logic [47:0] run, int offset);
    frame_request_t request;
    drain();
    request = '{exact: 1'b1, tight: 1'b1, decay_known: 1'b1, decay: m_decay, low: 64'(groups_total)};
    @(posedge clk_rast);
    #(DRIVE / 2.0);
    if (offset < 0)
      req_q.push_back(request);
    else
      send(run);
    if (offset != 0) begin
      repeat ((offset < 0) ? -offset : offset) @(posedge clk_rast);
      #(DRIVE / 2.0);
    end
    if (offset < 0)
      send(run);
    else
      req_q.push_back(request);
    wait_frames_done();
  endtask

  task automatic do_counters(string what);
    do_drain();
    model_flush();
    hclk_wait(MIRROR_SETTLE);
    do_expect(DROP_COUNT, ref_drops, {what, ": DROP_COUNT"}, 32'hFFFF_FFFF);
    do_expect(SAT_COUNT, ref_sats, {what, ": SAT_COUNT"}, 32'hFFFF_FFFF);
    do_expect(FRAME, {16'd0, ref_frames}, {what, ": FRAME"}, 32'hFFFF_FFFF);
  endtask

  // ------------------------------------------------------------------
  // Command process. The sequence hands its bus and checking steps to this
  // one process, so that each step is elaborated once and the build stays small.
  // ------------------------------------------------------------------

  localparam int CMD_WRITE = 1;
  localparam int CMD_READ = 2;
  localparam int CMD_EXPECT = 3;
  localparam int CMD_DRAIN = 4;
  localparam int CMD_FRAME = 5;
  localparam int CMD_COUNTERS = 6;

  int cmd_op = 0;
  logic [11:0] cmd_addr = '0;
  logic [31:0] cmd_data = '0;
  logic [2:0] cmd_size = 3'b010;
  logic [31:0] cmd_mask = '0;
  logic [31:0] cmd_result = '0;
  bit cmd_flag = 1'b0;
  string cmd_text = "";

  always begin
    wait (cmd_op != 0);
    case (cmd_op)
      CMD_WRITE: do_write(cmd_addr, cmd_data, cmd_size);
      CMD_READ: do_read(cmd_addr, cmd_result);
      CMD_EXPECT: do_expect(cmd_addr, cmd_data, cmd_text, cmd_mask);
      CMD_DRAIN: do_drain();
      CMD_FRAME: do_frame(cmd_flag);
      CMD_COUNTERS: do_counters(cmd_text);
      default: fail($sformatf("unknown bench command %0d", cmd_op));
    endcase
    cmd_op = 0;
  end

  task automatic command(int op);
    cmd_op = op;
    wait (cmd_op == 0);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'b010);
    cmd_addr = addr;
    cmd_data = data;
    cmd_size = size;
    command(CMD_WRITE);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    cmd_addr = addr;
    command(CMD_READ);
    data = cmd_result;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    cmd_addr = addr;
    cmd_data = expected;
    cmd_text = what;
    cmd_mask = mask;
    command(CMD_EXPECT);
  endtask

  task automatic drain();
    command(CMD_DRAIN);
  endtask

  task automatic frame(bit exact = 1'b1);
    cmd_flag = exact;
    command(CMD_FRAME);
  endtask

  task automatic check_counters(string what);
    cmd_text = what;
    command(CMD_COUNTERS);
  endtask

  task automatic irq_expect(bit expected, string what);
    hclk_wait(3);
    if (irq !== expected)
      fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
  endtask

  task automatic ctrl_write(bit dep_en, logic [2:0] slice, logic [3:0] decay);
    logic [31:0] value;
    value = {20'd0, decay, 1'b0, slice, 3'b000, dep_en};
    ahb_write(CTRL, value);
    if (hresetn === 1'b1)
      ctrl_reg = value;
  endtask

  task automatic ctrl_set(bit dep_en, logic [2:0] slice, logic [3:0] decay);
    drain();
    ctrl_write(dep_en, slice, decay);
    hclk_wait(CTRL_SETTLE);
    m_dep_en = dep_en;
    m_slice = slice;
    m_decay = decay;
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // clk_rast reset from the current time, at any phase
  task automatic rast_reset(real length = MIN_RESET);
    rst_rast_n = 1'b0;
    model_rast_reset();
    #(length);
    rst_rast_n = 1'b1;
    rst_rise_edge = rast_edges;
  endtask

  // clk_rast reset run beside a test, for the tests that act during it
  // A process of its own stands in for fork and join, which the sign-off build splits wrongly.
  logic rast_reset_request = 1'b0;
  real  rast_reset_length = MIN_RESET;

  always begin
    wait (rast_reset_request);
    rast_reset(rast_reset_length);
    rast_reset_request = 1'b0;
  end

  task automatic start_rast_reset(real length = MIN_RESET);
    rast_reset_length = length;
    rast_reset_request = 1'b1;
  endtask

  task automatic finish_rast_reset();
    wait (!rast_reset_request);
  endtask

  // hresetn is released just after an hclk edge, as the system does
  task automatic hclk_reset(int cycles = 4);
    hclk_wait(1);
    hresetn = 1'b0;
    model_hclk_reset();
    hclk_wait(cycles);
    hresetn = 1'b1;
  endtask

  task automatic both_reset(int cycles = 4);
    hclk_wait(1);
    hresetn = 1'b0;
    rst_rast_n = 1'b0;
    model_hclk_reset();
    model_rast_reset();
    hclk_wait(cycles);
    hresetn = 1'b1;
    rst_rast_n = 1'b1;
    rst_rise_edge = rast_edges;
  endtask

  // One-sixteenth runs deposit exactly their energy
  function automatic logic [47:0] cell_run(logic [2:0] slice, int column, int row, int value);
    return make_run({slice, 5'(column)}, 12'(16 * row), 12'(16 * row), 16'(value));
  endfunction

  function automatic logic [47:0] random_run(logic [2:0] slice, int columns, int emax, int first_column = 0);
    int first;
    int last;
    int pick;
    pick = rnd(0, 9);
    if (pick < 6) begin
      first = rnd(0, 4095);
      last = rnd(first, (first | 255));
    end else if (pick < 9) begin
      first = rnd(0, 4095);
      last = rnd(first, (first + 900 > 4095) ? 4095 : first + 900);
    end else begin
      first = rnd(0, 4095);
      last = rnd(first, 4095);
    end
    return make_run({slice, 5'(first_column + rnd(0, columns - 1))}, 12'(first), 12'(last), 16'(rnd(0, emax)));
  endfunction

  // ------------------------------------------------------------------
  // Power-on, both resets at the minimum length from a random start
  // ------------------------------------------------------------------

  task automatic power_on();
    #(HCLK_FIRST_EDGE + DRIVE - $realtime);
    rst_rast_n = 1'b0;
    hresetn = 1'b0;
    model_hclk_reset();
    model_rast_reset();
    hclk_wait(4);
    rst_rast_n = 1'b1;
    hresetn = 1'b1;
    rst_rise_edge = rast_edges;
    rast_xcheck = 1'b1;
    hclk_xcheck = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Registers and interrupt
  // ------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [9];

    // Reset values, read from the first cycle after hresetn while clk_rast is still in reset
    #(HCLK_FIRST_EDGE + DRIVE - $realtime);
    rst_rast_n = 1'b0;
    hresetn = 1'b0;
    model_hclk_reset();
    model_rast_reset();
    hclk_wait(4);
    hresetn = 1'b1;
    hclk_xcheck = 1'b1;
    reg_expect(CTRL, CTRL_DEFAULT, "CTRL reset value");
    reg_expect(STATUS, 32'd0, "STATUS reset value");
    reg_expect(IRQ_STATUS, 32'd0, "IRQ_STATUS reset value");
    reg_expect(IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset value");
    reg_expect(DROP_COUNT, 32'd0, "DROP_COUNT reset value");
    reg_expect(SAT_COUNT, 32'd0, "SAT_COUNT reset value");
    reg_expect(FRAME, 32'd0, "FRAME reset value");

    // CTRL written during the clk_rast reset must reach the slice
    ctrl_write(1'b1, 3'd3, 4'd2);
    m_dep_en = 1'b1;
    m_slice = 3'd3;
    m_decay = 4'd2;
    hclk_wait(2);
    rst_rast_n = 1'b1;
    rst_rise_edge = rast_edges;
    rast_xcheck = 1'b1;
    send(make_run(8'h65, 12'd100, 12'd300, 16'd5000));
    send(make_run(8'h05, 12'd100, 12'd300, 16'd5000));
    wait_run_ready();
    hclk_wait(MIRROR_SETTLE);
    reg_expect(STATUS, 32'h5, "STATUS when ready", 32'h7);
    check_counters("CTRL written during the clk_rast reset");
    frame();

    // CTRL fields and access
    ahb_write(CTRL, 32'hFFFF_FFFF);
    reg_expect(CTRL, CTRL_MASK, "CTRL all ones");
    ahb_write(CTRL, 32'h0000_0000);
    reg_expect(CTRL, 32'h0, "CTRL all zeros");
    ahb_write(CTRL, 32'h0000_0A51);
    reg_expect(CTRL, 32'h0000_0A51, "CTRL pattern");
    ahb_write(CTRL + 12'h3, 32'h0000_0560);
    reg_expect(CTRL + 12'h2, 32'h0000_0560, "CTRL through haddr[1:0]");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_write(CTRL, 32'h0000_0F71, 3'(size));
      reg_expect(CTRL, 32'h0000_0560, $sformatf("CTRL after a write of hsize %0d", size));
    end

    // Transfers that must not write
    hclk_wait(1);
    ahb_address(CTRL, 1'b1, 3'b010, 2'b10, 1'b0);
    hclk_wait(1);
    ahb_idle();
    hwdata = 32'h0000_0F71;
    hclk_wait(1);
    reg_expect(CTRL, 32'h0000_0560, "CTRL after a write with hsel low");
    for (int trans = 0; trans < 2; trans++) begin
      hclk_wait(1);
      ahb_address(CTRL, 1'b1, 3'b010, 2'(trans));
      hclk_wait(1);
      ahb_idle();
      hwdata = 32'h0000_0F71;
      hclk_wait(1);
      reg_expect(CTRL, 32'h0000_0560, $sformatf("CTRL after a write with htrans %0d", trans));
    end
    hclk_wait(1);
    ahb_address(CTRL, 1'b1, 3'b010, 2'b10, 1'b1, 1'b0);
    hclk_wait(1);
    ahb_idle();
    hwdata = 32'h0000_0F71;
    hclk_wait(1);
    reg_expect(CTRL, 32'h0000_0560, "CTRL after a write with hready low");

    // Pipelined write then read, and read then write
    hclk_wait(1);
    ahb_address(IRQ_ENABLE, 1'b1);
    hclk_wait(1);
    hwdata = 32'h0000_0002;
    ahb_address(CTRL, 1'b0);
    hclk_wait(1);
    ahb_address(IRQ_ENABLE, 1'b0);
    @(negedge hclk);
    value = hrdata;
    reads_checked = reads_checked + 1;
    if (value !== 32'h0000_0560) begin
      reads_failed = reads_failed + 1;
      fail($sformatf("pipelined read of CTRL gave 0x%08h", value));
    end
    hclk_wait(1);
    ahb_address(CTRL, 1'b1);
    @(negedge hclk);
    value = hrdata;
    reads_checked = reads_checked + 1;
    if (value !== 32'h0000_0002) begin
      reads_failed = reads_failed + 1;
      fail($sformatf("pipelined read of IRQ_ENABLE gave 0x%08h", value));
    end
    hclk_wait(1);
    ahb_idle();
    hwdata = 32'h0000_0001;
    hclk_wait(1);
    reg_expect(CTRL, 32'h0000_0001, "CTRL after a pipelined write");
    ahb_write(IRQ_ENABLE, 32'h0);
    ctrl_reg = 32'h1;
    m_dep_en = 1'b1;
    m_slice = 3'd0;
    m_decay = 4'd0;
    hclk_wait(CTRL_SETTLE);

    // Read-only registers ignore writes
    check_counters("before read-only writes");
    ahb_write(STATUS, 32'hFFFF_FFFF);
    ahb_write(DROP_COUNT, 32'hFFFF_FFFF);
    ahb_write(SAT_COUNT, 32'hFFFF_FFFF);
    ahb_write(FRAME, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h5, "STATUS after a write");
    check_counters("after read-only writes");

    // Unmapped words
    unmapped = '{12'h01C, 12'h020, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    reg_expect(CTRL, 32'h1, "CTRL after unmapped writes");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");

    // IRQ_ENABLE field
    ahb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(IRQ_ENABLE, 32'h7, "IRQ_ENABLE all ones");
    ahb_write(IRQ_ENABLE, 32'h0);

    // FRAME_DONE, DROP and SAT events with the interrupt masked
    ahb_write(IRQ_STATUS, 32'hFFFF_FFFF);
    hclk_wait(MIRROR_SETTLE);
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    irq_expect(1'b0, "no event");
    frame();
    hclk_wait(MIRROR_SETTLE);
    reg_expect(IRQ_STATUS, 32'h1, "FRAME_DONE after a frame");
    irq_expect(1'b0, "FRAME_DONE masked");
    ahb_write(IRQ_ENABLE, 32'h1);
    irq_expect(1'b1, "FRAME_DONE enabled");
    ahb_write(IRQ_STATUS, 32'h6);
    reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing other bits");
    ahb_write(IRQ_STATUS, 32'h0);
    reg_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after writing zero");
    ahb_write(IRQ_STATUS, 32'h1);
    reg_expect(IRQ_STATUS, 32'h0, "FRAME_DONE cleared");
    irq_expect(1'b0, "FRAME_DONE cleared");

    send(make_run(8'h20, 12'd0, 12'd10, 16'd1));
    drain();
    hclk_wait(MIRROR_SETTLE);
    reg_expect(IRQ_STATUS, 32'h2, "DROP after a dropped run");
    irq_expect(1'b0, "DROP masked");
    ahb_write(IRQ_ENABLE, 32'h2);
    irq_expect(1'b1, "DROP enabled");

    send(cell_run(3'd0, 9, 77, 65535));
    send(cell_run(3'd0, 9, 77, 1));
    drain();
    hclk_wait(MIRROR_SETTLE);
    reg_expect(IRQ_STATUS, 32'h6, "SAT after a saturation");
    ahb_write(IRQ_ENABLE, 32'h4);
    irq_expect(1'b1, "SAT enabled");
    ahb_write(IRQ_STATUS, 32'h4);
    irq_expect(1'b0, "SAT cleared, DROP masked");
    ahb_write(IRQ_ENABLE, 32'h7);
    irq_expect(1'b1, "DROP pending, all enabled");
    ahb_write(IRQ_STATUS, 32'h2);
    irq_expect(1'b0, "all cleared");
    reg_expect(IRQ_STATUS, 32'h0, "all cleared");
    check_counters("interrupt events");

    // A set after a clear stands while drops keep arriving
    stream_kind = 0;
    stream_slice = 3'd5;
    stream_emax = 100;
    stream_gap = 0;
    src_stream = 1'b1;
    rast_wait(200);
    ahb_write(IRQ_STATUS, 32'h2);
    hclk_wait(MIRROR_SETTLE);
    reg_expect(IRQ_STATUS, 32'h2, "DROP set again by drops after its clear");
    irq_expect(1'b1, "DROP set again");
    src_stream = 1'b0;
    check_counters("drop stream");
    ahb_write(IRQ_STATUS, 32'h7);
    hclk_wait(MIRROR_SETTLE);
    reg_expect(IRQ_STATUS, 32'h0, "quiet after the drop stream");
    irq_expect(1'b0, "quiet after the drop stream");

    // STATUS.FRAME_ACTIVE during a frame held by map_ready
    ready_mode = 3;
    request_frame(1'b1);
    rast_wait(100);
    hclk_wait(MIRROR_SETTLE);
    reg_expect(STATUS, 32'h7, "STATUS during a held frame", 32'h7);
    ready_mode = 0;
    wait_frames_done();
    hclk_wait(MIRROR_SETTLE);
    reg_expect(STATUS, 32'h5, "STATUS after the frame", 32'h7);
    reg_expect(IRQ_STATUS, 32'h1, "FRAME_DONE after the held frame");
    irq_expect(1'b1, "FRAME_DONE enabled");
    ahb_write(IRQ_STATUS, 32'h1);
    irq_expect(1'b0, "FRAME_DONE cleared");
    check_counters("end of register test");
  endtask

  // ------------------------------------------------------------------
  // Golden cases
  // ------------------------------------------------------------------

  logic [31:0] gold_meta [5];
  logic [47:0] gold_runs [MAX_GOLD_RUNS];

  task automatic test_golden();
    string prefix;
    int missing;
    int count;
    int held;
    logic [47:0] last;
    power_on();
    wait_run_ready();
    for (int k = 0; k < 7; k++) begin
      for (int i = 0; i < 5; i++)
        gold_meta[i] = 32'hFFFF_FFFF;
      for (int i = 0; i < MAX_GOLD_RUNS; i++)
        gold_runs[i] = RUN_FILL;
      for (int i = 0; i < BEATS; i++) begin
        gold_map[i] = GOLD_FILL;
        gold_map2[i] = GOLD_FILL;
      end
      prefix = $sformatf("tests/cases/case%0d", k);
      $readmemh({prefix, "_meta.hex"}, gold_meta);
      count = int'(gold_meta[1]);
      if (gold_meta[4] === 32'hFFFF_FFFF || count > MAX_GOLD_RUNS || count < 1) begin
        fail($sformatf("case %0d: meta file missing or unreadable", k));
        continue;
      end
      $readmemh({prefix, "_runs.hex"}, gold_runs, 0, count - 1);
      $readmemh({prefix, "_map.hex"}, gold_map);
      $readmemh({prefix, "_map2.hex"}, gold_map2);
      missing = 0;
      if (gold_runs[count - 1] === RUN_FILL)
        missing = missing + 1;
      if (gold_map[BEATS - 1] === GOLD_FILL || gold_map2[BEATS - 1] === GOLD_FILL)
        missing = missing + 1;
      if (missing != 0) begin
        fail($sformatf("case %0d: run or map file missing or short", k));
        continue;
      end
      note($sformatf("case %0d: decay %0d, %0d runs, %0d drops, %0d saturations expected", k, gold_meta[0],
                     count, gold_meta[2], gold_meta[3]));

      #(rnd(0, 23) * 0.5);
      rast_reset();
      wait_run_ready();
      ctrl_set(1'b1, 3'd0, gold_meta[0][3:0]);

      // The first frame cuts the last run when the case holds back some of its groups
      last = gold_runs[count - 1];
      held = int'(gold_meta[4]);
      if (!run_dropped(last, 1'b1, 3'd0) && held < last_group(last) - first_group(last) + 1) begin
        note($sformatf("case %0d: the first frame holds %0d groups of the last run", k, held));
        for (int i = 0; i < count - 1; i++)
          send(gold_runs[i]);
        gold_arm = 1;
        split_frame(last, held - 1);
      end else begin
        for (int i = 0; i < count; i++)
          send(gold_runs[i]);
        drain();
        gold_arm = 1;
        frame();
      end
      gold_arm = 2;
      frame();
      check_counters($sformatf("case %0d", k));
      reads_checked = reads_checked + 2;
      if (ref_drops != gold_meta[2]) begin
        reads_failed = reads_failed + 1;
        fail($sformatf("case %0d: bench reference counts %0d drops, file %0d", k, ref_drops, gold_meta[2]));
      end
      if (ref_sats != gold_meta[3]) begin
        reads_failed = reads_failed + 1;
        fail($sformatf("case %0d: bench reference counts %0d saturations, file %0d", k, ref_sats,
                       gold_meta[3]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Deposits, forwarding, extremes, saturation and drops
  // ------------------------------------------------------------------

  task automatic test_deposit();
    int split_offsets [7] = '{-1, 0, 1, 7, 13, 14, 15};
    logic [47:0] run_a;
    logic [47:0] run_b;
    logic [47:0] run_c;
    power_on();
    wait_run_ready();
    ctrl_set(1'b1, 3'd0, 4'd0);

    // Same word back to back, one, two, three and four cycles apart
    for (int gap = 0; gap <= 4; gap++) begin
      run_a = make_run(8'd7, 12'd520, 12'd600, 16'(1000 + gap));
      run_b = make_run(8'd7, 12'd530, 12'd767, 16'(3000 + gap));
      run_c = make_run(8'd7, 12'd512, 12'd512, 16'(77 + gap));
      send(run_a, 30);
      send(run_b, gap);
      send(run_c, gap);
      send(run_a, gap);
    end

    // Chains into both halves of one bank word, and alternating words
    for (int i = 0; i < 8; i++)
      send(make_run(8'd12, 12'(16 * 36 + 2 * i), 12'(16 * 37 + i), 16'(500 * i + 3)), (i == 0) ? 30 : 0);
    for (int i = 0; i < 12; i++)
      send(make_run(8'(i % 2 == 0 ? 20 : 21), 12'd1024, 12'd1100, 16'(900 + i)), (i == 0) ? 30 : 0);
    for (int i = 0; i < 12; i++)
      send(make_run(8'd22, 12'(i % 3 == 0 ? 2048 : 2400), 12'(i % 3 == 0 ? 2100 : 2403), 16'(40 * i)), 0);

    // Multi-group runs followed by a run on their last or first group
    send(make_run(8'd3, 12'd0, 12'd4095, 16'd60000), 30);
    send(make_run(8'd3, 12'd4000, 12'd4095, 16'd2000), 0);
    send(make_run(8'd3, 12'd0, 12'd3, 16'd2000), 0);
    send(make_run(8'd4, 12'd250, 12'd1030, 16'd40000), 1);
    send(make_run(8'd4, 12'd1024, 12'd1031, 16'd500), 0);
    send(make_run(8'd4, 12'd255, 12'd256, 16'd500), 2);
    drain();
    frame();

    // A 256-row run cut by a frame before its first group, after groups 0, 1, 7, 13 and 14, and after its last
    foreach (split_offsets[i])
      split_frame(make_run(8'(24 + i % 4), 12'd0, 12'd4095, 16'd65535), split_offsets[i]);

    // Heights 1 and 4096, positions 0 and 4095, energies 0, 1 and 65535
    send(make_run(8'd0, 12'd0, 12'd0, 16'd1234));
    send(make_run(8'd1, 12'd4095, 12'd4095, 16'd4321));
    send(make_run(8'd2, 12'd0, 12'd4095, 16'd65535));
    send(make_run(8'd5, 12'd0, 12'd4095, 16'd1));
    send(make_run(8'd6, 12'd0, 12'd4095, 16'd0));
    send(make_run(8'd8, 12'd0, 12'd15, 16'd65535));
    send(make_run(8'd9, 12'd4080, 12'd4095, 16'd65535));
    send(make_run(8'd10, 12'd0, 12'd1, 16'd65535));
    send(make_run(8'd11, 12'd4094, 12'd4095, 16'd3));
    send(make_run(8'd31, 12'd0, 12'd4095, 16'd4096));
    send(make_run(8'd30, 12'd1, 12'd4094, 16'd65535));
    for (int h = 1; h <= 4096; h = h * 2) begin
      send(make_run(8'd13, 12'd0, 12'(h - 1), 16'd50000));
      send(make_run(8'd14, 12'(4096 - h), 12'd4095, 16'd333));
      if (h > 1)
        send(make_run(8'd15, 12'd100, 12'(99 + h < 4095 ? 99 + h : 4095), 16'd65535));
    end
    drain();
    frame();
    check_counters("heights and positions");

    // Saturation, single and repeated, and a full cell that takes a zero deposit
    send(cell_run(3'd0, 16, 10, 65535));
    send(cell_run(3'd0, 16, 10, 0));
    send(cell_run(3'd0, 16, 10, 1));
    send(cell_run(3'd0, 16, 11, 65000));
    send(cell_run(3'd0, 16, 11, 535));
    send(cell_run(3'd0, 16, 11, 1));
    send(cell_run(3'd0, 16, 12, 40000), 5);
    send(cell_run(3'd0, 16, 12, 40000), 0);
    send(cell_run(3'd0, 16, 12, 40000), 1);
    send(make_run(8'd17, 12'd0, 12'd4095, 16'd65535), 3);
    send(make_run(8'd17, 12'd0, 12'd4095, 16'd65535), 0);
    send(make_run(8'd17, 12'd0, 12'd4095, 16'd65535), 0);
    drain();
    check_counters("saturation");
    frame();

    // Drop causes, each with the counter read back
    send(make_run(8'd0, 12'd100, 12'd99, 16'd100));
    check_counters("drop for end before start");
    send(make_run(8'h23, 12'd100, 12'd200, 16'd100));
    send(make_run(8'hE0, 12'd100, 12'd200, 16'd100));
    check_counters("drop for another slice");
    ctrl_set(1'b0, 3'd0, 4'd0);
    send(make_run(8'd0, 12'd100, 12'd200, 16'd100));
    send(make_run(8'd0, 12'd0, 12'd4095, 16'd100));
    check_counters("drop with deposits disabled");
    ctrl_set(1'b1, 3'd6, 4'd0);
    send(make_run(8'hC0, 12'd100, 12'd200, 16'd100));
    send(make_run(8'h00, 12'd100, 12'd200, 16'd100));
    send(make_run(8'hC1, 12'd300, 12'd200, 16'd100));
    check_counters("slice 6");
    frame();
    ctrl_set(1'b1, 3'd0, 4'd3);

    // Random traffic on few columns with short gaps
    for (int block = 0; block < 4; block++) begin
      for (int i = 0; i < 400; i++)
        send(random_run(3'd0, 4 + 8 * block, (block == 3) ? 65535 : 8000), rnd(0, 3) == 0 ? rnd(1, 3) : 0);
      drain();
      frame();
    end
    for (int i = 0; i < 300; i++)
      send(random_run(3'd0, 32, 65535), 0);
    drain();
    frame();
    frame();
    check_counters("random deposits");
  endtask

  // ------------------------------------------------------------------
  // Decay at every shift
  // ------------------------------------------------------------------

  task automatic test_decay();
    int values [10];
    int row;
    power_on();
    wait_run_ready();
    for (int s = 0; s < 16; s++) begin
      #(rnd(0, 23) * 0.5);
      rast_reset();
      wait_run_ready();
      ctrl_set(1'b1, 3'd0, 4'(s));
      values = '{0, 1, (1 << s) - 1, 1 << s, (1 << s) + 1, 65535, 65534, (2 << s) - 1, 3 << s, 2};
      row = (13 * s) % 256;
      foreach (values[j])
        send(cell_run(3'd0, j, row, (values[j] > 65535) ? 65535 : values[j]));
      for (int j = 0; j < 24; j++)
        send(cell_run(3'd0, rnd(10, 31), rnd(0, 255), rnd(0, 65535)), rnd(0, 1));
      for (int j = 0; j < 40; j++)
        send(random_run(3'd0, 22, 20000, 10), 0);
      frame();
      frame();
      if (s == 0 || s == 1 || s == 8 || s == 15) begin
        frame();
        frame();
      end
      check_counters($sformatf("decay %0d", s));
    end

    // A DECAY change during a frame applies from the next frame
    ctrl_set(1'b1, 3'd0, 4'd2);
    ready_mode = 3;
    request_frame(1'b1);
    rast_wait(50);
    ctrl_write(1'b1, 3'd0, 4'd9);
    hclk_wait(CTRL_SETTLE);
    m_decay = 4'd9;
    ready_mode = 0;
    wait_frames_done();
    frame();
    frame();
    check_counters("decay change during a frame");
  endtask

  // ------------------------------------------------------------------
  // map_ready stalls and frame requests
  // ------------------------------------------------------------------

  task automatic test_stalls();
    int covered;
    longint taken;
    power_on();
    wait_run_ready();
    ctrl_set(1'b1, 3'd0, 4'd2);
    for (int i = 0; i < 300; i++)
      send(random_run(3'd0, 32, 30000), rnd(0, 1));
    drain();

    // One stall at every beat position
    stall_seen = '0;
    ready_mode = 1;
    frame();
    covered = 0;
    for (int i = 0; i < BEATS; i++)
      covered = covered + (stall_seen[i] ? 1 : 0);
    note($sformatf("stall at %0d of %0d beat positions", covered, BEATS));
    if (covered != BEATS)
      fail($sformatf("stalls reached only %0d beat positions", covered));

    // Random stalls with long holds that fill the output FIFO
    ready_mode = 2;
    stall_pct = 40;
    frame();
    stall_pct = 85;
    frame();

    // Runs during a held frame wait for it and fill the FIFO. With +eco deposits
    // take the banks while 12 or more runs wait, so the FIFO keeps taking runs.
    ready_mode = 3;
    request_frame(1'b1);
    rast_wait(20);
    taken = runs_taken;
    for (int i = 0; i < 40; i++)
      send(random_run(3'd0, 32, 30000), 0);
    rast_wait(300);
    if (!interleaved && run_ready !== 1'b0)
      fail("run_ready high with the FIFO full during a held frame");
    if (interleaved && runs_taken - taken < 24)
      fail($sformatf("%0d runs taken during a held frame with deposits sharing the banks", runs_taken - taken));
    ready_mode = 2;
    stall_pct = 30;
    wait_frames_done();
    drain();
    frame();

    // frame_req raised again during a frame: frames back to back
    ready_mode = 0;
    drain();
    request_frame(1'b1);
    wait_beat(11);
    request_frame(1'b1);
    wait_frames_done();
    if (frames_checked < 7)
      fail("back-to-back frames missing");

    // Deposits while the map stream stalls, then every beat stalled again
    ready_mode = 2;
    stall_pct = 60;
    request_frame(1'b0);
    for (int i = 0; i < 200; i++)
      send(random_run(3'd0, 32, 30000), rnd(0, 2));
    wait_frames_done();
    drain();
    ready_mode = 1;
    frame();
    ready_mode = 0;
    frame();
    check_counters("stalls");
  endtask

  // ------------------------------------------------------------------
  // Sustained workload, deposit rate and frame length
  // ------------------------------------------------------------------

  task automatic test_workload();
    real rate;
    longint limit;
    power_on();
    wait_run_ready();
    ctrl_set(1'b1, 3'd0, 4'd4);

    // Steady state with the FIFO full and no frames
    stream_kind = 0;
    stream_slice = 3'd0;
    stream_emax = 1023;
    stream_gap = 0;
    meter_window = 4000;
    meter_primed = 1'b0;
    meter_done = 1'b0;
    meter_on = 1'b1;
    src_stream = 1'b1;
    limit = rast_edges + 20000;
    while (!meter_done && meter_on) begin
      rast_wait(1);
      if (rast_edges > limit)
        stop_on_timeout("the deposit-rate window");
    end
    meter_on = 1'b0;
    if (meter_done && meter_taken > 0) begin
      if (meter_allowed == meter_taken)
        $display("FIGURE deposit_rate_pct 100");
      else begin
        rate = 100.0 * real'(meter_allowed) / real'(meter_taken);
        $display("FIGURE deposit_rate_pct %0.2f", $floor(rate * 100.0) / 100.0);
        fail($sformatf("deposit rate: %0d group cycles allowed in %0d cycles taken", meter_allowed,
                       meter_taken));
      end
      note($sformatf("deposit window of %0d cycles", meter_taken));
    end else begin
      fail("deposit rate not measured");
    end

    // Frames mixed into the stream
    for (int f = 0; f < 5; f++) begin
      rast_wait(rnd(100, 600));
      ready_mode = (f % 2 == 0) ? 0 : 2;
      stall_pct = 20;
      request_frame(1'b0);
      wait_frames_done();
    end
    ready_mode = 0;
    src_stream = 1'b0;
    check_counters("workload stream");

    // Frame length with the input idle and map_ready high
    frame();
    $display("FIGURE frame_cycles %0d", frame_cycles_last);
    if (frame_cycles_last != BEATS)
      fail($sformatf("frame took %0d cycles from first to last beat", frame_cycles_last));
    frame();
    check_counters("workload end");
  endtask

  // ------------------------------------------------------------------
  // ECO revision: deposits sharing the banks with the sweep
  // ------------------------------------------------------------------

  // A stream of one-group runs that fills the input FIFO once a frame holds the
  // banks, with every pop logged once it is full
  task automatic eco_fill(logic [2:0] slice);
    stream_kind = 2;
    stream_slice = slice;
    stream_emax = 127;
    stream_gap = 0;
    meter_window = 64'h3FFF_FFFF;
    meter_primed = 1'b0;
    meter_done = 1'b0;
    pop_log.delete();
    pop_logging = 1'b1;
    meter_on = 1'b1;
    src_stream = 1'b1;
  endtask

  task automatic eco_stop();
    src_stream = 1'b0;
    meter_on = 1'b0;
    pop_logging = 1'b0;
  endtask

  // Beats at most ECO_BEAT_GAP cycles apart, and at most four pops of one-group
  // runs in any turn of 13 cycles between the first beat and the last
  function automatic void eco_frame_check(string what);
    longint gap;
    longint widest;
    int most;
    int count;
    widest = 0;
    for (int b = 1; b < BEATS; b++) begin
      gap = beat_edge[b] - beat_edge[b - 1];
      if (gap > widest)
        widest = gap;
    end
    most = 0;
    foreach (pop_log[i]) begin
      if (pop_log[i] < beat_edge[0] || pop_log[i] + ECO_TURN - 1 > beat_edge[BEATS - 1])
        continue;
      count = 0;
      for (int j = i; j < pop_log.size() && pop_log[j] < pop_log[i] + ECO_TURN; j++)
        count = count + 1;
      if (count > most)
        most = count;
    end
    note($sformatf("%s: %0d cycles, beats at most %0d cycles apart, at most %0d groups in %0d cycles", what,
                   frame_cycles_last, widest, most, ECO_TURN));
    if (frame_cycles_last > ECO_FRAME_MAX)
      fail($sformatf("%s: frame of %0d cycles with map_ready high", what, frame_cycles_last));
    if (widest > ECO_BEAT_GAP)
      fail($sformatf("%s: beats %0d cycles apart with map_ready high", what, widest));
    if (most > ECO_BURST)
      fail($sformatf("%s: %0d groups within one turn", what, most));
  endfunction

  task automatic test_eco();
    int queued [3] = '{11, 12, 12};
    int held [3] = '{0, 4, 16};
    longint first_edge;
    longint groups;
    longint cycles;
    longint longest;
    power_on();
    wait_run_ready();
    if (!interleaved)
      fail("the ECO test needs +eco");
    ctrl_set(1'b1, 3'd0, 4'd2);

    // 11 and 12 runs queued behind a frame that map_ready holds after six reads, and
    // 12 with a 256-row run at the head, which takes four turns before it pops
    for (int k = 0; k < 3; k++) begin
      drain();
      ready_mode = 3;
      request_frame(1'b1);
      rast_wait(60);
      for (int i = 0; i < queued[k]; i++)
        if (k == 2 && i == 0)
          send(make_run(8'd31, 12'd0, 12'd4095, 16'd4096));
        else
          send(make_run(8'(i), 12'(16 * 248), 12'(16 * 248 + 15), 16'(100 + 20 * k + i)));
      rast_wait(120);
      ready_mode = 0;
      wait_frames_done();
      if (last_cut != held[k])
        fail($sformatf("%0d runs queued during a frame: %0d groups deposited into it, not %0d", queued[k],
                       last_cut, held[k]));
      frame();
    end

    // Input FIFO full and frame_req held high for three frames
    first_edge = -1;
    longest = 0;
    for (int f = 0; f < 3; f++)
      request_frame(1'b0);
    eco_fill(3'd0);
    for (int f = 0; f < 3; f++) begin
      wait_beat(1);
      if (first_edge < 0)
        first_edge = beat_edge[0];
      while (frame_open)
        rast_wait(1);
      eco_frame_check($sformatf("back-to-back frame %0d", f));
      if (frame_cycles_last > longest)
        longest = frame_cycles_last;
    end
    cycles = last_frame_edge - first_edge + 1;
    groups = 0;
    foreach (pop_log[i])
      if (pop_log[i] >= first_edge && pop_log[i] <= last_frame_edge)
        groups = groups + 1;
    eco_stop();
    $display("FIGURE eco_frame_cycles %0d", longest);
    $display("FIGURE eco_deposit_pct %0.2f", 100.0 * real'(groups) / real'(cycles));
    if (groups < ECO_BURST * (cycles / ECO_TURN) - ECO_BURST)
      fail($sformatf("%0d groups deposited in %0d cycles of frames", groups, cycles));
    wait_frames_done();
    frame();

    // Turns that start partway into a frame and last until its reads end, an odd or
    // even number of them, after which deposits must own the banks again
    for (int k = 0; k < 4; k++) begin
      request_frame(1'b0);
      wait_beat(100 + 4 * k);
      eco_fill(3'd0);
      wait_frames_done();
      eco_stop();
      frame();
    end

    // Turns that run until the last read, and the next frame requested 0 to 12 cycles
    // after the last beat
    for (int k = 0; k < ECO_TURN; k++) begin
      request_frame(1'b0);
      wait_beat(BEATS - 32);
      eco_fill(3'd0);
      wait_frames_done();
      eco_stop();
      rast_wait(k);
      request_frame(1'b0);
      wait_frames_done();
    end
    frame();

    // rst_rast_n in each cycle of a turn
    for (int j = 0; j < ECO_TURN; j++) begin
      request_frame(1'b0);
      eco_fill(3'd0);
      wait_beat(24);
      rast_wait(j);
      #(0.5 * j);
      rast_reset();
      eco_stop();
      wait_run_ready();
      wait_frames_done();
      frame();
    end
    check_counters("rst_rast_n during turns");

    // hresetn in each cycle of a turn; deposits stop until a control word lands, the sweep does not
    for (int j = 0; j < ECO_TURN; j++) begin
      ctrl_set(1'b1, 3'd0, 4'd2);
      request_frame(1'b0);
      eco_fill(3'd0);
      wait_beat(24);
      #(rast_period * j + 1.7);
      hresetn = 1'b0;
      model_hclk_reset();
      #(MIN_RESET);
      @(posedge hclk);
      #(DRIVE);
      hresetn = 1'b1;
      wait_frames_done();
      eco_stop();
      hclk_wait(CTRL_SETTLE);
      frame();
    end
    check_counters("hresetn during turns");

    // Every run dropped: the turns go on and move no deposit
    ctrl_set(1'b0, 3'd0, 4'd0);
    request_frame(1'b0);
    eco_fill(3'd0);
    wait_frames_done();
    eco_stop();
    note($sformatf("frame with DEP_EN = 0 and the input FIFO full: %0d cycles", frame_cycles_last));
    if (frame_cycles_last > ECO_FRAME_MAX)
      fail($sformatf("frame of %0d cycles with every run dropped", frame_cycles_last));
    ctrl_set(1'b1, 3'd0, 4'd0);
    frame();
    if (ambiguous_cuts != 0)
      fail($sformatf("%0d cuts the map could not settle", ambiguous_cuts));
    check_counters("eco");
  endtask

  // ------------------------------------------------------------------
  // clk_rast reset alone
  // ------------------------------------------------------------------

  task automatic test_reset_rast();
    logic [31:0] value;
    logic [31:0] irq_before;
    int positions [4];
    power_on();
    wait_run_ready();
    ahb_write(IRQ_ENABLE, 32'h5);
    ctrl_set(1'b1, 3'd2, 4'd3);

    // Mid-traffic, mid-frame, with a CTRL write during the reset
    stream_kind = 1;
    stream_slice = 3'd2;
    stream_emax = 20000;
    stream_gap = 2;
    src_stream = 1'b1;
    rast_wait(400);
    request_frame(1'b0);
    wait_beat(100);
    ahb_read(IRQ_STATUS, irq_before);
    #(3.7);
    start_rast_reset();
    hclk_wait(1);
    ctrl_write(1'b1, 3'd5, 4'd4);
    m_dep_en = 1'b1;
    m_slice = 3'd5;
    m_decay = 4'd4;
    stream_slice = 3'd5;
    finish_rast_reset();
    reg_expect(STATUS, 32'h0, "STATUS during the clear", 32'h1);
    rast_wait(300);
    reg_expect(STATUS, 32'h4, "STATUS during the clear", 32'h5);
    reg_expect(DROP_COUNT, 32'h0, "DROP_COUNT after the clk_rast reset");
    wait_run_ready();
    rast_wait(300);
    src_stream = 1'b0;
    wait_frames_done();
    check_counters("clk_rast reset in mid-traffic");
    reg_expect(CTRL, 32'h0000_0451, "CTRL survives the clk_rast reset");
    reg_expect(IRQ_ENABLE, 32'h5, "IRQ_ENABLE survives the clk_rast reset");
    ahb_read(IRQ_STATUS, value);
    if ((value & irq_before) !== irq_before)
      fail($sformatf("IRQ_STATUS 0x%08h lost bits 0x%08h over the clk_rast reset", value, irq_before));
    frame();
    frame();

    // Runs taken in the synchronizer window after the reset falls are discarded
    for (int i = 0; i < 3; i++) begin
      stream_kind = 2;
      stream_gap = 0;
      src_stream = 1'b1;
      rast_wait(60);
      #(2.9 + 4.1 * i);
      value = 32'(runs_discarded);
      rast_reset();
      src_stream = 1'b0;
      note($sformatf("%0d runs taken while the reset was synchronized", runs_discarded - longint'(value)));
      wait_run_ready();
      frame();
      check_counters("runs in the reset window");
    end

    // Reset between beats 0 and 511, partial frame dropped and requested again
    positions = '{1, 2, 255, 511};
    foreach (positions[p]) begin
      for (int i = 0; i < 50; i++)
        send(random_run(3'd5, 32, 20000), 0);
      drain();
      ready_mode = (p == 2) ? 2 : 0;
      stall_pct = 30;
      request_frame(1'b1);
      wait_beat(positions[p]);
      #(rnd(0, 4) + 0.25);
      rast_reset();
      rast_wait(1);
      send(random_run(3'd5, 32, 20000), 0);
      send(random_run(3'd5, 32, 20000), 0);
      wait_frames_done();
      ready_mode = 0;
      frame();
      check_counters($sformatf("reset after beat %0d", positions[p] - 1));
    end

    // Run and frame_req in the first cycle after the reset
    for (int i = 0; i < 30; i++)
      send(random_run(3'd5, 32, 20000), 0);
    drain();
    #(5.3);
    rast_reset();
    send(make_run(8'hA3, 12'd40, 12'd900, 16'd7000));
    send(make_run(8'h03, 12'd40, 12'd900, 16'd7000));
    request_frame(1'b0);
    wait_frames_done();
    frame();
    check_counters("first cycle after the reset");

    // frame_req raised during the reset and during the clear
    rst_rast_n = 1'b0;
    model_rast_reset();
    request_frame(1'b0);
    #(MIN_RESET);
    rst_rast_n = 1'b1;
    rst_rise_edge = rast_edges;
    wait_frames_done();
    rast_reset();
    rast_wait(200);
    request_frame(1'b0);
    wait_frames_done();
    for (int i = 0; i < 30; i++)
      send(random_run(3'd5, 32, 20000), 0);
    frame();
    check_counters("frame_req during reset and clear");

    // A 256-row run offered and a frame requested during the clear, so that both wait for
    // the first edge with run_ready high: the frame holds exactly group 0
    rast_reset();
    req_q.push_back('{exact: 1'b1, tight: 1'b1, decay_known: 1'b1, decay: m_decay, low: 64'(groups_total)});
    send(make_run(8'hA9, 12'd0, 12'd4095, 16'd50000));
    wait_frames_done();
    frame();
    check_counters("256-row run offered during the clear");

    // Reset longer than the minimum, with AHB reads throughout
    start_rast_reset(5000.0);
    hclk_wait(10);
    reg_expect(STATUS, 32'h0, "STATUS in the clk_rast reset");
    reg_expect(DROP_COUNT, 32'h0, "DROP_COUNT in the clk_rast reset");
    reg_expect(CTRL, 32'h0000_0451, "CTRL in the clk_rast reset");
    finish_rast_reset();
    wait_run_ready();
    for (int i = 0; i < 30; i++)
      send(random_run(3'd5, 32, 20000), 0);
    frame();
    check_counters("long clk_rast reset");
  endtask

  // ------------------------------------------------------------------
  // hresetn alone
  // ------------------------------------------------------------------

  task automatic test_reset_hclk();
    logic [31:0] value;
    power_on();
    wait_run_ready();
    ctrl_set(1'b1, 3'd0, 4'd6);
    ahb_write(IRQ_ENABLE, 32'h7);
    for (int i = 0; i < 200; i++)
      send(random_run(3'd0, 32, 65535), 0);
    send(make_run(8'h40, 12'd1, 12'd2, 16'd3));
    drain();
    frame();

    // Quiet hresetn, counters survive and the first round sets no flag
    check_counters("before hresetn");
    irq_expect(1'b1, "frame, drop and saturation enabled");
    hclk_reset();
    reg_expect(STATUS, 32'h0, "STATUS in the first cycle after hresetn");
    reg_expect(CTRL, CTRL_DEFAULT, "CTRL after hresetn");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after hresetn");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after hresetn");
    hclk_wait(MIRROR_SETTLE);
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after the first round");
    check_counters("after hresetn");
    reg_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS with unchanged counters");
    irq_expect(1'b0, "after hresetn");
    hclk_reset();
    reg_expect(DROP_COUNT, 32'h0, "DROP_COUNT in the first cycle after hresetn");
    check_counters("after a second hresetn");

    // The slice returns to the default CTRL
    ctrl_set(1'b1, 3'd4, 4'd0);
    send(make_run(8'h81, 12'd10, 12'd700, 16'd9000));
    send(make_run(8'h01, 12'd10, 12'd700, 16'd9000));
    check_counters("slice 4");
    hclk_reset();
    hclk_wait(CTRL_SETTLE);
    send(make_run(8'h82, 12'd10, 12'd700, 16'd9000));
    send(make_run(8'h02, 12'd10, 12'd700, 16'd9000));
    check_counters("default slice after hresetn");
    frame();

    // Writes during hresetn ignored, a write in the first cycle after it served
    ctrl_set(1'b1, 3'd0, 4'd5);
    hclk_wait(1);
    hresetn = 1'b0;
    model_hclk_reset();
    ahb_write(CTRL, 32'h0000_0371);
    ahb_write(IRQ_ENABLE, 32'h7);
    hclk_wait(1);
    ahb_address(CTRL, 1'b1, 3'b010, 2'b10, 1'b1, 1'b0);
    hclk_wait(1);
    ahb_idle();
    hwdata = 32'h0000_0371;
    hclk_wait(1);
    hresetn = 1'b1;
    ahb_write(CTRL, 32'h0000_0171);
    ctrl_reg = 32'h0000_0171;
    reg_expect(CTRL, 32'h0000_0171, "CTRL written in the first cycle after hresetn");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE written during hresetn");
    hclk_wait(CTRL_SETTLE);
    m_dep_en = 1'b1;
    m_slice = 3'd7;
    m_decay = 4'd1;
    send(make_run(8'hE4, 12'd10, 12'd900, 16'd9000));
    send(make_run(8'h04, 12'd10, 12'd900, 16'd9000));
    frame();
    frame();
    check_counters("CTRL from the first cycle after hresetn");
    hclk_reset();
    hclk_wait(CTRL_SETTLE);

    // Mid-traffic and mid-frame, slice 0 deposits and an active frame carry on
    ctrl_set(1'b1, 3'd0, 4'd7);
    stream_kind = 0;
    stream_slice = 3'd0;
    stream_emax = 3000;
    stream_gap = 1;
    src_stream = 1'b1;
    rast_wait(300);
    request_frame(1'b0);
    wait_beat(100);
    #(7.3);
    hresetn = 1'b0;
    model_hclk_reset();
    #(MIN_RESET);
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    ahb_read(IRQ_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("IRQ_STATUS 0x%08h in the first cycle after hresetn", value));
    rast_wait(400);
    src_stream = 1'b0;
    wait_frames_done();
    check_counters("hresetn in mid-traffic");
    frame();
    frame();
    check_counters("frames after hresetn");
    reg_expect(CTRL, CTRL_DEFAULT, "CTRL after hresetn in mid-traffic");

    // A frame that starts during hresetn decays by 0, whatever DECAY was before
    ctrl_set(1'b1, 3'd0, 4'd5);
    for (int i = 0; i < 60; i++)
      send(random_run(3'd0, 32, 30000), 0);
    drain();
    hclk_wait(1);
    hresetn = 1'b0;
    model_hclk_reset();
    rast_wait(6);
    request_frame(1'b1);
    hclk_wait(12);
    hresetn = 1'b1;
    wait_frames_done();
    frame();
    check_counters("frame started during hresetn");
  endtask

  // ------------------------------------------------------------------
  // Resets swept over the phases of a control-word transfer
  // ------------------------------------------------------------------

  task automatic sweep_probe(string what);
    logic [2:0] other;
    other = m_slice + 3'd1;
    send(make_run({m_slice, 5'(rnd(0, 31))}, 12'(rnd(0, 2000)), 12'(rnd(2000, 4095)), 16'(rnd(0, 9000))));
    send(make_run({other, 5'(rnd(0, 31))}, 12'(rnd(0, 2000)), 12'(rnd(2000, 4095)), 16'(rnd(0, 9000))));
    check_counters(what);
  endtask

  task automatic test_reset_sweep();
    real offset;
    logic [2:0] slice;
    logic [3:0] decay;
    bit dep_en;
    int points;
    power_on();
    wait_run_ready();
    points = 40;

    // clk_rast reset at every offset from a CTRL write
    for (int i = 0; i < points; i++) begin
      dep_en = (i % 7 != 6);
      slice = 3'(i);
      decay = 4'(3 * i);
      offset = 0.3 + 4.7 * i;
      ctrl_write(dep_en, slice, decay);
      #(offset);
      rast_reset();
      m_dep_en = dep_en;
      m_slice = slice;
      m_decay = decay;
      @(posedge clk_rast);
      #(DRIVE);
      sweep_probe($sformatf("clk_rast reset %0.1f ns after a CTRL write", offset));
      reg_expect(CTRL, ctrl_reg, "CTRL after a clk_rast reset");
      if (i % 10 == 9) begin
        frame();
        frame();
      end
    end

    // CTRL written during the clk_rast reset and in the cycles after it
    for (int i = 0; i < 30; i++) begin
      offset = 0.7 + 7.1 * i;
      dep_en = 1'b1;
      slice = 3'(i + 3);
      decay = 4'(i);
      start_rast_reset();
      #(offset);
      ctrl_write(dep_en, slice, decay);
      m_dep_en = dep_en;
      m_slice = slice;
      m_decay = decay;
      finish_rast_reset();
      sweep_probe($sformatf("CTRL write %0.1f ns into a clk_rast reset", offset));
      if (i % 10 == 9) begin
        frame();
        frame();
      end
    end

    // hresetn at every offset from a CTRL write
    for (int i = 0; i < points; i++) begin
      offset = 0.3 + 4.7 * i;
      ctrl_write(1'b1, 3'(i % 6 + 1), 4'(i));
      #(offset);
      hresetn = 1'b0;
      model_hclk_reset();
      #(MIN_RESET);
      @(posedge hclk);
      #(DRIVE);
      hresetn = 1'b1;
      hclk_wait(CTRL_SETTLE);
      sweep_probe($sformatf("hresetn %0.1f ns after a CTRL write", offset));
      reg_expect(CTRL, CTRL_DEFAULT, "CTRL after hresetn");
      if (i % 10 == 9) begin
        frame();
        frame();
      end
    end

    // Both resets together, at every offset, and at exactly the minimum length
    for (int i = 0; i < points; i++) begin
      offset = 0.3 + 4.7 * i;
      ctrl_write(1'b1, 3'(i % 6 + 1), 4'(i));
      #(offset);
      if (i % 4 == 3) begin
        both_reset();
      end else begin
        hresetn = 1'b0;
        rst_rast_n = 1'b0;
        model_hclk_reset();
        model_rast_reset();
        #(MIN_RESET);
        rst_rast_n = 1'b1;
        rst_rise_edge = rast_edges;
        @(posedge hclk);
        #(DRIVE);
        hresetn = 1'b1;
      end
      hclk_wait(1);
      sweep_probe($sformatf("both resets %0.1f ns after a CTRL write", offset));
      reg_expect(CTRL, CTRL_DEFAULT, "CTRL after both resets");
      if (i % 10 == 9) begin
        frame();
        frame();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    model_hclk_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    interleaved = $test$plusargs("eco");
    rng_main = 32'h9E37_79B9 ^ 32'(seed);
    rng_stream = 32'h85EB_CA6B ^ (32'(seed) << 7);

    // Inputs known from time zero, resets released until power-on asserts them
    rst_rast_n = 1'b1;
    hresetn = 1'b1;
    run_valid = 1'b0;
    run_data = '0;
    map_ready = 1'b1;
    frame_req = 1'b0;
    hwdata = '0;
    ahb_idle();
    haddr = '0;

    note($sformatf("test %s, seed %0d, clk_rast period %s ns", test_name, seed,
                   $value$plusargs("period_ns=%s", period_text) ? period_text : "12"));
    test_id = 0;
    foreach (TEST_NAMES[i])
      if (test_name == TEST_NAMES[i])
        test_id = i + 1;
    if (test_id == 0) begin
      fail($sformatf("unknown test %s", test_name));
      bench_stop = 1'b1;
    end
  end

  task automatic test_end();
    if (req_q.size() != 0 || frame_open)
      fail("frames still requested at the end");
    bench_stop = 1'b1;
  endtask

  // One process a test, to keep each one small for the compiler
  initial begin
    wait (test_id == 1);
    test_registers();
    test_end();
  end

  initial begin
    wait (test_id == 2);
    test_golden();
    test_end();
  end

  initial begin
    wait (test_id == 3);
    test_deposit();
    test_end();
  end

  initial begin
    wait (test_id == 4);
    test_decay();
    test_end();
  end

  initial begin
    wait (test_id == 5);
    test_stalls();
    test_end();
  end

  initial begin
    wait (test_id == 6);
    test_workload();
    test_end();
  end

  initial begin
    wait (test_id == 7);
    test_reset_rast();
    test_end();
  end

  initial begin
    wait (test_id == 8);
    test_reset_hclk();
    test_end();
  end

  initial begin
    wait (test_id == 9);
    test_reset_sweep();
    test_end();
  end

  initial begin
    wait (test_id == 10);
    test_eco();
    test_end();
  end

  // Watchdog, a few times the length of the longest test
  initial begin
    #(8_000_000.0);
    fail("watchdog: the test did not finish");
    bench_stop = 1'b1;
  end

endmodule
