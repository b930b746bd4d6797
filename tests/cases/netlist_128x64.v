// Netlist that still instantiates the withdrawn 128x64 register file
module store_old (input wire clk);
    fakeregfile_128x64 u_mem (.rclk(clk), .wclk(clk));
endmodule
