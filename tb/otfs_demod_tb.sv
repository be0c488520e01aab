`timescale 1ns/1ps

// Self-checking testbench of otfs_demod at its ports
module otfs_demod_tb;

  localparam int LIBRARY_SIZE = 32;
  localparam int BEATS = 512;
  localparam logic [31:0] ID_VALUE = 32'h07F5_0001;
  localparam logic [31:0] CONTROL_DEFAULT = 32'h0000_01C8;
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_FRAMES = 7'h02;
  localparam logic [6:0] ADDRESS_DROPS = 7'h03;
  localparam logic [6:0] ADDRESS_SIGNATURE = 7'h04;
  localparam real RESET_MINIMUM_NS = 250.0;
  localparam real SETTLE_NS = 2000.0;

  // library frames
  localparam int WORKLOAD_A = 0;
  localparam int WORKLOAD_B = 1;
  localparam int WORKLOAD_C = 2;
  localparam int SINGLE_PATH = 3;
  localparam int NO_PATHS = 4;
  localparam int TWO_PATHS = 5;
  localparam int THREE_PATHS = 6;
  localparam int FOUR_PATHS_HIGH_SNR = 7;
  localparam int DOPPLER_HIGH_DELAY = 8;
  localparam int DELAY_WRAP = 9;
  localparam int NEGATIVE_DOPPLER = 10;
  localparam int ZERO_NOISE = 11;
  localparam int CONFIG_ODD = 12;
  localparam int CONFIG_SHORT = 13;
  localparam int SATURATING = 14;
  localparam int RACE_ONE = 17;
  localparam int RACE_TWO = 18;

  // clocks
  real core_period_ns = 9.09;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off the core grid so that the two never keep a fixed phase.
  initial begin
    #3.7;
    forever #25 ring_clk = ~ring_clk;
  end

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ports
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  wire [7:0] scan_out;

  logic [31:0] sample_data = '0;
  logic [7:0] sample_user = '0;
  logic sample_last = 1'b0;
  logic sample_valid = 1'b0;
  wire sample_ready;

  logic [63:0] list_data = '0;
  logic list_valid = 1'b0;
  wire list_ready;

  wire [15:0] llr_data;
  wire llr_valid;
  wire llr_last;
  logic llr_ready = 1'b0;

  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;

  otfs_demod dut (
    .core_clk             (core_clk),
    .ring_clk             (ring_clk),
    .core_rst_n           (core_rst_n),
    .ring_rst_n           (ring_rst_n),
    .scan_en              (1'b0),
    .scan_mode            (1'b0),
    .scan_in              (8'h00),
    .scan_out             (scan_out),
    .s_axis_sample_tdata  (sample_data),
    .s_axis_sample_tuser  (sample_user),
    .s_axis_sample_tlast  (sample_last),
    .s_axis_sample_tvalid (sample_valid),
    .s_axis_sample_tready (sample_ready),
    .path_list_data       (list_data),
    .path_list_valid      (list_valid),
    .path_list_ready      (list_ready),
    .m_axis_llr_tdata     (llr_data),
    .m_axis_llr_tvalid    (llr_valid),
    .m_axis_llr_tlast     (llr_last),
    .m_axis_llr_tready    (llr_ready),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid)
  );

  // expected-result library
  logic [31:0] library_samples [LIBRARY_SIZE * BEATS];
  logic [63:0] library_paths [LIBRARY_SIZE * 5];
  logic [15:0] library_llrs [LIBRARY_SIZE * BEATS];
  logic [31:0] library_signatures [LIBRARY_SIZE];
  logic [15:0] library_configs [LIBRARY_SIZE];
  int library_frames = 0;

  // failure and bookkeeping
  string test_name = "";
  longint watchdog_cycles = 400000;

  function automatic void fail(input string message);
    $display("traffic so far: %0d samples and %0d path-list words taken, %0d LLR frames begun, %0d sent, beat %0d",
             samples_taken, list_words_taken, frames_begun, frames_out, llr_beat);
    $display("BENCH FAIL: %s (time %0t, core cycle %0d)", message, $realtime, core_cycle);
    $error("%s", message);
  endfunction

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
  end

  // xorshift generators, one per stream so that one stream's draws never move another's
  logic [31:0] sample_random = 32'h1357_9BDF;
  logic [31:0] list_random = 32'h2468_ACE1;
  logic [31:0] ready_random = 32'h0F1E_2D3C;
  logic [31:0] sequence_random = 32'h5A5A_1234;

  function automatic int unsigned next_random(ref logic [31:0] state, input int unsigned limit);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state % limit;
  endfunction

  function automatic int unsigned draw(input int unsigned limit);
    return next_random(sequence_random, limit);
  endfunction

  function automatic logic [31:0] draw_word();
    return {16'(draw(65536)), 16'(draw(65536))};
  endfunction

  // Gap pattern of a stream: a per-cycle rate plus occasional long stalls.
  function automatic bit go(ref logic [31:0] state, ref int stall, input int rate, input bit stalls);
    if (rate >= 100) return 1'b1;
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    if (stalls && next_random(state, 1000) < 4) begin
      stall = 10 + next_random(state, 70);
      return 1'b0;
    end
    return next_random(state, 100) < rate;
  endfunction

  // sample source
  typedef struct packed {
    logic [31:0] data;
    logic [7:0] user;
    logic last;
  } sample_beat_t;

  sample_beat_t sample_queue [$];
  int sample_rate = 100;
  int sample_stall = 0;
  bit stalls = 1'b0;
  longint samples_taken = 0;

  always @(posedge core_clk) begin : sample_source
    logic offer;
    offer = sample_valid;
    if (sample_valid && sample_ready) begin
      if (sample_queue.size() != 0) void'(sample_queue.pop_front());
      samples_taken++;
      offer = 1'b0;
    end
    if (sample_queue.size() == 0) offer = 1'b0;
    else if (!offer) offer = go(sample_random, sample_stall, sample_rate, stalls);
    sample_valid <= offer;
    if (offer) begin
      sample_data <= sample_queue[0].data;
      sample_user <= sample_queue[0].user;
      sample_last <= sample_queue[0].last;
    end
  end

  // path-list source
  logic [63:0] list_queue [$];
  int list_rate = 100;
  int list_stall = 0;
  longint list_words_taken = 0;

  always @(posedge core_clk) begin : list_source
    logic offer;
    offer = list_valid;
    if (list_valid && list_ready) begin
      if (list_queue.size() != 0) void'(list_queue.pop_front());
      list_words_taken++;
      offer = 1'b0;
    end
    if (list_queue.size() == 0) offer = 1'b0;
    else if (!offer) offer = go(list_random, list_stall, list_rate, stalls);
    list_valid <= offer;
    if (offer) list_data <= list_queue[0];
  end

  // LLR sink
  int llr_ready_rate = 100;
  int ready_stall = 0;

  always @(posedge core_clk) llr_ready <= go(ready_random, ready_stall, llr_ready_rate, stalls);

  // ports of a domain in reset accept nothing
  core_ports_idle_in_reset: assert property (@(posedge core_clk) !core_rst_n |-> !sample_ready && !list_ready && !llr_valid)
    else fail("a core port offers a transfer during a core reset");

  ring_port_idle_in_reset: assert property (@(posedge ring_clk) !ring_rst_n |-> !ring_out_valid)
    else fail("ring_out_valid is high during a ring reset");

  ring_port_idle_in_reset_core_view: assert property (@(posedge core_clk) !ring_rst_n |-> !ring_out_valid)
    else fail("ring_out_valid is high during a ring reset");

  // LLR stream rules
  llr_held_until_taken: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      llr_valid && !llr_ready |=> llr_valid && $stable(llr_data) && $stable(llr_last))
    else fail("LLR beat changed or withdrawn before it was taken");

  llr_reserved_bits_zero: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      llr_valid |-> llr_data[15:13] == 3'b000 && llr_data[11:6] != 6'h20 && llr_data[5:0] != 6'h20)
    else fail($sformatf("LLR beat %h has reserved bits set or an LLR of -32", llr_data));

  // expected LLR frames
  typedef struct packed {
    logic [7:0] library_index;
    logic [7:0] number;
  } expected_frame_t;

  expected_frame_t expected_frames [$];
  expected_frame_t current_frame = '0;
  expected_frame_t sent_frames [$];
  int llr_beat = 0;
  int frames_out = 0;
  int frames_begun = 0;
  int frames_since_reset = 0;
  logic [7:0] last_number = '0;
  logic [31:0] last_signature = '0;
  longint tlast_cycles [$];

  always @(posedge core_clk) begin : llr_monitor
    logic [15:0] expected;
    if (!core_rst_n) begin
      llr_beat = 0;
      frames_since_reset = 0;
    end else if (llr_valid && llr_ready) begin
      if (llr_beat == 0) begin
        if (expected_frames.size() == 0) fail($sformatf("an LLR frame begins (beat %h) while none is expected", llr_data));
        else current_frame = expected_frames.pop_front();
        frames_begun++;
      end
      llr_first_beat_flag: assert (llr_data[12] == (llr_beat == 0))
        else fail($sformatf("frame %0d beat %0d: first-beat flag is %0d", current_frame.number, llr_beat, llr_data[12]));
      llr_last_on_beat_511: assert (llr_last == (llr_beat == BEATS - 1))
        else fail($sformatf("frame %0d beat %0d: TLAST is %0d", current_frame.number, llr_beat, llr_last));
      expected = library_llrs[int'(current_frame.library_index) * BEATS + llr_beat];
      if (llr_data !== expected)
        fail($sformatf("frame %0d (library frame %0d) beat %0d (l %0d, k %0d): LLR beat %h, expected %h",
                       current_frame.number, current_frame.library_index, llr_beat, llr_beat % 32, llr_beat / 32, llr_data, expected));
      if (llr_beat == BEATS - 1) begin
        llr_beat = 0;
        frames_out++;
        frames_since_reset++;
        last_number = current_frame.number;
        last_signature = library_signatures[current_frame.library_index];
        sent_frames.push_back(current_frame);
        tlast_cycles.push_back(core_cycle);
      end else begin
        llr_beat++;
      end
    end
  end

  // expected status
  int expect_no_list = 0;
  int expect_stale = 0;
  int expect_malformed = 0;
  int expect_words = 0;
  logic [31:0] control_value = CONTROL_DEFAULT;

  function automatic logic [7:0] saturate(input int count);
    return count > 255 ? 8'hFF : count[7:0];
  endfunction

  function automatic logic [31:0] expected_drops();
    return {saturate(expect_words), saturate(expect_malformed), saturate(expect_stale), saturate(expect_no_list)};
  endfunction

  // ring output
  logic [47:0] ring_received [$];
  realtime ring_received_time [$];
  int ring_run = 0;
  logic [47:0] ring_assembly = '0;
  realtime ring_assembly_time = 0;
  bit ring_fragments_allowed = 1'b0;
  int ring_fragment_length = 0;
  int ring_latency_low = 1000;
  int ring_latency_high = -1;

  always @(posedge ring_clk) begin : ring_monitor
    if (!ring_rst_n) begin
      ring_run = 0;
    end else if (ring_out_valid) begin
      if (ring_run % 6 == 0) ring_assembly_time = $realtime;
      ring_assembly[8 * (ring_run % 6) +: 8] = ring_out_data;
      ring_run++;
      if (ring_run % 6 == 0) begin
        ring_received.push_back(ring_assembly);
        ring_received_time.push_back(ring_assembly_time);
      end
    end else begin
      if (ring_run % 6 != 0) begin
        ring_fragment_length = ring_run % 6;
        if (!ring_fragments_allowed)
          fail($sformatf("ring output run of %0d bytes is not a whole number of packets (last bytes %h, first byte at the right)",
                         ring_run, ring_assembly & ((48'h1 << (8 * (ring_run % 6))) - 48'h1)));
      end
      ring_run = 0;
    end
  end

  // ring input
  bit ring_busy = 1'b0;
  int ring_packets_driven = 0;
  realtime ring_sent_time = 0;

  task automatic ring_acquire();
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_drive(input logic [47:0] packets [$], input int length);
    // Bytes change 1 ns after the edge, since a task resumed at an edge can race the node's input flops.
    for (int index = 0; index < length; index++) begin
      @(posedge ring_clk);
      #1;
      if (index == 0) ring_sent_time = $realtime;
      ring_in_data = packets[index / 6][8 * (index % 6) +: 8];
      ring_in_valid = 1'b1;
      if (index % 6 == 5) ring_packets_driven++;
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Sends packets as one run and collects what comes out; a response is
  // matched to its packet by order.
  task automatic ring_transact(input logic [47:0] packets [$], output logic [47:0] responses [$]);
    int waited;
    ring_acquire();
    ring_received.delete();
    ring_received_time.delete();
    ring_drive(packets, 6 * packets.size());
    waited = 0;
    while (ring_received.size() < packets.size() && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (8) @(posedge ring_clk);
    responses = ring_received;
    foreach (ring_received_time[index]) begin
      int latency;
      latency = int'((ring_received_time[index] - ring_sent_time) / 50.0) - 6 * index - 1;
      if (latency < ring_latency_low) ring_latency_low = latency;
      if (latency > ring_latency_high) ring_latency_high = latency;
    end
    ring_busy = 1'b0;
  endtask

  function automatic logic [47:0] packet(input logic [7:0] hop, input logic write, input logic [6:0] address, input logic [31:0] value);
    return {value, write, address, hop};
  endfunction

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    logic [47:0] packets [$];
    logic [47:0] responses [$];
    packets.push_back(packet(8'h00, 1'b0, address, 32'h0));
    ring_transact(packets, responses);
    if (responses.size() != 1) fail($sformatf("ring read of address %h: %0d packets came back", address, responses.size()));
    if (responses[0][15:0] != {1'b0, address, 8'h80}) fail($sformatf("ring read of address %h: answer header %h", address, responses[0][15:0]));
    value = responses[0][47:16];
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] value);
    logic [47:0] packets [$];
    logic [47:0] responses [$];
    packets.push_back(packet(8'h00, 1'b1, address, value));
    ring_transact(packets, responses);
    if (responses.size() != 1) fail($sformatf("ring write of address %h: %0d packets came back", address, responses.size()));
    if (responses[0] != {value, 1'b1, address, 8'h80}) fail($sformatf("ring write of address %h: answer %h", address, responses[0]));
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic set_control(input logic [31:0] value);
    ring_write(ADDRESS_CONTROL, value);
    control_value = value;
    #1000;
  endtask

  // status as the core holds it now
  task automatic check_status(input string what);
    expect_register(ADDRESS_FRAMES, {8'h00, last_number, 16'(frames_since_reset)}, {what, ", FRAMES"});
    expect_register(ADDRESS_DROPS, expected_drops(), {what, ", DROPS"});
    expect_register(ADDRESS_SIGNATURE, last_signature, {what, ", SIGNATURE"});
  endtask

  // Status after a core reset with no frame sent since. The counters are
  // zero, but the specification leaves open whether the last frame number
  // and signature are cleared too, so either is taken.
  task automatic check_status_cleared(input string what);
    logic [31:0] value;
    ring_read(ADDRESS_FRAMES, value);
    if (value[15:0] != 16'h0 || value[31:24] != 8'h0 || (value[23:16] != 8'h0 && value[23:16] != last_number))
      fail($sformatf("%s: FRAMES reads %h after a core reset", what, value));
    expect_register(ADDRESS_DROPS, 32'h0, {what, ", DROPS"});
    ring_read(ADDRESS_SIGNATURE, value);
    if (value != 32'h0 && value != last_signature) fail($sformatf("%s: SIGNATURE reads %h after a core reset", what, value));
  endtask

  // status after every frame, for runs without resets
  bit follow_status = 1'b0;
  int status_checked = 0;

  initial begin : status_follower
    wait (test_name.len() != 0);
    forever begin
      @(posedge core_clk);
      if (follow_status && sent_frames.size() > status_checked) begin
        expected_frame_t frame;
        int count;
        frame = sent_frames[status_checked];
        count = status_checked + 1;
        #1000;
        expect_register(ADDRESS_SIGNATURE, library_signatures[frame.library_index], $sformatf("signature of frame %0d", frame.number));
        expect_register(ADDRESS_FRAMES, {8'h00, frame.number, 16'(count)}, $sformatf("FRAMES after frame %0d", frame.number));
        status_checked++;
      end
    end
  end

  // stimulus helpers
  bit sample_noise = 1'b0;
  bit list_noise = 1'b0;

  task automatic push_frame(input int library_index, input logic [7:0] number, input int length = BEATS, input bit mark_last = 1'b1);
    for (int beat = 0; beat < length; beat++) begin
      sample_beat_t entry;
      entry.data = library_samples[library_index * BEATS + (beat % BEATS)];
      // Bits above each 12-bit field are unused, so they carry noise in some runs.
      if (sample_noise) entry.data = entry.data ^ (32'hF000_F000 & draw_word());
      // tuser counts only on the first beat
      entry.user = beat == 0 ? number : number ^ 8'(draw(256) | 1);
      entry.last = mark_last && beat == length - 1;
      sample_queue.push_back(entry);
    end
  endtask

  task automatic push_junk(input int length);
    for (int beat = 0; beat < length; beat++) begin
      sample_beat_t entry;
      entry.data = draw_word();
      entry.user = 8'(draw(256));
      entry.last = beat == length - 1;
      sample_queue.push_back(entry);
    end
  endtask

  function automatic logic [63:0] list_word(input int library_index, input int word, input logic [7:0] number);
    logic [63:0] value;
    value = library_paths[library_index * 5 + word];
    if (word == 0) value[7:0] = number;
    if (list_noise) begin
      if (word == 0) value[62:24] = {7'(draw(128)), draw_word()};
      else begin
        value[62:44] = 19'(draw(524288));
        value[31:28] = 4'(draw(16));
        value[15:12] = 4'(draw(16));
        value[7:5] = 3'(draw(8));
      end
    end
    return value;
  endfunction

  task automatic push_list(input int library_index, input logic [7:0] number);
    for (int word = 0; word < 5; word++) list_queue.push_back(list_word(library_index, word, number));
  endtask

  function automatic void expect_frame(input int library_index, input logic [7:0] number);
    expected_frames.push_back({8'(library_index), number});
  endfunction

  task automatic wait_frames_out(input int count, input string what, input longint limit = 60000);
    longint start;
    start = core_cycle;
    while (frames_out < count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) fail($sformatf("%s: %0d of %0d LLR frames sent after %0d cycles", what, frames_out, count, limit));
    end
  endtask

  task automatic wait_frames_begun(input int count, input string what, input longint limit = 60000);
    longint start;
    start = core_cycle;
    while (frames_begun < count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) fail($sformatf("%s: %0d of %0d LLR frames begun after %0d cycles", what, frames_begun, count, limit));
    end
  endtask

  task automatic wait_inputs_drained(input string what, input longint limit = 60000);
    longint start;
    start = core_cycle;
    while (sample_queue.size() != 0 || list_queue.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit)
        fail($sformatf("%s: %0d samples and %0d path-list words still waiting after %0d cycles", what, sample_queue.size(), list_queue.size(), limit));
    end
  endtask

  task automatic wait_status_followed();
    while (status_checked < sent_frames.size()) @(posedge core_clk);
  endtask

  // Checks that nothing more comes out and every expected frame was sent.
  task automatic finish_traffic(input string what, input int idle_cycles = 3000);
    int sent;
    sent = frames_out;
    repeat (idle_cycles) @(posedge core_clk);
    if (expected_frames.size() != 0 || llr_beat != 0) fail($sformatf("%s: %0d expected frames never sent", what, expected_frames.size()));
    if (frames_out != sent) fail($sformatf("%s: unexpected LLR frame", what));
  endtask

  // resets
  task automatic start_core_reset();
    core_rst_n = 1'b0;
    expected_frames.delete();
    expect_no_list = 0;
    expect_stale = 0;
    expect_malformed = 0;
    expect_words = 0;
  endtask

  task automatic core_reset(input real length_ns, input bit flush);
    start_core_reset();
    if (flush) begin
      sample_queue.delete();
      list_queue.delete();
    end
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    control_value = CONTROL_DEFAULT;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_up();
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #500;
    ring_rst_n = 1'b1;
    #37;
    core_rst_n = 1'b1;
    push_resync();
    #(SETTLE_NS);
  endtask

  // After a core reset the frame writer drops beats up to the next TLAST, so
  // a lone TLAST beat puts it back in step.
  task automatic push_resync();
    sample_beat_t entry;
    entry.data = 32'h0;
    entry.user = 8'h0;
    entry.last = 1'b1;
    sample_queue.push_back(entry);
  endtask

  // Runs of random traffic for the reset runs
  task automatic full_rates();
    stalls = 1'b0;
    sample_rate = 100;
    list_rate = 100;
    llr_ready_rate = 100;
  endtask

  task automatic random_rates();
    stalls = 1'b1;
    sample_rate = 30 + draw(71);
    list_rate = 10 + draw(91);
    llr_ready_rate = 20 + draw(81);
  endtask

  //--------------------------------------------------------------------------
  // sustained workload
  task automatic run_workload();
    int order [5] = '{WORKLOAD_A, WORKLOAD_B, WORKLOAD_C, FOUR_PATHS_HIGH_SNR, WORKLOAD_A};
    longint largest;
    follow_status = 1'b1;
    for (int index = 0; index < 5; index++) push_list(order[index], 8'(8'h40 + index));
    for (int index = 0; index < 5; index++) begin
      push_frame(order[index], 8'(8'h40 + index));
      expect_frame(order[index], 8'(8'h40 + index));
    end
    wait_frames_out(5, "workload", 150000);
    wait_status_followed();
    largest = 0;
    for (int index = 1; index < tlast_cycles.size(); index++)
      if (tlast_cycles[index] - tlast_cycles[index - 1] > largest) largest = tlast_cycles[index] - tlast_cycles[index - 1];
    $display("FIGURE frame_cycles %0d", largest);
    $display("first frame out after %0d cycles", tlast_cycles[0]);
    finish_traffic("workload", 500);
    check_status("workload end");
  endtask

  //--------------------------------------------------------------------------
  // decoder backpressure and source gaps
  task automatic run_backpressure();
    int order [3] = '{ZERO_NOISE, SATURATING, THREE_PATHS};
    follow_status = 1'b1;
    stalls = 1'b1;
    sample_rate = 55;
    list_rate = 20;
    llr_ready_rate = 35;
    sample_noise = 1'b1;
    list_noise = 1'b1;
    for (int index = 0; index < 3; index++) begin
      push_list(order[index], 8'(8'hA0 + index));
      push_frame(order[index], 8'(8'hA0 + index));
      expect_frame(order[index], 8'(8'hA0 + index));
    end
    wait_frames_out(3, "backpressure", 120000);
    wait_status_followed();
    finish_traffic("backpressure");
    check_status("backpressure end");
  endtask

  //--------------------------------------------------------------------------
  // path-list cases
  task automatic run_path_lists();
    longint words_before;
    follow_status = 1'b1;
    list_noise = 1'b1;

    // zero, one and two paths, the last list arriving after its frame waits
    push_list(NO_PATHS, 8'h10);
    push_frame(NO_PATHS, 8'h10);
    expect_frame(NO_PATHS, 8'h10);
    push_list(SINGLE_PATH, 8'h11);
    push_frame(SINGLE_PATH, 8'h11);
    expect_frame(SINGLE_PATH, 8'h11);
    push_frame(TWO_PATHS, 8'h12);
    expect_frame(TWO_PATHS, 8'h12);
    wait_frames_begun(2, "late list");
    repeat (300) @(posedge core_clk);
    push_list(TWO_PATHS, 8'h12);

    // a full table holds the ninth list back
    wait_frames_begun(3, "full table");
    for (int index = 0; index < 8; index++) push_list(WORKLOAD_B, 8'(8'h20 + index));
    wait_inputs_drained("full table");
    repeat (20) @(posedge core_clk);
    words_before = list_words_taken;
    push_list(THREE_PATHS, 8'h28);
    repeat (800) begin
      @(posedge core_clk);
      table_full_holds_ready_low: assert (!list_ready)
        else fail("path_list_ready is high while eight complete lists wait");
    end
    if (list_words_taken != words_before) fail("a path-list word was taken while eight complete lists waited");
    push_frame(THREE_PATHS, 8'h28);
    expect_frame(THREE_PATHS, 8'h28);
    expect_stale += 8;

    // duplicated list, a frame without its list, and the number wrapping to 0
    push_list(WORKLOAD_A, 8'hFE);
    push_list(WORKLOAD_A, 8'hFE);
    push_list(WORKLOAD_B, 8'h00);
    push_frame(WORKLOAD_A, 8'hFE);
    expect_frame(WORKLOAD_A, 8'hFE);
    push_frame(SINGLE_PATH, 8'hFF);
    expect_stale += 1;
    expect_no_list += 1;
    // A second frame without a list takes the buffer that frame FE frees, so
    // one of the two waits in each buffer.
    push_frame(TWO_PATHS, 8'hF0);
    expect_no_list += 1;
    push_frame(WORKLOAD_B, 8'h00);
    expect_frame(WORKLOAD_B, 8'h00);

    // stray words, a list cut short by a header, a word after the fourth path
    list_queue.push_back(list_word(SINGLE_PATH, 1, 8'h00));
    list_queue.push_back(list_word(SINGLE_PATH, 2, 8'h00));
    list_queue.push_back(list_word(WORKLOAD_A, 0, 8'h01));
    list_queue.push_back(list_word(WORKLOAD_A, 1, 8'h01));
    list_queue.push_back(list_word(WORKLOAD_A, 2, 8'h01));
    push_list(WORKLOAD_C, 8'h01);
    list_queue.push_back(list_word(WORKLOAD_A, 3, 8'h00));
    expect_words += 6;
    push_frame(WORKLOAD_C, 8'h01);
    expect_frame(WORKLOAD_C, 8'h01);

    // a short frame, then a full frame without TLAST followed by beats up to a TLAST
    push_frame(NO_PATHS, 8'h02, 100);
    expect_malformed += 1;
    push_list(FOUR_PATHS_HIGH_SNR, 8'h03);
    push_frame(FOUR_PATHS_HIGH_SNR, 8'h03, BEATS, 1'b0);
    push_junk(5);
    expect_frame(FOUR_PATHS_HIGH_SNR, 8'h03);

    wait_frames_out(8, "path-list cases", 250000);
    wait_status_followed();
    follow_status = 1'b0;
    check_status("path-list cases");

    // The discarded-word count stops at 255, which shows after the next frame.
    // Until that TLAST renews the status, DROPS keeps its old value.
    for (int index = 0; index < 256; index++) list_queue.push_back(list_word(TWO_PATHS, 1 + index % 4, 8'h00));
    wait_inputs_drained("stray words");
    #(SETTLE_NS);
    expect_register(ADDRESS_DROPS, expected_drops(), "DROPS before the next TLAST");
    expect_words += 256;
    push_list(SINGLE_PATH, 8'h04);
    push_frame(SINGLE_PATH, 8'h04);
    expect_frame(SINGLE_PATH, 8'h04);
    wait_frames_out(9, "frame after the stray words", 60000);
    #1000;
    check_status("discarded-word count saturated");
    finish_traffic("path-list cases", 500);
  endtask

  //--------------------------------------------------------------------------
  // Doppler, delay and configuration cases
  task automatic run_doppler_config();
    int order [7] = '{DOPPLER_HIGH_DELAY, DELAY_WRAP, NEGATIVE_DOPPLER, SATURATING, CONFIG_ODD, CONFIG_SHORT, 15};
    logic [31:0] controls [7];
    follow_status = 1'b1;
    foreach (order[index]) controls[index] = {23'h0, library_configs[order[index]][8:0]};
    // an iteration field of 0 or above 8 runs eight iterations
    if (controls[0][3:0] == 4'd8) controls[0][3:0] = 4'd0;
    if (controls[1][3:0] == 4'd8) controls[1][3:0] = 4'd15;
    if (controls[2][3:0] == 4'd8) controls[2][3:0] = 4'd11;
    if (library_frames <= 15) order[6] = CONFIG_SHORT;
    foreach (order[index]) begin
      push_frame(order[index], 8'(8'h50 + index));
      expect_frame(order[index], 8'(8'h50 + index));
    end
    // Each list follows the configuration written for its frame, and that
    // configuration is written only once the previous frame has started.
    foreach (order[index]) begin
      if (index > 0) wait_frames_begun(index, "configuration cases", 60000);
      set_control(controls[index]);
      push_list(order[index], 8'(8'h50 + index));
    end
    wait_frames_out(7, "Doppler and configuration cases", 80000);
    wait_status_followed();
    finish_traffic("Doppler and configuration cases");
    check_status("Doppler and configuration cases");
  endtask

  //--------------------------------------------------------------------------
  // register ring
  task automatic run_ring();
    logic [47:0] packets [$];
    logic [47:0] responses [$];
    logic [31:0] value;
    logic [31:0] frames_value;
    logic [31:0] signature_value;
    bit frames_renewed;
    bit signature_renewed;
    logic [7:0] hops [4] = '{8'd1, 8'd2, 8'd64, 8'd127};
    logic [7:0] passing [3] = '{8'h80, 8'h9C, 8'hFF};
    logic [6:0] unused [4] = '{7'h05, 7'h06, 7'h40, 7'h7F};

    // defaults
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CONTROL, CONTROL_DEFAULT, "CONTROL default");
    expect_register(ADDRESS_FRAMES, 32'h0, "FRAMES default");
    expect_register(ADDRESS_DROPS, 32'h0, "DROPS default");
    expect_register(ADDRESS_SIGNATURE, 32'h0, "SIGNATURE default");

    // writes
    ring_write(ADDRESS_CONTROL, 32'h0000_00A5);
    expect_register(ADDRESS_CONTROL, 32'h0000_00A5, "CONTROL written");
    ring_write(ADDRESS_CONTROL, 32'h0000_0137);
    expect_register(ADDRESS_CONTROL, 32'h0000_0137, "CONTROL rewritten");
    ring_write(ADDRESS_ID, 32'h1234_5678);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    ring_write(ADDRESS_SIGNATURE, 32'hDEAD_BEEF);
    expect_register(ADDRESS_SIGNATURE, 32'h0, "SIGNATURE after a write");
    ring_write(7'h05, 32'hCAFE_F00D);
    ring_write(7'h7F, 32'h0BAD_CAFE);

    // reads of unused addresses leave the data as it came
    foreach (unused[index]) begin
      logic [6:0] address;
      address = unused[index];
      packets.delete();
      packets.push_back(packet(8'h00, 1'b0, address, 32'hA5C3_0F00 + index));
      ring_transact(packets, responses);
      if (responses.size() != 1 || responses[0] != {32'hA5C3_0F00 + index, 1'b0, address, 8'h80})
        fail($sformatf("read of unused address %h answered %h", address, responses.size() != 0 ? responses[0] : 48'h0));
    end

    // packets for nodes further down pass with the count less one
    foreach (hops[index]) begin
      packets.delete();
      packets.push_back(packet(hops[index], 1'b1, ADDRESS_CONTROL, 32'h0000_01FF));
      packets.push_back(packet(hops[index], 1'b0, ADDRESS_ID, 32'h1111_2222));
      ring_transact(packets, responses);
      if (responses.size() != 2
          || responses[0] != packet(hops[index] - 8'd1, 1'b1, ADDRESS_CONTROL, 32'h0000_01FF)
          || responses[1] != packet(hops[index] - 8'd1, 1'b0, ADDRESS_ID, 32'h1111_2222))
        fail($sformatf("packets with hop count %0d came back as %p", hops[index], responses));
    end
    expect_register(ADDRESS_CONTROL, 32'h0000_0137, "CONTROL after packets for other nodes");

    // answered packets pass unchanged
    foreach (passing[index]) begin
      packets.delete();
      packets.push_back(packet(passing[index], 1'b1, ADDRESS_CONTROL, 32'h0000_0000));
      packets.push_back(packet(passing[index], 1'b0, ADDRESS_FRAMES, 32'h3333_4444));
      ring_transact(packets, responses);
      if (responses.size() != 2 || responses[0] != packets[0] || responses[1] != packets[1])
        fail($sformatf("packets with hop byte %h came back as %p", passing[index], responses));
    end
    expect_register(ADDRESS_CONTROL, 32'h0000_0137, "CONTROL after answered packets");

    // back-to-back packets, the read seeing the write before it
    packets.delete();
    packets.push_back(packet(8'h00, 1'b1, ADDRESS_CONTROL, 32'h0000_0164));
    packets.push_back(packet(8'h00, 1'b0, ADDRESS_CONTROL, 32'h0));
    packets.push_back(packet(8'h03, 1'b0, ADDRESS_CONTROL, 32'h5555_6666));
    packets.push_back(packet(8'h00, 1'b0, ADDRESS_ID, 32'h0));
    packets.push_back(packet(8'h00, 1'b1, ADDRESS_CONTROL, {23'h0, library_configs[CONFIG_SHORT][8:0]}));
    packets.push_back(packet(8'h00, 1'b0, ADDRESS_CONTROL, 32'h0));
    ring_transact(packets, responses);
    if (responses.size() != 6
        || responses[0] != packet(8'h80, 1'b1, ADDRESS_CONTROL, 32'h0000_0164)
        || responses[1] != packet(8'h80, 1'b0, ADDRESS_CONTROL, 32'h0000_0164)
        || responses[2] != packet(8'h02, 1'b0, ADDRESS_CONTROL, 32'h5555_6666)
        || responses[3] != packet(8'h80, 1'b0, ADDRESS_ID, ID_VALUE)
        || responses[4] != packet(8'h80, 1'b1, ADDRESS_CONTROL, {23'h0, library_configs[CONFIG_SHORT][8:0]})
        || responses[5] != packet(8'h80, 1'b0, ADDRESS_CONTROL, {23'h0, library_configs[CONFIG_SHORT][8:0]}))
      fail($sformatf("back-to-back packets came back as %p", responses));
    control_value = {23'h0, library_configs[CONFIG_SHORT][8:0]};

    // an idle cycle restarts the byte count, and a cut write writes nothing
    ring_fragments_allowed = 1'b1;
    for (int length = 1; length < 6; length++) begin
      packets.delete();
      packets.push_back(packet(8'h00, 1'b1, ADDRESS_CONTROL, 32'h0000_0000));
      ring_acquire();
      ring_received.delete();
      ring_fragment_length = 0;
      ring_drive(packets, length);
      repeat (8) @(posedge ring_clk);
      if (ring_received.size() != 0 || ring_fragment_length != length)
        fail($sformatf("a cut packet of %0d bytes came out as %0d packets and %0d bytes", length, ring_received.size(), ring_fragment_length));
      ring_busy = 1'b0;
      expect_register(ADDRESS_CONTROL, control_value, $sformatf("CONTROL after a write cut after %0d bytes", length));
    end
    ring_fragments_allowed = 1'b0;

    // A status reload during back-to-back reads shows whole values, first
    // the old and then the new.
    #1000;
    push_list(CONFIG_SHORT, 8'h33);
    push_frame(CONFIG_SHORT, 8'h33);
    expect_frame(CONFIG_SHORT, 8'h33);
    wait_frames_begun(1, "signature readback", 60000);
    frames_renewed = 1'b0;
    signature_renewed = 1'b0;
    while (frames_out == 0 || !frames_renewed || !signature_renewed) begin
      packets.delete();
      packets.push_back(packet(8'h00, 1'b0, ADDRESS_FRAMES, 32'h0));
      packets.push_back(packet(8'h00, 1'b0, ADDRESS_SIGNATURE, 32'h0));
      packets.push_back(packet(8'h00, 1'b0, ADDRESS_FRAMES, 32'h0));
      ring_transact(packets, responses);
      if (responses.size() != 3) fail("reads during a status reload were lost");
      for (int index = 0; index < 3; index++) begin
        value = responses[index][47:16];
        if (index == 1) begin
          if (value == library_signatures[CONFIG_SHORT]) signature_renewed = 1'b1;
          else if (value != 32'h0 || signature_renewed) fail($sformatf("SIGNATURE read %h during a status reload", value));
        end else begin
          if (value == 32'h0033_0001) frames_renewed = 1'b1;
          else if (value != 32'h0 || frames_renewed) fail($sformatf("FRAMES read %h during a status reload", value));
        end
      end
      if (frames_out != 0 && core_cycle - tlast_cycles[0] > 2000) fail("status not renewed 2000 cycles after TLAST");
    end
    check_status("after the status reload");
    finish_traffic("ring", 200);

    // every node delays the stream by two cycles
    ring_latency: assert (ring_latency_low == 2 && ring_latency_high == 2)
      else fail($sformatf("ring node latency ranges from %0d to %0d cycles", ring_latency_low, ring_latency_high));
  endtask

  //--------------------------------------------------------------------------
  // each reset alone in mid-traffic
  task automatic run_reset_alone();
    logic [31:0] short_control;
    logic [47:0] packets [$];
    logic [47:0] responses [$];
    logic [31:0] value;
    longint taken;
    short_control = {23'h0, library_configs[CONFIG_SHORT][8:0]};

    // the ring holds a configuration other than the default
    set_control(short_control);
    push_list(CONFIG_SHORT, 8'h01);
    push_frame(CONFIG_SHORT, 8'h01);
    expect_frame(CONFIG_SHORT, 8'h01);
    wait_frames_out(1, "first frame");
    #1000;
    check_status("first frame");

    // core reset in the middle of an input frame
    push_list(CONFIG_SHORT, 8'h02);
    push_frame(CONFIG_SHORT, 8'h02);
    taken = samples_taken;
    while (samples_taken < taken + 200) @(posedge core_clk);
    #2;
    start_core_reset();
    push_list(CONFIG_SHORT, 8'h03);
    push_frame(CONFIG_SHORT, 8'h03);
    expect_frame(CONFIG_SHORT, 8'h03);
    #400;
    core_rst_n = 1'b1;
    #(SETTLE_NS);
    check_status_cleared("core reset in mid-input");
    wait_frames_out(2, "frame after a core reset in mid-input");
    #1000;
    check_status("frame after a core reset in mid-input");

    // core reset in the middle of an output frame
    llr_ready_rate = 25;
    push_list(CONFIG_SHORT, 8'h04);
    push_frame(CONFIG_SHORT, 8'h04);
    expect_frame(CONFIG_SHORT, 8'h04);
    wait_frames_begun(3, "output frame to cut");
    while (llr_beat < 100) @(posedge core_clk);
    #2;
    start_core_reset();
    // The next whole frame only ends the discard after the reset, so its
    // list goes stale when the frame after it arrives.
    push_list(CONFIG_SHORT, 8'h05);
    push_frame(CONFIG_SHORT, 8'h05);
    push_list(CONFIG_SHORT, 8'h06);
    push_frame(CONFIG_SHORT, 8'h06);
    expect_frame(CONFIG_SHORT, 8'h06);
    expect_stale = 1;
    #400;
    core_rst_n = 1'b1;
    llr_ready_rate = 100;
    wait_frames_out(3, "frame after a core reset in mid-output");
    #1000;
    check_status("frame after a core reset in mid-output");

    // core reset after three words of a path list
    push_list(CONFIG_SHORT, 8'h08);
    while (list_queue.size() > 2) @(posedge core_clk);
    #2;
    start_core_reset();
    // The words still queued arrive after the reset with no header before
    // them. A word taken just before the reset dies in it uncounted.
    expect_words = list_queue.size();
    if (expect_words == 0) fail("the list was taken whole before the core reset");
    #400;
    core_rst_n = 1'b1;
    push_resync();
    push_list(CONFIG_SHORT, 8'h09);
    push_frame(CONFIG_SHORT, 8'h09);
    expect_frame(CONFIG_SHORT, 8'h09);
    wait_frames_out(4, "frame after a core reset in mid-list");
    #1000;
    check_status("frame after a core reset in mid-list");

    // ring reset in the middle of a packet that would write CONTROL
    push_frame(SINGLE_PATH, 8'h07);
    packets.push_back(packet(8'h00, 1'b1, ADDRESS_CONTROL, 32'h0000_01C3));
    ring_acquire();
    fork
      ring_drive(packets, 6);
      begin
        repeat (4) @(posedge ring_clk);
        #7;
        ring_rst_n = 1'b0;
        control_value = CONTROL_DEFAULT;
      end
    join
    #400;
    ring_rst_n = 1'b1;
    ring_busy = 1'b0;
    #(SETTLE_NS);
    expect_register(ADDRESS_CONTROL, CONTROL_DEFAULT, "CONTROL after a ring reset cut its write");
    check_status("status after a ring reset");

    // the next frame takes the default configuration
    push_list(SINGLE_PATH, 8'h07);
    expect_frame(SINGLE_PATH, 8'h07);
    wait_frames_out(5, "frame after a ring reset", 80000);
    #1000;
    check_status("frame after a ring reset");

    // A read is attempted in the first cycle after a ring reset. It may be
    // lost while the node leaves reset, but whatever comes out must be a
    // proper answer.
    ring_acquire();
    @(posedge ring_clk);
    #11;
    ring_rst_n = 1'b0;
    #(RESET_MINIMUM_NS + 20.0);
    @(posedge ring_clk);
    #10;
    ring_rst_n = 1'b1;
    ring_received.delete();
    packets.delete();
    packets.push_back(packet(8'h00, 1'b0, ADDRESS_ID, 32'h0));
    ring_drive(packets, 6);
    repeat (20) @(posedge ring_clk);
    if (ring_received.size() > 1 || (ring_received.size() == 1 && ring_received[0] != packet(8'h80, 1'b0, ADDRESS_ID, ID_VALUE)))
      fail($sformatf("read at the end of a ring reset came back as %p", ring_received));
    ring_busy = 1'b0;
    #(SETTLE_NS);
    check_status("status after the second ring reset");
    finish_traffic("reset alone");
  endtask

  //--------------------------------------------------------------------------
  // minimum-length resets from random traffic
  bit ring_traffic = 1'b0;

  initial begin : ring_reader
    logic [47:0] packets [$];
    logic [47:0] responses [$];
    wait (test_name.len() != 0);
    forever begin
      @(posedge ring_clk);
      if (ring_traffic && ring_rst_n && !ring_busy && draw(8) == 0) begin
        packets.delete();
        packets.push_back(packet(8'h00, 1'b0, ADDRESS_ID, 32'h0));
        ring_transact(packets, responses);
        if (responses.size() > 1 || (responses.size() == 1 && responses[0] != packet(8'h80, 1'b0, ADDRESS_ID, ID_VALUE)))
          fail($sformatf("ID read during random traffic came back as %p", responses));
      end
    end
  end

  task automatic random_traffic(input int library_index, input int frames, input logic [7:0] first_number, input int duration);
    random_rates();
    ring_traffic = 1'b1;
    for (int index = 0; index < frames; index++) begin
      push_list(library_index, 8'(first_number + index));
      push_frame(library_index, 8'(first_number + index));
      expect_frame(library_index, 8'(first_number + index));
    end
    repeat (duration) @(posedge core_clk);
    #(0.5 + 0.001 * draw(8000));
  endtask

  // Holds off ring traffic around a ring reset so that no packet straddles it.
  task automatic quiet_ring();
    ring_traffic = 1'b0;
    while (ring_busy) @(posedge ring_clk);
  endtask

  task automatic run_reset_random();
    logic [31:0] short_control;
    int base;
    short_control = {23'h0, library_configs[CONFIG_SHORT][8:0]};

    for (int round = 0; round < 4; round++) begin
      int kind;
      kind = round == 3 ? 0 : round;
      base = frames_out;
      $display("reset round %0d: %s", round, kind == 0 ? "core" : kind == 1 ? "ring" : "core and ring");
      if (kind == 1) begin
        // Frames wait with the enable bit 0 until the ring reset brings back the default.
        set_control(CONTROL_DEFAULT & ~32'h100);
        random_traffic(TWO_PATHS, 2, 8'(8'h60 + 16 * round), 300 + draw(4000));
        quiet_ring();
        ring_reset(RESET_MINIMUM_NS);
        #(SETTLE_NS);
        expect_register(ADDRESS_CONTROL, CONTROL_DEFAULT, "CONTROL after a ring reset");
        check_status("status after a ring reset from random traffic");
        wait_frames_out(base + 2, "frames released by a ring reset", 100000);
        #1000;
        check_status("frames after a ring reset");
      end else begin
        set_control(short_control);
        random_traffic(CONFIG_SHORT, 3, 8'(8'h60 + 16 * round), 500 + draw(25000));
        if (kind == 2) quiet_ring();
        sample_queue.delete();
        list_queue.delete();
        if (kind == 2) begin
          fork
            core_reset(RESET_MINIMUM_NS, 1'b1);
            begin
              #(0.001 * draw(40000));
              ring_reset(RESET_MINIMUM_NS);
            end
          join
        end else begin
          core_reset(RESET_MINIMUM_NS, 1'b1);
        end
        full_rates();
        push_resync();
        #(SETTLE_NS);
        ring_traffic = 1'b1;
        check_status_cleared("status after a core reset from random traffic");
        expect_register(ADDRESS_CONTROL, control_value, "CONTROL after resets");
        base = frames_out;
        if (kind == 2) begin
          push_list(SINGLE_PATH, 8'(8'h6F + 16 * round));
          push_frame(SINGLE_PATH, 8'(8'h6F + 16 * round));
          expect_frame(SINGLE_PATH, 8'(8'h6F + 16 * round));
        end else begin
          push_list(CONFIG_SHORT, 8'(8'h6F + 16 * round));
          push_frame(CONFIG_SHORT, 8'(8'h6F + 16 * round));
          expect_frame(CONFIG_SHORT, 8'(8'h6F + 16 * round));
        end
        wait_frames_out(base + 1, "frame after resets from random traffic", 80000);
        #1000;
        check_status("frame after resets from random traffic");
      end
      ring_traffic = 1'b0;
      full_rates();
    end
    finish_traffic("random resets");
  endtask

  //--------------------------------------------------------------------------
  // Core resets swept over a status transfer and a configuration transfer, a
  // core cycle further on each step.
  int sweep_steps = 0;

  task automatic run_sweep_core();
    logic [31:0] controls [2];
    int picks [2];
    int which;
    logic [7:0] number;
    bit written;
    int driven;
    controls[0] = {23'h0, library_configs[CONFIG_SHORT][8:0]};
    controls[1] = {23'h0, library_configs[CONFIG_ODD][8:0]};
    picks[0] = CONFIG_SHORT;
    picks[1] = CONFIG_ODD;
    which = 0;
    number = 8'h80;
    set_control(controls[which]);
    push_list(picks[which], number);
    push_frame(picks[which], number);
    expect_frame(picks[which], number);

    for (int step = 0; step < sweep_steps; step++) begin
      // status transfer of the frame's TLAST
      wait (frames_out == step + 1);
      repeat (step) @(posedge core_clk);
      #1;
      core_reset(RESET_MINIMUM_NS, 1'b1);
      #(SETTLE_NS);
      check_status_cleared($sformatf("core reset %0d cycles after TLAST", step));

      // configuration transfer of a CONTROL write
      which = 1 - which;
      written = 1'b0;
      driven = ring_packets_driven;
      fork
        begin
          ring_write(ADDRESS_CONTROL, controls[which]);
          written = 1'b1;
        end
      join_none
      wait (ring_packets_driven == driven + 1);
      @(posedge ring_clk);
      repeat (step) @(posedge core_clk);
      #1;
      core_reset(RESET_MINIMUM_NS, 1'b1);
      wait (written);
      control_value = controls[which];
      #(SETTLE_NS);
      expect_register(ADDRESS_CONTROL, controls[which], "CONTROL after the sweep write");
      check_status_cleared($sformatf("core reset %0d cycles after a CONTROL write", step));

      number++;
      push_resync();
      push_list(picks[which], number);
      push_frame(picks[which], number);
      expect_frame(picks[which], number);
    end
    wait (frames_out == sweep_steps + 1);
    #1000;
    check_status("frame after the last sweep step");
    finish_traffic("core reset sweep", 200);
  endtask

  // Ring resets swept over the same transfers, a ring cycle further on each step.
  task automatic run_sweep_ring();
    int picks [4] = '{NO_PATHS, SINGLE_PATH, TWO_PATHS, WORKLOAD_A};
    logic [7:0] number;
    int driven;
    logic [47:0] packets [$];
    logic [47:0] responses [$];
    number = 8'hC0;
    push_list(picks[0], number);
    push_frame(picks[0], number);
    expect_frame(picks[0], number);
    push_frame(picks[1], number + 8'd1);
    expect_frame(picks[1], number + 8'd1);

    for (int step = 0; step < sweep_steps; step++) begin
      // status transfer of the frame's TLAST
      wait (frames_out == step + 1);
      @(posedge ring_clk);
      repeat (step) @(posedge ring_clk);
      #(1 + (step * 17) % 45);
      ring_reset(RESET_MINIMUM_NS);
      #(SETTLE_NS);
      check_status($sformatf("ring reset %0d ring cycles after TLAST", step));

      // configuration transfer of a CONTROL write, lost with the reset
      driven = ring_packets_driven;
      packets.delete();
      packets.push_back(packet(8'h00, 1'b1, ADDRESS_CONTROL, {23'h0, library_configs[CONFIG_SHORT][8:0]}));
      ring_acquire();
      fork
        ring_drive(packets, 6);
        begin
          wait (ring_packets_driven == driven + 1);
          @(posedge ring_clk);
          repeat (step) @(posedge ring_clk);
          #(1 + (step * 17) % 45);
          ring_reset(RESET_MINIMUM_NS);
        end
      join
      repeat (10) @(posedge ring_clk);
      ring_busy = 1'b0;
      #(SETTLE_NS);
      expect_register(ADDRESS_CONTROL, CONTROL_DEFAULT, $sformatf("CONTROL after a ring reset %0d cycles after a write", step));
      check_status($sformatf("ring reset %0d ring cycles after a CONTROL write", step));

      // the waiting frame must run with the default configuration
      number++;
      push_list(picks[(step + 1) % 4], number);
      push_frame(picks[(step + 2) % 4], number + 8'd1);
      expect_frame(picks[(step + 2) % 4], number + 8'd1);
    end
    wait_frames_out(sweep_steps + 1, "last sweep frame", 80000);
    sample_queue.delete();
    expected_frames.delete();
    finish_traffic("ring reset sweep", 200);
  endtask

  //--------------------------------------------------------------------------
  // Core resets raced against CONTROL writes, the write a ring cycle and the
  // reset a core cycle further on each step. The core's request for a fresh
  // configuration reaches the ring seven or eight ring cycles after the reset
  // starts. With RACE_LEAD at 2 the nine ring steps move it from three cycles
  // after the write's last byte to about five before. At step 4 it lands in the
  // cycle just before, so the old value goes out first and the new one must
  // follow it.
  localparam int RACE_LEAD = 2;
  localparam int RACE_CORE_STEPS = 6;

  task automatic run_config_race();
    int picks [2] = '{RACE_ONE, RACE_TWO};
    logic [31:0] controls [2];
    logic [7:0] number;
    int which;
    if (library_frames <= RACE_TWO) fail($sformatf("the case library holds %0d frames, %0d are needed", library_frames, RACE_TWO + 1));
    foreach (picks[index]) controls[index] = {23'h0, library_configs[picks[index]][8:0]};
    which = 0;
    number = 8'hD0;
    set_control(controls[which]);

    for (int ring_step = 0; ring_step < sweep_steps; ring_step++) begin
      for (int core_step = 0; core_step < RACE_CORE_STEPS; core_step++) begin
        string where;
        where = $sformatf("CONTROL write after %0d ring cycles, core reset after %0d", ring_step, core_step);
        which = 1 - which;
        @(posedge ring_clk);
        fork
          begin
            repeat (RACE_LEAD) @(posedge ring_clk);
            repeat (core_step) @(posedge core_clk);
            #1;
            core_reset(RESET_MINIMUM_NS, 1'b1);
          end
          begin
            repeat (ring_step) @(posedge ring_clk);
            ring_write(ADDRESS_CONTROL, controls[which]);
          end
        join
        control_value = controls[which];
        push_resync();
        #(SETTLE_NS);
        check_status_cleared(where);
        expect_register(ADDRESS_CONTROL, controls[which], {where, ", CONTROL"});

        // the next frame runs with the value just written
        push_list(picks[which], number);
        push_frame(picks[which], number);
        expect_frame(picks[which], number);
        wait_frames_out(frames_out + 1, where);
        #1000;
        check_status(where);
        number++;
      end
    end
    finish_traffic("configuration race", 200);
  endtask

  //--------------------------------------------------------------------------
  initial begin : main
    string name;
    int unsigned seed;
    foreach (library_configs[index]) library_configs[index] = 16'hFFFF;
    $readmemh("tests/cases/frames.hex", library_samples);
    $readmemh("tests/cases/paths.hex", library_paths);
    $readmemh("tests/cases/llrs.hex", library_llrs);
    $readmemh("tests/cases/signatures.hex", library_signatures);
    $readmemh("tests/cases/config.hex", library_configs);
    while (library_frames < LIBRARY_SIZE && library_configs[library_frames] != 16'hFFFF) library_frames++;
    if (library_frames < 15) fail($sformatf("the case library holds %0d frames, 15 are needed", library_frames));
    foreach (library_configs[index])
      if (index < library_frames && index != CONFIG_ODD && index != CONFIG_SHORT && index < 15 && library_configs[index] != CONTROL_DEFAULT[15:0])
        fail($sformatf("library frame %0d assumes CONTROL %h, not the default", index, library_configs[index]));

    if (!$value$plusargs("test=%s", name)) name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    sweep_steps = name == "sweep_ring" ? 8 : name == "config_race" ? 9 : 24;
    void'($value$plusargs("steps=%d", sweep_steps));
    sequence_random = sequence_random ^ (seed * 32'h9E37_79B9);
    sample_random = sample_random ^ (seed * 32'h85EB_CA6B);
    list_random = list_random ^ (seed * 32'hC2B2_AE35);
    ready_random = ready_random ^ (seed * 32'h27D4_EB2F);
    $display("test %s, seed %0d, core period %0.3f ns, %0d library frames", name, seed, core_period_ns, library_frames);

    case (name)
      "workload": watchdog_cycles = 200000;
      "backpressure": watchdog_cycles = 200000;
      "path_lists": watchdog_cycles = 300000;
      "doppler_config": watchdog_cycles = 250000;
      "ring": watchdog_cycles = 100000;
      "reset_alone": watchdog_cycles = 200000;
      "reset_random": watchdog_cycles = 400000;
      "sweep_core": watchdog_cycles = 30000 * sweep_steps + 50000;
      "sweep_ring": watchdog_cycles = 30000 * sweep_steps + 50000;
      "config_race": watchdog_cycles = 16000 * RACE_CORE_STEPS * sweep_steps + 50000;
      default: fail($sformatf("unknown test %s", name));
    endcase
    test_name = name;

    llr_ready = 1'b1;
    power_up();
    case (name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "path_lists": run_path_lists();
      "doppler_config": run_doppler_config();
      "ring": run_ring();
      "reset_alone": run_reset_alone();
      "reset_random": run_reset_random();
      "sweep_core": run_sweep_core();
      "sweep_ring": run_sweep_ring();
      "config_race": run_config_race();
      default: ;
    endcase

    $display("%s: %0d LLR frames checked, %0d core cycles", name, frames_out, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
