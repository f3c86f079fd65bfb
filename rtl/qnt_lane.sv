// Quantizer lane

module qnt_lane
  import qnt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_coef,
  input  logic [18:0] in_ws,
  input  logic [4:0]  in_qbits,
  input  logic        in_inter,
  output logic        lvl_valid,
  output logic [15:0] lvl_level,
  output logic        sum_valid,
  output logic [36:0] sum_se,
  output logic [22:0] sum_r
);

  localparam int STAGES = LANE_SUM_LAT;

  // delay the controls
  logic [STAGES:1] valid_q;
  logic [STAGES-1:1] first_q;
  logic [STAGES:1] last_q;
  logic [5:1] negative_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_q <= {first_q[STAGES-2:1], in_first};
    last_q <= {last_q[STAGES-1:1], in_last};
    negative_q <= {negative_q[4:1], in_coef[15]};
  end

  // decode magnitude and shifts
  logic [15:0] magnitude;
  logic [3:0]  shift;
  logic [7:0]  rounding;
  logic [15:0] magnitude_1;
  logic [18:0] ws_1;
  logic [27:0] offset_1;
  logic [3:0]  coarse_1;
  logic [3:0]  fine_1;

  always_comb begin
    magnitude = in_coef[15] ? 16'(-in_coef) : in_coef;
    shift = 4'(in_qbits - 5'd14);
    rounding = in_inter ? 8'd85 : 8'd171;
  end

  always_ff @(posedge clk) begin
    magnitude_1 <= magnitude;
    ws_1 <= in_ws;
    offset_1 <= {15'd0, rounding, 5'd0} << shift;
    coarse_1 <= 4'b0001 << shift[3:2];
    fine_1 <= 4'b0001 << shift[1:0];
  end

  // form partial products
  logic [22:0] product_low_2;
  logic [21:0] product_mid_2;
  logic [21:0] product_high_2;
  logic [27:0] offset_2;
  logic [3:0]  coarse_2;
  logic [3:0]  fine_2;

  always_ff @(posedge clk) begin
    product_low_2 <= magnitude_1 * ws_1[6:0];
    product_mid_2 <= magnitude_1 * ws_1[12:7];
    product_high_2 <= magnitude_1 * ws_1[18:13];
    offset_2 <= offset_1;
    coarse_2 <= coarse_1;
    fine_2 <= fine_1;
  end

  // add partial products
  logic [33:0] product_3;
  logic [34:0] rounded_3;
  logic [3:0]  coarse_3;
  logic [3:0]  fine_3;

  always_ff @(posedge clk) begin
    product_3 <= 34'(product_low_2) + {5'd0, product_mid_2, 7'd0} + {product_high_2[20:0], 13'd0};
    rounded_3 <= 35'(product_low_2) + {6'd0, product_mid_2, 7'd0} + {product_high_2, 13'd0} + 35'(offset_2);
    coarse_3 <= coarse_2;
    fine_3 <= fine_2;
  end

  // shift by qbits
  logic [34:0] rounded_coarse;
  logic [33:0] product_coarse;
  logic [20:0] level_raw;
  logic [27:0] scaled;
  logic [20:0] level_raw_4;
  logic [27:0] scaled_4;

  always_comb begin
    rounded_coarse = '0;
    product_coarse = '0;
    for (int i = 0; i < 4; i++) begin
      rounded_coarse |= (rounded_3 >> (4 * i)) & {35{coarse_3[i]}};
      product_coarse |= (product_3 >> (4 * i)) & {34{coarse_3[i]}};
    end
    level_raw = '0;
    scaled = '0;
    for (int i = 0; i < 4; i++) begin
      level_raw |= 21'(rounded_coarse >> (14 + i)) & {21{fine_3[i]}};
      scaled |= 28'(product_coarse >> (6 + i)) & {28{fine_3[i]}};
    end
  end

  always_ff @(posedge clk) begin
    level_raw_4 <= level_raw;
    scaled_4 <= scaled;
  end

  // clip the level
  logic        over_positive;
  logic        over_negative;
  logic [15:0] clipped;
  logic [15:0] clipped_5;
  logic [27:0] scaled_5;

  always_comb begin
    over_positive = |level_raw_4[20:15];
    over_negative = (|level_raw_4[20:16]) | (level_raw_4[15] & (|level_raw_4[14:0]));
    if (negative_q[4]) begin
      clipped = over_negative ? 16'h8000 : level_raw_4[15:0];
    end else begin
      clipped = over_positive ? 16'h7fff : level_raw_4[15:0];
    end
  end

  always_ff @(posedge clk) begin
    clipped_5 <= clipped;
    scaled_5 <= scaled_4;
  end

  // form level and error
  logic [29:0] error_6;
  logic [29:0] error_negated_6;
  logic [15:0] level_6;

  always_ff @(posedge clk) begin
    level_6 <= negative_q[5] ? 16'(-clipped_5) : clipped_5;
    error_6 <= {2'd0, scaled_5} - {6'd0, clipped_5, 8'd0};
    error_negated_6 <= {6'd0, clipped_5, 8'd0} - {2'd0, scaled_5};
  end

  assign lvl_valid = valid_q[LANE_LVL_LAT];
  assign lvl_level = level_6;

  // saturate the error
  logic [29:0] error_magnitude;
  logic [14:0] error_7;

  always_comb begin
    error_magnitude = error_6[29] ? error_negated_6 : error_6;
  end

  always_ff @(posedge clk) begin
    error_7 <= (|error_magnitude[29:15]) ? 15'h7fff : error_magnitude[14:0];
  end

  // square in parts
  logic [13:0] square_high_8;
  logic [14:0] square_cross_8;
  logic [15:0] square_low_8;

  always_ff @(posedge clk) begin
    square_high_8 <= error_7[14:8] * error_7[14:8];
    square_cross_8 <= error_7[14:8] * error_7[7:0];
    square_low_8 <= error_7[7:0] * error_7[7:0];
  end

  // add the square
  logic [29:0] square_9;

  always_ff @(posedge clk) begin
    square_9 <= {square_high_8, 16'd0} + {6'd0, square_cross_8, 9'd0} + 30'(square_low_8);
  end

  // delay the magnitude
  logic [15:0] clipped_6;
  logic [15:0] clipped_7;
  logic [15:0] clipped_8;
  logic [15:0] clipped_9;

  always_ff @(posedge clk) begin
    clipped_6 <= clipped_5;
    clipped_7 <= clipped_6;
    clipped_8 <= clipped_7;
    clipped_9 <= clipped_8;
  end

  // accumulate the candidate
  logic [36:0] error_sum;
  logic [22:0] rate_sum;

  always_ff @(posedge clk) begin
    if (valid_q[9]) begin
      error_sum <= (first_q[9] ? 37'd0 : error_sum) + 37'(square_9);
      rate_sum <= (first_q[9] ? 23'd0 : rate_sum) + 23'(clipped_9);
    end
  end

  assign sum_valid = valid_q[STAGES] & last_q[STAGES];
  assign sum_se = error_sum;
  assign sum_r = rate_sum;

`ifndef SYNTHESIS
  qbits_range: assert property (@(posedge clk) disable iff (rst) in_valid |-> (in_qbits >= 5'd14 && in_qbits <= 5'd29));
`endif

endmodule
