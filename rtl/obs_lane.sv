// Observation-node lane: forms the interference mean and variance of one received
// cell from the beliefs of its four symbols, one edge a cycle, and gives the cell's
// residual and variance as the observation-bank word thirteen cycles after the read of
// its first belief. Each stage holds at most one multiplier level, and the products,
// their rounding and the running sums take a stage each.
module obs_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               edge_valid,
    input  logic [1:0]         edge_slot,
    input  logic               prior,
    input  logic [55:0]        path_power,
    input  logic [15:0]        noise_variance,
    input  logic signed [12:0] coefficient_i,
    input  logic signed [12:0] coefficient_q,
    input  logic [31:0]        belief_data,
    input  logic               sample_valid,
    input  logic [31:0]        sample_data,
    output logic [63:0]        observation_write_data
);

    // control pipeline, index = cycles after the read issue
    logic [8:1]      valid_pipe;
    logic [3:1][1:0] slot_pipe;
    logic [8:1]      first_pipe;
    logic [9:1]      last_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            slot_pipe  <= '0;
            first_pipe <= '0;
            last_pipe  <= '0;
        end else begin
            valid_pipe <= {valid_pipe[7:1], edge_valid};
            slot_pipe  <= {slot_pipe[2:1], edge_slot};
            first_pipe <= {first_pipe[7:1], edge_valid & (edge_slot == 2'd0)};
            last_pipe  <= {last_pipe[8:1], edge_valid & (edge_slot == 2'd3)};
        end
    end

    // stage 3: symbol means and spreads
    logic [31:0]        belief;
    logic signed [8:0]  spread_even_full;
    logic signed [8:0]  spread_odd_full;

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

    assign belief = prior_held ? {4{8'd64}} : belief_data;
    assign spread_even_full = $signed({1'b0, belief[7:0]}) - $signed({1'b0, belief[23:16]});
    assign spread_odd_full = $signed({1'b0, belief[15:8]}) - $signed({1'b0, belief[31:24]});

    logic signed [8:0]  spread_even;
    logic signed [8:0]  spread_odd;
    logic signed [11:0] mean_i;
    logic signed [11:0] mean_q;
    logic signed [12:0] edge_i;
    logic signed [12:0] edge_q;
    logic [13:0]        power_3;

    always_ff @(posedge clk) begin
        if (valid_pipe[3]) begin
            spread_even <= spread_even_full;
            spread_odd <= spread_odd_full;
            mean_i <= (12'(spread_even_full) + 12'(spread_odd_full)) <<< 2;
            mean_q <= (12'(spread_even_full) - 12'(spread_odd_full)) <<< 2;
            edge_i <= coefficient_i;
            edge_q <= coefficient_q;
            power_3 <= path_power[14 * slot_pipe[3] +: 14];
        end
    end

    // stage 4: edge mean partial products, spread squares
    // Each mean is split into a signed upper and an unsigned lower half.
    logic signed [18:0] product_ii_high;
    logic signed [18:0] product_qq_high;
    logic signed [18:0] product_iq_high;
    logic signed [18:0] product_qi_high;
    logic signed [19:0] product_ii_low;
    logic signed [19:0] product_qq_low;
    logic signed [19:0] product_iq_low;
    logic signed [19:0] product_qi_low;
    logic [15:0]        square_even;
    logic [15:0]        square_odd;
    logic [13:0]        power_4;

    always_ff @(posedge clk) begin
        if (valid_pipe[4]) begin
            product_ii_high <= edge_i * $signed(mean_i[11:6]);
            product_qq_high <= edge_q * $signed(mean_q[11:6]);
            product_iq_high <= edge_i * $signed(mean_q[11:6]);
            product_qi_high <= edge_q * $signed(mean_i[11:6]);
            product_ii_low <= edge_i * $signed({1'b0, mean_i[5:0]});
            product_qq_low <= edge_q * $signed({1'b0, mean_q[5:0]});
            product_iq_low <= edge_i * $signed({1'b0, mean_q[5:0]});
            product_qi_low <= edge_q * $signed({1'b0, mean_i[5:0]});
            square_even <= 16'(spread_even * spread_even);
            square_odd <= 16'(spread_odd * spread_odd);
            power_4 <= power_3;
        end
    end

    // stage 5: rounded edge means, symbol variance
    logic signed [26:0] mean_i_full;
    logic signed [26:0] mean_q_full;
    logic [16:0]        spread_power;
    logic signed [22:0] symbol_variance_full;

    assign mean_i_full = (27'(product_ii_high) <<< 6) + 27'(product_ii_low) - (27'(product_qq_high) <<< 6)
                       - 27'(product_qq_low) + 27'sd512;
    assign mean_q_full = (27'(product_iq_high) <<< 6) + 27'(product_iq_low) + (27'(product_qi_high) <<< 6)
                       + 27'(product_qi_low) + 27'sd512;
    assign spread_power = 17'(square_even) + 17'(square_odd);
    assign symbol_variance_full = 23'sd2097152 - $signed({1'b0, spread_power, 5'd0});

    logic signed [16:0] edge_mean_i;
    logic signed [16:0] edge_mean_q;
    logic [16:0]        symbol_variance;
    logic [13:0]        power_5;

    always_ff @(posedge clk) begin
        if (valid_pipe[5]) begin
            edge_mean_i <= 17'(mean_i_full >>> 10);
            edge_mean_q <= 17'(mean_q_full >>> 10);
            symbol_variance <= symbol_variance_full[22] ? 17'd0 : symbol_variance_full[21:5];
            power_5 <= power_4;
        end
    end

    // stage 6: cell means, edge variance partial products
    // The symbol variance is a multiple of 32, so only its upper 17 bits are kept
    // and split in two for the product.
    logic signed [19:0] total_i;
    logic signed [19:0] total_q;
    logic [22:0]        variance_high;
    logic [21:0]        variance_low;

    always_ff @(posedge clk) begin
        if (valid_pipe[6]) begin
            total_i <= (first_pipe[6] ? 20'sd0 : total_i) + 20'(edge_mean_i);
            total_q <= (first_pipe[6] ? 20'sd0 : total_q) + 20'(edge_mean_q);
            variance_high <= power_5 * symbol_variance[16:8];
            variance_low <= power_5 * symbol_variance[7:0];
        end
    end

    // stage 7: rounded edge variance
    logic [36:0] edge_variance_full;
    logic [26:0] edge_variance;

    assign edge_variance_full = ({14'd0, variance_high} << 13) + ({15'd0, variance_low} << 5) + 37'd512;

    always_ff @(posedge clk) begin
        if (valid_pipe[7]) begin
            edge_variance <= 27'(edge_variance_full >> 10);
        end
    end

    // stage 8: cell variance
    logic [27:0] total_variance;

    always_ff @(posedge clk) begin
        if (valid_pipe[8]) begin
            total_variance <= (first_pipe[8] ? 28'd0 : total_variance) + 28'(edge_variance);
        end
    end

    // received cell value
    logic [31:0] sample_hold;
    logic [31:0] sample;
    logic [31:0] sample_late;

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            sample_hold <= sample_data;
        end
        if (first_pipe[6]) begin
            sample <= sample_hold;
        end
        if (last_pipe[7]) begin
            sample_late <= sample;
        end
    end

    // cell means, held past the variance stages
    logic signed [19:0] cell_i;
    logic signed [19:0] cell_q;

    always_ff @(posedge clk) begin
        if (last_pipe[7]) begin
            cell_i <= total_i;
            cell_q <= total_q;
        end
    end

    // stage 9: residual and cell variance
    logic signed [20:0] residual_i_full;
    logic signed [20:0] residual_q_full;
    logic [28:0]        variance_full;
    logic signed [17:0] residual_i;
    logic signed [17:0] residual_q;
    logic [27:0]        variance;

    assign residual_i_full = 21'($signed(sample_late[15:0])) - 21'(cell_i);
    assign residual_q_full = 21'($signed(sample_late[31:16])) - 21'(cell_q);
    assign variance_full = {1'b0, total_variance} + {7'd0, noise_variance, 6'd0};

    function automatic logic signed [17:0] saturate18(input logic signed [20:0] value);
        if (value > 21'sd131071) begin
            return 18'sh1ffff;
        end
        if (value < -21'sd131072) begin
            return 18'sh20000;
        end
        return value[17:0];
    endfunction

    assign residual_i = saturate18(residual_i_full);
    assign residual_q = saturate18(residual_q_full);
    assign variance = variance_full[28] ? 28'hfffffff : variance_full[27:0];

    always_ff @(posedge clk) begin
        if (last_pipe[9]) begin
            observation_write_data <= {variance, residual_q, residual_i};
        end
    end

endmodule
