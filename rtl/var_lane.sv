// Variable-node lane: scores the four points of one symbol from its four edges and
// writes the damped new belief. Edges arrive one a cycle, their observation words and
// coefficients one cycle ahead of the symbol's old belief, and the symbol's write data
// is ready 16 cycles after its belief read was issued. Each stage holds at most one
// multiplier level or one table look-up.
module var_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               edge_valid,
    input  logic [1:0]         edge_slot,
    input  logic               prior,
    input  logic [3:0]         damping,
    input  logic [55:0]        path_power,
    input  logic [21:0]        variance_floor,
    input  logic signed [12:0] coefficient_i,
    input  logic signed [12:0] coefficient_q,
    input  logic [63:0]        observation_data,
    input  logic [31:0]        belief_data,
    output logic [31:0]        belief_write_data
);

    // control pipeline, index = cycles after the read issue
    logic [7:1]       valid_pipe;
    logic [3:1][1:0]  slot_pipe;
    logic [15:1]      first_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            slot_pipe  <= '0;
            first_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[6:1], edge_valid};
            slot_pipe  <= {slot_pipe[2:1], edge_slot};
            first_pipe <= {first_pipe[14:1], edge_valid & (edge_slot == 2'd0)};
        end
    end

    // stage 2: residual times conj(g), partial products
    // The observation word and the coefficient are read a cycle ahead of the
    // belief, so they reach the lane in stage 2. Each coefficient is split into a
    // signed upper and an unsigned lower half.
    logic signed [17:0] residual_i;
    logic signed [17:0] residual_q;
    logic signed [6:0]  coefficient_i_high;
    logic signed [6:0]  coefficient_q_high;
    logic signed [6:0]  coefficient_i_low;
    logic signed [6:0]  coefficient_q_low;

    assign residual_i = observation_data[17:0];
    assign residual_q = observation_data[35:18];
    assign coefficient_i_high = coefficient_i[12:6];
    assign coefficient_q_high = coefficient_q[12:6];
    assign coefficient_i_low = {1'b0, coefficient_i[5:0]};
    assign coefficient_q_low = {1'b0, coefficient_q[5:0]};

    logic signed [24:0] product_ii_high;
    logic signed [24:0] product_qq_high;
    logic signed [24:0] product_qi_high;
    logic signed [24:0] product_iq_high;
    logic signed [24:0] product_ii_low;
    logic signed [24:0] product_qq_low;
    logic signed [24:0] product_qi_low;
    logic signed [24:0] product_iq_low;
    logic [27:0]        variance_2;

    always_ff @(posedge clk) begin
        product_ii_high <= residual_i * coefficient_i_high;
        product_qq_high <= residual_q * coefficient_q_high;
        product_qi_high <= residual_q * coefficient_i_high;
        product_iq_high <= residual_i * coefficient_q_high;
        product_ii_low <= residual_i * coefficient_i_low;
        product_qq_low <= residual_q * coefficient_q_low;
        product_qi_low <= residual_q * coefficient_i_low;
        product_iq_low <= residual_i * coefficient_q_low;
        variance_2 <= observation_data[63:36];
    end

    // stage 3: weight sums, symbol statistics
    logic signed [31:0] weight_i_full;
    logic signed [31:0] weight_q_full;

    assign weight_i_full = (32'(product_ii_high) <<< 6) + 32'(product_ii_low) + (32'(product_qq_high) <<< 6)
                         + 32'(product_qq_low) + 32'sd512;
    assign weight_q_full = (32'(product_qi_high) <<< 6) + 32'(product_qi_low) - (32'(product_iq_high) <<< 6)
                         - 32'(product_iq_low) + 32'sd512;

    logic [31:0]        old_belief;
    logic signed [17:0] spread_even;
    logic signed [17:0] spread_odd;
    logic signed [17:0] spread_power;
    logic signed [17:0] spread_excess;

    // A local copy of the prior flag, which changes only between passes, so
    // the sequencer's wire across the band stays out of the statistics stage.
    logic prior_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prior_held <= 1'b1;
        end else begin
            prior_held <= prior;
        end
    end

    assign old_belief = prior_held ? {4{8'd64}} : belief_data;
    assign spread_even = $signed({10'd0, old_belief[7:0]}) - $signed({10'd0, old_belief[23:16]});
    assign spread_odd = $signed({10'd0, old_belief[15:8]}) - $signed({10'd0, old_belief[31:24]});
    assign spread_power = spread_even * spread_even + spread_odd * spread_odd;
    assign spread_excess = spread_power - 18'sd65536;

    logic signed [21:0] weight_i;
    logic signed [21:0] weight_q;
    logic [27:0]        variance_3;
    logic [13:0]        power;
    logic signed [11:0] mean_i;
    logic signed [11:0] mean_q;
    logic signed [17:0] variance_negated;
    logic [31:0]        old_belief_a;

    always_ff @(posedge clk) begin
        weight_i <= 22'(weight_i_full >>> 10);
        weight_q <= 22'(weight_q_full >>> 10);
        variance_3 <= variance_2;
        power <= path_power[14 * slot_pipe[3] +: 14];
        if (first_pipe[3]) begin
            mean_i <= 12'((spread_even + spread_odd) <<< 2);
            mean_q <= 12'((spread_even - spread_odd) <<< 2);
            variance_negated <= spread_excess[17] ? spread_excess : 18'sd0;
            old_belief_a <= old_belief;
        end
    end

    // stage 4: own contribution put back, own variance taken out
    logic signed [14:0] power_signed;
    logic signed [33:0] own_i_full;
    logic signed [33:0] own_q_full;
    logic signed [22:0] variance_scaled;
    logic signed [39:0] remaining_full;

    assign power_signed = {1'b0, power};
    // The symbol variance is held negated, so the own variance enters the sum as a
    // product term rather than a second subtraction after the multiplier.
    assign variance_scaled = {variance_negated, 5'd0};
    assign remaining_full = 40'(power_signed) * 40'(variance_scaled) + $signed({2'b00, variance_3, 10'd511});

    // The own products are added to the weights in stage 5, so this stage
    // holds one multiplier and its register only.
    logic signed [25:0] own_i_product;
    logic signed [25:0] own_q_product;
    logic signed [21:0] weight_i_4;
    logic signed [21:0] weight_q_4;
    logic signed [29:0] remaining;

    always_ff @(posedge clk) begin
        own_i_product <= power_signed * mean_i;
        own_q_product <= power_signed * mean_q;
        weight_i_4 <= weight_i;
        weight_q_4 <= weight_q;
        remaining <= 30'(remaining_full >>> 10);
    end

    logic signed [23:0] sum_i;
    logic signed [23:0] sum_q;

    assign own_i_full = 34'(own_i_product) + (34'(weight_i_4) <<< 10) + 34'sd512;
    assign own_q_full = 34'(own_q_product) + (34'(weight_q_4) <<< 10) + 34'sd512;
    assign sum_i = 24'(own_i_full >>> 10);
    assign sum_q = 24'(own_q_full >>> 10);

    // stage 5: variance floor, normalisation and reciprocal
    // The leading one of the mantissa is implied, so only its lower 7 bits
    // index the table.
    function automatic logic [11:0] normalize(input logic [27:0] value);
        logic [4:0] exponent;
        logic [6:0] mantissa;
        exponent = 5'd3;
        mantissa = value[9:3];
        for (int position = 11; position < 28; position++) begin
            if (value[position]) begin
                exponent = 5'(position - 7);
                mantissa = value[position - 1 -: 7];
            end
        end
        return {exponent, mantissa};
    endfunction

    logic [11:0] remaining_normal;
    logic [11:0] floor_normal;
    logic        use_floor;
    logic [4:0]  exponent_5;
    logic [6:0]  mantissa_5;
    logic [9:0]  reciprocal_5;

    assign remaining_normal = normalize(remaining[27:0]);
    assign floor_normal = normalize({6'd0, variance_floor});
    assign use_floor = remaining < $signed({8'd0, variance_floor});
    assign exponent_5 = use_floor ? floor_normal[11:7] : remaining_normal[11:7];
    assign mantissa_5 = use_floor ? floor_normal[6:0] : remaining_normal[6:0];

    recip_table u_variance_reciprocal (
        .index (mantissa_5),
        .value (reciprocal_5)
    );

    logic signed [24:0] metric_1;
    logic signed [24:0] metric_2;
    logic [4:0]         exponent_6;
    logic [9:0]         reciprocal_6;

    always_ff @(posedge clk) begin
        metric_1 <= 25'(sum_i) + 25'(sum_q);
        metric_2 <= 25'(sum_i) - 25'(sum_q);
        exponent_6 <= exponent_5;
        reciprocal_6 <= reciprocal_5;
    end

    // stage 6: scale by the reciprocal
    logic signed [10:0] reciprocal_signed;
    logic signed [35:0] product_1;
    logic signed [35:0] product_2;
    logic [4:0]         exponent_7;

    assign reciprocal_signed = {1'b0, reciprocal_6};

    always_ff @(posedge clk) begin
        product_1 <= metric_1 * reciprocal_signed;
        product_2 <= metric_2 * reciprocal_signed;
        exponent_7 <= exponent_6;
    end

    // stage 7: shift, saturate and accumulate the point scores
    // The shift by E + 1 is split into a fixed shift by one and a shift by E.
    // Whether the step fits 16 bits is read from the product's top bits beside
    // the shifter, and the sums with both clipped steps need only the old score,
    // so only the in-range sum waits for the shifter.
    function automatic logic step_fits(input logic signed [35:0] product, input logic [4:0] exponent);
        logic [35:0] top_mask;
        logic [35:0] top_bits;
        top_mask = {36{1'b1}} << (6'(exponent) + 6'd16);
        top_bits = product & top_mask;
        return (top_bits == top_mask) || (top_bits == 36'd0);
    endfunction

    function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
        if (value[16] != value[15]) begin
            return value[16] ? 16'sh8000 : 16'sh7fff;
        end
        return value[15:0];
    endfunction

    logic signed [15:0] shifted_1;
    logic signed [15:0] shifted_2;
    logic               fits_1;
    logic               fits_2;
    logic signed [15:0] base_1;
    logic signed [15:0] base_2;
    logic signed [15:0] raised_1;
    logic signed [15:0] raised_2;
    logic signed [15:0] lowered_1;
    logic signed [15:0] lowered_2;
    logic signed [15:0] total_1;
    logic signed [15:0] total_2;
    logic signed [15:0] score_1;
    logic signed [15:0] score_2;

    assign shifted_1 = 16'((product_1 >>> 1) >>> exponent_7);
    assign shifted_2 = 16'((product_2 >>> 1) >>> exponent_7);
    assign fits_1 = step_fits(product_1, exponent_7);
    assign fits_2 = step_fits(product_2, exponent_7);

    assign base_1 = first_pipe[7] ? 16'sd0 : score_1;
    assign base_2 = first_pipe[7] ? 16'sd0 : score_2;
    assign raised_1 = saturate16(17'(base_1) + 17'sd32767);
    assign raised_2 = saturate16(17'(base_2) + 17'sd32767);
    assign lowered_1 = saturate16(17'(base_1) - 17'sd32768);
    assign lowered_2 = saturate16(17'(base_2) - 17'sd32768);
    assign total_1 = saturate16(17'(base_1) + 17'(shifted_1));
    assign total_2 = saturate16(17'(base_2) + 17'(shifted_2));

    always_ff @(posedge clk) begin
        if (valid_pipe[7]) begin
            if (fits_1) begin
                score_1 <= total_1;
            end else if (product_1[35]) begin
                score_1 <= lowered_1;
            end else begin
                score_1 <= raised_1;
            end
            if (fits_2) begin
                score_2 <= total_2;
            end else if (product_2[35]) begin
                score_2 <= lowered_2;
            end else begin
                score_2 <= raised_2;
            end
        end
    end

    // stage 11: distances to the best point
    // The distance of point j is max(|S1|, |S2|) minus its score. Each case of
    // the signs gives every distance as one of 0, +-2 S1, +-2 S2, +-(S1 - S2)
    // and +-(S1 + S2), so all candidates are formed and clamped side by side
    // and the signs pick them. |S1| >= |S2| exactly when S1 - S2 and S1 + S2
    // have equal signs; at equal magnitudes both cases give the same result.
    function automatic logic [6:0] clamp_index(input logic signed [17:0] value);
        return (value > 18'sd127) ? 7'd127 : value[6:0];
    endfunction

    logic signed [17:0] score_difference;
    logic signed [17:0] score_sum;
    logic               first_larger;
    logic [6:0]         twice_1;
    logic [6:0]         twice_1_negated;
    logic [6:0]         twice_2;
    logic [6:0]         twice_2_negated;
    logic [6:0]         difference_index;
    logic [6:0]         difference_negated;
    logic [6:0]         sum_index;
    logic [6:0]         sum_negated;

    assign score_difference = 18'(score_1) - 18'(score_2);
    assign score_sum = 18'(score_1) + 18'(score_2);
    assign first_larger = score_difference[17] == score_sum[17];
    assign twice_1 = clamp_index(18'(score_1) <<< 1);
    assign twice_1_negated = clamp_index(-(18'(score_1) <<< 1));
    assign twice_2 = clamp_index(18'(score_2) <<< 1);
    assign twice_2_negated = clamp_index(-(18'(score_2) <<< 1));
    assign difference_index = clamp_index(score_difference);
    assign difference_negated = clamp_index(18'(score_2) - 18'(score_1));
    assign sum_index = clamp_index(score_sum);
    assign sum_negated = clamp_index(-18'(score_1) - 18'(score_2));

    logic [3:0][6:0] weight_index;

    always_ff @(posedge clk) begin
        if (first_pipe[11]) begin
            if (first_larger && !score_1[15]) begin
                weight_index[0] <= 7'd0;
                weight_index[1] <= difference_index;
                weight_index[2] <= twice_1;
                weight_index[3] <= sum_index;
            end else if (first_larger) begin
                weight_index[0] <= twice_1_negated;
                weight_index[1] <= sum_negated;
                weight_index[2] <= 7'd0;
                weight_index[3] <= difference_negated;
            end else if (!score_2[15]) begin
                weight_index[0] <= difference_negated;
                weight_index[1] <= 7'd0;
                weight_index[2] <= sum_index;
                weight_index[3] <= twice_2;
            end else begin
                weight_index[0] <= sum_negated;
                weight_index[1] <= twice_2_negated;
                weight_index[2] <= difference_index;
                weight_index[3] <= 7'd0;
            end
        end
    end

    // stage 12: exponent table
    logic [3:0][7:0] weight_lookup;
    logic [3:0][7:0] weight_13;

    for (genvar j = 0; j < 4; j++) begin : g_exponent
        exp_table u_exponent (
            .index (weight_index[j]),
            .value (weight_lookup[j])
        );
    end

    always_ff @(posedge clk) begin
        if (first_pipe[12]) begin
            weight_13 <= weight_lookup;
        end
    end

    // stage 13: normalisation reciprocal
    logic [9:0] weight_sum;
    logic [1:0] sum_shift;
    logic [6:0] sum_mantissa;
    logic [9:0] sum_reciprocal;

    assign weight_sum = 10'(weight_13[0]) + 10'(weight_13[1]) + 10'(weight_13[2]) + 10'(weight_13[3]);
    assign sum_shift = weight_sum[9] ? 2'd2 : (weight_sum[8] ? 2'd1 : 2'd0);
    assign sum_mantissa = 7'(weight_sum >> sum_shift);

    recip_table u_sum_reciprocal (
        .index (sum_mantissa),
        .value (sum_reciprocal)
    );

    logic [3:0][7:0] weight_14;
    logic [9:0]      reciprocal_14;
    logic [1:0]      shift_14;

    always_ff @(posedge clk) begin
        if (first_pipe[13]) begin
            weight_14 <= weight_13;
            reciprocal_14 <= sum_reciprocal;
            shift_14 <= sum_shift;
        end
    end

    // stage 14: point probabilities
    logic [3:0][17:0] scaled;
    logic [3:0][7:0]  probability;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            scaled[j] = (18'(weight_14[j]) * 18'(reciprocal_14) + (18'd128 << shift_14)) >> (4'd8 + 4'(shift_14));
            probability[j] = (scaled[j] > 18'd255) ? 8'd255 : scaled[j][7:0];
        end
    end

    logic [3:0][7:0] probability_15;
    logic [31:0]     old_belief_b;
    logic [31:0]     old_belief_c;

    always_ff @(posedge clk) begin
        if (first_pipe[7]) begin
            old_belief_b <= old_belief_a;
        end
        if (first_pipe[11]) begin
            old_belief_c <= old_belief_b;
        end
        if (first_pipe[14]) begin
            probability_15 <= probability;
        end
    end

    // stage 15: damping against the old belief
    logic [4:0]       keep;
    logic [3:0][11:0] damped;

    assign keep = 5'd16 - {1'b0, damping};

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            damped[j] = 12'(damping) * 12'(probability_15[j]) + 12'(keep) * 12'(old_belief_c[8 * j +: 8]) + 12'd8;
        end
    end

    always_ff @(posedge clk) begin
        if (first_pipe[15]) begin
            for (int j = 0; j < 4; j++) begin
                belief_write_data[8 * j +: 8] <= damped[j][11:4];
            end
        end
    end

endmodule
