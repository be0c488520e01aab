// Sample intake and corner turn into the frame buffer granted by the
// sequencer. Beat t = l + 32n of a frame is written to address 16l + n, so
// each delay row lands in 16 consecutive words. A short frame is dropped
// and refilled in the same buffer, and after a core reset or a frame without
// TLAST the beats up to and including the next TLAST are discarded.

module frame_writer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] s_axis_sample_tdata,
    input  logic [7:0]  s_axis_sample_tuser,
    input  logic        s_axis_sample_tlast,
    input  logic        s_axis_sample_tvalid,
    output logic        s_axis_sample_tready,

    input  logic        rx_grant,
    input  logic        rx_buffer,
    output logic        rx_done,
    output logic [7:0]  rx_frame_number,
    output logic        rx_malformed,

    output logic        fb_write,
    output logic        fb_buffer,
    output logic [8:0]  fb_address,
    output logic [31:0] fb_write_data
);

    // Pin registers
    logic [31:0] in_data;
    logic [7:0]  in_user;
    logic        in_last;
    logic        in_valid;
    logic        ready_seen;

    // The beat registers load only while tready is high, so a beat that
    // cannot be placed yet is held here with tready low.
    always_ff @(posedge clk) begin
        if (s_axis_sample_tready) begin
            in_data <= s_axis_sample_tdata;
            in_user <= s_axis_sample_tuser;
            in_last <= s_axis_sample_tlast;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid   <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            in_valid   <= s_axis_sample_tvalid;
            ready_seen <= s_axis_sample_tready;
        end
    end

    // Writer state
    logic       discarding;
    logic       owned;
    logic       grant_spent;
    logic       held;
    logic       buffer_id;
    logic [8:0] beat_count;
    logic [7:0] frame_number;

    // Beat handling
    logic beat_present;
    logic consume;
    logic store;
    logic frame_end;
    logic short_frame;

    assign beat_present = held | (in_valid & ready_seen);
    assign consume      = beat_present & (discarding | owned);
    assign store        = consume & ~discarding;
    assign frame_end    = store & (beat_count == 9'd511);
    assign short_frame  = store & in_last & (beat_count != 9'd511);

    // Next state
    logic       discarding_next;
    logic       owned_next;
    logic       grant_spent_next;
    logic       held_next;
    logic [8:0] beat_count_next;
    logic [9:0] occupancy;

    always_comb begin
        discarding_next  = discarding;
        owned_next       = owned;
        grant_spent_next = grant_spent;
        beat_count_next  = beat_count;

        if (consume && discarding && in_last) begin
            discarding_next = 1'b0;
        end

        if (frame_end) begin
            beat_count_next = 9'd0;
            owned_next      = 1'b0;
            if (!in_last) begin
                discarding_next = 1'b1;
            end
        end else if (short_frame) begin
            beat_count_next = 9'd0;
        end else if (store) begin
            beat_count_next = beat_count + 9'd1;
        end

        // A grant is used for one frame only, and a new one is taken after
        // the sequencer has lowered rx_grant at least once.
        if (frame_end) begin
            grant_spent_next = 1'b1;
        end else if (!rx_grant) begin
            grant_spent_next = 1'b0;
        end

        if (!rx_grant) begin
            owned_next = 1'b0;
        end else if (!owned && !grant_spent) begin
            owned_next = 1'b1;
        end
    end

    assign held_next = beat_present & ~consume;

    // A beat offered in this cycle is not known until the next one, so it
    // is counted as taken when the room for the following beat is judged.
    assign occupancy = {1'b0, beat_count_next} + {9'd0, held_next | s_axis_sample_tready};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discarding           <= 1'b1;
            owned                <= 1'b0;
            grant_spent          <= 1'b0;
            held                 <= 1'b0;
            buffer_id            <= 1'b0;
            beat_count           <= 9'd0;
            s_axis_sample_tready <= 1'b0;
        end else begin
            discarding  <= discarding_next;
            owned       <= owned_next;
            grant_spent <= grant_spent_next;
            held        <= held_next;
            beat_count  <= beat_count_next;
            if (!owned) begin
                buffer_id <= rx_buffer;
            end
            s_axis_sample_tready <= discarding_next
                                  | (owned_next & (occupancy <= 10'd511));
        end
    end

    // Frame buffer write and frame events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_write        <= 1'b0;
            fb_buffer       <= 1'b0;
            fb_address      <= 9'd0;
            rx_done         <= 1'b0;
            rx_malformed    <= 1'b0;
            frame_number    <= 8'd0;
        end else begin
            fb_write     <= store;
            rx_done      <= frame_end;
            rx_malformed <= short_frame;
            if (store) begin
                fb_buffer  <= buffer_id;
                fb_address <= {beat_count[4:0], beat_count[8:5]};
            end
            if (store && beat_count == 9'd0) begin
                frame_number <= in_user;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (store) begin
            fb_write_data <= in_data;
        end
    end

    assign rx_frame_number = frame_number;

endmodule
