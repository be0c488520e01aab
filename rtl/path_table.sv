// Path-list queue in front of the detection engine. Incoming words pass
// through a two-word buffer and are written into one of eight list slots of
// the path memory (slot s, word w at 8s + w), and words that belong to no
// complete list are dropped and counted. A take reads the five words of the
// oldest list into the parameter registers, and a drop only frees its slot.

module path_table (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [63:0] path_list_data,
    input  logic        path_list_valid,
    output logic        path_list_ready,

    output logic        mem_enable,
    output logic        mem_write,
    output logic [5:0]  mem_address,
    output logic [63:0] mem_write_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] mem_read_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        head_valid,
    output logic [7:0]  head_frame_number,
    input  logic        head_take,
    input  logic        head_drop,

    output logic        params_ready,
    output logic [15:0] noise_variance,
    output logic [19:0] path_delay,
    output logic [15:0] path_doppler,
    output logic [47:0] path_gain_i,
    output logic [47:0] path_gain_q,

    output logic        word_discarded
);

    localparam int SLOTS = 8;

    // Only the header flag and the list fields are kept, since the other
    // bits are ignored and would cost four 64-bit registers.
    localparam logic [63:0] FIELD_MASK = 64'h8000_0FFF_0FFF_FFFF;

    // Pin registers
    logic [63:0] in_data;
    logic        in_valid;

    always_ff @(posedge clk) begin
        in_data <= path_list_data & FIELD_MASK;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= path_list_valid & path_list_ready;
        end
    end

    // Queue state
    logic [63:0] buffer_data [2];
    logic [1:0]  buffer_count;
    logic [2:0]  head_slot;
    logic [2:0]  tail_slot;
    logic [3:0]  list_count;
    logic        in_list;
    logic [2:0]  word_count;
    logic [7:0]  frame_slot [SLOTS];
    logic [3:0]  discard_pending;

    // Read-out state
    logic        read_active;
    logic [2:0]  read_index;
    logic [2:0]  read_slot;
    logic [2:0]  tag_valid;
    logic [2:0]  tag_index [3];

    // Oldest waiting word
    logic [63:0] word;
    logic        word_present;
    logic        word_header;
    logic        table_full;
    logic        accept_word;

    assign word         = (buffer_count != 2'd0) ? buffer_data[0] : in_data;
    assign word_present = (buffer_count != 2'd0) | in_valid;
    assign word_header  = word[63];
    assign table_full   = (list_count == 4'(SLOTS));

    // A header that opens a list needs a free slot, and the memory port
    // belongs to a read-out while one is running.
    assign accept_word = word_present & ~read_active
                   & ~(word_header & ~in_list & table_full);

    // Word handling
    logic       store_word;
    logic [2:0] store_index;
    logic       list_complete;
    logic [2:0] discard_add;

    always_comb begin
        store_word    = 1'b0;
        store_index   = 3'd0;
        list_complete = 1'b0;
        discard_add   = 3'd0;
        if (accept_word) begin
            if (word_header) begin
                store_word  = 1'b1;
                store_index = 3'd0;
                if (in_list) begin
                    discard_add = word_count;
                end
            end else if (in_list) begin
                store_word    = 1'b1;
                store_index   = word_count;
                list_complete = (word_count == 3'd4);
            end else begin
                discard_add = 3'd1;
            end
        end
    end

    // Head and count updates
    logic       head_remove;
    logic [2:0] head_slot_next;
    logic [3:0] list_count_next;
    logic [1:0] buffer_count_next;

    assign head_remove     = head_take | head_drop;
    assign head_slot_next  = head_remove ? head_slot + 3'd1 : head_slot;
    assign list_count_next = list_count + {3'd0, list_complete} - {3'd0, head_remove};

    always_comb begin
        buffer_count_next = buffer_count + {1'b0, in_valid};
        if (accept_word) begin
            buffer_count_next = buffer_count_next - 2'd1;
        end
    end

    // Buffer shift
    always_ff @(posedge clk) begin
        if (accept_word) begin
            if (buffer_count == 2'd2) begin
                buffer_data[0] <= buffer_data[1];
                buffer_data[1] <= in_data;
            end else if (buffer_count == 2'd1) begin
                buffer_data[0] <= in_data;
            end
        end else if (in_valid) begin
            if (buffer_count == 2'd0) begin
                buffer_data[0] <= in_data;
            end else begin
                buffer_data[1] <= in_data;
            end
        end
    end

    // List assembly
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count    <= 2'd0;
            head_slot       <= 3'd0;
            tail_slot       <= 3'd0;
            list_count      <= 4'd0;
            in_list         <= 1'b0;
            word_count      <= 3'd0;
            discard_pending <= 4'd0;
            word_discarded  <= 1'b0;
            path_list_ready <= 1'b0;
            head_valid      <= 1'b0;
        end else begin
            buffer_count <= buffer_count_next;
            head_slot    <= head_slot_next;
            list_count   <= list_count_next;

            if (accept_word && word_header) begin
                in_list    <= 1'b1;
                word_count <= 3'd1;
            end else if (store_word) begin
                word_count <= word_count + 3'd1;
                if (list_complete) begin
                    in_list   <= 1'b0;
                    tail_slot <= tail_slot + 3'd1;
                end
            end

            // One pulse per dropped word, spread over the following cycles
            if (discard_pending != 4'd0 || discard_add != 3'd0) begin
                word_discarded  <= 1'b1;
                discard_pending <= discard_pending + {1'b0, discard_add} - 4'd1;
            end else begin
                word_discarded  <= 1'b0;
            end

            // The word taken in this cycle may still be on its way, so room
            // is counted as if it had arrived.
            path_list_ready <= ({1'b0, buffer_count_next} + {2'b00, path_list_ready} <= 3'd1)
                             && (list_count_next != 4'(SLOTS));

            head_valid <= (list_count_next != 4'd0);
        end
    end

    // Frame numbers of the slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < SLOTS; s++) begin
                frame_slot[s] <= 8'd0;
            end
            head_frame_number <= 8'd0;
        end else begin
            if (accept_word && word_header) begin
                frame_slot[tail_slot] <= word[7:0];
            end
            if (accept_word && word_header && tail_slot == head_slot_next) begin
                head_frame_number <= word[7:0];
            end else begin
                head_frame_number <= frame_slot[head_slot_next];
            end
        end
    end

    // Read-out sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_index  <= 3'd0;
            read_slot   <= 3'd0;
            tag_valid   <= 3'd0;
            for (int i = 0; i < 3; i++) begin
                tag_index[i] <= 3'd0;
            end
        end else begin
            if (head_take) begin
                read_active <= 1'b1;
                read_index  <= 3'd0;
                read_slot   <= head_slot;
            end else if (read_active) begin
                read_index <= read_index + 3'd1;
                if (read_index == 3'd4) begin
                    read_active <= 1'b0;
                end
            end

            tag_valid    <= {tag_valid[1:0], read_active};
            tag_index[0] <= read_index;
            tag_index[1] <= tag_index[0];
            tag_index[2] <= tag_index[1];
        end
    end

    // Memory port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable  <= 1'b0;
            mem_write   <= 1'b0;
            mem_address <= 6'd0;
        end else begin
            if (read_active) begin
                mem_enable  <= 1'b1;
                mem_write   <= 1'b0;
                mem_address <= {read_slot, read_index};
            end else if (store_word) begin
                mem_enable  <= 1'b1;
                mem_write   <= 1'b1;
                mem_address <= {tail_slot, store_index};
            end else begin
                mem_enable  <= 1'b0;
                mem_write   <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (store_word) begin
            mem_write_data <= word;
        end
    end

    // Parameter registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            params_ready   <= 1'b0;
            noise_variance <= 16'd0;
            path_delay     <= 20'd0;
            path_doppler   <= 16'd0;
            path_gain_i    <= 48'd0;
            path_gain_q    <= 48'd0;
        end else begin
            params_ready <= tag_valid[2] && (tag_index[2] == 3'd4);
            if (tag_valid[2]) begin
                case (tag_index[2])
                    3'd0: noise_variance <= mem_read_data[23:8];
                    3'd1: begin
                        path_delay[4:0]    <= mem_read_data[4:0];
                        path_doppler[3:0]  <= mem_read_data[11:8];
                        path_gain_i[11:0]  <= mem_read_data[27:16];
                        path_gain_q[11:0]  <= mem_read_data[43:32];
                    end
                    3'd2: begin
                        path_delay[9:5]    <= mem_read_data[4:0];
                        path_doppler[7:4]  <= mem_read_data[11:8];
                        path_gain_i[23:12] <= mem_read_data[27:16];
                        path_gain_q[23:12] <= mem_read_data[43:32];
                    end
                    3'd3: begin
                        path_delay[14:10]  <= mem_read_data[4:0];
                        path_doppler[11:8] <= mem_read_data[11:8];
                        path_gain_i[35:24] <= mem_read_data[27:16];
                        path_gain_q[35:24] <= mem_read_data[43:32];
                    end
                    3'd4: begin
                        path_delay[19:15]   <= mem_read_data[4:0];
                        path_doppler[15:12] <= mem_read_data[11:8];
                        path_gain_i[47:36]  <= mem_read_data[27:16];
                        path_gain_q[47:36]  <= mem_read_data[43:32];
                    end
                    default: ;
                endcase
            end
        end
    end

endmodule
