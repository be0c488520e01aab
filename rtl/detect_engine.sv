// Detection engine: the sequencer, the shared edge coefficient, the bank switch and
// one observation lane and one variable lane per Doppler half. The lanes run on their
// own gated clocks, opened by the sequencer for their passes.
module detect_engine #(
    parameter int EDGE_LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // frame writer
    output logic         rx_grant,
    output logic         rx_buffer,
    input  logic         rx_done,
    input  logic [7:0]   rx_frame_number,

    // Doppler transform
    output logic         tf_start,
    output logic         tf_buffer,
    input  logic         tf_done,

    // frame-buffer read port
    output logic         det_buffer,
    output logic         det_enable,
    output logic [8:0]   det_address,
    input  logic [31:0]  det_read_data,

    // path table
    input  logic         head_valid,
    input  logic [7:0]   head_frame_number,
    output logic         head_take,
    output logic         head_drop,
    input  logic         params_ready,
    input  logic [15:0]  noise_variance,
    input  logic [19:0]  path_delay,
    input  logic [15:0]  path_doppler,
    input  logic [47:0]  path_gain_i,
    input  logic [47:0]  path_gain_q,

    // configuration
    input  logic         config_valid,
    input  logic [3:0]   config_iterations,
    input  logic [3:0]   config_damping,
    input  logic         config_enable,

    // output stage
    output logic         out_start,
    output logic         out_parity,
    output logic [7:0]   out_frame_number,
    input  logic         read_done,
    input  logic         belief_enable,
    input  logic         belief_half,
    input  logic [7:0]   belief_address,
    output logic [31:0]  belief_read_data,

    // status events
    output logic         event_no_list,
    output logic         event_stale_list,

    // bank wrappers
    output logic         obs_bank0_enable,
    output logic         obs_bank0_write,
    output logic [7:0]   obs_bank0_address,
    output logic [63:0]  obs_bank0_write_data,
    input  logic [63:0]  obs_bank0_read_data,
    output logic         obs_bank1_enable,
    output logic         obs_bank1_write,
    output logic [7:0]   obs_bank1_address,
    output logic [63:0]  obs_bank1_write_data,
    input  logic [63:0]  obs_bank1_read_data,
    output logic         belief_p0_h0_enable,
    output logic         belief_p0_h0_write,
    output logic [7:0]   belief_p0_h0_address,
    output logic [31:0]  belief_p0_h0_write_data,
    input  logic [31:0]  belief_p0_h0_read_data,
    output logic         belief_p0_h1_enable,
    output logic         belief_p0_h1_write,
    output logic [7:0]   belief_p0_h1_address,
    output logic [31:0]  belief_p0_h1_write_data,
    input  logic [31:0]  belief_p0_h1_read_data,
    output logic         belief_p1_h0_enable,
    output logic         belief_p1_h0_write,
    output logic [7:0]   belief_p1_h0_address,
    output logic [31:0]  belief_p1_h0_write_data,
    input  logic [31:0]  belief_p1_h0_read_data,
    output logic         belief_p1_h1_enable,
    output logic         belief_p1_h1_write,
    output logic [7:0]   belief_p1_h1_address,
    output logic [31:0]  belief_p1_h1_write_data,
    input  logic [31:0]  belief_p1_h1_read_data
);

    // sequencer to lanes, coefficient unit and switch
    logic                           obs_clock_enable;
    logic                           var_clock_enable;
    logic                           obs_edge_valid;
    logic                           var_edge_valid;
    logic [1:0]                     edge_slot;
    logic                           prior;
    logic [EDGE_LANES-1:0]          sample_valid;
    logic [3:0]                     damping;
    logic [55:0]                    path_power;
    logic [21:0]                    variance_floor;
    logic [15:0]                    frame_noise;
    logic [8:0]                     phase_index;
    logic                           phase_negate;
    logic [11:0]                    edge_gain_i;
    logic [11:0]                    edge_gain_q;
    logic                           observation_enable;
    logic                           observation_write;
    logic [7:0]                     observation_address;
    logic                           observation_swap;
    logic                           belief_read_enable;
    logic                           belief_read_parity;
    logic [7:0]                     belief_read_address;
    logic                           belief_read_swap;
    logic                           belief_write_enable;
    logic                           belief_write_parity;
    logic [7:0]                     belief_write_address;
    logic                           belief_write_swap;

    detect_sequencer #(
        .EDGE_LANES (EDGE_LANES)
    ) u_sequencer (
        .clk                  (clk),
        .rst_n                (rst_n),
        .rx_grant             (rx_grant),
        .rx_buffer            (rx_buffer),
        .rx_done              (rx_done),
        .rx_frame_number      (rx_frame_number),
        .tf_start             (tf_start),
        .tf_buffer            (tf_buffer),
        .tf_done              (tf_done),
        .det_buffer           (det_buffer),
        .det_enable           (det_enable),
        .det_address          (det_address),
        .head_valid           (head_valid),
        .head_frame_number    (head_frame_number),
        .head_take            (head_take),
        .head_drop            (head_drop),
        .params_ready         (params_ready),
        .noise_variance       (noise_variance),
        .path_delay           (path_delay),
        .path_doppler         (path_doppler),
        .path_gain_i          (path_gain_i),
        .path_gain_q          (path_gain_q),
        .config_valid         (config_valid),
        .config_iterations    (config_iterations),
        .config_damping       (config_damping),
        .config_enable        (config_enable),
        .out_start            (out_start),
        .out_parity           (out_parity),
        .out_frame_number     (out_frame_number),
        .read_done            (read_done),
        .event_no_list        (event_no_list),
        .event_stale_list     (event_stale_list),
        .obs_clock_enable     (obs_clock_enable),
        .var_clock_enable     (var_clock_enable),
        .obs_edge_valid       (obs_edge_valid),
        .var_edge_valid       (var_edge_valid),
        .edge_slot            (edge_slot),
        .prior                (prior),
        .sample_valid         (sample_valid),
        .damping              (damping),
        .path_power           (path_power),
        .variance_floor       (variance_floor),
        .frame_noise          (frame_noise),
        .phase_index          (phase_index),
        .phase_negate         (phase_negate),
        .edge_gain_i          (edge_gain_i),
        .edge_gain_q          (edge_gain_q),
        .observation_enable   (observation_enable),
        .observation_write    (observation_write),
        .observation_address  (observation_address),
        .observation_swap     (observation_swap),
        .belief_read_enable   (belief_read_enable),
        .belief_read_parity   (belief_read_parity),
        .belief_read_address  (belief_read_address),
        .belief_read_swap     (belief_read_swap),
        .belief_write_enable  (belief_write_enable),
        .belief_write_parity  (belief_write_parity),
        .belief_write_address (belief_write_address),
        .belief_write_swap    (belief_write_swap)
    );

    // edge coefficients for both passes
    logic [EDGE_LANES-1:0][12:0] coefficient_i;
    logic [EDGE_LANES-1:0][12:0] coefficient_q;

    edge_coefficient #(
        .EDGE_LANES (EDGE_LANES)
    ) u_edge_coefficient (
        .clk           (clk),
        .phase_index   (phase_index),
        .phase_negate  (phase_negate),
        .gain_i        (edge_gain_i),
        .gain_q        (edge_gain_q),
        .coefficient_i (coefficient_i),
        .coefficient_q (coefficient_q)
    );

    // banks
    logic [EDGE_LANES-1:0][63:0] observation_write_data;
    logic [EDGE_LANES-1:0][63:0] observation_read_data;
    logic [EDGE_LANES-1:0][31:0] belief_write_data;
    logic [EDGE_LANES-1:0][31:0] lane_belief_data;

    bank_switch #(
        .EDGE_LANES (EDGE_LANES)
    ) u_bank_switch (
        .clk                     (clk),
        .observation_enable      (observation_enable),
        .observation_write       (observation_write),
        .observation_address     (observation_address),
        .observation_swap        (observation_swap),
        .observation_write_data  (observation_write_data),
        .observation_read_data   (observation_read_data),
        .belief_read_enable      (belief_read_enable),
        .belief_read_parity      (belief_read_parity),
        .belief_read_address     (belief_read_address),
        .belief_read_swap        (belief_read_swap),
        .belief_read_data        (lane_belief_data),
        .belief_write_enable     (belief_write_enable),
        .belief_write_parity     (belief_write_parity),
        .belief_write_address    (belief_write_address),
        .belief_write_swap       (belief_write_swap),
        .belief_write_data       (belief_write_data),
        .out_parity              (out_parity),
        .output_enable           (belief_enable),
        .output_half             (belief_half),
        .output_address          (belief_address),
        .output_read_data        (belief_read_data),
        .obs_bank0_enable        (obs_bank0_enable),
        .obs_bank0_write         (obs_bank0_write),
        .obs_bank0_address       (obs_bank0_address),
        .obs_bank0_write_data    (obs_bank0_write_data),
        .obs_bank0_read_data     (obs_bank0_read_data),
        .obs_bank1_enable        (obs_bank1_enable),
        .obs_bank1_write         (obs_bank1_write),
        .obs_bank1_address       (obs_bank1_address),
        .obs_bank1_write_data    (obs_bank1_write_data),
        .obs_bank1_read_data     (obs_bank1_read_data),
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

    // lane clocks
    logic obs_clk;
    logic var_clk;

    clock_gate u_obs_gate (
        .clk         (clk),
        .enable      (obs_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (obs_clk)
    );

    clock_gate u_var_gate (
        .clk         (clk),
        .enable      (var_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (var_clk)
    );

    // one lane pair per Doppler half
    for (genvar lane = 0; lane < EDGE_LANES; lane++) begin : g_lane
        obs_lane u_obs_lane (
            .clk                    (obs_clk),
            .rst_n                  (rst_n),
            .edge_valid             (obs_edge_valid),
            .edge_slot              (edge_slot),
            .prior                  (prior),
            .path_power             (path_power),
            .noise_variance         (frame_noise),
            .coefficient_i          (coefficient_i[lane]),
            .coefficient_q          (coefficient_q[lane]),
            .belief_data            (lane_belief_data[lane]),
            .sample_valid           (sample_valid[lane]),
            .sample_data            (det_read_data),
            .observation_write_data (observation_write_data[lane])
        );

        var_lane u_var_lane (
            .clk               (var_clk),
            .rst_n             (rst_n),
            .edge_valid        (var_edge_valid),
            .edge_slot         (edge_slot),
            .prior             (prior),
            .damping           (damping),
            .path_power        (path_power),
            .variance_floor    (variance_floor),
            .coefficient_i     (coefficient_i[lane]),
            .coefficient_q     (coefficient_q[lane]),
            .observation_data  (observation_read_data[lane]),
            .belief_data       (lane_belief_data[lane]),
            .belief_write_data (belief_write_data[lane])
        );
    end

endmodule
