// -----------------------------------------------------------------------------
// box_2x2.v : two-word memory standing in for an SRAM
// -----------------------------------------------------------------------------

module box_2x2 (
    input      CLK,
    input      A,
    input      D,
    input      T,
    output reg Q
);

    reg word [0:1];

    always @(posedge CLK) begin
        Q <= word[A];
        word[A] <= D ^ T;
    end

endmodule
