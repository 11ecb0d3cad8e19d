// Output pad, 30 mA

module pad_output_30ma (
    output wire  pad,
    input  logic c2p
);

    sg13g2_IOPadOut30mA u_cell (
        .pad(pad),
        .c2p(c2p)
    );

endmodule
