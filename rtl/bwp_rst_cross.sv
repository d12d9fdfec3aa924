// Reset synchronizer for a copy of another domain's reset: assert and release on clk
module bwp_rst_cross (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta;
  logic released;
  logic functional_mode;

  // Only the first flop is cleared by the pin. The second samples it with no
  // clear, so that in functional mode the copy falls and rises only at an
  // edge of clk, one or two edges after the pin, and every flop of this
  // domain that the copy reaches, as data or as a reset, sees an ordinary
  // synchronous signal while the other domain's reset falls. The pin itself
  // meets this clock only at the first flop's clear, which the reset
  // constraints bound.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      meta <= 1'b0;
    else
      meta <= 1'b1;
  end

  always_ff @(posedge clk) begin
    released <= meta;
  end

  // Test bypass
  // The gate is (pin | !scan_mode) & (released | scan_mode): the synchronizer
  // in functional mode, and in test mode the pin itself, which reaches the
  // domain at once with no clock. It is a kit cell so that synthesis cannot
  // fold the pin into the functional path. With the pin and the synchronizer
  // both high, each OR keeps one input high through a change of scan_mode,
  // so the copy does not pulse.
  assign functional_mode = ~scan_mode;

  OA22x2_ASAP7_75t_R u_bypass_oa (
    .A1 (rst_in_n),
    .A2 (functional_mode),
    .B1 (released),
    .B2 (scan_mode),
    .Y  (rst_out_n)
  );

endmodule
