// Output queue bank: one 128x64 SRAM behind its BIST collar.
module redm_sram_128x64 (
  input  logic         clk,
  input  logic         bist_select,
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [6:0]   func_addr,
  input  logic [63:0] func_wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [6:0]   bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  logic         ram_ce;
  logic         ram_we;
  logic [6:0]   ram_addr;
  logic [63:0] ram_wdata;

  // COLLAR
  assign ram_ce    = bist_select ? bist_ce    : func_ce;
  assign ram_we    = bist_select ? bist_we    : func_we;
  assign ram_addr  = bist_select ? bist_addr  : func_addr;
  assign ram_wdata = bist_select ? bist_wdata : func_wdata;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
