// Clock selection: a plain test-mode mux, or a glitch-free switch between two running clocks.
module brx_clock_mux #(
  parameter bit GLITCH_FREE = 1'b0
) (
  input  logic clk0,
  input  logic clk1,
  input  logic rst0_n,
  input  logic rst1_n,
  input  logic select,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out,
  output logic on_clk1
);

  logic switched;

  generate
    if (GLITCH_FREE) begin : g_switch
      logic want0_meta;
      logic want0;
      logic want1_meta;
      logic want1;
      logic gclk0;
      logic gclk1;

      // Each branch turns on only after the other has turned off
      always_ff @(posedge clk0 or negedge rst0_n) begin
        if (!rst0_n) begin
          want0_meta <= 1'b1;
          want0      <= 1'b1;
        end else begin
          want0_meta <= !select && !want1;
          want0      <= want0_meta;
        end
      end

      always_ff @(posedge clk1 or negedge rst1_n) begin
        if (!rst1_n) begin
          want1_meta <= 1'b0;
          want1      <= 1'b0;
        end else begin
          want1_meta <= select && !want0;
          want1      <= want1_meta;
        end
      end

      brx_clock_gate u_gate0 (
        .clk     (clk0),
        .enable  (want0),
        .scan_en (scan_en),
        .gclk    (gclk0)
      );

      brx_clock_gate u_gate1 (
        .clk     (clk1),
        .enable  (want1),
        .scan_en (1'b0),
        .gclk    (gclk1)
      );

      sg13g2_or2_1 u_join (
        .A (gclk0),
        .B (gclk1),
        .X (switched)
      );

      assign on_clk1 = want1;
    end else begin : g_plain
      assign switched = clk0;
      assign on_clk1  = 1'b0;
    end
  endgenerate

  // Test mode runs everything from clk1 (core_clk). The mux drives the root of a clock tree, so it
  // is the stronger size.
  sg13g2_mux2_2 u_test_mux (
    .A0 (switched),
    .A1 (clk1),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
