// ----------------------------------------------------------------------------
// finback_rlc_tb.sv
// Self-checking testbench of the Finback-RLC top level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module finback_rlc_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int CHANNELS       = 8;
  localparam int READS          = 7;
  localparam int BEATS_PER_READ = 1024;
  localparam int WORDS          = 256;
  localparam int MAX_RANGES     = 512;
  localparam int MAX_WAITING    = 4;
  localparam int MAX_FAILURES   = 10;
  localparam int VECTOR_RANGES  = 8;

  // LLR page timing at the port
  localparam int PAGE_WAIT_LIMIT = 400;
  localparam logic [7:0] STAGED_CHANNELS = 8'b1100_0011;

  // Command port stall behind a waiting START. The stall may end while the
  // last beats of the page before it are still in the output buffers.
  localparam int MAX_PACKETS_BEHIND = 8;
  localparam int STALL_CYCLES       = 100;
  localparam int RELEASE_TAIL       = 8;

  localparam realtime CHANNEL_PERIOD = 1.666667;
  localparam realtime SCAN_PERIOD    = 10.0;

  // A channel reset reaches the partition's core logic through two ch_clk and
  // two core_clk flops, and a START spends a few cycles in the top on its way
  // to the partition. Outcomes inside this margin may go either way.
  localparam realtime RESET_SLACK = 20.0;
  localparam realtime STRAY_SLACK = 15.0;

  // Read framing runs
  localparam int RANGE_WAIT_LIMIT  = 20000;
  localparam int PHY_PAUSE_CYCLES  = 100;
  localparam int CANCELLED_LATENCY = 1000;
  localparam int DISCARD_LEADS     = 3;
  localparam int DISCARD_HOLD      = 24;
  localparam int STARTED_LATENCY   = 24;
  localparam int STARTED_HOLD      = 64;

  // Event sources of the clock scheduler
  localparam int CORE    = CHANNELS;
  localparam int SCAN    = CHANNELS + 1;
  localparam int SOURCES = CHANNELS + 2;

  // Page outcomes
  localparam int ANY     = 0;
  localparam int NORMAL  = 1;
  localparam int ERASURE = 2;

  // Pending error flag from stray beats
  localparam int STRAY_NONE    = 0;
  localparam int STRAY_CERTAIN = 1;
  localparam int STRAY_MAYBE   = 2;

  // Ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_LOW    = 3;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                core_clk   = 1'b0;
  logic                core_rst_n = 1'b0;
  logic [CHANNELS-1:0] ch_clk     = '0;
  logic [CHANNELS-1:0] ch_rst_n   = '0;
  logic [CHANNELS-1:0] rx_valid   = '0;
  logic [31:0]         rx_data [CHANNELS];

  logic [63:0]  cmd_data   = '0;
  logic         cmd_valid  = 1'b0;
  wire          cmd_ready;
  wire  [63:0]  req_data;
  wire          req_valid;
  logic         req_ready  = 1'b0;
  wire  [511:0] llr_tdata;
  wire          llr_tvalid;
  wire          llr_tlast;
  wire  [2:0]   llr_tid;
  wire  [8:0]   llr_tuser;
  logic         llr_tready = 1'b0;

  logic         scan_clk  = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [71:0]  scan_in   = '0;
  wire  [71:0]  scan_out;

  finback_rlc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ch_clk0    (ch_clk[0]),
    .ch_clk1    (ch_clk[1]),
    .ch_clk2    (ch_clk[2]),
    .ch_clk3    (ch_clk[3]),
    .ch_clk4    (ch_clk[4]),
    .ch_clk5    (ch_clk[5]),
    .ch_clk6    (ch_clk[6]),
    .ch_clk7    (ch_clk[7]),
    .ch_rst_n0  (ch_rst_n[0]),
    .ch_rst_n1  (ch_rst_n[1]),
    .ch_rst_n2  (ch_rst_n[2]),
    .ch_rst_n3  (ch_rst_n[3]),
    .ch_rst_n4  (ch_rst_n[4]),
    .ch_rst_n5  (ch_rst_n[5]),
    .ch_rst_n6  (ch_rst_n[6]),
    .ch_rst_n7  (ch_rst_n[7]),
    .rx0_data   (rx_data[0]),
    .rx1_data   (rx_data[1]),
    .rx2_data   (rx_data[2]),
    .rx3_data   (rx_data[3]),
    .rx4_data   (rx_data[4]),
    .rx5_data   (rx_data[5]),
    .rx6_data   (rx_data[6]),
    .rx7_data   (rx_data[7]),
    .rx0_valid  (rx_valid[0]),
    .rx1_valid  (rx_valid[1]),
    .rx2_valid  (rx_valid[2]),
    .rx3_valid  (rx_valid[3]),
    .rx4_valid  (rx_valid[4]),
    .rx5_valid  (rx_valid[5]),
    .rx6_valid  (rx_valid[6]),
    .rx7_valid  (rx_valid[7]),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .req_data   (req_data),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .llr_tdata  (llr_tdata),
    .llr_tvalid (llr_tvalid),
    .llr_tlast  (llr_tlast),
    .llr_tid    (llr_tid),
    .llr_tuser  (llr_tuser),
    .llr_tready (llr_tready),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  int          failures       = 0;
  bit          finished       = 1'b0;
  logic [31:0] random_state   = 32'h1;
  logic [31:0] data_seed      = 32'h0;
  longint      cycle          = 0;
  bit          vector_mode    = 1'b0;
  int          tests_started  = 0;

  // Run statistics
  int pages_checked   = 0;
  int erasure_pages   = 0;
  int requests_served = 0;
  int requests_dropped = 0;
  int commands_taken  = 0;
  int release_cycles_max = 0;

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  // Staged table sets
  logic [47:0] staged_offset [CHANNELS][READS];
  logic [15:0] staged_remap  [CHANNELS];
  logic [31:0] staged_llr    [CHANNELS];

  // Ranges in START order, with their snapshots
  int          range_count = 0;
  int          range_channel    [MAX_RANGES];
  logic [7:0]  range_tag        [MAX_RANGES];
  logic [47:0] range_offset     [MAX_RANGES][READS];
  logic [15:0] range_remap      [MAX_RANGES];
  logic [31:0] range_llr        [MAX_RANGES];
  int          range_next_read  [MAX_RANGES];
  int          range_reads_done [MAX_RANGES];
  realtime     range_done_time  [MAX_RANGES];
  bit          range_broken     [MAX_RANGES];
  bit          range_touched    [MAX_RANGES];
  bit          range_late       [MAX_RANGES];
  int          range_outcome    [MAX_RANGES];
  bit          range_flag       [MAX_RANGES];

  // Per-channel lists of ranges
  int chan_range [CHANNELS][MAX_RANGES];
  int chan_count [CHANNELS];
  int page_head  [CHANNELS];
  int req_cursor [CHANNELS];
  int next_tag   [CHANNELS];
  int tag_must   [CHANNELS][256];

  // Stray beat bookkeeping
  int      stray_state [CHANNELS];
  realtime stray_time  [CHANNELS];

  // Channel reset windows as seen by the core side
  realtime channel_window_end [CHANNELS];

  // Core reset bookkeeping. The scan bypass takes both synchronizer stages
  // out of the reset path.
  int      reset_stages     = 2;
  int      reset_low_edges  = 0;
  int      reset_high_edges = 0;
  bit      core_in_reset    = 1'b0;
  bit      checks_enabled   = 1'b0;
  bit      window_reported  = 1'b0;
  int      edges_since_rise = 0;
  bit      command_since_rise = 1'b0;
  realtime core_fall_time   = 0.0;
  realtime core_rise_time   = 0.0;

  // Scoreboard of the LLR stream
  int     current_channel = -1;
  int     current_rid     = -1;
  int     current_beat    = 0;
  int     current_outcome = NORMAL;
  bit     current_flag    = 1'b0;
  longint page_first_cycle = 0;
  longint page_last_cycle  = -8;
  longint ready_high_since = 0;
  bit     page_stalled     = 1'b0;
  int     full_rate_pages  = 0;
  int     pages_started [CHANNELS];
  int     pages_done    [CHANNELS];
  int     requests_seen [CHANNELS];
  int     grant_order [$];
  int     page_gap         = -1;
  longint command_cycle    = 0;
  bit     port_quiet_check = 1'b0;

  // Handshake stability
  bit           cmd_hold = 1'b0;
  logic [63:0]  cmd_held;
  bit           req_hold = 1'b0;
  logic [63:0]  req_held;
  bit           llr_hold = 1'b0;
  logic [524:0] llr_held;

  // Offers as sampled at the last edge, and the channels whose offers are
  // held against their outstanding reads
  bit                  offer_valid = 1'b0;
  logic [63:0]         offer_data  = '0;
  logic [CHANNELS-1:0] offer_watch = '0;

  // ==========================================================================
  // Stimulus settings
  // ==========================================================================

  logic [63:0] cmd_queue [$];
  bit          cmd_fired         = 1'b0;
  int          cmd_gap_percent   = 0;
  int          llr_ready_mode    = READY_ALWAYS;
  int          llr_ready_percent = 100;
  int          req_ready_mode    = READY_ALWAYS;
  int          req_ready_percent = 100;
  int          gap_percent       = 0;
  int          latency_low       = 8;
  int          latency_high      = 40;
  int          latency_fixed [CHANNELS];
  bit          hold_reset_offers = 1'b0;

  // ==========================================================================
  // Flash sequencer state
  // ==========================================================================

  // A read left over from before a core reset is not owned, and an unexpected
  // request is served with rid -1
  bit         seq_busy   [CHANNELS];
  logic [7:0] seq_tag    [CHANNELS];
  int         seq_read   [CHANNELS];
  int         seq_rid    [CHANNELS];
  bit         seq_owned  [CHANNELS];
  int         seq_beat   [CHANNELS];
  logic [7:0] wait_tag   [CHANNELS][MAX_WAITING];
  int         wait_read  [CHANNELS][MAX_WAITING];
  int         wait_rid   [CHANNELS][MAX_WAITING];
  bit         wait_owned [CHANNELS][MAX_WAITING];
  int         wait_delay [CHANNELS][MAX_WAITING];
  int         wait_count [CHANNELS];
  int         stray_beats [CHANNELS];
  int         pause_beat  [CHANNELS];  // counted over the range's reads

  // ==========================================================================
  // Vector files
  // ==========================================================================

  logic [383:0] vector_tables [VECTOR_RANGES];
  logic [31:0]  vector_reads  [VECTOR_RANGES * READS * BEATS_PER_READ];
  logic [511:0] vector_llr    [VECTOR_RANGES * WORDS];

  // ==========================================================================
  // Clock schedule
  // ==========================================================================

  realtime core_period    = 0.888888;
  realtime core_origin    = 1.0;
  realtime core_next_rise = 1.0;
  realtime channel_period    [CHANNELS];
  realtime channel_next_rise [CHANNELS];
  realtime event_time  [SOURCES];
  int      event_phase [SOURCES];

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [47:0] random48();
    logic [63:0] value;
    value = {random32(), random32()};
    return value[47:0];
  endfunction

  function automatic void fail(int channel, string text);
    if (finished) return;
    failures++;
    if (channel >= 0)
      $display("FAIL  %10.3f ns  ch%0d  %s", $realtime, channel, text);
    else
      $display("FAIL  %10.3f ns  top  %s", $realtime, text);
    if (failures >= MAX_FAILURES) end_run();
  endfunction

  function automatic void end_run();
    if (finished) return;
    finished = 1'b1;
    $display("test %s: %0d pages checked (%0d erasure), %0d reads served, %0d requests dropped in channel reset, %0d packets",
             test_name, pages_checked, erasure_pages, requests_served, requests_dropped, commands_taken);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s failures=%0d", test_name, failures);
    $finish;
  endfunction

  // ==========================================================================
  // Read data and expected pages
  // ==========================================================================

  // Read data is a hash of (channel, tag, read, beat, seed), so the scoreboard
  // can recompute any word. The vector run serves range r from its file.
  function automatic logic [31:0] read_beat(int channel, logic [7:0] tag, int read, int beat);
    if (vector_mode) begin
      if (tag >= VECTOR_RANGES) return 32'h0;
      return vector_reads[(int'(tag) * READS + read) * BEATS_PER_READ + beat];
    end
    return mix32({8'h5a, 3'(channel), tag, 3'(read), 10'(beat)} ^ data_seed);
  endfunction

  function automatic logic [511:0] expected_word(int rid, int word);
    logic [31:0]  beat_data [READS][4];
    logic [511:0] result;
    int           channel;
    int           part;
    int           position;
    int           pattern;
    int           group;
    int           hard;
    channel = range_channel[rid];
    for (int read = 0; read < READS; read++)
      for (int index = 0; index < 4; index++)
        beat_data[read][index] = read_beat(channel, range_tag[rid], read, 4 * word + index);
    for (int lane = 0; lane < 128; lane++) begin
      part     = lane / 32;
      position = lane % 32;
      pattern  = 4 * int'(beat_data[2][part][position]) + 2 * int'(beat_data[1][part][position])
                 + int'(beat_data[0][part][position]);
      group    = int'(range_remap[rid][2 * pattern +: 2]);
      hard     = int'(beat_data[3 + group][part][position]);
      result[4 * lane +: 4] = range_llr[rid][4 * (4 * hard + group) +: 4];
    end
    return result;
  endfunction

  function automatic int differing_llrs(logic [511:0] got, logic [511:0] want);
    int count = 0;
    for (int lane = 0; lane < 128; lane++)
      if (got[4 * lane +: 4] != want[4 * lane +: 4]) count++;
    return count;
  endfunction

  // ==========================================================================
  // Command model
  // ==========================================================================

  function automatic void write_register(int channel, int index, logic [47:0] value);
    if (index < READS)
      staged_offset[channel][index] = value;
    else if (index == 7)
      staged_remap[channel] = value[15:0];
    else if (index == 8)
      staged_llr[channel] = value[31:0];
  endfunction

  function automatic bit channel_window(int channel);
    return !ch_rst_n[channel] || $realtime < channel_window_end[channel];
  endfunction

  function automatic void add_range(int channel, logic [7:0] tag);
    int rid;
    if (range_count >= MAX_RANGES) begin
      fail(channel, "bench range table full");
      return;
    end
    rid = range_count;
    range_count++;
    range_channel[rid]    = channel;
    range_tag[rid]        = tag;
    for (int read = 0; read < READS; read++)
      range_offset[rid][read] = staged_offset[channel][read];
    range_remap[rid]      = staged_remap[channel];
    range_llr[rid]        = staged_llr[channel];
    range_next_read[rid]  = 0;
    range_reads_done[rid] = 0;
    range_done_time[rid]  = 0.0;
    range_broken[rid]     = 1'b0;
    range_touched[rid]    = channel_window(channel);
    range_late[rid]       = 1'b0;
    range_outcome[rid]    = ANY;
    chan_range[channel][chan_count[channel]] = rid;
    chan_count[channel]++;
  endfunction

  function automatic void apply_command(logic [63:0] packet);
    int opcode;
    int channel;
    int index;
    opcode  = int'(packet[63:60]);
    channel = int'(packet[59:56]);
    index   = int'(packet[55:48]);
    commands_taken++;
    if (opcode == 1 && channel < CHANNELS)
      add_range(channel, packet[55:48]);
    else if (opcode == 2 && channel < CHANNELS)
      write_register(channel, index, packet[47:0]);
    else if (opcode == 2 && channel == 15)
      for (int target = 0; target < CHANNELS; target++)
        write_register(target, index, packet[47:0]);
  endfunction

  // ==========================================================================
  // Offset requests
  // ==========================================================================

  function automatic bit owned_read_outstanding(int channel);
    if (seq_busy[channel] && seq_owned[channel]) return 1'b1;
    for (int index = 0; index < wait_count[channel]; index++)
      if (wait_owned[channel][index]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void accept_request(logic [63:0] request);
    int channel;
    int read;
    int rid;
    int candidate;
    logic [7:0] tag;
    channel = int'(request[63:61]);
    read    = int'(request[60:58]);
    tag     = request[55:48];
    requests_seen[channel]++;

    // Requests offered during a channel reset are taken and discarded
    if (!ch_rst_n[channel]) begin
      requests_dropped++;
      return;
    end

    if (request[57:56] != 2'b00)
      fail(channel, $sformatf("request bits [57:56] are %0d, not zero", request[57:56]));
    if (read >= READS)
      fail(channel, $sformatf("request read index %0d out of range", read));
    if (owned_read_outstanding(channel))
      fail(channel, $sformatf("read %0d of tag %0d requested while a read is still outstanding", read, tag));

    // Match against the range at the cursor, skipping aborted ranges
    rid = -1;
    while (req_cursor[channel] < chan_count[channel]) begin
      candidate = chan_range[channel][req_cursor[channel]];
      if (!range_broken[candidate] && range_tag[candidate] == tag && range_next_read[candidate] == read) begin
        rid = candidate;
        break;
      end
      if (range_broken[candidate] || (range_touched[candidate] && range_next_read[candidate] == 0)) begin
        range_broken[candidate] = 1'b1;
        req_cursor[channel]++;
      end else begin
        break;
      end
    end

    if (rid < 0) begin
      if (req_cursor[channel] < chan_count[channel]) begin
        candidate = chan_range[channel][req_cursor[channel]];
        fail(channel, $sformatf("request for tag %0d read %0d, expected tag %0d read %0d",
                                tag, read, range_tag[candidate], range_next_read[candidate]));
      end else begin
        fail(channel, $sformatf("request for tag %0d read %0d with no range waiting for reads", tag, read));
      end
    end else begin
      if (request[47:0] != range_offset[rid][read])
        fail(channel, $sformatf("tag %0d read %0d offsets %012h, expected %012h",
                                tag, read, request[47:0], range_offset[rid][read]));
      range_next_read[rid]++;
      if (range_next_read[rid] == READS) req_cursor[channel]++;
    end

    // Queue the read for delivery
    if (wait_count[channel] >= MAX_WAITING) begin
      fail(channel, "sequencer queue overflow");
      return;
    end
    wait_tag[channel][wait_count[channel]]   = tag;
    wait_read[channel][wait_count[channel]]  = read;
    wait_rid[channel][wait_count[channel]]   = rid;
    wait_owned[channel][wait_count[channel]] = 1'b1;
    wait_delay[channel][wait_count[channel]] = latency_fixed[channel] >= 0 ? latency_fixed[channel]
                                               : random_range(latency_low, latency_high);
    wait_count[channel]++;
    requests_served++;
  endfunction

  // ==========================================================================
  // LLR scoreboard
  // ==========================================================================

  function automatic void begin_page(int channel);
    int  rid;
    bit  normal_ok;
    bit  erasure_ok;
    bit  looks_erased;
    int  must;

    // With llr_tready high since the previous page began, a cycle with
    // llr_tvalid low between the pages
    if (cycle - page_last_cycle < 2 && ready_high_since <= page_first_cycle)
      fail(channel, "page started in the cycle after the previous page's last beat");

    page_gap         = page_last_cycle < 0 ? -1 : int'(cycle - page_last_cycle) - 1;
    current_channel  = channel;
    current_beat     = 0;
    page_first_cycle = cycle;
    page_stalled     = 1'b0;
    pages_started[channel]++;

    // Grant order
    if (grant_order.size() > 0) begin
      if (channel != grant_order[0])
        fail(channel, $sformatf("page granted to ch%0d, expected ch%0d by round-robin", channel, grant_order[0]));
      void'(grant_order.pop_front());
    end

    if (page_head[channel] >= chan_count[channel]) begin
      fail(channel, $sformatf("unexpected page with tag %0d", llr_tuser[7:0]));
      current_rid = -1;
      return;
    end
    rid = chan_range[channel][page_head[channel]];
    current_rid = rid;

    // Erasure or normal content
    normal_ok    = range_reads_done[rid] == READS && !range_broken[rid];
    erasure_ok   = range_broken[rid] || range_late[rid] || (range_touched[rid] && range_next_read[rid] == 0);
    looks_erased = llr_tdata == '0 && llr_tuser[8];
    if (normal_ok && erasure_ok)
      current_outcome = looks_erased ? ERASURE : NORMAL;
    else if (normal_ok)
      current_outcome = NORMAL;
    else if (erasure_ok)
      current_outcome = ERASURE;
    else begin
      fail(channel, $sformatf("page of tag %0d released after %0d of 7 reads with no reset", range_tag[rid],
                              range_reads_done[rid]));
      current_outcome = NORMAL;
    end
    range_outcome[rid] = current_outcome;
    range_flag[rid]    = llr_tuser[8];
    if (current_outcome == ERASURE) begin
      range_broken[rid] = 1'b1;
      erasure_pages++;
    end

    must = tag_must[channel][range_tag[rid]];
    if (must != ANY && must != current_outcome)
      fail(channel, $sformatf("tag %0d gave %s page, expected %s", range_tag[rid],
                              current_outcome == ERASURE ? "an erasure" : "a normal",
                              must == ERASURE ? "an erasure" : "a normal"));

    // Error flag
    if (current_outcome == ERASURE) begin
      current_flag = 1'b1;
      if (stray_state[channel] != STRAY_NONE) stray_state[channel] = STRAY_MAYBE;
    end else if (stray_state[channel] == STRAY_CERTAIN
                 && stray_time[channel] + STRAY_SLACK < range_done_time[rid]) begin
      current_flag = 1'b1;
      stray_state[channel] = STRAY_NONE;
    end else if (stray_state[channel] != STRAY_NONE) begin
      current_flag = llr_tuser[8];
      if (llr_tuser[8] || stray_state[channel] == STRAY_MAYBE) stray_state[channel] = STRAY_NONE;
    end else begin
      current_flag = 1'b0;
    end
  endfunction

  function automatic void end_page(int channel);
    int cycles;
    cycles = int'(cycle - page_first_cycle) + 1;
    if (cycles > release_cycles_max) release_cycles_max = cycles;
    page_last_cycle = cycle;

    // With llr_tready high from the first beat on, a beat every cycle
    if (llr_tlast && !page_stalled) begin
      full_rate_pages++;
      if (cycles != WORDS)
        fail(channel, $sformatf("page took %0d cycles with llr_tready high throughout", cycles));
    end
    if (current_rid >= 0) begin
      page_head[channel]++;
      pages_done[channel]++;
      pages_checked++;
    end
    current_channel = -1;
    current_rid     = -1;
  endfunction

  function automatic void check_beat();
    int           channel;
    logic [511:0] want;
    channel = int'(llr_tid);

    if (current_channel < 0)
      begin_page(channel);
    else if (channel != current_channel)
      fail(channel, $sformatf("beat of ch%0d inside the page of ch%0d at beat %0d", channel, current_channel,
                              current_beat));

    if (current_rid >= 0) begin
      want = current_outcome == ERASURE ? '0 : expected_word(current_rid, current_beat);
      if (llr_tdata != want)
        fail(channel, $sformatf("tag %0d beat %0d: %0d of 128 LLRs differ (got %08h.. want %08h..)",
                                range_tag[current_rid], current_beat, differing_llrs(llr_tdata, want),
                                llr_tdata[31:0], want[31:0]));
      if (vector_mode && current_outcome == NORMAL && int'(range_tag[current_rid]) < VECTOR_RANGES
          && llr_tdata != vector_llr[int'(range_tag[current_rid]) * WORDS + current_beat])
        fail(channel, $sformatf("tag %0d beat %0d differs from the vector file in %0d LLRs",
                                range_tag[current_rid], current_beat,
                                differing_llrs(llr_tdata, vector_llr[int'(range_tag[current_rid]) * WORDS + current_beat])));
      if (llr_tuser[7:0] != range_tag[current_rid])
        fail(channel, $sformatf("beat %0d tuser tag %0d, expected %0d", current_beat, llr_tuser[7:0],
                                range_tag[current_rid]));
      if (llr_tuser[8] != current_flag)
        fail(channel, $sformatf("tag %0d beat %0d error flag %0d, expected %0d", range_tag[current_rid],
                                current_beat, llr_tuser[8], current_flag));
    end
    if (llr_tlast != (current_beat == WORDS - 1))
      fail(channel, $sformatf("tlast %0d on beat %0d", llr_tlast, current_beat));

    current_beat++;
    if (llr_tlast || current_beat == WORDS) end_page(current_channel);
  endfunction

  // ==========================================================================
  // Resets as seen by the model
  // ==========================================================================

  // Core logic enters reset at the second edge after core_rst_n is sampled low.
  function automatic void enter_core_reset();
    core_in_reset   = 1'b1;
    checks_enabled  = 1'b1;
    window_reported = 1'b0;
    cmd_hold = 1'b0;
    req_hold = 1'b0;
    llr_hold = 1'b0;
    port_quiet_check = 1'b1;
    current_channel = -1;
    current_rid     = -1;
    page_last_cycle = -8;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      page_head[channel]  = chan_count[channel];
      req_cursor[channel] = chan_count[channel];
      for (int read = 0; read < READS; read++) staged_offset[channel][read] = '0;
      staged_remap[channel] = '0;
      staged_llr[channel]   = '0;
      if (stray_state[channel] != STRAY_NONE) stray_state[channel] = STRAY_MAYBE;
      seq_owned[channel] = 1'b0;
      for (int index = 0; index < MAX_WAITING; index++) wait_owned[channel][index] = 1'b0;
    end
  endfunction

  function automatic void mark_channel_reset(int channel);
    int rid;
    for (int index = page_head[channel]; index < chan_count[channel]; index++) begin
      rid = chan_range[channel][index];
      if (!(current_channel == channel && current_rid == rid)) begin
        if (range_next_read[rid] == 0)
          range_touched[rid] = 1'b1;
        else if (range_reads_done[rid] < READS)
          range_broken[rid] = 1'b1;
        else
          range_late[rid] = 1'b1;
      end
    end
  endfunction

  // Reads whose first beat has not arrived when core_rst_n rises are cancelled
  function automatic void cancel_unstarted_reads();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      wait_count[channel] = 0;
      if (seq_busy[channel] && seq_beat[channel] == 0) seq_busy[channel] = 1'b0;
    end
  endfunction

  function automatic void note_stray(int channel, realtime arrival);
    if (!core_rst_n && arrival > core_fall_time + STRAY_SLACK)
      return;
    if (!core_rst_n || arrival < core_rise_time + STRAY_SLACK) begin
      if (stray_state[channel] == STRAY_NONE) stray_state[channel] = STRAY_MAYBE;
      return;
    end
    if (stray_state[channel] != STRAY_CERTAIN) begin
      stray_state[channel] = STRAY_CERTAIN;
      stray_time[channel]  = arrival;
    end
  endfunction

  // ==========================================================================
  // Core-side sampling and driving
  // ==========================================================================

  // Ports are sampled in the time step of each core_clk edge before the clock
  // rises, and driven at the falling edge, so the model sees exactly what the
  // edge transfers.
  function automatic void core_sample();
    bit command_fire;
    bit request_fire;
    bit llr_fire;
    cycle++;

    // Reset window
    if (!core_rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      edges_since_rise = 0;
      if (reset_low_edges == reset_stages + 1) enter_core_reset();
    end else begin
      if (reset_low_edges > 0) begin
        edges_since_rise   = 0;
        command_since_rise = 1'b0;
      end
      reset_low_edges = 0;
      edges_since_rise++;
      if (core_in_reset) begin
        reset_high_edges++;
        if (reset_high_edges == reset_stages + 1) core_in_reset = 1'b0;
      end
    end

    command_fire = cmd_valid && cmd_ready;
    request_fire = req_valid && req_ready;
    llr_fire     = llr_tvalid && llr_tready;
    cmd_fired    = command_fire;
    offer_valid  = req_valid;
    offer_data   = req_data;

    if (core_in_reset) begin
      if (checks_enabled && !window_reported && (cmd_ready || req_valid || llr_tvalid)) begin
        window_reported = 1'b1;
        fail(-1, $sformatf("port active while the core is in reset: cmd_ready %0d req_valid %0d llr_tvalid %0d",
                           cmd_ready, req_valid, llr_tvalid));
      end
      return;
    end
    if (!checks_enabled) return;

    // Valid and data held until the transfer
    if (cmd_hold && !(cmd_valid && cmd_data == cmd_held))
      fail(-1, "cmd_valid or cmd_data changed before the transfer");
    if (req_hold && !(req_valid && req_data == req_held))
      fail(int'(req_held[63:61]), $sformatf("req_valid or req_data changed before the transfer (was %016h)", req_held));
    if (llr_hold && !(llr_tvalid && {llr_tdata, llr_tlast, llr_tid, llr_tuser} == llr_held))
      fail(int'(llr_held[11:9]), "llr_tvalid or the LLR beat changed before the transfer");

    // A new offer while the channel's previous read is outstanding
    if (req_valid && !req_hold && offer_watch[req_data[63:61]] && ch_rst_n[req_data[63:61]]
        && owned_read_outstanding(int'(req_data[63:61])))
      fail(int'(req_data[63:61]), $sformatf("read %0d of tag %0d offered while a read is still outstanding",
                                            req_data[60:58], req_data[55:48]));
    cmd_hold = cmd_valid && !cmd_ready;
    cmd_held = cmd_data;
    req_hold = req_valid && !req_ready;
    req_held = req_data;
    llr_hold = llr_tvalid && !llr_tready;
    llr_held = {llr_tdata, llr_tlast, llr_tid, llr_tuser};

    // No word on the LLR port after a core reset until the first beat
    if (port_quiet_check) begin
      if (llr_tvalid)
        port_quiet_check = 1'b0;
      else if ({llr_tdata, llr_tlast, llr_tuser} != '0) begin
        port_quiet_check = 1'b0;
        fail(-1, $sformatf("LLR word not zero after the core reset: tdata %08h.. tlast %0d tuser %03h",
                           llr_tdata[31:0], llr_tlast, llr_tuser));
      end
    end

    if (command_fire) begin
      command_cycle      = cycle;
      command_since_rise = 1'b1;
      apply_command(cmd_data);
    end
    if (request_fire) accept_request(req_data);
    if (current_channel >= 0 && !llr_tready) page_stalled = 1'b1;
    if (!llr_tready) ready_high_since = cycle + 1;
    if (llr_fire) check_beat();

    // First access after a core reset
    if (edges_since_rise == 4 && cmd_valid && !command_since_rise && !command_fire)
      fail(-1, "cmd_ready not high within 4 cycles of core_rst_n rising");
  endfunction

  function automatic void core_drive();
    int channel;

    // Command packets
    if (cmd_fired || !cmd_valid) begin
      if (cmd_queue.size() > 0 && !(cmd_gap_percent > 0 && random_percent(cmd_gap_percent))) begin
        cmd_data  = cmd_queue.pop_front();
        cmd_valid = 1'b1;
      end else begin
        cmd_valid = 1'b0;
      end
      cmd_fired = 1'b0;
    end

    // Offer ready
    case (req_ready_mode)
      READY_RANDOM: req_ready = random_percent(req_ready_percent);
      READY_TOGGLE: req_ready = !req_ready;
      READY_LOW:    req_ready = 1'b0;
      default:      req_ready = 1'b1;
    endcase
    channel = int'(req_data[63:61]);
    if (req_valid && !ch_rst_n[channel] && !hold_reset_offers) req_ready = 1'b1;

    // Decoder ready
    case (llr_ready_mode)
      READY_RANDOM: llr_tready = random_percent(llr_ready_percent);
      READY_TOGGLE: llr_tready = !llr_tready;
      READY_LOW:    llr_tready = 1'b0;
      default:      llr_tready = 1'b1;
    endcase
  endfunction

  // ==========================================================================
  // Flash sequencer
  // ==========================================================================

  // Runs at the falling edge of ch_clkN and drives the beat for the next
  // rising edge.
  function automatic void sequencer_step(int channel);
    if (!ch_rst_n[channel]) begin
      seq_busy[channel]    = 1'b0;
      wait_count[channel]  = 0;
      stray_beats[channel] = 0;
      rx_valid[channel]    = 1'b0;
      return;
    end

    // Start the next read after its latency
    if (!seq_busy[channel] && wait_count[channel] > 0) begin
      if (wait_delay[channel][0] > 0) begin
        wait_delay[channel][0]--;
      end else begin
        seq_busy[channel]  = 1'b1;
        seq_tag[channel]   = wait_tag[channel][0];
        seq_read[channel]  = wait_read[channel][0];
        seq_rid[channel]   = wait_rid[channel][0];
        seq_owned[channel] = wait_owned[channel][0];
        seq_beat[channel]  = 0;
        for (int index = 1; index < MAX_WAITING; index++) begin
          wait_tag[channel][index - 1]   = wait_tag[channel][index];
          wait_read[channel][index - 1]  = wait_read[channel][index];
          wait_rid[channel][index - 1]   = wait_rid[channel][index];
          wait_owned[channel][index - 1] = wait_owned[channel][index];
          wait_delay[channel][index - 1] = wait_delay[channel][index];
        end
        wait_count[channel]--;
      end
    end

    if (seq_busy[channel]) begin
      if (seq_owned[channel] && seq_read[channel] * BEATS_PER_READ + seq_beat[channel] == pause_beat[channel]) begin
        rx_valid[channel] = 1'b0;
      end else if (gap_percent > 0 && random_percent(gap_percent)) begin
        rx_valid[channel] = 1'b0;
      end else begin
        rx_valid[channel] = 1'b1;
        rx_data[channel]  = read_beat(channel, seq_tag[channel], seq_read[channel], seq_beat[channel]);
        seq_beat[channel]++;
        if (seq_beat[channel] == BEATS_PER_READ) begin
          seq_busy[channel] = 1'b0;
          if (seq_owned[channel] && seq_rid[channel] >= 0) begin
            range_reads_done[seq_rid[channel]]++;
            if (range_reads_done[seq_rid[channel]] == READS)
              range_done_time[seq_rid[channel]] = $realtime + channel_period[channel] / 2.0;
          end
        end
      end
    end else if (stray_beats[channel] > 0 && wait_count[channel] == 0) begin
      rx_valid[channel] = 1'b1;
      rx_data[channel]  = random32();
      stray_beats[channel]--;
      note_stray(channel, $realtime + channel_period[channel] / 2.0);
    end else begin
      rx_valid[channel] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Clock scheduler
  // ==========================================================================

  // One process toggles every clock from absolute edge times, so rounding to
  // the 1 ps grid never accumulates.
  initial begin : clock_scheduler
    int    source;
    string run;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_period[channel]    = CHANNEL_PERIOD * (1.0 + 0.0011 * (real'(channel) - 3.5));
      channel_next_rise[channel] = 0.31 + 0.173 * real'(channel);
    end
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.888888;

    // In scan mode every domain runs on scan_clk, so the model's clocks
    // follow its edges exactly and sample before it rises.
    if ($value$plusargs("test=%s", run) && run == "scan_bypass") begin
      core_period = SCAN_PERIOD;
      core_origin = SCAN_PERIOD / 2.0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        channel_period[channel]    = SCAN_PERIOD;
        channel_next_rise[channel] = SCAN_PERIOD / 2.0;
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      event_time[channel]  = channel_next_rise[channel];
      event_phase[channel] = 0;
    end
    core_next_rise    = core_origin;
    event_time[CORE]  = core_next_rise;
    event_phase[CORE] = 0;
    event_time[SCAN]  = SCAN_PERIOD / 2.0;

    forever begin
      source = 0;
      for (int index = 1; index < SOURCES; index++)
        if (event_time[index] < event_time[source]) source = index;
      if (event_time[source] > $realtime + 0.0005) #(event_time[source] - $realtime);

      if (source == CORE) begin
        if (event_phase[CORE] == 0) begin
          core_sample();
          core_clk = 1'b1;
          event_phase[CORE] = 1;
          event_time[CORE]  = core_next_rise + core_period / 2.0;
        end else begin
          core_clk = 1'b0;
          core_drive();
          core_next_rise    = core_next_rise + core_period;
          event_phase[CORE] = 0;
          event_time[CORE]  = core_next_rise;
        end
      end else if (source == SCAN) begin
        scan_clk = !scan_clk;
        event_time[SCAN] = event_time[SCAN] + SCAN_PERIOD / 2.0;
      end else if (event_phase[source] == 0) begin
        ch_clk[source] = 1'b1;
        event_phase[source] = 1;
        event_time[source]  = channel_next_rise[source] + channel_period[source] / 2.0;
      end else begin
        ch_clk[source] = 1'b0;
        sequencer_step(source);
        channel_next_rise[source] = channel_next_rise[source] + channel_period[source];
        event_phase[source] = 0;
        event_time[source]  = channel_next_rise[source];
      end
    end
  end

  // ==========================================================================
  // Test primitives
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(realtime delay);
    #(delay);
  endtask

  // Keeps a reset edge at least 10 ps away from a core_clk edge, where the
  // value that the edge samples would depend on process order.
  function automatic realtime safe_core_time(realtime time_ns);
    realtime phase;
    phase = time_ns - core_origin;
    phase = phase - $floor(phase / core_period) * core_period;
    if (phase > core_period - 0.030) return time_ns + 0.060;
    if (phase < 0.010) return time_ns + 0.020;
    return time_ns;
  endfunction

  function automatic void send(logic [63:0] packet);
    cmd_queue.push_back(packet);
  endfunction

  function automatic void send_config(int channel, int index, logic [47:0] value);
    send({4'd2, 4'(channel), 8'(index), value});
  endfunction

  function automatic int start_range(int channel, int must = ANY);
    int tag;
    tag = next_tag[channel];
    next_tag[channel] = (next_tag[channel] + 1) % 256;
    tag_must[channel][tag] = must;
    send({4'd1, 4'(channel), 8'(tag), random48()});
    return tag;
  endfunction

  function automatic void configure_channel(int channel);
    for (int index = 0; index < READS; index++) send_config(channel, index, random48());
    send_config(channel, 7, random48());
    send_config(channel, 8, random48());
  endfunction

  function automatic void expect_outcome(int channel, int tag, int outcome);
    tag_must[channel][tag] = outcome;
  endfunction

  function automatic bit traffic_idle();
    if (cmd_queue.size() > 0 || cmd_valid || req_valid || current_channel >= 0) return 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (page_head[channel] < chan_count[channel] || seq_busy[channel] || wait_count[channel] > 0
          || stray_beats[channel] > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_commands_sent();
    while (cmd_queue.size() > 0 || cmd_valid) @(posedge core_clk);
  endtask

  task automatic wait_read_beat(int channel, int read, int beat);
    while (!(seq_busy[channel] && seq_owned[channel] && seq_read[channel] == read && seq_beat[channel] >= beat))
      @(posedge core_clk);
  endtask

  task automatic wait_page_beat(int channel, int beat);
    while (!(current_channel == channel && current_beat >= beat)) @(posedge core_clk);
  endtask

  // Waits for the next page of the channel to start on the port, and fails
  // after the given number of cycles
  task automatic wait_page_start(int channel, int limit, output bit started);
    longint deadline;
    deadline = cycle + limit;
    while (current_channel != channel && cycle < deadline && !finished) @(posedge core_clk);
    started = current_channel == channel;
    if (!started && !finished)
      fail(channel, $sformatf("no page started within %0d cycles", limit));
  endtask

  task automatic wait_page_done(int channel, int count);
    while (pages_done[channel] < count && current_channel == channel && !finished) @(posedge core_clk);
    if (pages_done[channel] < count && !finished)
      fail(channel, $sformatf("page ended at beat %0d", current_beat));
  endtask

  // A fresh read of this channel waiting out its latency, with nothing ahead
  task automatic wait_fresh_request(int channel);
    while (!(!seq_busy[channel] && wait_count[channel] == 1 && wait_owned[channel][0])) @(posedge core_clk);
  endtask

  function automatic int latest_range(int channel);
    return chan_range[channel][chan_count[channel] - 1];
  endfunction

  // Waits until the read's request is on req_data, and ends the run if it
  // never comes
  task automatic wait_offer(int channel, int read);
    longint deadline;
    deadline = cycle + RANGE_WAIT_LIMIT;
    while (!(offer_valid && int'(offer_data[63:61]) == channel && int'(offer_data[60:58]) == read)
           && cycle < deadline && !finished)
      @(posedge core_clk);
    if (cycle >= deadline && !finished) begin
      fail(channel, $sformatf("read %0d not offered within %0d cycles", read, RANGE_WAIT_LIMIT));
      end_run();
    end
  endtask

  // Beats with no read outstanding, one a ch_clk cycle
  task automatic send_stray(int channel, int beats);
    stray_beats[channel] = beats;
    while (stray_beats[channel] > 0 && !finished) @(posedge core_clk);
  endtask

  // Holds the PHY before the last beat of a read. The channel's next read
  // is not due, so no request of the channel may be accepted meanwhile.
  task automatic pause_before_last_beat(int channel, int read);
    int accepted;
    pause_beat[channel] = read * BEATS_PER_READ + BEATS_PER_READ - 1;
    wait_read_beat(channel, read, BEATS_PER_READ - 1);
    accepted = requests_seen[channel];
    wait_cycles(PHY_PAUSE_CYCLES);
    if (requests_seen[channel] != accepted)
      fail(channel, $sformatf("read %0d accepted while the PHY paused before the last beat of read %0d",
                              read + 1, read));
    pause_beat[channel] = -1;
  endtask

  // Waits for the range's page, which must be normal with the given error
  // flag. The LLRs are scored on the way. A range that never releases ends
  // the run.
  task automatic expect_page(int rid, bit flag);
    int     channel;
    longint deadline;
    channel  = range_channel[rid];
    deadline = cycle + RANGE_WAIT_LIMIT;
    while ((range_outcome[rid] == ANY || current_rid == rid) && cycle < deadline && !finished)
      @(posedge core_clk);
    if (finished) return;
    if (range_outcome[rid] == ANY || current_rid == rid) begin
      fail(channel, $sformatf("tag %0d released no page within %0d cycles, %0d reads requested and %0d delivered",
                              range_tag[rid], RANGE_WAIT_LIMIT, range_next_read[rid], range_reads_done[rid]));
      end_run();
    end
    if (range_outcome[rid] != NORMAL)
      fail(channel, $sformatf("tag %0d gave an erasure page", range_tag[rid]));
    else if (range_flag[rid] != flag)
      fail(channel, $sformatf("tag %0d page error flag %0d, expected %0d", range_tag[rid], range_flag[rid], flag));
  endtask

  // The read framing runs start from an idle block after a core reset. Run
  // behind another case, they first restore the default stimulus and reset
  // the core again.
  task automatic restart_chained_run();
    offer_watch = '1;
    if (tests_started < 2) return;
    vector_mode     = 1'b0;
    llr_ready_mode  = READY_ALWAYS;
    req_ready_mode  = READY_ALWAYS;
    cmd_gap_percent = 0;
    gap_percent     = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      latency_fixed[channel] = -1;
      pause_beat[channel]    = -1;
    end
    core_reset(20);
    wait_cycles(20);
  endtask

  task automatic core_reset(int cycles);
    realtime fall;
    realtime rise;
    fall = safe_core_time($realtime + real'(random_range(0, 999)) / 1000.0 * core_period);
    #(fall - $realtime);
    core_rst_n     = 1'b0;
    core_fall_time = $realtime;
    rise = safe_core_time(fall + real'(cycles) * core_period + real'(random_range(0, 999)) / 1000.0 * core_period);
    #(rise - $realtime);
    core_rst_n     = 1'b1;
    core_rise_time = $realtime;
    cancel_unstarted_reads();
  endtask

  // The shortest core reset that the integration rules allow
  task automatic shortest_core_reset();
    realtime rise;
    #(safe_core_time($realtime) - $realtime);
    core_rst_n     = 1'b0;
    core_fall_time = $realtime;
    rise = safe_core_time(core_fall_time + 16.0 * core_period + 0.020);
    #(rise - $realtime);
    core_rst_n     = 1'b1;
    core_rise_time = $realtime;
    cancel_unstarted_reads();
  endtask

  // Falls at once, away from a core_clk edge, and rises the given number of
  // cycles later
  task automatic core_reset_now(int cycles);
    realtime rise;
    #(safe_core_time($realtime) - $realtime);
    core_rst_n     = 1'b0;
    core_fall_time = $realtime;
    rise = safe_core_time(core_fall_time + real'(cycles) * core_period);
    #(rise - $realtime);
    core_rst_n     = 1'b1;
    core_rise_time = $realtime;
    cancel_unstarted_reads();
  endtask

  task automatic channel_reset(int channel, realtime length);
    ch_rst_n[channel] = 1'b0;
    channel_window_end[channel] = 1.0e9;
    mark_channel_reset(channel);
    #(length);
    ch_rst_n[channel] = 1'b1;
    channel_window_end[channel] = $realtime + RESET_SLACK;
  endtask

  // Channel resets held across several steps. A START taken while one is
  // seen gets an erasure page at once, with no reads.
  task automatic hold_channel_resets(logic [CHANNELS-1:0] mask);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (mask[channel]) begin
        ch_rst_n[channel] = 1'b0;
        channel_window_end[channel] = 1.0e9;
        mark_channel_reset(channel);
      end
    wait_ns(RESET_SLACK);
  endtask

  function automatic void release_channel_resets(logic [CHANNELS-1:0] mask);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (mask[channel]) begin
        ch_rst_n[channel] = 1'b1;
        channel_window_end[channel] = $realtime + RESET_SLACK;
      end
  endfunction

  // Sends CONFIGs for the channel one at a time, behind its waiting START,
  // until the command port has stalled for STALL_CYCLES. They rewrite offset
  // set 0, which the waiting START's snapshot must not show.
  task automatic fill_behind_start(int channel, output int behind, output bit stalled);
    int held_cycles;
    behind      = 0;
    held_cycles = 0;
    while (held_cycles < STALL_CYCLES && !finished) begin
      if (cmd_queue.size() == 0 && !cmd_valid) begin
        if (behind == MAX_PACKETS_BEHIND) break;
        send_config(channel, 0, random48());
        behind++;
      end
      @(posedge core_clk);
      held_cycles = cmd_valid && !cmd_fired ? held_cycles + 1 : 0;
    end
    stalled = held_cycles >= STALL_CYCLES;
    if (!stalled)
      fail(channel, $sformatf("command port took %0d packets behind the waiting START without stalling", behind));
  endtask

  // The stall lasts until the page before the waiting START has nearly left
  task automatic wait_stall_end(int channel, int pages_before, int behind);
    int stall_cycles;
    stall_cycles = STALL_CYCLES;
    while (cmd_valid && !cmd_fired && !finished) begin
      @(posedge core_clk);
      if (!cmd_fired) stall_cycles++;
    end
    if (pages_done[channel] == pages_before
        && !(current_channel == channel && current_beat >= WORDS - RELEASE_TAIL))
      fail(channel, $sformatf("command port resumed after %0d stalled cycles, before the range ahead released",
                              stall_cycles));
    $display("note: command port stalled at packet %0d for ch%0d behind the waiting START, for %0d cycles",
             behind, channel, stall_cycles);
  endtask

  // Waits until the latest range of every channel in the mask has made its
  // first request, whose offsets show its snapshot, then drops them with a
  // core reset.
  task automatic cut_latest_ranges(logic [CHANNELS-1:0] mask);
    int  rid;
    bit  ready;
    wait_commands_sent();
    ready = 1'b0;
    while (!ready && !finished) begin
      @(posedge core_clk);
      ready = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (mask[channel] && range_next_read[chan_range[channel][chan_count[channel] - 1]] < 1) ready = 1'b0;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      if (mask[channel]) begin
        rid = chan_range[channel][chan_count[channel] - 1];
        $display("note: %10.3f ns  core reset drops tag %0d of ch%0d after its first request", $realtime,
                 range_tag[rid], channel);
      end
    core_reset(20);
  endtask

  task automatic finish_traffic(realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (!traffic_idle() && $realtime < deadline) wait_cycles(16);
    if (!traffic_idle()) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        if (page_head[channel] < chan_count[channel])
          fail(channel, $sformatf("%0d pages missing at the end of the run, next tag %0d with %0d reads requested and %0d delivered",
                                  chan_count[channel] - page_head[channel],
                                  range_tag[chan_range[channel][page_head[channel]]],
                                  range_next_read[chan_range[channel][page_head[channel]]],
                                  range_reads_done[chan_range[channel][page_head[channel]]]));
      if (cmd_queue.size() > 0 || cmd_valid)
        fail(-1, $sformatf("%0d packets never accepted", cmd_queue.size() + int'(cmd_valid)));
      if (current_channel >= 0)
        fail(current_channel, $sformatf("page stopped at beat %0d", current_beat));
      for (int channel = 0; channel < CHANNELS; channel++)
        if (seq_busy[channel] || wait_count[channel] > 0)
          fail(channel, "sequencer still busy at the end of the run");
    end
    wait_cycles(400);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained traffic on all channels at the PHY's full rate
  task automatic run_workload();
    for (int channel = 0; channel < CHANNELS; channel++) configure_channel(channel);
    for (int round = 0; round < 3; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++) void'(start_range(channel));
      if (round < 2)
        for (int channel = 0; channel < CHANNELS; channel++) configure_channel(channel);
    end
    finish_traffic(60000.0);
    $display("FIGURE release_cycles %0d", release_cycles_max);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Each channel's second START waits as pending while the first page is
  // released under back-pressure, and is dropped once it has requested.
  task automatic run_backpressure_random();
    llr_ready_mode    = READY_RANDOM;
    llr_ready_percent = 55;
    req_ready_mode    = READY_RANDOM;
    req_ready_percent = 40;
    cmd_gap_percent   = 30;
    gap_percent       = 3;
    for (int channel = 0; channel < CHANNELS; channel++) configure_channel(channel);
    for (int channel = 0; channel < CHANNELS; channel++) void'(start_range(channel));
    for (int channel = 0; channel < CHANNELS; channel++) configure_channel(channel);
    for (int channel = 0; channel < CHANNELS; channel++) void'(start_range(channel));
    cut_latest_ranges('1);
    finish_traffic(60000.0);
  endtask

  // Waits until every channel's range of the given round has had all its
  // reads, and its page has had time to reach the output buffer
  task automatic wait_round_read(int round);
    bit done;
    done = 1'b0;
    while (!done && !finished) begin
      @(posedge core_clk);
      done = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (chan_count[channel] <= round || range_reads_done[chan_range[channel][round]] < READS) done = 1'b0;
    end
    wait_cycles(60);
  endtask

  // With every page ready, each grant after the first goes round-robin
  task automatic expect_round_robin();
    while (current_channel < 0 && !finished) @(posedge core_clk);
    for (int step = 1; step < CHANNELS; step++) grant_order.push_back((current_channel + step) % CHANNELS);
  endtask

  // Two ranges on every channel with req_ready toggling. In the first round
  // each of the eight pages is stalled once mid-page, with llr_tready low for
  // longer than the port's round trip. In the second, llr_tready toggles
  // every cycle for three pages and is then held high. Each round waits for
  // all eight pages, so seven partitions wait for the grant.
  task automatic run_llr_backpressure();
    logic [CHANNELS-1:0] stalled;
    int                  channel;
    int                  pages_before;
    req_ready_mode = READY_TOGGLE;
    llr_ready_mode = READY_LOW;
    for (int index = 0; index < CHANNELS; index++) latency_fixed[index] = 8;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < CHANNELS; index++) configure_channel(index);
      for (int index = 0; index < CHANNELS; index++) void'(start_range(index));
    end

    // A stall in every partition's page
    wait_round_read(0);
    llr_ready_mode = READY_ALWAYS;
    expect_round_robin();
    stalled = '0;
    for (int step = 0; step < CHANNELS && !finished; step++) begin
      while (current_channel < 0 && !finished) @(posedge core_clk);
      channel = current_channel;
      wait_page_beat(channel, 40 + 24 * step);
      stalled[channel] = 1'b1;
      llr_ready_mode = READY_LOW;
      wait_cycles(20 + 3 * step);
      llr_ready_mode = READY_ALWAYS;
      while (current_channel == channel && !finished) @(posedge core_clk);
    end
    llr_ready_mode = READY_LOW;
    if (stalled != '1)
      fail(-1, $sformatf("stalls were placed in the pages of channels %08b only", stalled));

    // Toggling, then held high
    wait_round_read(1);
    pages_before   = pages_checked;
    llr_ready_mode = READY_TOGGLE;
    expect_round_robin();
    while (pages_checked < pages_before + 3 && !finished) @(posedge core_clk);
    llr_ready_mode = READY_ALWAYS;
    finish_traffic(20000.0);
    if (grant_order.size() > 0)
      fail(-1, $sformatf("%0d expected grants never seen", grant_order.size()));
    if (full_rate_pages < 4)
      fail(-1, $sformatf("only %0d pages left with llr_tready high throughout", full_rate_pages));
  endtask

  // One erasure page on each channel of the mask, the opening channel's
  // alone first. The others are surely ready before the port opens, so every
  // later grant goes round-robin from the opening channel.
  task automatic erasure_round(int opening, logic [CHANNELS-1:0] mask);
    int channel;
    llr_ready_mode = READY_LOW;
    hold_channel_resets(mask);
    void'(start_range(opening, ERASURE));
    wait_commands_sent();
    wait_cycles(60);
    grant_order.push_back(opening);
    for (int step = 1; step < CHANNELS; step++) begin
      channel = (opening + step) % CHANNELS;
      if (mask[channel]) begin
        void'(start_range(channel, ERASURE));
        grant_order.push_back(channel);
      end
    end
    wait_commands_sent();
    wait_cycles(60);
    release_channel_resets(mask);
    llr_ready_mode = READY_ALWAYS;
    while ((grant_order.size() > 0 || current_channel >= 0 || llr_tvalid) && !finished) @(posedge core_clk);
  endtask

  // The rounds step the grant by every distance from 1 to 8 channels:
  // opening gaps 7, 5 and 8, and gaps 3, 1, 2, 4, 1 and 6 inside the rounds.
  task automatic run_page_order();
    erasure_round(0, 8'b0101_1001);
    erasure_round(5, 8'b0010_0110);
    erasure_round(7, 8'b1010_0000);
    erasure_round(5, 8'b0010_0000);
    if (grant_order.size() > 0)
      fail(-1, $sformatf("%0d expected grants never seen", grant_order.size()));
    finish_traffic(20000.0);
  endtask

  // A lone erasure page of every partition, each the only page in the block,
  // the next one some hundreds of cycles after the previous page's last
  // beat. With no page open and none ahead, the grant follows the
  // partition's valid by three edges, so every page leaves as many cycles
  // after its START as the first did, one more through a stage. A grant
  // left on a partition with no page would hold back the next one.
  task automatic run_llr_lone_page();
    int  order [9] = '{0, 5, 2, 7, 4, 1, 6, 3, 0};
    int  channel;
    int  latency;
    int  expected;
    int  quiet;
    bit  started;
    longint start_cycle;
    hold_channel_resets('1);
    expected = -1;
    foreach (order[step]) begin
      channel = order[step];
      void'(start_range(channel, ERASURE));
      wait_commands_sent();
      start_cycle = command_cycle;
      wait_page_start(channel, PAGE_WAIT_LIMIT, started);
      if (!started) break;
      latency = int'(page_first_cycle - start_cycle) - int'(STAGED_CHANNELS[channel]);
      $display("note: ch%0d lone page, first beat %0d cycles after its START", channel,
               int'(page_first_cycle - start_cycle));
      if (expected < 0)
        expected = latency;
      else if (latency != expected)
        fail(channel, $sformatf("lone page's first beat %0d cycles after its START, expected %0d",
                                int'(page_first_cycle - start_cycle), expected + int'(STAGED_CHANNELS[channel])));
      wait_page_done(channel, pages_done[channel] + 1);

      // Nothing on the stream until the next START
      quiet = random_range(200, 400);
      repeat (quiet) begin
        @(posedge core_clk);
        if (llr_tvalid) begin
          fail(int'(llr_tid), "beat on the LLR port with no page outstanding");
          break;
        end
      end
    end
    release_channel_resets('1);
    finish_traffic(20000.0);
  endtask

  // Two erasure pages for every ordered pair of channels. Both STARTs are
  // answered while llr_tready is low, so the second page is in time, and
  // llr_tready is then held high from before the first page's first beat.
  task automatic run_llr_page_gap();
    int expected;
    int pairs;
    bit started;
    hold_channel_resets('1);
    pairs = 0;
    for (int first = 0; first < CHANNELS && !finished; first++)
      for (int second = 0; second < CHANNELS && !finished; second++) begin
        if (second == first) continue;
        llr_ready_mode = READY_LOW;
        void'(start_range(first, ERASURE));
        wait_commands_sent();
        wait_cycles(40);
        void'(start_range(second, ERASURE));
        wait_commands_sent();
        wait_cycles(40);
        grant_order.push_back(first);
        grant_order.push_back(second);
        llr_ready_mode = READY_ALWAYS;
        wait_page_start(second, 2 * WORDS + PAGE_WAIT_LIMIT, started);
        if (!started) break;
        expected = STAGED_CHANNELS[second] ? 2 : 1;
        if (page_gap != expected)
          fail(second, $sformatf("page followed ch%0d's page after %0d cycles with llr_tvalid low, expected %0d",
                                 first, page_gap, expected));
        wait_page_done(second, pages_done[second] + 1);
        pairs++;
      end
    release_channel_resets('1);
    if (pairs != CHANNELS * (CHANNELS - 1))
      fail(-1, $sformatf("page gaps checked for %0d of %0d channel pairs", pairs, CHANNELS * (CHANNELS - 1)));
    finish_traffic(20000.0);
  endtask

  task automatic run_config_ordering();
    for (int channel = 0; channel < CHANNELS; channel++) configure_channel(channel);

    // Reserved opcodes, channels and indices, all dropped
    send({4'd0,  4'd2,  8'd0,   48'h1234_5678_9abc});
    send({4'd3,  4'd2,  8'd8,   48'hffff_ffff_ffff});
    send({4'd9,  4'd2,  8'd200, 48'h0});
    send({4'd10, 4'd2,  8'd8,   48'h0000_5555_5555});
    send({4'd15, 4'd15, 8'd7,   48'h0000_0000_ffff});
    send({4'd2,  4'd9,  8'd8,   48'h0000_0000_0000});
    send({4'd2,  4'd14, 8'd0,   48'hffff_ffff_ffff});
    send({4'd1,  4'd10, 8'd77,  48'h0});
    send({4'd1,  4'd15, 8'd78,  48'h0});
    send({4'd2,  4'd2,  8'd9,   48'h0000_0000_0000});
    send({4'd2,  4'd2,  8'd24,  48'h0000_0000_0000});
    send({4'd2,  4'd2,  8'd135, 48'h0000_0000_ffff});
    send({4'd2,  4'd2,  8'd16,  48'h0000_0000_0000});
    send({4'd2,  4'd2,  8'd255, 48'hffff_ffff_ffff});
    send({4'd2,  4'd15, 8'd12,  48'hffff_ffff_ffff});

    // CONFIG between a busy partition's pending START and the next one
    void'(start_range(2));
    void'(start_range(2));
    configure_channel(2);

    // Broadcast CONFIG in the same position
    void'(start_range(5));
    void'(start_range(5));
    send_config(15, 7, random48());
    send_config(15, 8, random48());
    send_config(15, 4, random48());

    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel != 2 && channel != 5) void'(start_range(channel));

    // CONFIG during a range: the active range keeps its snapshot
    wait_read_beat(7, 4, 100);
    send_config(7, 5, random48());
    send_config(7, 6, random48());
    send_config(7, 8, random48());
    send_config(15, 9, random48());
    void'(start_range(7));

    // The next ranges, stalled until the first ones release
    void'(start_range(2));
    void'(start_range(5));
    cut_latest_ranges(8'b0010_0100);
    finish_traffic(60000.0);
  endtask

  task automatic run_back_to_back();
    int behind;
    bit stalled;
    int first;
    int channel;
    int pages_before;
    pages_before = pages_done[5];
    for (int index = 0; index < CHANNELS; index++) configure_channel(index);
    for (int index = 0; index < 4; index++) void'(start_range(index));
    wait_commands_sent();

    // Consecutive packets to channel 5, the third START waits
    send_config(5, 7, random48());
    void'(start_range(5));
    send_config(5, 8, random48());
    send_config(5, 0, random48());
    void'(start_range(5));
    void'(start_range(5));

    // Other channels may pass the waiting START
    send_config(6, 8, random48());
    void'(start_range(6));
    void'(start_range(7));
    wait_commands_sent();

    // Channel 5 packets behind the waiting START until the port stalls
    fill_behind_start(5, behind, stalled);
    if (stalled) wait_stall_end(5, pages_before, behind);
    cut_latest_ranges(8'b0010_0000);
    finish_traffic(60000.0);

    // Every partition's skid full behind a waiting START. Erasure pages keep
    // the ranges short, and the LLR port is held low between the checks, so
    // each stall ends only when its own page has been sent.
    llr_ready_mode = READY_LOW;
    hold_channel_resets('1);
    for (int round = 0; round < 3; round++)
      for (int index = 0; index < CHANNELS; index++) void'(start_range(index, ERASURE));
    for (int index = 0; index < CHANNELS; index++) send_config(index, 0, random48());
    wait_commands_sent();
    while (!llr_tvalid && !finished) @(posedge core_clk);
    first = int'(llr_tid);
    for (int step = 0; step < CHANNELS; step++) begin
      channel = (first + step) % CHANNELS;
      fill_behind_start(channel, behind, stalled);
      llr_ready_mode = READY_ALWAYS;
      if (stalled) wait_stall_end(channel, pages_done[channel], behind);
      while (cmd_valid && !finished) @(posedge core_clk);
      llr_ready_mode = READY_LOW;
    end
    release_channel_resets('1);
    llr_ready_mode = READY_ALWAYS;
    wait_cycles(40);
    core_reset(20);
    finish_traffic(20000.0);
  endtask

  task automatic run_core_reset();
    latency_fixed[3] = 40;
    latency_fixed[4] = 8;
    for (int channel = 0; channel < CHANNELS; channel++) configure_channel(channel);
    for (int channel = 0; channel < CHANNELS; channel++) void'(start_range(channel));

    // Between a request and its first beat: the read is cancelled
    wait_fresh_request(3);
    fork
      core_reset(20);
      begin
        wait (core_rst_n == 1'b0);
        wait_cycles(4);
        restart_all();
      end
    join

    // First beat arrives during the reset and the read runs to its end
    wait_fresh_request(4);
    fork
      core_reset(60);
      begin
        wait (core_rst_n == 1'b0);
        wait_cycles(4);
        restart_tables();
        void'(start_range(0));
        void'(start_range(0));
      end
    join
    wait_ns(2500.0);
    for (int channel = 1; channel < CHANNELS; channel++) void'(start_range(channel));

    // Mid-traffic, during a release, with reads still arriving
    wait_page_beat(0, 100);
    fork
      core_reset(20);
      begin
        wait (core_rst_n == 1'b0);
        wait_cycles(4);
        restart_all();
      end
    join
    finish_traffic(60000.0);

    // The shortest reset with every channel paused one beat past a turn of
    // its FIFO pointers, and channel 0's START waiting behind a single
    // CONFIG, so its range reads from the first cycles after the reset. A
    // beat left in the FIFO would then count as read 0's first beat.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      latency_fixed[channel] = 8;
      pause_beat[channel]    = BEATS_PER_READ + 17;
      void'(start_range(channel));
    end
    for (int channel = 0; channel < CHANNELS; channel++) wait_read_beat(channel, 1, 17);
    wait_cycles(20);

    // The reset falls one core period before a ch_clk0 edge, so that
    // channel 0's PHY side sees it as late as the crossing allows.
    @(posedge ch_clk[0]);
    wait_ns(channel_period[0] - core_period + 0.050);
    fork
      shortest_core_reset();
      begin
        wait (core_rst_n == 1'b0);
        wait_cycles(4);
        send_config(15, 8, 48'h0000_7654_3210);
        for (int channel = 0; channel < CHANNELS; channel++) void'(start_range(channel));
      end
    join
    for (int channel = 0; channel < CHANNELS; channel++) pause_beat[channel] = -1;
    finish_traffic(60000.0);

    // A beat held in the stage of link 6, then of link 1, when the reset
    // falls with llr_tready low. Channels 0 and 7 are held in reset, so a
    // START taken in the first cycle after the core reset gets its erasure
    // page at once, through the stage that held the beat.
    hold_channel_resets(8'b1000_0011);
    void'(start_range(6, NORMAL));
    held_beat_core_reset(6, 100, 7);
    void'(start_range(1, ERASURE));
    held_beat_core_reset(1, 60, 0);
    release_channel_resets(8'b1000_0011);
    finish_traffic(20000.0);
  endtask

  // llr_tready falls while the page is on the port. The head is then full
  // and not taken, so the ready copies fall one cycle later, and the stage
  // keeps the beat that its partition transferred at that edge.
  task automatic held_beat_core_reset(int channel, int beat, int next_channel);
    bit started;
    int rise_cycle;
    wait_page_beat(channel, beat);
    llr_ready_mode = READY_LOW;
    wait_cycles(4);
    fork
      core_reset(20);
      begin
        wait (core_rst_n == 1'b0);
        wait_cycles(4);
        void'(start_range(next_channel, ERASURE));
        wait (core_rst_n == 1'b1);
        llr_ready_mode = READY_ALWAYS;
      end
    join
    rise_cycle = int'(cycle);
    wait_page_start(next_channel, PAGE_WAIT_LIMIT, started);
    if (started)
      $display("note: ch%0d page after the core reset, first beat %0d cycles after core_rst_n rose",
               next_channel, int'(cycle) - rise_cycle);
    wait_page_done(next_channel, pages_done[next_channel] + 1);
  endtask

  // The first packet is presented while the reset is still low, so it is
  // taken in the first cycle that cmd_ready allows.
  function automatic void restart_tables();
    send_config(15, 7, random48());
    send_config(15, 8, random48());
    for (int index = 0; index < READS; index++) send_config(15, index, random48());
  endfunction

  function automatic void restart_all();
    restart_tables();
    for (int channel = 0; channel < CHANNELS; channel++) void'(start_range(channel));
  endfunction

  task automatic run_channel_reset();
    int     victim;
    int     pages_before;
    longint deadline;
    for (int channel = 0; channel < CHANNELS; channel++) configure_channel(channel);
    void'(start_range(1, NORMAL));
    wait_ns(2500.0);

    // Requests queue in the top while req_ready is low
    req_ready_mode = READY_LOW;
    void'(start_range(0, ERASURE));
    void'(start_range(3, ERASURE));
    void'(start_range(3, ERASURE));
    for (int channel = 4; channel < CHANNELS; channel++) void'(start_range(channel));

    fork
      // A request queued in the top when its channel's reset pulses
      begin
        wait_commands_sent();
        wait_cycles(80);
        victim = int'(req_data[63:61]) == 4 ? 5 : 4;
        expect_outcome(victim, next_tag[victim] - 1, ERASURE);
        channel_reset(victim, 30.0);
        wait_cycles(30);
        req_ready_mode = READY_ALWAYS;
        wait_ns(RESET_SLACK);
        void'(start_range(victim, NORMAL));
      end

      // Mid-read, then a START in the first cycle after
      begin
        wait_read_beat(0, 3, 500);
        channel_reset(0, 40.0);
        void'(start_range(0));
      end

      // A pending START becomes active while the reset is held
      begin
        wait_read_beat(3, 1, 300);
        channel_reset(3, 1200.0);
        wait_ns(RESET_SLACK);
        void'(start_range(3, NORMAL));
      end

      // A START during a held channel reset, other channels keep running
      begin
        wait_ns(1000.0);
        fork
          channel_reset(2, 600.0);
        join_none
        wait_ns(100.0);
        void'(start_range(2, ERASURE));
        wait_ns(500.0 + 2.0 * RESET_SLACK);
        void'(start_range(2, NORMAL));
      end

      // A range in release completes with its own data
      begin
        wait_page_beat(1, 60);
        channel_reset(1, 40.0);
      end
    join
    finish_traffic(60000.0);

    // Channel 6 reset in its release while llr_tready is low and the stage
    // of link 6 holds a beat. The page completes with its own data, and a
    // START taken during the reset gets an erasure page after it.
    void'(start_range(6, NORMAL));
    wait_page_beat(6, 120);
    pages_before = pages_done[6];
    llr_ready_mode = READY_LOW;
    wait_cycles(4);
    fork
      channel_reset(6, 60.0);
      begin
        wait_ns(RESET_SLACK);
        void'(start_range(6, ERASURE));
      end
    join
    wait_cycles(8);
    llr_ready_mode = READY_ALWAYS;
    deadline = cycle + WORDS;
    while (pages_done[6] == pages_before && cycle < deadline && !finished) @(posedge core_clk);
    if (pages_done[6] == pages_before)
      fail(6, $sformatf("page in release stopped at beat %0d after the channel reset", current_beat));
    wait_ns(RESET_SLACK);
    void'(start_range(6, NORMAL));
    finish_traffic(60000.0);
  endtask

  task automatic run_stray_data();
    // Stray beats while idle, then a core reset alone
    stray_beats[2] = 1;
    stray_beats[6] = 3;
    wait_ns(300.0);
    fork
      core_reset(40);
      begin
        wait (core_rst_n == 1'b0);
        wait_cycles(20);
        stray_beats[3] = 2;
      end
    join
    wait_cycles(20);
    for (int channel = 0; channel < CHANNELS; channel++) configure_channel(channel);

    // Stray beats while idle flag the next page only
    stray_beats[0] = 3;
    wait_ns(100.0);
    void'(start_range(0));
    void'(start_range(0));
    for (int channel = 1; channel < CHANNELS; channel++) void'(start_range(channel));

    fork
      // A stray beat right after the last beat of a read, before the next
      // request, on a different read of each channel
      for (int channel = 0; channel < CHANNELS; channel++)
        fork
          automatic int target = channel;
          begin
            wait_read_beat(target, (target + 1) % (READS - 1), BEATS_PER_READ - 1);
            stray_beats[target] = 1;
          end
        join_none

      // Stray beats during a release flag the following page
      begin
        wait_page_beat(1, 10);
        stray_beats[1] = 2;
        wait_ns(50.0);
        void'(start_range(1));
      end

      // Stray beats while idle after a completed range
      for (int channel = 2; channel < CHANNELS; channel++) begin
        while (pages_done[channel] == 0 && !finished) @(posedge core_clk);
        wait_ns(20.0);
        stray_beats[channel] = 2;
        wait_ns(50.0);
        void'(start_range(channel));
      end
    join
    finish_traffic(60000.0);
  endtask

  // Read 0 of channel 4 waits unaccepted while a beat arrives, first on
  // req_data and then in the top behind channel 3's request. The beat is a
  // stray and must not open read 0's frame, so read 1 still waits for read
  // 0's last beat through a pause of the PHY.
  task automatic run_read_stray_waiting();
    int rid;
    restart_chained_run();
    latency_fixed[3] = 8;
    latency_fixed[4] = 8;

    // Held on req_data
    req_ready_mode = READY_LOW;
    configure_channel(4);
    next_tag[4] = 8'hd4;
    void'(start_range(4, NORMAL));
    wait_commands_sent();
    rid = latest_range(4);
    wait_offer(4, 0);
    wait_cycles(20);
    send_stray(4, 1);
    wait_cycles(10);
    req_ready_mode = READY_ALWAYS;
    pause_before_last_beat(4, 0);
    expect_page(rid, 1'b1);
    finish_traffic(20000.0);

    // Held in the top behind channel 3's request on req_data
    req_ready_mode = READY_LOW;
    configure_channel(3);
    configure_channel(4);
    void'(start_range(3, NORMAL));
    wait_offer(3, 0);
    void'(start_range(4, NORMAL));
    wait_commands_sent();
    rid = latest_range(4);
    wait_cycles(20);
    if (!(offer_valid && int'(offer_data[63:61]) == 3))
      fail(3, "read 0 no longer offered while req_ready was low");
    send_stray(4, 1);
    wait_cycles(10);
    req_ready_mode = READY_ALWAYS;
    pause_before_last_beat(4, 0);
    expect_page(rid, 1'b1);
    finish_traffic(20000.0);
  endtask

  // Read 2's request of channel 4 is on req_data, unaccepted, when the core
  // reset withdraws it. Beats well inside the reset are dropped without a
  // flag, one after the reset is a stray, and neither may frame the next
  // range's read 0.
  task automatic run_read_withdrawn_reset();
    int rid;
    int pages_before;
    restart_chained_run();
    latency_fixed[4] = 8;
    for (int late_stray = 0; late_stray < 2 && !finished; late_stray++) begin
      configure_channel(4);
      void'(start_range(4));
      wait_read_beat(4, 1, BEATS_PER_READ - 64);
      req_ready_mode = READY_LOW;
      wait_offer(4, 2);
      wait_cycles(10);
      fork
        core_reset(30);
        if (!late_stray) begin
          wait (core_rst_n == 1'b0);
          wait_cycles(18);
          send_stray(4, 3);
          if (core_rst_n)
            fail(4, "beats meant for inside the core reset arrived after it");
        end
      join
      req_ready_mode = READY_ALWAYS;
      if (late_stray) begin
        wait_cycles(40);
        send_stray(4, 1);
      end

      // The next range
      wait_cycles(40);
      pages_before = pages_started[4];
      configure_channel(4);
      void'(start_range(4, NORMAL));
      wait_commands_sent();
      rid = latest_range(4);
      expect_page(rid, late_stray != 0);
      finish_traffic(20000.0);
      if (pages_started[4] != pages_before + 1)
        fail(4, $sformatf("%0d pages after the withdrawn request, expected one", pages_started[4] - pages_before));
    end
  endtask

  // Read 0 of channel 5 is accepted half a cycle before the core reset
  // falls, and the sequencer cancels it. A stray after the reset must find
  // no frame armed.
  task automatic run_read_cancelled_stray();
    int rid;
    int accepted;
    int pages_before;
    restart_chained_run();

    // The sequencer holds the read until the reset cancels it
    latency_fixed[5] = CANCELLED_LATENCY;
    accepted = requests_seen[5];
    void'(start_range(5));
    wait_offer(5, 0);
    while (requests_seen[5] == accepted && !finished) @(posedge core_clk);
    wait_ns(core_period / 2.0);
    core_reset_now(30);
    latency_fixed[5] = 8;

    wait_cycles(40);
    send_stray(5, 1);
    wait_cycles(40);
    pages_before = pages_started[5];
    configure_channel(5);
    void'(start_range(5, NORMAL));
    wait_commands_sent();
    rid = latest_range(5);
    expect_page(rid, 1'b1);
    finish_traffic(20000.0);
    if (pages_started[5] != pages_before + 1)
      fail(5, $sformatf("%0d pages after the cancelled read, expected one", pages_started[5] - pages_before));
  endtask

  // Channel 7's read 0 waits on req_data through a channel reset, and the
  // controller takes and discards it at the last, second or third core edge
  // before ch_rst_n7 rises. From the last edge the acceptance reaches the
  // PHY side after that side has left its reset, so only the discard keeps
  // it from arming a frame. A stray beat after the crossing window must then
  // flag the next range's page instead of opening a frame.
  task automatic run_read_discarded_stray();
    int      rid;
    int      pages_before;
    int      dropped_before;
    longint  deadline;
    realtime rise;
    restart_chained_run();
    latency_fixed[7] = 8;
    for (int lead = 1; lead <= DISCARD_LEADS && !finished; lead++) begin
      // Read 0 held on req_data
      pages_before = pages_started[7];
      req_ready_mode    = READY_LOW;
      hold_reset_offers = 1'b1;
      void'(start_range(7, ERASURE));
      wait_commands_sent();
      wait_offer(7, 0);

      // Taken in the reset's last cycles
      hold_channel_resets(8'h80);
      wait_cycles(DISCARD_HOLD);
      if (!(offer_valid && int'(offer_data[63:61]) == 7))
        fail(7, "read 0 no longer offered during the channel reset");
      dropped_before = requests_dropped;
      req_ready_mode = READY_ALWAYS;
      rise = $realtime + (real'(lead) + real'(random_range(100, 900)) / 1000.0) * core_period;
      wait_ns(rise - $realtime);
      release_channel_resets(8'h80);
      hold_reset_offers = 1'b0;
      if (requests_dropped != dropped_before + 1)
        fail(7, $sformatf("read 0 not taken during the reset, %0d edges before ch_rst_n7 rose", lead));

      // The stray beat follows the erasure page, so its flag is due on the
      // next range's page alone
      deadline = cycle + RANGE_WAIT_LIMIT;
      while (pages_done[7] == pages_before && cycle < deadline && !finished) @(posedge core_clk);
      wait_cycles(20);
      send_stray(7, 1);
      wait_cycles(20);

      // The next range
      configure_channel(7);
      void'(start_range(7, NORMAL));
      wait_commands_sent();
      rid = latest_range(7);
      expect_page(rid, 1'b1);
      finish_traffic(20000.0);
      if (pages_started[7] != pages_before + 2)
        fail(7, $sformatf("%0d pages after the discarded read 0, expected its erasure page and one more",
                          pages_started[7] - pages_before));
    end
  endtask

  // Channel 0's read 0 is accepted three cycles before core_rst_n falls, and
  // its first beat arrives about 40 ns into the reset, long after the PHY
  // side sees it. The sequencer delivers the read in full, and the PHY side
  // must discard all 1,024 beats, those after the reset too, so the next
  // range's page is normal and its error flag clear.
  task automatic run_read_started_reset();
    int      rid;
    int      accepted;
    int      pages_before;
    realtime first_beat;
    restart_chained_run();
    pages_before = pages_started[0];

    // Read 0 accepted ahead of the reset
    latency_fixed[0] = STARTED_LATENCY;
    accepted = requests_seen[0];
    void'(start_range(0));
    wait_offer(0, 0);
    while (requests_seen[0] == accepted && !finished) @(posedge core_clk);
    wait_cycles(3);

    // First beat inside the reset
    fork
      core_reset_now(STARTED_HOLD);
      begin
        wait (core_rst_n == 1'b0);
        while (!(seq_busy[0] && seq_beat[0] > 0) && !core_rst_n && !finished) @(posedge core_clk);
        first_beat = $realtime;
        if (core_rst_n || first_beat < core_fall_time + RESET_SLACK)
          fail(0, $sformatf("first beat of read 0 at %0.3f ns, not inside the core reset from %0.3f ns",
                            first_beat, core_fall_time));
      end
    join
    $display("note: ch0 read 0 first beat near %0.3f ns, core_rst_n low from %0.3f to %0.3f ns", first_beat,
             core_fall_time, core_rise_time);
    latency_fixed[0] = 8;

    // Rest of the read after the reset
    while (seq_busy[0] && !finished) @(posedge core_clk);
    wait_cycles(20);

    // The next range
    configure_channel(0);
    void'(start_range(0, NORMAL));
    wait_commands_sent();
    rid = latest_range(0);
    expect_page(rid, 1'b0);
    finish_traffic(20000.0);
    if (pages_started[0] != pages_before + 1)
      fail(0, $sformatf("%0d pages after the read started in the reset, expected one",
                        pages_started[0] - pages_before));
  endtask

  task automatic run_reset_phase();
    int      choice;
    int      channel;
    realtime length;
    for (int index = 0; index < CHANNELS; index++) configure_channel(index);
    for (int index = 0; index < CHANNELS; index++) void'(start_range(index));
    for (int event_index = 0; event_index < 4; event_index++) begin
      wait_ns(real'(random_range(1000, 2500)) + real'(random_range(0, 999)) / 1000.0);
      choice  = random_range(0, 3);
      channel = random_range(0, CHANNELS - 1);
      length  = real'(random_range(15, 400)) + real'(random_range(0, 999)) / 1000.0;
      $display("note: %10.3f ns  %s", $realtime,
               choice == 0 ? "core reset" : choice == 3 ? $sformatf("core and ch%0d reset", channel)
                                                        : $sformatf("ch%0d reset", channel));
      if (choice == 0) begin
        fork
          core_reset(random_range(16, 40));
          begin
            wait (core_rst_n == 1'b0);
            wait_cycles(4);
            restart_all();
          end
        join
      end else if (choice == 3) begin
        fork
          core_reset(random_range(16, 40));
          begin
            wait_ns(real'(random_range(0, 10)));
            channel_reset(channel, length);
          end
          begin
            wait (core_rst_n == 1'b0);
            wait_cycles(4);
            restart_all();
          end
        join
      end else begin
        channel_reset(channel, length);
        void'(start_range(channel));
      end
    end
    finish_traffic(60000.0);
  endtask

  // Scan mode with scan_en low: every clock is scan_clk and both resets
  // bypass their synchronizers, so the ports close at the first edge that
  // samples a reset low.
  task automatic run_scan_bypass();
    for (int channel = 0; channel < CHANNELS; channel++) latency_fixed[channel] = 40;
    for (int channel = 0; channel < CHANNELS; channel++) configure_channel(channel);
    for (int channel = 0; channel < CHANNELS; channel++) void'(start_range(channel));

    // Core reset between the first requests and their first beats
    wait_commands_sent();
    for (int channel = 0; channel < CHANNELS; channel++)
      while (requests_seen[channel] == 0 && !finished) @(posedge core_clk);
    fork
      core_reset(20);
      begin
        wait (core_rst_n == 1'b0);
        wait_cycles(4);
        restart_all();
      end
    join
    for (int channel = 0; channel < CHANNELS; channel++) latency_fixed[channel] = 8;

    // Channel reset in mid-read, and a START while it is held
    wait_read_beat(6, 2, 300);
    wait_ns(SCAN_PERIOD / 4.0);
    fork
      channel_reset(6, 30.0 * SCAN_PERIOD);
    join_none
    wait_ns(10.0 * SCAN_PERIOD);
    void'(start_range(6, ERASURE));
    finish_traffic(200000.0);
  endtask

  function automatic bit load_vectors();
    int handle;
    string names [3];
    names[0] = "tests/cases/vec_tables.hex";
    names[1] = "tests/cases/vec_reads.hex";
    names[2] = "tests/cases/vec_llr.hex";
    foreach (names[index]) begin
      handle = $fopen(names[index], "r");
      if (handle == 0) begin
        fail(-1, $sformatf("vector file %s is missing", names[index]));
        return 1'b0;
      end
      $fclose(handle);
    end
    $readmemh(names[0], vector_tables);
    $readmemh(names[1], vector_reads);
    $readmemh(names[2], vector_llr);
    return 1'b1;
  endfunction

  task automatic run_vectors();
    if (!load_vectors()) return;
    vector_mode = 1'b1;
    for (int range = 0; range < VECTOR_RANGES; range++) begin
      for (int index = 0; index < READS; index++)
        send_config(range, index, vector_tables[range][48 * index +: 48]);
      send_config(range, 7, {32'h0, vector_tables[range][351:336]});
      send_config(range, 8, {16'h0, vector_tables[range][383:352]});
      next_tag[range] = range;
      void'(start_range(range));
    end
    finish_traffic(40000.0);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    int      seed;
    string   then_name;
    realtime watchdog;

    // Model and sequencer state
    for (int channel = 0; channel < CHANNELS; channel++) begin
      rx_data[channel] = '0;
      for (int read = 0; read < READS; read++) staged_offset[channel][read] = '0;
      staged_remap[channel]       = '0;
      staged_llr[channel]         = '0;
      chan_count[channel]         = 0;
      page_head[channel]          = 0;
      req_cursor[channel]         = 0;
      next_tag[channel]           = 32 * channel + 1;
      stray_state[channel]        = STRAY_NONE;
      stray_time[channel]         = 0.0;
      channel_window_end[channel] = 0.0;
      pages_started[channel]      = 0;
      pages_done[channel]         = 0;
      requests_seen[channel]      = 0;
      seq_busy[channel]           = 1'b0;
      seq_owned[channel]          = 1'b0;
      seq_rid[channel]            = -1;
      seq_tag[channel]            = '0;
      seq_read[channel]           = 0;
      seq_beat[channel]           = 0;
      wait_count[channel]         = 0;
      stray_beats[channel]        = 0;
      pause_beat[channel]         = -1;
      latency_fixed[channel]      = -1;
      for (int tag = 0; tag < 256; tag++) tag_must[channel][tag] = ANY;
      for (int index = 0; index < MAX_WAITING; index++) begin
        wait_tag[channel][index]   = '0;
        wait_read[channel][index]  = 0;
        wait_rid[channel][index]   = -1;
        wait_owned[channel][index] = 1'b0;
        wait_delay[channel][index] = 0;
      end
    end
    cmd_held = '0;
    req_held = '0;
    llr_held = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    for (int index = 0; index < test_name.len(); index++) seed = seed * 31 + int'(test_name[index]);
    void'($value$plusargs("seed=%d", seed));
    random_state = mix32(32'(seed)) | 32'h1;
    data_seed    = mix32(32'(seed) ^ 32'h9e3779b9);
    watchdog = test_name == "scan_bypass" ? 250000.0 : 100000.0;

    fork
      begin
        #(watchdog);
        fail(-1, $sformatf("watchdog expired after %0.0f ns", watchdog));
        end_run();
      end
    join_none

    // Power-up reset of every domain, at least 16 cycles of scan_clk in
    // scan mode
    if (test_name == "scan_bypass") begin
      scan_mode    = 1'b1;
      reset_stages = 0;
      wait_ns(20.0 * SCAN_PERIOD);
    end else begin
      wait_ns(40.0);
    end
    ch_rst_n = '1;
    #(safe_core_time($realtime + 5.0) - $realtime);
    core_rst_n = 1'b1;
    core_rise_time = $realtime;
    wait_cycles(8);

    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) run_test(then_name);
    end_run();
  end

  task automatic run_test(string name);
    tests_started++;
    case (name)
      "workload":             run_workload();
      "backpressure_random":  run_backpressure_random();
      "llr_backpressure":     run_llr_backpressure();
      "config_ordering":      run_config_ordering();
      "back_to_back":         run_back_to_back();
      "page_order":           run_page_order();
      "llr_lone_page":        run_llr_lone_page();
      "llr_page_gap":         run_llr_page_gap();
      "core_reset":           run_core_reset();
      "channel_reset":        run_channel_reset();
      "stray_data":           run_stray_data();
      "read_stray_waiting":   run_read_stray_waiting();
      "read_withdrawn_reset": run_read_withdrawn_reset();
      "read_cancelled_stray": run_read_cancelled_stray();
      "read_discarded_stray": run_read_discarded_stray();
      "read_started_reset":   run_read_started_reset();
      "reset_phase":          run_reset_phase();
      "vectors":              run_vectors();
      "scan_bypass":          run_scan_bypass();
      default:                fail(-1, $sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
