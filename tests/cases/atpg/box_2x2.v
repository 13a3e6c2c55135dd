// -----------------------------------------------------------------------------
// box_2x2.v : two-word memory standing in for an SRAM
// -----------------------------------------------------------------------------

module box_2x2 (
    input      CLK,
    input      A,
    input      D,
    input      T,
    input      A_BIST_EN,
    input      A_BIST_D,
    output reg Q
);

    reg word [0:1];

    // the BIST data input replaces D while A_BIST_EN is 1, as in the kit's
    // SRAM models
    always @(posedge CLK) begin
        Q <= word[A];
        word[A] <= (A_BIST_EN ? A_BIST_D : D) ^ T;
    end

endmodule
