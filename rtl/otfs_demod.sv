// OTFS delay-Doppler demodulator: sample intake, Doppler transform, message-passing
// detection over up to four paths, and LLR output with a CRC-32 signature.
// Configuration and status travel over a register ring on its own clock.
module otfs_demod #(
  parameter int EDGE_LANES = 2
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] s_axis_sample_tdata,
  input  logic [7:0]  s_axis_sample_tuser,
  input  logic        s_axis_sample_tlast,
  input  logic        s_axis_sample_tvalid,
  output logic        s_axis_sample_tready,

  input  logic [63:0] path_list_data,
  input  logic        path_list_valid,
  output logic        path_list_ready,

  output logic [15:0] m_axis_llr_tdata,
  output logic        m_axis_llr_tvalid,
  output logic        m_axis_llr_tlast,
  input  logic        m_axis_llr_tready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid
);

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets
  logic core_reset_n;
  logic ring_reset_n;
  logic writer_rst_n;
  logic transform_rst_n;
  logic path_rst_n;
  logic detect_rst_n;
  logic output_rst_n;
  logic status_rst_n;
  logic ring_unit_rst_n;

  reset_sync #(.STAGES(2)) u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .pin_reset_n (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync #(.STAGES(2)) u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .pin_reset_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_reset_n)
  );

  reset_sync #(.STAGES(1)) u_writer_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .pin_reset_n (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (writer_rst_n)
  );

  reset_sync #(.STAGES(1)) u_transform_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .pin_reset_n (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (transform_rst_n)
  );

  reset_sync #(.STAGES(1)) u_path_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .pin_reset_n (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (path_rst_n)
  );

  reset_sync #(.STAGES(1)) u_detect_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .pin_reset_n (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (detect_rst_n)
  );

  reset_sync #(.STAGES(1)) u_output_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .pin_reset_n (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (output_rst_n)
  );

  reset_sync #(.STAGES(1)) u_status_reset (
    .clk         (core_clk),
    .reset_in_n  (core_reset_n),
    .pin_reset_n (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (status_rst_n)
  );

  reset_sync #(.STAGES(1)) u_ring_unit_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_reset_n),
    .pin_reset_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_unit_rst_n)
  );

  // frame writer
  logic        rx_grant;
  logic        rx_buffer;
  logic        rx_done;
  logic [7:0]  rx_frame_number;
  logic        rx_malformed;
  logic        fb_write;
  logic        fb_buffer;
  logic [8:0]  fb_address;
  logic [31:0] fb_write_data;

  frame_writer u_frame_writer (
    .clk                  (core_clk),
    .rst_n                (writer_rst_n),
    .s_axis_sample_tdata  (s_axis_sample_tdata),
    .s_axis_sample_tuser  (s_axis_sample_tuser),
    .s_axis_sample_tlast  (s_axis_sample_tlast),
    .s_axis_sample_tvalid (s_axis_sample_tvalid),
    .s_axis_sample_tready (s_axis_sample_tready),
    .rx_grant             (rx_grant),
    .rx_buffer            (rx_buffer),
    .rx_done              (rx_done),
    .rx_frame_number      (rx_frame_number),
    .rx_malformed         (rx_malformed),
    .fb_write             (fb_write),
    .fb_buffer            (fb_buffer),
    .fb_address           (fb_address),
    .fb_write_data        (fb_write_data)
  );

  // Doppler transform on its own gated clock
  logic        transform_clk;
  logic        tf_start;
  logic        tf_buffer;
  logic        tf_busy;
  logic        tf_done;
  logic        tf_enable;
  logic        tf_write;
  logic [8:0]  tf_address;
  logic [31:0] tf_write_data;
  logic [31:0] tf_read_data;

  clock_gate u_transform_gate (
    .clk         (core_clk),
    .enable      (tf_start | tf_busy),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  doppler_transform u_doppler_transform (
    .clk           (transform_clk),
    .rst_n         (transform_rst_n),
    .tf_start      (tf_start),
    .tf_busy       (tf_busy),
    .tf_done       (tf_done),
    .tf_enable     (tf_enable),
    .tf_write      (tf_write),
    .tf_address    (tf_address),
    .tf_write_data (tf_write_data),
    .tf_read_data  (tf_read_data)
  );

  // frame buffers
  logic        det_buffer;
  logic        det_enable;
  logic [8:0]  det_address;
  logic [31:0] det_read_data;
  logic        frame_buf0_enable;
  logic        frame_buf0_write;
  logic [8:0]  frame_buf0_address;
  logic [31:0] frame_buf0_write_data;
  logic [31:0] frame_buf0_read_data;
  logic        frame_buf1_enable;
  logic        frame_buf1_write;
  logic [8:0]  frame_buf1_address;
  logic [31:0] frame_buf1_write_data;
  logic [31:0] frame_buf1_read_data;

  frame_buffer_mux u_frame_buffer_mux (
    .buf0_enable     (frame_buf0_enable),
    .buf0_write      (frame_buf0_write),
    .buf0_address    (frame_buf0_address),
    .buf0_write_data (frame_buf0_write_data),
    .buf0_read_data  (frame_buf0_read_data),
    .buf1_enable     (frame_buf1_enable),
    .buf1_write      (frame_buf1_write),
    .buf1_address    (frame_buf1_address),
    .buf1_write_data (frame_buf1_write_data),
    .buf1_read_data  (frame_buf1_read_data),
    .fb_write        (fb_write),
    .fb_buffer       (fb_buffer),
    .fb_address      (fb_address),
    .fb_write_data   (fb_write_data),
    .tf_buffer       (tf_buffer),
    .tf_enable       (tf_enable),
    .tf_write        (tf_write),
    .tf_address      (tf_address),
    .tf_write_data   (tf_write_data),
    .tf_read_data    (tf_read_data),
    .det_buffer      (det_buffer),
    .det_enable      (det_enable),
    .det_address     (det_address),
    .det_read_data   (det_read_data)
  );

  sram_512x32 u_frame_buf0 (
    .clk        (core_clk),
    .enable     (frame_buf0_enable),
    .write      (frame_buf0_write),
    .address    (frame_buf0_address),
    .write_data (frame_buf0_write_data),
    .read_data  (frame_buf0_read_data)
  );

  sram_512x32 u_frame_buf1 (
    .clk        (core_clk),
    .enable     (frame_buf1_enable),
    .write      (frame_buf1_write),
    .address    (frame_buf1_address),
    .write_data (frame_buf1_write_data),
    .read_data  (frame_buf1_read_data)
  );

  // path table
  logic        path_mem_enable;
  logic        path_mem_write;
  logic [5:0]  path_mem_address;
  logic [63:0] path_mem_write_data;
  logic [63:0] path_mem_read_data;
  logic        head_valid;
  logic [7:0]  head_frame_number;
  logic        head_take;
  logic        head_drop;
  logic        params_ready;
  logic [15:0] noise_variance;
  logic [19:0] path_delay;
  logic [15:0] path_doppler;
  logic [47:0] path_gain_i;
  logic [47:0] path_gain_q;
  logic        word_discarded;

  path_table u_path_table (
    .clk               (core_clk),
    .rst_n             (path_rst_n),
    .path_list_data    (path_list_data),
    .path_list_valid   (path_list_valid),
    .path_list_ready   (path_list_ready),
    .mem_enable        (path_mem_enable),
    .mem_write         (path_mem_write),
    .mem_address       (path_mem_address),
    .mem_write_data    (path_mem_write_data),
    .mem_read_data     (path_mem_read_data),
    .head_valid        (head_valid),
    .head_frame_number (head_frame_number),
    .head_take         (head_take),
    .head_drop         (head_drop),
    .params_ready      (params_ready),
    .noise_variance    (noise_variance),
    .path_delay        (path_delay),
    .path_doppler      (path_doppler),
    .path_gain_i       (path_gain_i),
    .path_gain_q       (path_gain_q),
    .word_discarded    (word_discarded)
  );

  sram_64x64 u_path_mem (
    .clk        (core_clk),
    .enable     (path_mem_enable),
    .write      (path_mem_write),
    .address    (path_mem_address),
    .write_data (path_mem_write_data),
    .read_data  (path_mem_read_data)
  );

  // output stage and ring signals
  logic        output_clk;
  logic        out_start;
  logic        out_parity;
  logic [7:0]  out_frame_number;
  logic        out_busy;
  logic        read_done;
  logic        belief_enable;
  logic        belief_half;
  logic [7:0]  belief_address;
  logic [31:0] belief_read_data;
  logic        frame_sent;
  logic [31:0] frame_signature;
  logic [7:0]  sent_frame_number;
  logic       config_valid;
  logic [3:0] config_iterations;
  logic [3:0] config_damping;
  logic       config_enable;
  logic       event_no_list;
  logic       event_stale_list;

  // detection engine, with its lane clock gates, and the bank wrappers
  logic        obs_bank0_enable;
  logic        obs_bank0_write;
  logic [7:0]  obs_bank0_address;
  logic [63:0] obs_bank0_write_data;
  logic [63:0] obs_bank0_read_data;
  logic        obs_bank1_enable;
  logic        obs_bank1_write;
  logic [7:0]  obs_bank1_address;
  logic [63:0] obs_bank1_write_data;
  logic [63:0] obs_bank1_read_data;
  logic        belief_p0_h0_enable;
  logic        belief_p0_h0_write;
  logic [7:0]  belief_p0_h0_address;
  logic [31:0] belief_p0_h0_write_data;
  logic [31:0] belief_p0_h0_read_data;
  logic        belief_p0_h1_enable;
  logic        belief_p0_h1_write;
  logic [7:0]  belief_p0_h1_address;
  logic [31:0] belief_p0_h1_write_data;
  logic [31:0] belief_p0_h1_read_data;
  logic        belief_p1_h0_enable;
  logic        belief_p1_h0_write;
  logic [7:0]  belief_p1_h0_address;
  logic [31:0] belief_p1_h0_write_data;
  logic [31:0] belief_p1_h0_read_data;
  logic        belief_p1_h1_enable;
  logic        belief_p1_h1_write;
  logic [7:0]  belief_p1_h1_address;
  logic [31:0] belief_p1_h1_write_data;
  logic [31:0] belief_p1_h1_read_data;

  detect_engine #(.EDGE_LANES(EDGE_LANES)) u_detect_engine (
    .clk                (core_clk),
    .rst_n              (detect_rst_n),
    .scan_en            (scan_en),
    .rx_grant           (rx_grant),
    .rx_buffer          (rx_buffer),
    .rx_done            (rx_done),
    .rx_frame_number    (rx_frame_number),
    .tf_start           (tf_start),
    .tf_buffer          (tf_buffer),
    .tf_done            (tf_done),
    .det_buffer         (det_buffer),
    .det_enable         (det_enable),
    .det_address        (det_address),
    .det_read_data      (det_read_data),
    .head_valid         (head_valid),
    .head_frame_number  (head_frame_number),
    .head_take          (head_take),
    .head_drop          (head_drop),
    .params_ready       (params_ready),
    .noise_variance     (noise_variance),
    .path_delay         (path_delay),
    .path_doppler       (path_doppler),
    .path_gain_i        (path_gain_i),
    .path_gain_q        (path_gain_q),
    .config_valid       (config_valid),
    .config_iterations  (config_iterations),
    .config_damping     (config_damping),
    .config_enable      (config_enable),
    .out_start          (out_start),
    .out_parity         (out_parity),
    .out_frame_number   (out_frame_number),
    .read_done          (read_done),
    .belief_enable      (belief_enable),
    .belief_half        (belief_half),
    .belief_address     (belief_address),
    .belief_read_data   (belief_read_data),
    .event_no_list      (event_no_list),
    .event_stale_list   (event_stale_list),
    .obs_bank0_enable     (obs_bank0_enable),
    .obs_bank0_write      (obs_bank0_write),
    .obs_bank0_address    (obs_bank0_address),
    .obs_bank0_write_data (obs_bank0_write_data),
    .obs_bank0_read_data  (obs_bank0_read_data),
    .obs_bank1_enable     (obs_bank1_enable),
    .obs_bank1_write      (obs_bank1_write),
    .obs_bank1_address    (obs_bank1_address),
    .obs_bank1_write_data (obs_bank1_write_data),
    .obs_bank1_read_data  (obs_bank1_read_data),
    .belief_p0_h0_enable     (belief_p0_h0_enable),
    .belief_p0_h0_write      (belief_p0_h0_write),
    .belief_p0_h0_address    (belief_p0_h0_address),
    .belief_p0_h0_write_data (belief_p0_h0_write_data),
    .belief_p0_h0_read_data  (belief_p0_h0_read_data),
    .belief_p0_h1_enable     (belief_p0_h1_enable),
    .belief_p0_h1_write      (belief_p0_h1_write),
    .belief_p0_h1_address    (belief_p0_h1_address),
    .belief_p0_h1_write_data (belief_p0_h1_write_data),
    .belief_p0_h1_read_data  (belief_p0_h1_read_data),
    .belief_p1_h0_enable     (belief_p1_h0_enable),
    .belief_p1_h0_write      (belief_p1_h0_write),
    .belief_p1_h0_address    (belief_p1_h0_address),
    .belief_p1_h0_write_data (belief_p1_h0_write_data),
    .belief_p1_h0_read_data  (belief_p1_h0_read_data),
    .belief_p1_h1_enable     (belief_p1_h1_enable),
    .belief_p1_h1_write      (belief_p1_h1_write),
    .belief_p1_h1_address    (belief_p1_h1_address),
    .belief_p1_h1_write_data (belief_p1_h1_write_data),
    .belief_p1_h1_read_data  (belief_p1_h1_read_data)
  );

  sram_256x64 u_obs_bank0 (
    .clk        (core_clk),
    .enable     (obs_bank0_enable),
    .write      (obs_bank0_write),
    .address    (obs_bank0_address),
    .write_data (obs_bank0_write_data),
    .read_data  (obs_bank0_read_data)
  );

  sram_256x64 u_obs_bank1 (
    .clk        (core_clk),
    .enable     (obs_bank1_enable),
    .write      (obs_bank1_write),
    .address    (obs_bank1_address),
    .write_data (obs_bank1_write_data),
    .read_data  (obs_bank1_read_data)
  );

  sram_256x32 u_belief_p0_h0 (
    .clk        (core_clk),
    .enable     (belief_p0_h0_enable),
    .write      (belief_p0_h0_write),
    .address    (belief_p0_h0_address),
    .write_data (belief_p0_h0_write_data),
    .read_data  (belief_p0_h0_read_data)
  );

  sram_256x32 u_belief_p0_h1 (
    .clk        (core_clk),
    .enable     (belief_p0_h1_enable),
    .write      (belief_p0_h1_write),
    .address    (belief_p0_h1_address),
    .write_data (belief_p0_h1_write_data),
    .read_data  (belief_p0_h1_read_data)
  );

  sram_256x32 u_belief_p1_h0 (
    .clk        (core_clk),
    .enable     (belief_p1_h0_enable),
    .write      (belief_p1_h0_write),
    .address    (belief_p1_h0_address),
    .write_data (belief_p1_h0_write_data),
    .read_data  (belief_p1_h0_read_data)
  );

  sram_256x32 u_belief_p1_h1 (
    .clk        (core_clk),
    .enable     (belief_p1_h1_enable),
    .write      (belief_p1_h1_write),
    .address    (belief_p1_h1_address),
    .write_data (belief_p1_h1_write_data),
    .read_data  (belief_p1_h1_read_data)
  );

  // output stage on its own gated clock
  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (out_start | out_busy),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  llr_output u_llr_output (
    .clk               (output_clk),
    .rst_n             (output_rst_n),
    .out_start         (out_start),
    .out_parity        (out_parity),
    .out_frame_number  (out_frame_number),
    .out_busy          (out_busy),
    .read_done         (read_done),
    .belief_enable     (belief_enable),
    .belief_half       (belief_half),
    .belief_address    (belief_address),
    .belief_read_data  (belief_read_data),
    .m_axis_llr_tdata  (m_axis_llr_tdata),
    .m_axis_llr_tvalid (m_axis_llr_tvalid),
    .m_axis_llr_tlast  (m_axis_llr_tlast),
    .m_axis_llr_tready (m_axis_llr_tready),
    .frame_sent        (frame_sent),
    .frame_signature   (frame_signature),
    .sent_frame_number (sent_frame_number)
  );

  // register ring, configuration and status
  ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_unit_rst_n),
    .core_clk             (core_clk),
    .core_rst_n           (status_rst_n),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .config_valid         (config_valid),
    .config_iterations    (config_iterations),
    .config_damping       (config_damping),
    .config_enable        (config_enable),
    .event_frame_sent     (frame_sent),
    .sent_frame_number    (sent_frame_number),
    .frame_signature      (frame_signature),
    .event_no_list        (event_no_list),
    .event_stale_list     (event_stale_list),
    .event_malformed      (rx_malformed),
    .event_word_discarded (word_discarded)
  );

endmodule
