module kenora_chip (a_clk,
    a_tx);
 input a_clk;
 output a_tx;

 wire a_clk_core;

 sg13g2_IOPadIn \u_pad_a_clk/u_cell  (.p2c(a_clk_core),
    .pad(a_clk));
 sg13g2_buf_8 clkbuf_0_a_clk_core (.A(a_clk_core),
    .Y(a_tx));
endmodule
