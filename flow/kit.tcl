# IHP SG13G2 views and cell choices, shared by synthesis and layout

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# The gates without test enable, the bus holder and the set-reset scan flop stay out of mapping and repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Every level reads all of rtl/, so synthesis reads both macros' views.
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
