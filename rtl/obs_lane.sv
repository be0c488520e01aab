// Observation-node lane: forms the interference mean and variance of one received
// cell from the beliefs of its four symbols, one edge a cycle, and gives the cell's
// residual and variance as the observation-bank word nine cycles after the read of
// its first belief. Each stage holds at most one multiplier level.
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
    logic [4:1]      valid_pipe;
    logic [3:1][1:0] slot_pipe;
    logic [5:1]      first_pipe;
    logic [5:1]      last_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            slot_pipe  <= '0;
            first_pipe <= '0;
            last_pipe  <= '0;
        end else begin
            valid_pipe <= {valid_pipe[3:1], edge_valid};
            slot_pipe  <= {slot_pipe[2:1], edge_slot};
            first_pipe <= {first_pipe[4:1], edge_valid & (edge_slot == 2'd0)};
            last_pipe  <= {last_pipe[4:1], edge_valid & (edge_slot == 2'd3)};
        end
    end

    // stage 3: symbol statistics
    logic [31:0]        belief;
    logic signed [17:0] spread_even;
    logic signed [17:0] spread_odd;
    logic signed [17:0] spread_power;
    logic signed [22:0] symbol_variance_full;

    assign belief = prior ? {4{8'd64}} : belief_data;
    assign spread_even = $signed({10'd0, belief[7:0]}) - $signed({10'd0, belief[23:16]});
    assign spread_odd = $signed({10'd0, belief[15:8]}) - $signed({10'd0, belief[31:24]});
    assign spread_power = spread_even * spread_even + spread_odd * spread_odd;
    assign symbol_variance_full = 23'sd2097152 - (23'(spread_power) <<< 5);

    logic signed [11:0] mean_i;
    logic signed [11:0] mean_q;
    logic [21:0]        symbol_variance;
    logic signed [12:0] edge_i;
    logic signed [12:0] edge_q;
    logic [13:0]        power;

    always_ff @(posedge clk) begin
        if (valid_pipe[3]) begin
            mean_i <= 12'((spread_even + spread_odd) <<< 2);
            mean_q <= 12'((spread_even - spread_odd) <<< 2);
            symbol_variance <= symbol_variance_full[22] ? 22'd0 : symbol_variance_full[21:0];
            edge_i <= coefficient_i;
            edge_q <= coefficient_q;
            power <= path_power[14 * slot_pipe[3] +: 14];
        end
    end

    // stage 4: mean and variance of the edge, accumulated over the cell
    logic signed [19:0] base_i;
    logic signed [19:0] base_q;
    logic [27:0]        base_variance;
    logic signed [31:0] total_i_full;
    logic signed [31:0] total_q_full;
    logic [37:0]        total_variance_full;
    logic signed [19:0] total_i;
    logic signed [19:0] total_q;
    logic [27:0]        total_variance;

    assign base_i = first_pipe[4] ? 20'sd0 : total_i;
    assign base_q = first_pipe[4] ? 20'sd0 : total_q;
    assign base_variance = first_pipe[4] ? 28'd0 : total_variance;

    // The running sum enters the product tree shifted past the rounding bits,
    // which keeps each edge's own rounding exact.
    assign total_i_full = edge_i * mean_i - edge_q * mean_q + 32'sd512 + (32'(base_i) <<< 10);
    assign total_q_full = edge_i * mean_q + edge_q * mean_i + 32'sd512 + (32'(base_q) <<< 10);
    assign total_variance_full = 38'(power) * 38'(symbol_variance) + 38'd512 + {base_variance, 10'd0};

    always_ff @(posedge clk) begin
        if (valid_pipe[4]) begin
            total_i <= 20'(total_i_full >>> 10);
            total_q <= 20'(total_q_full >>> 10);
            total_variance <= 28'(total_variance_full >> 10);
        end
    end

    // received cell value
    logic [31:0] sample_hold;
    logic [31:0] sample;

    always_ff @(posedge clk) begin
        if (sample_valid) begin
            sample_hold <= sample_data;
        end
        if (first_pipe[5]) begin
            sample <= sample_hold;
        end
    end

    // stage 8: residual and cell variance
    logic signed [20:0] residual_i_full;
    logic signed [20:0] residual_q_full;
    logic [28:0]        variance_full;
    logic signed [17:0] residual_i;
    logic signed [17:0] residual_q;
    logic [27:0]        variance;

    assign residual_i_full = 21'($signed(sample[15:0])) - 21'(total_i);
    assign residual_q_full = 21'($signed(sample[31:16])) - 21'(total_q);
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
        if (last_pipe[5]) begin
            observation_write_data <= {variance, residual_q, residual_i};
        end
    end

endmodule
