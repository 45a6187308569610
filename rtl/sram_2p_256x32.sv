// Two-port 256x32 slot buffer macro, port A on the line clock and port B on the core clock.
module sram_2p_256x32 (
  input  logic        scan_en,
  input  logic        a_clk,
  input  logic        a_rst_n,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_data_in,
  output logic [31:0] a_data_out,
  input  logic        a_bist_active,
  input  logic        a_bist_start,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_address,
  input  logic        a_bist_value,
  output logic        a_bist_mismatch,
  input  logic        b_clk,
  input  logic        b_rst_n,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic        b_read,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_data_in,
  output logic [31:0] b_data_out,
  input  logic        b_bist_active,
  input  logic        b_bist_start,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_address,
  input  logic        b_bist_value,
  output logic        b_bist_mismatch
);

  logic       a_port_enable;
  logic       a_port_men;
  logic       a_port_wen;
  logic       a_port_ren;
  logic [7:0] a_port_address;
  logic       a_port_value;

  mbist_port #(
    .WIDTH (32)
  ) u_bist_a (
    .clk          (a_clk),
    .rst_n        (a_rst_n),
    .scan_en      (scan_en),
    .active       (a_bist_active),
    .start        (a_bist_start),
    .bist_men     (a_bist_men),
    .bist_wen     (a_bist_wen),
    .bist_ren     (a_bist_ren),
    .bist_address (a_bist_address),
    .bist_value   (a_bist_value),
    .port_enable  (a_port_enable),
    .port_men     (a_port_men),
    .port_wen     (a_port_wen),
    .port_ren     (a_port_ren),
    .port_address (a_port_address),
    .port_value   (a_port_value),
    .read_data    (a_data_out),
    .mismatch     (a_bist_mismatch)
  );

  logic       b_port_enable;
  logic       b_port_men;
  logic       b_port_wen;
  logic       b_port_ren;
  logic [7:0] b_port_address;
  logic       b_port_value;

  mbist_port #(
    .WIDTH (32)
  ) u_bist_b (
    .clk          (b_clk),
    .rst_n        (b_rst_n),
    .scan_en      (scan_en),
    .active       (b_bist_active),
    .start        (b_bist_start),
    .bist_men     (b_bist_men),
    .bist_wen     (b_bist_wen),
    .bist_ren     (b_bist_ren),
    .bist_address (b_bist_address),
    .bist_value   (b_bist_value),
    .port_enable  (b_port_enable),
    .port_men     (b_port_men),
    .port_wen     (b_port_wen),
    .port_ren     (b_port_ren),
    .port_address (b_port_address),
    .port_value   (b_port_value),
    .read_data    (b_data_out),
    .mismatch     (b_bist_mismatch)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (a_data_out),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (a_port_enable),
    .A_BIST_MEN  (a_port_men),
    .A_BIST_WEN  (a_port_wen),
    .A_BIST_REN  (a_port_ren),
    .A_BIST_ADDR (a_port_address),
    .A_BIST_DIN  ({32{a_port_value}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (b_data_in),
    .B_DLY       (1'b1),
    .B_DOUT      (b_data_out),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (b_port_enable),
    .B_BIST_MEN  (b_port_men),
    .B_BIST_WEN  (b_port_wen),
    .B_BIST_REN  (b_port_ren),
    .B_BIST_ADDR (b_port_address),
    .B_BIST_DIN  ({32{b_port_value}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
