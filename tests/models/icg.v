// ASAP7 integrated clock gates for netlist simulation, from the cells' Liberty statetable

// The enable latch is transparent while CLK is low and takes ENA | SE, and GCLK is CLK
// gated by the latch. Every drive strength and threshold shares these pins.
`define QCC_ICG_MODEL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable_latch; \
    always @(CLK or ENA or SE) \
        if (!CLK) enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
endmodule

`define QCC_ICG_SIZES(flavour) \
`QCC_ICG_MODEL(ICGx1_ASAP7_75t_``flavour) \
`QCC_ICG_MODEL(ICGx2_ASAP7_75t_``flavour) \
`QCC_ICG_MODEL(ICGx2p67DC_ASAP7_75t_``flavour) \
`QCC_ICG_MODEL(ICGx3_ASAP7_75t_``flavour) \
`QCC_ICG_MODEL(ICGx4DC_ASAP7_75t_``flavour) \
`QCC_ICG_MODEL(ICGx4_ASAP7_75t_``flavour) \
`QCC_ICG_MODEL(ICGx5_ASAP7_75t_``flavour) \
`QCC_ICG_MODEL(ICGx5p33DC_ASAP7_75t_``flavour) \
`QCC_ICG_MODEL(ICGx6p67DC_ASAP7_75t_``flavour) \
`QCC_ICG_MODEL(ICGx8DC_ASAP7_75t_``flavour)

`QCC_ICG_SIZES(L)
`QCC_ICG_SIZES(R)
`QCC_ICG_SIZES(SL)

`undef QCC_ICG_SIZES
`undef QCC_ICG_MODEL
