// Bad case for the reset reach check: the link reset clears two core_clk
// flops asynchronously.
module bayberry_bwp(core_clk, link_clk, cfg_clk, rst_core_n, rst_link_n, rst_cfg_n, scan_mode, scan_en);
  input core_clk;
  input link_clk;
  input cfg_clk;
  input rst_core_n;
  input rst_link_n;
  input rst_cfg_n;
  input scan_mode;
  input scan_en;
  wire high;
  wire link_meta;
  wire link_released;
  wire core_meta;
  wire core_released;
  wire cfg_meta;
  wire copy_meta;
  wire copy_released;
  TIEHIx1_ASAP7_75t_R tie (
    .H(high)
  );
  DFFASRHQNx1_ASAP7_75t_R link_first (
    .QN(link_meta),
    .CLK(link_clk),
    .D(high),
    .RESETN(rst_link_n),
    .SETN(high)
  );
  DFFASRHQNx1_ASAP7_75t_R core_first (
    .QN(core_meta),
    .CLK(core_clk),
    .D(high),
    .RESETN(rst_core_n),
    .SETN(high)
  );
  DFFASRHQNx1_ASAP7_75t_R cfg_first (
    .QN(cfg_meta),
    .CLK(cfg_clk),
    .D(high),
    .RESETN(rst_cfg_n),
    .SETN(high)
  );
  DFFASRHQNx1_ASAP7_75t_R copy_first (
    .QN(copy_meta),
    .CLK(core_clk),
    .D(high),
    .RESETN(rst_link_n),
    .SETN(high)
  );
  DFFASRHQNx1_ASAP7_75t_R copy_second (
    .QN(copy_released),
    .CLK(core_clk),
    .D(copy_meta),
    .RESETN(rst_link_n),
    .SETN(high)
  );
endmodule
