// Interference canceller

module eq_canceller (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [29:0]       tap_i,
  input  logic [29:0]       tap_q,
  input  logic              use_apriori,
  input  logic              word_load,
  input  logic [53:0]       word_data,
  input  logic              window_clear,
  input  logic              enter_forward,
  input  logic              enter_backward,
  input  logic              enter_known,
  input  logic              enter_high,
  input  logic [1:0]        enter_group,
  input  logic [31:0]       sample,
  output logic [11:0]       cancelled_i,
  output logic [11:0]       cancelled_q,
  output logic [17:0]       apriori,
  output logic [1:0]        known,
  output logic [1:0]        known_high
);

  logic                word_clk;
  logic                window_clk;
  logic [53:0]         word;
  logic [17:0]         entering;
  logic                window_known [6];
  logic                window_high [6];
  logic [17:0]         window_values [6];
  logic signed [10:0]  product_i_next [3];
  logic signed [10:0]  product_q_next [3];
  logic [4:0]          weight_next [3];
  logic signed [10:0]  product_i [3];
  logic signed [10:0]  product_q [3];
  logic [4:0]          weight [3];
  logic signed [13:0]  interference_i;
  logic signed [13:0]  interference_q;

  // Hold the a-priori word of the entering symbols
  eq_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= word_data;
  end

  // Read the entering symbol's a-priori values, from the memory for a new word
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [5:0] lane;
      if (word_load) begin
        lane = word_data[18 * enter_group + 6 * i +: 6];
      end else begin
        lane = word[18 * enter_group + 6 * i +: 6];
      end
      // Read -32 as -31, and zero for known symbols and the first iteration
      if (lane == 6'b100000) begin
        lane = 6'b100001;
      end
      if (enter_known || !use_apriori) begin
        lane = '0;
      end
      entering[6 * i +: 6] = lane;
    end
  end

  // Shift the symbol window, the one registered read point of the a-priori
  // values for the canceller, the branch metric and the soft output
  eq_clock_gate u_window_gate (
    .clk     (clk),
    .enable  (window_clear | enter_forward | enter_backward),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (window_clear) begin
      for (int k = 0; k < 6; k++) begin
        window_known[k] <= 1'b1;
        window_high[k] <= 1'b0;
        window_values[k] <= '0;
      end
    end else if (enter_forward) begin
      window_known[0] <= enter_known;
      window_high[0] <= enter_high;
      window_values[0] <= entering;
      for (int k = 1; k < 6; k++) begin
        window_known[k] <= window_known[k-1];
        window_high[k] <= window_high[k-1];
        window_values[k] <= window_values[k-1];
      end
    end else begin
      window_known[5] <= enter_known;
      window_high[5] <= enter_high;
      window_values[5] <= entering;
      for (int k = 0; k < 5; k++) begin
        window_known[k] <= window_known[k+1];
        window_high[k] <= window_high[k+1];
        window_values[k] <= window_values[k+1];
      end
    end
  end

  assign apriori = window_values[0];
  assign known = {window_known[1], window_known[0]};
  assign known_high = {window_high[1], window_high[0]};

  // Form the soft symbols of taps 3 to 5
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [17:0] values;
      logic [2:0]  symbol;
      logic [4:0]  smallest;
      values = window_values[k+3];
      symbol = hard_symbol(values);
      smallest = 5'd16;
      for (int i = 0; i < 3; i++) begin
        logic [5:0] magnitude;
        magnitude = values[6 * i + 5] ? 6'(-values[6 * i +: 6]) : values[6 * i +: 6];
        if (magnitude < 6'(smallest)) begin
          smallest = magnitude[4:0];
        end
      end
      // Known symbols are 0 or 4
      if (window_known[k+3]) begin
        symbol = {window_high[k+3], 2'b00};
        smallest = 5'd16;
      end
      product_i_next[k] = project(tap_i[10 * k +: 10], tap_q[10 * k +: 10], symbol);
      product_q_next[k] = project(tap_i[10 * k +: 10], tap_q[10 * k +: 10], symbol - 3'd2);
      weight_next[k] = smallest;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      product_i[k] <= product_i_next[k];
      product_q[k] <= product_q_next[k];
      weight[k] <= weight_next[k];
    end
  end

  // Subtract the weighted interference
  always_comb begin
    interference_i = '0;
    interference_q = '0;
    for (int k = 0; k < 3; k++) begin
      logic signed [16:0] scaled_i;
      logic signed [16:0] scaled_q;
      scaled_i = product_i[k] * $signed({1'b0, weight[k]});
      scaled_q = product_q[k] * $signed({1'b0, weight[k]});
      interference_i = interference_i + 14'(scaled_i >>> 4);
      interference_q = interference_q + 14'(scaled_q >>> 4);
    end
  end

  always_ff @(posedge clk) begin
    cancelled_i <= saturate(14'($signed(sample[11:0])) - interference_i);
    cancelled_q <= saturate(14'($signed(sample[27:16])) - interference_q);
  end

  // Gray mapping from the hard bits
  function automatic logic [2:0] hard_symbol(input logic [17:0] values);
    logic [2:0] bits;
    bits = {values[5], values[11], values[17]};
    case (bits)
      3'b000:  return 3'd3;
      3'b001:  return 3'd4;
      3'b010:  return 3'd2;
      3'b011:  return 3'd1;
      3'b100:  return 3'd6;
      3'b101:  return 3'd5;
      3'b110:  return 3'd7;
      default: return 3'd0;
    endcase
  endfunction

  // Projection of a tap on a constellation point
  function automatic logic signed [10:0] project(input logic [9:0] a, input logic [9:0] b, input logic [2:0] m);
    logic signed [10:0] wide_a;
    logic signed [10:0] wide_b;
    logic signed [19:0] diagonal_u;
    logic signed [19:0] diagonal_v;
    logic signed [10:0] u;
    logic signed [10:0] v;
    wide_a = 11'($signed(a));
    wide_b = 11'($signed(b));
    diagonal_u = (20'(wide_a) - 20'(wide_b)) * 20'sd181;
    diagonal_v = (20'(wide_a) + 20'(wide_b)) * 20'sd181;
    u = 11'(diagonal_u >>> 8);
    v = 11'(diagonal_v >>> 8);
    case (m)
      3'd0:    return wide_a;
      3'd1:    return u;
      3'd2:    return -wide_b;
      3'd3:    return -v;
      3'd4:    return -wide_a;
      3'd5:    return -u;
      3'd6:    return wide_b;
      default: return v;
    endcase
  endfunction

  // Limit to 12 bits
  function automatic logic [11:0] saturate(input logic signed [13:0] x);
    if (x > 14'sd2047) begin
      return 12'h7ff;
    end else if (x < -14'sd2048) begin
      return 12'h800;
    end
    return 12'(x);
  endfunction

endmodule
