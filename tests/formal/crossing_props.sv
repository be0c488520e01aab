// Publish spacing and reset safety of the two held-word senders in ring_node

module crossing_props (
    input logic ring_clk,
    input logic ring_rst_n,
    input logic core_clk,
    input logic core_rst_n,
    input logic config_publish,
    input logic status_publish,
    input logic config_flag,
    input logic status_flag,
    input logic config_ready,
    input logic status_ready,
    input logic config_loaded,
    input logic status_loaded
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
    // A reset on a load edge
    // Zero-delay logic cannot tear a word. A reset asserted in the setup and
    // hold window of the edge that loads a held word is therefore modelled by
    // its nearest zero-delay case: the word loads, and the reset falls before
    // the next edge of the sender's clock. Each bit of that word may then be
    // old, new, default or metastable, so its receiver must never be told of
    // it: the flag must keep its value through that cycle, and a flag may
    // rise only on the edge after a load with no reset since.
    // The *_loading flags have no reset, so they still show the load while the
    // reset is low. The *_clean flags are set by a load and cleared by a reset.
    logic config_loading = 1'b0;
    logic config_loaded_before = 1'b0;
    logic config_flag_before = 1'b0;
    logic config_clean;
    logic status_loading = 1'b0;
    logic status_loaded_before = 1'b0;
    logic status_flag_before = 1'b0;
    logic status_clean;

    always_ff @(posedge ring_clk) begin
        config_loading <= config_publish;
        config_loaded_before <= config_loading;
        config_flag_before <= config_flag;
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            config_clean <= 1'b0;
        end else if (config_publish) begin
            config_clean <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        status_loading <= status_publish;
        status_loaded_before <= status_loading;
        status_flag_before <= status_flag;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_clean <= 1'b0;
        end else if (status_publish) begin
            status_clean <= 1'b1;
        end
    end

    // Each check is proved by k-induction together with the few facts about
    // the sender that it rests on, joined into one assertion: a sender that is
    // ready has its flag low and no load pending, a load pending was made in
    // the last cycle with no reset since, and a cycle after a load starts
    // with the flag low.
    logic config_facts;
    logic status_facts;

    assign config_facts = (!config_ready || (!config_flag && !config_loaded))
                        && (!config_loaded || (config_loading && config_clean && !config_ready))
                        && (!config_loading || (!config_flag && !config_flag_before));
    assign status_facts = (!status_ready || (!status_flag && !status_loaded))
                        && (!status_loaded || (status_loading && status_clean && !status_ready))
                        && (!status_loading || (!status_flag && !status_flag_before));

`ifdef CHECK_CONFIG_RESET_STEADY
    always_comb begin
        config_reset_steady: assert (config_facts
            && (!(config_loading && !ring_rst_n) || config_flag == config_flag_before));
    end
`endif

`ifdef CHECK_CONFIG_RISE_CLEAN
    always_comb begin
        config_rise_clean: assert (config_facts
            && (!(config_flag && !config_flag_before)
                || (config_loaded_before && !config_loading && config_clean)));
    end
`endif

`ifdef CHECK_STATUS_RESET_STEADY
    always_comb begin
        status_reset_steady: assert (status_facts
            && (!(status_loading && !core_rst_n) || status_flag == status_flag_before));
    end
`endif

`ifdef CHECK_STATUS_RISE_CLEAN
    always_comb begin
        status_rise_clean: assert (status_facts
            && (!(status_flag && !status_flag_before)
                || (status_loaded_before && !status_loading && status_clean)));
    end
`endif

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
