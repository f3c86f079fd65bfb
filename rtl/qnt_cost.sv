// Candidate distortion and partial cost

module qnt_cost
  import qnt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [LANES-1:0][36:0] in_se,
  input  logic [LANES-1:0][22:0] in_r,
  input  logic [6:0]             in_qpp,
  input  logic [27:0]            in_lambda,
  output logic                   out_valid,
  output logic [55:0]            out_p,
  output logic                   out_coded
);

  localparam int HALF = LANES / 2;

  // delay the valid
  logic [COST_LAT:1] valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[COST_LAT-1:1], in_valid};
    end
  end

  // add each lane half
  logic [39:0] error_half [2];
  logic [24:0] rate_half [2];
  logic        coded;
  logic [39:0] error_half_1 [2];
  logic [24:0] rate_half_1 [2];
  logic        coded_1;
  logic [6:0]  qpp_1;
  logic [27:0] lambda_1;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      error_half[h] = '0;
      rate_half[h] = '0;
      for (int l = 0; l < HALF; l++) begin
        error_half[h] += 40'(in_se[h * HALF + l]);
        rate_half[h] += 25'(in_r[h * HALF + l]);
      end
    end
    coded = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      coded |= |in_r[l];
    end
  end

  always_ff @(posedge clk) begin
    error_half_1 <= error_half;
    rate_half_1 <= rate_half;
    coded_1 <= coded;
    qpp_1 <= in_qpp;
    lambda_1 <= in_lambda;
  end

  // sum SE and R
  logic [32:0] error_low;
  logic        error_over;
  logic [4:0]  step;
  logic [1:0]  fraction;
  logic [31:0] error_2;
  logic [25:0] rate_2;
  logic        coded_2;
  logic [27:0] lambda_2;
  logic [4:0]  step_2;
  logic [15:0] scale_2;

  always_comb begin
    error_low = {1'b0, error_half_1[0][31:0]} + {1'b0, error_half_1[1][31:0]};
    error_over = (|error_half_1[0][39:32]) | (|error_half_1[1][39:32]) | error_low[32];
    step = '0;
    for (int i = 1; i <= 25; i++) begin
      if (qpp_1 >= 7'(3 * i)) begin
        step = 5'(i);
      end
    end
    fraction = 2'(qpp_1 - 7'(3 * step));
  end

  always_ff @(posedge clk) begin
    error_2 <= error_over ? 32'hffff_ffff : error_low[31:0];
    rate_2 <= 26'(rate_half_1[0]) + 26'(rate_half_1[1]);
    coded_2 <= coded_1;
    lambda_2 <= lambda_1;
    step_2 <= step;
    scale_2 <= dist_scale(fraction);
  end

  // form partial products
  logic [4:0]  right_shift;
  logic [39:0] distortion_low_3;
  logic [39:0] distortion_high_3;
  logic [36:0] cost_low_3;
  logic [36:0] cost_mid_3;
  logic [35:0] cost_high_3;
  logic [3:0]  coarse_3;
  logic [7:0]  fine_3;
  logic        coded_3;

  always_comb begin
    right_shift = 5'd25 - step_2;
  end

  always_ff @(posedge clk) begin
    distortion_low_3 <= error_2 * scale_2[7:0];
    distortion_high_3 <= error_2 * scale_2[15:8];
    cost_low_3 <= lambda_2 * rate_2[8:0];
    cost_mid_3 <= lambda_2 * rate_2[17:9];
    cost_high_3 <= lambda_2 * rate_2[25:18];
    coarse_3 <= 4'b0001 << right_shift[4:3];
    fine_3 <= 8'b0000_0001 << right_shift[2:0];
    coded_3 <= coded_2;
  end

  // add partial products
  logic [47:0] distortion_4;
  logic [53:0] rate_cost_4;
  logic [3:0]  coarse_4;
  logic [7:0]  fine_4;
  logic        coded_4;

  always_ff @(posedge clk) begin
    distortion_4 <= 48'(distortion_low_3) + {distortion_high_3, 8'd0};
    rate_cost_4 <= 54'(cost_low_3) + {8'd0, cost_mid_3, 9'd0} + {cost_high_3, 18'd0};
    coarse_4 <= coarse_3;
    fine_4 <= fine_3;
    coded_4 <= coded_3;
  end

  // scale by the step
  logic [48:0] doubled;
  logic [48:0] shifted_coarse;
  logic [48:0] shifted;
  logic [47:0] distortion_5;
  logic [53:0] rate_cost_5;
  logic        coded_5;

  always_comb begin
    doubled = {distortion_4, 1'b0};
    shifted_coarse = '0;
    for (int i = 0; i < 4; i++) begin
      shifted_coarse |= (doubled >> (8 * i)) & {49{coarse_4[i]}};
    end
    shifted = '0;
    for (int i = 0; i < 8; i++) begin
      shifted |= (shifted_coarse >> i) & {49{fine_4[i]}};
    end
  end

  always_ff @(posedge clk) begin
    distortion_5 <= shifted[48] ? 48'hffff_ffff_ffff : shifted[47:0];
    rate_cost_5 <= rate_cost_4;
    coded_5 <= coded_4;
  end

  // add the rate cost
  logic [56:0] partial;
  logic [55:0] partial_6;
  logic        coded_6;

  always_comb begin
    partial = 57'(distortion_5) + 57'(rate_cost_5);
  end

  always_ff @(posedge clk) begin
    partial_6 <= partial[56] ? 56'hff_ffff_ffff_ffff : partial[55:0];
    coded_6 <= coded_5;
  end

  assign out_valid = valid_q[COST_LAT];
  assign out_p = partial_6;
  assign out_coded = coded_6;

`ifndef SYNTHESIS
  qpp_range: assert property (@(posedge clk) disable iff (rst) in_valid |-> in_qpp <= 7'd75);
`endif

endmodule
