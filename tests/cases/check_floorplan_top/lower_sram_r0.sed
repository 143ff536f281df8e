# Lower SRAM of lane 0 turned R0
/^    - g_deskew\\\[0\\\]\.u_deskew\.u_ram0\.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist /s/ FS ;$/ N ;/
