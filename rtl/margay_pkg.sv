// Margay-PQE stage schedule
package margay_pkg;

  // Stage k holds a pixel k cycles after the pixel-in register (stage 0)
  localparam int S_IN = 0;

  // Luminance and log2
  localparam int S_LP = 7;

  // Adaptation interpolator
  localparam int S_MAP_READ = 2;
  localparam int S_MAP_ADDR = 3;
  localparam int S_LA = 9;

  // Band select, curve, blend
  localparam int S_CURVE_ADDR = 11;
  localparam int S_G = 17;

  // Exp2
  localparam int S_GAIN = 21;

  // Gain on R, G and B
  localparam int S_RGB_GAINED = 23;

  // PQ encoders
  localparam int S_PQ_ADDR = 24;
  localparam int S_CODE = 29;

  localparam int LATENCY = S_CODE - S_IN;

  // Table numbers seen by firmware
  localparam logic [3:0] TABLE_CURVE_EVEN = 4'd0;
  localparam logic [3:0] TABLE_CURVE_ODD = 4'd1;
  localparam logic [3:0] TABLE_PQ_R = 4'd2;
  localparam logic [3:0] TABLE_PQ_G = 4'd3;
  localparam logic [3:0] TABLE_PQ_B = 4'd4;
  localparam logic [3:0] TABLE_MAP_EE = 4'd8;
  localparam logic [3:0] TABLE_MAP_EO = 4'd9;
  localparam logic [3:0] TABLE_MAP_OE = 4'd10;
  localparam logic [3:0] TABLE_MAP_OO = 4'd11;

endpackage
