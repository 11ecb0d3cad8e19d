// SPI host tasks, mode 0, MSB first

task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
        $display("ERROR %s: got %h, expected %h", what, got, expected);
        errors++;
    end
endtask

// Run one SPI frame of nbits, mode 0, MSB first
task automatic spi_frame(input int nbits, input logic [63:0] bits_out, output logic [63:0] bits_in);
    bits_in = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits_out[nbits - 1];
    #(SCK_HALF);
    for (int i = nbits - 1; i >= 0; i--) begin
        spi_mosi = bits_out[i];
        #(SCK_HALF);
        bits_in[i] = spi_miso;
        spi_sck = 1'b1;
        #(SCK_HALF);
        spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    #(3 * SCK_HALF + 7.3);
endtask

task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] ignored;
    spi_frame(40, {24'd0, 1'b1, address, data}, ignored);
endtask

task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [63:0] bits_in;
    spi_frame(48, {16'd0, 1'b0, address, 40'd0}, bits_in);
    check("turnaround bits", {48'd0, bits_in[47:32]}, 64'd0);
    data = bits_in[31:0];
endtask

task automatic expect_read(input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== expected) begin
        $display("ERROR read %h: got %h, expected %h", address, data, expected);
        errors++;
    end
endtask

