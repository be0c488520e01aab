// Frame buffer port selection between the writer, the transform and detection

module frame_buffer_mux (
    output logic        buf0_enable,
    output logic        buf0_write,
    output logic [8:0]  buf0_address,
    output logic [31:0] buf0_write_data,
    input  logic [31:0] buf0_read_data,

    output logic        buf1_enable,
    output logic        buf1_write,
    output logic [8:0]  buf1_address,
    output logic [31:0] buf1_write_data,
    input  logic [31:0] buf1_read_data,

    input  logic        fb_write,
    input  logic        fb_buffer,
    input  logic [8:0]  fb_address,
    input  logic [31:0] fb_write_data,

    input  logic        tf_enable,
    input  logic        tf_write,
    input  logic [8:0]  tf_address,
    input  logic [31:0] tf_write_data,
    output logic [31:0] tf_read_data,
    input  logic        tf_buffer,

    input  logic        det_enable,
    input  logic [8:0]  det_address,
    output logic [31:0] det_read_data,
    input  logic        det_buffer
);

    // A buffer is owned by one unit at a time, so the enables select the
    // driver and never meet on the same buffer.
    logic writer_to0;
    logic writer_to1;
    logic transform_to0;
    logic transform_to1;

    assign writer_to0    = fb_write & ~fb_buffer;
    assign writer_to1    = fb_write & fb_buffer;
    assign transform_to0 = tf_enable & ~tf_buffer;
    assign transform_to1 = tf_enable & tf_buffer;

    // Buffer 0
    always_comb begin
        if (writer_to0) begin
            buf0_enable     = 1'b1;
            buf0_write      = 1'b1;
            buf0_address    = fb_address;
            buf0_write_data = fb_write_data;
        end else if (transform_to0) begin
            buf0_enable     = 1'b1;
            buf0_write      = tf_write;
            buf0_address    = tf_address;
            buf0_write_data = tf_write_data;
        end else begin
            buf0_enable     = det_enable & ~det_buffer;
            buf0_write      = 1'b0;
            buf0_address    = det_address;
            buf0_write_data = tf_write_data;
        end
    end

    // Buffer 1
    always_comb begin
        if (writer_to1) begin
            buf1_enable     = 1'b1;
            buf1_write      = 1'b1;
            buf1_address    = fb_address;
            buf1_write_data = fb_write_data;
        end else if (transform_to1) begin
            buf1_enable     = 1'b1;
            buf1_write      = tf_write;
            buf1_address    = tf_address;
            buf1_write_data = tf_write_data;
        end else begin
            buf1_enable     = det_enable & det_buffer;
            buf1_write      = 1'b0;
            buf1_address    = det_address;
            buf1_write_data = tf_write_data;
        end
    end

    // Read data
    assign tf_read_data  = tf_buffer ? buf1_read_data : buf0_read_data;
    assign det_read_data = det_buffer ? buf1_read_data : buf0_read_data;

endmodule
