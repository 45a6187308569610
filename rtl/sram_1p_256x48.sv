// Single-port 256x48 history macro; each 24-bit half can be written alone.
module sram_1p_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [1:0]  write_half,
  input  logic [47:0] data_in,
  output logic [47:0] data_out,
  input  logic        bist_active,
  input  logic        bist_start,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_address,
  input  logic        bist_value,
  output logic        bist_mismatch
);

  logic       port_enable;
  logic       port_men;
  logic       port_wen;
  logic       port_ren;
  logic [7:0] port_address;
  logic       port_value;

  mbist_port #(
    .WIDTH (48)
  ) u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .active       (bist_active),
    .start        (bist_start),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .port_enable  (port_enable),
    .port_men     (port_men),
    .port_wen     (port_wen),
    .port_ren     (port_ren),
    .port_address (port_address),
    .port_value   (port_value),
    .read_data    (data_out),
    .mismatch     (bist_mismatch)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (data_in),
    .A_DLY       (1'b1),
    .A_DOUT      (data_out),
    .A_BM        ({{24{write_half[1]}}, {24{write_half[0]}}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (port_enable),
    .A_BIST_MEN  (port_men),
    .A_BIST_WEN  (port_wen),
    .A_BIST_REN  (port_ren),
    .A_BIST_ADDR (port_address),
    .A_BIST_DIN  ({48{port_value}}),
    .A_BIST_BM   ({48{1'b1}})
  );

endmodule
