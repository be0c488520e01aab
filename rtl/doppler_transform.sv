// In-place 16-point Doppler transform of the 32 delay rows of a frame
// buffer. For each row we read its 16 samples into registers, then run a
// complex multiply-accumulate over the 16 samples for each output bin and
// write the rounded, saturated bin back over the row. One row takes about
// 280 cycles, so a frame takes about 9,000.

module doppler_transform (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tf_start,
    output logic        tf_busy,
    output logic        tf_done,

    output logic        tf_enable,
    output logic        tf_write,
    output logic [8:0]  tf_address,
    output logic [31:0] tf_write_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] tf_read_data
    /* verilator lint_on UNUSEDSIGNAL */
);

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        COMPUTE,
        DRAIN,
        FINISH
    } state_t;

    state_t     state;
    logic [4:0] row;
    logic [4:0] load_count;
    logic [3:0] bin;
    logic [3:0] sample_index;
    logic [3:0] phase;

    // Row samples
    logic signed [11:0] sample_i [16];
    logic signed [11:0] sample_q [16];

    // Pipeline registers
    logic               select_valid;
    logic               select_first;
    logic               select_last;
    logic [3:0]         select_bin;
    logic signed [11:0] operand_i;
    logic signed [11:0] operand_q;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    logic               product_valid;
    logic               product_first;
    logic               product_last;
    logic [3:0]         product_bin;
    logic signed [19:0] product_ic_high;
    logic signed [20:0] product_ic_low;
    logic signed [19:0] product_qs_high;
    logic signed [20:0] product_qs_low;
    logic signed [19:0] product_qc_high;
    logic signed [20:0] product_qc_low;
    logic signed [19:0] product_is_high;
    logic signed [20:0] product_is_low;

    logic               term_valid;
    logic               term_first;
    logic               term_last;
    logic [3:0]         term_bin;
    logic signed [28:0] term_i;
    logic signed [28:0] term_q;

    logic               sum_done;
    logic [3:0]         sum_bin;
    logic signed [31:0] sum_i;
    logic signed [31:0] sum_q;

    logic               pipeline_busy;
    logic               write_request;

    assign pipeline_busy = select_valid | product_valid | term_valid | sum_done;
    assign write_request = sum_done;

    // Twiddle factors round(16384 cos(2 pi m / 16)) and round(16384 sin(2 pi m / 16))
    logic signed [15:0] table_cos;
    logic signed [15:0] table_sin;

    always_comb begin
        case (phase)
            4'd0:    begin table_cos =  16'sd16384; table_sin =  16'sd0;     end
            4'd1:    begin table_cos =  16'sd15137; table_sin =  16'sd6270;  end
            4'd2:    begin table_cos =  16'sd11585; table_sin =  16'sd11585; end
            4'd3:    begin table_cos =  16'sd6270;  table_sin =  16'sd15137; end
            4'd4:    begin table_cos =  16'sd0;     table_sin =  16'sd16384; end
            4'd5:    begin table_cos = -16'sd6270;  table_sin =  16'sd15137; end
            4'd6:    begin table_cos = -16'sd11585; table_sin =  16'sd11585; end
            4'd7:    begin table_cos = -16'sd15137; table_sin =  16'sd6270;  end
            4'd8:    begin table_cos = -16'sd16384; table_sin =  16'sd0;     end
            4'd9:    begin table_cos = -16'sd15137; table_sin = -16'sd6270;  end
            4'd10:   begin table_cos = -16'sd11585; table_sin = -16'sd11585; end
            4'd11:   begin table_cos = -16'sd6270;  table_sin = -16'sd15137; end
            4'd12:   begin table_cos =  16'sd0;     table_sin = -16'sd16384; end
            4'd13:   begin table_cos =  16'sd6270;  table_sin = -16'sd15137; end
            4'd14:   begin table_cos =  16'sd11585; table_sin = -16'sd11585; end
            default: begin table_cos =  16'sd15137; table_sin = -16'sd6270;  end
        endcase
    end

    // Sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            row          <= 5'd0;
            load_count   <= 5'd0;
            bin          <= 4'd0;
            sample_index <= 4'd0;
            phase        <= 4'd0;
            tf_busy      <= 1'b0;
            tf_done      <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (tf_start) begin
                        state      <= LOAD;
                        row        <= 5'd0;
                        load_count <= 5'd0;
                        tf_busy    <= 1'b1;
                    end
                end

                // Reads go out for counts 0 to 15, and the last word is in
                // its register when the count reaches 18.
                LOAD: begin
                    load_count <= load_count + 5'd1;
                    if (load_count == 5'd18) begin
                        state        <= COMPUTE;
                        bin          <= 4'd0;
                        sample_index <= 4'd0;
                        phase        <= 4'd0;
                    end
                end

                COMPUTE: begin
                    sample_index <= sample_index + 4'd1;
                    phase        <= phase + bin;
                    if (sample_index == 4'd15) begin
                        bin   <= bin + 4'd1;
                        phase <= 4'd0;
                        if (bin == 4'd15) begin
                            state <= DRAIN;
                        end
                    end
                end

                DRAIN: begin
                    if (!pipeline_busy) begin
                        if (row == 5'd31) begin
                            state   <= FINISH;
                            tf_done <= 1'b1;
                        end else begin
                            state      <= LOAD;
                            row        <= row + 5'd1;
                            load_count <= 5'd0;
                        end
                    end
                end

                // The gated clock stops after this edge, so busy and done
                // fall together.
                default: begin
                    state   <= IDLE;
                    tf_busy <= 1'b0;
                    tf_done <= 1'b0;
                end
            endcase
        end
    end

    // Read tags
    logic       read_issue;
    logic [2:0] tag_valid;
    logic [3:0] tag_index [3];

    assign read_issue = (state == LOAD) && (load_count < 5'd16);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
            for (int i = 0; i < 3; i++) begin
                tag_index[i] <= 4'd0;
            end
        end else begin
            tag_valid    <= {tag_valid[1:0], read_issue};
            tag_index[0] <= load_count[3:0];
            tag_index[1] <= tag_index[0];
            tag_index[2] <= tag_index[1];
        end
    end

    always_ff @(posedge clk) begin
        if (tag_valid[2]) begin
            sample_i[tag_index[2]] <= tf_read_data[11:0];
            sample_q[tag_index[2]] <= tf_read_data[27:16];
        end
    end

    // Sample and twiddle selection
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_first <= 1'b0;
            select_last  <= 1'b0;
            select_bin   <= 4'd0;
        end else begin
            select_valid <= (state == COMPUTE);
            select_first <= (sample_index == 4'd0);
            select_last  <= (sample_index == 4'd15);
            select_bin   <= bin;
        end
    end

    always_ff @(posedge clk) begin
        operand_i <= sample_i[sample_index];
        operand_q <= sample_q[sample_index];
        cosine    <= table_cos;
        sine      <= table_sin;
    end

    // Products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last  <= 1'b0;
            product_bin   <= 4'd0;
        end else begin
            product_valid <= select_valid;
            product_first <= select_first;
            product_last  <= select_last;
            product_bin   <= select_bin;
        end
    end

    // Each product is formed in two halves of the twiddle (signed upper
    // byte, unsigned lower byte) and the halves are added in the next stage.
    // This halves the depth of the multiplier stage, which would otherwise
    // leave little margin at 8.70 ns.
    logic signed [7:0] cosine_high;
    logic signed [8:0] cosine_low;
    logic signed [7:0] sine_high;
    logic signed [8:0] sine_low;

    assign cosine_high = cosine[15:8];
    assign cosine_low  = {1'b0, cosine[7:0]};
    assign sine_high   = sine[15:8];
    assign sine_low    = {1'b0, sine[7:0]};

    always_ff @(posedge clk) begin
        product_ic_high <= operand_i * cosine_high;
        product_ic_low  <= operand_i * cosine_low;
        product_qs_high <= operand_q * sine_high;
        product_qs_low  <= operand_q * sine_low;
        product_qc_high <= operand_q * cosine_high;
        product_qc_low  <= operand_q * cosine_low;
        product_is_high <= operand_i * sine_high;
        product_is_low  <= operand_i * sine_low;
    end

    // Terms
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            term_first <= 1'b0;
            term_last  <= 1'b0;
            term_bin   <= 4'd0;
        end else begin
            term_valid <= product_valid;
            term_first <= product_first;
            term_last  <= product_last;
            term_bin   <= product_bin;
        end
    end

    logic signed [28:0] ic_high;
    logic signed [28:0] qs_high;
    logic signed [28:0] qc_high;
    logic signed [28:0] is_high;

    assign ic_high = 29'(product_ic_high) <<< 8;
    assign qs_high = 29'(product_qs_high) <<< 8;
    assign qc_high = 29'(product_qc_high) <<< 8;
    assign is_high = 29'(product_is_high) <<< 8;

    always_ff @(posedge clk) begin
        term_i <= ic_high + 29'(product_ic_low) + qs_high + 29'(product_qs_low);
        term_q <= qc_high + 29'(product_qc_low) - is_high - 29'(product_is_low);
    end

    // Accumulation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_done <= 1'b0;
            sum_bin  <= 4'd0;
        end else begin
            sum_done <= term_valid & term_last;
            sum_bin  <= term_bin;
        end
    end

    always_ff @(posedge clk) begin
        if (term_valid) begin
            if (term_first) begin
                sum_i <= 32'(term_i);
                sum_q <= 32'(term_q);
            end else begin
                sum_i <= sum_i + 32'(term_i);
                sum_q <= sum_q + 32'(term_q);
            end
        end
    end

    // Rounding and saturation
    logic signed [17:0] rounded_i;
    logic signed [17:0] rounded_q;
    logic signed [15:0] bin_i;
    logic signed [15:0] bin_q;

    // Adding half before the shift is the same as adding bit 13 after it
    assign rounded_i = sum_i[31:14] + {17'd0, sum_i[13]};
    assign rounded_q = sum_q[31:14] + {17'd0, sum_q[13]};

    assign bin_i = (rounded_i > 18'sd32767)  ? 16'sd32767
                 : (rounded_i < -18'sd32768) ? -16'sd32768
                 : rounded_i[15:0];
    assign bin_q = (rounded_q > 18'sd32767)  ? 16'sd32767
                 : (rounded_q < -18'sd32768) ? -16'sd32768
                 : rounded_q[15:0];

    // Memory port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tf_enable  <= 1'b0;
            tf_write   <= 1'b0;
            tf_address <= 9'd0;
        end else begin
            if (write_request) begin
                tf_enable  <= 1'b1;
                tf_write   <= 1'b1;
                tf_address <= {row, sum_bin};
            end else if (read_issue) begin
                tf_enable  <= 1'b1;
                tf_write   <= 1'b0;
                tf_address <= {row, load_count[3:0]};
            end else begin
                tf_enable  <= 1'b0;
                tf_write   <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_request) begin
            tf_write_data <= {bin_q, bin_i};
        end
    end

endmodule
