`timescale 1ns/1ps

// Four-state check: no control output of otfs_demod is unknown once its reset has ended
module four_state_tb;

  localparam real CORE_PERIOD_NS = 9.09;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RESET_NS = 250.0;
  localparam int BEATS = 512;
  localparam int REPORT_LIMIT = 10;

  real run_ns = 300000.0;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // The ring clock starts off the core grid, so the two never keep one phase.
  initial begin
    #3.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ports, every input at a known value from time zero
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [31:0] sample_data = '0;
  logic [7:0] sample_user = '0;
  logic sample_last = 1'b0;
  logic sample_valid = 1'b0;
  logic [63:0] list_data = '0;
  logic list_valid = 1'b0;
  logic llr_ready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;

  wire [7:0] scan_out;
  wire sample_ready;
  wire list_ready;
  wire [15:0] llr_data;
  wire llr_valid;
  wire llr_last;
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

  // checks
  int core_samples = 0;
  int ring_samples = 0;
  int failures = 0;
  int samples_taken = 0;
  int list_words_taken = 0;
  int llr_beats = 0;

  always @(posedge core_clk) begin
    if (sample_valid && sample_ready === 1'b1) samples_taken++;
    if (list_valid && list_ready === 1'b1) list_words_taken++;
    if (llr_valid === 1'b1 && llr_ready) llr_beats++;
  end

  function automatic logic unknown(input logic [7:0] value);
    return (^value === 1'bx);
  endfunction

  task automatic report(input string name, input logic [7:0] value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("unknown %s = %b at %0.2f ns", name, value, $realtime);
    end
  endtask

  // Sample on the falling edge, half a period after the outputs change.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_samples++;
      if (unknown(8'(sample_ready))) report("s_axis_sample_tready", 8'(sample_ready));
      if (unknown(8'(list_ready))) report("path_list_ready", 8'(list_ready));
      if (unknown(8'(llr_valid))) report("m_axis_llr_tvalid", 8'(llr_valid));
      if (unknown(8'(llr_last))) report("m_axis_llr_tlast", 8'(llr_last));
      if (unknown(8'(scan_out[6:0]))) report("scan_out[6:0]", 8'(scan_out[6:0]));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      ring_samples++;
      if (unknown(8'(ring_out_valid))) report("ring_out_valid", 8'(ring_out_valid));
      if (unknown(8'(scan_out[7]))) report("scan_out[7]", 8'(scan_out[7]));
    end
  end

  // stimulus
  logic [31:0] random_state = 32'h1357_9BDF;

  function automatic logic [15:0] qpsk_component();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0] ? 16'hFF00 : 16'h0100;
  endfunction

  task automatic send_list_word(input logic [63:0] word);
    list_data <= word;
    list_valid <= 1'b1;
    do @(posedge core_clk); while (list_ready !== 1'b1);
    list_valid <= 1'b0;
    list_data <= '0;
  endtask

  task automatic send_frame(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      sample_data <= {qpsk_component(), qpsk_component()};
      sample_user <= 8'd0;
      sample_last <= (beat == beats - 1);
      sample_valid <= 1'b1;
      do @(posedge core_clk); while (sample_ready !== 1'b1);
    end
    sample_valid <= 1'b0;
    sample_last <= 1'b0;
    sample_data <= '0;
  endtask

  // One path list and one frame after reset, which the default run carries
  // through the transform, detection and the LLR output. The writer discards
  // up to the first TLAST after a reset, so a single beat with TLAST goes
  // ahead of the frame.
  initial begin
    void'($value$plusargs("run_ns=%f", run_ns));
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1000;
    @(posedge core_clk);
    send_list_word({1'b1, 39'd0, 16'd16, 8'd0});
    send_list_word({20'd0, 12'd0, 4'd0, 12'd1024, 4'd0, 4'd0, 3'd0, 5'd0});
    send_list_word(64'd0);
    send_list_word(64'd0);
    send_list_word(64'd0);
    send_frame(1);
    send_frame(BEATS);
  end

  initial begin
    #(RESET_NS);
    #(run_ns);
    $display("%0d samples and %0d path-list words taken, %0d LLR beats sent", samples_taken, list_words_taken, llr_beats);
    if (core_samples == 0 || ring_samples == 0) begin
      $display("four-state: FAIL, no samples taken");
      $fatal(1);
    end
    if (failures != 0) begin
      $display("four-state: FAIL, %0d unknown control outputs in %0d core and %0d ring cycles",
               failures, core_samples, ring_samples);
      $fatal(1);
    end
    $display("four-state: PASS, %0d core and %0d ring cycles checked", core_samples, ring_samples);
    $finish;
  end

endmodule
