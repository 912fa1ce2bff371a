# Run bank 1 placed unmirrored, its pins facing the south edge
s/^\(    - u_run_bank1\.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/
