// Edge coefficient g = h * phase for the lanes, three cycles after the phase index.
// Lane 1 sits eight Doppler bins from lane 0, so its phase differs by half a turn
// exactly when the edge wraps in delay; it takes the same product negated.
module edge_coefficient #(
    parameter int EDGE_LANES = 2
) (
    input  logic                                clk,
    input  logic [8:0]                          phase_index,
    input  logic                                phase_negate,
    input  logic signed [11:0]                  gain_i,
    input  logic signed [11:0]                  gain_q,
    output logic [EDGE_LANES-1:0][12:0]         coefficient_i,
    output logic [EDGE_LANES-1:0][12:0]         coefficient_q
);

    // phase look-up
    logic signed [11:0] cosine;
    logic signed [11:0] sine;

    phase_table u_phase (
        .index  (phase_index),
        .cosine (cosine),
        .sine   (sine)
    );

    logic signed [11:0] cosine_1;
    logic signed [11:0] sine_1;
    logic signed [11:0] gain_i_1;
    logic signed [11:0] gain_q_1;
    logic               negate_1;

    always_ff @(posedge clk) begin
        cosine_1 <= cosine;
        sine_1 <= sine;
        gain_i_1 <= gain_i;
        gain_q_1 <= gain_q;
        negate_1 <= phase_negate;
    end

    // complex product, exact
    logic signed [24:0] product_i;
    logic signed [24:0] product_q;
    logic               negate_2;

    always_ff @(posedge clk) begin
        product_i <= gain_i_1 * cosine_1 - gain_q_1 * sine_1;
        product_q <= gain_i_1 * sine_1 + gain_q_1 * cosine_1;
        negate_2 <= negate_1;
    end

    // rounding, separately for the negated product because rnd is not odd
    logic signed [12:0] rounded_i;
    logic signed [12:0] rounded_q;

    assign rounded_i = 13'((product_i + 25'sd512) >>> 10);
    assign rounded_q = 13'((product_q + 25'sd512) >>> 10);

    always_ff @(posedge clk) begin
        coefficient_i[0] <= rounded_i;
        coefficient_q[0] <= rounded_q;
    end

    if (EDGE_LANES > 1) begin : g_second_lane
        logic signed [12:0] rounded_negated_i;
        logic signed [12:0] rounded_negated_q;

        assign rounded_negated_i = 13'((25'sd512 - product_i) >>> 10);
        assign rounded_negated_q = 13'((25'sd512 - product_q) >>> 10);

        always_ff @(posedge clk) begin
            coefficient_i[1] <= negate_2 ? rounded_negated_i : rounded_i;
            coefficient_q[1] <= negate_2 ? rounded_negated_q : rounded_q;
        end
    end else begin : g_single_lane
        logic unused_negate;

        assign unused_negate = negate_2;
    end

endmodule
