// Publish spacing of the two held-word senders in ring_node

module crossing_props (
    input logic ring_clk,
    input logic ring_rst_n,
    input logic core_clk,
    input logic core_rst_n,
    input logic config_publish,
    input logic status_publish
);

    // Reset from power-on
    // The block has no defined state before its first reset, and the
    // specification (otfs_demod block specification, section "Clocks, resets
    // and modes") holds each reset low for several cycles of its running
    // clock. Each reset is therefore assumed low only up to the first rising
    // edge of its own clock; after that both resets are free at any time.
    logic ring_clocked = 1'b0;
    logic core_clocked = 1'b0;

    always_ff @(posedge ring_clk) begin
        ring_clocked <= 1'b1;
    end

    always_ff @(posedge core_clk) begin
        core_clocked <= 1'b1;
    end

    always_comb begin
        if (!ring_clocked) begin
            ring_reset_at_start: assume (!ring_rst_n);
        end
        if (!core_clocked) begin
            core_reset_at_start: assume (!core_rst_n);
        end
    end

    // Publish one sender cycle ago
    logic config_published;
    logic status_published;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            config_published <= 1'b0;
        end else begin
            config_published <= config_publish;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_published <= 1'b0;
        end else begin
            status_published <= status_publish;
        end
    end

    // A publish loads the word on the next edge, so two publishes in
    // successive cycles would leave a word standing for one cycle only.
`ifdef CHECK_CONFIG_HOLD
    always_comb begin
        if (config_published) begin
            config_hold: assert (!config_publish);
        end
    end
`endif

`ifdef CHECK_STATUS_HOLD
    always_comb begin
        if (status_published) begin
            status_hold: assert (!status_publish);
        end
    end
`endif

endmodule

bind ring_node crossing_props u_crossing_props (.*);
