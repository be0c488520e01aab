// Detection control: keeps the state of both frame buffers, pairs a transformed frame
// with its path list, and runs the observation and variable passes of each iteration.
// Within a pass one counter walks the cells (Doppler outer, delay inner, four slots a
// cell) and every bank address, lane strobe and phase index is registered from it, so
// they reach the pins in the cycle after the count. The variable pass delays its belief
// reads and lane strobes by one more cycle. A pass drains before the next one starts.
module detect_sequencer #(
    parameter int EDGE_LANES = 2
) (
    input  logic                        clk,
    input  logic                        rst_n,

    // frame writer
    output logic                        rx_grant,
    output logic                        rx_buffer,
    input  logic                        rx_done,
    input  logic [7:0]                  rx_frame_number,

    // Doppler transform
    output logic                        tf_start,
    output logic                        tf_buffer,
    input  logic                        tf_done,

    // frame-buffer read port
    output logic                        det_buffer,
    output logic                        det_enable,
    output logic [8:0]                  det_address,

    // path table
    input  logic                        head_valid,
    input  logic [7:0]                  head_frame_number,
    output logic                        head_take,
    output logic                        head_drop,
    input  logic                        params_ready,
    input  logic [15:0]                 noise_variance,
    input  logic [19:0]                 path_delay,
    input  logic [15:0]                 path_doppler,
    input  logic [47:0]                 path_gain_i,
    input  logic [47:0]                 path_gain_q,

    // configuration from the ring
    input  logic                        config_valid,
    input  logic [3:0]                  config_iterations,
    input  logic [3:0]                  config_damping,
    input  logic                        config_enable,

    // output stage
    output logic                        out_start,
    output logic                        out_parity,
    output logic [7:0]                  out_frame_number,
    input  logic                        read_done,

    // status events
    output logic                        event_no_list,
    output logic                        event_stale_list,

    // lane clock gates
    output logic                        obs_clock_enable,
    output logic                        var_clock_enable,

    // lane control
    output logic                        obs_edge_valid,
    output logic                        var_edge_valid,
    output logic [1:0]                  edge_slot,
    output logic                        prior,
    output logic [EDGE_LANES-1:0]       sample_valid,
    output logic [3:0]                  damping,
    output logic [55:0]                 path_power,
    output logic [21:0]                 variance_floor,
    output logic [15:0]                 frame_noise,

    // edge coefficient
    output logic [8:0]                  phase_index,
    output logic                        phase_negate,
    output logic [11:0]                 edge_gain_i,
    output logic [11:0]                 edge_gain_q,

    // bank switch
    output logic                        observation_enable,
    output logic                        observation_write,
    output logic [7:0]                  observation_address,
    output logic                        observation_swap,
    output logic                        belief_read_enable,
    output logic                        belief_read_parity,
    output logic [7:0]                  belief_read_address,
    output logic                        belief_read_swap,
    output logic                        belief_write_enable,
    output logic                        belief_write_parity,
    output logic [7:0]                  belief_write_address,
    output logic                        belief_write_swap
);

    localparam int PASS_CYCLES = 2048 / EDGE_LANES;
    localparam int DOPPLER_BITS = (EDGE_LANES > 1) ? 3 : 4;

    // Write delays from the count of a cell's or symbol's first edge to its write,
    // set by the lane pipelines. The variable pass reads beliefs a cycle after the
    // count, so its 17 is 16 cycles from the belief read.
    localparam int OBS_WRITE_DELAY = 13;
    localparam int VAR_WRITE_DELAY = 17;
    localparam int OBS_LAST = PASS_CYCLES - 4 + OBS_WRITE_DELAY;
    localparam int VAR_LAST = PASS_CYCLES - 4 + VAR_WRITE_DELAY;

    localparam logic [2:0] FREE         = 3'd0;
    localparam logic [2:0] RECEIVING    = 3'd1;
    localparam logic [2:0] RECEIVED     = 3'd2;
    localparam logic [2:0] TRANSFORMING = 3'd3;
    localparam logic [2:0] WAITING      = 3'd4;
    localparam logic [2:0] DETECTING    = 3'd5;

    localparam logic [2:0] IDLE     = 3'd0;
    localparam logic [2:0] SETTLE   = 3'd1;
    localparam logic [2:0] FETCH    = 3'd2;
    localparam logic [2:0] POWER    = 3'd3;
    localparam logic [2:0] OBS_PASS = 3'd4;
    localparam logic [2:0] VAR_HOLD = 3'd5;
    localparam logic [2:0] VAR_PASS = 3'd6;
    localparam logic [2:0] FINISH   = 3'd7;

    logic [1:0][2:0] buffer_state;
    logic [1:0][7:0] buffer_frame;
    logic [2:0]      state;

    // buffer events
    logic       grant_now;
    logic       grant_index;
    logic       transform_now;
    logic       transform_index;
    logic       transform_busy;
    logic       candidate_found;
    logic       candidate;
    logic       older_waiting;
    logic       start_now;
    logic       no_list_now;
    logic       stale_now;
    logic       release_now;
    logic [7:0] list_distance;

    assign grant_now = !rx_grant && !rx_done && (buffer_state[0] == FREE || buffer_state[1] == FREE);
    assign grant_index = (buffer_state[0] == FREE) ? 1'b0 : 1'b1;
    assign transform_now = !transform_busy && (buffer_state[0] == RECEIVED || buffer_state[1] == RECEIVED);
    assign transform_index = (buffer_state[0] == RECEIVED) ? 1'b0 : 1'b1;

    // frames start in arrival order
    always_comb begin
        candidate_found = 1'b1;
        if (buffer_state[older_waiting] == WAITING) begin
            candidate = older_waiting;
        end else if (buffer_state[!older_waiting] == WAITING) begin
            candidate = !older_waiting;
        end else begin
            candidate = 1'b0;
            candidate_found = 1'b0;
        end
    end

    assign list_distance = buffer_frame[candidate] - head_frame_number;
    assign start_now = (state == IDLE) && candidate_found && config_valid && config_enable && head_valid
                     && (list_distance == 8'd0);
    assign stale_now = (state == IDLE) && candidate_found && config_valid && config_enable && head_valid
                     && (list_distance != 8'd0) && !list_distance[7];
    assign no_list_now = (state == IDLE) && candidate_found && config_valid && config_enable && head_valid
                       && list_distance[7];

    // buffer states
    logic [1:0][2:0] buffer_state_next;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            buffer_state_next[b] = buffer_state[b];
            case (buffer_state[b])
                FREE: begin
                    if (grant_now && grant_index == 1'(b)) begin
                        buffer_state_next[b] = RECEIVING;
                    end
                end
                RECEIVING: begin
                    if (rx_done && rx_buffer == 1'(b)) begin
                        buffer_state_next[b] = RECEIVED;
                    end
                end
                RECEIVED: begin
                    if (transform_now && transform_index == 1'(b)) begin
                        buffer_state_next[b] = TRANSFORMING;
                    end
                end
                TRANSFORMING: begin
                    if (tf_done && tf_buffer == 1'(b)) begin
                        buffer_state_next[b] = WAITING;
                    end
                end
                WAITING: begin
                    if (start_now && candidate == 1'(b)) begin
                        buffer_state_next[b] = DETECTING;
                    end else if (no_list_now && candidate == 1'(b)) begin
                        buffer_state_next[b] = FREE;
                    end
                end
                DETECTING: begin
                    if (release_now && det_buffer == 1'(b)) begin
                        buffer_state_next[b] = FREE;
                    end
                end
                default: begin
                    buffer_state_next[b] = FREE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_state <= {FREE, FREE};
            buffer_frame <= '0;
            older_waiting <= 1'b0;
            rx_grant <= 1'b0;
            rx_buffer <= 1'b0;
            tf_start <= 1'b0;
            tf_buffer <= 1'b0;
            transform_busy <= 1'b0;
        end else begin
            buffer_state <= buffer_state_next;

            // frame writer grant, lowered for a cycle after each frame
            if (rx_done) begin
                rx_grant <= 1'b0;
                buffer_frame[rx_buffer] <= rx_frame_number;
            end else if (grant_now) begin
                rx_grant <= 1'b1;
                rx_buffer <= grant_index;
            end

            // transform, one buffer at a time
            tf_start <= transform_now;
            if (transform_now) begin
                tf_buffer <= transform_index;
                transform_busy <= 1'b1;
            end else if (tf_done) begin
                transform_busy <= 1'b0;
                older_waiting <= (buffer_state[!tf_buffer] == WAITING) ? !tf_buffer : tf_buffer;
            end
        end
    end

    // frame start and pass control
    logic [3:0]  iterations;
    logic [3:0]  iteration;
    logic [3:0]  step;
    logic [11:0] pass_count;
    logic        final_iteration;
    logic        output_active;
    logic [7:0]  frame_number;
    logic        pass_end;

    logic [3:0][4:0]         delay;
    logic [3:0][3:0]         doppler;
    logic [3:0][11:0]        gain_i;
    logic [3:0][11:0]        gain_q;
    logic [3:0][13:0]        power;

    assign path_power = power;
    assign final_iteration = (iteration == iterations);
    assign pass_end = (state == OBS_PASS) ? (pass_count == 12'(OBS_LAST)) : (pass_count == 12'(VAR_LAST));
    assign release_now = (state == OBS_PASS) && pass_end && final_iteration;

    // gain power, one multiplier over eight steps
    logic signed [22:0] power_operand;
    logic [22:0]        square;
    logic [23:0]        square_sum;

    assign power_operand = 23'($signed(step[0] ? gain_q[step[2:1]] : gain_i[step[2:1]]));

    always_ff @(posedge clk) begin
        square <= power_operand * power_operand;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= '0;
            iteration <= 4'd1;
            iterations <= 4'd8;
            damping <= '0;
            pass_count <= '0;
            output_active <= 1'b0;
            frame_number <= '0;
            det_buffer <= 1'b0;
            head_take <= 1'b0;
            head_drop <= 1'b0;
            event_no_list <= 1'b0;
            event_stale_list <= 1'b0;
            out_start <= 1'b0;
            out_parity <= 1'b0;
            out_frame_number <= '0;
            delay <= '0;
            doppler <= '0;
            gain_i <= '0;
            gain_q <= '0;
            power <= '0;
            square_sum <= '0;
            frame_noise <= '0;
            variance_floor <= '0;
        end else begin
            head_take <= start_now;
            head_drop <= stale_now;
            event_stale_list <= stale_now;
            event_no_list <= no_list_now;
            out_start <= 1'b0;

            if (read_done) begin
                output_active <= 1'b0;
            end

            case (state)
                IDLE: begin
                    step <= '0;
                    if (start_now) begin
                        iterations <= (config_iterations == 4'd0 || config_iterations > 4'd8) ? 4'd8
                                                                                            : config_iterations;
                        damping <= config_damping;
                        frame_number <= buffer_frame[candidate];
                        det_buffer <= candidate;
                        state <= FETCH;
                    end else if (stale_now || no_list_now) begin
                        state <= SETTLE;
                    end
                end

                // the path table shows its next head a cycle after a drop
                SETTLE: begin
                    step <= step + 4'd1;
                    if (step == 4'd1) begin
                        state <= IDLE;
                    end
                end

                FETCH: begin
                    if (params_ready) begin
                        for (int p = 0; p < 4; p++) begin
                            delay[p] <= path_delay[5 * p +: 5];
                            doppler[p] <= path_doppler[4 * p +: 4];
                            gain_i[p] <= path_gain_i[12 * p +: 12];
                            gain_q[p] <= path_gain_q[12 * p +: 12];
                        end
                        frame_noise <= noise_variance;
                        variance_floor <= (noise_variance < 16'd16) ? 22'd1024 : {noise_variance, 6'd0};
                        state <= POWER;
                    end
                end

                // square in step s, summed in step s+1
                POWER: begin
                    step <= step + 4'd1;
                    if (step != 4'd0) begin
                        if (step[0]) begin
                            square_sum <= {1'b0, square};
                        end else begin
                            power[step[2:1] - 2'd1] <= 14'((square_sum + {1'b0, square} + 24'd512) >> 10);
                        end
                    end
                    if (step == 4'd8) begin
                        iteration <= 4'd1;
                        pass_count <= '0;
                        state <= OBS_PASS;
                    end
                end

                OBS_PASS: begin
                    pass_count <= pass_count + 12'd1;
                    if (pass_end) begin
                        pass_count <= '0;
                        if (output_active && out_parity == iteration[0]) begin
                            state <= VAR_HOLD;
                        end else begin
                            state <= VAR_PASS;
                        end
                    end
                end

                // never write a parity that the output stage still reads
                VAR_HOLD: begin
                    if (!output_active) begin
                        state <= VAR_PASS;
                    end
                end

                VAR_PASS: begin
                    pass_count <= pass_count + 12'd1;
                    if (pass_end) begin
                        pass_count <= '0;
                        if (final_iteration) begin
                            state <= FINISH;
                        end else begin
                            iteration <= iteration + 4'd1;
                            state <= OBS_PASS;
                        end
                    end
                end

                default: begin
                    if (!output_active) begin
                        out_start <= 1'b1;
                        out_parity <= iterations[0];
                        out_frame_number <= frame_number;
                        output_active <= 1'b1;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // read position of the count: slot, delay, Doppler of lane 0
    logic                  reading;
    logic [1:0]            slot;
    logic [4:0]            row;
    logic [3:0]            column;
    logic [4:0]            slot_delay;
    logic signed [3:0]     slot_doppler;
    logic [5:0]            delay_sum;
    logic [4:0]            symbol_row;
    logic [3:0]            symbol_column;
    logic [3:0]            cell_column;
    logic                  wrap;
    logic signed [8:0]     doppler_wide;
    logic signed [8:0]     row_wide;
    logic [8:0]            doppler_product;
    logic [8:0]            wrap_phase;
    logic                  observing;

    assign observing = (state == OBS_PASS);
    assign reading = (state == OBS_PASS || state == VAR_PASS) && (pass_count < 12'(PASS_CYCLES));
    assign slot = pass_count[1:0];
    assign row = pass_count[6:2];
    assign column = 4'(pass_count[6 + DOPPLER_BITS:7]);
    assign slot_delay = delay[slot];
    assign slot_doppler = doppler[slot];

    // The observation pass walks cells and the variable pass walks symbols. The
    // partner is one path away in the other direction, and the edge's phase is
    // kp * symbol delay less 32 * cell Doppler when the path wraps in delay.
    always_comb begin
        if (observing) begin
            delay_sum = {1'b0, row} - {1'b0, slot_delay};
            wrap = delay_sum[5];
            symbol_row = delay_sum[4:0];
            symbol_column = column - slot_doppler;
            cell_column = column;
        end else begin
            delay_sum = {1'b0, row} + {1'b0, slot_delay};
            wrap = delay_sum[5];
            symbol_row = row;
            symbol_column = column;
            cell_column = column + slot_doppler;
        end
    end

    assign doppler_wide = 9'(slot_doppler);
    assign row_wide = {4'd0, symbol_row};
    assign doppler_product = doppler_wide * row_wide;
    assign wrap_phase = wrap ? {cell_column, 5'd0} : 9'd0;

    // write position, one write delay behind the count
    logic [11:0] write_count;
    logic        writing;

    assign write_count = pass_count - (observing ? 12'(OBS_WRITE_DELAY) : 12'(VAR_WRITE_DELAY));
    assign writing = (state == OBS_PASS || state == VAR_PASS) && (write_count < 12'(PASS_CYCLES))
                   && (write_count[1:0] == 2'd0);

    // The variable pass issues its observation reads and phase indices from the
    // count, and its belief reads and lane strobes a cycle later, which gives the
    // lanes a cycle for the residual product before the belief arrives.
    logic       lag_valid;
    logic [1:0] lag_slot;
    logic       lag_read_enable;
    logic [7:0] lag_read_address;
    logic       lag_read_swap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_valid <= 1'b0;
            lag_slot <= '0;
            lag_read_enable <= 1'b0;
            lag_read_address <= '0;
            lag_read_swap <= 1'b0;
        end else begin
            lag_valid <= reading && !observing;
            lag_slot <= slot;
            lag_read_enable <= reading && !observing && (iteration != 4'd1) && (slot == 2'd0);
            lag_read_address <= {symbol_column[2:0], symbol_row};
            lag_read_swap <= symbol_column[3];
        end
    end

    // registered strobes and addresses, on the pins one cycle after the count
    logic [2:0][EDGE_LANES-1:0] sample_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            obs_edge_valid <= 1'b0;
            var_edge_valid <= 1'b0;
            edge_slot <= '0;
            prior <= 1'b1;
            det_enable <= 1'b0;
            det_address <= '0;
            sample_pipe <= '0;
            observation_enable <= 1'b0;
            observation_write <= 1'b0;
            observation_address <= '0;
            observation_swap <= 1'b0;
            belief_read_enable <= 1'b0;
            belief_read_parity <= 1'b0;
            belief_read_address <= '0;
            belief_read_swap <= 1'b0;
            belief_write_enable <= 1'b0;
            belief_write_parity <= 1'b0;
            belief_write_address <= '0;
            belief_write_swap <= 1'b0;
            phase_index <= '0;
            phase_negate <= 1'b0;
            edge_gain_i <= '0;
            edge_gain_q <= '0;
            obs_clock_enable <= 1'b0;
            var_clock_enable <= 1'b0;
        end else begin
            obs_edge_valid <= reading && observing;
            var_edge_valid <= lag_valid;
            edge_slot <= observing ? slot : lag_slot;
            prior <= (iteration == 4'd1);

            // frame buffer: lane 0 in slot 0, lane 1 in slot 2
            det_enable <= reading && observing && (slot == 2'd0 || (EDGE_LANES > 1 && slot == 2'd2));
            det_address <= {row, slot[1] ? 1'b1 : column[3], column[2:0]};
            sample_pipe[0] <= '0;
            if (reading && observing) begin
                sample_pipe[0][0] <= (slot == 2'd0);
                if (EDGE_LANES > 1) begin
                    sample_pipe[0][EDGE_LANES-1] <= (slot == 2'd2);
                end
            end
            sample_pipe[2:1] <= sample_pipe[1:0];

            // observation banks: written in the observation pass, read in the variable pass
            if (observing) begin
                observation_enable <= writing;
                observation_write <= 1'b1;
                observation_address <= {write_count[9:7], write_count[6:2]};
                observation_swap <= (EDGE_LANES == 1) && write_count[10];
            end else begin
                observation_enable <= reading;
                observation_write <= 1'b0;
                observation_address <= {cell_column[2:0], delay_sum[4:0]};
                observation_swap <= cell_column[3];
            end

            // belief banks: the old parity is read, the new one written
            belief_read_parity <= !iteration[0];
            belief_write_parity <= iteration[0];
            if (observing) begin
                belief_read_enable <= reading && (iteration != 4'd1);
                belief_read_address <= {symbol_column[2:0], symbol_row};
                belief_read_swap <= symbol_column[3];
            end else begin
                belief_read_enable <= lag_read_enable;
                belief_read_address <= lag_read_address;
                belief_read_swap <= lag_read_swap;
            end
            belief_write_enable <= writing && !observing;
            belief_write_address <= {write_count[9:7], write_count[6:2]};
            belief_write_swap <= (EDGE_LANES == 1) && write_count[10];

            // edge coefficient
            phase_index <= doppler_product - wrap_phase;
            phase_negate <= wrap;
            edge_gain_i <= gain_i[slot];
            edge_gain_q <= gain_q[slot];

            // lane clocks
            obs_clock_enable <= (state == OBS_PASS);
            var_clock_enable <= (state == VAR_PASS);
        end
    end

    assign sample_valid = sample_pipe[2];

endmodule
