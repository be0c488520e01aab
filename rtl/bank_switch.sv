// Switch between the lanes, the output stage and the six detection banks.
// Both lanes use one address on every bank access, and the swap bit says which lane
// meets which Doppler half, so each bank serves at most one lane in a cycle. Read data
// from the wrappers' capture registers crosses the switch into one transport register
// per reader, which puts it at the readers three cycles after the request.
module bank_switch #(
    parameter int EDGE_LANES = 2
) (
    input  logic                            clk,

    // observation banks, shared address
    input  logic                            observation_enable,
    input  logic                            observation_write,
    input  logic [7:0]                      observation_address,
    input  logic                            observation_swap,
    input  logic [EDGE_LANES-1:0][63:0]     observation_write_data,
    output logic [EDGE_LANES-1:0][63:0]     observation_read_data,

    // belief banks, detection read and write
    input  logic                            belief_read_enable,
    input  logic                            belief_read_parity,
    input  logic [7:0]                      belief_read_address,
    input  logic                            belief_read_swap,
    output logic [EDGE_LANES-1:0][31:0]     belief_read_data,
    input  logic                            belief_write_enable,
    input  logic                            belief_write_parity,
    input  logic [7:0]                      belief_write_address,
    input  logic                            belief_write_swap,
    input  logic [EDGE_LANES-1:0][31:0]     belief_write_data,

    // output stage read port
    input  logic                            out_parity,
    input  logic                            output_enable,
    input  logic                            output_half,
    input  logic [7:0]                      output_address,
    output logic [31:0]                     output_read_data,

    // wrappers
    output logic                            obs_bank0_enable,
    output logic                            obs_bank0_write,
    output logic [7:0]                      obs_bank0_address,
    output logic [63:0]                     obs_bank0_write_data,
    input  logic [63:0]                     obs_bank0_read_data,
    output logic                            obs_bank1_enable,
    output logic                            obs_bank1_write,
    output logic [7:0]                      obs_bank1_address,
    output logic [63:0]                     obs_bank1_write_data,
    input  logic [63:0]                     obs_bank1_read_data,
    output logic                            belief_p0_h0_enable,
    output logic                            belief_p0_h0_write,
    output logic [7:0]                      belief_p0_h0_address,
    output logic [31:0]                     belief_p0_h0_write_data,
    input  logic [31:0]                     belief_p0_h0_read_data,
    output logic                            belief_p0_h1_enable,
    output logic                            belief_p0_h1_write,
    output logic [7:0]                      belief_p0_h1_address,
    output logic [31:0]                     belief_p0_h1_write_data,
    input  logic [31:0]                     belief_p0_h1_read_data,
    output logic                            belief_p1_h0_enable,
    output logic                            belief_p1_h0_write,
    output logic [7:0]                      belief_p1_h0_address,
    output logic [31:0]                     belief_p1_h0_write_data,
    input  logic [31:0]                     belief_p1_h0_read_data,
    output logic                            belief_p1_h1_enable,
    output logic                            belief_p1_h1_write,
    output logic [7:0]                      belief_p1_h1_address,
    output logic [31:0]                     belief_p1_h1_write_data,
    input  logic [31:0]                     belief_p1_h1_read_data
);

    // With one lane only the half named by the swap bit is touched.
    function automatic logic half_used(input logic swap, input logic half);
        return (EDGE_LANES > 1) || (swap == half);
    endfunction

    function automatic logic [63:0] lane_observation(input logic swap, input logic half,
                                                     input logic [EDGE_LANES-1:0][63:0] data);
        logic lane;
        lane = swap ^ half;
        return (EDGE_LANES > 1 && lane) ? data[EDGE_LANES-1] : data[0];
    endfunction

    function automatic logic [31:0] lane_belief(input logic swap, input logic half,
                                                input logic [EDGE_LANES-1:0][31:0] data);
        logic lane;
        lane = swap ^ half;
        return (EDGE_LANES > 1 && lane) ? data[EDGE_LANES-1] : data[0];
    endfunction

    // observation banks
    assign obs_bank0_enable = observation_enable & half_used(observation_swap, 1'b0);
    assign obs_bank1_enable = observation_enable & half_used(observation_swap, 1'b1);
    assign obs_bank0_write = observation_write;
    assign obs_bank1_write = observation_write;
    assign obs_bank0_address = observation_address;
    assign obs_bank1_address = observation_address;
    assign obs_bank0_write_data = lane_observation(observation_swap, 1'b0, observation_write_data);
    assign obs_bank1_write_data = lane_observation(observation_swap, 1'b1, observation_write_data);

    // belief banks: detection write, then detection read, then output stage
    logic [1:0][1:0] write_hit;
    logic [1:0][1:0] read_hit;
    logic [1:0][1:0] output_hit;
    logic [1:0][1:0] bank_enable;
    logic [1:0][7:0] half_address;

    always_comb begin
        for (int parity = 0; parity < 2; parity++) begin
            for (int half = 0; half < 2; half++) begin
                write_hit[parity][half] = belief_write_enable
                                        & (belief_write_parity == 1'(parity))
                                        & half_used(belief_write_swap, 1'(half));
                read_hit[parity][half] = belief_read_enable
                                       & (belief_read_parity == 1'(parity))
                                       & half_used(belief_read_swap, 1'(half));
                output_hit[parity][half] = output_enable
                                         & (out_parity == 1'(parity))
                                         & (output_half == 1'(half));
                bank_enable[parity][half] = write_hit[parity][half] | read_hit[parity][half]
                                          | output_hit[parity][half];
            end
        end
    end

    // every address a bank can see, by parity
    always_comb begin
        for (int parity = 0; parity < 2; parity++) begin
            if (write_hit[parity] != 2'b00) begin
                half_address[parity] = belief_write_address;
            end else if (read_hit[parity] != 2'b00) begin
                half_address[parity] = belief_read_address;
            end else begin
                half_address[parity] = output_address;
            end
        end
    end

    assign belief_p0_h0_enable = bank_enable[0][0];
    assign belief_p0_h1_enable = bank_enable[0][1];
    assign belief_p1_h0_enable = bank_enable[1][0];
    assign belief_p1_h1_enable = bank_enable[1][1];
    assign belief_p0_h0_write = write_hit[0][0];
    assign belief_p0_h1_write = write_hit[0][1];
    assign belief_p1_h0_write = write_hit[1][0];
    assign belief_p1_h1_write = write_hit[1][1];
    assign belief_p0_h0_address = half_address[0];
    assign belief_p0_h1_address = half_address[0];
    assign belief_p1_h0_address = half_address[1];
    assign belief_p1_h1_address = half_address[1];
    assign belief_p0_h0_write_data = lane_belief(belief_write_swap, 1'b0, belief_write_data);
    assign belief_p0_h1_write_data = lane_belief(belief_write_swap, 1'b1, belief_write_data);
    assign belief_p1_h0_write_data = lane_belief(belief_write_swap, 1'b0, belief_write_data);
    assign belief_p1_h1_write_data = lane_belief(belief_write_swap, 1'b1, belief_write_data);

    // read selects, aligned with the capture registers two cycles on
    logic [1:0] observation_swap_pipe;
    logic [1:0] belief_parity_pipe;
    logic [1:0] belief_swap_pipe;
    logic [1:0] output_parity_pipe;
    logic [1:0] output_half_pipe;

    always_ff @(posedge clk) begin
        observation_swap_pipe <= {observation_swap_pipe[0], observation_swap};
        belief_parity_pipe <= {belief_parity_pipe[0], belief_read_parity};
        belief_swap_pipe <= {belief_swap_pipe[0], belief_read_swap};
        output_parity_pipe <= {output_parity_pipe[0], out_parity};
        output_half_pipe <= {output_half_pipe[0], output_half};
    end

    // transport registers
    logic [1:0][31:0] parity_data_h0;
    logic [1:0][31:0] parity_data_h1;
    logic [1:0][31:0] output_candidates;

    assign parity_data_h0 = {belief_p1_h0_read_data, belief_p0_h0_read_data};
    assign parity_data_h1 = {belief_p1_h1_read_data, belief_p0_h1_read_data};
    assign output_candidates = {parity_data_h1[output_parity_pipe[1]], parity_data_h0[output_parity_pipe[1]]};

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < EDGE_LANES; lane++) begin
            observation_read_data[lane] <= (observation_swap_pipe[1] ^ 1'(lane)) ? obs_bank1_read_data
                                                                                : obs_bank0_read_data;
            belief_read_data[lane] <= (belief_swap_pipe[1] ^ 1'(lane)) ? parity_data_h1[belief_parity_pipe[1]]
                                                                       : parity_data_h0[belief_parity_pipe[1]];
        end
        output_read_data <= output_candidates[output_half_pipe[1]];
    end

endmodule
