// CRC-32/Ethernet (reflected) advanced over one 16-bit word, low byte first
module crc32_word (
    input  logic [31:0] crc_in,
    input  logic [15:0] data,
    output logic [31:0] crc_out
);

    localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

    // Bitwise reference, least significant bit first
    function automatic logic [31:0] serial_step(logic [31:0] crc, logic [15:0] word);
        logic [31:0] state;
        state = crc;
        for (int i = 0; i < 16; i++) begin
            state = (state >> 1) ^ (POLYNOMIAL & {32{state[0] ^ word[i]}});
        end
        return state;
    endfunction

    // The step is linear, so each result bit is the parity of a fixed subset of
    // {data, crc_in}. We build the subsets at elaboration to get flat XOR trees
    // rather than a 16-deep chain.
    function automatic logic [32*48-1:0] build_masks();
        logic [32*48-1:0] masks;
        logic [47:0] unit;
        logic [31:0] result;
        masks = '0;
        for (int b = 0; b < 48; b++) begin
            unit = 48'd1 << b;
            result = serial_step(unit[31:0], unit[47:32]);
            for (int j = 0; j < 32; j++) begin
                masks[48 * j + b] = result[j];
            end
        end
        return masks;
    endfunction

    localparam logic [32*48-1:0] MASKS = build_masks();

    logic [47:0] terms;

    assign terms = {data, crc_in};

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            crc_out[j] = ^(terms & MASKS[48 * j +: 48]);
        end
    end

endmodule
