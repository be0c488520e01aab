// Reset release synchroniser with scan-mode bypass
module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic reset_in_n,
    input  logic pin_reset_n,
    input  logic scan_mode,
    output logic reset_out_n
);

    logic [STAGES-1:0] stages;

    always_ff @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stages <= '0;
        end else begin
            stages <= (stages << 1) | STAGES'(1);
        end
    end

    // Bypass after the stages, so shifted bits never clear a unit in scan mode
    assign reset_out_n = scan_mode ? pin_reset_n : stages[STAGES-1];

endmodule
