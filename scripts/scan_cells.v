// Clock gate models for the scan shift simulation

// The kit's Liberty describes the clock gates by a state table, which yosys
// read_liberty cannot turn into a model, so every size and flavour gets this
// one. The enable latch is open while CLK is low.
`define SCAN_ICG(name) \
module name (CLK, ENA, SE, GCLK); \
  input CLK, ENA, SE; \
  output GCLK; \
  reg enabled; \
  always @(CLK or ENA or SE) \
    if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`SCAN_ICG(ICGx1_ASAP7_75t_R)
`SCAN_ICG(ICGx2_ASAP7_75t_R)
`SCAN_ICG(ICGx2p67DC_ASAP7_75t_R)
`SCAN_ICG(ICGx3_ASAP7_75t_R)
`SCAN_ICG(ICGx4_ASAP7_75t_R)
`SCAN_ICG(ICGx4DC_ASAP7_75t_R)
`SCAN_ICG(ICGx5_ASAP7_75t_R)
`SCAN_ICG(ICGx5p33DC_ASAP7_75t_R)
`SCAN_ICG(ICGx6p67DC_ASAP7_75t_R)
`SCAN_ICG(ICGx8DC_ASAP7_75t_R)

`SCAN_ICG(ICGx1_ASAP7_75t_L)
`SCAN_ICG(ICGx2_ASAP7_75t_L)
`SCAN_ICG(ICGx2p67DC_ASAP7_75t_L)
`SCAN_ICG(ICGx3_ASAP7_75t_L)
`SCAN_ICG(ICGx4_ASAP7_75t_L)
`SCAN_ICG(ICGx4DC_ASAP7_75t_L)
`SCAN_ICG(ICGx5_ASAP7_75t_L)
`SCAN_ICG(ICGx5p33DC_ASAP7_75t_L)
`SCAN_ICG(ICGx6p67DC_ASAP7_75t_L)
`SCAN_ICG(ICGx8DC_ASAP7_75t_L)

`SCAN_ICG(ICGx1_ASAP7_75t_SL)
`SCAN_ICG(ICGx2_ASAP7_75t_SL)
`SCAN_ICG(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx3_ASAP7_75t_SL)
`SCAN_ICG(ICGx4_ASAP7_75t_SL)
`SCAN_ICG(ICGx4DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx5_ASAP7_75t_SL)
`SCAN_ICG(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx8DC_ASAP7_75t_SL)

`undef SCAN_ICG
