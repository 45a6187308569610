// Asynchronous FIFO that carries CIC samples from the line clock to the core clock.
module cic_fifo (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_por_n,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [22:0] write_data,
  output logic        full,
  input  logic        read_clk,
  input  logic        read_por_n,
  input  logic        read_rst_n,
  input  logic        read,
  output logic [22:0] read_data,
  output logic        empty
);

  async_fifo #(
    .WIDTH (23),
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
    .read_level  ()
  );

endmodule
