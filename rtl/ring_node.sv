// Register ring node and the two crossings between ring_clk and core_clk.
// The ring part decodes six-byte packets on the fly, one register stage from
// the input pins to the output pins, and keeps CONTROL and copies of the core
// status. Configuration goes to the core and status comes back as held words
// without reset, each announced by a rising flag and renewed on a request
// toggle.
module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    output logic        config_valid,
    output logic [3:0]  config_iterations,
    output logic [3:0]  config_damping,
    output logic        config_enable,

    input  logic        event_frame_sent,
    input  logic [7:0]  sent_frame_number,
    input  logic [31:0] frame_signature,
    input  logic        event_no_list,
    input  logic        event_stale_list,
    input  logic        event_malformed,
    input  logic        event_word_discarded
);

    localparam logic [31:0] BLOCK_ID = 32'h07F5_0001;
    localparam logic [8:0]  CONTROL_DEFAULT = 9'h1C8;

    // Flag phases of each sender, in cycles of its own clock. The flag stays
    // high for HOLD + 1 cycles after the edge that follows a publish, then low
    // for at least HOLD + 2 cycles before the next publish loads the word. The
    // ring needs a status flag of at least one ring_clk period to take it and
    // loads the word on its third ring_clk edge after the rise, so the core
    // holds each phase 32 core_clk cycles (278 ns at 8.70 ns). The core takes
    // the configuration within three core_clk cycles, so two ring_clk cycles
    // are enough.
    localparam int STATUS_HOLD = 31;
    localparam int CONFIG_HOLD = 1;

    localparam int STATUS_WIDTH = 88;

    // Crossing flags, request toggles and held words
    logic                    config_flag;
    logic                    config_flag_synced;
    logic [8:0]              config_word;
    logic                    config_request;
    logic                    config_request_synced;
    logic                    status_flag;
    logic                    status_flag_synced;
    logic [STATUS_WIDTH-1:0] status_word;
    logic                    status_request;
    logic                    status_request_synced;

    sync_cell u_config_flag_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .data_in  (config_flag),
        .data_out (config_flag_synced)
    );

    sync_cell u_config_request_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (config_request),
        .data_out (config_request_synced)
    );

    sync_cell u_status_flag_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (status_flag),
        .data_out (status_flag_synced)
    );

    sync_cell u_status_request_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .data_in  (status_request),
        .data_out (status_request_synced)
    );

    // Startup window after ring reset
    logic [1:0] ring_startup;
    logic       ring_starting;
    logic       ring_startup_last;

    assign ring_starting = ring_startup != 2'd3;
    assign ring_startup_last = ring_startup == 2'd2;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_startup <= '0;
        end else if (ring_starting) begin
            ring_startup <= ring_startup + 2'd1;
        end
    end

    // Ring input registers at the pins
    // They have no reset, so the idle flag below sees the pins' real history
    // while the node's own reset is still releasing. A packet that began in
    // those cycles then finds no idle cycle before its later bytes and is
    // dropped whole instead of being decoded from its middle.
    logic [7:0] in_data;
    logic       in_valid;

    always_ff @(posedge ring_clk) begin
        in_valid <= ring_in_valid;
        in_data <= ring_in_data;
    end

    // Packet framing
    // After a ring reset the node waits for an idle cycle, so the tail of a
    // packet cut by the reset is dropped rather than decoded as a new packet.
    logic       previous_idle;
    logic       aligned;
    logic [2:0] byte_index;
    logic       byte_valid;

    assign byte_valid = in_valid & (aligned | previous_idle);

    always_ff @(posedge ring_clk) begin
        previous_idle <= ~in_valid;
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            aligned <= 1'b0;
            byte_index <= '0;
        end else if (!in_valid) begin
            aligned <= 1'b1;
            byte_index <= '0;
        end else if (byte_valid) begin
            aligned <= 1'b1;
            if (byte_index == 3'd5) begin
                byte_index <= '0;
            end else begin
                byte_index <= byte_index + 3'd1;
            end
        end
    end

    // Packet decode
    logic        own_packet;
    logic        write_access;
    logic        read_hit;
    logic [6:0]  access_address;
    logic [31:0] read_value;
    logic [8:0]  write_low;
    logic [31:0] register_value;
    logic        register_readable;
    logic [8:0]  control;
    logic [23:0] ring_frames;
    logic [31:0] ring_drops;
    logic [31:0] ring_signature;

    always_comb begin
        register_readable = 1'b1;
        case (in_data[6:0])
            7'h00: register_value = BLOCK_ID;
            7'h01: register_value = {23'd0, control};
            7'h02: register_value = {8'd0, ring_frames};
            7'h03: register_value = ring_drops;
            7'h04: register_value = ring_signature;
            default: begin
                register_value = '0;
                register_readable = 1'b0;
            end
        endcase
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            own_packet <= 1'b0;
            write_access <= 1'b0;
            read_hit <= 1'b0;
            access_address <= '0;
        end else if (!byte_valid) begin
            own_packet <= 1'b0;
        end else if (byte_index == 3'd0) begin
            own_packet <= in_data == 8'h00;
        end else if (byte_index == 3'd1) begin
            write_access <= in_data[7];
            access_address <= in_data[6:0];
            read_hit <= own_packet & ~in_data[7] & register_readable;
        end
    end

    // Read capture when byte 1 arrives, so the value is never torn
    always_ff @(posedge ring_clk) begin
        if (byte_valid && byte_index == 3'd1 && own_packet && !in_data[7]) begin
            read_value <= register_value;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (byte_valid && byte_index == 3'd2) begin
            write_low[7:0] <= in_data;
        end
        if (byte_valid && byte_index == 3'd3) begin
            write_low[8] <= in_data[0];
        end
    end

    // Outgoing byte
    logic [7:0] read_byte;
    logic [7:0] next_byte;

    always_comb begin
        case (byte_index)
            3'd2: read_byte = read_value[7:0];
            3'd3: read_byte = read_value[15:8];
            3'd4: read_byte = read_value[23:16];
            default: read_byte = read_value[31:24];
        endcase
    end

    always_comb begin
        next_byte = in_data;
        if (byte_index == 3'd0) begin
            if (in_data == 8'h00) begin
                next_byte = 8'h80;
            end else if (!in_data[7]) begin
                next_byte = in_data - 8'd1;
            end
        end else if (byte_index != 3'd1 && read_hit && own_packet) begin
            next_byte = read_byte;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= '0;
        end else begin
            ring_out_valid <= byte_valid;
            if (byte_valid) begin
                ring_out_data <= next_byte;
            end
        end
    end

    // CONTROL register, written after byte 5
    logic control_written;

    assign control_written = byte_valid & (byte_index == 3'd5) & own_packet & write_access
                           & (access_address == 7'h01);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            control <= CONTROL_DEFAULT;
        end else if (control_written) begin
            control <= write_low;
        end
    end

    // Configuration sender
    // A publish loads the held word, and the flag rises on the next edge. A
    // reset only lowers the flag, and the receiver takes a word on a rising
    // flag only, so a reset never announces a word. A reset on the load edge
    // can leave the word torn, but it also clears config_loaded before the
    // flag can rise, and the next publish replaces the word before its flag.
    // Neither term of config_publish is raised by a reset, so a reset cannot
    // start a load either.
    logic       config_wanted;
    logic       config_ready;
    logic       config_loaded;
    logic [1:0] config_count;
    logic       config_request_seen;
    logic       config_requested;
    logic       config_publish;
    logic [3:0] iterations_decoded;

    assign config_requested = ~ring_starting & (config_request_synced != config_request_seen);
    assign config_publish = config_wanted & config_ready;
    assign iterations_decoded = (control[3:0] == 4'd0 || control[3:0] > 4'd8) ? 4'd8 : control[3:0];

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            config_request_seen <= 1'b0;
            config_wanted <= 1'b0;
            config_ready <= 1'b0;
            config_loaded <= 1'b0;
            config_count <= '0;
            config_flag <= 1'b0;
        end else begin
            if (ring_starting || config_requested) begin
                config_request_seen <= config_request_synced;
            end
            config_wanted <= (config_wanted & ~config_publish) | ring_startup_last
                           | config_requested | control_written;
            config_ready <= ~ring_starting & ~config_publish & ~config_loaded & ~config_flag
                          & (config_count == 2'd0);
            config_loaded <= config_publish;
            if (config_loaded) begin
                config_flag <= 1'b1;
                config_count <= 2'(CONFIG_HOLD);
            end else if (config_count != 2'd0) begin
                config_count <= config_count - 2'd1;
            end else if (config_flag) begin
                config_flag <= 1'b0;
                config_count <= 2'(CONFIG_HOLD);
            end
        end
    end

    // Held configuration word, no reset
    always_ff @(posedge ring_clk) begin
        if (config_publish) begin
            config_word <= {control[8:4], iterations_decoded};
        end
    end

    // Status receiver
    logic status_seen;
    logic status_arrived;

    assign status_arrived = ~ring_starting & status_flag_synced & ~status_seen;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_seen <= 1'b0;
            status_request <= 1'b0;
        end else begin
            status_seen <= status_flag_synced;
            if (ring_startup_last) begin
                status_request <= ~status_request;
            end
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_frames <= '0;
            ring_drops <= '0;
            ring_signature <= '0;
        end else if (status_arrived) begin
            ring_frames <= status_word[87:64];
            ring_drops <= status_word[63:32];
            ring_signature <= status_word[31:0];
        end
    end

    // Startup window after core reset
    logic [1:0] core_startup;
    logic       core_starting;
    logic       core_startup_last;

    assign core_starting = core_startup != 2'd3;
    assign core_startup_last = core_startup == 2'd2;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_startup <= '0;
        end else if (core_starting) begin
            core_startup <= core_startup + 2'd1;
        end
    end

    // Configuration receiver
    logic config_seen;
    logic config_arrived;

    assign config_arrived = ~core_starting & config_flag_synced & ~config_seen;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_seen <= 1'b0;
            config_request <= 1'b0;
            config_valid <= 1'b0;
            config_enable <= 1'b1;
            config_damping <= CONTROL_DEFAULT[7:4];
            config_iterations <= 4'd8;
        end else begin
            config_seen <= config_flag_synced;
            if (core_startup_last) begin
                config_request <= ~config_request;
            end
            if (config_arrived) begin
                config_valid <= 1'b1;
                config_enable <= config_word[8];
                config_damping <= config_word[7:4];
                config_iterations <= config_word[3:0];
            end
        end
    end

    // Status counters
    logic [15:0] frames_count;
    logic [7:0]  last_number;
    logic [31:0] last_signature;
    logic [7:0]  no_list_count;
    logic [7:0]  stale_count;
    logic [7:0]  malformed_count;
    logic [7:0]  discarded_count;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frames_count <= '0;
            last_number <= '0;
            last_signature <= '0;
            no_list_count <= '0;
            stale_count <= '0;
            malformed_count <= '0;
            discarded_count <= '0;
        end else begin
            if (event_frame_sent) begin
                last_number <= sent_frame_number;
                last_signature <= frame_signature;
                if (frames_count != '1) begin
                    frames_count <= frames_count + 16'd1;
                end
            end
            if (event_no_list && no_list_count != '1) begin
                no_list_count <= no_list_count + 8'd1;
            end
            if (event_stale_list && stale_count != '1) begin
                stale_count <= stale_count + 8'd1;
            end
            if (event_malformed && malformed_count != '1) begin
                malformed_count <= malformed_count + 8'd1;
            end
            if (event_word_discarded && discarded_count != '1) begin
                discarded_count <= discarded_count + 8'd1;
            end
        end
    end

    // Status sender
    // The same scheme as the configuration sender, with longer flag phases.
    logic       status_wanted;
    logic       status_ready;
    logic       status_loaded;
    logic [4:0] status_count;
    logic       status_request_seen;
    logic       status_requested;
    logic       status_publish;

    assign status_requested = ~core_starting & (status_request_synced != status_request_seen);
    assign status_publish = status_wanted & status_ready;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_request_seen <= 1'b0;
            status_wanted <= 1'b0;
            status_ready <= 1'b0;
            status_loaded <= 1'b0;
            status_count <= '0;
            status_flag <= 1'b0;
        end else begin
            if (core_starting || status_requested) begin
                status_request_seen <= status_request_synced;
            end
            status_wanted <= (status_wanted & ~status_publish) | core_startup_last
                           | status_requested | event_frame_sent;
            status_ready <= ~core_starting & ~status_publish & ~status_loaded & ~status_flag
                          & (status_count == 5'd0);
            status_loaded <= status_publish;
            if (status_loaded) begin
                status_flag <= 1'b1;
                status_count <= 5'(STATUS_HOLD);
            end else if (status_count != 5'd0) begin
                status_count <= status_count - 5'd1;
            end else if (status_flag) begin
                status_flag <= 1'b0;
                status_count <= 5'(STATUS_HOLD);
            end
        end
    end

    // Held status word, no reset
    always_ff @(posedge core_clk) begin
        if (status_publish) begin
            status_word <= {last_number, frames_count, discarded_count, malformed_count,
                            stale_count, no_list_count, last_signature};
        end
    end

endmodule
