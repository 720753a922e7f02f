// Cell views that read_liberty leaves out: the clock gate and physical cells

`define RAL_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define RAL_PHYSICAL(name) \
module name (); \
endmodule

`define RAL_FLAVORS(kind, cell) \
`kind(cell``_ASAP7_75t_L) \
`kind(cell``_ASAP7_75t_R) \
`kind(cell``_ASAP7_75t_SL)

`RAL_FLAVORS(RAL_ICG, ICGx1)
`RAL_FLAVORS(RAL_ICG, ICGx2)
`RAL_FLAVORS(RAL_ICG, ICGx3)

`RAL_FLAVORS(RAL_PHYSICAL, TAPCELL)
`RAL_FLAVORS(RAL_PHYSICAL, TAPCELL_WITH_FILLER)
`RAL_FLAVORS(RAL_PHYSICAL, FILLER)
`RAL_FLAVORS(RAL_PHYSICAL, FILLERxp5)
`RAL_FLAVORS(RAL_PHYSICAL, DECAPx1)
`RAL_FLAVORS(RAL_PHYSICAL, DECAPx2)
`RAL_FLAVORS(RAL_PHYSICAL, DECAPx2b)
`RAL_FLAVORS(RAL_PHYSICAL, DECAPx4)
`RAL_FLAVORS(RAL_PHYSICAL, DECAPx6)
`RAL_FLAVORS(RAL_PHYSICAL, DECAPx10)
