// RNE tile datapath package
package rne_pkg;

  // Pipeline depths
  localparam int INPUT_TERM_LATENCY = 2;
  localparam int LOOP_LATENCY = 8;
  localparam int DENSE_LATENCY = 2;

  // Weight image layout
  localparam int IMAGE_BITS = 816;
  localparam int DIRECTION_BITS = 400;
  localparam int INPUT_WEIGHT_BASE = 192;
  localparam int BIAS_BASE = 240;
  localparam int DENSE_WEIGHT_BASE = 368;
  localparam int DENSE_BIAS_BASE = 800;

  // Gate and bias groups
  localparam int GATE_Z = 0;
  localparam int GATE_R = 1;
  localparam int GATE_N = 2;
  localparam int BIAS_H = 3;

  // Locate fields
  function automatic int recurrent_offset(input int direction, input int gate, input int unit, input int column);
    return DIRECTION_BITS * direction + 4 * (16 * gate + 4 * unit + column);
  endfunction

  function automatic int input_offset(input int direction, input int gate, input int unit);
    return DIRECTION_BITS * direction + INPUT_WEIGHT_BASE + 4 * (4 * gate + unit);
  endfunction

  function automatic int bias_offset(input int direction, input int group, input int unit);
    return DIRECTION_BITS * direction + BIAS_BASE + 8 * (4 * group + unit);
  endfunction

  function automatic int dense_offset(input int direction, input int output_index, input int unit);
    return DIRECTION_BITS * direction + DENSE_WEIGHT_BASE + 4 * (4 * output_index + unit);
  endfunction

  function automatic int dense_bias_offset(input int output_index);
    return DENSE_BIAS_BASE + 8 * output_index;
  endfunction

  // Extract fields
  function automatic logic signed [3:0] recurrent_weight(input logic [IMAGE_BITS-1:0] image, input int direction, input int gate, input int unit, input int column);
    return image[recurrent_offset(direction, gate, unit, column) +: 4];
  endfunction

  function automatic logic signed [3:0] input_weight(input logic [IMAGE_BITS-1:0] image, input int direction, input int gate, input int unit);
    return image[input_offset(direction, gate, unit) +: 4];
  endfunction

  function automatic logic signed [7:0] bias(input logic [IMAGE_BITS-1:0] image, input int direction, input int group, input int unit);
    return image[bias_offset(direction, group, unit) +: 8];
  endfunction

  function automatic logic signed [3:0] dense_weight(input logic [IMAGE_BITS-1:0] image, input int direction, input int output_index, input int unit);
    return image[dense_offset(direction, output_index, unit) +: 4];
  endfunction

  function automatic logic signed [7:0] dense_bias(input logic [IMAGE_BITS-1:0] image, input int output_index);
    return image[dense_bias_offset(output_index) +: 8];
  endfunction

endpackage
