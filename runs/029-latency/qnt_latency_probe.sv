// Latency probe of run 029, bound into a scratch copy of the testbench; not part of the build
// Sampled at the falling edge: a beat seen here is taken at the next rising
// edge; a register seen here was loaded at the last rising edge.
module qnt_latency_probe (
  input logic clk,
  input logic rst,
  input logic coef_valid,
  input logic coef_ready,
  input logic coef_skip,
  input logic [1:0] coef_cand,
  input logic coef_last,
  input logic coef_cand_last,
  input logic rd_en,
  input logic start,
  input logic fetch_new,
  input logic fetch_buffer,
  input logic res_valid,
  input logic res_coded,
  input logic phase
);
  longint edge_count = 0;
  logic rst_last = 1'b1;
  always @(posedge clk) edge_count++;
  always @(negedge clk) begin
    if (rst_last === 1'b1 && rst === 1'b0) $display("P %0d RELEASE", edge_count);
    rst_last = rst;
    if (coef_valid === 1'b1 && coef_ready === 1'b1)
      $display("P %0d TAKE %0d %0d %0d %0d", edge_count + 1, coef_skip, coef_cand, coef_last, coef_cand_last);
    if (rd_en === 1'b1) $display("P %0d RD", edge_count + 1);
    if (start === 1'b1) $display("P %0d START", edge_count + 1);
    if (fetch_new === 1'b1) $display("P %0d FETCH %0d", edge_count + 1, fetch_buffer);
    if (res_valid === 1'b1) $display("P %0d REC %0d", edge_count, res_coded);
  end
endmodule

bind qnt qnt_latency_probe u_latency_probe (
  .clk(clk), .rst(rst), .coef_valid(coef_valid), .coef_ready(coef_ready), .coef_skip(coef_skip),
  .coef_cand(coef_cand), .coef_last(coef_last), .coef_cand_last(coef_cand_last),
  .rd_en(cand_rd_en), .start(u_read_ctrl.start), .fetch_new(u_weight.fetch_new),
  .fetch_buffer(u_weight.fetch_buffer), .res_valid(res_valid), .res_coded(res_coded), .phase(phase)
);
