// ----------------------------------------------------------------------------
// sram_bist_bind.sv : BIST monitors on every SRAM macro
// ----------------------------------------------------------------------------

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_bist_monitor #(.ADDR_BITS(9)) u_bist_monitor (
  .clock   (A_BIST_CLK),
  .bist_en (A_BIST_EN),
  .men     (A_BIST_MEN),
  .wen     (A_BIST_WEN),
  .ren     (A_BIST_REN),
  .addr    (A_BIST_ADDR)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_bist_monitor #(.ADDR_BITS(8)) u_bist_monitor (
  .clock   (A_BIST_CLK),
  .bist_en (A_BIST_EN),
  .men     (A_BIST_MEN),
  .wen     (A_BIST_WEN),
  .ren     (A_BIST_REN),
  .addr    (A_BIST_ADDR)
);
