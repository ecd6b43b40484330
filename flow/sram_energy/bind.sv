// The probe in each kind of macro that a release uses
bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_energy_probe #(.CELL("RM_IHPSG13_1P_512x64_c2_bm_bist")) u_energy_probe (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_energy_probe #(.CELL("RM_IHPSG13_1P_64x64_c2_bm_bist")) u_energy_probe (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_energy_probe #(.CELL("RM_IHPSG13_1P_256x48_c2_bm_bist")) u_energy_probe (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN),
  .bist_clk(A_BIST_CLK), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
