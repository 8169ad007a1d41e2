// Behavioural model of the ECP5 ODDRX1F output DDR register
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    // D0 and D1 are taken on the rising edge. D0 goes out for the high half
    // of SCLK and D1 for the low half, through a falling-edge stage.
    reg rise_data;
    reg fall_data;
    reg fall_hold;

    // The half select comes from registers, not from SCLK itself, so that Q
    // changes once per edge and shows no zero-width pulse to edge-counting
    // models downstream.
    reg rise_toggle;
    reg fall_toggle;

    // GSR clears every register at configuration. Without it the toggles
    // would start unknown and stay so, because RST is tied low in the design.
    initial begin
        rise_data   = 1'b0;
        fall_data   = 1'b0;
        fall_hold   = 1'b0;
        rise_toggle = 1'b0;
        fall_toggle = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_data   <= 1'b0;
            fall_data   <= 1'b0;
            rise_toggle <= 1'b0;
        end else begin
            rise_data   <= D0;
            fall_data   <= D1;
            rise_toggle <= !rise_toggle;
        end

    always @(negedge SCLK or posedge RST)
        if (RST) begin
            fall_hold   <= 1'b0;
            fall_toggle <= 1'b0;
        end else begin
            fall_hold   <= fall_data;
            fall_toggle <= rise_toggle;
        end

    assign Q = rise_toggle != fall_toggle ? rise_data : fall_hold;

endmodule
/* verilator lint_on UNUSEDPARAM */
