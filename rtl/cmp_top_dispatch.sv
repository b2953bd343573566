module cmp_top_dispatch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_send,
  input  logic         block_start,
  input  logic [127:0] beat_data,
  output logic         lane_free,
  output logic [1:0]   block_lane,

  output logic [3:0]   lane_in_valid,
  output logic [127:0] lane_in_data,
  input  logic [3:0]   lane_in_credit
);

  logic [3:0] in_credit_q;
  logic [1:0] credits [4];
  logic [3:0] has_credit;
  logic [1:0] lowest_free;
  logic [1:0] current_lane;
  logic [3:0] taken;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      has_credit[lane] = credits[lane] != 2'd0;
    end
  end

  // lowest-numbered lane with a free block buffer
  always_comb begin
    if (has_credit[0]) begin
      lowest_free = 2'd0;
    end else if (has_credit[1]) begin
      lowest_free = 2'd1;
    end else if (has_credit[2]) begin
      lowest_free = 2'd2;
    end else begin
      lowest_free = 2'd3;
    end
  end

  assign lane_free = |has_credit;
  assign block_lane = block_start ? lowest_free : current_lane;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      taken[lane] = block_start & (lowest_free == lane[1:0]);
    end
  end

  // block buffer credits, two a lane at reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit_q <= 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        credits[lane] <= 2'd2;
      end
    end else begin
      in_credit_q <= lane_in_credit;
      for (int lane = 0; lane < 4; lane++) begin
        credits[lane] <= credits[lane] + {1'b0, in_credit_q[lane]} - {1'b0, taken[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      current_lane <= lowest_free;
    end
  end

  // beat broadcast with a valid for the loading lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_in_valid <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_in_valid[lane] <= beat_send & (block_lane == lane[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_send) begin
      lane_in_data <= beat_data;
    end
  end

endmodule
