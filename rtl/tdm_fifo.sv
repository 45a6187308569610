// Asynchronous FIFO of TDM words between the core clock and the TDM bit clock.
module tdm_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             scan_en,
  input  logic             write_clk,
  input  logic             write_por_n,
  input  logic             write_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read_clk,
  input  logic             read_por_n,
  input  logic             read_rst_n,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty,
  output logic [4:0]       read_level
);

  async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (16)
  ) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (write_clk),
    .write_por_n (write_por_n),
    .write_rst_n (write_rst_n),
    .write       (write),
    .write_data  (write_data),
    .full        (full),
    .read_clk    (read_clk),
    .read_por_n  (read_por_n),
    .read_rst_n  (read_rst_n),
    .read        (read),
    .read_data   (read_data),
    .empty       (empty),
    .read_level  (read_level)
  );

endmodule
