// Best candidate of the search
module acq_search_best (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,
  input  logic        rep_valid,
  input  logic        rep_kind,
  input  logic [62:0] rep_data,
  output logic        best_valid,
  output logic [5:0]  best_cfg,
  output logic [11:0] best_hyp,
  output logic [31:0] best_metric,
  output logic [12:0] best_scale,
  output logic        idle
);

  import acq_pkg::*;

  // Register the candidate from the end of the report chain
  logic candidate_valid;
  logic [31:0] candidate_metric;
  logic [11:0] candidate_hyp;
  logic [5:0] candidate_cfg;
  logic [12:0] candidate_scale;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= enable & rep_valid & ~rep_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && rep_valid && !rep_kind) begin
      candidate_metric <= rep_data[RP_METRIC +: METRIC_BITS];
      candidate_hyp <= rep_data[RP_HYP +: HYP_BITS];
      candidate_cfg <= rep_data[RP_CFG +: CFG_BITS];
      candidate_scale <= rep_data[RP_SCALE +: SCALE_BITS];
    end
  end

  // Share two 32 x 7 multipliers, candidate side first and best side next
  logic second_half;
  logic products_valid;
  logic [31:0] product_metric;
  logic [12:0] product_scale;
  logic [38:0] product_low;
  logic [37:0] product_high;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      second_half <= 1'b0;
      products_valid <= 1'b0;
    end else begin
      second_half <= candidate_valid;
      products_valid <= second_half;
    end
  end

  assign product_metric = second_half ? best_metric : candidate_metric;
  assign product_scale = second_half ? candidate_scale : best_scale;
  assign product_low = product_metric * product_scale[6:0];
  assign product_high = product_metric * product_scale[12:7];

  logic [38:0] candidate_low;
  logic [37:0] candidate_high;
  logic [38:0] best_low;
  logic [37:0] best_high;

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      candidate_low <= product_low;
      candidate_high <= product_high;
    end
    if (second_half) begin
      best_low <= product_low;
      best_high <= product_high;
    end
  end

  // Replace the best when M_c * S_best > M_best * S_c, so ties keep the earlier candidate
  logic signed [46:0] difference;
  logic better;

  assign difference = 47'(best_low) + 47'({best_high, 7'd0}) - 47'(candidate_low) - 47'({candidate_high, 7'd0});
  assign better = difference[46];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      best_valid <= 1'b0;
    end else if (products_valid && (better || !best_valid)) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (products_valid && (better || !best_valid)) begin
      best_metric <= candidate_metric;
      best_hyp <= candidate_hyp;
      best_cfg <= candidate_cfg;
      best_scale <= candidate_scale;
    end
  end

  assign idle = ~candidate_valid & ~second_half & ~products_valid;

endmodule
