// RNE reference arithmetic

package rne_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int IMAGE_BITS = 840;
  localparam int IMAGE_WORDS = 30;
  localparam int WINDOW_SYMBOLS = 32;
  localparam int WARMUP = 8;
  localparam int STEPS = 40;
  localparam int WINDOW_SAMPLES = 48;
  localparam int ROUND_BEATS = 256;

  typedef logic [IMAGE_BITS-1:0] image_t;

  // Rounding and clamping
  function automatic int rhe(int value, int shift);
    int quotient;
    int remainder;
    int half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic int sat(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sat8(int value);
    return sat(value, -128, 127);
  endfunction

  function automatic int sat6(int value);
    return sat(value, -32, 31);
  endfunction

  // Knot tables
  function automatic int sig_knot(int segment);
    case (segment)
      0: return 1;
      1: return 2;
      2: return 5;
      3: return 14;
      4: return 37;
      5: return 97;
      6: return 244;
      7: return 551;
      8: return 1024;
      9: return 1497;
      10: return 1804;
      11: return 1951;
      12: return 2011;
      13: return 2034;
      14: return 2043;
      15: return 2046;
      default: return 2047;
    endcase
  endfunction

  function automatic int tanh_knot(int segment);
    case (segment)
      0: return -2047;
      1: return -2044;
      2: return -2038;
      3: return -2021;
      4: return -1974;
      5: return -1854;
      6: return -1560;
      7: return -946;
      8: return 0;
      9: return 946;
      10: return 1560;
      11: return 1854;
      12: return 1974;
      13: return 2021;
      14: return 2038;
      15: return 2044;
      default: return 2047;
    endcase
  endfunction

  // Interpolate between knots
  function automatic int sig(int code);
    int segment;
    int position;
    int low_knot;
    segment = (code + 128) >> 4;
    position = (code + 128) & 15;
    low_knot = sig_knot(segment);
    return sat(rhe(16 * low_knot + (sig_knot(segment + 1) - low_knot) * position, 8), 0, 128);
  endfunction

  function automatic int tanh_pwl(int code);
    int segment;
    int position;
    int low_knot;
    segment = (code + 128) >> 4;
    position = (code + 128) & 15;
    low_knot = tanh_knot(segment);
    return sat(rhe(16 * low_knot + (tanh_knot(segment + 1) - low_knot) * position, 8), -128, 127);
  endfunction

  function automatic int sample_of(logic [47:0] beat, int index);
    return int'($signed(beat[6*index +: 6]));
  endfunction

  // Weight set decoded from an image
  class rne_weights;
    image_t image;
    int u[2][3][4][4];
    int w[2][3][4];
    int b[2][4][4];
    int d[2][2][4];
    int c[2];

    // Hidden sums of n seen by step, for coverage of their range
    int hidden_min;
    int hidden_max;

    function new(image_t value);
      int base;
      image = value;
      for (int dir = 0; dir < 2; dir++) begin
        base = dir * 400;
        for (int g = 0; g < 3; g++)
          for (int i = 0; i < 4; i++)
            for (int j = 0; j < 4; j++)
              u[dir][g][i][j] = field(base + 4 * (16 * g + 4 * i + j), 4);
        for (int g = 0; g < 3; g++)
          for (int i = 0; i < 4; i++)
            w[dir][g][i] = field(base + 192 + 4 * (4 * g + i), 4);
        for (int q = 0; q < 4; q++)
          for (int i = 0; i < 4; i++)
            b[dir][q][i] = field(base + 240 + 8 * (4 * q + i), 8);
        for (int o = 0; o < 2; o++)
          for (int i = 0; i < 4; i++)
            d[dir][o][i] = field(base + 368 + 4 * (4 * o + i), 4);
      end
      for (int o = 0; o < 2; o++)
        c[o] = field(800 + 8 * o, 8);
      hidden_min = 0;
      hidden_max = 0;
    endfunction

    function int field(int offset, int bits);
      logic [7:0] raw;
      raw = image[offset +: 8];
      if (bits == 4)
        return int'($signed(raw[3:0]));
      return int'($signed(raw));
    endfunction

    // One GRU step of one direction
    function void step(int dir, int x, ref int h[4]);
      int next[4];
      int input_z;
      int input_r;
      int input_n;
      int sum_z;
      int sum_r;
      int hidden;
      int z;
      int r;
      int n;
      for (int i = 0; i < 4; i++) begin
        input_z = w[dir][0][i] * x * 16 + b[dir][0][i] * 32;
        input_r = w[dir][1][i] * x * 16 + b[dir][1][i] * 32;
        input_n = w[dir][2][i] * x * 16 + b[dir][2][i] * 32;
        sum_z = input_z;
        sum_r = input_r;
        hidden = b[dir][3][i] * 32;
        for (int j = 0; j < 4; j++) begin
          sum_z += u[dir][0][i][j] * h[j];
          sum_r += u[dir][1][i][j] * h[j];
          hidden += u[dir][2][i][j] * h[j];
        end
        if (hidden < hidden_min)
          hidden_min = hidden;
        if (hidden > hidden_max)
          hidden_max = hidden;
        z = sig(sat8(rhe(sum_z, 5)));
        r = sig(sat8(rhe(sum_r, 5)));
        n = tanh_pwl(sat8(rhe(r * hidden + input_n * 128, 11)));
        next[i] = sat8(rhe(n * 128 + z * (h[i] - n), 7));
      end
      h = next;
    endfunction

    function int partial(int dir, int o, int h[4]);
      int total;
      total = 0;
      for (int i = 0; i < 4; i++)
        total += d[dir][o][i] * h[i];
      return total;
    endfunction

    // Output beats of one window from the six stream beats that it reads
    function logic [383:0] window(logic [287:0] beats);
      int h[4];
      int forward[32][2];
      int backward[32][2];
      int sample;
      int llr;
      logic [383:0] result;

      h = '{0, 0, 0, 0};
      for (int s = 0; s < STEPS; s++) begin
        sample = int'($signed(beats[6*s +: 6]));
        step(0, sample, h);
        if (s >= WARMUP)
          for (int o = 0; o < 2; o++)
            forward[s - WARMUP][o] = partial(0, o, h);
      end

      h = '{0, 0, 0, 0};
      for (int s = 0; s < STEPS; s++) begin
        sample = int'($signed(beats[6*(WINDOW_SAMPLES - 1 - s) +: 6]));
        step(1, sample, h);
        if (s >= WARMUP)
          for (int o = 0; o < 2; o++)
            backward[STEPS - 1 - s][o] = partial(1, o, h);
      end

      result = '0;
      for (int p = 0; p < WINDOW_SYMBOLS; p++)
        for (int o = 0; o < 2; o++) begin
          llr = sat6(rhe(forward[p][o] + backward[p][o] + c[o] * 32, 7));
          result[12*p + 6*o +: 6] = llr[5:0];
        end
      return result;
    endfunction
  endclass

endpackage
