// ============================================================================
// ipr_intra_pred_setup.sv : macroblock DC and plane parameters
// ============================================================================

module ipr_intra_pred_setup
  import ipr_pkg::*;
(
  input  logic               clk,

  input  logic               setup_valid,
  input  logic [1:0]         setup_comp,
  input  logic [7:0]         setup_left  [16],
  input  logic [7:0]         setup_above [16],
  input  logic [7:0]         setup_corner,
  input  logic               setup_av_left,
  input  logic               setup_av_above,

  input  logic [1:0]         read_comp,
  output logic signed [16:0] plane_origin,
  output logic signed [11:0] plane_b,
  output logic signed [11:0] plane_c,
  output logic signed [13:0] plane_b3,
  output logic signed [13:0] plane_c3,
  output logic [7:0]         luma_dc
);

  // --------------------------------------------------------------------------
  // Stage 1: capture
  // --------------------------------------------------------------------------

  logic       capture_valid;
  logic [1:0] capture_comp;
  logic [7:0] capture_left  [16];
  logic [7:0] capture_above [16];
  logic [7:0] capture_corner;
  logic       capture_av_left;
  logic       capture_av_above;

  always_ff @(posedge clk) begin
    capture_valid <= setup_valid;
    capture_comp  <= setup_comp;
    if (setup_valid) begin
      capture_left     <= setup_left;
      capture_above    <= setup_above;
      capture_corner   <= setup_corner;
      capture_av_left  <= setup_av_left;
      capture_av_above <= setup_av_above;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: gradient differences, corner sum and luma DC
  // --------------------------------------------------------------------------

  logic              capture_luma;
  logic signed [8:0] above_diff [8];
  logic signed [8:0] left_diff  [8];
  logic [8:0]        corner_sum;
  logic [7:0]        dc_above [16];
  logic [7:0]        dc_left  [16];
  logic [12:0]       dc_sum;
  logic [7:0]        dc_value;

  assign capture_luma = capture_comp == 2'd0;

  // Chroma has four gradient terms, so its upper differences are zero
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      above_diff[i] = '0;
      left_diff[i]  = '0;
      if (capture_luma) begin
        above_diff[i] = $signed({1'b0, capture_above[8 + i]}) - $signed({1'b0, (i == 7) ? capture_corner : capture_above[6 - i]});
        left_diff[i]  = $signed({1'b0, capture_left[8 + i]})  - $signed({1'b0, (i == 7) ? capture_corner : capture_left[6 - i]});
      end else if (i < 4) begin
        above_diff[i] = $signed({1'b0, capture_above[4 + i]}) - $signed({1'b0, (i == 3) ? capture_corner : capture_above[2 - i]});
        left_diff[i]  = $signed({1'b0, capture_left[4 + i]})  - $signed({1'b0, (i == 3) ? capture_corner : capture_left[2 - i]});
      end
    end
  end

  assign corner_sum = capture_luma ? capture_above[15] + capture_left[15] : capture_above[7] + capture_left[7];

  // Luma DC, gated by availability and summed at once
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dc_above[i] = capture_av_above ? capture_above[i] : 8'd0;
      dc_left[i]  = capture_av_left  ? capture_left[i]  : 8'd0;
    end
  end

  assign dc_sum = ((capture_av_left && capture_av_above) ? 13'd16 : 13'd8)
                + 13'(dc_above[0])  + 13'(dc_above[1])  + 13'(dc_above[2])  + 13'(dc_above[3])
                + 13'(dc_above[4])  + 13'(dc_above[5])  + 13'(dc_above[6])  + 13'(dc_above[7])
                + 13'(dc_above[8])  + 13'(dc_above[9])  + 13'(dc_above[10]) + 13'(dc_above[11])
                + 13'(dc_above[12]) + 13'(dc_above[13]) + 13'(dc_above[14]) + 13'(dc_above[15])
                + 13'(dc_left[0])   + 13'(dc_left[1])   + 13'(dc_left[2])   + 13'(dc_left[3])
                + 13'(dc_left[4])   + 13'(dc_left[5])   + 13'(dc_left[6])   + 13'(dc_left[7])
                + 13'(dc_left[8])   + 13'(dc_left[9])   + 13'(dc_left[10])  + 13'(dc_left[11])
                + 13'(dc_left[12])  + 13'(dc_left[13])  + 13'(dc_left[14])  + 13'(dc_left[15]);

  always_comb begin
    if (capture_av_left && capture_av_above) begin
      dc_value = dc_sum[12:5];
    end else if (capture_av_left || capture_av_above) begin
      dc_value = dc_sum[11:4];
    end else begin
      dc_value = 8'd128;
    end
  end

  logic              diff_valid;
  logic [1:0]        diff_comp;
  logic signed [8:0] diff_above [8];
  logic signed [8:0] diff_left  [8];
  logic [8:0]        diff_corner_sum;
  logic [7:0]        diff_dc;

  always_ff @(posedge clk) begin
    diff_valid      <= capture_valid;
    diff_comp       <= capture_comp;
    diff_above      <= above_diff;
    diff_left       <= left_diff;
    diff_corner_sum <= corner_sum;
    diff_dc         <= dc_value;
  end

  // --------------------------------------------------------------------------
  // Stage 3: gradients H and V
  // --------------------------------------------------------------------------

  logic signed [14:0] gradient_h;
  logic signed [14:0] gradient_v;

  assign gradient_h = 15'(diff_above[0])
                    + (15'(diff_above[1]) <<< 1)
                    + (15'(diff_above[2]) <<< 1) + 15'(diff_above[2])
                    + (15'(diff_above[3]) <<< 2)
                    + (15'(diff_above[4]) <<< 2) + 15'(diff_above[4])
                    + (15'(diff_above[5]) <<< 2) + (15'(diff_above[5]) <<< 1)
                    + (15'(diff_above[6]) <<< 3) - 15'(diff_above[6])
                    + (15'(diff_above[7]) <<< 3);

  assign gradient_v = 15'(diff_left[0])
                    + (15'(diff_left[1]) <<< 1)
                    + (15'(diff_left[2]) <<< 1) + 15'(diff_left[2])
                    + (15'(diff_left[3]) <<< 2)
                    + (15'(diff_left[4]) <<< 2) + 15'(diff_left[4])
                    + (15'(diff_left[5]) <<< 2) + (15'(diff_left[5]) <<< 1)
                    + (15'(diff_left[6]) <<< 3) - 15'(diff_left[6])
                    + (15'(diff_left[7]) <<< 3);

  logic               gradient_valid;
  logic [1:0]         gradient_comp;
  logic signed [14:0] gradient_h_q;
  logic signed [14:0] gradient_v_q;
  logic [8:0]         gradient_corner_sum;
  logic [7:0]         gradient_dc;

  always_ff @(posedge clk) begin
    gradient_valid      <= diff_valid;
    gradient_comp       <= diff_comp;
    gradient_h_q        <= gradient_h;
    gradient_v_q        <= gradient_v;
    gradient_corner_sum <= diff_corner_sum;
    gradient_dc         <= diff_dc;
  end

  // --------------------------------------------------------------------------
  // Stage 4: slopes, origin and parameter store
  // --------------------------------------------------------------------------

  // Luma scales by 5, chroma 4:2:0 by 34
  logic               gradient_luma;
  logic signed [18:0] scaled_h;
  logic signed [18:0] scaled_v;
  logic signed [11:0] slope_b;
  logic signed [11:0] slope_c;

  assign gradient_luma = gradient_comp == 2'd0;

  always_comb begin
    if (gradient_luma) begin
      scaled_h = (19'(gradient_h_q) <<< 2) + 19'(gradient_h_q) + 19'sd32;
      scaled_v = (19'(gradient_v_q) <<< 2) + 19'(gradient_v_q) + 19'sd32;
    end else begin
      scaled_h = (19'(gradient_h_q) <<< 5) + (19'(gradient_h_q) <<< 1) + 19'sd32;
      scaled_v = (19'(gradient_v_q) <<< 5) + (19'(gradient_v_q) <<< 1) + 19'sd32;
    end
  end

  assign slope_b = 12'(scaled_h >>> 6);
  assign slope_c = 12'(scaled_v >>> 6);

  logic signed [16:0] slope_b_ext;
  logic signed [16:0] slope_c_ext;
  logic signed [16:0] origin;
  logic signed [13:0] triple_b;
  logic signed [13:0] triple_c;

  assign slope_b_ext = 17'(slope_b);
  assign slope_c_ext = 17'(slope_c);

  // The origin is moved to sample (0, 0) with the rounding term folded in
  always_comb begin
    if (gradient_luma) begin
      origin = $signed({4'd0, gradient_corner_sum, 4'd0}) + 17'sd16
             - (slope_b_ext <<< 3) + slope_b_ext
             - (slope_c_ext <<< 3) + slope_c_ext;
    end else begin
      origin = $signed({4'd0, gradient_corner_sum, 4'd0}) + 17'sd16
             - (slope_b_ext <<< 1) - slope_b_ext
             - (slope_c_ext <<< 1) - slope_c_ext;
    end
  end

  assign triple_b = (14'(slope_b) <<< 1) + 14'(slope_b);
  assign triple_c = (14'(slope_c) <<< 1) + 14'(slope_c);

  logic signed [16:0] store_origin [3];
  logic signed [11:0] store_b      [3];
  logic signed [11:0] store_c      [3];
  logic signed [13:0] store_b3     [3];
  logic signed [13:0] store_c3     [3];
  logic [7:0]         store_dc;

  always_ff @(posedge clk) begin
    for (int comp = 0; comp < 3; comp++) begin
      if (gradient_valid && gradient_comp == 2'(comp)) begin
        store_origin[comp] <= origin;
        store_b[comp]      <= slope_b;
        store_c[comp]      <= slope_c;
        store_b3[comp]     <= triple_b;
        store_c3[comp]     <= triple_c;
      end
    end
    if (gradient_valid && gradient_luma) begin
      store_dc <= gradient_dc;
    end
  end

  // Read port
  always_comb begin
    case (read_comp)
      2'd1: begin
        plane_origin = store_origin[1];
        plane_b      = store_b[1];
        plane_c      = store_c[1];
        plane_b3     = store_b3[1];
        plane_c3     = store_c3[1];
      end
      2'd2: begin
        plane_origin = store_origin[2];
        plane_b      = store_b[2];
        plane_c      = store_c[2];
        plane_b3     = store_b3[2];
        plane_c3     = store_c3[2];
      end
      default: begin
        plane_origin = store_origin[0];
        plane_b      = store_b[0];
        plane_c      = store_c[0];
        plane_b3     = store_b3[0];
        plane_c3     = store_c3[0];
      end
    endcase
  end

  assign luma_dc = store_dc;

endmodule
