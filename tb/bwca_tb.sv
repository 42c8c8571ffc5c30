// ============================================================================
// bwca_tb.sv : self-checking top-level testbench
// ============================================================================

module bwca_tb;

  import bwca_pkg::*;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int  MAX_BEATS         = 32768;
  localparam int  MAX_RECORD_BEATS  = 8192;
  localparam int  MAX_RBS           = 64;
  localparam int  RECORD_BEATS      = 5;
  localparam int  JUNK              = 2;
  localparam int  MAX_ERRORS        = 5;
  localparam int  STREAM_PERIOD_PS  = 2000;
  localparam real STREAM_PERIOD_NS  = 2.0;
  localparam real RESET_NS          = 20.0;
  localparam int  RB_CYCLES         = NUM_RE * SLOT_CYCLES;

  // A record can only follow a completed fill by a whole analysis, so a record
  // that starts sooner after a core reset comes from the aborted analysis.
  localparam int  QUIET_CYCLES      = 10000;

  // Latest first record of an RB, counted from its last beat, that still
  // shows an analysis running through a stream reset
  localparam int  RECORD_DUE_CYCLES = 11400;

  // After a stream reset alone, the first beat can be taken at this
  // clk_stream edge after the release of rst_stream_n
  localparam int  STREAM_READY_EDGE = 6;

  // The final-weight burst ends about 20 cycles before the RB's first record
  // beat and lasts 64, so this lead puts a reset inside it.
  localparam int  BURST_LEAD_CYCLES = 50;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         clk_stream    = 1'b0;
  logic         rst_core_n    = 1'b1;
  logic         rst_stream_n  = 1'b1;
  logic [255:0] s_axis_tdata  = '0;
  logic [31:0]  s_axis_tkeep  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [bwca_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  bwca dut (
    .clk_core      (clk_core),
    .clk_stream    (clk_stream),
    .rst_core_n    (rst_core_n),
    .rst_stream_n  (rst_stream_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings and reporting
  // ==========================================================================

  string       test_name       = "workload";
  int          seed            = 1;
  real         core_period_ns  = 1.176;
  int          core_period_ps  = 1176;
  int          stream_phase_ps = 0;
  logic [31:0] random_state    = 32'h1;
  int          error_count     = 0;
  bit          checks_on       = 1'b0;
  longint      core_cycles     = 0;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // Own generator, because gate-level runs reseed $urandom and every sequence
  // must follow +seed alone
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  int core_resets    = 0;
  int stream_resets  = 0;
  int records_done   = 0;
  int records_resent = 0;

  task automatic finish_run();
    $display("SUMMARY %0d records checked, %0d resent whole, %0d core and %0d stream resets",
             records_done, records_resent, core_resets, stream_resets);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s) in test %s", error_count, test_name);
    $finish;
  endtask

  task automatic fail(string message);
    error_count++;
    $display("ERROR %t %s", $realtime, message);
    if (error_count >= MAX_ERRORS) finish_run();
  endtask

  task automatic note(string message);
    $display("NOTE  %t %s", $realtime, message);
  endtask

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
  end

  // ==========================================================================
  // Test cases
  // ==========================================================================

  // Slots 0 and 1 hold cases from tests/cases, slot JUNK holds beats made here
  logic [291:0] stream_a  [MAX_BEATS];
  logic [291:0] stream_b  [MAX_BEATS];
  logic [67:0]  record_a  [MAX_RECORD_BEATS];
  logic [67:0]  record_b  [MAX_RECORD_BEATS];
  logic [63:0]  rbs_a     [MAX_RBS];
  logic [63:0]  rbs_b     [MAX_RBS];
  logic [31:0]  meta_word [4];
  logic [291:0] junk_beat [1];

  string case_name         [3];
  int    case_beats        [3];
  int    case_record_beats [3];
  int    case_rb_count     [3];
  int    case_errors       [3];

  function automatic logic [291:0] beat_of(int slot, int index);
    if (slot == JUNK) return junk_beat[0];
    if (slot == 0) return stream_a[index];
    return stream_b[index];
  endfunction

  function automatic logic [67:0] record_beat_of(int slot, int index);
    if (slot == 0) return record_a[index];
    return record_b[index];
  endfunction

  function automatic logic [63:0] rb_word(int slot, int rb);
    if (slot == 0) return rbs_a[rb];
    return rbs_b[rb];
  endfunction

  function automatic int rb_first(int slot, int rb);
    if (slot == JUNK || rb >= case_rb_count[slot]) return case_beats[slot];
    return int'(rb_word(slot, rb)[63:32]);
  endfunction

  function automatic int rb_end(int slot, int rb);
    return rb_first(slot, rb + 1);
  endfunction

  function automatic int rb_of_beat(int slot, int index);
    int rb = 0;
    while (rb + 1 < case_rb_count[slot] && rb_first(slot, rb + 1) <= index) rb++;
    return rb;
  endfunction

  // Records given by the RBs before rb
  function automatic int records_before(int slot, int rb);
    for (int r = rb; r < case_rb_count[slot]; r++) begin
      if (rb_word(slot, r)[31:0] != 32'hFFFF_FFFF) return int'(rb_word(slot, r)[31:0]) / RECORD_BEATS;
    end
    return case_record_beats[slot] / RECORD_BEATS;
  endfunction

  // Message type is byte 1 of the first beat
  function automatic bit is_config_beat(logic [291:0] beat);
    return beat[15:8] == 8'h40;
  endfunction

  function automatic bit rb_has_config(int slot, int rb);
    return is_config_beat(beat_of(slot, rb_first(slot, rb)));
  endfunction

  function automatic int rb_cplane_start(int slot, int rb);
    int index = rb_first(slot, rb);
    while (index < rb_end(slot, rb) && is_config_beat(beat_of(slot, index))) index++;
    return index;
  endfunction

  task automatic load_case(int slot, string name);
    string path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++) meta_word[i] = '0;
    $readmemh({path, "meta.hex"}, meta_word);
    case_name[slot]         = name;
    case_beats[slot]        = int'(meta_word[0]);
    case_record_beats[slot] = int'(meta_word[1]);
    case_rb_count[slot]     = int'(meta_word[2]);
    case_errors[slot]       = int'(meta_word[3]);
    if (case_beats[slot] == 0 || case_beats[slot] > MAX_BEATS
        || case_record_beats[slot] > MAX_RECORD_BEATS
        || case_record_beats[slot] % RECORD_BEATS != 0
        || case_rb_count[slot] == 0 || case_rb_count[slot] > MAX_RBS) begin
      fail($sformatf("case %s is missing or out of range (meta %0d %0d %0d)", name,
                     case_beats[slot], case_record_beats[slot], case_rb_count[slot]));
      finish_run();
    end
    if (slot == 0) begin
      $readmemh({path, "stream.hex"}, stream_a);
      $readmemh({path, "records.hex"}, record_a);
      $readmemh({path, "rbs.hex"}, rbs_a);
    end else begin
      $readmemh({path, "stream.hex"}, stream_b);
      $readmemh({path, "records.hex"}, record_b);
      $readmemh({path, "rbs.hex"}, rbs_b);
    end
    for (int i = 0; i < case_beats[slot]; i++) begin
      if ($isunknown(beat_of(slot, i))) begin
        fail($sformatf("case %s stream beat %0d unreadable", name, i));
        finish_run();
      end
    end
    note($sformatf("case %s: %0d beats, %0d RBs, %0d records, error count %0d", name,
                   case_beats[slot], case_rb_count[slot],
                   case_record_beats[slot] / RECORD_BEATS, case_errors[slot]));
  endtask

  // One-beat packet with a wrong revision byte, which ingest must count;
  // the slot repeats it at every index
  task automatic make_junk();
    junk_beat[0]        = {4'h1, 32'hFFFF_FFFF, 256'h0};
    case_name[JUNK]     = "junk";
    case_beats[JUNK]    = 0;
    case_rb_count[JUNK] = 0;
  endtask

  // ==========================================================================
  // Reset and record checker state
  // ==========================================================================

  bit     stream_fell     = 1'b0;
  bit     core_fell       = 1'b0;
  int     core_edges      = 1000;
  real    core_release_ns = 0.0;
  bit     stream_alone    = 1'b0;
  int     release_edges   = -1;
  bit     quiet_armed     = 1'b0;
  real    quiet_end_ns    = 0.0;
  bit     tready_expected = 1'b0;

  int     expect_slot     = 0;
  int     expect_record   = 0;
  int     expect_limit    = 0;
  int     beat_in_record  = 0;
  bit     offer_open      = 1'b0;
  int     offer_edge      = 0;
  bit     switch_pending  = 1'b0;
  int     switch_slot     = 0;
  int     switch_record   = 0;
  int     switch_limit    = 0;
  bit     header_override = 1'b0;
  logic [31:0] header_counts = '0;
  longint rb_first_cycle [MAX_RBS];
  real    rb_first_ns    [MAX_RBS];

  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic        last_tlast = 1'b0;
  logic [63:0] last_tdata = '0;

  // ==========================================================================
  // s_axis sender
  // ==========================================================================

  typedef struct {
    int slot;
    int first;
    int last;
  } segment_t;

  segment_t plan [$];
  segment_t command_plan [$];
  bit       command_pending = 1'b0;

  int       current_slot    = 0;
  int       current_index   = 0;
  int       current_end     = 0;
  bit       current_valid   = 1'b0;
  int       segment_taken   = 0;
  bit       offering        = 1'b0;
  bit       sender_hold     = 1'b0;
  int       gap_percent     = 0;
  int       last_slot       = 0;
  int       last_index      = -1;
  real      last_accept_ns  = 0.0;
  longint   accepted_total  = 0;
  real      rb_done_ns [2][MAX_RBS];

  function automatic void next_segment();
    current_valid = 1'b0;
    while (plan.size() > 0 && !current_valid) begin
      segment_t segment = plan.pop_front();
      current_slot  = segment.slot;
      current_index = segment.first;
      current_end   = segment.last;
      current_valid = segment.first < segment.last;
    end
    segment_taken = 0;
  endfunction

  // The quiet window after a core reset ends one analysis after the first
  // RB completed by the restarted traffic
  function automatic void beat_taken();
    int rb;
    last_slot      = current_slot;
    last_index     = current_index;
    last_accept_ns = now_ns();
    accepted_total++;
    segment_taken++;
    if (current_slot != JUNK) begin
      rb = rb_of_beat(current_slot, current_index);
      if (current_index == rb_end(current_slot, rb) - 1) begin
        rb_done_ns[current_slot][rb] = now_ns();
        if (quiet_armed && rst_core_n) begin
          quiet_end_ns = now_ns() + QUIET_CYCLES * core_period_ns;
          quiet_armed  = 1'b0;
        end
      end
    end
  endfunction

  always @(posedge clk_stream) begin : sender
    logic [291:0] beat;
    if (s_axis_tvalid && s_axis_tready) begin
      beat_taken();
      offering = 1'b0;
      current_index++;
      if (current_index >= current_end) next_segment();
    end
    if (command_pending) begin
      if (offering && rst_core_n && rst_stream_n) fail("sender: offered beat replaced outside a reset");
      plan = command_plan;
      command_pending = 1'b0;
      offering = 1'b0;
      last_index = -1;
      next_segment();
    end
    if (!offering && current_valid && !sender_hold && random_range(0, 99) >= gap_percent) begin
      offering = 1'b1;
    end
    if (offering) begin
      beat = beat_of(current_slot, current_index);
      s_axis_tvalid <= 1'b1;
      s_axis_tlast  <= beat[288];
      s_axis_tkeep  <= beat[287:256];
      s_axis_tdata  <= beat[255:0];
    end else begin
      // Junk while tvalid is low, so that a beat taken without tvalid shows
      s_axis_tvalid <= 1'b0;
      s_axis_tlast  <= random_word() % 2 == 1;
      s_axis_tkeep  <= random_word();
      s_axis_tdata  <= {random_word(), random_word(), random_word(), random_word(),
                        random_word(), random_word(), random_word(), random_word()};
    end
  end

  // A new plan replaces the old one at the next clk_stream edge
  task automatic sender_command(segment_t segments [$]);
    command_plan = segments;
    command_pending = 1'b1;
  endtask

  task automatic sender_send(int slot, int first, int last);
    segment_t segments [$];
    segments.push_back('{slot, first, last});
    sender_command(segments);
  endtask

  // True where the RB being filled is known from the sender alone: its
  // configuration packet has been taken by ingest, and its last beat has not
  // been accepted or was accepted long enough ago for the fill to complete.
  function automatic bit sender_safe(int margin);
    int  rb;
    real since_ns = now_ns() - last_accept_ns;
    if (last_index < 0 || last_slot == JUNK) return 1'b1;
    rb = rb_of_beat(last_slot, last_index);
    if (last_index >= rb_end(last_slot, rb) - 1 - margin) return since_ns > 300.0;
    if (rb_has_config(last_slot, rb) && last_index < rb_first(last_slot, rb) + 8 + margin) begin
      return since_ns > 200.0;
    end
    return 1'b1;
  endfunction

  // After a stream reset the RB being filled is sent again from its first packet
  task automatic sender_restart_rb();
    segment_t segments [$];
    int rb;
    int from;
    if (!current_valid || segment_taken == 0 || last_slot == JUNK) return;
    rb = rb_of_beat(current_slot, last_index);
    from = last_index == rb_end(current_slot, rb) - 1 ? current_index : rb_first(current_slot, rb);
    segments.push_back('{current_slot, from, current_end});
    foreach (plan[i]) segments.push_back(plan[i]);
    sender_command(segments);
  endtask

  // ==========================================================================
  // m_axis ready
  // ==========================================================================

  int ready_percent = 100;
  int ready_budget  = -1;
  bit ready_low     = 1'b0;

  always @(posedge clk_stream) begin : record_ready
    if (m_axis_tvalid && m_axis_tready && ready_budget > 0) ready_budget--;
    if (ready_low || ready_budget == 0) m_axis_tready <= 1'b0;
    else if (ready_percent >= 100) m_axis_tready <= 1'b1;
    else m_axis_tready <= random_range(0, 99) < ready_percent;
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // Records expected after the next core reset
  task automatic expect_after_core_reset(int slot, int first, int limit);
    switch_slot   = slot;
    switch_record = first;
    switch_limit  = limit;
  endtask

  function automatic void apply_switch();
    expect_slot    = switch_slot;
    expect_record  = switch_record;
    expect_limit   = switch_limit;
    switch_pending = 1'b0;
  endfunction

  function automatic string record_place(int slot, int record);
    return $sformatf("%s record %0d (RB %0d element %0d)", case_name[slot], record,
                     record / NUM_ELEMENTS, record % NUM_ELEMENTS);
  endfunction

  always @(negedge rst_stream_n) begin
    stream_fell   = 1'b1;
    stream_resets++;
    stream_alone  = rst_core_n && now_ns() > core_release_ns + 100.0;
    release_edges = -1;
    #(10ps);
    if (checks_on && s_axis_tready !== 1'b0) fail("s_axis_tready high after the stream reset asserted");
    if (checks_on && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high after the stream reset asserted");
  end

  // A release that falls on a clk_stream edge has no defined order in a
  // zero-delay simulation, so the edge count is judged only 20 ps or more away.
  always @(posedge rst_stream_n) begin
    real offset_ps;
    offset_ps = $realtime / 1ps - stream_phase_ps;
    offset_ps = offset_ps - STREAM_PERIOD_PS * $floor(offset_ps / STREAM_PERIOD_PS);
    if (stream_alone && rst_core_n && offset_ps > 20.0 && offset_ps < STREAM_PERIOD_PS - 20.0) begin
      release_edges = 0;
    end
  end

  always @(posedge rst_core_n) begin
    core_release_ns = now_ns();
  end

  always @(negedge rst_core_n) begin
    core_fell      = 1'b1;
    core_resets++;
    core_edges     = 0;
    offer_edge     = 0;
    switch_pending = 1'b1;
    quiet_armed    = 1'b1;
  end

  task automatic check_record_beat();
    logic [67:0] expected;
    string       place;
    if (expect_record >= expect_limit) begin
      fail($sformatf("unexpected record beat %h after the %0d records of %s", m_axis_tdata,
                     expect_limit, case_name[expect_slot]));
      return;
    end
    expected = record_beat_of(expect_slot, expect_record * RECORD_BEATS + beat_in_record);
    place    = record_place(expect_slot, expect_record);
    if (beat_in_record == 0 && header_override) expected[63:32] = header_counts;
    if (beat_in_record == 0) begin
      if (expect_record % NUM_ELEMENTS == 0) begin
        rb_first_cycle[expect_record / NUM_ELEMENTS] = core_cycles;
        rb_first_ns[expect_record / NUM_ELEMENTS]    = now_ns();
      end
      if (m_axis_tdata[23:16] !== 8'(expect_record % NUM_ELEMENTS)) begin
        fail($sformatf("element order: %s carries element %0d", place, m_axis_tdata[23:16]));
      end
    end
    if (m_axis_tlast !== (beat_in_record == RECORD_BEATS - 1)) begin
      fail($sformatf("tlast %b on beat %0d of %s", m_axis_tlast, beat_in_record, place));
    end
    if (m_axis_tdata !== expected[63:0]) begin
      fail($sformatf("%s beat %0d: expected %h got %h", place, beat_in_record, expected[63:0],
                     m_axis_tdata));
    end
  endtask

  always @(posedge clk_stream) begin : port_check
    bit stream_window;
    bit core_window;
    if (core_edges < 1000) core_edges++;
    stream_window = stream_fell || !rst_stream_n;
    core_window   = core_fell || !rst_core_n;
    stream_fell   = 1'b0;
    core_fell     = 1'b0;

    if (checks_on) begin
      // unknown values
      if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tdata})) begin
        fail("m_axis_tdata or m_axis_tlast unknown while tvalid is high");
      end

      // no handshake in reset
      if (stream_window) begin
        if (s_axis_tready !== 1'b0) fail("s_axis_tready high during the stream reset");
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during the stream reset");
        if (beat_in_record != 0) records_resent++;
        beat_in_record = 0;
        offer_open     = 1'b0;
      end
      if (core_window && core_edges >= 3 && s_axis_tvalid && s_axis_tready === 1'b1) begin
        fail($sformatf("s_axis beat accepted at clk_stream edge %0d after the core reset", core_edges));
      end
      if (tready_expected && s_axis_tready !== 1'b1) fail("s_axis_tready low while idle");

      // s_axis ready after a stream reset alone
      if (release_edges >= 0 && core_window) release_edges = -1;
      if (release_edges >= 0) begin
        release_edges++;
        if (release_edges < STREAM_READY_EDGE && s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready high at clk_stream edge %0d after the stream reset's release",
                         release_edges));
          release_edges = -1;
        end else if (release_edges == STREAM_READY_EDGE) begin
          if (s_axis_tready !== 1'b1) begin
            fail($sformatf("s_axis_tready low at clk_stream edge %0d after the stream reset's release",
                           release_edges));
          end
          release_edges = -1;
        end
      end

      // m_axis handshake rules
      if (last_valid && !last_ready && !stream_window) begin
        if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tdata !== last_tdata || m_axis_tlast !== last_tlast) begin
          fail("m_axis beat changed before it was taken");
        end
      end

      // A record offered from the fourth edge after a core reset must be new traffic
      if (m_axis_tvalid === 1'b1 && beat_in_record == 0 && !offer_open) begin
        offer_open = 1'b1;
        offer_edge = core_edges;
        if (core_edges >= 4 && (quiet_armed || now_ns() < quiet_end_ns)) begin
          fail($sformatf("record offered %0d clk_stream edges after a core reset", core_edges));
        end
      end
      if (switch_pending && core_edges >= 3 && beat_in_record == 0 && !(offer_open && offer_edge <= 3)) begin
        apply_switch();
      end

      // record contents
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        check_record_beat();
        offer_open = 1'b0;
        beat_in_record++;
        if (beat_in_record == RECORD_BEATS) begin
          beat_in_record = 0;
          expect_record++;
          records_done++;
          if (switch_pending && core_edges >= 3) apply_switch();
        end
      end
    end

    last_valid = m_axis_tvalid;
    last_ready = m_axis_tready;
    last_tdata = m_axis_tdata;
    last_tlast = m_axis_tlast;
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // Sender and checker state has settled 1 ps after a clk_stream edge
  task automatic sync_stream();
    @(posedge clk_stream);
    #(1ps);
  endtask

  /* verilator lint_off ZERODLY */
  task automatic wait_ns(real delay_ns);
    if (delay_ns > 0.0) #(delay_ns * 1ns);
  endtask
  /* verilator lint_on ZERODLY */

  task automatic wait_taken(int index);
    while (command_pending || last_index < index) sync_stream();
  endtask

  task automatic wait_sender_safe(int margin);
    while (!sender_safe(margin)) sync_stream();
  endtask

  task automatic start_clocks();
    core_period_ps  = int'(core_period_ns * 1000.0 + 0.5);
    stream_phase_ps = random_range(0, STREAM_PERIOD_PS - 1);
    /* verilator lint_off ZERODLY */
    fork
      forever begin
        #((core_period_ps / 2) * 1ps);
        clk_core = 1'b1;
        #((core_period_ps - core_period_ps / 2) * 1ps);
        clk_core = 1'b0;
      end
      begin
        #(stream_phase_ps * 1ps);
        forever begin
          clk_stream = 1'b1;
          #((STREAM_PERIOD_PS / 2) * 1ps);
          clk_stream = 1'b0;
          #((STREAM_PERIOD_PS / 2) * 1ps);
        end
      end
    join_none
    /* verilator lint_on ZERODLY */
  endtask

  // Each pin goes low after its own delay and stays low for its own length
  task automatic reset_pins(real core_delay_ns, real core_length_ns,
                            real stream_delay_ns, real stream_length_ns);
    fork
      if (core_length_ns > 0.0) begin
        wait_ns(core_delay_ns);
        rst_core_n = 1'b0;
        wait_ns(core_length_ns);
        rst_core_n = 1'b1;
      end
      if (stream_length_ns > 0.0) begin
        wait_ns(stream_delay_ns);
        rst_stream_n = 1'b0;
        wait_ns(stream_length_ns);
        rst_stream_n = 1'b1;
      end
    join
  endtask

  // Both resets from the start state; the random form sets the order, gap and
  // release from +seed at the minimum length
  task automatic initial_reset(bit random_form);
    real core_delay_ns    = 0.0;
    real stream_delay_ns  = 0.0;
    real core_length_ns   = 40.0;
    real stream_length_ns = 40.0;
    if (random_form) begin
      if (random_word() % 2 == 1) core_delay_ns = random_range(0, 3000) / 1000.0;
      else stream_delay_ns = random_range(0, 3000) / 1000.0;
      core_length_ns   = RESET_NS + random_range(0, 1) * random_range(0, 3000) / 1000.0;
      stream_length_ns = RESET_NS + random_range(0, 1) * random_range(0, 3000) / 1000.0;
    end
    wait_ns(2.5);

    // A port is judged only once both resets have reached it: before the
    // stream reset, the serializer may still finish a record of its start state.
    fork
      begin
        wait_ns((core_delay_ns > stream_delay_ns ? core_delay_ns : stream_delay_ns) + 0.005);
        checks_on = 1'b1;
      end
    join_none
    reset_pins(core_delay_ns, core_length_ns, stream_delay_ns, stream_length_ns);
  endtask

  task automatic wait_records(int count, real limit_ns);
    real deadline = now_ns() + limit_ns;
    while (records_done < count && now_ns() < deadline) sync_stream();
    if (records_done < count) begin
      fail($sformatf("%0d of %0d records arrived; next expected %s", records_done, count,
                     record_place(expect_slot, expect_record)));
      finish_run();
    end
  endtask

  // Nothing may follow the last expected record
  task automatic drain(real length_ns);
    wait_ns(length_ns);
    if (beat_in_record != 0) fail($sformatf("record left after %0d beats", beat_in_record));
    if (expect_record != expect_limit) begin
      fail($sformatf("%0d records of %s arrived, %0d expected", expect_record, case_name[expect_slot],
                     expect_limit));
    end
  endtask

  function automatic real analysis_ns(int rb_count);
    return rb_count * RB_CYCLES * core_period_ns;
  endfunction

  // Send the first rb_count RBs of a case and check their records
  task automatic run_case(string name, int rb_count);
    int records;
    load_case(0, name);
    if (rb_count == 0 || rb_count > case_rb_count[0]) rb_count = case_rb_count[0];
    records = records_before(0, rb_count);
    expect_after_core_reset(0, 0, records);
    initial_reset(1'b0);
    wait_ns(50.0);
    sender_send(0, 0, rb_first(0, rb_count));
    wait_records(records, analysis_ns(rb_count + 1) + 4000.0 + 2.0 * rb_first(0, rb_count));
    drain(1000.0);
  endtask

  // Core reset at its minimum length. The restart is offered from the fifth
  // clk_stream edge, so that edges three and four still see the old traffic
  // offered, and it is on s_axis in the first cycle after release.
  task automatic core_reset_restart(int slot, int rb_count);
    real start_ns = now_ns();
    expect_after_core_reset(slot, 0, records_before(slot, rb_count));
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_stream);
    wait_ns(0.5);
    sender_send(slot, 0, rb_first(slot, rb_count));
    wait_ns(start_ns + RESET_NS - now_ns());
    rst_core_n = 1'b1;
  endtask

  task automatic stream_reset_restart();
    rst_stream_n = 1'b0;
    sender_restart_rb();
    sender_hold = 1'b0;
    wait_ns(RESET_NS);
    rst_stream_n = 1'b1;
  endtask

  // Both resets at random gap and release times; the case restarts from its start
  task automatic both_resets_restart(int slot, int rb_count, bit core_first);
    real gap_ns = random_range(0, 4000) / 1000.0;
    expect_after_core_reset(slot, 0, records_before(slot, rb_count));
    fork
      reset_pins(core_first ? 0.0 : gap_ns, RESET_NS + random_range(0, 4000) / 1000.0,
                 core_first ? gap_ns : 0.0, RESET_NS + random_range(0, 4000) / 1000.0);
      begin
        wait_ns(gap_ns + 0.01);
        repeat (4) @(posedge clk_stream);
        wait_ns(0.5);
        sender_send(slot, 0, rb_first(slot, rb_count));
      end
    join
  endtask

  task automatic random_point(int first, int last);
    wait_taken(random_range(first, last));
    wait_ns(random_range(50, 1950) / 1000.0);
  endtask

  // Reset offsets after a clk_stream edge, one in each clk_core cycle and one
  // in each clk_stream cycle of the window
  real sweep_offset [$];

  function automatic void build_offsets(real window_ns);
    sweep_offset.delete();
    for (int k = 0; 0.25 + k * core_period_ns < window_ns; k++) sweep_offset.push_back(0.25 + k * core_period_ns);
    for (int k = 0; 1.1 + k * STREAM_PERIOD_NS < window_ns; k++) sweep_offset.push_back(1.1 + k * STREAM_PERIOD_NS);
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    int     rb_count;
    longint worst = 0;
    run_case("workload", 4);
    rb_count = expect_record / NUM_ELEMENTS;
    if (rb_count < 2) begin
      fail("workload gives fewer than two RBs of records, so rb_cycles is not measured");
      return;
    end
    for (int r = 1; r < rb_count; r++) begin
      if (rb_first_cycle[r] - rb_first_cycle[r - 1] > worst) worst = rb_first_cycle[r] - rb_first_cycle[r - 1];
    end
    $display("FIGURE rb_cycles %0d", worst);
    $display("FIGURE workload_from_ns %0d", longint'(rb_first_ns[0]));
    $display("FIGURE workload_to_ns %0d", longint'(rb_first_ns[rb_count - 1]));
  endtask

  task automatic test_idle();
    real from_ns;
    expect_after_core_reset(0, 0, 0);
    initial_reset(1'b0);
    wait_ns(200.0);
    tready_expected = 1'b1;
    from_ns = now_ns();
    wait_ns(4000.0);
    tready_expected = 1'b0;
    if (records_done != 0 || beat_in_record != 0) fail("record output while idle");
    $display("FIGURE idle_from_ns %0d", longint'(from_ns));
    $display("FIGURE idle_to_ns %0d", longint'(now_ns()));
  endtask

  // Lanes are gated by then, so the first capture writes follow a clock request
  task automatic test_from_idle();
    int records;
    load_case(0, "single");
    records = records_before(0, case_rb_count[0]);
    expect_after_core_reset(0, 0, records);
    initial_reset(1'b0);
    wait_ns(200.0);
    tready_expected = 1'b1;
    wait_ns(4000.0);
    tready_expected = 1'b0;
    sender_send(0, 0, case_beats[0]);
    wait_records(records, analysis_ns(case_rb_count[0] + 1) + 4000.0 + 2.0 * case_beats[0]);
    drain(1000.0);
  endtask

  task automatic test_backpressure();
    int rb_count;
    int records;
    load_case(0, "workload");
    rb_count = case_rb_count[0] < 3 ? case_rb_count[0] : 3;
    records  = records_before(0, rb_count);
    expect_after_core_reset(0, 0, records);
    gap_percent   = 30;
    ready_percent = 50;
    initial_reset(1'b0);
    wait_ns(50.0);
    sender_send(0, 0, rb_first(0, rb_count));

    // m_axis is held from inside the first record until the second RB's
    // analysis is over, so that both record batches wait and the third RB
    // waits for the first buffer's record region.
    while (!(records_done == 0 && beat_in_record == 2)) sync_stream();
    ready_low = 1'b1;
    wait_ns(analysis_ns(1) + 1500.0);
    ready_low = 1'b0;
    wait_records(records, analysis_ns(rb_count + 1) + 8000.0);
    drain(1000.0);
  endtask

  // After the malformed case, junk packets drive the error count past its
  // saturation, and the first RB of the reset case must carry 65535 and the
  // next RB count in its headers. That case's RBs depend on history only
  // through these two fields.
  task automatic test_malformed();
    segment_t segments [$];
    int       rb_count;
    int       junk;
    run_case("malformed", 0);
    load_case(1, "reset");
    make_junk();
    rb_count        = expect_record / NUM_ELEMENTS;
    header_counts   = {16'hFFFF, 16'(rb_count)};
    header_override = 1'b1;
    expect_slot     = 1;
    expect_record   = 0;
    expect_limit    = records_before(1, 1);
    junk = 65535 + 16 - case_errors[0];
    segments.push_back('{JUNK, 0, junk});
    segments.push_back('{1, 0, rb_end(1, 0)});
    sender_command(segments);
    wait_records(records_done + expect_limit, 4.0 * junk + analysis_ns(2) + 4000.0);
    drain(1000.0);
  endtask

  task automatic test_reset_stream();
    int rb_count;
    int records;
    int index;
    int resent;
    load_case(0, "workload");
    rb_count = case_rb_count[0] < 3 ? case_rb_count[0] : 3;
    if (rb_count < 2) fail("workload has fewer than two RBs");
    records = records_before(0, rb_count);
    expect_after_core_reset(0, 0, records);
    initial_reset(1'b0);
    wait_ns(50.0);
    sender_send(0, 0, rb_first(0, rb_count));

    // Mid-packet in the first fill, after the first beat of a two-beat packet
    index = rb_cplane_start(0, 0) + 26;
    while (beat_of(0, index)[288] || !beat_of(0, index - 1)[288]) index++;
    wait_taken(index);
    wait_ns(0.3);
    note($sformatf("stream reset after beat %0d, mid-packet", index));
    stream_reset_restart();

    // Between packets late in the second fill, with the first RB analyzing
    index = rb_first(0, 1) + (rb_end(0, 1) - rb_first(0, 1)) * 4 / 5;
    while (!beat_of(0, index)[288]) index++;
    wait_taken(index);
    wait_ns(0.3);
    note($sformatf("stream reset after beat %0d, between packets", index));
    stream_reset_restart();

    // Sender stalled on the third RB, with one buffer analyzing and one full
    if (rb_count >= 3) begin
      wait_taken(rb_end(0, 1) - 1);
      wait_ns(600.0);
      note($sformatf("stream reset with the sender at beat %0d, s_axis_tready %b", current_index,
                     s_axis_tready));
      stream_reset_restart();
    end

    // A record under backpressure with three beats sent
    ready_budget = 2 * RECORD_BEATS + 3;
    while (!(records_done == 2 && beat_in_record == 3 && m_axis_tvalid)) sync_stream();
    wait_ns(20.0);
    wait_sender_safe(4);
    sender_hold = 1'b1;
    repeat (2) sync_stream();
    resent = records_resent;
    note("stream reset with three beats of record 2 sent");
    stream_reset_restart();
    if (records_resent != resent + 1) fail("partial record not seen at the stream reset");

    // Just after the last beat of record 4, which must not come again
    wait_sender_safe(4);
    sender_hold = 1'b1;
    ready_budget = 3 * RECORD_BEATS;
    while (records_done < 5) sync_stream();
    wait_ns(0.3);
    note("stream reset just after the last beat of record 4");
    stream_reset_restart();
    ready_budget = -1;

    wait_records(records, analysis_ns(rb_count + 1) + 8000.0);
    drain(1000.0);

    // The first RB's analysis went on through the resets of the second fill
    if (rb_first_ns[0] > rb_done_ns[0][0] + RECORD_DUE_CYCLES * core_period_ns) begin
      fail($sformatf("first RB's records began %0.1f ns after its last beat, later than one analysis",
                     rb_first_ns[0] - rb_done_ns[0][0]));
    end
  endtask

  task automatic test_reset_core();
    segment_t segments [$];
    int rb_count;
    int records;
    load_case(0, "config");
    load_case(1, "single");
    make_junk();
    if (rb_has_config(1, 0)) note("single case carries a configuration packet, so defaults are not shown");
    rb_count = case_rb_count[0] < 3 ? case_rb_count[0] : 3;
    expect_after_core_reset(0, 0, records_before(0, rb_count));
    initial_reset(1'b0);
    wait_ns(50.0);

    // Two RBs, a packet that ingest counts as an error, then the rest
    segments.push_back('{0, 0, rb_first(0, 2)});
    segments.push_back('{JUNK, 0, 1});
    segments.push_back('{0, rb_first(0, 2), rb_first(0, rb_count)});
    sender_command(segments);

    // Core reset with two beats of record 3 sent and the third held; the
    // rest of record 3 is released while the reset is still asserted
    ready_budget = 3 * RECORD_BEATS + 2;
    while (!(records_done == 3 && beat_in_record == 2 && m_axis_tvalid)) sync_stream();
    wait_ns(0.3);
    note($sformatf("core reset with two beats of record 3 sent, s_axis tvalid %b tready %b",
                   s_axis_tvalid, s_axis_tready));
    fork
      core_reset_restart(1, case_rb_count[1]);
      begin
        repeat (6) @(posedge clk_stream);
        ready_budget = -1;
      end
    join
    wait_records(4 + records_before(1, case_rb_count[1]), analysis_ns(case_rb_count[1] + 1) + 6000.0);
    drain(1000.0);

    // Core reset while idle, two RBs back to back, and a core reset in the
    // final-weight burst of the second. Its records never leave, and the
    // restarted RB gives the case's records.
    records = records_done;
    expect_after_core_reset(1, 0, records_before(1, 1));
    reset_pins(0.0, RESET_NS, 0.0, 0.0);
    wait_ns(50.0);
    segments.delete();
    segments.push_back('{1, 0, rb_end(1, 0)});
    segments.push_back('{1, 0, rb_end(1, 0)});
    sender_command(segments);
    wait_records(records + records_before(1, 1), analysis_ns(2) + 4000.0);
    wait_ns(rb_first_ns[0] + (RB_CYCLES - BURST_LEAD_CYCLES) * core_period_ns - now_ns());
    note("core reset in the final-weight burst of the second RB");
    core_reset_restart(1, 1);
    wait_records(records + 2 * records_before(1, 1), analysis_ns(2) + 6000.0);
    drain(1000.0);
  endtask

  // Wait for a random beat of a random record of the drain, then a random phase
  task automatic random_record_point(int last_record);
    int record = random_range(0, last_record);
    int beat   = random_range(0, RECORD_BEATS - 1);
    while (!(expect_record == record && beat_in_record == beat && !switch_pending)) sync_stream();
    wait_ns(random_range(50, 1950) / 1000.0);
  endtask

  // Three RBs keep ingest, analysis and the record path busy together; every
  // reset but the first falls at a random point of the first RB's records
  task automatic test_reset_both();
    int rb_count;
    load_case(0, "workload");
    rb_count = case_rb_count[0] < 3 ? case_rb_count[0] : 3;
    expect_after_core_reset(0, 0, records_before(0, rb_count));
    initial_reset(1'b1);
    wait_ns(50.0);
    sender_send(0, 0, rb_first(0, rb_count));

    random_point(rb_first(0, 0) + 2, rb_end(0, 0) - 2);
    note("both resets, core first, in the first fill");
    both_resets_restart(0, rb_count, 1'b1);

    random_record_point(NUM_ELEMENTS - 2);
    note($sformatf("both resets, stream first, at beat %0d of record %0d", beat_in_record, expect_record));
    both_resets_restart(0, rb_count, 1'b0);

    random_record_point(NUM_ELEMENTS - 2);
    note($sformatf("core reset alone at beat %0d of record %0d", beat_in_record, expect_record));
    core_reset_restart(0, rb_count);

    random_record_point(NUM_ELEMENTS - 2);
    wait_sender_safe(0);
    note($sformatf("stream reset alone at beat %0d of record %0d", beat_in_record, expect_record));
    stream_reset_restart();

    wait_records(records_done - expect_record + records_before(0, rb_count),
                 analysis_ns(rb_count + 1) + 8000.0);
    drain(1000.0);
  endtask

  task automatic test_reset_sweep();
    int cplane;
    int marker;
    int records;
    load_case(0, "single");
    records = records_before(0, 1);
    cplane  = rb_cplane_start(0, 0);
    marker  = cplane + 2;
    expect_after_core_reset(0, 0, records);
    initial_reset(1'b1);
    wait_ns(50.0);

    // Core resets across a beat entering the ingest FIFO
    build_offsets(10.0);
    foreach (sweep_offset[i]) begin
      sender_send(0, 0, marker + 1);
      wait_taken(marker);
      wait_ns(sweep_offset[i] - 0.001);
      reset_pins(0.0, RESET_NS, 0.0, 0.0);
      wait_ns(40.0);
    end

    // Stream resets across the same crossing. The configuration packet goes
    // first on its own, because input after a stream reset is ignored up to
    // the next C-plane packet of layer 0.
    if (cplane > 0) begin
      sender_send(0, 0, cplane);
      wait_ns(300.0);
    end
    foreach (sweep_offset[i]) begin
      sender_send(0, cplane, marker + 1);
      wait_taken(marker);
      wait_ns(sweep_offset[i] - 0.001);
      reset_pins(0.0, 0.0, 0.0, RESET_NS);
      wait_ns(40.0);
    end

    // The whole RB, with its records held until the record FIFO is full
    ready_budget = 0;
    sender_send(0, cplane, rb_end(0, 0));
    while (!m_axis_tvalid) sync_stream();
    wait_ns(200.0);

    // Stream resets across a record leaving through the record FIFO. Each
    // step lets one record out and places the reset from one clk_stream cycle
    // before its last beat onwards, while the sent count crosses to the core.
    build_offsets(14.0);
    foreach (sweep_offset[i]) begin
      if (expect_record + 3 >= expect_limit) begin
        note($sformatf("record sweep stopped after %0d of %0d offsets", i, sweep_offset.size()));
        break;
      end
      sync_stream();
      ready_budget = RECORD_BEATS;
      repeat (5) @(posedge clk_stream);
      wait_ns(sweep_offset[i]);
      reset_pins(0.0, 0.0, 0.0, RESET_NS);
      while (!m_axis_tvalid) sync_stream();
      wait_ns(150.0);
    end

    // One core reset in the same place, with two beats of the record sent;
    // that record completes and no other follows
    expect_after_core_reset(0, expect_limit, expect_limit);
    sync_stream();
    ready_budget = 2;
    repeat (3) @(posedge clk_stream);
    wait_ns(0.3);
    fork
      reset_pins(0.0, RESET_NS, 0.0, 0.0);
      begin
        repeat (6) @(posedge clk_stream);
        ready_budget = -1;
      end
    join
    wait_ns(2000.0);
    if (beat_in_record != 0) fail($sformatf("record left after %0d beats by the core reset", beat_in_record));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real limit_ns;
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    // The test name enters the seed, so that every run has its own clock phase
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 31 + 32'(test_name[i]);
    if (random_state == 0) random_state = 32'h1;
    for (int i = 0; i < MAX_RBS; i++) begin
      rb_first_cycle[i] = 0;
      rb_first_ns[i]    = 0.0;
      rb_done_ns[0][i]  = 0.0;
      rb_done_ns[1][i]  = 0.0;
    end
    start_clocks();
    note($sformatf("test %s seed %0d clk_core %0.3f ns clk_stream phase %0d ps", test_name, seed,
                   core_period_ns, stream_phase_ps));

    // Watchdog at twice the longest run's analysis time
    limit_ns = test_name == "malformed" ? analysis_ns(40) : analysis_ns(12);
    fork
      begin
        wait_ns(limit_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    if (test_name == "workload") test_workload();
    else if (test_name == "idle") test_idle();
    else if (test_name == "from_idle") test_from_idle();
    else if (test_name == "config") run_case("config", 0);
    else if (test_name == "backpressure") test_backpressure();
    else if (test_name == "conform") run_case("conform", 0);
    else if (test_name == "low_lambda") run_case("low_lambda", 0);
    else if (test_name == "malformed") test_malformed();
    else if (test_name == "reset_stream") test_reset_stream();
    else if (test_name == "reset_core") test_reset_core();
    else if (test_name == "reset_both") test_reset_both();
    else if (test_name == "reset_sweep") test_reset_sweep();
    else fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
