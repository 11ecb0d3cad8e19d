// Input pad

module pad_input (
    input  wire  pad,
    output logic p2c
);

    wire pad_net;

    // Pass the port through a net because the kit model declares pad as inout
    assign pad_net = pad;

    sg13g2_IOPadIn u_cell (
        .pad(pad_net),
        .p2c(p2c)
    );

endmodule
