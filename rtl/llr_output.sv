// Output stage: reads the final beliefs of a frame in symbol order, maps each
// to two 6-bit LLRs and sends one beat a symbol on the LLR stream. Reads are
// issued only against free room in a small queue, so the belief pipeline never
// stalls, and the queue feeds an output register with a skid register behind it.
// The CRC is taken as beats enter the queue, since every queued beat is sent
// unless a core reset abandons the frame.
module llr_output (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        out_start,
    input  logic        out_parity,
    input  logic [7:0]  out_frame_number,
    output logic        out_busy,
    output logic        read_done,

    output logic        belief_enable,
    output logic        belief_half,
    output logic [7:0]  belief_address,
    input  logic [31:0] belief_read_data,

    output logic [15:0] m_axis_llr_tdata,
    output logic        m_axis_llr_tvalid,
    output logic        m_axis_llr_tlast,
    input  logic        m_axis_llr_tready,

    output logic        frame_sent,
    output logic [31:0] frame_signature,
    output logic [7:0]  sent_frame_number
);

    localparam int QUEUE_DEPTH = 8;

    // The bank switch takes the parity straight from the sequencer
    logic unused_parity;

    assign unused_parity = out_parity;

    // Frame start
    logic       start_pending;
    logic [7:0] pending_number;
    logic       reading;
    logic [7:0] reading_number;
    logic [8:0] symbol;
    logic       begin_frame;

    assign begin_frame = start_pending & ~reading;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
            pending_number <= '0;
        end else begin
            if (begin_frame) begin
                start_pending <= 1'b0;
            end
            if (out_start) begin
                start_pending <= 1'b1;
                pending_number <= out_frame_number;
            end
        end
    end

    // Read issue against queue credit
    logic [3:0] reserved;
    logic       pop;
    logic       issue;

    assign issue = reading & ((reserved != 4'(QUEUE_DEPTH)) | pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            reading_number <= '0;
            symbol <= '0;
        end else if (begin_frame) begin
            reading <= 1'b1;
            reading_number <= pending_number;
            symbol <= '0;
        end else if (issue) begin
            symbol <= symbol + 9'd1;
            if (symbol == 9'd511) begin
                reading <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
        end else if (issue & ~pop) begin
            reserved <= reserved + 4'd1;
        end else if (pop & ~issue) begin
            reserved <= reserved - 4'd1;
        end
    end

    // Belief read port
    logic       issue_first;
    logic       issue_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            belief_enable <= 1'b0;
            belief_half <= 1'b0;
            belief_address <= '0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
        end else begin
            belief_enable <= issue;
            if (issue) begin
                belief_half <= symbol[8];
                belief_address <= symbol[7:0];
                issue_first <= (symbol == 9'd0);
                issue_last <= (symbol == 9'd511);
            end
        end
    end

    // Read latency tags, stage 3 lines up with belief_read_data
    logic [3:1] tag_valid;
    logic [3:1] tag_first;
    logic [3:1] tag_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
            tag_first <= '0;
            tag_last <= '0;
        end else begin
            tag_valid <= {tag_valid[2:1], belief_enable};
            tag_first <= {tag_first[2:1], issue_first};
            tag_last <= {tag_last[2:1], issue_last};
        end
    end

    // Stage A: belief capture
    logic        capture_valid;
    logic        capture_first;
    logic        capture_last;
    logic [31:0] capture_belief;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_first <= 1'b0;
            capture_last <= 1'b0;
            read_done <= 1'b0;
        end else begin
            capture_valid <= tag_valid[3];
            capture_first <= tag_first[3];
            capture_last <= tag_last[3];
            read_done <= tag_valid[3] & tag_last[3];
        end
    end

    always_ff @(posedge clk) begin
        if (tag_valid[3]) begin
            capture_belief <= belief_read_data;
        end
    end

    // Stage B: signed differences as sign and clipped magnitude
    logic [8:0] sum01;
    logic [8:0] sum23;
    logic [8:0] sum03;
    logic [8:0] sum12;
    logic [8:0] real_up;
    logic [8:0] real_down;
    logic [8:0] imag_up;
    logic [8:0] imag_down;
    logic       real_below;
    logic       imag_below;
    logic [8:0] real_size;
    logic [8:0] imag_size;

    assign sum01 = {1'b0, capture_belief[7:0]} + {1'b0, capture_belief[15:8]};
    assign sum23 = {1'b0, capture_belief[23:16]} + {1'b0, capture_belief[31:24]};
    assign sum03 = {1'b0, capture_belief[7:0]} + {1'b0, capture_belief[31:24]};
    assign sum12 = {1'b0, capture_belief[15:8]} + {1'b0, capture_belief[23:16]};

    assign real_up = sum01 - sum23;
    assign real_down = sum23 - sum01;
    assign imag_up = sum03 - sum12;
    assign imag_down = sum12 - sum03;
    assign real_below = sum01 < sum23;
    assign imag_below = sum03 < sum12;
    assign real_size = real_below ? real_down : real_up;
    assign imag_size = imag_below ? imag_down : imag_up;

    logic       metric_valid;
    logic       metric_first;
    logic       metric_last;
    logic       real_negative;
    logic       imag_negative;
    logic [7:0] real_magnitude;
    logic [7:0] imag_magnitude;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
            metric_first <= 1'b0;
            metric_last <= 1'b0;
        end else begin
            metric_valid <= capture_valid;
            metric_first <= capture_first;
            metric_last <= capture_last;
        end
    end

    always_ff @(posedge clk) begin
        if (capture_valid) begin
            real_negative <= real_below;
            imag_negative <= imag_below;
            real_magnitude <= real_size[8] ? 8'd255 : real_size[7:0];
            imag_magnitude <= imag_size[8] ? 8'd255 : imag_size[7:0];
        end
    end

    // Stage C: table and sign
    logic [4:0] real_llr;
    logic [4:0] imag_llr;
    logic [5:0] real_signed;
    logic [5:0] imag_signed;

    llr_table u_table_real (
        .magnitude (real_magnitude),
        .llr       (real_llr)
    );

    llr_table u_table_imag (
        .magnitude (imag_magnitude),
        .llr       (imag_llr)
    );

    assign real_signed = real_negative ? -{1'b0, real_llr} : {1'b0, real_llr};
    assign imag_signed = imag_negative ? -{1'b0, imag_llr} : {1'b0, imag_llr};

    logic        beat_valid;
    logic        beat_first;
    logic        beat_last;
    logic [12:0] beat_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
        end else begin
            beat_valid <= metric_valid;
            beat_first <= metric_first;
            beat_last <= metric_last;
        end
    end

    always_ff @(posedge clk) begin
        if (metric_valid) begin
            beat_data <= {metric_first, imag_signed, real_signed};
        end
    end

    // Signature, frame number and CRC
    logic [31:0] crc;
    logic [31:0] crc_base;
    logic [31:0] crc_next;
    logic [7:0]  writing_number;

    assign crc_base = beat_first ? 32'hFFFF_FFFF : crc;

    crc32_word u_crc (
        .crc_in  (crc_base),
        .data    ({3'b000, beat_data}),
        .crc_out (crc_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc <= '1;
            writing_number <= '0;
            frame_signature <= '0;
            sent_frame_number <= '0;
        end else if (beat_valid) begin
            crc <= crc_next;
            if (beat_first) begin
                writing_number <= reading_number;
            end
            if (beat_last) begin
                frame_signature <= ~crc_next;
                sent_frame_number <= writing_number;
            end
        end
    end

    // Beat queue
    logic [13:0] queue_data [QUEUE_DEPTH];
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic        queue_filled;
    logic [13:0] queue_head;

    assign queue_filled = write_pointer != read_pointer;
    assign queue_head = queue_data[read_pointer[2:0]];

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            queue_data[write_pointer[2:0]] <= {beat_last, beat_data};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
        end else begin
            if (beat_valid) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 4'd1;
            end
        end
    end

    // Output and skid registers
    // The ready input reaches only the load enables here and the skid flag,
    // because its input delay leaves little of the cycle. The queue is popped
    // on the skid flag alone, which is a flop.
    logic        out_valid;
    logic [13:0] out_beat;
    logic        skid_valid;
    logic [13:0] skid_beat;
    logic        out_load;
    logic        skid_load;

    assign pop = queue_filled & ~skid_valid;
    assign out_load = ~out_valid | m_axis_llr_tready;
    assign skid_load = pop & out_valid & ~m_axis_llr_tready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_beat <= '0;
        end else if (out_load) begin
            out_valid <= skid_valid | pop;
            // An empty queue's head was never written, so the beat holds.
            if (skid_valid | pop) begin
                out_beat <= skid_valid ? skid_beat : queue_head;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (m_axis_llr_tready) begin
            skid_valid <= 1'b0;
        end else if (skid_load) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_load) begin
            skid_beat <= queue_head;
        end
    end

    assign m_axis_llr_tdata = {3'b000, out_beat[12:0]};
    assign m_axis_llr_tvalid = out_valid;
    assign m_axis_llr_tlast = out_beat[13];

    // Sent frame
    // The TLAST beat leaves the output register only when it is taken, and the
    // next beat never carries TLAST, so the take is seen without the ready input.
    logic last_shown;
    logic last_shown_delay;

    assign last_shown = out_valid & out_beat[13];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_shown_delay <= 1'b0;
            frame_sent <= 1'b0;
        end else begin
            last_shown_delay <= last_shown;
            frame_sent <= last_shown_delay & ~last_shown;
        end
    end

    // Clock gate request
    assign out_busy = start_pending | reading | (reserved != 4'd0) | out_valid | skid_valid
                    | read_done | last_shown_delay | frame_sent;

endmodule
