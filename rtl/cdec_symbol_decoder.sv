// Multi-symbol arithmetic decoder shared by every pass, two cycles a symbol.
// The compare cycle scales each value of the prefetched CDF by the range in
// carry-save form and compares all of them with the decoder value at once,
// registering the symbol and the scaled values. The update cycle renormalizes
// the range, refills the value from the bit window and offers the adapted CDF
// for write-back.
module cdec_symbol_decoder
  import cdec_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  // request, taken in the compare cycle
  input  logic                start,
  input  logic                init,
  input  logic                bypass,
  input  logic [3:0]          nsym,
  input  logic [CDF_BITS-1:0] cdf,
  input  logic [5:0]          count,
  // bit window, next bit in bit 15
  input  logic [15:0]         window,
  output logic                consume,
  output logic [4:0]          consume_bits,
  // result, in the update cycle
  output logic                update,
  output logic [3:0]          symbol,
  output logic [CDF_BITS-1:0] adapted_cdf,
  output logic [5:0]          adapted_count
);

  logic [15:0] range;
  logic [15:0] value;
  logic        update_init;

  // scaled CDF values, one per boundary
  logic [CDF_VALUES-1:0][16:0] scaled;
  logic [CDF_VALUES-1:0]       below;
  logic [CDF_VALUES-1:0][16:0] scaled_held;
  logic [3:0]                  symbol_next;

  // The halved products floor(r * w / 2) are summed in carry-save form. The
  // compare with the value shares that tree: floor(r * w / 2) + tail + ~value
  // is negative exactly when value >= scaled, so only its sign is resolved.
  function automatic logic [37:0] compress(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    logic [18:0] sum;
    logic [18:0] carry;
    sum = a ^ b ^ c;
    carry = 19'(((a & b) | (a & c) | (b & c)) << 1);
    return {carry, sum};
  endfunction

  always_comb begin
    for (int i = 0; i < CDF_VALUES; i++) begin
      logic [14:0] value_i;
      logic [9:0]  weight;
      logic [18:0] row [8];
      logic [18:0] level1 [4];
      logic [18:0] level2 [4];
      logic [18:0] level3 [2];
      logic [18:0] level4 [2];
      logic [18:0] level5 [2];
      logic [18:0] level6 [2];
      logic [18:0] tail;
      // only the sign of the check sum is used
      /* verilator lint_off UNUSEDSIGNAL */
      logic [18:0] check;
      /* verilator lint_on UNUSEDSIGNAL */

      value_i = cdf[15*i +: 15];
      weight = 10'(16'(17'h08000 - 17'(value_i)) >> 6);
      tail = 19'({4'(nsym - 4'(i) - 4'd1), 2'b00});

      // partial products of range[15:8] and the weight, halved
      for (int j = 0; j < 8; j++) begin
        row[j] = range[8 + j] ? 19'((19'(weight) << j) >> 1) : 19'd0;
      end

      // carry-save reduction, eight rows to two
      {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
      {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
      {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
      {level2[3], level2[2]} = compress(level1[3], row[6], row[7]);
      {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
      {level4[1], level4[0]} = compress(level3[0], level3[1], level2[3]);
      {level5[1], level5[0]} = compress(level4[0], level4[1], tail);
      {level6[1], level6[0]} = compress(level5[0], level5[1], ~19'(value));

      scaled[i] = 17'(level5[0] + level5[1]);
      check = level6[0] + level6[1];
      below[i] = (4'(i) < 4'(nsym - 4'd1)) && !check[18];
    end
  end

  // the first boundary that the value does not fall below, also one-hot so
  // that the update cycle picks the interval without a decoder
  logic [CDF_VALUES:0]   first;
  logic [CDF_VALUES-1:0] lowered_next;
  logic                  below_so_far;
  logic [CDF_VALUES-1:0] lower_pick;
  logic [CDF_VALUES-1:0] upper_pick;

  always_comb begin
    symbol_next = nsym - 4'd1;
    for (int i = CDF_VALUES - 1; i >= 0; i--) begin
      if (!below[i]) begin
        symbol_next = 4'(i);
      end
    end
    below_so_far = 1'b1;
    for (int i = 0; i < CDF_VALUES; i++) begin
      first[i] = !below[i] && below_so_far;
      below_so_far = below_so_far && below[i];
      lowered_next[i] = below_so_far;
    end
    first[CDF_VALUES] = below_so_far;
    for (int i = 0; i < CDF_VALUES; i++) begin
      lower_pick[i] = first[i] && (4'(i) < nsym - 4'd1);
      upper_pick[i] = first[i + 1];
    end
  end

  // A bypass bit has the fixed boundary (range >> 8) << 7, which needs no
  // multiplier, so it is chosen only at the register inputs.
  logic [16:0] bypass_scaled;
  logic        bypass_below;

  assign bypass_scaled = {2'b00, range[15:8], 7'd0} + 17'd4;
  assign bypass_below = (17'(value) < bypass_scaled);

  // compare cycle registers
  logic held_clock;

  cdec_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  logic [CDF_VALUES-1:0] lower_held;
  logic [CDF_VALUES-1:0] upper_held;
  logic                  upper_range;
  logic [CDF_VALUES-1:0] kept;
  logic [CDF_VALUES-1:0] lowered;
  logic [1:0]            rate_step;
  logic [2:0]            rate;

  // Adaptation controls are settled in the compare cycle. The three values of
  // a context-coded CDF are also adapted both ways there, so that the update
  // cycle only picks a direction on its way to the register files.
  localparam int FAST = 3;

  logic [CDF_VALUES-1:0]  kept_next;
  logic [1:0]             rate_step_next;
  logic [2:0]             rate_next;
  logic [FAST-1:0][14:0]  raised_next;
  logic [FAST-1:0][14:0]  reduced_next;
  logic [FAST-1:0][14:0]  raised;
  logic [FAST-1:0][14:0]  reduced;

  function automatic logic [14:0] raise(input logic [14:0] value_i, input logic [2:0] shift_by);
    return value_i + 15'(16'(16'h8000 - 16'(value_i)) >> shift_by);
  endfunction

  function automatic logic [14:0] reduce(input logic [14:0] value_i, input logic [2:0] shift_by);
    return value_i - (value_i >> shift_by);
  endfunction

  // The rate runs from 4 to 7, so only its step above 4 is registered.
  assign rate_step_next = 2'(count > 6'd15) + 2'(count > 6'd31) + 2'(nsym > 4'd3);
  assign rate_next = 3'd4 + 3'(rate_step_next);
  assign rate = 3'd4 + 3'(rate_step);

  always_comb begin
    for (int i = 0; i < FAST; i++) begin
      raised_next[i] = raise(cdf[15*i +: 15], rate_next);
      reduced_next[i] = reduce(cdf[15*i +: 15], rate_next);
    end
    for (int i = 0; i < CDF_VALUES; i++) begin
      kept_next[i] = (4'(i) >= nsym - 4'd1);
    end
  end

  always_ff @(posedge held_clock) begin
    scaled_held <= scaled;
    symbol <= symbol_next;
    lower_held <= lower_pick;
    upper_held <= upper_pick;
    upper_range <= first[0];
    kept <= kept_next;
    lowered <= lowered_next;
    rate_step <= rate_step_next;
    raised <= raised_next;
    reduced <= reduced_next;
    if (bypass) begin
      scaled_held[0] <= bypass_scaled;
      symbol <= bypass_below ? 4'd1 : 4'd0;
      lower_held <= CDF_VALUES'(!bypass_below);
      upper_held <= CDF_VALUES'(bypass_below);
      upper_range <= !bypass_below;
    end
    update_init <= init;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update <= 1'b0;
    end else begin
      update <= start;
    end
  end

  // interval of the decoded symbol
  logic [16:0] upper;
  logic [16:0] lower;
  logic [16:0] span;
  logic [15:0] rest;
  logic [4:0]  shift;

  always_comb begin
    upper = upper_range ? 17'(range) : 17'd0;
    lower = '0;
    for (int i = 0; i < CDF_VALUES; i++) begin
      lower = lower | (lower_held[i] ? scaled_held[i] : 17'd0);
      upper = upper | (upper_held[i] ? scaled_held[i] : 17'd0);
    end
    span = upper - lower;
    rest = 16'(17'(value) - lower);
  end

  // renormalization
  always_comb begin
    shift = 5'd16;
    for (int b = 0; b < 16; b++) begin
      if (span[b]) begin
        shift = 5'(15 - b);
      end
    end
  end

  logic [15:0] range_next;
  logic [15:0] value_next;
  logic [15:0] fresh;

  always_comb begin
    fresh = ~window >> (5'd16 - shift);
    range_next = 16'(span << shift);
    value_next = 16'(rest << shift) | fresh;
    if (update_init) begin
      range_next = 16'h8000;
      value_next = {1'b0, ~window[15:1]};
    end
  end

  assign consume = update;
  assign consume_bits = update_init ? 5'd15 : shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      range <= 16'h8000;
      value <= '0;
    end else if (update) begin
      range <= range_next;
      value <= value_next;
    end
  end

  // CDF adaptation
  always_comb begin
    adapted_count = count + 6'(count < 6'd32);
    for (int i = 0; i < CDF_VALUES; i++) begin
      logic [14:0] value_i;

      value_i = cdf[15*i +: 15];
      if (kept[i]) begin
        adapted_cdf[15*i +: 15] = value_i;
      end else if (i < FAST) begin
        adapted_cdf[15*i +: 15] = lowered[i] ? reduced[i] : raised[i];
      end else if (lowered[i]) begin
        adapted_cdf[15*i +: 15] = reduce(value_i, rate);
      end else begin
        adapted_cdf[15*i +: 15] = raise(value_i, rate);
      end
    end
  end

endmodule
