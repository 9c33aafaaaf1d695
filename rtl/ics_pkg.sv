// Shared sizes and settings of giraffe-ics
package ics_pkg;

  // canceller size
  parameter int FAR_TAPS = 16;
  parameter int NEAR_TAPS = 16;
  parameter int UPDATE_DELAY = 2;

  // loop latency in samples, from the forward read to its return at rx
  parameter int NEAR_OFFSET = 14;

  // word widths
  parameter int SAMPLE_WIDTH = 16;
  parameter int OPERAND_WIDTH = 10;
  parameter int COEF_WIDTH = 14;
  parameter int RING_WIDTH = 8;

  // metal revision, read in bits 7:4 of status position T1 (0 in releases
  // 1.0 and 1.1)
  parameter logic [3:0] METAL_REVISION = 4'h1;

  // delay line
  parameter int DELAY_LINE_WORDS = 1024;
  parameter int SETTING_WIDTH = 10;

  // setting defaults
  parameter int D_DEFAULT = 32;
  parameter int F_DEFAULT = 48;
  parameter logic [7:0] CONTROL_DEFAULT = 8'h0F;
  parameter logic [7:0] STEP_DEFAULT = 8'h44;
  parameter logic [7:0] LEAK_DEFAULT = 8'hCC;

endpackage
