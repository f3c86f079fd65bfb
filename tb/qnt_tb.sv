// Quantizer array testbench

`timescale 1ns/1ps

module qnt_tb;

  import qnt_model_pkg::*;

  // run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real ring_period_ns;

  // clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // coefficient stream
  logic coef_valid;
  logic coef_ready;
  logic [127:0] coef_data;
  logic [1:0] coef_cand;
  logic coef_cand_last;
  logic coef_last;
  logic [1:0] coef_size;
  logic [1:0] coef_comp;
  logic coef_list;
  logic [6:0] coef_qp;
  logic [3:0] coef_x;
  logic [3:0] coef_y;
  logic coef_qg_first;
  logic coef_cu_last;
  logic [3:0] coef_cu_x;
  logic [3:0] coef_cu_y;
  logic [3:0] coef_cu_w;
  logic [3:0] coef_cu_h;
  logic coef_ctu_first;
  logic coef_row_first;
  logic [6:0] coef_above_qp;
  logic coef_above_avail;
  logic coef_skip;

  // result record and level stream
  logic res_valid;
  logic [1:0] res_winner;
  logic [6:0] res_qp;
  logic [6:0] res_dqp;
  logic res_coded;
  logic res_error;
  logic lvl_valid;
  logic [127:0] lvl_data;
  logic lvl_first;
  logic lvl_last;

  // ring, scan and test
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_in_ring;
  logic scan_out_ring;
  logic scan_en;
  logic scan_en_out;
  logic test_mode;
  logic test_mode_out;

  // design under test
  qnt dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_cand       (coef_cand),
    .coef_cand_last  (coef_cand_last),
    .coef_last       (coef_last),
    .coef_size       (coef_size),
    .coef_comp       (coef_comp),
    .coef_list       (coef_list),
    .coef_qp         (coef_qp),
    .coef_x          (coef_x),
    .coef_y          (coef_y),
    .coef_qg_first   (coef_qg_first),
    .coef_cu_last    (coef_cu_last),
    .coef_cu_x       (coef_cu_x),
    .coef_cu_y       (coef_cu_y),
    .coef_cu_w       (coef_cu_w),
    .coef_cu_h       (coef_cu_h),
    .coef_ctu_first  (coef_ctu_first),
    .coef_row_first  (coef_row_first),
    .coef_above_qp   (coef_above_qp),
    .coef_above_avail(coef_above_avail),
    .coef_skip       (coef_skip),
    .res_valid       (res_valid),
    .res_winner      (res_winner),
    .res_qp          (res_qp),
    .res_dqp         (res_dqp),
    .res_coded       (res_coded),
    .res_error       (res_error),
    .lvl_valid       (lvl_valid),
    .lvl_data        (lvl_data),
    .lvl_first       (lvl_first),
    .lvl_last        (lvl_last),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_in_ring    (scan_in_ring),
    .scan_out_ring   (scan_out_ring),
    .scan_en         (scan_en),
    .scan_en_out     (scan_en_out),
    .test_mode       (test_mode),
    .test_mode_out   (test_mode_out)
  );

  `include "qnt_tb_classes.svh"
  `include "qnt_tb_base.svh"
  `include "qnt_tb_ring.svh"
  `include "qnt_tb_coef.svh"
  `include "qnt_tb_east.svh"
  `include "qnt_tb_tests.svh"
  `include "qnt_tb_ties.svh"
  `include "qnt_tb_exceptions.svh"

endmodule
